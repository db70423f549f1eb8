set top channel_pyramid

# DESIGN FILES
set channel [open $::env(DESIGN_JSON)]
set design [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> file_array]} {
    error "no files array in $::env(DESIGN_JSON)"
}
set rtl_files [lmap {match name} [regexp -all -inline {"([^"]+)"} $file_array] { set name }]

# LIBRARIES
set_thread_count $::env(NUM_THREADS)
foreach liberty $::env(LIB_FILES) {
    read_liberty $liberty
}
foreach lef $::env(LEF_FILES) {
    read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# DESIGN RULES
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_layout_estimate -no_port_buffers

# UNITS
# Each unit and wrapper is built as a module of its own, so that the usage report counts its cells.
# Logic no longer moves across the unit borders, so the total comes close to the flow's flat
# netlist without being equal to it. This build serves the size table only.
set_keep_hierarchy pixel_front_end line_buffer vertical_aggregate tile_store gather_scheduler resample_lane \
    output_merge gain_table config_crossing ring_interface sram_512x32 clock_gate bit_synchronizer \
    reset_synchronizer
read_rtl -top $top {*}$rtl_files

# CONSTRAINTS
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)
set_clock_uncertainty -setup [expr {0.3 + $::env(SYNTH_WIRE_MARGIN)}] [get_clocks core_clk]

# BUILD
synthesize -stages $::env(UNIT_DIR)/stages
report_cell_usage > $::env(UNIT_DIR)/unit_cell_usage.rpt
