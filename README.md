# channel_pyramid

`channel_pyramid` is the fast channel-pyramid resampler of a pedestrian-detection camera SoC. It
takes two frame-interleaved 1080p60 camera streams at four pixels a cycle, computes eight feature
channels (luma, gradient magnitude and six orientation bins), sums them over 4x4 blocks into an
octave map, and resamples the map to eight scales per octave with a per-channel, per-scale gain.
It is one flat block in sky130hd at 106 MHz with 13 SRAM macros.

![Layout](doc/layout.png)

The picture shows the layout of release 1.4 (run R7, the ECO's database) without its filler cells,
drawn by `make picture`; it looks the same as release 1.3's, since ECO 1 adds 19 gates in the ring
domain. It shows the line and partial-sum macros in the column at the west, the tile-store banks in
two columns, the lanes in the strip between them and the front end in the strip west of the first
tile column. Every reserved met4 track between and beside the columns runs the full height for the
chip's buses.

## Targets and results

Figures are sign-off's on run R7 (`make signoff` from a clean checkout of commit 5fda226) with the
ECO configuration on the ECO's database, unless the row names the project's own check, which ran on
the same database. Run records are in [runs/](runs/runs.rst).

| target | limit | measured | check |
|---|---|---|---|
| core clock | 106 MHz (9.433 ns) at ss_100C_1v60, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.161 ns (func), +5.401 ns (shift); macro read data +1.720 ns with the macro derated 2.70 late; clock gate enables +0.631 ns | sign-off `slack`, own `make macro-timing` |
| hold | ff_n40C_1v95, 50 ps uncertainty | +0.095 ns; macro inputs +0.124 ns with the macro derated 0.65 early | sign-off `slack` |
| power | at most 250 mW on the workload, 8 mW per macro included | 220.95 mW (222.45 on R5); the SRAM share is an estimate | sign-off `power`, `goals`, own `make power-breakdown` |
| clock network and registers | at most 85 mW on the workload | 74.29 mW (43.98 clock network, 30.31 registers; 76.39 on R5) | sign-off `goals` |
| ring clock | 25 MHz, asynchronous | met; crossings bounded by 9.433 ns | sign-off `slack`, `crossings`, `constrained` |
| port budgets | pix 3.4 ns, ch 5.1 ns, ring 16 ns, scan 4.7 / 16 ns, `scan_en` 16 ns in shift | met; port register skew 0.265 ns; `scan_en` in shift +9.036 ns setup at ss (+15.565 ns into the clock gates) and +0.994 ns hold at ff | sign-off `sdc`, `clocks`, `slack`, own `make macro-timing` |
| modes and corners | func and shift, ss / tt / ff | 42 of 42 slack items pass | sign-off `slack`, `corners` |
| clock insertion delay | 4.5 ns | 4.42 ns at ss, 2.44 at tt, 1.62 at ff | own `make check-clock-tree` |
| clock skew | 0.6 ns over registers and macro clock pins, gates in the tree | 0.499 ns at ss, 0.244 at tt, 0.160 at ff | own `make check-clock-tree` |
| outline | 1.4:1 at 58%, die at most 8,184,400 um2 (frozen) | core 3,335.46 x 2,382.72 um, die 3,375.70 x 2,424.49 um (8,184,351 um2), 58.4% | sign-off `placement`, `goals`, own `make check-floorplan` |
| size | about 93,000 instances, 13 macros (estimate) | 72,388 cells as placed, 58,690 in the patched copy's synthesis (58,863 in release 1.3's), 13 macros (by unit in doc/specification.rst, Size) | sign-off `size`, `placement`, `make unit-cells` |
| layers | signals met1 to met4, met5 for power | met5 signal wire 0 um | sign-off `routing` |
| reserved met4 tracks | no block shape on every fourth track; at least 300 running the full height | 0 shapes on 3,405 stretches, 344 of them full height in four corridors; abstract open in a 0.9 um slot on each; a 256-net chip bus routed across the abstract in R0, MX, MY and R180 with 0 violations | own `make check-routed`, `make check-abstract`, `make abstract-route` |
| clock trunks | met3 and met4 only, also below the clock gates | 0 segments below met3 on 2,867 trunk nets | own `make check-routed` |
| padding | one site beside scan flops and cells of 4+ inputs | 0 of 20,609 listed cells without it | own `make check-routed` |
| static IR drop | 3% per rail, 8 mW per macro | 0.33% (5.97 mV) on VDD, 0.32% (5.77 mV) on VSS at 221.0 mW, fed from the strap ends on the west and east edges; estimates, since the SRAM view is typical only | sign-off `power`, `ir` |
| grid current density | the technology LEF's average limits at 90 C | worst via4 1.31 mA a cut on VDD (+47% margin) and 1.52 mA on VSS (+39%), against 2.49 mA; every other layer at least 64% below its limit | own `make grid-current` |
| routing | no DRC marker, no open or short | 0 router violations, 0 opens, 0 shorts | sign-off `routing` |
| antennas | kit rules | 0 nets | sign-off `antenna` |
| DRC | kit deck, no marker | 0 markers | sign-off `drc` |
| LVS | GDS equals the database | 10 of 10 items pass | sign-off `lvs` |
| latency | 13 cycles issue to `ch_valid` | assertion held in every bench run | RTL assertion in `output_merge` |
| output rate | 98% from first to last output of a frame | 100% | bench workload, sign-off `goals` |
| input rate | 99% over the first 8 lines | 100% | bench workload, sign-off `goals` |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26/30 and 14/20 | 10 runs pass on the patched RTL; 99.8% / 98.8%; 27/30 and 18/20 on both RTLs (28/30 on R6, where mutant 4 was set aside); case `port_idle` passes with three seeds; four unit benches kill survivors 4, 98 and 106 | sign-off `bench`, `coverage`, `mutants`, own `make bench-port-idle`, `make mutant-kills` |
| equivalence | netlists equal to the RTL | ECO netlist = patched synthesis (sign-off `equiv`, own) and patched synthesis = patched RTL (own, in CI); ECO netlist = release 1.3's routed netlist outside the 16 changed registers' next state (own, in CI); release 1.3: placed = RTL and routed = placed; gated RTL = release 1.1's RTL with gates read as load enables | sign-off `equiv`, `make eco1-equivalence`, `make eco1-equivalence-release`, `make equivalence`, `make release-equivalence` |
| ECO 1 | the frozen layout kept; STATUS 0 in a core reset | pins, pin order, outline, placement and clock tree unchanged; 19 cells added and 19 removed (the old cone, listed), 0 resized, 0 moved, 73 nets rerouted, against bounds set from the patch; the fault test fails on release 1.3's RTL and routed netlist and passes on the patched RTL and the ECO's netlist; 4 directed tests pass on both copies | sign-off `frozen`, `goals`, own `make eco1-test*`, `make eco1-directed` |
| scan | full scan, 8 chains split by clock domain, every gate with `scan_en` as test enable | 14,310 flops on 8 chains; every chain shifts its length | own `make check-floorplan`, `make scan-shift` |
| reset | no control output unknown after reset | patched RTL and the ECO's scan netlist pass | own `make reset-sim`, `make reset-sim-netlist` (`eco1-` on the ECO) |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, reserved-track map | all built by `make eco1-views` from the ECO's database; models of both modes within 9 ps of the routed block | `make eco1-views`, `make eco1-view-timing` |

## Status

Release 1.4 rests on commit 5fda226. It is ECO 1 on release 1.3's routed database: release 1.3
returns a stale STATUS word for as long as the core is held in reset, against the interface note's
16-cycle bound and zero status in a core reset (doc/specification.rst, Change record). The RTL and
the flow scripts of release 1.3 are unchanged, so make rebuilds its database byte for byte (final
DEF 5a7aaf6e...), and the fix is a patch in `eco/` that a scripted ECO stage takes into that
database (doc/physical.rst, ECO 1).

Run R7, one `make signoff` from a clean checkout of commit 5fda226 into an empty build folder,
ended in SIGNOFF PASS under both configurations, with all 44 steps of that run passed in 2 h 35 min
([runs/r7_eco1.rst](runs/r7_eco1.rst)):

| configuration | database | result |
|---|---|---|
| `signoff/channel_pyramid.toml` | release 1.3's, rebuilt by `make final` (`build/flow/final.def`) | SIGNOFF PASS, 29 checks passed, the figures of R6 |
| `signoff/channel_pyramid_eco1.toml` | the ECO's (`build/eco1/flow/final.def`), with a `[frozen]` table against release 1.3's | SIGNOFF PASS, 30 checks passed (`frozen` among them) |

Every own check of the project also ran on the ECO's database and passed. The clean checkout had no
locked files beside it, so sign-off's `lock` was not applicable in R7; run beside them on a
checkout of the same files, it passes for both configurations, and rtl/ and the locked testbench
are unchanged. Nothing is listed in signoff/pending. The commits after 5fda226 change documents, the
lanes of CI and the name of the stamps' temporary file only.

The directed tests of ECO 1 found the interface note's window after a core reset's assertion one `ring_clk` cycle too long on both releases (a write 1.5 cycles after the
assertion is dropped and counted, where the note allowed up to 2 cycles); the design drops and
counts such a write correctly, and the note now gives 1 cycle (doc/verification.rst, ECO 1).
Releases 1.0 to 1.3 stay reproducible from their own commits.

| version | commit | sign-off run | what changed |
|---|---|---|---|
| 1.0 | 18545b9 | R3, SIGNOFF PASS | first release: the layout of R2; abstract with met4 slots on the reserved tracks; timing models of `func` and `shift` at three corners; scan description; one hand-off folder with a manifest |
| 1.1 | 3ab89ae | R4, SIGNOFF PASS | macro derated like the kit's cells (2.70 late, 0.65 early); supply pins only at the met5 strap ends, so sign-off measures the drop from the edges (0.72%); trial route of a chip bus through the abstract; power by group and unit; a new layout from the same RTL and floorplan |
| 1.2 | a1a5c32 | R5, SIGNOFF PASS | clock gating for power: 61 gates (26 SRAM ports, register groups of the gain table, merge FIFO, tile store, scheduler and front end), lanes and gain table raised to the region level of the tree; 222.45 mW from 295.34; proof against release 1.1's RTL; new case `port_idle` and four unit benches; `scan_en` into the gates listed as a miss |
| 1.3 | bd14b08 | R6, SIGNOFF PASS | macros in three columns, so that 344 reserved met4 tracks run the full height (44 on R5) and a 256-net chip bus crosses the abstract; merge queue entries placed in bands, each gate without copies; met5 straps of 3.2 um and a grid current density check; `scan_en` timed in shift; pins at release 1.2's places but `core_clk`; same RTL |
| 1.4 | 5fda226 | R7, SIGNOFF PASS under both configurations | ECO 1: STATUS reads 0 while the core is held in reset; 19 gates replace the 19 cells of the old cone of the 16 `ring_status` registers, on release 1.3's routed database with every other cell in place; same pins, outline, placement and clock tree; views rebuilt from the ECO's database |

Estimates and limits of what was checked:

- Timing, power and IR drop through the SRAMs rest on the macro's typical-only Liberty and are
  estimates. The SDC derates the macro by the kit's own spread between corners
  (doc/physical.rst, Macro derate), and its hold checks keep their typical value. Of the 72.9 mW
  that release 1.2 saves, 46.7 mW are the SRAM ports' clock edges in that view, which charges
  every edge the same whatever the port's state.
- The routed netlist is proved equal to the placed one, and the placed one to the RTL. A direct
  proof of the routed netlist against the RTL ends without an answer (doc/verification.rst). The
  proof of the gated RTL against release 1.1 leaves out the extra edge after a deselect and the
  macro clock pins as waveforms, which the assertions and the unit bench of the SRAM wrapper cover.
- Survivors 20 and 26 cannot change an output; survivors 98 and 106 and mutant 4 are caught only by
  unit benches outside the locked testbench (doc/verification.rst). Run `lane_refusal` catches
  release 1.1's `frac_x` mutant at the present alignment of fill and issue.
- The tree's 1,415 padding buffers are about a third of the clock network's 4,025 buffers, and the
  latest trees, below the lanes' raised gates, leave 0.08 ns of insertion delay in hand at ss.
- The design holds 72,388 cells as placed against an estimate of 93,000 with `LANES` at its
  maximum of 2 (doc/specification.rst, Size).
- The reserved stretches inside the macro columns end at macro halos and serve no chip net; only
  the 344 full-height ones do (doc/integration.rst, Reserved met4 tracks). The trial route needs the
  global router without capacity limits to keep the bus in the slots.
- `make grid-current` holds sign-off's IR currents against the average limits only, not the RMS
  ones, and the currents through the macro rings rest on sign-off's model of the macros.
- The ECO's netlist is proved equal to the patched RTL through the patched synthesized netlist,
  with `scan_en` and `scan_mode` at 0; its scan logic is proved only against release 1.3's routed
  netlist. Clock and reset glitches and the crossings are left out of both proofs, as in the base
  proof.
- In R7 sign-off's mutant check left mutant 4 a survivor on both RTLs (27 of 30), where R6 had set
  it aside by its rule for a RAM's idle pins (28 of 30). It lies in `sram_512x32.sv`, which the
  patch does not touch, and `make mutant-kills` catches it.
- The ECO stage needed neither antenna nor timing repair. Its antenna repair was tried only on a
  made-up pin list, and its timing repair, forced once on a scratch copy with a tighter slew margin,
  ended over the margin, so the stage stopped with an error as it should.
- The gain-copy tests judge the outputs against a unity-gain run of the same frame, not against the
  reference model, and no write before a core reset was seen applied twice, so the note's "possibly
  more than once" case was not reached.

CI (`make ci`) runs the flow at full size to the GDS and the views on every landing, then the ECO
stage on the routed database; its figures are the ones above, since the flow repeats exactly.

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`, is

    make ci

It runs in lanes side by side. Beside the flow at full size through the GDS, one lane runs the
function checks of sign-off (design, bench, coverage and mutants) on release 1.3's RTL and the
bench on the patched RTL, the case `port_idle`,
the unit benches with their mutants, the fault test of ECO 1 on both copies of the RTL and the
directed tests. After the flow, one lane runs the floorplan and scan check with its self-test, the
early sign-off on the placed design, the equivalence proofs from the RTL to release 1.3's routed
netlist with their self-test, and the routed-database, abstract and clock-tree checks and the trial
route of a chip bus. Beside it the ECO lane applies ECO 1, runs sign-off's layout, timing and frozen
checks and the routed-database check on the ECO's database, and proves the ECO's netlist against
the patched RTL and against release 1.3's. It ends with a count of passed and failed steps over all
lanes. From a clean checkout of commit d584533 it passed 25 of 25 steps in 24.7 minutes.

`make signoff` rebuilds the block from the RTL to the GDS and the hand-off views, tables the
models against the routed block, runs the whole sign-off, then the slack by path class
(`make macro-timing`), the power breakdown (`make power-breakdown`) and the grid current density
(`make grid-current`) on sign-off's own outputs, and the project's own checks, the proof against
release 1.1's RTL among them. It then applies ECO 1 (`make eco1-stage`), writes the views from the
ECO's database, runs the whole sign-off with `signoff/channel_pyramid_eco1.toml`, and repeats the
project's own checks on the ECO's database, with the fault and directed tests and the ECO's proofs.
It runs outside CI and took 2 h 35 min in R7.

Other targets: `make place`, `make route`, `make final` (GDS and views), `make views`,
`make view-timing`, `make unit-cells`, `make check-floorplan`, `make check-routed`,
`make check-abstract`, `make abstract-route`, `make macro-timing`, `make power-breakdown`,
`make grid-current`,
`make check-clock-tree`, `make scan-shift`, `make reset-sim`,
`make reset-sim-netlist`, `make equivalence`, `make release-equivalence`, `make bench-port-idle`,
`make mutant-tests`, `make mutant-kills`, `make targets` and `make checks-selftest`. The ECO has
`make eco1-sources` (both patched copies), `make eco1-synth`, `make eco1-stage`, `make eco1-views`,
`make eco1-test`, `make eco1-test-release`, `make eco1-test-netlist`, `make eco1-test-netlist-release`,
`make eco1-directed`, `make eco1-equivalence`, `make eco1-equivalence-release`, and `eco1-` before
each own check to run it on the ECO's database. `build/`
may be a link to a cache folder; every stage reruns when the content of its inputs changes.

## Hand-off

The hand-off of release 1.4 is the ECO's: `make eco1-views` writes the files that chip integration
takes into `build/eco1/views/`, from the ECO's database, as `make views` writes release 1.3's into
`build/views/`. They are described in doc/physical.rst (Hand-off views) and doc/integration.rst:

| file | contents |
|---|---|
| `channel_pyramid.gds` | layout |
| `channel_pyramid.lef` | abstract, met4 open in a slot along each reserved stretch |
| `channel_pyramid.v` | scan-inserted netlist without fill and tap cells |
| `channel_pyramid.scan_chains.txt` | scan chains and the port settings for shift |
| `channel_pyramid.func.sdc`, `channel_pyramid.shift.sdc` | mode constraints |
| `channel_pyramid.MODE.CORNER.lib` | timing models of `func` and `shift` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95 |
| `channel_pyramid.CORNER.spef` | parasitics at each corner |
| `channel_pyramid.reserved_tracks.txt` | reserved met4 stretches |
| `MANIFEST` | size and SHA-256 of every other file, and the commit |

## Tools

The project needs the sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst), OpenROAD
for pictures, KLayout for the GDS, Verilator, Python 3 and the sky130A kit (`$PDK_ROOT`) with the
OpenROAD flow's sky130hd platform (`$FLOW_HOME`).

## Documents

- [doc/specification.rst](doc/specification.rst): function, architecture, clocks, floorplan summary
  and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, transfers, conflicts and resets.
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, grid, reserved tracks and clock tree.
- [doc/integration.rst](doc/integration.rst): what the chip must provide.
- [doc/verification.rst](doc/verification.rst): bench, mutants and the project's own checks.
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them.
- [runs/runs.rst](runs/runs.rst): the runs that decided something, with their records.
