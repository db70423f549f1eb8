# PLACEMENT IN FILLED ROWS
# New cells are placed in a layout whose rows are full of fill cells. Fill cells count as free
# sites, and only those under a new cell are taken out. Every other cell of the layout is locked in
# legalization, which must then leave everything where it is.

# A new cell takes sites that hold fill or nothing. The legalizer lets no padding overlap another
# cell or its padding, so two such sites are kept on each side, which serves whether the new cell,
# its neighbour or both are padded. The cost is the distance from the target plus a share for each
# fill cell displaced, so that the sites of swept gates are taken first. Rows are searched 20 rows
# and 200 sites round the target.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set gap [expr {2 * $padding_sites}]
set fill_cost [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

proc best_site {inst target_x target_y} {
    global block site_width gap fill_cost blocked_in_row fills_in_row
    set width [[$inst getMaster] getWidth]
    set sites [expr {$width / $site_width}]
    set height [[$inst getMaster] getHeight]
    set best {}
    foreach row [$block getRows] {
        lassign [$row getOrigin] row_x row_y
        if {abs($row_y + $height / 2.0 - $target_y) > 20 * $height} {
            continue
        }
        set centre [expr {int(($target_x - $row_x) / $site_width)}]
        set low [expr {max(0, $centre - 200)}]
        set high [expr {min([$row getSiteCount], $centre + 200)}]
        if {$high - $low < $sites + 2 * $gap} {
            continue
        }

        # Site states over the window: blocked, or the fill cell that holds it
        set blocked [lrepeat [expr {$high - $low}] 0]
        set fill_at [lrepeat [expr {$high - $low}] {}]
        foreach {table is_fill} [list $blocked_in_row 0 $fills_in_row 1] {
            if {![dict exists $table $row_y]} {
                continue
            }
            foreach span [dict get $table $row_y] {
                lassign $span left right other
                set first [expr {max($low, ($left - $row_x) / $site_width)}]
                set last [expr {min($high, ($right - $row_x + $site_width - 1) / $site_width)}]
                for {set site $first} {$site < $last} {incr site} {
                    if {$is_fill} {
                        lset fill_at [expr {$site - $low}] $other
                    } else {
                        lset blocked [expr {$site - $low}] 1
                    }
                }
            }
        }
        set count 0
        set prefix [list 0]
        foreach flag $blocked {
            lappend prefix [incr count $flag]
        }

        for {set index $gap} {$index + $sites + $gap <= $high - $low} {incr index} {
            if {[lindex $prefix [expr {$index + $sites + $gap}]] != [lindex $prefix [expr {$index - $gap}]]} {
                continue
            }
            set displaced [lsort -unique [lsearch -all -inline -not -exact \
                [lrange $fill_at $index [expr {$index + $sites - 1}]] {}]]
            set x [expr {$row_x + ($low + $index) * $site_width}]
            set cost [expr {abs($x + $width / 2.0 - $target_x) + abs($row_y + $height / 2.0 - $target_y) \
                + $fill_cost * [llength $displaced]}]
            if {![llength $best] || $cost < [lindex $best 0]} {
                set best [list $cost $row $x $displaced]
            }
        }
    }
    return $best
}

# Returns the fill cells taken out, as name, master, box and reason.
proc place_in_fill {new_cells targets} {
    global block dbu fill_cells fill_cost blocked_in_row fills_in_row
    set fill_masters [dict create]
    foreach name $fill_cells {
        dict set fill_masters $name 1
    }
    set blocked_in_row [dict create]
    set fills_in_row [dict create]
    set start_places [dict create]
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [lsearch -exact $new_cells $inst] >= 0} {
            continue
        }
        dict set start_places $inst [list {*}[$inst getLocation] [$inst getOrient]]
        set box [$inst getBBox]
        set span [list [$box xMin] [$box xMax] $inst]
        if {[dict exists $fill_masters [[$inst getMaster] getName]]} {
            dict lappend fills_in_row [$box yMin] $span
        } elseif {![[$inst getMaster] isBlock]} {
            dict lappend blocked_in_row [$box yMin] $span
        }
    }

    set displaced_fills {}
    set chosen_places [dict create]
    foreach inst $new_cells {
        lassign [dict get $targets $inst] target_x target_y
        set best [best_site $inst $target_x $target_y]
        if {![llength $best]} {
            error "no free sites for [$inst getName] near its target ($target_x $target_y)"
        }
        lassign $best cost row x displaced
        lassign [$row getOrigin] row_x row_y
        $inst setOrient [$row getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus PLACED
        dict set chosen_places $inst [list $x $row_y [$row getOrient]]
        dict lappend blocked_in_row $row_y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
        foreach fill $displaced {
            set box [$fill getBBox]
            lappend displaced_fills [list [$fill getName] [[$fill getMaster] getName] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] displaced_fill]
            dict unset start_places $fill
            set remaining {}
            foreach span [dict get $fills_in_row $row_y] {
                if {[lindex $span 2] ne $fill} {
                    lappend remaining $span
                }
            }
            dict set fills_in_row $row_y $remaining
            odb::dbInst_destroy $fill
        }
        puts [format "eco place: %s at (%.2f %.2f), %.2f um from its target, %d fill cells displaced" \
            [$inst getName] [expr {$x / double($dbu)}] [expr {$row_y / double($dbu)}] \
            [expr {($cost - $fill_cost * [llength $displaced]) / $dbu}] [llength $displaced]]
    }

    # The fill cells count as fixed in legalization, for which the legalizer warns.
    set locked {}
    foreach inst [dict keys $start_places] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set moved 0
    dict for {inst place} [dict merge $start_places $chosen_places] {
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
            puts "moved: [$inst getName] from $place to [$inst getLocation] [$inst getOrient]"
            incr moved
        }
    }
    if {$moved} {
        error "$moved cells moved in legalization, which must leave the layout and the chosen sites as they are"
    }
    puts "eco place: [llength $new_cells] cells placed, [llength $displaced_fills] fill cells displaced, 0 cells moved"
    return $displaced_fills
}
