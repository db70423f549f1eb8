Clock tree and routing
======================

From the placed design the flow builds the clock tree, routes in two steps, mends the last
violations on the routed design, fills the rows and streams the GDS. Every stage is one script
under ``flow/`` and saves its database as ``build/flow/N_name.odb``. From the clock tree on, each
session times the slow corner (ss_100C_1v60) and the fast corner (ff_n40C_1v95) together. The SRAM
has a typical view only, which both corners read and which the SDC derates as the kit's own cells
move between corners (Macro derate, below), so every figure through a macro is an estimate.

==================  ======================  =================================================
Make target         Database                What it adds
==================  ======================  =================================================
``cts``             ``7_cts.odb``           port buffers, core clock tree, ring clock tree,
                                            timing repair at both corners
``shift_hold``      ``7_1_shift_hold.odb``  hold repair under the ``shift`` constraints
``global_route``    ``8_global_route.odb``  global routes, antenna repair, repair on routes
``detail_route``    ``9_detail_route.odb``  detailed routes, extracted timing
``antenna``         ``10_antenna.odb``      repeaters at the gate pins that the sign-off kind
                                            of antenna check lists
``eco``             ``11_eco.odb``          repair of what still fails on the routed design
``fill``            ``12_fill.odb``         antenna check, filler cells, ``final.odb`` and
                                            ``final.def``
``final``           ``final.gds``           GDS with the kit's cells and the SRAM
``views``           ``build/views/``        hand-off views
==================  ======================  =================================================

``make route`` runs through detailed routing and draws ``build/flow/congestion.png``. ``make final``
runs through the GDS and the views.

Macro derate
------------

The SRAM's Liberty is characterized at tt_025C_1v80 only, and its periphery is built from the same
devices as the kit's cells. We therefore derate the macro by the spread of those cells between the
typical view and the two sign-off corners. The table gives the delay at the middle point of each
cell's 7 x 7 delay table (input slew 0.1225 ns, fourth load point) from the kit's Liberty.

=============  ===========  =========  ===========  =========  ===========  =====  =====
Cell           Arc          Load (pF)  tt (ns)      ss (ns)    ff (ns)      ss/tt  ff/tt
=============  ===========  =========  ===========  =========  ===========  =====  =====
``buf_4``      A to X rise  0.0168     0.151        0.323      0.107        2.13   0.70
``buf_4``      A to X fall  0.0168     0.184        0.361      0.139        1.96   0.76
``dfxtp_1``    CLK to Q r.  0.0090     0.370        0.806      0.246        2.18   0.66
``dfxtp_1``    CLK to Q f.  0.0090     0.346        0.719      0.230        2.08   0.67
``nand2_1``    A to Y rise  0.0091     0.136        0.271      0.117        2.00   0.87
``nand2_1``    A to Y fall  0.0091     0.105        0.282      0.073        2.69   0.70
``clkbuf_16``  A to X rise  0.0277     0.161        0.323      0.117        2.00   0.73
``clkbuf_16``  A to X fall  0.0277     0.189        0.358      0.145        1.89   0.77
=============  ===========  =========  ===========  =========  ===========  =====  =====

The slow corner is 1.9 to 2.7 times slower than typical, and the fast corner takes 0.66 to 0.87 of
the typical delay. We take the worst of each, rounded outwards: a late derate of 2.70 and an early
derate of 0.65 on the macro's arcs, and the late derate on its setup checks. The ratios grow with
slew and load (at the next table point the nand2 fall reaches 3.1), but the macro's pins see slews
below 0.3 ns and its outputs drive short wires to their capture flops, so the middle point stands
for them.

One SDC serves every corner, and the timer cannot tell them apart, so both derates apply at each
corner. That is pessimistic on both sides: setup through a macro is judged with the slow spread
at tt and ff as well, and hold with the fast spread at ss and tt. The macro's hold checks keep their
typical value (-0.056 ns). An early derate below 1 on a check would lower the hold requirement of
a cell whose hold is positive, and sign-off's SDC check fails one as a derate that helps.

``make macro-timing`` gives the worst slack of each path class on sign-off's own parasitics,
one corner a session: paths that start at a macro (read data), paths that end at one (address,
data and enables), and the rest. Its worst setup on the other paths matches sign-off's setup slack,
within 2 ps on R3. Before is run R3 with the old derate of 1.10 late and 0.90 early, after is run
R4 with the derate above, on the layout that the flow built with it. Figures are in ns, for
``func``.

===============  =====  ================  ================  ================
Paths            Check  ss_100C_1v60      tt_025C_1v80      ff_n40C_1v95
                        R3 / R4           R3 / R4           R3 / R4
===============  =====  ================  ================  ================
macro read data  setup  +1.924 / +1.765   +2.855 / +2.506   +3.280 / +2.799
macro inputs     setup  +4.311 / +4.017   +6.481 / +6.194   +7.401 / +7.196
other paths      setup  +0.152 / +0.241   +2.121 / +2.068   +2.862 / +2.857
macro read data  hold   +4.372 / +4.404   +4.653 / +4.610   +4.799 / +4.728
macro inputs     hold   +0.365 / +0.351   +0.183 / +0.198   +0.121 / +0.141
other paths      hold   +0.430 / +0.423   +0.185 / +0.183   +0.089 / +0.092
===============  =====  ================  ================  ================

On R3's own layout the new derate alone took the worst read-data setup at ss from +1.924 to
+1.285 ns and the worst macro-input setup from +4.311 to +4.146 ns. The flow, which now times
the macros with the same derate, then gained back 0.48 ns on the read data. Every class keeps a
positive slack at every corner in both modes, and hold at the macro inputs is +0.141 ns at the
fast corner, so no repair beyond the flow's own was needed. ``shift`` has the same hold figures,
and its setup slack is above 17 ns on every class.

Release 1.2 added paths into the clock gates' enables as a class. On run R5 at ss, read data had
+1.790 ns, macro inputs +3.877 ns, gate enables +0.576 ns and other paths +0.167 ns of setup
slack, and hold at ff was +0.124 ns at the macro inputs and +0.292 ns at the gate enables. Two
classes in ``shift`` give ``scan_en`` into the clock gates' test enables and into the scan flops'
enables, from the shift constraints' own budget. The table's script reads ``signoff/pending``: a
listed class is reported as a known miss, and a listed class without a miss fails.

Core clock
----------

The core clock reaches about 14,200 sinks: the registers and the 26 clock pins of the SRAMs. The
``core_clk`` pin sits on the south edge at the lane strip's west edge (x = 1,793.8 um), and the
root stands straight north of it at the die's middle height. The farthest sinks are the ``clk0``
pins on the west edges of the front-end macros, 1,641 um west and up to 1,121 um north or south of
the root, so the longest path from the pin to a sink is about 1,212 + 2,762 = 3,974 um along the
wires (R5, with the root at the die centre: about 3,980 um). The targets are a skew of 0.6 ns and
an insertion delay of 4.5 ns at each corner, over every register and macro clock pin.

At the slow corner a ``clkbuf_16`` costs about 0.2 ns plus 0.85 ns for each pF that it drives,
and 1 mm of met3 is about 0.2 pF. A trunk stage that drives 1 mm therefore takes about 0.4 ns,
and the 4 mm take about 1.8 ns in stages of that kind. The fan-out to 14,200 sinks adds about
1.2 ns and the entry from the pin about 0.5 ns, so about 3.5 ns is within reach. Stages that drive
several long wires at once double their delay and soon spend the remaining margin.

The tree builder alone, over the whole clock, gave 4.7 to 5.3 ns at the slow corner. It branches in
twos and threes through 13 to 19 levels, its upper levels cross the die several times, and it pads
every branch to the latest one. We therefore build the trunk by script and give the builder only
small local trees.

- **Entry and root.** A buffer stands 30 um north of the pin and drives one wire up the lane strip
  to the root. A root in the middle of the lane strip would put the front-end macros' clock pins
  about 0.15 ns further out, past 4.5 ns (design review, row 19).
- **Fanout groups.** Beside the root, one driver for each of 12 groups of regions sends a single
  wire out to the group's fanout buffer, so that only 12 trunk wires leave the root. With 8 groups,
  each fanout buffer drove about 40 regions and the latest trees ended 0.06 ns later.
- **Regions.** Beside the fanout buffer, each region has a driver with its own wire out to the
  region buffer. A region holds at most 8 local drivers.
- **Spaces.** Every sink belongs to a strip or to one channel or end strip of a column. No local
  group and no region mixes two of them, so that no local or region wire has to find its way round
  a macro column. A buffer whose place would fall in a macro or its halo moves to the nearest free
  place outside.
- **Local drivers.** The sinks are split into 48 areas of equal count. The registers of a small
  gate count as one unit there, so no area boundary runs through them; a gate whose registers span
  more than one group's span (300 um, x plus y) or count is first cut along the longer side of its
  box into the fewest pieces of equal count that fit, and each piece is a unit. A merge queue
  entry's column (about 490 um) gives two. In each area, registers are cut into bands wherever their
  rows leave a gap of over 40 um, and each band into groups of at most 150 registers and 300 um
  width. A small gate whose registers still fall into several groups of a band has them moved to
  the group that holds most of them, nearest first, while that group's box stays within 300 um (or
  its own span, if wider); a register farther off keeps its group and a copy of the gate there. Each
  group has one buffer for its free registers and one copy of each clock gate for its gated ones.
  Without that bound, one front-end register that the placer had left 600 um along a channel was
  moved into its gate's group, its tree ended 0.4 ns after all others, and the latency matching
  padded the whole tree to it: 4.85 ns of insertion and 0.70 ns of skew at ss (run record R10).
- **Local trees.** The tree builder builds a tree under each local driver, bounded to 0.2 ns of
  skew, usually two or three levels.
- **Macro clock pins.** Each SRAM clock pin has a gate of its own (section Clock gating of the
  specification), which is placed beside the pin and drives it alone. A local tree would reach
  across the macro to it.
- **Names.** A new buffer is named after its output net with ``_buffer`` added. A net that has the
  name of an instance reads in a SPEF as pins of that instance, and its parasitics are lost.

Release 1.2 has 61 clock gates: 26 at the macro ports, 5 above 500 registers each (the two lanes
and the gain table's staged table and two active banks) and 30 on smaller groups. One gate with a
tree behind it made its registers some 3 ns later than the gate, and the builder then delayed all
other registers to match. So a gate never heads a tree of its own:

- **Copied gates.** A gate of up to 500 registers gets a copy in each local group that holds some
  of its registers, so a gated register sits as deep in the tree as a free one. The copies share
  the enable and test enable of their gate. On R5 the 30 smaller gates had 260 cells, and each
  merge queue entry, spread over 10 to 14 local groups, as many copies. With the entries placed in
  bands (release 1.3) and the small gates kept together here, each entry's gate drove its 87
  registers alone, and the 30 gates had 83 cells. With the entries in columns (``doc/floorplan.rst``,
  section Placement guides) and far registers left out of gathering, each entry's gate has three to
  four cells.
- **Raised gates.** A gate above 500 registers is raised to the region level. Its registers get
  plain local drivers, grouped into regions of their own of at most 2, and a copy of the gate
  (``sdlclkp_4``) stands where the region driver would, beside the fanout buffer, driving one
  ``clkbuf_16`` that sends the region's long wire out. The gate is then as deep as a region driver,
  and while it is closed the long wire, the local drivers, their padding and their trees are still.
  With 8 local drivers under one copy, its buffer drove the long wire and the whole region, and those
  trees ended 0.2 ns after the rest. R5 took 4; with 2, the lanes' trees, the latest ones, end
  0.08 ns earlier. Lane 1's gate has 40 copies, lane 0's 46, the staged table's 15 and the active
  banks' 14 each. Each local driver below a raised gate is matched on its own, and its padding
  goes below the gate.

Repair then buffers the enable nets. The gates' test enables have a tree of their own (section
Ports and scan controls).

Local trees do not end at the same time, because regions lie at different distances from the
centre. Each local tree is measured from the pin to its latest sink at the slow corner, and those
that end early get ``clkbuf_4`` padding buffers (about 0.22 ns each) in front of their local driver,
until every tree ends within 0.1 ns of the latest one as first built. Padding at the local drivers
keeps the trunk itself short. Run R6 places 1,415 padding buffers (R5 2,027).

The ring clock (96 registers at 25 MHz) gets a tree of its own from the builder.

Every clock net that reaches no register or macro clock pin is trunk and is held to met3 and met4,
down to the nets into the last buffer stage. Clock gates count as tree cells, so the nets into the
gate copies are trunk too. The clock layer setting alone held only the global routes, and the
router ran trunk pieces of up to 58 um on met1 and met2. Each trunk net is therefore given the
layer range of its own in every routing stage. Below met3 only the stubs that reach the cell pins
remain, 2.4 um at the longest. Leaf nets use any signal layer.

After the tree, the mode SDC is read again with ``clock_tree_built`` set, so that each port budget
takes a reference pin at the mean arrival of the registers. Setup is then repaired at the slow
corner and hold at both corners with 0.1 ns of margin, and the new cells are legalized.

Ports and scan controls
-----------------------

Every port that switches gets a buffer of its own at the start of the clock tree stage, since the
data ports go straight to registers. The clock ports are left to the trunk's entry buffer and the
ring tree.

``scan_en`` and ``scan_mode`` are held by case analysis in the functional constraints that the flow
times with, so the timer carries no slew on their trees, and repair would leave them alone. For
one repair in the clock tree stage, and for the slew count and repair in the ECO stage, their case
analysis is lifted, and the SDC is read again afterwards. The stage checks that ``scan_en`` drives only buffers and that its tree reaches
every scan enable pin.

The gates' test enables leave the scan stitch's tree for a tree of their own, built after the clock
tree, when every gate copy exists, so that these pins, spread over the whole die, get short nets
with strong drivers:

- the gate pins are grouped by place under ``buf_4`` leaves of at most 12, and these under
  ``buf_16`` buffers of at most 6; the raised copies, which sit beside the fanout buffers, get a
  branch of their own with one ``buf_16`` for each group;
- a root ``buf_16`` beside the port drives one repeater chain for each top buffer, along an L with a
  ``buf_16`` every 800 um, so that no net of the tree spans the die with several loads;
- the chains and the root are kept out of repair, their nets are held to met3 and met4 like the
  clock trunk, and all cells of the tree are kept from later resizing.

``scan_en`` is held at 0 in ``func``, and in ``shift`` it is an input with 16 ns from ``core_clk``
into every scan flop and every gate's test enable (``doc/integration.rst``, section Scan chains).
Release 1.2 also held it to half a core period into the test enables in ``func``, which no mode
asks for. That budget was missed by 3.44 ns, and the repair stage that chased it is gone.

In a capture cycle of ``shift`` both clocks share one edge, and the 23 core registers that take
data from ring registers in ``config_crossing`` (``gain_address``, ``gain_value``, ``gain_write``,
``commit``, ``clear_status`` and the first stages of the write and status request synchronizers)
see it about 2.9 ns after their ring registers at ss and 1.1 ns after at ff. The shift constraints
therefore keep hold on these paths, which the functional constraints cut because the clocks are
asynchronous there. Every other stage repairs under ``func`` only, so the ``shift_hold`` stage
repairs hold once more under ``shift``, with the functional repair's margin of 0.10 ns. On run R11
it found these 23 paths, the worst at -1.98 ns at ss on placement parasitics, and four others a
picosecond under the margin, and inserted 89 buffers. After routing, with extracted parasitics,
the worst of the 23 holds by +1.10 ns at ss and +0.23 ns at ff, and the paths from core registers
into ring registers by +3.24 and +1.11 ns.

Routing
-------

Signals use met1 to met4, and met5 carries the power grid only. The reserved met4 tracks stay
blocked from the floorplan on.

With 0.2 of the capacity taken off every layer, the global router left about 3,100 tracks of
overflow. All of it was vertical, in the 60 um gaps between macros: the gap in rows A and B at
x = 703 to 763 um, and the gaps of row L around x = 1,795 and 2,538 um. The reserved tracks and
the straps on met4 are already real obstructions, so met4 keeps its full capacity, and met2 gives
up only 0.1. The horizontal layers keep 0.2 for pin access in the rows. The overflow then fell to
about ten edges, most of them in the 20 um margin west of rows A and B, each with raw tracks still
free, and detailed routing finishes them without a violation. ``build/flow/congestion.png`` marks
them over the macro outlines.

==========  ==========
Layer       Taken off
==========  ==========
met1        0.2
met2        0.1
met3        0.2
met4        0.0
==========  ==========

Antennas are repaired on the global routes with diodes, keeping 30% below the ratio limits. The
run-time copy of the SRAM LEF gives each macro input a gate area of 0.06 um2, so nets into the
macros are judged as well. The router mends what remains with metal bridges.

The platform's technology LEF gives met1 and met2 a smallest enclosed area but not met3 and met4,
so the router could close a ring of met3 round a hole of 0.096 um2, which sign-off's deck failed
(m3.7, 0.2 um2) on a working layout of the column floorplan. The flow therefore reads a run-time
copy of the technology LEF that adds the deck's figures for met3 and met4 (0.2 um2 each), read from
the installed deck at build time. The same layout, rebuilt with the copy, has no hole on met1 to
met4, and the layout of run R6 is the same with and without it.

After antenna repair, the design is timed on the global routes and repaired again. Detailed
routing then runs to zero violations. Timing is reported twice, with estimates from the routes
and with parasitics extracted by the kit's calibre-derived rules: the maximum rules for the slow
corner and the minimum rules for the fast one.

The layout tool's own antenna check credits a gate with its driver's diffusion even where a met4
piece reaches the rest of the net only through such a bridge, and sign-off's check does not. So
sign-off's kind of check reads the routed DEF, and each gate pin that it lists gets a ``buf_16``
beside it. The long route then ends at the repeater's input, whose gate area of 1.485 um2 is 25
times that of an SRAM input, and the ratio of the same metal falls by as much. The check runs
again on the ECO's result and must find nothing, or the fill stage does not start. In the run
below it listed one SRAM data input (``u_partial1`` ``din0[3]``, side-area ratio 2999 on met4
against 400).

ECO, fill and GDS
-----------------

The ECO stage extracts the routed design and counts setup and hold misses and slew, load and fanout
violations. If any remain, it repairs them with no margin, legalizes only new and resized cells,
reroutes the nets that changed and extracts again, for up to two rounds. When nothing fails, the
database passes through unchanged.

Fill uses the plain ``fill`` cells, whose only metal is the rails, so they cannot come near routed
wires. The filled database becomes ``final.odb`` and ``final.def``, which sign-off reads.

The GDS is merged from ``final.def`` with the kit's cell GDS and the SRAM GDS from the PDK, with
every LEF given by its full path. The reader looks for a relative LEF path beside the DEF, and
without the SRAM's LEF it placed the mirrored macros one macro height off their rows, which the LVS
check reported as 14 misplaced cells. The block pins are written on the pin datatype, and are
copied to the drawing datatype of the same metal, so that the decks count them as metal and the
chip's wires can land on them.

Spare cells
-----------

The spare-cell stage (``flow/spare_cells.tcl``, database ``5_1_spare_cells.odb``) runs between the
scan stitch and detailed placement, so the stitch never sees a spare flop and detailed placement
legalizes the spares with the rest. It finds the strips and columns by the properties that the
floorplan stores, the tile columns' spaces by the macros in each column, the ``dout`` pins by
query, and the merge queue's box as the bounding box of the registers behind the queue's gates.
The grid, count and mix are derived in the specification (section Spare cells) and set under
``SPARE CELLS`` in ``flow/settings.tcl``.

- Each group is placed in rows of about 26 um centred on its point. A grid point in the queue's box
  or within 20 um of a channel mouth moves, in steps of a row height, to the nearest point where
  the group clears the box, the mouths, every macro halo and the edges of its strip; where rows of
  26 um do not fit, the group stands as a column one cell wide.
- The tie cell's low output takes every input but the flops' ``RESET_B``, which takes the high
  output. Gates, tie cells and both tie nets get dont_touch. Supplies are connected by the grid's
  global connections, and the stage stops if a spare is left without them.
- After legalization the detailed placement stage fixes every spare in place. Each stage from the
  spares' creation on writes ``build/flow/reports/spares_STAGE.txt``, and ``make spare-trace`` holds
  every list against the last: the same names and cells at every stage, and the same places from
  detailed placement on.
- The clock tree stage's check of the ``scan_en`` tree counts chained flops and clock gates only,
  and stops unless every spare flop's scan enable is on its group's low tie net.

Figures of the release build (run R11):

======================================  =====================================================
figure                                  value
======================================  =====================================================
groups                                  120: 96 on the grid, 2 beside the queue's box, 22 in
                                        the tile columns' spaces
grid points moved                       6 out of the queue's box, 2 of them by more than a
                                        group's size (68 and 83 um), one to the 15 um gap
                                        east of the box as a column one cell wide
cells                                   1,890 (inv_1 240, nand2_1 360, nor2_2 120, a21oi_2 120,
                                        o21ai_2 120, a22o_1 190, and2_2 20, mux2_1 120, xor2_2
                                        120, buf_2 120, sdfrtp_1 240, conb_1 120)
area                                    0.24% of the core (placed utilization 57.3% with them,
                                        57.1% without)
listed for padding                      430 (240 flops, 190 ``a22o``), none unpadded
legalization                            1,039 spares moved, at most 11.0 um (x plus y)
after detailed placement                0 removed, added, resized or moved
reach                                   13,896 functional registers outside the front-end
                                        column, the farthest 197.5 um from a group
out of reach                            413 registers in the front-end column, 160 of them
                                        capture flops of macro read data, 108 to 481 um away
======================================  =====================================================

ECO 1's cone maps onto the spares as the specification requires (``make spare-eco-case``). Its
16 ``a22o`` take spares of the ring groups ``lane_c2_r03`` and ``lane_c3_r03``, at most 152.1 um
from their registers. The ``nand2`` and the ``and2`` take spares within 125 um, and the ``and3`` is
made of two ``and2`` spares. Each new net is estimated on a
rectilinear spanning tree between cell centres at 0.215 fF/um of met3 (the platform's RC table,
which is higher than the technology LEF's 0.086 fF/um), with the ss Liberty's pin capacitances. The
two control nets that reach all 16 ``a22o`` are the largest, 261 and 262 um and 0.094 pF each,
within the 0.190 pF of ``and2_2`` at ss (R10, over four groups: 0.173 and 0.171 pF). That load is
why the ring groups carry ``and2_2``: an ``and2_1`` (0.099 pF) failed the case on the first build
with spares. Of the register outputs that the cone's new loads extend, ``ring_status[5]`` takes the
most, 0.085 pF of its flop's 0.115 pF, and the cone's other new nets are below 0.05 pF.

ECO 1
-----

Release 1.4 changed the next state of the 16 ``ring_status`` registers (the specification's change
record) on the routed database of release 1.3. Release 1.3 has no spare cells, so ECO 1 was an
all-layer change: new cells were placed on the sites of fill cells, and every cell of release 1.3
kept its place. The stage and its scripts stay in commit 5fda226 (release 1.4), where ``make
eco1-stage`` rebuilds release 1.3's routed database byte for byte (final DEF 5a7aaf6e...) and runs
the stage into ``build/eco1/flow/``, one database per step, in about 2.5 minutes on 8 threads. From
release 1.5 the change is in the RTL, and this section records the method that a metal-only fix on
a base with spares will follow with spares in place of new cells:

#. ``scripts/eco1_cone.py`` takes the fan-in cone of the registers in ``ECO_REGISTERS`` from the
   patched copy's synthesized netlist, cut at registers, ports and macro pins. The list comes from
   the patch, and the equivalence proofs show that it is complete.
#. ``flow/eco1_cone.tcl`` adds the cone's gates (``eco1_cone_*``), finds each boundary signal as
   the net of the register, macro pin or port of the same name in the database, connects the
   cone's outputs to the registers' D pins, and sweeps the gates and nets that this left without
   a load. It stops if a register or a boundary driver is missing.
#. ``flow/eco1_place.tcl`` aims each new cell at the weighted mean of its pins and looks for a run
   of fill sites there with two free sites on each side, so that padding holds without moving a
   neighbour. Only the fill cells on those sites are taken out. Every other cell is locked while
   the new cells are legalized, and no start cell may move.
#. ``flow/eco1_route.tcl`` reroutes the nets whose pins changed with an incremental global route
   and the detailed router, with the trunk layers, reserved tracks and routing layers of the main
   flow in force. It stops on any router violation or unrouted net.
#. ``flow/eco1_antenna.tcl`` and ``flow/eco1_timing.tcl`` repeat the main flow's antenna check on
   the DEF and its timing, slew, load and fanout check on the extracted design, and repair only
   what fails. ``flow/eco1_fill.tcl`` fills the gaps with new fill cells (``eco1_filler_*``).
#. The GDS is merged as in the main flow, and ``scripts/eco1_report.py`` compares the final DEF with
   release 1.3's.

The cone has 19 gates (16 a22o_1, and2_2, and3_2, nand2_1) against 19 cells in the old one (16
a22o_1, and2_4, inv_1 and a repair buffer). Its boundary signals are 35 register outputs
(``held_status``, ``ring_status``, ``status_pending`` and the two synchronizer outputs). The stage's
report (``build/eco1/flow/reports/eco_changes.rpt``) gives:

=================================== ======================================================
figure                              ECO 1 (R7)
=================================== ======================================================
cells added                         19 gates, 25 fill cells
cells removed                       19 gates of the old cone, 7 fill cells
cells resized, cells moved          0, 0
nets with changed pins              73 (19 new, 19 removed, 35 with new loads)
nets moved by the router            4 (one of them the ring clock's leaf net ``clknet_leaf_3_ring_clk``)
router violations                   0
antenna and timing repair           none needed
=================================== ======================================================

Shapes changed on met1 to met4 and their vias only, all of them signal wires. Supply nets, pins,
the outline and met5 are unchanged.

===== ======= =====
layer removed added
===== ======= =====
mcon  106     109
met1  192     217
via   155     167
met2  132     133
via2  21      20
met3  32      28
via3  2       0
met4  1       0
===== ======= =====

Thirteen of the new a22o gates stand on the sites of the gates they replace. The cells lie beside the
``ring_status`` registers (x 2,220 to 2,362 um, y 729 to 786 um), on the 25 MHz clock, so the core clock's paths, the clock tree
and the chip's bus corridors are untouched. The routed-database, abstract and clock tree checks
are run again on the ECO's database, since the router may move neighbours. Sign-off's figures for
the ECO's database are in the run record of R7.

Power
-----

Sign-off's power check runs the testbench's workload (190.2 us, both lanes, four frames) on the
final netlist in ``func`` at tt_025C_1v80. Release 1.2 reports 222.45 mW on run R5, against
295.34 mW on run R4, and 76.39 mW of clock network and registers against 102.33 mW. The goals of
the specification are 250 mW and 85 mW, and both are met. ``make power-breakdown`` shares the
figure out by group and by unit from sign-off's own instance table, activity and netlist; the
tables under "Power by group" below are its output on R5, written by
``scripts/power_breakdown.py`` and copied here unchanged. Release 1.3 (run R6) reports 220.95 mW,
74.29 mW of it in the clock network (43.98 mW) and registers (30.31 mW); the merge queue's entries
stand together there, and the output merge's clock falls from 7.7 to 2.5 mW. Its figures by group
are in the run record of R6.

Before and after
~~~~~~~~~~~~~~~~

In mW, from ``make power-breakdown`` on R4 (release 1.1) and R5 (release 1.2):

==============================  =======  =======  =======
group                           R4       R5       change
==============================  =======  =======  =======
macros (Liberty, estimate)       76.159   29.434  -46.725
macros (limits addition)        104.000  104.000    0.000
clock network                    52.932   46.044   -6.888
registers                        49.395   30.344  -19.051
combinational logic              12.620   12.400   -0.220
leakage                           0.231    0.231    0.000
total                           295.337  222.452  -72.885
clock network and registers     102.327   76.388  -25.939
==============================  =======  =======  =======

======================  =======  =======  =======
unit (total)            R4       R5       change
======================  =======  =======  =======
pixel front end          14.985   14.800   -0.185
line buffer              30.129   24.340   -5.789
vertical aggregate       47.480   38.077   -9.403
tile store              124.314   93.660  -30.654
gather scheduler          5.142    3.556   -1.586
resample lane 0          26.367   27.098   +0.731
resample lane 1           3.078    0.789   -2.289
output merge             14.331    9.979   -4.352
gain table               13.929    0.128  -13.801
configuration crossing    0.296    0.359   +0.063
ring interface            0.091    0.104   +0.013
top level                 0.012    0.012    0.000
clock tree (shared)      15.183    9.549   -5.634
total                   295.337  222.452  -72.885
======================  =======  =======  =======

- **SRAM ports: 46.7 mW, an estimate.** Each port now sees an edge only in its selected cycles and
  the one after: 7.7 to 8.0% of the cycles on the tile store's port 0, 56 to 63% on its port 1,
  32% and 62% on the line buffer's ports and 46% on the partial sums'. The macro's Liberty is
  typical only and charges every edge the same whatever the port's state, so this part rests on
  that view alone. The plan expected about 31 mW here (33 less 2 for the extra edges); the
  workload selects the tile store's port 1 in 51 to 58% of the cycles, not 70%.
- **Registers: 19.1 mW.** The gain table's 1,536 active flops now see 0.1% of the edges (7.63 to
  0.03 mW over the whole table), the merge FIFO's 1,392 flops 4.4% (8.33 to 1.06 mW), and the
  scheduler, tile store and front end lose 1.9, 1.6 and 0.9 mW. The hold muxes that the gates
  replace go with them.
- **Clock network: 6.9 mW.** The gain table's clock falls from 6.29 to 0.09 mW, lane 1's from 2.71
  to 0.43 mW and the shared trunk from 15.18 to 9.55 mW. The merge FIFO's clock rises from 4.61 to
  7.65 mW: its 16 gates have 10 to 14 copies each, one in every local group that holds some of an
  entry's flops, and each copy is a local driver with its own padding on the free clock. 2,027
  padding buffers against about 1,200 on R4 cost the rest; 648 of them sit below a gate.
- Lane 0's registers and clock rise by 0.7 mW: its gate is now raised, and the region buffers
  below it run whenever lane 0 works, 70.4% of the cycles.

Power by group
~~~~~~~~~~~~~~

========================  =======  ======
group                     power    share
========================  =======  ======
macros (Liberty)           29.434   13.2%
macros (limits addition)  104.000   46.8%
clock network              46.044   20.7%
registers                  30.344   13.6%
combinational logic        12.400    5.6%
leakage                     0.231    0.1%
total                     222.452  100.0%
sign-off ``power_mw``     222.452
difference                -0.0000
========================  =======  ======

- The macro rows hold the SRAM macros. Their Liberty gives internal and switching power from the
  activity on their pins, 1.879 to 2.769 mW for each macro. The limits add 8 mW to each of the 13,
  which the instance table does not hold but sign-off's total does.
- The clock network is traced from the clock ports (core_clk, ring_clk) to the clock pins of the
  registers and macros. It holds 4,158 clock buffers, 348 clock gates and 6 antenna diodes that sit
  on clock nets, and no other cell sits on a clock net. Switching power is charged to the driving
  cell, so this row also holds the clock wires and the clock pin loads of the registers and macros.
- Registers are the 14,310 flip-flops. Their internal power, most of which comes from the clock pin,
  is counted here together with the switching of their outputs.
- Combinational logic is every other cell, with the data, hold and port buffers. The 471,350 fill
  and tap cells are counted here too, and draw no power in the table.
- Leakage of every cell and macro is in its own row and in no other row.

Sign-off takes the same cells into its own groups, as the table below shows. Its figures include
leakage, its clock figure takes the cells with a clock on an output, and its macro figure includes
the limits addition. The antenna diodes on clock nets have no output, so sign-off counts them as
combinational.

==========================  ===============  ========  ==========
sign-off figure             same cells here  sign-off  difference
==========================  ===============  ========  ==========
``clock_power_mw``                   46.045    46.045     +0.0000
``sequential_power_mw``              30.344    30.344     -0.0000
``combinational_power_mw``           12.400    12.400     +0.0000
``macro_power_mw``                  133.664   133.664     -0.0000
==========================  ===============  ========  ==========

Clock network
~~~~~~~~~~~~~

=============================================  =====  ========  =========  ======  =====
stage                                          cells  internal  switching  total   share
=============================================  =====  ========  =========  ======  =====
buffers driving register and macro clock pins  1,369     9.282      6.832  16.114  35.0%
buffers driving several clock cells              310     3.070      4.456   7.526  16.3%
buffers driving one clock cell                 2,479    12.588      8.438  21.027  45.7%
clock gates                                      348     1.200      0.178   1.378   3.0%
antenna diodes                                     6     0.000      0.000   0.000   0.0%
=============================================  =====  ========  =========  ======  =====

The stage of a buffer is found from its loads. A buffer whose only load is another clock cell either
drives a long trunk wire or adds delay in front of a local tree that would end early. Switching is
charged to the driver of each net. The cells below the clock gates take 11.502 mW, and the rest of
the network runs on the free clocks.

Power by unit
~~~~~~~~~~~~~

======================  =======  =========  ======  ======  =======  =======  ======
unit                    macros   registers  clock   logic   leakage  total    share
======================  =======  =========  ======  ======  =======  =======  ======
pixel front end           0.000      8.137   3.787   2.876    0.000   14.800    6.7%
line buffer              21.532      1.427   0.828   0.518    0.035   24.340   10.9%
vertical aggregate       32.107      2.936   2.030   0.951    0.053   38.077   17.1%
tile store               79.795      2.976   9.640   1.107    0.142   93.660   42.1%
gather scheduler          0.000      1.416   1.776   0.364    0.000    3.556    1.6%
resample lane 0           0.000     11.659  10.185   5.254    0.000   27.098   12.2%
resample lane 1           0.000      0.329   0.427   0.033    0.000    0.789    0.4%
output merge              0.000      1.063   7.654   1.262    0.000    9.979    4.5%
gain table                0.000      0.033   0.091   0.004    0.000    0.128    0.1%
configuration crossing    0.000      0.285   0.069   0.005    0.000    0.359    0.2%
ring interface            0.000      0.071   0.009   0.025    0.000    0.104    0.0%
top level                 0.000      0.012   0.000   0.000    0.000    0.012    0.0%
clock tree (shared)       0.000      0.000   9.549   0.000    0.000    9.549    4.3%
total                   133.434     30.344  46.044  12.400    0.231  222.452  100.0%
======================  =======  =========  ======  ======  =======  =======  ======

- A cell whose name carries a unit's instance prefix belongs to that unit. The lane clock gates
  belong to their lanes, the table gate to the gain table, and the reset synchronizers to the top
  level.
- Synthesis leaves most logic without a prefix. Such a cell belongs to the unit whose registers,
  macros and clock gates its output reaches, where each load of a net weighs the same and the
  largest share wins. A cell that reaches no unit (output buffers, antenna diodes) takes the unit
  that drives it. 3,246 cells with 1.423 mW are driven mostly from another unit than the one they
  feed, and they are charged to the one they feed.
- A clock buffer, clock gate or clock-net diode belongs to a unit when every register and macro
  below it belongs to that unit. The trunk and the buffers that serve several units form the "clock
  tree (shared)" row.
- The macro column includes the limits addition, and fill and tap cells are put under the top level.

Load enables
~~~~~~~~~~~~

======================  =========  =============  ======  ======  ======  =========  =========  ============
unit                    registers  recirculating  gated   either  share   load duty  gate duty  clock active
======================  =========  =============  ======  ======  ======  =========  =========  ============
pixel front end             1,622            124     304     417   25.7%      25.9%      60.0%         60.0%
line buffer                   244              0       0       0    0.0%          -          -             -
vertical aggregate            606              0       0       0    0.0%          -          -             -
tile store                    963              1     342     343   35.6%       0.4%       6.1%          6.1%
gather scheduler              699            541     432     627   89.7%      33.4%       2.1%          2.1%
resample lane 0             3,113              0   3,113   3,113  100.0%          -      70.4%         70.4%
resample lane 1             3,113              0   3,113   3,113  100.0%          -       2.4%          2.4%
output merge                1,502             95   1,392   1,487   99.0%      95.7%       4.4%          4.4%
gain table                  2,306            770   2,304   2,306  100.0%       0.0%       0.2%          0.2%
configuration crossing         88             72       0      72   81.8%       7.8%          -             -
ring interface                 50             28       0      28   56.0%       1.1%          -             -
top level                       4              0       0       0    0.0%          -          -             -
total                      14,310          1,631  11,000  11,506   80.4%      19.0%      23.1%         23.1%
======================  =========  =============  ======  ======  ======  =========  =========  ============

11,506 of 14,310 registers (80.4%) have a load enable. 1,631 (11.4%) recirculate, 11,000 (76.9%) are
gated, and 1,125 are both.

- A register has a recirculating enable when its next state, with scan off, equals its own output
  for some values of the other inputs and does not depend on its own output for all the rest. The
  logic in front of D is followed back through up to 3 gate levels, buffers and inverters not
  counted. This takes in the flip-flops with a DE pin and the muxes and AND-OR gates that feed Q
  back to D. A counter bit, whose next state can invert its own output, is not counted.
- A gated register has a clock gate above it in the clock tree.
- The load duty is the probability that the register loads, averaged over the recirculating
  registers. It is the duty of the enable net in the activity file (the DE pin or the select of the
  feedback gate). Where the enable is formed from several nets, they are taken as independent.
- The gate duty is the duty of the clock gate's enable pin, averaged over the gated registers. Clock
  active is the toggle rate of the gated clock over that of the gate's input clock, which is the
  share of cycles in which the gated registers see an edge.
- The activity file holds one entry for each instance pin (``instance.pin``) and each port, with the
  transitions per second (rising and falling edges) and the share of time at 1.

Clock gates
~~~~~~~~~~~

================================================  ==================  =====  =========  ==========  ===========  ============  ======
gate                                              unit                cells  registers  macro pins  enable duty  clock active  clock
================================================  ==================  =====  =========  ==========  ===========  ============  ======
``u_pixel_front_end.u_column_gate``               pixel front end         1         11           0         1.3%          1.3%   0.003
``u_pixel_front_end.u_held_gate``                 pixel front end        11        135           0        62.2%         62.2%   0.368
``u_pixel_front_end.u_window_gate``               pixel front end        11        158           0        62.2%         62.2%   0.497
``u_line_buffer.u_line0.u_port0_gate``            line buffer             1          0           1        31.7%         31.7%   0.005
``u_line_buffer.u_line0.u_port1_gate``            line buffer             1          0           1        62.4%         62.4%   0.006
``u_line_buffer.u_line1.u_port0_gate``            line buffer             1          0           1        31.7%         31.7%   0.004
``u_line_buffer.u_line1.u_port1_gate``            line buffer             1          0           1        62.4%         62.4%   0.006
``u_vertical_aggregate.u_partial0.u_port0_gate``  vertical aggregate      1          0           1        46.1%         46.1%   0.007
``u_vertical_aggregate.u_partial0.u_port1_gate``  vertical aggregate      1          0           1        46.1%         46.1%   0.005
``u_vertical_aggregate.u_partial1.u_port0_gate``  vertical aggregate      1          0           1        46.1%         46.1%   0.008
``u_vertical_aggregate.u_partial1.u_port1_gate``  vertical aggregate      1          0           1        46.1%         46.1%   0.005
``u_vertical_aggregate.u_partial2.u_port0_gate``  vertical aggregate      1          0           1        46.1%         46.1%   0.005
``u_vertical_aggregate.u_partial2.u_port1_gate``  vertical aggregate      1          0           1        46.1%         46.1%   0.005
``u_tile_store.g_port0_data[0].u_data_gate``      tile store              4         64           0         3.8%          3.8%   0.023
``u_tile_store.g_port0_data[1].u_data_gate``      tile store              4         64           0         3.8%          3.8%   0.027
``u_tile_store.g_port0_data[2].u_data_gate``      tile store              4         64           0         3.8%          3.8%   0.019
``u_tile_store.g_port0_data[3].u_data_gate``      tile store              5         64           0         3.8%          3.8%   0.023
``u_tile_store.u_bank0_hi.u_port0_gate``          tile store              1          0           1         7.7%          7.7%   0.003
``u_tile_store.u_bank0_hi.u_port1_gate``          tile store              1          0           1        62.8%         62.8%   0.006
``u_tile_store.u_bank0_lo.u_port0_gate``          tile store              1          0           1         7.7%          7.7%   0.003
``u_tile_store.u_bank0_lo.u_port1_gate``          tile store              1          0           1        62.8%         62.8%   0.006
``u_tile_store.u_bank1_hi.u_port0_gate``          tile store              1          0           1         8.0%          8.0%   0.003
``u_tile_store.u_bank1_hi.u_port1_gate``          tile store              1          0           1        62.5%         62.5%   0.006
``u_tile_store.u_bank1_lo.u_port0_gate``          tile store              1          0           1         8.0%          8.0%   0.003
``u_tile_store.u_bank1_lo.u_port1_gate``          tile store              1          0           1        62.5%         62.5%   0.006
``u_tile_store.u_bank2_hi.u_port0_gate``          tile store              1          0           1         7.7%          7.7%   0.003
``u_tile_store.u_bank2_hi.u_port1_gate``          tile store              1          0           1        56.5%         56.5%   0.006
``u_tile_store.u_bank2_lo.u_port0_gate``          tile store              1          0           1         7.7%          7.7%   0.003
``u_tile_store.u_bank2_lo.u_port1_gate``          tile store              1          0           1        56.5%         56.5%   0.006
``u_tile_store.u_bank3_hi.u_port0_gate``          tile store              1          0           1         7.9%          7.9%   0.003
``u_tile_store.u_bank3_hi.u_port1_gate``          tile store              1          0           1        56.2%         56.2%   0.006
``u_tile_store.u_bank3_lo.u_port0_gate``          tile store              1          0           1         7.9%          7.9%   0.003
``u_tile_store.u_bank3_lo.u_port1_gate``          tile store              1          0           1        56.2%         56.2%   0.006
``u_tile_store.u_fill_gate``                      tile store             14         73           0        15.2%         15.2%   0.109
``u_tile_store.u_row_tag_gate``                   tile store              2         13           0         0.2%          0.2%   0.006
``u_gather_scheduler.u_batch_gate``               gather scheduler        2         48           0         1.0%          1.0%   0.007
``u_gather_scheduler.u_next_gate``                gather scheduler        5        248           0         2.8%          2.8%   0.038
``u_gather_scheduler.u_pending_gate``             gather scheduler        3         52           0         0.5%          0.5%   0.010
``u_gather_scheduler.u_row_gate``                 gather scheduler        3         76           0         1.4%          1.4%   0.013
``u_gather_scheduler.u_scale_gate``               gather scheduler        1          8           0         1.6%          1.6%   0.003
``u_lane_gate0``                                  resample lane 0        21      3,113           0        70.4%         70.4%  10.185
``g_lane1.u_lane_gate1``                          resample lane 1        20      3,113           0         2.4%          2.4%   0.427
``u_output_merge.g_entry[0].u_entry_gate``        output merge           10         87           0         4.4%          4.4%   0.048
``u_output_merge.g_entry[10].u_entry_gate``       output merge           12         87           0         4.4%          4.4%   0.057
``u_output_merge.g_entry[11].u_entry_gate``       output merge           10         87           0         4.4%          4.4%   0.048
``u_output_merge.g_entry[12].u_entry_gate``       output merge           11         87           0         4.4%          4.4%   0.052
``u_output_merge.g_entry[13].u_entry_gate``       output merge           14         87           0         4.4%          4.4%   0.064
``u_output_merge.g_entry[14].u_entry_gate``       output merge           12         87           0         4.4%          4.4%   0.056
``u_output_merge.g_entry[15].u_entry_gate``       output merge           14         87           0         4.4%          4.4%   0.065
``u_output_merge.g_entry[1].u_entry_gate``        output merge           13         87           0         4.4%          4.4%   0.061
``u_output_merge.g_entry[2].u_entry_gate``        output merge           12         87           0         4.4%          4.4%   0.056
``u_output_merge.g_entry[3].u_entry_gate``        output merge           14         87           0         4.4%          4.4%   0.065
``u_output_merge.g_entry[4].u_entry_gate``        output merge           10         87           0         4.4%          4.4%   0.052
``u_output_merge.g_entry[5].u_entry_gate``        output merge           12         87           0         4.4%          4.4%   0.057
``u_output_merge.g_entry[6].u_entry_gate``        output merge           11         87           0         4.4%          4.4%   0.052
``u_output_merge.g_entry[7].u_entry_gate``        output merge           12         87           0         4.4%          4.4%   0.057
``u_output_merge.g_entry[8].u_entry_gate``        output merge           11         87           0         4.4%          4.4%   0.052
``u_output_merge.g_entry[9].u_entry_gate``        output merge           12         87           0         4.4%          4.4%   0.056
``u_gain_table.g_bank[0].u_bank_gate``            gain table              6        768           0         0.1%          0.1%   0.022
``u_gain_table.g_bank[1].u_bank_gate``            gain table              8        768           0         0.1%          0.1%   0.028
``u_table_gate``                                  gain table              7        768           0         0.4%          0.4%   0.041
total (61 gates)                                                        348     11,000          26        23.2%         23.2%  12.880
================================================  ==================  =====  =========  ==========  ===========  ============  ======

61 gates of the RTL are built as 348 gate cells, which clock 11,000 registers and 26 macro clock
pins.

- The clock tree builder copies a gate into every local clock group and region that its registers
  fall into, and names each copy after the gate and the group (``GATE_clock_group3_12``,
  ``GATE_region2``). A row takes the gate and its copies together, and cells counts them all. Every
  cell of a gate must be driven by the same enable, through buffers and inverters, or the script
  stops.
- Registers and macro pins are the clock sinks that have this gate, and no other, as the nearest
  gate above them.
- Enable duty is the share of time at 1 of the cells' enable pins, and clock active the toggle rate
  of their gated clocks over that of their input clocks, each averaged over the cells. The total row
  weighs each gate by its registers and macro pins.
- Clock is the power of the gate cells and of the clock buffers below them, which includes the clock
  wires and the clock pin loads of the sinks.

SRAM macros (estimate)
~~~~~~~~~~~~~~~~~~~~~~

===========================================  ==================  =======  ==========  =====  ===============  =======
macro                                        unit                Liberty  clock pins  other  limits addition  total
===========================================  ==================  =======  ==========  =====  ===============  =======
``u_line_buffer.u_line0.u_macro``            line buffer           2.769       2.754  0.015            8.000   10.769
``u_line_buffer.u_line1.u_macro``            line buffer           2.763       2.754  0.009            8.000   10.763
``u_tile_store.u_bank0_hi.u_macro``          tile store            2.067       2.065  0.002            8.000   10.067
``u_tile_store.u_bank0_lo.u_macro``          tile store            2.069       2.065  0.004            8.000   10.069
``u_tile_store.u_bank1_hi.u_macro``          tile store            2.064       2.062  0.003            8.000   10.064
``u_tile_store.u_bank1_lo.u_macro``          tile store            2.068       2.062  0.006            8.000   10.068
``u_tile_store.u_bank2_hi.u_macro``          tile store            1.881       1.880  0.001            8.000    9.881
``u_tile_store.u_bank2_lo.u_macro``          tile store            1.885       1.880  0.005            8.000    9.885
``u_tile_store.u_bank3_hi.u_macro``          tile store            1.879       1.877  0.002            8.000    9.879
``u_tile_store.u_bank3_lo.u_macro``          tile store            1.882       1.877  0.005            8.000    9.882
``u_vertical_aggregate.u_partial0.u_macro``  vertical aggregate    2.705       2.699  0.006            8.000   10.705
``u_vertical_aggregate.u_partial1.u_macro``  vertical aggregate    2.702       2.699  0.003            8.000   10.702
``u_vertical_aggregate.u_partial2.u_macro``  vertical aggregate    2.701       2.699  0.002            8.000   10.701
total                                                             29.434      29.371  0.063          104.000  133.434
===========================================  ==================  =======  ==========  =====  ===============  =======

===========================================  ====  ================================================  ===========  ========  =========
macro                                        port  gate                                              clock edges  selected  clock pin
===========================================  ====  ================================================  ===========  ========  =========
``u_line_buffer.u_line0.u_macro``            clk0  ``u_line_buffer.u_line0.u_port0_gate``                  31.7%     31.1%      0.928
``u_line_buffer.u_line0.u_macro``            clk1  ``u_line_buffer.u_line0.u_port1_gate``                  62.4%     62.2%      1.826
``u_line_buffer.u_line1.u_macro``            clk0  ``u_line_buffer.u_line1.u_port0_gate``                  31.7%     31.1%      0.928
``u_line_buffer.u_line1.u_macro``            clk1  ``u_line_buffer.u_line1.u_port1_gate``                  62.4%     62.2%      1.826
``u_tile_store.u_bank0_hi.u_macro``          clk0  ``u_tile_store.u_bank0_hi.u_port0_gate``                 7.7%      3.8%      0.226
``u_tile_store.u_bank0_hi.u_macro``          clk1  ``u_tile_store.u_bank0_hi.u_port1_gate``                62.8%     58.1%      1.839
``u_tile_store.u_bank0_lo.u_macro``          clk0  ``u_tile_store.u_bank0_lo.u_port0_gate``                 7.7%      3.8%      0.226
``u_tile_store.u_bank0_lo.u_macro``          clk1  ``u_tile_store.u_bank0_lo.u_port1_gate``                62.8%     58.1%      1.839
``u_tile_store.u_bank1_hi.u_macro``          clk0  ``u_tile_store.u_bank1_hi.u_port0_gate``                 8.0%      3.9%      0.233
``u_tile_store.u_bank1_hi.u_macro``          clk1  ``u_tile_store.u_bank1_hi.u_port1_gate``                62.5%     57.2%      1.829
``u_tile_store.u_bank1_lo.u_macro``          clk0  ``u_tile_store.u_bank1_lo.u_port0_gate``                 8.0%      3.9%      0.233
``u_tile_store.u_bank1_lo.u_macro``          clk1  ``u_tile_store.u_bank1_lo.u_port1_gate``                62.5%     57.2%      1.829
``u_tile_store.u_bank2_hi.u_macro``          clk0  ``u_tile_store.u_bank2_hi.u_port0_gate``                 7.7%      3.8%      0.226
``u_tile_store.u_bank2_hi.u_macro``          clk1  ``u_tile_store.u_bank2_hi.u_port1_gate``                56.5%     51.9%      1.654
``u_tile_store.u_bank2_lo.u_macro``          clk0  ``u_tile_store.u_bank2_lo.u_port0_gate``                 7.7%      3.8%      0.226
``u_tile_store.u_bank2_lo.u_macro``          clk1  ``u_tile_store.u_bank2_lo.u_port1_gate``                56.5%     51.9%      1.654
``u_tile_store.u_bank3_hi.u_macro``          clk0  ``u_tile_store.u_bank3_hi.u_port0_gate``                 7.9%      3.9%      0.232
``u_tile_store.u_bank3_hi.u_macro``          clk1  ``u_tile_store.u_bank3_hi.u_port1_gate``                56.2%     51.1%      1.646
``u_tile_store.u_bank3_lo.u_macro``          clk0  ``u_tile_store.u_bank3_lo.u_port0_gate``                 7.9%      3.9%      0.232
``u_tile_store.u_bank3_lo.u_macro``          clk1  ``u_tile_store.u_bank3_lo.u_port1_gate``                56.2%     51.1%      1.646
``u_vertical_aggregate.u_partial0.u_macro``  clk0  ``u_vertical_aggregate.u_partial0.u_port0_gate``        46.1%     45.7%      1.349
``u_vertical_aggregate.u_partial0.u_macro``  clk1  ``u_vertical_aggregate.u_partial0.u_port1_gate``        46.1%     45.7%      1.349
``u_vertical_aggregate.u_partial1.u_macro``  clk0  ``u_vertical_aggregate.u_partial1.u_port0_gate``        46.1%     45.7%      1.349
``u_vertical_aggregate.u_partial1.u_macro``  clk1  ``u_vertical_aggregate.u_partial1.u_port1_gate``        46.1%     45.7%      1.349
``u_vertical_aggregate.u_partial2.u_macro``  clk0  ``u_vertical_aggregate.u_partial2.u_port0_gate``        46.1%     45.7%      1.349
``u_vertical_aggregate.u_partial2.u_macro``  clk1  ``u_vertical_aggregate.u_partial2.u_port1_gate``        46.1%     45.7%      1.349
total                                                                                                                          29.371
===========================================  ====  ================================================  ===========  ========  =========

The SRAM figures are estimates. The macro's Liberty is typical only, and it charges 13.81 pJ on
every edge of a port's clock, whatever the port's select and write enable are. A port's power
therefore follows its clock edges alone, and an idle cycle costs as much as a selected one.

- Liberty is the macro's internal and switching power in sign-off's instance table. Clock pins is
  the Liberty's clock pin energy times the edges at each port in the activity, and other is the
  rest, mostly the switching of the read data outputs.
- Clock edges is the share of cycles in which the port's clock pin sees an edge, against the clock
  at its gate's input, and selected the share of time in which the port's chip select is asserted
  (low). Where the Liberty makes the energy depend on the pin states, the states are taken as
  independent.
- The limits addition is charged to each macro whatever its ports do.

Clock gate break-even
~~~~~~~~~~~~~~~~~~~~~

A group of registers that shares a load enable gets a clock gate only where the gate saves more
than it costs. While the gate is closed, its registers' clock pins and the leaf wire to them see no
edge. The gate's own clock pin switches in every cycle, its output switches while it is open, and
its enable wire switches whenever the enable changes. With ``d`` the share of cycles in which the
group loads and ``n`` the registers under one gate cell, that cell pays when::

    (1 - d) x n x E_register  >  E_gate + d x E_output + 2 x d x (1 - d) x E_enable

The last term takes the enable as independent from cycle to cycle, so that it changes in
2d(1 - d) of the cycles. The energies come from the kit's tt_025C_1v80 library of
sky130_fd_sc_hd. The synthesized flops are swapped for their scan versions, so the registers are
``sdfxtp_1`` (8,463 in R4), ``sedfxtp_1`` (2,488) and ``sdfrtp_1`` (2,337), and the project's gate is
``sdlclkp_1``. Slews are the medians that R4 shows at tt: 0.066 ns rising and 0.049 ns falling at the
register clock pins, 0.034 ns and 0.029 ns at the gate clock pins, and 0.39 ns and 0.22 ns at the
gate enable pins. Switched capacitance costs C x V\ :sup:`2` per cycle for a clock (two edges) and
half that per enable change, at 1.8 V. At 106 MHz, 1 fJ per cycle is 0.106 uW.

=================================  ==========================================================  =========  =======
Term                               Liberty table or source                                     fJ/cycle   uW
=================================  ==========================================================  =========  =======
register clock pin, internal       ``sdfxtp_1`` pin CLK, internal_power rise_power 17.54 and   39.75      4.21
                                   fall_power 22.21 fJ (power_inputs_1, index_1
                                   input_transition_time)
register clock pin, load           ``sdfxtp_1`` pin CLK, capacitance 1.78 fF                   5.75       0.61
leaf wire                          R4, 20.84 pF on 1,187 leaf nets over 14,284 registers,      4.73       0.50
                                   1.46 fF a register
E_register (``sdfxtp_1``)                                                                      50.2       5.33
E_register (``dfxtp_1``)           pin CLK, rise_power 17.42, fall_power 22.37 fJ, 1.79 fF     50.3       5.34
E_register (``sdfrtp_1``)          pin CLK, rise_power 18.06, fall_power 29.14 fJ, 2.44 fF     59.8       6.34
gate clock pin, internal           ``sdlclkp_1`` pin CLK, internal_power rise_power 8.48 and   27.28      2.89
                                   fall_power 18.80 fJ (power_inputs_1, index_1
                                   input_transition_time)
gate clock pin, load               ``sdlclkp_1`` pin CLK, capacitance 3.65 fF                  11.81      1.25
gate clock input wire              R4, 1.70 fF a gate cell                                     5.51       0.58
E_gate                                                                                         44.6       4.73
E_output, per open cycle           ``sdlclkp_1`` pin GCLK, internal_power related_pin CLK,     19.9       2.11
                                   rise_power 24.85 and fall_power -4.95 fJ at 9.5 fF
                                   (power_outputs_1, index_1 input_transition_time, index_2
                                   total_output_net_capacitance)
E_enable, per change               ``sdlclkp_1`` pin GATE, rise_power 14.85 and fall_power     63.3
                                   23.57 fJ (power_inputs_1), mean 19.2 fJ, and half of
                                   1.90 fF of pin and 25.3 fF of wire (R4, 4.12 pF of
                                   enable wire over 163 gate cells)
=================================  ==========================================================  =========  =======

The table lookups interpolate linearly in index_1 between its points 0.0231, 0.0531, 0.1225, 0.2823
and 0.6507 ns, and for GCLK in index_2 between 8.8 and 22.9 fF. The 9.5 fF on GCLK is the R4 median,
one ``clkbuf_16`` input and 1.6 fF of wire. As a check, R4's power table gives 5.00 uW of internal
power to each ``sdfrtp_1`` of the gain table's active half, whose outputs never change, and the
Liberty's clock pin gives 5.00 uW at the slews above.

The gate clock pin costs less than one register's clock pin and leaf wire, so a gate cell pays
with very few registers under it:

=====  ===================  =====================  ===========================
Duty   gate cell cost (fJ)  saved a register (fJ)  least registers a gate cell
=====  ===================  =====================  ===========================
0%     44.6                 50.2                   1
25%    73.3                 37.7                   2
50%    86.2                 25.1                   4
=====  ===================  =====================  ===========================

The count that matters is the registers under each cell, not under the RTL gate. The clock tree
builder copies a gate into every local clock group that its registers fall into (20 to 40 sinks
each), so a group of registers spread over k local groups costs k gate clock pins and k enable
wires. A compact group of 8 or 16 registers usually lands in one or two local groups, and 64 in two
to four. The largest duty at which a group pays is then:

=========  =======  ========  ========
Registers  1 cell   2 cells   4 cells
=========  =======  ========  ========
8          79.9%    56.7%     26.1%
16         90.9%    79.9%     56.7%
64         97.9%    95.7%     90.9%
=========  =======  ========  ========

Hold mux and padding
^^^^^^^^^^^^^^^^^^^^

The rule leaves out two effects of opposite sign, both from R4's layout.

- The hold mux goes away with the gate, and the rule does not count it. A ``mux2_1`` select costs
  9.7 fJ for each change of the enable at each register (pin S, rise_power -2.62 and fall_power
  11.08 fJ, 3.40 fF). A D-enable flop costs more. ``sedfxtp_1`` takes 49.29 fJ a cycle at pin CLK
  against 39.75 fJ for ``sdfxtp_1``, so a register that becomes a plain flop saves 9.5 fJ
  (1.0 uW) in every cycle whatever its duty, and 10.6 fJ more at pin DE for each change of the
  enable. R4 has 2,488 such flops, 1,478 of them in the output merge. A group of 16 of them with one
  gate cell pays at any duty.
- In R4 every local tree was padded to the latest one. Each gate cell sat behind 2.4 padding
  buffers (``clkbuf_4``) on average, 14.1 uW a cell, and each local driver without a gate behind
  2.5. A gate cell is an extra local driver, so it brings its own padding. In return the gate also
  stops the leaf buffers below it, 1.49 uW a register on R4's free leaf nets (589 ``clkbuf_16``
  over 7,258 registers). With both in, the least registers a gate cell are 3, 5 and 7 at 0%, 25%
  and 50% duty, and groups of 8, 16 and 64 in one cell pay below 57%, 79% and 95%.

The rule stays the criterion, and a group near the limit is judged by the number of gate cells that
the tree will make, since padding depends on the tree and not on the RTL.

SRAM ports
^^^^^^^^^^

``sky130_sram_2kbyte_1rw1r_32x512_8`` charges 13.81 pJ on each rising and each falling edge of
``clk0`` and of ``clk1`` (scalar rise_power and fall_power of each pin, the same in every ``when``
state of ``csb0``, ``web0`` and ``csb1``), 27.6 pJ a cycle or 2.93 mW a port at 106 MHz. A gate on
one
port pays below 99% duty. The macro's Liberty is typical only and does not depend on the port's
state, so the SRAM part of any saving is an estimate.

Grid current density
~~~~~~~~~~~~~~~~~~~~

``make grid-current`` holds every piece of the supply grid against the average current limits of the
kit's technology LEF. The currents are those of sign-off's IR analysis, which writes for each rail
the current in every resistor of its grid model at the workload's power, with the 8 mW for each
macro. The layout is the DEF that sign-off wrote from the database it analysed.

- A segment joins two nodes on one layer. Its width is that of the special wire of the DEF that
  holds both nodes and runs the same way.
- The met4 sides of each SRAM's own supply rings (``vccd1``, ``vssd1``) are not special wires but
  pins of the macro, and carry current in the model too. Their width is taken from the macro's LEF
  as placed in the DEF, and they are reported as a class of their own.
- A via joins two layers, and the analysis can put its nodes a few um away from the cut. It is
  matched to the via of the DEF at the crossing of the two wires that hold its nodes, and its cut
  count comes from that via's definition (``ROWCOL`` of a generated via). The current is taken as
  shared evenly between the cuts.
- A segment or via that lies on no wire, pin or via of the layout fails the check, and so do a
  missing table, a line that cannot be read and a layer without a limit.

The limits are read from the technology LEF, whose comment on each line gives the unit and the
junction temperature of 90 C:

===========================  ================
Layer                        Average limit
===========================  ================
met1, met2                   2.8 mA/um
met3, met4                   6.8 mA/um
met5                         10.17 mA/um
via (met1 to met2)           0.29 mA per cut
via2, via3                   0.48 mA per cut
via4 (met4 to met5)          2.49 mA per cut
===========================  ================

On run R5 the check finds every segment and via of both rails on the layout (294,660 segments and
79,335 vias on VDD, 295,591 and 80,472 on VSS) and fails on 7 vias. Positions are in um, and
margins are the share of the limit left over. The currents rest on the power of the SRAM's
typical-only view, so they are estimates.

====  ========================  =================================  ============  ========  ===========  ======
Rail  Worst                     Place (um)                         Current (mA)  Width     Load         Margin
====  ========================  =================================  ============  ========  ===========  ======
VDD   segment on special wires  met5, y 783.36, x 15.00 to 25.00   3.386         1.600 um  2.116 mA/um  +79.2%
VDD   segment on macro rings    met4, x 25.87, y 772.33 to 783.36  5.078         1.740 um  2.918 mA/um  +57.1%
VDD   via                       via4 at (25.87 783.36)             3.074         1 cut     3.074 mA     -23.5%
VSS   segment on special wires  met5, y 769.76, x 15.00 to 22.47   4.782         1.600 um  2.989 mA/um  +70.6%
VSS   segment on macro rings    met4, x 22.47, y 275.53 to 280.16  5.200         1.740 um  2.989 mA/um  +56.1%
VSS   via                       via4 at (22.47 769.76)             4.575         1 cut     4.575 mA     -83.7%
====  ========================  =================================  ============  ========  ===========  ======

Every layer other than via4 keeps at least 56% of its limit. The 7 vias over the limit (3 on VDD,
4 on VSS) are all single via4 cuts that join a met5 strap to the met4 side of an SRAM ring. They
sit on the macros nearest the strap ends that feed the block, those of
``u_vertical_aggregate.u_partial0`` and ``u_partial1`` on the west side and of
``u_tile_store.u_bank3_lo`` and ``u_bank3_hi`` on the east side, and carry 2.56 to 4.58 mA against
2.49 mA. Only one 0.8 um cut fits where a 1.6 um strap
crosses a 1.74 um ring side, so a fix has to spread that current over more crossings or give those
crossings wider straps.

Release 1.3 widens the met5 straps to 3.2 um, so that two cuts fit at each crossing, and moves the
macros off the core's west edge. On run R6 the check passes on both rails, with 294,938 segments
and 78,713 vias on VDD and 296,551 and 82,538 on VSS:

====  ========================  ====================================  ============  ========  ===========  ======
Rail  Worst                     Place (um)                            Current (mA)  Width     Load         Margin
====  ========================  ====================================  ============  ========  ===========  ======
VDD   segment on special wires  met5, y 1218.56, x 145.00 to 155.00   2.801         3.200 um  0.875 mA/um  +91.4%
VDD   segment on macro rings    met4, x 157.89, y 1213.93 to 1218.56  4.235         1.740 um  2.434 mA/um  +64.2%
VDD   via                       via4 at (157.89 2170.56)              2.624         2 cuts    1.312 mA     +47.3%
VSS   segment on special wires  met5, y 905.76, x 3255.00 to 3262.78  3.161         3.200 um  0.988 mA/um  +90.3%
VSS   segment on macro rings    met4, x 154.49, y 737.83 to 742.56    3.799         1.740 um  2.183 mA/um  +67.9%
VSS   via                       via4 at (3249.05 905.76)              3.048         2 cuts    1.524 mA     +38.8%
====  ========================  ====================================  ============  ========  ===========  ======

Hand-off views
--------------

``make views`` writes every file that integration takes into ``build/views/``, and nothing else.
Files that only serve to write the views are kept in ``build/flow/views_work/``.

=======================================  =========================================================
File                                     Contents
=======================================  =========================================================
``channel_pyramid.gds``                  layout, a hard link to ``build/flow/final.gds``
``channel_pyramid.lef``                  abstract, every used layer blocked over the die but for
                                         met4 slots on the reserved stretches
``channel_pyramid.v``                    scan-inserted netlist without fill and tap cells
``channel_pyramid.scan_chains.txt``      scan chains and the port settings for shift
``channel_pyramid.func.sdc``             functional constraints with the reference pins resolved
``channel_pyramid.shift.sdc``            scan shift constraints, likewise
``channel_pyramid.MODE.CORNER.lib``      timing model of ``func`` and of ``shift`` at
                                         ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``channel_pyramid.CORNER.spef``          parasitics at each corner (maximum, nominal, minimum rules)
``channel_pyramid.reserved_tracks.txt``  reserved met4 stretches, from the floorplan
``MANIFEST``                             size and SHA-256 of every other file, and the commit
=======================================  =========================================================

The abstract blocks every layer that the block uses over the whole die, and only the pins are left
open. Met4 is the exception. Along each stretch of the reserved-track map it is open in a slot
centred on the track, so that the chip's router can lay its camera and DRAM buses there.

- A slot takes one minimum-width met4 wire with the minimum spacing on both sides, 0.3 + 2 x 0.3 =
  0.9 um. Width and spacing are read from the kit's technology LEF when the view is written.
- The block's own met4 wires keep one spacing from the reserved wire, so they can come as close as
  0.45 um to the track centre, which is the slot edge, and a wider slot would overlap them. The
  routed-database check proves that no block shape comes closer.
- Between two slots met4 is blocked by columns of 2.78 um, under the 3 um at which the kit's spacing
  table asks for 0.4 um.
- Over the macros and their halos met4 stays blocked. A slot that would reach into a halo stops the
  flow.
- The floorplan's obstructions on the reserved tracks are not written to the abstract, since the
  slots replace them.

The met4 blockage is 3,402 rectangles, and the view is about 245 kB. At 14 stretches the track
beside the slot lies in a halo, so the column between them joins the blocked halo, and a router
that merges touching blockages would see a shape wider than 3 um and ask for 0.4 um. The met4
blockage therefore carries ``DESIGNRULEWIDTH 0.3``, so that it is spaced as a minimum-width wire.
That is true of the block, whose nearest wide met4 (in the SRAM) is over 10 um from any slot.

Each of the six timing models is written in a session with only its own corner loaded, since a
session with several corners gives the fast model the slow clock-to-output and hides hold misses at
the chip. The SPEF of a corner is extracted once, and both models of that corner read it. A model
is written from its mode's SDC without the ``set_driving_cell`` line, which would otherwise count
the
driver into every arc from an input, and its library is named after the mode and corner
(``channel_pyramid_shift_ff_n40C_1v95``, for example). The models of both modes carry every port.
In shift the ports that count are ``scan_in``, with setup and hold, and ``scan_out``, with
clock-to-output, against ``core_clk`` for chains 0 to 6 and ``ring_clk`` for chain 7.

Note that the models leave out clock uncertainty, and that they treat the derates of the mode SDC in
two ways. Setup and hold at the inputs are written with the 5% derates already in. Clock-to-output
arcs are written without them, so the chip's timing must derate the model's delays as it derates its
own cells, and must not derate its checks again.

The scan description is traced in the routed database, from each ``scan_in`` port through the scan
data pins of the flops to its ``scan_out`` port, past the hold buffers on the way. Tracing stops the
build if a chain branches, inverts, ends elsewhere or holds a flop of another clock, or if a scan
flop
is on no chain. The settings are the ports that the shift constraints hold by case analysis, which
are ``scan_en``, ``scan_mode``, ``core_rst_n`` and ``ring_rst_n``, all at 1. ``make scan-shift``
takes its chain lengths from this file. Lines that start with ``#`` are comments, and the other
lines are these:

=============================  ===============================================================
Line                           Meaning
=============================  ===============================================================
``design NAME``                top module of the netlist view
``chains N``                   number of chains
``setting PORT VALUE``         a port that must be held at that value during shift
``chain N``                    start of the section of chain N
``scan_in PORT``               the chain's scan input port
``scan_out PORT``              the chain's scan output port
``clock NAME rise PERIOD``     shift clock, its active edge and its period in ns
``length N``                   number of flops on the chain
``flop NAME``                  one flop, in shift order from ``scan_in``, named as in the
                               netlist view without the Verilog escape
``end``                        end of the section
=============================  ===============================================================

``MANIFEST`` lists every other file of the folder with its size in bytes and its SHA-256. Its first
line gives the commit of the checkout, followed by ``modified`` when tracked files differed from it,
or says that the commit is unknown where git is not available. ``make views`` writes the manifest
last, writes it again whenever a view changes, and removes from the folder any file that is no view
of the build. Rebuilding every view takes about 45 s on 8 threads.

Models against the routed block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make view-timing`` times each model on its own in a fresh session, linked under a wrapper with the
block's ports, and the routed block flat on the same corner's SPEF. Both sides read the mode SDC
without driving cells and with the clock uncertainty set to zero, so the model is looked up at the
output loads of that SDC and at zero transition on the inputs and clocks, as the flat timing is.
Times are in ns from the clock edge at the clock port, worst over the bits of each bus. Setup and
hold are what data at the input port must meet around that edge, and clock-to-output is the late and
early delay to the output port. The report is written to ``build/check/view_timing/``.

The table is from the views of run R11, as ``make view-timing`` writes it. Each cell gives the
model's figure, then the flat one. The last rows give the mean arrival of each clock at the block's
registers. The port budgets count from it, so the DMA's and the detector's clocks must be balanced
to the ``core_clk`` arrival at each corner. No model differs from the flat timing by more than
8 ps (8 ps on R10, 6 ps on R8, 9 ps on R6), and each corner's figures are its own.

=====  ========================  ======================  =================  =================  =================
Mode   Port                      Figure                  ss_100C_1v60 (ns)  tt_025C_1v80 (ns)  ff_n40C_1v95 (ns)
=====  ========================  ======================  =================  =================  =================
func   ``ch_data`` (core_clk)    clock to output, late   6.886 / 6.878      3.696 / 3.696      2.412 / 2.411
func   ``ch_data`` (core_clk)    clock to output, early  5.502 / 5.506      2.986 / 2.987      1.966 / 1.967
func   ``ch_ready`` (core_clk)   setup                   -0.745 / -0.745    -0.502 / -0.502    -0.420 / -0.420
func   ``ch_ready`` (core_clk)   hold                    3.033 / 3.033      1.702 / 1.702      1.167 / 1.167
func   ``pix_data`` (core_clk)   setup                   -0.439 / -0.439    -0.503 / -0.503    -0.439 / -0.439
func   ``pix_data`` (core_clk)   hold                    2.377 / 2.377      1.466 / 1.466      1.058 / 1.058
func   ``pix_ready`` (core_clk)  clock to output, late   6.356 / 6.351      3.426 / 3.426      2.244 / 2.244
func   ``pix_ready`` (core_clk)  clock to output, early  5.509 / 5.514      2.961 / 2.964      1.958 / 1.960
shift  ``scan_in`` (core_clk)    setup                   -0.949 / -0.949    -0.601 / -0.601    -0.460 / -0.460
shift  ``scan_in`` (core_clk)    hold                    2.981 / 2.981      1.671 / 1.671      1.143 / 1.143
shift  ``scan_in`` (ring_clk)    setup                   0.901 / 0.901      0.403 / 0.403      0.205 / 0.205
shift  ``scan_in`` (ring_clk)    hold                    -0.386 / -0.386    -0.149 / -0.149    -0.065 / -0.065
shift  ``scan_out`` (core_clk)   clock to output, late   7.022 / 7.016      3.825 / 3.822      2.509 / 2.509
shift  ``scan_out`` (core_clk)   clock to output, early  5.185 / 5.189      2.833 / 2.836      1.889 / 1.890
shift  ``scan_out`` (ring_clk)   clock to output, late   4.223 / 4.220      2.197 / 2.196      1.424 / 1.422
shift  ``scan_out`` (ring_clk)   clock to output, early  3.527 / 3.530      1.855 / 1.857      1.202 / 1.202
       ``core_clk``              mean arrival            3.816              2.117              1.419
       ``ring_clk``              mean arrival            1.039              0.585              0.399
=====  ========================  ======================  =================  =================  =================

In ``shift`` the core-to-ring bound starts at the block's ``core_clk`` registers, so that it leaves
``scan_en`` out. In the wrapper the model counts as such a register itself, and the bound would take
over the paths to the ring domain's ``scan_out[7]``, so both sides read the SDC without the lines
that start at registers. A model has no inner path that they would bound.

Results
-------

The figures below are from run R11, the release build of release 1.6, with R10 (release 1.5) for
comparison where they differ. Slack is at the slow corner for setup and the fast corner for hold,
under ``func`` but for the ``shift_hold`` row. Timing through the SRAMs rests on their typical view
and the derate above, and is an estimate.

====================  ========  =======  =========  ===============  =========  ============
Stage                 WNS (ns)  TNS      Hold (ns)  Overflow         Router     Wire (m)
                                (ns)                (gcell edges)    DRC
====================  ========  =======  =========  ===============  =========  ============
Placed                -0.291    -0.713
Clock tree            +0.232    0        +0.100
Shift hold (shift)    +3.463    0        +0.100
Global route          +0.476    0        +0.103     41 (R10 243)
Detailed route, est.  +0.473    0        +0.105
Detailed route, ext.  +0.485    0        +0.058                      0
ECO                   +0.485    0        +0.058                      0          4.41 (R10 4.47)
====================  ========  =======  =========  ===============  =========  ============

The clock tree stage's repair mends the setup misses of placement, and no later stage misses
setup, so the ECO stage finds nothing to repair (R10 needed one round for an output path). Under
``shift`` the worst setup is the ring-to-core bound of 9.433 ns on a crossing that now runs through
its hold buffers. Global routing leaves 41 edges over capacity by one or two tracks, between the
merge queue's box and the mouth of column B's upper channel as in R10, and detailed routing clears
them with no violation. The maps are in the run records of R10 and R11, as are the figures of
sign-off.

On R11 the clock tree leaves 211 gate copies (R10 228), 5 raised gates in 121 regions, 441 local
drivers and 1,448 padding buffers (R10 1,672), and the gates' test enables take repeater chains
from the ``scan_en`` port. Global routing adds 1,023 hold buffers at 96 endpoints (R10 1,232 at
88), all of which held 0.1 ns of margin after the clock tree on placement parasitics and fell below
it on the global routes; the repair restores the margin. DRC (236 rules of the kit's deck) and LVS
pass on the GDS.
