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
derate of 0.65 on the macro's arcs, and the late derate on its setup checks. The ratios grow with slew and
load (at the next table point the nand2 fall reaches 3.1), but the macro's pins see slews below
0.3 ns and its outputs drive short wires to their capture flops, so the middle point stands for
them.

One SDC serves every corner, and the timer cannot tell them apart, so both derates apply at each
corner. That is pessimistic on both sides: setup through a macro is judged with the slow spread
at tt and ff as well, and hold with the fast spread at ss and tt. The macro's hold checks keep their
typical value (-0.056 ns). An early derate below 1 on a check would lower the hold requirement of
a cell whose hold is positive, and sign-off's SDC check fails one as a derate that helps.

Core clock
----------

The core clock reaches about 14,200 sinks: the registers and the 26 clock pins of the SRAMs. The
``core_clk`` pin sits at the south centre, so the farthest registers, at the north corners, lie
about 4 mm away along the wires. The targets are a skew of 0.6 ns and an insertion delay of 4.5 ns
at each corner, over every register and macro clock pin.

At the slow corner a ``clkbuf_16`` costs about 0.2 ns plus 0.85 ns for each pF that it drives,
and 1 mm of met3 is about 0.2 pF. A trunk stage that drives 1 mm therefore takes about 0.4 ns,
and the 4 mm take about 1.8 ns in stages of that kind. The fan-out to 14,200 sinks adds about
1.2 ns and the entry from the pin about 0.5 ns, so about 3.5 ns is within reach. Stages that drive
several long wires at once double their delay and soon spend the remaining margin.

The tree builder alone, over the whole clock, gave 4.7 to 5.3 ns at the slow corner. It branches in
twos and threes through 13 to 19 levels, its upper levels cross the die several times, and it pads
every branch to the latest one. We therefore build the trunk by script and give the builder only
small local trees.

- **Entry and root.** A buffer stands 30 um north of the pin and drives one wire to the root at
  the die centre.
- **Fanout groups.** Beside the root, one driver for each of 8 groups of regions sends a single wire
  out to the group's fanout buffer. Only 8 trunk wires leave the centre through the gaps of the
  macro rows. An earlier cut with one wire from the centre for each region gave 0.4 ns less
  latency, but put over 100 clock wires through the gap between ``u_bank1_lo`` and ``u_bank2_lo``,
  which overflowed there.
- **Regions.** Beside the fanout buffer, each region has a driver with its own wire out to the
  region buffer. A region holds at most 8 local drivers.
- **Local drivers.** The sinks are split into 48 areas of equal count. In each area, registers are
  cut into bands wherever their rows leave a gap of over 40 um, which is where a macro row lies,
  and each band into groups of at most 150 registers and 300 um width. Each group has one buffer
  for its free registers and one copy of each clock gate for its gated ones.
- **Local trees.** The tree builder builds a tree under each local driver, bounded to 0.2 ns of
  skew, usually two or three levels.
- **Macro clock pins.** Each SRAM clock pin gets a buffer of its own beside the pin. A local tree
  would reach across the macro to it.
- **Names.** A new buffer is named after its output net with ``_buffer`` added. A net that has the
  name of an instance reads in a SPEF as pins of that instance, and its parasitics are lost.

The three clock gates (``u_lane_gate0``, ``u_lane_gate1`` and ``u_table_gate``) drive registers
in every strip. One gate with a tree behind it made its registers some 3 ns later than the gate,
and the builder then delayed all other registers to match. With a copy of the gate in each group,
a gated register sits as deep in the tree as a free one. The copies share the enable and test
enable of their gate, and 154 of them are made on R2. Repair then buffers the enable nets.

Local trees do not end at the same time, because regions lie at different distances from the
centre. Each local tree is measured from the pin to its latest sink at the slow corner, and those
that end early get ``clkbuf_4`` padding buffers (about 0.22 ns each) in front of their local driver,
until every tree ends within 0.1 ns of the latest one as first built. Padding at the local drivers
keeps the trunk itself short. About 1,200 padding buffers are placed.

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

``scan_en`` and ``scan_mode`` are held by case analysis in both modes, so the timer carries no slew
on their trees, and repair would leave them alone. For one repair in the clock tree stage, and for
the slew count and repair in the ECO stage, their case analysis is lifted, and the SDC is read
again afterwards. The stage checks that ``scan_en`` drives only buffers and that its tree reaches
every scan enable pin.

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
is written from its mode's SDC without the ``set_driving_cell`` line, which would otherwise count the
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
build if a chain branches, inverts, ends elsewhere or holds a flop of another clock, or if a scan flop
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

The table is from the views of run R3, whose layout is that of R2. Each cell gives the
model's figure, then the flat one. The last rows give the mean arrival of each clock at the block's
registers. The port budgets count from it, so the DMA's and the detector's clocks must be balanced
to the ``core_clk`` arrival at each corner. No model differs from the flat timing by more than
7 ps, and each corner's figures are its own.

=====  ========================  ======================  =================  =================  =================
Mode   Port                      Figure                  ss_100C_1v60 (ns)  tt_025C_1v80 (ns)  ff_n40C_1v95 (ns)
=====  ========================  ======================  =================  =================  =================
func   ``ch_data`` (core_clk)    clock to output, late   6.991 / 6.985      3.763 / 3.759      2.457 / 2.457
func   ``ch_data`` (core_clk)    clock to output, early  5.177 / 5.178      2.819 / 2.822      1.846 / 1.847
func   ``ch_ready`` (core_clk)   setup                   -0.850 / -0.850    -0.576 / -0.575    -0.469 / -0.469
func   ``ch_ready`` (core_clk)   hold                    2.970 / 2.970      1.707 / 1.707      1.156 / 1.156
func   ``pix_data`` (core_clk)   setup                   -0.915 / -0.915    -0.740 / -0.740    -0.583 / -0.583
func   ``pix_data`` (core_clk)   hold                    2.967 / 2.967      1.754 / 1.754      1.202 / 1.202
func   ``pix_ready`` (core_clk)  clock to output, late   5.796 / 5.791      3.191 / 3.192      2.102 / 2.102
func   ``pix_ready`` (core_clk)  clock to output, early  5.129 / 5.129      2.796 / 2.797      1.839 / 1.840
shift  ``scan_in`` (core_clk)    setup                   -2.098 / -2.098    -1.185 / -1.185    -0.804 / -0.804
shift  ``scan_in`` (core_clk)    hold                    3.202 / 3.202      1.821 / 1.821      1.234 / 1.234
shift  ``scan_in`` (ring_clk)    setup                   0.971 / 0.971      0.467 / 0.467      0.253 / 0.253
shift  ``scan_in`` (ring_clk)    hold                    -0.511 / -0.511    -0.248 / -0.248    -0.129 / -0.129
shift  ``scan_out`` (core_clk)   clock to output, late   6.845 / 6.838      3.728 / 3.725      2.433 / 2.433
shift  ``scan_out`` (core_clk)   clock to output, early  5.240 / 5.244      2.886 / 2.888      1.916 / 1.916
shift  ``scan_out`` (ring_clk)   clock to output, late   3.101 / 3.101      1.650 / 1.650      1.076 / 1.075
shift  ``scan_out`` (ring_clk)   clock to output, early  2.610 / 2.612      1.380 / 1.381      0.916 / 0.916
       ``core_clk``              mean arrival            4.021              2.247              1.496
       ``ring_clk``              mean arrival            0.659              0.376              0.260
=====  ========================  ======================  =================  =================  =================

Results
-------

The figures below are from run R2, built by the flow of commit abe84bb. Run R3, the release build of
commit 18545b9, gave the same DEF and GDS byte for byte. Slack is at the slow corner for setup and
the fast corner for hold. Timing through the SRAMs rests on their typical view and is an estimate.

====================  ========  =======  =========  ===============  =========  ============
Stage                 WNS (ns)  TNS      Hold (ns)  Overflow         Router     Wire (m)
                                (ns)                (gcell edges)    DRC
====================  ========  =======  =========  ===============  =========  ============
Placed                -0.176    -0.741
Clock tree            +0.269    0        +0.100
Global route          +0.163    0        +0.103     167                         5.92 (est.)
Detailed route, est.  +0.159    0        +0.103
Detailed route, ext.  -0.175    -0.222   +0.091                      0          4.48
ECO                   +0.046    0        +0.098                      0          4.48
====================  ========  =======  =========  ===============  =========  ============

The extracted slack after detailed routing is negative on a few lane and scheduler paths, and the
ECO stage repairs them on the routed database. Global routing leaves 167 edges over capacity, most
of them by one or two tracks on met1 and met2 beside the lanes; detailed routing clears them with
no violation. Sign-off's own extraction reads setup 0.11 ns better than the ECO stage:

========================================  ==============
Figure                                    Value
========================================  ==============
setup slack, func, ss_100C_1v60           +0.154 ns
hold slack, func, ff_n40C_1v95            +0.088 ns
hold slack, func, ss_100C_1v60            +0.365 ns
clock latency                             4.16 ns
clock skew                                0.47 ns
port register skew                        0.16 ns
router violations                         0
wire length                               4,477,938 um
vias                                      635,341
cells as placed (no fill or tap)          71,556
utilization                               58.4%
========================================  ==============

The clock tree leaves 157 instances of the three clock gates, 295 local drivers and 110 regions.
Global routing adds 936 hold buffers, and antenna repair 97 diodes. DRC (236 rules of the kit's
deck) and LVS pass on the GDS.
