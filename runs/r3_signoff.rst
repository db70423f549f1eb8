R3: release sign-off from a clean checkout
==========================================

R3 is one ``make signoff`` at commit 18545b9, run in a fresh clone into an empty build folder. It
rebuilt the block from the RTL to the GDS and the hand-off views, ran the whole sign-off and then
the project's own checks. Release 1.0 rests on it.

The RTL and the layout scripts are those of R2. Since R2 the limits gained the frozen outline as a
goal (``die_area_um2`` at most 8,184,400 um2), and the work changed only what is written from the
routed design and how it is tested:

- The LEF abstract leaves a met4 slot of 0.9 um along each of the 3,401 reserved stretches, and
  ``make check-abstract`` holds it to the map. The abstract written the old way, with met4 blocked
  over the whole die, fails that check on every stretch (``check-abstract-selftest``).
- Timing models of ``shift`` join those of ``func`` at the three corners, one SPEF per corner
  serves both, and the views folder holds the GDS, a scan description and a manifest.
  ``make scan-shift`` now reads its chains from the scan description.
- ``make view-timing`` tables each model against the flat timing of the routed block.
- The ``lane_refusal`` run sweeps the fill against the issue in eight steps, and the testbench no
  longer races its own location count (``doc/verification.rst``, section Mutants).

The flow stages came out byte for byte as in R2: final DEF SHA-256 82c5fc7c..., GDS c5591361....
The layout is therefore unchanged, and so are its layout and timing figures.

Steps
-----

=====================  ======  ========================================================
Step                   Time    Result
=====================  ======  ========================================================
``final``              254 s   flow from the RTL to the GDS and the views
``view-timing``        16 s    models within 7 ps of the flat block
``signoff-full``       2655 s  SIGNOFF PASS, 30 passed, 4 not applicable
``check-floorplan``    2 s     pass
``check-routed``       1 s     pass
``check-abstract``     1 s     0 failures on 3,401 stretches
``check-clock-tree``   12 s    pass at ss, tt and ff
``scan-shift``         2 s     8 chains, 256 bits each, 0 wrong
``reset-sim``          1 s     pass
``reset-sim-netlist``  2 s     pass
``targets``            0 s     16 of 16 met or reported
=====================  ======  ========================================================

Frozen, rebuilt, levels and faults are not applicable: nothing is frozen or rebuilt, there is no
hardened block below this one, and no project fault is listed. The whole ``make signoff`` took
49 minutes on 8 threads.

Figures
-------

================================== ================== ================== ==================
figure                             R2                 R3                 limit
================================== ================== ================== ==================
setup slack, func, ss_100C_1v60    +0.154 ns          +0.154 ns          0
hold slack, ff_n40C_1v95           +0.088 ns          +0.088 ns          0
DRC markers                        0                  0                  0
LVS items                          10 of 10           10 of 10           all
die area                           8,184,351 um2      8,184,351 um2      8,184,400 um2
clock insertion at ss (own check)  4.31 ns            4.31 ns            4.5 ns
clock skew at ss (own check)       0.394 ns           0.394 ns           0.6 ns
port register skew (sign-off)      0.158 ns           0.158 ns           0.5 ns
power (workload)                   294.6 mW           294.6 mW
static IR drop (sign-off)          0.069%             0.069%             3%
bench cycles (sign-off record)     20,125             20,128
mutants caught                     28/30, 20/20       28/30, 20/20       85%, 70%
abstract slots (own check)         none               3,401 of 3,401     every stretch
timing models                      func at 3 corners  func and shift at
                                                      3 corners
================================== ================== ================== ==================

The bench takes three more cycles in total because the hold releases of the testbench moved by
one cycle in Verilator when the race was removed. Sign-off's record allows 2%.

The static drop from the edge pins, as the chip will feed the block, is derived in
``doc/floorplan.rst`` (section Power grid): about 0.85% per rail, at most 1.6%.

Sign-off excerpt
----------------

::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_output_rate_pct=100 bench_input_rate_pct=100 bench_cycles=20128 synth_cells=60495 die_area_um2=8.1844e+06 core_area_um2=7.9475e+06 cell_area_um2=8.7769e+05 wire_length_um=4.4779e+06 power_mw=294.56 period_ns=9.433 setup_slack_ns=0.15413 hold_slack_ns=0.088486 timed_endpoints=66512 exceptions=16 excepted_endpoints=180 max_delays_ns=9.433
    SIGNOFF PASS channel_pyramid: 30 passed; not applicable: frozen, rebuilt, levels, faults

    abstract check: 0 failures (3401 stretches checked, 3401 with an open slot, 3402 met4 obstruction rectangles)
    targets: 16 of 16 met or reported, 0 missed or missing
    11 passed, 0 failed

What was not checked
--------------------

Sign-off's notes on this run name what its checks left out:

- The register check of the RTL (``rtl``) is not a full proof. 6,829 of 38,368 compare points,
  mostly the SRAM pins, rest on 20,000 random cycles, and it compares with ``scan_en`` and
  ``scan_mode`` at 0 only.
- DRC and LVS treat the SRAM as a black box, and DRC does not check density.
- The router's checker skips some ``LEF58_ENCLOSURE`` rules of the LEF.
- Timing, power and IR through the SRAMs rest on their typical-only Liberty and are estimates.

Beyond sign-off, no chip-level route through the abstract's slots was tried, and the direct proof
of the routed netlist against the RTL still ends without an answer (the two-step proof in CI
stands in, ``doc/verification.rst``).
