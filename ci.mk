# CONTINUOUS INTEGRATION
# Each step runs even when an earlier one failed, and the summary line counts them.
SIGNOFF_CONFIG := signoff/channel_pyramid.toml
SIGNOFF_JOBS ?= 4
LAST_DB ?= $(FLOW_DIR)/placed.odb
LAST_DEF ?= $(FLOW_DIR)/placed.def
EQUIVALENCE_DIR := build/equivalence

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out build/signoff/function

signoff-early: $(LAST_DEF)
	signoff run $(SIGNOFF_CONFIG) --early $(LAST_DEF) -j $(SIGNOFF_JOBS) --out build/signoff/early

$(EQUIVALENCE_DIR)/layout.v: $(LAST_DB)
	@mkdir -p $(EQUIVALENCE_DIR)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(call run_layout,scripts/write_netlist.tcl) > $(EQUIVALENCE_DIR)/write.log 2>&1

equivalence: $(EQUIVALENCE_DIR)/layout.v
	$(call run_equivalence,$<,$(EQUIVALENCE_DIR)/work)

ci:
	scripts/ci_steps.sh signoff-function place check-floorplan check-floorplan-selftest signoff-early equivalence

.PHONY: signoff-function signoff-early equivalence ci
