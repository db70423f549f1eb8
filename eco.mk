# ECO 1
# Release 1.3's RTL and scripts stay as they are. The patches in eco/ are applied to copies under
# ECO_DIR: the release copy takes the test patches alone, the patched copy takes every patch.
ECO_DIR := build/eco1
ECO_RTL_PATCHES := eco/status_reset_rtl.patch
ECO_TEST_PATCHES := $(wildcard eco/*_test.patch)
ECO_RELEASE_SRC := $(ECO_DIR)/release
ECO_PATCHED_SRC := $(ECO_DIR)/patched
ECO_DESIGN_JSON := eco/design.json
ECO_FLOW_DIR := $(ECO_DIR)/flow
ECO_NETLIST := $(ECO_FLOW_DIR)/1_synth.v
ECO_COPY_DIRS := rtl tb

.PHONY: eco1-sources eco1-synth

eco1-sources: $(ECO_RELEASE_SRC)/.done $(ECO_PATCHED_SRC)/.done

# Both copies are made again whenever a patch or a copied file changes.
$(ECO_DIR)/sources.sha: FORCE
	$(call stamp,$(ECO_RTL_PATCHES) $(ECO_TEST_PATCHES) $(shell find $(ECO_COPY_DIRS) -type f | sort),)

$(ECO_RELEASE_SRC)/.done $(ECO_PATCHED_SRC)/.done &: $(ECO_DIR)/sources.sha
	rm -rf $(ECO_RELEASE_SRC) $(ECO_PATCHED_SRC)
	mkdir -p $(ECO_RELEASE_SRC) $(ECO_PATCHED_SRC)
	cp -r $(ECO_COPY_DIRS) $(ECO_RELEASE_SRC)/
	cp -r $(ECO_COPY_DIRS) $(ECO_PATCHED_SRC)/
	for patch in $(ECO_TEST_PATCHES); do patch -s -p1 -d $(ECO_RELEASE_SRC) < $$patch; done
	for patch in $(ECO_RTL_PATCHES) $(ECO_TEST_PATCHES); do patch -s -p1 -d $(ECO_PATCHED_SRC) < $$patch; done
	find $(ECO_DIR) -name '*.orig' -delete
	touch $(ECO_RELEASE_SRC)/.done $(ECO_PATCHED_SRC)/.done

# SYNTHESIS OF THE PATCHED COPY
# The same script and settings as the release's synthesis, on the patched files.
ECO_SYNTH_ENV := DESIGN_JSON=$(ECO_DESIGN_JSON) NETLIST=$(ECO_NETLIST) REPORT_DIR=$(ECO_FLOW_DIR)/reports \
    SYNTH_STAGES=$(ECO_FLOW_DIR)/synth_stages

eco1-synth: $(ECO_NETLIST)

$(ECO_DIR)/synth.sha: $(ECO_PATCHED_SRC)/.done $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$(ECO_DESIGN_JSON) $(ECO_PATCHED_SRC)/.done tools/synth.tcl tools/tools.mk $(SDC_INPUTS) \
	    $(LIB_FILES) $(LEF_FILES),$(NUM_THREADS) $(DONT_USE_CELLS) $(SYNTH_WIRE_MARGIN) $(tool_versions))

$(ECO_NETLIST): $(ECO_DIR)/synth.sha
	@mkdir -p $(ECO_FLOW_DIR)/reports $(ECO_FLOW_DIR)/logs
	$(ECO_SYNTH_ENV) $(run_synthesis) 2>&1 | tee $(ECO_FLOW_DIR)/logs/1_synth.log

# CHECKS ON THE ECO DATABASE
# The project's own checks and the views run again in a second make on the ECO's database and
# folders. The database files are taken as they are, so that this make never redoes the flow.
ECO_SIGNOFF_CONFIG := signoff/channel_pyramid_eco1.toml
ECO_SIGNOFF_OUT := build/signoff/channel_pyramid-eco1
ECO_VIEW_DIR := $(ECO_DIR)/views
ECO_CHECK_DIR := $(ECO_DIR)/check
ECO_DATABASE := $(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds
eco_make = $(MAKE) --no-print-directory FLOW_DIR=$(ECO_FLOW_DIR) VIEW_DIR=$(ECO_VIEW_DIR) CHECK_DIR=$(ECO_CHECK_DIR) \
    DESIGN_JSON=$(ECO_DESIGN_JSON) SIGNOFF_CONFIG=$(ECO_SIGNOFF_CONFIG) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
    MACRO_TIMING_SPEF_DIR=$(ECO_SIGNOFF_OUT)/parasitics BENCH_LOG=$(ECO_SIGNOFF_OUT)/bench/run.test=workload.log \
    $(addprefix -o ,$(ECO_DATABASE)) $(1)

ECO_CHECKS := views view-timing macro-timing power-breakdown grid-current check-routed check-abstract abstract-route \
    check-clock-tree scan-shift reset-sim reset-sim-netlist bench-port-idle mutant-tests targets

.PHONY: eco1-signoff-full eco1-check-floorplan $(addprefix eco1-,$(ECO_CHECKS))

$(addprefix eco1-,$(ECO_CHECKS)): eco1-%: $(ECO_DATABASE)
	$(call eco_make,$*)

# The floorplan and scan check reads the placed design in the main flow. Fill cells are left out of
# its counts, so it reads the ECO's routed database the same way.
eco1-check-floorplan: $(ECO_DATABASE) $(LISTS)
	@mkdir -p $(ECO_FLOW_DIR)/reports $(ECO_FLOW_DIR)/logs
	INPUT_DB=$(ECO_FLOW_DIR)/final.odb CHECK_REPORT=$(ECO_FLOW_DIR)/reports/check_floorplan.rpt \
	    $(call run_layout,scripts/check_floorplan.tcl) 2>&1 | tee $(ECO_FLOW_DIR)/logs/check_floorplan.log

eco1-signoff-full: $(ECO_DATABASE) eco1-views
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_ALL_JOBS)

# The ECO's function and layout checks in CI, as signoff-function and signoff-layout do for the base
eco1-signoff-function: eco1-sources
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco1_function

# In CI this runs after the function lane has ended, so it takes eight jobs.
ECO_LAYOUT_JOBS ?= 8

eco1-signoff-layout: $(ECO_DATABASE)
	signoff run $(ECO_SIGNOFF_CONFIG) \
	    --only placement,macros,grid,routing,antenna,slack,clocks,electrical,sdc,constrained,exceptions,frozen \
	    -j $(ECO_LAYOUT_JOBS) --out build/signoff/eco1_layout

.PHONY: eco1-signoff-function eco1-signoff-layout
