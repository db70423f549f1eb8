source flow/settings.tcl
source flow/spare_list.tcl
set_thread_count $::env(NUM_THREADS)

read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
read_sdc $::env(SHIFT_SDC)
set block [ord::get_db_block]

# SHIFT SETTINGS
# The ports that the shift constraints hold by case analysis, in their order there
set settings {}
set channel [open $::env(SHIFT_SDC)]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> value port]} {
        lappend settings [string trim $port] $value
    }
}
close $channel
if {![llength $settings]} {
    error "no port held by set_case_analysis in $::env(SHIFT_SDC)"
}
# The shift constraints time scan_en as an input, since it changes at the shift rate around each
# capture. It is high while the chains shift.
set settings [linsert $settings 0 $scan_enable_port 1]

# BUFFERS
# Hold and repair buffers sit on the shift paths, so a chain is followed through any cell with one
# input whose output copies it or its inverse.
set through_kind [dict create]

proc through_cell {master} {
    global through_kind
    set name [$master getName]
    if {[dict exists $through_kind $name]} {
        return [dict get $through_kind $name]
    }
    set inputs {}
    set outputs {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        switch [$mterm getIoType] {
            INPUT { lappend inputs [$mterm getName] }
            OUTPUT { lappend outputs [$mterm getName] }
        }
    }
    set kind {}
    if {[llength $inputs] == 1 && [llength $outputs] == 1} {
        set pin [get_lib_pins -quiet $name/[lindex $outputs 0]]
        if {[llength $pin]} {
            set function [get_property [lindex $pin 0] function]
            if {$function eq [lindex $inputs 0]} {
                set kind [list [lindex $outputs 0] 0]
            } elseif {$function eq "!$inputs"} {
                set kind [list [lindex $outputs 0] 1]
            }
        }
    }
    dict set through_kind $name $kind
    return $kind
}

# Scan data inputs and scan outputs that a net reaches through buffers, with the inversions on the way
proc shift_loads {net} {
    global scan_out_names
    set found {}
    set queue [list [list $net 0]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net inversions
        foreach bterm [$net getBTerms] {
            if {[dict exists $scan_out_names [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                lappend found [list flop $inst $inversions]
                continue
            }
            set kind [through_cell [$inst getMaster]]
            if {![llength $kind]} {
                continue
            }
            lassign $kind output inverts
            set next [[$inst findITerm $output] getNet]
            if {$next ne "NULL"} {
                lappend queue [list $next [expr {$inversions + $inverts}]]
            }
        }
    }
    return $found
}

# Netlist names, without the escapes of the database
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

# CHAINS
set scan_out_names [dict create]
foreach {clock chains} $scan_domains {
    foreach chain $chains {
        dict set scan_out_names "$scan_out_port\[$chain\]" $chain
    }
}

set chain_of [dict create]
set sections {}
foreach {clock chains} $scan_domains {
    set clocked [dict create]
    foreach cell [all_registers -rise_clock [get_clocks $clock] -edge_triggered -cells] {
        dict set clocked [sta::sta_to_db_inst $cell] 1
    }
    set period [get_property [get_clocks $clock] period]

    foreach chain $chains {
        set scan_in "$scan_in_port\[$chain\]"
        set bterm [$block findBTerm $scan_in]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan chain $chain: no net on $scan_in"
        }
        set net [$bterm getNet]
        set after $scan_in
        set flops {}
        while 1 {
            set loads [shift_loads $net]
            if {[llength $loads] != 1} {
                error "scan chain $chain: $after reaches [llength $loads] scan inputs or outputs, not one"
            }
            lassign [lindex $loads 0] kind object inversions
            if {$inversions % 2} {
                error "scan chain $chain inverts after $after"
            }
            if {$kind eq "port"} {
                break
            }
            if {[dict exists $chain_of $object]} {
                error "scan chain $chain: [plain_name $object] is already on chain [dict get $chain_of $object]"
            }
            if {![dict exists $clocked $object]} {
                error "scan chain $chain: [plain_name $object] is not clocked on the rising edge of $clock"
            }
            dict set chain_of $object $chain
            lappend flops [plain_name $object]
            set net [[$object findITerm Q] getNet]
            set after [plain_name $object]
            if {$net eq "NULL"} {
                error "scan chain $chain: $after has no net on Q"
            }
        }
        if {$object ne "$scan_out_port\[$chain\]"} {
            error "scan chain $chain ends on $object"
        }
        if {![llength $flops]} {
            error "scan chain $chain has no flops"
        }

        set lines [list "chain $chain" "scan_in $scan_in" "scan_out $object" \
            [format "clock %s rise %.3f" $clock $period] "length [llength $flops]"]
        foreach flop $flops {
            lappend lines "flop $flop"
        }
        lappend lines end
        lappend sections [join $lines \n]
        puts "scan chain $chain: $clock, [llength $flops] flops"
    }
}

# OFF-CHAIN FLOPS
# A spare flop stays off every chain with its scan enable on its group's tie net. Any other scan
# flop must be on a chain.
set missing {}
set spares {}
set loose_spares {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $chain_of $inst]} {
        continue
    }
    set group [spare_group $inst]
    if {$group eq ""} {
        lappend missing [plain_name $inst]
        continue
    }
    set enable [[$inst findITerm SCE] getNet]
    if {$enable eq "NULL" || [$enable getName] ne "${group}_low"} {
        lappend loose_spares [plain_name $inst]
        continue
    }
    lappend spares [list [plain_name $inst] [$enable getName]]
}
if {[llength $missing]} {
    error "[llength $missing] scan flops are on no chain, such as [join [lrange $missing 0 4]]"
}
if {[llength $loose_spares]} {
    error "[llength $loose_spares] spare flops have a scan enable off their group's tie net, such as\
        [join [lrange $loose_spares 0 4]]"
}

# DESCRIPTION
set lines [list "# scan chains of [$block getName], each from scan_in to scan_out, then the spare flops on no chain;\
    names as in the netlist view" \
    "design [$block getName]" "chains [llength $sections]"]
foreach {port value} $settings {
    lappend lines "setting $port $value"
}
set channel [open $::env(OUTPUT_CHAINS) w]
puts $channel [join $lines \n]
foreach section $sections {
    puts $channel "\n$section"
}

# Spare flops, each with the tie net on its scan enable
set lines [list "" "spares [llength $spares]"]
foreach spare [lsort -index 0 $spares] {
    lappend lines "spare [join $spare]"
}
lappend lines end
puts $channel [join $lines \n]
close $channel
puts "scan chains: [dict size $chain_of] flops on [llength $sections] chains, [llength $spares] spare flops off them"
