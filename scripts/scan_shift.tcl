foreach path [list $::env(INPUT_DB) $::env(LIB_SLOW) $::env(SRAM_LIB)] {
    if {![file readable $path]} {
        error "cannot read $path"
    }
}
read_liberty $::env(LIB_SLOW)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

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
