.. ===========================================================================
.. r33_release_1_1_freeze.rst
.. Clipping cases, the freeze on one vectoring datapath, sign-off
.. ===========================================================================

=====================================================
Run r33: Release 1.1 Freeze on One Vectoring Datapath
=====================================================

The antenna buffer saturates each antenna's I and Q sums separately, to
0x7FFF upward and 0x8000 downward (Jialing-AOA Specification, section 3,
Accumulator pipeline). Run r31 found that no case of the testbench
saturates a sum at a tap that a result field depends on, so a wrong
saturated value went unseen, and sign-off's mutant ``'~wide_q[16]'
inverted`` at ``antenna_buffer.sv:178`` survived on the shared-vectoring
candidate. This run adds four generated cases that saturate every antenna's
I and Q sums in both directions inside the covariance snapshots, and
sends each into both banks in the clipping run. Every one of the 16
single-direction mutants of the saturated value now fails the run, and the
candidate's draw over all modules reaches its bar. The candidate's commits
were then brought onto main, laid out again from a clean build folder and
compared with run r32l, and the candidate became the RTL freeze of release
1.1 at commit 16fefe9.

1 Cases
=======

The snapshots are taps s0 to s0 + 15, with s0 = c - 8 away from the ends
of the buffer and c the first-path tap (Jialing-AOA Specification, section
5, Arithmetic). Each
covariance term sums over all 16, so a sum at any of these taps moves the
matrix, and with it AZIMUTH and the phases (Jialing-AOA Interface,
section 5.3). The new cases start from the frame of the existing clipping
cases (first path at 220.8 taps, +25 degrees, a stronger path 16 taps
later). The model puts its first path at tap 220 and the snapshots at taps
212 to 227, so taps 222 and 223 lie after the leading edge and inside the
snapshots.

At those taps the segment values are replaced on one antenna, as given
below. Each sequence saturates once and ends near zero, so the correct
frame keeps its result word (PATH 219.344, AZIMUTH 40.906, phases 55, 53
and 54, with CLIPPED set). A wrong saturated value is carried to the last
segment with an error of 32,767 and becomes the strongest sum of the frame.

.. table::

   ============  =========================================  ==========  ==========  ===========
   Sequence      Segments 0 to 7                            Saturates   Final sum   Final sum,
                                                            at segment              wrong value
   ============  =========================================  ==========  ==========  ===========
   Upward        20000, 20000, then -5461 six times         1           +1          -32,766
   Downward      -12000 three times, then 6553 five times   2           -3          +32,764
   ============  =========================================  ==========  ==========  ===========

The four cases place the sequences as listed below. The case generator
builds them like the others, with expected words from the unchanged model,
and stops if the two taps leave the snapshots or if a sum no longer ends
within 8 of zero.

.. table::

   ==========================  =======  ========  ==========  ==========
   Case                        Antenna  Tap       I           Q
   ==========================  =======  ========  ==========  ==========
   ``clip_snapshot_antenna0``  0        222       upward      downward
                                        223       downward    upward
   ``clip_snapshot_antenna1``  1        222, 223  as above    as above
   ``clip_snapshot_antenna2``  2        222, 223  as above    as above
   ``clip_snapshot_antenna3``  3        222, 223  as above    as above
   ==========================  =======  ========  ==========  ==========

``make cases`` rebuilt the 21 existing case files byte for byte (no
difference in git) and ``signoff lock`` passed with the four new files in
place. The generator, run again in worktrees of commits c2c6d46, 24c1048
and the candidate, wrote the same four files.

2 Testbench
===========

The clipping run loads the four cases into slots 6 to 9, checks that each
clips, and after its one-antenna section sends each case twice, so that
both banks accumulate it. Two clean frames of ``clip_boundary`` then show
that both banks' clipped flags were cleared, and the counters are checked
again. The run grows from 61,743 to 105,997 cycles and from 13 to 23
checked words. The bench keeps its eleven runs. The diff against commit
d084f93 is given below.

::

   diff --git a/tb/jialing_aoa_tb.sv b/tb/jialing_aoa_tb.sv
   index 7a0de49..bfe0e14 100644
   --- a/tb/jialing_aoa_tb.sv
   +++ b/tb/jialing_aoa_tb.sv
   @@ -50,7 +50,7 @@ module jialing_aoa_tb;
      localparam int          FRAME_TAPS    = TAPS * SEGMENTS;
      localparam int          ENTRIES       = 8;
      localparam int          CASE_WORDS    = FRAME_TAPS + 2 * ENTRIES;
   -  localparam int          SLOTS         = 9;
   +  localparam int          SLOTS         = 10;
    
      localparam int          LATENCY_LIMIT   = 2000;
      localparam int          CORE_RESET_MIN  = 4;
   @@ -1520,12 +1520,17 @@ module jialing_aoa_tb;
      task automatic run_clipping();
        logic [31:0] status;
        int antenna_case [4] = '{3, 1, 4, 5};
   +    int snapshot_case [4] = '{6, 7, 8, 9};
        load_case(0, "clip_boundary");
        load_case(1, "clip_recover");
        load_case(2, "clip_hard");
        load_case(3, "clip_antenna0");
        load_case(4, "clip_antenna2");
        load_case(5, "clip_antenna3");
   +    load_case(6, "clip_snapshot_antenna0");
   +    load_case(7, "clip_snapshot_antenna1");
   +    load_case(8, "clip_snapshot_antenna2");
   +    load_case(9, "clip_snapshot_antenna3");
        start_up();
        counters_baseline();
        ready_mode  = READY_RANDOM;
   @@ -1534,6 +1539,9 @@ module jialing_aoa_tb;
    
        if (case_clipped[0]) fail("clip_boundary must not clip");
        if (!case_clipped[1] || !case_clipped[2]) fail("clip_recover and clip_hard must clip");
   +    foreach (snapshot_case[k]) begin
   +      if (!case_clipped[snapshot_case[k]]) fail($sformatf("%s must clip", case_name[snapshot_case[k]]));
   +    end
    
        // Sums that reach the limits without passing them
        send_frame(0);
   @@ -1580,6 +1588,20 @@ module jialing_aoa_tb;
        core_wait(20);
        axi_align();
        counters_expect("one antenna clipping");
   +
   +    // Each antenna's I and Q sums saturating both ways inside the covariance
   +    // snapshots, where a wrong saturated value moves AZIMUTH and the phases.
   +    // Each frame goes into both banks, and two clean frames follow again.
   +    foreach (snapshot_case[k]) begin
   +      send_frame(snapshot_case[k]);
   +      send_frame(snapshot_case[k]);
   +    end
   +    send_frame(0);
   +    send_frame(0);
   +    wait_words("saturation in the snapshots");
   +    core_wait(20);
   +    axi_align();
   +    counters_expect("saturation in the snapshots");
      endtask
    
      // ==========================================================================

One line was changed and none was removed. The table below gives it.

.. table::

   ======================================  ======================================  ====================================
   Line in d084f93                         Line now                                Reason
   ======================================  ======================================  ====================================
   ``localparam int SLOTS = 9;``           ``localparam int SLOTS = 10;``          the clipping run now loads ten
                                                                                   cases, and SLOTS only sizes the
                                                                                   case memory
   ======================================  ======================================  ====================================

Every other line is added. No check, tolerance, frame or counter
expectation of the existing runs was changed.

3 Bench Results
===============

``make bench`` (Verilator, seed 1, three jobs) was run on each RTL in its
own worktree and build folder, with the new testbench, generator and cases
copied in. The RTL of commit 24c1048 and of main are the same files
(``git diff`` of ``rtl/`` and ``design.json`` is empty). The table below
gives the results with the total Verilator cpu time that the script sums.

.. table::

   ===============================  ==========  ===========  ==============  ===========
   RTL                              Testbench   Runs         Clipping words  Cpu (s)
   ===============================  ==========  ===========  ==============  ===========
   main (d084f93)                   d084f93     11 of 11     13              11.32
   main (d084f93)                   new         11 of 11     23              12.70
   release 1.0 (c2c6d46)            new         11 of 11     23              10.06
   freeze (24c1048)                 new         11 of 11     23              12.14
   candidate (b447c25)              d084f93     11 of 11     13              10.53
   candidate (b447c25)              new         11 of 11     23              11.39
   ===============================  ==========  ===========  ==============  ===========

The clipping run took 2.23 s before and 3.91 s after on main. The totals
vary by about 1 s between runs of the same RTL, because a layout build ran
on the same machine. All stay far below the 40 s that sign-off allows for
the runs together. Sign-off's own bench check gave 9.94 s of simulation on
main and 9.59 s on the candidate (``rtl_simulation_s``). ``signoff lock``
fails in the worktree of c2c6d46 only because that commit's limits file
predates the outline, which does not concern the bench.

4 Mutants of the Saturated Value
================================

For each antenna and component, two mutants were written into a scratch
copy of main's RTL, outside the repository. The antenna buffer took its
antenna number as a parameter, and the saturated value of that antenna
alone was changed. With the 15 value bits stuck at 0 the upward value is
wrong (0x0000 for 0x7FFF), and with them stuck at 1 the downward value is
wrong (0xFFFF for 0x8000). Only the clipping run was built and run for
each, and each failed there. The table below gives the first error of the
run and the first on a new case. Both frames of the new case failed in
every mutant, so both banks see it.

.. table::

   =======  =====  =========  ======  =============================================  ===================================
   Antenna  Sum    Wrong      Errors  First error of the run                         First error on the new case
                   direction
   =======  =====  =========  ======  =============================================  ===================================
   0        I      upward     18      frame 4 (clip_antenna0) PATH is 7040,          PATH is 36d5, expected 36d6
                                      expected 36d6
   0        I      downward   4       frame 14 (clip_snapshot_antenna0) AZIMUTH      same
                                      is 50f, expected 51d
   0        Q      upward     4       frame 14 AZIMUTH is 520, expected 51d          same
   0        Q      downward   6       frame 14 PATH is 36d5, expected 36d6           same
   1        I      upward     26      frame 2 (clip_recover) PATH is 7040,           PATH is 36d5, expected 36d6
                                      expected 36d6
   1        I      downward   6       frame 16 (clip_snapshot_antenna1) AZIMUTH      same
                                      is 523, expected 51d
   1        Q      upward     6       frame 16 AZIMUTH is 535, expected 51d          same
   1        Q      downward   8       frame 16 PATH is 36d5, expected 36d6           same
   2        I      upward     18      frame 8 (clip_antenna2) PATH is 7040,          PATH is 36d5, expected 36d6
                                      expected 36d6
   2        I      downward   6       frame 18 (clip_snapshot_antenna2) AZIMUTH      same
                                      is 52a, expected 51d
   2        Q      upward     6       frame 18 AZIMUTH is 50e, expected 51d          same
   2        Q      downward   8       frame 18 PATH is 36d5, expected 36d6           same
   3        I      upward     18      frame 10 (clip_antenna3) PATH is 7040,         PATH is 36d5, expected 36d6
                                      expected 36d6
   3        I      downward   4       frame 20 (clip_snapshot_antenna3) AZIMUTH      same
                                      is 515, expected 51d
   3        Q      upward     4       frame 20 AZIMUTH is 518, expected 51d          same
   3        Q      downward   6       frame 20 PATH is 36d5, expected 36d6           same
   =======  =====  =========  ======  =============================================  ===================================

The existing cases already catch a wrong upward I value. Their I sum
saturates upward at tap 450 and then falls by 40,000, so a value of 0
saturates again downward to -32,768 and tap 450 becomes the peak. Sign-off's
mutant inverts both directions at once, and the second saturation then
gives 0xFFFF, which ends near zero, so that mutant needs the new cases.
Before the runs, the model was given each wrong value through a scratch
copy of its accumulation, and every field that failed on a new case
matches the value that it gave.

5 Sign-off Mutant Check
=======================

``signoff run signoff/jialing_aoa.toml --only lock,design,bench,mutants``
(sign-off 1.6d, four cores) ran with the new testbench on main's RTL and
on the candidate. The feed-point file that the configuration includes was
copied from a build of main's floorplan, because these checks do not read
it. Both runs ended SIGNOFF PARTIAL with the four checks passed, as given
below.

.. table::

   ===========  ==========================  ==========================  =========
   RTL          All modules (bar 26 of 30)  Control (bar 14 of 20)      Time (s)
   ===========  ==========================  ==========================  =========
   main         26 of 30                    15 of 20, 1 proved equal    433
   candidate    26 of 30                    15 of 20, 1 proved equal    423
   ===========  ==========================  ==========================  =========

The candidate's draw holds mutant 29, ``antenna_buffer.sv:178: '~wide_q[16]'
inverted, in the logic of g_antenna[1].u_antenna_buffer.sum_q``, which the
clipping run now catches. In run r31 the locked testbench missed it and the
candidate reached 25 of 30. Main's draw does not contain it, and its counts
are those of release 1.1 in run r31. Both draws stand at the bar over all
modules, with no margin, and one above it in control logic.

6 Survivors
===========

The two RTLs leave the same survivors, numbered alike except for the SRAM
port enable (24 on main, 23 on the candidate). None of them changes a port
that a run can observe, for the reasons below, so no test was added for
them. Three are proved by ``tests/formal/run.sh``, which was run on both
RTLs (frame control, the antenna buffer and the SRAM wrapper are the same
files in both). The miters and their checks are those of run r17.

.. table::

   ======  ===================================  =================================  ==========================================
   Number  Place                                Change                             Outcome
   ======  ===================================  =================================  ==========================================
   4       ``clock_gate.sv:13``                 clock pin of the eigenvector gate  argued, see below
                                                of row 2, column 0 inverted
   5       ``frame_control.sv:207``             second queue entry never loaded    proved (``seed1:5``, 1 s)
   17      ``sram_512x32.sv:34``                antenna 2, bank 0 macro gate       proved (``seed1:17``, 26 s on main,
                                                always open                        30 s on the candidate)
   24/23   ``antenna_buffer.sv:115``            antenna 1, bank 1 port 0 enabled   proved in a scratch miter only, see below
                                                in every cycle
   93      ``frame_control.sv:103``             last bank stuck at 1               argued, see below
   96      ``first_path.sv:577``                SHORT_NOISE loaded every cycle     argued, see below
   97      ``covariance.sv:384``                matrix pair 7 written every cycle  argued, see below
   103     ``first_path.sv:346``                read counter reset to 256          argued, see below
   109     ``frame_control.sv:190``             second ``~pop`` of ``tail_valid``  proved (``seed1:110``, 1 s)
                                                inverted
   ======  ===================================  =================================  ==========================================

Mutant 109 was matched to the second ``~pop`` by its select term in
sign-off's ``mutated.v``, where it is ANDed with ``tail_valid`` directly.
The checks that must not pass (``visible:clip`` and ``visible:access``)
did not pass.

- 4. The gate then opens on the falling edge, so element (2, 0) takes its
  new value half a cycle early, in the cycle of its write. With
  ``ITERATIONS`` = 14 a pass takes 9 cycles, and row 2 is written at the
  end of cycles 12 and 2 (theta pass of the step before) and read into the
  operand register at the end of cycles 3 and 13 (Jialing-AOA
  Specification, section 6, Cycle Chart). The signal vector is read in
  FINISH, after the drain of four cycles. No reader samples the element in
  a cycle in which it is written, and the schedule depends on no data.
- 24/23. The macro's write pin, address and data are unchanged, so its
  contents stay equal. The extra accesses are reads at the solver's last
  read address, which reach only ``capture0`` and ``bus_data`` in cycles in
  which no reader takes the bus. The proof used ``buffer_miter`` with its
  port 0 check narrowed to writes (enable and write together, with address
  and data) in a scratch copy. It passed in 37 s, and the same scratch
  miter with the write pin stuck at 0 failed, as it must. The change to the
  miter is not in the repository.
- 93. The preferred bank is then always bank 0, and a frame still opens
  only in a free bank. Segment 0 overwrites a bank without reading it and
  tap 0 of segment 0 clears its clipped flag, so no result depends on which
  bank a frame used.
- 96. The result word samples the flag in PUSH. From FINISH to PUSH its
  inputs are fixed: the noise count changes only in SETUP_NOISE and the
  settings are copied at TAKE, and the sequencer starts the next solve only
  after PUSH.
- 97. After the last pass, pass 7, the source of the pair words keeps that
  pass's sums and shift until the next covariance starts. The solver reads
  the matrix only in its load cycle, and the phase CORDIC takes the word
  from the source directly, not from the pair register.
- 103. After each core reset the detector issues 256 reads, which return
  within about 260 cycles while it is idle. A frame needs 4,096 tap cycles
  before the detector can start, and an accumulator write takes port 0
  ahead of a read.

7 The Candidate on Main
=======================

The branch ``candidate-shared-vectoring`` was recovered from a clone that
still held it, and its eleven design and flow commits were brought onto
main in commits of their own (RTL 5985364 and 16fefe9, synthesis aim
fdb5721, route-stage tie padding 4cd98fe and cb723ad, tree hook 0809d41 to
77e968f, global-route repair cac300f, hold-stage design rules b447c25).
Their files equal those of the branch head. ``make eco`` then ran from an
empty build folder at four threads and took 563 s of wall time, synthesis
to the ECO's GDS. The table below compares it with run r32l and with run
r29, the recorded layout of the clock-gate freeze.

.. table::

   ==============================  ===================  ===================  ===================
   Figure                          Run r29              Run r32l (branch)    Run r33 (main)
   ==============================  ===================  ===================  ===================
   Synthesized cells               53,411               51,535               51,535
   Synthesized area, macros in     2,771,819 um2        2,749,568 um2        2,749,568 um2
   Registers                       8,820                8,475                8,475
   Cell area, final layout         712,152 um2          673,372 um2          673,372 um2
   Cell area, ECO revision         712,152 um2          673,375 um2          673,375 um2
   Die (um)                        3,579.52 x 1,789.76  3,563.20 x 1,781.60  3,563.20 x 1,781.60
   ``clk_core`` insertion, ss      2.747 to 3.335 ns    2.995 to 3.432 ns    2.995 to 3.432 ns
   ``clk_core`` skew, ss / ff      0.588 / 0.269 ns     0.437 / 0.239 ns     0.437 / 0.239 ns
   Port registers, ss              -0.215 / +0.089 ns   -0.137 / +0.055 ns   -0.137 / +0.055 ns
   Read capture margin, ss / ff    +0.655 / +0.312 ns   +0.712 / +0.341 ns   +0.712 / +0.341 ns
   ECO cells moved (resized)       539 (83)             519 (82)             519 (82)
   ECO cells added                 0                    0                    0
   ==============================  ===================  ===================  ===================

The synthesized netlist, the final DEF and the ECO's DEF of run r33 are
byte for byte those of run r32l (equal MD5 sums), so every figure that
sign-off gave on run r32l holds for this layout. The clock-tree report
(``make report-clock-tree``) passed, and so did the floorplan check, at a
starting utilization of 45.99% and 47.5% once placed. Cell area is counted
from the DEF without fill, decap and tap cells, which gives sign-off's
figure exactly on run r29's layout. The classes of the final layout are
given below.

.. table::

   ===========================  ================
   Class                        Cells / um2
   ===========================  ================
   Synthesized logic and flops  50,977 / 539,766
   Placement rebuffers          14,237 / 87,017
   Clock tree and gate buffers  1,192 / 18,856
   Slew repair                  765 / 8,574
   Capacitance repair           357 / 4,668
   Hold repair                  1,593 / 8,361
   Port buffers                 518 / 3,749
   Antenna diodes and buffers   627 / 2,381
   ===========================  ================

The synthesis report gives the cells of each unit, which the
specification's size plan (section 1.1) now lists for the freeze. The
Jacobi solver falls from 31,837 to 29,870 cells, and the other units move
by less than a draw's spread.

8 Freeze and Outline
====================

With the layout within 680,000 um2 and the tree limits, and both mutant
draws at or above their bars with the new cases, the candidate's RTL was
frozen at commit 16fefe9. The specification gives the reason in section 14,
the corrected size plan and adder counts in section 1, and the cycle chart
and the read windows of run r31, section 2, in the Jacobi Solver, sections
4 and 5. The die was derived again at 46% starting utilization (section
12.1): 0.5265 mm2 of standard cells with scan twins and 2.2763 mm2 of
macros need a core of 6.234 mm2, which 647 rows give (3,542.92 x 1,759.84
um), on a die of 3,563.20 x 1,781.60 um. ``make power-sources`` wrote 128
feed points on VDD and 130 on VSS at the met5 strap ends of the new die.
The flow notes (specification section 11.7 and 11.9, tool notes) describe
the tree hook, the route-stage tie padding, the repair setting at global
route and the design-rule repair in the hold stage. The hook works from the
layout's own measured arrivals and names no instance.

The cell-area row was removed from ``signoff/pending`` ahead of the
recorded run, because a pending row with nothing failing under it fails
(run r32l).

9 Recorded Sign-off
===================

``make signoff SIGNOFF_FLAGS=--record`` ran alone on commit b1f0504 (the
design and flow files of commit 5ea19ff) from an empty build folder, four
threads for the flow and both revisions side by side. It took 2,729 s and
11 GB at most in one process, rebuilt the same netlist and layouts as
section 7, and wrote the figures to ``runs/signoff.csv``. Both revisions
gave SIGNOFF PASS with ``signoff/pending`` empty, and every check ran::

   PASS  bench        15 of 15 items passed, 254 s
   PASS  coverage     3 of 3 items passed, 297 s
   PASS  mutants      2 of 2 items passed, 1455 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS jialing_aoa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jialing_aoa_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The project's own checks, the hand-off views and their read-back passed in
the same run::

   SIGNOFF-OWN PASS: check-reset-x check-scan report-clock-tree check-floorplan
   ECO-OWN PASS: check-scan check-reset-x report-clock-tree
   TOP-READ PASS: 720 figures within 0.050 ns of sign-off (insertion 0.100 ns, reference pin 0.001 ns)

The table below gives the recorded figures against run r29's record.

.. table::

   ================================  ======================  ======================
   Figure                            Run r29 (record)        Run r33 (record)
   ================================  ======================  ======================
   Synthesized cells                 53,411                  51,535
   Cell area (um2)                   712,152 (ECO 712,152)   673,372 (ECO 673,375)
   Die area (um2)                    6,406,482               6,348,197
   Power at ss (mW)                  92.54 (ECO 92.39)       90.63 (ECO 90.46)
   Setup slack at ss (ns)            +0.678                  +0.361
   Hold slack at ff (ns)             +0.1495 (ECO +0.1473)   +0.1495 (both)
   Static IR drop                    0.36% (both)            0.36% (both)
   Wire length (m)                   4.68                    4.46
   Coverage, lines and branches      98.99% and 98.68%       99.00% and 98.69%
   Mutants, all modules / control    26 of 30 / 15 of 20     26 of 30 / 15 of 20
   Clock tree at ss                  3.335 and 0.588 ns      3.432 and 0.437 ns
   ECO moved (resized), added        539 (83), 0             519 (82), 0
   Verdict                           OPEN (cell area)        PASS, both revisions
   ================================  ======================  ======================

The hold slack at ff stays 0.5 ps under the flow's aim of 0.15 ns, as in
run r29, and is positive.

10 Checks Seen to Fail
======================

The new checks were each run once on a bad input in scratch copies, as
listed below.

.. table::

   ====================================  ======================================  ==================================================
   Check                                 Bad input                               Result
   ====================================  ======================================  ==================================================
   Generator, sums end near zero         upward sequence with -5000 six times    ``the sums of clip_snapshot_antenna0 no longer
                                         (ends at +2,767)                        end near zero``, exit 1
   Generator, taps in the snapshots      taps 300 and 301 instead of 222 and     ``taps 300 and 301 left the snapshots of
                                         223                                     clip_snapshot_antenna0``, exit 1
   Testbench, new case must clip         ``clip_boundary`` loaded in slot 7      ``ERROR core 53: clip_boundary must clip``,
                                                                                 clipping run fails
   New frames                            the 16 mutants of section 4             every one fails the clipping run
   ====================================  ======================================  ==================================================

11 Not Checked
==============

- The 16 single-antenna mutants ran on main's RTL only, and only the
  clipping run was built and run for each.
- Coverage, gate-level simulation and the other sign-off checks were not
  run with the new testbench. The bench grows by about 1.4 s of cpu time,
  which gate-level simulation repeats for each start state.
- Survivors 4, 93, 96, 97 and 103 are argued from the RTL and not proved.
  The proof of 24/23 rests on a scratch miter that the repository does not
  hold.
- No other seed of the mutant draw was run, and both draws stay at the bar
  over all modules.
- The recorded run ran with ``--record`` in place of the release bars.
  The release run, with the new outline and the extended testbench in the
  limits and the lock, was not run.
