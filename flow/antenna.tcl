set ::clock_tree_built 1
source flow/load_corners.tcl
source flow/clock_nets.tcl
hold_trunk_layers
source flow/padding.tcl

# REPEATERS AT THE LISTED PINS
# Each gate pin that the antenna check lists gets a repeater beside it, so that its own net is a
# short stub. The long route then ends at the repeater's input, whose gate area is 25 times that
# of an SRAM input and divides the ratio of the same metal by as much.
set channel [open $::env(REPORT_DIR)/antenna_route.txt]
set pins [lsort -unique [lmap line [split [string trim [read $channel]] "\n"] { lindex $line 0 }]]
close $channel
puts "antenna repair: [llength $pins] gate pins"

if {[llength $pins]} {
    global_route -start_incremental
    set index 0
    foreach name $pins {
        set iterm [$block findITerm $name]
        set box [$iterm getBBox]
        set point [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        # The cells of the test enable tree are kept from resizing. A repeater in front of one leaves
        # the cell as it is, so the hold is lifted for the insertion alone.
        set inst [$iterm getInst]
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        insert_buffer -buffer_cell $antenna_repeater -load_pins [sta::db_to_sta_pin $iterm] \
            -location $point -buffer_name antenna_repeater[incr index] -net_name antenna_stub$index
        $inst setDoNotTouch $held
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORT_DIR)/antenna_drc.rpt \
        -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] -verbose 1
}

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)

write_stage_spare_list
