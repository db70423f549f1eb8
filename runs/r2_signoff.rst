R2: implant rule, scan chain ends and the whole sign-off
========================================================

R2 rebuilds R1's design with two changes to the layout scripts, both called for by R1's reports,
and is the first layout on which every check of ``signoff run signoff/channel_pyramid.toml`` ran
in one run. The RTL and the outline are unchanged (RTL frozen at 999205d). The layout was built by
the flow of commit abe84bb; the DEF and the GDS repeat byte for byte from a clean build (final DEF
SHA-256 82c5fc7c..., GDS c5591361...).

Causes and fixes
----------------

- R1's DRC found 4 npc.2 markers, each where an ``and2_0`` abutted an ``o21ai_0`` and their npc
  shapes came 0.16 um apart. ``and2_0`` (211 instances, against 1,424 of ``o21ai_0``) now gets one
  site of placement padding on each side, like ``conb_1``. The deck then found no marker.
- The four-state reset simulation of R1's scan netlist failed on ``scan_out[6]``: chain 6 held
  only lane-1 datapath flops, none with a reset, so the stitcher could not end it on one. A chain
  without such a flop now takes the nearest reset flop of another core chain of its domain as its
  end and gives that chain its own flop nearest to the one taken, so the chain lengths stay within
  one flop. On R2's placement chains 5 and 6 needed this (744.5 um and 1,246.9 um from their last
  flops); the reset simulation of the scan netlist then passes (1,429 core and 337 ring samples, 0
  errors) and every chain still shifts.
- The proof of the routed netlist against the RTL, which ended without an answer on R1, is now
  made in two steps: the placed netlist against the RTL (free registers) and the routed netlist
  against the placed one (registers paired by name, clock gate copies accepted). Both pass in
  under a minute; a copy of the routed netlist with one ``nand2_1`` turned into a ``nor2_1`` fails
  on ``u_lane0.u_half_hi.interpolated[12]``.

Sign-off rounds
---------------

=========== ============================================================ ====================================
round       result                                                       follow-up
=========== ============================================================ ====================================
1           SIGNOFF FAIL, 28 passed: ``drc`` ran its 236 rules with no   the DRC and reset-simulation rows
            marker but failed its pending row, which had nothing left to  were removed from the pending list;
            excuse; ``record`` found setup slack 0.154 ns against the     the figures were recorded again with
            recorded 0.392 ns (more than 2% of the period) and 8 figures  ``--record`` on the sign-off groups
            that R1's record lacks                                        that give them (commit 971e0d1)
2           ``make signoff`` at commit 971e0d1 from an empty build        ``make signoff`` now runs the
            folder: SIGNOFF PASS, 30 passed; the own checks passed but    floorplan check, and the targets
            the targets report, which found no floorplan report (the      report reads the workload log of
            target did not run the floorplan check) and read the          the sign-off run and skips the
            workload log from a folder that nothing writes; 6 of 16       sign-off's own lines in it
            rows missing                                                  (commit 7c2cc57)
3           ``make signoff`` at commit 7c2cc57: SIGNOFF PASS, 30          none
            passed; all 8 own checks passed
=========== ============================================================ ====================================

Frozen, rebuilt, levels and faults are not applicable in rounds 2 and 3: nothing is frozen or
rebuilt, there is no hardened block, and no project fault is listed.

Figures
-------

================================== ================== ================== ==================
figure                             R1                 R2                 limit
================================== ================== ================== ==================
setup slack, func, ss_100C_1v60    +0.392 ns          +0.154 ns          0
hold slack, ff_n40C_1v95           +0.089 ns          +0.088 ns          0
DRC markers                        4 (npc.2)          0                  0
clock insertion at ss (own check)  4.36 ns            4.31 ns            4.5 ns
clock skew at ss (own check)       0.394 ns           0.394 ns           0.6 ns
port register skew (sign-off)      0.171 ns           0.158 ns           0.5 ns
wire length                        4.42 m             4.48 m
cells as placed                    71,318             71,556             about 93,000
utilization (sign-off)             58.6%              58.4%              58%
power (workload)                   294.8 mW           294.6 mW
static IR drop                     0.069%             0.069%             3%
================================== ================== ================== ==================

The worst setup path at ss now runs from ``u_tile_store.write_bank[2]`` to
``u_gather_scheduler.in_flight[4]``, the scheduler's port-grant logic, which the architecture keeps
in one cycle. The padding moved the placement enough to cost 0.24 ns there; the flow's own ECO
stage reported +0.046 ns on the same layout, so sign-off's extraction reads 0.11 ns better than
the flow's.

Sign-off excerpt
----------------

Round 1, the whole run on R2's layout (``signoff run signoff/channel_pyramid.toml -j 8``, 46
minutes)::

    PASS  lvs          10 of 10 items passed, 1562 s
    FAIL  drc          3 of 4 items passed, 2746 s
            fail pending/*: nothing fails under the pending row channel_pyramid:drc: remove the row
    FAIL  record       8 of 10 items passed, 0 s
            fail setup_slack_ns: 0.15413, recorded as 0.39195 (within 0.189)
    SIGNOFF FAIL channel_pyramid (not signed off): 28 passed; failed: drc, record; not applicable: frozen, rebuilt, levels, faults

Round 3, ``make signoff`` at commit 7c2cc57 on the same layout (every flow stage up to date), 45
minutes for the sign-off run::

    PASS  lvs          10 of 10 items passed, 1453 s
    PASS  drc          3 of 3 items passed, 2650 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... setup_slack_ns=0.15413 hold_slack_ns=0.088486 ...
    SIGNOFF PASS channel_pyramid: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks ran after it in the same ``make signoff`` and all passed: floorplan and
scan check, routed database (0 shapes on reserved tracks, 0 trunk segments below met3 on 1,813
trunk nets, 0 of 22,190 listed cells without padding), clock tree at three corners (4.31 ns
insertion and 0.394 ns skew at ss), scan shift through all 8 chains, reset simulation of the RTL
and of the scan netlist, and the targets report (16 of 16 met or reported)::

    PASS signoff-full (2677 s)
    PASS check-floorplan (2 s)
    PASS check-routed (2 s)
    PASS check-clock-tree (15 s)
    PASS scan-shift (4 s)
    PASS reset-sim (0 s)
    PASS reset-sim-netlist (3 s)
    PASS targets (0 s)
    9 passed, 0 failed
