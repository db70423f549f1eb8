Integration notes
=================

``channel_pyramid`` is delivered as a hardened block with its GDS, LEF abstract, Liberty timing
model, scan-inserted netlist, SPEF, constraints and the map of reserved met4 tracks, all built by
``make``. These notes list what the chip must provide around it.

Clocks
------

- ``core_clk`` enters at the south edge near the centre. The block's own tree takes it to every
  register and macro clock pin, with at most 4.5 ns of insertion delay and 0.6 ns of skew at each
  corner.
- The port budgets (3.4 ns on ``pix_*``, 5.1 ns on ``ch_*``) count from the mean arrival of
  ``core_clk`` at the block's registers, not from the clock pin. The DMA's and the detector's
  interface registers must therefore be clocked at that arrival time, within the chip's port skew.
  The Liberty model carries the measured insertion delay at each corner, and chip timing closes the
  interfaces from it. If the chip tree cannot balance to it, the interfaces lose the difference.
- ``ring_clk`` is asynchronous to ``core_clk``. Its ports are budgeted at 16 ns against the mean
  arrival of ``ring_clk`` at the block's ring registers.

Resets
------

Both resets are active low and may be asserted at any time, without a clock. Each is released
through the block's own reset synchronizer. The two domains may be reset separately, and the outcome
of each is in the interface note (``doc/interface.rst``, section Resets).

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
  block's COMMAND or GAIN registers, or the later write is dropped and counted in DROPPED.
- To change gains, write all 64 entries, then COMMAND bit 0, and do not write gains again until
  STATUS bit 0 has fallen.

Physical
--------

- Supply pins are met5 strap ends on the west and east edges. The chip grid must feed both edges.
- The block uses met1 to met4 for signals. Every fourth met4 track outside the macros and their
  halos is left free for the chip's camera and DRAM buses, as listed in the reserved-track map.
- The static IR-drop limit of 3% per rail is the block's share. The chip grid's own drop to the
  block's edge pins comes on top and must be budgeted at the chip level.
