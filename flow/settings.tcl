set design_top channel_pyramid
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8

# FLOORPLAN
set target_utilization 0.58
set utilization_tolerance 0.015
set target_aspect 1.4
set aspect_tolerance 0.02
set first_cut_core {3650 2600}            ;# width and height, um
set die_margin 20.0

# Bands north to south. A strip has a weight by which it shares the height that the macro rows
# leave. A row has its orientation, the core edge that it keeps to and its macros west to east.
set bands {
    {strip N 190}
    {row U MX east {u_bank0_hi u_bank1_hi u_bank2_hi u_bank3_hi}}
    {strip C 270}
    {row L R0 east {u_bank0_lo u_bank1_lo u_bank2_lo u_bank3_lo}}
    {strip F 300}
    {row A MX west {u_partial0 u_line0 u_line1}}
    {strip E 100}
    {row B R0 west {u_partial1 u_partial2}}
    {strip S 60}
}
set macro_gap 60.0
set east_passage 100.0                    ;# between the tile rows and the east core edge
set macro_halo 10.0

# Macro top edges sit 0.8 um above a multiple of 6.9 um from the die origin, where SRAM rows of this
# kit route cleanly. Offsets of 2.5 and 3.6 um overflowed the global router.
set macro_top_grid 6.9
set macro_top_offset 0.8

# PINS
set pin_groups {
    west  {pix_*}
    east  {ch_*}
    south {ring_* scan_* core_clk core_rst_n}
}
set pin_layer_horizontal met3
set pin_layer_vertical met2
set ring_pin_span {150 650}               ;# east of the core clock pin, um
set scan_pin_span {-850 -150}             ;# west of it

# POWER GRID
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_tracks 32                  ;# strap pitch in met4 tracks, a multiple of the reserve step
set met5_strap_width 1.6
set met5_strap_pitch 27.2

# RESERVED TRACKS
set reserved_track_step 4                 ;# every fourth met4 track
set reserved_track_phase 0
set reserved_track_width 0.3

# TAPS
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# ROUTING LAYERS
set signal_layers {met1 met4}
set clock_layers {met3 met4}
set supply_layer met5

# PLACEMENT
set padding_sites 1
set place_density 0.60

# SCAN
set scan_domains {
    core_clk {0 1 2 3 4 5 6}
    ring_clk {7}
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band_height 40.0                 ;# serpentine band for stitching by location, um
set scan_enable_fanout 24
set scan_enable_leaf_buffer sky130_fd_sc_hd__buf_4
set scan_enable_buffer sky130_fd_sc_hd__buf_8
