Verification
============

Testbench
---------

The self-checking testbench ``tb/channel_pyramid_tb.sv`` drives the ports only, as the interface
note describes them, and compares every output location in order with the reference model's
expectation in ``tests/cases/`` (written by ``tests/make_cases.py``). Sign-off runs it in Verilator
on the RTL and on the synthesized and final netlists. The whole bench takes about 1 s of
simulation.

=================== ===================================================================
run                 covers
=================== ===================================================================
workload            four paced frames of both streams; prints the output and input rates
back_to_back        frames sent back to back, the fill lines meeting lane-1 requests,
                    ``pix_ready`` falling only where the interface note allows, a stream
                    change right after a flush
geometry            single frames to their ``ch_eof``: widths 64 to 2,048 pixels,
                    heights 1 to 16 lines
core_reset          core reset mid-frame with a commit armed, writes dropped in reset,
                    a beat offered in the first cycle after the release
ring_reset          ring reset during a write's handshake and a read, frames unaffected,
                    a read at the first edge after the release
ring_registers      every register, other ids, cut-short packets, overrun, DROPPED
gains               commit during a frame, cancel by a later write, writes with no commit
malformed           every malformed-frame rule, including 2,048 lines without ``pix_eof``
backpressure        random ``ch_ready`` with long stalls
lane_refusal        fill writes refusing lane 1 from the start of a frame to a column with
                    ``frac_x`` = 2, in eight steps three cycles apart
=================== ===================================================================

Not covered: a 2,048 x 2,048 frame (its case files would be about 50 MB; the largest width and the
largest height are run separately) and the scan ports, which only the scan-shift check exercises.
A gain write and a commit in the very cycle of the copy cannot be set up from the ports by this
bench, and are covered by the directed tests of ECO 1 below.

Project checks
--------------

Sign-off covers most of what the block must meet. A few targets it does not measure, and we check
those with scripts of our own on the layout database, the scan netlist, the RTL, the LEF abstract
and the reports of the build. Each check fails on a violation, and it also fails when it cannot
run, for example on a missing database or report, a line it cannot read, a tool that stops with an
error, or a run longer than ``CHECK_TIMEOUT`` (1,800 s).

The layout checks read the database named by ``CHECK_DB``, which is ``build/flow/final.odb`` unless
another one is given. A missing database fails the check. Reports are written under ``build/check``.

=========================== ======================================================= ====================================
make target                 checks                                                  damaged copy in the self-test
=========================== ======================================================= ====================================
``check-routed``            reserved tracks, clock trunk layers and cell padding    met4 wire, via, pin, strap and fill
                            on the routed database, spares counted apart            on a reserved track, a met2 segment
                                                                                    on the clock port net, a padded cell
                                                                                    and a padded spare moved against
                                                                                    their neighbours
``check-clock-tree``        insertion delay and skew of every clock at three        a database without a tree, a tree
                            corners; spare flops left out, every other register     whose busiest leaf buffer is a
                            clocked                                                 delay cell, and a register clocked
                                                                                    from a spare tie net
``scan-shift``              every scan chain shifts a pattern back out after        one scan input tied low, chain 7
                            exactly its length; spare flops listed off-chain        listed one flop longer, a flop taken
                                                                                    off its chain
``reset-sim``               control outputs are known after each reset and stay     RTL whose ring output register has
                            known while idle                                        lost its reset
``targets``                 every target that sign-off does not measure, as a       a floorplan report without its
                            table against its limit                                 utilization line, and a workload log
                                                                                    with a 90% output rate
``equivalence``             the placed netlist equals the RTL, and the routed       a routed netlist with one ``nand2_1``
                            netlist equals the placed one register by register      turned into a ``nor2_1``
``check-abstract``          met4 of the LEF abstract is open along every stretch    the abstract written with every used
                            of the reserved-track map and blocked elsewhere, and    layer blocked, a copy with slots
                            at least 300 stretches run the full height              narrowed, cut and holding a
                                                                                    rectangle or a pin and one blockage
                                                                                    removed, a missing abstract, one
                                                                                    without met4 blockage, an empty map,
                                                                                    a map with every stretch split at
                                                                                    mid-height
``abstract-route``          a 256-bit chip bus crosses the abstract in R0, MX, MY   the fully blocked abstract, R0 half
                            and R180, each net routed in one full-height slot,      a pitch off the grid, MY at the R0
                            with no router violation and no met4 outside a slot     origin, a bus net cut in two, a
                            over the block                                          missing router report
``macro-timing``            worst setup and hold of macro read data, macro inputs,  a figure line cut short, a negative
                            clock gate enables and other paths at each mode and     slack, a file without the scan_en
                            corner, and of ``scan_en`` into the gates' test         class, a pending row for a class
                            enables and the scan flops in ``shift``, on sign-off's  without a miss
                            parasitics
``bench-port-idle``         case ``port_idle`` through the testbench as a           the expected file with one data bit
                            backpressure run, seeds 11, 23 and 47                   changed
``mutant-tests``            the four unit benches of section Mutants pass on the    each bench must fail on its mutant
                            RTL                                                     (``mutant-kills``)
``release-equivalence``     the gated RTL equals release 1.1's RTL, gates read as   the front end's window gate and
                            load enables                                            every port-0 gate with AND for OR
``power-breakdown``         power by group and unit sums to sign-off's total        a power table cut short, a row
                            within 0.05 mW, every instance assigned                 without its total, a report total
                                                                                    0.1 mW higher
``grid-current``            every supply segment and via of sign-off's IR currents  one segment raised to 2 A, a current
                            within the technology LEF's average limits, widths and  table cut short, a missing table, a
                            cuts taken from the layout                              DEF without one met4 strap
``spare-trace``             every stage from the spares' creation on holds the      a spare removed after global
                            same spares and cells, and from detailed placement on   routing, one resized at the clock
                            the same places, with dont_touch on every gate          tree, one moved after detailed
                                                                                    routing, a stage's list missing
``spare-eco-case``          ECO 1's cone maps onto spares within 200 um of its      the spare list without the ring
                            registers, every new net within its driver's limit at   groups' extra ``a22o``
                            ss
=========================== ======================================================= ====================================

Each check has a target of the same name with ``-selftest`` appended, and ``checks-selftest`` runs
them all. ``macro-timing``, ``power-breakdown`` and ``grid-current`` read sign-off's own outputs,
so they and their self-tests run after a whole sign-off. A self-test passes only when the check fails on its damaged copy for the damage made,
which it finds in the check's report. ``reset-sim-netlist`` runs the reset simulation on the scan
netlist as well.

Equivalence
~~~~~~~~~~~

The last netlist of the flow is proved equal to the RTL in two steps. The placed netlist is
compared with the RTL with registers matched freely, ``scan_en`` and ``scan_mode`` held at 0 and
the scan outputs taken off both sides. The routed netlist is then compared with the placed one
with registers paired by name, scan included, and the clock gate copies of the tree accepted as
copies. A direct proof of the routed netlist against the RTL ends without an answer after
1,800 s, because the copied clock gates leave 667 registers of the RTL side without a partner.
Only a proof counts as a pass, and a proof that ends without an answer fails.

Clock gating
~~~~~~~~~~~~

``make release-equivalence`` proves the gated RTL equal to the RTL of release 1.1 (commit
3ab89ae, taken from the checkout; a checkout without that commit fails). Both sides are read as
simple gates with registers kept by name. Each clock gate is read as the load enable of its
registers, and each macro port behind a gate is read as deselected while its gate is closed. The
proof runs from reset with registers matched freely, ``scan_en`` and ``scan_mode`` held at 0 and
both clocks, and only a proof counts: no answer fails. It takes about 15 s.

The RTL changes the next state of the 16 ``ring_status`` registers (ECO 1) and of
``write_pending`` against release 1.1, and no longer has ``write_waiting``. The proof therefore
cuts the next state of those 17 registers free on both sides and takes ``write_waiting`` out of
release 1.1's netlist, as the proof against release 1.3 does, and still compares the 17 registers'
outputs, clock and reset pins. Without the cut it ended without an answer after its 600 s budget in
R8, naming the ``ring_status`` registers among the differing points.

- Covered: every register pin (34,476 compare points on run R5), all outputs and all 767 pins of the 13
  macros in every cycle, and that each port gate is open in every cycle in which its port is
  selected.
- Not covered: the extra edge after a deselect, which release 1.1 does not have and which only
  clears the macro's own select register (the ``port*_return`` assertions and ``make mutant-tests``
  cover it); the macro clock pins as waveforms; glitches on the gated clocks, the gates' latch
  timing, the cycles in reset and scan. A register-by-register proof in strict mode ends without
  an answer, because the gain table's bank gates are open in reset, where release 1.1 holds the
  value.
- A gate changed so that its first difference needs a register write from the ring (the staged
  gain table's gate) is found only after about 7 to 15 minutes, so the self-test uses the front
  end's window gate and the port gates, which fail within a minute.

``make bench-port-idle`` runs the case ``port_idle`` through the testbench as a backpressure run
with three seeds. The testbench takes a test's behaviour and case files from its name, so
``tb/run_case.sh`` stages the case under the backpressure names in a folder of its own. Counted in a
copy of the SRAM wrapper on seed 11, a selected cycle is followed by an idle one 1,154 times on the
line buffers' write ports, 2,228 on their read ports, 1,962 and 1,653 on the partial sums and 8,668
on the tile store's lane-0 ports, four to six times as often as in the backpressure case for the
line and partial-sum ports; the tile store's port 0 (fill writes) gets no more than there. Its
self-test changes one data bit of location 1999 in a copy of the expected file, and the run must
fail on that location.

Routed database
~~~~~~~~~~~~~~~

We count three kinds of fault, and each count must be zero.

- Shapes on reserved tracks. The reserved tracks are every fourth met4 track of the track grid in
  the platform's track script, starting with the first. A track is reserved over its whole height
  except where its wire would cross a macro or the 10 um halo around it. A met4 shape counts when it
  comes within one met4 spacing of the reserved wire, because no wire of the chip's buses could
  then be drawn there. Wires, the met4 layers of vias, supply wires, pins and fill are all examined.
  The check also compares its tracks with the reserved-track map that the floorplan writes, and
  the database's met4 track grid with the kit's.
- Clock trunk segments below met3. The clock network is traced from each clock port through
  buffers, inverters and clock gates. A net of that network is a trunk when any of its loads is one
  of these cells. Only nets that drive register and macro clock pins alone are leaves, and they are
  not checked. On a trunk, every wire segment on li1, met1 or met2 is a fault, with one exception.
  A pin is reached from met3 through a via stack, and the router may step off the pin on met1 or
  met2 to reach a free via site. Such a pin-access stub is not counted when it lies within two rows
  (5.44 um) of a cell or port pin on its own net. Vias are never counted, because every trunk must
  drop through them to its pins.
- Cells without padding. The padding list holds the scan flops and the cells with four or more
  inputs, taken from the kit's Liberty at build time. Each listed cell needs one free site on each
  side. Fill, decap and tap cells count as free, and a row end or a cut in the row at a macro halo
  has no neighbour to keep away from.

The report also gives the instance count without fill, decap and tap cells, and fails when a net
with two or more pins carries no wire, since the counts mean little on a partly routed design.

LEF abstract
~~~~~~~~~~~~

The abstract check reads ``build/views/channel_pyramid.lef``, the reserved-track map beside it and
the kit's technology LEF. The slot of a stretch is centred on its track and runs its whole length,
and its width is that of one minimum-width met4 wire with the minimum spacing on both sides, from
the technology LEF. We count five kinds of fault, and each count must be zero.

- A stretch without its slot, where a met4 obstruction spans the slot's width over all of the
  stretch or part of it.
- A slot narrower than the rule, where an obstruction crosses one edge of the slot. The width given
  is twice the distance from the track centre to the obstruction.
- A met4 obstruction that lies within a slot.
- A met4 pin shape inside a slot.
- Met4 left open outside the slots, which would let the chip route over the block.

A chip net can cross the block only on a stretch from the south edge to the north edge, because the
other stretches end at a macro halo and every other layer is blocked. The check counts the tracks
that have such a stretch, with the height taken from the abstract's ``SIZE``, and fails when fewer
than 300 do. The report groups them into corridors of neighbouring reserved tracks. Run R5 has 44
in three corridors, so it fails this count.

The check fails as well on a missing or unreadable file, an abstract without met4 obstruction and
a map without stretches. It runs in under a second.

The trial route puts one bus net on each of the full-height stretches farthest from the block's
west and east edges, and its check passes a net only when the net's met4 over the block lies in one
full-height slot. With fewer such stretches than bus nets the route script stops before routing,
and ``make abstract-route`` fails for every placement.

Clock tree
~~~~~~~~~~

The sinks of a clock are its register clock pins and the ``clk0`` and ``clk1`` pins of the SRAM
macros. A sink's latency is the arrival of the rising edge at the pin, less the time of the edge at
the clock port. Skew is the latest late latency less the earliest early latency over the sinks of
one clock. Both are measured with propagated clocks at ss_100C_1v60, ff_n40C_1v95 and tt_025C_1v80,
with parasitics extracted from the routed wires, or estimated from placement on a database that
has none. The OCV derates of the constraints are taken off, because sign-off applies them to the
same tree in its slack checks.

============================== ==========
limit                          value
============================== ==========
insertion delay, every sink    4.5 ns
skew, every clock              0.6 ns
============================== ==========

The SRAM view is typical only, so the latency at macro clock pins rests on the typical macro view
at every corner and is an estimate. A clock whose network holds no buffer or inverter fails as
having no clock tree, so ideal clocks never pass.

Scan shift
~~~~~~~~~~

The netlist is written from the layout database without fill, decap and tap cells, and simulated
from X with the kit's functional cell models, without timing, and the SRAM model of the testbench.
``scan_mode`` and ``scan_en`` are held at 1 and both resets at 1. Both clocks run at 25 MHz in phase,
and the eight chains shift at once, each with its own pseudo-random pattern of 256 bits. The chain
lengths and the shift settings come from the scan description among the hand-off views
(``channel_pyramid.scan_chains.txt``), so the check and the view cannot differ. A chain passes
when all 256 bits come back in order, starting exactly its length of edges after they went in. The first bit checked follows the
unknown start state, so a chain one flop longer fails on X, and one flop shorter fails on order.

The SRAM ports follow the shifting flops, so the SRAM model may report read and write collisions
during the run. These are not faults of the chains, and only the testbench's own verdict ends the
run with an error.

Reset simulation
~~~~~~~~~~~~~~~~

The RTL is simulated in four states from X, with the inputs idle (``ch_ready`` at 1, every other
input at 0) and the resets unknown until 1 ns. Both resets are then asserted together and released
apart, the core reset is asserted alone, and the ring reset alone. After the first two core cycles
of reset, ``pix_ready``, ``ch_valid``, ``ch_eof`` and ``scan_out[6:0]`` are sampled at every falling
edge of ``core_clk``, and ``ring_out_valid`` and ``scan_out[7]`` at every falling edge of
``ring_clk``. None may be X or Z at any sample, and while a domain is in reset its valid outputs
must be 0. Each phase ends with 400 idle core cycles.

After every reset an ID register read (block 3, address 0x00) is sent on the ring and must come
back with 0x5059. After the ring reset alone, its first byte is sampled at the third ``ring_clk``
edge after the release, the first one that the ring decodes.

Targets report
~~~~~~~~~~~~~~

``make targets`` collects the figures of the checks above and of the build into one table. It
reads the floorplan check (utilization, aspect ratio and scan chains), the routed-database check
(routing, instances, macros and the three counts), the clock tree reports of all three corners,
and the workload run of the testbench (output and input rates against the sign-off goals, and the
issue-to-output latency). The latency bound is checked by an assertion in the output merge on
every location, so the report gives the number of locations over which it held. A row is met,
missed, an estimate (the instance count), or missing when its report or line is absent, and any
missed or missing row fails the report.

Mutants
-------

The mutation check of sign-off draws 30 mutants over all modules and 20 more in control logic.
On release 1.5 (runs R8 and R10) the bench runs catch 27 of the first 30 and 18 of the second, with
survivors 4, 20, 26, 98 and 106 as below; mutant 4 is not set aside there, and ``make
mutant-kills`` catches it. On release 1.6 (run R11) sign-off proves mutant 26 equivalent and
sets it aside, and the runs catch 28 of 30 and 18 of 20, with survivors 4, 20, 98 and 106.
On the gated RTL of release 1.2 (run R5) the bench runs of ``design.json`` catch 28 of the first
30 and 18 of the second. Sign-off sets mutant 4 aside by its rule for a RAM's idle pins and draws
another in its place; on commit 58b06f2, before the merge FIFO became one packed array, the same
mutant was drawn and survived. Unit benches catch mutant 4 and two of the four survivors, and two
survivors cannot change an output. ``make mutant-tests`` runs the four benches on the RTL, and
``make mutant-kills`` applies each mutant to a copy of the RTL and passes only if its bench fails
on it. The benches are not locked and run outside sign-off's own mutation check, which still
reports the survivors.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - mutant
     - change
     - caught by, or reason
   * - 4 (set aside)
     - ``sram_512x32.sv`` line 41: ``!reset_n`` inverted in the port 0 gate enable. The gate is
       open in every cycle out of reset and closed in reset.
     - Bench ``tb/sram_port_gate_tb.sv``: it counts the edges at each macro clock pin against the
       rule (an edge in every selected cycle and one after the last, none otherwise, every edge in
       reset and in scan shift) and checks read data. Only the macro clock pin shows this mutant;
       with the gate closed in reset, a port selected just before a reset stays selected in the
       macro for the whole reset, which is the idle-state hazard of review row 15.
   * - 20
     - ``resample_lane.sv`` line 149: lane 1 reads its table select from tag stage 6 instead of
       stage 7, that is, the ``active_select`` of the cycle after its issue.
     - Not observable. ``active_select`` changes only after a cycle with a gain copy, and the copy
       needs ``frame_start``, which requires an empty issue queue. Lane 1 issues only from a queue
       of two or more, so no lane-1 footprint issues in the cycle before a change, and the select
       one cycle later always equals its own. A core reset clears the lane valid bits, and lane 1
       reaches ``ch_data`` only through merge queue entries, which are written for valid results
       alone.
   * - 26
     - ``resample_half.sv`` line 78: bit 7 of the partial sum of ``gain_part[0]`` and
       ``gain_part[1] << 4`` stuck at 0 in the low half of lane 0.
     - Not observable. The other two addends, ``gain_part[2] << 8`` and 8192, have their low eight
       bits at zero, so bit 7 of the partial sum goes to bit 7 of ``scaled`` without a carry. The
       result is taken from bits 14 to 23.
   * - 98
     - ``pixel_front_end.sv`` line 364: the load condition of the frame's width and stream tags,
       under their superset gate, inverted. They then load in every cycle of the second line but
       the first beat.
     - Bench ``tb/front_end_tags_tb.sv``: the tags must change exactly with the first line-buffer
       beat of a frame's second line. The values loaded are the same and only their timing moves,
       in a window in which no valid column is in flight, so no port, ring register or macro pin
       shows it; in release 1.1 the same mutant loaded in every line and ``back_to_back`` caught it.
   * - 106
     - ``output_merge.sv`` line 176: ``!ch_ready`` stuck at 1 in ``output_stalled``, so the
       scheduler counts every cycle with a location as stalled.
     - Bench ``tb/output_rate_tb.sv``: one location a cycle within a frame while ``ch_ready`` is 1,
       as the interface note states. The mutant halves the output rate (the workload run's figure
       falls from 100% to 50%), which the testbench prints but does not fail on.

A weakness found by reasoning is listed with them: without the ``two_more`` term in the
scheduler's next-row gate, a row that ends on a double push would leave that scale's next-row
registers unchanged. The testbench never ends a row on a double push (4,246 row ends in the ten
runs, all single pushes), so it passes. Bench ``tb/scheduler_order_tb.sv`` drives the scheduler
with fill writes that make lane 1 yield, ends 81 to 114 rows on a double push, checks every
footprint against the specification's output order, and fails on that change.

Release 1.1's draw had a survivor in the scheduler's bank mask (bit 1 of ``frac_x`` inverted in the
second footprint queued in a cycle), which only run ``lane_refusal`` catches, at the present
alignment of fill and issue.

The refusal run does not rest on the present pipeline timing. It begins with a frame of one line,
2,048 pixels wide, whose batch lets the input run ahead of the output. Eight steps follow. Each is
a frame A of 608 x 5 pixels (two map rows) and a frame B of one line, 1,356 pixels wide. The map row
of B lies two rows after the first row of A, in the same banks. Its line is held so that its fill
writes start before the first issue of A and end in the scale 1 row of A or just after it.

- A frame starts only on an empty issue queue. The idle cycles leave room in the output slots for
  lane 1 to issue twice at the start of every A.
- A scale 0 footprint reads one bank, so the footprint of lane 1 meets the fill write either in
  every cycle or in none, as the parity of the fill column falls against the issue. In the second
  case lane 1 takes one footprint at once. That moves the queue one place against the fill, and
  lane 1 is then refused in every cycle as well.
- Scale 1 footprints read both column banks of the row, so lane 1 stays refused until the fill
  ends. The pair queued next lies at the scale 1 column that the scheduler has reached by then.
- From one step to the next the line of B is held three locations longer, so its fill ends three
  cycles later against the issue of A. A step reaches column 133 over three consecutive cycles of
  alignment, and the eight steps together cover 24.

We measured that range on a copy of the RTL with that mutant applied, with the fill writes delayed by
added register stages or the frame start by added idle cycles. The run fails for every fill timing
from 12 cycles earlier to 11 cycles later than at present, and it passes at 13 cycles earlier and
at 12 later, in Verilator and in the project's simulator alike. Without the mutant, the delayed
copies pass. At the present timing the fourth step fails::

    ERROR cycle 15287 (144495.9 ns): location 12683: expected data 00003b0b03034c9b scale 1 x 133 y 0 stream 0 eof 0, got data 0000390b03034a96 scale 1 x 133 y 0 stream 0 eof 0

The two simulators agree since the testbench reads the count of checked locations through a copy
taken at the falling clock edge. Before, its input block read the count at the rising edge at
which the output block moves it, so the holds of every run were released one cycle apart in the
two simulators.

This range is wide enough for a change of a few register stages in the fill path or in the issue
pipeline. The issue-to-output latency, for example, can grow by only two cycles before it reaches
its limit of 13. A larger change would end the refusal outside the scale 1 row, and the mutation
check would report that mutant again. The base hold in ``tests/make_cases.py`` then moves all eight
steps together.

ECO 1
-----

Release 1.3 returns a stale STATUS word for as long as the core is held in reset. The interface
note bounds a read's age at 16 ``ring_clk`` cycles and makes the status bits and the frame count 0
in a core reset. In release 1.3 the ring side's copy of the status is cleared only by the ring
reset, and it is loaded only by a handshake, which cannot start while the core is in reset. After
one beat outside a frame and a commit, STATUS reads 0x0021, and it still reads 0x0021 200
``ring_clk`` cycles into a held core reset. No locked run reads STATUS during a core reset, so the
locked testbench passes on release 1.3. Release 1.4 fixed it by an ECO on 1.3's database, and from
release 1.5 the fix is in the RTL (the specification's change record).

The tests of ECO 1 are ordinary unit benches in ``tb/``. Both drive the ports only, and their
expected values come from the interface note. ``make status-reset-test`` and ``make
directed-tests`` run them on the RTL in CI, and ``make status-reset-test-netlist`` and ``make
directed-tests-netlist`` on the routed netlist in ``make signoff``. On the netlist the directed
tests find the copy cycle by the flat names of the same registers.

Fault test
~~~~~~~~~~

``tb/status_reset_tb.sv`` holds four core resets of 256 ``ring_clk`` cycles, the first from the
idle case above and three with pixels flowing, a read and a write in flight. STATUS is read back to
back through each reset, and each read must return a core status of the last 16 ``ring_clk``
cycles, or 0 from 4 cycles after the assertion. The assertion moves by one cycle from round to
round, so the 4-cycle bound itself is reached. The first packet after each release is sampled at
the first ring edge after the core's reset synchronizer releases, and reads STATUS, ID or DROPPED
in turn, then the other two. A crossing write in the held reset must be dropped and counted. Three
ring resets alone follow, with frames running, a write in its handshake and a read cut off: frames
and locations keep flowing, and ID, DROPPED and STATUS are read at the third edge after the
release. Throughout, ``pix_ready`` and ``ch_valid`` are 0 in a core reset and the ring forwards
every byte two cycles late.

===================================== ================================ =======================
target                                design                           result
===================================== ================================ =======================
``status-reset-release13``            release 1.3 RTL (commit bd14b08) fails, as it must
``status-reset-test``                 RTL                              passes
``status-reset-test-netlist``         routed netlist                   passes
===================================== ================================ =======================

``make status-reset-release13`` takes release 1.3's RTL from its commit into a scratch folder, runs
the fault test there and passes only if the test fails with its STATUS line. On the 1.5 checkout it
prints::

    ERROR ring cycle 80 (3213.7 ns), core reset 1: STATUS read 8 ring cycles after core_rst_n fell (held low) gives 0021, expected 0000

At release 1.4 the same test printed the line below on 1.3's RTL and routed netlist, with an
earlier copy of the bench whose first read came later::

    ERROR ring cycle 92 (3693.7 ns), core reset 1: STATUS read 20 ring cycles after core_rst_n fell (held low) gives 0021, expected 0000

ID and DROPPED behave as the note says in both releases and in both resets alone. The fault
reaches STATUS only.

Directed tests
~~~~~~~~~~~~~~

``tb/directed_tb.sv`` covers corners that no earlier run reached. ``make directed-tests`` runs the
five on the RTL, and ``make directed-tests-netlist`` on the routed netlist.

=============== ===============================================================================
run             covers
=============== ===============================================================================
gain_copy       a GAIN write landing in the core cycle of the frame-start copy: the copy takes the
                table as before the write, the write lands, the commit stays armed
commit_copy     a COMMAND commit landing in the cycle of the copy: the copy is made and the new
                commit arms the next one
long_stall      ``ch_ready`` low for 3,000 cycles, twice (mid-frame and on a frame's last
                location), with the input offered; the largest frame has 1,143 locations
reset_windows   a crossing write whose last byte lands on either side of each window edge that the
                note gives for a core reset, with DROPPED read after each
reset_in_flight 160 core resets, each asserted 0 to 160 ns after a crossing write's last byte and
                held 494 to 1,170 ns, then a GAIN write whose last byte lands 160 to 280 ns after
                the release; DROPPED must read 0 in the reset and after the write, the second
                write must be applied and the first must not be applied after the release
=============== ===============================================================================

The copy cycle cannot be set from the ports, so ``gain_copy`` and ``commit_copy`` move the frame
start until the write or the commit lands in the copy cycle, and use references into the design
only to find that offset and to print it. The outcome is judged at the ports, by STATUS bits 0 and
6 and by the channel values of that frame and the next, against a run of the same 64 x 8 frame at
unity gains, not against the reference model. ``long_stall`` compares every location of the
``backpressure`` case with the model's expectation, checks that the held output does not change
and that ``pix_ready`` falls only at the start of fill lines.

``reset_windows`` found the interface note's window after a core reset's assertion one
``ring_clk`` cycle too long, on both releases. The note allowed a write whose last byte arrived up
to 2 cycles after the assertion to be applied and not counted. A write whose last byte is sampled
1.5 cycles after the assertion is dropped and counted instead::

    inside the window after assertion: the write with its last byte 60.0 ns after the assertion gives STATUS 0000 and DROPPED 0001

The ring side decides a write at the edge after its last byte, and its two-flop core-ready
synchronizer has fallen by then for any byte sampled more than one cycle after the assertion, so
1 cycle is the bound that the design holds. Software loses nothing, since DROPPED counts the write.
The note now gives 1 cycle, and the test tries each edge a quarter cycle to either side: at
0.75 cycles after the assertion the write is applied and not counted, at 1.25 it is dropped and
counted. Every other window edge behaved as the note says.

``reset_in_flight`` moves both reset edges through the core clock's phase, and fails unless every
1 ns bin of the core period holds at least 8 trials at each edge. The gain is judged at the ports
by a commit and one 64 x 8 frame against a unity-gain run of the same frame: the second write sets
its channel to 0 and must read 000, the first write's channel must still read 400. Only gains of
0 and 1.0 can be told apart this way. Release 1.5 kept a write caught in its handshake through the
core reset and sent it again after the release, and dropped the next write while that handshake
ran, so ``make directed-release15`` takes release 1.5's RTL from its commit (22a2c0c) and passes
only if ``reset_in_flight`` fails there with a dropped write::

    ERROR core cycle 1070 (10093.7 ns): trial 0 (hold 519.3 ns, core_rst_n fell 0.0 ns after the first write's last byte): the write with its last byte 160.7 ns after the release gives DROPPED 0001 and gain[0][1] 400, expected 0000 and 000

The test holds each reset for 12 ring cycles or more. A measurement outside the committed test,
with the same sequence over 600 trials on the present RTL, found writes dropped up to 64.3 ns after
the release with long holds, within the note's window of 148 ns. With holds of 1 to 4 ring cycles
no write was dropped, but the write in flight was applied after the release in 103 of 600 trials,
all with holds of 98.8 ns or less, because the ring side did not see the core in reset. The note
allows this below 4 ring cycles.

Self-tests
~~~~~~~~~~

``make status-tests-selftest`` runs the testbenches on copies of the RTL with one fault each:
ID changed, DROPPED not cleared by the ring reset, drops in a core reset not counted (in both
testbenches), the copy blocked by a gain write, the copy blocked by a commit, the output FIFO
popping while stalled, the input slice always ready and its ready halved. Each copy must fail with
its own error. The fault test's STATUS check is shown failing by release 1.3 itself.

Equivalence with release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make release13-equivalence`` proves the RTL equal to release 1.3's RTL (commit bd14b08) outside
the next state of the 16 ``ring_status`` registers and of ``write_pending``. Both RTLs are
synthesized by the flow's script, since the equivalence tool takes no word-level cells on the
candidate side. ``write_waiting``, which release 1.3 has and the present RTL does not, is taken out
of release 1.3's netlist with its output held at 0; in release 1.3's RTL it feeds only
``write_pending``'s next state. In copies of both netlists the D pin of each of the 17 registers is
cut and driven by the same new input, so only their next state is left out; their outputs, clock
and reset pins are still compared. The script checks the number of registers of each kind on each
side and that none of the 17 has an enable pin. The proof pairs 14,370 registers with none left
over on either side and compares 32,614 points (106 outputs and 767 macro pins among them) in
about 3 s.

``make release13-equivalence-selftest`` runs the proof without the cut, which must fail with every
listed difference at one of the 17 registers (the tool lists at most 16, all at ``ring_status``),
with the cut of the 16 ``ring_status`` registers alone, which must fail at ``write_pending`` and
nowhere else, and with one gate changed in the cone of ``u_gain_table.commit_armed`` (an ``a31o``
turned into an ``o31a``), which must fail at that register. Both targets need release
1.3's commit in the checkout's history and fail without it. Not proved: scan (``scan_en`` and
``scan_mode`` are free on both sides, and neither netlist has chains yet), clock and reset glitches
and the crossings. The routed netlist is tied to the RTL by the base flow's proofs (section
Equivalence above).
