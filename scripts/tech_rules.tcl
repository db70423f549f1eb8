#!/usr/bin/env tclsh
lassign $argv lef_in deck out_dir
file mkdir $out_dir

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# SMALLEST HOLES FROM THE DRC DECK
# The technology LEF gives met1 and met2 a smallest enclosed area, but not met3 and met4, so the
# router can close a ring of wire round a hole that the deck's rules m3.7 and m4.7 then fail. The
# copy gives every routing layer without the rule the figure that the deck holds for it.
set holes [dict create]
foreach {- layer area} [regexp -all -inline {m([1-5])\.holes\.with_area\(0\.\.([0-9.]+)\)} [read_text $deck]] {
    dict set holes met$layer $area
}
if {![dict size $holes]} {
    error "no smallest hole area in $deck"
}

set lines {}
set layer ""
set enclosed 0
set added 0
foreach line [split [read_text $lef_in] "\n"] {
    if {[regexp {^LAYER (met[0-9])\s*$} $line -> name]} {
        set layer $name
        set enclosed 0
    } elseif {$layer ne "" && [regexp {^\s*MINENCLOSEDAREA\s} $line]} {
        set enclosed 1
    } elseif {$layer ne "" && [regexp "^END $layer\\s*$" $line]} {
        if {!$enclosed && $layer ne "met5" } {
            if {![dict exists $holes $layer]} {
                error "the deck holds no smallest hole area for $layer"
            }
            lappend lines "  MINENCLOSEDAREA [dict get $holes $layer] ;"
            incr added
        }
        set layer ""
    }
    lappend lines $line
}
if {!$added} {
    error "no routing layer of $lef_in lacked its smallest enclosed area"
}
set path [file join $out_dir [file tail $lef_in]]
set channel [open $path.tmp w]
puts -nonewline $channel [join $lines "\n"]
close $channel
file rename -force $path.tmp $path
puts "tech rules: smallest enclosed area added to $added layers in $path"
