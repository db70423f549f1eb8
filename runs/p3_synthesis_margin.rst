P3: synthesis margin and the gain product
=========================================

After P2 the placed slack moved between runs by up to 1 ns: a rebuild with
the ch_eof fix and the reordered chain ends (no timing change intended) placed at -0.996 ns,
with the worst paths in the front end::

    u_sqrt.root[0]/Q               0.57
    _078243_/COUT  fa_1            3.35
    _086760_/COUT  fa_1            4.70
    ... six more fa_2 carries ...
    _091589_/COUT  fa_2            9.35
    u_pixel_front_end.column_sums[19]/D   9.66  required 8.66

Synthesis had built the four-pixel sum as a ripple adder because its own estimate showed time to
spare. Placement adds 0.7 to 1.0 ns of wire and fan-out delay that the estimate does not see, so
such paths met in synthesis and missed after placement.

Fixes:

- Synthesis now builds the core clock with 0.7 ns more setup uncertainty (``SYNTH_WIRE_MARGIN``).
  Sign-off and the layout keep the SDC's 0.3 ns.
- The lane's 12 x 12 gain product was split into two 12 x 6 halves; each half still took 7.5 ns.
  It is now three 12 x 4 parts joined in the rounding stage.
- The frame count behind ``ch_ready`` (-0.55 ns) now counts one cycle late from a registered
  pulse. STATUS reads it through an asynchronous snapshot, so the cycle is not visible.

========================== ========= ========= ======== =============================================
build                      WNS (ns)  TNS (ns)  cells    worst endpoint
========================== ========= ========= ======== =============================================
rebuild of P2              -0.996    -10.6     59,664   ``u_pixel_front_end.column_sums[19]``
with synthesis margin      -0.545    -2.34     60,917   ``u_output_merge.frames_completed[7]``
P3, gain split, late count -0.209    -0.98     60,508   ``g_lane1.u_lane1.u_half_lo.product[124]``
========================== ========= ========= ======== =============================================

P3 is within the 5% of the period (0.47 ns) that the trial netlist was held to. The remaining
misses are the lane's 8 x 13 multipliers (I4-I5), left to timing repair after the clock tree.
