include = "signoff/channel_pyramid.limits.toml"
name = "channel_pyramid-eco1"
design = "eco/design.json"
patience = 3

[vars]
layout = "build/eco1/flow/final"
netlist = "build/eco1/flow/1_synth.v"
start = "build/flow/final"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

# RELEASE 1.3 DATABASE
# The ECO starts from release 1.3's routed database, which make rebuilds from the unchanged scripts.
[frozen]
start = "$start.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_057957_", "_057958_", "_057959_", "_057960_", "_070041_", "_070042_", "_070043_", "_073132_",
    "_075378_", "_075379_", "_075380_", "_075381_", "_075382_", "_075383_", "_075384_", "_075385_", "_075386_",
    "_075387_", "rebuffer6355"]
reason = "the old fan-in gates of the 16 ring_status registers (16 a22o, an and2, an inverter and one repair buffer), which the patch replaces and the ECO stage removes as dead"

# ECO FIGURES
# Bounds from the patch, set before the run. Synthesis of the patched copy gives a cone of 19 gates
# for the 16 registers, and their old cone in release 1.3's database has 19 cells. The two cones and
# their 35 boundary signals change the pins of 73 nets. Fill cells are not counted.
[[goal]]
figure = "cells_added"
max = 19

[[goal]]
figure = "cells_removed"
max = 19

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/lib/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM view sets a 0.04 ns transition limit on address and mask pins that no cell of the kit can drive; these pins are held to the SDC's limit instead"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, released through a reset synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.write_pending", "u_config_crossing.write_acknowledge", "u_config_crossing.status_pending", "u_config_crossing.status_acknowledge", "u_config_crossing.core_ready"]
reason = "four-phase request and acknowledge of the register-write and status handshakes, and the core-ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_config_crossing.held_address", "u_config_crossing.held_data", "u_config_crossing.held_status"]
reason = "address, data and status words held stable while the request is up; the receiving side loads them only on its synchronized request or acknowledge"

[[retimed]]
registers = ["issue_*", "u_gather_scheduler.queue*", "u_gather_scheduler.lead*", "u_gather_scheduler.release_delay*", "u_tile_store.port1_enable*", "g_lane1.u_lane1.banks*", "g_lane1.u_lane1.column*", "g_lane1.u_lane1.frac_x*", "g_lane1.u_lane1.frac_y*", "g_lane1.u_lane1.frame_end*", "g_lane1.u_lane1.out_x*", "g_lane1.u_lane1.out_y*", "g_lane1.u_lane1.read_address*", "g_lane1.u_lane1.row_top*", "g_lane1.u_lane1.scale*", "g_lane1.u_lane1.stream*"]
reason = "the scheduler's issue queue drives the lane ports directly, so the RTL reading names those registers after the top-level issue nets and lane 1's port nets while synthesis keeps the scheduler's names; synthesis also recoded the lead counter, the release delay and lane 0's read enables. The project's equivalence proof covers them"
