source flow/load.tcl
source flow/padding.tcl


set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc listed {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc move_to {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

# REGISTERS OF A GATE TOGETHER
# The registers behind the listed gates (the merge queue's entries) go into a box at the east side
# of their strip, centred on the height of the east pins, with one column for each gate, west to
# east in gate order. A column holds its registers in the order of their names, one in every other
# row, so that bit k of every entry stands in the same row: each bit's write data comes in from
# the lanes on the west and its read mux gathers along that row towards the east pins, with the
# free rows between for the mux cells. The entry selects and the clock run down the columns. The
# registers are held while the rest of the design is placed around them.
# Left to the placer, the entries lay bit by bit across the queue, and each gate was copied into
# 10 to 14 clock groups. Stacked one band an entry, as in release 1.3, every bit's write data and
# read mux ran the box's height and entered it across its west edge, where global routing crowded.
proc by_name {insts} {
    lmap pair [lsort -dictionary -index 0 [lmap inst $insts { list [$inst getName] $inst }]] { lindex $pair 1 }
}

set gates {}
foreach inst [$block getInsts] {
    if {[listed [$inst getName] $grouped_gates]} {
        lappend gates $inst
    }
}
set gates [by_name $gates]
set members [dict create]
set area 0.0
set held {}
foreach gate $gates {
    set registers {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            set inst [$iterm getInst]
            lappend registers $inst
            set width [expr {[[$inst getMaster] getWidth] / double($dbu) + 2 * $padding_sites * $site_width}]
            set area [expr {$area + $width * $row_height}]
        }
    }
    dict set members $gate [by_name $registers]
}
if {[llength $gates]} {
    lassign [[odb::dbStringProperty_find $block strip_$grouped_strip] getValue] strip_left strip_right
    set pin_ys {}
    foreach bterm [$block getBTerms] {
        if {[string match ch_* [$bterm getName]]} {
            lassign [$bterm getFirstPinLocation] found x y
            lappend pin_ys [expr {$y / double($dbu)}]
        }
    }
    set pin_low [tcl::mathfunc::min {*}$pin_ys]
    set pin_high [tcl::mathfunc::max {*}$pin_ys]
    set right [expr {$strip_right - $grouped_inset}]
    set core [$block getCoreArea]
    set core_bottom [expr {[$core yMin] / double($dbu)}]
    set pitch 0.0
    set rows 0
    foreach gate $gates {
        foreach inst [dict get $members $gate] {
            set width [expr {[[$inst getMaster] getWidth] / double($dbu) + 2 * $padding_sites * $site_width}]
            set pitch [expr {max($pitch, $width / $grouped_row_fill)}]
        }
        set rows [expr {max($rows, [llength [dict get $members $gate]])}]
    }
    set pitch [expr {ceil($pitch / $site_width) * $site_width}]
    set left [expr {$right - [llength $gates] * $pitch}]
    if {$left < $strip_left + $grouped_inset} {
        error [format "grouped gates: %d columns of %.2f um do not fit in the %s strip" [llength $gates] $pitch \
            $grouped_strip]
    }
    set height [expr {2 * $rows * $row_height}]
    set middle [expr {($pin_low + $pin_high) / 2}]
    set top [expr {$core_bottom + round(($middle + $height / 2 - $core_bottom) / $row_height) * $row_height}]
    set x $left
    foreach gate $gates {
        set y [expr {$top - $row_height}]
        foreach inst [dict get $members $gate] {
            move_to $inst [expr {$x + $padding_sites * $site_width}] $y
            $inst setPlacementStatus FIRM
            lappend held $inst
            set y [expr {$y - 2 * $row_height}]
        }
        set x [expr {$x + $pitch}]
    }
    puts [format "grouped gates: %d gates, %d registers in columns of %.2f um and %d rows, x %.0f to %.0f, y %.0f to %.0f um" \
        [llength $gates] [llength $held] $pitch [expr {2 * $rows}] $left $right [expr {$top - $height}] $top]
}

# The rest of the design is placed around the held registers.
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# REGISTERS IN THE LANE STRIP
# A bank's hi and lo macros share its port addresses and stand about 1,100 um apart in a tile
# column. The address registers are held in the lane strip, beside the lanes that drive them, so
# that the fork to the two macros starts there and not inside the column.
lassign [[odb::dbStringProperty_find $block strip_lane] getValue] lane_left lane_right
set inset 5.0
set moved 0
foreach inst [$block getInsts] {
    if {![listed [$inst getName] $lane_strip_registers]} {
        continue
    }
    set box [$inst getBBox]
    set left [expr {[$box xMin] / double($dbu)}]
    set width [expr {[$box getDX] / double($dbu)}]
    set target [expr {min(max($left, $lane_left + $inset), $lane_right - $inset - $width)}]
    if {$target != $left} {
        move_to $inst $target [expr {[$box yMin] / double($dbu)}]
        incr moved
    }
}
puts "lane strip: $moved address registers moved in from the tile columns"


write_db $::env(OUTPUT_DB)
