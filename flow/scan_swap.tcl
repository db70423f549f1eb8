source flow/load.tcl
set db [ord::get_db]

# SCAN TWINS
set channel [open $::env(LIST_DIR)/scan_equivalents.txt]
set scan_twin [regexp -all -inline {\S+} [read $channel]]
close $channel

# SWAP
# A scan twin has the pins of its flop plus SCD and SCE, so each flop is rebuilt under its own name
# with the same connections. SCD and SCE stay open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    set flop [[$inst getMaster] getName]
    if {![dict exists $scan_twin $flop]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_twin $flop]]
    if {$twin eq "NULL"} {
        error "scan twin [dict get $scan_twin $flop] of $flop is not in the LEF"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}
global_connect

# LEFTOVER FLOPS
set plain 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_twin [[$inst getMaster] getName]]} {
        incr plain
    }
}
if {$plain} {
    error "$plain flops are left without a scan twin"
}
puts "scan swap: $swapped flops replaced by their scan twins"

write_db $::env(OUTPUT_DB)
