P1 and P2: first synthesis and placement at full size
=====================================================

P1 was the first synthesis and placement of the whole RTL (commit 70a5f86) with ``LANES`` = 2, on
the outline measured at 58% and 1.4:1 (core 3,331 x 2,380 um).

Size
----

Synthesis gave 57,600 cells in P1 and 59,664 in P2, and placement holds 65,785 instances
(with taps, scan muxes in the flops and repair buffers). ``LANES`` is already at the top of its
range, so the block stays below the planned 93,000 instances as placed. The lane count sets most
of the size (one lane is about 18,700 cells), and the estimate in the plan assumed more logic per
lane than the final datapath needs. No logic is added to reach the figure.

Timing
------

P1 missed the clock by 1.5 ns. The worst paths all started at ``ch_ready``::

    ch_ready (in)                 5.10  input external delay
    _076495_/X  o22a_4            5.77
    _084097_/SUM fa_2             6.76
    _084098_/COUT fa_2            7.52
    _084100_/COUT fa_2            8.26
    _084102_/SUM fa_2             9.35
    u_output_merge.count[3]/D     9.42  required 8.47

The port arrives 5.1 ns into the cycle, and the merge's FIFO count, its read pointer, the frame
count and the scheduler's credit counter all put an adder behind it. The miss also made
synthesis relax the whole clock, which left 0.5 to 0.9 ns misses in the lane multipliers and the
front-end sums.

Fix (commit 0ffda2c): every register that ``ch_ready`` steers now chooses between two values
computed ahead of it, and the scheduler's credits come back one cycle late, which can only hold an
issue back. The 13-cycle slot counter keeps the exact stall, because it too only selects.

======== ========= ========= =========================================
run      WNS (ns)  TNS (ns)  worst endpoint
======== ========= ========= =========================================
P1       -1.515    -55.6     ``u_output_merge.count[3]``
P2       +0.005    0.0       ``u_lane0.u_half_hi.gain_high[32]``
======== ========= ========= =========================================

Not checked here: hold (no fast corner before the clock tree), routing and congestion (no global
route yet).
