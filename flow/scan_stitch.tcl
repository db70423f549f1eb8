source flow/load.tcl
set db [ord::get_db]

# SCAN FLOPS BY DOMAIN
set channel [open $::env(LIST_DIR)/scan_equivalents.txt]
set scan_masters [dict create]
foreach {flop twin} [regexp -all -inline {\S+} [read $channel]] {
    dict set scan_masters $twin 1
}
close $channel

proc is_scan_flop {inst} {
    global scan_masters
    dict exists $scan_masters [[$inst getMaster] getName]
}

set domain_of [dict create]
foreach {clock chains} $scan_domains {
    foreach cell [all_registers -clock [get_clocks $clock] -edge_triggered -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![is_scan_flop $inst]} {
            continue
        }
        if {[dict exists $domain_of $inst]} {
            error "[$inst getName] is clocked by [dict get $domain_of $inst] and $clock"
        }
        dict set domain_of $inst $clock
    }
}
# Spare flops, unclocked and on no chain, are not counted.
set unclocked {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $domain_of $inst] && [spare_group $inst] eq ""} {
        lappend unclocked [$inst getName]
    }
}
if {[llength $unclocked]} {
    error "[llength $unclocked] scan flops have no scan clock, such as [lrange $unclocked 0 4]"
}

# SYNCHRONIZERS
# A first stage takes its data from a flop of the other domain, or, in a reset synchronizer, from a
# constant while a reset port clears it. It is stitched with the flop that it feeds, in that order,
# so that no chain ends on it.
proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc data_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        if {[llength [$net getBTerms]]} {
            return port
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return $inst
        }
        set inputs [signal_inputs $inst]
        if {[llength $inputs] == 0} {
            return constant
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

set first_stage [dict create]
set readers [dict create]
dict for {inst clock} $domain_of {
    set source [data_source [$inst findITerm D]]
    if {$source eq "constant"} {
        foreach pin {RESET_B SET_B} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [data_source $iterm] eq "port"} {
                dict set first_stage $inst 1
            }
        }
    } elseif {$source ne "" && $source ne "port"} {
        if {[dict get $domain_of $source] ne $clock} {
            dict set first_stage $inst 1
        } else {
            dict lappend readers $source $inst
        }
    }
}

proc has_reset {inst} {
    expr {[$inst findITerm RESET_B] ne "NULL" || [$inst findITerm SET_B] ne "NULL"}
}

# A chain's end is a flop with a reset that is no part of a crossing, so that scan_out is known in
# functional mode and no chain ends on a synchronizer.
proc end_ready {inst} {
    global first_stage second_stage followers
    expr {[has_reset $inst] && ![dict exists $first_stage $inst]
        && ![dict exists $second_stage $inst] && ![dict exists $followers $inst]}
}

# STITCHING ORDER
# Flops are ordered along a serpentine of horizontal bands from the south edge, and each domain's
# order is cut into its chains of equal length.
proc serpentine_key {inst} {
    global scan_band_height dbu
    lassign [$inst getLocation] x y
    set band [expr {int($y / $dbu / $scan_band_height)}]
    if {$band % 2} {
        set x [expr {-$x}]
    }
    list $band $x
}

set second_stage [dict create]
dict for {inst flag} $first_stage {
    if {[dict exists $readers $inst] && [llength [dict get $readers $inst]] == 1} {
        dict set second_stage $inst [lindex [dict get $readers $inst] 0]
    }
}
set followers [dict create]
dict for {inst reader} $second_stage {
    dict set followers $reader 1
}
puts "synchronizers: [dict size $second_stage] kept in stage order,\
    [expr {[dict size $first_stage] - [dict size $second_stage]}] other crossing flops kept off chain ends"

set chain_flops [dict create]
foreach {clock chains} $scan_domains {
    set units {}
    dict for {inst domain} $domain_of {
        if {$domain ne $clock || [dict exists $followers $inst]} {
            continue
        }
        set unit [list $inst]
        if {[dict exists $second_stage $inst]} {
            lappend unit [dict get $second_stage $inst]
        }
        lappend units [list {*}[serpentine_key $inst] $unit]
    }
    set units [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $units]] { lindex $entry 2 }]

    # A first stage whose reader was not found joins the next unit.
    set merged {}
    set held {}
    foreach unit $units {
        set unit [concat $held $unit]
        set held {}
        if {[dict exists $first_stage [lindex $unit end]]} {
            set held $unit
        } else {
            lappend merged $unit
        }
    }
    if {[llength $held] && [llength $merged]} {
        set merged [lreplace $merged end end [concat $held [lindex $merged end]]]
    } elseif {[llength $held]} {
        lappend merged $held
    }

    set total 0
    foreach unit $merged {
        incr total [llength $unit]
    }
    set count [llength $chains]
    set index 0
    set next 0
    set placed 0
    foreach chain $chains {
        incr index
        set limit [expr {round(double($total) * $index / $count)}]
        set flops {}
        while {$placed < $limit && $next < [llength $merged]} {
            set unit [lindex $merged $next]
            incr next
            lappend flops {*}$unit
            incr placed [llength $unit]
        }

        # A chain ends on a flop with a reset, so that scan_out is known in functional mode.
        set end [expr {[llength $flops] - 1}]
        for {set position $end} {$position >= 0} {incr position -1} {
            set candidate [lindex $flops $position]
            if {[end_ready $candidate]} {
                set flops [concat [lreplace $flops $position $position] [list $candidate]]
                break
            }
        }
        dict set chain_flops $chain $flops
    }

    # A chain with no flop of that kind, such as one of only datapath flops, takes the nearest
    # one from another chain of its domain that keeps an end of its own, and gives that chain its
    # own flop nearest to the one taken, so that the lengths stay as cut.
    foreach chain $chains {
        set flops [dict get $chain_flops $chain]
        if {[llength $flops] && [end_ready [lindex $flops end]]} {
            continue
        }
        lassign [[lindex $flops end] getLocation] end_x end_y
        set best {}
        foreach donor $chains {
            if {$donor == $chain} {
                continue
            }
            set donor_flops [dict get $chain_flops $donor]
            set last [expr {[llength $donor_flops] - 2}]
            for {set position 0} {$position <= $last} {incr position} {
                set candidate [lindex $donor_flops $position]
                if {![end_ready $candidate]} {
                    continue
                }
                lassign [$candidate getLocation] x y
                set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
                if {![llength $best] || $distance < [lindex $best 0]} {
                    set best [list $distance $donor $position $candidate]
                }
            }
        }
        if {![llength $best]} {
            error "scan chain $chain ends on no reset flop, and no other $clock chain can give one"
        }
        lassign $best distance donor position candidate
        lassign [$candidate getLocation] candidate_x candidate_y
        set nearest {}
        for {set index 0} {$index < [llength $flops]} {incr index} {
            set inst [lindex $flops $index]
            if {[dict exists $first_stage $inst] || [dict exists $second_stage $inst]
                    || [dict exists $followers $inst]} {
                continue
            }
            lassign [$inst getLocation] x y
            set gap [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
            if {![llength $nearest] || $gap < [lindex $nearest 0]} {
                set nearest [list $gap $index $inst]
            }
        }
        if {![llength $nearest]} {
            error "scan chain $chain has no flop to give chain $donor"
        }
        lassign $nearest gap index given
        dict set chain_flops $donor [lreplace [dict get $chain_flops $donor] $position $position $given]
        dict set chain_flops $chain [concat [lreplace $flops $index $index] [list $candidate]]
        puts [format "scan chain %d: ends on %s from chain %d, %.1f um from its last flop, and gives %s" \
            $chain [$candidate getName] $donor [expr {double($distance) / $dbu}] [$given getName]]
    }
}

# STITCH
proc port_net {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    return [$bterm getNet]
}

set report [open $::env(REPORT_DIR)/scan_chains.rpt w]
dict for {chain flops} $chain_flops {
    if {![llength $flops]} {
        error "scan chain $chain has no flops"
    }
    set previous [port_net "$scan_in_port\[$chain\]"]
    foreach flop $flops {
        [$flop findITerm SCD] connect $previous
        set output [$flop findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${chain}_[$flop getName]"]
            $output connect $previous
        }
    }

    # The scan output is tied low in the RTL, so its tie cell goes once nothing else reads it.
    set scan_out [$block findBTerm "$scan_out_port\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
        set loads [lmap iterm [$tied getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads]} {
            foreach iterm [$tied getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied
        }
    }

    set domain [dict get $domain_of [lindex $flops 0]]
    puts $report [format "chain %d  %-8s %6d flops  %s to %s" $chain $domain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts [format "scan chain %d: %s, %d flops" $chain $domain [llength $flops]]
}
close $report

# SCAN ENABLE TREE
# The enable pins are taken in chain order, so each group of neighbours in a chain shares a leaf
# buffer, and groups of buffers share the next level up to the port.
proc buffer_pins {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            set input [$mterm getName]
        } else {
            set output [$mterm getName]
        }
    }
    list $input $output
}

set nodes {}
dict for {chain flops} $chain_flops {
    foreach flop $flops {
        lappend nodes [list [$flop findITerm SCE] [$flop getLocation]]
    }
}
# The clock gates' test enables join the same tree, after the flops and in order of place.
set gates {}
foreach inst [$block getInsts] {
    if {[$inst findITerm GCLK] ne "NULL" && [$inst findITerm SCE] ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend gates [list [$inst findITerm SCE] [list $x $y] [expr {$x + $y}]]
    }
}
foreach gate [lsort -integer -index 2 $gates] {
    lappend nodes [lrange $gate 0 1]
}
set level 0
while {[llength $nodes] > $scan_enable_fanout} {
    set master [$db findMaster [expr {$level ? $scan_enable_buffer : $scan_enable_leaf_buffer}]]
    lassign [buffer_pins $master] input output
    set parents {}
    for {set first 0} {$first < [llength $nodes]} {incr first $scan_enable_fanout} {
        set group [lrange $nodes $first [expr {$first + $scan_enable_fanout - 1}]]
        set name "scan_enable_${level}_[llength $parents]"
        set buffer [odb::dbInst_create $block $master "${name}_buffer"]
        set net [odb::dbNet_create $block $name]
        foreach node $group {
            [lindex $node 0] connect $net
        }
        [$buffer findITerm $output] connect $net
        lassign [lindex $group [expr {[llength $group] / 2}] 1] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend parents [list [$buffer findITerm $input] [list $x $y]]
    }
    set nodes $parents
    incr level
}
set enable_net [port_net $scan_enable_port]
foreach node $nodes {
    [lindex $node 0] connect $enable_net
}
global_connect
puts "scan enable: $level buffer levels"

write_db $::env(OUTPUT_DB)
