# ECO 1 STAGE
# The fan-in cones of the changed registers are taken from the patched netlist into release 1.3's
# routed database, placed on the sites of fill cells, routed incrementally, checked for antennas
# and timing, and filled again. Every step writes its own database, so the stage can be taken up
# again from any step.

# Instance names of the registers that eco/status_reset_rtl.patch changes
ECO_REGISTERS := u_config_crossing.ring_status

ECO_STAGE_START := $(FLOW_DIR)/final.odb
ECO_STAGE_REPORTS := $(ECO_FLOW_DIR)/reports
ECO_STAGE_LOGS := $(ECO_FLOW_DIR)/logs
ECO_STAGE_CONE := $(ECO_FLOW_DIR)/eco1_cone.txt
ECO_STAGE_ADDED := $(ECO_FLOW_DIR)/eco1_added.txt
ECO_STAGE_SWEPT := $(ECO_FLOW_DIR)/eco1_swept.txt
ECO_STAGE_NETS := $(ECO_FLOW_DIR)/eco1_nets.txt
ECO_STAGE_DISPLACED := $(addprefix $(ECO_FLOW_DIR)/eco1_displaced_,place.txt antenna.txt timing.txt)
ECO_STAGE_LIBS := $(LIB_SLOW) $(SRAM_LIB)

.PHONY: eco1-stage eco1-stage-selftest

eco1-stage: $(ECO_FLOW_DIR)/final.odb $(ECO_FLOW_DIR)/final.def $(ECO_FLOW_DIR)/final.gds \
    $(ECO_FLOW_DIR)/reserved_tracks.txt $(ECO_STAGE_REPORTS)/eco_changes.rpt

# CONES FROM THE PATCHED NETLIST
$(ECO_FLOW_DIR)/stage.sha: FORCE
	$(call stamp,scripts/eco1_cone.py,$(ECO_REGISTERS) $(NUM_THREADS) $(tool_versions))

$(ECO_STAGE_CONE): $(ECO_NETLIST) $(ECO_FLOW_DIR)/stage.sha $(ECO_STAGE_LIBS)
	@mkdir -p $(ECO_STAGE_REPORTS) $(ECO_STAGE_LOGS)
	python3 scripts/eco1_cone.py --netlist $(ECO_NETLIST) --liberty $(ECO_STAGE_LIBS) --registers $(ECO_REGISTERS) \
	    --output $@ 2>&1 | tee $(ECO_STAGE_LOGS)/eco1_cone.log

# LAYOUT STEPS
$(ECO_FLOW_DIR)/13_cone.odb $(ECO_STAGE_ADDED) $(ECO_STAGE_SWEPT) $(ECO_STAGE_NETS) &: $(ECO_STAGE_CONE) \
    $(ECO_STAGE_START) flow/eco1_cone.tcl $(FLOW_COMMON)
	INPUT_DB=$(ECO_STAGE_START) OUTPUT_DB=$(ECO_FLOW_DIR)/13_cone.odb CONE_FILE=$(ECO_STAGE_CONE) \
	    ADDED_CELLS=$(ECO_STAGE_ADDED) SWEPT_CELLS=$(ECO_STAGE_SWEPT) CHANGED_NETS=$(ECO_STAGE_NETS) \
	    REPORT_DIR=$(ECO_STAGE_REPORTS) $(call run_layout,flow/eco1_cone.tcl) 2>&1 | tee $(ECO_STAGE_LOGS)/13_cone.log

$(ECO_FLOW_DIR)/14_place.odb $(ECO_FLOW_DIR)/eco1_displaced_place.txt &: $(ECO_FLOW_DIR)/13_cone.odb \
    $(ECO_STAGE_ADDED) flow/eco1_place.tcl flow/eco1_sites.tcl flow/padding.tcl
	INPUT_DB=$< OUTPUT_DB=$(ECO_FLOW_DIR)/14_place.odb ADDED_CELLS=$(ECO_STAGE_ADDED) \
	    DISPLACED_FILLS=$(ECO_FLOW_DIR)/eco1_displaced_place.txt REPORT_DIR=$(ECO_STAGE_REPORTS) \
	    $(call run_layout,flow/eco1_place.tcl) 2>&1 | tee $(ECO_STAGE_LOGS)/14_place.log

$(ECO_FLOW_DIR)/15_route.odb: $(ECO_FLOW_DIR)/14_place.odb $(ECO_STAGE_NETS) flow/eco1_route.tcl flow/padding.tcl \
    $(CORNER_COMMON)
	INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) CHANGED_NETS=$(ECO_STAGE_NETS) REPORT_DIR=$(ECO_STAGE_REPORTS) \
	    $(call run_layout,flow/eco1_route.tcl) 2>&1 | tee $(ECO_STAGE_LOGS)/15_route.log

# Antennas are judged by OpenROAD's check on the DEF, as in the main flow, before and after repair.
$(ECO_STAGE_REPORTS)/antenna_route.txt: $(ECO_FLOW_DIR)/15_route.odb flow/antenna_check.tcl
	INPUT_DEF=$(ECO_FLOW_DIR)/15_route.def ANTENNA_REPORT=$(ECO_STAGE_REPORTS)/antenna_route_check.rpt \
	    ANTENNA_PINS=$@ $(call run_open_layout,flow/antenna_check.tcl) 2>&1 | \
	    tee $(ECO_STAGE_LOGS)/antenna_route_check.log

$(ECO_FLOW_DIR)/16_antenna.odb $(ECO_FLOW_DIR)/eco1_displaced_antenna.txt &: $(ECO_FLOW_DIR)/15_route.odb \
    $(ECO_STAGE_REPORTS)/antenna_route.txt flow/eco1_antenna.tcl flow/eco1_sites.tcl flow/padding.tcl $(CORNER_COMMON)
	rm -f $(ECO_STAGE_REPORTS)/eco1_antenna_drc.rpt
	INPUT_DB=$< OUTPUT_DB=$(ECO_FLOW_DIR)/16_antenna.odb OUTPUT_DEF=$(ECO_FLOW_DIR)/16_antenna.def \
	    ANTENNA_PINS=$(ECO_STAGE_REPORTS)/antenna_route.txt DISPLACED_FILLS=$(ECO_FLOW_DIR)/eco1_displaced_antenna.txt \
	    REPORT_DIR=$(ECO_STAGE_REPORTS) $(call run_layout,flow/eco1_antenna.tcl) 2>&1 | \
	    tee $(ECO_STAGE_LOGS)/16_antenna.log

$(ECO_STAGE_REPORTS)/antenna_final.txt: $(ECO_FLOW_DIR)/16_antenna.odb flow/antenna_check.tcl
	INPUT_DEF=$(ECO_FLOW_DIR)/16_antenna.def ANTENNA_REPORT=$(ECO_STAGE_REPORTS)/antenna_final_check.rpt \
	    ANTENNA_CLEAN=1 ANTENNA_PINS=$@ $(call run_open_layout,flow/antenna_check.tcl) 2>&1 | \
	    tee $(ECO_STAGE_LOGS)/antenna_final_check.log

$(ECO_FLOW_DIR)/17_timing.odb $(ECO_FLOW_DIR)/eco1_displaced_timing.txt &: $(ECO_FLOW_DIR)/16_antenna.odb \
    $(ECO_STAGE_REPORTS)/antenna_final.txt flow/eco1_timing.tcl flow/eco1_sites.tcl flow/padding.tcl $(ROUTE_COMMON)
	rm -f $(ECO_STAGE_REPORTS)/eco1_timing_drc.rpt
	INPUT_DB=$< OUTPUT_DB=$(ECO_FLOW_DIR)/17_timing.odb OUTPUT_DEF=$(ECO_FLOW_DIR)/17_timing.def \
	    DISPLACED_FILLS=$(ECO_FLOW_DIR)/eco1_displaced_timing.txt REPORT_DIR=$(ECO_STAGE_REPORTS) \
	    $(call run_layout,flow/eco1_timing.tcl) 2>&1 | tee $(ECO_STAGE_LOGS)/17_timing.log

$(ECO_FLOW_DIR)/18_fill.odb: $(ECO_FLOW_DIR)/17_timing.odb flow/eco1_fill.tcl $(FLOW_COMMON)
	INPUT_DB=$< OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) REPORT_DIR=$(ECO_STAGE_REPORTS) \
	    $(call run_layout,flow/eco1_fill.tcl) 2>&1 | tee $(ECO_STAGE_LOGS)/18_fill.log

# FINAL DATABASE AND GDS
$(ECO_FLOW_DIR)/final.odb: $(ECO_FLOW_DIR)/18_fill.odb
	cp $< $@

$(ECO_FLOW_DIR)/final.def: $(ECO_FLOW_DIR)/18_fill.odb
	cp $(ECO_FLOW_DIR)/18_fill.def $@

$(ECO_FLOW_DIR)/final.gds: $(ECO_FLOW_DIR)/final.def flow/stream_gds.py $(PLATFORM_DIR)/sky130hd.lyt $(CELL_GDS) \
    $(LEF_FILES)
	INPUT_DEF=$< OUTPUT_GDS=$@ TECH_FILE=$(PLATFORM_DIR)/sky130hd.lyt CELL_GDS="$(CELL_GDS)" DESIGN_TOP=$(DESIGN_TOP) \
	    $(call run_klayout,flow/stream_gds.py) 2>&1 | tee $(ECO_STAGE_LOGS)/gds.log

# The reserved tracks are those of the release, and the checks read their map beside the database.
$(ECO_FLOW_DIR)/reserved_tracks.txt: $(FLOW_DIR)/reserved_tracks.txt
	cp $< $@

# CHANGE REPORT
$(ECO_STAGE_REPORTS)/check_routed.rpt: $(ECO_FLOW_DIR)/final.odb $(LISTS) scripts/check_routed.tcl
	$(call check_routed,$<,$@) 2>&1 | tee $(ECO_STAGE_LOGS)/check_routed.log

$(ECO_STAGE_REPORTS)/eco_changes.rpt: $(ECO_FLOW_DIR)/final.def $(FLOW_DIR)/final.def $(ECO_STAGE_SWEPT) \
    $(ECO_STAGE_NETS) $(ECO_STAGE_DISPLACED) $(ECO_STAGE_REPORTS)/check_routed.rpt scripts/eco1_report.py
	python3 scripts/eco1_report.py --before $(FLOW_DIR)/final.def --after $(ECO_FLOW_DIR)/final.def \
	    --tech-lef $(TECH_LEF) --swept $(ECO_STAGE_SWEPT) --changed-nets $(ECO_STAGE_NETS) \
	    --displaced $(ECO_STAGE_DISPLACED) --router-reports $(wildcard $(ECO_STAGE_REPORTS)/eco1_*drc.rpt) \
	    --corners $(ECO_STAGE_REPORTS)/eco1_corners.rpt --routed-check $(ECO_STAGE_REPORTS)/check_routed.rpt --output $@

# SELF-TEST
# The cone step must stop on a patched netlist in which a register that feeds the cone, and in a
# second copy one of the changed registers, have names that the database lacks.
ECO_STAGE_SELFTEST := $(ECO_FLOW_DIR)/selftest
eco_stage_selftest_case = sed -e 's/$(1)/$(2)/g' $(ECO_NETLIST) > $(ECO_STAGE_SELFTEST)/$(3).v && \
    python3 scripts/eco1_cone.py --netlist $(ECO_STAGE_SELFTEST)/$(3).v --liberty $(ECO_STAGE_LIBS) \
    --registers $(ECO_REGISTERS) --output $(ECO_STAGE_SELFTEST)/$(3).txt > $(ECO_STAGE_SELFTEST)/$(3).log 2>&1 && \
    INPUT_DB=$(ECO_STAGE_START) OUTPUT_DB=$(ECO_STAGE_SELFTEST)/$(3).odb CONE_FILE=$(ECO_STAGE_SELFTEST)/$(3).txt \
    ADDED_CELLS=$(ECO_STAGE_SELFTEST)/$(3).added SWEPT_CELLS=$(ECO_STAGE_SELFTEST)/$(3).swept \
    CHANGED_NETS=$(ECO_STAGE_SELFTEST)/$(3).nets REPORT_DIR=$(ECO_STAGE_SELFTEST) \
    $(call run_layout,flow/eco1_cone.tcl) >> $(ECO_STAGE_SELFTEST)/$(3).log 2>&1

eco1-stage-selftest: $(ECO_NETLIST) $(ECO_STAGE_START) $(ECO_STAGE_LIBS) flow/eco1_cone.tcl scripts/eco1_cone.py
	rm -rf $(ECO_STAGE_SELFTEST)
	@mkdir -p $(ECO_STAGE_SELFTEST)
	if $(call eco_stage_selftest_case,held_status\[3\]\$$_DFFE_PP_,held_copy[3]$$_DFFE_PP_,boundary); then \
	    echo "selftest: the cone step passed a cone fed by a register that the database lacks"; exit 1; fi
	grep 'boundary signal u_config_crossing.held_status\[3\] has no driver' $(ECO_STAGE_SELFTEST)/boundary.log
	if $(call eco_stage_selftest_case,ring_status\[5\]\$$_DFFE_PP0P_,ring_status[5]$$_DFFE_PN0P_,register); then \
	    echo "selftest: the cone step passed a changed register that the database lacks"; exit 1; fi
	grep 'changed register u_config_crossing.ring_status\[5\]\$$_DFFE_PN0P_ is missing' \
	    $(ECO_STAGE_SELFTEST)/register.log
	@test ! -e $(ECO_STAGE_SELFTEST)/boundary.odb -a ! -e $(ECO_STAGE_SELFTEST)/register.odb
	@echo "selftest: the cone step stopped on both netlists as it should"
