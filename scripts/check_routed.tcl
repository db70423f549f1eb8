source flow/settings.tcl
source flow/spare_list.tcl
set_thread_count $::env(NUM_THREADS)

foreach path [list $::env(INPUT_DB) $::env(LIST_DIR)/padded_masters.txt $::env(PLATFORM_DIR)/make_tracks.tcl \
                  $::env(FLOW_DIR)/reserved_tracks.txt] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met4 [$tech findLayer met4]
set met3_level [[$tech findLayer met3] getRoutingLevel]

set report [open $::env(CHECK_REPORT) w]
set failures 0
proc line {text} {
    global report
    puts $report $text
    puts $text
}
proc verdict {passed text} {
    global failures
    line [format "%s %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
    if {!$passed} {
        incr failures
    }
}
proc microns {value} {
    global dbu
    format %.3f [expr {$value / double($dbu)}]
}
proc box_text {xmin ymin xmax ymax} {
    format "(%s %s) (%s %s)" [microns $xmin] [microns $ymin] [microns $xmax] [microns $ymax]
}
proc read_words {path} {
    set channel [open $path]
    set words [regexp -all -inline {\S+} [read $channel]]
    close $channel
    return $words
}

# Fill, decap and tap cells have no signal pins and count as free space beside a padded cell.
proc is_filler {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {SIGNAL CLOCK}} {
            return 0
        }
    }
    return 1
}

line "database $::env(INPUT_DB)"

# INSTANCES AND ROUTING
# Spare cells and their tie cells serve later fixes and are counted apart from the design's own.
set kind_of [dict create]
set count [dict create cell 0 macro 0 spare 0 filler 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $kind_of $master]} {
        dict set kind_of $master [expr {[$master isBlock] ? "macro" : [is_filler $master] ? "filler" : "cell"}]
    }
    set kind [dict get $kind_of $master]
    if {$kind eq "cell" && [spare_group $inst] ne ""} {
        set kind spare
    }
    dict incr count $kind
}
line [format "instances %d: %d standard cells, %d macros, besides %d spare cells and %d fill, decap and tap cells" \
    [expr {[dict get $count cell] + [dict get $count macro]}] {*}[dict values $count]]

set routable 0
set spare_nets 0
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    incr routable
    if {[regexp {^spare_.+_(low|high)$} [$net getName]]} {
        incr spare_nets
    }
    if {[$net getWire] eq "NULL"} {
        lappend unrouted [$net getName]
    }
}
verdict [expr {$routable > 0 && [llength $unrouted] == 0}] \
    "routing: [expr {$routable - [llength $unrouted]}] of $routable nets carry wires, $spare_nets of them spare tie nets\
    [lrange $unrouted 0 3]"

# RESERVED TRACKS FROM THE KIT
# The track grid is read from the platform's own track script and every reserved_track_step-th met4
# track is taken from it, as the floorplan does. The database grid and the flow's map must agree.
set channel [open $::env(PLATFORM_DIR)/make_tracks.tcl]
set tracks_text [read $channel]
close $channel
if {![regexp -line {^\s*make_tracks\s+met4\s+.*-x_offset\s+([0-9.]+).*-x_pitch\s+([0-9.]+)} $tracks_text -> \
        track_offset track_pitch]} {
    error "no met4 x offset and pitch in $::env(PLATFORM_DIR)/make_tracks.tcl"
}
set grid [$block findTrackGrid $met4]
set grid_ok 0
if {$grid ne "NULL" && [$grid getNumGridPatternsX] > 0} {
    lassign [$grid getGridPatternX 0] grid_origin grid_count grid_step
    set grid_ok [expr {$grid_origin == round($track_offset * $dbu) && $grid_step == round($track_pitch * $dbu)}]
}
verdict $grid_ok "met4 track grid of the database matches the kit: offset $track_offset um, pitch $track_pitch um"

set die [$block getDieArea]
set halo [expr {round($macro_halo * $dbu)}]
set reserve_pitch [expr {round($reserved_track_step * $track_pitch * $dbu)}]
set first_reserved [expr {round(($track_offset + $reserved_track_phase * $track_pitch) * $dbu)}]
set half_width [expr {round($reserved_track_width * $dbu / 2)}]
set spacing [$met4 getSpacing]

set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

set stretch_count 0
set stretches_of [dict create]
set expected {}
for {set track 0} {$first_reserved + $track * $reserve_pitch + $half_width <= [$die xMax]} {incr track} {
    set x [expr {$first_reserved + $track * $reserve_pitch}]
    set cuts {}
    foreach keepout $keepouts {
        lassign $keepout left bottom right top
        if {$x + $half_width > $left && $x - $half_width < $right} {
            lappend cuts [list $bottom $top]
        }
    }
    set low [$die yMin]
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut bottom top
        if {$bottom > $low} {
            dict lappend stretches_of $track [list $low $bottom]
        }
        set low [expr {max($low, $top)}]
    }
    if {$low < [$die yMax]} {
        dict lappend stretches_of $track [list $low [$die yMax]]
    }
    if {[dict exists $stretches_of $track]} {
        foreach stretch [dict get $stretches_of $track] {
            lappend expected [format "%.3f %.3f %.3f" [microns $x] {*}[lmap y $stretch { microns $y }]]
            incr stretch_count
        }
    }
}

set channel [open $::env(FLOW_DIR)/reserved_tracks.txt]
set map_text [read $channel]
close $channel
set mapped {}
foreach text [split [string trim $map_text] "\n"] {
    if {[string match "#*" $text]} {
        continue
    }
    if {[scan $text {%f %f %f%s} x low high extra] != 3} {
        error "reserved-track map: cannot read '$text'"
    }
    lappend mapped [format "%.3f %.3f %.3f" $x $low $high]
}
set in_map [dict create]
foreach stretch $mapped {
    dict set in_map $stretch 1
}
set unmatched 0
foreach stretch $expected {
    if {![dict exists $in_map $stretch]} {
        incr unmatched
    }
}
verdict [expr {$unmatched == 0 && [llength $mapped] == $stretch_count}] \
    "reserved-track map: $stretch_count stretches from the kit, [llength $mapped] in the map, $unmatched differ"

# A met4 shape blocks a reserved track when it comes within one met4 spacing of the track's
# minimum-width wire, because no wire of the bus could then be drawn there.
set reach [expr {$half_width + $spacing}]
proc reserved_hit {xmin ymin xmax ymax} {
    global first_reserved reserve_pitch reach stretches_of
    set track [expr {int(floor(double($xmin - $reach - $first_reserved) / $reserve_pitch)) + 1}]
    for {set track [expr {max($track, 0)}]} {$first_reserved + $track * $reserve_pitch - $reach < $xmax} {incr track} {
        if {![dict exists $stretches_of $track]} {
            continue
        }
        foreach stretch [dict get $stretches_of $track] {
            lassign $stretch low high
            if {$low < $ymax && $high > $ymin} {
                return 1
            }
        }
    }
    return 0
}

set hits [dict create wire 0 via 0 special 0 pin 0 fill 0]
set examples {}
proc record_hit {kind owner xmin ymin xmax ymax} {
    global hits examples
    dict incr hits $kind
    if {[llength $examples] < 10} {
        lappend examples "  $kind [box_text $xmin $ymin $xmax $ymax] $owner"
    }
}

# Via shapes are expanded into their met4 boxes, once per via definition.
set via_boxes [dict create]
proc met4_boxes {via} {
    global via_boxes met4
    if {![dict exists $via_boxes $via]} {
        set boxes {}
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $met4} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set via_boxes $via $boxes
    }
    dict get $via_boxes $via
}

set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach box [met4_boxes $via] {
                    lassign $box xmin ymin xmax ymax
                    if {[reserved_hit [expr {$x + $xmin}] [expr {$y + $ymin}] [expr {$x + $xmax}] [expr {$y + $ymax}]]} {
                        record_hit via [$net getName] [expr {$x + $xmin}] [expr {$y + $ymin}] [expr {$x + $xmax}] [expr {$y + $ymax}]
                    }
                }
            } elseif {[$shape getTechLayer] eq $met4} {
                if {[reserved_hit [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
                    record_hit wire [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
                }
            }
        }
    }
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                set via [$sbox getTechVia]
                if {$via eq "NULL"} {
                    set via [$sbox getBlockVia]
                }
                lassign [$sbox getViaXY] x y
                foreach box [met4_boxes $via] {
                    lassign $box xmin ymin xmax ymax
                    if {[reserved_hit [expr {$x + $xmin}] [expr {$y + $ymin}] [expr {$x + $xmax}] [expr {$y + $ymax}]]} {
                        record_hit special [$net getName] [expr {$x + $xmin}] [expr {$y + $ymin}] [expr {$x + $xmax}] [expr {$y + $ymax}]
                    }
                }
            } elseif {[$sbox getTechLayer] eq $met4} {
                if {[reserved_hit [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                    record_hit special [$net getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $met4 && [reserved_hit [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
                record_hit pin [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}
foreach fill [$block getFills] {
    if {[$fill getTechLayer] eq $met4} {
        set box [$fill getRect]
        if {[reserved_hit [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            record_hit fill fill [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
    }
}
set reserved_shapes [tcl::mathop::+ {*}[dict values $hits]]
verdict [expr {$reserved_shapes == 0}] [format "reserved tracks: %d block shapes on %d stretches (wires %d, vias %d, special wires %d, pins %d, fill %d)" \
    $reserved_shapes $stretch_count {*}[dict values $hits]]
foreach example $examples {
    line $example
}

# CLOCK TRUNKS
# The clock network is traced from each clock port through buffers, inverters and clock gates. A
# net of that network is a trunk when any of its loads is one of these cells, so only the nets that
# feed register and macro clock pins alone are leaves.
set clock_ports $::env(CLOCK_PORTS)

proc tree_output {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return ""
    }
    set gate_output [$inst findITerm GCLK]
    if {$gate_output ne "NULL"} {
        return [expr {[[$iterm getMTerm] getName] eq "CLK" ? $gate_output : ""}]
    }
    set inputs {}
    set outputs {}
    foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$other isInputSignal]} {
            lappend inputs $other
        } elseif {[$other isOutputSignal]} {
            lappend outputs $other
        }
    }
    expr {[llength $inputs] == 1 && [llength $outputs] == 1 ? [lindex $outputs 0] : ""}
}

set trunks {}
set leaves 0
set visited [dict create]
set pending {}
foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "no net on clock port $port"
    }
    lappend pending [$bterm getNet]
}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $visited $net]} {
        continue
    }
    dict set visited $net 1
    set is_trunk 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set output [tree_output $iterm]
        if {$output ne ""} {
            set is_trunk 1
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    if {$is_trunk} {
        lappend trunks $net
    } else {
        incr leaves
    }
}

# Every pin is reached from met3 through a via stack, and the router may step off the pin on met1
# or met2 to find a free via site. A segment below met3 is taken as such a pin-access stub when it
# lies within two rows (5.44 um) of a cell or port pin on its own net. Vias
# are never counted, because a trunk must drop through them to each pin. Any other segment is a
# fault, however short.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set stub_reach [expr {2 * $row_height}]
set low_segments 0
set stubs 0
set low_examples {}
foreach net $trunks {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set outlines {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            continue
        }
        set layer [$shape getTechLayer]
        if {[$layer getRoutingLevel] >= $met3_level} {
            continue
        }
        set inside 0
        foreach outline $outlines {
            lassign $outline xmin ymin xmax ymax
            if {[$shape xMin] >= $xmin - $stub_reach && [$shape xMax] <= $xmax + $stub_reach &&
                [$shape yMin] >= $ymin - $stub_reach && [$shape yMax] <= $ymax + $stub_reach} {
                set inside 1
                break
            }
        }
        if {$inside} {
            incr stubs
            continue
        }
        incr low_segments
        if {[llength $low_examples] < 10} {
            lappend low_examples "  [$layer getName] [box_text [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] [$net getName]"
        }
    }
}
verdict [expr {[llength $trunks] > 0 && $low_segments == 0}] \
    "clock trunks: $low_segments segments below met3 on [llength $trunks] trunk nets ($leaves leaf nets, $stubs pin-access stubs)"
foreach example $low_examples {
    line $example
}

# PADDING
# A listed cell needs one free site on each side, where a fill, decap or tap cell also counts as
# free. A row end or a cut in the row around a macro leaves no neighbour and so needs no site.
set padded [dict create]
foreach name [read_words $::env(LIST_DIR)/padded_masters.txt] {
    dict set padded $name 1
}
if {[dict size $padded] == 0} {
    error "the padding list $::env(LIST_DIR)/padded_masters.txt is empty"
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict get $kind_of $master] ne "cell" || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [$master getName]] $inst]
}
set padded_count 0
set padded_spares 0
set unpadded [dict create]
dict for {y row} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $row] {
        lassign $cell left right is_padded inst
        if {$is_padded} {
            incr padded_count
            if {[spare_group $inst] ne ""} {
                incr padded_spares
            }
        }
        if {[llength $previous]} {
            lassign $previous previous_left previous_right previous_padded previous_inst
            if {$left - $previous_right < $site_width} {
                if {$is_padded} {
                    dict set unpadded $inst 1
                }
                if {$previous_padded} {
                    dict set unpadded $previous_inst 1
                }
            }
        }
        set previous $cell
    }
}
set unpadded_spares 0
foreach inst [dict keys $unpadded] {
    if {[spare_group $inst] ne ""} {
        incr unpadded_spares
    }
}
verdict [expr {$padded_count > 0 && [dict size $unpadded] == 0}] \
    "padding: [dict size $unpadded] of $padded_count listed cells without a free site on each side,\
    $unpadded_spares of the $padded_spares listed spares"
foreach inst [lrange [dict keys $unpadded] 0 9] {
    set box [$inst getBBox]
    line "  [[$inst getMaster] getName] [box_text [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$inst getName]"
}

line [expr {$failures ? "routed-database check: $failures failures" : "routed-database check: passed"}]
close $report
exit [expr {$failures ? 1 : 0}]
