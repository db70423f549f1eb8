# RELEASE EQUIVALENCE
# The gated RTL against release 1.1, whose registers have load enables where the gated RTL has
# clock gates. The next state of the 16 ring_status registers and of write_pending, which the present
# RTL clears while the core is seen in reset, is cut free on both sides, and write_waiting, which the
# present RTL no longer has, is taken out of the release, as in the proof against release 1.3.
RELEASE_COMMIT ?= 3ab89ae
release-equivalence release-equivalence-selftest: export CUT_REGISTERS = $(RELEASE13_CHANGED_REGISTERS)
release-equivalence release-equivalence-selftest: export CUT_COUNT = $(RELEASE13_CHANGED_COUNT)
release-equivalence release-equivalence-selftest: export GOLDEN_ONLY_REGISTERS = $(RELEASE13_ONLY_REGISTERS)
release-equivalence release-equivalence-selftest: export GOLDEN_ONLY_COUNT = $(RELEASE13_ONLY_COUNT)
RELEASE_DIR := build/release_equivalence
RELEASE_SELFTEST_DIR := $(RELEASE_DIR)/selftest
RELEASE_MUTANTS := window port

.PHONY: release-equivalence release-equivalence-selftest

release-equivalence: $(SRAM_LIB)
	@mkdir -p $(RELEASE_DIR)
	$(call run_release_equivalence,$(RELEASE_COMMIT),.,$(RELEASE_DIR)/work) 2>&1 | tee $(RELEASE_DIR)/proof.log

# Two copies of the RTL with the OR of a gate enable turned into an AND must each fail with exit 1
# and a named difference: the front end's window gate, and the port 0 gate of every macro. A gate
# whose first difference needs a ring write, such as the gain table's staged gate, ends as no answer
# after the whole budget instead.
release-equivalence-selftest: $(SRAM_LIB)
	rm -rf $(RELEASE_SELFTEST_DIR)
	for mutant in $(RELEASE_MUTANTS); do \
	    mkdir -p $(RELEASE_SELFTEST_DIR)/$$mutant && cp --parents $(RTL_FILES) $(RELEASE_SELFTEST_DIR)/$$mutant/; \
	done
	sed -i 's/\(\.enable *\)(advance)/\1(lb_out_valid \&\& drain_delay[2])/' \
	    $(RELEASE_SELFTEST_DIR)/window/rtl/pixel_front_end.sv
	sed -i 's/= enable0 || selected0_last/= enable0 \&\& selected0_last/' $(RELEASE_SELFTEST_DIR)/port/rtl/sram_512x32.sv
	! cmp -s rtl/pixel_front_end.sv $(RELEASE_SELFTEST_DIR)/window/rtl/pixel_front_end.sv
	! cmp -s rtl/sram_512x32.sv $(RELEASE_SELFTEST_DIR)/port/rtl/sram_512x32.sv
	for mutant in $(RELEASE_MUTANTS); do \
	    if $(call run_release_equivalence,$(RELEASE_COMMIT),$(RELEASE_SELFTEST_DIR)/$$mutant,$(RELEASE_SELFTEST_DIR)/$$mutant/work) \
	        > $(RELEASE_SELFTEST_DIR)/$$mutant.log 2>&1; then \
	        echo "selftest: the release proof passed the $$mutant gate with AND for OR"; exit 1; fi; \
	    grep -qx 'release equivalence: FAIL (exit 1)' $(RELEASE_SELFTEST_DIR)/$$mutant.log; \
	    grep -q '^release equivalence: difference at ' $(RELEASE_SELFTEST_DIR)/$$mutant.log; \
	done
	grep -q '^release equivalence: difference at .*\.csb0 in frame' $(RELEASE_SELFTEST_DIR)/port.log
	@grep -h '^release equivalence: \(difference at\|suspect\)' $(addprefix $(RELEASE_SELFTEST_DIR)/,$(addsuffix .log,$(RELEASE_MUTANTS)))
	@echo "selftest: the release proof failed both changed gates as it should"
