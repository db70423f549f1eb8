source flow/load.tcl
set db [ord::get_db]
set tech [ord::get_db_tech]

set report [open $::env(CHECK_REPORT) w]
set failures 0
proc verdict {passed text} {
    global report failures
    set line [format "%s %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
    puts $report $line
    puts $line
    if {!$passed} {
        incr failures
    }
}
proc note {text} {
    global report
    puts $report "NOTE $text"
    puts "NOTE $text"
}
proc microns {value} {
    global dbu
    expr {$value / double($dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]

# UTILIZATION AND ASPECT RATIO
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
# Fill cells are left out, so that a routed database reads as placed.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {$used / $core_area}]
set property [odb::dbStringProperty_find $block core_outline]
set outline [expr {$property eq "NULL" ? "unknown" : [$property getValue]}]
set text [format "utilization %.1f%% against %.0f%% +- %.1f on the %s core" [expr {100 * $utilization}] \
    [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}] $outline]
if {$::env(ENFORCE_UTILIZATION)} {
    verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] $text
} else {
    note "$text, not enforced"
}

set aspect [expr {double([$core dx]) / [$core dy]}]
verdict [expr {abs($aspect / $target_aspect - 1) <= $aspect_tolerance}] \
    [format "core aspect ratio %.3f against %.1f +- %.0f%%" $aspect $target_aspect [expr {100 * $aspect_tolerance}]]

# MACROS
# Every macro stands in its planned column and orientation. The macros of a column share one x
# range, so that the reserved tracks outside the columns run the full height.
set macro_boxes {}
foreach item $columns {
    lassign $item kind name macros
    if {$kind ne "column"} {
        continue
    }
    set column_left {}
    foreach {key orientation} $macros {
        set found {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $macro_master && [string match "*$key*" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            verdict 0 "macro $key: [llength $found] instances match"
            continue
        }
        set inst [lindex $found 0]
        set box [$inst getBBox]
        lappend macro_boxes $box
        set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                          [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
        verdict $inside "macro $key inside the core"
        verdict [expr {[$inst getOrient] eq $orientation}] \
            "macro $key orientation [$inst getOrient], planned $orientation in column $name"
        verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
            "macro $key placement [$inst getPlacementStatus]"
        if {$column_left eq ""} {
            set column_left [$box xMin]
        }
        verdict [expr {[$box xMin] == $column_left}] \
            [format "macro %s at x = %.2f um, column %s at x = %.2f um" $key [microns [$box xMin]] $name [microns $column_left]]
        set offset [expr {fmod([microns [$box yMax]] - $macro_top_offset, $macro_top_grid)}]
        if {$offset > $macro_top_grid / 2} {
            set offset [expr {$offset - $macro_top_grid}]
        }
        verdict [expr {abs($offset) < 0.005}] \
            [format "macro %s top edge at y = %.2f um, %.3f um off its row grid (%.1f um above a multiple of %.1f um)" \
                $key [microns [$box yMax]] $offset $macro_top_offset $macro_top_grid]
    }
}

set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
verdict [expr {$macro_count == [llength $macro_boxes]}] "$macro_count macros, [llength $macro_boxes] planned"

# HALOS
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set cell [$inst getBBox]
    foreach box $macro_boxes {
        if {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo &&
            [$cell yMax] > [$box yMin] - $halo && [$cell yMin] < [$box yMax] + $halo} {
            incr intruders
        }
    }
}
verdict [expr {$intruders == 0}] "$intruders standard cells inside a macro halo of $macro_halo um"

# SIGNAL PINS
proc on_edge {box edge} {
    global die
    switch $edge {
        west { expr {[$box xMin] == [$die xMin]} }
        east { expr {[$box xMax] == [$die xMax]} }
        south { expr {[$box yMin] == [$die yMin]} }
        north { expr {[$box yMax] == [$die yMax]} }
    }
}
foreach {edge patterns} $pin_groups {
    foreach pattern $patterns {
        set count 0
        set misplaced {}
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]]} {
                continue
            }
            incr count
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    if {![on_edge $box $edge]} {
                        lappend misplaced [$bterm getName]
                    }
                }
            }
        }
        verdict [expr {$count > 0 && [llength $misplaced] == 0}] \
            "pins $pattern on the $edge edge: $count ports, [llength $misplaced] off it [lrange $misplaced 0 3]"
    }
}

# ROUTING LAYERS
set met4_level [[$tech findLayer met4] getRoutingLevel]
foreach {name layers} [list signal $signal_layers clock $clock_layers] {
    set top [$tech findLayer [lindex $layers end]]
    verdict [expr {$top ne "NULL" && [$top getRoutingLevel] <= $met4_level}] \
        "$name routing layers $layers end at or below met4"
}

# SUPPLY PINS
# Each supply pin shape is a strap end on the west or east edge, no longer than the strap is wide,
# so that the straps themselves stay special wires.
set strap_end [expr {round($met5_strap_width * [$block getDbUnitsPerMicron])}]
foreach name {VDD VSS} {
    set net [$block findNet $name]
    set count 0
    set off 0
    set long 0
    if {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    incr count
                    if {!([on_edge $box west] || [on_edge $box east]) || [[$box getTechLayer] getName] ne $supply_layer} {
                        incr off
                    }
                    if {[$box getDX] > $strap_end} {
                        incr long
                    }
                }
            }
        }
    }
    verdict [expr {$count > 0 && $off == 0 && $long == 0}] \
        "$name supply pins: $count on $supply_layer, $off off the west and east edges, $long longer than a strap end"
}

# RESERVED TRACKS
# Every stretch of the reserved-track map must stand in the database as a met4 obstruction.
set met4 [$tech findLayer met4]
set obstructions [dict create]
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $met4} {
        dict set obstructions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
}
set channel [open $::env(FLOW_DIR)/reserved_tracks.txt]
set stretches 0
set missing 0
foreach line [split [read $channel] "\n"] {
    if {[scan $line {%f %f %f} x low high] != 3} {
        continue
    }
    incr stretches
    set half [expr {$reserved_track_width / 2}]
    set key [list [expr {round(($x - $half) * $dbu)}] [expr {round($low * $dbu)}] \
        [expr {round(($x + $half) * $dbu)}] [expr {round($high * $dbu)}]]
    if {![dict exists $obstructions $key]} {
        incr missing
    }
}
close $channel
verdict [expr {$stretches > 0 && $missing == 0}] "reserved tracks: $stretches stretches in the map, $missing without an obstruction"

# PADDING
# A padded cell keeps at least one free site beside it on either side wherever a neighbour stands
# in the same row.
set channel [open $::env(LIST_DIR)/padded_masters.txt]
set padded [dict create]
foreach name [regexp -all -inline {\S+} [read $channel]] {
    dict set padded $name 1
}
close $channel
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [[$inst getMaster] getType] eq "CORE_SPACER"} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [dict exists $padded [[$inst getMaster] getName]] [$inst getName]]
}
set padded_count 0
set unpadded {}
dict for {y cells} $rows {
    set previous {}
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell left right is_padded name
        if {$is_padded} {
            incr padded_count
        }
        if {[llength $previous]} {
            lassign $previous previous_left previous_right previous_padded previous_name
            if {($is_padded || $previous_padded) && $left - $previous_right < $site_width} {
                lappend unpadded [expr {$is_padded ? $name : $previous_name}]
            }
        }
        set previous $cell
    }
}
verdict [expr {$padded_count > 0 && [llength $unpadded] == 0}] \
    "padding: $padded_count listed cells, [llength $unpadded] without a free site beside them [lrange $unpadded 0 3]"

# SCAN CHAINS
set channel [open $::env(LIST_DIR)/scan_equivalents.txt]
set scan_masters [dict create]
set plain_masters [dict create]
foreach {flop twin} [regexp -all -inline {\S+} [read $channel]] {
    dict set plain_masters $flop 1
    dict set scan_masters $twin 1
}
close $channel

set scan_flops [dict create]
set plain 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $scan_masters $name]} {
        dict set scan_flops $inst 1
    } elseif {[dict exists $plain_masters $name]} {
        incr plain
    }
}
verdict [expr {$plain == 0}] "$plain flops without scan, [dict size $scan_flops] scan flops"

set domain_of [dict create]
foreach {clock chains} $scan_domains {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        dict set domain_of [sta::sta_to_db_inst $cell] $clock
    }
}

# A scan path may pass through buffers and inverters that repair put in.
proc is_repeater {inst} {
    global scan_flops
    if {[dict exists $scan_flops $inst] || [[$inst getMaster] isBlock]} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            incr inputs
        } elseif {[$iterm isOutputSignal]} {
            incr outputs
        }
    }
    expr {$inputs == 1 && $outputs == 1}
}

proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend nets [$out getNet]
                    }
                }
            }
        }
    }
    return $found
}

set chain_of [dict create]
set core_lengths {}
foreach {clock chains} $scan_domains {
    foreach chain $chains {
        set scan_in [$block findBTerm "$scan_in_port\[$chain\]"]
        set scan_out_name "$scan_out_port\[$chain\]"
        set length 0
        set foreign 0
        set broken ""
        set last ""
        set net [expr {$scan_in eq "NULL" ? "NULL" : [$scan_in getNet]}]
        while {$broken eq ""} {
            if {$net eq "NULL"} {
                set broken "open net after [expr {$last eq {} ? {the scan input} : [$last getName]}]"
                break
            }
            set loads [scan_loads $net]
            set flops [lsearch -all -inline -index 0 $loads flop]
            if {[lsearch -exact $loads [list port $scan_out_name]] >= 0 && [llength $flops] == 0} {
                break
            }
            if {[llength $flops] != 1} {
                set broken "[llength $flops] scan inputs after [expr {$last eq {} ? {the scan input} : [$last getName]}]"
                break
            }
            set last [lindex $flops 0 1]
            if {[dict exists $chain_of $last]} {
                set broken "[$last getName] met twice"
                break
            }
            dict set chain_of $last $chain
            incr length
            if {![dict exists $domain_of $last] || [dict get $domain_of $last] ne $clock} {
                incr foreign
            }
            set net [[$last findITerm Q] getNet]
        }
        verdict [expr {$broken eq "" && $length > 0}] \
            "scan chain $chain from $scan_in_port\[$chain\] to $scan_out_name: $length flops $broken"
        verdict [expr {$foreign == 0}] "scan chain $chain holds only $clock flops: $foreign others"
        if {$clock eq [lindex $scan_domains 0]} {
            lappend core_lengths $length
        }

        # A chain that ends on a synchronizer's first stage shifts a metastable value out.
        if {$last ne ""} {
            set source ""
            set driver_net [[$last findITerm D] getNet]
            foreach iterm [$driver_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set source [$iterm getInst]
                }
            }
            set crossing [expr {$source ne "" && [dict exists $domain_of $source] &&
                                [dict get $domain_of $source] ne $clock}]
            verdict [expr {!$crossing}] "scan chain $chain ends on [$last getName], not a synchronizer's first stage"
        }
    }
}
set unchained [expr {[dict size $scan_flops] - [dict size $chain_of]}]
verdict [expr {$unchained == 0}] "[dict size $chain_of] scan flops on chains, $unchained on none"
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict [expr {$spread <= 2}] "core chain lengths $core_lengths differ by $spread flops"

close $report
if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
