R1: clock tree, routing and the first sign-off of the layout
============================================================

R1 takes P3's placement through the clock tree, global and detailed routing, antenna repair, the
ECO stage, fill and the GDS. The layout was built by the flow of commit 1e2a921, and the figures
below are sign-off's on that layout (``--only`` runs of its layout, timing, logic and function
groups).

Clock tree
----------

The stock tree builder over the whole core clock gave 4.7 to 5.3 ns of insertion delay at
ss_100C_1v60, with 13 to 19 levels whose upper branches crossed the die several times, so it broke
the 4.5 ns limit whatever skew bound, clustering or gate cloning it was given. The trunk is now
built by script: one wire from the south pin to the die centre, 8 fan-out groups that leave the
centre through the gaps of the macro rows, 110 regions and 295 local drivers, with the builder
left only the small local trees. A first cut with one wire per region gave 0.4 ns less latency but
put over 100 clock wires through the gap between ``u_bank1_lo`` and ``u_bank2_lo``, which
overflowed.

The router still laid trunk pieces of up to 58 um on met1 and met2 under the clock layer setting
alone (16.8 mm in all). A per-net layer range on the trunk nets leaves only pin-access stubs, the
longest 2.4 um, and ``make check-routed`` reports no trunk segment below met3.

Routing
-------

With the stock adjustment of 0.2 on every layer, global routing overflowed by about 3,100 tracks,
all vertical, in the 60 um gaps between macros. The reserved met4 tracks and the straps are real
obstructions already, so met2 is now adjusted by 0.1 and met4 by 0, which leaves 7 to 10 edges
that detailed routing clears. Detailed routing finishes with no violation.

Sign-off rounds
---------------

=========== ============================================================ ====================================
round       what failed                                                  cause and fix
=========== ============================================================ ====================================
1           setup -0.215 ns, recovery -0.157 ns, hold -0.372 ns (ss) at  new nets were named after their
            SRAM data inputs, port skew 0.521 ns, 163 slew violations     buffers, so the SPEF reader dropped
            up to 3.03 ns, 14 ports with no buffer                        their parasitics; scan_en and
                                                                          scan_mode trees were held by case
                                                                          analysis and never repaired; no
                                                                          port buffers. Buffers renamed,
                                                                          ports buffered, one repair pass
                                                                          with the scan controls free
2           slew on 14 pins, worst 1.54 ns against 1.5                   a 20% slew margin on the scan
                                                                          control trees, and the ECO repairs
                                                                          slew within 5% of its limit
3           antenna: ``u_partial1`` ``din0[3]``, met4 side-area ratio     the layout tool's own antenna check
            2999 against 400                                              passed it; a ``buf_16`` repeater at
                                                                          the pin fixed it, where diodes did
                                                                          not
4           none of placement, macros, grid, routing, antenna, slack,
            clocks, electrical
LVS         14 cells not where the database has them                      the GDS streamer did not find the
                                                                          SRAM LEF by its relative path and
                                                                          placed the seven flipped macros one
                                                                          height off their rows; full paths
=========== ============================================================ ====================================

Figures
-------

================================== ================== ==================
figure                             value              limit
================================== ================== ==================
setup slack, func, ss_100C_1v60    +0.392 ns          0
hold slack, func, ff_n40C_1v95     +0.089 ns          0
clock insertion at ss (own check)  3.97 to 4.36 ns    4.5 ns
clock skew at ss (own check)       0.394 ns           0.6 ns
port register skew (sign-off)      0.171 ns
router violations                  0                  0
wire length                        4.42 m
cells as placed                    71,318             about 93,000
utilization                        58.6%              58%
core (um)                          3,335 x 2,383      1.4:1
================================== ================== ==================

Sign-off excerpt
----------------

Every check of ``signoff run signoff/channel_pyramid.toml`` ran on R1's layout, in three runs
because the first GDS had to be streamed again: the whole run up to ``ir`` (its ``lvs``, ``rtl``
and ``drc`` results discarded), then ``--only drc,lvs,rtl`` on the corrected GDS with the moved
registers listed::

    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  crossings    5 of 5 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  placement    4 of 4 items passed
    PASS  macros       7 of 7 items passed
    PASS  grid         7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    PASS  constrained  19 of 19 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  lvs          10 of 10 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 4 of 'npc.2 : min. npc spacing ...' at (2273.86, 1726.10) ...
    figures: power_mw=294.84 ir_drop_pct=0.069 setup_slack_ns=0.392 hold_slack_ns=0.089

The first ``rtl`` run failed on 216 registers with no partner (the scheduler's issue queue, named
after the nets it drives in the RTL reading), which the configuration now lists as moved.

DRC took 43 minutes on the corrected GDS and found 4 npc.2 markers, each where an ``and2_0``
abuts an ``o21ai_0`` and their npc shapes come 0.16 um apart. The fix (padding for ``and2_0``, or an
ECO that moves the four cells) is not made yet.

Not checked in this run: the equivalence proof of the routed netlist against the RTL, which ended
without an answer after 1,800 s (the clock tree adds 165 copies of the three clock gates). Sign-off's
``equiv`` check proves the routed netlist equal to the synthesized one, and the placed netlist is
proved equal to the RTL in CI.
