set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/clock_nets.tcl
hold_trunk_layers
source flow/padding.tcl
source flow/report_timing.tcl

# ROUTED TIMING
# As in the main flow's repair stage, the database is written before each extraction, and with
# nothing to repair this first copy is the result.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
source flow/extract.tcl

# Slew, load and fanout are counted with the scan controls free of case analysis, and a slew
# within the margin of its limit counts as a miss, as in the main flow.
proc misses {} {
    global scan_control_ports
    set slacks [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    unset_case_analysis [get_ports $scan_control_ports]
    set slew_room [expr {100 * [sta::max_slew_check_slack] / [sta::max_slew_check_limit]}]
    set limits [list $slew_room [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    concat $slacks $limits
}

proc needs_repair {misses} {
    global eco_slew_margin
    lassign $misses setup hold slew_room loads fanouts
    expr {$setup < 0 || $hold < 0 || $slew_room < $eco_slew_margin || $loads || $fanouts}
}

set misses [misses]
puts [format "eco timing: setup %.3f ns, hold %.3f ns, slew room %.1f%%, %d load, %d fanout violations" {*}$misses]

# REPAIR
# Cells already in the layout are held, so repair can only add buffers, which then take the sites
# of fill cells beside their pins. One round is run, and what it leaves fails the stage.
if {[needs_repair $misses]} {
    set held {}
    set present [dict create]
    foreach inst [$block getInsts] {
        dict set present $inst 1
        if {![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    global_route -start_incremental
    unset_case_analysis [get_ports $scan_control_ports]
    repair_design -slew_margin $eco_slew_margin
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    repair_timing -setup -hold -setup_margin 0 -hold_margin 0
    foreach inst $held {
        $inst setDoNotTouch 0
    }

    set buffers {}
    set targets [dict create]
    foreach inst [$block getInsts] {
        if {![dict exists $present $inst]} {
            lappend buffers $inst
            set box [$inst getBBox]
            dict set targets $inst [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0}]]
        }
    }
    puts "eco timing repair: [llength $buffers] buffers added"
    source flow/eco1_sites.tcl
    set displaced_fills [place_in_fill $buffers $targets]
    set channel [open $::env(DISPLACED_FILLS) w]
    foreach entry $displaced_fills {
        puts $channel $entry
    }
    close $channel

    global_route -end_incremental
    detailed_route -output_drc $::env(REPORT_DIR)/eco1_timing_drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1
    write_db $::env(OUTPUT_DB)
    write_def $::env(OUTPUT_DEF)
    source flow/extract.tcl
    set misses [misses]
    puts [format "eco timing after repair: setup %.3f ns, hold %.3f ns, slew room %.1f%%, %d load, %d fanout\
        violations" {*}$misses]
    if {[needs_repair $misses]} {
        error "timing or electrical violations remain after the repair round"
    }
} else {
    close [open $::env(DISPLACED_FILLS) w]
}

report_stage eco1
report_wire_length -summary -detailed_route > $::env(REPORT_DIR)/eco1_wire.rpt

# Worst slack of each corner on its own, with its path group
set channel [open $::env(REPORT_DIR)/eco1_corners.rpt w]
foreach corner {slow fast} {
    foreach {path_delay check} {max setup min hold} {
        sta::redirect_string_begin
        report_checks -path_delay $path_delay -corner $corner -format slack_only -digits 3
        set groups [regexp -all -line -inline {^(\S+)\s+(-?[0-9.]+)$} [sta::redirect_string_end]]
        if {![llength $groups]} {
            error "no slack of the $corner corner for $check"
        }
        set worst {}
        foreach {line group slack} $groups {
            if {![llength $worst] || $slack < [lindex $worst 0]} {
                set worst [list $slack $group]
            }
        }
        puts $channel "$corner $check [lindex $worst 0] [lindex $worst 1]"
    }
}
close $channel
