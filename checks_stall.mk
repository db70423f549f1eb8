# PORT IDLE CASE
# Input bursts of one to three beats and random ch_ready stop the macro ports right after their
# accesses. The case runs through the testbench as backpressure, once per seed.
CHECK_DIR ?= build/check
PORT_IDLE_SEEDS ?= 11 23 47

.PHONY: bench-port-idle bench-port-idle-selftest

bench-port-idle:
	status=0; for seed in $(PORT_IDLE_SEEDS); do \
	    BENCH_BUILD=$(CHECK_DIR)/bench_case tb/run_case.sh port_idle $$seed || status=1; \
	done; \
	if [[ $$status != 0 ]]; then echo "bench-port-idle: FAIL"; exit 1; fi
	@echo "bench-port-idle: pass"

# A copy of the case whose expected file has one data bit changed must fail the run and name the
# location.
bench-port-idle-selftest:
	rm -rf $(CHECK_DIR)/bench_case_selftest && mkdir -p $(CHECK_DIR)/bench_case_selftest/cases
	cp tests/cases/port_idle.in.hex $(CHECK_DIR)/bench_case_selftest/cases/
	python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	    lines[2000] = lines[2000][:-1] + "%x" % (int(lines[2000][-1], 16) ^ 1); print("\n".join(lines))' \
	    tests/cases/port_idle.exp.hex > $(CHECK_DIR)/bench_case_selftest/cases/port_idle.exp.hex
	! cmp -s tests/cases/port_idle.exp.hex $(CHECK_DIR)/bench_case_selftest/cases/port_idle.exp.hex
	if CASE_DIR=$(CHECK_DIR)/bench_case_selftest/cases BENCH_BUILD=$(CHECK_DIR)/bench_case tb/run_case.sh port_idle 11 \
	    > $(CHECK_DIR)/bench_case_selftest/run.log 2>&1; then \
	    echo "selftest: the port_idle run passed a changed expected word"; exit 1; fi
	grep -q 'FAIL' $(CHECK_DIR)/bench_case_selftest/run.log
	grep -m1 'location' $(CHECK_DIR)/bench_case_selftest/run.log
	@echo "selftest: the port_idle run failed on the changed word as it should"
