include = "signoff/channel_pyramid.limits.toml"
design = "design.json"
patience = 3

[vars]
layout = "build/flow/final"
netlist = "build/flow/1_synth.v"

[files]
synth = "$netlist"
def = "$layout.def"
gds = "$layout.gds"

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
