Floorplan
=========

The block is one flat level in sky130hd. Its 13 SRAM macros
(``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.10 x 416.54 um each) stand in three columns that run
from the south to the north edge of the core, and the logic lives in the four strips between and
beside the columns and in the channels between the macros of a column. The macros block met1 to met4
over almost all their area, and met5 carries only power, so every signal runs in the strips, the
channels and the end strips above and below the columns.

The columns leave every reserved met4 track between them free from the south to the north edge of
the die, so that the chip's camera and DRAM buses can cross the block there. Release 1.2 had the
macros in four rows across the core, and only 44 of its reserved stretches ran the full height.

The floorplan is built by script from the synthesized netlist. Macros are found by master name and
by a pattern on their instance name (such as ``*u_bank2_hi*``), so the scripts hold no instance
list and do not depend on the separator that synthesis puts into flattened names.

Core size
---------

The macros take 13 x 0.2845 = 3.699 mm2. The requirements ask for 58% utilization at an aspect
ratio of 1.4:1, counting macros, standard cells and tap cells against the core area.

We size the core in one of three ways, chosen by the make variable ``CORE_OUTLINE``.

- ``measured`` sized the core until RTL freeze. The floorplan step adds up the macro area and the cell area of the
  netlist, with every flop counted at the size of the scan flop that replaces it. Taps take a share
  ``s`` of the rows, one 0.46 um tap per 28 um of row, so ``s`` is 1.64%. The core area is then
  ``(A_macro (1 - s) + A_cells) / (0.58 - s)``, at a width of ``sqrt(1.4 A)``.
- ``first_cut`` gives the plan's first cut of 3,650 x 2,600 um, for use before there is a netlist
  worth measuring.
- ``WIDTHxHEIGHT`` in um is the outline frozen at RTL freeze, after which the core no longer follows
  the netlist. It is now the default, ``3335.46x2382.72``, which is what ``measured`` gave for the
  frozen RTL.

The floorplan log states which one is in use (``core outline: measured, ...``), and the database
carries it for the floorplan check. Width is rounded to the 0.46 um site and height to the 2.72 um
row. The core starts 20.24 um from the west edge of the die and 21.76 um from the south edge, so
that its origin lies on the site and row grid, and the die adds about 20 um on the other two sides.

The outline is that of release 1.2 and did not change with the columns.

Corridors
---------

The die holds 918 reserved met4 tracks, at x = 0.46 + 3.68 m um. A column of macros with its two
10 um halos is 703.10 um wide and takes about 191 of them. Three columns take 573 and leave about
345 that run the full height; four would leave about 153. Six macros do not fit the core height in
one column (6 x 416.54 = 2,499 um against 2,382.72 um), so the 13 macros need three columns, one of
them with five macros. The specification asks for at least 300 full-height stretches, and the
trial route of ``make abstract-route`` carries a bus of 256 nets north to south across the
abstract. The layout gives 344 full-height stretches in four corridors (the west strip, the
front-end strip, the lane strip and the east strip), since one track at a column edge falls to
rounding of the column positions to the site grid.

Columns and strips
------------------

========================  ============  ==========================================================
Column or strip           Width (um)    Contents
========================  ============  ==========================================================
west strip                121.84        input slice at the ``pix_*`` pins, routing to the west
                                        edges of the front-end macros
front-end column          703.10        ``u_line0``, ``u_line1``, ``u_partial0``, ``u_partial1``,
                                        ``u_partial2``, north to south
front-end strip           240.00        pixel front end, vertical aggregate, line buffer control,
                                        fill write ports of both tile columns
tile column A             703.10        banks 0 and 1, ``hi`` macros in the north half, ``lo``
                                        macros in the south half
lane strip                770.00        both lanes, gather scheduler, gain table, ring interface,
                                        output merge, port address registers of every bank
tile column B             703.10        banks 2 and 3, arranged as column A
east strip                94.32         ``ch_*`` outputs and routing to the east edges of
                                        column B
========================  ============  ==========================================================

Strip widths come from the cell area of each unit at a local density of about 50%. The areas are
those of ``make unit-cells`` (a synthesis of the RTL with the units kept apart, before scan), scaled
by 1.34, the ratio of placed to synthesized cell area on run R5 (scan flops, the clock tree,
repair and padding). A strip is as tall as the core, 2,382.72 um.

===================  ==================================  ==============  ===========  ===========
Strip                Units                               Synthesized     As placed    Width at
                                                         (um2)           (um2)        50% (um)
===================  ==================================  ==============  ===========  ===========
front-end strip      front end, vertical aggregate,      92,900          124,000      104
                     line buffer
lane strip           lanes, gain table, scheduler,       563,500         755,000      634
                     tile store, output merge, ring
===================  ==================================  ==============  ===========  ===========

- The front-end strip is given 240 um, more than its cells need, because every channel of the
  front-end column opens into it, and the fill write ports of both tile columns (8 x 40 nets) leave
  from it. At the first placement its logic crowded the mouth of the column's second channel.
- The plan had the output merge in a strip of about 296 um east of column B and the lane strip at
  about 560 um. At the first placements the merge queue stood in column B's middle channel, and
  once its entries were held in the east strip the placer pulled the lanes' last stages across
  column B after it: global routing overflowed by 6,267 and then 1,929 tracks, and the gain path
  missed by 4.6 ns. With the queue at the east side of the lane strip, global routing left an
  overflow of 297 tracks, all of it cleared by detailed routing, and setup met. The merge therefore
  stands in the lane strip, which grows to 770 um (about 41% dense), and the east strip keeps only
  the routing to the ``ch_*`` pins and to column B's east pins.
- The west strip holds the input slice and carries the west edge pins of the front-end macros
  (addresses and controls of port 0, ``clk0``) round to the front-end strip.

Column heights and channels
---------------------------

Each macro's top edge lies 0.8 um above a multiple of 6.9 um from the die origin, where SRAM rows of
this kit route cleanly, and every pitch between macros of a column is a multiple of 6.9 um. Each
column is centred in the core height.

- The front-end column holds five macros at a pitch of 476.1 um (69 x 6.9). That leaves four
  channels of 59.56 um and end strips of 30.08 um (north) and 31.70 um (south) inside the core, with
  the die margin of about 20 um beyond.
- The tile columns hold four macros at pitches of 552.0, 621.0 and 552.0 um. The channels are
  135.46, 204.46 and 135.46 um, and the end strips 119.78 um (north) and 121.40 um (south). The middle
  channel, which takes two port-0 faces, is the widest.

Before the first placement we counted, for each channel, the nets that cross its worst vertical
cut, and held them against its met3 tracks at 0.68 um. The faces come from the macro LEF with the
orientations below: a port-0 face has 72 signal pins in a tile macro (``din0``, ``dout0``,
``wmask0``, ``addr0[1:0]``, ``addr1[8:7]``) and 40 connected ones in a front-end macro, whose
``dout0`` is unused. A port-1 face has 35 (``dout1``, ``addr1[1:0]``, ``clk1``). Ten pins sit on
the west edge of each macro (``addr0[8:2]``, ``csb0``, ``web0``, ``clk0``) and six on the east edge
(``addr1[6:2]``, ``csb1``). A side pin counts in the channel or end strip next to it, since its net
runs round the macro through that channel. Where the logic stands is our expectation, so the counts
are estimates.

================  ===============================================  =====  ======  =====
Channel           Nets at the worst cut                            Nets   Tracks  Share
================  ===============================================  =====  ======  =====
front end, 1      port 1 of ``u_line0`` and ``u_line1`` (70)       70     87      80%
front end, 2      port 0 of ``u_line1`` and ``u_partial0`` (80),   100    87      115%
                  their west pins (20)
front end, 3      port 1 of ``u_partial0`` and ``u_partial1``      110    87      126%
                  (70), input slice to the front end (40)
front end, 4      port 0 of ``u_partial1`` (40), port 1 of         85     87      98%
                  ``u_partial2`` (35), west pins (10)
tile A, north     port 0 of ``u_bank0_hi`` (72), its west pins     122    176     69%
end               (10), fill of ``u_bank2_hi`` (40)
tile A, 1         port 1 of two macros (70)                        70     199     35%
tile A, 2         port 0 of two macros (144), west pins (20),      236     300     79%
                  fill of column B's middle macros (72)
tile A, 3         port 1 of two macros (70)                        70     199     35%
tile A, south     port 0 (72), west pins (10), fill of             122    178     69%
end               ``u_bank3_lo`` (40)
tile B, north     port 0 (72), east pins (6)                       78     176     44%
end
tile B, 1         port 1 of two macros (70), ``ch_*`` outputs      160    199     80%
                  (89), an east pin (1)
tile B, 2         port 0 of two macros (144), east pins (10)       154    300     51%
tile B, 3         port 1 of two macros (70), an east pin (1)       71     199     36%
tile B, south     port 0 (72), east pins (6)                       78     178     44%
end
================  ===============================================  =====  ======  =====

- The front-end channels are fixed at 59.56 um by the pitch, and two of them pass their met3.
  met1 also runs east to west there, with few cells to take it, which is where the excess goes.
  Channel 2 holds only write ports, so it gets a soft placement blockage and no logic. The first
  placement without it overflowed at its east mouth, where the window logic had gathered.
- Channel 3 is where the input slice reaches the front end. The review planned the front-end
  column one strip in from the west edge, so that its channel nets leave on both sides; with only
  the input slice in the west strip, most still leave eastwards.
- Across column B's west edge the count is about 540 nets against 1,054 met3 tracks (51%).
- Long nets run north to south in the strips on met2 and met4 (three of every four met4 tracks),
  and east to west only in the channels and end strips, on met1 and met3.

Global routing of run R6 leaves 274 gcell edges over capacity by one or two tracks, most at the
merge queue's box in the lane strip and at the west mouths of column B's upper channels, and a few
at the mouths of front-end channel 3 and of column A's middle channel. Detailed routing clears them
all (``build/flow/congestion.png`` marks them).

Macro orientations
------------------

In orientation N the macro has port 0 (``clk0``, ``csb0``, ``web0``, ``wmask0``, ``addr0``,
``din0``, ``dout0``) on its south edge and port 1 (``clk1``, ``csb1``, ``addr1``, ``dout1``) on its
north edge, with the side pins above. FS mirrors the macro about its horizontal axis, which swaps
the north and south edges and keeps the side pins on their sides. No macro is turned by a quarter,
since its met4 supply rings would then run parallel to the met5 straps.

=================  ========================  ===========================================
Column             Orientations, N to S      Faces
=================  ========================  ===========================================
front end          FS, N, FS, N, N           both end faces are port 0 (writes only); every
                                             ``dout1`` face lies in a channel
tile A and B       FS, N, FS, N              port 0 faces on the end strips and the middle
                                             channel, port 1 faces in channels 1 and 3
=================  ========================  ===========================================

No read face stands on a core edge, because a read pin drives about 125 um of met3 at most before
its capacitance limit. Read data is captured in flops at the ``dout`` pins, in the channels and end
strips.

Placement guides
----------------

- Each bank's ``hi`` and ``lo`` macros share its port addresses and stand 1,173 um apart. The port
  address registers of every bank are moved into the lane strip after global placement, if the
  placer left them in a column's channel, so that the fork to the two macros starts there.
- The 16 entries of the output merge's queue each have a clock gate of their own. Left to the
  placer, the entries lay bit by bit across the queue, so every gate had registers in 10 to 14 local
  clock groups. Before global placement the queue's registers are placed in a box at the east side
  of the lane strip, level with the ``ch_*`` pins, one column for each entry, west to east in entry
  order, with a register in every other row and the rows between free for the muxes. Bit k of every
  entry stands in the same row, so each bit's write data comes in from the lanes on the west and its
  read mux gathers along the row towards the east pins, while the entry selects and the clock run
  down the columns. With one 87-register column of 17.94 um an entry the box is 287 um wide and
  474 um high. They are held while the rest is placed around them.
- Release 1.3 stacked the entries in bands, one above the other, with every bit in the same column
  of its band. Every bit's write data and read mux then ran the box's height and entered it across
  its west edge, where global routing crowded: the first route left 274 edges over their capacity
  on R6 and 305 to 415 on release 1.5's netlist, and the placer's own estimate put its top 5% of
  vertical demand at 1.23 to 1.29 of the target. On the same netlist the columns took that estimate
  to 0.92 to 0.97 in three placements; the first route's counts are in the run record R10.

Pins
----

========================  ======  ======  ==================================================
Ports                     Edge    Layer   Place
========================  ======  ======  ==================================================
``pix_*`` (38)            west    met3    y = 993.1 to 1,043.5 um, beside front-end channel 3
``ch_*`` (89)             east    met3    y = 1,629.6 to 1,749.3 um, beside column B's upper
                                          ``hi`` macro
``core_clk``              south   met2    x = 1,795 um, at the lane strip's west edge
``core_rst_n``            south   met2    x = 1,663.1 um, below tile column A
``ring_*`` (20)           south   met2    x = 2,319.1 to 2,337.5 um, in the lane strip
``scan_*`` (18)           south   met2    x = 837.9 to 1,537.1 um
========================  ======  ======  ==================================================

Every port but ``core_clk`` keeps the place it had in release 1.2, so that the chip's wiring to the
block stays as it was. ``flow/pin_places.tcl`` holds one ``place_pin`` for each, written by
``scripts/pin_places.py`` from the final DEF of release 1.2 (run R5), with each shape's edges on
the manufacturing grid. A first try that passed the pin centres as they stood in the DEF put the
south pins' edges 2 nm off the grid, and detailed routing ended with 82 off-grid markers there.
``core_clk``
moves from x = 1,686.1 um to below the clock root at the lane strip's west edge. The south pins
under tile column A and the first scan pins under the front-end column's halo leave through the end
strips below the columns, which are 121.40 and 31.70 um high. No pin uses met4, so the reserved
tracks are not touched at the edges.

Power grid
----------

- met1 rails of 0.48 um follow the standard-cell rows.
- met4 straps are 1.6 um wide at a pitch of 29.44 um (32 tracks), with power and ground 14.72 um
  apart. Each strap is centred between two reserved tracks, 1.84 um from each, which leaves 0.89 um
  to the reserved wire on either side against a spacing rule of 0.3 um. The floorplan step checks
  every met4 supply shape against the reserved stretches and stops if one comes too close. The
  straps stop at the macro halos, so in the columns they stand only in the channels and end strips.
- met5 straps are 3.2 um wide at a pitch of 27.2 um and run east to west over the whole core,
  macros included, out to the die edges. Over each macro they join its met4 supply rings
  (``vccd1``, ``vssd1``) through a macro grid. Release 1.2 had 1.6 um straps, where each crossing
  with a 1.74 um ring side holds one via4 cut. Sign-off's currents then gave up to 2.6 mA a cut at
  the ring sides nearest the supply pins, against the 2.49 mA of the kit's limit (``make
  grid-current``); at 3.2 um each crossing holds two cuts.
- Supply pins are rectangles 1.6 um deep and 3.2 um wide at the ends of the met5 straps, on the
  west and east die edges: 174 on ``VDD`` and 176 on ``VSS``. The straps themselves are special wires. The grid
  generator also makes each whole strap a pin, and the floorplan step removes those shapes, so the
  chip can join the grid only where met5, the top metal, meets the block's edges. The floorplan
  check fails a supply pin shape off those edges or longer than a strap end.

Static drop is judged by sign-off against the limit of the specification, with 8 mW for each macro.
Sign-off feeds each net over its block pins on met5, so it measures the drop from the strap ends.
We derive the same figure by hand from the kit's sheet resistance, at release 1.2's power:

==========================================  ======================================
Quantity                                    Value
==========================================  ======================================
current per rail                            222.5 mW / 1.8 V = 124 mA
straps per rail                             87 (VDD), 88 (VSS), 3.2 um wide
strap length                                3,375.7 um, the die width
strap resistance (met5, 0.0285 ohm/sq)      0.0285 x 3,375.7 / 3.2 = 30.1 ohm
current per strap                           124 mA / 87 = 1.42 mA
drop at the centre, load spread evenly      I R / 8 = 1.42 mA x 30.1 / 8 = 5.3 mV
drop at the centre, load all at the centre  I R / 4 = 10.7 mV
==========================================  ======================================

- The met4 straps run north to south and join every met5 strap they cross, so they even out the
  current between met5 straps but carry none from the edges.
- The met1 rails run east to west as well and carry part of the current where the rows are
  unbroken. They stop at every macro column, and the derivation leaves them out.
- The drop from met5 down through met4 and met1 to the cells was 1.2 mV on run R3.

The derivation gives about 5.3 + 1.2 = 6.5 mV (0.36%) per rail, and at most 10.7 + 1.2 = 11.9 mV
(0.66%). Run R5, with 1.6 um straps and the macros in rows, measured 11.3 mV (0.63%) on ``VDD``.
Run R6 measures 5.97 mV (0.33%) on ``VDD`` and 5.77 mV (0.32%) on ``VSS`` at 221.0 mW, inside the
derived range. The limit is 3% per rail.

Reserved tracks
---------------

The platform's met4 tracks start at x = 0.46 um with a pitch of 0.92 um. Every fourth one,
x = 0.46 + 3.68 m um, is kept free of the block's shapes, except over the macros and within 10 um
of them. The floorplan step reads the track definition from the installed platform, puts a routing
obstruction of one minimum-width wire (0.3 um) on each reserved stretch, and writes the same
stretches to ``build/flow/reserved_tracks.txt`` as the reserved-track map for hand-off (x, lower y
and upper y in um from the die origin). ``make check-abstract`` counts the stretches that run the
full height of the die and fails below 300.

The LEF abstract shows the same stretches. Its met4 is blocked over the die except for a slot along
each stretch of the map, and the obstructions of the floorplan are left out of it (Clock tree and
routing, section Hand-off views).

Outside the macros, of every 32 met4 tracks 8 are reserved and the two supply straps take about 6,
which leaves 18 for signals.

Halos, channels and padding
---------------------------

- Each macro has a halo of 10 um, made by cutting the rows around it, so no standard cell stands
  within 10 um of a macro edge.
- The front-end column's second channel has a soft placement blockage (section Column heights and
  channels). The global placer keeps logic out of it, while buffers can still go there.
- Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) stand every 14 um in a checkerboard, as the platform
  asks. The end strips of the front-end column leave 20 um of rows, enough for a tap.
- Scan flops and cells of four or more inputs keep one free site on each side. The list of such
  cells is made at build time from the slow-corner Liberty of the installed kit: cells with a scan
  model and cells with four or more input pins, 177 in all.
- The tie cell ``conb_1`` and the gate ``and2_0`` are padded too, because where they abut some
  cells of this kit (for ``and2_0``, an ``o21ai_0``) their npc shapes come 0.16 um apart and break
  the implant rule npc.2. Run R1 found four such pairs.

Scan insertion
--------------

Synthesis uses no scan flops, so every ``SCD`` and ``SCE`` pin is free for the chains. After the
floorplan each flop is replaced by its scan twin, named with a leading ``s`` in this kit (``dfrtp_1``
becomes ``sdfrtp_1``). The pairs come from the Liberty at build time.

After global placement the flops are stitched by location:

- Chains 0 to 6 hold the ``core_clk`` flops and chain 7 the ``ring_clk`` flops, as the clocks of
  the constraints give them. A flop in neither domain stops the step.
- Each domain's flops are ordered along a serpentine of 40 um bands from the south edge, and the
  core order is cut into seven chains whose lengths differ by one or two flops.
- A synchronizer's first stage (a flop whose data comes from the other domain, or a reset
  synchronizer's first flop, whose data is constant while a reset port clears it) is stitched
  directly ahead of the flop it feeds, so no chain ends on it.
- Each chain ends on a flop with a reset that is no part of a crossing, so ``scan_out`` is known in
  functional mode from reset on. A chain that holds no such flop (a chain of lane datapath flops)
  takes the nearest one from another chain of its domain and gives that chain its own flop nearest
  to it in exchange, so the lengths stay as cut.
- ``scan_in[i]`` feeds chain i and its last flop drives ``scan_out[i]``. The tie cells that held the
  scan outputs low in the RTL are removed.
- ``scan_en`` drives a buffer tree. The enable pins are taken in chain order, 24 to a leaf buffer,
  and the buffers 24 to a buffer of the next level.

Floorplan and scan check
------------------------

``make check-floorplan`` reads the placed database and the flow settings and fails on any of these:

- Utilization off 58% by more than 1.5 points. On the first-cut core the figure is reported and not
  enforced, unless ``ENFORCE_UTILIZATION=1`` is given.
- Core aspect ratio off 1.4 by more than 2%.
- A macro missing, outside the core, not in its planned orientation or not fixed, a macro off the
  x position of its column's first macro, a macro top edge off its row grid, or a standard cell
  inside a macro halo.
- A signal pin off its edge, or a supply pin off the west and east edges or not on met5.
- A signal or clock routing layer above met4 in the settings.
- A stretch of the reserved-track map without its obstruction.
- A padded cell with a neighbour in the next site.
- A flop that is not a scan flop, a scan flop on no chain or on two, a broken chain, a chain with a
  flop of the other domain, a chain that ends on a synchronizer's first stage, or core chains whose
  lengths differ by more than two.
- Spare cells (from release 1.5) off their plan: a group missing or extra, a grid group away from
  its grid point without a keep-out to move it, a group outside its strip or space or in the
  front-end column, a tile-column space without its two or three groups over its ``dout`` span, a
  functional register outside the front-end column more than 200 um (x plus y) from a group's
  centre, a spare input off its group's tie net, a spare output connected, a spare flop on a chain,
  a gate or tie cell without dont_touch, or a group whose cells differ from the settings' mix. The
  front-end column's registers are listed as out of reach.

``make check-floorplan-selftest`` turns ``u_bank2_hi`` to N, moves ``u_bank3_lo`` 9.2 um east and
1 um north, moves ``pix_valid`` to the east edge and makes a ``VDD`` pin shape as long as its strap,
in a copy of the placed database under ``build/check``. It also leaves one spare input open, moves
another onto a functional net, puts a spare flop on a chain and deletes a spare group, and passes
only if the check fails on each fault.
