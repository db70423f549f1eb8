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

# The routed database, held to sign-off's layout and timing checks; DRC, LVS, power and the
# register proofs are left to make signoff.
# In CI this runs once the flow has ended, when the function lane is all but done, so it takes eight
# jobs.
SIGNOFF_LAYOUT_JOBS ?= 8

signoff-layout:
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions \
	    -j $(SIGNOFF_LAYOUT_JOBS) --out build/signoff/layout

ROUTED_DB ?= $(FLOW_DIR)/final.odb

# The routed netlist is proved against the placed one register by register, and the placed one
# against the RTL. A direct proof of the routed netlist against the RTL ends without an answer,
# because the clock tree copies the clock gates and the free register matching then fails.
$(EQUIVALENCE_DIR)/placed.v: $(LAST_DB)
	@mkdir -p $(EQUIVALENCE_DIR)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(call run_layout,scripts/write_netlist.tcl) > $(EQUIVALENCE_DIR)/write_placed.log 2>&1

$(EQUIVALENCE_DIR)/routed.v: $(ROUTED_DB)
	@mkdir -p $(EQUIVALENCE_DIR)
	INPUT_DB=$< OUTPUT_NETLIST=$@ $(call run_layout,scripts/write_netlist.tcl) > $(EQUIVALENCE_DIR)/write_routed.log 2>&1

equivalence: $(EQUIVALENCE_DIR)/placed.v $(EQUIVALENCE_DIR)/routed.v
	$(call run_equivalence,$(EQUIVALENCE_DIR)/placed.v,$(EQUIVALENCE_DIR)/work)
	$(call run_layout_equivalence,$(EQUIVALENCE_DIR)/placed.v,$(EQUIVALENCE_DIR)/routed.v,$(EQUIVALENCE_DIR)/routed)

# A routed netlist with one nand2 turned into a nor2 must fail the routed proof, naming a register
# whose data differs.
equivalence-selftest: $(EQUIVALENCE_DIR)/placed.v $(EQUIVALENCE_DIR)/routed.v
	@mkdir -p $(EQUIVALENCE_DIR)/selftest
	sed '0,/sky130_fd_sc_hd__nand2_1 /s//sky130_fd_sc_hd__nor2_1 /' $(EQUIVALENCE_DIR)/routed.v \
	    > $(EQUIVALENCE_DIR)/selftest/routed.v
	! cmp -s $(EQUIVALENCE_DIR)/routed.v $(EQUIVALENCE_DIR)/selftest/routed.v
	if $(call run_layout_equivalence,$(EQUIVALENCE_DIR)/placed.v,$(EQUIVALENCE_DIR)/selftest/routed.v,$(EQUIVALENCE_DIR)/selftest/work) \
	    > $(EQUIVALENCE_DIR)/selftest/proof.log 2>&1; then \
	    echo "selftest: the routed proof passed a netlist with a changed gate"; exit 1; fi
	grep -q 'FAIL (exit [12])' $(EQUIVALENCE_DIR)/selftest/proof.log
	grep '^equivalence: difference at ' $(EQUIVALENCE_DIR)/selftest/proof.log
	@echo "selftest: the routed proof found the changed gate as it should"

# Lanes of CI, run side by side by scripts/ci_lanes.sh. The prelude makes the kit lists once, so that
# no two lanes build them at the same time. The function lane runs beside the flow, and the checks of
# the routed database and sign-off's layout checks follow the flow side by side.
CI_PRELUDE := lists
CI_FUNCTION := signoff-function bench-port-idle mutant-tests mutant-kills status-reset-test directed-tests \
    status-reset-release13 directed-release15 status-tests-selftest
CI_FLOW := final check-floorplan check-floorplan-selftest
CI_ROUTED := signoff-early equivalence equivalence-selftest check-routed check-abstract abstract-route \
    check-clock-tree spare-trace spare-trace-selftest spare-eco-case spare-eco-case-selftest
CI_LAYOUT := signoff-layout

ci:
	scripts/ci_lanes.sh "$(CI_PRELUDE)" "$(CI_FUNCTION)" "$(CI_FLOW)" "$(CI_ROUTED)" "$(CI_LAYOUT)"

.PHONY: signoff-function signoff-early signoff-layout equivalence equivalence-selftest ci

# SIGN-OFF
# The whole sign-off on the final layout, then the project's own checks; outside CI.
SIGNOFF_ALL_JOBS ?= 8

signoff-full: final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_ALL_JOBS)

SIGNOFF_FLOW := final view-timing signoff-full macro-timing power-breakdown grid-current
SIGNOFF_LAYOUT := check-floorplan check-routed check-abstract abstract-route check-clock-tree scan-shift spare-trace \
    spare-eco-case
SIGNOFF_FUNCTION := reset-sim reset-sim-netlist bench-port-idle mutant-tests mutant-kills status-reset-test-netlist \
    directed-tests-netlist
SIGNOFF_EQUIVALENCE := release-equivalence release13-equivalence release13-equivalence-selftest

signoff:
	scripts/ci_steps.sh $(SIGNOFF_FLOW) $(SIGNOFF_LAYOUT) $(SIGNOFF_FUNCTION) $(SIGNOFF_EQUIVALENCE) targets

.PHONY: signoff-full signoff

# README PICTURE
# doc/layout.png is drawn from the final DEF by this rule and committed with the figures it shows.
picture: $(FLOW_DIR)/final.def
	INPUT_DEF=$< OUTPUT_IMAGE=doc/layout.png IMAGE_WIDTH=1400 $(call run_picture,flow/picture.tcl) > $(LOG_DIR)/readme_picture.log 2>&1

.PHONY: picture
