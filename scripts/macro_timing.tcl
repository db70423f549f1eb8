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

# A path that ends at a clock gate's enable is timed against the gate's clock pin, which sits above
# its registers in the tree, so it has its own class as well.
proc path_class {end} {
    set path [$end path]
    set start_pin [[$path start_path] pin]
    set end_pin [$path pin]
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

# SCAN ENABLE INTO THE GATES
# The functional mode holds scan_en low by case analysis, so no path starts there. For this report
# alone the case analysis is lifted and scan_en takes the half period that the scan ports take in
# the functional mode, counted from the registers' mean clock arrival, so that its paths into the
# gates' test enables are timed against gates that sit early in the tree.
if {$::env(GATE_TEST_ENABLE)} {
    set gate_cells [get_cells * -filter "ref_name =~ *sdlclkp*"]
    set test_pins [get_pins -of_objects $gate_cells -filter "lib_pin_name == SCE"]
    if {[llength $test_pins] == 0} {
        puts "macro timing: no clock gate test enable found"
        exit 1
    }
    set scan_enable [get_ports scan_en]
    set half_period [expr {[get_property [get_clocks core_clk] period] / 2.0}]
    unset_case_analysis $scan_enable
    set outside [at_mean_arrival core_clk]
    set_input_delay {*}$outside -max $half_period $scan_enable
    set_input_delay {*}$outside -min 0.0 $scan_enable
    foreach {delay_type check} {max setup min hold} {
        set worst ""
        foreach end [find_timing_paths -path_delay $delay_type -from $scan_enable -to $test_pins \
            -group_path_count 1 -endpoint_path_count 1] {
            set slack [expr {[$end slack] * 1e9}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set where "scan_en [get_full_name [[$end path] pin]]"
            }
        }
        if {$worst eq ""} {
            puts "macro timing: no $check path from scan_en to a clock gate"
            exit 1
        }
        puts $output [format "%s gate_test_enable %.4f %s" $check $worst $where]
    }
}
close $output
