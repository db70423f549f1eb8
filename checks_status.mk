# STATUS AND DIRECTED TESTS
# The fault test reads STATUS and DROPPED across each reset, and the directed tests cover the gain
# copy, long output stalls and crossing writes near a core reset. Both run on the RTL, on the routed
# netlist and, for the fault test, on release 1.3's RTL, which must fail it.
STATUS_TEST_DIR := build/status_tests
STATUS_TEST_TIMEOUT ?= 300
STATUS_NETLIST_TIMEOUT ?= 1800
DIRECTED_TESTS := gain_copy commit_copy long_stall reset_windows reset_in_flight
RELEASE13_COMMIT ?= bd14b08
RELEASE13_DIR := build/release13

# Words of each testbench's last line before PASS or FAIL
bench_result.status_reset := STATUS RESET
bench_result.directed := DIRECTED

# File lists: RTL files, the models and one testbench, or a netlist with the kit's cell models
status_rtl_list = { printf '%s\n' $(1) tb/models/*.v tb/$(2)_tb.sv; } > $(3)
status_netlist_list = printf '%s\n' -DFUNCTIONAL -DUNIT_DELAY= -DGATE_LEVEL $(CELL_MODELS) $(SRAM_MODEL) $(1) \
    tb/$(2)_tb.sv > $(3)
status_run = timeout $(2) $(call $(1),$(3),$(4)) > $(5) 2>&1
status_netlist = $(call scan_netlist,$(CHECK_DB),$(1)/netlist.v) > $(1)/netlist_write.log 2>&1 || \
    { tail -n 20 $(1)/netlist_write.log; exit 1; }

# The fault test passes with its PASS line. Where it must fail, it must end with its own FAIL line and
# have failed a STATUS read made while the core was held in reset.
STATUS_HELD_LINE := ^ERROR .*STATUS read [0-9]+ ring cycles after core_rst_n fell \(held low\) gives [0-9a-f]{4}, expected 0000$$
status_must_pass = $(call status_run,$(1),$(2),$(3).f,status_reset_tb,$(3).log) || \
    { grep -v warning $(3).log | tail -n 30; echo "$@: FAIL"; exit 1; }; \
    grep -v -e warning -e '^ERROR' $(3).log; grep -qx 'STATUS RESET PASS' $(3).log

# Every test runs even when an earlier one fails, and each is listed with its verdict, time and lines.
directed_runs = status=0; for test in $(DIRECTED_TESTS); do \
        log=$(2)/directed_$$test.log; \
        start=$$(date +%s.%N); \
        if $(call status_run,$(1),$(3),$(2)/directed.f,directed_tb +test=$$test,$$log) \
            && grep -qx 'DIRECTED PASS' $$log; then verdict=pass; else verdict=FAIL; status=1; fi; \
        printf '%s: %s in %.1f s\n' $$test $$verdict $$(echo "$$(date +%s.%N) - $$start" | bc); \
        grep -v -e warning -e '^test ' -e '^FATAL' -e '^ *Time:' -e '^DIRECTED' $$log | sed 's/^/    /'; \
    done; exit $$status

.PHONY: status-reset-test directed-tests status-reset-test-netlist directed-tests-netlist status-reset-release13 \
    status-tests-selftest directed-release15

# RTL
status-reset-test:
	@mkdir -p $(STATUS_TEST_DIR)/rtl
	$(call status_rtl_list,$(RTL_FILES),status_reset,$(STATUS_TEST_DIR)/rtl/status_reset.f)
	$(call status_must_pass,run_simulation,$(STATUS_TEST_TIMEOUT),$(STATUS_TEST_DIR)/rtl/status_reset)

directed-tests:
	@mkdir -p $(STATUS_TEST_DIR)/rtl
	$(call status_rtl_list,$(RTL_FILES),directed,$(STATUS_TEST_DIR)/rtl/directed.f)
	@$(call directed_runs,run_simulation,$(STATUS_TEST_DIR)/rtl,$(STATUS_TEST_TIMEOUT))

# ROUTED NETLIST
# The netlist is written from the routed database with scan held off by the testbench. Spare cells
# are tied and unobserved, so the tests neither see nor need them.
status-reset-test-netlist:
	@mkdir -p $(STATUS_TEST_DIR)/netlist_status
	$(call status_netlist,$(STATUS_TEST_DIR)/netlist_status)
	$(call status_netlist_list,$(STATUS_TEST_DIR)/netlist_status/netlist.v,status_reset,\
	    $(STATUS_TEST_DIR)/netlist_status/status_reset.f)
	$(call status_must_pass,run_netlist_simulation,$(STATUS_NETLIST_TIMEOUT),$(STATUS_TEST_DIR)/netlist_status/status_reset)

directed-tests-netlist:
	@mkdir -p $(STATUS_TEST_DIR)/netlist_directed
	$(call status_netlist,$(STATUS_TEST_DIR)/netlist_directed)
	$(call status_netlist_list,$(STATUS_TEST_DIR)/netlist_directed/netlist.v,directed,\
	    $(STATUS_TEST_DIR)/netlist_directed/directed.f)
	@$(call directed_runs,run_netlist_simulation,$(STATUS_TEST_DIR)/netlist_directed,$(STATUS_NETLIST_TIMEOUT))

# RELEASE 1.3
# Release 1.3's RTL files are taken from its commit into a scratch folder, with a design list that
# names them there. A missing commit, such as in a shallow clone, fails the target.
define release13_extract
rm -rf $(1) && mkdir -p $(1)
git cat-file -e '$(RELEASE13_COMMIT)^{commit}' 2>/dev/null || \
    { echo "$@: commit $(RELEASE13_COMMIT) of release 1.3 is not in this checkout (fetch it, or deepen a shallow clone)"; exit 1; }
git show $(RELEASE13_COMMIT):design.json | python3 -c 'import json, sys; design = json.load(sys.stdin); \
    design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; print(json.dumps(design, indent=2))' \
    $(1) > $(1)/design.json
git archive $(RELEASE13_COMMIT) -- $$(git show $(RELEASE13_COMMIT):design.json | \
    python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') | tar -x -C $(1)
endef

release13_files = $$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1)/design.json)

status-reset-release13:
	$(call release13_extract,$(RELEASE13_DIR)/fault)
	$(call status_rtl_list,$(call release13_files,$(RELEASE13_DIR)/fault),status_reset,$(RELEASE13_DIR)/fault/status_reset.f)
	if $(call status_run,run_simulation,$(STATUS_TEST_TIMEOUT),$(RELEASE13_DIR)/fault/status_reset.f,status_reset_tb,\
	    $(RELEASE13_DIR)/fault/status_reset.log); then \
	    echo "$@: status_reset_tb passed release 1.3's RTL"; exit 1; fi
	@grep -E '^(core reset|ring reset|STATUS RESET)' $(RELEASE13_DIR)/fault/status_reset.log
	grep -qx 'STATUS RESET FAIL' $(RELEASE13_DIR)/fault/status_reset.log
	@grep -m 1 -E '$(STATUS_HELD_LINE)' $(RELEASE13_DIR)/fault/status_reset.log
	@echo "$@: status_reset_tb fails on release 1.3's RTL as it should"

# RELEASE 1.5
# Release 1.5 sends a crossing write that a core reset caught in its handshake again after the
# release, and drops the next write while that handshake runs. reset_in_flight must fail on its RTL
# with the error of such a dropped write. A missing commit fails the target.
RELEASE15_COMMIT ?= 22a2c0c
RELEASE15_DIR := $(STATUS_TEST_DIR)/release15
IN_FLIGHT_DROPPED_LINE := ^ERROR .*trial [0-9]+ .*: the write with its last byte [0-9.]+ ns after the release gives DROPPED 0001 and gain\[0\]\[[0-7]\] 400, expected 0000 and 000$$

define release15_extract
rm -rf $(1) && mkdir -p $(1)
git cat-file -e '$(RELEASE15_COMMIT)^{commit}' 2>/dev/null || \
    { echo "$@: commit $(RELEASE15_COMMIT) of release 1.5 is not in this checkout (fetch it, or deepen a shallow clone)"; exit 1; }
git show $(RELEASE15_COMMIT):design.json | python3 -c 'import json, sys; design = json.load(sys.stdin); \
    design["files"] = [sys.argv[1] + "/" + name for name in design["files"]]; print(json.dumps(design, indent=2))' \
    $(1) > $(1)/design.json
git archive $(RELEASE15_COMMIT) -- $$(git show $(RELEASE15_COMMIT):design.json | \
    python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))') | tar -x -C $(1)
endef

directed-release15:
	$(call release15_extract,$(RELEASE15_DIR))
	$(call status_rtl_list,$(call release13_files,$(RELEASE15_DIR)),directed,$(RELEASE15_DIR)/directed.f)
	if $(call status_run,run_simulation,$(STATUS_TEST_TIMEOUT),$(RELEASE15_DIR)/directed.f,directed_tb +test=reset_in_flight,\
	    $(RELEASE15_DIR)/reset_in_flight.log); then \
	    echo "$@: reset_in_flight passed release 1.5's RTL"; exit 1; fi
	grep -qx 'DIRECTED FAIL' $(RELEASE15_DIR)/reset_in_flight.log
	@grep -m 2 -E '$(IN_FLIGHT_DROPPED_LINE)' $(RELEASE15_DIR)/reset_in_flight.log
	@echo "$@: reset_in_flight fails on release 1.5's RTL as it should"

# SELF-TESTS
# Each check that release 1.3 does not already fail is shown failing on a damaged copy of rtl/: the
# file, the edit, the testbench with its arguments, and a line that the run must print.
STATUS_SELFTEST_DIR := $(STATUS_TEST_DIR)/selftest
STATUS_SELFTESTS := identity dropped_kept drops_uncounted gain_write_blocks_copy commit_blocks_copy \
    pop_while_stalled input_never_held input_ready_halved window_drops_uncounted

status_selftest_file.identity := rtl/ring_interface.sv
status_selftest_edit.identity := s/IDENTITY = 16'h5059/IDENTITY = 16'h5058/
status_selftest_bench.identity := status_reset
status_selftest_line.identity := ^ERROR .*ID read .* gives 5058, expected 5059

status_selftest_file.dropped_kept := rtl/ring_interface.sv
status_selftest_edit.dropped_kept := 0,/dropped_count <= 8'd0;/s//dropped_count <= dropped_count;/
status_selftest_bench.dropped_kept := status_reset
status_selftest_line.dropped_kept := ^ERROR .*DROPPED read .* after ring_rst_n rose gives 0001, expected 0000

status_selftest_file.drops_uncounted := rtl/config_crossing.sv
status_selftest_edit.drops_uncounted := s/assign write_dropped = write_request && !write_idle/& \&\& core_ready_synced/
status_selftest_bench.drops_uncounted := status_reset
status_selftest_line.drops_uncounted := ^ERROR .*DROPPED read .* after core_rst_n rose .* gives 0000, expected 0001

status_selftest_file.gain_write_blocks_copy := rtl/gain_table.sv
status_selftest_edit.gain_write_blocks_copy := s/assign copy = frame_start && commit_armed/& \&\& !gain_write/
status_selftest_bench.gain_write_blocks_copy := directed
status_selftest_args.gain_write_blocks_copy := +test=gain_copy
status_selftest_line.gain_write_blocks_copy := ^ERROR .*STATUS after the copy reads 0100, expected 0140

status_selftest_file.commit_blocks_copy := rtl/gain_table.sv
status_selftest_edit.commit_blocks_copy := s/assign copy = frame_start && commit_armed/& \&\& !commit/
status_selftest_bench.commit_blocks_copy := directed
status_selftest_args.commit_blocks_copy := +test=commit_copy
status_selftest_line.commit_blocks_copy := ^ERROR .*STATUS after a copy with a commit in or after its cycle reads 0101, expected 0141

status_selftest_file.pop_while_stalled := rtl/output_merge.sv
status_selftest_edit.pop_while_stalled := s/assign pop_if_not_ready = available && !ch_valid;/assign pop_if_not_ready = available;/
status_selftest_bench.pop_while_stalled := directed
status_selftest_args.pop_while_stalled := +test=long_stall
status_selftest_line.pop_while_stalled := ^ERROR .*location [0-9]*: expected data

status_selftest_file.input_never_held := rtl/pixel_input_slice.sv
status_selftest_edit.input_never_held := s/ready <= ~spare_valid_next;/ready <= 1'b1;/
status_selftest_bench.input_never_held := directed
status_selftest_args.input_never_held := +test=long_stall
status_selftest_line.input_never_held := ^ERROR .*stall 0: the block took the whole input during the stall

status_selftest_file.input_ready_halved := rtl/pixel_input_slice.sv
status_selftest_edit.input_ready_halved := s/ready <= ~spare_valid_next;/ready <= ~spare_valid_next \& ~head_valid;/
status_selftest_bench.input_ready_halved := directed
status_selftest_args.input_ready_halved := +test=long_stall
status_selftest_line.input_ready_halved := ^ERROR .*pix_ready is 0 at beat [0-9]*, which is not at a fill-line start

status_selftest_file.window_drops_uncounted := rtl/config_crossing.sv
status_selftest_edit.window_drops_uncounted := s/assign write_dropped = write_request && !write_idle/& \&\& core_ready_synced/
status_selftest_bench.window_drops_uncounted := directed
status_selftest_args.window_drops_uncounted := +test=reset_windows
status_selftest_line.window_drops_uncounted := ^ERROR .*outside the window after assertion: the write .* gives STATUS 0000 and DROPPED 0000

status-tests-selftest: $(addprefix status-tests-selftest-,$(STATUS_SELFTESTS))
	@echo "status-tests-selftest: every damaged copy failed its testbench"

# An edit that leaves the copy unchanged, a build error, or a run without the testbench's own FAIL
# line and the expected error fails the target.
status-tests-selftest-%:
	rm -rf $(STATUS_SELFTEST_DIR)/$*
	mkdir -p $(STATUS_SELFTEST_DIR)/$*
	cp -r rtl $(STATUS_SELFTEST_DIR)/$*/
	sed -i "$(status_selftest_edit.$*)" $(STATUS_SELFTEST_DIR)/$*/$(status_selftest_file.$*)
	! cmp -s $(status_selftest_file.$*) $(STATUS_SELFTEST_DIR)/$*/$(status_selftest_file.$*)
	@diff $(status_selftest_file.$*) $(STATUS_SELFTEST_DIR)/$*/$(status_selftest_file.$*) || true
	$(call status_rtl_list,$(addprefix $(STATUS_SELFTEST_DIR)/$*/,$(RTL_FILES)),$(status_selftest_bench.$*),\
	    $(STATUS_SELFTEST_DIR)/$*/files.f)
	if $(call status_run,run_simulation,$(STATUS_TEST_TIMEOUT),$(STATUS_SELFTEST_DIR)/$*/files.f,\
	    $(status_selftest_bench.$*)_tb $(status_selftest_args.$*),$(STATUS_SELFTEST_DIR)/$*/run.log); then \
	    echo "$*: $(status_selftest_bench.$*)_tb passed the damaged copy"; exit 1; fi
	grep -qx '$(bench_result.$(status_selftest_bench.$*)) FAIL' $(STATUS_SELFTEST_DIR)/$*/run.log
	@grep -m 2 -E '$(status_selftest_line.$*)' $(STATUS_SELFTEST_DIR)/$*/run.log
	@echo "$*: $(status_selftest_bench.$*)_tb failed the damaged copy as it should"

# EQUIVALENCE WITH RELEASE 1.3
# Release 1.3's RTL and the present RTL are synthesized by the same script and settings, each in its
# own folder, and proved equal register by register, with registers paired by name. Only the next
# state of the 16 ring_status registers, which the present RTL clears while the core is seen in
# reset, and of write_pending, which it clears there too, is cut free on both sides. Their outputs,
# every other register, the outputs and the macro pins are compared. write_waiting, which kept a
# write for its resend after a core reset, exists in the release only and feeds only write_pending's
# next state, so it is taken out of the release's netlist.
RELEASE13_EQUIVALENCE_DIR := $(RELEASE13_DIR)/equivalence
RELEASE13_CHANGED_REGISTERS := u_config_crossing.ring_status[ u_config_crossing.write_pending
RELEASE13_CHANGED_COUNT := 17
RELEASE13_ONLY_REGISTERS := u_config_crossing.write_waiting
RELEASE13_ONLY_COUNT := 1
RELEASE13_NETLIST := $(RELEASE13_EQUIVALENCE_DIR)/release/1_synth.v
PRESENT_NETLIST := $(RELEASE13_EQUIVALENCE_DIR)/present/1_synth.v
RELEASE13_DROP := '$(RELEASE13_ONLY_REGISTERS)' $(RELEASE13_ONLY_COUNT)
RELEASE13_CUT := '$(RELEASE13_CHANGED_REGISTERS)' $(RELEASE13_CHANGED_COUNT) $(RELEASE13_DROP)

release13_synthesis = mkdir -p $(RELEASE13_EQUIVALENCE_DIR)/$(1)/reports && DESIGN_JSON=$(2) \
    NETLIST=$(RELEASE13_EQUIVALENCE_DIR)/$(1)/1_synth.v REPORT_DIR=$(RELEASE13_EQUIVALENCE_DIR)/$(1)/reports \
    SYNTH_STAGES=$(RELEASE13_EQUIVALENCE_DIR)/$(1)/synth_stages $(run_synthesis) \
    > $(RELEASE13_EQUIVALENCE_DIR)/$(1)/synthesis.log 2>&1 || { tail -n 20 $(RELEASE13_EQUIVALENCE_DIR)/$(1)/synthesis.log; exit 1; }
release13_settings = $(NUM_THREADS) $(DONT_USE_CELLS) $(SYNTH_WIRE_MARGIN) $(tool_versions)

.PHONY: release13-equivalence release13-equivalence-selftest

# The release's files are taken from its commit on every run, so that a missing commit always fails.
$(RELEASE13_EQUIVALENCE_DIR)/release.sha: $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call release13_extract,$(RELEASE13_EQUIVALENCE_DIR)/source)
	$(call stamp,$(RELEASE13_EQUIVALENCE_DIR)/source/design.json $$(find $(RELEASE13_EQUIVALENCE_DIR)/source/rtl -type f | sort) \
	    tools/synth.tcl tools/tools.mk $(SDC_INPUTS) $(LIB_FILES) $(LEF_FILES),$(RELEASE13_COMMIT) $(release13_settings))

$(RELEASE13_EQUIVALENCE_DIR)/present.sha: $(SRAM_LIB) $(SRAM_LEF) FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_INPUTS) $(LIB_FILES) \
	    $(LEF_FILES),$(release13_settings))

$(RELEASE13_NETLIST): $(RELEASE13_EQUIVALENCE_DIR)/release.sha
	$(call release13_synthesis,release,$(RELEASE13_EQUIVALENCE_DIR)/source/design.json)

$(PRESENT_NETLIST): $(RELEASE13_EQUIVALENCE_DIR)/present.sha
	$(call release13_synthesis,present,$(DESIGN_JSON))

release13-equivalence: $(RELEASE13_NETLIST) $(PRESENT_NETLIST)
	@grep -H '^synthesis: [0-9]* cells' $(RELEASE13_EQUIVALENCE_DIR)/release/synthesis.log \
	    $(RELEASE13_EQUIVALENCE_DIR)/present/synthesis.log
	$(call run_release13_equivalence,$(RELEASE13_NETLIST),$(PRESENT_NETLIST),$(RELEASE13_EQUIVALENCE_DIR)/proof,\
	    $(RELEASE13_CUT)) 2>&1 | tee $(RELEASE13_EQUIVALENCE_DIR)/proof.log

# The gate that drives the register's D pin, or the first gate behind it that has a counterpart with
# the same pins, takes the counterpart's function (AND for OR, NAND for NOR).
define cone_mutant
import re, sys
source, target, register, liberty = sys.argv[1:5]
text = open(source).read()
pairs = [('and2', 'or2'), ('and3', 'or3'), ('and4', 'or4'), ('nand2', 'nor2'), ('nand3', 'nor3'),
         ('nand4', 'nor4'), ('a21o', 'o21a'), ('a21oi', 'o21ai'), ('a22o', 'o22a'), ('a22oi', 'o22ai'),
         ('a31o', 'o31a'), ('a31oi', 'o31ai'), ('a32o', 'o32a'), ('a211o', 'o211a'), ('a211oi', 'o211ai'),
         ('a221o', 'o221a'), ('a2bb2o', 'o2bb2a')]
counterpart = dict(pairs + [(second, first) for first, second in pairs])
library = set(re.findall(r'cell\s*\(\s*"?(\w+)"?\s*\)', open(liberty).read()))
instance = re.compile(r'^\s*(sky130_fd_sc_hd__(\w+?)_(\d+))\s+(\\\S+\s|\S+)\s*\((.*?)\);', re.M | re.S)
pin = re.compile(r'\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)')
cells = {}
driver = {}
for match in instance.finditer(text):
    name = match.group(4).strip()
    pins = {pin_name: net.strip() for pin_name, net in pin.findall(match.group(5))}
    cells[name] = (match, pins)
    for output in ('X', 'Y'):
        if output in pins:
            driver[pins[output]] = name
registers = [name for name in cells if name.startswith(register + '$$')]
if len(registers) != 1:
    sys.exit('mutant: %d registers named %s' % (len(registers), register))
queue = [cells[registers[0]][1]['D']]
while queue:
    net = queue.pop(0)
    if net not in driver:
        continue
    match, pins = cells[driver[net]]
    changed = 'sky130_fd_sc_hd__%s_%s' % (counterpart.get(match.group(2), ''), match.group(3))
    if changed in library:
        open(target, 'w').write(text[:match.start(1)] + changed + text[match.end(1):])
        print('mutant: %s %s is now %s' % (match.group(1), driver[net], changed))
        sys.exit(0)
    queue += [net for pin_name, net in pins.items() if pin_name not in ('X', 'Y')]
sys.exit('mutant: no gate to change in the cone of ' + register)
endef
export cone_mutant

# Without the cut the proof must fail, and every difference it lists (it lists at most 16) must lie at
# a changed register. With the cut of the ring_status registers alone it must fail at write_pending
# and nowhere else. With the whole cut, the present netlist with one gate changed in the cone of the
# gain table's commit_armed register must fail and name that register.
RELEASE13_MUTANT_REGISTER := u_gain_table.commit_armed
RELEASE13_SELFTEST_DIR := $(RELEASE13_EQUIVALENCE_DIR)/selftest

release13-equivalence-selftest: $(RELEASE13_NETLIST) $(PRESENT_NETLIST)
	rm -rf $(RELEASE13_SELFTEST_DIR)
	@mkdir -p $(RELEASE13_SELFTEST_DIR)
	if $(call run_release13_equivalence,$(RELEASE13_NETLIST),$(PRESENT_NETLIST),$(RELEASE13_SELFTEST_DIR)/whole,\
	    '' 0 $(RELEASE13_DROP)) \
	    > $(RELEASE13_SELFTEST_DIR)/whole.log 2>&1; then \
	    echo "selftest: the release 1.3 proof passed with every next state compared"; exit 1; fi
	grep -qx 'release13 equivalence: FAIL (exit 1)' $(RELEASE13_SELFTEST_DIR)/whole.log
	grep '^release13 equivalence: difference at ' $(RELEASE13_SELFTEST_DIR)/whole.log > $(RELEASE13_SELFTEST_DIR)/whole.points
	test -s $(RELEASE13_SELFTEST_DIR)/whole.points
	! grep -vF $(foreach register,$(RELEASE13_CHANGED_REGISTERS),-e 'at $(register)') $(RELEASE13_SELFTEST_DIR)/whole.points
	if $(call run_release13_equivalence,$(RELEASE13_NETLIST),$(PRESENT_NETLIST),$(RELEASE13_SELFTEST_DIR)/status_only,\
	    '$(firstword $(RELEASE13_CHANGED_REGISTERS))' 16 $(RELEASE13_DROP)) \
	    > $(RELEASE13_SELFTEST_DIR)/status_only.log 2>&1; then \
	    echo "selftest: the release 1.3 proof passed with write_pending's next state compared"; exit 1; fi
	grep -qx 'release13 equivalence: FAIL (exit 1)' $(RELEASE13_SELFTEST_DIR)/status_only.log
	grep '^release13 equivalence: difference at ' $(RELEASE13_SELFTEST_DIR)/status_only.log \
	    > $(RELEASE13_SELFTEST_DIR)/status_only.points
	test "$$(wc -l < $(RELEASE13_SELFTEST_DIR)/status_only.points)" -eq 1
	grep -F 'at $(lastword $(RELEASE13_CHANGED_REGISTERS))$$_' $(RELEASE13_SELFTEST_DIR)/status_only.points
	python3 -c "$$cone_mutant" $(PRESENT_NETLIST) $(RELEASE13_SELFTEST_DIR)/cone.v \
	    '\$(RELEASE13_MUTANT_REGISTER)' $(LIB_SLOW)
	if $(call run_release13_equivalence,$(RELEASE13_NETLIST),$(RELEASE13_SELFTEST_DIR)/cone.v,$(RELEASE13_SELFTEST_DIR)/cone,\
	    $(RELEASE13_CUT)) \
	    > $(RELEASE13_SELFTEST_DIR)/cone.log 2>&1; then \
	    echo "selftest: the release 1.3 proof passed a netlist with a changed gate in a compared cone"; exit 1; fi
	grep -qx 'release13 equivalence: FAIL (exit 1)' $(RELEASE13_SELFTEST_DIR)/cone.log
	grep -F 'release13 equivalence: difference at $(RELEASE13_MUTANT_REGISTER)$$_' $(RELEASE13_SELFTEST_DIR)/cone.log
	@head -n 3 $(RELEASE13_SELFTEST_DIR)/whole.points
	@echo "selftest: the release 1.3 proof failed at the changed registers without the cut and at the changed gate with it, as it should"
