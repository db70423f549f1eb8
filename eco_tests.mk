# ECO 1 TESTS
# The testbenches come in as patches in eco/, so they exist only in the copies that eco1-sources
# makes. Each copy is simulated with its own RTL, models and testbenches.
ECO_TEST_DIR := $(ECO_DIR)/tests
ECO_SELFTEST_DIR := $(ECO_DIR)/check_tests
ECO_TEST_TIMEOUT ?= 300
ECO_NETLIST_TIMEOUT ?= 1800
ECO_RELEASE_DB ?= $(FLOW_DIR)/final.odb
ECO_DB ?= $(ECO_FLOW_DIR)/final.odb
ECO_DIRECTED_TESTS := gain_copy commit_copy long_stall reset_windows

# Until the ECO's routed database is built, its synthesized netlist stands in for it.
ECO_DB_BUILT = $(wildcard $(ECO_DB))
ECO_TEST_NETLIST = $(if $(ECO_DB_BUILT),$(ECO_TEST_DIR)/netlist_patched/netlist.v,$(ECO_NETLIST))

# Words of each testbench's last line before PASS or FAIL
eco_result.status_reset := STATUS RESET
eco_result.directed := DIRECTED

# File lists: a copy's RTL, models and one testbench, or a netlist with the kit's cell models
eco_rtl_list = { printf "$(1)/%s\n" $(RTL_FILES); printf '%s\n' $(1)/tb/models/*.v $(1)/tb/$(2)_tb.sv; } > $(3)
eco_netlist_list = printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= $(CELL_MODELS) $(SRAM_MODEL) $(1) $(2) > $(3)
eco_run = timeout $(2) $(call $(1),$(3),$(4)) > $(5) 2>&1

# The fault test passes with its PASS line. Where it must fail, it must end with its own FAIL line
# and have failed a STATUS read made while the core was held in reset.
eco_must_pass = $(call eco_run,$(1),$(2),$(3).f,status_reset_tb,$(3).log) || \
    { grep -v warning $(3).log | tail -n 30; echo "$@: FAIL"; exit 1; }; \
    grep -v -e warning -e '^ERROR' $(3).log; grep -qx 'STATUS RESET PASS' $(3).log
eco_must_fail = if $(call eco_run,$(1),$(2),$(3).f,status_reset_tb,$(3).log); then \
        echo "$@: status_reset_tb passed"; exit 1; fi; \
    grep -E '^(ERROR|core reset|ring reset|STATUS RESET)' $(3).log; \
    grep -qx 'STATUS RESET FAIL' $(3).log; \
    grep -q '^ERROR .*STATUS read [0-9]* ring cycles after core_rst_n fell (held low) gives' $(3).log

.PHONY: eco1-test eco1-test-release eco1-test-netlist eco1-test-netlist-release eco1-directed eco1-tests-selftest

# FAULT TEST ON RTL
eco1-test-release: eco1-sources
	@mkdir -p $(ECO_TEST_DIR)/release
	$(call eco_rtl_list,$(ECO_RELEASE_SRC),status_reset,$(ECO_TEST_DIR)/release/status_reset.f)
	$(call eco_must_fail,run_simulation,$(ECO_TEST_TIMEOUT),$(ECO_TEST_DIR)/release/status_reset)
	@echo "eco1-test-release: status_reset_tb fails on release 1.3 as it should"

eco1-test: eco1-sources
	@mkdir -p $(ECO_TEST_DIR)/patched
	$(call eco_rtl_list,$(ECO_PATCHED_SRC),status_reset,$(ECO_TEST_DIR)/patched/status_reset.f)
	$(call eco_must_pass,run_simulation,$(ECO_TEST_TIMEOUT),$(ECO_TEST_DIR)/patched/status_reset)

# FAULT TEST ON NETLISTS
# Release 1.3's netlist is written from its routed database, with scan held off by the testbench.
eco1-test-netlist-release: eco1-sources
	@mkdir -p $(ECO_TEST_DIR)/netlist_release
	$(call scan_netlist,$(ECO_RELEASE_DB),$(ECO_TEST_DIR)/netlist_release/netlist.v) \
	    > $(ECO_TEST_DIR)/netlist_release/netlist_write.log 2>&1 || { tail -n 20 $(ECO_TEST_DIR)/netlist_release/netlist_write.log; exit 1; }
	$(call eco_netlist_list,$(ECO_TEST_DIR)/netlist_release/netlist.v,$(ECO_RELEASE_SRC)/tb/status_reset_tb.sv,\
	    $(ECO_TEST_DIR)/netlist_release/status_reset.f)
	$(call eco_must_fail,run_netlist_simulation,$(ECO_NETLIST_TIMEOUT),$(ECO_TEST_DIR)/netlist_release/status_reset)
	@echo "eco1-test-netlist-release: status_reset_tb fails on release 1.3's routed netlist as it should"

eco1-test-netlist: eco1-sources $(if $(ECO_DB_BUILT),,$(ECO_NETLIST))
	@mkdir -p $(ECO_TEST_DIR)/netlist_patched
	@echo "eco1-test-netlist: $(if $(ECO_DB_BUILT),netlist written from $(ECO_DB),$(ECO_DB) is not built yet, so the synthesized $(ECO_NETLIST) is simulated)"
	$(if $(ECO_DB_BUILT),$(call scan_netlist,$(ECO_DB),$(ECO_TEST_NETLIST)) > $(ECO_TEST_DIR)/netlist_patched/netlist_write.log 2>&1)
	$(call eco_netlist_list,$(ECO_TEST_NETLIST),$(ECO_PATCHED_SRC)/tb/status_reset_tb.sv,$(ECO_TEST_DIR)/netlist_patched/status_reset.f)
	$(call eco_must_pass,run_netlist_simulation,$(ECO_NETLIST_TIMEOUT),$(ECO_TEST_DIR)/netlist_patched/status_reset)

# DIRECTED TESTS
# Every test runs on both copies, and each run is listed with its verdict and its own lines.
eco1-directed: eco1-sources
	@mkdir -p $(ECO_TEST_DIR)/release $(ECO_TEST_DIR)/patched
	@status=0; for copy in release patched; do \
	    $(call eco_rtl_list,$(ECO_DIR)/$$copy,directed,$(ECO_TEST_DIR)/$$copy/directed.f); \
	    for test in $(ECO_DIRECTED_TESTS); do \
	        log=$(ECO_TEST_DIR)/$$copy/directed_$$test.log; \
	        start=$$(date +%s.%N); \
	        if $(call eco_run,run_simulation,$(ECO_TEST_TIMEOUT),$(ECO_TEST_DIR)/$$copy/directed.f,directed_tb +test=$$test,$$log) \
	            && grep -qx 'DIRECTED PASS' $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
	        printf '%s %s: %s in %.1f s\n' $$copy $$test $$verdict $$(echo "$$(date +%s.%N) - $$start" | bc); \
	        grep -v -e warning -e '^test ' -e '^FATAL' -e '^ *Time:' -e '^DIRECTED' $$log | sed 's/^/    /'; \
	    done; \
	done; exit $$status

# SELF-TESTS
# Each check that the release does not already fail is shown failing on one damaged copy of the
# patched sources: the file, the edit, the testbench and its arguments, and a line it must print.
ECO_SELFTESTS := identity dropped_kept drops_uncounted gain_write_blocks_copy commit_blocks_copy \
    pop_while_stalled input_never_held input_ready_halved window_drops_uncounted

eco_selftest_file.identity := rtl/ring_interface.sv
eco_selftest_edit.identity := s/IDENTITY = 16'h5059/IDENTITY = 16'h5058/
eco_selftest_bench.identity := status_reset
eco_selftest_line.identity := ^ERROR .*ID read .* gives 5058, expected 5059

eco_selftest_file.dropped_kept := rtl/ring_interface.sv
eco_selftest_edit.dropped_kept := 0,/dropped_count <= 8'd0;/s//dropped_count <= dropped_count;/
eco_selftest_bench.dropped_kept := status_reset
eco_selftest_line.dropped_kept := ^ERROR .*DROPPED read .* after ring_rst_n rose gives 0001, expected 0000

eco_selftest_file.drops_uncounted := rtl/config_crossing.sv
eco_selftest_edit.drops_uncounted := s/assign write_dropped = write_request && !write_idle/& \&\& core_ready_synced/
eco_selftest_bench.drops_uncounted := status_reset
eco_selftest_line.drops_uncounted := ^ERROR .*DROPPED read .* after core_rst_n rose .* gives 0000, expected 0001

eco_selftest_file.gain_write_blocks_copy := rtl/gain_table.sv
eco_selftest_edit.gain_write_blocks_copy := s/assign copy = frame_start && commit_armed/& \&\& !gain_write/
eco_selftest_bench.gain_write_blocks_copy := directed
eco_selftest_args.gain_write_blocks_copy := +test=gain_copy
eco_selftest_line.gain_write_blocks_copy := ^ERROR .*STATUS after the copy reads 0100, expected 0140

eco_selftest_file.commit_blocks_copy := rtl/gain_table.sv
eco_selftest_edit.commit_blocks_copy := s/assign copy = frame_start && commit_armed/& \&\& !commit/
eco_selftest_bench.commit_blocks_copy := directed
eco_selftest_args.commit_blocks_copy := +test=commit_copy
eco_selftest_line.commit_blocks_copy := ^ERROR .*STATUS after a copy with a commit in or after its cycle reads 0101, expected 0141

eco_selftest_file.pop_while_stalled := rtl/output_merge.sv
eco_selftest_edit.pop_while_stalled := s/assign pop_if_not_ready = available && !ch_valid;/assign pop_if_not_ready = available;/
eco_selftest_bench.pop_while_stalled := directed
eco_selftest_args.pop_while_stalled := +test=long_stall
eco_selftest_line.pop_while_stalled := ^ERROR .*location [0-9]*: expected data

eco_selftest_file.input_never_held := rtl/pixel_input_slice.sv
eco_selftest_edit.input_never_held := s/ready <= ~spare_valid_next;/ready <= 1'b1;/
eco_selftest_bench.input_never_held := directed
eco_selftest_args.input_never_held := +test=long_stall
eco_selftest_line.input_never_held := ^ERROR .*stall 0: the block took the whole input during the stall

eco_selftest_file.input_ready_halved := rtl/pixel_input_slice.sv
eco_selftest_edit.input_ready_halved := s/ready <= ~spare_valid_next;/ready <= ~spare_valid_next \& ~head_valid;/
eco_selftest_bench.input_ready_halved := directed
eco_selftest_args.input_ready_halved := +test=long_stall
eco_selftest_line.input_ready_halved := ^ERROR .*pix_ready is 0 at beat [0-9]*, which is not at a fill-line start

eco_selftest_file.window_drops_uncounted := rtl/config_crossing.sv
eco_selftest_edit.window_drops_uncounted := s/assign write_dropped = write_request && !write_idle/& \&\& core_ready_synced/
eco_selftest_bench.window_drops_uncounted := directed
eco_selftest_args.window_drops_uncounted := +test=reset_windows
eco_selftest_line.window_drops_uncounted := ^ERROR .*outside the window after assertion: the write .* gives STATUS 0000 and DROPPED 0000

eco1-tests-selftest: $(addprefix eco1-tests-selftest-,$(ECO_SELFTESTS))
	@echo "eco1-tests-selftest: every damaged copy failed its testbench"

# A copy that the edit left unchanged, a build error or a run without the testbench's own FAIL line
# and the expected error fails the target.
eco1-tests-selftest-%: eco1-sources
	rm -rf $(ECO_SELFTEST_DIR)/$*
	mkdir -p $(ECO_SELFTEST_DIR)/$*
	cp -r $(ECO_PATCHED_SRC)/rtl $(ECO_PATCHED_SRC)/tb $(ECO_SELFTEST_DIR)/$*/
	sed -i "$(eco_selftest_edit.$*)" $(ECO_SELFTEST_DIR)/$*/$(eco_selftest_file.$*)
	! cmp -s $(ECO_PATCHED_SRC)/$(eco_selftest_file.$*) $(ECO_SELFTEST_DIR)/$*/$(eco_selftest_file.$*)
	@diff $(ECO_PATCHED_SRC)/$(eco_selftest_file.$*) $(ECO_SELFTEST_DIR)/$*/$(eco_selftest_file.$*) || true
	$(call eco_rtl_list,$(ECO_SELFTEST_DIR)/$*,$(eco_selftest_bench.$*),$(ECO_SELFTEST_DIR)/$*/files.f)
	if $(call eco_run,run_simulation,$(ECO_TEST_TIMEOUT),$(ECO_SELFTEST_DIR)/$*/files.f,\
	    $(eco_selftest_bench.$*)_tb $(eco_selftest_args.$*),$(ECO_SELFTEST_DIR)/$*/run.log); then \
	    echo "$*: $(eco_selftest_bench.$*)_tb passed the damaged copy"; exit 1; fi
	grep -qx '$(eco_result.$(eco_selftest_bench.$*)) FAIL' $(ECO_SELFTEST_DIR)/$*/run.log
	@grep -m 2 -E '$(eco_selftest_line.$*)' $(ECO_SELFTEST_DIR)/$*/run.log
	@echo "$*: $(eco_selftest_bench.$*)_tb failed the damaged copy as it should"
