set_thread_count $::env(NUM_THREADS)
set ::clock_tree_built 1

# DESIGN
# The flat side times the routed block on the corner's SPEF. The model side links the timing model
# alone under a wrapper with the block's ports, in a fresh session, which also shows that it loads.
set side $::env(VIEW_SIDE)
if {$side eq "flat"} {
    read_liberty $::env(VIEW_LIB)
    read_liberty $::env(SRAM_LIB)
    read_db $::env(INPUT_DB)
    read_spef $::env(VIEW_SPEF)
} else {
    read_liberty $::env(VIEW_MODEL)
    # The SRAM view only gives the derates of the SDC their cells.
    read_liberty $::env(SRAM_LIB)
    read_verilog $::env(VIEW_WRAPPER)
    link_design $::env(VIEW_WRAPPER_TOP)
}
read_sdc $::env(MODEL_SDC)
set_propagated_clock [all_clocks]

# The models leave clock uncertainty to the chip's constraints, so both sides are read without it.
# Both keep the mode's derates. A model's setup and hold already hold them, while its clock-to-output
# arcs are written without them and take the derate in the session as the flat delays do.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]

# FIGURES
# Worst over the bits of a bus, for each clock, in ns from the clock edge at the clock port. At an
# input these are the setup and hold that the data must meet there, at an output the late and
# early delay to it.
set figures [dict create]

proc keep {figure bus clock port value worse} {
    global figures
    set key [list $figure $bus $clock]
    if {[dict exists $figures $key $port]} {
        set value [tcl::mathfunc::$worse [dict get $figures $key $port] $value]
    }
    dict set figures $key $port $value
}

foreach bus [split $::env(VIEW_INPUTS)] {
    foreach port [get_ports $bus] {
        foreach {delay_type figure} {max setup min hold} {
            set checks 0
            foreach end [find_timing_paths -from $port -path_delay $delay_type -group_path_count 10 -endpoint_path_count 1] {
                if {![$end is_check]} {
                    continue
                }
                set path [$end path]
                set delay [expr {[$path arrival] - [[$path start_path] arrival]}]
                set edge [$end target_clk_time]
                set required [$end data_required_time]
                if {$figure eq "setup"} {
                    set value [expr {$edge - $required + $delay}]
                } else {
                    set value [expr {$required - $delay - $edge}]
                }
                keep $figure $bus [get_name [$end target_clk]] $port [sta::time_sta_ui $value] max
                incr checks
            }
            if {!$checks} {
                error "no $figure check from [get_full_name $port]"
            }
        }
    }
}

# Every register launches on the rising edge, which is the first edge of each clock's waveform.
foreach bus [split $::env(VIEW_OUTPUTS)] {
    foreach port [get_ports $bus] {
        foreach {delay_type figure worse} {max late max min early min} {
            set paths 0
            foreach end [find_timing_paths -to $port -path_delay $delay_type -group_path_count 10 -endpoint_path_count 1] {
                if {![$end is_output_delay]} {
                    continue
                }
                set clock [$end source_clk]
                set value [expr {[[$end path] arrival] - [lindex [$clock waveform] 0]}]
                keep $figure $bus [get_name $clock] $port [sta::time_sta_ui $value] $worse
                incr paths
            }
            if {!$paths} {
                error "no $figure path to [get_full_name $port]"
            }
        }
    }
}

set lines {}
if {$side eq "flat"} {
    foreach clock [all_clocks] {
        lappend lines [format "arrival %s %.4f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
    }
}
dict for {key values} $figures {
    lassign $key figure bus clock
    set worse [expr {$figure eq "early" ? "min" : "max"}]
    set value [tcl::mathfunc::$worse {*}[dict values $values]]
    lappend lines [format "%s %s %s %.4f %d" $figure $bus $clock $value [dict size $values]]
}
set channel [open $::env(OUTPUT_FIGURES) w]
puts $channel [join $lines \n]
close $channel
