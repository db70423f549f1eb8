R7: release 1.4, ECO 1 on release 1.3's database
================================================

R7 is one ``make signoff`` at commit 5fda226, run in a fresh clone into an empty build folder, with
an empty environment apart from ``PATH``, the kit paths and ``PYTHON_EXE``. It rebuilt release 1.3
from the RTL to the GDS and the views, ran the whole sign-off of ``signoff/channel_pyramid.toml``
and the project's own checks on that database, then applied ECO 1 and ran the whole sign-off of
``signoff/channel_pyramid_eco1.toml`` and every own check on the ECO's database. Release 1.4 rests
on it.

Cause and fix
-------------

- **Fault.** During a core reset, STATUS kept the word copied before the reset. After a beat
  outside a frame and a commit it read 0x0021, also 200 ``ring_clk`` cycles into a held core reset,
  against the interface note's 16-cycle bound and zero status. The ring side's copy is loaded only
  by a handshake, which cannot start in a core reset, and cleared only by the ring reset.
- **Fix.** ``eco/status_reset_rtl.patch`` clears the copy while the ring side's synchronized
  core-ready flag is 0, so no flop and no crossing are added. Sign-off's crossing check on the ECO's
  netlist finds the same 48 crossings under the same entries.
- **Route.** Release 1.3's RTL and scripts are unchanged. ``make final`` rebuilt its database byte
  for byte (final DEF 5a7aaf6e..., GDS 3daf45f6...), and ``make eco1-stage`` took the new cone into
  it: 19 gates in, the old cone's 19 cells out, on fill sites with every other cell locked, rerouted
  incrementally with no violation (``doc/physical.rst``, ECO 1).
- **Fault test.** ``tb/status_reset_tb.sv`` (in ``eco/status_reset_test.patch``) fails on release
  1.3's RTL and routed netlist and passes on the patched RTL and on the ECO's netlist::

      ERROR ring cycle 92 (3693.7 ns), core reset 1: STATUS read 20 ring cycles after core_rst_n fell (held low) gives 0021, expected 0000

- **Interface note.** The directed test ``reset_windows`` failed on both copies at first: a write
  whose last byte came 1.5 ``ring_clk`` cycles after a core reset's assertion was dropped and
  counted, where the note allowed up to 2 cycles for a write that may be applied and is not
  counted. The core-ready synchronizer has fallen by the deciding edge of any write sampled more
  than one cycle after the assertion, so the note now gives 1 cycle, and the test tries each edge a
  quarter cycle to either side. No design change was needed, and DROPPED always showed the drop.

Before and after
----------------

R6 is release 1.3's run. The base configuration on the rebuilt database of R7 gave R6's figures
and passed its ``record`` check. All 44 steps of R7 passed in 2 h 35 min, of which each whole
sign-off took about 65 to 73 minutes, most of it the DRC deck (R6 took 29 minutes in all in an
earlier session).

====================================== ======================= =======================
figure                                 R6 (release 1.3)        R7, ECO configuration
====================================== ======================= =======================
verdict (checks passed)                SIGNOFF PASS (30)       SIGNOFF PASS (30)
STATUS in a held core reset            last word (0x0021)      0x0000
setup, func / shift (ss)               +0.161 / +5.406 ns      +0.161 / +5.401 ns
hold (ff)                              +0.095 ns               +0.095 ns
power, clock network and registers     220.95 / 74.29 mW       220.95 / 74.29 mW
static IR drop VDD / VSS               0.33% / 0.32%           0.33% / 0.32%
worst via4 current VDD / VSS           1.31 / 1.52 mA          1.31 / 1.52 mA
insertion delay, skew (ss)             4.42 / 0.499 ns         4.42 / 0.499 ns
wire length                            4,768,140 um            4,768,340 um
cells placed                           72,388                  72,388
synthesized cells                      58,863                  58,690 (patched copy)
cells added, removed, resized, moved   none                    19, 19, 0, 0
nets rerouted                          none                    73
router violations, DRC, LVS            0, 0, 10 of 10          0, 0, 10 of 10
reserved-track shapes, low trunks,     0, 0, 0                 0, 0, 0
unpadded cells
full-height stretches, bus crossing    344, 256 nets x 4       344, 256 nets x 4
mutants (all, control)                 28/30, 18/20            27/30, 18/20 (also base)
====================================== ======================= =======================

Lines from sign-off's ECO run::

    PASS  frozen       6 of 6 items passed, 660 s
            note: placement: frozen.except allows 19 changes
    PASS  drc          3 of 3 items passed, 4332 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS channel_pyramid-eco1: 30 passed; not applicable: lock, rebuilt, levels, faults

and from the base configuration on the rebuilt release 1.3 database::

    SIGNOFF PASS channel_pyramid: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The goals of the ECO configuration were set from the patch before the run (19 cells added and
removed, none resized or moved, at most 80 nets rerouted) and all hold. The LEF abstract, the
reserved-track map, the mode SDCs and the scan description of the ECO's views are the same bytes as
release 1.3's, and the models stay within 9 ps of the routed block.

Not checked or weak
-------------------

- The stage's antenna and timing repair were not needed. Forced once on a scratch copy with a
  tighter slew margin, the timing repair left the slew over that margin, and the stage stopped.
- Mutant 4, in a file that the patch does not touch, survives sign-off's mutant check on both
  RTLs in R7, where R6 set it aside by the rule for a RAM's idle pins. ``make mutant-kills``
  catches it.
- The clean checkout of R7 had no locked files beside it, so sign-off's ``lock`` check was not
  applicable in both runs. ``signoff run ... --only lock`` in a checkout of 0321494 (documents
  only after 5fda226) beside the locked files passed for both configurations.
- The ECO's scan logic is proved only against release 1.3's netlist, and clock and reset glitches
  and the crossings are outside both proofs.
