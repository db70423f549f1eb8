# channel_pyramid

`channel_pyramid` is the fast channel-pyramid resampler of a pedestrian-detection camera SoC. It
takes two frame-interleaved 1080p60 camera streams at four pixels a cycle, computes eight feature
channels (luma, gradient magnitude and six orientation bins), sums them over 4x4 blocks into an
octave map, and resamples the map to eight scales per octave with a per-channel, per-scale gain.
It is one flat block in sky130hd at 106 MHz with 13 SRAM macros.

![Layout](doc/layout.png)

The picture shows the layout of release 1.5 (run R10) without its filler cells, drawn by
`make picture`. It shows the line and partial-sum macros in the column at the west, the tile-store
banks in two columns, the lanes in the strip between them and the front end in the strip west of
the first tile column. The merge queue's 16 entries stand as columns at the east side of the lane
strip, level with the output pins. Every reserved met4 track between and beside the columns runs
the full height for the chip's buses. The small marks spread over the strips and the tile columns'
channels are the groups of spare cells.

## Targets and results

Figures are sign-off's on run R10 (`make signoff` from a clean checkout of commit 22a2c0c, which is
release 1.5, beside the locked files) unless the row names the project's own check, which ran on the
same database. Run records are in [runs/](runs/runs.rst).

| target | limit | measured | check |
|---|---|---|---|
| core clock | 106 MHz (9.433 ns) at ss_100C_1v60, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.282 ns (func, input `ch_ready`; +0.122 on R8), +5.839 ns (shift); macro read data +1.145 ns with the macro derated 2.70 late; clock gate enables +0.503 ns (+0.121 on R8) | sign-off `slack`, own `make macro-timing` |
| hold | ff_n40C_1v95, 50 ps uncertainty | +0.085 ns; macro inputs +0.120 ns with the macro derated 0.65 early | sign-off `slack` |
| power | at most 250 mW on the workload, 8 mW per macro included | 220.44 mW (220.95 on R6); the SRAM share is an estimate; spare cells 0.008 uW of leakage | sign-off `power`, `goals`, own `make power-breakdown` |
| clock network and registers | at most 85 mW on the workload | 75.23 (44.98 clock network, 30.24 registers) mW (74.29 on R6, 73.67 on R8) | sign-off `goals` |
| ring clock | 25 MHz, asynchronous | met; crossings bounded by 9.433 ns | sign-off `slack`, `crossings`, `constrained` |
| port budgets | pix 3.4 ns, ch 5.1 ns, ring 16 ns, scan 4.7 / 16 ns, `scan_en` 16 ns in shift | met; port register skew 0.208 ns; `scan_en` in shift +14.031 ns setup at ss (+15.592 ns into the clock gates) and +0.439 ns hold at ff (+1.009 ns into the gates) | sign-off `sdc`, `clocks`, `slack`, own `make macro-timing` |
| modes and corners | func and shift, ss / tt / ff | 42 of 42 slack items pass | sign-off `slack`, `corners` |
| clock insertion delay | 4.5 ns | 4.27 ns at ss, 2.35 at tt, 1.56 at ff (4.42 at ss on R6, 4.18 on R8) | own `make check-clock-tree` |
| clock skew | 0.6 ns over registers and macro clock pins, gates in the tree | 0.515 ns at ss, 0.261 at tt, 0.174 at ff | own `make check-clock-tree` |
| outline | 1.4:1 at 58%, die at most 8,184,400 um2 (frozen) | core 3,335.46 x 2,382.72 um, die 3,375.70 x 2,424.49 um (8,184,351 um2); placed utilization 57.3%, of which spares 0.23% | sign-off `placement`, `goals`, own `make check-floorplan` |
| size | about 93,000 instances, 13 macros (estimate) | 71,104 standard cells as placed (72,388 on R6) without the 1,877 spare cells, 58,690 in synthesis, 13 macros (by unit in doc/specification.rst, Size) | sign-off `size`, `placement`, `make unit-cells` |
| spare cells | groups on a grid of about 200 um over the strips, two or three in each tile-column space, none in the front-end channels; every functional register outside them within 200 um; ECO 1's cone mappable | 120 groups, 1,877 cells, every input tied and output open, none on a chain, dont_touch on every gate; farthest register 199.0 um; 160 front-end capture flops out of reach; ECO 1's cone at most 191.8 um, its nets within their limits (control nets 0.173 and 0.171 pF against 0.190); no spare removed, resized or moved after legalization | own `make check-floorplan`, `make spare-trace`, `make spare-eco-case` |
| layers | signals met1 to met4, met5 for power | met5 signal wire 0 um | sign-off `routing` |
| reserved met4 tracks | no block shape on every fourth track; at least 300 running the full height | 0 shapes on 3,405 stretches, 344 of them full height in four corridors; abstract open in a 0.9 um slot on each; a 256-net chip bus routed across the abstract in R0, MX, MY and R180 with 0 violations | own `make check-routed`, `make check-abstract`, `make abstract-route` |
| clock trunks | met3 and met4 only, also below the clock gates | 0 segments below met3 on 2,898 trunk nets | own `make check-routed` |
| padding | one site beside scan flops and cells of 4+ inputs | 0 of 21,031 listed cells without it, 415 spares among them | own `make check-routed` |
| global-route overflow | no worse than R6 (274 edges) | 243 edges over their adjusted capacity by one or two tracks after the first route (415 on R8), most of them between the merge queue's box and the mouth of column B's upper channel; detailed routing clears them | flow log, congestion maps in runs/r10_release15.rst |
| static IR drop | 3% per rail, 8 mW per macro | 0.35% (6.38 mV) on VDD, 0.34% (6.16 mV) on VSS at 220.4 mW, fed from the strap ends on the west and east edges; estimates, since the SRAM view is typical only | sign-off `power`, `ir` |
| grid current density | the technology LEF's average limits at 90 C | worst via4 1.31 mA a cut on VDD (+47% margin) and 1.52 mA on VSS (+39%), against 2.49 mA; every other layer at least 64% below its limit | own `make grid-current` |
| routing | no DRC marker, no open or short | 0 router violations, 0 opens, 0 shorts | sign-off `routing` |
| antennas | kit rules | 0 nets | sign-off `antenna` |
| DRC | kit deck, no marker | 0 markers | sign-off `drc` |
| LVS | GDS equals the database | 10 of 10 items pass | sign-off `lvs` |
| latency | 13 cycles issue to `ch_valid` | assertion held in every bench run | RTL assertion in `output_merge` |
| output rate | 98% from first to last output of a frame | 100% | bench workload, sign-off `goals` |
| input rate | 99% over the first 8 lines | 100% | bench workload, sign-off `goals` |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26/30 and 14/20 | 10 runs pass; 99.8% / 98.8%; 27/30 and 18/20; case `port_idle` passes with three seeds; four unit benches kill survivors 4, 98 and 106 | sign-off `bench`, `coverage`, `mutants`, own `make bench-port-idle`, `make mutant-kills` |
| STATUS in a core reset | 0 (ECO 1) | the fault test fails on release 1.3's RTL and passes on the RTL and the routed netlist; 4 directed tests pass on both | own `make status-reset-test`, `make status-reset-test-netlist`, `make status-reset-release13`, `make directed-tests` |
| equivalence | netlists equal to the RTL | routed = synthesized (sign-off `equiv`, own routed = placed); placed = RTL (own); RTL = release 1.3's RTL outside the 16 `ring_status` registers' next state; gated RTL = release 1.1's RTL with gates read as load enables | sign-off `equiv`, `rtl`, `make equivalence`, `make release13-equivalence`, `make release-equivalence` |
| scan | full scan, 8 chains split by clock domain, every gate with `scan_en` as test enable | 14,310 flops on 8 chains, 240 spare flops off-chain; every chain shifts its length | own `make check-floorplan`, `make scan-shift` |
| reset | no control output unknown after reset | RTL and the scan netlist pass | own `make reset-sim`, `make reset-sim-netlist` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, reserved-track map, spare list | all built by `make views`; models of both modes within 8 ps of the routed block | `make views`, `make view-timing` |

## Status

Release 1.5 is commit 22a2c0c and rests on run R10. It is the next base after release 1.4: ECO 1 is
in the RTL (`config_crossing.sv`, exactly the change of release 1.4, which release 1.3 lacks: STATUS
kept a stale word while the core was held in reset), and the layout is built again from it with
1,877 spare cells, so that a fix found after this base can be made in the metal layers alone
(doc/specification.rst, Spare cells). Function, ports, pins, outline, macro placement, strips and
channels, constraints, limits and clock plan are those of release 1.3. The merge queue's entries are
placed as columns instead of release 1.3's bands, and the clock tree cuts and gathers a small gate's
registers within one local group's span (doc/floorplan.rst, Placement guides; doc/physical.rst,
Clock tree).

Run R10, one `make signoff` from a clean checkout of commit 22a2c0c into an empty build folder,
beside the locked files, ended in SIGNOFF PASS with 30 checks passed, `lock` and `record` among
them, and all 25 of its steps passed in 76 min ([runs/r10_release15.rst](runs/r10_release15.rst)).
runs/signoff.csv was renewed first by sign-off's `--record` with the layout, timing and power checks
on the same database built in a working tree (final DEF 6bf93bb7..., the same there and in R10).
Every target of release 1.3 holds on R10's database, the global-route overflow among them: 243
edges after the first route against R6's 274. The commits after 22a2c0c change the README, the
documents, the run records and the pictures only. Nothing is listed in signoff/pending.

The first layout of release 1.5 (runs R8 and R9, commits 02ec429 and e385f6c, the queue in bands)
met every check of `make signoff` in R9, but left 415 edges after the first global route, all at the
queue's box. With one band an entry, every bit's write data and read mux ran the box's height and
entered it across its west edge; with one column an entry, they run along the rows, in from the
lanes and out towards the east pins. Over three placements of the same netlist with R8's clock
tree the columns gave 21 to 196 edges against 305 and 415 for bands, and the release's tree gives
243 at the default placement ([runs/r10_release15.rst](runs/r10_release15.rst)). With R8's tree the
columns took the clock insertion to 4.79 ns; the tree's cut of each entry into two pieces and its
bound on gathering a gate's registers took it to 4.27 ns.

Open or weaker than before:

- **Queue gate copies.** The queue's 16 entry gates have 61 cells (16 on R8), and the clock
  network takes 44.98 mW against 43.42 mW on R8, within the goal.
- **Spare reach.** The farthest functional register is 199.0 um from a spare group (197.5 um on
  R8), and ECO 1's two control nets take 0.173 and 0.171 pF of the 0.190 pF of `and2_2` (0.138 and
  0.136 pF on R8).
- **Own slack table.** `make macro-timing`'s summary row of other paths leaves out the paths that
  end at an output and misses the `ch_ready` path; its worst-path list shows both. Its output path
  (+0.211 ns) and sign-off's output check (+0.414 ns) differ by 0.2 ns, not looked into.

Spares go beyond the plan in two places, for reach: two groups stand along the west edge of the
merge queue's box, whose inner registers the moved grid points no longer reach, and the wide
channel between each bank's macros takes three groups. The front-end channels' 160 capture flops
are out of reach of a metal-only fix, as planned.

Every release stays reproducible from its own commit: check it out and run `make signoff` (release
1.4 applies ECO 1 to release 1.3's rebuilt database and signs off both).

| version | commit | sign-off run | what changed |
|---|---|---|---|
| 1.0 | 18545b9 | R3, SIGNOFF PASS | first release: the layout of R2; abstract with met4 slots on the reserved tracks; timing models of `func` and `shift` at three corners; scan description; one hand-off folder with a manifest |
| 1.1 | 3ab89ae | R4, SIGNOFF PASS | macro derated like the kit's cells (2.70 late, 0.65 early); supply pins only at the met5 strap ends, so sign-off measures the drop from the edges (0.72%); trial route of a chip bus through the abstract; power by group and unit; a new layout from the same RTL and floorplan |
| 1.2 | a1a5c32 | R5, SIGNOFF PASS | clock gating for power: 61 gates (26 SRAM ports, register groups of the gain table, merge FIFO, tile store, scheduler and front end), lanes and gain table raised to the region level of the tree; 222.45 mW from 295.34; proof against release 1.1's RTL; new case `port_idle` and four unit benches; `scan_en` into the gates listed as a miss |
| 1.3 | bd14b08 | R6, SIGNOFF PASS | macros in three columns, so that 344 reserved met4 tracks run the full height (44 on R5) and a 256-net chip bus crosses the abstract; merge queue entries placed in bands, each gate without copies; met5 straps of 3.2 um and a grid current density check; `scan_en` timed in shift; pins at release 1.2's places but `core_clk`; same RTL |
| 1.4 | 5fda226 | R7, SIGNOFF PASS under both configurations | ECO 1: STATUS reads 0 while the core is held in reset; 19 gates replace the 19 cells of the old cone of the 16 `ring_status` registers, on release 1.3's routed database with every other cell in place; same pins, outline, placement and clock tree; views rebuilt from the ECO's database |
| 1.5 | 22a2c0c | R10, SIGNOFF PASS, every step of make signoff | ECO 1 in the RTL; a new layout with 120 groups of spare cells (1,877 cells) for metal-only fixes; merge queue entries placed in columns and the clock tree's gathering bounded by a group's span, so that the first global route stays within R6's overflow; the ECO's patches, stage and second configuration removed; one sign-off configuration; same pins, outline, macro placement and constraints. The first layout of 1.5 (queue in bands) is commit e385f6c, run R9 |

Estimates and limits of what was checked:

- Timing, power and IR drop through the SRAMs rest on the macro's typical-only Liberty and are
  estimates. The SDC derates the macro by the kit's own spread between corners
  (doc/physical.rst, Macro derate), and its hold checks keep their typical value.
- The routed netlist is proved equal to the placed one, and the placed one to the RTL. A direct
  proof of the routed netlist against the RTL ends without an answer (doc/verification.rst). The
  proof against release 1.3's RTL compares two synthesized netlists without scan, and leaves out
  clock and reset glitches and the crossings.
- Survivors 20 and 26 cannot change an output; survivors 98 and 106 and mutant 4 are caught only by
  unit benches outside the locked testbench (doc/verification.rst).
- ECO 1's acceptance case estimates the new nets on spanning trees between cell centres with the
  platform's wire capacitance. No metal-only ECO has yet been routed on this base, and the first
  one's `[frozen]` table and goals are planned, not run.
- The reserved stretches inside the macro columns end at macro halos and serve no chip net; only
  the 344 full-height ones do (doc/integration.rst, Reserved met4 tracks). The trial route needs the
  global router without capacity limits to keep the bus in the slots.
- `make grid-current` holds sign-off's IR currents against the average limits only, not the RMS
  ones, and the currents through the macro rings rest on sign-off's model of the macros.
- The gain-copy tests judge the outputs against a unity-gain run of the same frame, not against the
  reference model, and no write before a core reset was seen applied twice, so the note's "possibly
  more than once" case was not reached.
- The design holds 71,104 cells as placed against an estimate of 93,000 with `LANES` at its
  maximum of 2 (doc/specification.rst, Size).

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`, is

    make ci

It runs in lanes side by side. Beside the flow at full size through the GDS and the views, one
lane runs the function checks of sign-off (design, bench, coverage and mutants), the case
`port_idle`, the unit benches with their mutants, the fault test of ECO 1 on the RTL and on release
1.3's RTL, the directed tests and their self-tests. After the flow, the floorplan and scan check
runs with its self-test; then one lane runs the early sign-off on the placed design, the
equivalence proofs with their self-test, the routed-database, abstract and clock-tree checks, the
trial route of a chip bus, the spare trace and ECO 1's case on the spares with their self-tests,
and beside it another runs sign-off's layout and timing checks on the routed database. It ends with
a count of passed and failed steps over all lanes. From a clean checkout of commit 6002eab with an empty HOME it passed 24 of 24 steps in
27.8 minutes, with the same final DEF as R10 (6bf93bb7...).

`make signoff` rebuilds the block from the RTL to the GDS and the hand-off views, tables the
models against the routed block, runs the whole sign-off, then the slack by path class
(`make macro-timing`), the power breakdown (`make power-breakdown`) and the grid current density
(`make grid-current`) on sign-off's own outputs, and the project's own checks: the floorplan,
routed-database, abstract and clock-tree checks, the scan shift, the spare trace and ECO 1's case,
the reset simulations, the ECO 1 benches on the routed netlist, the bench case `port_idle`, the
unit benches, the proofs against release 1.1's and release 1.3's RTL, and the targets table. It runs
outside CI and took 76 minutes in R10.

Other targets: `make place`, `make route`, `make final` (GDS and views), `make views`,
`make view-timing`, `make unit-cells`, `make check-floorplan`, `make check-routed`,
`make check-abstract`, `make abstract-route`, `make macro-timing`, `make power-breakdown`,
`make grid-current`, `make check-clock-tree`, `make scan-shift`, `make reset-sim`,
`make reset-sim-netlist`, `make spare-list`, `make spare-trace`, `make spare-eco-case`,
`make status-reset-test`, `make status-reset-test-netlist`, `make status-reset-release13`,
`make directed-tests`, `make directed-tests-netlist`, `make equivalence`,
`make release-equivalence`, `make release13-equivalence`, `make bench-port-idle`,
`make mutant-tests`, `make mutant-kills`, `make targets` and `make checks-selftest`. `build/` may be
a link to a cache folder; every stage reruns when the content of its inputs changes.

## Hand-off

`make views` writes the files that chip integration takes into `build/views/`. They are described
in doc/physical.rst (Hand-off views) and doc/integration.rst, which also says what changed from
release 1.4:

| file | contents |
|---|---|
| `channel_pyramid.gds` | layout |
| `channel_pyramid.lef` | abstract, met4 open in a slot along each reserved stretch |
| `channel_pyramid.v` | scan-inserted netlist without fill and tap cells, spares included |
| `channel_pyramid.scan_chains.txt` | scan chains, the port settings for shift and the off-chain spare flops |
| `channel_pyramid.spares.txt` | spare cells: instance, cell, place and group |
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

- [doc/specification.rst](doc/specification.rst): function, architecture, clocks, floorplan summary,
  spare cells and budgets.
- [doc/interface.rst](doc/interface.rst): ports, registers, transfers, conflicts and resets.
- [doc/floorplan.rst](doc/floorplan.rst): floorplan, grid, reserved tracks and clock tree.
- [doc/integration.rst](doc/integration.rst): what the chip must provide.
- [doc/verification.rst](doc/verification.rst): bench, mutants and the project's own checks.
- [doc/design_review.rst](doc/design_review.rst): review findings and the runs that cover them.
- [runs/runs.rst](runs/runs.rst): the runs that decided something, with their records.
