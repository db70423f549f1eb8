# RESERVED MET4 TRACKS
# Every fourth met4 track of the platform's track grid is kept free for the chip's camera and DRAM
# buses, except over the macros and their halos. Each reserved stretch is a routing obstruction of
# one minimum-width wire, and the same stretches are written out as the reserved-track map.
set met4 [[ord::get_db_tech] findLayer met4]
set half_width [expr {$reserved_track_width / 2}]
set reserve_pitch [expr {$reserved_track_step * $met4_track_pitch}]
set first_reserved [expr {$met4_track_offset + $reserved_track_phase * $met4_track_pitch}]

set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list \
            [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
            [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
    }
}

set reserved {}
set stretches_of [dict create]
for {set track 0} {$first_reserved + $track * $reserve_pitch + $half_width <= $die_width} {incr track} {
    set x [expr {$first_reserved + $track * $reserve_pitch}]
    set cuts {}
    foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {$x + $half_width > $left && $x - $half_width < $right} {
            lappend cuts [list $bottom $top]
        }
    }
    set low 0.0
    foreach cut [lsort -real -index 0 $cuts] {
        lassign $cut bottom top
        if {$bottom > $low} {
            lappend reserved [list $x $low $bottom]
            dict lappend stretches_of $track [list $low $bottom]
        }
        set low [expr {max($low, $top)}]
    }
    if {$low < $die_height} {
        lappend reserved [list $x $low $die_height]
        dict lappend stretches_of $track [list $low $die_height]
    }
}

foreach stretch $reserved {
    lassign $stretch x low high
    odb::dbObstruction_create $block $met4 \
        [expr {round(($x - $half_width) * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round(($x + $half_width) * $dbu)}] [expr {round($high * $dbu)}]
}

# STRAPS AGAINST RESERVED TRACKS
# A met4 supply shape must keep a wire spacing from every reserved stretch.
set spacing [expr {[$met4 getSpacing] / double($dbu)}]
set clashes 0
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] ne $met4 || [$wire isVia]} {
                continue
            }
            set left [expr {[$wire xMin] / double($dbu) - $spacing - $half_width}]
            set right [expr {[$wire xMax] / double($dbu) + $spacing + $half_width}]
            set bottom [expr {[$wire yMin] / double($dbu)}]
            set top [expr {[$wire yMax] / double($dbu)}]
            set track [expr {int(ceil(($left - $first_reserved) / $reserve_pitch))}]
            for {} {$first_reserved + $track * $reserve_pitch < $right} {incr track} {
                if {![dict exists $stretches_of $track]} {
                    continue
                }
                foreach stretch [dict get $stretches_of $track] {
                    lassign $stretch low high
                    if {$low < $top && $high > $bottom} {
                        incr clashes
                        puts [format "met4 %s shape x %.2f to %.2f, y %.2f to %.2f against the stretch at x = %.2f" \
                            [$net getName] [expr {[$wire xMin] / double($dbu)}] [expr {[$wire xMax] / double($dbu)}] \
                            $bottom $top [expr {$first_reserved + $track * $reserve_pitch}]]
                    }
                }
            }
        }
    }
}
if {$clashes} {
    error "$clashes met4 supply shapes lie on or beside a reserved track"
}

# RESERVED-TRACK MAP
set map [open $::env(FLOW_DIR)/reserved_tracks.txt w]
puts $map "# layer met4, wire width $reserved_track_width um; x, lower y, upper y in um from the die origin"
foreach stretch $reserved {
    puts $map [format "%.3f %.3f %.3f" {*}$stretch]
}
close $map
puts [format "reserved tracks: %d stretches on met4, every %d tracks from x = %.2f um" \
    [llength $reserved] $reserved_track_step $first_reserved]
