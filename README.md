# channel_pyramid

`channel_pyramid` is the fast channel-pyramid resampler of a pedestrian-detection camera SoC. It
takes two frame-interleaved 1080p60 camera streams at four pixels a cycle, computes eight feature
channels (luma, gradient magnitude and six orientation bins), sums them over 4x4 blocks into an
octave map, and resamples the map to eight scales per octave with a per-channel, per-scale gain.
It is one flat block in sky130hd at 106 MHz with 13 SRAM macros.

![Layout](doc/layout.png)

The picture shows the layout of release 1.3 (run R6) without its filler cells, drawn by
`make picture`: the line and partial-sum macros in the column at the west, the tile-store banks in
two columns, the lanes in the strip between them and the front end in the strip west of the first
tile column. Every reserved met4 track between and beside the columns runs the full height for the
chip's buses.

## Targets and results

Figures are sign-off's on run R6 (`make signoff` from a clean checkout of commit bd14b08)
unless the row names the project's own check. Run records are in [runs/](runs/runs.rst).

| target | limit | measured | check |
|---|---|---|---|
| core clock | 106 MHz (9.433 ns) at ss_100C_1v60, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.161 ns (func), +5.406 ns (shift); macro read data +1.720 ns with the macro derated 2.70 late; clock gate enables +0.631 ns | sign-off `slack`, own `make macro-timing` |
| hold | ff_n40C_1v95, 50 ps uncertainty | +0.095 ns; macro inputs +0.124 ns with the macro derated 0.65 early | sign-off `slack` |
| power | at most 250 mW on the workload, 8 mW per macro included | 220.95 mW (222.45 on R5); the SRAM share is an estimate | sign-off `power`, `goals`, own `make power-breakdown` |
| clock network and registers | at most 85 mW on the workload | 74.29 mW (43.98 clock network, 30.31 registers; 76.39 on R5) | sign-off `goals` |
| ring clock | 25 MHz, asynchronous | met; crossings bounded by 9.433 ns | sign-off `slack`, `crossings`, `constrained` |
| port budgets | pix 3.4 ns, ch 5.1 ns, ring 16 ns, scan 4.7 / 16 ns, `scan_en` 16 ns in shift | met; port register skew 0.265 ns; `scan_en` in shift +9.036 ns setup at ss (+15.565 ns into the clock gates) and +0.994 ns hold at ff | sign-off `sdc`, `clocks`, `slack`, own `make macro-timing` |
| modes and corners | func and shift, ss / tt / ff | 42 of 42 slack items pass | sign-off `slack`, `corners` |
| clock insertion delay | 4.5 ns | 4.42 ns at ss, 2.44 at tt, 1.62 at ff | own `make check-clock-tree` |
| clock skew | 0.6 ns over registers and macro clock pins, gates in the tree | 0.499 ns at ss, 0.244 at tt, 0.160 at ff | own `make check-clock-tree` |
| outline | 1.4:1 at 58%, die at most 8,184,400 um2 (frozen) | core 3,335.46 x 2,382.72 um, die 3,375.70 x 2,424.49 um (8,184,351 um2), 58.4% | sign-off `placement`, `goals`, own `make check-floorplan` |
| size | about 93,000 instances, 13 macros (estimate) | 72,388 cells as placed, 58,863 synthesized, 13 macros (by unit in doc/specification.rst, Size) | sign-off `size`, `placement`, `make unit-cells` |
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
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26/30 and 14/20 | 10 runs pass; 99.8% / 98.8%; 28/30 and 18/20; case `port_idle` passes with three seeds; four unit benches kill mutant 4 and survivors 98 and 106 | sign-off `bench`, `coverage`, `mutants`, own `make bench-port-idle`, `make mutant-kills` |
| equivalence | netlists equal to the RTL | final = synthesized (sign-off `equiv`); placed = RTL and routed = placed (own, in CI); gated RTL = release 1.1's RTL with gates read as load enables | sign-off `equiv`, `make equivalence`, `make release-equivalence` |
| scan | full scan, 8 chains split by clock domain, every gate with `scan_en` as test enable | 14,310 flops on 8 chains; every chain shifts its length | own `make check-floorplan`, `make scan-shift` |
| reset | no control output unknown after reset | RTL and scan netlist pass | own `make reset-sim`, `make reset-sim-netlist` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, reserved-track map | all built by `make views`; models of both modes within 9 ps of the routed block | `make views`, `make view-timing` |

## Status

Release 1.3 rests on commit bd14b08. Run R6, one `make signoff` from a clean checkout of that
commit into an empty build folder, ended in SIGNOFF PASS with all 30 applicable checks passed in
both modes and at the three corners, the goals of 250 mW and 85 mW among them, and all 19
steps of that run passed, the project's own checks among them
([runs/r6_signoff.rst](runs/r6_signoff.rst)). Nothing is listed in signoff/pending. `scan_en` is
held at 0 in func and timed in shift with its 16 ns budget into every scan flop and clock gate
(doc/integration.rst, Scan chains); release 1.2 held it to half a core period in func, which no
mode asks for, and listed that as a miss. Releases 1.0, 1.1 and 1.2 stay reproducible from their
own commits.

| version | commit | sign-off run | what changed |
|---|---|---|---|
| 1.0 | 18545b9 | R3, SIGNOFF PASS | first release: the layout of R2; abstract with met4 slots on the reserved tracks; timing models of `func` and `shift` at three corners; scan description; one hand-off folder with a manifest |
| 1.1 | 3ab89ae | R4, SIGNOFF PASS | macro derated like the kit's cells (2.70 late, 0.65 early); supply pins only at the met5 strap ends, so sign-off measures the drop from the edges (0.72%); trial route of a chip bus through the abstract; power by group and unit; a new layout from the same RTL and floorplan |
| 1.2 | a1a5c32 | R5, SIGNOFF PASS | clock gating for power: 61 gates (26 SRAM ports, register groups of the gain table, merge FIFO, tile store, scheduler and front end), lanes and gain table raised to the region level of the tree; 222.45 mW from 295.34; proof against release 1.1's RTL; new case `port_idle` and four unit benches; `scan_en` into the gates listed as a miss |
| 1.3 | bd14b08 | R6, SIGNOFF PASS | macros in three columns, so that 344 reserved met4 tracks run the full height (44 on R5) and a 256-net chip bus crosses the abstract; merge queue entries placed in bands, each gate without copies; met5 straps of 3.2 um and a grid current density check; `scan_en` timed in shift; pins at release 1.2's places but `core_clk`; same RTL |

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

CI (`make ci`) runs the flow at full size to the GDS and the views on every landing; its figures
are the ones above, since the flow repeats exactly.

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`, is

    make ci

It runs the function checks of sign-off (design, bench, coverage and mutants), the case
`port_idle` and the unit benches with their mutants, the flow at full
size through the GDS and the hand-off views, sign-off's layout and timing checks on the routed
design, the routed-database, abstract and clock-tree checks, the floorplan and scan check and its
self-test, the trial route of a chip bus through the abstract, the early sign-off on the placed
design, and the equivalence proofs from the RTL to the routed netlist with their self-test, and
ends with a count of passed and failed steps.

`make signoff` rebuilds the block from the RTL to the GDS and the hand-off views, tables the
models against the routed block, runs the whole sign-off, then the slack by path class
(`make macro-timing`), the power breakdown (`make power-breakdown`) and the grid current density
(`make grid-current`) on sign-off's own outputs, and the project's own checks, the proof against
release 1.1's RTL among them. It runs outside CI.

Other targets: `make place`, `make route`, `make final` (GDS and views), `make views`,
`make view-timing`, `make unit-cells`, `make check-floorplan`, `make check-routed`,
`make check-abstract`, `make abstract-route`, `make macro-timing`, `make power-breakdown`,
`make grid-current`,
`make check-clock-tree`, `make scan-shift`, `make reset-sim`,
`make reset-sim-netlist`, `make equivalence`, `make release-equivalence`, `make bench-port-idle`,
`make mutant-tests`, `make mutant-kills`, `make targets` and `make checks-selftest`. `build/`
may be a link to a cache folder; every stage reruns when the content of its inputs changes.

## Hand-off

`make views` writes the files that chip integration takes into `build/views/`, described in
doc/physical.rst (Hand-off views) and doc/integration.rst:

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
