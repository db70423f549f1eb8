R11: release 1.6, the write handshake after a core reset and hold in shift
==========================================================================

R11 is one ``make signoff`` at commit 4760d71, run in a fresh clone beside the locked files into an
empty build folder, with an empty environment apart from ``PATH``, the kit paths and
``PYTHON_EXE``. It built the block from the mended RTL to the GDS and the views, ran the whole
sign-off of ``signoff/channel_pyramid.toml`` (``lock`` among the checks) and the project's own
checks of ``make signoff``: SIGNOFF PASS with 30 checks passed, and all 25 steps passed. Release 1.6 rests on it. Its ``record`` check read
``runs/signoff.csv`` as renewed by sign-off's ``--record`` with the layout, timing and power checks
on the same database, built from the same files in a working tree (final DEF 4abfafdd..., the same
in the working tree and in R11).

Cause and fix
-------------

Two faults of release 1.5 needed the layout to change.

- **A crossing write after a core reset.** A write still in its handshake when ``core_rst_n`` fell
  stayed pending on the ring side through the reset, and ``write_waiting`` raised the request again
  when the reset came after the acknowledge. After the release the held write went into the core
  again, and its four-phase handshake kept the ring side busy up to about 8 ``core_clk`` plus 5
  ``ring_clk`` cycles after ``core_rst_n`` rose. A write that kept the 12-cycle spacing and arrived
  after the note's window of three ``ring_clk`` plus three ``core_clk`` cycles (148 ns) was dropped
  and counted. The ring side now clears ``write_pending`` while it sees the core in reset, and the
  resend is gone (``rtl/config_crossing.sv``), so it is idle as soon as it sees the core ready. The
  new directed test ``reset_in_flight`` fails on release 1.5's RTL and passes on the new RTL and on
  R11's routed netlist.
- **Hold between the clocks in shift.** The shift constraints cut hold from ``ring_clk`` to
  ``core_clk`` with the functional reason, the handshake. In a capture cycle the clocks share one
  edge, and the 23 core registers fed by ring registers in ``config_crossing`` see it about 2.9 ns
  after their ring registers at ss and 1.1 ns after at ff. With the cut removed, R10's routed
  database missed hold on all 23 by up to 2.23 ns at ss and 0.92 ns at ff. Both hold cuts are gone
  from ``constraints/shift.sdc``, and the new stage ``shift_hold`` repairs hold under the shift
  constraints after the clock tree, since every other stage repairs under ``func``.

The new netlist moved the placement, and three of the project's own checks failed on the first
layouts; each fix went into the next run:

============================================ ============================================ ==========================================
check and miss                               cause                                        fix
============================================ ============================================ ==========================================
``spare-eco-case``: 4 ``a22o`` of ECO 1's    the ``ring_status`` registers stand between  seven more ``a22o`` in each ring group
cone 202 to 205 um from their registers      two grid rows; only two ring groups lie      (five before), so the two hold all 16
                                             within 200 um of them
``check-floorplan`` reach: a front-end       the register stands at the far end of tile   the channel's first group at 22% of the
register 200.9 um from a group               column A's upper channel, beyond the front-  ``dout`` span (a quarter before); at 20%
                                             end strip's reach                            a capture flop in the middle was 202.3 um
                                                                                          off, at 90% for the second group a
                                                                                          lane-side flop 205.0 um
``check-routed`` padding: 18 listed cells    the router's own antenna repeaters were      the detailed routing stage sets the
without a free site                          placed without the padding                   padding before it routes
============================================ ============================================ ==========================================

Before and after
----------------

R10 is release 1.5's run. R11 took 35 minutes (R10 76 on the machine of its day); the whole
sign-off took 29 of them.

====================================== ==================== ====================
figure                                 R10 (release 1.5)    R11 (release 1.6)
====================================== ==================== ====================
verdict (checks passed)                SIGNOFF PASS (30)    SIGNOFF PASS (30)
steps of make signoff passed           25 of 25             25 of 25
crossing write 160 to 280 ns after a   dropped in about 2   applied in all 160
core release (``reset_in_flight``)     trials of 5
hold cuts in ``shift``                 2                    0
exceptions (sign-off)                  15                   13
setup, func / shift (ss)               +0.282 / +5.839 ns   +0.559 / +3.385 ns
hold, worst of both modes (ff)         +0.085 ns            +0.074 ns
shift hold of the 23 crossings (ss /   -2.23 / -0.92 ns,    +1.10 / +0.23 ns
ff)                                    cut from the check
power, clock network and registers     220.44 / 75.23 mW    219.06 / 73.38 mW
clock network alone                    44.98 mW             43.28 mW
mean clock arrival core / ring (ss)    3.909 / 1.014 ns     3.966 / 1.227 ns
hold buffers for shift                 none                 89
hold buffers at global route           1,232                1,023
global-route overflow (first route)    243                  41
wire length                            4,473,030 um         4,413,931 um
synthesized cells                      58,690               59,125
spare cells                            1,877 in 120 groups  1,890 in 120 groups
farthest register from a spare group   199.0 um             197.5 um
ECO 1's cone, farthest cell            191.8 um             152.1 um
cell area (sign-off, with spares)      893,107 um2          898,260 um2
insertion delay, skew (ss)             4.27 / 0.515 ns      4.16 / 0.486 ns
static IR drop VDD / VSS               0.35% / 0.34%        0.35% / 0.34%
worst via4 current VDD / VSS           1.31 / 1.52 mA       1.31 / 1.49 mA
mutants caught (all / control)         27/30, 18/20         28/30, 18/20
models against flat timing             within 8 ps          within 8 ps
DRC markers, LVS                       0, pass              0, pass
====================================== ==================== ====================

The shift setup slack at ss fell from +5.839 to +3.385 ns because the crossings into the core,
bounded at 9.433 ns without clock latency in both modes, now run through about three delay
buffers each. The functional crossings keep the same bound and pass it by the same margin.

The first global route leaves 41 gcell edges over their adjusted capacity (61 after repair),
against R10's 243, at the same place: between the merge queue's box and the mouth of column B's
upper channel (``runs/r11_congestion.png``). The floorplan and its placement guides did not
change. The netlist did, and the placement with it, so the count is not a gain of this release;
R10's record shows the count moving between 21 and 196 over seeds of the same netlist.

Worst paths
-----------

The worst path of each class, from ``make macro-timing`` on sign-off's parasitics (setup at
ss_100C_1v60 in ``func``, hold at ff_n40C_1v95):

=====  ====================  ==================================================  ==================================================  ===========
check  class                 start                                               end                                                 slack (ns)
=====  ====================  ==================================================  ==================================================  ===========
setup  macro read data       ``u_bank3_hi`` macro                                ``lane1_read_data[238]``                            +1.513
setup  macro inputs          ``u_tile_store.port1_address[28]``                  ``u_bank3_lo`` macro                                +3.769
setup  clock gate enables    ``u_core_reset.second_stage``                       ``u_bank2_lo.u_port1_gate``                         +0.772
setup  other paths           ``ch_ready``                                        ``u_output_merge.count[4]``                         +0.558
hold   macro read data       ``u_bank1_lo`` macro                                ``lane1_read_data[64]``                             +4.732
hold   macro inputs          ``u_tile_store.port0_data[117]``                    ``u_bank1_hi`` macro                                +0.074
hold   clock gate enables    ``u_bank1_hi.selected0_last``                       ``u_bank1_hi.u_port0_gate``                         +0.187
hold   other paths           ``g_lane1.u_lane1.weight[42]``                      ``g_lane1.u_lane1.weight[41]``                      +0.088
=====  ====================  ==================================================  ==================================================  ===========

Sign-off's worst setup in ``func`` is the same ``ch_ready`` path (+0.559 ns), and its worst hold
the same macro input (+0.074 ns at ff). In ``shift`` sign-off's worst setup is +3.385 ns at ss, on
a crossing into the core through its hold buffers. ``make macro-timing``'s table of ``shift`` gives
+18.897 ns for other paths, because it takes one path from each path group and the crossings' bound
is not the worst of theirs; its row misses them, as it missed the output path in R10. The check was
not changed.

Sign-off report
---------------

Lines of sign-off's report of R11 (``build/signoff/channel_pyramid/report.json``), check and item::

    lock  files: 0 of 43 locked files are missing or changed
    lock  pending: 0 pending rows are not on the locked list
    lock  limits: 0 locked limits files of this name are not included
    mutants  all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    mutants  control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    crossings  synchroniser/u_config_crossing.write_pending: 5 crossings
    exceptions  reasons: 0 of 13 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
    exceptions  paths: 0 of 13 exceptions match no path in any mode
    exceptions  blanket: none
    drc  deck: ran 236 KLayout rules; markers in build/signoff/channel_pyramid/drc
    lvs  opens: 0 opens
    lvs  shorts: 0 shorts
    ir  drop/VDD: 0.35144 % (at most 3), 6.33 mV at u_tile_store.u_bank1_hi.u_macro (1436.81, 1524.43)
    ir  drop/VSS: 0.33983 % (at most 3), 6.12 mV at u_tile_store.u_bank1_hi.u_macro (1436.81, 1524.43)
    slack  setup/func/ss_100C_1v60: 0.55855 ns (at least 0), ch_ready to u_output_merge.count[4]$_DFF_PP0_/D
    slack  output_setup/func/ss_100C_1v60: 1.1469 ns (at least 0), u_output_merge.held[11]$_DFFE_PP_/Q to ch_y[2]
    slack  hold/func/ff_n40C_1v95: 0.073663 ns (at least 0), u_tile_store.port0_data[117]$_DFF_P_/Q to u_tile_store.u_bank1_hi.u_macro/din0[21]
    slack  output_hold/func/ff_n40C_1v95: 0.29743 ns (at least 0), u_ring_interface.ring_out_data[2]$_DFF_PP0_/Q to ring_out_data[2]
    slack  setup/shift/ss_100C_1v60: 3.3846 ns (at least 0), u_config_crossing.held_address[6]$_DFFE_PP_/Q to u_config_crossing.clear_status$_DFF_PP0_/D
    slack  output_setup/shift/ss_100C_1v60: 20.525 ns (at least 0), u_config_crossing.ring_status[5]$_DFFE_PP0P_/Q to scan_out[7]
    slack  hold/shift/ff_n40C_1v95: 0.073663 ns (at least 0), u_tile_store.port0_data[117]$_DFF_P_/Q to u_tile_store.u_bank1_hi.u_macro/din0[21]
    slack  output_hold/shift/ff_n40C_1v95: 0.29743 ns (at least 0), u_ring_interface.ring_out_data[2]$_DFF_PP0_/Q to ring_out_data[2]

Not checked
-----------

- ``reset_in_flight`` holds each reset 12 to 30 ring cycles. With holds of 1 to 4 ring cycles
  (a measurement outside the committed test, 600 trials) no write was dropped, but the write in
  flight was applied after the release in 103 trials, all with holds of 98.8 ns or less, which the
  note allows below 4 ring cycles. The test judges gains of 0 and 1.0 only.
- ``reset_in_flight`` simulates 1.16 ms of the bench's 2 ms limit, so more trials need a longer
  limit. On release 1.5's RTL it stops at the bench's error cap after about 21 trials.
- The window after the release is met by the RTL and netlist simulations (drops up to 64.3 ns after
  the release in the measurement, 148 ns allowed); it is not proved.
- The shift hold repair runs on placement parasitics with 0.10 ns of margin; no later stage repairs
  under ``shift``, and sign-off's ``slack`` check on the routed database is what holds it.
- No metal-only ECO has been routed on this base either; release 1.6 is built again as a whole,
  because its hold repair needs delay buffers that the spares do not hold.
