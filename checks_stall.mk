# PORT IDLE CASE
# Input bursts of one to three beats and random ch_ready stop the macro ports right after their
# accesses. The case runs through the testbench as backpressure, once per seed.
CHECK_DIR ?= build/check
PORT_IDLE_SEEDS ?= 11 23 47

.PHONY: bench-port-idle

bench-port-idle:
	status=0; for seed in $(PORT_IDLE_SEEDS); do \
	    BENCH_BUILD=$(CHECK_DIR)/bench_case tb/run_case.sh port_idle $$seed || status=1; \
	done; \
	if [[ $$status != 0 ]]; then echo "bench-port-idle: FAIL"; exit 1; fi
	@echo "bench-port-idle: pass"
