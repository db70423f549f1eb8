set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/clock_nets.tcl
hold_trunk_layers
source flow/padding.tcl
source flow/report_timing.tcl

# ROUTED TIMING
# The database is written before each extraction, which drops the router's patches in some tools.
# When nothing needs repair, this first copy is the stage's result.
write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
source flow/extract.tcl

# Slew, load and fanout are counted with the scan controls free of case analysis, since the
# timer carries no slew on nets that it holds constant. A slew within the margin of its limit
# counts as a miss, because sign-off's own extraction can read a little higher.
proc misses {} {
    global scan_control_ports slew_nets
    set slacks [list [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    unset_case_analysis [get_ports $scan_control_ports]
    set slew_room [expr {[sta::max_slew_check_slack] / [sta::max_slew_check_limit]}]
    set slew_nets [slew_violation_nets]
    set limits [list [expr {100 * $slew_room}] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count]]
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    concat $slacks $limits
}

# Nets with a pin over its slew limit on the extracted design. A net that the router took round a
# detour can stay over its limit while repair, which sees the global route, finds nothing to do;
# such a net loses its wires at the start of the next round and is routed again.
proc slew_violation_nets {} {
    global block
    set nets {}
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 3
    set report [sta::redirect_string_end]
    foreach line [split $report "\n"] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
            set pin [get_pins -quiet $pin_name]
            if {[llength $pin]} {
                set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
                if {$net ne "NULL" && [lsearch -exact $nets $net] < 0} {
                    lappend nets $net
                }
            }
        }
    }
    return $nets
}

proc needs_repair {misses} {
    global eco_slew_margin
    lassign $misses setup hold slew_room loads fanouts
    expr {$setup < 0 || $hold < 0 || $slew_room < $eco_slew_margin || $loads || $fanouts}
}

set misses [misses]
puts [format "eco start: setup %.3f ns, hold %.3f ns, slew room %.1f%%, %d load, %d fanout violations" {*}$misses]

# INCREMENTAL REPAIR
# Timing repairs run on the extracted routed design with no margin, so only what fails is touched,
# and slew repair keeps the margin above. Detailed placement moves only new and resized cells, the
# global routes of the nets that changed are redone, and the router routes what has lost its wires.
for {set round 1} {$round <= $eco_rounds && [needs_repair $misses]} {incr round} {
    global_route -start_incremental
    foreach net $slew_nets {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco round $round: [llength $slew_nets] nets over their slew limit routed again"
    unset_case_analysis [get_ports $scan_control_ports]
    repair_design -slew_margin $eco_slew_margin
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    repair_timing -setup -hold -setup_margin 0 -hold_margin 0
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORT_DIR)/eco_drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1
    write_db $::env(OUTPUT_DB)
    write_def $::env(OUTPUT_DEF)
    source flow/extract.tcl
    set misses [misses]
    puts [format "eco round %d: setup %.3f ns, hold %.3f ns, slew room %.1f%%, %d load, %d fanout violations" \
        $round {*}$misses]
}
if {[needs_repair $misses]} {
    puts [format "eco: violations remain after %d rounds" $eco_rounds]
}
check_antennas -report_file $::env(REPORT_DIR)/antenna_eco.rpt

report_stage eco
report_wire_length -summary -detailed_route > $::env(REPORT_DIR)/eco_wire.rpt

write_stage_spare_list
