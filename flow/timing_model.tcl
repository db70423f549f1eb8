source flow/settings.tcl
set_thread_count $::env(NUM_THREADS)
set ::clock_tree_built 1

# ONE CORNER
# Each corner is written in a session of its own. With several corners loaded, a model takes the
# slow corner's clock-to-output into the fast view and hides hold misses at the chip level.
read_liberty $::env(VIEW_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
source flow/timing.tcl

set block [ord::get_db_block]
set top [$block getName]
set corner $::env(VIEW_CORNER)

# PARASITICS
extract_parasitics -ext_model_file $::env(VIEW_RULES)
write_spef $::env(VIEW_DIR)/$top.$corner.spef
read_spef $::env(VIEW_DIR)/$top.$corner.spef

# TIMING MODEL
write_timing_model -library_name ${top}_$corner -cell_name $top $::env(VIEW_DIR)/$top.$corner.lib
report_worst_slack -max -digits 3 > $::env(REPORT_DIR)/view_$corner.rpt
report_worst_slack -min -digits 3 >> $::env(REPORT_DIR)/view_$corner.rpt
