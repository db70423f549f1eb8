# channel_pyramid

`channel_pyramid` is the fast channel-pyramid resampler of a pedestrian-detection camera SoC. It
takes two frame-interleaved 1080p60 camera streams at four pixels a cycle, computes eight feature
channels (luma, gradient magnitude and six orientation bins), sums them over 4x4 blocks into an
octave map, and resamples the map to eight scales per octave with a per-channel, per-scale gain.
It is one flat block in sky130hd at 106 MHz with 13 SRAM macros.

![Layout](doc/layout.png)

The picture shows the layout of release 1.6 (run R11) without its filler cells, drawn by
`make picture`. It shows the line and partial-sum macros in the column at the west, the tile-store
banks in two columns, the lanes in the strip between them and the front end in the strip west of
the first tile column. The merge queue's 16 entries stand as columns at the east side of the lane
strip, level with the output pins. Every reserved met4 track between and beside the columns runs
the full height for the chip's buses. The small marks spread over the strips and the tile columns'
channels are the groups of spare cells.

## Targets and results

Figures are sign-off's on run R11 (`make signoff` from a clean checkout of commit 4760d71, which is
release 1.6, beside the locked files) unless the row names the project's own check, which ran on the
same database. Run records are in [runs/](runs/runs.rst).

| target | limit | measured | check |
|---|---|---|---|
| core clock | 106 MHz (9.433 ns) at ss_100C_1v60, 5% OCV, 0.3 ns setup uncertainty | setup slack +0.559 ns (func, input `ch_ready`; +0.282 on R10), +3.385 ns (shift, a crossing through its hold buffers; +5.839 on R10); macro read data +1.513 ns with the macro derated 2.70 late; clock gate enables +0.772 ns | sign-off `slack`, own `make macro-timing` |
| hold | ff_n40C_1v95, 50 ps uncertainty, in both modes | +0.074 ns (a macro input with the macro derated 0.65 early; +0.085 on R10); the 23 crossings from `ring_clk` into `core_clk` registers in `shift`, no longer cut, +1.10 ns at ss and +0.23 ns at ff | sign-off `slack`, own `make macro-timing` |
| power | at most 250 mW on the workload, 8 mW per macro included | 219.06 mW (220.44 on R10); the SRAM share is an estimate; spare cells 0.008 uW of leakage | sign-off `power`, `goals`, own `make power-breakdown` |
| clock network and registers | at most 85 mW on the workload | 73.38 (43.28 clock network, 30.11 registers) mW (75.23 on R10) | sign-off `goals` |
| ring clock | 25 MHz, asynchronous | met; crossings bounded by 9.433 ns | sign-off `slack`, `crossings`, `constrained` |
| port budgets | pix 3.4 ns, ch 5.1 ns, ring 16 ns, scan 4.7 / 16 ns, `scan_en` 16 ns in shift | met; port register skew 0.246 ns; `scan_en` in shift +13.719 ns setup at ss (+16.075 ns into the clock gates) and +0.469 ns hold at ff (+0.992 ns into the gates) | sign-off `sdc`, `clocks`, `slack`, own `make macro-timing` |
| modes and corners | func and shift, ss / tt / ff | 42 of 42 slack items pass | sign-off `slack`, `corners` |
| clock insertion delay | 4.5 ns | 4.16 ns at ss, 2.29 at tt, 1.53 at ff (4.27 at ss on R10) | own `make check-clock-tree` |
| clock skew | 0.6 ns over registers and macro clock pins, gates in the tree | 0.486 ns at ss, 0.237 at tt, 0.162 at ff | own `make check-clock-tree` |
| outline | 1.4:1 at 58%, die at most 8,184,400 um2 (frozen) | core 3,335.46 x 2,382.72 um, die 3,375.70 x 2,424.49 um (8,184,351 um2); placed utilization 57.3%, of which spares 0.24% | sign-off `placement`, `goals`, own `make check-floorplan` |
| size | about 93,000 instances, 13 macros (estimate) | 71,025 standard cells as placed without the 1,890 spare cells, 59,112 in synthesis, 13 macros (by unit in doc/specification.rst, Size) | sign-off `size`, `placement`, `make unit-cells` |
| spare cells | groups on a grid of about 200 um over the strips, two or three in each tile-column space, none in the front-end channels; every functional register outside them within 200 um; ECO 1's cone mappable | 120 groups, 1,890 cells, every input tied and output open, none on a chain, dont_touch on every gate; farthest register 197.5 um; 160 front-end capture flops out of reach; ECO 1's cone at most 152.1 um, its nets within their limits (control nets 0.094 pF against 0.190); no spare removed, resized or moved after legalization | own `make check-floorplan`, `make spare-trace`, `make spare-eco-case` |
| layers | signals met1 to met4, met5 for power | met5 signal wire 0 um | sign-off `routing` |
| reserved met4 tracks | no block shape on every fourth track; at least 300 running the full height | 0 shapes on 3,405 stretches, 344 of them full height in four corridors; abstract open in a 0.9 um slot on each; a 256-net chip bus routed across the abstract in R0, MX, MY and R180 with 0 violations | own `make check-routed`, `make check-abstract`, `make abstract-route` |
| clock trunks | met3 and met4 only, also below the clock gates | 0 segments below met3 on 2,612 trunk nets | own `make check-routed` |
| padding | one site beside scan flops and cells of 4+ inputs | 0 of 20,981 listed cells without it, 430 spares among them | own `make check-routed` |
| global-route overflow | no worse than R6 (274 edges) | 41 edges over their adjusted capacity by one or two tracks after the first route (243 on R10), between the merge queue's box and the mouth of column B's upper channel; detailed routing clears them | flow log, congestion map in runs/r11_release16.rst |
| static IR drop | 3% per rail, 8 mW per macro | 0.35% (6.33 mV) on VDD, 0.34% (6.12 mV) on VSS at 219.1 mW, fed from the strap ends on the west and east edges; estimates, since the SRAM view is typical only | sign-off `power`, `ir` |
| grid current density | the technology LEF's average limits at 90 C | worst via4 1.31 mA a cut on VDD (+47% margin) and 1.49 mA on VSS (+40%), against 2.49 mA; every other layer at least 64% below its limit | own `make grid-current` |
| routing | no DRC marker, no open or short | 0 router violations, 0 opens, 0 shorts | sign-off `routing` |
| antennas | kit rules | 0 nets | sign-off `antenna` |
| DRC | kit deck, no marker | 0 markers | sign-off `drc` |
| LVS | GDS equals the database | 10 of 10 items pass | sign-off `lvs` |
| latency | 13 cycles issue to `ch_valid` | assertion held in every bench run | RTL assertion in `output_merge` |
| output rate | 98% from first to last output of a frame | 100% | bench workload, sign-off `goals` |
| input rate | 99% over the first 8 lines | 100% | bench workload, sign-off `goals` |
| bench, coverage, mutants | all runs pass; 90% lines and branches; 26/30 and 14/20 | 10 runs pass; 99.8% / 98.8%; 28/30 and 18/20; case `port_idle` passes with three seeds; four unit benches kill survivors 4, 98 and 106 | sign-off `bench`, `coverage`, `mutants`, own `make bench-port-idle`, `make mutant-kills` |
| core reset and the ring | STATUS 0 in a core reset (ECO 1); a crossing write after the release window and the 12-cycle spacing applied | the fault test fails on release 1.3's RTL, `reset_in_flight` (160 resets with a write in flight) fails on release 1.5's; both pass on the RTL and the routed netlist, with the other 4 directed tests | own `make status-reset-test`, `make status-reset-test-netlist`, `make status-reset-release13`, `make directed-tests`, `make directed-tests-netlist`, `make directed-release15` |
| equivalence | netlists equal to the RTL | routed = synthesized (sign-off `equiv`, own routed = placed); placed = RTL (own); RTL = release 1.3's RTL outside the next state of the 16 `ring_status` registers and `write_pending`, with `write_waiting` taken out of 1.3; gated RTL = release 1.1's RTL with gates read as load enables, the same cut | sign-off `equiv`, `rtl`, `make equivalence`, `make release13-equivalence`, `make release-equivalence` |
| scan | full scan, 8 chains split by clock domain, every gate with `scan_en` as test enable | 14,309 flops on 8 chains, 240 spare flops off-chain; every chain shifts its length | own `make check-floorplan`, `make scan-shift` |
| reset | no control output unknown after reset | RTL and the scan netlist pass | own `make reset-sim`, `make reset-sim-netlist` |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, reserved-track map, spare list | all built by `make views`; models of both modes within 8 ps of the routed block | `make views`, `make view-timing` |

## Status

Release 1.6 is commit 4760d71 and rests on run R11. It mends two faults of release 1.5:

- **Crossing write after a core reset.** A write still in its handshake when `core_rst_n` fell was
  held through the reset and sent again after the release, and its handshake then dropped any
  write that arrived in the next 8 core plus 5 ring cycles, although the interface note allows
  drops only within three ring plus three core cycles of the release. The ring side now ends the
  handshake while it sees the core in reset (`rtl/config_crossing.sv`), and a write in flight at
  the assertion is not applied after the release, as the note allows (doc/interface.rst, Resets).
  The new directed test `reset_in_flight` fails on release 1.5's RTL and passes on the RTL and the
  routed netlist.
- **Hold between the clocks in test mode.** The `shift` constraints cut hold from `ring_clk` to
  `core_clk`, where a capture cycle clocks both in phase and the core registers fed by ring
  registers see the edge about 2.9 ns later at ss. On R10's database those 23 paths missed hold by
  up to 2.23 ns. The cuts are gone, and a flow stage after the clock tree repairs hold under
  `shift` (89 buffers), so both domains may capture in one cycle (doc/integration.rst, Scan chains).

The layout is built again from the RTL rather than changed in the metal layers, because the hold
repair needs delay buffers that the spare groups do not hold. The new netlist moved the placement,
and three fixes kept the project's own checks: seven more `a22o` in the spare groups beside the
ring registers (five before), a tile-column channel's first spare group at 22% of its `dout` span (a
quarter before), and the placement padding set for the router's own antenna repeaters. Function
elsewhere, ports, pins, outline, macro placement, strips, channels, the functional constraints,
limits and clock plan are those of release 1.5.

Run R11, one `make signoff` from a clean checkout of commit 4760d71 into an empty build folder,
beside the locked files, ended in SIGNOFF PASS with 30 checks passed, `lock` and `record` among
them, and all 25 of its steps passed in 35 min ([runs/r11_release16.rst](runs/r11_release16.rst)).
runs/signoff.csv was renewed first by sign-off's `--record` with the layout, timing and power checks
on the same database built in a working tree (final DEF 4abfafdd..., the same there, in R11 and in
CI). Every target holds on R11's database. The commits after 4760d71 change the README, the
documents, the run records and the pictures only. Nothing is listed in signoff/pending.

Open or weaker than before:

- **Short core resets.** With `core_rst_n` low for less than 4 ring cycles the ring side may not
  see the reset, and a write in flight may then be applied after the release (seen in 103 of 600
  trials with holds of 98.8 ns or less, outside the committed test). The interface note states it.
- **Shift setup.** The crossings into the core run through their hold buffers, so the setup slack
  in `shift` fell from +5.839 to +3.385 ns at ss, against the same 9.433 ns bound as in `func`.
- **Own slack table.** `make macro-timing`'s summary takes one path from each path group. Its row
  of other paths in `shift` (+18.897 ns at ss) misses the crossings (+3.385 ns), as its `func` row
  missed the output path in R10; its worst-path list and sign-off show them.
- **Queue gate copies.** The queue's 16 entry gates keep the copies of release 1.5; the clock
  network takes 43.28 mW.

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
| 1.6 | 4760d71 | R11, SIGNOFF PASS, every step of make signoff | the ring side ends a crossing write's handshake while it sees the core in reset, so a write after the release window is applied; hold between `ring_clk` and `core_clk` kept in `shift` and repaired by a flow stage; seven more `a22o` in the ring spare groups and a channel's first group at 22% of its span; a new layout from the mended RTL; same pins, outline, macro placement and functional constraints |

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
- The gain-copy tests and `reset_in_flight` judge the outputs against a unity-gain run of the same
  frame, not against the reference model, so `reset_in_flight` tells gains of 0 and 1.0 apart only.
  The window after a core reset's release is met in simulation (drops up to 64.3 ns after the
  release, 148 ns allowed), not proved.
- The design holds 71,025 cells as placed against an estimate of 93,000 with `LANES` at its
  maximum of 2 (doc/specification.rst, Size).

## Building and testing

The test command, which CI runs from a clean checkout through `.ci/run`, is

    make ci

It runs in lanes side by side. Beside the flow at full size through the GDS and the views, one
lane runs the function checks of sign-off (design, bench, coverage and mutants), the case
`port_idle`, the unit benches with their mutants, the fault test of ECO 1 on the RTL and on release
1.3's RTL, the directed tests, `reset_in_flight` on release 1.5's RTL, and their self-tests. After the flow, the floorplan and scan check
runs with its self-test; then one lane runs the early sign-off on the placed design, the
equivalence proofs with their self-test, the routed-database, abstract and clock-tree checks, the
trial route of a chip bus, the spare trace and ECO 1's case on the spares with their self-tests,
and beside it another runs sign-off's layout and timing checks on the routed database. It ends with
a count of passed and failed steps over all lanes. From a clean checkout of commit 4760d71 with an
empty HOME it passed 25 of 25 steps in 12.8 minutes, with the same final DEF as R11 (4abfafdd...).

`make signoff` rebuilds the block from the RTL to the GDS and the hand-off views, tables the
models against the routed block, runs the whole sign-off, then the slack by path class
(`make macro-timing`), the power breakdown (`make power-breakdown`) and the grid current density
(`make grid-current`) on sign-off's own outputs, and the project's own checks: the floorplan,
routed-database, abstract and clock-tree checks, the scan shift, the spare trace and ECO 1's case,
the reset simulations, the ECO 1 benches and directed tests on the routed netlist, the bench case
`port_idle`, the unit benches, the proofs against release 1.1's and release 1.3's RTL, and the
targets table. It runs outside CI and took 35 minutes in R11.

Other targets: `make place`, `make route`, `make final` (GDS and views), `make views`,
`make view-timing`, `make unit-cells`, `make check-floorplan`, `make check-routed`,
`make check-abstract`, `make abstract-route`, `make macro-timing`, `make power-breakdown`,
`make grid-current`, `make check-clock-tree`, `make scan-shift`, `make reset-sim`,
`make reset-sim-netlist`, `make spare-list`, `make spare-trace`, `make spare-eco-case`,
`make status-reset-test`, `make status-reset-test-netlist`, `make status-reset-release13`,
`make directed-tests`, `make directed-tests-netlist`, `make directed-release15`, `make equivalence`,
`make release-equivalence`, `make release13-equivalence`, `make bench-port-idle`,
`make mutant-tests`, `make mutant-kills`, `make targets` and `make checks-selftest`. `build/` may be
a link to a cache folder; every stage reruns when the content of its inputs changes.

## Hand-off

`make views` writes the files that chip integration takes into `build/views/`. They are described
in doc/physical.rst (Hand-off views) and doc/integration.rst, which also says what changed from
release 1.5:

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
