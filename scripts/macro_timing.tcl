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

proc path_class {end} {
    set path [$end path]
    set start_pin [[$path start_path] pin]
    set end_pin [$path pin]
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
    foreach class {macro_read_data macro_inputs other} {
        if {![dict exists $worst $class]} {
            puts "macro timing: no $check path in class $class"
            exit 1
        }
        puts $output [format "%s %s %.4f %s" $check $class [dict get $worst $class] [dict get $where $class]]
    }
}
close $output
