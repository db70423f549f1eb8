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

``make macro-timing`` gives the worst slack of three path classes on sign-off's own parasitics,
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

Power
-----

Sign-off's power check runs the testbench's workload (190.2 us, both lanes, four frames) on the
final netlist in ``func`` at tt_025C_1v80 and reports 295.3 mW on run R4. ``make power-breakdown``
shares that figure out by group and by unit from sign-off's own instance table, activity and
netlist. The tables below are its output on run R4 (``scripts/power_breakdown.py`` writes them),
in mW. The groups add up to sign-off's total to 0.0001 mW, and the clock, register, logic and
macro groups take exactly the cells of sign-off's own figures of those names.

========================  =======  ======
group                     power    share
========================  =======  ======
macros (Liberty)           76.159   25.8%
macros (limits addition)  104.000   35.2%
clock network              52.932   17.9%
registers                  49.395   16.7%
combinational logic        12.620    4.3%
leakage                     0.231    0.1%
total                     295.337  100.0%
sign-off ``power_mw``     295.337
difference                +0.0000
========================  =======  ======

- Macros from Liberty are the 13 SRAMs' own internal and switching power, 5.86 mW each. Their
  Liberty charges every clock edge on both ports whether the port is selected or not, so this
  figure hardly depends on the workload. The limits add 8 mW to each macro on top.
- The clock network is traced from ``core_clk`` and ``ring_clk`` to the register and macro clock
  pins: 2,616 clock buffers, 163 clock gates and 3 diodes. It carries the switching of the clock
  wires and of the clock pins. Registers hold the 14,284 flops' internal power, most of it from the
  clock pin, and the switching of their outputs.
- Leakage stands in its own row and in no other.

The clock network and the registers together take 102 of the 115 mW of standard-cell power, and
most of the registers' share is the internal power of their clock pins. Only 7.5 mW of the clock
network lies below the three clock gates.

=============================================  =====  ========  =========  ======  =====
stage                                          cells  internal  switching  total   share
=============================================  =====  ========  =========  ======  =====
buffers driving register and macro clock pins  1,213    14.367     11.002  25.369  47.9%
buffers driving several clock cells              269     3.871      5.441   9.312  17.6%
buffers driving one clock cell                 1,134     9.566      7.965  17.531  33.1%
clock gates                                      163     0.570      0.150   0.720   1.4%
antenna diodes                                     3     0.000      0.000   0.000   0.0%
=============================================  =====  ========  =========  ======  =====

======================  =======  =========  ======  ======  =======  =======  ======
unit                    macros   registers  clock   logic   leakage  total    share
======================  =======  =========  ======  ======  =======  =======  ======
pixel front end           0.000      9.062   3.059   2.864    0.000   14.985    5.1%
line buffer              27.724      1.335   0.620   0.414    0.035   30.129   10.2%
vertical aggregate       41.574      2.905   2.049   0.899    0.053   47.480   16.1%
tile store              110.861      4.621   7.670   1.020    0.142  124.314   42.1%
gather scheduler          0.000      3.360   1.415   0.367    0.000    5.142    1.7%
resample lane 0           0.000     11.455   9.319   5.593    0.000   26.367    8.9%
resample lane 1           0.000      0.330   2.707   0.041    0.000    3.078    1.0%
output merge              0.000      8.331   4.608   1.391    0.000   14.331    4.9%
gain table                0.000      7.631   6.291   0.007    0.000   13.929    4.7%
configuration crossing    0.000      0.285   0.005   0.006    0.000    0.296    0.1%
ring interface            0.000      0.069   0.005   0.018    0.000    0.091    0.0%
top level                 0.000      0.012   0.000   0.000    0.000    0.012    0.0%
clock tree (shared)       0.000      0.000  15.183   0.000    0.000   15.183    5.1%
total                   180.159     49.395  52.932  12.620    0.231  295.337  100.0%
======================  =======  =========  ======  ======  =======  =======  ======

A cell belongs to the unit whose instance prefix it carries. Synthesized logic without a prefix
belongs to the unit whose registers, macros and clock gates its output reaches, and a clock cell
to a unit only if every sink below it is in that unit. The shared trunk and the buffers that serve
several units form the row "clock tree (shared)". The tile store's eight macros make it 42% of the
block.

Load enables
~~~~~~~~~~~~

A register has a load enable when, with scan off, its next state is its own output for some values
of the other inputs (a flop with a DE pin, or a mux or AND-OR gate that feeds Q back to D, up to
three gate levels back), or when a clock gate sits above it. Counter bits, whose next state can
invert the output, are not counted. The load duty is the share of cycles in which the enable is
asserted, from the enable net's duty in the activity file, averaged over the unit's recirculating
registers. The gate duty is that of the clock gate's enable, and clock active is the share of
cycles in which the gated registers see an edge.

======================  =========  =============  =====  ======  ======  =========  =========  ============
unit                    registers  recirculating  gated  either  share   load duty  gate duty  clock active
======================  =========  =============  =====  ======  ======  =========  =========  ============
pixel front end             1,622            415      0     415   25.6%      51.5%          -             -
line buffer                   240              0      0       0    0.0%          -          -             -
vertical aggregate            600              0      0       0    0.0%          -          -             -
tile store                    947            343      0     343   36.2%       6.1%          -             -
gather scheduler              699            607      0     607   86.8%      27.2%          -             -
resample lane 0             3,113              0  3,113   3,113  100.0%          -      70.4%         70.4%
resample lane 1             3,113              0  3,113   3,113  100.0%          -       2.4%          2.4%
output merge                1,502          1,486      0   1,486   98.9%      10.2%          -             -
gain table                  2,306          2,306    768   2,306  100.0%       0.0%       0.4%          0.4%
configuration crossing         88             72      0      72   81.8%       9.1%          -             -
ring interface                 50             29      0      29   58.0%       1.0%          -             -
top level                       4              0      0       0    0.0%          -          -             -
total                      14,284          5,258  6,994  11,484   80.4%      10.6%      32.5%         32.5%
======================  =========  =============  =====  ======  ======  =========  =========  ============

- 11,484 of the 14,284 registers (80.4%) have a load enable. 5,258 recirculate their output,
  6,994 are gated, and the gain table's 768 staged registers are both.
- Lane 0's gate is open in 70.4% of the cycles, as ``ch_valid`` is, and lane 1's in 2.4%, since the
  workload keeps lane 1 mostly idle. Lane 1 still draws 2.7 mW of clock in front of its gate copies.
- The gain table's 1,536 active registers and the output merge's held outputs run on the free
  clock and load in 0.0% and 10.2% of the cycles, for 13.9 and 14.3 mW. Gating them would be the
  largest saving in the standard cells, but it is an RTL change, and no design is changed for power
  in this release.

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

The table is from the views of run R4. Each cell gives the
model's figure, then the flat one. The last rows give the mean arrival of each clock at the block's
registers. The port budgets count from it, so the DMA's and the detector's clocks must be balanced
to the ``core_clk`` arrival at each corner. No model differs from the flat timing by more than
7 ps, and each corner's figures are its own.

=====  ========================  ======================  =================  =================  =================
Mode   Port                      Figure                  ss_100C_1v60 (ns)  tt_025C_1v80 (ns)  ff_n40C_1v95 (ns)
=====  ========================  ======================  =================  =================  =================
func   ``ch_data`` (core_clk)    clock to output, late   7.030 / 7.023      3.782 / 3.779      2.469 / 2.469
func   ``ch_data`` (core_clk)    clock to output, early  5.432 / 5.436      2.923 / 2.926      1.912 / 1.913
func   ``ch_ready`` (core_clk)   setup                   -0.513 / -0.513    -0.486 / -0.486    -0.442 / -0.442
func   ``ch_ready`` (core_clk)   hold                    2.615 / 2.615      1.550 / 1.550      1.069 / 1.069
func   ``pix_data`` (core_clk)   setup                   -0.536 / -0.536    -0.570 / -0.570    -0.471 / -0.471
func   ``pix_data`` (core_clk)   hold                    2.572 / 2.572      1.495 / 1.495      1.021 / 1.021
func   ``pix_ready`` (core_clk)  clock to output, late   5.675 / 5.668      3.123 / 3.123      2.041 / 2.041
func   ``pix_ready`` (core_clk)  clock to output, early  5.028 / 5.029      2.750 / 2.751      1.803 / 1.803
shift  ``scan_in`` (core_clk)    setup                   -1.568 / -1.568    -0.885 / -0.885    -0.619 / -0.619
shift  ``scan_in`` (core_clk)    hold                    3.081 / 3.081      1.746 / 1.746      1.146 / 1.146
shift  ``scan_in`` (ring_clk)    setup                   1.002 / 1.002      0.488 / 0.488      0.270 / 0.270
shift  ``scan_in`` (ring_clk)    hold                    -0.545 / -0.545    -0.270 / -0.270    -0.148 / -0.148
shift  ``scan_out`` (core_clk)   clock to output, late   7.202 / 7.195      3.906 / 3.902      2.519 / 2.518
shift  ``scan_out`` (core_clk)   clock to output, early  5.291 / 5.292      2.932 / 2.933      1.940 / 1.941
shift  ``scan_out`` (ring_clk)   clock to output, late   3.320 / 3.320      1.746 / 1.746      1.121 / 1.121
shift  ``scan_out`` (ring_clk)   clock to output, early  2.785 / 2.786      1.468 / 1.468      0.952 / 0.952
       ``core_clk``              mean arrival            3.904              2.190              1.459
       ``ring_clk``              mean arrival            0.617              0.350              0.238
=====  ========================  ======================  =================  =================  =================

Results
-------

The figures below are from run R4, the release build of release 1.1. Slack is at the slow corner
for setup and the fast corner for hold. Timing through the SRAMs rests on their typical view and
the derate above, and is an estimate.

====================  ========  =======  =========  ===============  =========  ============
Stage                 WNS (ns)  TNS      Hold (ns)  Overflow         Router     Wire (m)
                                (ns)                (gcell edges)    DRC
====================  ========  =======  =========  ===============  =========  ============
Placed                -0.334    -1.793
Clock tree            +0.107    0        +0.100
Global route          +0.329    0        +0.101     85                          4.46
Detailed route, est.  +0.309    0        +0.101
Detailed route, ext.  +0.201    0        +0.069                      0          4.51
ECO                   +0.203    0        +0.096                      0          4.51
====================  ========  =======  =========  ===============  =========  ============

Global routing leaves 85 edges over capacity by one or two tracks, most of them on met1 and met2
beside the lanes, and detailed routing clears them with no violation. Sign-off's own extraction
reads setup 0.04 ns better than the ECO stage:

========================================  ==============
Figure                                    Value
========================================  ==============
setup slack, func, ss_100C_1v60           +0.241 ns
hold slack, func, ff_n40C_1v95            +0.092 ns
hold slack, func, ss_100C_1v60            +0.351 ns
clock latency                             4.08 ns
clock skew                                0.52 ns
port register skew                        0.14 ns
router violations                         0
wire length                               4,511,055 um
vias                                      631,066
cells as placed (no fill or tap)          70,769
utilization                               58.4%
========================================  ==============

The clock tree leaves 160 instances of the three clock gates, 291 local drivers and 129 regions,
and adds 109 hold buffers. Global routing adds 567 hold buffers, and antenna repair 106 diodes
and 71 repeaters. DRC (236 rules of the kit's deck) and LVS pass on the GDS.
