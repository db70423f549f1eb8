source flow/load.tcl
source flow/padding.tcl
set db [ord::get_db]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc span {kind name} {
    global block
    set property [odb::dbStringProperty_find $block ${kind}_$name]
    if {$property eq "NULL"} {
        error "no $kind $name in the floorplan"
    }
    return [$property getValue]
}

proc box_um {box} {
    global dbu
    list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc listed {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# MACROS BY COLUMN
# A column's spaces run from the core's bottom edge to its top edge between the macros and their
# halos, south to north. The first and last are the end strips, the others the channels.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_boxes [list {*}[box_um [$inst getBBox]] $inst]
    }
}

proc column_macros {name} {
    global macro_boxes
    lassign [span column $name] left right
    set found {}
    foreach box $macro_boxes {
        set middle [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
        if {$middle > $left && $middle < $right} {
            lappend found $box
        }
    }
    lsort -real -index 1 $found
}

proc column_spaces {name} {
    global core_bottom core_top macro_halo
    set spaces {}
    set bottom $core_bottom
    set below ""
    foreach box [column_macros $name] {
        lappend spaces [list $bottom [expr {[lindex $box 1] - $macro_halo}] $below [lindex $box 4]]
        set bottom [expr {[lindex $box 3] + $macro_halo}]
        set below [lindex $box 4]
    }
    lappend spaces [list $bottom $core_top $below ""]
    return $spaces
}

# KEEP-OUT AREAS
# A grid point moves out of the merge queue's box, where the queue's registers stand in columns,
# and away from the mouths of the macro columns' channels, where global routing crowds.
set keepouts {}
set queue_box {}
foreach inst [$block getInsts] {
    if {![listed [$inst getName] $grouped_gates]} {
        continue
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [box_um [[$iterm getInst] getBBox]] x0 y0 x1 y1
            if {$queue_box eq ""} {
                set queue_box [list $x0 $y0 $x1 $y1]
            } else {
                lassign $queue_box qx0 qy0 qx1 qy1
                set queue_box [list [expr {min($qx0, $x0)}] [expr {min($qy0, $y0)}] [expr {max($qx1, $x1)}] \
                    [expr {max($qy1, $y1)}]]
            }
        }
    }
}
if {$queue_box eq ""} {
    error "no registers behind the merge queue's gates"
}
lappend keepouts [list {*}$queue_box "merge queue"]

foreach item $columns {
    lassign $item kind name
    if {$kind ne "column"} {
        continue
    }
    lassign [span column $name] left right
    foreach space [lrange [column_spaces $name] 1 end-1] {
        lassign $space bottom top
        foreach x [list $left $right] {
            lappend keepouts [list [expr {$x - $spare_mouth_clearance}] [expr {$bottom - $spare_mouth_clearance}] \
                [expr {$x + $spare_mouth_clearance}] [expr {$top + $spare_mouth_clearance}] "mouth of a $name channel"]
        }
    }
}

# GROUP CONTENTS
set ring_points {}
foreach inst [$block getInsts] {
    if {[listed [$inst getName] $spare_ring_registers] && [$inst findITerm CLK] ne "NULL"} {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        lappend ring_points [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    }
}
if {![llength $ring_points]} {
    error "no register matches $spare_ring_registers"
}

proc near_ring {x y} {
    global ring_points spare_ring_reach
    foreach point $ring_points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $spare_ring_reach} {
            return 1
        }
    }
    return 0
}

proc group_masters {x y} {
    global db spare_cells spare_ring_cells
    set list $spare_cells
    if {[near_ring $x $y]} {
        set list [concat $list $spare_ring_cells]
    }
    set masters {}
    foreach {name count} $list {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "no cell $name in the library"
        }
        lappend masters {*}[lrepeat $count $master]
    }
    return $masters
}

# A group's cells stand in rows of about spare_row_width, centred on its place.
proc group_size {masters row_width} {
    global dbu row_height padding_sites site_width
    set rows 1
    set x 0.0
    set widest 0.0
    foreach master $masters {
        set width [expr {[$master getWidth] / double($dbu) + 2 * $padding_sites * $site_width}]
        if {$x > 0 && $x + $width > $row_width} {
            incr rows
            set x 0.0
        }
        set x [expr {$x + $width}]
        set widest [expr {max($widest, $x)}]
    }
    list $widest [expr {$rows * $row_height}]
}

# FREE PLACES
# A group must lie in the core, clear of every macro and its halo, in its own strip or space, and
# clear of every keep-out area.
proc free {x y size area} {
    global core_left core_right core_bottom core_top macro_boxes macro_halo keepouts
    lassign $size width height
    set box [list [expr {$x - $width / 2}] [expr {$y - $height / 2}] [expr {$x + $width / 2}] [expr {$y + $height / 2}]]
    lassign $box x0 y0 x1 y1
    lassign $area ax0 ay0 ax1 ay1
    if {$x0 < $ax0 || $x1 > $ax1 || $y0 < $ay0 || $y1 > $ay1} {
        return 0
    }
    if {$x0 < $core_left || $x1 > $core_right || $y0 < $core_bottom || $y1 > $core_top} {
        return 0
    }
    foreach macro $macro_boxes {
        lassign $macro mx0 my0 mx1 my1
        if {[overlaps $box [list [expr {$mx0 - $macro_halo}] [expr {$my0 - $macro_halo}] \
            [expr {$mx1 + $macro_halo}] [expr {$my1 + $macro_halo}]]]} {
            return 0
        }
    }
    foreach keepout $keepouts {
        if {[overlaps $box $keepout]} {
            return 0
        }
    }
    return 1
}

# The nearest free place by x plus y distance, searched in steps of a row height. Where a group in
# rows of spare_row_width does not fit, it may stand as a column one cell wide, which fits the
# narrow gap between the merge queue's box and the tile column's halo.
proc group_widths {masters} {
    global dbu padding_sites site_width spare_row_width
    set widest 0.0
    foreach master $masters {
        set widest [expr {max($widest, [$master getWidth] / double($dbu) + 2 * $padding_sites * $site_width)}]
    }
    list $spare_row_width $widest
}

proc nearest_free {x y masters area} {
    global row_height
    for {set step 0} {$step <= 200} {incr step} {
        set distance [expr {$step * $row_height}]
        for {set part 0} {$part <= $step} {incr part} {
            set dx [expr {$part * $row_height}]
            set dy [expr {$distance - $dx}]
            foreach {sx sy} {1 1 -1 1 1 -1 -1 -1} {
                set cx [expr {$x + $sx * $dx}]
                set cy [expr {$y + $sy * $dy}]
                foreach row_width [group_widths $masters] {
                    if {[free $cx $cy [group_size $masters $row_width] $area]} {
                        return [list $cx $cy $row_width]
                    }
                }
            }
        }
    }
    error [format "no free place for a spare group near (%.1f, %.1f)" $x $y]
}

proc keepout_reason {x y} {
    global keepouts
    foreach keepout $keepouts {
        if {[inside [list $x $y] $keepout]} {
            return [lindex $keepout 4]
        }
    }
    return ""
}

# GROUP PLACES
# Grid groups: the columns of each strip spread evenly across it, the rows evenly over the core.
set groups {}
set pitch [expr {($core_top - $core_bottom) / $spare_rows}]
foreach {strip count} $spare_strip_columns {
    lassign [span strip $strip] left right
    set area [list $left $core_bottom $right $core_top]
    for {set column 0} {$column < $count} {incr column} {
        set x [expr {$left + ($column + 0.5) * ($right - $left) / $count}]
        for {set row 0} {$row < $spare_rows} {incr row} {
            set y [expr {$core_bottom + ($row + 0.5) * $pitch}]
            lappend groups [list [format "spare_%s_c%d_r%02d" $strip $column $row] grid $x $y $area]
        }
    }
}

# The merge queue's registers stand up to about 145 um inside its box, and grid points in it move
# out, so the box's west edge takes a group at each height halfway between two grid rows.
lassign $queue_box queue_left queue_bottom queue_right queue_top
lassign [span strip lane] left right
set number 0
for {set row 0} {$row < $spare_rows - 1} {incr row} {
    set y [expr {$core_bottom + ($row + 1) * $pitch}]
    if {$y > $queue_bottom && $y < $queue_top} {
        lappend groups [list [format "spare_queue_w%d" $number] queue $queue_left $y \
            [list $left $core_bottom $queue_left $core_top]]
        incr number
    }
}

# Channel groups in each space of a tile column, spread over the span of the dout pins of the macros
# that border it
lassign [span strip lane] lane_left lane_right
foreach name $spare_channel_columns {
    lassign [span column $name] left right
    set number 0
    foreach space [column_spaces $name] {
        lassign $space bottom top below above
        set pin_xs {}
        foreach macro [list $below $above] {
            if {$macro eq ""} {
                continue
            }
            foreach iterm [$macro getITerms] {
                if {[string match dout* [[$iterm getMTerm] getName]]} {
                    lassign [box_um [$iterm getBBox]] x0 y0 x1 y1
                    lappend pin_xs [expr {($x0 + $x1) / 2}]
                }
            }
        }
        if {![llength $pin_xs]} {
            error "no dout pins beside space $number of column $name"
        }
        set far [tcl::mathfunc::min {*}$pin_xs]
        set near [tcl::mathfunc::max {*}$pin_xs]
        if {$left > $lane_left} {
            lassign [list $near $far] far near
        }
        set places [expr {$top - $bottom > $spare_wide_space ? $spare_wide_space_places : $spare_space_places}]
        set area [list $left $bottom $right $top]
        set part 0
        foreach place $places {
            set x [expr {$far + $place * ($near - $far)}]
            lappend groups [list [format "spare_%s_s%d_g%d" $name $number $part] channel $x \
                [expr {($bottom + $top) / 2}] $area]
            incr part
        }
        incr number
    }
}

# CREATION
# Each group gets its tie cell, whose low side ties every input but the flops' inactive resets.
# Outputs stay open. Gates and tie cells get dont_touch so that repair and buffering leave them.
# Flops do not, since the tree builder stops on a dont_touch flop.
set tie_master [$db findMaster $spare_tie]
set report [open $::env(REPORT_DIR)/spare_cells.rpt w]
puts $report [format "%-24s %-7s %9s %9s %9s %9s %5s  %s" group kind grid_x grid_y x y cells moved]
set created 0
foreach group $groups {
    lassign $group name kind grid_x grid_y area
    set masters [group_masters $grid_x $grid_y]
    lassign [nearest_free $grid_x $grid_y [concat $masters [list $tie_master]] $area] x y row_width
    set size [group_size [concat $masters [list $tie_master]] $row_width]
    set reason [keepout_reason $grid_x $grid_y]
    if {($x != $grid_x || $y != $grid_y) && $reason eq ""} {
        set reason "macro halo, queue or strip edge"
    }

    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    set high [odb::dbNet_create $block ${name}_high]
    [$tie findITerm LO] connect $low
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1

    set insts {}
    set index 0
    foreach master $masters {
        set inst [odb::dbInst_create $block $master [format "%s_u%02d" $name $index]]
        incr index
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] in $spare_inactive_high} {
                $iterm connect $high
            } else {
                $iterm connect $low
            }
        }
        if {[$inst findITerm CLK] eq "NULL"} {
            $inst setDoNotTouch 1
        }
        lappend insts $inst
    }
    lappend insts $tie
    $low setDoNotTouch 1
    $high setDoNotTouch 1

    # PLACES IN ROWS
    lassign $size width height
    set row_index [expr {int(round(($y - $height / 2 - $core_bottom) / $row_height))}]
    set row_x [expr {$core_left + round(($x - $width / 2 - $core_left) / $site_width) * $site_width}]
    set cursor 0.0
    foreach inst $insts {
        set cell_width [expr {[[$inst getMaster] getWidth] / double($dbu) + 2 * $padding_sites * $site_width}]
        if {$cursor > 0 && $cursor + $cell_width > $row_width} {
            incr row_index
            set cursor 0.0
        }
        $inst setOrient [expr {$row_index % 2 ? "MX" : "R0"}]
        $inst setLocation [expr {round(($row_x + $cursor + $padding_sites * $site_width) * $dbu)}] \
            [expr {round(($core_bottom + $row_index * $row_height) * $dbu)}]
        $inst setPlacementStatus PLACED
        set cursor [expr {$cursor + $cell_width}]
    }
    incr created [llength $insts]
    odb::dbStringProperty_create $block $name [format "%s %.3f %.3f %.3f %.3f" $kind $grid_x $grid_y $x $y]
    puts $report [format "%-24s %-7s %9.2f %9.2f %9.2f %9.2f %5d  %s" $name $kind $grid_x $grid_y $x $y \
        [llength $insts] $reason]
}
close $report
global_connect

# SUPPLIES
set unpowered {}
foreach inst [spare_insts $block] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend unpowered [$inst getName]
        }
    }
}
if {[llength $unpowered]} {
    error "[llength $unpowered] spare cells without supply, such as [lrange $unpowered 0 4]"
}
puts [format "spare cells: %d groups, %d cells" [llength $groups] $created]

write_stage_spare_list
write_db $::env(OUTPUT_DB)
