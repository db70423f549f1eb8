R5: release 1.2 sign-off from a clean checkout
==============================================

R5 is one ``make signoff`` at commit a1a5c32, run in a fresh clone into an empty build folder. It
rebuilt the block from the RTL to the GDS and the hand-off views, ran the whole sign-off, then the
slack by path class and the power breakdown on sign-off's outputs, and the project's own checks.
Release 1.2 rests on it. The outline and floorplan are those of R4; the RTL changes for power only
(``doc/specification.rst``, Clock gating).

Cause and fix
-------------

- **Power.** R4 signed off at 295.3 mW on the testbench's workload, 102.3 mW of it in the clock
  network and the registers, with 5,258 registers recirculating on the free clock and every SRAM
  port clocked in every cycle. The new goals are 250 mW in all and 85 mW for the clock network and
  registers.
- **Register groups.** 30 gates on register groups that share a load enable, with their hold muxes
  removed: the gain table's two active banks, the 16 merge FIFO entries, the tile store's fill beat,
  row tags and port-0 write data, five scheduler groups (three with a superset enable, mux kept and
  an assertion) and three front-end groups (one superset). The groups follow the break-even rule
  derived from the kit's Liberty (``doc/physical.rst``, Clock gate break-even).
- **SRAM ports.** One gate per macro port, enabled by the registered select ORed with itself one
  cycle later and open in reset, so an idle port sees no edge and each access is followed by one
  edge with the port deselected. Assertions in the wrapper check both edges.
- **Clock tree.** Gates are nodes of the tree. A port gate stands beside its macro pin. Gates above
  500 registers (both lanes and the gain table's three tables) are raised to the region level: a
  copy stands where a region driver would and drives the region's long wire through one buffer.
  Lane 1's gate, copied 78 times at the leaves on R4, now has 20 copies at the region level, each
  above at most 4 local drivers, so the region wires, local drivers, padding and local trees of
  lane 1 are still while it is closed.
  Each local driver below a raised gate is matched on its own: the first build matched at the
  region copy, and the trees under one copy, one CTS level apart, left 0.75 ns of skew at ss after
  routing. Matched one by one they end within the 0.1 ns window, and 648 of the 2,027 padding
  buffers sit below a gate. With 8 local drivers under a copy its buffer drove the long wire and
  the whole region, those trees ended 0.2 ns late, and insertion at ss reached 4.54 ns; with 4 it
  is 4.36 ns.
- **Test enables.** Every gate takes ``scan_en`` as its test enable, on a tree of its own with
  repeater chains from the port (``doc/physical.rst``, Ports and scan controls). In ``func``,
  ``scan_en`` into the gates misses the half period of the scan ports after three attempts, and the
  miss is listed in ``signoff/pending`` (figures below).
- **ECO.** A net that the router took round a detour kept 1.65 ns of slew against 1.5 ns through two
  rounds of repair, which sees the global route. Nets over their slew limit on the extracted design
  now lose their wires and are routed again in the next round.
- **Checks.** ``make release-equivalence`` proves the gated RTL equal to release 1.1's RTL with the
  gates read as load enables; ``make bench-port-idle`` runs a new case with stalls right after
  accesses; ``make mutant-tests`` and ``make mutant-kills`` run four unit benches that kill the
  survivors of the mutation check (``doc/verification.rst``).

Working runs
------------

Before R5, working builds of the same flow in a second checkout were judged by sign-off's timing,
power and layout checks and the project's own. Each decided something:

- SRAM ports, gain table and merge FIFO gated, the lanes' and tables' gates raised: 225.5 mW
  (clock network 44.5 mW, registers 34.7 mW) from sign-off's power check alone.
- All groups gated: 222.6 mW, clock skew at ss 0.75 ns after routing, above the 0.6 ns limit (the
  raised trees matched at the region copy, above).
- Each raised local driver matched on its own: skew 0.44 ns at ss, 222.4 mW. ``make macro-timing``
  then showed ``scan_en`` into the gates at -12.3 ns at ss on the scan stitch's tree.
- A tree of the gates' own: -5.4 ns; repeater chains: -4.3 ns on the flow's parasitics.
- The first whole sign-off of that layout failed ``electrical`` on one slew (1.661 ns against
  1.5 ns on a detoured net, which the ECO had kept through two rounds) and ``rtl``, whose reader
  left the merge FIFO as a memory with 16 write clocks. Both were fixed (ECO and FIFO above).
- With the FIFO packed, synthesis gave a new placement, and insertion at ss reached 4.54 ns; 4
  local drivers under each raised copy brought it to 4.36 ns. That layout's whole sign-off with
  ``--record`` gave SIGNOFF PASS (29 passed) and renewed ``runs/signoff.csv``; R5 rebuilt it from a
  clean checkout.

Steps
-----

=========================  ======  ========================================================
Step                       Time    Result
=========================  ======  ========================================================
``final``                  153 s   flow from the RTL to the GDS and the views
``view-timing``            10 s    models within 7 ps of the flat block
``signoff-full``           1522 s  SIGNOFF PASS, 30 passed, 4 not applicable
``macro-timing``           11 s    every class positive in both modes at three corners but
                                   ``scan_en`` into the gates at ss (-3.437 ns, listed)
``power-breakdown``        8 s     groups sum to sign-off's 222.45 mW, difference 0.0000 mW
``check-floorplan``        1 s     pass
``check-routed``           1 s     pass, 0 segments below met3 on 3,113 trunk nets
``check-abstract``         1 s     0 failures on 3,401 stretches
``abstract-route``         1 s     40 of 40 nets across the block in each of 4 placements
``check-clock-tree``       9 s     pass at ss, tt and ff
``scan-shift``             2 s     8 chains, 14,310 flops, 0 wrong
``reset-sim``              0 s     pass
``reset-sim-netlist``      1 s     pass
``bench-port-idle``        19 s    case ``port_idle`` passes with seeds 11, 23 and 47
``mutant-tests``           1 s     four unit benches pass on the RTL
``mutant-kills``           2 s     each unit bench fails on its mutant
``release-equivalence``    17 s    gated RTL equal to release 1.1's RTL (exit 0)
``targets``                0 s     16 of 16 met or reported
=========================  ======  ========================================================

Frozen, rebuilt, levels and faults are not applicable: nothing is frozen or rebuilt, there is no
hardened block below this one, and no project fault is listed. The whole ``make signoff`` took
29 minutes on 8 threads. The final DEF has the SHA-256 5d3d77b1... and the GDS 164bcdcb..., the
same as the working build whose sign-off renewed the record.

Figures
-------

Slack by class is the worst over each class from ``make macro-timing`` on sign-off's parasitics,
for ``func``. Power is sign-off's on the workload, shared out by ``make power-breakdown``.

========================================  ==================  ==================  ==============
figure                                    R4                  R5                  limit
========================================  ==================  ==================  ==============
power (workload)                          295.34 mW           222.45 mW           250 mW
clock network and registers               102.33 mW           76.39 mW            85 mW
  SRAM macros, Liberty (estimate)         76.16 mW            29.43 mW
  SRAM macros, limits addition            104.00 mW           104.00 mW
  clock network                           52.93 mW            46.04 mW
  registers                               49.40 mW            30.34 mW
  combinational logic                     12.62 mW            12.40 mW
  leakage                                 0.23 mW             0.23 mW
setup, macro read data, ss                +1.765 ns           +1.790 ns           0
setup, macro inputs, ss                   +4.017 ns           +3.877 ns           0
setup, clock gate enables, ss             (not reported)      +0.576 ns           0
setup, other paths, ss (sign-off)         +0.241 ns           +0.167 ns           0
setup, scan_en into the gates, ss         (not reported)      -3.437 ns           0 (pending)
hold, macro read data, ff                 +4.728 ns           +4.698 ns           0
hold, macro inputs, ff                    +0.141 ns           +0.124 ns           0
hold, clock gate enables, ff              (not reported)      +0.292 ns           0
hold, other paths, ff (sign-off)          +0.092 ns           +0.091 ns           0
clock insertion, ss / tt / ff (own)       4.25 / 2.37 / 1.57  4.36 / 2.42 / 1.60  4.5 ns
clock skew, ss / tt / ff (own)            0.446 / 0.248 /     0.405 / 0.208 /     0.6 ns
                                          0.159               0.139
static IR drop, VDD                       0.72% (13.0 mV)     0.63% (11.3 mV)     3%
static IR drop, VSS                       0.67% (12.1 mV)     0.60% (10.8 mV)     3%
DRC markers (236 rules)                   0                   0                   0
LVS items                                 10 of 10            10 of 10            all
views against flat timing, largest gap    7 ps                7 ps
clock gates in the RTL / cells            3 / 163             61 / 348
cells as placed                           70,769              72,282
cells synthesized                         60,515              58,863
wire length                               4,511,055 um        4,487,243 um
========================================  ==================  ==================  ==============

What the tree builder did with the gates
----------------------------------------

- The 26 port gates stand beside their macro pins, one cell each, and drive the pin alone.
- The 30 gates on smaller groups are copied into each local group that holds their registers:
  260 cells. The merge FIFO entries have 10 to 14 copies each, the front end's held column and
  window 11 each, the tile store's fill beat 14.
- The 5 gates above 500 registers are raised to the region level: lane 1's gate has 20 copies
  (78 leaf copies on R4), lane 0's 21, the staged gain table's 7 and the active banks' 6 and 8,
  each an ``sdlclkp_4`` beside a fanout buffer above at most 4 local drivers. Lane 1's clock power
  fell from 2.71 to 0.43 mW.
- Each local driver is matched on its own, and 648 of the 2,027 padding buffers sit below a gate.
- The gates' test enables are on a tree of their own: 14 repeater chains with 54 repeaters from a
  root beside the ``scan_en`` port.

Sign-off excerpt
----------------

::

    PASS  ir           2 of 2 items passed, 480 s
            note: static, with ideal supplies: VDD over its 174 pin shapes on met5; VSS over its 176 pin shapes on met5
    PASS  lvs          10 of 10 items passed, 849 s
    PASS  drc          3 of 3 items passed, 1512 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_output_rate_pct=100 bench_input_rate_pct=100 bench_cycles=20128 synth_cells=58863 die_area_um2=8.1844e+06 core_area_um2=7.9475e+06 cell_area_um2=8.7936e+05 wire_length_um=4.4872e+06 power_mw=222.45 period_ns=9.433 setup_slack_ns=0.16702 hold_slack_ns=0.091076 timed_endpoints=62802 exceptions=16 excepted_endpoints=180 max_delays_ns=9.433 clock_register_power_mw=76.389
    SIGNOFF PASS channel_pyramid: 30 passed; not applicable: frozen, rebuilt, levels, faults

    Worstcase IR drop: 1.13e-02 V    (ir/VDD.log)
    Worstcase IR drop: 1.08e-02 V    (ir/VSS.log)
    macro timing: negative slack listed in pending
    func ss_100C_1v60 setup gate_test_enable -3.437 scan_en u_gather_scheduler.u_row_gate.u_cell/SCE
    power breakdown: groups sum to 222.4523 mW, sign-off power_mw is 222.4523 mW, difference -0.0000 mW
    largest difference: +0.007 ns, clock to output, late at pix_ready (core_clk), func at ss_100C_1v60
    release equivalence: PASS
    18 passed, 0 failed

What was not checked
--------------------

- ``scan_en`` into the clock gates' test enables at the half period of the scan ports in ``func``
  is not met (-3.437 ns at ss) and is listed in ``signoff/pending``; in ``shift`` the gates are
  timed and met.
- The SRAM part of the power saving (46.7 mW) and all timing, power and IR through the SRAMs rest
  on their typical-only, state-blind Liberty and the derate, and are estimates. The macro's hold
  checks are not derated.
- The proof against release 1.1's RTL leaves out the extra edge after a deselect, the gated clocks
  as waveforms, the gates' latch timing, the cycles in reset and scan (``doc/verification.rst``,
  Clock gating). The wordline hazard of review row 15 is shown by no model; the port assertions and
  ``tb/sram_port_gate_tb.sv`` check the edges that prevent it.
- The register check of the RTL (``rtl``) is not a full proof, and it compares with ``scan_en`` and
  ``scan_mode`` at 0 only.
- DRC and LVS treat the SRAM as a black box, and DRC does not check density. The router's checker
  skips some ``LEF58_ENCLOSURE`` rules of the LEF.
- Current density on the grid is judged by no check.
- The direct proof of the routed netlist against the RTL still ends without an answer (the
  two-step proof in CI stands in).
