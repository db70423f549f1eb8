R10: release 1.5, the merge queue in columns
============================================

R10 is one ``make signoff`` at commit 22a2c0c, run in a fresh clone beside the locked files into an
empty build folder, with an empty environment apart from ``PATH``, the kit paths and
``PYTHON_EXE``. It built the block from the RTL with ECO 1 in it to the GDS and the views, with
1,877 spare cells and the merge queue's entries in columns, ran the whole sign-off of
``signoff/channel_pyramid.toml`` (``lock`` among the checks) and the project's own checks of
``make signoff``: SIGNOFF PASS with 30 checks passed, and all 25 steps passed. Release 1.5 rests on
it. Its ``record`` check read ``runs/signoff.csv`` as renewed by sign-off's ``--record`` with the layout, timing and power checks
on the same database, built from the same files in a working tree (final DEF 6bf93bb7..., the same
in the working tree, in that run and in R10).

Cause and fix
-------------

R8 and R9 (``r8_release15.rst``) met every check but one target of the plan: the first global route
left 415 gcell edges over their adjusted capacity, against R6's 274. All of them lay at the merge
queue's box, and runs that differed by a few cells spread from 311 to 420, so the count could not
judge a small change. A fix had to take routing demand out of the box.

- **Where the demand was.** Of the nets that the router listed on the edges over capacity in and
  around the box (R8's layout, the report after repair), 23% were the queue registers' outputs into
  the read mux, 17% nets between gates, two thirds of them in the read mux on its way to the
  ``held`` register, 13% the write data into the entries, 14% the lanes' results coming in from the
  west, and 9% wide select nets of read muxes. So most of it was the queue's own wiring. With one
  band an entry, stacked north to south, every bit's 16 registers stood in one column over the box's
  696 um height, so every bit's write data and read mux ran the whole height of the box, and all of
  it entered the box across its west edge, from the lanes. The placer's own routing estimate put its
  top 5% of vertical demand at 1.23 to 1.29 of the target.
- **Fix 1: columns.** The queue's registers now stand one column an entry, west to east in entry
  order, with a register in every other row (``flow/global_place.tcl``; ``doc/floorplan.rst``,
  Placement guides). Bit k of every entry stands in the same row, so a bit's write data and its
  read mux run along that row, from the lanes on the west towards the ``held`` register and the
  east pins, and only the selects and the clock run down the columns. The box is 287 um wide and
  474 um high (214 by 696 um with bands), at the same place: the east side of the lane strip,
  centred on the ``ch_*`` pins. Macros, strips, channels, outline and pins are unchanged.
- **Fix 2: the clock tree.** With the tree of R8, the columns' layout broke the insertion limit:
  4.79 ns at ss and 0.67 ns of skew. As built, one local tree ended 0.4 ns after every other, that
  of the front end's ``held`` gate: the new placement left one of its registers 600 um away along a
  front-end channel, and gathering, which moved every register of a small gate in a band into the
  group that holds most of them, dragged that group's tree across the channel. The latency matching
  then padded the whole tree to it (2,501 padding buffers in its first round against 1,263 in R8).
  The queue's columns, each about 490 um long and so over one local group's 300 um, were also cut
  at area boundaries, into 44 groups for the 16 entries, some of 2 to 6 registers. Two changes
  followed (``flow/cts.tcl``). A gate's registers are cut along the longer side of their box into
  the fewest equal pieces that fit a group, and each piece counts as one unit; alone, that gave
  4.85 ns and 0.70 ns, with the same late tree. Gathering now moves a register only while the
  group's box stays within a group's span, nearest first; one farther off keeps its group and gets
  a copy of the gate there. Insertion is then 4.27 ns and skew 0.52 ns at ss, with the latest trees
  again under the lanes' raised gates (4.05 ns as built).

Before and after
----------------

R7 is release 1.4's run; its base configuration held release 1.3's database (R6's figures). R8 is
release 1.5's first layout, with the queue in bands. R10 took 76 minutes; the whole sign-off took
63 of them, most of it in the DRC deck's run, which ran beside the others.

====================================== ==================== ==================== ====================
figure                                 R7 (release 1.3's    R8 (queue in bands)  R10 (queue in
                                       db)                                       columns)
====================================== ==================== ==================== ====================
verdict (checks passed)                SIGNOFF PASS (29)    SIGNOFF PASS (30)    SIGNOFF PASS (30)
steps of make signoff passed           not applicable       24 of 25             25 of 25
``lock``                               not applicable       passed               passed
STATUS in a held core reset            last word (0x0021)   0x0000               0x0000
setup, func / shift (ss)               +0.161 / +5.406 ns   +0.122 / +6.122 ns   +0.282 / +5.839 ns
worst setup path (func, ss)            other paths          clock gate enable,   ``ch_ready`` into
                                                            +0.121 ns            ``u_gather_scheduler``
                                                                                 ``.lead[1]``
hold (ff)                              +0.095 ns            +0.094 ns            +0.085 ns
power, clock network and registers     220.95 / 74.29 mW    220.19 / 73.67 mW    220.44 / 75.23 mW
clock network alone                    not recorded         43.42 mW             44.98 mW
static IR drop VDD / VSS               0.33% / 0.32%        0.34% / 0.32%        0.35% / 0.34%
worst via4 current VDD / VSS           1.31 / 1.52 mA       1.32 / 1.49 mA       1.31 / 1.52 mA
insertion delay, skew (ss)             4.42 / 0.499 ns      4.18 / 0.474 ns      4.27 / 0.515 ns
padding buffers of the tree            1,415                1,292                1,672
gate cells of the queue's entries      16                   16                   61
hold buffers at global route           1,325                1,531                1,232
global-route overflow (first route)    274 recorded, 222    415                  243
                                       rebuilt
wire length                            4,768,140 um         4,851,140 um         4,473,030 um
standard cells placed (design's own)   72,388               71,535               71,104
spare cells                            none                 1,900 in 122 groups  1,877 in 120 groups
farthest register from a spare group   not applicable       197.5 um             199.0 um
cell area (sign-off, with spares)      878,874 um2          891,344 um2          893,107 um2
synthesized cells                      58,863               58,690               58,690
models against flat timing             within 9 ps          within 6 ps          within 8 ps
====================================== ==================== ==================== ====================

Global routing
--------------

The first global route leaves 243 gcell edges over their adjusted capacity by one or two tracks,
within R6's 274. Detailed routing clears every edge with 0 violations, and sign-off's routing check
passes. The congestion maps of release 1.3 (``runs/r6_congestion.png``), R8
(``runs/r8_congestion.png``) and R10 (``runs/r10_congestion.png``, all drawn by ``make route`` from
the global route after repair) compare as follows. R6 and R8 crowd along the west edge of the queue's
box and into the box, where the write data and the read muxes came in. R10 has no mark at the box's
west edge; what is left lies at its east side, between the box and the mouth of column B's upper
channel, through which the ``ch_*`` outputs leave for the east pins, and a few marks south-west of
it. The marks of R6 and R8 at a front-end channel's mouth are gone; R10 has one mark at the east
mouth of column A's upper channel.

The count still moves with the placement, so bands were placed with two seeds of the placer
(``global_placement -random_seed``) and columns with three, each run from the same synthesized
netlist and floorplan. These working runs used R8's tree unless the row says otherwise:

========================================================  ==========  ============  ==============
run                                                       first       after         placer's top
                                                          route       repair        5% vertical
========================================================  ==========  ============  ==============
bands (R8), seed 1                                        415         327           1.230
bands, seed 2                                             305         551           1.290
bands, density 0.50, seed 1                               191         191           1.202
bands, density 0.50, seed 2                               793         697           1.250
bands, route adjustments also set for placement           552         795           1.240
columns, seed 1                                           196         113           0.973
columns, seed 2                                           29          24            0.921
columns, seed 3                                           21          35            0.921
columns, seed 1, pieces in the tree                       104         140           0.973
columns, seed 1, pieces and bounded gathering (R10)       243         236           0.973
========================================================  ==========  ============  ==============

With bands the count spread from 305 to 415 over two seeds, and a lower placement density or the
router's layer adjustments seen by the placer gave no steady gain (191 and 793; 552). With columns
every placement stayed within R6's 274, and the placer's estimate fell below 1.0 in each. The tree
changes move the count at the same placement from 196 to 243, because the first route follows the
tree and its repairs. No setting was chosen by its count: the columns were chosen from the demand
breakdown above, and the tree changes from the insertion figures. R10 runs with the default seed.

Worst paths
-----------

The worst path of each class, from ``make macro-timing`` on sign-off's parasitics (setup at
ss_100C_1v60 in ``func``, hold at ff_n40C_1v95):

=====  ====================  ==================================================  ==================================================  ===========
check  class                 start                                               end                                                 slack (ns)
=====  ====================  ==================================================  ==================================================  ===========
setup  macro read data       ``u_bank1_hi`` macro                                ``lane1_read_data[117]``                            +1.145
setup  macro inputs          ``u_tile_store.port1_address[34]``                  ``u_bank3_lo`` macro                                +3.342
setup  clock gate enables    ``u_core_reset.second_stage``                       ``u_line0.u_port0_gate``                            +0.503
setup  other paths           ``u_output_merge.held[86]``                         ``ch_data[56]``                                     +0.211
hold   macro read data       ``u_bank1_lo`` macro                                ``lane0_read_data[81]``                             +4.732
hold   macro inputs          ``u_vertical_aggregate.write_data[49]``             ``u_partial1`` macro                                +0.120
hold   clock gate enables    ``u_bank1_hi.selected0_last``                       ``u_bank1_hi.u_port0_gate``                         +0.266
hold   other paths           ``u_pixel_front_end.left_top[3]``                   ``window_top[43]``                                  +0.085
=====  ====================  ==================================================  ==================================================  ===========

Sign-off's worst setup path in ``func`` is the input ``ch_ready`` into
``u_gather_scheduler.lead[1]`` (+0.282 ns), which is also the second path of the own list. Its
output check gives +0.414 ns from ``u_output_merge.held[86]`` to ``ch_data[56]``, where the own
list gives +0.211 ns for the same path; the 0.2 ns between them was not looked into (R8 had the
same gap, +0.421 against +0.118). The clock gate enables behind the core reset synchronizer, which
set R8's slack (+0.121 ns), now have +0.503 ns. ``scan_en`` in ``shift`` has +14.031 ns of setup
into the scan flops and +15.592 ns into the clock gates at ss.

Not checked
-----------

- The gate copies of the queue's entries rose from 16 (one an entry, R8) to 61 (three or four an entry). The clock
  network and register power rose from 73.67 to 75.23 mW, within the 85 mW goal; which part of that
  is the copies was not measured apart.
- The remaining congestion at the mouth of column B's upper channel was not worked on. A spare
  group stands as a column in the 15 um gap there (``spare_lane_c3_r08``).
- ECO 1's acceptance case estimates its nets on spanning trees between cell centres. Its control
  nets now reach four groups and take 0.173 and 0.171 pF of ``and2_2``'s 0.190 pF (0.138 and
  0.136 pF in R8). No metal-only ECO has yet been routed on this base.
- The seeds were compared at global route only; no seed but the default was routed in detail.
- ``make macro-timing``'s summary table takes one path from each path group and leaves out paths
  that end at an output, so its row of other paths in ``func`` (+2.578 ns at ss, a reset recovery)
  misses both the output path above (+0.211 ns) and the ``ch_ready`` path (+0.282 ns), which its
  worst-path list does show. The row understates the class; the check was not changed in this
  release.
- runs/signoff.csv still holds the rows of release 1.4's ECO configuration, which no configuration
  of this checkout reads.
