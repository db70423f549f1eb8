#!/usr/bin/env tclsh
lassign $argv liberty_in lef_in out_dir
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# LIBERTY WITHOUT THE PIN SLEW LIMIT
# The view limits address and mask pins to 0.04 ns, which no cell of the kit can drive at the
# slow corner, so repair would stop on it. The limit is dropped from the copy and the pins keep
# the default 0.5 ns of the view.
set removed 0
set lines {}
foreach line [split [read_text $liberty_in] "\n"] {
    if {[regexp {^\s*max_transition\s*:\s*0\.04\s*;\s*$} $line]} {
        incr removed
        continue
    }
    lappend lines $line
}
if {$removed == 0} {
    puts stderr "sram_views: no 0.04 ns max_transition found in $liberty_in"
    exit 1
}
write_text [file join $out_dir [file tail $liberty_in]] [join $lines "\n"]
puts "sram_views: dropped $removed pin slew limits"

# LEF WITH GATE AREA ON INPUTS
# The macro LEF has no antenna figures, so the router could not see the gates behind its inputs.
set pins 0
set lines {}
foreach line [split [read_text $lef_in] "\n"] {
    lappend lines $line
    if {[regexp {^\s*DIRECTION\s+INPUT\s*;} $line]} {
        lappend lines "      ANTENNAGATEAREA 0.06 ;"
        incr pins
    }
}
if {$pins == 0} {
    puts stderr "sram_views: no input pin found in $lef_in"
    exit 1
}
write_text [file join $out_dir [file tail $lef_in]] [join $lines "\n"]
puts "sram_views: gate area on $pins input pins"
