R6: release 1.3 sign-off from a clean checkout
==============================================

R6 is one ``make signoff`` at commit bd14b08, run in a fresh clone into an empty build folder, with
an empty environment apart from ``PATH``, the kit paths and ``PYTHON_EXE``. It
rebuilt the block from the RTL to the GDS and the hand-off views, ran the whole sign-off, then the
slack by path class, the power breakdown and the grid current density on sign-off's outputs, and
the project's own checks. Release 1.3 rests on it. The RTL, the outline, the limits and the power
goals are release 1.2's; the floorplan puts the 13 macros in three columns so that the chip's buses
can cross the block (``doc/floorplan.rst``).

Cause and fix
-------------

- **Corridors.** R5's four macro rows left only 44 of its 3,401 reserved met4 stretches running the
  full height; the others ended at a macro halo and served no chip net. The abstract check now
  counts the full-height stretches and fails below 300. On R5's map it reports
  ``FAIL full-height stretches: 44 of 918 tracks (at least 300), 2424.490 um high, in 3 corridors``,
  and a 256-net trial bus stops before routing there (44 stretches for 256 nets).
- **Columns.** The macros stand in three columns, FS, N, FS, N, N in the front-end column at a
  476.1 um pitch one strip in from the west edge, and FS, N, FS, N in both tile columns with the
  ``hi`` macros north. R6 has 344 full-height stretches in four corridors, and the bus of 256 nets
  crosses the abstract in R0, MX, MY and R180 with no router violation. Strip widths and channel
  net counts were derived before the first placement (``doc/floorplan.rst``).
- **Output merge.** The plan put the merge in a strip east of column B. The placer first put the
  queue in column B's middle channel; held in the east strip, it pulled the lanes' last stages
  across column B (global-route overflow of 6,267 and then 1,929 tracks, setup -4.62 ns at global
  route). At the east side of the lane strip it routed, so the lane strip grew from 560 to 770 um and
  the east strip shrank to 94 um.
- **Merge queue clock.** Each entry's 87 registers are placed in a band of their own and the clock
  tree keeps a small gate's registers in one local group, so each entry's gate drives its registers
  with no copy (10 to 14 copies on R5), and the merge's clock power fell from 7.7 to 2.5 mW.
- **Clock tree.** The root moved to the lane strip's west edge, with ``core_clk`` below it, so the
  longest path from the pin to a sink stays at about 3,974 um (R5 about 3,980 um). Local groups and
  regions keep to one strip or channel; 12 fanout groups in place of 8 and at most 2 local drivers
  under a raised gate's copy took the latest trees about 0.13 ns earlier.
- **Grid.** ``make grid-current`` failed R5 on seven single via4 cuts into SRAM rings near the
  supply pins (4.58 mA against 2.49 mA a cut). The first column layout still had three over
  (2.62 mA). The met5 straps widened from 1.6 to 3.2 um, so each crossing with a ring side holds two
  cuts, and the static drop halved.
- **scan_en.** It is timed in ``shift`` with 16 ns from ``core_clk`` into every scan flop and gate
  test enable, and the half-period budget of release 1.2 in ``func`` is gone with its pending row.
- **Pins.** Every port but ``core_clk`` keeps release 1.2's place from a generated list.
- **Router rules.** A working layout failed sign-off's DRC on one met3 hole of 0.096 um2 (m3.7,
  0.2 um2), a rule that the kit's technology LEF does not give the router. A run-time copy of the
  LEF adds the deck's figures for met3 and met4; rebuilt with it, that layout had no hole, and R6's
  layout is the same with and without it.

Working runs
------------

Before R6, working builds of the same flow were judged at global route, by sign-off's timing,
power and IR checks and by the project's own. Each decided something:

- First columns (lane strip 620 um, east strip 296 um, no placement guides): global route left 67
  tracks of overflow and +0.52 ns of setup; the front-end column's second channel (two write
  faces) overflowed at its mouth, where the window logic sat, and took a soft blockage.
- Queue entries given the places of the placer's queue registers, entry by entry: the bit-sliced
  read mux then spanned the queue, wire length rose from 5.8 to 7.7 m and global route overflowed by
  35,184 tracks.
- Queue held in the east strip: overflow 9,574 and 6,267 tracks at two densities, 1,929 with every
  bit in one column of its band, and -4.62 ns of setup on lane 0's gain path, whose registers the
  placer had pulled across column B.
- Queue at the east side of the lane strip: overflow 297 tracks, setup +0.19 ns at global route;
  with the lane strip at 770 um routed to 0 violations, +0.065 ns after the ECO, but insertion
  4.49 ns at ss and via4 at -5.1% of its current limit.
- 12 fanout groups, 2 local drivers under a raised copy and 3.2 um met5 straps: sign-off's slack,
  electrical, clocks, power and IR passed, 224.8 mW, IR 0.34%, via4 margin +39%.
- Small gates kept together in the tree: the whole sign-off with ``--record`` failed DRC on one met3
  hole (above), and passed every other check at 220.2 mW.
- Pins at release 1.2's places, first try: the pin edges fell 2 nm off the grid and detailed routing
  ended with 82 off-grid markers; with the edges on the grid the layout routed clean, and a cell of
  the test enable tree became an antenna pin, which the antenna stage could not buffer until it
  lifted the cell's hold for the insertion.
- The same layout with the router's hole rules was byte for byte R6's. Its whole sign-off with
  ``--record`` gave SIGNOFF PASS (29 passed) and renewed ``runs/signoff.csv``; R6 rebuilt it from a
  clean checkout.

Steps
-----

=======================  ======  ========================================================
Step                     Time    Result
=======================  ======  ========================================================
``final``                178 s   flow from the RTL to the GDS and the views
``view-timing``          10 s    models within 9 ps of the flat block
``signoff-full``         1479 s  SIGNOFF PASS, 30 passed, 4 not applicable
``macro-timing``         11 s    every class positive in both modes at three corners
``power-breakdown``      8 s     groups sum to sign-off's 220.95 mW, difference 0.0000 mW
``grid-current``         13 s    pass at 90 C, worst via4 +47.3% (VDD) and +38.8% (VSS)
``check-floorplan``      2 s     pass, 13 macros in their columns
``check-routed``         1 s     pass, 0 segments below met3 on 2,867 trunk nets
``check-abstract``       0 s     0 failures on 3,405 stretches, 344 full height
``abstract-route``       2 s     256 of 256 nets across the block in each of 4 placements
``check-clock-tree``     9 s     pass at ss, tt and ff
``scan-shift``           2 s     8 chains, 14,310 flops, 0 wrong
``reset-sim``            0 s     pass
``reset-sim-netlist``    1 s     pass
``bench-port-idle``      18 s    case ``port_idle`` passes with seeds 11, 23 and 47
``mutant-tests``         1 s     four unit benches pass on the RTL
``mutant-kills``         1 s     each unit bench fails on its mutant
``release-equivalence``  18 s    gated RTL equal to release 1.1's RTL (exit 0)
``targets``              1 s     16 of 16 met or reported
=======================  ======  ========================================================

Frozen, rebuilt, levels and faults are not applicable: nothing is frozen or rebuilt, there is no
hardened block below this one, and no project fault is listed. The whole ``make signoff`` took
29 minutes on 8 threads. The final DEF has the SHA-256 5a7aaf6e..., the same as the working
build whose sign-off renewed the record.

Figures
-------

Slack by class is the worst over each class from ``make macro-timing`` on sign-off's parasitics,
for ``func``. Power is sign-off's on the workload, shared out by ``make power-breakdown``.

========================================  ==================  ==================  ==============
figure                                    R5                  R6                  limit
========================================  ==================  ==================  ==============
full-height reserved stretches            44 of 3,401         344 of 3,405        at least 300
trial bus across the abstract             40 nets             256 nets, 4 of 4    256 nets
                                                              placements
power (workload)                          222.45 mW           220.95 mW           250 mW
clock network and registers               76.39 mW            74.29 mW            85 mW
  SRAM macros, Liberty (estimate)         29.43 mW            29.43 mW
  SRAM macros, limits addition            104.00 mW           104.00 mW
  clock network                           46.04 mW            43.98 mW
  registers                               30.34 mW            30.31 mW
  combinational logic                     12.40 mW            13.00 mW
  leakage                                 0.23 mW             0.23 mW
clock padding buffers                     2,027               1,415
clock gate cells                          348                 229
setup, macro read data, ss                +1.790 ns           +1.720 ns           0
setup, macro inputs, ss                   +3.877 ns           +2.606 ns           0
setup, clock gate enables, ss             +0.576 ns           +0.631 ns           0
setup, other paths, ss (sign-off)         +0.167 ns           +0.161 ns           0
setup, scan_en in shift, ss               (not timed)         +9.036 ns           0
hold, macro read data, ff                 +4.698 ns           +4.742 ns           0
hold, macro inputs, ff                    +0.124 ns           +0.124 ns           0
hold, clock gate enables, ff              +0.292 ns           +0.261 ns           0
hold, other paths, ff (sign-off)          +0.091 ns           +0.095 ns           0
hold, scan_en in shift, ff                (not timed)         +0.994 ns           0
clock insertion, ss / tt / ff (own)       4.36 / 2.42 / 1.60  4.42 / 2.44 / 1.62  4.5 ns
clock skew, ss / tt / ff (own)            0.405 / 0.208 /     0.499 / 0.244 /     0.6 ns
                                          0.139               0.160
static IR drop, VDD                       0.63% (11.3 mV)     0.33% (5.97 mV)     3%
static IR drop, VSS                       0.60% (10.8 mV)     0.32% (5.77 mV)     3%
current density, worst via4, VDD          4.58 mA a cut,      1.31 mA a cut,      2.49 mA a cut
                                          over the limit      +47.3%
current density, worst via4, VSS          (7 cuts over on     1.52 mA a cut,      2.49 mA a cut
                                          both rails)         +38.8%
current density, worst met4, VDD / VSS    +57.1% / +56.1%     +64.2% / +67.9%
DRC markers (236 rules)                   0                   0                   0
LVS items                                 10 of 10            10 of 10            all
views against flat timing, largest gap    7 ps                9 ps
cells as placed                           72,282              72,388
cells synthesized                         58,863              58,863
wire length                               4,487,243 um        4,768,100 um
========================================  ==================  ==================  ==============

Current density is held at the junction temperature of the LEF's figures, 90 C. The limits of the
met5 straps keep over 90% of their margin on both rails.

Worst paths by class
--------------------

Five worst setup paths at ss and hold paths at ff of each class in ``func``, from ``make
macro-timing`` (``build/check/macro_timing/worst_paths.rst``). The wire share is the part of the
data path's delay spent on the nets between cells, as the timer reports it; the effect of the wire
load on the cells' own delays is counted with the cells.

- Macro read data is limited by the macro's clock-to-output, derated 2.70 late, with half a period
  left after the falling edge; the nets take 2 to 5% of the delay.
- Macro inputs are limited by the port address registers in the lane strip, which drive the port-0
  faces of column B's macros up to 700 um away, across the column's end strips and middle channel.
  Their hold is limited by the macro's own hold check, its delays derated 0.65 early.
- Clock gate enables are limited by the core reset synchronizer below tile column A, whose output
  holds the port gates of the front-end macros open in reset, up to about 2 mm away.
- Other paths are limited by logic: the lanes' gain and weight multipliers, chains of full adders,
  with almost no wire delay. Their hold paths are short register-to-register steps, which repair
  keeps at about its 0.1 ns margin at ff.

**Macro read data, setup**

===============================  =========================================  ==========  ==========
start                            end                                        slack (ns)  wire share
===============================  =========================================  ==========  ==========
u_tile_store.u_bank2_lo.u_macro  u_tile_store.lane1_read_data[131]$_DFF_P_  +1.720      3%
u_tile_store.u_bank2_lo.u_macro  u_tile_store.lane1_read_data[133]$_DFF_P_  +1.725      5%
u_tile_store.u_bank2_lo.u_macro  u_tile_store.lane1_read_data[128]$_DFF_P_  +1.740      2%
u_tile_store.u_bank2_lo.u_macro  u_tile_store.lane1_read_data[134]$_DFF_P_  +1.746      4%
u_tile_store.u_bank2_lo.u_macro  u_tile_store.lane1_read_data[143]$_DFF_P_  +1.771      4%
===============================  =========================================  ==========  ==========

**Macro inputs, setup**

=============================================  =======================================  ==========  ==========
start                                          end                                      slack (ns)  wire share
=============================================  =======================================  ==========  ==========
u_tile_store.port0_address[19]$_DFF_P_         u_tile_store.u_bank2_hi.u_macro          +2.606      6%
u_tile_store.port0_address[23]$_DFF_P_         u_tile_store.u_bank2_hi.u_macro          +4.287      5%
u_tile_store.port0_address[27]$_DFF_P_         u_tile_store.u_bank3_lo.u_macro          +4.492      4%
u_vertical_aggregate.write_address[3]$_DFF_P_  u_vertical_aggregate.u_partial1.u_macro  +4.644      7%
u_vertical_aggregate.write_address[3]$_DFF_P_  u_vertical_aggregate.u_partial2.u_macro  +4.676      8%
=============================================  =======================================  ==========  ==========

**Clock gate enables, setup**

===================================  ===================================================  ==========  ==========
start                                end                                                  slack (ns)  wire share
===================================  ===================================================  ==========  ==========
u_core_reset.second_stage$_DFF_PN0_  u_line_buffer.u_line0.u_port0_gate.u_cell            +0.631      3%
u_core_reset.second_stage$_DFF_PN0_  u_vertical_aggregate.u_partial2.u_port0_gate.u_cell  +0.787      2%
u_core_reset.second_stage$_DFF_PN0_  u_vertical_aggregate.u_partial1.u_port0_gate.u_cell  +0.812      2%
u_core_reset.second_stage$_DFF_PN0_  u_line_buffer.u_line1.u_port0_gate.u_cell            +0.827      2%
u_core_reset.second_stage$_DFF_PN0_  u_vertical_aggregate.u_partial0.u_port0_gate.u_cell  +0.950      2%
===================================  ===================================================  ==========  ==========

**Other paths, setup**

===========================================  =================================================  ==========  ==========
start                                        end                                                slack (ns)  wire share
===========================================  =================================================  ==========  ==========
g_lane1.u_lane1.u_half_hi.gain[3]$_DFF_P_    g_lane1.u_lane1.u_half_hi.gain_part[14]$_DFF_P_    +0.161      1%
g_lane1.u_lane1.u_half_hi.weight[1]$_DFF_P_  g_lane1.u_lane1.u_half_hi.product_low[33]$_DFF_P_  +0.238      1%
g_lane1.u_lane1.u_half_hi.gain[3]$_DFF_P_    g_lane1.u_lane1.u_half_hi.gain_part[15]$_DFF_P_    +0.253      1%
u_lane0.u_half_hi.gain[38]$_DFF_P_           u_lane0.u_half_hi.gain_part[158]$_DFF_P_           +0.265      0%
g_lane1.u_lane1.u_half_hi.weight[1]$_DFF_P_  g_lane1.u_lane1.u_half_hi.product_low[32]$_DFF_P_  +0.268      1%
===========================================  =================================================  ==========  ==========

**Macro read data, hold**

===============================  =========================================  ==========  ==========
start                            end                                        slack (ns)  wire share
===============================  =========================================  ==========  ==========
u_tile_store.u_bank3_hi.u_macro  u_tile_store.lane0_read_data[231]$_DFF_P_  +4.742      0%
u_tile_store.u_bank2_lo.u_macro  u_tile_store.lane0_read_data[134]$_DFF_P_  +4.750      0%
u_tile_store.u_bank1_hi.u_macro  u_tile_store.lane0_read_data[125]$_DFF_P_  +4.753      0%
u_tile_store.u_bank2_lo.u_macro  u_tile_store.lane0_read_data[130]$_DFF_P_  +4.756      0%
u_tile_store.u_bank2_lo.u_macro  u_tile_store.lane0_read_data[133]$_DFF_P_  +4.756      0%
===============================  =========================================  ==========  ==========

**Macro inputs, hold**

====================================  ===============================  ==========  ==========
start                                 end                              slack (ns)  wire share
====================================  ===============================  ==========  ==========
u_tile_store.port0_data[139]$_DFF_P_  u_tile_store.u_bank2_lo.u_macro  +0.124      0%
u_tile_store.port0_data[142]$_DFF_P_  u_tile_store.u_bank2_lo.u_macro  +0.124      0%
u_tile_store.port0_data[143]$_DFF_P_  u_tile_store.u_bank2_lo.u_macro  +0.124      0%
u_tile_store.port0_data[156]$_DFF_P_  u_tile_store.u_bank2_lo.u_macro  +0.129      0%
u_tile_store.port0_data[151]$_DFF_P_  u_tile_store.u_bank2_lo.u_macro  +0.129      0%
====================================  ===============================  ==========  ==========

**Clock gate enables, hold**

========================================================  ===================================================  ==========  ==========
start                                                     end                                                  slack (ns)  wire share
========================================================  ===================================================  ==========  ==========
u_vertical_aggregate.u_partial0.selected0_last$_DFF_PP0_  u_vertical_aggregate.u_partial0.u_port0_gate.u_cell  +0.261      0%
u_line_buffer.u_line1.selected0_last$_DFF_PP0_            u_line_buffer.u_line1.u_port0_gate.u_cell            +0.321      0%
u_tile_store.u_bank3_hi.selected0_last$_DFF_PP0_          u_tile_store.u_bank3_hi.u_port0_gate.u_cell          +0.349      1%
u_tile_store.u_bank2_lo.selected0_last$_DFF_PP0_          u_tile_store.u_bank2_lo.u_port0_gate.u_cell          +0.353      1%
u_tile_store.u_bank0_lo.selected0_last$_DFF_PP0_          u_tile_store.u_bank0_lo.u_port0_gate.u_cell          +0.358      0%
========================================================  ===================================================  ==========  ==========

**Other paths, hold**

===============================================  ===============================================  ==========  ==========
start                                            end                                              slack (ns)  wire share
===============================================  ===============================================  ==========  ==========
u_tile_store.port0_data[46]$_DFF_P_              u_tile_store.lane1_read_data[34]$_DFF_P_         +0.095      0%
u_vertical_aggregate.column_stage[1][6]$_DFF_P_  u_vertical_aggregate.column_stage[1][4]$_DFF_P_  +0.100      0%
u_pixel_front_end.left_top[4]$_DFF_P_            u_pixel_front_end.window_top[23]$_DFF_P_         +0.102      0%
u_pixel_front_end.left_top[3]$_DFF_P_            u_pixel_front_end.window_middle[27]$_DFF_P_      +0.102      0%
u_pixel_front_end.column_delay[5][1]$_DFF_P_     u_vertical_aggregate.column_stage[2][0]$_DFF_P_  +0.103      0%
===============================================  ===============================================  ==========  ==========

What the tree builder did with the gates
----------------------------------------

- The 26 port gates stand beside their macro pins, one cell each, and drive the pin alone.
- The 30 gates on smaller groups have 83 cells (260 on R5). Each merge queue entry's gate drives
  its 87 registers alone.
- The 5 gates above 500 registers are raised to the region level: lane 1's gate has 40 cells,
  lane 0's 46, the staged gain table's 15 and the active banks' 14 each, each an ``sdlclkp_4``
  beside a fanout buffer above at most 2 local drivers.
- 1,415 padding buffers match the local trees (2,027 on R5), and the clock network draws 43.98 mW
  (46.04 mW on R5).
- Global routing adds 1,325 hold buffers at 148 endpoints (1,824 on R5). None of them missed hold:
  they had been repaired to the 0.1 ns margin on placement parasitics and fell to between +0.024 and
  +0.1 ns at ff on the global routes (``doc/physical.rst``, Results).

The longest path from the clock pin to a sink runs 1,212 um north to the root and 2,762 um on to
the ``clk0`` pins on the west edges of the front-end macros, about 3,974 um (R5 about 3,980 um).

Sign-off excerpt
----------------

::

    PASS  ir           2 of 2 items passed, 425 s
            note: static, with ideal supplies: VDD over its 174 pin shapes on met5; VSS over its 176 pin shapes on met5
    PASS  lvs          10 of 10 items passed, 896 s
    PASS  drc          3 of 3 items passed, 1469 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_output_rate_pct=100 bench_input_rate_pct=100 bench_cycles=20128 synth_cells=58863 die_area_um2=8.1844e+06 core_area_um2=7.9475e+06 cell_area_um2=8.7887e+05 wire_length_um=4.7681e+06 power_mw=220.95 period_ns=9.433 setup_slack_ns=0.16081 hold_slack_ns=0.094994 timed_endpoints=77103 exceptions=15 excepted_endpoints=180 max_delays_ns=9.433 clock_register_power_mw=74.293
    SIGNOFF PASS channel_pyramid: 30 passed; not applicable: frozen, rebuilt, levels, faults
    
    Worstcase IR drop: 5.97e-03 V    (ir/VDD.log)
    Worstcase IR drop: 5.77e-03 V    (ir/VSS.log)
    grid current: VSS worst via: met4 to met5 at (3249.050 905.760), 3.048 mA over 2 cut(s) of via4, 1.524 mA per cut against 2.49, margin +38.8%
    power breakdown: groups sum to 220.9508 mW, sign-off power_mw is 220.9508 mW, difference +0.0000 mW
    release equivalence: PASS
    19 passed, 0 failed

What was not checked
--------------------

- All timing, power and IR through the SRAMs rest on their typical-only, state-blind Liberty and
  the derate, and are estimates. The macro's hold checks are not derated. The current density
  through the macro rings rests on sign-off's model of the macro's current.
- Only the average current limits are checked, not the RMS ones.
- The register check of the RTL (``rtl``) is not a full proof, and it compares with ``scan_en`` and
  ``scan_mode`` at 0 only.
- DRC and LVS treat the SRAM as a black box, and DRC does not check density.
- The direct proof of the routed netlist against the RTL still ends without an answer (the
  two-step proof in CI stands in).
- The stretches inside the columns' channels and end strips serve no chip net; only the 344
  full-height ones were routed in the trial.
