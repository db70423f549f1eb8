R4: release 1.1 sign-off from a clean checkout
==============================================

R4 is one ``make signoff`` at commit 3ab89ae, run in a fresh clone into an empty build folder. It
rebuilt the block from the RTL to the GDS and the hand-off views, ran the whole sign-off, then the
slack by path class and the power breakdown on sign-off's outputs, and the project's own checks.
Release 1.1 rests on it. The RTL (commit 999205d), the floorplan and the outline are those of R3.

Cause and fix
-------------

- **Macro derate.** The SDCs derated the SRAM's typical-only view by 10%, while the kit's own cells
  are 1.9 to 2.7 times slower at ss_100C_1v60 and take 0.66 to 0.87 of their typical delay at
  ff_n40C_1v95 (``doc/physical.rst``, Macro derate). Both SDCs now derate the macro's arcs 2.70
  late and 0.65 early, and its setup checks 2.70 late, at every corner. A first run that also
  derated the hold checks 0.65 early failed sign-off's ``sdc`` check ("the derate helps, by 35%"),
  so the hold checks keep their typical value. The flow times the macros with the same SDC, so the
  layout was rebuilt.
- **Supply pins.** The grid generator made every met5 strap a pin over its whole length, and
  sign-off fed the grid over all 261 shapes. The floorplan step now keeps only the strap ends on
  the west and east edges (174 pin shapes on ``VDD``, 176 on ``VSS``), and ``make check-floorplan``
  fails a supply pin shape longer than a strap end. Sign-off's ``ir`` now measures the drop along
  met5 from the edges.
- **Trial route.** ``make abstract-route`` places the abstract in a test top on the kit's met4
  tracks and routes a 40-bit bus across it from north to south in R0, MX, MY and R180. Its
  self-test fails the fully blocked abstract of release 1.0, a placement half a pitch off the grid
  and MY at the R0 origin.
- **Power breakdown.** ``make power-breakdown`` shares sign-off's power out by group and by unit
  (``doc/physical.rst``, Power).

Steps
-----

=====================  ======  ========================================================
Step                   Time    Result
=====================  ======  ========================================================
``final``              144 s   flow from the RTL to the GDS and the views
``view-timing``        10 s    models within 7 ps of the flat block
``signoff-full``       1595 s  SIGNOFF PASS, 30 passed, 4 not applicable
``macro-timing``       8 s     every path class positive in both modes at three corners
``power-breakdown``    8 s     groups sum to sign-off's 295.34 mW, difference 0.0000 mW
``check-floorplan``    1 s     pass, supply pins only at the strap ends
``check-routed``       1 s     pass
``check-abstract``     0 s     0 failures on 3,401 stretches
``abstract-route``     2 s     40 of 40 nets across the block in each of 4 placements
``check-clock-tree``   9 s     pass at ss, tt and ff
``scan-shift``         2 s     8 chains, 0 wrong
``reset-sim``          0 s     pass
``reset-sim-netlist``  1 s     pass
``targets``            1 s     16 of 16 met or reported
=====================  ======  ========================================================

Frozen, rebuilt, levels and faults are not applicable: nothing is frozen or rebuilt, there is no
hardened block below this one, and no project fault is listed. The whole ``make signoff`` took
30 minutes on 8 threads. The final DEF has the SHA-256 e5fc507a... and the GDS 9e67a9af...,
the same as the run that renewed the record.

Figures
-------

Slack by class is the worst over each class from ``make macro-timing`` on sign-off's parasitics,
for ``func``; the R3 column is the same query on R3's layout with its SDCs.

========================================  ==================  ==================  ==============
figure                                    R3                  R4                  limit
========================================  ==================  ==================  ==============
macro derate, late / early                1.10 / 0.90         2.70 / 0.65
setup, macro read data, ss                +1.924 ns           +1.765 ns           0
setup, macro inputs, ss                   +4.311 ns           +4.017 ns           0
setup, other paths, ss (sign-off)         +0.154 ns           +0.241 ns           0
hold, macro read data, ff                 +4.799 ns           +4.728 ns           0
hold, macro inputs, ff                    +0.121 ns           +0.141 ns           0
hold, other paths, ff (sign-off)          +0.088 ns           +0.092 ns           0
static IR drop, VDD                       0.069% (1.24 mV)    0.72% (13.0 mV)     3%
static IR drop, VSS                       0.059% (1.07 mV)    0.67% (12.1 mV)     3%
supply pin shapes, VDD / VSS              261 / 264           174 / 176
DRC markers (236 rules)                   0                   0                   0
LVS items                                 10 of 10            10 of 10            all
views against flat timing, largest gap    7 ps                7 ps
power (workload)                          294.6 mW            295.3 mW
clock insertion at ss (own check)         4.31 ns             4.25 ns             4.5 ns
clock skew at ss (own check)              0.394 ns            0.446 ns            0.6 ns
cells as placed                           71,556              70,769
wire length                               4,477,938 um        4,511,055 um
trial route through the abstract          not tried           40 of 40 nets,      every net
                                                              0 violations
========================================  ==================  ==================  ==============

On R3 the sign-off drop of 0.069% left out met5, since every strap was a supply. R4's 0.72% is the
drop from the strap ends, which the derivation put at 0.85% with the met1 rails left out
(``doc/floorplan.rst``, Power grid). The read-data setup fell by 0.16 ns though the macro delays
grew by 2.5 times. On R3's layout the new derate alone cost 0.64 ns there, and the flow, which now
sees the same derate, gained 0.48 ns back. The layout is new, so the stage figures and the record
in ``runs/signoff.csv`` were renewed from a sign-off run of the same commit's layout before R4.

Sign-off excerpt
----------------

::

    PASS  sdc          23 of 23 items passed, 332 s
    PASS  ir           2 of 2 items passed, 567 s
            note: static, with ideal supplies: VDD over its 174 pin shapes on met5; VSS over its 176 pin shapes on met5
    PASS  lvs          10 of 10 items passed, 890 s
    PASS  drc          3 of 3 items passed, 1582 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_output_rate_pct=100 bench_input_rate_pct=100 bench_cycles=20128 synth_cells=60515 die_area_um2=8.1844e+06 core_area_um2=7.9475e+06 cell_area_um2=8.7815e+05 wire_length_um=4.5111e+06 power_mw=295.34 period_ns=9.433 setup_slack_ns=0.24142 hold_slack_ns=0.092381 timed_endpoints=66524 exceptions=16 excepted_endpoints=180 max_delays_ns=9.433
    SIGNOFF PASS channel_pyramid: 30 passed; not applicable: frozen, rebuilt, levels, faults

    Worstcase IR drop: 1.30e-02 V    (ir/VDD.log)
    Worstcase IR drop: 1.21e-02 V    (ir/VSS.log)
    abstract route check: 0 failures (40 bus nets, 40 met4 segments over the block through 40 slots, 0 router violations)
    largest difference: +0.007 ns, clock to output, late at pix_ready (core_clk), func at ss_100C_1v60
    14 passed, 0 failed

What was not checked
--------------------

- The register check of the RTL (``rtl``) is not a full proof. 6,830 of 38,368 compare points,
  mostly the SRAM pins, rest on 20,000 random cycles, and it compares with ``scan_en`` and
  ``scan_mode`` at 0 only.
- DRC and LVS treat the SRAM as a black box, and DRC does not check density.
- The router's checker skips some ``LEF58_ENCLOSURE`` rules of the LEF.
- Timing, power and IR through the SRAMs rest on their typical-only Liberty and the derate, and
  are estimates. The macro's hold checks are not derated.
- Current density on the grid is judged by no check. Read from sign-off's ``ir/VDD.current.csv``,
  the highest segment current is 6.8 mA on a met4 strap of ``VSS``, against 10.9 mA for a 1.6 um
  strap at the kit's 6.8 mA/um.
- The direct proof of the routed netlist against the RTL still ends without an answer (the
  two-step proof in CI stands in, ``doc/verification.rst``).
