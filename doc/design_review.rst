.. ===========================================================================
.. design_review.rst
.. Faults found in the architecture and their cover
.. ===========================================================================

==============================
Jialing-AOA Design Review
==============================

The architecture of Jialing-AOA was checked against its requirements before
design work began, by working concrete cases through it: area and pins
against the floorplan, timing budgets across boundaries and corners, the clock
and power plans, and the design's own hazards. Only faults that could be shown
with a failing case were kept. The architecture was then fixed, and the
Jialing-AOA Specification and the Jialing-AOA Interface describe the result.
A later change of the architecture is checked in the same way and added here.

A status of "passing" means that a run has shown it. Every other cover is
open.

1 Findings on the Architecture
==============================

The findings on the architecture are listed below, serious ones (R) first.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 26 20 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - The solver's 33,100 cells (about 0.36 mm2) were placed in the 290 um
       spine of 0.50 mm2, 73% at the start and about 82% after taps, repair
       and the clock tree. The Jacobi cluster was wider than the spine, while
       the 2.7 mm2 channel held 3,400 cells.
     - serious
     - A solver region in the south half of the channel's centre. The
       pass-through and read buses run in the north half, the spine keeps the
       CIR input, registers and queue, and no region starts above about 60%.
     - Placed-design check of region densities in CI. Congestion map of the
       first global route.
     - passing (floorplan check, r02b; routed clean, r07)
   * - R2
     - The Jacobi loop took 28 cycles at two micro-rotations a cycle and 16
       iterations, against 21. The angle vectoring gives twice the angle the
       rows need, and with two lanes the cross elements need a second-side
       rotation.
     - serious
     - One lane, two micro-rotations a cycle at 14 iterations, double
       micro-rotations for the half angle, rotation overlapped with the angle
       vectoring and the eigenvectors updated outside the loop: a 20-cycle
       step (run r01 showed four micro-rotations a cycle missing by 3.2 ns).
     - Accuracy model run at the chosen iterations. The RTL's assertion on
       the step's cycle count, active in every bench run. Placed slack of
       the lane at the slow corner (+0.85 ns).
     - passing (bench, r02b)
   * - R3
     - The CIR stream was not checked. After a reset in segment 3, segments 4
       to 7 added to stale sums and the frame was solved. Short segments put
       segment 7's sums on the read buses while the previous frame's detector
       used them, and a three-tap segment made the accumulator read and write
       one address in one cycle.
     - serious
     - A frame opens only on tap 0 of segment 0, and its segments come in
       order with exactly 512 taps. Any other sequence aborts the frame with
       a status bit and a counter. Taps during reset are ignored.
     - Bench runs ``cir_errors`` (short, long, missing, repeated and
       out-of-order segments) and ``reset_core`` (reset in mid-frame).
     - passing (bench)
   * - R4
     - After one overrun, a lone ``rst_core_n`` returned the event toggle to
       0 while its ``clk_axi`` copy stayed 1, so an overrun was counted and
       ``irq`` rose. A lone ``rst_axi_n`` did the same from the other side,
       and a one-cycle ``rst_core_n`` could fall between ``clk_axi`` edges.
     - serious
     - The crossing state is cleared while either reset is asserted, each
       domain sees the other's reset only through its own register, and
       ``rst_core_n`` has a minimum length that ``clk_axi`` always sees.
     - Bench runs ``reset_core`` and ``reset_axi``, with each reset alone in
       each cycle of an event's transfer.
     - passing (bench)
   * - R5
     - A bank gated by its write strobe saw no clock edge during reset, so it
       stayed unknown and ``irq`` was unknown after reset.
     - serious
     - Every gate enable of a bank with a reset value includes the reset, and
       the gate's latch cycle counts in the minimum reset length.
     - Four-state reset simulation, with no control output unknown. Bench
       reset runs from a random start state.
     - passing (bench; four-state reset check, r07)
   * - R6
     - With the peak at tap 20, the 64-tap search window wrapped to taps 468
       to 511 and could report a first path after the peak. Snapshots around
       tap 505 read tap 0 as tap 512, and a frame with no tap above the
       threshold had no result.
     - serious
     - Windows are clamped at tap 0 with a flag for a short noise region,
       snapshots stay within taps 0 to 511, and a NO_PATH word is given at
       the normal latency.
     - Bench run ``detector_edges`` (peak at taps 0, 1 and 511, first path
       near tap 505, noise-only frame).
     - passing (bench)
   * - R7
     - The pass-through stages at the die's ends are the tree's latest
       leaves. A tree within the 0.6 ns skew target could put them 0.55 ns
       after the mean arrival, outside sign-off's 0.5 ns port-register
       window.
     - serious
     - The tree keeps the pass-through stages and the CIR, result and AXI
       port registers within 0.4 ns of the mean.
     - Clock-tree script after clock tree synthesis. Clocks check of every
       sign-off run.
     - passing (sign-off clocks, r07; port registers within 0.22 ns at ss)
   * - R8
     - The locked ``cells`` figure is twice the planned size, so a netlist of
       up to 111,000 cells would pass the size check.
     - serious
     - None. The figure is a ceiling, because synthesis settings alone move
       the count by half. The first estimate of 37,000 was corrected to the
       frozen RTL's 60,358 cells, unit by unit, once ``LANES`` was set
       (finding C3), and the README reports the count against both.
     - Records of the first synthesis run and of run r15.
     - passing (runs r01 and r15)
   * - R9
     - The locked limits have no goal on clock skew.
     - serious
     - None. Sign-off's clock figures count only the level's own registers,
       not the SRAM clock pins, so the project's clock-tree script measures
       insertion and skew over every sink. The port-register window of R7
       still applies.
     - Clock-tree script in the sign-off build, seen to fail once on a bad
       input.
     - passing (clock-tree script, kit maximum RC rules: skew 0.545 ns and insertion 3.328 ns at ss, run r13f)
   * - m1
     - The rows, strips and channel stacked to 1,713 um in a 1,710 um core,
       the west end was 38 um, and taps were left out of the 46%.
     - minor
     - The die is sized for 46% from the synthesized netlist: a core of
       3,580.6 x 1,778.9 um for 60,347 cells (Jialing-AOA Specification,
       section 11).
     - Placed-design check of utilization in CI.
     - passing (floorplan check, run r02b)
   * - m2
     - Port 1 was taken to have its pins on the north and east edges only,
       but ``addr1[8:7]`` are on the south edge and ``addr1[6:2]`` low on the
       east edge.
     - minor
     - Pin sides corrected, the ``dout1`` capture registers placed beside the
       pins in the strip, and the read address driven from the channel.
     - Placed-design check of macro orientation in CI.
     - passing (floorplan check, run r02b)
   * - m3
     - Periods of 12.019 and 24.038 ns were 0.2 ps shorter than 83.2 and
       41.6 MHz.
     - minor
     - 12.0192 and 24.0384 ns in the limits, the specification and the
       constraints.
     - Sign-off constraint check against the locked limits.
     - passing (early sign-off, run r02b)
   * - m4
     - The 2,000-cycle latency goal would bind with one lane too.
     - minor
     - The goal is 2,600 cycles with one lane, and the limits hold it since
       RTL freeze. The Interface keeps 2,000, which one lane meets.
     - Latency figure of the bench run ``workload`` against the goal.
     - passing (bench, 1,507 cycles)
   * - m5
     - The ECO's CIR input budget was put at 5.3 ns for the wire, before the
       setup, the uncertainty and the port-register window were taken off.
     - minor
     - About 4.8 ns, derived in the Jialing-AOA Specification, section 12.3.
     - Port budgets in the ECO's sign-off run.
     - passing (run r10f: CIR inputs +3.135 ns setup at ss at 6.0 ns)
   * - m6
     - Saturating I and Q separately turns the phase of a clipped tap.
     - minor
     - None in the arithmetic. A CLIPPED flag in the status and the result
       word marks the frame.
     - Bench run ``clipping``.
     - passing (bench)
   * - m7
     - A flat MUSIC spectrum and a peak in bin 0 or 63 had no defined result.
     - minor
     - Both are defined in the Jialing-AOA Interface, section 5.3.
     - Bench run ``music_edges``.
     - passing (bench)
   * - m8
     - Scanning three noise eigenvectors needed eight multipliers busy for
       400 cycles.
     - minor
     - The scan uses the signal eigenvector, since ``||a||^2 - |e_s^H a|^2``
       holds for orthonormal eigenvectors, at 14 real products a bin.
     - Accuracy model run. Bench run ``workload``.
     - passing (accuracy run, bench)

2 Findings Against the Requirements
===================================

Reading the architecture against the requirements gave five further cases,
listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 26 20 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - N1
     - The SRAM read data is held only until the macro's next rising edge.
       A capture register whose clock lags the macro's can take the new
       value, and hold analysis misses it because the macro's model launches
       the data from the falling edge.
     - serious
     - A rule in the Jialing-AOA Specification, section 2.2. The capture
       register's clock must not lag the macro's by more than the data's hold
       after the rising edge.
     - Clock-tree script, from extracted arrivals at the slow and the fast
       corner.
     - passing (every capture register ahead of its macro at ss and ff, r07;
       hold margin of every read port, finding C2)
   * - N2
     - A peak near tap 0 leaves no noise taps, so the floor was zero or was
       diluted by dividing by the full NOISE_TAPS.
     - serious
     - The floor divides by the taps actually used. Below MIN_NOISE taps the
       programmed FLOOR is used and SHORT_NOISE is set.
     - Bench run ``detector_edges``.
     - passing (bench)
   * - N3
     - It was not said whether tap 0 of segment 0, arriving inside an open
       frame, only aborts that frame or also opens the next.
     - minor
     - Settled. It aborts the open frame and opens a new one in the same
       cycle (Jialing-AOA Interface, section 3.2).
     - Bench run ``cir_errors``.
     - passing (bench)
   * - N4
     - Aborted and dropped frames had no defined result word or frame number.
     - minor
     - Settled. They give no word but use their frame number, and the
       ABORTED and OVERRUN flags count events since the previous word.
     - Bench runs ``cir_errors`` and ``queue_full``.
     - passing (bench)
   * - N5
     - It was not said which frame a change of settings applies to.
     - minor
     - Settled. DETECT, FLOOR and MUSIC are copied at the start of each
       solve, and ``rst_axi_n`` affects only later copies.
     - Bench run ``settings``.
     - passing (bench)

3 Findings at Closure
=====================

The signed-off layout and its hand-off were read once more before release,
against the same requirements and the limits set at RTL freeze. The cases
below were found, each with a run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 26 20 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - C1
     - Hold at ff fell to +0.040 ns on ``adc_in[51]`` to ``u_adc_west.q[51]``
       while the flow repairs hold to 0.15 ns. The design-rule repair after
       global routing sized that path's hold delay cell back to a buffer, and
       no later step timed hold.
     - serious
     - Hold is repaired again after that design-rule repair, at the flow's
       margin. The flow's worst hold at ff agrees with sign-off's within
       18 ps.
     - Run r18. Slack check of every sign-off run.
     - passing (r18; +0.122 ns hold at ff in release run r21b)
   * - C2
     - The SRAM capture registers led their macros by 0.073 ns at ss and
       0.043 ns at ff at mean arrivals, without OCV on the unshared clock
       branches or the time at which the read data first changes. Sign-off
       cannot see this race (finding N1).
     - serious
     - The hold margin of each read port is derived in the Jialing-AOA
       Specification, section 12.7, and the clock-tree report gives it for
       every port and fails below the 50 ps hold uncertainty. No port falls
       short, so the layout is unchanged.
     - Run r16, with a failing input. Clock-tree report in ``make signoff``.
     - passing (r16; +0.705 ns at ss and +0.365 ns at ff in r21b, an
       estimate on the typical-only view)
   * - C3
     - The design has 60,358 cells against the first estimate of 37,000, and
       the Jacobi solver 36,871 against 10,000.
     - minor
     - The plan is corrected to the frozen RTL's count, unit by unit, with
       the reason for each unit off by more than a quarter (Jialing-AOA
       Specification, section 1.3). The design is neither padded nor cut.
       An area-mapped synthesis gives the baseline of a later area recovery.
     - Run r15. Size check of every sign-off run against the ceiling.
     - passing (run r15)
   * - C4
     - Eleven mutants of the two draws survived, argued by reading only to be
       invisible at the ports.
     - minor
     - Survivors 5 and 110 of the default draw and 13 of the second are
       proved equal to the original RTL at frame control's outputs by
       sequential equivalence (``make formal``, run in CI). No port-level test
       reaches the other eight, and they stay listed as open weaknesses with
       their reasons. A proof of survivor 96 was tried and left undecided.
     - Run r17.
     - 3 proved, 8 open (listed)
   * - C5
     - The hand-off SPEF was extracted with rules that read about 4.4% more
       capacitance than sign-off's, so top-level timing from it was about
       0.3 ns pessimistic, and no view had been read at a top level.
     - serious
     - The hand-off SPEF is extracted as sign-off extracts it, and a
       one-instance top times each revision from its Liberty view and from
       its netlist with SPEF against the block's sign-off.
     - Run r19. ``make handoff``.
     - passing (r19, r20; every read-back figure within 0.050 ns in r21b)
   * - C6
     - The ECO revision had no hand-off views of its own.
     - serious
     - ``make handoff`` writes the full set for both revisions, and the port
       check names the pins that moved.
     - Hand-off check in ``make signoff``. Run r19.
     - passing (hand-off check, r21b)
   * - C7
     - A timing view written with several corners loaded gives the fast view
       the slow corner's delays, which hides hold misses at the top.
     - serious
     - Each corner's view is written in a session of its own.
     - Run r19.
     - passing (r19; model figures within 0.008 ns in r21b)
   * - C8
     - The routed layout picture showed cells only, like the placed one, and
       no congestion picture existed for the layout.
     - minor
     - ``make pictures`` draws the wiring by layer with the power grid, and a
       congestion map from the global router's own guides over an estimated
       track capacity.
     - ``make pictures`` on the release layout.
     - passing (pictures of the r21b layout)

4 Plan Changes of Release 1.1
=============================

Release 1.1 recovers area and power without changing the function, the pin
edges, the budgets or any other target. Each change of the plan that this
work made is listed below with the case that showed the need for it and
its cover.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 26 20 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - P1
     - The IR feed points were committed from the placed DEF of the
       3,601.28 x 1,800.64 um die. A die sized from a smaller netlist moves
       every east strap end and drops the top straps, and the committed
       file failed with 260 faults against a floorplan at 52%.
     - serious
     - The feed points are a build product: written from the floorplan DEF
       ahead of every sign-off target, and checked against it, so that a
       point off a strap end or a strap end without a point fails.
     - Run r24. ``make power-sources`` ahead of every sign-off run.
     - passing (r24)
   * - P2
     - The outline is derived again from the release 1.1 netlist at 46%
       starting utilization. The floorplan check held only the placed
       utilization, within 45 to 53%, so a die sized from another netlist or
       another setting would still pass it. A netlist 2% larger than the one
       the core was sized for reads 46.84% and must fail.
     - serious
     - The floorplan check also reads the floorplan DEF and holds its
       starting utilization (cells after the scan swap, taps and macros over
       the core) to 46% within half a percent. Its self-test gives the case
       above.
     - ``make check-floorplan`` in CI.
     - passing (45.92% on release 1.0)
   * - P3
     - The read-back at the top passed release 1.0 by 1 ps (worst -0.049 ns
       of AXI input hold at ff against 0.050 ns). The hand-off constraints
       named reference pins chosen over both corners, and the read-back
       dropped the coupling capacitors of the block's port nets. Every
       clock change picks the reference pins afresh.
     - serious
     - The hand-off writes each mode's constraints for each corner in a
       session of its own, the read-back uses each corner's file and grounds
       every coupling capacitor of the block's SPEF on its own net, and each
       reference pin is compared with sign-off's arrival.
     - Run r23. ``make handoff-read`` in ``make signoff``.
     - passing (r23, worst figure 0.001 ns on release 1.0)
   * - P4
     - Hold at ff was +0.122 ns at sign-off against the flow's 0.15 ns,
       because no hold repair ran after detailed routing (finding C1).
     - minor
     - A stage on the routed database repairs hold at ff with the
       parasitics that sign-off extracts, legalizes the new cells and routes
       the touched nets again.
     - Run r25. Slack check of every sign-off run.
     - passing (r25, +0.150 ns at ff on release 1.0)
   * - P5
     - Synthesis built fast adders for an estimate about 0.6 ns more
       pessimistic than the routed design, and placement then added 13,114
       rebuffers. The specification's goals of 54,000 synthesized cells and
       680,000 um2 of cell area pull the synthesis budget apart.
     - minor
     - Synthesis aims at 110% of the period at maximum effort and placement
       closes the rest. The cell-area goal is not reached by this or by the
       placement settings tried.
     - Run r28.
     - cells passing (53,411 in r29), area open (712,152 um2 in r29)
   * - P6
     - Every SRAM macro drew its clock power in every cycle, 36.8 mW of the
       block's 113.2 mW, whether a port was used or not (run r22). A gate
       on one clock pin alone leaves the other port's read unknown, because
       the macro checks a port 1 read against port 0 controls latched on
       ``clk0``.
     - minor
     - Two gates on one enable stop both clock pins while neither port is
       used. Each gate is hung with its buffer on a leaf that brings the
       macro after its capture registers. The enable stuck open (mutant
       17) is proved to change no used output.
     - Runs r26 and r29. Clock-tree report with the read capture margin.
       ``make formal``.
     - passing (r29; +0.655 ns at ss, +0.312 ns at ff, estimates)
   * - P7
     - 41 gates for the wide words brought the design to 84 gates. Joined,
       the two sets of gates gave 1.102 ns of skew and 4.164 ns of
       insertion at ss against 0.6 and 3.5 ns, although each set closed
       alone.
     - serious
     - The hook after the tree resizes weak tree cells, feeds the gates
       from a second buffer beside the root and hangs late feed gates on
       it. No new gated bank has a reset value, so the reset rule of
       finding R5 adds no enable term.
     - Run r29. Clock-tree report, four-state reset check and scan shift in
       ``make signoff``.
     - passing (r29; 3.335 ns and 0.588 ns)
   * - P8
     - A mutant that inverts the clock at the gate of eigenvector element
       (2,0) survives: the element then loads half a cycle early, and by
       the solver's schedule no read falls in that half cycle.
     - minor
     - None yet. It is argued invisible at the ports by reading only, and
       listed with the survivors of run r17.
     - Run r27.
     - open (listed)

   * - P9
     - One vectoring pipeline for the phase and the rotation angle (the
       fourth attempt on cell area) holds each value only while its data is
       in the pipeline. The phase residual is overwritten at cycle 16 but
       read for the pair write in cycle 17, row 3's eigenvector theta pass
       reads theta bits 12 and 13 in cycle 2 of the next step, and with two
       lanes the second lane's column pass reads the phase bits until cycle
       18 + g.
     - serious
     - The read windows were derived from the RTL's reads: the residual's
       gain register loads only while the last group holds the phase, the
       theta bits stay until the next phase reaches their group (cycle
       21 + g), and the two-lane build holds the phase bits apart.
     - Run r31. Jacobi unit bench with one and two lanes, and the
       testbench.
     - passing (r31, r33); in the release 1.1 freeze
   * - P10
     - The draw over all modules sits at its bar (26 of 30). Any RTL change
       that takes drawn mutants out moves the draw on. With the shared
       pipeline the next mutant drawn, antenna 1's Q-sum saturation value
       inverted, is missed by every run of the locked testbench, and the
       draw falls to 25 of 30.
     - serious
     - None in the design or the draw. Clipping cases that saturate each
       antenna's I and Q sums inside the covariance snapshots catch it
       (finding P13).
     - Runs r31 and r33. Sign-off's mutant check.
     - passing (r33; 26 of 30, at the bar)
   * - P11
     - The clock skew of release 1.1 keeps 0.012 ns to its limit (0.588
       against 0.6 ns), and layouts of run r29 ranged from 0.540 to 0.675
       ns, so a new netlist can fail the clock-tree report.
     - minor
     - No new clock gate was added by the candidate. Its layout was judged
       by the clock-tree report before any freeze, and failed it (3.633 ns
       of insertion and 0.811 ns of skew at ss), since the tree hook was
       tuned on run r29's layout.
     - Runs r31, r32 and r33. Clock-tree report in ``make signoff``.
     - passing (r33; 0.437 ns at ss, 0.163 ns to the limit)
   * - P12
     - On the candidate's layout the router's antenna repair put a diode
       against a tie cell, and the hold stage's placement check refused the
       routed database.
     - minor
     - The route stage sets the tie cells' padding as the placement stages
       do. With it on the branch are the global-route repair held to sizes
       and buffers, and design rules repaired in the hold stage (run r32),
       since release 1.1's recorded layout was built without them.
     - Runs r31 and r33.
     - fixed (in the flow since the freeze at 16fefe9)
   * - P13
     - The one-antenna clipping cases saturate their sums at tap 450,
       outside the noise region, the detection window and the covariance
       snapshots, and no case saturated antenna 1's Q sum at all. The
       clipping run checked the clip flag and the counters, but a wrong
       saturated value reached no checked field.
     - serious
     - Four generated cases saturate each antenna's I and Q sums upward and
       downward at taps 222 and 223, inside the snapshots, and each ends
       near zero, so that only the saturated value moves the result. Each
       goes into both banks.
     - Run r33. Clipping run. All 16 scratch mutants of one direction of
       one sum fail it.
     - passing (r33)
   * - P14
     - A rule kept a candidate out of the freeze when the testbench missed
       one of its new mutants. It read a weakness of the testbench, shared
       by every release, as a fault of the design.
     - minor
     - The rule is withdrawn. A surviving mutant is answered with a better
       test, and the design and the draw stay as they are.
     - Run r33. Sign-off's mutant check on the freeze.
     - fixed
   * - P15
     - CI runs sign-off's mutant check on every landing. The candidate
       with the old testbench catches 25 of 30, so landing it ahead of its
       catching cases fails CI.
     - minor
     - The clipping cases land first (commits 00b0f54 and 978c19f), and
       the candidate after them in the same landing.
     - Run r33. CI.
     - fixed
   * - P16
     - A pending row with nothing failing under it is itself a failure
       (run r32l), so removing the cell-area row after the recorded run
       would cost a second full sign-off.
     - minor
     - The row was removed ahead of the recorded run (commit 5ea19ff).
     - Run r33. Recorded sign-off.
     - passing (r33, SIGNOFF PASS for both revisions)
   * - P17
     - With the testbench out of the lock, a list of additions would hide
       a changed slot, load or expectation.
     - minor
     - The record gives the testbench's diff from d084f93 line by line,
       with the one changed line (the slot count) and its reason, and the
       testbench of d084f93 passes all eleven runs on the freeze.
     - Run r33, section 2 and 3.
     - passing (r33)

5 Release Run of 1.1
====================

The plan of the release run of 1.1 was read against its requirements
before the run. Each finding is listed below with its cover.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 26 20 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - T1
     - The README, the integration notes and the run record need the
       release run's figures, so they land after the run's commit. At that
       commit the README still names 1.0 as the release and the 1.1 views
       as not released.
     - minor
     - The documents' commit is named release 1.1 when its diff from the
       run's commit holds only README.md, ``doc/``, new run records and
       rows appended to the table of runs (not ``runs/signoff.csv``), and
       the README says that its design files are those of the run's
       commit, signed off by the release run.
     - Release run record, section 9, with the diff.
     - passing (r34)
   * - T2
     - A release run starts from an empty build folder, and run r33 found
       its layout equal to run r32l's without giving the sums, so an
       answer of "identical to r33" would rest on equal figures alone.
     - minor
     - The SHA-256 sums of run r33's synthesized netlist, final DEF and ECO
       DEF were taken from its build folder before the release run, and
       the release record compares the release run's sums with them.
     - Release run record, sections 4 and 8.
     - passing (r34; all three equal byte for byte)
   * - T3
     - Survivor 23 of the freeze (``antenna_buffer.sv:115``, bank 1's port
       0 enabled in every cycle) was proved only by a scratch miter. The
       buffer miter's full port 0 check fails in the mutant's first idle
       cycle, and the proof runner's copy of the buffer as the parent of a
       mutated macro wrapper would clash with a mutated buffer.
     - minor
     - A miter of its own, ``buffer_write_miter``, compares port 0 on
       writes only (enable and write pin together, with address and data)
       and the outputs and port 1 as the buffer miter does. The bad input,
       bank 1's write pin stuck at 0, is a key that must fail in every run.
       A copy with the full port 0 check for bank 1 failed, as this finding
       says.
     - ``make formal`` in CI (keys ``freeze:23`` and ``visible:write``).
     - passing (r34; proved in 5 to 8 s, the bad input fails)
   * - T4
     - With the 1.1 limits, testbench and cases locked, a rebuild of
       release 1.0 (c2c6d46) fails sign-off's lock check, and with the 1.1
       limits copied in it fails the die, cell, cell-area and power goals.
     - minor
     - The README says that a rebuild of c2c6d46 reproduces run r21b's
       layout, views and checks against its own limits file and testbench,
       and names the checks that fail where the 1.1 lock is in place.
     - README, release 1.0. ``signoff lock`` in a clone of c2c6d46.
     - passing (r34; lock fails on 6 of 28 files, goals read from r21b)
   * - T5
     - The proof runner keeps only the checks named ``a_*`` at the top of
       a miter. The buffer miter's port checks sit in a generate block and
       its two assumptions have no name, so none of them was ever part of
       its proofs: ``seed1:17`` and ``visible:access`` rest on its two
       output checks alone, with no assumption on the use of the banks.
       The claim of those proofs, that no used output changes, holds for
       any inputs; the port checks that the miter's text states are not
       proved.
     - minor
     - The buffer miter is left as it is, since other proofs share it. The
       new miter writes its six checks at the top, and the runner fails a
       proof of it that holds fewer (seen to fail with one check moved into
       a generate block).
     - ``make formal`` in CI. Run r34, section 3.
     - open (listed for the buffer miter)

6 Spare Cells and the Metal-Only Fix of 1.2
===========================================

Release 1.2 adds spare clusters to the base layout and builds one change
request (STATUS and IRQ_EN bit 4, NO_PATH) in metal only on the ECO
revision's database, as a third level. The plan was read against the
requirements, the locked limits and the project before the work. Each
finding is listed below with its cover.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 26 20 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - U1
     - A copy of the event crossing for the new event would clear its
       clk_core side from ``axi_reset``, a clk_axi register. At ff clk_core
       arrives up to 0.74 ns after clk_axi, and the base meets its own
       crossing with delay cells, which a metal-only change cannot add.
     - serious
     - The change adds no path from clk_axi into clk_core. Bit 4 is set on
       the clk_axi side from the result counter's enable and the clk_core
       register ``u_first_path.no_path``, which holds from the push of its
       word until the next frame's detection ends (specification 12.10). An
       assertion in the patched top level checks that the flag is stable
       from a push until the count has been seen, and the bench's
       ``no_path`` run pushes words back to back with the flag
       alternating.
     - The fix's hold at ff and its bench.
     - passing (r35, r36: the fix's bench passes 16 of 16 items and every
       hold check at ff; the assertion was seen to fail on a bad crossing)
   * - U2
     - CI proves the placed netlist against the RTL, and the equivalence
       job refuses registers that nothing reads unless they are declared
       spares.
     - serious
     - The spare clusters are placed after the clock tree, so the placed
       netlist that CI proves holds none. The equivalence tool refuses the
       declaration of unread registers as spares with the job's paired
       registers, and the tools' README says so. Sign-off's equivalence check passes on
       the final netlist with the spares.
     - CI on the first landing with spares.
     - passing (CI on the first landing, e6551b1, after the declaration
       was taken out again, run r35; CI on c96c9e9 with the spare tree,
       run r36)
   * - U3
     - A spare flip-flop of each clock in every cluster would spread clk_axi
       over the die and cost more area than the area goal leaves.
     - serious
     - clk_core spares and gates cover the placed logic within 400 um, and
       clk_axi spares stand only in the registers region, within 200 um of
       every clk_axi register. The plan in the specification gives the
       spare area and the room that it leaves.
     - The spare report and the goals check of sign-off.
     - passing (r36c: every cluster holds a clk_core flip-flop, 26 of them
       on a spare tree of their own; D_core 371.2 um, D_axi 142.2 and
       23.9 um; 676,626 um2 of cells against the goal of 680,000)
   * - U4
     - The frozen items cannot see wires moved on met1 to met3, and the
       router moves neighbours and clock trunks however they are marked.
     - serious
     - Only the patch's nets are routed, in a session of their own from the
       ECO revision's DEF with every other net held as special wiring, and
       spliced into the fix's DEF. The fix script lists the nets, and
       sign-off's ``nets_rerouted`` must equal that count.
     - The fix's frozen figures and the net list in its run record.
     - passing (r36: nets with met4 wiring keep it and gain a branch;
       r37c: the frozen check passes 11 of 11 items, 34 nets rerouted
       equal the script's list, and the mask list shows only mcon to met3)
   * - U5
     - Judged at the base port budgets, the fix would be timed at budgets
       its floorplan does not have, and still pass.
     - minor
     - The fix's configuration includes the ECO revision's limits ahead of
       the locked file and uses the ECO revision's functional SDC.
     - The fix's configuration and its timing check.
     - passing (r35: the fix's sign-off times it with the ECO's budgets
       and SDC, and every setup and hold check passes)
   * - U6
     - Found in run r36, not in the review: the cluster plan covers placed
       logic by reach only, so no spare stands along the long nets that a
       change must follow. The NO_PATH flag lies about 800 um from the
       registers region with an SRAM and no cluster between. In run r36h
       the branch from the flag's copy to the first spare inverter, and
       the reset register's output with four new loads, exceeded the
       0.75 ns slew limit at ss.
     - serious
     - Run r37 found both misses in the fix script, not in the plan: the
       branch's pin had left its segment for one 210 um back along the
       net, and the reset loads hung on a flip-flop of drive 1. With the
       pin beside the copy's load and the reset repeated by a spare
       inverter from its inverted copy, the fix meets the limit without a
       base change (specification 12.10). The weakness of the plan stays:
       a later change that must cross the SRAMs relies on repair's strong
       copies of its signals.
     - The fix's electrical check.
     - passing for this change (r37c: electrical 19 of 19 items, the
       flag's copy at 0.642 ns at ss); the plan's weakness stays listed
       (integration notes, known weaknesses of release 1.2)

7 Assertions after a Legal Reset, Release 1.2.1
===============================================

Release 1.2.1 answers one fault found in simulation from random start
values after release 1.2. Each finding is listed below with its cover.

.. list-table::
   :header-rows: 1
   :widths: 5 32 9 26 20 8

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - V1
     - The phase-width assertion of the vectoring pipeline judged the
       lane's vector registers, which have no reset, and let their
       power-up values pass only while they were unknown. From random
       start values it failed at the first judged edge after a legal
       reset and until the first solve. No result word used that data.
     - minor
     - A valid bit in each lane, cleared by the registered core reset and
       set by a gather or angle load, travels beside the mode bit, and the
       assertion judges only data that it marks. Synthesis removes it, so
       the netlists are release 1.2's.
     - The power-up bench in CI and ``make signoff``, in Verilator and in
       the team's simulator: 24 random start states, 16 with both resets
       at their minimum lengths, idle clocks and one frame.
     - passing (r38: 0 of 24 seeds fail in either simulator; 15 and 19 of
       24 fail on release 1.2's RTL)
   * - V2
     - Another assertion could rely on an unknown value in the same way.
     - minor
     - Every assertion of the RTL was read for data without a reset that
       reaches it unqualified, and none was found. Two Jacobi lanes and a
       reset in the middle of a frame were not simulated from random
       values.
     - Run r38, section 4, and the power-up bench.
     - passing for one lane; two lanes read only
