source flow/load.tcl
source flow/padding.tcl

set channel [open $::env(ADDED_CELLS)]
set added [split [string trim [read $channel]] "\n"]
close $channel
set new_cells {}
foreach line $added {
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} {
        error "added cell [lindex $line 0] is missing from the database"
    }
    lappend new_cells $inst
}
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new $inst 1
}

# TARGETS
# Each new cell aims at the weighted mean of the pins it drives and the drivers of its inputs, a
# pin counting 1 / (pins of the net - 1). The other new cells are settled by rounds of averaging
# before any cell is legalized.
set fixed_points [dict create]
set neighbours [dict create]
foreach inst $new_cells {
    set points {}
    set others {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set weight [expr {1.0 / max(1, [llength [$net getITerms]] + [llength [$net getBTerms]] - 1)}]
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$iterm isOutputSignal] == [$other isOutputSignal]} {
                continue
            }
            if {[dict exists $is_new $other_inst]} {
                lappend others [list $other_inst $weight]
            } else {
                set box [$other getBBox]
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                    [expr {([$box yMin] + [$box yMax]) / 2.0}] $weight]
            }
        }
        foreach bterm [$net getBTerms] {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                [expr {([$box yMin] + [$box yMax]) / 2.0}] $weight]
        }
    }
    dict set fixed_points $inst $points
    dict set neighbours $inst $others
}

proc weighted_mean {points} {
    set x 0.0
    set y 0.0
    set total 0.0
    foreach point $points {
        lassign $point point_x point_y weight
        set x [expr {$x + $weight * $point_x}]
        set y [expr {$y + $weight * $point_y}]
        set total [expr {$total + $weight}]
    }
    list [expr {$x / $total}] [expr {$y / $total}]
}

set all_points [concat {*}[dict values $fixed_points]]
if {![llength $all_points]} {
    error "no placed pin on any net of the new cells"
}
set target [dict create]
foreach inst $new_cells {
    set points [dict get $fixed_points $inst]
    dict set target $inst [weighted_mean [expr {[llength $points] ? $points : $all_points}]]
}
for {set round 0} {$round < 20} {incr round} {
    foreach inst $new_cells {
        set points [dict get $fixed_points $inst]
        foreach entry [dict get $neighbours $inst] {
            lassign $entry other weight
            lappend points [list {*}[dict get $target $other] $weight]
        }
        dict set target $inst [weighted_mean $points]
    }
}

# PLACEMENT
source flow/eco1_sites.tcl
set displaced_fills [place_in_fill $new_cells $target]

set channel [open $::env(DISPLACED_FILLS) w]
foreach entry $displaced_fills {
    puts $channel $entry
}
close $channel

write_db $::env(OUTPUT_DB)
