# CLOCKS
create_clock -name core_clk -period 9.433 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Functional mode holds the scan controls low, so shift paths and the reset bypass are not timed here
set_case_analysis 0 [get_ports scan_en]
# Test mode off, so the reset synchronizers drive the registers
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {pix_ready ring_out_valid ring_out_data[*] scan_out[*]}]
set_load 0.020 [get_ports ch_*]
set_max_transition 1.5 [current_design]

# DERATES
# 5% on cells and nets. The SRAM view is typical only, so its arcs take the spread of the kit's own
# cells from typical to the slow corner (late) and to the fast corner (early), and its setup checks
# the slow spread. One SDC serves every corner, so both apply at each corner, which is pessimistic
# on both sides.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set sram_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.65 -cell_delay $sram_cells
set_timing_derate -late 2.70 -cell_delay $sram_cells
set_timing_derate -late 2.70 -cell_check $sram_cells

# PORT BUDGETS
# Budgets count from the mean clock arrival at the block's registers, so the DMA's and the
# detector's clocks must be balanced to that arrival at integration.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Pixel input, DMA adjacent
set pixel_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_eol pix_eof pix_stream}]
set_input_delay {*}$core_outside -max 3.4 $pixel_inputs
set_input_delay {*}$core_outside -min 0.0 $pixel_inputs
set_output_delay {*}$core_outside -max 3.4 [get_ports pix_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports pix_ready]

# Channel output, detector across the die
set channel_outputs [get_ports {ch_valid ch_data[*] ch_scale[*] ch_x[*] ch_y[*] ch_stream ch_eof}]
set_input_delay {*}$core_outside -max 5.1 [get_ports ch_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports ch_ready]
set_output_delay {*}$core_outside -max 5.1 $channel_outputs
set_output_delay {*}$core_outside -min 0.0 $channel_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 16.0 $ring_inputs
set_input_delay {*}$ring_outside -min 0.0 $ring_inputs
set_output_delay {*}$ring_outside -max 16.0 $ring_outputs
set_output_delay {*}$ring_outside -min 0.0 $ring_outputs

# Scan ports, idle in this mode; half a core period keeps them constrained.
# Chain 7 holds the ring registers, so its ports take the ring clock.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4.7 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4.7 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 4.7 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 4.7 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# CROSSINGS
# Every ring-to-core and core-to-ring path is a synchronizer input or a value held stable under
# the request/acknowledge handshake. The bound of one core period keeps the held bits within one
# receiving cycle of each other; latency is ignored because the two trees are unrelated, and
# hold is cut because the handshake, not the clock edge, orders these transfers.
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core status snapshot, acknowledges and the core-ready flag into the ring domain, same bound
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold is ordered by the handshake, not by the unrelated clock edges
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Same for the return direction
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Asynchronous resets: assertion is asynchronous and release is retimed by the reset synchronizers
set_max_delay 9.433 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# Reset release has no hold relation to either clock at the port
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]
