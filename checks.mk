# PROJECT CHECKS
CHECK_DB ?= $(FLOW_DIR)/final.odb
CHECK_TIMEOUT ?= 1800
SELFTEST_DIR = $(CHECK_DIR)/selftest
CLOCK_PORTS = $(shell python3 -c 'import json, sys; print(" ".join(c["port"] for c in json.load(open(sys.argv[1]))["clocks"]))' \
    $(DESIGN_JSON) 2>/dev/null)
KIT_CELLS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
CELL_MODELS = $(KIT_CELLS)/verilog/primitives.v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v
SRAM_MODEL = tb/models/$(SRAM_NAME).v

# TARGETS
# Clock limits are in ns from the clock port to each register or macro clock pin. The instance
# count is an estimate, so it is reported and not enforced. Latency is in core cycles from
# scheduler issue to channel output.
CLOCK_INSERTION_LIMIT := 4.5
CLOCK_SKEW_LIMIT := 0.6
CLOCK_CORNERS := ss_100C_1v60 ff_n40C_1v95 tt_025C_1v80
PLANNED_INSTANCES := 93000
PLANNED_MACROS := 13
LATENCY_LIMIT := 13
SCAN_CHAINS := 8

.PHONY: check-routed check-routed-selftest check-clock-tree check-clock-tree-selftest scan-shift \
    scan-shift-selftest reset-sim reset-sim-netlist reset-sim-selftest targets targets-selftest checks-selftest

check_routed = INPUT_DB=$(1) CHECK_REPORT=$(2) CLOCK_PORTS="$(CLOCK_PORTS)" \
    timeout $(CHECK_TIMEOUT) $(call run_layout,scripts/check_routed.tcl)
clock_skew = INPUT_DB=$(1) CHECK_REPORT=$(2) CORNER=$(3) CORNER_LIB=$(KIT_CELLS)/lib/sky130_fd_sc_hd__$(3).lib \
    INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
    timeout $(CHECK_TIMEOUT) $(call run_layout,scripts/clock_skew.tcl)
scan_netlist = INPUT_DB=$(1) OUTPUT_NETLIST=$(2) timeout $(CHECK_TIMEOUT) $(call run_layout,scripts/scan_shift.tcl)
scan_files = python3 scripts/scan_shift.py files --chains $(1) --netlist $(2) --sram-model $(SRAM_MODEL) \
    --testbench tb/scan_shift_tb.sv --output $(3) $(CELL_MODELS)

# ROUTED DATABASE
check-routed: $(LISTS)
	@mkdir -p $(CHECK_DIR)/routed
	$(call check_routed,$(CHECK_DB),$(CHECK_DIR)/routed/check_routed.rpt) 2>&1 | tee $(CHECK_DIR)/routed/check_routed.log

check-routed-selftest: $(LISTS)
	@mkdir -p $(SELFTEST_DIR)
	INPUT_DB=$(CHECK_DB) OUTPUT_DB=$(SELFTEST_DIR)/routed_faults.odb timeout $(CHECK_TIMEOUT) \
	    $(call run_layout,scripts/routed_faults.tcl) 2>&1 | tee $(SELFTEST_DIR)/routed_faults.log
	if $(call check_routed,$(SELFTEST_DIR)/routed_faults.odb,$(SELFTEST_DIR)/check_routed.rpt) \
	    > $(SELFTEST_DIR)/check_routed.log 2>&1; then \
	    echo "selftest: the routed-database check passed a damaged database"; exit 1; fi
	grep -q '^routed-database check: [0-9]* failures' $(SELFTEST_DIR)/check_routed.rpt
	grep -q '^FAIL reserved tracks: .*(wires [1-9][0-9]*, vias [1-9][0-9]*, special wires [1-9][0-9]*, pins [1-9][0-9]*, fill [1-9][0-9]*)' \
	    $(SELFTEST_DIR)/check_routed.rpt
	grep -q '^FAIL clock trunks: [1-9]' $(SELFTEST_DIR)/check_routed.rpt
	grep -q '^FAIL padding: [1-9][0-9]* of [0-9]* listed cells .*, [1-9][0-9]* of the [1-9][0-9]* listed spares' \
	    $(SELFTEST_DIR)/check_routed.rpt
	@grep '^FAIL' $(SELFTEST_DIR)/check_routed.rpt
	@echo "selftest: the routed-database check failed the damaged database as it should"

# CLOCK TREE
# Every corner runs even when an earlier one fails, so the report covers all three.
check-clock-tree:
	@mkdir -p $(CHECK_DIR)/clock_tree
	status=0; for corner in $(CLOCK_CORNERS); do \
	    $(call clock_skew,$(CHECK_DB),$(CHECK_DIR)/clock_tree/$$corner.rpt,$$corner) 2>&1 | \
	        tee $(CHECK_DIR)/clock_tree/$$corner.log || status=1; \
	done; exit $$status

# A database from before the tree must fail as having none, and a tree with one slow leaf on skew. A
# register clocked from a spare group's tie net must fail as on no clock, while the spare flops pass.
CLOCK_PLACED_DB ?= $(FLOW_DIR)/placed.odb

check-clock-tree-selftest:
	@mkdir -p $(SELFTEST_DIR)
	if $(call clock_skew,$(CLOCK_PLACED_DB),$(SELFTEST_DIR)/clock_placed.rpt,ss_100C_1v60) \
	    > $(SELFTEST_DIR)/clock_placed.log 2>&1; then \
	    echo "selftest: the clock tree check passed a design without a tree"; exit 1; fi
	grep -q '^FAIL no clock tree on ' $(SELFTEST_DIR)/clock_placed.rpt
	INPUT_DB=$(CHECK_DB) OUTPUT_DB=$(SELFTEST_DIR)/clock_faults.odb timeout $(CHECK_TIMEOUT) \
	    $(call run_layout,scripts/clock_tree_faults.tcl) 2>&1 | tee $(SELFTEST_DIR)/clock_faults.log
	if $(call clock_skew,$(SELFTEST_DIR)/clock_faults.odb,$(SELFTEST_DIR)/clock_faults.rpt,ss_100C_1v60) \
	    > $(SELFTEST_DIR)/clock_check.log 2>&1; then \
	    echo "selftest: the clock tree check passed a tree with a slow leaf"; exit 1; fi
	grep -q '^clock tree check at ss_100C_1v60: [0-9]* failures' $(SELFTEST_DIR)/clock_faults.rpt
	grep -q '^FAIL core_clk skew' $(SELFTEST_DIR)/clock_faults.rpt
	grep -q '^FAIL sinks on no clock: 1 of ' $(SELFTEST_DIR)/clock_faults.rpt
	grep -q '^PASS spare flops left out: [1-9][0-9]*, 0 of them' $(SELFTEST_DIR)/clock_faults.rpt
	@grep '^FAIL' $(SELFTEST_DIR)/clock_placed.rpt $(SELFTEST_DIR)/clock_faults.rpt
	@echo "selftest: the clock tree check failed both damaged designs as it should"

# SCAN SHIFT
# The chain lengths come from the scan description among the views, so the simulation checks what
# is handed off. A missing description fails the check like a missing database.
SCAN_CHAINS_VIEW = $(VIEW_DIR)/$(DESIGN_TOP).scan_chains.txt

scan-shift:
	@mkdir -p $(CHECK_DIR)/scan_shift
	$(call scan_netlist,$(CHECK_DB),$(CHECK_DIR)/scan_shift/netlist.v) > $(CHECK_DIR)/scan_shift/netlist.log 2>&1
	$(call scan_files,$(SCAN_CHAINS_VIEW),$(CHECK_DIR)/scan_shift/netlist.v,$(CHECK_DIR)/scan_shift/scan_shift.f) \
	    | tee $(CHECK_DIR)/scan_shift/scan_shift.rpt
	timeout $(CHECK_TIMEOUT) $(call run_scan_simulation,$(CHECK_DIR)/scan_shift/scan_shift.f,scan_shift_tb) \
	    > $(CHECK_DIR)/scan_shift/scan_shift.log 2>&1 || { tail -n 20 $(CHECK_DIR)/scan_shift/scan_shift.log; exit 1; }
	@grep -E '^(chain [0-9]|ERROR chain|SCAN SHIFT)' $(CHECK_DIR)/scan_shift/scan_shift.log | tee -a $(CHECK_DIR)/scan_shift/scan_shift.rpt
	grep -qx 'SCAN SHIFT PASS' $(CHECK_DIR)/scan_shift/scan_shift.log

# One scan input tied low must break its chain, and a chain listed one flop long must fail on length.
# A flop taken off its chain in the database must stop the scan description, and a flop left out of
# the description must stop the file list, while the spare flops off the chains pass both.
scan-shift-selftest:
	@mkdir -p $(SELFTEST_DIR)
	$(call scan_netlist,$(CHECK_DB),$(SELFTEST_DIR)/netlist.v) > $(SELFTEST_DIR)/netlist.log 2>&1
	python3 scripts/scan_shift.py tie-scan-input --chains $(SCAN_CHAINS_VIEW) $(SELFTEST_DIR)/netlist.v \
	    $(SELFTEST_DIR)/netlist_tied.v
	python3 scripts/scan_shift.py lengthen-chain $(SCAN_CHAINS_VIEW) $(SELFTEST_DIR)/scan_chains_long.txt
	$(call scan_files,$(SCAN_CHAINS_VIEW),$(SELFTEST_DIR)/netlist_tied.v,$(SELFTEST_DIR)/scan_tied.f)
	$(call scan_files,$(SELFTEST_DIR)/scan_chains_long.txt,$(SELFTEST_DIR)/netlist.v,$(SELFTEST_DIR)/scan_long.f)
	for run in tied long; do \
	    if timeout $(CHECK_TIMEOUT) $(call run_scan_simulation,$(SELFTEST_DIR)/scan_$$run.f,scan_shift_tb) \
	        > $(SELFTEST_DIR)/scan_$$run.log 2>&1; then \
	        echo "selftest: the scan shift simulation passed the $$run chain"; exit 1; fi; \
	    grep -qx 'SCAN SHIFT FAIL' $(SELFTEST_DIR)/scan_$$run.log; \
	done
	grep -q '^chain 7: .* [1-9][0-9]* wrong' $(SELFTEST_DIR)/scan_long.log
	INPUT_DB=$(CHECK_DB) OFF_CHAIN_DB=$(SELFTEST_DIR)/off_chain.odb timeout $(CHECK_TIMEOUT) \
	    $(call run_layout,scripts/scan_shift.tcl) > $(SELFTEST_DIR)/off_chain.log 2>&1
	if INPUT_DB=$(SELFTEST_DIR)/off_chain.odb SHIFT_SDC=constraints/shift.sdc OUTPUT_CHAINS=$(SELFTEST_DIR)/off_chain.txt \
	    timeout $(CHECK_TIMEOUT) $(call run_layout,flow/scan_chains.tcl) > $(SELFTEST_DIR)/off_chain_description.log 2>&1; then \
	    echo "selftest: the scan description passed a flop on no chain"; exit 1; fi
	grep -q ' 1 scan flops are on no chain, such as ' $(SELFTEST_DIR)/off_chain_description.log
	rm -f $(SELFTEST_DIR)/off_chain.odb
	python3 scripts/scan_shift.py drop-flop $(SCAN_CHAINS_VIEW) $(SELFTEST_DIR)/scan_chains_dropped.txt
	if $(call scan_files,$(SELFTEST_DIR)/scan_chains_dropped.txt,$(SELFTEST_DIR)/netlist.v,$(SELFTEST_DIR)/scan_dropped.f) \
	    > $(SELFTEST_DIR)/scan_dropped.log 2>&1; then \
	    echo "selftest: the scan shift file list passed a flop left out of the description"; exit 1; fi
	grep -q '^scan_shift: 1 scan flops of the netlist are on no chain and no spare' $(SELFTEST_DIR)/scan_dropped.log
	@grep -h '^chain .* [1-9][0-9]* wrong' $(SELFTEST_DIR)/scan_tied.log $(SELFTEST_DIR)/scan_long.log
	@grep -h 'scan flops .* on no chain' $(SELFTEST_DIR)/off_chain_description.log $(SELFTEST_DIR)/scan_dropped.log
	@echo "selftest: the scan shift simulation failed both damaged chains, and the description and file list each stopped on a flop off its chain, as they should"

# RESET SIMULATION
reset_files = { printf '%s\n' $(1) tb/models/*.v tb/reset_sim_tb.sv; } > $(2)
reset_run = timeout $(CHECK_TIMEOUT) $(call $(1),$(2),reset_sim_tb) > $(3) 2>&1 || { grep -v warning $(3) | tail -n 30; exit 1; }

reset-sim:
	@mkdir -p $(CHECK_DIR)/reset_sim
	$(call reset_files,$(RTL_FILES),$(CHECK_DIR)/reset_sim/rtl.f)
	$(call reset_run,run_simulation,$(CHECK_DIR)/reset_sim/rtl.f,$(CHECK_DIR)/reset_sim/rtl.log)
	grep -qx 'RESET SIM PASS' $(CHECK_DIR)/reset_sim/rtl.log

reset-sim-netlist:
	@mkdir -p $(CHECK_DIR)/reset_sim
	$(call scan_netlist,$(CHECK_DB),$(CHECK_DIR)/reset_sim/netlist.v) > $(CHECK_DIR)/reset_sim/netlist_write.log 2>&1
	printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS) $(SRAM_MODEL) $(CHECK_DIR)/reset_sim/netlist.v \
	    tb/reset_sim_tb.sv > $(CHECK_DIR)/reset_sim/netlist.f
	$(call reset_run,run_netlist_simulation,$(CHECK_DIR)/reset_sim/netlist.f,$(CHECK_DIR)/reset_sim/netlist.log)
	grep -qx 'RESET SIM PASS' $(CHECK_DIR)/reset_sim/netlist.log

# A copy of the RTL whose ring output register has lost its reset must fail.
reset-sim-selftest:
	@mkdir -p $(SELFTEST_DIR)/rtl
	cp $(RTL_FILES) $(SELFTEST_DIR)/rtl/
	sed -i '/ring_out_valid <= 1.b0;/d' $(SELFTEST_DIR)/rtl/ring_interface.sv
	! cmp -s rtl/ring_interface.sv $(SELFTEST_DIR)/rtl/ring_interface.sv
	$(call reset_files,$(addprefix $(SELFTEST_DIR)/rtl/,$(notdir $(RTL_FILES))),$(SELFTEST_DIR)/reset_rtl.f)
	if timeout $(CHECK_TIMEOUT) $(call run_simulation,$(SELFTEST_DIR)/reset_rtl.f,reset_sim_tb) \
	    > $(SELFTEST_DIR)/reset_rtl.log 2>&1; then \
	    echo "selftest: the reset simulation passed a ring register without reset"; exit 1; fi
	grep -qx 'RESET SIM FAIL' $(SELFTEST_DIR)/reset_rtl.log
	grep -q '^  ring reset: [1-9]' $(SELFTEST_DIR)/reset_rtl.log
	@grep -E '^  [a-z_ ]+: [0-9]+ errors' $(SELFTEST_DIR)/reset_rtl.log
	@echo "selftest: the reset simulation failed the damaged RTL as it should"

# TARGETS REPORT
# The workload run's log is the one that the whole sign-off run writes (make signoff).
BENCH_LOG ?= build/signoff/channel_pyramid/bench/run.test=workload.log
targets_report = python3 scripts/targets.py --floorplan $(1) --routed $(2) --bench $(3) \
    --clock $(addprefix $(CHECK_DIR)/clock_tree/,$(addsuffix .rpt,$(CLOCK_CORNERS))) \
    --limits signoff/channel_pyramid.limits.toml --insertion-limit $(CLOCK_INSERTION_LIMIT) \
    --skew-limit $(CLOCK_SKEW_LIMIT) --latency-limit $(LATENCY_LIMIT) \
    --planned-instances $(PLANNED_INSTANCES) --planned-macros $(PLANNED_MACROS) --scan-chains $(SCAN_CHAINS)

targets:
	$(call targets_report,$(REPORT_DIR)/check_floorplan.rpt,$(CHECK_DIR)/routed/check_routed.rpt,$(BENCH_LOG)) \
	    | tee $(CHECK_DIR)/targets.rpt

# A floorplan report without its utilization line, a bench log with a low output rate and a
# routed-database report that does not count the spare cells apart must fail.
targets-selftest:
	@mkdir -p $(SELFTEST_DIR)
	grep -v '^[A-Z]* utilization' $(REPORT_DIR)/check_floorplan.rpt > $(SELFTEST_DIR)/check_floorplan.rpt
	sed 's/^FIGURE output_rate_pct .*/FIGURE output_rate_pct 90.00/' $(BENCH_LOG) > $(SELFTEST_DIR)/workload.log
	sed 's/^\(instances [0-9]*: .* macros\), besides [0-9]* spare cells and/\1,/' $(CHECK_DIR)/routed/check_routed.rpt \
	    > $(SELFTEST_DIR)/check_routed_joined.rpt
	! cmp -s $(CHECK_DIR)/routed/check_routed.rpt $(SELFTEST_DIR)/check_routed_joined.rpt
	if $(call targets_report,$(SELFTEST_DIR)/check_floorplan.rpt,$(CHECK_DIR)/routed/check_routed.rpt,$(BENCH_LOG)) \
	    > $(SELFTEST_DIR)/targets_missing.rpt 2>&1; then \
	    echo "selftest: the targets report passed without a utilization figure"; exit 1; fi
	grep -q '^core utilization .* missing' $(SELFTEST_DIR)/targets_missing.rpt
	if $(call targets_report,$(REPORT_DIR)/check_floorplan.rpt,$(CHECK_DIR)/routed/check_routed.rpt,$(SELFTEST_DIR)/workload.log) \
	    > $(SELFTEST_DIR)/targets_rate.rpt 2>&1; then \
	    echo "selftest: the targets report passed an output rate of 90%"; exit 1; fi
	grep -q '^output rate .* missed' $(SELFTEST_DIR)/targets_rate.rpt
	if $(call targets_report,$(REPORT_DIR)/check_floorplan.rpt,$(SELFTEST_DIR)/check_routed_joined.rpt,$(BENCH_LOG)) \
	    > $(SELFTEST_DIR)/targets_joined.rpt 2>&1; then \
	    echo "selftest: the targets report passed a cell count without the spare cells apart"; exit 1; fi
	grep -q '^instances as placed .* missing' $(SELFTEST_DIR)/targets_joined.rpt
	grep -q '^spare cells .* missing' $(SELFTEST_DIR)/targets_joined.rpt
	@echo "selftest: the targets report failed all three damaged inputs as it should"

# LEF ABSTRACT
ABSTRACT ?= $(VIEW_DIR)/$(DESIGN_TOP).lef
RESERVED_MAP ?= $(VIEW_DIR)/$(DESIGN_TOP).reserved_tracks.txt
ABSTRACT_SELFTEST_DIR = $(SELFTEST_DIR)/abstract
FULL_HEIGHT_MINIMUM ?= 300
check_abstract = timeout $(CHECK_TIMEOUT) python3 scripts/check_abstract.py --abstract $(1) --map $(2) \
    --tech-lef $(TECH_LEF) --full-height-minimum $(FULL_HEIGHT_MINIMUM) --report $(3)
abstract_must_fail = if $(call check_abstract,$(2),$(3),$(ABSTRACT_SELFTEST_DIR)/$(1).rpt) \
    > $(ABSTRACT_SELFTEST_DIR)/$(1).log 2>&1; then echo "selftest: the abstract check passed $(1)"; exit 1; fi

.PHONY: check-abstract check-abstract-selftest

check-abstract:
	@mkdir -p $(CHECK_DIR)/abstract
	$(call check_abstract,$(ABSTRACT),$(RESERVED_MAP),$(CHECK_DIR)/abstract/check_abstract.rpt)

# The abstract written as before the slots, with every used layer blocked, must fail on every
# stretch. A copy of the abstract with one slot narrowed, one cut, one holding a rectangle, one a pin
# and one blockage removed must fail on each, and so must missing or empty inputs. A map with every
# stretch split at mid-height must fail on the full-height count.
check-abstract-selftest:
	@mkdir -p $(ABSTRACT_SELFTEST_DIR)
	INPUT_DB=$(CHECK_DB) OUTPUT_LEF=$(ABSTRACT_SELFTEST_DIR)/blocked.lef timeout $(CHECK_TIMEOUT) \
	    $(call run_layout,scripts/blocked_abstract.tcl) > $(ABSTRACT_SELFTEST_DIR)/blocked_write.log 2>&1
	python3 scripts/abstract_faults.py --abstract $(ABSTRACT) --map $(RESERVED_MAP) --output-dir $(ABSTRACT_SELFTEST_DIR)
	rm -f $(ABSTRACT_SELFTEST_DIR)/missing.lef
	$(call abstract_must_fail,blocked,$(ABSTRACT_SELFTEST_DIR)/blocked.lef,$(RESERVED_MAP))
	grep -q '^FAIL slots: 0 of [1-9][0-9]* stretches .*([1-9][0-9]* without a slot' $(ABSTRACT_SELFTEST_DIR)/blocked.rpt
	$(call abstract_must_fail,damaged,$(ABSTRACT_SELFTEST_DIR)/damaged.lef,$(RESERVED_MAP))
	grep -q '^FAIL slots: .* 1 shorter than the stretch' $(ABSTRACT_SELFTEST_DIR)/damaged.rpt
	grep -q '^FAIL slot width: [1-9]' $(ABSTRACT_SELFTEST_DIR)/damaged.rpt
	grep -q '^FAIL obstructions inside slots: 1 ' $(ABSTRACT_SELFTEST_DIR)/damaged.rpt
	grep -q '^FAIL pins inside slots: 1 ' $(ABSTRACT_SELFTEST_DIR)/damaged.rpt
	grep -q '^FAIL met4 outside the slots: [1-9]' $(ABSTRACT_SELFTEST_DIR)/damaged.rpt
	$(call abstract_must_fail,no_met4,$(ABSTRACT_SELFTEST_DIR)/no_met4.lef,$(RESERVED_MAP))
	grep -q '^FAIL input: .*no met4 obstruction' $(ABSTRACT_SELFTEST_DIR)/no_met4.rpt
	$(call abstract_must_fail,empty_map,$(ABSTRACT),$(ABSTRACT_SELFTEST_DIR)/empty_map.txt)
	grep -q '^FAIL input: .*holds no stretch' $(ABSTRACT_SELFTEST_DIR)/empty_map.rpt
	$(call abstract_must_fail,split_map,$(ABSTRACT),$(ABSTRACT_SELFTEST_DIR)/split_map.txt)
	grep -q '^FAIL full-height stretches: 0 of [1-9]' $(ABSTRACT_SELFTEST_DIR)/split_map.rpt
	$(call abstract_must_fail,missing,$(ABSTRACT_SELFTEST_DIR)/missing.lef,$(RESERVED_MAP))
	grep -q '^FAIL input: cannot read' $(ABSTRACT_SELFTEST_DIR)/missing.rpt
	@grep -H '^FAIL' $(addprefix $(ABSTRACT_SELFTEST_DIR)/,$(addsuffix .rpt,blocked damaged no_met4 empty_map split_map missing))
	@echo "selftest: the abstract check failed the blocked abstract and every damaged input as it should"

checks-selftest: check-routed-selftest check-clock-tree-selftest scan-shift-selftest reset-sim-selftest targets-selftest \
    equivalence-selftest check-abstract-selftest abstract-route-selftest macro-timing-selftest power-breakdown-selftest \
    release-equivalence-selftest bench-port-idle-selftest grid-current-selftest status-tests-selftest \
    release13-equivalence-selftest spare-trace-selftest spare-eco-case-selftest

# POWER BREAKDOWN
# The instance table, activity and report are those of sign-off's power check. The netlist is the one
# sign-off wrote from the database that it timed, since build/views may already hold a later layout.
SIGNOFF_OUT ?= build/signoff/$(DESIGN_TOP)
POWER_DIR = $(CHECK_DIR)/power
POWER_TABLE ?= $(SIGNOFF_OUT)/power/instances.tsv
POWER_REPORT ?= $(SIGNOFF_OUT)/report.json
POWER_NETLIST ?= $(SIGNOFF_OUT)/layout/final.v
POWER_ACTIVITY ?= $(SIGNOFF_OUT)/activity/activity.tcl
POWER_SELFTEST_DIR = $(SELFTEST_DIR)/power
power_breakdown = timeout $(CHECK_TIMEOUT) python3 scripts/power_breakdown.py --instances $(1) --report $(2) \
    --activity $(or $(5),$(POWER_ACTIVITY)) --limits signoff/$(DESIGN_TOP).limits.toml \
    --netlist $(or $(4),$(POWER_NETLIST)) --liberty $(LIB_TYPICAL) $(or $(6),$(SRAM_LIB)) \
    --clock-ports $(CLOCK_PORTS) --max-difference 0.05 --output $(3)
power_must_fail = if $(call power_breakdown,$(2),$(3),$(POWER_SELFTEST_DIR)/$(1).rst,$(4),$(5),$(6)) \
    > $(POWER_SELFTEST_DIR)/$(1).log 2>&1; then echo "selftest: the power breakdown passed $(1)"; exit 1; fi

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown:
	@mkdir -p $(POWER_DIR)
	$(call power_breakdown,$(POWER_TABLE),$(POWER_REPORT),$(POWER_DIR)/power_breakdown.rst)

# A power table cut short, one whose last row lost its total, a report whose total is 0.1 mW higher,
# the table gate's own cell renamed as a copy of lane 0's gate in the netlist, table and activity, an
# SRAM Liberty with more energy on each clock edge than sign-off used, and an activity in which an input
# of a spare cell toggles must all fail.
POWER_RENAME = s/u_table_gate\.u_cell\([^_A-Za-z0-9]\)/u_lane_gate0.u_cell_region99\1/g

power-breakdown-selftest:
	@mkdir -p $(POWER_SELFTEST_DIR)
	head -n 300000 $(POWER_TABLE) > $(POWER_SELFTEST_DIR)/instances_short.tsv
	head -n 300001 $(POWER_TABLE) | sed '$$ s/\t[^\t]*$$//' > $(POWER_SELFTEST_DIR)/instances_cut.tsv
	python3 -c 'import json, sys; report = json.load(sys.stdin); report["figures"]["power_mw"] += 0.1; print(json.dumps(report))' \
	    < $(POWER_REPORT) > $(POWER_SELFTEST_DIR)/report_high.json
	sed '$(POWER_RENAME)' $(POWER_NETLIST) > $(POWER_SELFTEST_DIR)/renamed.v
	sed '$(POWER_RENAME)' $(POWER_TABLE) > $(POWER_SELFTEST_DIR)/instances_renamed.tsv
	sed '$(POWER_RENAME)' $(POWER_ACTIVITY) > $(POWER_SELFTEST_DIR)/activity_renamed.tcl
	sed 's/1\.380840e+01/1.500000e+01/' $(SRAM_LIB) > $(POWER_SELFTEST_DIR)/sram_high.lib
	sed '0,/^\(set "::so::activity(spare_[^)]*_u[0-9]*\.A)"\) {0 0}$$/s//\1 {2000000 0.5}/' $(POWER_ACTIVITY) \
	    > $(POWER_SELFTEST_DIR)/activity_spare.tcl
	! cmp -s $(POWER_ACTIVITY) $(POWER_SELFTEST_DIR)/activity_spare.tcl
	$(call power_must_fail,a_short_table,$(POWER_SELFTEST_DIR)/instances_short.tsv,$(POWER_REPORT))
	grep -q '^power breakdown: FAIL [0-9]* netlist instances have no row in the power table' \
	    $(POWER_SELFTEST_DIR)/a_short_table.log
	$(call power_must_fail,a_cut_row,$(POWER_SELFTEST_DIR)/instances_cut.tsv,$(POWER_REPORT))
	grep -q '^power breakdown: FAIL instance power table .* line [0-9]*: ' $(POWER_SELFTEST_DIR)/a_cut_row.log
	$(call power_must_fail,a_higher_total,$(POWER_TABLE),$(POWER_SELFTEST_DIR)/report_high.json)
	grep -q "^power breakdown: FAIL the groups differ from sign-off's power_mw by -0.1000 mW" \
	    $(POWER_SELFTEST_DIR)/a_higher_total.log
	$(call power_must_fail,a_renamed_gate,$(POWER_SELFTEST_DIR)/instances_renamed.tsv,$(POWER_REPORT),\
	    $(POWER_SELFTEST_DIR)/renamed.v,$(POWER_SELFTEST_DIR)/activity_renamed.tcl)
	grep -q '^power breakdown: FAIL the [0-9]* cells of clock gate u_lane_gate0 have 2 different enables' \
	    $(POWER_SELFTEST_DIR)/a_renamed_gate.log
	$(call power_must_fail,a_macro_energy,$(POWER_TABLE),$(POWER_REPORT),,,$(POWER_SELFTEST_DIR)/sram_high.lib)
	grep -q '^power breakdown: FAIL the clock pins of macro .* mW of internal power in the power table' \
	    $(POWER_SELFTEST_DIR)/a_macro_energy.log
	$(call power_must_fail,a_toggling_spare,$(POWER_TABLE),$(POWER_REPORT),,$(POWER_SELFTEST_DIR)/activity_spare.tcl)
	grep -q '^power breakdown: FAIL 1 pins of spare cells toggle in the activity' $(POWER_SELFTEST_DIR)/a_toggling_spare.log
	@grep -h '^power breakdown: FAIL' $(addprefix $(POWER_SELFTEST_DIR)/,a_short_table.log a_cut_row.log \
	    a_higher_total.log a_renamed_gate.log a_macro_energy.log a_toggling_spare.log)
	@echo "selftest: the power breakdown failed every damaged input as it should"

# GRID CURRENT
# The currents are those of sign-off's IR analysis, and the layout is the DEF that sign-off wrote from
# the database it analysed.
GRID_DIR = $(CHECK_DIR)/grid_current
GRID_CURRENTS ?= $(SIGNOFF_OUT)/ir
GRID_DEF ?= $(SIGNOFF_OUT)/layout/final.def
GRID_SELFTEST_DIR = $(SELFTEST_DIR)/grid_current
grid_current = timeout $(CHECK_TIMEOUT) python3 scripts/grid_current.py --tech-lef $(TECH_LEF) \
    --def $(or $(3),$(GRID_DEF)) --macro-lef $(SRAM_LEF) --ir-dir $(1) --report $(2)
grid_must_fail = if $(call grid_current,$(GRID_SELFTEST_DIR)/$(2),$(GRID_SELFTEST_DIR)/$(1).rst,$(3)) \
    > $(GRID_SELFTEST_DIR)/$(1).log 2>&1; then echo "selftest: the grid current check passed $(1)"; exit 1; fi

.PHONY: grid-current grid-current-selftest

grid-current:
	@mkdir -p $(GRID_DIR)
	$(call grid_current,$(GRID_CURRENTS),$(GRID_DIR)/grid_current.rst)

# One met5 segment of VDD raised to 2 A, a VDD table with a line cut short, a missing VSS table and a
# DEF without one VDD met4 strap must all fail.
grid-current-selftest:
	rm -rf $(GRID_SELFTEST_DIR)
	mkdir -p $(addprefix $(GRID_SELFTEST_DIR)/,raised cut missing whole)
	awk -F, -v OFS=, 'NR > 1 && !done && $$1 == "met5" && $$4 == "met5" { $$7 = "2.0"; done = 1 } 1' \
	    $(GRID_CURRENTS)/VDD.current.csv > $(GRID_SELFTEST_DIR)/raised/VDD.current.csv
	sed '1000 s/,[^,]*$$//' $(GRID_CURRENTS)/VDD.current.csv > $(GRID_SELFTEST_DIR)/cut/VDD.current.csv
	for case in missing whole; do ln -s $(abspath $(GRID_CURRENTS))/VDD.current.csv $(GRID_SELFTEST_DIR)/$$case/; done
	for case in raised cut whole; do ln -s $(abspath $(GRID_CURRENTS))/VSS.current.csv $(GRID_SELFTEST_DIR)/$$case/; done
	sed '0,/^ *NEW met4 1600 + SHAPE STRIPE /{//d}' $(GRID_DEF) > $(GRID_SELFTEST_DIR)/no_strap.def
	$(call grid_must_fail,a_raised_segment,raised)
	grep -q '^- worst segment on special wires: met5 .*, 2000.000 mA over ' $(GRID_SELFTEST_DIR)/a_raised_segment.rst
	$(call grid_must_fail,a_cut_line,cut)
	grep -q '^grid current: FAIL input: VDD: .*VDD.current.csv line 1000: expected 7 fields' $(GRID_SELFTEST_DIR)/a_cut_line.log
	$(call grid_must_fail,a_missing_table,missing)
	grep -q '^grid current: FAIL input: VSS: cannot read current table' $(GRID_SELFTEST_DIR)/a_missing_table.log
	$(call grid_must_fail,a_missing_strap,whole,$(GRID_SELFTEST_DIR)/no_strap.def)
	grep -q '^- on no special wire, macro supply pin or via of the layout: [1-9]' $(GRID_SELFTEST_DIR)/a_missing_strap.rst
	@grep -h '^grid current: FAIL' $(addprefix $(GRID_SELFTEST_DIR)/,$(addsuffix .log,a_raised_segment a_cut_line \
	    a_missing_table a_missing_strap))
	@echo "selftest: the grid current check failed every damaged input as it should"

# CHIP ROUTE THROUGH THE ABSTRACT
# A chip bus crosses the abstract on its reserved met4 tracks, with the block placed in each
# orientation that keeps met4 vertical. The placements are defined in tests/cases/abstract_route.tcl.
ROUTE_DIR = $(CHECK_DIR)/abstract_route
ROUTE_SELFTEST_DIR = $(ROUTE_DIR)/selftest
ROUTE_TIMEOUT ?= 600
ROUTE_PLACEMENTS := r0 mx my r180
ROUTE_BUS_WIDTH := 256
abstract_route = mkdir -p $(ROUTE_DIR)/$(1) && ROUTE_PLACEMENT=$(2) ABSTRACT_LEF=$(3) RESERVED_MAP=$(RESERVED_MAP) \
    ROUTE_NETLIST=tests/cases/abstract_route.v ROUTE_SETTINGS=tests/cases/abstract_route.tcl \
    OUTPUT_DEF=$(ROUTE_DIR)/$(1)/route.def DRC_REPORT=$(ROUTE_DIR)/$(1)/drc.rpt ROUTE_SUMMARY=$(ROUTE_DIR)/$(1)/summary.txt \
    timeout $(ROUTE_TIMEOUT) $(call run_layout,flow/abstract_route.tcl) > $(ROUTE_DIR)/$(1)/route.log 2>&1 \
    || { tail -n 20 $(ROUTE_DIR)/$(1)/route.log; false; }
check_route = timeout $(CHECK_TIMEOUT) python3 scripts/check_abstract_route.py --def $(ROUTE_DIR)/$(1)/route.def \
    --abstract $(2) --map $(RESERVED_MAP) --tech-lef $(TECH_LEF) --drc-report $(ROUTE_DIR)/$(1)/drc.rpt \
    --route-summary $(ROUTE_DIR)/$(1)/summary.txt --bus-width $(ROUTE_BUS_WIDTH) --report $(ROUTE_DIR)/$(1)/check.rpt
route_must_fail = if $(call check_route,$(1),$(2)) > $(ROUTE_DIR)/$(1)/check.log 2>&1; then \
    echo "selftest: the abstract route check passed $(1)"; exit 1; fi

.PHONY: abstract-route abstract-route-selftest

# Every placement is routed and checked even when an earlier one fails.
abstract-route:
	status=0; for placement in $(ROUTE_PLACEMENTS); do \
	    $(call abstract_route,$$placement,$$placement,$(ABSTRACT)) && $(call check_route,$$placement,$(ABSTRACT)) \
	        || status=1; \
	done; exit $$status

# The fully blocked abstract, a placement half a met4 pitch off the grid and a mirrored one at the R0
# origin must fail, and so must a bus net cut in two and a missing router report.
abstract-route-selftest:
	@mkdir -p $(ROUTE_SELFTEST_DIR)
	INPUT_DB=$(CHECK_DB) OUTPUT_LEF=$(ROUTE_SELFTEST_DIR)/blocked.lef timeout $(CHECK_TIMEOUT) \
	    $(call run_layout,scripts/blocked_abstract.tcl) > $(ROUTE_SELFTEST_DIR)/blocked_write.log 2>&1
	$(call abstract_route,selftest/blocked,r0,$(ROUTE_SELFTEST_DIR)/blocked.lef)
	$(call route_must_fail,selftest/blocked,$(ROUTE_SELFTEST_DIR)/blocked.lef)
	grep -q '^FAIL abstract slots: 0 of [1-9]' $(ROUTE_SELFTEST_DIR)/blocked/check.rpt
	grep -q '^FAIL crossings: 0 of [1-9]' $(ROUTE_SELFTEST_DIR)/blocked/check.rpt
	for placement in r0_off_grid my_at_r0_origin; do \
	    $(call abstract_route,selftest/$$placement,$$placement,$(ABSTRACT)) || exit 1; \
	    $(call route_must_fail,selftest/$$placement,$(ABSTRACT)); \
	    grep -q '; 0 of [1-9][0-9]* reserved tracks lie on them' $(ROUTE_SELFTEST_DIR)/$$placement/check.rpt; \
	    grep -q '^FAIL crossings: 0 of [1-9]' $(ROUTE_SELFTEST_DIR)/$$placement/check.rpt; \
	done
	$(call abstract_route,selftest/cut,r0,$(ABSTRACT))
	mkdir -p $(ROUTE_SELFTEST_DIR)/missing
	cp $(ROUTE_SELFTEST_DIR)/cut/route.def $(ROUTE_SELFTEST_DIR)/cut/summary.txt $(ROUTE_SELFTEST_DIR)/missing/
	rm -f $(ROUTE_SELFTEST_DIR)/missing/drc.rpt
	$(call route_must_fail,selftest/missing,$(ABSTRACT))
	grep -q '^FAIL input: cannot read .*drc.rpt' $(ROUTE_SELFTEST_DIR)/missing/check.rpt
	sed -i '0,/( \* [0-9]* ) ;/s//( * 1300000 ) ;/' $(ROUTE_SELFTEST_DIR)/cut/route.def
	$(call route_must_fail,selftest/cut,$(ABSTRACT))
	grep -q "^FAIL bus nets: $$(($(ROUTE_BUS_WIDTH) - 1)) of $(ROUTE_BUS_WIDTH) " $(ROUTE_SELFTEST_DIR)/cut/check.rpt
	grep -q '^  bus_north\[[0-9]*\]: open between' $(ROUTE_SELFTEST_DIR)/cut/check.rpt
	@grep -H '^FAIL' $(addprefix $(ROUTE_SELFTEST_DIR)/,$(addsuffix /check.rpt,blocked r0_off_grid my_at_r0_origin cut missing))
	@echo "selftest: the abstract route check failed the blocked abstract, both placements off the grid and the damaged route as it should"
