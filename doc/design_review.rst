Design review
=============

The plan was reviewed against the requirements by working concrete cases through it. Each fault
below was shown with a failing case, the plan was then fixed, and the test or run named in the last
column covers it. A second round of cases on the fixed plan follows in the same table (rows 11 to
13). The clock gating of release 1.2 changed the architecture and had a review of its own, on the
requirements, the plan with its gating section, the SRAM's Liberty, Verilog model and netlist and
the cell Liberty at three corners (rows 14 to 17). The macro columns of release 1.3 had a review
on the requirements, the plan with its column section, the floorplan, integration and run notes,
the macro LEF and Liberty and the technology LEF (rows 18 to 20). The spare cells of release 1.5
had a review on the requirements, the plan with its release 1.5 section, the layout of release 1.3
and the cell Liberty at ss (rows 21 to 25).

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix or reason for none
     - test or run
   * - 1
     - Two 1920x1080 frames back to back: the new frame's rows 0 and 1 reuse the slots of the old
       rows 266 and 267, which still have about 2,300 outputs each to issue, so the input falls to
       about 91% in its first eight lines (48% for a quarter-size frame after a full one).
     - high
     - Full input rate is claimed only for a frame offered after the previous frame's ``ch_eof``.
       The gap the DMA must leave is a rule in the interface note.
     - Bench ``workload`` prints ``FIGURE input_rate_pct`` on paced frames; bench ``back_to_back``
       checks data, order and that ``pix_ready`` falls only where the interface note allows.
   * - 2
     - Scale 0 has step 1, so a frame's last output row lies on its last source row and would wait
       for the next frame's first row. A single frame never delivers its last 480 locations or
       ``ch_eof``, and the Sobel window's last row waits the same way.
     - high
     - Flush lines after ``pix_eof``; the batch of the frame's last row also issues every output
       row whose upper source row is that row, clamped.
     - Bench ``geometry`` sends each frame alone and checks every location and ``ch_eof``; the
       workload's last frame.
   * - 3
     - Gains are read at I7, so the old frame's last 7 to 14 locations took gains loaded at the new
       frame start, and a table load of 26 us over the ring across a frame start gave a whole frame
       of mixed gains.
     - high
     - Staged table, commit armed by a write and taken at the next frame start, a table-select bit
       with each footprint, status shows the commit armed and dropped writes.
     - Bench ``gains``: writes and a commit during a frame followed back to back by the next frame;
       writes with no commit keep the old gains.
   * - 4
     - Dual issue in cycles 0 to 2 gives footprint 5 an output in cycle 16, 14 cycles after its
       issue, while the lane's own latency stays 11.
     - high
     - Issue-to-output bound held by the scheduler (see row 13); an assertion in ``output_merge``
       checks every footprint from a stamp that travels with it.
     - Assertion active in every bench run; bench ``back_to_back`` runs the input ahead so that
       fill writes meet lane-1 requests, ``workload`` has no such meeting. The grant assertions
       in the scheduler and the tile store watch every bank.
   * - 5
     - The first-cut die was sized from the 0.2 mm2 macro estimate; the LEF macro is 0.2845 mm2, so
       13 take 3.70 mm2 and a 3,480 x 2,480 um die could not hold the floorplan.
     - high
     - First-cut core of 3,650 x 2,600 um; at RTL freeze the core is recomputed from the measured
       area at 58% and 1.4:1; the corrected estimate of 5.0 to 5.7 mm2 is in the specification.
     - First placement's area report and ``make check-floorplan``.
   * - 6
     - An N strip of 100 um holds about 15,500 instances and 168 long nets against 147 met3
       tracks; an F strip of 150 um needs 298 against 220.
     - medium
     - N strip about 190 um, F strip about 270 um, Sobel and bins east of the front-end macros,
       long nets counted per strip in the floorplan note.
     - Global-route congestion of the first placed design, in ``runs/``.
   * - 7
     - The size check allows 1.5 times the locked ``cells`` of 186,000, far above what sign-off on
       this machine fits.
     - medium
     - No change to the limit, which is a ceiling at twice the estimate. The first synthesis is
       held to the machine's capacity and ``LANES`` is set from its count.
     - Cell count of the first synthesis in ``runs/``; instances as placed in the README.
   * - 8
     - The limits have no bound on clock skew or insertion delay; a tree with 0.8 ns of skew passes
       sign-off, whose figures count only registers.
     - medium
     - No change to the limits. The project's own script measures skew and insertion delay over
       every register and macro clock pin at each corner.
     - ``make check-clock-tree`` over every register and macro clock pin at three corners.
   * - 9
     - An output goal of 95% allows one location in twenty to be lost, while a queue model of the
       output-bound frame gives 100%.
     - medium
     - Goal raised to 98%.
     - Bench ``workload`` prints ``FIGURE output_rate_pct``.
   * - 10
     - The load of the lower octaves was misstated.
     - low
     - Corrected: one quarter-size octave gives 86% of the core cycles, all lower octaves 92%.
     - None needed.
   * - 11
     - Port budgets and insertion delay: a ``ch_data`` flop clocked 4.5 ns after the pin edge puts
       data at the port at about 5.5 ns, against 4.03 ns if the detector's clock is not delayed
       alike; on the inputs the DMA's data changes about 4.5 ns before the flop samples.
     - high
     - Already handled: budgets count from the mean clock arrival at the registers (the SDC's
       reference pin follows the tree at every corner), and the integration note states that the
       DMA and detector clocks must be balanced to that arrival, which the timing model carries.
     - Sign-off ``clocks`` and ``sdc`` checks; integration note, section Clocks.
   * - 12
     - Gain set A written and committed, set B begun before the frame start: the copy would take
       32 gains from each.
     - high
     - Any gain write after a commit cancels it; only a later commit arms the copy again. Stated
       in the interface note and in the model.
     - Bench ``gains``: a frame start between two sets.
   * - 13
     - From an empty pipeline two lanes issue 13 footprints in cycles 0 to 6; the thirteenth
       leaves in cycle 23, 17 cycles after its issue.
     - high
     - The scheduler keeps the output slot of its last footprint and issues only when the new
       slot is at most 13 cycles after the issue; 16 credits only protect the merge FIFO.
     - Assertion in ``output_merge`` in every run; bench ``workload`` starts each frame from an
       empty pipeline.
   * - 14
     - Lane 1 is granted port 0 of bank 2 in cycle t. A gate enabled by the registered select
       blocks edge t+1, so the port-0 holding registers keep the last fill's address and data; at
       t+2 the macro reads the wrong column for lane 1, or writes the old fill data again and never
       writes the new column. The scheduler's steppers would repeat a coordinate the same way.
     - high
     - Registers that load on the same-cycle grant or issue keep their hold mux. Such a group may
       take a registered superset enable with its mux kept and an assertion that the gate is open
       whenever its load enable is high.
     - Bench ``backpressure`` and ``lane_refusal`` on the gated RTL and netlist; the superset
       assertions in every run; the proof of the gated RTL against release 1.1's RTL
       (``make release-equivalence``).
   * - 15
     - The macro registers its select on the rising edge and drives the wordline and the sense and
       write enables from the low phase while it is set. Port 1 reads column c, ``pix_valid`` drops
       for k cycles and the port clock stops low: port 1's wordline stays on, and a port-0 write to
       column c overlaps it for k cycles. Neither the macro's Verilog model nor its Liberty shows
       this.
     - high
     - Each port's gate is enabled by the registered select ORed with that select one cycle later,
       and is open while the core is in reset, so the macro registers the port as deselected after
       every access before its clock stops.
     - Assertions per port in ``sram_512x32`` in every run; bench run ``port_idle``
       (``make bench-port-idle``) with input and output stalls right after accesses; the macro's
       idle state in the specification (Clock gating).
   * - 16
     - ``ch_valid`` is high with D0 and ``ch_ready`` low in cycle 0 and high in cycle 1: a gate on
       the output slice with a registered enable blocks edge 2 and D0 goes out twice. Feeding
       ``ch_ready`` into the gate instead cuts the 4.0 ns input budget to about 2.5 ns.
     - medium
     - The ``ch_*`` and ``pix_*`` slices, ``ch_valid`` and ``pix_ready`` stay on the free clock.
     - Bench ``backpressure``; the port budgets in sign-off's timing.
   * - 17
     - From the kit, a macro port costs 2.93 mW whether selected or not and a flop's clock pin
       4.3 uW. Gating the ports and the gain table alone saves about 40 mW against the 35 mW that a
       goal of 260 mW needs, so that goal passes with every other register ungated and rests mostly
       on the typical-only SRAM view.
     - medium
     - The goals are 250 mW in all and 85 mW for the clock network and registers together, so both
       the ports and the register groups must be gated. The SRAM share is reported apart as an
       estimate.
     - Sign-off's ``goals`` on run R5; ``make power-breakdown`` before and after (doc/physical.rst,
       Power).
   * - 18
     - The five-macro front-end column has no room at its ends: 5 x 416.54 + 4 x 75 = 2,382.7 um, the
       whole core height, so two port faces sit on the core edge. The 6.9 um row rule makes the
       channels 73.36 um (108 met3 tracks). Flush with the west edge, every net leaves eastwards:
       405 macro nets and 38 ``pix_*`` nets against 432 tracks (103%). A ``dout1`` face on the core
       edge is 40 to 550 um from the nearest row, against about 125 um of met3 that its capacitance
       limit allows.
     - high
     - The column stands one strip in from the west edge, behind a west strip of 121.84 um for the
       input slice. Its pitch is 476.1 um (59.56 um channels, end strips of 30.08 and 31.70 um), and
       its orientations are FS, N, FS, N, N from north to south, so both end faces are write ports
       and every read face lies in a channel.
     - Channel net count in doc/floorplan.rst before the first placement; global-route overflow
       and congestion map of run R6; sign-off ``electrical`` (capacitance) and read-data setup by
       ``make macro-timing`` on R6.
   * - 19
     - A branch point in the middle of the lane strip, at about (2,016, 1,212) um, lies about
       3,144 um from the front-end macros' ``clk0`` pins on their west edges, against R5's longest
       2,770 um from the die centre. That adds about 0.13 to 0.19 ns at ss to R5's 4.36 ns of
       insertion delay, 4.49 to 4.55 ns against the limit of 4.5 ns.
     - medium
     - The root stands at the lane strip's west edge, straight north of ``core_clk``, which moves
       under it. The longest path from the pin to a sink stays about that of R5 (3,980 um).
     - ``make check-clock-tree`` at three corners on R6; the path from the pin to the farthest sink
       in the run record of R6.
   * - 20
     - Side-edge and split macro pins are missing from the channel budgets. Sixteen of 123 signal
       pins of each macro sit on its side edges. Column B's east-edge port-1 pins face the east
       strip, 703 um from lane 0 (24 nets across the column). ``addr1[8:7]`` sit on the port-0 face,
       so lane 0's addresses enter every port-0 channel (26 nets). A bank's ``hi`` and ``lo`` macros
       share an address about 1,000 um apart.
     - low
     - Side and split pins are counted with the channel nets. Each bank's port address registers
       are moved into the lane strip after global placement, so the fork to the two macros starts
       there.
     - Channel net count in doc/floorplan.rst; macro-input setup by ``make macro-timing`` on R6
       (R5 +3.877 ns).
   * - 21
     - The flow's own scan checks stop on spare flops. With 192 spare scan flops whose scan enable
       is tied low, the clock tree stage counts every instance with a scan-enable pin and stops,
       because the ``scan_en`` tree reaches none of them. Created before the stitch, they stop the
       stitch first as scan flops without a scan clock.
     - high
     - Spares are created after the stitch and before detailed placement. The stitch's count and
       the tree stage's scan-enable check count only chained flops and gates, and the tree stage
       requires each spare flop's scan enable on its group's tie net. The scan description and the
       scan shift name spare flops as off-chain.
     - The whole flow with spares in CI; ``make check-floorplan-selftest`` with a spare flop put on a
       chain; ``make scan-shift`` on the routed netlist.
   * - 22
     - Spares near the strip's edges contradict the grid and aim them at R6's overflow. Rows 198.6 um
       apart leave about 100 um in x, so the 770 um lane strip needs four columns spread evenly.
       Moved to the edges, a scheduler register is over 300 um from a group, and the east-edge
       groups land in the merge queue's box and at column B's channel mouths, where R6's 274
       overflowing edges were.
     - medium
     - The grid is kept. A grid point in the merge queue's box or within 20 um of a channel mouth
       moves to the nearest free place. The queue's inner registers are then over 200 um from any
       group, so groups stand along the box's west edge between the grid rows: four with the entries
       in bands (R8), two with the entries in columns (R10 and R11), whose first global route leaves
       243 edges on R10 and 41 on R11 against R6's 274.
     - ``make check-floorplan`` (grid, keep-outs and reach); global-route overflow and congestion
       map of the release run against R6's in its run record.
   * - 23
     - About 670 read-capture flops lie 210 to 500 um from any group. The capture flops at the
       ``dout`` pins sit in the column channels, and ``u_bank1_hi`` ``dout1[15]`` at x about 1,426 um
       is 400 um from the nearest group column, about 0.08 pF of met3, past the capacitance limit of
       every ``_0`` and ``_1`` two-input gate at ss (``o21ai_0`` 0.027 pF).
     - medium
     - Every space of a tile column holds groups over the span of its ``dout`` pins, two or three by
       its height. The front-end channels' capture flops are stated out of reach. Spare gates are of
       drive 1 or more, the smallest drive with 0.075 pF of limit at ss.
     - The reach test of ``make check-floorplan`` over every functional register; the spare list in
       the physical notes.
   * - 24
     - One ``a22o`` a group cannot redo ECO 1, the change the mix is sized from. ECO 1's 16 ``a22o``
       sit at the ``ring_status`` registers, and the 16 nearest spare ``a22o`` lie 62 to 576 um
       away, 11 beyond 200 um and 4 past the gate's capacitance limit at ss.
     - medium
     - ECO 1's cone mapped onto the spares, every cell within 200 um and every new net within its
       driver's limit, is the acceptance case. The groups beside the ring interface and the
       crossing registers (ten on R11) carry seven more ``a22o`` and two ``and2``, so that the two
       groups on the ``ring_status`` registers' side of a grid row hold all 16 ``a22o``.
     - ``make spare-eco-case`` on the release run, its table in the physical notes.
   * - 25
     - The planned metal-only goals let a base-layer change pass. The method of release 1.4 sweeps
       dead gates (19 in ECO 1, listed under ``except``) and its repair may resize, so with goals of
       only 0 cells added and 0 moved, removed and resized cells still pass while the base layers
       change.
     - medium
     - Goals of 0 cells added, removed, resized and moved, with no ``except`` entry. Gates that a fix
       leaves dead stay in place with their inputs tied, as new spares.
     - The ``[frozen]`` table and goals of the first metal-only ECO (specification, section Spare
       cells); ``make spare-trace`` shows that the base flow itself leaves every spare in place.
