source flow/settings.tcl
set_thread_count $::env(NUM_THREADS)
set ::clock_tree_built 1

# ONE CORNER
# Each model is written in a session of its own. With several corners loaded, a model takes the
# slow corner's clock-to-output into the fast view and hides hold misses at the chip level.
read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
# The corner's SPEF comes ahead of the SDC, so that the reference pins of the port budgets are
# chosen on the extracted layout.
read_spef $::env(VIEW_SPEF)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
source flow/timing.tcl

# TIMING MODEL
set top [[ord::get_db_block] getName]
set name $top.$::env(VIEW_MODE).$::env(VIEW_CORNER)
write_timing_model -library_name [string map {. _} $name] -cell_name $top $::env(OUTPUT_LIB)
set report $::env(REPORT_DIR)/view_$::env(VIEW_MODE)_$::env(VIEW_CORNER).rpt
report_worst_slack -max -digits 3 > $report
report_worst_slack -min -digits 3 >> $report
