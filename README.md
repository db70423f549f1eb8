# channel_pyramid

`channel_pyramid` is the fast channel-pyramid resampler of a pedestrian-detection camera SoC. It
takes two frame-interleaved 1080p60 camera streams at four pixels a cycle, computes eight feature
channels (luma, gradient magnitude and six orientation bins), sums them over 4x4 blocks into an
octave map, and resamples the map to eight scales per octave with a per-channel, per-scale gain.
It is one flat block in sky130hd at 106 MHz with 13 SRAM macros.

![Layout](doc/layout.png)

The picture shows the layout of release 1.0 (run R3, the same DEF as run R2) without its filler
cells, drawn by `make picture`: the tile-store banks in two rows at the top, the line and
partial-sum macros at the south-west, the lanes in the strips between the macro rows and the front
end east of the lower macros.

## Targets and results

Figures are sign-off's on run R3 (`make signoff` from a clean checkout of commit 18545b9, RTL
frozen at commit 999205d) unless the row names the project's own check. R3's layout is byte for
byte that of run R2. Run records are in [runs/](runs/runs.rst).

| target | limit | measured | check |
|---|---|---|---|
| core clock | 106 MHz (9.433 ns) at ss_100C_1v60, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.154 ns (func), +6.86 ns (shift) | sign-off `slack` |
| hold | ff_n40C_1v95, 50 ps uncertainty | +0.088 ns | sign-off `slack` |
| ring clock | 25 MHz, asynchronous | met; crossings bounded by 9.433 ns | sign-off `slack`, `crossings`, `constrained` |
| port budgets | pix 3.4 ns, ch 5.1 ns, ring 16 ns, scan 4.7 / 16 ns | met; port register skew 0.158 ns | sign-off `sdc`, `clocks` |
| modes and corners | func and shift, ss / tt / ff | 42 of 42 slack items pass | sign-off `slack`, `corners` |
| clock insertion delay | 4.5 ns | 4.31 ns at ss, 2.39 at tt, 1.59 at ff | own `make check-clock-tree` |
| clock skew | 0.6 ns over registers and macro clock pins | 0.394 ns at ss, 0.211 at tt, 0.139 at ff | own `make check-clock-tree` |
| outline | 1.4:1 at 58%, die at most 8,184,400 um2 (frozen) | core 3,335.46 x 2,382.72 um, die 3,375.70 x 2,424.49 um (8,184,351 um2), 58.4% | sign-off `placement`, `goals`, own `make check-floorplan` |
| size | about 93,000 instances, 13 macros (estimate) | 71,556 cells as placed, 60,495 synthesized, 13 macros (by unit in doc/specification.rst, Size) | sign-off `size`, `placement`, `make unit-cells` |
| layers | signals met1 to met4, met5 for power | met5 signal wire 0 um | sign-off `routing` |
| reserved met4 tracks | no block shape on every fourth track | 0 shapes on 3,401 stretches; abstract open in a 0.9 um slot on each | own `make check-routed`, `make check-abstract` |
| clock trunks | met3 and met4 only | 0 segments below met3 on 1,813 trunk nets | own `make check-routed` |
| padding | one site beside scan flops and cells of 4+ inputs | 0 of 22,190 listed cells without it | own `make check-routed` |
| static IR drop | 3% per rail, 8 mW per macro | 0.069% (1.24 mV) at 294.6 mW with every met5 strap as a supply; about 0.85% (1.6% at most) fed from the edge pins, derived in doc/floorplan.rst; estimates, since the SRAM view is typical only | sign-off `power`, `ir` |
| routing | no DRC marker, no open or short | 0 router violations, 0 opens, 0 shorts | sign-off `routing` |
| antennas | kit rules | 0 nets | sign-off `antenna` |
| DRC | kit deck, no marker | 0 markers over 236 rules | sign-off `drc` |
| LVS | GDS equals the database | 10 of 10 items pass | sign-off `lvs` |
| latency | 13 cycles issue to `ch_valid` | assertion held in every bench run | RTL assertion in `output_merge` |
| output rate | 98% from first to last output of a frame | 100% | bench workload, sign-off `goals` |
| input rate | 99% over the first 8 lines | 100% | bench workload, sign-off `goals` |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26/30 and 14/20 | 10 runs pass; 99.8% / 99.1%; 28/30 and 20/20 | sign-off `bench`, `coverage`, `mutants` |
| equivalence | netlists equal to the RTL | final = synthesized (sign-off `equiv`); placed = RTL and routed = placed (own, in CI) | sign-off `equiv`, `make equivalence` |
| scan | full scan, 8 chains split by clock domain | 14,284 flops on 8 chains; every chain shifts its length | own `make check-floorplan`, `make scan-shift` |
| reset | no control output unknown after reset | RTL and scan netlist pass | own `make reset-sim`, `make reset-sim-netlist` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, reserved-track map | all built by `make views`; models of both modes within 7 ps of the routed block | `make views`, `make view-timing` |

## Status

Release 1.0 rests on commit 18545b9. Run R3, one `make signoff` from a clean checkout
of that commit into an empty build folder, ended in SIGNOFF PASS with all 30 applicable checks
passed in both modes and at the three corners and the frozen outline within its goal, and all 11
steps of that run passed, the project's 8 own checks among them. The RTL and the outline are frozen
(RTL at commit 999205d), and no item is pending.

| version | commit | sign-off run | what changed |
|---|---|---|---|
| 1.0 | 18545b9 | R3, SIGNOFF PASS | first release: the layout of R2; abstract with met4 slots on the reserved tracks; timing models of `func` and `shift` at three corners; scan description; one hand-off folder with a manifest |

Estimates and limits of what was checked:

- Timing, power and IR drop through the SRAMs rest on the macro's typical-only Liberty and are
  estimates.
- Sign-off's IR figure takes each met5 strap as a supply over its whole length. Fed from its edge
  pins, as the chip will feed it, the block drops about 0.85% per rail by derivation
  (doc/floorplan.rst); no tool run measures that figure.
- The routed netlist is proved equal to the placed one, and the placed one to the RTL. A direct
  proof of the routed netlist against the RTL ends without an answer (doc/verification.rst).
- Mutants 20 and 27 survive and cannot change an output (doc/verification.rst). Run `lane_refusal`
  catches mutant 2 for any fill or issue timing from 12 cycles earlier to 11 cycles later.
- The design holds 71,556 cells as placed against an estimate of 93,000 with `LANES` at its
  maximum of 2 (doc/specification.rst, Size).
- No chip-level route through the abstract's met4 slots has been tried.

CI (`make ci`) runs the flow at full size to the GDS and the views on every landing; its figures
are the ones above, since the flow repeats exactly.

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`, is

    make ci

It runs the function checks of sign-off (design, bench, coverage and mutants), the flow at full
size through the GDS and the hand-off views, sign-off's layout and timing checks on the routed
design, the routed-database, abstract and clock-tree checks, the floorplan and scan check and its
self-test, the early sign-off on the placed design, and the equivalence proofs from the RTL to the
routed netlist with their self-test, and ends with a count of passed and failed steps.

`make signoff` rebuilds the block from the RTL to the GDS and the hand-off views, tables the
models against the routed block, and runs the whole sign-off and the project's own checks. It runs
outside CI.

Other targets: `make place`, `make route`, `make final` (GDS and views), `make views`,
`make view-timing`, `make unit-cells`, `make check-floorplan`, `make check-routed`,
`make check-abstract`, `make check-clock-tree`, `make scan-shift`, `make reset-sim`,
`make reset-sim-netlist`, `make equivalence`, `make targets` and `make checks-selftest`. `build/`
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
