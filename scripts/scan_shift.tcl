foreach path [list $::env(INPUT_DB) $::env(LIB_SLOW) $::env(SRAM_LIB)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# FLOP OFF ITS CHAIN
# For the scan description's self-test, the first flop whose Q drives the next flop's scan input
# directly is taken off its chain: the next flop's scan input moves to the net that this one left,
# and this one's goes to a net of its own.
if {[info exists ::env(OFF_CHAIN_DB)]} {
    foreach inst [$block getInsts] {
        set scan_input [$inst findITerm SCD]
        set output [$inst findITerm Q]
        if {$scan_input eq "NULL" || $output eq "NULL" || [$scan_input getNet] eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        foreach iterm [[$output getNet] getITerms] {
            if {[[$iterm getMTerm] getName] ne "SCD"} {
                continue
            }
            set previous [$scan_input getNet]
            $scan_input disconnect
            $iterm disconnect
            $iterm connect $previous
            $scan_input connect [odb::dbNet_create $block fault_off_chain]
            puts "fault: [$inst getName] taken off its chain, [[$iterm getInst] getName] follows [$previous getName]"
            write_db $::env(OFF_CHAIN_DB)
            exit
        }
    }
    error "no flop drives the next flop's scan input directly"
}

# Fill, decap and tap cells carry no logic and are left out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {SIGNAL CLOCK}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(OUTPUT_NETLIST)
puts "scan netlist: [file size $::env(OUTPUT_NETLIST)] bytes from $::env(INPUT_DB)"
