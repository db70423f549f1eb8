# MUTANT TESTS
# Testbenches for the mutants that the top-level testbench does not kill. Each one runs on the
# design's file list, and a mutant run puts one edited copy of an RTL file in place of the original.
MUTANT_DIR ?= $(CHECK_DIR)/mutants
MUTANT_TIMEOUT ?= 120
MUTANT_BENCHES := sram_port_gate front_end_tags output_rate scheduler_order

# Words of each testbench's last line before PASS or FAIL
bench_result.sram_port_gate := PORT GATE
bench_result.front_end_tags := FRONT END TAGS
bench_result.output_rate := OUTPUT RATE
bench_result.scheduler_order := SCHEDULER ORDER

# Mutants: the file, the edit and the testbench that must fail on it
MUTANTS := port_gate_reset column_tag_load output_stall next_row_gate

mutant_file.port_gate_reset := rtl/sram_512x32.sv
mutant_edit.port_gate_reset := s/enable0 || selected0_last || !reset_n/enable0 || selected0_last || reset_n/
mutant_bench.port_gate_reset := sram_port_gate

mutant_file.column_tag_load := rtl/pixel_front_end.sv
mutant_edit.column_tag_load := s/(emit & (line == 12'd1) & (column == 9'd0))/(!&)/
mutant_bench.column_tag_load := front_end_tags

mutant_file.output_stall := rtl/output_merge.sv
mutant_edit.output_stall := s/output_stalled = ch_valid && !ch_ready/output_stalled = ch_valid \&\& 1'b1/
mutant_bench.output_stall := output_rate

mutant_file.next_row_gate := rtl/gather_scheduler.sv
mutant_edit.next_row_gate := s/!(one_more && two_more)/!(one_more)/
mutant_bench.next_row_gate := scheduler_order

# File list of a testbench: the design's files with any replacements (ORIGINAL=COPY), the kit's
# cell and macro models and the testbench.
mutant_list = python3 -c 'import json, sys; files = json.load(open("$(DESIGN_JSON)"))["files"]; \
    swap = dict(pair.split("=") for pair in sys.argv[1:]); \
    print("\n".join([swap.get(name, name) for name in files]))' $(2) > $(1) && \
    printf '%s\n' tb/models/*.v tb/$(3)_tb.sv >> $(1)

.PHONY: mutant-tests mutant-kills

mutant-tests: $(addprefix mutant-test-,$(MUTANT_BENCHES))
	@echo "mutant-tests: pass"

mutant-kills: $(addprefix mutant-kill-,$(MUTANTS))
	@echo "mutant-kills: pass, every mutant failed its testbench"

# The testbench must pass on the RTL as it is.
mutant-test-%:
	@mkdir -p $(MUTANT_DIR)
	$(call mutant_list,$(MUTANT_DIR)/$*.f,,$*)
	timeout $(MUTANT_TIMEOUT) $(call run_simulation,$(MUTANT_DIR)/$*.f,$*_tb) > $(MUTANT_DIR)/$*.log 2>&1 || \
	    { grep -v warning $(MUTANT_DIR)/$*.log | tail -n 20; echo "$*: FAIL"; exit 1; }
	@grep -v -e warning -e '^ERROR' $(MUTANT_DIR)/$*.log
	grep -qx '$(bench_result.$*) PASS' $(MUTANT_DIR)/$*.log

# The testbench must run and fail on the mutant. A copy that the edit left unchanged, a build error
# or a run without the testbench's own FAIL line fails the target.
mutant-kill-%:
	rm -rf $(MUTANT_DIR)/$*
	mkdir -p $(MUTANT_DIR)/$*/rtl
	cp $(mutant_file.$*) $(MUTANT_DIR)/$*/rtl/
	sed -i "$(mutant_edit.$*)" $(MUTANT_DIR)/$*/$(mutant_file.$*)
	! cmp -s $(mutant_file.$*) $(MUTANT_DIR)/$*/$(mutant_file.$*)
	@diff $(mutant_file.$*) $(MUTANT_DIR)/$*/$(mutant_file.$*) || true
	$(call mutant_list,$(MUTANT_DIR)/$*/files.f,$(mutant_file.$*)=$(MUTANT_DIR)/$*/$(mutant_file.$*),$(mutant_bench.$*))
	if timeout $(MUTANT_TIMEOUT) $(call run_simulation,$(MUTANT_DIR)/$*/files.f,$(mutant_bench.$*)_tb) \
	    > $(MUTANT_DIR)/$*/run.log 2>&1; then \
	    echo "$*: $(mutant_bench.$*)_tb passed the mutant"; exit 1; fi
	grep -q '^$(bench_result.$(mutant_bench.$*)) FAIL' $(MUTANT_DIR)/$*/run.log
	@grep -m 3 -E '^ERROR (cycle|[0-9])' $(MUTANT_DIR)/$*/run.log
	@echo "$$(grep -c 'assertion failed' $(MUTANT_DIR)/$*/run.log) assertion failures in the RTL"
	@grep '^$(bench_result.$(mutant_bench.$*)) FAIL' $(MUTANT_DIR)/$*/run.log
	@echo "$*: killed by $(mutant_bench.$*)_tb"
