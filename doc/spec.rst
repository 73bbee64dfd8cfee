.. ===========================================================================
.. spec.rst
.. Jialing-AOA block specification, floorplan and clocking
.. ===========================================================================

===========================
Jialing-AOA Specification
===========================

1 Design
========

Jialing-AOA is the angle-of-arrival and first-path solver of the UWB
secure-ranging chip. The STS correlator streams the channel impulse response
(CIR) of each ranging frame into the block as eight segments of 512 taps, one
complex tap per antenna per clock for four antennas. The block sums the
segments coherently into SRAM, finds the leading edge of the first path, forms
the 4x4 covariance of the antennas around it, diagonalizes the covariance with
a cyclic complex Jacobi solver and scans a 64-bin MUSIC spectrum for the
azimuth. Each solved frame gives one 64-bit result word to the timestamp
block. A 192-bit ADC sample bus from the RF interface to the correlator crosses
the block in two register stages.

The block is one flat level, ``jialing_aoa``, in sky130hd, clocked at 83.2 MHz.
It contains eight ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros of
683.1 x 416.54 um and, by the corrected plan, 60,358 standard cells. The first
estimate was 37,000 cells. The plan was corrected to the synthesized count of
the frozen RTL once ``LANES`` was set (section 1.3), and the locked ceiling
is 74,000 cells, twice the first estimate. The RTL of release 1.1
(section 14) synthesizes to 51,535 standard cells. One
accumulation bank and one solved bank for each antenna let a frame accumulate
while the previous one is solved. The ports, registers, result word and
transfer rules are given in the Jialing-AOA Interface and are not repeated
here.

1.1 Block Diagram
-----------------

The units are listed below in data-flow order. Each unit is one module in
its own file. The first estimate of each unit was made before synthesis. The
plan is the count of standard cells that synthesis gives for the frozen RTL
with ``LANES`` = 1 (run r15). The last column gives the count of the
release 1.1 freeze, from the synthesis report of run r33.

.. table::

   ====================  ======================  ==============================================  ========  ======  ======
   Unit                  Module                  Function                                        First     Plan    1.1
                                                                                                 estimate
   ====================  ======================  ==============================================  ========  ======  ======
   Pass-through          ``adc_stage`` x2        west and east register stages, 192 bits each    600       384     384
   CIR input             ``cir_input``           pin registers, segment order and length         400       366     363
   Frame control         ``frame_control``       bank ownership, frame done, abort, overrun      300       351     339
   Antenna buffer        ``antenna_buffer`` x4   saturating accumulator, two SRAMs, read port    2,800     2,596   2,602
   First-path detector   ``first_path``          power, peak, floor, threshold, leading edge     4,500     7,106   6,209
   Covariance            ``covariance``          16-snapshot Hermitian matrix, phases            5,000     6,668   6,149
   Jacobi solver         ``jacobi_solver``,      matrix and eigenvector registers, cyclic        10,000    36,871  29,870
                         ``jacobi_lane``         sweeps (18,000 estimated with two lanes)
   MUSIC scan            ``music_scan``          64 azimuth bins, peak interpolation             5,000     4,299   3,998
   Sequencer and queue   ``solver_sequencer``,   runs the solve, forms and queues result words   1,200     816     802
                         ``result_queue``
   Registers             ``axi_regs``,           AXI4-Lite slave, settings, status, interrupt,   2,000     849     779
                         ``event_crossing``      crossings from ``clk_core``
   Top level             ``jialing_aoa``         reset registers, reset and ``scan_en``          --        52      40
                                                 buffers, tie cell
   Total                                                                                         31,800    60,358  51,535
   ====================  ======================  ==============================================  ========  ======  ======

``jacobi_lane`` is instantiated ``LANES`` times. The first estimates add up
to about 39,800 cells with two lanes and 31,800 with one. A unit's plan holds
every cell whose instance path lies under the unit, with the CORDIC units of
the lane and the SRAM wrappers included, and the clock gates are counted in
the units that instantiate them. The eight macros are not counted. The
top-level row holds the cells outside every unit instance, and the rows add
up exactly to the synthesized total. Repeaters on the pass-through and the
read buses come on top (section 12.4).

The counts of the first synthesis run at both settings of ``LANES`` are given
below.

.. table::

   =========  ====================================================
   ``LANES``  Cells
   =========  ====================================================
   2          114,860 (run r01)
   1          74,927 (run r01)
   =========  ====================================================

``LANES`` is set to the value whose count comes nearer 37,000, which is 1.
Both counts were far above the first estimate because the first Jacobi lane
missed the clock by 3.2 ns and synthesis upsized the design to chase it. The
run record r01 gives the counts per unit and the fix to the lane.

1.2 Pipeline
------------

The solve of a frame starts when its last tap has been written. The steps
from the rising edge that samples tap 511 of segment 7 to the result word are
listed below. Each unit's section gives its own cycle counts.

.. table::

   ===  ===================  ==================================================================
   No.  Unit                 Step
   ===  ===================  ==================================================================
   1    CIR input            registers the tap at the pins and checks its place in the frame
   2    Antenna buffer       reads the stored sum on port 1, adds with saturation and writes
                             the new sum on port 0 three cycles after the read
   3    Detector             sees the final sums of segment 7 on the read bus and keeps the
                             first tap of greatest combined power
   4    Frame control        marks the bank held and offers it to the sequencer
   5    Sequencer            copies DETECT, FLOOR and MUSIC and starts the detector
   6    Detector             reads the noise region and the search window, gives the floor,
                             the first path and its fraction
   7    Covariance           reads 16 snapshots around the first path, forms the matrix and
                             the three phase differences
   8    Jacobi solver        runs the sweeps and gives the signal eigenvector
   9    MUSIC scan           scans 64 bins and interpolates the peak
   10   Sequencer and queue  forms the result word, releases the bank and queues the word
   ===  ===================  ==================================================================

Steps 6 and 7 read the held bank on port 0, and no other unit uses the read
buses meanwhile. The bank is released when the word enters the queue, which with a
full queue waits for room (Jialing-AOA Interface, section 6).

1.3 Size Against the First Estimate
-----------------------------------

The plan differs from the first estimate by more than a quarter in six
units. The reasons are given below, and the figures come from run r15.

Synthesis builds every unit for the clock against its own estimate of the
wires, made before placement. Timed with wires by fan-out alone, the netlist
of run r02 read -2.24 ns on its worst path, where the placed design read
+0.81 ns, and the netlist of the frozen RTL reads -2.90 ns (run r15). To meet
its estimate synthesis builds wide adds from simple gates in faster forms in
place of chains of full-adder cells, upsizes gates and buffers their fan-out.
An area-mapped synthesis of the same RTL, with the same library, register
policy and design rules, gives 38,722 cells. The timing-driven mapping
therefore adds 21,636 cells (36% of the plan) and 72,143 um2 (13.7% of the
standard-cell area). The area-mapped netlist misses the clock by 44.3 ns in
the same timing, so the layout keeps the timing-driven netlist.

The Jacobi solver (36,871 against 10,000) is built from adders. The
rotator must accept a new pass in any cycle to fit the matrix and
eigenvector passes into the 20-cycle step of section 6, so it is unrolled
into 14 micro-rotations of four 25-bit values, which are 56 add-subtractors
in seven pipeline stages. The two vectoring units add 28 add-subtractors of
25 bits for the phase and 52 of 26 bits for the 13 double micro-rotations of
the angle. Eight gain adders, four at the rotator outputs and four in the
lane, each sum eight or nine shifted terms. With the 3,398 registers of the
matrix, the eigenvectors, the work values and the pipeline stages, the
solver takes 19,267 cells when mapped for area, and timing-driven mapping
adds 17,604 to them.

In release 1.1 the phase and the angle share one vectoring pipeline
(Jacobi Solver, section 4). Its 14 slots of 26 bits hold two three-term
sums each, four add-subtractors, except the last slot, which only the
phase uses and which has no scaling terms. The lane's vectoring therefore
takes 54 add-subtractors in place of 80, and it loses the phase unit's 350
flip-flops and the pair's two magnitude words. The solver synthesizes to
31,837 cells at the clock-gate freeze of release 1.1 (run r29) and to
29,870 with the shared pipeline (run r33).

The first-path detector (7,106 against 4,500) and the covariance engine
(6,668 against 5,000) take 5,563 and 5,328 cells when mapped for area, so
they lie within a quarter of the first estimate there. The rest of their
excess is the timing-driven mapping, 1,543 and 1,340 cells, of units whose
arithmetic is the split 16-bit products and sums of the detector's tap
power and of the covariance terms.

The other three units come out smaller, because their first estimates
allowed for more logic than the RTL holds. The pass-through (384 against
600) is exactly its 2 x 192 flip-flops. The sequencer and queue (816 against
1,200) hold 496 flip-flops and 320 other cells, and the registers and
crossings (849 against 2,000) hold 209 flip-flops and 640 other cells.

2 Memories
==========

2.1 Banks and Ports
-------------------

Antenna k owns two macros, bank 0 and bank 1, each holding 512 words with I
in bits [31:16] and Q in bits [15:0]. All four antennas use the same bank at
a time. The use of the two ports in each state of a bank is given below.

.. table::

   ==============  ====================================  ==================================
   Bank state      Port 0 (read and write)               Port 1 (read only)
   ==============  ====================================  ==================================
   Accumulating    writes each new sum, three cycles     reads the stored sum of each tap,
                   after the read of its tap             except in segment 0
   Held            read by the detector and covariance   idle
   Free            idle                                  idle
   ==============  ====================================  ==================================

Port 0 of a macro is never used for a read and a write in one cycle, and the
accumulator never reads and writes one address in one cycle, because the
macro's output is undefined in both cases. The second rule rests on the
segment length. A tap's write follows its read by three cycles, while the next
read of the same address is 512 taps later, so a segment cut short would
break it. Such a segment aborts the frame (Jialing-AOA Interface, section
3.2).

Both clock pins of a macro stop in every cycle in which neither port is used
(section 3). In the testbench's workload run of 22,415 cycles, bank 0 of each
antenna is clocked in 13,197 cycles and bank 1 in 8,805 (run r26).

2.2 Read Timing
---------------

The macro samples its address and controls at the rising edge of its clock.
The read data appears after the following falling edge and is held only until
the next rising edge that the macro's clock gates pass. Each read port is therefore captured at that rising edge
by a register next to the macro's pins, with no logic ahead of it. At the slow
corner the data reaches the register about 6.6 ns into the cycle (section
12.2). From a requester's ``rd_en`` to the registered data on ``bus_q``
takes ``READ_LATENCY`` = 4 cycles.

The macro's timing model launches the read data from the falling edge, so
hold analysis sees more than half a cycle of margin and misses the real
hazard. The data changes soon after the macro's next rising edge, and a
capture register whose clock lags the macro's clock can take the new value.
The capture register's clock must not lag the macro's clock by more than the
read data's hold after the rising edge. The clock tree keeps each capture
register at or ahead of its macro at mean arrivals. Section 12.7 derives the
hold margin of every capture register, and the clock-tree script checks it
from extracted arrivals at the slow and the fast corner.

3 CIR Input, Frame Control and Accumulation
===========================================

.. include:: spec/front.rst

4 First-Path Detector
=====================

.. include:: spec/detector.rst

5 Covariance
============

.. include:: spec/covariance.rst

6 Jacobi Solver
===============

.. include:: spec/jacobi.rst

6.8 Loop Length
---------------

Each step needs the matrix left by the previous one, because consecutive
pairs share rows and columns. The step is therefore the solver's loop, and
``STEP_CYCLES`` = 21 is its budget. With one lane the cycle chart of section 6
closes a step in 20 cycles, which leaves one cycle.

The first synthesis (run r01) showed that four micro-rotations a cycle, as
first planned, take about 14.5 ns at the slow corner. Each micro-rotation is
an add of up to 27 bits whose direction comes from the sign of the previous
one, so the rotators now take two a cycle. The step still fits because no
angle depends on the eigenvectors, so their passes use rotator cycles left
free and stay out of the loop, and because a pass starts before the vectoring
that supplies its later direction bits has finished. At two micro-rotations a
cycle a step of two lanes needs 37 cycles, so only one lane meets the
budget, which agrees with the ``LANES`` decision of section 1.

7 MUSIC Scan
============

.. include:: spec/music.rst

8 Sequencer, Queue and Registers
================================

.. include:: spec/control.rst

9 Latency
=========

With ``res_ready`` held high, the result word of a frame must leave within
2,000 cycles of the rising edge that samples the frame's last tap (Jialing-AOA
Interface, section 6). With ``LANES`` set to 1 the plan allows 2,600 cycles,
but the Interface keeps 2,000, which one lane also meets. The cycles of each step are given below for the largest
DETECT settings (NOISE_TAPS and WINDOW_TAPS at 255).

.. table::

   ======================================  =========  ========  ==============================
   Step                                    Two lanes  One lane  Basis
   ======================================  =========  ========  ==============================
   Accumulator drain and bank hand-over    8          8         budget
   Detector                                590        590       section 4
   Covariance                              156        156       section 5
   Jacobi solver                           686        743       section 6, largest
                                                                normalising shift
   MUSIC scan                              400        400       section 7
   Result word and queue                   4          4         budget
   Total                                   1,844      1,901
   Goal                                    2,000      2,600
   ======================================  =========  ========  ==============================

At the reset values of DETECT the detector takes at most 210 cycles, and the
totals fall to 1,464 and 1,521 cycles. The Jacobi row is 6 sweeps of 6
pairs. Two lanes take two disjoint pairs in each 37-cycle step, so a sweep is
3 steps, and one lane takes 6 steps of 20 cycles. The two-lane column is
given for comparison only, because its step exceeds the loop budget.

A frame of eight full segments lasts at least 4,096 cycles, so the solver
always finishes before its bank is needed again unless the result queue is
held full. The testbench's workload run measures the largest latency over its
frames and prints it as ``FIGURE latency_cycles N``.

10 Clocks, Resets and Modes
===========================

10.1 Clocks and Resets
----------------------

The two clocks, their phase relation, both resets with their minimum lengths
and the effect of each reset alone are given in the Jialing-AOA Interface,
section 2. Inside the block, each reset pin is registered once in its own
domain, and the other domain sees it only through that register. The
crossing state of each event (a toggle and its ``clk_axi`` copy) is cleared
while either reset is asserted, so that a reset of one domain alone raises no
event in the other. A synchronous reset reaches a clock-gated bank only while
its gate is open, so every gate enable of a bank with a reset value includes
the reset. The SRAM clock gates (section 3) open only for an access, because
the macros hold no reset value. The pass-through has no reset.

Data registers without a reset hold arbitrary values until their first
load. Every assertion of the RTL judges such data only behind a valid or
state bit that the core reset clears, so that none fails after a legal
reset, whatever the start state. The power-up bench (``make powerup``)
holds this from random start values on 24 seeds, 16 of them with both
resets at their minimum lengths, through 3,000 idle cycles and one frame.

10.2 Scan
---------

Scan is full, with synchronous reset. Every flip-flop is a scan flip-flop, and
the chains are stitched in the layout. Each chain stays within one clock
domain, so no lockup latch is needed. The chains are listed below.

.. table::

   ============  ==========  ===============================================
   Chains        Clock       Contents
   ============  ==========  ===============================================
   0 to 8        clk_core    every ``clk_core`` flip-flop, split evenly
   9             clk_axi     ``axi_regs`` and the ``clk_axi`` side of each
                             ``event_crossing``
   ============  ==========  ===============================================

Register banks and the SRAM clock pins are clock-gated through the
``clock_gate`` wrapper of ``sky130_fd_sc_hd__sdlclkp``, whose test enable is
tied to ``scan_en``, so every gate is open during shift. A word of 16 bits
or more that is written as a whole gets a gate of its own, opened exactly in
the cycles that write it, so that it needs no hold multiplexer. Narrower
registers keep a load enable. Each SRAM macro has two gates on one enable,
one for each clock pin (section 2.1). The gates by unit are listed below.
Each unit's section gives its gated banks and their enables.

.. table::

   ======================  ==========  =====
   Unit                    Clock       Gates
   ======================  ==========  =====
   ``jacobi_solver``       clk_core    33
   ``sram_512x32`` (x8)    clk_core    16
   ``covariance``          clk_core    12
   ``first_path``          clk_core    6
   ``music_scan``          clk_core    6
   ``result_queue``        clk_core    4
   ``solver_sequencer``    clk_core    1
   ``axi_regs``            clk_axi     6
   Total                               84
   ======================  ==========  =====

The byte lanes of DETECT and FLOOR are written by their own strobes, so
those registers keep their load enables under the configuration gate. The
SRAMs are not in the chains. The shift
mode itself is given in the Jialing-AOA Interface, section 2.3. The chain
lengths come from the first scan insertion, and a shift simulation runs
through every chain.

11 Floorplan and Clocking
=========================

.. include:: spec/floorplan.rst

12 Sizes and Margins
====================

The figures of this section are derivations from the library tables and the
targets. Those that rest on the macro's typical-only timing model are
estimates. Each is replaced by the figure of a named run once the layout
exists.

12.1 Die and Core
-----------------

The core is sized for 46% utilization, counting standard cells, tap cells and
macros. The first cut below takes the first estimate of 37,000 cells.

.. table::

   ===============  =============  ==============================================
   Item             Area (mm2)     Basis
   ===============  =============  ==============================================
   SRAM macros      2.276          8 x 683.1 x 416.54 um
   Standard cells   0.400          37,000 cells at about 10.8 um2 (first
                                   estimate)
   Tap cells        0.061          about 48,700 cells of 1.25 um2, one every
                                   28 um of row outside the macros
   Total            2.737
   Core at 46%      5.950          a 2:1 rectangle of 3,450 x 1,725 um
   ===============  =============  ==============================================

This first cut gave a core of 3,460 x 1,730 um. The floorplan sizes the die
from the synthesized netlist instead (section 11).
For the 60,347 cells of run r02a (0.528 mm2 of standard cells) it gives a core
of 3,580.6 x 1,778.9 um and a die of 3,601.3 x 1,800.6 um at 45.9%. The height
holds two macro rows (833.1 um), the strips between the rows and the core
edge (43.3 and 42.6 um) and a channel of 860 um. The width holds four macro
columns (2,732.4 um), two 60 um gaps, the 488 um spine and the 240 um east
strip, with column 0 flush with the west core edge.

The corrected plan of 60,358 cells (section 1.1) takes 0.526 mm2 of standard
cells (run r15), 0.4% less than the netlist of run r02a, whose count of
60,347 includes the eight macros, so the die stands. The plan lies 63% above
the first estimate of 37,000 cells and 18% below the locked ceiling of
74,000.

The outline of release 1.1 is derived again from its frozen netlist
(section 14) with the same rule. The netlist holds 51,535 standard cells,
0.5265 mm2 with the floorplan's tie and port cells and every flip-flop
counted at its scan twin, and the eight macros take 2.2763 mm2. Taps take
0.46 um of every 28 um of row, a share of 0.0164, and only outside the
macros, so the core must hold

.. math::

   A_\mathrm{core} = \frac{0.5265 + 2.2763 \times (1 - 0.0164)}{0.46 - 0.0164}
   = 6.234\ \mathrm{mm^2}

The smallest 2:1 die whose core reaches that in whole rows has a core of
647 rows, 3,542.92 x 1,759.84 um (6.235 mm2), and a die of 3,563.20 x
1,781.60 um (6.348 mm2, 2.1% below release 1.0). The floorplan check reads
a starting utilization of 45.99% from the floorplan (run r33). The pin
edges, the macro rows and columns and the data flow are those of release
1.0, and the macros still fit. The height holds the two macro rows (833.1
um), strips of 42.6 and 44.9 um to the core edge and a channel of 839.3 um
(at least 400 um is needed). The width holds the four columns (2,732.4 um),
the two 60 um gaps, a spine of 450.5 um (at least 200 um) and the 240 um
east strip. The clock-gate freeze of release 1.1 (53,411 cells, run r29)
had a core of 650 rows and a die of 3,579.52 x 1,789.76 um.

12.2 SRAM Read Path
-------------------

The read data of a macro is timed from the falling edge of its clock. The
budget below is counted from the macro's own clock arrival at the slow corner,
with the 10% derate that sign-off puts on a typical-only model.

.. table::

   ======================================  ==========  ==========================
   Item                                    ns          Basis
   ======================================  ==========  ==========================
   Falling edge                            6.010       half of 12.0192 ns
   Clock to ``dout``                       0.582       0.529 ns at full load,
                                                       derated 10%
   Read data at the pins                   6.592
   Setup uncertainty                       0.360
   Capture register setup                  0.500       scan flip-flop at ss
   Left for wire and skew                  4.567
   ======================================  ==========  ==========================

The 4.6 ns left covers the short wire to the capture register, the skew
between the two clock pins and any distortion of the duty cycle in the tree.
The estimate rests on the typical-only model and will be replaced by the slow
corner figure of the first routed run. The hazard of this path is hold, not
setup (section 2.2).

12.3 Port Budgets
-----------------

Sign-off counts port budgets from the mean clock arrival at the registers.
The clock tree keeps every port register within 0.4 ns of that mean, so 0.4 ns
is charged to each port path. The table below gives what is left for the path
between the pin and its register at the slow corner, with 0.36 ns of
uncertainty, a 0.50 ns setup and a 0.65 ns clock-to-output of a scan
flip-flop. The figures are derated delay, so they already include the 5% OCV
of the path.

.. table::

   ================  =========  ===========  =========  ==================
   Ports             Clock      Direction    Delay ns   Left for path ns
   ================  =========  ===========  =========  ==================
   ``cir_*``         clk_core   in           4.8        6.0
   ``cir_*``, ECO    clk_core   in           6.0        4.8
   ``adc_in``        clk_core   in           5.4        5.4
   ``adc_out``       clk_core   out          4.2        6.4
   ``adc_out``, ECO  clk_core   out          6.6        4.0
   ``res_*``         clk_core   in           5.4        5.4
   ``res_*``         clk_core   out          5.4        5.2
   ``axi_*``         clk_axi    in           10.8       12.0
   ``axi_*``, irq    clk_axi    out          10.8       11.8
   ================  =========  ===========  =========  ==================

The CIR inputs are registered at the pins with no logic ahead, so the ECO's
6.0 ns leaves about 4.8 ns for a wire of a few tens of micrometres. The ECO's
``adc_out`` budget of 4.0 ns covers about 0.5 mm from the east stage to the
new pins at the north-east corner with one buffer a bit. The minimum delays
are 0 ns, so at the fast corner a port register whose clock is early against
the mean needs added delay on an output path, and one whose clock is late
needs it on an input path. Hold repair adds it.

12.4 Long Wires
---------------

The pass-through runs about 3.5 mm from the west stage to the east stage in
one cycle. Both stages are port registers, so their clocks may differ by up to
0.8 ns. After uncertainty, clock-to-output and setup, 9.7 ns is left, or
9.2 ns of nominal delay after the 5% derate, which allows 2.6 ns/mm. A met3
wire repeated every 0.6 mm takes about 0.5 ns/mm at the slow corner
(estimate), so the path has about 7 ns of slack, and its cost is tracks and
repeaters. The four read buses run up to 1.7 mm from a column to the solver
and are registered at both ends, with the same budget for half the length.

The bus lane in the north half of the channel is about 400 um tall and has
about 590 met3 tracks. The pass-through and the read buses need 320 of them,
or 54%. At one repeater every 0.6 mm, the pass-through adds about 1,100
buffers and the read buses about 360, which repair inserts and the unit counts
do not include.

12.5 Logic Depth
----------------

A register-to-register path in one cycle has 12.0192 ns, less 0.36 ns of
uncertainty, 0.65 ns of clock-to-output, 0.50 ns of scan flip-flop setup and
up to 0.6 ns of skew, which leaves 9.9 ns, or 9.4 ns after the 5% derate. A
full adder at the slow corner takes about 1.2 ns with its local wire (the
carry arc of ``sky130_fd_sc_hd__fa_1`` is 0.8 to 1.0 ns), so about seven
adder levels fit in a cycle with 1 ns to spare. For that reason every
multiplier of 16 bits or wider has two pipeline stages.

12.6 Clock Tree
---------------

The insertion delay of each clock is at most 3.5 ns and its skew at most
0.6 ns over every sink, the SRAM clock pins included, because the
correlator's flip-flops stand at both ends of the pass-through. Sign-off holds
each register on a port path within 0.5 ns of its clock's mean arrival. The
tree keeps the pass-through stages, the CIR input registers and the result and
AXI port registers within 0.4 ns of the mean, which leaves 0.1 ns for the
difference between the corners. A ``clk_core`` tree from the south edge of the
spine has a trunk of about 2.6 mm to the far ends of the channel, about 1.6 ns
at the slow corner, and about five levels of branching and a clock gate to
some 9,000 flip-flops add about 1.4 ns, which gives about 3.0 ns (estimate).
The clock-tree script measures insertion, skew, the port-register window,
the SRAM capture rule of section 2.2 and the read capture margin of section
12.7 at both corners.

12.7 SRAM Read Capture Hold
---------------------------

The read data of a port changes soon after the macro's rising edge (section
2.2), at the edge on which its capture register takes the previous word. The
register keeps that word only while the change reaches its D pin after the
register's hold time. With the clock arrivals taken as a hold check takes
them, the margin of a capture register is m = L + C + P - H, and it must be
at least the specification's hold uncertainty of 0.05 ns. The terms are
listed below.

.. table::

   ====  =========================================  ==============================
   Term  Meaning                                    Source
   ====  =========================================  ==============================
   L     early clock arrival at the macro pin less  extracted arrivals, with the
         the late clock arrival at the register,    SDC's 5% OCV, less the common
         both counted from the last clock pin       path pessimism
         that they share
   C     earliest change of ``dout`` after the      SRAM timing view (estimate)
         macro's rising edge
   P     early delay from the ``dout`` pin to the   extracted wires and repair
         register's D pin                           buffers, 5% OCV
   H     library hold time of the capture           ss and ff libraries of
         register at its clock and data slews       sky130_fd_sc_hd, through STA
   ====  =========================================  ==============================

The SRAM timing view gives ``dout0`` and ``dout1`` only as arcs from the
falling edge of ``clk0`` and ``clk1``, of 0.383 to 0.529 ns at typical
conditions, and has no arc from the rising edge. A hold check of a capture
register against the view therefore starts at the falling edge, and one
showed 7.43 ns of slack at ss in run r16a. The kit's behavioural model drives ``dout`` unknown a fixed
delay after the rising edge, which its own comment calls arbitrary. C is
therefore an estimate. The least clock-to-``dout`` delay of the view, 0.383 ns,
is taken as the delay from the rising edge as well. It is derated by 0.90 at
ss, the SDC's early derate of the macro, where the macro is slower than
typical, and by 0.65 at ff, the low end of the ff to typical delay ratio of
the library's buffers (0.65 to 0.73). C is 0.345 ns at ss and 0.249 ns at ff.

H is taken from STA for each register, never as one figure. For the worst
register of each port it is -0.15 to -0.20 ns at ss and about -0.04 ns at
ff, but the ss table of the scan flip-flop reaches +0.68 ns at a slow clock
and a fast data slew. The OCV on the branches that a macro and its registers
do not share costs up to about 0.18 ns at ss, because some macros share only
the ``clk_core_centre`` output with their capture registers.

The table below gives the terms of the worst port at each corner, in the
base layout of run r16a. It is port 1 of antenna 2, bank 0, at both corners,
and the ECO revision (run r16b) gives the same figures within 1 ps.

.. table::

   ======================  ==========  ==========
   Term (ns)               ss          ff
   ======================  ==========  ==========
   L                       -0.022      -0.008
   C (estimate)            0.345       0.249
   P                       0.228       0.085
   H                       -0.151      -0.038
   m                       0.702       0.364
   m with C taken as 0     0.357       0.115
   Required                0.050       0.050
   ======================  ==========  ==========

Every port meets 0.05 ns at both corners, also with C taken as zero, so the
result does not rest on the estimate of C. With the SRAM clock gates (run
r26c) the worst margin is +0.670 ns at ss and +0.338 ns at ff. The clock-tree script computes m
for each of the 512 capture registers (eight macros, ports 0 and 1, 32 bits)
at both corners, finds the registers from the fan-out of the ``dout`` pins,
and fails when a margin is under 0.05 ns or a term cannot be found.

12.8 Static IR Drop
-------------------

The limit is 3% on each rail, 48 mV at 1.60 V, measured from the ends of the
met5 straps where the chip feeds the block. The sign-off power run of the
release 1.0 base layout (run r22) gave 113.2 mW at ss on the workload. Of
this, 61.0 mW is the SRAMs. It holds 36.8 mW of clock-pin energy and 0.3 mW
of leakage and output switching from their Liberty view, and the 3 mW added
for each macro. The SRAM view is typical only,
so the power and the drops below are estimates. The derivation uses the met5
straps of the layout (section 11), 1.6 um wide at a pitch of 27.2 um, each
running the width of the die.

.. table::

   ======================================  ==============  =====================
   Item                                    Value           Basis
   ======================================  ==============  =====================
   Current on each rail                    70.8 mA         113.2 mW at 1.60 V
                                                           (run r22)
   Straps of each net across 1,779 um      65              pitch 27.2 um
   Current of each strap                   1.09 mA
   Resistance of one strap                 64.1 ohm        3,600 um at 17.8 ohm/mm
   Drop at the centre, fed at both ends    8.7 mV          I R / 8
   Drop measured on the grid               6.93 mV         VSS, run r22
   Limit                                   48 mV           3% of 1.60 V
   ======================================  ==============  =====================

The met5 straps take about a fifth of the limit when each carries its share
of the current evenly along its length. The sign-off run solves the whole
grid down to the cell pins and measured 6.93 mV (0.43%) on VSS and 6.71 mV
on VDD, both at the SRAMs of antenna 2 near x = 2,266 um. The estimate
takes each met5 strap alone, so it lies above the drop of the whole grid.

Release 1.1 (run r29) draws 92.5 mW on the same workload, of which the SRAMs
take 42.3 mW because their clocks stop while neither port is used. Its die
is 3,579.52 um wide, so each strap is 3,579 um long, and the same derivation
gives 7.1 mV. The sign-off run measured 5.72 mV (0.36%). The release 1.1
freeze on one vectoring datapath has a die 3,563.20 um wide. Its recorded
sign-off (run r33) draws 90.63 mW and measured 5.68 mV (0.36%), and the
release run of 1.1 (run r34), on the same layout, gave the same figures.

12.9 Spare Cells
----------------

A late functional change is built from spare cells in metal only, so the
base layout holds clusters of spares spread over the standard-cell area. The
set of one cluster follows from the fixes that such a block typically needs:
an inverted or added condition (inverter, NAND, NOR, AND-OR-invert and
OR-AND-invert gates), a gated enable (a multiplexer or an AND-OR pair) and a
register on a path (a scan flip-flop). The clusters of the registers region
hold the cells of the change request of section 12.10 and two ``clk_axi``
flip-flops, so that one cluster builds it. A metal-only change cannot add a
diode, so each cluster holds one or two antenna diodes for its fix routes.
The table below gives the two sets.

.. table::

   =================  ======================================================================  ==========
   Cluster            Cells                                                                   Area (um2)
   =================  ======================================================================  ==========
   Logic              ``sdfxtp_1`` on ``clk_core``, ``inv_2``, 2 ``nand2_1``,                 57.6
                      ``nor2_1``, ``a21oi_1``, ``o21ai_0``, ``diode_2``, ``conb_1``
   Registers region   2 ``sdfxtp_1`` on ``clk_axi``, ``sdfxtp_1`` on ``clk_core``,            165.2
                      2 ``inv_2``, 2 ``nand2_1``, 3 ``nor2_1``, ``and2_1``,
                      ``a21oi_1``, 2 ``o21ai_0``, ``mux2i_1``, 2 ``a21o_1``,
                      ``a22oi_1``, ``diode_2``, ``conb_1``
   =================  ======================================================================  ==========

A 400 um Manhattan reach from every placed register and logic gate needs
about 50 logic clusters on this die, about 2,900 um2, and the four clusters
of the registers region add about 660 um2. Release 1.1 signed off at
673,372 um2 of cells, which leaves 6,628 um2 under the area goal of
680,000 um2, so the spares leave about 3,000 um2 for what the new placement's
repair adds. The layout of run r36c holds 55 clusters with 539 cells and
3,596 um2 of spares, each with a ``clk_core`` flip-flop, 63 flip-flops in
all (55 on ``clk_core``, 8 on ``clk_axi``). The spare tree of the 26
flip-flops far from any leaf (section 11.12) adds 72 cells and 966 um2.
Sign-off counts 676,626 um2 of cells in the base, 3,374 um2 under the goal.
Every placed register and logic gate lies within 371.2 um of a cluster
with a ``clk_core`` flip-flop and gates, and every ``clk_axi`` register
within 142.2 um of a ``clk_axi`` spare flip-flop, which lies at most
23.9 um from one (the project's spare report, run r36c).

12.10 Fix Revision
------------------

The change request of the Jialing-AOA Interface, section 4.4, sets STATUS
bit 4 from a result word whose NO_PATH field is 1. A copy of the event
crossing for the new event would clear its ``clk_core`` side from
``axi_reset``, a ``clk_axi`` register, and at ff ``clk_core`` arrives up to
0.74 ns after ``clk_axi``, which the base meets on its own crossings with
delay cells that a metal-only change cannot add. The fix therefore adds no
path into ``clk_core``. Both new registers are on ``clk_axi``, and bit 4 is
set in the cycle that sets RESULT, from the result counter's enable (the
result count is nonzero, or reset) and the register ``u_first_path.no_path``.
That register changes only at the end of a detection. After a push the
sequencer passes through IDLE, TAKE and DETECT_START, and the detector needs
at least one further state before it finishes, so the flag holds for at
least four ``clk_core`` cycles after the push. The result count is nonzero
for at most two ``clk_core`` cycles, until the next ``clk_axi`` edge. An
assertion in the patched top level checks that the flag is stable from a
push until the count has been seen, and the bench's ``no_path`` run pushes
words back to back with the flag alternating. The table below gives the
logic, built from one cluster of the registers region.

.. table::

   ========================  ===============================================  =======================
   Function                  Cells                                            Inputs from the base
   ========================  ===============================================  =======================
   STATUS bit 4              ``sdfxtp_1``, ``nand2_1``, ``inv_2``,            counter enable, flag,
                             ``o21ai_0``, ``a21oi_1``                         write data, clear term
                                                                              of bit 3, reset
   IRQ_EN bit 4              ``sdfxtp_1``, ``mux2i_1``, ``nor2_1``            write data, write term
                                                                              of bit 3, reset
   ``irq``                   ``nand2_1``, ``nor2_1``, ``a21o_1``              old next state,
                                                                              ``rst_axi_n``, reset
   Read data bit 4           ``a22oi_1``, ``nor2_1``, ``a21o_1``              old next state, read
                                                                              selects, reset
   NO_PATH repeater          2 ``inv_2``                                      flag
   Reset repeater            ``inv_2``                                        inverted reset
   ========================  ===============================================  =======================

Both flip-flops are spares of the registers region, already on the
``clk_axi`` tree and on scan chain 9. The flag stands in the solver region,
about 800 um from the registers region, and its register alone drove that
wire with 178 fF and 2.6 ns of slew (run r35l). Repair already carries a
copy of the flag toward the result queue, through a ``clkbuf_4`` and a pair
of inverters. The fix takes the flag from the copy of its own polarity,
driven by the register or by a buffer of drive 4 or more, whose pin lies
nearest the registers region, and repeats it with two spare inverters
chosen so that the longest hop is shortest. No cluster stands between that
copy and the registers region, so the chain's first hop is a branch of
about 260 um on the copy, from its end beside the result queue to cluster
3, at 0.642 ns of slew at ss against 0.75 ns (run r37c). The reset
register is a flip-flop of drive 1 whose strong copy leaves through
``scan_out[9]``, and with the patch's four reset loads its output reached
0.88 ns of slew at ss (run r36h). The base logic reads the reset inverted, from drivers of drive 4,
so one more spare inverter beside the patch's gates takes the nearest of
those inverted copies and drives the four reset loads alone. The loads of
the reset pin take the nearest copy in its buffer tree, preferring one
driven by a buffer of drive 4 or more, and never one that leaves through a
port. The ``irq`` and read data gates come from the clusters nearest their
registers. The fix uses 2 flip-flops and 15 gates. The plan of section
11.12 places no spares along the long nets that a change must follow, so
a later change that must carry a signal across the SRAMs relies on repair's
strong copies of it, as this one does.

Only the patch's nets are routed, on met1 to met3, in a session of their
own that starts from the ECO revision's DEF and holds every other net as
fixed special wiring. A base net with wiring on met4 that only gains loads
keeps its wiring and gets a branch from its new loads to a pin on that
wiring on met1 to met3. The pin's place is weighed over every segment:
its distance to the new loads, 50 um more on met1, whose long runs have
other nets' met1 on the next tracks, and more again where it stands nearer
than 1.5 um to a segment's end or nearer than 1 um to a via or another
wire of the net. The splice adds the branch to the net's old routing, with
the segments of both cut where they meet so that the extractor joins
them. Every other net of
the patch is routed again whole, and the script stops if such a net has
wiring on met4. A held net within 1 um of a routing violation is routed
again in the next round, unless it has wiring on met4, in which case the
branch's pin moves along its segment at least 10 um away from the
violation. The router keeps mcon vias
inside the pins, so that li1 does not change. Run r36 gives the routed
attempts.

13 Accuracy
===========

The bit-accurate models of the accumulator, detector, covariance engine,
Jacobi solver and MUSIC scan were run in a chain on synthetic frames for a
four-element uniform linear array at half-wavelength spacing. Each frame has
a first path at a random delay between taps 150 and 250 and a random azimuth
within 60 degrees of broadside, followed by two to five weaker paths from any
direction within 40 taps. The pulse is a raised cosine with a roll-off of 0.5.
The SNR is the first path's power on one antenna over the noise power of one
complex tap, both after accumulation. The settings are the reset values of
the registers. The float reference takes the same accumulated sums through
the same steps in double precision, with an exact eigen-decomposition.

The table below was printed by this command, from the project's root::

   python3 model/accuracy.py

The path errors are in taps and the azimuth errors in degrees. A frame is
counted as early when its path lies more than 3 taps ahead of the true first
path.

::

   covariance 18 bits, Jacobi matrix 22 bits, eigenvector 19 bits, signal vector 16 bits, PATH fraction 6 bits, AZIMUTH fraction 5 bits
   6 sweeps, 14 CORDIC iterations
   500 frames at each SNR, seed 1

   SNR dB  chain    no path  flat  early  path mean  path rms  path worst  azimuth rms  azimuth worst
   --------------------------------------------------------------------------------------------------
     15.0  2 lanes        0     0      0     -0.801     0.825       1.204        8.491        131.242
     15.0  1 lane         0     0      0     -0.801     0.825       1.204        8.491        131.242
     15.0  float          0     0      0     -0.793     0.817       1.201        8.496        131.363
     20.0  2 lanes        0     0      0     -1.100     1.117       1.411        2.025         21.896
     20.0  1 lane         0     0      0     -1.100     1.117       1.411        2.026         21.896
     20.0  float          0     0      0     -1.092     1.110       1.404        2.026         21.852
     25.0  2 lanes        0     0      0     -1.258     1.281       1.781        4.680         72.006
     25.0  1 lane         0     0      0     -1.258     1.281       1.781        4.679         72.006
     25.0  float          0     0      0     -1.251     1.273       1.780        4.680         72.002
     30.0  2 lanes        0     0      0     -1.570     1.619       2.193        3.125         63.866
     30.0  1 lane         0     0      0     -1.570     1.619       2.193        3.125         63.866
     30.0  float          0     0      0     -1.563     1.611       2.188        3.126         63.899

The bit-accurate chain follows the float reference within 0.01 tap and
0.01 degree rms at every SNR, with one lane or two, so the word widths and the
14 CORDIC iterations add no error of note. The path mean lies 0.008 taps below
the float figure, which is half a step of the 6-bit fraction, because the
fraction is rounded down.

The remaining errors belong to the method. The leading edge is found on the
rising side of the pulse, 0.8 to 1.6 taps ahead of its centre, and further
ahead at higher SNR. At the reset THRESHOLD of 8.0 no frame takes a noise tap
as its first path. The large azimuth errors come from later paths within a
few taps of the first, which share its 16 snapshots.

14 RTL Freeze
=============

The RTL of release 1.1 is frozen at commit 16fefe9. It computes the Jacobi
lane's phase and rotation angle on one vectoring pipeline (Jacobi Solver,
section 4), because the cycle chart of section 5 of the Jacobi Solver never
has both in flight at once, and it keeps the clock gates of the earlier
freeze at commit 24c1048. That freeze gave a gate to every word of 16 bits
or more that is written as a whole, in place of its hold multiplexers (run
r27), and two gates to each SRAM macro that stop both clock pins while
neither port is used (run r26), for the power that run r22 measured. Its
layout took 712,152 um2 of cells against the specification's 680,000 (run
r29) after three attempts on synthesis and placement settings. The shared
pipeline takes 1,876 synthesized cells out and lays out at 673,372 um2
(runs r31, r32 and r33). The step stays 20 cycles, and the latency of the
workload stays 1,507 cycles. The release run of 1.1 (run r34, design files
of commit 672a2c8) signed off this RTL with the release bars.

The testbench of release 1.0 gains clipping cases that saturate each
antenna's I and Q sums at taps that reach the result word (run r33),
because no earlier case saturated a sum that any result reads. The earlier
cases and their checks pass unchanged, and the testbench of release 1.0
also passes on this RTL.

The RTL of release 1.0 is frozen at commit 74bae9a. The first freeze, at commit 01067b7
(run r07b), was reopened once, because the equivalence checker could not
pair the placed netlist's registers with the RTL's. The result queue's read
of a third entry by a two-bit pointer was then defined at the unused
pointer value, and the Jacobi lane stopped registering the five bits that
its rounding drops (run r08). On the frozen RTL the testbench passes all
eleven runs, the mutant check passes both bars and coverage reaches
98.97% of lines and 97.96% of branches (run r08). Later changes to the RTL
need a reason from a report, a review or a failing test, stated in their
commit.

Three survivors of the mutant check, all in the solve queue's second entry,
are proved by sequential miters to leave frame control's outputs unchanged
(``make formal``, run r17). The proofs also show that the second entry is
never written. Eight survivors remain open with the reasons of run r17.

The table below gives the layout at freeze, from which the outline can be
fixed.

.. table::

   ==========================  ============================================
   Figure                      Value (run r08)
   ==========================  ============================================
   Die                         3,601.28 x 1,800.64 um (6.485 mm2)
   Core                        3,580.64 x 1,778.88 um (6.370 mm2)
   Synthesized cells           60,358 (59,865 logic cells)
   Placed cells                80,387, fill and taps aside
   Standard-cell area          0.720 mm2
   SRAM area                   2.276 mm2
   Utilization                 48.1% (cells, taps and macros over the core)
   ==========================  ============================================

The synthesized count at freeze is the corrected plan of section 1.1. The
first estimate was 37,000 cells, and the locked ceiling is 74,000.
