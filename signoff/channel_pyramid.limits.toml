kind = "block"
kit = "sky130hd"
cells = 186000                     # twice the planned 93,000 instances as placed

[limits]
ir_drop_pct = 3.0                  # static drop on each rail

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 8.0 }

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # met5 carries the power grid only

[timing]
max_delay_ns = 9.433               # every crossing bounded by one core period

# Clocks. The core clock is 106 MHz; scan shift runs every clock at 25 MHz.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.433
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Ports in functional mode
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 3.4]              # frame-buffer DMA is adjacent
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ch_*"]
modes = ["func"]
input_ns = [0.0, 5.1]              # detector is across the die
output_ns = [0.0, 5.1]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 4.7]              # half a core period; scan is idle in this mode
output_ns = [0.0, 4.7]

# Ports in scan shift: the chip's test controller runs at the ring's rate
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Drivers and loads, every port and mode
[[timing.port]]
name = ["ch_*"]
load_ff = 20.0                     # first repeater of the cross-die route

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# Throughput, from the workload run of the testbench
[[goal]]
figure = "bench_output_rate_pct"   # channel locations per cycle, percent, from first to last output of each frame
min = 98.0

[[goal]]
figure = "bench_input_rate_pct"    # pixel beats per cycle, percent, first eight lines of each frame sent after the previous ch_eof
min = 99.0

# Outline frozen at RTL freeze: 58% utilization at 1.4:1, die 3,375.70 x 2,424.49 um
[[goal]]
figure = "die_area_um2"
max = 8184400.0

# Power on the testbench's workload at the signed-off period, 8 mW per macro included
[[goal]]
figure = "power_mw"
max = 250.0

# Clock network and registers of the same run, apart from the macros' typical-only view
[[goal]]
figure = "clock_register_power_mw"
value = "clock_power_mw + sequential_power_mw"
max = 85.0
