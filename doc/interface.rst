channel_pyramid interface
=========================

This note states what is seen at the ports and registers of ``channel_pyramid``, fully enough to
verify from. The function and the output order are in the specification (``doc/specification.rst``).

Ports
-----

Parameters: ``LANES`` (2, accepted 1 or 2) and ``RING_ID`` (4'h3).

=================== ===== ====== ==========================================================
port                dir   edge   meaning
=================== ===== ====== ==========================================================
core_clk            in    south  106 MHz core clock
core_rst_n          in    south  core reset, active low, asynchronous assertion
pix_valid           in    west   a beat is offered
pix_ready           out   west   the block takes the beat
pix_data[31:0]      in    west   four 8-bit luma pixels, pixel 0 (leftmost) in bits 7:0
pix_sof             in    west   first beat of a frame
pix_eol             in    west   last beat of a line
pix_eof             in    west   last beat of a frame
pix_stream          in    west   stream number, taken from the ``pix_sof`` beat
ch_valid            out   east   a location is offered
ch_ready            in    east   the detector takes the location
ch_data[63:0]       out   east   eight 8-bit channels, channel 0 in bits 7:0
ch_scale[2:0]       out   east   scale 0 to 7
ch_x[8:0]           out   east   output column ``xo``
ch_y[8:0]           out   east   output row ``yo``
ch_stream           out   east   stream of the frame
ch_eof              out   east   last location of the frame
ring_clk            in    south  25 MHz configuration ring clock, asynchronous to core_clk
ring_rst_n          in    south  ring reset, active low, asynchronous assertion
ring_in_valid       in    south  ring byte valid
ring_in_data[7:0]   in    south  ring byte
ring_out_valid      out   south  forwarded byte valid
ring_out_data[7:0]  out   south  forwarded byte
scan_en             in    south  scan shift enable, also the clock gates' test enable
scan_mode           in    south  test mode, passes the reset ports straight to the registers
scan_in[7:0]        in    south  chain inputs, chains 0 to 6 on core_clk, chain 7 on ring_clk
scan_out[7:0]       out   south  chain outputs (tied low before scan insertion)
=================== ===== ====== ==========================================================

Both data interfaces are registered at the boundary. ``pix_ready``, ``ch_valid`` and the ``ch_*``
outputs come from flops, and ``pix_*`` and ``ch_ready`` feed flops through shallow logic.

Transfers
---------

A beat or a location is transferred at a ``core_clk`` edge where valid and ready are both 1. Once
``ch_valid`` is 1 it stays 1 with stable ``ch_*`` until the location is taken. ``pix_ready`` may be 1
while ``pix_valid`` is 0. ``pix_valid`` may fall, and ``pix_*`` may change, before a beat is taken.
While a domain is in reset, no port of that domain accepts a transfer:
``pix_ready``, ``ch_valid`` and ``ring_out_valid`` are 0.

The input takes a beat every cycle except in these cases, where ``pix_ready`` is 0:

- at the start of a fill line whose row may not be written yet (below),
- while the block completes a short line with zero pixels,
- during the flush lines after a frame's last line,
- in reset, and for up to three cycles after the core reset synchronizer releases.

The input register slice holds two beats, so ``pix_ready`` falls up to two beats after the block
stops taking them, and those beats are kept.

The fill line of a map row is the input line that completes its block row: frame-relative input
line ``4R+4`` for block row ``R``, or the last flush line. Counting map rows globally from reset,
the fill line of row ``G`` starts only once row ``G-4`` has been read for the last time. A frame
whose first beat is offered after the previous frame's ``ch_eof`` transfer is therefore taken at a
beat per cycle through its first eight lines. The DMA must leave that gap between frames where it
needs the full input rate, and may send frames back to back otherwise.

The output gives one location per cycle within a frame while ``ch_ready`` is 1. With ``LANES`` = 1, a
frame's output takes ``Ha - 2`` cycles more than its locations, where ``Ha`` is the frame's height in
map rows, a quarter of its line count padded to a multiple of 4. A location appears
on ``ch_valid`` 11 cycles after its issue when nothing stalls, and never more than 13 cycles after it
when ``ch_ready`` has stayed 1.

Frames and lines
----------------

A line of ``Wb`` beats is ``W = 4*Wb`` pixels, and ``Wb`` is measured on the frame's first line.
Frames of 64 to 2,048 pixels by 8 to 2,048 lines (heights a multiple of 4) are supported. The rules
below define every other input, and frames of 1 to 7 lines follow them too.

============================== ====================================================================
input                          outcome
============================== ====================================================================
beat while idle, no pix_sof    taken and dropped, status ``beat_outside_frame``
first line over 512 beats      ends at 512 beats, later beats up to and including the next one
                               with ``pix_eol`` or ``pix_eof`` are taken and dropped, ``long_line``
first line under 16 beats      width set to 16 beats, line completed with zero pixels,
                               ``short_line``
later line ends early          rest of the line completed with zero pixels, ``short_line``
later line runs past ``Wb``    ends at ``Wb`` beats, later beats up to and including the next one
                               with ``pix_eol`` or ``pix_eof`` are dropped, ``long_line``
pix_sof inside a frame         ignored, ``sof_in_frame``
pix_eof                        ends the line and the frame, also on a dropped beat
2,048 lines without pix_eof    frame ends after line 2,047 as though ``pix_eof`` were set,
                               ``missing_eof``; beats without ``pix_sof`` after it are dropped
                               as outside a frame (with ``long_line`` too if line 2,047
                               reached ``Wb`` beats without ``pix_eol``)
height not a multiple of 4     padded by repeating the last line
============================== ====================================================================

A line ends at the beat that carries ``pix_eol`` or ``pix_eof``. After a frame's last line the block
runs one to four flush lines internally, which finish the Sobel window's last row and the last block
row. A frame's last locations and its ``ch_eof`` therefore never wait for the next frame.

Register ring
-------------

The ring runs on ``ring_clk``. ``ring_out_valid`` and ``ring_out_data`` repeat ``ring_in_valid`` and
``ring_in_data`` exactly two cycles later, except that a read packet addressed to this block leaves
with bytes 2 and 3 replaced by the register's value.

A packet is four consecutive cycles with ``ring_in_valid`` at 1. Any cycle with ``ring_in_valid`` at
0 restarts the byte count, so a packet cut short is forwarded unchanged and otherwise ignored.
Packets may follow back to back.

==== ================================================================
byte contents
==== ================================================================
0    header: bits 7:4 block id, bit 3 write (1) or read (0), bits 2:0 0
1    register address
2    data[15:8]
3    data[7:0]
==== ================================================================

A packet is addressed to this block when its id equals ``RING_ID``.

========= ========== ====== =============================================================
address   name       access contents
========= ========== ====== =============================================================
0x00      ID         read   0x5059
0x01      COMMAND    write  bit 0 arms a gain commit, bit 1 clears the sticky status bits
0x02      STATUS     read   snapshot of the core status (below)
0x03      DROPPED    read   dropped writes, saturating at 255; any write clears it; a read
                            counts every write whose last byte came before its header
0x40-0x7F GAIN       write  ``gain[s][c]`` at ``0x40 + 8*s + c``, data[11:0], Q2.10
========= ========== ====== =============================================================

Write-only registers and other addresses read 0. Writes to ID, STATUS and other addresses are
ignored and never counted in DROPPED.

==== =================================================================
bit  STATUS
==== =================================================================
0    commit armed
1    short_line (sticky)
2    long_line (sticky)
3    sof_in_frame (sticky)
4    missing_eof (sticky)
5    beat_outside_frame (sticky)
6    active gain bank (0 after a core reset, toggled by each copy)
7    0
15:8 frames completed at the output (``ch_eof`` transfers), modulo 256
==== =================================================================

Writes to COMMAND and GAIN cross to the core under a four-phase request/acknowledge handshake, with
address and data held stable while the request is up. A crossing write is dropped and counted in
DROPPED when its last byte arrives while the previous crossing write is still in its handshake, or
while the ring side sees the core in reset. A crossing write must start at least 12 ``ring_clk``
cycles after the previous one, and is then never dropped for being early. Writes to DROPPED are
handled in the ring domain and are never dropped. STATUS crosses the other way under its own
handshake, repeated continuously, so a read returns a value at most 16 ``ring_clk`` cycles old at the
edge that samples its byte 3.
While the ring side sees the core in reset, its copy of STATUS is held at 0.

Release 1.3 misses this rule during a core reset. Its copy of STATUS keeps the last word taken
before the reset, with the commit-armed and sticky bits and the old frame count, until the first
status handshake after the release. Release 1.4 corrects it (ECO 1 in the specification's change
record).

Gains
-----

The gain table has 64 entries of 12 bits, ``gain[s][c]`` for scale ``s`` and channel ``c``.

- Ring writes go to a staged table.
- A write of COMMAND bit 0 arms a commit. The armed copy of the staged table into the active table
  is made at the scheduler's next frame start, which is the start of a frame's first batch. Every
  location of that frame and of later frames uses the copied gains until the next copy.
- Any gain write after the commit and before the copy cancels the commit, and only a later commit
  arms it again. A COMMAND write with bit 0 at 0 leaves an armed commit armed. A table written partly
  across a frame start is therefore never used.
- Locations of the previous frame that are still in the lanes keep the old gains, because a
  table-select bit travels with each footprint to the gain stage.
- After a core reset every staged and active gain is 0x400 (1.0) and no commit is armed.

Shared resources
----------------

==================================== ===========================================================
meeting                              outcome
==================================== ===========================================================
fill write and lane 1 on one bank    the fill write wins; lane 1 waits and its footprint issues
                                     in a later cycle, so output order is unchanged
fill write and lane 0 on one bank    no meeting: lane 0 reads on port 1
read and write at one address        never happens: a footprint issues only when both rows are
                                     complete, and a slot is refilled only after its last read
ring write during its predecessor's  dropped and counted in DROPPED
handshake
ring write while the core is reset   dropped and counted in DROPPED
gain write and frame-start copy in   the copy takes the staged table as it was before the write,
one core cycle                       then the write lands; the commit is not cancelled
gain write after a commit            cancels the commit
commit and frame start               the copy is made at the frame's first batch; earlier
                                     locations keep the old table
commit in the cycle of a frame start the commit arms the copy for the next frame start
commit in the cycle of the copy      the copy is made, and the new commit arms the next one
new frame while the previous drains  the new frame's fill lines wait for the window; output order
                                     is by frame, then batch
==================================== ===========================================================

Resets
------

Core reset (``core_rst_n``) alone:

- Every core-domain register returns to its reset value. The input and output slices are emptied,
  frames in progress and locations in flight are lost, the global row count is 0, every gain is
  0x400, no commit is armed, the status bits and the frame count are 0.
- ``pix_ready`` and ``ch_valid`` are 0 from the assertion until the synchronizer releases at the
  second ``core_clk`` rising edge after ``core_rst_n`` rises, and ``pix_ready`` rises within three
  cycles after that. A beat offered in the first cycle after the release waits for it and is taken
  once. The input is then idle, so the DMA must restart
  with a ``pix_sof`` beat.
- The ring keeps forwarding packets. A crossing write whose last byte arrives later than 1
  ``ring_clk`` cycle after the assertion is dropped and counted in DROPPED, because the ring side's
  core-ready synchronizer has fallen by the edge that decides it. So is every crossing write that
  completes while the ring side sees the core in reset.
- A crossing write still in its handshake at the assertion (last byte up to 8 ``ring_clk`` cycles
  before it, or up to 1 after it) is not counted in DROPPED. It may land before the reset takes
  hold, and the reset then loads the gain tables over it. The ring side ends the handshake as soon as
  it sees the core in reset, so the write is never applied after the release when ``core_rst_n``
  stays low for at least 4 ``ring_clk`` cycles. A shorter reset may apply it once after the release.
- A crossing write whose last byte arrives within three ``ring_clk`` plus three ``core_clk`` cycles
  after ``core_rst_n`` rises may be applied or dropped, and DROPPED shows which. Every later crossing
  write that keeps the 12-cycle spacing is applied, whether or not a write was in flight at the
  assertion.
- A STATUS read returns 0 from at most 4 ``ring_clk`` cycles after the assertion, because the ring
  side's copy is cleared as soon as its synchronized core-ready flag falls. After the release it
  returns the core's status from the first status handshake on, at most 6 ``ring_clk`` cycles after
  the ring side sees the core ready. ID and DROPPED are ring-domain registers and read as before.

Ring reset (``ring_rst_n``) alone:

- The ring-domain registers reset: the byte count, the forward path (packets in flight are lost, and
  ``ring_out_valid`` and ``ring_out_data`` are 0 until the first forwarded byte), DROPPED and the
  status copy.
- The ring domain leaves reset at the second ``ring_clk`` rising edge after ``ring_rst_n`` rises.
  The first byte that is forwarded and decoded is the one sampled at the third edge, so the ring
  must send nothing to this block before that edge.
- A STATUS read returns 0 until the first status handshake after the release, at most 8 ``ring_clk``
  cycles after the ring domain leaves reset.
- The core keeps processing frames with no effect on the ``pix_*`` and ``ch_*`` ports.
- A crossing write in flight is applied whole or not at all, because the held address and data flops
  have no reset. After the release the ring side waits for any handshake in progress to finish before
  it starts the next one. The first packet after the release is forwarded and decoded normally.
