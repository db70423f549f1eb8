# CLOCKS
# The chip's test controller shifts every chain at the ring's rate
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# scan_en is left free. It falls for each capture and rises for the next shift, both at 25 MHz,
# so it is timed as an input (PORT BUDGETS).
# Test mode passes the reset ports straight to the registers
set_case_analysis 1 [get_ports scan_mode]
# Core reset inactive while shifting
set_case_analysis 1 [get_ports core_rst_n]
# Ring reset inactive while shifting
set_case_analysis 1 [get_ports ring_rst_n]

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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# Chains 0 to 6 shift on core_clk and chain 7 on ring_clk
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 16.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 16.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$ring_outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {scan_out[7]}]

# Scan enable, into every scan flop and every clock gate's test enable. It counts from core_clk like
# the ports of chains 0 to 6. The flops of chain 7 take it on ring_clk, which runs in phase with
# core_clk while the chip tests the block, so those paths are timed as synchronous ones.
set_input_delay {*}$core_outside -max 16.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# Functional ports keep their clocks so that nothing is unconstrained in this mode
set core_inputs [get_ports {pix_valid pix_data[*] pix_sof pix_eol pix_eof pix_stream ch_ready}]
set core_outputs [get_ports {pix_ready ch_valid ch_data[*] ch_scale[*] ch_x[*] ch_y[*] ch_stream ch_eof}]
set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs
set_input_delay {*}$ring_outside -max 16.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 16.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# CROSSINGS
# The chains are split by clock domain, so only the functional crossings remain, bounded as in func
set_max_delay 9.433 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core status snapshot, acknowledges and the core-ready flag into the ring domain, same bound. It
# starts at the core registers, not at core_clk, so that it leaves out scan_en. Its paths into
# chain 7 are no crossing, and 9.433 ns would replace their 16 ns budget.
set_max_delay 9.433 -ignore_clock_latency -from [all_registers -clock core_clk] -to [get_clocks ring_clk]
# Hold keeps its check in both directions. In a capture cycle the two clocks share one edge and the
# ring registers hold scanned values, so each crossing is a plain capture on that edge.
