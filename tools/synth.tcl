set top channel_pyramid
set report_dir $::env(REPORT_DIR)

# DESIGN FILES
# The file list is the "files" array of design.json, in order. The JSON is read with two patterns
# because the synthesis shell has no JSON package.
set channel [open $::env(DESIGN_JSON)]
set design [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_array]} {
    error "no files array in $::env(DESIGN_JSON)"
}
set rtl_files [lmap {match name} [regexp -all -inline {"([^"]+)"} $file_array] { set name }]
puts "synthesis: [llength $rtl_files] RTL files from $::env(DESIGN_JSON)"

# LIBRARIES
# The slow corner comes first because it sets the units. The SRAM view comes last.
set_thread_count $::env(NUM_THREADS)
foreach liberty $::env(LIB_FILES) {
    read_liberty $liberty
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN RULES
# Registers keep their names, their polarity and their count, so that the later register checks pair
# them with the RTL. Without this, registers that are equal or constant from reset are merged.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_layout_estimate -no_port_buffers
read_rtl -top $top {*}$rtl_files

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Placement adds about 0.7 ns of wire and fan-out delay that the estimate here does not see, so
# the core clock is built with that much more setup margin. Sign-off keeps the SDC's 0.3 ns.
set_clock_uncertainty -setup [expr {0.3 + $::env(SYNTH_WIRE_MARGIN)}] [get_clocks core_clk]

# BUILD
synthesize -stages $::env(SYNTH_STAGES)

# RESULTS
write_netlist -flat $::env(NETLIST)
report_cell_usage -flat > [file join $report_dir synth_cell_usage.rpt]
report_checks -path_count 5 > [file join $report_dir synth_timing.rpt]

# CELL COUNT
# The first line of the flat usage report that ends in "cells" holds the count and the area.
set channel [open [file join $report_dir synth_cell_usage.rpt]]
set usage [read $channel]
close $channel
if {![regexp -line {^\s*(\d+)\s+([\d.]+)\s+cells\s*$} $usage -> cell_count cell_area]} {
    error "no cell count in the usage report"
}
set channel [open [file join $report_dir synth_cells.rpt] w]
puts $channel "cells $cell_count"
puts $channel "area_um2 $cell_area"
close $channel
puts "synthesis: $cell_count cells, $cell_area um2 with the macros"
