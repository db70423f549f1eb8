# SPARE CELLS
SPARE_CHECK_DIR = $(CHECK_DIR)/spares
SPARE_SELFTEST_DIR = $(SPARE_CHECK_DIR)/selftest
SPARE_STAGES := 5_1_spare_cells 6_detail_place 7_cts 7_1_shift_hold 8_global_route 9_detail_route 10_antenna 11_eco 12_fill
SPARE_LIST = $(VIEW_DIR)/$(DESIGN_TOP).spares.txt

.PHONY: spare-list spare-trace spare-trace-selftest spare-eco-case spare-eco-case-selftest

# SPARE LIST
spare-list: $(SPARE_LIST)

$(SPARE_LIST): $(FLOW_DIR)/final.odb scripts/spare_list.tcl flow/spare_list.tcl
	@mkdir -p $(VIEW_DIR)
	INPUT_DB=$< OUTPUT_LIST=$@ $(call run_layout,scripts/spare_list.tcl) 2>&1 | tee $(LOG_DIR)/spare_list.log

# SPARE TRACE
# Every stage from the spares' own on lists them, and none may lose, add, resize or, after detailed
# placement, move one.
spare_trace = timeout $(CHECK_TIMEOUT) python3 scripts/spare_trace.py --folder $(1) --stages $(SPARE_STAGES) \
    --placed 6_detail_place --report $(2)

spare-trace:
	@mkdir -p $(SPARE_CHECK_DIR)
	$(call spare_trace,$(REPORT_DIR),$(SPARE_CHECK_DIR)/spare_trace.rpt)

# Copies of the stage lists with a spare removed after global routing, one resized at the clock tree,
# one moved after detailed routing and the antenna stage's list missing must each fail.
spare_trace_must_fail = if $(call spare_trace,$(SPARE_SELFTEST_DIR)/$(1),$(SPARE_SELFTEST_DIR)/$(1).rpt) \
    > $(SPARE_SELFTEST_DIR)/$(1).log 2>&1; then echo "selftest: the spare trace passed the lists with a spare $(1)"; \
    exit 1; fi

spare-trace-selftest:
	@rm -rf $(SPARE_SELFTEST_DIR)/removed $(SPARE_SELFTEST_DIR)/resized $(SPARE_SELFTEST_DIR)/moved \
	    $(SPARE_SELFTEST_DIR)/missing
	for fault in removed resized moved missing; do mkdir -p $(SPARE_SELFTEST_DIR)/$$fault; \
	    cp $(SPARE_STAGES:%=$(REPORT_DIR)/spares_%.txt) $(SPARE_SELFTEST_DIR)/$$fault/; done
	sed -i '/^spare_lane_c1_r04_u03 /d' $(SPARE_SELFTEST_DIR)/removed/spares_8_global_route.txt
	sed -i 's/^\(spare_east_c0_r02_u05 sky130_fd_sc_hd__nor2\)_2 /\1_4 /' $(SPARE_SELFTEST_DIR)/resized/spares_7_cts.txt
	awk '$$1 == "spare_west_c0_r07_u09" { $$3 = sprintf("%.3f", $$3 + 0.46) } 1' $(REPORT_DIR)/spares_11_eco.txt \
	    > $(SPARE_SELFTEST_DIR)/moved/spares_11_eco.txt
	rm $(SPARE_SELFTEST_DIR)/missing/spares_10_antenna.txt
	$(call spare_trace_must_fail,removed)
	grep -q '^FAIL 8_global_route: .* 1 removed (spare_lane_c1_r04_u03)' $(SPARE_SELFTEST_DIR)/removed.rpt
	$(call spare_trace_must_fail,resized)
	grep -q '^FAIL 7_cts: .* 1 resized (spare_east_c0_r02_u05 sky130_fd_sc_hd__nor2_2 to sky130_fd_sc_hd__nor2_4)' \
	    $(SPARE_SELFTEST_DIR)/resized.rpt
	$(call spare_trace_must_fail,moved)
	grep -q '^FAIL 11_eco: 1 spares off their place at 6_detail_place (spare_west_c0_r07_u09 to ' \
	    $(SPARE_SELFTEST_DIR)/moved.rpt
	$(call spare_trace_must_fail,missing)
	grep -q '^FAIL 10_antenna: cannot read .*spares_10_antenna.txt' $(SPARE_SELFTEST_DIR)/missing.rpt
	@grep -h '^FAIL' $(SPARE_SELFTEST_DIR)/removed.rpt $(SPARE_SELFTEST_DIR)/resized.rpt $(SPARE_SELFTEST_DIR)/moved.rpt \
	    $(SPARE_SELFTEST_DIR)/missing.rpt
	@echo "selftest: the spare trace failed all four damaged sets of lists as it should"

# ECO 1 ON THE SPARES
# ECO 1's cone mapped onto the spares of the final layout, for the physical notes. It fails where a
# cone cell has no spare within reach of its registers or a net exceeds its driver's limit at ss.
spare_eco_case = timeout $(CHECK_TIMEOUT) python3 scripts/spare_eco_case.py --spares $(1) --def $(FLOW_DIR)/final.def \
    --liberty $(LIB_SLOW) --cell-lef $(CELL_LEF) --tech-lef $(KIT_TECH_LEF) --rc-table $(PLATFORM_DIR)/setRC.tcl \
    --output $(2)

spare-eco-case: $(SPARE_LIST)
	@mkdir -p $(SPARE_CHECK_DIR)
	$(call spare_eco_case,$(SPARE_LIST),$(SPARE_CHECK_DIR)/spare_eco_case.rst) 2>&1 | \
	    tee $(SPARE_CHECK_DIR)/spare_eco_case.log

# The spare list without the ring groups' extra a22o must fail, since the nearest a22o then lie
# more than 200 um from the ring_status registers.
spare-eco-case-selftest: $(SPARE_LIST)
	@mkdir -p $(SPARE_SELFTEST_DIR)
	awk 'NR == FNR { if ($$2 ~ /__a22o_/) count[$$6]++; next } !($$2 ~ /__a22o_/ && count[$$6] > 1 && seen[$$6]++)' \
	    $(SPARE_LIST) $(SPARE_LIST) > $(SPARE_SELFTEST_DIR)/spares_base_a22o.txt
	if $(call spare_eco_case,$(SPARE_SELFTEST_DIR)/spares_base_a22o.txt,$(SPARE_SELFTEST_DIR)/spare_eco_case.rst) \
	    > $(SPARE_SELFTEST_DIR)/spare_eco_case.log 2>&1; then \
	    echo "selftest: the ECO case passed without the ring groups' a22o"; exit 1; fi
	grep -q '^FAIL a22o: 16 cone cells on spares at most [0-9.]* um' $(SPARE_SELFTEST_DIR)/spare_eco_case.log
	grep -q '^FAIL eco1_cone_[0-9]* (a22o) on spare_' $(SPARE_SELFTEST_DIR)/spare_eco_case.log
	@grep '^FAIL' $(SPARE_SELFTEST_DIR)/spare_eco_case.log
	@echo "selftest: the ECO case failed without the ring groups' a22o as it should"
