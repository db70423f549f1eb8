source $::env(ROUTE_SETTINGS)
set_thread_count $::env(NUM_THREADS)

# LIBRARY AND TOP
read_lef $::env(TECH_LEF)
read_lef $::env(ABSTRACT_LEF)
read_verilog $::env(ROUTE_NETLIST)
link_design $route_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set block_inst [$block findInst $block_instance]
set block_width [expr {[[$block_inst getMaster] getWidth] / double($dbu)}]
set block_height [expr {[[$block_inst getMaster] getHeight] / double($dbu)}]

# DIE AND TRACKS
set die_width [expr {$block_width + 2 * $die_margin}]
set die_height [expr {$block_height + 2 * $die_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height] \
    -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl

# BLOCK PLACEMENT
set placement $::env(ROUTE_PLACEMENT)
if {![dict exists $placements $placement]} {
    error "no placement $placement in $::env(ROUTE_SETTINGS)"
}
lassign [dict get $placements $placement] block_orientation block_x block_y
if {$block_orientation ni {R0 MX MY R180}} {
    error "block orientation $block_orientation turns the reserved met4 tracks across the chip's met4 direction"
}
place_inst -name $block_instance -location [list $block_x $block_y] -orientation $block_orientation -status FIRM
puts [format "placement %s: block %s %s at (%.3f, %.3f) um" $placement $block_instance $block_orientation $block_x $block_y]

# BUS TRACKS
# Only a reserved stretch over the whole height of the block lets a net cross it, since every
# other layer is blocked there. The bus takes those farthest from the block's west and east edges.
set channel [open $::env(RESERVED_MAP)]
set crossings {}
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    if {[scan $line {%f %f %f%s} x low high extra] != 3} {
        error "reserved-track map: cannot read '$line'"
    }
    if {$low <= 0.0005 && $high >= $block_height - 0.0005} {
        lappend crossings [list [expr {min($x, $block_width - $x)}] $x]
    }
}
close $channel

set bus_width [llength [get_ports $bus_north_port*]]
if {[llength $crossings] < $bus_width} {
    error "the block has [llength $crossings] full-height reserved stretches for a bus of $bus_width"
}
set bus_tracks [lsort -real [lmap crossing [lrange [lsort -real -decreasing -index 0 $crossings] 0 $bus_width-1] {
    lindex $crossing 1
}]]

# PINS
# Each pin sits on the chip's met4 track nearest to its reserved track, mirrored with the block.
set pin_grid [$block findTrackGrid [$tech findLayer $pin_layer]]
set grid_x [$pin_grid getGridX]
set grid_first [lindex $grid_x 0]
set grid_step [expr {[lindex $grid_x 1] - $grid_first}]
set mirrored [expr {$block_orientation in {MY R180}}]
set pin_depth [lindex $pin_size 1]
set bit 0
foreach x $bus_tracks {
    set chip_x [expr {$mirrored ? $block_x + $block_width - $x : $block_x + $x}]
    set track [expr {round(($chip_x * $dbu - $grid_first) / $grid_step)}]
    set pin_x [expr {($grid_first + $track * $grid_step) / double($dbu)}]
    place_pin -pin_name $bus_north_port\[$bit\] -layer $pin_layer -location [list $pin_x [expr {$die_height - $pin_depth / 2}]] \
        -pin_size $pin_size
    place_pin -pin_name $bus_south_port\[$bit\] -layer $pin_layer -location [list $pin_x [expr {$pin_depth / 2}]] \
        -pin_size $pin_size
    incr bit
}

# ROUTE
# The global router gives a 6.9 um gcell with two slots a capacity of one track in some columns, and
# with capacity limits it sent 19 of the 40 nets round the block. The bus is therefore routed
# globally without them, and the detailed router, which sees every slot, keeps it to the rules.
set_routing_layers -signal [join $route_layers -]
global_route -infinite_cap
detailed_route -output_drc $::env(DRC_REPORT) -verbose 1

write_def $::env(OUTPUT_DEF)
set channel [open $::env(ROUTE_SUMMARY) w]
puts $channel "router violations [detailed_route_num_drvs]"
close $channel
