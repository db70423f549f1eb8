set_thread_count $::env(NUM_THREADS)
set ::clock_tree_built 1

# DESIGN
# One corner a session, on the corner's SPEF, as sign-off times the block.
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_db $::env(INPUT_DB)
read_spef $::env(CORNER_SPEF)
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]

# PATH CLASSES
# Paths that start at a macro carry its read data; paths that end at one meet its setup and hold
# checks. Their own groups keep the worst of each class apart from the rest.
set macros [get_cells * -filter "ref_name == $::env(SRAM_NAME)"]
if {[llength $macros] == 0} {
    puts "macro timing: no instance of $::env(SRAM_NAME)"
    exit 1
}
group_path -name macro_read_data -from $macros
group_path -name macro_inputs -to $macros
set gate_enables [get_pins -of_objects [get_cells * -filter "ref_name =~ *sdlclkp*"] -filter "lib_pin_name == GATE"]
if {[llength $gate_enables] == 0} {
    puts "macro timing: no clock gate enable found"
    exit 1
}
group_path -name gate_enables -to $gate_enables

# In shift scan_en is an input with the scan ports' budget. Its own group keeps its paths out of the
# clock groups, so that the other paths of the mode are still reported.
if {$::env(SCAN_ENABLE_PATHS)} {
    set scan_enable [get_ports scan_en]
    group_path -name scan_enable -from $scan_enable
}

# A path that ends at a clock gate's enable is timed against the gate's clock pin, which sits above
# its registers in the tree, so it has its own class as well.
proc path_class {end} {
    set path [$end path]
    set start_pin [[$path start_path] pin]
    set end_pin [$path pin]
    if {[get_full_name $start_pin] eq "scan_en"} {
        return scan_enable
    }
    if {[get_property $end_pin lib_pin_name] eq "GATE" && [llength [get_pins -quiet -of_objects \
        [get_cells -of_objects $end_pin] -filter "lib_pin_name == GCLK"]]} {
        return gate_enable
    }
    if {[get_property [get_cells -of_objects $end_pin] ref_name] eq $::env(SRAM_NAME)} {
        return macro_inputs
    }
    if {[get_property [get_cells -of_objects $start_pin] ref_name] eq $::env(SRAM_NAME)} {
        return macro_read_data
    }
    return other
}

# FIGURES
set output [open $::env(OUTPUT_FIGURES) w]
foreach {delay_type check} {max setup min hold} {
    set worst [dict create]
    set where [dict create]
    foreach end [find_timing_paths -path_delay $delay_type -group_path_count 1 -endpoint_path_count 1] {
        if {![$end is_check]} {
            continue
        }
        set class [path_class $end]
        if {$class eq "scan_enable"} {
            continue
        }
        set slack [expr {[$end slack] * 1e9}]
        if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
            dict set worst $class $slack
            set path [$end path]
            dict set where $class "[get_full_name [[$path start_path] pin]] [get_full_name [$path pin]]"
        }
    }
    foreach class {macro_read_data macro_inputs gate_enable other} {
        if {![dict exists $worst $class]} {
            puts "macro timing: no $check path in class $class"
            exit 1
        }
        puts $output [format "%s %s %.4f %s" $check $class [dict get $worst $class] [dict get $where $class]]
    }
}

# SCAN ENABLE
# The worst path from scan_en into the clock gates' test enables and into the scan flops' enables
if {$::env(SCAN_ENABLE_PATHS)} {
    set test_pins [get_pins -of_objects [get_cells * -filter "ref_name =~ *sdlclkp*"] -filter "lib_pin_name == SCE"]
    set flop_pins [get_pins -of_objects [get_cells * -filter "ref_name !~ *sdlclkp*"] -filter "lib_pin_name == SCE"]
    foreach {class pins} [list scan_enable_gates $test_pins scan_enable_flops $flop_pins] {
        if {[llength $pins] == 0} {
            puts "macro timing: no pin for class $class"
            exit 1
        }
        foreach {delay_type check} {max setup min hold} {
            set worst ""
            foreach end [find_timing_paths -path_delay $delay_type -from $scan_enable -to $pins \
                -group_path_count 1 -endpoint_path_count 1] {
                set slack [expr {[$end slack] * 1e9}]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set where "scan_en [get_full_name [[$end path] pin]]"
                }
            }
            if {$worst eq ""} {
                puts "macro timing: no $check path in class $class"
                exit 1
            }
            puts $output [format "%s %s %.4f %s" $check $class $worst $where]
        }
    }
}
close $output

# WORST PATHS
# The five worst paths of each group, with every cell input listed, so that the wire delay on each
# path can be told from the cell delay.
if {[info exists ::env(OUTPUT_PATHS)]} {
    set groups {macro_read_data macro_inputs gate_enables core_clk}
    close [open $::env(OUTPUT_PATHS) w]
    foreach {delay_type check} {max setup min hold} {
        foreach group $groups {
            set channel [open $::env(OUTPUT_PATHS) a]
            puts $channel "PATHS $check $group"
            close $channel
            report_checks -path_delay $delay_type -path_group $group -group_path_count 5 \
                -endpoint_path_count 1 -fields {input_pins} -digits 4 >> $::env(OUTPUT_PATHS)
        }
    }
}
