# SLOT WIDTH
# A slot takes one minimum-width met4 wire with the minimum spacing on both sides, from the kit's
# technology LEF.
set channel [open $::env(TECH_LEF)]
set tech_text [read $channel]
close $channel
if {![regexp {\nLAYER met4\s(.*?)\nEND met4} $tech_text -> met4_rules]} {
    error "no met4 layer in $::env(TECH_LEF)"
}
regsub -all -line {#.*$} $met4_rules {} met4_rules
if {![regexp -line {^\s*WIDTH\s+([0-9.]+)\s*;} $met4_rules -> wire_width]} {
    error "no met4 width in $::env(TECH_LEF)"
}
if {![regexp {SPACINGTABLE\s+PARALLELRUNLENGTH[0-9.\s]*WIDTH\s+[0-9.]+\s+([0-9.]+)} $met4_rules -> wire_spacing] &&
    ![regexp -line {^\s*SPACING\s+([0-9.]+)\s*;} $met4_rules -> wire_spacing]} {
    error "no met4 spacing in $::env(TECH_LEF)"
}
set slot_width [expr {$wire_width + 2 * $wire_spacing}]
set half_slot [expr {round($slot_width * $dbu / 2)}]

# RESERVED STRETCHES
set channel [open $reserved_map]
set stretches_of [dict create]
set stretch_count 0
foreach text [split [read $channel] "\n"] {
    if {$text eq "" || [string match "#*" $text]} {
        continue
    }
    if {[scan $text {%f %f %f%s} x low high extra] != 3} {
        error "reserved-track map: cannot read '$text'"
    }
    dict lappend stretches_of [expr {round($x * $dbu)}] [list [expr {round($low * $dbu)}] [expr {round($high * $dbu)}]]
    incr stretch_count
}
close $channel
if {$stretch_count == 0} {
    error "reserved-track map $reserved_map holds no stretch"
}

# SLOTS AGAINST MACRO HALOS
# A slot is wider than the reserved wire, so a track just outside a halo could open the abstract
# over the halo. The flow stops on such a slot rather than narrow it below the rule.
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set halo_left [expr {[$box xMin] - $halo}]
    set halo_right [expr {[$box xMax] + $halo}]
    set halo_bottom [expr {[$box yMin] - $halo}]
    set halo_top [expr {[$box yMax] + $halo}]
    dict for {x stretches} $stretches_of {
        if {$x + $half_slot <= $halo_left || $x - $half_slot >= $halo_right} {
            continue
        }
        foreach stretch $stretches {
            lassign $stretch low high
            if {$low < $halo_top && $high > $halo_bottom} {
                error [format "slot at x = %.3f um reaches into the halo of %s" [expr {$x / double($dbu)}] [$inst getName]]
            }
        }
    }
}

# MET4 BLOCKAGE
# The die is cut into columns, a slot column for each reserved track and a full-height column
# between two of them. A slot column is blocked wherever its track has no stretch.
set die [$block getDieArea]
set blocked {}
set left [$die xMin]
foreach x [lsort -integer [dict keys $stretches_of]] {
    set slot_left [expr {$x - $half_slot}]
    set slot_right [expr {$x + $half_slot}]
    if {$slot_left < $left || $slot_right > [$die xMax]} {
        error [format "slot at x = %.3f um overlaps another slot or the die edge" [expr {$x / double($dbu)}]]
    }
    if {$slot_left > $left} {
        lappend blocked [list $left [$die yMin] $slot_left [$die yMax]]
    }
    set low [$die yMin]
    foreach stretch [lsort -integer -index 0 [dict get $stretches_of $x]] {
        lassign $stretch stretch_low stretch_high
        if {$stretch_low > $low} {
            lappend blocked [list $slot_left $low $slot_right $stretch_low]
        }
        set low [expr {max($low, $stretch_high)}]
    }
    if {$low < [$die yMax]} {
        lappend blocked [list $slot_left $low $slot_right [$die yMax]]
    }
    set left $slot_right
}
if {$left < [$die xMax]} {
    lappend blocked [list $left [$die yMin] [$die xMax] [$die yMax]]
}

# ABSTRACT WITH SLOTS
# The met4 blockage of the written abstract must be the die alone, which the rectangles above then
# replace. The floorplan's obstructions on the reserved stretches go with it.
set channel [open $blocked_abstract]
set lines [split [string trimright [read $channel] "\n"] "\n"]
close $channel
set die_text [format "%g %g %g %g" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {
    expr {$value / double($dbu)}
}]]
set kept {}
set slot_position -1
set in_obstruction 0
set layer ""
set met4_boxes {}
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obstruction 1
    } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
        set in_obstruction 0
    } elseif {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        if {$layer eq "met4"} {
            # Beside a halo a blockage column joins the blocked halo into one shape wider than 3 um,
            # which the chip's router would space as wide metal. The block has no wide met4 within
            # reach of a slot, so the blockage is spaced as a minimum-width wire.
            regsub {LAYER\s+met4.*$} $line [format "LAYER met4 DESIGNRULEWIDTH %.3f ;" $wire_width] line
            lappend kept $line
            set slot_position [llength $kept]
            continue
        }
    } elseif {$in_obstruction && $layer eq "met4"} {
        if {![regexp {^\s*RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
            error "abstract: cannot read met4 blockage line '$line'"
        }
        lappend met4_boxes [format "%g %g %g %g" $x1 $y1 $x2 $y2]
        continue
    }
    lappend kept $line
}
if {$met4_boxes ne [list $die_text]} {
    error "abstract: met4 blockage is [llength $met4_boxes] rectangles, not the die ($die_text)"
}

set slot_lines [lmap box $blocked {
    format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box { expr {$value / double($dbu)} }]
}]
set kept [linsert $kept $slot_position {*}$slot_lines]
set channel [open $abstract w]
puts $channel [join $kept "\n"]
close $channel
puts [format "abstract: %d reserved stretches open on met4 in slots of %.2f um, %d met4 blockage rectangles" \
    $stretch_count $slot_width [llength $blocked]]
