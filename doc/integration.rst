Integration notes
=================

``channel_pyramid`` is delivered as a hardened block. ``make views`` writes every file that
integration takes into ``build/views/``, with a ``MANIFEST`` that gives the size and SHA-256 of each
file and the commit it was built from:

- GDS and LEF abstract
- scan-inserted netlist and the scan description
- timing models of ``func`` and ``shift`` at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
- SPEF at each corner
- mode SDCs
- the map of reserved met4 tracks
- the spare list

The files are described in ``doc/physical.rst`` (section Hand-off views). These notes list what the
chip must provide around the block. Figures name the run that made them. Release 1.3 rests on run
R6, release 1.4 on run R7, release 1.5 on run R10 and release 1.6 on run R11.

Release 1.6 is built again from the RTL, in which the ring side ends a crossing write's handshake
while it sees the core in reset, so that a gain write after a core reset that keeps the interface
note's spacing and window is applied (the interface note, Resets). STATUS reads 0 during a core reset
as from release 1.4. Ports, pins, pin shapes, the outline, budgets, reserved tracks and supplies
stay those of release 1.3. The layout is new and carries 1,890 spare cells for later metal-only
fixes, which the spare list names with their places. The views must replace release 1.5's as a set:

- The GDS, the netlist, the SPEF and the timing models are new. The netlist holds the spares, with
  their inputs tied and outputs open, and the spare flops are unclocked.
- The ``shift`` SDC no longer cuts hold between ``ring_clk`` and ``core_clk``, so a capture cycle may
  clock both domains together (section Scan chains).
- The LEF abstract has the same pins, shapes and obstructions as release 1.3's and 1.4's. Only the
  pins' antenna figures change with the new routing.
- The mode SDCs are the same but for the register named as the reference pin of the port budgets,
  which is the one at the new mean clock arrival, and the two hold cuts gone from ``shift``.
- The reserved-track map is byte for byte the same.
- The scan description has the same 8 chains in a new order. Chain 7 is one flop shorter (95), since
  the ring side of the write handshake lost a register. It lists the 240 spare flops as off-chain,
  each with the tie net of its scan enable.
- The spare list (``channel_pyramid.spares.txt``) is new.

Pins
----

The LEF abstract is the reference for pin shapes. Signal pins sit at the die edge, on met3 on the
west and east edges (0.3 um wide, 0.8 um deep) and on met2 on the south edge (0.14 um wide,
0.49 um deep). The die is 3,375.70 x 2,424.49 um. The table gives the position of the pin centres
along the edge from the die origin, on run R6.

==================================================  =====  =====  =====================
Ports                                               Edge   Layer  Position (um)
==================================================  =====  =====  =====================
``pix_valid``, ``pix_ready``, ``pix_eol``,          west   met3   y = 993.1 to 1,043.5
``pix_data``, ``pix_sof``, ``pix_eof``,
``pix_stream``
``ch_data``, ``ch_eof``, ``ch_ready``,              east   met3   y = 1,629.6 to 1,749.3
``ch_scale``, ``ch_stream``, ``ch_valid``,
``ch_x``, ``ch_y``
``core_clk``                                        south  met2   x = 1,793.8
``core_rst_n``                                      south  met2   x = 1,663.1
``scan_in``, ``scan_out``, ``scan_en``,             south  met2   x = 837.9 to 1,537.1
``scan_mode``
``ring_clk``, ``ring_rst_n``, ``ring_in_*``,        south  met2   x = 2,319.1 to 2,337.5
``ring_out_*``
==================================================  =====  =====  =====================

Every pin keeps the place it had in release 1.2 (run R5) but ``core_clk``, which moved from
x = 1,686.1 um to 1,793.8 um, below the clock root at the west edge of the lane strip. The table of
release 1.2 gave some ranges up to 11 um off the pins of R5; the figures above are read from the
DEF.

Supply
------

- ``VDD`` and ``VSS`` are met5 straps 3.2 um wide, running east to west over the whole die at a
  pitch of 27.2 um for each net (87 on ``VDD``, 88 on ``VSS``). The first ``VSS`` strap is centred
  at y = 35.36 um and the first ``VDD`` strap 13.6 um above it, at y = 48.96 um. The block pins are
  the strap ends, 1.6 um deep and 3.2 um wide, at x = 0 and at the east die edge, in the LEF as in
  the GDS. Release 1.2's straps and pins were 1.6 um wide, on the same centres.
- met5 is the top metal, so the chip joins the block by continuing its own met5 straps into those
  pins, on the same y and at least as wide, from both the west and the east edge. Each strap end
  carries about 1 mA at the workload. A strap fed from one edge alone would drop about four times
  as much at its far end, so both edges must be fed.
- The block's own static drop from its strap ends is 5.97 mV (0.33%) on ``VDD`` and 5.77 mV
  (0.32%) on ``VSS`` at the workload's 221.0 mW (sign-off, run R6). The derivation in
  ``doc/floorplan.rst`` (section Power grid) gives 0.36%, and 0.66% at most. Of the 3% per rail of
  the specification, the chip grid's drop to the block's edges may therefore take 2.6%, or 2.3% if
  the bound is used, since the two drops add.
- The grid's current density on run R6 is within the technology LEF's average limits at 90 C on
  every layer, the via4 cuts into the SRAM rings with the least margin (39% on ``VSS``, ``make
  grid-current``). A chip that feeds the block at more than the workload's power should keep this
  margin in mind.

Clocks
------

- ``core_clk`` enters at the south edge, at x = 1,793.8 um. The block's own tree takes it to every
  register and macro clock pin, with at most 4.5 ns of insertion delay and 0.6 ns of skew at each
  corner.
- The port budgets (3.4 ns on ``pix_*``, 5.1 ns on ``ch_*``) count from the mean arrival of
  ``core_clk`` at the block's registers, not from the clock pin. The DMA's and the detector's
  interface registers must therefore be clocked at that arrival, within the chip's port skew. If
  the chip tree cannot balance to it, the interfaces lose the difference.
- ``ring_clk`` is asynchronous to ``core_clk``. Its ports are budgeted at 16 ns against the mean
  arrival of ``ring_clk`` at the block's ring registers.

The mean arrivals from the clock pin on the views of run R11 (``make view-timing``) are:

=============  ============  ============  ============
Clock          ss_100C_1v60  tt_025C_1v80  ff_n40C_1v95
=============  ============  ============  ============
``core_clk``   3.816 ns      2.117 ns      1.419 ns
``ring_clk``   1.039 ns      0.585 ns      0.399 ns
=============  ============  ============  ============

The new layout of release 1.6 moves them against release 1.5's (run R10: 3.909, 2.170 and 1.452 ns
for ``core_clk``, 1.014, 0.570 and 0.390 ns for ``ring_clk``): ``core_clk`` arrives 0.09, 0.05 and
0.03 ns earlier and ``ring_clk`` 0.03, 0.02 and 0.01 ns later. The DMA's, the detector's and the
ring's clocks must be balanced to the new figures. The ports, their budgets and the models' arcs are
otherwise as before.

Timing models
-------------

- Each model is written with only its own corner loaded and matches the flat timing of the routed
  block within 8 ps at the ports of its mode on run R11 (``doc/physical.rst``, section Models against the
  routed block).
- The ``func`` models serve functional timing and the ``shift`` models scan shift. In shift they
  carry setup and hold at ``scan_in`` and clock-to-output at ``scan_out``, against ``core_clk`` for
  chains 0 to 6 and ``ring_clk`` for chain 7.
- The models leave clock uncertainty to the chip. Their setup and hold already include the block's
  5% derates, but their clock-to-output arcs do not. The chip must therefore derate the models'
  delays as it derates its own cells, and must not derate their checks again.
- Timing through the SRAMs rests on the macro's typical-only Liberty, which the block's SDC derates
  by the kit's own spread between corners (2.70 late, 0.65 early) at every corner. Every model arc that passes a macro, and the power and IR figures, are
  estimates. The port arcs above do not pass a macro, since both data interfaces are registered at
  the boundary.

Resets
------

Both resets are active low and may be asserted at any time, without a clock. Each is released
through the block's own reset synchronizer, two edges of its clock after the pin rises. The two
domains may be reset separately, and the outcome of each is in ``doc/interface.rst`` (section
Resets). For bring-up:

1. Hold both resets low until both clocks run.
2. Release ``ring_rst_n`` and send nothing on the ring to this block before the third ``ring_clk``
   edge after the release.
3. Release ``core_rst_n``. ``pix_ready`` rises within three cycles after the synchronizer
   releases, and the DMA must start with a ``pix_sof`` beat.
4. Load the gains over the ring if other than 1.0 (0x400) is needed, then start the frames.

A gain write that completes while the core is in reset is dropped and counted in DROPPED.

DMA and detector
----------------

- The DMA must start each frame with a ``pix_sof`` beat and end it with ``pix_eof`` on the last beat
  of the last line. Frames of 64 to 2,048 pixels and 8 to 2,048 lines are supported.
- Where the full input rate is needed from the first line, the DMA must offer a frame only after the
  previous frame's ``ch_eof`` has been taken. Frames sent earlier are still correct but may see
  ``pix_ready`` low for up to about 11,600 cycles at a 1,920-pixel width.
- The detector must take one location per cycle to hold the output rate. Back-pressure on
  ``ch_ready`` is allowed at any time and loses nothing.

Register ring
-------------

- The block answers to ring id 3. Packets to other ids pass through two cycles late.
- Software must leave at least 12 ``ring_clk`` cycles between the starts of two writes to this
  block's COMMAND or GAIN registers, or the later write may be dropped and counted in DROPPED.
- To change gains, write all 64 entries, then COMMAND bit 0, and do not write gains again until
  STATUS bit 0 has fallen. A gain write after the commit cancels it.
- Software that polls STATUS during a core reset reads 0 from release 1.4 on. Release 1.3 returns
  the word from before the reset, with a commit armed and old sticky bits, until the first status
  handshake after the release.

Reserved met4 tracks
--------------------

Every fourth met4 track outside the macros and their 10 um halos is left to the chip's camera and
DRAM buses. The tracks lie at x = 0.46 + 3.68 m um, on the platform's met4 grid of 0.92 um.

- ``channel_pyramid.reserved_tracks.txt`` lists each reserved stretch as one line of x, lower y and
  upper y in um from the die origin, after one comment line. Run R6 has 3,405 stretches. A track
  that crosses a macro column is cut into short stretches in the column's end strips and channels.
- 344 stretches run the full height of the block, from y = 0 to 2,424.49 um, in four corridors
  between and beside the macro columns. The chip's buses should cross the block there.

  ===============  =========================  ======
  Corridor         x (um)                     Tracks
  ===============  =========================  ======
  west strip       0.46 to 140.30             39
  front-end strip  846.86 to 1,082.38         65
  lane strip       1,788.94 to 2,554.38       209
  east strip       3,264.62 to 3,375.02       31
  ===============  =========================  ======

- In the LEF abstract, met4 is blocked over the die except for a slot 0.9 um wide along each
  stretch, centred on the track and exactly as long as the stretch. The blockage carries
  ``DESIGNRULEWIDTH 0.3``.
- A bus wire must be 0.3 um wide (the minimum) and centred on the track. The block's own met4 may
  come up to the slot edge, 0.45 um from the track centre, which leaves the minimum spacing of
  0.3 um.
- The slot ends meet the blocked halos, so a bus wire must end one spacing short of the stretch end
  or leave the track by a via there. The block has no met4 pins, and nothing of the block lies in a
  slot (``make check-routed`` on the routed design, ``make check-abstract`` on the abstract).

Placing the block keeps its reserved tracks on the chip's met4 tracks only at some origins. The
chip's met4 grid is the kit's (0.46 + 0.92 k um from the chip origin), and a slot takes a wire only
when it is centred on the track.

=============  ============================================  =================================
Orientation    x origin of the block                         Reason
=============  ============================================  =================================
R0, MX         a multiple of 0.92 um                         the tracks keep their offset
MY, R180       0.70 um more than a multiple of 0.92 um       the east edge (3,375.70 um wide,
                                                             0.22 um past a multiple of 0.92)
                                                             must be on a multiple of 0.92 um
R90 and the    not allowed                                   the slots would run east to west
other turns
=============  ============================================  =================================

The y origin is free, since met4 runs north to south. ``make abstract-route`` places the abstract
in a test top 73.6 um larger on each side, on the kit's tracks, and routes a bus of 256 nets from
pins on the north edge to pins on the south edge. In R0 and MX at x = 73.60 um, and in MY and R180
at x = 74.30 um, every net crosses the block as one met4 wire in one full-height slot, with no
router violation (run R6). R0 at x = 74.06 um (half a pitch off) and MY at x = 73.60 um do not cross
the block, and the self-test checks that both fail. The stretches in the columns' channels and end
strips end at macro halos, where a chip wire would have no layer to leave by, so they serve no chip
net.

With its capacity limits the global router gives a 6.9 um gcell over two slots a capacity of one
track in some columns, and sent nets of the earlier 40-net bus round the block. The trial route
therefore routes the bus globally without capacity limits and lets the detailed router keep it to
the rules. The chip should route its buses over the block in the same way, or pre-route them on the
tracks.

Scan chains
-----------

The block contains eight scan chains, listed in ``channel_pyramid.scan_chains.txt`` with their
ports, clock, length and flops in shift order from ``scan_in``. ``make scan-shift`` simulates the
scan netlist from this file, so the description is the one checked.

=======  ==================  ==============  ===========
Chain    Ports               Clock           Flops (R11)
=======  ==================  ==============  ===========
0 to 6   ``scan_in[0:6]``,   ``core_clk``    2,030 or
         ``scan_out[0:6]``                   2,031 each
7        ``scan_in[7]``,     ``ring_clk``    95
         ``scan_out[7]``
=======  ==================  ==============  ===========

- In test mode ``scan_mode``, ``core_rst_n`` and ``ring_rst_n`` must be held at 1, and both clocks
  driven at 25 MHz in phase. ``scan_en`` is 1 while the chains shift and 0 for each capture cycle,
  which runs at the same rate. Both domains may capture in the same cycle: the paths from ring
  registers into core registers, and back, meet setup and hold with the clocks in phase at the
  block's ports.
- ``scan_en`` may change only while the clocks run at 25 MHz. It must change no earlier than a
  rising edge of ``core_clk`` and settle within 16 ns of it, both counted from the mean clock
  arrival at the core registers, as for the ports of chains 0 to 6. The block's ``shift``
  constraints time it into every scan flop and every clock gate's test enable, those of chain 7 on
  ``ring_clk`` included. On run R6 its worst setup slack is 9.04 ns at ss, at a ``core_clk`` flop,
  and the paths into chain 7 have at least as much, so ``ring_clk`` may lead ``core_clk`` at the
  block's ports by up to 9 ns.
- In functional mode ``scan_en`` and ``scan_mode`` must be held at 0.
- Each chain ends on a flop with a reset, so ``scan_out`` is known after reset in functional mode.
- The 240 spare flops are on no chain. Their clock, scan enable and data are tied low and their
  reset inactive inside the block, and the scan description lists them apart as off-chain.
