# SIMULATION
# Poppy compiles and runs a file list in one step, in four states from X, and exits 1 on $error,
# $fatal or a failed assertion.
run_simulation = poppy sim -f $(1) --top $(2)

# Gate-level runs take the kit's functional cell models without their timing blocks.
run_netlist_simulation = poppy sim -nospecify -f $(1) --top $(2)

# In scan shift the SRAM ports follow the shifting flops, so the macro model's collision errors
# must not end the run. The testbench ends a failing run with $fatal, which still exits 1.
run_scan_simulation = poppy sim -nospecify --error-exit 0 -f $(1) --top $(2)
