SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

NUM_THREADS ?= 8
DESIGN_JSON ?= design.json
SDC_FILE ?= constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc
SDC_DIR ?= /opt/signoff
# Frozen at RTL freeze from the measured area at 58% and 1.4:1 (core 3,335.46 x 2,382.72 um)
CORE_OUTLINE ?= 3335.46x2382.72
ENFORCE_UTILIZATION ?= $(if $(filter first_cut,$(CORE_OUTLINE)),0,1)

include tools/tools.mk

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
KIT_TECH_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
KIT_DRC_DECK := $(PDK_ROOT)/sky130A/libs.tech/klayout/drc/sky130A.lydrc
CELL_LEF := $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
LIB_SLOW := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
LIB_FAST := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
LIB_TYPICAL := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_NAME := sky130_sram_2kbyte_1rw1r_32x512_8
DESIGN_TOP := $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' $(DESIGN_JSON))
SRAM_KIT_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(SRAM_NAME)_TT_1p8V_25C.lib
SRAM_KIT_LEF := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/$(SRAM_NAME).lef
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
    $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM_NAME).gds
RC_RULES_SLOW := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
RC_RULES_FAST := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
RC_RULES_TYPICAL := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre

# Scan flops are kept out of synthesis so that every SCD and SCE pin is free for the chains.
DONT_USE_CELLS := *__probe* *__lpflow* *__sdf* *__sedf*

# BUILD FOLDERS
LIST_DIR := build/lib
FLOW_DIR := build/flow
REPORT_DIR := $(FLOW_DIR)/reports
STAMP_DIR := build/stamps
LOG_DIR := $(FLOW_DIR)/logs
CHECK_DIR := build/check

SRAM_LIB := $(LIST_DIR)/$(SRAM_NAME)_TT_1p8V_25C.lib
TECH_LEF := $(LIST_DIR)/sky130_fd_sc_hd.tlef
SRAM_LEF := $(LIST_DIR)/$(SRAM_NAME).lef
LISTS := $(LIST_DIR)/padded_masters.txt $(LIST_DIR)/scan_equivalents.txt $(LIST_DIR)/met4_tracks.tcl \
    $(SRAM_LIB) $(SRAM_LEF) $(TECH_LEF)
NETLIST := $(FLOW_DIR)/1_synth.v
SYNTH_STAGES := $(FLOW_DIR)/synth_stages
RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(DESIGN_JSON) 2>/dev/null)
SDC_INPUTS = $(SDC_FILE) $(wildcard constraints/*) $(wildcard $(SDC_DIR)/sdc.tcl)

export PLATFORM_DIR TECH_LEF CELL_LEF LIB_SLOW LIB_FAST SRAM_LIB SRAM_LEF LIST_DIR FLOW_DIR REPORT_DIR SYNTH_STAGES
export NETLIST DESIGN_JSON SDC_FILE SHIFT_SDC SDC_DIR NUM_THREADS CORE_OUTLINE ENFORCE_UTILIZATION DONT_USE_CELLS
export RC_RULES_SLOW RC_RULES_FAST RC_RULES_TYPICAL
export LIB_FILES := $(LIB_SLOW) $(SRAM_LIB)
export LEF_FILES := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# CONTENT STAMPS
# A stamp holds the checksum of a stage's inputs and settings, and is rewritten only when that
# changes. Stages depend on stamps, so they are redone on new content and never on new dates.
# The new checksum goes to a file of the shell's own, so that makes running side by side in CI never
# share one.
define stamp
@mkdir -p $(@D)
@new=$@.new.$$$$; { sha256sum $(1); printf '%s\n' '$(2)'; } | sha256sum > $$new; \
    if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs changed: $(@F)"; fi
endef

FLOW_COMMON := flow/settings.tcl flow/load.tcl flow/timing.tcl flow/spare_list.tcl $(PLATFORM_DIR)/setRC.tcl \
    $(LIB_SLOW) $(SRAM_LIB) $(LISTS) tools/tools.mk

.PHONY: FORCE lists synth floorplan scan_swap global_place scan_stitch spare_cells detail_place place \
    cts shift_hold global_route detail_route antenna eco fill route final views check-floorplan \
    check-floorplan-selftest clean
FORCE:

# KIT LISTS AND VIEWS
lists: $(LISTS)

$(STAMP_DIR)/lists.sha: FORCE
	$(call stamp,scripts/sram_views.tcl scripts/liberty_lists.tcl scripts/met4_tracks.tcl scripts/tech_rules.tcl \
	    $(LIB_SLOW) $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) $(PLATFORM_DIR)/make_tracks.tcl $(KIT_TECH_LEF) $(KIT_DRC_DECK))

$(LISTS) &: $(STAMP_DIR)/lists.sha
	tclsh scripts/sram_views.tcl $(SRAM_KIT_LIB) $(SRAM_KIT_LEF) $(LIST_DIR)
	tclsh scripts/liberty_lists.tcl $(LIB_SLOW) $(LIST_DIR)
	tclsh scripts/met4_tracks.tcl $(PLATFORM_DIR)/make_tracks.tcl $(LIST_DIR)/met4_tracks.tcl
	tclsh scripts/tech_rules.tcl $(KIT_TECH_LEF) $(KIT_DRC_DECK) $(LIST_DIR)

# SYNTHESIS
# Setup margin in ns that synthesis adds to the core clock for the wires it cannot see
SYNTH_WIRE_MARGIN ?= 0.7
export SYNTH_WIRE_MARGIN

synth: $(NETLIST)

$(STAMP_DIR)/synth.sha: $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_INPUTS) $(LIB_FILES) \
	    $(LEF_FILES),$(NUM_THREADS) $(DONT_USE_CELLS) $(SYNTH_WIRE_MARGIN) $(tool_versions))

$(NETLIST): $(STAMP_DIR)/synth.sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	$(run_synthesis) 2>&1 | tee $(LOG_DIR)/1_synth.log

# CELLS PER UNIT
# A second synthesis keeps the units apart and counts the cells of each, for the size table of the
# specification. The flow does not use its netlist.
UNIT_DIR := build/units

unit-cells: $(NETLIST) $(CHECK_DIR)/routed/check_routed.rpt tools/synth_units.tcl scripts/unit_cells.py
	@mkdir -p $(UNIT_DIR)
	UNIT_DIR=$(UNIT_DIR) $(run_unit_synthesis) > $(UNIT_DIR)/synthesis.log 2>&1 || { tail -n 20 $(UNIT_DIR)/synthesis.log; exit 1; }
	python3 scripts/unit_cells.py $(UNIT_DIR)/unit_cell_usage.rpt --flat $(REPORT_DIR)/synth_cells.rpt \
	    --routed $(CHECK_DIR)/routed/check_routed.rpt | tee $(UNIT_DIR)/unit_cells.rst

.PHONY: unit-cells

# FLOORPLAN
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(STAMP_DIR)/floorplan.sha: $(NETLIST) $(LISTS) FORCE
	$(call stamp,$(NETLIST) $(FLOW_COMMON) flow/floorplan.tcl flow/outline.tcl flow/pdn.tcl flow/pin_places.tcl \
	    flow/reserved_tracks.tcl $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF) $(PLATFORM_DIR)/make_tracks.tcl \
	    $(SDC_INPUTS),$(NUM_THREADS) $(CORE_OUTLINE) $(DONT_USE_CELLS) $(tool_versions))

$(FLOW_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.sha
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	OUTPUT_DB=$@ $(call run_layout,flow/floorplan.tcl) 2>&1 | tee $(LOG_DIR)/2_floorplan.log

# LAYOUT STAGES
# Each stage starts from the database of the one before and writes its own. Its stamp takes in the
# stamp of the stage before, so new content anywhere upstream redoes it.
define layout_stage
$(1): $(FLOW_DIR)/$(2).odb

$(STAMP_DIR)/$(1).sha: $(STAMP_DIR)/$(4).sha FORCE
	$$(call stamp,$(STAMP_DIR)/$(4).sha $(FLOW_COMMON) flow/$(1).tcl $(5),$(NUM_THREADS) $(tool_versions))

$(FLOW_DIR)/$(2).odb: $(STAMP_DIR)/$(1).sha | $(FLOW_DIR)/$(3).odb
	INPUT_DB=$(FLOW_DIR)/$(3).odb OUTPUT_DB=$$@ OUTPUT_DEF=$(FLOW_DIR)/$(2).def \
	    $$(call run_layout,flow/$(1).tcl) 2>&1 | tee $(LOG_DIR)/$(2).log
endef

$(eval $(call layout_stage,scan_swap,3_scan_swap,2_floorplan,floorplan,))
$(eval $(call layout_stage,global_place,4_global_place,3_scan_swap,scan_swap,flow/padding.tcl))
$(eval $(call layout_stage,scan_stitch,5_scan_stitch,4_global_place,global_place,))
$(eval $(call layout_stage,spare_cells,5_1_spare_cells,5_scan_stitch,scan_stitch,flow/padding.tcl flow/spare_list.tcl))
$(eval $(call layout_stage,detail_place,6_detail_place,5_1_spare_cells,spare_cells,flow/padding.tcl flow/spare_list.tcl))

# Stages from the clock tree on time the slow and fast corners together.
CORNER_COMMON := flow/load_corners.tcl flow/report_timing.tcl flow/clock_nets.tcl $(TRUNK_LAYER_HOOK) \
    $(LIB_FAST)
ROUTE_COMMON := $(CORNER_COMMON) flow/extract.tcl $(RC_RULES_SLOW) $(RC_RULES_FAST)

$(eval $(call layout_stage,cts,7_cts,6_detail_place,detail_place,flow/padding.tcl $(CORNER_COMMON)))
$(eval $(call layout_stage,shift_hold,7_1_shift_hold,7_cts,cts,flow/padding.tcl $(CORNER_COMMON) $(SHIFT_SDC)))
$(eval $(call layout_stage,global_route,8_global_route,7_1_shift_hold,shift_hold,flow/padding.tcl $(CORNER_COMMON)))
$(eval $(call layout_stage,detail_route,9_detail_route,8_global_route,global_route,flow/padding.tcl $(ROUTE_COMMON)))

# ANTENNA CHECK
# The layout tool's own antenna check can pass a net that sign-off's check fails, so sign-off's
# kind of check lists the gate pins to mend after detailed routing and must find none before fill.
$(REPORT_DIR)/antenna_route.txt: $(FLOW_DIR)/9_detail_route.odb flow/antenna_check.tcl
	INPUT_DEF=$(FLOW_DIR)/9_detail_route.def ANTENNA_REPORT=$(REPORT_DIR)/antenna_route_check.rpt \
	    ANTENNA_PINS=$@ $(call run_open_layout,flow/antenna_check.tcl) 2>&1 | tee $(LOG_DIR)/antenna_route_check.log

$(eval $(call layout_stage,antenna,10_antenna,9_detail_route,detail_route,flow/padding.tcl $(ROUTE_COMMON) \
    $(REPORT_DIR)/antenna_route.txt))
$(STAMP_DIR)/antenna.sha: $(REPORT_DIR)/antenna_route.txt

$(eval $(call layout_stage,eco,11_eco,10_antenna,antenna,flow/padding.tcl $(ROUTE_COMMON)))

$(REPORT_DIR)/antenna_final.txt: $(FLOW_DIR)/11_eco.odb flow/antenna_check.tcl
	INPUT_DEF=$(FLOW_DIR)/11_eco.def ANTENNA_REPORT=$(REPORT_DIR)/antenna_final_check.rpt ANTENNA_CLEAN=1 \
	    ANTENNA_PINS=$@ $(call run_open_layout,flow/antenna_check.tcl) 2>&1 | tee $(LOG_DIR)/antenna_final_check.log

$(eval $(call layout_stage,fill,12_fill,11_eco,eco,$(REPORT_DIR)/antenna_final.txt))
$(STAMP_DIR)/fill.sha: $(REPORT_DIR)/antenna_final.txt

# ROUTED DESIGN
route: $(FLOW_DIR)/9_detail_route.odb $(FLOW_DIR)/congestion.png
	@grep -E '^(worst slack|tns)' $(REPORT_DIR)/detail_route_timing.rpt

$(FLOW_DIR)/congestion.png: $(FLOW_DIR)/8_global_route.odb flow/congestion_picture.py
	INPUT_DEF=$(FLOW_DIR)/8_global_route.def CONGESTION_REPORT=$(REPORT_DIR)/congestion.rpt \
	    MACRO_LEFS="$(SRAM_LEF)" OUTPUT_IMAGE=$@ $(call run_klayout,flow/congestion_picture.py) 2>&1 | \
	    tee $(LOG_DIR)/congestion_picture.log

# FINAL DATABASE AND GDS
final: $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds $(FLOW_DIR)/congestion.png views
	@grep -E '^(worst slack|tns)' $(REPORT_DIR)/eco_timing.rpt

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/12_fill.odb
	cp $< $@

$(FLOW_DIR)/final.def: $(FLOW_DIR)/12_fill.odb
	cp $(FLOW_DIR)/12_fill.def $@

$(STAMP_DIR)/gds.sha: $(STAMP_DIR)/fill.sha FORCE
	$(call stamp,$(STAMP_DIR)/fill.sha flow/stream_gds.py $(PLATFORM_DIR)/sky130hd.lyt $(CELL_GDS) $(LEF_FILES) \
	    tools/tools.mk,$(tool_versions))

$(FLOW_DIR)/final.gds: $(STAMP_DIR)/gds.sha | $(FLOW_DIR)/final.def
	INPUT_DEF=$(FLOW_DIR)/final.def OUTPUT_GDS=$@ TECH_FILE=$(PLATFORM_DIR)/sky130hd.lyt \
	    CELL_GDS="$(CELL_GDS)" DESIGN_TOP=$(DESIGN_TOP) $(call run_klayout,flow/stream_gds.py) 2>&1 | \
	    tee $(LOG_DIR)/gds.log

# HAND-OFF VIEWS
# Every file that integration takes goes into VIEW_DIR, listed in its manifest, and nothing else
# does. Files that only serve to write the views stay in VIEW_WORK.
VIEW_DIR := build/views
VIEW_WORK := $(FLOW_DIR)/views_work
VIEW_MODES := func shift
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
view_lib_ss_100C_1v60 := $(LIB_SLOW)
view_lib_tt_025C_1v80 := $(LIB_TYPICAL)
view_lib_ff_n40C_1v95 := $(LIB_FAST)
view_rules_ss_100C_1v60 := $(RC_RULES_SLOW)
view_rules_tt_025C_1v80 := $(RC_RULES_TYPICAL)
view_rules_ff_n40C_1v95 := $(RC_RULES_FAST)
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode).%))
VIEWS := $(addprefix $(VIEW_DIR)/$(DESIGN_TOP),.gds .lef .v .reserved_tracks.txt .scan_chains.txt .spares.txt \
    $(VIEW_MODES:%=.%.sdc) $(VIEW_CORNERS:%=.%.spef) $(VIEW_MODELS:%=.%.lib))
VIEW_MANIFEST := $(VIEW_DIR)/MANIFEST

views: $(VIEWS) $(VIEW_MANIFEST)

$(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_DIR)/$(DESIGN_TOP).v $(VIEW_DIR)/$(DESIGN_TOP).reserved_tracks.txt &: \
    $(FLOW_DIR)/final.odb flow/abstract.tcl flow/reserved_slots.tcl $(TECH_LEF)
	@mkdir -p $(VIEW_DIR)
	INPUT_DB=$< VIEW_DIR=$(VIEW_DIR) $(call run_layout,flow/abstract.tcl) 2>&1 | tee $(LOG_DIR)/abstract.log

# The GDS is hard linked, so that the folder costs no second copy, and copied where the two folders
# lie on different file systems.
$(VIEW_DIR)/$(DESIGN_TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(VIEW_DIR)
	ln -f $< $@ 2>/dev/null || cp $< $@

$(VIEW_DIR)/$(DESIGN_TOP).%.sdc: $(FLOW_DIR)/final.odb flow/mode_sdc.tcl $(SDC_INPUTS)
	@mkdir -p $(VIEW_DIR)
	INPUT_DB=$< SDC_FILE=constraints/$*.sdc OUTPUT_SDC=$@ $(call run_layout,flow/mode_sdc.tcl) 2>&1 | \
	    tee $(LOG_DIR)/sdc_$*.log

$(VIEW_DIR)/$(DESIGN_TOP).scan_chains.txt: $(FLOW_DIR)/final.odb flow/scan_chains.tcl flow/settings.tcl flow/spare_list.tcl \
    constraints/shift.sdc
	@mkdir -p $(VIEW_DIR)
	INPUT_DB=$< SHIFT_SDC=constraints/shift.sdc OUTPUT_CHAINS=$@ $(call run_layout,flow/scan_chains.tcl) 2>&1 | \
	    tee $(LOG_DIR)/scan_chains.log

# Timing models and SPEF come one corner a session, each corner with its own Liberty and RC rules.
# Parasitics do not depend on the mode, so one extraction a corner serves the models of both.
$(VIEW_DIR)/$(DESIGN_TOP).%.spef: $(FLOW_DIR)/final.odb flow/view_parasitics.tcl $(RC_RULES_SLOW) $(RC_RULES_TYPICAL) \
    $(RC_RULES_FAST)
	@mkdir -p $(VIEW_DIR)
	INPUT_DB=$< VIEW_LIB=$(view_lib_$*) VIEW_RULES=$(view_rules_$*) OUTPUT_SPEF=$@ \
	    $(call run_layout,flow/view_parasitics.tcl) 2>&1 | tee $(LOG_DIR)/spef_$*.log

# The models are written from the mode SDC without its driver cells, which the model would
# otherwise count into every arc from an input.
$(VIEW_WORK)/%.sdc: constraints/%.sdc
	@mkdir -p $(VIEW_WORK)
	grep -v '^set_driving_cell' $< > $@

define view_model
$(VIEW_DIR)/$(DESIGN_TOP).$(1).$(2).lib: $(FLOW_DIR)/final.odb $(VIEW_WORK)/$(1).sdc $(VIEW_DIR)/$(DESIGN_TOP).$(2).spef \
    flow/timing_model.tcl $(wildcard $(SDC_DIR)/sdc.tcl)
	INPUT_DB=$$< MODEL_SDC=$(VIEW_WORK)/$(1).sdc VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIB=$(view_lib_$(2)) \
	    VIEW_SPEF=$(VIEW_DIR)/$(DESIGN_TOP).$(2).spef OUTPUT_LIB=$$@ $$(call run_layout,flow/timing_model.tcl) 2>&1 | \
	    tee $(LOG_DIR)/model_$(1)_$(2).log
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_model,$(mode),$(corner)))))

$(VIEW_MANIFEST): $(VIEWS) scripts/view_manifest.py
	python3 scripts/view_manifest.py --folder $(VIEW_DIR) --output $@ $(notdir $(VIEWS))

# Each model against the routed block, at its corner and on its SPEF, at the ports of its mode
VIEW_TIMING_DIR := $(CHECK_DIR)/view_timing
view_inputs_func := pix_data ch_ready
view_outputs_func := ch_data pix_ready
view_inputs_shift := scan_in
view_outputs_shift := scan_out

$(VIEW_TIMING_DIR)/wrapper.v: $(VIEW_DIR)/$(DESIGN_TOP).v scripts/view_timing.py
	@mkdir -p $(VIEW_TIMING_DIR)
	python3 scripts/view_timing.py wrapper --netlist $< --top $(DESIGN_TOP)_wrapper --output $@

# Both sides read the mode SDC without the bounds that start at the block's registers of one clock.
# In the wrapper the model counts as such a register itself, and the core-to-ring bound of shift
# would then take over the paths of the ring domain's outputs. A model has no inner path to bound.
$(VIEW_TIMING_DIR)/%.sdc: $(VIEW_WORK)/%.sdc
	@mkdir -p $(VIEW_TIMING_DIR)
	grep -v -e '-from \[all_registers ' $< > $@

define view_timing_side
$(VIEW_TIMING_DIR)/$(1).$(2).$(3).txt: $(FLOW_DIR)/final.odb $(VIEW_DIR)/$(DESIGN_TOP).$(2).spef \
    $(VIEW_DIR)/$(DESIGN_TOP).$(1).$(2).lib $(VIEW_TIMING_DIR)/$(1).sdc $(VIEW_TIMING_DIR)/wrapper.v flow/view_timing.tcl
	VIEW_SIDE=$(3) INPUT_DB=$(FLOW_DIR)/final.odb VIEW_LIB=$(view_lib_$(2)) VIEW_SPEF=$(VIEW_DIR)/$(DESIGN_TOP).$(2).spef \
	    VIEW_MODEL=$(VIEW_DIR)/$(DESIGN_TOP).$(1).$(2).lib VIEW_WRAPPER=$(VIEW_TIMING_DIR)/wrapper.v \
	    VIEW_WRAPPER_TOP=$(DESIGN_TOP)_wrapper MODEL_SDC=$(VIEW_TIMING_DIR)/$(1).sdc VIEW_INPUTS="$(view_inputs_$(1))" \
	    VIEW_OUTPUTS="$(view_outputs_$(1))" OUTPUT_FIGURES=$$@ $$(call run_layout,flow/view_timing.tcl) \
	    > $(VIEW_TIMING_DIR)/$(1).$(2).$(3).log 2>&1 || { tail -n 20 $(VIEW_TIMING_DIR)/$(1).$(2).$(3).log; exit 1; }
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach side,flat model, \
    $(eval $(call view_timing_side,$(mode),$(corner),$(side))))))

view-timing: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
    $(VIEW_TIMING_DIR)/$(mode).$(corner).flat.txt $(VIEW_TIMING_DIR)/$(mode).$(corner).model.txt))
	python3 scripts/view_timing.py report --folder $(VIEW_TIMING_DIR) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	    --output $(VIEW_TIMING_DIR)/view_timing.rpt --table $(VIEW_TIMING_DIR)/view_timing.rst

.PHONY: view-timing

# SLACK BY PATH CLASS
# Worst setup and hold of the paths from and to the macros and of the rest, on sign-off's own
# parasitics, one corner a session.
MACRO_TIMING_DIR := $(CHECK_DIR)/macro_timing
MACRO_TIMING_SPEF_DIR ?= build/signoff/$(DESIGN_TOP)/parasitics

define macro_timing_corner
$(MACRO_TIMING_DIR)/$(1).$(2).txt: $(FLOW_DIR)/final.odb $(MACRO_TIMING_SPEF_DIR)/$(2).spef constraints/$(1).sdc \
    scripts/macro_timing.tcl
	@mkdir -p $(MACRO_TIMING_DIR)
	INPUT_DB=$(FLOW_DIR)/final.odb CORNER_LIB=$(view_lib_$(2)) CORNER_SPEF=$(MACRO_TIMING_SPEF_DIR)/$(2).spef \
	    SCAN_ENABLE_PATHS=$(if $(filter shift,$(1)),1,0) \
	    MODE_SDC=constraints/$(1).sdc SRAM_NAME=$(SRAM_NAME) OUTPUT_FIGURES=$$@.part OUTPUT_PATHS=$$(@:.txt=.paths) \
	    $$(call run_layout,scripts/macro_timing.tcl) > $(MACRO_TIMING_DIR)/$(1).$(2).log 2>&1 || \
	    { tail -n 20 $(MACRO_TIMING_DIR)/$(1).$(2).log; exit 1; }
	mv $$@.part $$@
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call macro_timing_corner,$(mode),$(corner)))))

macro-timing: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(MACRO_TIMING_DIR)/$(mode).$(corner).txt))
	python3 scripts/macro_timing.py --folder $(MACRO_TIMING_DIR) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	    --scan-enable-modes shift --pending signoff/pending --output $(MACRO_TIMING_DIR)/macro_timing.rst
	python3 scripts/worst_paths.py --setup $(MACRO_TIMING_DIR)/func.ss_100C_1v60.paths \
	    --hold $(MACRO_TIMING_DIR)/func.ff_n40C_1v95.paths --output $(MACRO_TIMING_DIR)/worst_paths.rst

# A figure file with a line cut short, one with a negative slack, one without the scan enable's
# paths into the clock gates in shift, and a pending row for a class without a miss must each stop
# the table.
macro-timing-selftest: macro-timing
	@rm -rf $(MACRO_TIMING_DIR)/selftest
	@mkdir -p $(MACRO_TIMING_DIR)/selftest/cut $(MACRO_TIMING_DIR)/selftest/negative $(MACRO_TIMING_DIR)/selftest/missing
	cp $(MACRO_TIMING_DIR)/*.txt $(MACRO_TIMING_DIR)/selftest/cut/
	cp $(MACRO_TIMING_DIR)/*.txt $(MACRO_TIMING_DIR)/selftest/negative/
	cp $(MACRO_TIMING_DIR)/*.txt $(MACRO_TIMING_DIR)/selftest/missing/
	sed -i '2s/ .*//' $(MACRO_TIMING_DIR)/selftest/cut/func.ss_100C_1v60.txt
	sed -i '1s/ [0-9.-]* / -0.0100 /' $(MACRO_TIMING_DIR)/selftest/negative/func.ss_100C_1v60.txt
	sed -i '/ scan_enable_gates /d' $(MACRO_TIMING_DIR)/selftest/missing/shift.ss_100C_1v60.txt
	for fault in cut negative missing; do \
	    if python3 scripts/macro_timing.py --folder $(MACRO_TIMING_DIR)/selftest/$$fault --modes $(VIEW_MODES) \
	        --corners $(VIEW_CORNERS) --scan-enable-modes shift --output $(MACRO_TIMING_DIR)/selftest/$$fault.rst \
	        > $(MACRO_TIMING_DIR)/selftest/$$fault.log 2>&1; then \
	        echo "selftest: the slack table passed a $$fault figure file"; exit 1; fi; done
	grep -q 'line 2 unreadable' $(MACRO_TIMING_DIR)/selftest/cut.log
	grep -q '^macro timing: negative slack' $(MACRO_TIMING_DIR)/selftest/negative.log
	grep -q 'no setup figure for scan_enable_gates in shift' $(MACRO_TIMING_DIR)/selftest/missing.log
	echo 'macro-timing-macro_inputs  listed without a miss' > $(MACRO_TIMING_DIR)/selftest/pending
	if python3 scripts/macro_timing.py --folder $(MACRO_TIMING_DIR) --modes $(VIEW_MODES) --corners $(VIEW_CORNERS) \
	    --scan-enable-modes shift --pending $(MACRO_TIMING_DIR)/selftest/pending \
	    --output $(MACRO_TIMING_DIR)/selftest/listed.rst > $(MACRO_TIMING_DIR)/selftest/listed.log 2>&1; then \
	    echo "selftest: the slack table passed a pending row without a miss"; exit 1; fi
	grep -q 'pending row macro-timing-macro_inputs lists a miss that no longer occurs' $(MACRO_TIMING_DIR)/selftest/listed.log
	@echo "selftest: the slack table stopped on all three damaged figure files and the stale pending row as it should"

.PHONY: macro-timing macro-timing-selftest

# PLACED DESIGN
place: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.png
	@grep -E '^(worst slack|tns)' $(REPORT_DIR)/placed_timing.rpt
	@grep -E '^core outline' $(LOG_DIR)/2_floorplan.log

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/6_detail_place.odb
	cp $< $@

$(FLOW_DIR)/placed.def: $(FLOW_DIR)/6_detail_place.odb
	cp $(FLOW_DIR)/6_detail_place.def $@

$(STAMP_DIR)/picture.sha: $(STAMP_DIR)/detail_place.sha FORCE
	$(call stamp,$(STAMP_DIR)/detail_place.sha flow/picture.tcl tools/tools.mk,$(tool_versions))

$(FLOW_DIR)/placed.png: $(STAMP_DIR)/picture.sha | $(FLOW_DIR)/placed.def
	INPUT_DEF=$(FLOW_DIR)/placed.def OUTPUT_IMAGE=$@ $(call run_picture,flow/picture.tcl) 2>&1 | \
	    tee $(LOG_DIR)/picture.log

# FLOORPLAN AND SCAN CHECK
check-floorplan: $(FLOW_DIR)/placed.odb
	INPUT_DB=$< CHECK_REPORT=$(REPORT_DIR)/check_floorplan.rpt \
	    $(call run_layout,scripts/check_floorplan.tcl) 2>&1 | tee $(LOG_DIR)/check_floorplan.log

# The check must fail on a copy of the placed design with one macro turned, one moved out of its
# column and off the row grid, one pin moved, a supply pin along a whole strap, a spare input left
# open and another on a functional net, a spare flop put on a chain and a spare group deleted.
check-floorplan-selftest: $(FLOW_DIR)/placed.odb
	@mkdir -p $(CHECK_DIR)
	INPUT_DB=$< OUTPUT_DB=$(CHECK_DIR)/faulty.odb \
	    $(call run_layout,scripts/floorplan_faults.tcl) 2>&1 | tee $(CHECK_DIR)/faults.log
	if INPUT_DB=$(CHECK_DIR)/faulty.odb CHECK_REPORT=$(CHECK_DIR)/check_floorplan.rpt \
	    $(call run_layout,scripts/check_floorplan.tcl) > $(CHECK_DIR)/check.log 2>&1; then \
	    echo "selftest: the check passed a faulty floorplan"; exit 1; fi
	grep -q '^FAIL .*orientation' $(CHECK_DIR)/check_floorplan.rpt
	grep -q '^FAIL macro u_bank3_lo at x = .*, column tile_b at x' $(CHECK_DIR)/check_floorplan.rpt
	grep -q '^FAIL macro u_bank3_lo top edge .* off its row grid' $(CHECK_DIR)/check_floorplan.rpt
	grep -q '^FAIL .*pin' $(CHECK_DIR)/check_floorplan.rpt
	grep -q '^FAIL VDD supply pins: .* [1-9][0-9]* longer than a strap end' $(CHECK_DIR)/check_floorplan.rpt
	grep -q '^FAIL spare inputs: .*spare_lane_c1_r05_u02/B open' $(CHECK_DIR)/check_floorplan.rpt
	grep -q '^FAIL spare inputs: .*spare_east_c0_r06_u00/A on ' $(CHECK_DIR)/check_floorplan.rpt
	grep -q '^FAIL spare flops off the scan chains: .*spare_lane_c1_r06_u13 SCE on .*SCD on' $(CHECK_DIR)/check_floorplan.rpt
	grep -q '^FAIL spare groups: .* missing .*spare_lane_c2_r06' $(CHECK_DIR)/check_floorplan.rpt
	@grep '^FAIL' $(CHECK_DIR)/check_floorplan.rpt
	@echo "selftest: the check failed the faulty floorplan as it should"

clean:
	rm -rf $(LIST_DIR) $(FLOW_DIR) $(STAMP_DIR) $(CHECK_DIR) $(VIEW_DIR)

include ci.mk
include checks.mk
include checks_stall.mk
include checks_release.mk
include checks_mutants.mk
include checks_status.mk
include checks_spares.mk
