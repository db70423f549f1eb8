# STAGE REPORT
# Worst slacks and paths are taken over both corners.
proc report_stage {name} {
    set report $::env(REPORT_DIR)/${name}_timing.rpt
    report_worst_slack -max -digits 3 > $report
    report_tns -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -min -digits 3 >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_checks -path_delay max -group_path_count 20 -format end -digits 3 >> $report
    report_checks -path_delay min -group_path_count 20 -format end -digits 3 >> $report
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 >> $report
    report_checks -path_delay min -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 3 >> $report
}
