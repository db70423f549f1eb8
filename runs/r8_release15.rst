R8: release 1.5, ECO 1 in the RTL and spare cells
==================================================

R8 is one ``make signoff`` at commit 02ec429, run in a fresh clone beside the locked files into
an empty build folder, with an empty environment apart from ``PATH``, the kit paths and
``PYTHON_EXE``. It built the block from the RTL with ECO 1 in it to the GDS and the views, with
1,900 spare cells, ran the whole sign-off of ``signoff/channel_pyramid.toml`` (``lock`` among the
checks) and the project's own checks of ``make signoff``, all of which passed but the proof
against release 1.1 (below). Release 1.5, commit ecdc709, rests on it. Its ``record`` check read
``runs/signoff.csv`` as renewed by a whole sign-off with ``--record`` on the same database, built
in the working tree from the same files (final DEF 23a404b4..., the same in R8 and in CI).

Cause and fix
-------------

- **RTL.** ``config_crossing.sv`` carries ECO 1's change exactly, and nothing else in rtl/
  changes. The fault test fails on release 1.3's RTL, taken from its commit, and passes on the RTL
  and on R8's routed netlist. The RTL is proved equal to release 1.3's outside the next state of
  the 16 ``ring_status`` registers (14,371 registers paired).
- **Spares.** A stage after the scan stitch places 122 groups, 1,900 cells, tied to each group's
  tie cell with outputs open (``doc/physical.rst``, Spare cells). Every functional register outside
  the front-end column lies within 197.5 um of a group; 394 registers in the front-end column, 160
  of them read-capture flops, are out of reach. ECO 1's cone maps onto spares within 188 um of its
  registers, every new net within its driver's limit at ss.
- **First build with spares.** On the first build, the floorplan check's reach test failed by
  0.1 um (200.1 um, a lane register in column A's third space, east of the ``dout`` span), and
  ECO 1's acceptance case failed on its two control nets, which reach all 16 ``a22o`` over three
  groups: 0.138 and 0.136 pF against ``and2_1``'s 0.099 pF at ss. The ring groups now carry
  ``and2_2`` (0.190 pF), and the narrow spaces' lane-side group stands at 0.95 of the ``dout`` span
  (was 0.9). Both checks then passed.
- **The flow's own checks.** The clock tree stage's ``scan_en`` check first stopped on the 244
  spare flops, and the scan description on the same flops as being on no chain. Both now count
  chained flops only and list the spares apart, and the stage requires each spare flop's scan
  enable on its group's tie net.

Before and after
----------------

R7 is release 1.4's run; its base configuration held release 1.3's database (R6's figures). R8
took 81 minutes, and 24 of its 25 steps passed; the whole sign-off took 59 minutes, 58 of them in
the DRC deck's run, which ran beside the others. The step that failed is below (Proof against
release 1.1).

====================================== ======================= =======================
figure                                 R7 (release 1.3's db)   R8 (release 1.5)
====================================== ======================= =======================
verdict (checks passed)                SIGNOFF PASS (29)       SIGNOFF PASS (30)
``lock``                               not applicable          passed
STATUS in a held core reset            last word (0x0021)      0x0000
setup, func / shift (ss)               +0.161 / +5.406 ns      +0.122 / +6.122 ns
worst setup path (func, ss)            other paths             clock gate enable of
                                                               ``u_partial2``'s port 0
                                                               gate, +0.121 ns
hold (ff)                              +0.095 ns               +0.094 ns
power, clock network and registers     220.95 / 74.29 mW       220.19 / 73.67 mW
static IR drop VDD / VSS               0.33% / 0.32%           0.34% / 0.32%
worst via4 current VDD / VSS           1.31 / 1.52 mA          1.32 / 1.49 mA
insertion delay, skew (ss)             4.42 / 0.499 ns         4.18 / 0.474 ns
padding buffers of the tree            1,415                   1,292
hold buffers at global route           1,325                   1,531
global-route overflow (first route)    274 recorded, 222       415
                                       rebuilt
wire length                            4,768,140 um            4,851,140 um
standard cells placed (design's own)   72,388                  71,535
spare cells                            none                    1,900 in 122 groups
cell area (sign-off, with spares)      878,874 um2             891,344 um2
synthesized cells                      58,863                  58,690
models against flat timing             within 9 ps             within 6 ps
====================================== ======================= =======================

Proof against release 1.1
-------------------------

``make release-equivalence`` proves the gated RTL equal to release 1.1's RTL with each clock gate
read as a load enable. In R8 it ended without an answer after its 600 s budget::

    diagnosis: points that differ, with registers paired by name or behaviour (1552): u_config_crossing.ring_status[0]$_DFF_PP0_:data, ...
    release equivalence: FAIL (exit 2)

ECO 1 changes the next state of the 16 ``ring_status`` registers against every release before
1.4, so the proof compares a function that is meant to differ. At release 1.4 the RTL stayed that of
1.3, and the proof passed in R7. Commit ecdc709 cuts the 16 registers' next state free on both
sides, as the proof against release 1.3 does, and keeps their outputs, clock and reset pins
compared. From a clean checkout of ecdc709, ``make release-equivalence`` then passed in 44 s and
``make release-equivalence-selftest`` failed its two changed gates as it should. ecdc709 changes
that proof and documents only; the whole ``make signoff`` of ecdc709 has not been run.

Worst paths
-----------

The worst path of each class, from ``make macro-timing`` on sign-off's parasitics (setup at
ss_100C_1v60 in ``func``, hold at ff_n40C_1v95):

=====  ====================  ==============================================  ====================================  ===========
check  class                 start                                           end                                   slack (ns)
=====  ====================  ==============================================  ====================================  ===========
setup  macro read data       ``u_bank3_hi`` macro                            ``lane1_read_data[224]``              +1.584
setup  macro inputs          ``u_tile_store.port0_address[25]``              ``u_bank2_hi`` macro                  +4.184
setup  clock gate enables    ``u_core_reset.second_stage``                   ``u_partial2.u_port0_gate``           +0.121
setup  other paths           ``u_output_merge.held[91]``                     ``ch_data[61]``                       +0.118
hold   macro read data       ``u_bank0_lo`` macro                            ``lane1_read_data[0]``                +4.716
hold   macro inputs          ``u_tile_store.port0_data[122]``                ``u_bank1_hi`` macro                  +0.110
hold   clock gate enables    ``u_bank2_lo.selected0_last``                   ``u_bank2_lo.u_port0_gate``           +0.275
hold   other paths           ``g_lane1.u_lane1.u_half_hi.level[45]``         ``level[44]``                         +0.096
=====  ====================  ==============================================  ====================================  ===========

The clock gate enable of the partial-sum macro's port gate, behind the core reset synchronizer,
sets sign-off's setup slack (+0.122 ns); on R6 that class had +0.631 ns. ``scan_en`` in ``shift``
has +7.080 ns of setup into the scan flops and +15.818 ns into the clock gates at ss.

Global routing
--------------

Global routing leaves 415 gcell edges over their adjusted capacity by one or two tracks after its
first route, against 274 in R6's record and 222 for release 1.3's database rebuilt in R7 by the
same router. That misses the plan's bound of R6's figure, and the miss is listed open in the README.
Detailed routing clears every edge with 0 violations, and sign-off's routing check passes.

The congestion maps of release 1.3 (``runs/r6_congestion.png``) and R8 (``runs/r8_congestion.png``,
both drawn by ``make route`` from the global route after repair) show the same single area: the
merge queue's box in the lane strip, mostly along its west edge, and the mouths of column B's upper
channels. Of the 298 congested edges that R8's report lists after repair, three carry a spare tie
net (two queue groups' high sides and one low side of the moved group ``lane_c3_r08``), each among
14 to 18 other nets.

The count moves a great deal with small changes after global placement. Working runs on the same
RTL, each from the same global placement, gave:

==================================================  ========================
run                                                 edges over, first route
==================================================  ========================
no spares                                           386
first spare layout (``and2_1``, places 0.9)         347
the same without the four queue groups              311
the same with the queue groups 30 um further west   411
the same with groups in rows of 40 um               420
rows of 40 um and queue groups 30 um west           337
R8 (``and2_2``, places 0.95)                        415
==================================================  ========================

The layout without spares on the same RTL leaves 386 edges, so the spares are not what raised the
figure above release 1.3's. Runs that differ by a few spare cells spread over 311 to 420 edges, so
the count cannot judge a small change, and no setting was chosen by its count. A lasting fix needs
less routing demand at the queue's box; R10 gets it from the queue's arrangement.

Not checked
-----------

- The queue groups and the channel groups' third group in the wide channels go beyond the plan's
  grid and two groups a space. They were added for reach, which the plan's places miss.
- ECO 1's acceptance case estimates its nets on spanning trees between cell centres. No metal-only
  ECO has yet been routed on this base.
- ``make macro-timing`` lists the port path from ``u_output_merge.held[91]`` to ``ch_data[61]`` at
  +0.118 ns, where sign-off's output check gives +0.421 ns for the same path. The difference was
  not looked into.
- runs/signoff.csv still holds the rows of release 1.4's ECO configuration, which no configuration
  of this checkout reads.

R9: the same layout, every step of make signoff
-----------------------------------------------

R9 is one ``make signoff`` at commit e385f6c (ecdc709 with the README and this record), run as R8
was: a fresh clone beside the locked files, an empty build folder, an empty environment apart from
``PATH``, the kit paths and ``PYTHON_EXE``. It built the same layout (final DEF 23a404b4..., GDS
dfc7cd6e..., both as in R8) and gave SIGNOFF PASS with 30 checks passed, ``lock`` and ``record``
among them. All 25 steps passed in 64 minutes, the whole sign-off in 54 of them, and
``release-equivalence`` in 60 s. So the layout with the queue in bands meets every check of make
signoff but the global-route overflow bound above. Release 1.5 moved on to the queue in columns
(run record R10) for that bound.
