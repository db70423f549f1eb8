set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/clock_nets.tcl
hold_trunk_layers
source flow/padding.tcl

# REPEATERS AT THE LISTED PINS
# The repair of the main flow, with names of this ECO. The repeaters take the sites of fill cells
# next to their pins, and every other cell stays where it is.
set channel [open $::env(ANTENNA_PINS)]
set pins [lsort -unique [lmap line [split [string trim [read $channel]] "\n"] { lindex $line 0 }]]
close $channel
puts "eco antenna repair: [llength $pins] gate pins"
set displaced_fills {}

if {[llength $pins]} {
    global_route -start_incremental
    set index 0
    set repeaters {}
    set targets [dict create]
    foreach name $pins {
        set iterm [$block findITerm $name]
        set box [$iterm getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell $antenna_repeater \
            -load_pins [sta::db_to_sta_pin $iterm] -location $point -buffer_name eco1_antenna_repeater[incr index] \
            -net_name eco1_antenna_stub$index]]
        $inst setDoNotTouch $held
        lappend repeaters $repeater
        dict set targets $repeater [lmap value $point { expr {$value * $dbu} }]
    }

    source flow/eco1_sites.tcl
    set displaced_fills [place_in_fill $repeaters $targets]
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORT_DIR)/eco1_antenna_drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1
}

set channel [open $::env(DISPLACED_FILLS) w]
foreach entry $displaced_fills {
    puts $channel $entry
}
close $channel

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
