source flow/load.tcl

# TURNED MACRO
set turned ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match "*u_bank2_hi*" [$inst getName]]} {
        set turned $inst
    }
}
if {$turned eq ""} {
    error "no u_bank2_hi macro to turn"
}
$turned setPlacementStatus PLACED
$turned setOrient R0
$turned setPlacementStatus FIRM
puts "fault: [$turned getName] turned to R0"

# MACRO OUT OF ITS COLUMN
set shifted ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master && [string match "*u_bank3_lo*" [$inst getName]]} {
        set shifted $inst
    }
}
if {$shifted eq ""} {
    error "no u_bank3_lo macro to shift"
}
lassign [$shifted getLocation] x y
$shifted setPlacementStatus PLACED
$shifted setLocation [expr {$x + round(9.2 * $dbu)}] [expr {$y + $dbu}]
$shifted setPlacementStatus FIRM
puts "fault: [$shifted getName] shifted 9.2 um east and 1 um north"

# MOVED PIN
set bterm [$block findBTerm pix_valid]
set die [$block getDieArea]
foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set width [$box dx]
    set height [$box dy]
    set bottom [$box yMin]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    odb::dbBox_create $moved $layer [expr {[$die xMax] - $width}] $bottom [$die xMax] [expr {$bottom + $height}]
    $moved setPlacementStatus PLACED
}
puts "fault: pix_valid moved to the east edge"

# SUPPLY PIN ALONG A STRAP
set supply_pin [lindex [[$block findBTerm VDD] getBPins] 0]
set strap_end [lindex [$supply_pin getBoxes] 0]
odb::dbBox_create $supply_pin [$strap_end getTechLayer] [$die xMin] [$strap_end yMin] [$die xMax] [$strap_end yMax]
puts "fault: a VDD pin shape along a whole met5 strap"

# SPARE FAULTS
proc spare {name} {
    global block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "no spare $name"
    }
    return $inst
}

# The chained scan flop nearest to a spare, whose scan enable and output the faults borrow
proc nearest_scan_flop {inst} {
    global block
    lassign [$inst getLocation] x y
    set best ""
    set best_gap Inf
    foreach other [$block getInsts] {
        if {[$other findITerm SCE] eq "NULL" || [$other findITerm Q] eq "NULL" || [spare_group $other] ne ""} {
            continue
        }
        if {[[$other findITerm SCE] getNet] eq "NULL" || [[$other findITerm Q] getNet] eq "NULL"} {
            continue
        }
        lassign [$other getLocation] ox oy
        set gap [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$gap < $best_gap} {
            set best $other
            set best_gap $gap
        }
    }
    return $best
}

# dont_touch on the spare and its tie net is lifted while a pin is moved, and put back after.
proc rewire {inst pin net} {
    set touched [$inst isDoNotTouch]
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    $inst setDoNotTouch 0
    $old setDoNotTouch 0
    $iterm disconnect
    if {$net ne ""} {
        $iterm connect $net
    }
    $old setDoNotTouch 1
    $inst setDoNotTouch $touched
}

# Loose inputs: one left open, one moved to a functional net
rewire [spare spare_lane_c1_r05_u02] B ""
puts "fault: spare_lane_c1_r05_u02/B disconnected"
set moved [spare spare_east_c0_r06_u00]
set functional [[[nearest_scan_flop $moved] findITerm Q] getNet]
rewire $moved A $functional
puts "fault: spare_east_c0_r06_u00/A moved to [$functional getName]"

# Spare flop on a chain: scan enable from the nearest chained flop, scan input from its output
set flop [spare spare_lane_c1_r06_u13]
set neighbour [nearest_scan_flop $flop]
foreach {pin source} {SCE SCE SCD Q} {
    set net [[$neighbour findITerm $source] getNet]
    rewire $flop $pin $net
    puts "fault: spare_lane_c1_r06_u13/$pin moved to [$net getName], [$neighbour getName]/$source"
}

# Whole group deleted
set group spare_lane_c2_r06
set tie_nets [list [$block findNet ${group}_low] [$block findNet ${group}_high]]
foreach net $tie_nets {
    $net setDoNotTouch 0
}
foreach inst [spare_insts $block] {
    if {[spare_group $inst] eq $group} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net $tie_nets {
    odb::dbNet_destroy $net
}
puts "fault: $group deleted"

write_db $::env(OUTPUT_DB)
