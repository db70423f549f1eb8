Floorplan
=========

The block is one flat level in sky130hd. Its 13 SRAM macros
(``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.10 x 416.54 um each) stand in four rows across the core,
and the logic lives in the horizontal strips between the rows. The macros block met1 to met4 over
almost all their area, and met5 carries only power, so every signal runs in the strips, in the 60 um
gaps between macros, in the free column west of the tile rows and in the passage east of them.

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

Two sizes bound the outline from below.

- A tile row is 4 x 683.10 + 3 x 60 = 2,912.4 um wide, and the east passage adds 100 um. What is
  left of the width is the west column, about 640 um at the first cut.
- Four macro rows take 4 x 416.54 = 1,666.2 um of the height. The strips share the rest, 934 um at
  the first cut.

At the planned 93,000 instances the cells take about 1.0 mm2 (estimate), which gives a measured
core of about 8.2 mm2, or 3,390 x 2,420 um. The strips then share about 760 um instead of 934, and
the west column shrinks to about 380 um. The floorplan step stops with an error if the core is too
narrow for a tile row or leaves the strips less than half their planned height.

Bands
-----

From north to south the core holds these bands. Strip heights are weights that share out the height
left by the macro rows, so the table gives them at the first cut and at a measured core of 8.2 mm2.

======  ==============  ===============  ===========================================================
Band    First cut (um)  Measured (um)    Contents
======  ==============  ===============  ===========================================================
N       192             157              lane 1 channels 4-7, fill write port of row U
U       416.54          416.54           ``u_bank0_hi`` to ``u_bank3_hi``, west to east, FS
C       273             222              scheduler, lane 0, output merge at the east end
L       416.54          416.54           ``u_bank0_lo`` to ``u_bank3_lo``, west to east, N
F       308             247              lane 1 channels 0-3, fill write port of row L, quantize,
                                         write ports of row A
A       416.54          416.54           ``u_partial0``, ``u_line0``, ``u_line1`` at the west, FS
E       101             82               read capture and partial-sum read-modify-write
B       416.54          416.54           ``u_partial1``, ``u_partial2`` at the west, N
S       59              49               write ports of row B, routing to the south pins
======  ==============  ===============  ===========================================================

The plan had 300 um for C and 270 um for F. The long-net count below showed F short of tracks and
C with room to spare, so we moved 30 um of weight from C to F.

The tile rows end 100 um short of the east core edge, which leaves the passage for the lane 1 halves
to reach the output merge. Rows A and B sit flush with the west core edge, so no row sliver is left
between them and the edge, since a row piece under 14 um would get no tap. Macros in a row stand
60 um apart, which carries their side pins.

Each row's top edge lies 0.8 um above a multiple of 6.9 um from the die origin. SRAM rows placed so
have routed cleanly in this kit, and offsets of 2.5 and 3.6 um overflowed the global router. The
strip above a row absorbs the shift of up to 3.45 um.

Macro orientations
------------------

In orientation N the macro has port 0 (``clk0``, ``csb0``, ``web0``, ``wmask0``, ``addr0``,
``din0``, ``dout0``) on its south edge and port 1 (``clk1``, ``csb1``, ``addr1``, ``dout1``) on its
north edge. Some address and control pins of port 0 sit on the west edge and some of port 1 on the
east edge, all on met3. FS mirrors the macro about its horizontal axis, which swaps the north and
south edges and keeps the side pins where they were.

=====  ======  ======================  ======================
Row    Orient  Port 0 faces            Port 1 faces
=====  ======  ======================  ======================
U      FS      N strip (lane 1, fill)  C strip (lane 0)
L      N       F strip (lane 1, fill)  C strip (lane 0)
A      FS      F strip (writes)        E strip (read capture)
B      N       S strip (writes)        E strip (read capture)
=====  ======  ======================  ======================

Lane 0 reads every bank on port 1, so both tile rows turn port 1 towards the C strip that holds it.
Lane 1 reads on port 0, which it shares with the fill writes, so each tile row's port 0 faces the
strip that holds the lane 1 half for that row's channels. The front-end rows face their read ports
into the E strip, where the read data is captured.

Long nets per strip
-------------------

Before the first placement we counted, for each strip, the nets that cross its worst vertical cut,
and held them against its met3 tracks at 0.68 um. The widths come from the ports of the RTL. Where
the logic will sit is our expectation, so the counts are estimates.

- In N and F, with the lane 1 half at the middle of the row, the cut carries fill data (32), the
  fill address and controls (21), read addresses and enables (22), steered weights (26, that is
  13 bits to each of two banks) and channel sums (88, four channels of about 22 bits), with about
  10 control nets. That makes about 200.
- F also carries the write ports of row A (line buffer and partial sum, about 90) and the fill bus
  to the west riser for row U (about 45), about 335 in all.
- In C, lane 0 at the middle of the row needs read addresses (22), weights (26), channel sums for
  eight channels (176) and about 25 control and issue nets, about 250 in all.
- In E the worst cut lies at the gap between the partial-sum macros. It carries the column sums for
  the two western macros (about 53), their addresses and controls (about 24) and about 10 others.
  The line reads leave the E strip eastwards where row B has no macro, which widens the channel
  there.
- In S the write port of ``u_partial1`` (about 47 nets) runs beside the south pins.

======  ===========  ===========  ==========  =============  =============
Strip   Long nets    Tracks,      Share,      Tracks,        Share,
                     first cut    first cut   measured core  measured core
======  ===========  ===========  ==========  =============  =============
N       200          282          71%         230            87%
C       250          401          62%         326            77%
F       335          453          74%         363            92%
E       90           148          61%         120            75%
S       47           87           54%         72             65%
======  ===========  ===========  ==========  =============  =============

At the measured core N and F use close to nine tenths of their met3. Met1 also runs east to west and
adds some capacity between the rails, which is our margin. The first global routes of the real
netlist will show whether the strips need more weight or the outline more height, and the run
records say so.

Pins
----

========================  ======  ======  ==================================================
Ports                     Edge    Layer   Place
========================  ======  ======  ==================================================
``pix_*`` (38)            west    met3    west column, from the F strip up to the top of row L
``ch_*`` (89)             east    met3    C strip, beside the output merge
``core_clk``              south   met2    within 2 um of the middle of the die
``core_rst_n``            south   met2    10 to 40 um west of ``core_clk``
``ring_*`` (20)           south   met2    150 to 650 um east of ``core_clk``
``scan_*`` (18)           south   met2    150 to 850 um west of ``core_clk``
========================  ======  ======  ==================================================

Pins stand at least two tracks apart. The 89 channel outputs need about 121 um of the east edge,
well inside the C strip. Rows A and B are flush with the west edge, so the pixel inputs go to the
west column above them, where the input slice sits. No pin uses met4, so the reserved tracks are
not touched at the edges.

Power grid
----------

- met1 rails of 0.48 um follow the standard-cell rows.
- met4 straps are 1.6 um wide at a pitch of 29.44 um (32 tracks), with power and ground 14.72 um
  apart. Each strap is centred between two reserved tracks, 1.84 um from each, which leaves 0.89 um
  to the reserved wire on either side against a spacing rule of 0.3 um. The floorplan step checks
  every met4 supply shape against the reserved stretches and stops if one comes too close.
- met5 straps are 1.6 um wide at a pitch of 27.2 um and run east to west over the whole core,
  macros included, out to the die edges. Over each macro they join its met4 supply rings
  (``vccd1``, ``vssd1``) through a macro grid.
- Supply pins are squares of 1.6 x 1.6 um at the ends of the met5 straps, on the west and east die
  edges: 174 on ``VDD`` and 176 on ``VSS``. The straps themselves are special wires. The grid
  generator also makes each whole strap a pin, and the floorplan step removes those shapes, so the
  chip can join the grid only where met5, the top metal, meets the block's edges. The floorplan
  check fails a supply pin shape off those edges or longer than a strap end.

Static drop is judged by sign-off against the limit of the specification, with 8 mW for each macro.
Sign-off feeds each net over its block pins on met5, so it now measures the drop from the strap
ends. We derive the same figure by hand from the kit's sheet resistance:

==========================================  ======================================
Quantity                                    Value
==========================================  ======================================
current per rail                            294.6 mW / 1.8 V = 164 mA
straps per rail                             87 (VDD), 88 (VSS), 1.6 um wide
strap length                                3,375.7 um, the die width
strap resistance (met5, 0.0285 ohm/sq)      0.0285 x 3,375.7 / 1.6 = 60.1 ohm
current per strap                           164 mA / 87 = 1.88 mA
drop at the centre, load spread evenly      I R / 8 = 1.88 mA x 60.1 / 8 = 14.1 mV
drop at the centre, load all at the centre  I R / 4 = 28.3 mV
==========================================  ======================================

- The met4 straps run north to south and join every met5 strap they cross, so they even out the
  current between met5 straps but carry none from the edges.
- The met1 rails run east to west as well. Per um of height they conduct 0.48 / 5.44 / 0.125 =
  0.71 S against 1.6 / 27.2 / 0.0285 = 2.06 S for met5, so where the rows are unbroken they carry
  a quarter of the current. They stop at every macro column, and the derivation leaves them out.
- The macros draw 180 mW of the 294.6 mW in the power run, more than the 8 mW for each macro that
  the limit takes, so the current is not understated.
- The drop from met5 down through met4 and met1 to the cells is 1.2 mV. Sign-off measured it on
  run R3, whose block pins still covered every strap.

The derivation gives about 14.1 + 1.2 = 15.3 mV (0.85%) per rail, and at most 28.3 + 1.2 = 29.5 mV
(1.6%) if every strap drew its whole current at its midpoint. With the met1 rails unbroken over the
whole width, the met5 part would fall to 14.1 x 2.06 / 2.77 = 10.5 mV, so the true figure should lie
between about 11.7 and 15.3 mV.

Run R4 measured 13.0 mV (0.72%) on ``VDD`` and 12.1 mV (0.67%) on ``VSS`` at 295.3 mW, inside that
range. The rails carry part of the current between the macro columns, and ``VSS`` has one more
strap. Run R5, with the clock gates of release 1.2, draws 222.5 mW and measures 11.3 mV (0.63%) and
10.8 mV (0.60%); the macros' 104 mW of the limits' addition are unchanged, so the drop falls less
than the power. Both rails are well within the 3% of the specification, so the grid stays as it
is.

Reserved tracks
---------------

The platform's met4 tracks start at x = 0.46 um with a pitch of 0.92 um. Every fourth one,
x = 0.46 + 3.68 m um, is kept free of the block's shapes, except over the macros and within 10 um
of them. The floorplan step reads the track definition from the installed platform, puts a routing
obstruction of one minimum-width wire (0.3 um) on each reserved stretch, and writes the same
stretches to ``build/flow/reserved_tracks.txt`` as the reserved-track map for hand-off (x, lower y
and upper y in um from the die origin).

The LEF abstract shows the same stretches. Its met4 is blocked over the die except for a slot along
each stretch of the map, and the obstructions of the floorplan are left out of it (Clock tree and
routing, section Hand-off views).

Outside the macros, of every 32 met4 tracks 8 are reserved and the two supply straps take about 6,
which leaves 18 for signals.

Halos, channels and padding
---------------------------

- Each macro has a halo of 10 um, made by cutting the rows around it, so no standard cell stands
  within 10 um of a macro edge.
- The 60 um gaps between macros of a row get soft placement blockages. The global placer then keeps
  logic out of them and global routes do not overflow at their mouths, while buffers can still go
  there.
- Taps (``sky130_fd_sc_hd__tapvpwrvgnd_1``) stand every 14 um in a checkerboard, as the platform
  asks.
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
- A macro missing, outside the core, not in its planned orientation or not fixed, or a standard
  cell inside a macro halo.
- A signal pin off its edge, or a supply pin off the west and east edges or not on met5.
- A signal or clock routing layer above met4 in the settings.
- A stretch of the reserved-track map without its obstruction.
- A padded cell with a neighbour in the next site.
- A flop that is not a scan flop, a scan flop on no chain or on two, a broken chain, a chain with a
  flop of the other domain, a chain that ends on a synchronizer's first stage, or core chains whose
  lengths differ by more than two.

``make check-floorplan-selftest`` turns ``u_bank2_hi`` to N and moves ``pix_valid`` to the east
edge in a copy of the placed database under ``build/check``, and passes only if the check fails on
both faults.
