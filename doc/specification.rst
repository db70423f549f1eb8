channel_pyramid specification
=============================

``channel_pyramid`` is the fast channel-pyramid resampler of the pedestrian-detection camera SoC.
It takes two frame-interleaved 1080p60 camera streams from the frame-buffer DMA at four pixels a
cycle, computes eight feature channels per pixel, aggregates them over 4x4 blocks into one octave
map and resamples that map to eight scales per octave for the detector. It is one flat level in
sky130hd, clocked at 106 MHz, with 13 macros of ``sky130_sram_2kbyte_1rw1r_32x512_8`` (port 0
read/write, port 1 read only).

What is seen at the ports and registers, including every conflict outcome, reset and malformed
frame, is in the interface note (``doc/interface.rst``). This note gives the function, the
architecture and the budgets that the implementation is held to. The targets themselves stand in
``signoff/channel_pyramid.limits.toml``.

Function
--------

The function is bit-exact. The reference model in ``model/`` implements it and the testbench
compares against it.

Per-pixel channels
~~~~~~~~~~~~~~~~~~

A frame is ``W`` pixels wide and ``H`` lines high. It is padded at the bottom to ``Hp = 4*ceil(H/4)``
lines by repeating its last line. Luma ``L(x, y)`` is read at clamped coordinates: ``x`` clamps to
``[0, W-1]``, ``y < 0`` clamps to 0, and rows from ``H`` on are copies of row ``H-1``.

- ``gx = [L(x+1,y-1) + 2 L(x+1,y) + L(x+1,y+1)] - [L(x-1,y-1) + 2 L(x-1,y) + L(x-1,y+1)]``
- ``gy = [L(x-1,y+1) + 2 L(x,y+1) + L(x+1,y+1)] - [L(x-1,y-1) + 2 L(x,y-1) + L(x+1,y-1)]``
- ``mag = min(255, isqrt((gx*gx + gy*gy) >> 4))``, where ``isqrt`` is the floor of the square root.
- Orientation: if ``gy < 0``, or ``gy = 0`` and ``gx < 0``, both are negated. With ``ax = |gx|``,
  ``k = 0`` if ``256*gy < 148*ax``, else ``k = 1`` if ``256*gy < 443*ax``, else ``k = 2``. The bin is
  ``k`` for ``gx >= 0`` and ``5 - k`` otherwise. The constants 148/256 and 443/256 stand for tan 30
  and tan 60 degrees.

The eight channels of a pixel are luma (c0), magnitude (c1) and six orientation channels (c2 to c7).
The orientation channel ``2 + bin`` carries the magnitude and the other five are 0.

Aggregation
~~~~~~~~~~~

Each input beat is one aggregated column ``j`` (pixels ``4j`` to ``4j+3``). The horizontal sum of
each channel over the four pixels is 10 bits. Four pixel rows ``4R`` to ``4R+3`` add up to the
12-bit block sum ``S``, which is quantized to ``M = (S + 8) >> 4``. ``M`` is the aggregated octave
map, ``Wa = W/4`` columns by ``Ha = Hp/4`` rows of eight 8-bit channels.

Scales
~~~~~~

Scale ``s`` (0 to 7) steps by ``step_s = round(4096 * 2^(s/8))`` in Q.12:

====== ===== ===== ===== ===== ===== ===== ===== =====
scale  0     1     2     3     4     5     6     7
step   4096  4467  4871  5312  5793  6317  6889  7512
====== ===== ===== ===== ===== ===== ===== ===== =====

Scale ``s`` has ``Wo_s = floor((Wa-1)*4096/step_s) + 1`` columns and ``Ho_s`` rows, defined alike
from ``Ha``. Output location ``(xo, yo)`` samples the map at ``xs = xo*step_s`` and
``ys = yo*step_s``:

- ``x0 = xs >> 12``, ``fx = (xs >> 6) & 63``, ``x1 = min(x0+1, Wa-1)``, and the same for ``y``.
- Weights: ``w00 = (64-fx)(64-fy)``, ``w01 = fx(64-fy)``, ``w10 = (64-fx)fy``, ``w11 = fx*fy``.
  They add up to 4096.
- ``acc = w00*M(x0,y0) + w01*M(x1,y0) + w10*M(x0,y1) + w11*M(x1,y1)`` (20 bits).
- ``t = (acc + 128) >> 8`` (12 bits, four fraction bits).
- ``out = min(255, (t * gain[s][c] + 8192) >> 14)``, with the 12-bit gain in Q2.10 (0x400 is 1.0).

Because ``xs`` never passes ``(Wa-1)*4096``, ``x1`` equals ``x0`` only when ``fx`` is 0, so a
clamped sample always has zero weight. The same holds for rows.

A 1920x1080 frame gives a 480 x 270 map and 610,009 output locations over the eight scales, 4.71
times the map.

Output order
~~~~~~~~~~~~

Output follows the completion of map rows. When row ``r`` of a frame is complete (``r >= 1``), its
batch issues, for scale 0 to 7, the output row of that scale whose upper source row ``y0`` is
``r-1``, left to right. A scale has at most one such row, and a scale with none is skipped. After its
own rows, the batch of the frame's last row issues, for scale 0 to 7, each output row with
``y0 = Ha-1``, so a frame never waits for the next one. Frames follow in input order. The order does
not depend on stalls, so the testbench compares in order.

Architecture
------------

Units
~~~~~

======================= =================================================================================
unit                    job
======================= =================================================================================
``channel_pyramid``     top: ports, reset synchronizers, clock gates, test control
``pixel_front_end``     input slice, frame and line rules, padding and flush, Sobel, square root, bins, 4:1 sum
``line_buffer``         two line macros, line ``n`` written over line ``n-2`` behind the read of its column
``vertical_aggregate``  three partial-sum macros, read-modify-write per column, quantize, fill locations
``tile_store``          eight macros as four banks of two, fill writes, read address and capture flops
``gather_scheduler``    scale steppers, window tracking, batch order, dual issue, port grants, credits
``resample_lane``       per lane: bank addresses, weight steering, 32 multipliers, bank sum, gain, round
``output_merge``        in-order merge of the lanes, 16-entry FIFO, output register slice
``gain_table``          staged table, two active banks, commit at frame start
``config_crossing``     request/acknowledge crossings of register writes, status and core readiness
``ring_interface``      ring packet decode, forward and register reads (ring domain)
wrappers                ``sram_512x32``, ``clock_gate``, ``bit_synchronizer``, ``reset_synchronizer``
======================= =================================================================================

``LANES`` is the size parameter, 1 or 2. Two lanes hold one location per cycle through port
conflicts and scheduler bubbles; one lane serves a single-stream product.

Memories
~~~~~~~~

- Line buffer: two macros of 512 x 32 bits hold two lines of luma (up to 2,048 pixels). Both are read
  on port 1 at the incoming column; the new line is written on port 0 into the macro that held line
  ``n-2``, a few cycles after that read.
- Partial sums: three macros hold 8 channels x 12 bits = 96 bits per column. Port 1 reads the
  column, port 0 writes the updated sum a few cycles later. The fourth line of a block row quantizes
  and emits one fill location (64 bits) per beat.
- Tile store: a rolling window of four map rows in four banks. Bank ``b = 2*(row bit 0) + (column
  bit 0)`` holds a ``lo`` macro (channels 0 to 3) and a ``hi`` macro (channels 4 to 7). The address is
  ``{row bit 1, column[8:1]}``, so any 2x2 footprint reads each bank once and a row holds up to 512
  columns. Rows are counted globally from reset, across frames.

Read pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

===== =================================================================
stage work
===== =================================================================
I0    issue and grant; bank addresses registered next to each macro
I1    address at the macro pins; weights selected by bank parity
I2    read, data after the falling edge and captured at the macro's
      pins; weight products
I3    data of unread banks masked to 0
I4-I5 8 x 13-bit multiplies
I6    sum over the four banks and rounding to 12 bits
I7    gain lookup by scale and table select
I8-I9 gain multiply, round and saturate
I10   lane result register
I11   ``ch_valid`` from the merge's output register
===== =================================================================

Lane 0 reads every bank on port 1 and never meets a fill write. Lane 1 reads on port 0 and yields to
the fill write of any bank it needs in that cycle. The grant is decided in the request's own cycle.
Lane 1 only takes the footprint that follows lane 0's in sequence, so both lanes have one latency
and the merge keeps the issue order.

The limit is 13 cycles from issue to ``ch_valid``. A queue bound alone does not give it: two lanes
issuing 13 footprints from an empty pipeline would deliver the last one 17 cycles after its issue.
The scheduler therefore keeps the output slot of its last footprint and gives each new one the slot
``max(issue + 11, last slot + 1)``. It issues only when that slot is at most 13 cycles away. The slot
count does not advance while the output is stalled, and a service-time stamp that stops in the same
cycles travels with each footprint, so the assertion in ``output_merge`` checks every location
against 13. Sixteen credits protect the merge FIFO during output stalls.

Window and fill admission
~~~~~~~~~~~~~~~~~~~~~~~~~

A footprint is issued only when both of its rows are complete. Row ``G`` is refilled into the slot of
row ``G-4``, so the input line that fills it starts only when row ``G-4`` is released, that is, when
the last batch that reads it has issued and the macros have sampled the address. The check is made
at the start of the fill line, and a started line never stalls. The fill write is at least two
cycles after that start, so the release is always sampled first. A new frame continues the global
row count, and the same rule covers frame changes.

Throughput budget
~~~~~~~~~~~~~~~~~

- A 1920 x 1080 frame is 518,400 input beats and 610,009 output locations, so the block is output
  bound at 1.18 locations per input beat.
- At one location a cycle, 120 frames a second take 73.2 M of the 106 M cycles (69%). A lower octave
  fed by the DMA as a quarter-size frame raises that to 86%, and all lower octaves to 92%.
- Over a frame the input is held to about 85% by the output and runs about three map rows ahead of
  it. A frame offered after the previous frame's ``ch_eof`` is taken at a beat every cycle through
  its first eight lines. One offered earlier waits, at its first fill line, for the previous frame's
  last rows to drain, up to about 11,600 cycles at 1,920 pixels.

Clocks, resets and modes
------------------------

============ ==================== ===================== =======
clock        source               func                  shift
============ ==================== ===================== =======
``core_clk`` chip clock generator 9.433 ns (106 MHz)    40 ns
``ring_clk`` configuration ring   40 ns, asynchronous   40 ns
============ ==================== ===================== =======

- Modes: ``func``, with ``scan_en`` and ``scan_mode`` held at 0, and ``shift``, with
  ``scan_mode = 1`` and both clocks at 25 MHz in phase. In ``shift`` the chains shift with
  ``scan_en = 1`` and capture with ``scan_en = 0`` at the same rate. No capture runs at the
  functional rate. Each mode has one constraint file in ``constraints/``.
- ``core_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and released through a
  reset synchronizer in their own domain. In test mode the synchronizer passes the port straight
  through.
- Every ring-to-core signal passes a two-flop ``bit_synchronizer``. Multi-bit values cross held
  stable under a four-phase request/acknowledge handshake and are bounded by a maximum delay of one
  core period, with clock latency ignored, never cut outright. Their hold is cut in ``func``, where
  the clocks are asynchronous, and checked in ``shift``, where they run in phase. The references followed
  are the forum threads "min/max delays & false paths on clock domains crossing logic" (its answer
  on point-to-point min/max exceptions) and "max delay and max skew on a synchronized bus".
- Full scan uses muxed scan flops and clock gates with a test enable (``scan_en``). Eight chains are
  split by clock domain: chains 0 to 6 on ``core_clk`` and chain 7 on ``ring_clk``. They are stitched
  by placement after the first global placement, and no chain ends on a synchronizer's first stage.
  The scan ports stand in the RTL with their outputs tied low. ``scan_en`` drives the scan enable of
  every scan flop in both domains and the test enable of every clock gate.
- Clock gates: every gate is a ``clock_gate`` (a latch gate with a test enable), described in
  section Clock gating.

Clock gating
~~~~~~~~~~~~

A group of registers that share a load enable runs on a gated clock and loads on every edge that
passes its gate, in place of a hold mux on the free clock. What a port or a register does is the
same as with the mux: a gate only removes edges on which the group would have kept its value.

- Every gate takes ``scan_en`` as its test enable, so while the chains shift every gate is open and
  every gated register and macro port shifts or is clocked. In a capture cycle (``scan_en = 0``,
  ``scan_mode = 1``) the gates work as in ``func``. ``scan_en`` changes only under the 25 MHz clocks
  of ``shift``, where it is timed into the test enables with the same budget as into the flops.
- An enable comes from registers, through at most two gate levels in the RTL. A gate is earlier in
  the clock tree than its registers, so its enable path has that much less of the period.
- Registers that load on the grant or the issue of their own cycle (the tile store's port-0 address,
  the scheduler's steppers, issue queue and credits) keep their mux, since a registered copy of the
  grant would come a cycle late. Three scheduler groups and one front-end group take a registered
  enable that is a superset of their load enable and keep their mux; a named assertion checks in
  every cycle that the gate is open whenever the group's load enable is high.
- The ``pix_*`` input slice and ``pix_ready``, the ``ch_*`` output slice and ``ch_valid``, the
  counters, the state registers and every group of under eight flops stay on the free clock. An
  enable on the output slice would need ``ch_ready`` at the gate, which would cut the channel
  interface's budget.
- Gates that must let the reset value in (the gain table's staged table and active banks) are also
  open while ``core_rst_n`` holds the core in reset, so a register loads its reset value on a clock
  edge even where the reset was low from power-up and never fell.

================  ================================  =========  =======================================
unit              group                             registers  enable
================  ================================  =========  =======================================
resample lanes    each lane                         3,113      footprint issued or in flight
gain table        staged table                      768        gain write, or reset
gain table        active bank 0 and 1, one gate     768 each   copy into that bank at a frame start,
                  each                                         or reset
output merge      FIFO entry, one gate each (16)    87 each    write into that entry
tile store        fill beat (address and data)      73         ``fill_valid``
tile store        row tags                          13         ``fill_valid`` on the last fill of a row
tile store        port-0 write data, one gate per   64 each    the registered write bank
                  bank
gather scheduler  row set-up                        76         phase ``START_ROW``
gather scheduler  scale mask                        8          phase ``FIND_SCALES`` or ``START_ROW``
gather scheduler  pending rows (mux kept)           52         superset: row taken or row complete
gather scheduler  batch and frame tags (mux kept)   48         superset: row taken or last batch row
gather scheduler  next row by scale (mux kept)      248        superset: first row taken or row step
pixel front end   column tags (mux kept)            11         superset: second line of the frame
pixel front end   held column                       135        line-buffer beat
pixel front end   window                            158        line-buffer beat or drain slot
SRAM wrappers     each macro port (26)              1 pin      select, or select one cycle earlier,
                                                               or reset
================  ================================  =========  =======================================

Register counts are the flops below each gate in the routed netlist of run R5. The gates that pay are chosen by the break-even rule
derived in ``doc/physical.rst`` (Power).

SRAM ports. The macro registers ``csb`` on the rising edge of its port clock and drives the wordline
and the sense and write enables from the clock's low phase while that register holds the port as
selected. A port clock that stopped low right after an access would leave the last row's wordline
on for the whole idle time, where a write on the other port to the same word would meet it; neither
the macro's Verilog model nor its Liberty shows this. Each port's gate is therefore enabled by the
registered select that drives ``csb``, ORed with that select one cycle later, and is open while the
core is in reset. A port sees one edge in every selected cycle and one more after the last, on which
the macro registers ``csb`` high and returns to its idle state before the clock stops. Assertions
in ``sram_512x32`` check both edges for each port in every run. The macro's typical-only Liberty
charges each clock edge the same whatever the port state, so the gate saves a port's clock power in
every idle cycle but one.

Clock tree. The gates are nodes of the tree, and skew and insertion delay are measured, as before,
over every register and macro clock pin. A port gate stands beside its macro pin in place of the
buffer that an ungated pin has. A gate above more than 500 registers (the lanes and the gain table's
three tables) is raised to the region level: its registers get plain local drivers, and a copy of
the gate stands where a region driver would, so that while it is closed, the long region wire and
the local trees below it are still. Smaller gates are copied into each local clock group that holds
their registers. Trunk nets below a gate down to the last buffer stage keep to met3 and met4.

Floorplan and clock tree
------------------------

The floorplan is derived in ``doc/floorplan.rst``. In short, the macros stand in three columns
that share their x ranges, west to east the front-end column (line buffers and partial sums), tile
column A (banks 0 and 1) and tile column B (banks 2 and 3), with the ``hi`` macros of each bank in
the north half and the ``lo`` macros in the south half. The lanes sit in the strip between the two
tile columns, so each half-lane reads two macros on either side of it and no footprint crosses a
column. The front-end logic fills the strip between the front-end column and column A, and the
input slice a narrow strip west of the front-end column. Every reserved met4 track outside the
columns then runs from the south to the north edge, 344 in all, for the chip's buses.

- The macro is 683.1 x 416.54 um (0.2845 mm2), so the 13 macros take 3.70 mm2, not the 2.6 mm2 of
  the first estimate of 0.2 mm2 each. The cells as placed take 0.878 mm2 on run R2, so the block is
  4.58 mm2 as placed, close to the estimate of 4.6 mm2 (section Size).
- The first-cut core was 3,650 x 2,600 um (1.4:1). At RTL freeze the core became (macros + cells +
  taps) / 0.58 at 1.4:1 from the measured area, 3,335.46 x 2,382.72 um, and the outline is frozen
  (section RTL freeze). The die is 8.18 mm2, and the macros and cells as placed cover 4.59 mm2.
- Signals route on met1 to met4, and met5 carries power only. Every fourth met4 track outside the
  macros and their halos is kept free for the chip's camera and DRAM buses by routing blockages made
  from the kit's track definition at build time.
- The clock root sits at the lane strip's west edge at the die's middle height, fed from the
  ``core_clk`` pin straight south of it. Trunk nets down to the last buffer stage route on met3 and
  met4 only. Macro clock pins are balanced with the registers. The
  limits are 0.6 ns of skew and 4.5 ns of insertion delay at each corner, over every register and
  macro clock pin.
- Power: met1 rails, met4 straps between the reserved tracks, met5 straps of 3.2 um over the whole
  die. The supply pins are met5 strap ends on the west and east edges, where the chip grid meets
  the block.
  The static drop limit is 3% per rail with 8 mW per macro.
- Scan flops and cells with four or more inputs get one site of padding on each side, from a list
  built from the kit's Liberty at build time.

Spare cells
-----------

From release 1.5 the layout carries groups of spare cells, so that a fix found after the base is
frozen can be made in the metal layers alone. They serve later fixes, not the function, and are
counted apart from the design's own cells in every size, power and unit figure.

Grid and places
~~~~~~~~~~~~~~~

- The groups stand on a grid of about 200 um over the four strips. The core is 2,382.72 um high, so
  12 rows of groups stand 198.56 um apart at the middle of each twelfth. A row leaves about 100 um of
  reach in y, so the columns may stand about 200 um apart in x: one in the west strip (121.84 um
  wide), two in the front-end strip (240 um), four spread evenly across the lane strip (770 um,
  192.5 um apart) and one in the east strip (94.42 um). That gives 96 grid groups.
- A grid point that falls in the merge queue's box, or within 20 um of a channel mouth (the edge of
  a macro column between two macros), moves to the nearest place outside it where the whole group
  fits. Three points of each of the lane strip's two eastern columns fall in or beside the box; the
  one in the middle of the box moves to its east side, where a group stands one cell wide in the
  15 um between the box and column B's halo.
- The queue's registers stand up to about 145 um inside the box, which is 287 um wide and 474 um
  high with one column for each entry (``doc/floorplan.rst``, section Placement guides). Two more
  groups therefore stand along the box's west edge, one at each height halfway between two grid
  rows within the box.
- The tile columns' end strips and channels hold the read-capture flops at the ``dout`` pins. The
  lane strip's nearest groups stand more than 100 um away from the columns, so each space of a tile
  column holds its own groups, spread over the x span of the ``dout`` pins of the macros that border
  it. A space up to 150 um high takes two, at 22% and at 95% of the span counted from
  the end away from the lane strip. The first stays within 200 um of the registers that the placer
  puts at the space's far end, beyond the front-end strip's reach. The wide channel between a bank's ``hi`` and ``lo`` pair of
  macros is 204.5 um high with capture flops along both of its faces, so it takes three, at a tenth,
  half and nine tenths of the span. That gives 22 channel groups.
- The front-end channels carry more nets at their worst cut than they have met3 tracks
  (``doc/floorplan.rst``), so they take no spares. Their capture flops, about 160, are out of reach
  of a metal-only fix.
- With these places, every functional register outside the front-end column lies within 200 um (x
  plus y) of a group. This is checked on every build by ``make check-floorplan``.

Count and mix
~~~~~~~~~~~~~

Each of the 120 groups holds the cells that small fixes use, in proportion to the synthesized
netlist, in which ``nand2`` is about four times as common as ``nor2``, ``inv``, ``o21ai``, ``a22o``
or ``xor2``:

==============================  =====  ==========================================
cell                            per    reason
                                group
==============================  =====  ==========================================
``inv_1``                         2
``nand2_1``                       3
``nor2_2``                        1
``a21oi_2``                       1
``o21ai_2``                       1
``a22o_1``                        1    8 in the groups beside the ring interface
``mux2_1``                        1
``xor2_2``                        1
``and2_2``                        0    2 in the groups beside the ring interface
``buf_2``                         1
``sdfrtp_1``                      2    scan flop with reset, as the design uses
``conb_1``                        1    tie cell of the group
==============================  =====  ==========================================

A new net of a metal-only fix may be about 200 um of met3, about 0.04 pF, plus a few input pins. Each
gate is therefore the smallest drive of its kind whose capacitance limit at ss_100C_1v60 is at least
0.075 pF (``nor2_1`` has 0.050 pF, ``nor2_2`` 0.086 pF), and never a ``_0`` cell. The ten groups
within 200 um of a ring-interface or crossing register carry seven more ``a22o_1`` and two
``and2_2``, which sets the count by one acceptance case: ECO 1's cone (16 ``a22o``, an ``and2``, an
``and3`` and a ``nand2`` at the ``ring_status`` registers) must map onto spares of the layout with
every cell within 200 um of its registers and every new net within its driver's capacitance limit
at ss. The 16 ``ring_status`` registers stand between two grid rows, and only the two groups on
their side of the row lie within 200 um of them, so those two must hold all 16 ``a22o``. The two
control nets of the cone each reach all 16, about 0.09 pF in two groups and up to 0.17 pF when
they spread over four, so the ``and2`` there is of drive 2 (0.19 pF at ss). The physical notes compute the
case from the spare list. In all the layout holds 1,890 spare cells, 2.7% of the design's own
placed cells (run R11).

Tie-off and creation
~~~~~~~~~~~~~~~~~~~~

- Every spare input is tied to the low side of its group's tie cell, except a flop's ``RESET_B``,
  which is tied to the high side. Outputs are left open. A spare flop's clock and scan enable are
  low and its reset inactive, so it is no clock sink and no scan flop, and it is on no chain.
- Spares are created after the scan chains are stitched and before detailed placement, and are
  legalized with the rest. They are then fixed in place, so later legalization moves other cells
  around them. Gates and tie cells carry dont_touch, so that repair and buffering leave them. Flops
  do not, because a dont_touch flop stops the tree builder. Each stage from their creation on writes
  the spare list, and ``make spare-trace`` shows that no stage removes, resizes or moves a spare
  after legalization.
- Padding applies as to any cell: a spare scan flop and a spare ``a22o`` are listed cells with one
  free site on each side.
- Spare instances are named ``spare_GROUP_uNN``, the tie cell ``spare_GROUP_tie`` and its nets
  ``spare_GROUP_low`` and ``spare_GROUP_high``. The hand-off views include the spare list
  (``channel_pyramid.spares.txt``: instance, cell, place).

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix after this base is frozen will be made by the method of ECO 1 (``doc/physical.rst``), with
spares in place of new cells. The fixed function is synthesized, and its cone is mapped onto spares
of the same function near its registers. The spares' inputs are moved from their tie nets to the
cone's nets, and the changed nets are routed again on the existing placement. Its sign-off
configuration keeps pins, pin order, outline, placement and clock tree in its ``[frozen]`` table
with no ``except`` entry, and its goals are 0 cells added, removed, resized and moved. Gates that the
fix leaves dead stay in place with their inputs tied, as new spares.

Size
----

The size in the specification is an estimate of about 93,000 instances as placed with two lanes
and about 62,000 with one. The design as built is smaller. The table gives the cells of each unit
at ``LANES = 2``, from a synthesis of the frozen RTL that keeps the units apart (``make
unit-cells``, which writes the table), beside the flow's own flat synthesis and the placed design
of run R2. Kept apart, the units lose the optimization across their borders, so their sum is 1.3%
above the flat netlist.

===============================================  =======
Unit                                               Cells
===============================================  =======
pixel front end                                    6,389
line buffer                                          344
vertical aggregate                                 1,221
tile store                                         1,004
gather scheduler                                   3,660
resample lane 0                                   19,410
resample lane 1                                   19,409
output merge                                       2,799
gain table                                         6,701
ring interface and configuration crossing            242
wrappers (SRAM, clock gate, synchronizer)             55
top level                                             23
standard cells, units kept apart                  61,257
SRAM macros                                           13
standard cells, flat synthesis of the flow        60,495
standard cells as placed, without fill and taps   71,556
===============================================  =======

Layout adds 11,061 cells (18%) to the flat netlist: port buffers, the clock tree with its gate
copies and padding buffers, timing and hold repair, and antenna repeaters. From release 1.5 the layout also
holds spare cells (1,890 on run R11, section Spare cells). They are counted apart, ``make unit-cells`` gives
them a row of their own, and they are no part of the size against the estimate.

The estimate gives no breakdown by unit, so we can compare only the lanes against the rest. Its two
figures allow about 31,000 cells as placed for the second lane and about 31,000 for everything
else. A lane as built is 19,410 cells in synthesis, about 23,000 as placed at the 18% that layout
adds, and the rest of the block is 22,437 in synthesis, about 26,500 as placed. So the lanes lie
26% below their share and the rest 14% below. With one lane the block would be about 41,800 cells
in synthesis and about 49,500 as placed against the 62,000 of the estimate. Every unit implements
the function in full (32 multipliers of 8 x 13 bits and eight gain multipliers per lane, the
four-row tile window and the eight-scale scheduler), and no logic is added to reach the estimate.

Timing budgets
--------------

- A stage at ss_100C_1v60 has 9.433 ns less 0.3 ns of uncertainty, 5% derate, clock-to-output and
  setup, about 7.9 ns. A full adder or a mux4 costs about 1.2 ns there, so a stage holds about six
  adder levels.
- The macro Liberty is typical only, so every figure through a macro is an estimate. Its arcs are
  derated like the kit's own cells between corners, 2.70 late and 0.65 early at every corner, and
  its setup checks 2.70 late. Read data is launched at the falling edge, and its clock-to-output
  (at most 0.53 ns typical, 1.43 ns derated) leaves about 2.8 ns of the half period for the wire
  from ``dout`` to its capture flop.
- Port budgets count from the mean clock arrival at the block's registers. The pixel interface leaves
  about 5.7 ns inside the block and the channel interface about 4.0 ns. This assumes that the DMA's
  and the detector's clocks arrive as late as the block's registers, which integration must provide
  (``doc/integration.rst``).
- Crossings and asynchronous reset inputs are bounded by one core period. Scan ports take half a core
  period in ``func``, where they are idle, and 16 ns in ``shift``.
- ``scan_en`` is held at 0 in ``func``. In ``shift`` it takes 16 ns from ``core_clk`` into every scan
  flop and clock gate. The flops of chain 7 take it on ``ring_clk``, so those paths are timed with
  the two clocks in phase and not as a crossing.

Verification
------------

- The reference model (``model/``) implements this note and the interface note bit for bit, and
  ``tests/make_cases.py`` writes the testbench's inputs and expected outputs into ``tests/cases/``.
- The self-checking testbench (``tb/``) is written from the specification. Its workload run prints
  ``FIGURE output_rate_pct`` and ``FIGURE input_rate_pct``, which the sign-off goals bound, and gives
  the activity for power.
- Assertions check the 13-cycle latency in ``output_merge`` and the single-cycle grants in
  ``gather_scheduler``. For the clock gates, each superset gate has an assertion that it is open
  whenever its group loads, and each SRAM wrapper one per port that a selected cycle and the cycle
  after it pass an edge to the macro.
- The bench case ``port_idle`` (``make bench-port-idle``) runs through the testbench as a
  backpressure run with three seeds. Its input comes in bursts of one to three beats, each held for
  the previous frame's output, so the line-buffer and partial-sum ports idle right after most
  accesses, and random ``ch_ready`` stops the lanes right after their tile-store reads.
- The gated RTL is proved equal to release 1.1's RTL with each gate read as a load enable
  (``make release-equivalence``, section Clock gating in ``doc/verification.rst``).
- Two unit benches hold the cases of ECO 1 from the ports alone: STATUS, ID and DROPPED read through
  core and ring resets (``tb/status_reset_tb.sv``, ``make status-reset-test``), and the directed
  cases of gain copy, long ``ch_valid`` stalls and crossing writes at the reset windows' edges
  (``tb/directed_tb.sv``, ``make directed-tests``). Both run on the RTL in CI and on the routed
  netlist in ``make signoff``. The RTL is proved equal to release 1.3's outside the next state of
  the 16 ``ring_status`` registers (``make release13-equivalence``).
- The project's own scripts cover the floorplan and scan targets, the routed-database check, clock
  skew and insertion delay, the scan shift through every chain and the four-state reset simulation.
  With one level, flat timing across a hierarchy is not needed.

RTL freeze
----------

Release 1.2 changes the RTL for power only: the clock gates of section Clock gating, with the hold
muxes they replace removed. Ports, pipeline, latency and every register's function stay as at
release 1.1, and the outline stays frozen.

The RTL is frozen at commit 999205d, and the outline with it: core 3,335.46 x 2,382.72 um (1.400),
die 3,375.70 x 2,424.49 um (8.18 mm2), computed from the measured macro, cell and tap area at 58%
utilization and set as the flow's ``CORE_OUTLINE``. From here on an RTL change needs a reason from a
report, a review or a failing test.

Release 1.5 changes ``config_crossing.sv`` by ECO 1 alone (section Change record). Ports, pipeline,
latency, every other register's function and the outline stay as at release 1.3. Release 1.6
changes the same file once more, in the write handshake's ring side only.

Change record
-------------

Release 1.4 took ECO 1 into the routed database of release 1.3 as an all-layer change, since that
database has no spare cells. Its patch and stage stay in the commit of release 1.4. Release 1.5 is
the next base: ECO 1 is in the RTL, the layout is built again from it with spare cells (section
Spare cells), and a later fix can go in on the routed database in the metal layers alone. Release
1.6 is built again as a whole instead, because its hold repair in ``shift`` needs about 75 delay
buffers, and the spare groups hold one buffer each and no delay cell.

.. list-table::
   :header-rows: 1
   :widths: 8 36 36 10

   * - change
     - cause
     - fix
     - release
   * - ECO 1
     - During a core reset, a STATUS read returns the last word copied before the reset, with the
       commit-armed and sticky bits and the old frame count, until the first status handshake after
       the release. The ring side's copy (``ring_status`` in ``config_crossing``) is loaded only at
       the end of a handshake, a handshake starts only while the synchronized core-ready flag is 1,
       and the copy is cleared only by the ring reset. The interface note's 16-cycle bound and the
       core reset's zero status are missed.
     - The copy is cleared while the synchronized core-ready flag is 0, which is already a
       ring-domain signal, so no flop and no crossing are added. At 1.4 a patch on 1.3's database.
     - 1.4
   * - ECO 1 in the RTL
     - The patch of 1.4 applies only to a copy of 1.3's sources, and 1.3's layout has no spares
       for a later metal-only fix.
     - ``config_crossing.sv`` carries ECO 1's change exactly, and nothing else in the RTL changes.
       The whole layout is built again from it, with spare cells.
     - 1.5
   * - Write after a core reset
     - A crossing write still in its handshake when a core reset is asserted stays pending on the
       ring side through the reset (``write_pending``, and ``write_waiting`` with its resend), and is
       sent again after the release. That handshake keeps the ring side busy up to about 8
       ``core_clk`` plus 5 ``ring_clk`` cycles after ``core_rst_n`` rises, so a write that keeps the
       12-cycle spacing and lands after the note's window of three ``ring_clk`` plus three
       ``core_clk`` cycles is dropped and counted.
     - The ring side clears ``write_pending`` while it sees the core in reset, and the resend and
       ``write_waiting`` are gone, so the ring side is idle as soon as it sees the core ready again.
       A write in flight at the assertion is not applied after the release, which the note allows.
       The layout is built again from the RTL.
     - 1.6
   * - Hold of the crossings in ``shift``
     - The shift constraints cut hold from ``ring_clk`` to ``core_clk``, and back, as the functional
       ones do. In a capture cycle the two clocks share one edge, and the core registers fed by ring
       registers see it about 2.9 ns later at ss, so a short path captures the new value.
     - The cut is gone from the shift constraints, and a flow stage repairs hold under them after
       the clock tree (``doc/physical.rst``, section Ports and scan controls).
     - 1.6
