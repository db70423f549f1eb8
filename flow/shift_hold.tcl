# In a capture cycle of test mode both clocks run in phase, and the core tree's registers see their
# edge about 3 ns after the ring tree's at the slow corner. The crossings from ring registers into
# core registers then need delay for hold, which the functional constraints never ask for, since
# the clocks are asynchronous there. This stage repairs hold under the shift constraints alone.
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(SHIFT_SDC)
source flow/load_corners.tcl
source flow/clock_nets.tcl
hold_trunk_layers
source flow/padding.tcl
source flow/report_timing.tcl

# HOLD REPAIR
# The margin is the functional repair's, so paths that the functional repair left at it stay as
# they are.
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 30 -format end -digits 3 \
    > $::env(REPORT_DIR)/shift_hold_before.rpt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_stage shift_hold
write_db $::env(OUTPUT_DB)

write_stage_spare_list
