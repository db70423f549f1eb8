source flow/spare_list.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# SLOW LEAF
# The leaf buffer with the most register loads becomes the slowest delay cell of the kit, so its
# registers arrive late against the rest of the tree.
set slow_master [[ord::get_db] findMaster sky130_fd_sc_hd__dlygate4sd3_1]
set chosen ""
set most 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match *clkbuf* [$master getName]]} {
        continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
        continue
    }
    set loads 0
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            incr loads
        }
    }
    if {$loads > $most} {
        set most $loads
        set chosen $inst
    }
}
if {$chosen eq ""} {
    error "no clock buffer drives a register"
}
$chosen swapMaster $slow_master
puts "fault: [$chosen getName] with $most register loads made a [$slow_master getName]"

# REGISTER ON A TIE NET
# A register other than the slow leaf's loads takes its clock pin from the first spare group's tie
# net, so it looks like a spare flop but for its name.
set tie_net ""
foreach inst [spare_insts $block] {
    if {[string match *_tie [$inst getName]]} {
        set tie_net [[$inst findITerm LO] getNet]
        break
    }
}
if {$tie_net eq ""} {
    set tie_net [odb::dbNet_create $block fault_unclocked]
}
set leaf_net [[$chosen findITerm X] getNet]
set unclocked ""
foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [spare_group $inst] ne "" || [$clock_pin getNet] eq "NULL" ||
        [$clock_pin getNet] eq $leaf_net || [[$clock_pin getNet] getSigType] ne "CLOCK" ||
        [$inst findITerm GCLK] ne "NULL"} {
        continue
    }
    # The tie nets carry dont_touch, which refuses a new pin.
    set kept [$tie_net isDoNotTouch]
    $tie_net setDoNotTouch 0
    $clock_pin disconnect
    $clock_pin connect $tie_net
    $tie_net setDoNotTouch $kept
    set unclocked $inst
    break
}
if {$unclocked eq ""} {
    error "no register to take off its clock"
}
puts "fault: [$unclocked getName] clocked from [$tie_net getName]"

# The new cell's pins no longer meet the routed wires, so the wires go and the check estimates
# the tree from placement instead of extracting it.
set removed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
    }
}
puts "fault: wires of $removed nets removed"

write_db $::env(OUTPUT_DB)
