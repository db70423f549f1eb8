#!/usr/bin/env tclsh
lassign $argv liberty out_dir
file mkdir $out_dir

# CELLS, INPUTS AND SCAN TWINS
set channel [open $liberty]
set depth 0
set cell ""
set skip_depth 0
set pin ""
array set inputs {}
array set is_flop {}
array set is_scan {}
while {[gets $channel line] >= 0} {
    set opening [regexp -all {\{} $line]
    set closing [regexp -all {\}} $line]
    if {$skip_depth == 0} {
        if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set cell $name
            set inputs($cell) 0
        } elseif {$depth == 2 && $cell ne "" && [regexp {^\s*test_cell\s*\(} $line]} {
            # The scan model repeats the pins, so it is passed over.
            set is_scan($cell) 1
            set skip_depth 2
        } elseif {$depth == 2 && $cell ne "" && [regexp {^\s*ff\s*\(} $line]} {
            set is_flop($cell) 1
        } elseif {$depth == 2 && [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
            set pin $name
        } elseif {$depth == 3 && $pin ne "" && [regexp {^\s*direction\s*:\s*"?input"?} $line]} {
            incr inputs($cell)
        }
    }
    incr depth [expr {$opening - $closing}]
    if {$skip_depth > 0 && $depth <= $skip_depth} {
        set skip_depth 0
    }
    if {$depth <= 2} {
        set pin ""
    }
}
close $channel

if {[array size inputs] == 0} {
    puts stderr "liberty_lists: no cell read from $liberty"
    exit 1
}

# PADDED MASTERS
# Scan flops and cells of four or more inputs get one site of padding on each side.
set padded {}
foreach cell [lsort [array names inputs]] {
    if {[info exists is_scan($cell)] || $inputs($cell) >= 4} {
        lappend padded $cell
    }
}
set channel [open [file join $out_dir padded_masters.txt] w]
puts $channel [join $padded "\n"]
close $channel

# SCAN EQUIVALENTS
# sky130_fd_sc_hd names the scan twin of a flop with a leading s (dfrtp_1, sdfrtp_1; edfxtp_1, sedfxtp_1).
set pairs {}
set missing {}
foreach cell [lsort [array names is_flop]] {
    if {[info exists is_scan($cell)]} {
        continue
    }
    regexp {^(.*__)(.*)$} $cell -> prefix base
    set twin "${prefix}s$base"
    if {[info exists is_scan($twin)]} {
        lappend pairs "$cell $twin"
    } else {
        lappend missing $cell
    }
}
set channel [open [file join $out_dir scan_equivalents.txt] w]
puts $channel [join $pairs "\n"]
close $channel

puts "liberty_lists: [array size inputs] cells, [llength $padded] padded, [llength $pairs] flops with a scan twin"
if {[llength $missing]} {
    puts "liberty_lists: flops without a scan twin: $missing"
}
