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

write_db $::env(OUTPUT_DB)
