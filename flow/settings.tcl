set design_top channel_pyramid
set macro_master sky130_sram_2kbyte_1rw1r_32x512_8

# FLOORPLAN
set target_utilization 0.58
set utilization_tolerance 0.015
set target_aspect 1.4
set aspect_tolerance 0.02
set first_cut_core {3650 2600}            ;# width and height, um
set die_margin 20.0

# Columns and strips west to east. A strip has its width in um, and the last one takes what the
# columns leave. A column has its macros north to south with their orientations, and the pitches
# from one macro's top edge to the next, which set its channels. Every column is centred in the
# core height, and all macros of a column share its x range.
set columns {
    {strip west 121.84}
    {column front_end {u_line0 MX u_line1 R0 u_partial0 MX u_partial1 R0 u_partial2 R0} {476.1 476.1 476.1 476.1}}
    {strip front_end 240}
    {column tile_a {u_bank0_hi MX u_bank1_hi R0 u_bank0_lo MX u_bank1_lo R0} {552.0 621.0 552.0}}
    {strip lane 770}
    {column tile_b {u_bank2_hi MX u_bank3_hi R0 u_bank2_lo MX u_bank3_lo R0} {552.0 621.0 552.0}}
    {strip east}
}
set macro_halo 10.0

# Channels, counted from the north in their column, that the global placer keeps free of logic.
# The front-end column's second channel holds only the write ports of u_line1 and u_partial0, and
# its 59.56 um filled with the window logic at its mouth and overflowed in global routing.
set soft_channels {{front_end 2}}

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
set core_clock_pin_x 1795.0               ;# x on the south edge, under the clock root

# POWER GRID
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_tracks 32                  ;# strap pitch in met4 tracks, a multiple of the reserve step
# A 1.6 um met5 strap meets a macro's 1.74 um met4 ring side with one via4 cut, and the ring sides
# nearest the supply pins carried up to 2.6 mA a cut against the 2.49 mA of the kit's limit. At
# 3.2 um two cuts fit.
set met5_strap_width 3.2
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
set lane_strip_registers {u_tile_store.port0_address* u_tile_store.port1_address*}   ;# a bank's two macros fork there
set grouped_gates {u_output_merge.g_entry*.u_entry_gate.u_cell}   ;# each gate's registers stand together
set grouped_strip lane                    ;# at its east side, level with the ch_* pins
set grouped_row_fill 0.6                 ;# share of a column's width taken, with every other row left free
set grouped_inset 15.0                    ;# um from the strip's edges

# SCAN
set scan_domains {
    core_clk {0 1 2 3 4 5 6}
    ring_clk {7}
}
set scan_enable_port scan_en
set scan_control_ports {scan_en scan_mode}   ;# held by case analysis in every mode
set scan_in_port scan_in
set scan_out_port scan_out
set scan_band_height 40.0                 ;# serpentine band for stitching by location, um
set scan_enable_fanout 24
set scan_enable_leaf_buffer sky130_fd_sc_hd__buf_4
set scan_enable_buffer sky130_fd_sc_hd__buf_8
set gate_enable_leaf_fanout 12            ;# clock gate test enables under one leaf buffer
set gate_enable_fanout 6                  ;# buffers under one buffer of the gates' test enable tree
set gate_enable_buffer sky130_fd_sc_hd__buf_16
set gate_enable_repeater_span 800.0       ;# um between repeaters of the test enable chains
set gate_enable_raised_fanout 6           ;# raised gate copies under one buffer, about one group a fanout buffer

# SPARE CELLS
# Groups on a grid over the strips, a number of columns in each strip and rows evenly over the core
# height, and two groups in each space of a tile column. Gates are the smallest drive whose
# capacitance limit at ss holds 0.075 pF, about 200 um of met3 and a few pins.
set spare_strip_columns {west 1 front_end 2 lane 4 east 1}
set spare_rows 12
set spare_channel_columns {tile_a tile_b}
# Places of a space's groups along the span of its dout pins, from the end away from the lane strip.
# A space up to spare_wide_space high takes two. The first stands 22% of the span in, close enough
# to the far end for the registers that the placer puts there, beyond the front-end strip's reach,
# and the two meet in the middle of the span at the channel's faces. The second stands near the lane
# side, where the lane strip's groups stand over 100 um off. The wide channels between a bank's
# macros hold two rows of capture flops about 200 um apart and take three.
set spare_space_places {0.22 0.95}
set spare_wide_space 150.0                ;# um
set spare_wide_space_places {0.1 0.5 0.9}
set spare_mouth_clearance 20.0            ;# um from a channel mouth that a grid point keeps
set spare_row_width 26.0                  ;# um of cells in one row of a group
set spare_cells {
    sky130_fd_sc_hd__inv_1 2
    sky130_fd_sc_hd__nand2_1 3
    sky130_fd_sc_hd__nor2_2 1
    sky130_fd_sc_hd__a21oi_2 1
    sky130_fd_sc_hd__o21ai_2 1
    sky130_fd_sc_hd__a22o_1 1
    sky130_fd_sc_hd__mux2_1 1
    sky130_fd_sc_hd__xor2_2 1
    sky130_fd_sc_hd__buf_2 1
    sky130_fd_sc_hd__sdfrtp_1 2
}
# Groups within this distance (x plus y) of a crossing or ring register also carry these. A fix at the
# 16 ring_status registers takes 16 a22o from the two groups on the registers' side of the grid row.
# The and2 is of drive 2, since its control net may reach all of them, about 0.14 pF.
set spare_ring_registers {u_config_crossing.* u_ring_interface.*}
set spare_ring_reach 200.0
set spare_ring_cells {
    sky130_fd_sc_hd__a22o_1 7
    sky130_fd_sc_hd__and2_2 2
}
set spare_tie sky130_fd_sc_hd__conb_1
set spare_inactive_high {RESET_B SET_B}   ;# flop inputs tied to the high side

# CLOCK TREE
set clock_trunk_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tree_buffers {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set clock_pad_buffer sky130_fd_sc_hd__clkbuf_4
set clock_entry_offset 30.0               ;# first trunk buffer north of the core_clk pin, um
set clock_areas 48                        ;# equal shares of the sinks, each grouped on its own
set clock_region_drivers 8                ;# local drivers under one region buffer, which has its own wire from the centre
set clock_fanouts 12                      ;# buffers between the root and the region drivers
set clock_group_sinks 150                 ;# most registers under one local driver
set clock_group_span 300.0                ;# widest group along its band, um
set clock_cluster_rounds 8
set clock_band_gap 40.0                   ;# a wider gap between register rows parts the bands, um
set clock_driver_offset 15.0              ;# distance of the centre buffers from the root, um
set clock_match_window 0.10               ;# ns, local trees end within this of the latest
set clock_pad_delay 0.22                  ;# ns, one padding buffer at the slow corner
set clock_match_rounds 6
set clock_raised_gate_sinks 500           ;# a gate above this many registers drives whole regions
set clock_raised_gate_master sky130_fd_sc_hd__sdlclkp_4   ;# its copies at the region level
set clock_raised_region_drivers 2         ;# local drivers under one raised gate copy, whose buffer also drives the long wire

# TIMING REPAIR
set hold_margin 0.10                      ;# ns at every corner
set scan_control_slew_margin 20           ;# percent kept on the scan control trees before routing
set setup_margin 0.05                     ;# ns at the slow corner

# GLOBAL ROUTE
# The vertical channels between macros overflowed on met2 and met4 with 0.2 taken off every layer.
# The reserved tracks and straps on met4 are already real obstructions, so met4 keeps its full
# capacity, and met2 gives up only 0.1. The horizontal layers keep 0.2 for pin access in the rows.
set route_adjustments {met1 0.2 met2 0.1 met3 0.2 met4 0.0}

# ANTENNAS
set antenna_diode sky130_fd_sc_hd__diode_2
set antenna_margin 30                     ;# percent kept below the ratio limits
set antenna_repeater sky130_fd_sc_hd__buf_16   ;# largest input gate of the kit's buffers

# ECO
set eco_rounds 3
set eco_slew_margin 5.0                   ;# percent of each slew limit kept in hand on the routed design

# FILL
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# HAND-OFF VIEWS
set physical_cells [concat $fill_cells $tap_master]     ;# left out of the netlist
