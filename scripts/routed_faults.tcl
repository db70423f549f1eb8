source flow/settings.tcl
source flow/spare_list.tcl
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set met2 [$tech findLayer met2]
set met4 [$tech findLayer met4]
proc dbu {microns} {
    global dbu
    expr {round($microns * $dbu)}
}

# A LONG RESERVED STRETCH
set channel [open $::env(FLOW_DIR)/reserved_tracks.txt]
set chosen ""
foreach text [split [read $channel] "\n"] {
    if {[scan $text {%f %f %f} x low high] == 3 && $high - $low > 200 && $x > 500} {
        set chosen [list $x [expr {($low + $high) / 2}]]
        break
    }
}
close $channel
if {$chosen eq ""} {
    error "no reserved stretch of 200 um in the map"
}
lassign $chosen x y
set x [dbu $x]
set y [dbu $y]

# SIGNAL WIRE, VIA AND PIN ON THE TRACK
set net [odb::dbNet_create $block fault_reserved_track]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $net]
$encoder newPath $met4 ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + [dbu 20]}]
$encoder addTechVia [$tech findVia M3M4_PR]
$encoder end

set bterm [odb::dbBTerm_create $net fault_reserved_pin]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $met4 [expr {$x - 150}] [expr {$y - [dbu 40]}] [expr {$x + 150}] [expr {$y - [dbu 39]}]
$bpin setPlacementStatus PLACED

# SUPPLY STRAP AND FILL ON THE TRACK
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire $met4 [expr {$x - 800}] [expr {$y + [dbu 30]}] [expr {$x + 800}] [expr {$y + [dbu 40]}] STRIPE
odb::dbFill_create $block 0 0 $met4 [expr {$x - 200}] [expr {$y + [dbu 50]}] [expr {$x + 200}] [expr {$y + [dbu 52]}]
puts "fault: met4 wire, via, pin, strap and fill on the reserved track at x = [expr {$x / double($dbu)}] um"

# CLOCK TRUNK ON MET2
# The clock port net is a trunk before and after the tree is built. The segment runs over the
# middle of a macro, far from every cell of that net.
set clock_net [[$block findBTerm core_clk] getNet]
set macro ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
    }
}
if {$macro eq ""} {
    error "no macro to route over"
}
set wire [$clock_net getWire]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $clock_net]
} else {
    $encoder append $wire
}
set box [$macro getBBox]
set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]
$encoder newPath $met2 ROUTED
$encoder addPoint $middle_x $middle_y
$encoder addPoint $middle_x [expr {$middle_y + [dbu 50]}]
$encoder end
puts "fault: 50 um met2 segment on [$clock_net getName]"

# PADDED CELLS AGAINST THEIR NEIGHBOURS
# A design cell and a spare, which is FIRM after detailed placement, are each moved against the next
# cell of their row.
set channel [open $::env(LIST_DIR)/padded_masters.txt]
set padded [dict create]
foreach name [regexp -all -inline {\S+} [read $channel]] {
    dict set padded $name 1
}
close $channel
set rows [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced] || [string match *__fill_* [$master getName]] ||
        [string match *__tap* [$master getName]] || [string match *__decap_* [$master getName]]} {
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
proc move_padded {spare} {
    global rows padded
    dict for {row cells} $rows {
        set cells [lsort -integer -index 0 $cells]
        for {set index 0} {$index < [llength $cells] - 1} {incr index} {
            lassign [lindex $cells $index] left right inst
            lassign [lindex $cells [expr {$index + 1}]] next_left
            if {![dict exists $padded [[$inst getMaster] getName]] || ([spare_group $inst] ne "") != $spare} {
                continue
            }
            if {!$spare && [$inst getPlacementStatus] ne "PLACED"} {
                continue
            }
            # A spare is FIRM and a spare gate carries dont_touch, and either refuses a move.
            set kept [$inst isDoNotTouch]
            set status [$inst getPlacementStatus]
            $inst setDoNotTouch 0
            $inst setPlacementStatus PLACED
            lassign [$inst getLocation] location_x location_y
            $inst setLocation [expr {$location_x + $next_left - $right}] $location_y
            $inst setPlacementStatus $status
            $inst setDoNotTouch $kept
            puts "fault: [$inst getName] moved against its east neighbour"
            return
        }
    }
    error "no padded [expr {$spare ? "spare" : "design cell"}] to move"
}
move_padded 0
move_padded 1

write_db $::env(OUTPUT_DB)
