source flow/load.tcl
source flow/padding.tcl

# REPAIR
# Slew, load and fanout are mended here, with the scan nets and the scan-enable tree in place.
estimate_parasitics -placement
repair_design

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# Spares keep their legal places from here on, so later legalizations move other cells round them.
foreach inst [spare_insts $block] {
    $inst setPlacementStatus FIRM
}

# TIMING AT THE SLOW CORNER
estimate_parasitics -placement
set report $::env(REPORT_DIR)/placed_timing.rpt
report_worst_slack -max -digits 3 > $report
report_tns -max -digits 3 >> $report
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 3 >> $report

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

write_stage_spare_list
