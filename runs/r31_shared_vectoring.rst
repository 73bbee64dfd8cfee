.. ===========================================================================
.. r31_shared_vectoring.rst
.. Shared vectoring pipeline, a fourth attempt on cell area
.. ===========================================================================

=====================================================
Run r31: Shared Vectoring Pipeline
=====================================================

Run r29 signed off release 1.1 at 712,152 um2 of cells against the
specification's 680,000. The three attempts before it changed synthesis,
clock gating and placement settings, and left the hardware as it was. This
run tried to share hardware that the solver's cycle chart shows idle, and
judged the candidate at global route, by sign-off's mutant check and by a
full layout and sign-off. The candidate meets the cell-area goal, but the
locked testbench misses one mutant of its draw, so it stays out of the
freeze. It is kept on the branch ``candidate-shared-vectoring`` (RTL at
commit 91bdf3d, synthesis setting a4777d4, route-stage fix c2dbe77 and
6ba42b5, and the flow changes of run r32 up to f87c01b).

1 Candidate
===========

By the cycle chart (Jacobi Solver, section 5) the phase vectoring computes
in cycles 1 to 7 of each step and the angle vectoring in cycles 8 to 14, one
value each, so the two never compute at once. Both units are seven groups of
two micro-rotations, and group g shifts the cross term by 2g and 2g+1 in
both. The phase's micro-rotation i and the angle's double micro-rotation
i+1 therefore differ only by the angle's scaling terms (x 2^-2(i+1)). The
candidate keeps one pipeline of the angle's form (26 bits), with the
scaling terms gated off for the phase, and a mode bit that travels with the
data through the groups. The phase enters from the pair register at the
gather. Its result, K abs(a_pq), and K (a_pp - a_qq) are loaded into the
same input register at cycle 8 through the pair register's clock gate, so
no clock gate is added. The last group's second slot is idle for the angle,
which has 13 steps.

The phase is specified 25 bits wide, and the model stops on any phase value
outside 25 bits. Computed 26 bits wide, it therefore gives the same values,
and an assertion on every group checks the 25-bit range of each phase
micro-rotation in simulation. Removed: the phase unit (7 groups, 350
flip-flops and 28 add-subtractors of 25 bits) and the pair's two magnitude
words (44 flip-flops). Added: the 53-bit input register with its
multiplexer, 7 mode bits, the gating of the scaling terms and a hold on the
phase residual's 25-bit register.

The step stays 20 cycles and the latency 1,507 cycles (workload). The angle
starts one cycle later, in cycle 9, and the pair write moves from cycle 17
to 18. The theta passes keep cycle 10, since the angle's group g still
delivers its direction bits (from cycle 10 + g) one cycle before the
rotator's group g reads them (from cycle 11 + g).

2 Read Windows
==============

The windows below are taken from the candidate's RTL, with the step's
cycles counted from the gather (cycle 20 is cycle 0 of the next step). The
direction bits of group g share one register for the phase and the angle.
With one lane every phase pass has read its bits before the angle reaches
that group. With two lanes, the second lane's column pass reads them until
cycle 18 + g, so that build holds them in registers of their own.

.. table::

   ============================  =================  ==============  ==============================  ============
   Value                         Register           Valid (cycles)  Read by                         Read in
   ============================  =================  ==============  ==============================  ============
   Phase directions 2g, 2g+1     group g signs      2+g to 9+g      rotator group g, phase passes   2+g to 6+g
                                                                    issued in cycles 1 to 5
   Theta directions 2g+1, 2g+2   group g signs      10+g to 21+g    rotator groups g and g+1,       11+g to 17+g
                                                                    theta passes issued 10 to 15    (up to 22)
   K abs(a_pq)                   group 6 x          8 to 15         angle load into the input       8
                                                                    register
   K (a_pp - a_qq)               gain register      3 to 21         angle load                      8
   Phase residual                group 6 y, then    8 to 15, held   pair element register           17
                                 its gain register  to 28
   Radius, angle residual        group 6 x and y    16 to 27        gain registers                  16
   ============================  =================  ==============  ==============================  ============

The row-3 eigenvector theta pass, issued in cycle 15, reads theta bits 12
and 13 in cycle 22 (cycle 2 of the next step). They stay valid until
cycles 26 and 27, when the next step's phase reaches groups 5 and 6. The
phase residual is gone from the pipeline at cycle 16, when the angle
reaches group 6, so its gain register loads only while group 6 holds the
phase.

3 Function
==========

The checks below ran on the candidate's RTL (commit 91bdf3d).

.. table::

   ================================================  ===============================
   Check                                             Result
   ================================================  ===============================
   Lint (``make lint``)                              clean
   Jacobi unit bench, one and two lanes              49 cases each, 0 misses
   Locked testbench, 11 runs (``make bench``)        pass, latency 1,507 cycles
   Sign-off mutants, control draw                    pass
   Sign-off mutants, draw over all modules           25 of 30, bar 26: fail
   ================================================  ===============================

The first version gated the scaling terms with a conditional operator
against an unsized zero, which made the shift logical instead of arithmetic.
The unit bench missed every case, and the gating was written as an
assignment under a condition.

4 Mutants
=========

The mutant check ran with sign-off 1.6d on the candidate and, for the
baseline, on the release 1.1 RTL (commit 373204e). The draw over all
modules changed as given below.

.. table::

   ====================================================  ============  =============
   Mutant                                                Release 1.1   Candidate
   ====================================================  ============  =============
   ``cordic_vector.sv:46``, group 6, bit 21 stuck at 0    caught        not drawn
   ``cordic_half_angle.sv:50``, group 1, bit 17 stuck     caught        not drawn
   ``cordic_vectoring.sv:89``, group 6, scaling term      not drawn     caught
   ``antenna_buffer.sv:178``, antenna 1 Q saturation      not drawn     survived
   value inverted (``'~wide_q[16]' inverted``)
   All modules                                           26 of 30      25 of 30
   Control logic                                         15 of 20      15 of 20
   ====================================================  ============  =============

The two mutants of the removed units leave the draw, one of the new unit
joins it, and the draw fills up with the next mutant in its order, in the
antenna buffer. That mutant sets antenna 1's saturated Q sum to 0x0000
instead of 0x7FFF (and 0xFFFF instead of 0x8000), and no run of the locked
testbench catches it. The front-end unit bench does (``tests/unit/front``,
seed 1, with the change made on all four antennas): it reports antenna 1's
sums among others, for example ``antenna 1 sum 7fff04e3 at bank 1 tap 1,
expected 7fff84e4``. Sign-off counts only the top-level testbench. The
design and the draw stay as they are, and so the candidate stays out of the
freeze.

The top-level case that would catch the mutant is given in section 9.

5 Synthesis Set for Placed Area
===============================

The candidate was synthesized at maximum effort with four aims and taken
through global routing (``make grt``, four threads, on the die that the
floorplan derives at 46% starting utilization). The table below gives the
flow's figures against the global route of run r29's layout. Cell area is
counted from the DEF without fill, decap and tap cells, which gives
sign-off's figure exactly on run r29's final layout (712,152 um2).

.. table::

   ============================  ======  ======  ==========  =========  ========  =========
   Synthesis                     Cells   Placed  Global      Rebuffers  Remapped  Cell area
                                         (ns)    route (ns)             cells     (um2)
   ============================  ======  ======  ==========  =========  ========  =========
   Release 1.1, aim 1.10 (r29)   53,419  -0.111  +0.645      13,621     5,462     710,246
   Candidate, aim 1.00           53,809  +0.444  +0.560      13,371     1,463     677,216
   Candidate, aim 1.05           51,543  -0.004  +0.222      13,404     2,561     663,687
   Candidate, aim 1.10           48,970  -0.294  +0.585      14,107     5,786     673,168
   Candidate, aim 1.20           48,060  -1.404  +0.391      15,137     9,295     687,165
   ============================  ======  ======  ==========  =========  ========  =========

Every aim meets the synthesized-cell goal of 54,000 with the candidate,
which takes about 4,400 cells out at an aim of 1.10. An aim of 1.05 gives
the least area at global route and places within 0.004 ns of the clock, and
was taken for the layout. At 1.20 the placer rebuilds 52,679 um2 of cones,
and the area rises again. The table below gives each class of the layout at
global route, for run r29 and the candidate at 1.05.

.. table::

   ===========================  =================  ================
   Class                        Release 1.1 (r29)  Candidate, 1.05
   ===========================  =================  ================
   Synthesized logic and flops  49,956 / 545,610   49,235 / 522,434
   Placement rebuffers          13,621 / 85,040    13,404 / 83,093
   Placement remapped cones     5,462 / 32,616     2,561 / 15,126
   Clock tree and gate buffers  1,469 / 19,853     1,143 / 18,543
   Slew repair                  927 / 10,873       762 / 8,542
   Capacitance repair           344 / 4,489        357 / 4,612
   Hold repair                  1,201 / 6,699      1,226 / 6,529
   Port buffers                 534 / 4,106        518 / 3,770
   Antenna diodes and buffers   138 / 960          153 / 1,038
   Total                        73,652 / 710,246   69,359 / 663,687
   ===========================  =================  ================

The candidate takes 23,176 um2 out of the synthesized logic and flops. At
an aim of 1.05 the placer rebuilds less than half of the cones that it
rebuilds on the candidate at 1.10 (15,126 against 32,958 um2).

6 Layout and Sign-off of the Candidate
======================================

The candidate at an aim of 1.05 was built with ``make final`` and ``make
eco`` on its branch and signed off with ``make signoff`` (four threads for
the flow, both revisions side by side, without ``--record``). The first
``make final`` stopped in the hold stage after routing, whose placement
check refused a diode that the router's antenna repair had put against a
tie cell (``DPL-0033``, ``ANTENNA_399`` beside a ``conb_1``). The route
stage now sets the tie cells' padding, as the placement stages do
(commits c2dbe77 and 6ba42b5 on the branch), and the second build passed.
The ECO revision then moved 516 cells, 81 of them resized, and added none.

Sign-off read both revisions as given below, against run r29.

.. table::

   ================================  ======================  ======================
   Figure                            Release 1.1 (r29)       Candidate
   ================================  ======================  ======================
   Synthesized cells                 53,411                  51,535
   Cell area (um2)                   712,152                 665,620 (ECO 665,622)
   Die (um)                          3,579.52 x 1,789.76     3,563.20 x 1,781.60
   Power at ss (mW)                  92.54                   90.22 (ECO 90.05)
   Setup slack at ss (ns)            +0.678                  +0.345
   Hold slack at ff (ns)             +0.1495                 +0.1466
   Static IR drop, VDD / VSS         0.36% / 0.36%           0.35% / 0.34%
   Wire length (m)                   4.68                    4.47
   Mutants, all modules              26 of 30                25 of 30 (fail)
   Verdict                           OPEN (cell area)        FAIL (mutants)
   ================================  ======================  ======================

Every other sign-off check of both revisions passed: lock, design, bench,
coverage, gate-level simulation, equivalence and RTL checks, placement,
grid, IR drop, routing, antennas, DRC, LVS, corners, parasitics, slack,
clocks, electrical rules, constraints and the frozen ECO budgets. The
goal check reports that the pending row of the cell-area goal has nothing
to fail under it, and the record check finds every moved figure outside
run r29's record, as expected of a run that is not recorded.

The project's own checks did not all pass. The clock-tree report failed:
clk_core reached 3.633 ns of insertion and 0.811 ns of skew at ss (limits
3.5 and 0.6 ns), and one SRAM's capture registers lag its clock pin by
0.003 ns at ff. The port registers stayed within -0.165 and +0.155 ns of
their mean, and the read capture margin was +0.716 ns at ss and +0.335 ns
at ff. The tree hook was tuned on run r29's layout, and the candidate's
netlist and die give the tree another shape. The read-back of the
hand-off views (functional mode, since the branch predates run r30) failed
on the Liberty model's clock insertion at ss, 3.235 against sign-off's
3.067 ns (tolerance 0.1 ns), on both revisions. The four-state reset check
failed on the RTL run: the candidate's range assertion counted the
pipeline's unknown values before the first gather as a failure. It now
judges only known values (commit 32f1f88 on the branch), fails with the
phase range narrowed to 21 bits (Jacobi unit bench), and the reset check
then passed on the RTL and the netlist. The scan shift through all ten
chains and the floorplan check passed.

Run r32 (on the branch) brought the candidate's tree within the report's
limits, held the repair at global route to sizes and buffers and repaired
design rules in the hold stage. Its last layout (run r32l) holds 673,372
um2 of cells, passes the clock-tree report (3.432 ns of insertion and
0.437 ns of skew at ss), the project's own checks and the read-back of both
modes, and fails sign-off only on the mutant draw, besides the pending row
that it no longer needs and the figures that it does not record.

7 Synthesis of the Frozen RTL
=============================

With the candidate out of the freeze, the RTL of commit 24c1048 stays, and
its synthesis aim was judged again at global route (maximum effort, the
flow of commit c80d271, four threads). The table below gives the figures,
with run r29's own global route for the aim of 1.10.

.. table::

   ==========  ======  ======  ==========  =========  ========  =========
   Aim         Cells   Placed  Global      Rebuffers  Remapped  Cell area
                       (ns)    route (ns)             cells     (um2)
   ==========  ======  ======  ==========  =========  ========  =========
   1.08        53,957  +0.233  +0.707      12,988     5,179     704,532
   1.10 (r29)  53,419  -0.111  +0.645      13,621     5,462     710,246
   1.12        52,034  -0.005  +0.584      13,260     9,140     708,304
   1.15        53,377  -0.263  +0.609      13,816     6,445     706,530
   ==========  ======  ======  ==========  =========  ========  =========

The counts include the eight macros. The four settings lie within 5,714
um2, less than the spread of about 7,000 um2 between draws, and each is
some 25,000 um2 over the goal. An aim of 1.08 leaves 51 cells under the
synthesized-cell goal. The layout keeps the aim of 1.10, and run r29's
sign-off stands. Run r28 gave the aims of 1.00 and 1.05 (54,908 and 55,262
cells, over the goal).

8 Other Candidates
==================

No other candidate was built. With the draw over all modules at its bar,
any change that takes drawn mutants out of the RTL without adding as many
caught ones brings the antenna-buffer mutant of section 4 into the draw,
and the locked testbench misses it. The sharing of section 1 is also the
largest that the cycle chart offers: the covariance engine already
multiplexes its four multipliers over eight passes, and the remaining gain
units of the lane each compute once a step but with different constants,
which a shared unit would have to select term by term.

9 Test That Would Catch the Survivor
====================================

No locked case overflows antenna 1's Q sum, so the mutant changes nothing
in any cycle of the locked runs. This was found by a probe of the bench
built with a print on every I and Q overflow (clipping 35, reset_core 23,
reset_axi 69, reset_both 49, the other runs none): antenna 1 overflows only
on its I sum, in ``clip_hard`` at tap 96 and ``clip_recover`` at tap 450.
The one-antenna clipping cases saturate the I sum of antennas 0, 2 and 3 at
tap 450, which lies outside the noise region, the detection window and the
covariance snapshots. A copy of them for antenna 1's Q sum at tap 450 also
passed with the mutant (15 words, 0 errors). The model changes the result
word for a saturation at taps 140 and 141 (path and second phase) or 222
and 223 (azimuth and both phases).

The case below, built by the case generator like the others, saturates
antenna 1's Q sum upward at tap 222 and downward at tap 223 in a frame that
is sent twice, so that both banks see it, and the clipping run loads it.
Both lines were added to scratch copies of the generator and the testbench
only, because the testbench and its cases are locked. The generator then
rebuilt the 21 locked case files byte for byte, and one new one.

::

   segments, paths = multipath(52, 220.8, 25.0, [(16.0, 1400.0, -45.0)])
   segments[:, 222, 1, 1] = [10000] * 4 + [-10000] * 4
   segments[:, 223, 1, 1] = [-10000] * 4 + [10000] * 4
   cases["clip_antenna1"] = (segments, paths, [DEFAULT])

   load_case(6, "clip_antenna1");     (run_clipping, antenna_case of five)

The mutant was written into a scratch copy of the RTL for antenna 1 alone.
The table below gives the bench runs (Verilator, seed 1).

.. table::

   =====================  ==========================  =================================
   Bench                  RTL                         Result
   =====================  ==========================  =================================
   Locked                 release 1.1                 11 of 11 pass
   Locked                 release 1.1, mutant         11 of 11 pass (mutant missed)
   With the new case      release 1.1                 11 of 11 pass, 15 words
   With the new case      release 1.1, mutant         clipping fails, 6 errors
   Locked                 candidate, mutant           11 of 11 pass (mutant missed)
   With the new case      candidate                   11 of 11 pass
   With the new case      candidate, mutant           clipping fails, 6 errors
   =====================  ==========================  =================================

The failing run reports, for both frames of the case::

   ERROR core 57419: frame 12 (clip_antenna1) AZIMUTH is 51d, expected 517
   ERROR core 57419: frame 12 (clip_antenna1) PHASE1 is 37, expected 3d
   ERROR core 57419: frame 12 (clip_antenna1) PHASE2 is 35, expected 33

The case adds two frames to the clipping run (61,743 to 70,309 cycles). It
was not run under sign-off, so that the mutation written by hand stands in
for sign-off's own.

10 Not Checked
==============

- The global-route figures are one draw each. Differences under about
  7,000 um2 were not taken as results (run r28).
- The mutant check ran on one candidate. No variant of it was built to
  move the draw.
