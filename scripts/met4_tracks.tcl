#!/usr/bin/env tclsh
lassign $argv tracks_file out_file

set channel [open $tracks_file]
set text [read $channel]
close $channel

set found 0
foreach line [split $text "\n"] {
    if {[regexp {^\s*make_tracks\s+met4\s+(.*)$} $line -> options]} {
        set found [regexp -- {-x_offset\s+([0-9.]+)} $options -> x_offset]
        set found [expr {$found && [regexp -- {-x_pitch\s+([0-9.]+)} $options -> x_pitch]}]
        break
    }
}
if {!$found} {
    puts stderr "met4_tracks: no met4 x offset and pitch in $tracks_file"
    exit 1
}

file mkdir [file dirname $out_file]
set channel [open $out_file.tmp w]
puts $channel "set met4_track_offset $x_offset"
puts $channel "set met4_track_pitch $x_pitch"
close $channel
file rename -force $out_file.tmp $out_file
puts "met4_tracks: offset $x_offset um, pitch $x_pitch um"
