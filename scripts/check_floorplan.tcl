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
# Fill cells are left out, so that a routed database reads as placed. Spares occupy their sites
# like any other cell, so the verdict counts them, and the line gives their share apart.
set used 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
        continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set used [expr {$used + $area}]
    if {[spare_group $inst] ne ""} {
        set spare_area [expr {$spare_area + $area}]
    }
}
set utilization [expr {$used / $core_area}]
set property [odb::dbStringProperty_find $block core_outline]
set outline [expr {$property eq "NULL" ? "unknown" : [$property getValue]}]
set text [format "utilization %.1f%% against %.0f%% +- %.1f on the %s core, of which spares take %.2f%%\
(%.1f%% without them)" [expr {100 * $utilization}] [expr {100 * $target_utilization}] \
    [expr {100 * $utilization_tolerance}] $outline [expr {100 * $spare_area / $core_area}] \
    [expr {100 * ($used - $spare_area) / $core_area}]]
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
# Spare flops stay off the chains, and the spare checks below require them to.
set spare_flops 0
dict for {inst -} $scan_flops {
    if {[spare_group $inst] ne "" && ![dict exists $chain_of $inst]} {
        incr spare_flops
    }
}
set unchained [expr {[dict size $scan_flops] - [dict size $chain_of] - $spare_flops}]
verdict [expr {$unchained == 0}] \
    "[dict size $chain_of] scan flops on chains, $unchained on none, $spare_flops spare flops left off"
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
verdict [expr {$spread <= 2}] "core chain lengths $core_lengths differ by $spread flops"

# SPARE GROUPS
# The plan is rebuilt from the strips, the macros and the settings, apart from the spare stage's own
# code, and each group's cells are held to it.
proc span_um {kind name} {
    global block
    set property [odb::dbStringProperty_find $block ${kind}_$name]
    if {$property eq "NULL"} {
        verdict 0 "no $kind $name in the floorplan's properties"
        return {0 0}
    }
    return [$property getValue]
}

proc box_um {box} {
    list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

proc centre {box} {
    lassign $box x0 y0 x1 y1
    list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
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

proc within {box area} {
    lassign $box x0 y0 x1 y1
    lassign $area ax0 ay0 ax1 ay1
    expr {$x0 >= $ax0 - 0.001 && $y0 >= $ay0 - 0.001 && $x1 <= $ax1 + 0.001 && $y1 <= $ay1 + 0.001}
}

proc matches {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The first few items of a list, in parentheses, for a verdict line
proc first {items} {
    if {![llength $items]} {
        return ""
    }
    set more [expr {[llength $items] > 4 ? " ..." : ""}]
    return " ([join [lrange $items 0 3] {, }]$more)"
}

lassign [box_um $core] core_left core_bottom core_right core_top

# The stage places the groups before detailed placement, which then moves the groups' cells and the
# registers that the stage placed them by, each up to about 10 um. Places measured against registers
# allow for that.
set legalization_margin 10.0              ;# um

# Cells of each group and the box around them
set group_cells [dict create]
foreach inst [spare_insts $block] {
    dict lappend group_cells [spare_group $inst] $inst
}
set group_box [dict create]
dict for {group insts} $group_cells {
    set box ""
    foreach inst $insts {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$box eq ""} {
            set box [list $x0 $y0 $x1 $y1]
        } else {
            lassign $box bx0 by0 bx1 by1
            set box [list [expr {min($bx0, $x0)}] [expr {min($by0, $y0)}] [expr {max($bx1, $x1)}] \
                [expr {max($by1, $y1)}]]
        }
    }
    dict set group_box $group $box
}

# Macros of each column, south to north
set column_macros [dict create]
foreach item $columns {
    lassign $item kind name
    if {$kind ne "column"} {
        continue
    }
    lassign [span_um column $name] left right
    set found {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [box_um [$inst getBBox]]
        set middle [lindex [centre $box] 0]
        if {$middle > $left && $middle < $right} {
            lappend found [list {*}$box $inst]
        }
    }
    dict set column_macros $name [lsort -real -index 1 $found]
}

# Keep-outs: the merge queue's box around the registers behind its gates, and each channel mouth,
# the open column edge between two macros' halos, widened by the mouth clearance. On a database
# with its clock tree the registers sit behind the tree's buffers.
set queue_box ""
foreach inst [$block getInsts] {
    if {![matches [$inst getName] $grouped_gates] || [$inst findITerm GCLK] eq "NULL"} {
        continue
    }
    set nets [list [[$inst findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {![$iterm isInputSignal] || $load eq $inst} {
                continue
            }
            if {[$load findITerm CLK] eq "NULL"} {
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal]} {
                        lappend nets [$out getNet]
                    }
                }
                continue
            }
            lassign [box_um [$load getBBox]] x0 y0 x1 y1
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
    verdict 0 "merge queue: no registers behind the gates $grouped_gates"
    set queue_box {0 0 0 0}
}
set mouths {}
dict for {name macros} $column_macros {
    lassign [span_um column $name] left right
    foreach below [lrange $macros 0 end-1] above [lrange $macros 1 end] {
        set bottom [expr {[lindex $below 3] + $macro_halo - $spare_mouth_clearance}]
        set top [expr {[lindex $above 1] - $macro_halo + $spare_mouth_clearance}]
        foreach x [list $left $right] {
            lappend mouths [list [expr {$x - $spare_mouth_clearance}] $bottom [expr {$x + $spare_mouth_clearance}] $top]
        }
    }
}

# Planned groups: name, kind, nominal point and the area it must stand in
set pitch [expr {($core_top - $core_bottom) / $spare_rows}]
set planned {}
foreach {strip count} $spare_strip_columns {
    lassign [span_um strip $strip] left right
    for {set column 0} {$column < $count} {incr column} {
        set x [expr {$left + ($column + 0.5) * ($right - $left) / $count}]
        for {set row 0} {$row < $spare_rows} {incr row} {
            set y [expr {$core_bottom + ($row + 0.5) * $pitch}]
            lappend planned [list [format "spare_%s_c%d_r%02d" $strip $column $row] grid $x $y \
                [list $left $core_bottom $right $core_top] "strip $strip"]
        }
    }
}

lassign $queue_box queue_left queue_bottom queue_right queue_top
set queue_strip ""
foreach item $columns {
    lassign $item kind name
    if {$kind eq "strip"} {
        lassign [span_um strip $name] left right
        if {$queue_left > $left && $queue_left < $right} {
            set queue_strip [list $left $right]
        }
    }
}
if {$queue_strip eq ""} {
    verdict 0 "merge queue box at x = [format %.2f $queue_left] um lies in no strip"
    set queue_strip {0 0}
}
set queue_core [list [expr {$queue_left + $legalization_margin}] [expr {$queue_bottom + $legalization_margin}] \
    [expr {$queue_right - $legalization_margin}] [expr {$queue_top - $legalization_margin}]]
set number 0
for {set row 1} {$row < $spare_rows} {incr row} {
    set y [expr {$core_bottom + $row * $pitch}]
    if {$y > $queue_bottom && $y < $queue_top} {
        lappend planned [list spare_queue_w$number queue $queue_left $y [list [lindex $queue_strip 0] $core_bottom \
            [expr {$queue_left + $legalization_margin}] $core_top] "west of the merge queue"]
        incr number
    }
}

set space_plans {}
foreach name $spare_channel_columns {
    lassign [span_um column $name] left right
    set number 0

    # A space runs from one macro's halo to the next one's, and the core edges close the end strips.
    set spaces {}
    set bottom $core_bottom
    set below ""
    foreach macro [dict get $column_macros $name] {
        lappend spaces [list $bottom [expr {[lindex $macro 1] - $macro_halo}] $below [lindex $macro 4]]
        set bottom [expr {[lindex $macro 3] + $macro_halo}]
        set below [lindex $macro 4]
    }
    lappend spaces [list $bottom $core_top $below ""]

    foreach space $spaces {
        lassign $space bottom top below above
        set pin_xs {}
        foreach macro [list $below $above] {
            if {$macro eq ""} {
                continue
            }
            foreach iterm [$macro getITerms] {
                if {[string match dout* [[$iterm getMTerm] getName]]} {
                    lappend pin_xs [lindex [centre [box_um [$iterm getBBox]]] 0]
                }
            }
        }
        set pin_span {}
        if {[llength $pin_xs]} {
            set pin_span [list [tcl::mathfunc::min {*}$pin_xs] [tcl::mathfunc::max {*}$pin_xs]]
        }
        set count [expr {$top - $bottom > $spare_wide_space ? 3 : 2}]
        set names {}
        for {set part 0} {$part < $count} {incr part} {
            set group [format "spare_%s_s%d_g%d" $name $number $part]
            lappend names $group
            lappend planned [list $group channel {} [expr {($bottom + $top) / 2}] [list $left $bottom $right $top] \
                "space $number of $name"]
        }
        lappend space_plans [list $name $number $bottom $top $pin_span $names]
        incr number
    }
}

# Presence
set planned_names {}
set missing {}
set kinds [dict create grid 0 queue 0 channel 0]
foreach plan $planned {
    lassign $plan group kind
    lappend planned_names $group
    dict incr kinds $kind
    if {![dict exists $group_cells $group]} {
        lappend missing $group
    }
}
set unplanned {}
dict for {group -} $group_cells {
    if {$group ni $planned_names} {
        lappend unplanned $group
    }
}
set grid_columns 0
foreach {strip count} $spare_strip_columns {
    incr grid_columns $count
}
set kind_text [format "%d grid in %d columns and %d rows, %d queue, %d channel" [dict get $kinds grid] $grid_columns \
    $spare_rows [dict get $kinds queue] [dict get $kinds channel]]
verdict [expr {[llength $missing] == 0 && [llength $unplanned] == 0}] \
    "spare groups: [expr {[llength $planned] - [llength $missing]}] of [llength $planned] planned ($kind_text),\
[llength $missing] missing[first $missing], [llength $unplanned] unplanned[first $unplanned]"

# Nominal points. The stage records each group's point and its place in a property of the block.
set off_grid {}
set worst_grid 0.0
set nominal [dict create]
foreach plan $planned {
    lassign $plan group kind x y
    set property [odb::dbStringProperty_find $block $group]
    set recorded [expr {$property eq "NULL" ? {} : [$property getValue]}]
    if {$x eq "" && [llength $recorded] == 5} {
        set x [lindex $recorded 1]
    }
    if {$x ne ""} {
        dict set nominal $group [list $x $y]
    }
    if {$kind eq "channel" || ![dict exists $group_cells $group]} {
        continue
    }
    if {[llength $recorded] != 5 || [lindex $recorded 0] ne $kind} {
        lappend off_grid $group
        continue
    }
    set gap [distance [list $x $y] [lrange $recorded 1 2]]
    if {$kind eq "grid"} {
        set worst_grid [expr {max($worst_grid, $gap)}]
    }
    if {$gap > ($kind eq "grid" ? 0.01 : $legalization_margin)} {
        lappend off_grid $group
    }
}
verdict [expr {[llength $off_grid] == 0}] [format "spare nominal points: %d grid points recomputed, worst %.3f um off\
the stage's record, and %d queue points within %.0f um of it, %d off%s" [dict get $kinds grid] $worst_grid \
    [dict get $kinds queue] $legalization_margin [llength $off_grid] [first $off_grid]]

# Places. A group more than its own size from its nominal point must have been moved out of a
# keep-out, and every group stands clear of them.
set moved {}
set strays {}
set blocked {}
set outside {}
foreach plan $planned {
    lassign $plan group kind - - area where
    if {![dict exists $group_box $group] || ![dict exists $nominal $group]} {
        continue
    }
    set box [dict get $group_box $group]
    lassign $box x0 y0 x1 y1
    set point [dict get $nominal $group]
    set gap [distance [centre $box] $point]
    if {$gap > ($x1 - $x0) + ($y1 - $y0)} {
        set reason [expr {[inside $point $queue_box] ? "merge queue" : ""}]
        foreach mouth $mouths {
            if {$reason eq "" && [inside $point $mouth]} {
                set reason "channel mouth"
            }
        }
        if {$reason eq ""} {
            lappend strays [format "%s %.0f um" $group $gap]
        } else {
            lappend moved [format "%s %.0f um for the %s" $group $gap $reason]
        }
    }
    set clear [expr {![overlaps $box $queue_core]}]
    foreach mouth $mouths {
        if {[overlaps $box $mouth]} {
            set clear 0
        }
    }
    if {!$clear} {
        lappend blocked $group
    }
    if {![within $box $area] || ![within $box [list $core_left $core_bottom $core_right $core_top]]} {
        lappend outside "$group ($where)"
    }
}
verdict [expr {[llength $strays] == 0}] "spare group places: [llength $moved] moved off their nominal point\
out of a keep-out[first $moved], [llength $strays] moved without one[first $strays]"
verdict [expr {[llength $blocked] == 0}] [format "spare groups clear of the merge queue's box (%.1f %.1f %.1f %.1f um,\
less %.0f um) and of %d channel mouths by %.0f um: %d inside%s" {*}$queue_box $legalization_margin [llength $mouths] \
    $spare_mouth_clearance [llength $blocked] [first $blocked]]
verdict [expr {[llength $outside] == 0}] \
    "spare groups in their own strip or space: [llength $outside] outside[first $outside]"

# Queue groups stand beside the box's west edge.
set queue_groups [lsearch -all -inline -index 1 $planned queue]
set beside 0
foreach plan $queue_groups {
    set group [lindex $plan 0]
    if {[dict exists $group_box $group]} {
        lassign [dict get $group_box $group] x0 y0 x1 y1
        set gap [expr {$queue_left - $x1}]
        if {$gap >= -$legalization_margin && $gap <= $x1 - $x0 && $y0 < [lindex $plan 3] && $y1 > [lindex $plan 3]} {
            incr beside
        }
    }
}
verdict [expr {$beside == [llength $queue_groups] && $beside > 0}] [format "spare queue groups: %d of %d planned beside\
the merge queue's west edge at x = %.2f um" $beside [llength $queue_groups] $queue_left]

# Every space of a tile column holds its groups within the span of the dout pins that border it.
foreach space $space_plans {
    lassign $space name number bottom top pin_span names
    set found 0
    foreach group $names {
        if {[dict exists $group_box $group] && [llength $pin_span]} {
            set x [lindex [centre [dict get $group_box $group]] 0]
            if {$x >= [lindex $pin_span 0] && $x <= [lindex $pin_span 1]} {
                incr found
            }
        }
    }
    set span_text [expr {[llength $pin_span] ? [format "%.1f to %.1f um" {*}$pin_span] : "none"}]
    verdict [expr {$found == [llength $names]}] [format "spare groups in %s space %d (y %.1f to %.1f um): %d of %d\
within the dout span %s" $name $number $bottom $top $found [llength $names] $span_text]
}

# Columns without spare groups hold no spare at all.
set bare_columns {}
foreach item $columns {
    lassign $item kind name
    if {$kind eq "column" && $name ni $spare_channel_columns} {
        lappend bare_columns [list $name {*}[span_um column $name]]
    }
}
foreach column $bare_columns {
    lassign $column name left right
    set intruders {}
    foreach inst [spare_insts $block] {
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$x1 > $left && $x0 < $right} {
            lappend intruders [$inst getName]
        }
    }
    verdict [expr {[llength $intruders] == 0}] \
        [format "no spare cell in the %s column (x %.1f to %.1f um): %d found%s" $name $left $right \
            [llength $intruders] [first $intruders]]
}

# REACH OF THE SPARES
# Every functional register outside the columns without groups lies within reach_limit of a group,
# measured x plus y between centres. Registers in those columns are the read-capture flops of their
# channels, which no metal-only change can reach.
set reach_limit 200.0                     ;# um, x plus y
set group_points {}
dict for {group box} $group_box {
    lappend group_points [list {*}[centre $box] $group]
}

set checked 0
set beyond {}
set worst {0.0 "" "" {}}
set out_of_reach {}
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [$inst findITerm GCLK] ne "NULL" || [[$inst getMaster] isBlock] ||
        [spare_group $inst] ne ""} {
        continue
    }
    set point [centre [box_um [$inst getBBox]]]
    set bare ""
    foreach column $bare_columns {
        if {[lindex $point 0] > [lindex $column 1] && [lindex $point 0] < [lindex $column 2]} {
            set bare [lindex $column 0]
        }
    }
    set gap Inf
    set group ""
    foreach item $group_points {
        set candidate [distance $point $item]
        if {$candidate < $gap} {
            set gap $candidate
            set group [lindex $item 2]
        }
    }
    if {$bare ne ""} {
        lappend out_of_reach [list [$inst getName] $point $gap $group $bare]
        continue
    }
    incr checked
    if {$gap > [lindex $worst 0]} {
        set worst [list $gap [$inst getName] $group $point]
    }
    if {$gap > $reach_limit} {
        lappend beyond [$inst getName]
    }
}
lassign $worst worst_gap worst_name worst_group worst_point
verdict [expr {$checked > 0 && [llength $beyond] == 0}] [format "spare reach: %d functional registers checked, worst\
%.1f um from a group (%s at %.1f %.1f um, nearest %s), %d beyond %.0f um%s" $checked $worst_gap $worst_name \
    {*}$worst_point $worst_group [llength $beyond] $reach_limit [first $beyond]]

# A register captures a macro's read data where its D pin is driven by a macro, directly or through
# one repeater that repair put in.
proc captures_macro {inst} {
    set iterm [$inst findITerm D]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return 0
    }
    foreach step {0 1} {
        set driver ""
        foreach other [[$iterm getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        if {[[$driver getMaster] isBlock]} {
            return 1
        }
        set inputs [lmap other [$driver getITerms] {expr {[$other isInputSignal] ? $other : [continue]}}]
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            return 0
        }
        set iterm [lindex $inputs 0]
    }
    return 0
}

set gaps [lmap item $out_of_reach {lindex $item 2}]
if {[llength $out_of_reach]} {
    set far [llength [lmap gap $gaps {expr {$gap > $reach_limit ? 1 : [continue]}}]]
    set captures 0
    foreach item $out_of_reach {
        incr captures [captures_macro [$block findInst [lindex $item 0]]]
    }
    note [format "%d registers in the %s column's span are out of reach of a metal-only change, %d of them capturing a\
macro's read data: %.0f to %.0f um from a group, %d beyond %.0f um" [llength $out_of_reach] \
        [join [lsort -unique [lmap item $out_of_reach {lindex $item 4}]] ", "] $captures [tcl::mathfunc::min {*}$gaps] \
        [tcl::mathfunc::max {*}$gaps] $far $reach_limit]
    foreach item [lsort -index 0 $out_of_reach] {
        lassign $item name point gap group
        note [format "out of reach: %s at %.1f %.1f um, %.1f um from %s" $name {*}$point $gap $group]
    }
} else {
    note "no registers in a column without spare groups"
}

# SPARE TIE-OFFS
# Every spare input sits on its own group's tie net, the low side but for inactive resets, and
# every output is open. A tie net carries its group's tie cell and that group's cells only.
set inputs 0
set loose {}
set outputs 0
set loaded {}
set supplies 0
set unpowered {}
set untouched {}
set gates 0
set spare_flop_list {}
foreach inst [spare_insts $block] {
    set group [spare_group $inst]
    set is_tie [string match *_tie [$inst getName]]
    set is_flop [expr {[$inst findITerm CLK] ne "NULL"}]
    if {$is_flop} {
        lappend spare_flop_list $inst
    } else {
        incr gates
        if {![$inst isDoNotTouch]} {
            lappend untouched [$inst getName]
        }
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set pin [$mterm getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
        set state [expr {$net eq "NULL" ? "open" : "on $net_name"}]
        if {[$mterm getSigType] in {POWER GROUND}} {
            incr supplies
            if {$net eq "NULL" || [$net getSigType] ne [$mterm getSigType]} {
                lappend unpowered "[$inst getName]/$pin"
            }
        } elseif {$is_tie} {
            incr outputs
            set expected [expr {$pin eq "HI" ? "${group}_high" : "${group}_low"}]
            if {$net_name ne $expected} {
                lappend loose "[$inst getName]/$pin $state"
            }
        } elseif {[$iterm isInputSignal]} {
            incr inputs
            set expected [expr {$pin in $spare_inactive_high ? "${group}_high" : "${group}_low"}]
            if {$net_name ne $expected} {
                lappend loose "[$inst getName]/$pin $state"
            }
        } else {
            incr outputs
            if {$net ne "NULL"} {
                lappend loaded "[$inst getName]/$pin $state"
            }
        }
    }
}
verdict [expr {$inputs > 0 && [llength $loose] == 0}] \
    "spare inputs: $inputs pins and the tie outputs, [llength $loose] off their group's tie net[first [lsort $loose]]"
verdict [expr {$outputs > 0 && [llength $loaded] == 0}] \
    "spare outputs: [llength $loaded] of the gates' and flops' outputs connected[first [lsort $loaded]]"

set tie_nets 0
set foreign {}
dict for {group insts} $group_cells {
    foreach side {low high} {
        set net [$block findNet ${group}_$side]
        if {$net eq "NULL"} {
            lappend foreign "${group}_$side missing"
            continue
        }
        incr tie_nets
        set drivers {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal]} {
                lappend drivers [$inst getName]
            } elseif {[spare_group $inst] ne $group} {
                lappend foreign "${group}_$side loads [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {$drivers ne [list ${group}_tie]} {
            lappend foreign "${group}_$side driven by [expr {[llength $drivers] ? $drivers : {nothing}}]"
        }
        if {[llength [$net getBTerms]]} {
            lappend foreign "${group}_$side reaches a port"
        }
    }
}
verdict [expr {$tie_nets > 0 && [llength $foreign] == 0}] "spare tie nets: $tie_nets, [llength $foreign] not driven by\
their group's tie cell alone or loading other cells[first $foreign]"

# SPARES AND THE SCAN CHAINS
# A spare flop keeps its scan enable and scan input on its tie net and its outputs open, so that
# it is no part of a chain and shifts nothing.
set chained {}
foreach inst $spare_flop_list {
    set group [spare_group $inst]
    set faults {}
    foreach pin {SCE SCD} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getName] ne "${group}_low"} {
                lappend faults "$pin on [expr {$net eq {NULL} ? {no net} : [$net getName]}]"
            }
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend faults "[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
        }
    }
    if {[dict exists $chain_of $inst]} {
        lappend faults "on chain [dict get $chain_of $inst]"
    }
    if {[llength $faults]} {
        lappend chained "[$inst getName] [join $faults {, }]"
    }
}
verdict [expr {[llength $spare_flop_list] > 0 && [llength $chained] == 0}] "spare flops off the scan chains:\
[llength $spare_flop_list] flops, [llength $chained] with a scan pin off its tie net, an output used or a place on\
a chain[first [lsort $chained]]"
verdict [expr {$gates > 0 && [llength $untouched] == 0}] "dont_touch on spare gates and tie cells: $gates cells,\
[llength $untouched] without it[first $untouched] (none required on the [llength $spare_flop_list] flops)"
verdict [expr {$supplies > 0 && [llength $unpowered] == 0}] \
    "spare supply pins: $supplies, [llength $unpowered] not on a supply net[first $unpowered]"

# SPARE COUNT AND MIX
# Each group holds spare_cells, with spare_ring_cells as well where its nominal point lies within
# spare_ring_reach of a ring or crossing register, and one tie cell. Within the legalization margin
# of that reach either mix passes, since the stage measured before the registers were legalized.
set ring_points {}
foreach inst [$block getInsts] {
    if {[matches [$inst getName] $spare_ring_registers] && [$inst findITerm CLK] ne "NULL"} {
        lappend ring_points [centre [box_um [$inst getBBox]]]
    }
}
proc mix_text {counts} {
    join [lmap name [lsort [dict keys $counts]] {format "%s %d" [regsub {^sky130_fd_sc_hd__} $name {}] \
        [dict get $counts $name]}] ", "
}
proc group_mix {lists} {
    global spare_tie
    set mix [dict create $spare_tie 1]
    foreach {name count} [concat {*}$lists] {
        dict incr mix $name $count
    }
    mix_text $mix
}
set off_mix {}
set ring_groups 0
set boundary {}
set totals [dict create]
dict for {group insts} $group_cells {
    set found [dict create]
    foreach inst $insts {
        dict incr found [[$inst getMaster] getName]
        dict incr totals [[$inst getMaster] getName]
    }
    set ring_gap Inf
    if {[dict exists $nominal $group]} {
        foreach ring $ring_points {
            set ring_gap [expr {min($ring_gap, [distance [dict get $nominal $group] $ring])}]
        }
    }
    set accepted {}
    if {$ring_gap <= $spare_ring_reach + $legalization_margin} {
        lappend accepted [group_mix [list $spare_cells $spare_ring_cells]]
    }
    if {$ring_gap > $spare_ring_reach - $legalization_margin} {
        lappend accepted [group_mix [list $spare_cells]]
    }
    if {[llength $accepted] > 1} {
        lappend boundary [format "%s %.1f um" $group $ring_gap]
    }
    if {[mix_text $found] ni $accepted} {
        lappend off_mix "$group holds [mix_text $found] against [join $accepted { or }]"
    } elseif {[mix_text $found] eq [group_mix [list $spare_cells $spare_ring_cells]]} {
        incr ring_groups
    }
}
verdict [expr {[dict size $group_cells] > 0 && $ring_groups > 0 && [llength $off_mix] == 0}] \
    "spare group contents: [dict size $group_cells] groups, $ring_groups with the ring cells, one tie cell each,\
[llength $off_mix] off their mix[first $off_mix], [llength $boundary] at the ring reach[first $boundary]"
set total 0
dict for {name count} $totals {
    incr total $count
}
note "spare cells: $total in [dict size $group_cells] groups ([mix_text $totals])"

close $report
if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: passed"
