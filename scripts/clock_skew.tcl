source flow/spare_list.tcl
set_thread_count $::env(NUM_THREADS)
set corner $::env(CORNER)
set insertion_limit $::env(INSERTION_LIMIT)
set skew_limit $::env(SKEW_LIMIT)

set report [open $::env(CHECK_REPORT) w]
set failures 0
proc line {text} {
    global report
    puts $report $text
    puts $text
}
proc verdict {passed text} {
    global failures
    line [format "%s %s" [expr {$passed ? "PASS" : "FAIL"}] $text]
    if {!$passed} {
        incr failures
    }
}
proc stop {text} {
    global report
    line "FAIL $text"
    close $report
    puts stderr "clock tree check: $text"
    exit 1
}

if {![file exists $::env(INPUT_DB)]} {
    stop "no clock tree: $::env(INPUT_DB) does not exist"
}
foreach path [list $::env(CORNER_LIB) $::env(SRAM_LIB) $::env(SDC_FILE)] {
    if {![file readable $path]} {
        stop "cannot read $path"
    }
}
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
line "database $::env(INPUT_DB)"
line "corner $corner, [file tail $::env(CORNER_LIB)]"

# CLOCK TREE PRESENT
# A clock whose network holds no buffer or inverter has not been through clock tree synthesis, and
# its ideal latency would pass the limits for the wrong reason.
proc repeater_output {iterm} {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        return ""
    }
    set gate_output [$inst findITerm GCLK]
    if {$gate_output ne "NULL"} {
        return [list gate $gate_output]
    }
    set inputs 0
    set outputs {}
    foreach other [$inst getITerms] {
        if {[[$other getMTerm] getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$other isInputSignal]} {
            incr inputs
        } elseif {[$other isOutputSignal]} {
            lappend outputs $other
        }
    }
    expr {$inputs == 1 && [llength $outputs] == 1 ? [list repeater [lindex $outputs 0]] : ""}
}

set clocks [all_clocks]
if {[llength $clocks] == 0} {
    stop "no clock in $::env(SDC_FILE)"
}
set treeless {}
foreach clock $clocks {
    set name [get_name $clock]
    set repeaters 0
    set visited [dict create]
    set pending {}
    foreach source [get_property $clock sources] {
        set bterm [$block findBTerm [get_full_name $source]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            lappend pending [$bterm getNet]
        }
    }
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $visited $net]} {
            continue
        }
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set found [repeater_output $iterm]
            if {$found eq ""} {
                continue
            }
            lassign $found kind output
            if {$kind eq "repeater"} {
                incr repeaters
            }
            if {[$output getNet] ne "NULL"} {
                lappend pending [$output getNet]
            }
        }
    }
    line "$name: $repeaters clock buffers and inverters"
    if {$repeaters == 0} {
        lappend treeless $name
    }
}
if {[llength $treeless]} {
    stop "no clock tree on $treeless"
}

# PARASITICS
set_propagated_clock [all_clocks]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    # Each corner takes the kit's RC rules of its own kind. The extraction reaches the timer only
    # through a SPEF, so it is written and read back.
    set rules [dict get [dict create ss_100C_1v60 $::env(RC_RULES_SLOW) ff_n40C_1v95 $::env(RC_RULES_FAST) \
        tt_025C_1v80 $::env(RC_RULES_TYPICAL)] $::env(CORNER)]
    extract_parasitics -ext_model_file $rules
    set spef [file rootname $::env(CHECK_REPORT)].spef
    write_spef $spef
    read_spef $spef
    line "parasitics extracted from the routed wires with [file tail $rules]"
} else {
    estimate_parasitics -placement
    line "parasitics estimated from placement"
}

# The limits apply to the nominal tree, so the OCV derates of the constraints are taken off here.
# Sign-off applies them to the same tree in its slack checks.
unset_timing_derate

# LATENCY AT EVERY SINK
# A sink is a register or macro clock pin. Its latency is the arrival of the rising edge at the pin,
# less the arrival of the clock edge at the port that launched it.
proc latency {vertex min_max} {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
    if {$path eq "NULL" || $path eq ""} {
        return ""
    }
    expr {([$path arrival] - [[$path start_path] arrival]) * 1e9}
}

set macro_clock_pins [get_pins -of_objects [get_cells -filter "is_memory==1"] -filter "is_clock==1"]
set clocked [dict create]
foreach clock $clocks {
    set name [get_name $clock]
    set sinks [dict create]
    foreach pin [all_registers -clock $clock -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    foreach pin $macro_clock_pins {
        if {[lsearch -exact [lmap each [get_property $pin clocks] { get_name $each }] $name] >= 0} {
            dict set sinks [get_full_name $pin] $pin
        }
    }
    set late {}
    set early {}
    set untimed {}
    dict for {pin_name pin} $sinks {
        dict set clocked $pin_name 1
        set vertex [lindex [$pin vertices] 0]
        set late_latency [latency $vertex max]
        set early_latency [latency $vertex min]
        if {$late_latency eq "" || $early_latency eq ""} {
            lappend untimed $pin_name
            continue
        }
        lappend late [list $late_latency $pin_name]
        lappend early [list $early_latency $pin_name]
    }
    verdict [expr {[llength $late] > 0 && [llength $untimed] == 0}] \
        "$name: [llength $late] sinks timed, [llength $untimed] without a clock arrival [lrange $untimed 0 3]"
    if {[llength $late] == 0} {
        continue
    }
    set late [lsort -real -decreasing -index 0 $late]
    set early [lsort -real -increasing -index 0 $early]
    lassign [lindex $late 0] insertion latest_pin
    lassign [lindex $early 0] earliest earliest_pin
    set skew [expr {$insertion - $earliest}]
    verdict [expr {$insertion <= $insertion_limit}] \
        [format "%s insertion delay %.3f ns, limit %.3f ns, at %s" $name $insertion $insertion_limit $latest_pin]
    verdict [expr {$skew <= $skew_limit}] \
        [format "%s skew %.3f ns, limit %.3f ns, latency %.3f to %.3f ns" $name $skew $skew_limit $earliest $insertion]
    line "  latest sinks"
    foreach entry [lrange $late 0 4] {
        line [format "    %.3f ns %s" {*}$entry]
    }
    line "  earliest sinks"
    foreach entry [lrange $early 0 4] {
        line [format "    %.3f ns %s" {*}$entry]
    }
}

# SINKS ON NO CLOCK
# A spare flop has its clock pin on its group's tie net, so it is no sink and stays out of the figures
# above. Any other register or macro clock pin that no clock reaches is a fault.
set spare_flops 0
set loose_spares {}
set unclocked {}
set sink_pins [dict create]
foreach pin [concat [all_registers -clock_pins] $macro_clock_pins] {
    dict set sink_pins [get_full_name $pin] $pin
}
set registers 0
dict for {pin_name pin} $sink_pins {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set group [expr {$inst eq "NULL" ? "" : [spare_group $inst]}]
    if {$group ne ""} {
        incr spare_flops
        set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
        if {$net eq "NULL" || [$net getName] ne "${group}_low" || [dict exists $clocked $pin_name]} {
            lappend loose_spares $pin_name
        }
        continue
    }
    incr registers
    if {![dict exists $clocked $pin_name]} {
        lappend unclocked $pin_name
    }
}
verdict [expr {[llength $unclocked] == 0}] \
    "sinks on no clock: [llength $unclocked] of $registers register and macro clock pins [lrange $unclocked 0 3]"
verdict [expr {[llength $loose_spares] == 0}] \
    "spare flops left out: $spare_flops, [llength $loose_spares] of them with the clock pin off the group's tie net\
    [lrange $loose_spares 0 3]"

line [expr {$failures ? "clock tree check at $corner: $failures failures" : "clock tree check at $corner: passed"}]
close $report
exit [expr {$failures ? 1 : 0}]
