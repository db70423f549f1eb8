set ::clock_tree_built 1
source flow/load.tcl

# MODE CONSTRAINTS
# The mode SDC is written as the timer reads it on this layout, with the reference pins of the
# port budgets resolved, so that the chip's timing needs no helper script.
write_sdc -map_hpins $::env(OUTPUT_SDC)
