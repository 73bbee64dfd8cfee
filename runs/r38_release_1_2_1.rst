.. ===========================================================================
.. r38_release_1_2_1.rst
.. Phase-width assertion after a legal reset, release 1.2.1
.. ===========================================================================

=======================================================================
Run r38: Phase-Width Assertion after a Legal Reset, and Release 1.2.1
=======================================================================

From random start values in a two-state simulation, the assertion in
``cordic_vectoring`` that holds the phase pass to PHASE_WIDTH bits failed
at the first edge at which it was judged after a legal reset, and would
have failed on every edge until the first solve. This run mends the
assertion, adds a bench that fails without the mend, checks the other
assertions of the RTL for the same cause, and signs the unchanged layouts
off again as release 1.2.1.

1 Cause
=======

``jacobi_lane`` feeds ``cordic_vectoring`` from ``vector_x``, ``vector_y``
and ``vector_angle``. These registers have no reset and load only when a
gather or an angle load opens the pair clock, while the seven groups of the
vectoring pipeline run on the free clock. Until the first gather after
reset, every group therefore computes on power-up values. The assertion
``(angle_group !== 1'b0) || (phase_fits !== 1'b0)`` let them pass only while
they were unknown in a four-state simulation. From random values,
``angle_group`` is 0 for about half of them, and a wide ``x`` or ``y``
makes ``phase_fits`` 0. No result word used that data.

2 Change
========

Commit d74c219 gives each lane a bit ``vector_valid`` that the registered
core reset clears and a gather or angle load sets, at the edge that loads
the vector registers. It travels through the groups beside the mode bit,
each stage cleared by the core reset, and the assertion reads::

   assert property (@(posedge clk) disable iff (reset !== 1'b0)
                    !valid_group || angle_group || phase_fits);

The unknown value that ``disable iff`` reads is the core reset's own,
before the reset acts. The valid bits feed nothing else, so synthesis
removes them: the synthesized netlist of the base and ECO revisions is
release 1.2's byte for byte, and so is the fix revision's synthesis of its
patched RTL::

   458da7fba98f4749704b3db656e73809073e8922d8554011abe8bb3bffc9d6bd  jialing_aoa/results/1_synth.v
   cd50b14a307493d368c971e471ec20fc701c728445976b06a47b64e5c28827e5  jialing_aoa_fix/synth/1_synth.v

3 Power-Up Bench
================

``tests/powerup/run.sh`` (commit 13301ce) builds the top level in Verilator
as the project's bench is built (``--x-initial unique``) and runs it with
``+verilator+rand+reset+2`` on 24 seeds: 16 with ``rst_core_n`` low for
4 ``clk_core`` cycles and ``rst_axi_n`` for 2 ``clk_axi`` cycles from the
first edge, and 8 with lengths drawn from the seed within 4 to 40 and 2
to 20. The bench counts the edges that sample each reset low. Assertions
are held off with ``$assertoff`` until 1 ns after the first ``clk_core``
edge that samples both resets high, so that they are judged from the
second edge after the resets end. Verilator 5.046 ignores the scope
argument of ``$assertoff`` and switches every assertion of the model, which
this bench, having no assertion of its own, can afford. Then 3,000 idle
cycles, in which a result word fails the run, and one frame of
``multipath_a``, whose word is compared field by field with the case's
entry for the reset settings, with frame number 0, no flag and a latency
within 2,000 cycles. ``make powerup`` runs it on the base RTL, ``make
powerup-fix`` on the fix revision's patched RTL. CI and ``make signoff``
run both. The own check ``check-powerup`` (commit bc90890) runs the same
bench on the same seeds in the team's simulator, with the design in two
states from the seed's random values and the simulator's seed drawing the
bench's own values. That simulator does not stop at a failed assertion,
and the bench then still prints its verdict, so the check fails on the
exit status and first error before it reads the verdict. The base and fix
revisions' own checks run it.

The table below gives the runs of the bench, each on 24 seeds: about 15 s
in Verilator with the build, and 34 s in the team's simulator.

.. list-table::
   :header-rows: 1
   :widths: 16 36 12 36

   * - Simulator
     - RTL and case
     - Seeds that failed
     - First failure
   * - Verilator
     - 2c569ba (release 1.2), ``multipath_a``
     - 15 of 24
     - ``cordic_vectoring.sv:111`` at the first judged edge, in
       ``g_group[6]``, ``[4]`` or ``[0]`` of lane 0
   * - Verilator
     - 13301ce, ``multipath_a``
     - 0 of 24
     - none; word ``003b41388acb0b40`` after 1,499 cycles
   * - Verilator
     - 13301ce, patched RTL of the fix revision
     - 0 of 24
     - none; the same word
   * - Verilator
     - 13301ce, a copy of ``multipath_a`` with one expected AZIMUTH
       changed
     - 24 of 24
     - ``AZIMUTH is 4e2, expected 4e6``
   * - team's simulator
     - 2c569ba (release 1.2), ``multipath_a``
     - 19 of 24
     - ``cordic_vectoring.sv:111``, from 1 to 52,283 failures a run
   * - team's simulator
     - bc90890, ``multipath_a``, base and patched fix RTL
     - 0 of 24
     - none; the same word

Eleven of the 16 minimum-length seeds and four of the 8 others failed on
release 1.2's RTL, so one seed alone can miss the fault. In scratch runs
with the simulator's error limit raised, 109 of 200 runs (seeds 1 to 100
in each reset mode) hit the assertion on release 1.2's RTL, some once and
some on every group until the first solve, about 89.9 us after reset, and
none of 200 runs failed an assertion on 13301ce. With the assertions left
on from time 0, 19 of 24 seeds fail at the first edge in several units,
before the reset registers act; that period is not judged.

4 Other Assertions
==================

Every assertion of the RTL (26 in all, with the unit instances counted
once) was read for the same cause: a value that it judges coming from a
register with no reset, passed only while unknown. None was found. Each
judges registers with a reset value, or data that a valid or state bit
with a reset value qualifies.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Unit (assertions)
     - Data without a reset that reaches an assertion
     - Qualified by
   * - ``antenna_buffer`` (2)
     - write and read bank, request bank and address
     - ``write_valid``, ``read_valid``, ``request_valid``
   * - ``frame_control`` (4)
     - ``write_bank``, ``solving_bank``, drain count
     - ``writing``, the sequence step, ``draining``
   * - ``result_queue`` (3)
     - ``res_data``
     - ``res_valid``, loaded with it
   * - ``cordic_vectoring`` (1)
     - the lane's vector registers
     - ``valid_group`` (section 2)
   * - ``axi_regs`` (2), ``cir_input`` (3), ``first_path`` (2),
       ``covariance`` (1), ``solver_sequencer`` (6), ``jacobi_solver`` (1),
       ``event_crossing`` (1)
     - none
     -

The guards ``disable iff (reset !== 1'b0)`` and ``if (!reset)`` read only
the registered reset itself. Each ``$past`` looks at the edge before the
first judged one, at which the valids it reads are 0. No assertion reads
SRAM data. In scratch runs of a copy of the power-up bench with AXI4-Lite
traffic and ready stalls (8 seeds, about 690 reads and 430 writes each),
and of 11 more cases, no assertion failed. The case ``edge_full_scale``
has no entry for the reset settings, so the bench could not run it. Not simulated: two Jacobi lanes
(``LANES`` = 2), which were read only, and a reset in the middle of a
frame from random values.

5 Partial Sign-off on the New RTL
=================================

Before the release run, the flow rebuilt all three levels from commit
a4d4172 in a new build folder at four threads (768 s), and sign-off ran
the checks of the base revision that read the RTL (run r38a, ``-j 8``,
1,511 s in all)::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  bench        15 of 15 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 30 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  equiv        6 of 6 items passed, 67 s
   PASS  gatesim      22 of 22 items passed, 227 s
   PASS  mutants      2 of 2 items passed, 366 s
   PASS  rtl          7 of 7 items passed, 736 s

The final DEFs of the three levels equal run r37c's byte for byte (the sums
of run r37, section 5). The mutant draws are release 1.2's: 26 of 30 over
all modules and 15 of 20 in control logic, with the same survivors (4, 5,
17, 23, 93, 96, 97, 103 and 109). A mutant of a valid bit could change no
output, since nothing but the assertion reads it, and none was drawn.

6 Release Runs
==============

Three release runs were started, each with one ``make signoff``
(``SIGNOFF_FLAGS`` at its default, ``--release``) in a new clone with its
build folder linked to an empty folder. The flow and the ECO ran at four
threads, the base and ECO sign-off runs side by side at ``-j 4`` each and
then the fix's at ``-j 8``.

- Run r38b, commit 13301ce, was stopped during the base and ECO sign-off,
  after its flow, once the own checks gained the power-up check of the
  team's simulator (commit bc90890). It gave no verdict.
- Run r38c, commit bc90890, ran from 15:49:37 to 18:25:05 UTC (9,328 s)
  and ended with exit 0. Its clone had no lock folder beside it, so its
  lock check had nothing to compare (N/A), and it passed 29, 30 and 30
  checks with every other check and own check passing.
- Run r38d, commit bc90890, in a clone beside the lock folder, is the
  release run. It ran from 17:42:35 to 19:54:19 UTC (7,904 s) and
  ended with exit 0. It ran beside run r38c until 18:25.

The three sign-off runs of r38d passed with the release bars, every figure
within the record bar of ``runs/signoff.csv``::

   PASS  lock         3 of 3 items passed, 2 s
   PASS  electrical   19 of 19 items passed, 626 s
   PASS  drc          3 of 3 items passed, 2084 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS jialing_aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       8 of 8 items passed, 519 s
   PASS  drc          3 of 3 items passed, 2204 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS jialing_aoa_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        16 of 16 items passed, 78 s
   PASS  frozen       11 of 11 items passed, 389 s
   PASS  drc          3 of 3 items passed, 2404 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS jialing_aoa_fix: 31 passed; not applicable: rebuilt, levels, faults

The project's own checks, the runs of ``make powerup`` and ``make
powerup-fix`` (24 of 24 seeds each), the view check and the read-back
passed::

   POWERUP PASS: 24 seeds
   SIGNOFF-OWN PASS: check-reset-x check-powerup check-scan report-clock-tree check-floorplan check-spares
   ECO-OWN PASS: check-scan check-reset-x report-clock-tree check-spares
   FIX-OWN PASS: check-scan check-reset-x check-powerup report-clock-tree fix-masks
   SPARES PASS: 55 clusters (51 clk_core, 4 clk_core+clk_axi), 539 cells, 3595.9 um2; D_core 371.2 um (limit 400); D_axi 142.2 um register to spare and 23.9 um spare to register (limit 200); span at most 52.7 um (limit 60)
   SCAN PASS (netlist): 10 chains of 931 923 924 920 924 923 922 922 939 210 flops, 972 shift cycles
   MASKS PASS
   HANDOFF PASS: every view names the ports of jialing_aoa (base 709, eco 709, fix 709)
   func: 540 figures, worst slack difference -0.005 ns (eco ss_100C_1v60 liberty cir in setup)
   shift: 540 figures, worst slack difference -0.005 ns (eco ss_100C_1v60 liberty cir in setup)
   TOP-READ PASS: 1080 figures within 0.050 ns of sign-off (insertion 0.100 ns, reference pin 0.001 ns)

The clock-tree report reads 3.494 ns of ``clk_core`` insertion and 0.540 ns
of skew at ss, 0.242 ns at ff, and read capture margins of +0.709 and
+0.344 ns. The sums of the netlists and final DEFs of both runs equal run
r37's (its section 5)::

   458da7fba98f4749704b3db656e73809073e8922d8554011abe8bb3bffc9d6bd  jialing_aoa/results/1_synth.v
   1be0cf115e0cd8c10ee113cd6095af85f5d5b30add3cc580b66610bad05ed1fb  jialing_aoa/results/6_final.def
   09e002aef781f8bafe2ca77d7198ae2f99c187fb75184e7b85b70b484140ed48  jialing_aoa_eco/6_final.def
   e81d5ec15f74ff9bf37287982d36cffc90def3274a5e1896e9e6d050c0d2804e  jialing_aoa_fix/6_final.def
   cd50b14a307493d368c971e471ec20fc701c728445976b06a47b64e5c28827e5  jialing_aoa_fix/synth/1_synth.v

Every row of ``runs/signoff.csv`` equals the run's figure to the row's six
significant digits, at all three levels, in both runs, so the record stays
as run r37c wrote it. The fix's frozen figures are 0 cells added, removed,
resized or moved and 34 nets rerouted, and the ECO's 517 cells moved, 82
of them resized, and 711 nets rerouted. Coverage moves with the RTL's new
lines, from 99.00% of lines and 98.69% of branches to 99.01% and 98.70%
(fix revision 99.01% and 98.71%), and the mutant draws stay 26 of 30 and
15 of 20.

By the times of its files, run r38d's flow to the three final DEFs took 14
min, the base and ECO sign-off runs 39 min side by side (17:56 to 18:35),
the fix's 40 min (18:35 to 19:15), and the own checks, the views and the
read-back 39 min. Run r38c's sign-off runs took 48 and 50 min, for a
cause not looked into.

7 Not Run and Open
==================

- No recorded run was made: every figure of the release runs equals its
  row of ``runs/signoff.csv``, which run r37c wrote.
- The extractions, GDS and hand-off views of this release were not
  compared with release 1.2's files, which were not kept. They are
  written from final DEFs equal to release 1.2's, and the read-back of
  the views gave release 1.2's 1,080 figures.
- The power-up bench runs one Jacobi lane and one case, with no AXI4-Lite
  traffic and no reset in the middle of a frame. Two lanes were read
  only.
- The open items of release 1.2 stand (run r37, section 8).
