.. ===========================================================================
.. r34_release_1_1.rst
.. Release 1.1: lock, buffer proof and the release run
.. ===========================================================================

====================
Run r34: Release 1.1
====================

The RTL of release 1.1 was frozen at commit 16fefe9, and its recorded
sign-off (run r33, on commit b1f0504) passed for both revisions. This run
puts the new outline and the extended testbench into the limits and the
lock, brings the proof of survivor 23 into the repository, and signs off
release 1.1 from one clean run of ``make signoff`` with the release bars.
No file that the layout or the views are built from changed since
b1f0504.

1 The Run's Commit
==================

The release run's commit R is 672a2c8. Since b1f0504 it adds these
commits, none of which touches a file that the layout or the views are
built from:

.. table::

   =======  ==================================================================
   Commit   Change
   =======  ==================================================================
   9a089f9  Limits: the die goal of at most 6,350,000 um2 (section 2)
   b22eba2  Formal: the proof of survivor 23 in a miter of its own (section 3)
   672a2c8  Design review: findings T1 to T5 of this run
   =======  ==================================================================

The commits between b1f0504 and 9a089f9 (4fea210 to 59e43d1) change only
the README, ``doc/``, ``runs/`` and ``runs/signoff.csv``, which run r33
recorded. ``git diff --stat b1f0504 672a2c8`` lists::

   README.md                          |  50 ++++++------
   doc/design_review.rst              |  82 +++++++++++++++++++-
   doc/integration.rst                |   3 +-
   doc/spec.rst                       |   5 +-
   runs/r33_release_1_1_freeze.rst    |  53 ++++++++++-
   runs/runs.csv                      |   1 +
   runs/signoff.csv                   |  36 ++++----
   signoff/jialing_aoa.limits.toml    |   2 +-
   tests/formal/buffer_write_miter.sv | 155 ++++++++++++++++++++++++++++++
   tests/formal/run.sh                |  42 +++++++++-
   10 files changed, 372 insertions(+), 57 deletions(-)

The limits file is read by sign-off only, and ``tests/formal`` by ``make
formal`` only.

2 Lock
======

The lock now holds the testbench and the four ``clip_snapshot_antenna*``
cases as they landed in run r33, and its limits file changes in one line.
The lock was copied into the project and the limits file committed alone
(9a089f9)::

   -max = 6490000                     # 3,601.28 x 1,800.64 um
   +max = 6350000                     # 3,563.20 x 1,781.60 um, freeze of release 1.1

The testbench and the case files were already equal to the lock's, so the
copy changed nothing else. ``signoff lock`` then gave::

   pass files: 0 of 28 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

Release 1.0 against this lock (finding T4): in a clone of c2c6d46,
``signoff lock`` gave::

   fail files: 6 of 28 locked files are missing or changed: signoff/jialing_aoa.limits.toml,
     tb/jialing_aoa_tb.sv, tests/cases/clip_snapshot_antenna0.hex,
     tests/cases/clip_snapshot_antenna1.hex, tests/cases/clip_snapshot_antenna2.hex and 1 more
   LOCK FAIL

Its goals with the 1.1 limits were not run. By run r21b's figures they
fail on the die (6,484,609 against 6,350,000 um2), the synthesized cells
(60,358 against 54,000), the cell area (715,292 against 680,000 um2) and
the power (113.22 against 108 mW). The bench latency goal (1,507 against
2,600 cycles) passes.

3 Proof of Survivor 23
======================

Survivor 23 of the freeze's draw over all modules is
``rtl/antenna_buffer.sv:115: g_antenna[1].u_antenna_buffer.g_bank[1].u_sram.port0_write
stuck at 1 in 'port0_write | port0_read'``: port 0 of antenna 1's bank 1
is enabled in every cycle, with its write pin, address and data
unchanged. Run r33 proved it only in a scratch miter.

``tests/formal/buffer_write_miter.sv`` compares the antenna buffer with
its mutant at the outputs where they are used, as the buffer miter does,
port 1 of each bank as there, and port 0 of each bank on writes only
(enable and write pin together, with address and data). The key
``freeze:23`` of ``tests/formal/run.sh`` mutates line 115 for bank 1
alone, as the mutant does, and the key ``visible:write`` ties bank 1's
write pin to 0, which must not be proved. ``make formal`` on 672a2c8::

   PROVED seed1:5 queue_miter 0 s
   PROVED seed1:110 queue_miter 1 s
   PROVED seed2:13 queue_miter 0 s
   PROVED seed1:17 buffer_miter 15 s
   PROVED freeze:23 buffer_write_miter 8 s
   NOT PROVED visible:clip queue_miter: UNKNOWN, as expected, 0 s
   NOT PROVED visible:access buffer_miter: FAIL, as expected, 2 s
   NOT PROVED visible:write buffer_write_miter: FAIL, as expected, 1 s

``visible:write`` fails on ``a_same_write0_bank1`` at step 7.

While the miter was written, the proof runner's filter (``chformal
-remove t:$check c:a_* %d``) was found to keep only the checks named
``a_*`` at the top of a miter. The buffer miter's port checks sit in a
generate block, and its two assumptions have no name, so none of them was
part of any of its proofs: ``seed1:17`` and ``visible:access`` rest on its
two output checks alone, for any inputs (finding T5). The buffer miter is
unchanged. The new miter writes the checks of both banks out at the top,
states no assumption, and the runner fails a proof of it that holds fewer
than six checks.

Each was run once on a bad input in a scratch copy:

.. table::

   ====================================  ======================================  ==================================================
   Check                                 Bad input                               Result
   ====================================  ======================================  ==================================================
   Checks held by the new miter          ``a_same_port1_bank1`` moved into a     ``FAIL freeze:23 buffer_write_miter: the proof held
                                         generate block                          5 checks, expected 6``, exit 1
   Port 0 on writes only (finding T3)    the full port 0 check of the buffer     ``FAIL freeze:23 buffer_write_miter: FAIL after
                                         miter for bank 1                        1 s``, on that check
   Write visibility                      bank 1's write pin stuck at 0           fails in every run (key ``visible:write``)
   ====================================  ======================================  ==================================================

4 Before the Run
================

Run r33's build folder was still at hand before the release run, in a
folder of its own. Its sums (finding T2) were taken then::

   458da7fba98f4749704b3db656e73809073e8922d8554011abe8bb3bffc9d6bd  jialing_aoa/results/1_synth.v
   26a663e88202e6da83ee06e38f06a2f7ead60509fd732434389337ba43cf2748  jialing_aoa/results/6_final.def
   6f2b5e84f0431bf6264384ba255a13a93f36b2de6819b473fc2abd91368a9dcc  jialing_aoa_eco/6_final.def

Run r32l's build folder gave the same three sums.

5 Release Run
=============

Commit 672a2c8 was cloned into a new folder, its build folder linked to an
empty folder, and ``make signoff`` (``SIGNOFF_FLAGS`` at its default,
``--release``) ran once, alone on the 15-core machine, from 16:21:59 to
17:11:20 UTC, 2,961 s in all, and ended with exit 0. The flow ran at four
threads and the ECO at three, the two sign-off runs went side by side at
``-j 4`` each, the hand-off sessions at two threads and the read-back
sessions at one. The largest process held 10.9 GB. The flow and the ECO
took 5 minutes, the two sign-off runs 28, the own checks 4, the views 3
and the read-back 9.

Both sign-off runs passed with the release bars, every figure within the
record bar of ``runs/signoff.csv``::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        15 of 15 items passed, 95 s
   PASS  coverage     3 of 3 items passed, 155 s
   PASS  mutants      2 of 2 items passed, 1309 s
   PASS  drc          3 of 3 items passed, 1661 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS jialing_aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 1 s
   PASS  frozen       8 of 8 items passed, 284 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS jialing_aoa_eco: 31 passed; not applicable: rebuilt, levels, faults

Both ``report.json`` files say ``"release": true`` with no check left out.
The project's own checks, the view check and the read-back passed::

   RESET-X PASS (netlist): 84 clk_core cycles checked, 1 write, 10 reads
   SCAN PASS (netlist): 10 chains of 919 919 919 919 920 919 919 919 920 202 flops, 953 shift cycles
   starting utilization 45.99% of a 3542.9 x 1759.8 um core, die 3563.20 x 1781.60 um
   check_floorplan: PASS
   SIGNOFF-OWN PASS: check-reset-x check-scan report-clock-tree check-floorplan
   ECO-OWN PASS: check-scan check-reset-x report-clock-tree
   HANDOFF MOVED base -> eco: adc_out[0:191] (192 pins), east met3 -> north met2, x 3323.73 to 3542.69 um
   HANDOFF PASS: every view names the ports of jialing_aoa (base 709, eco 709)
   TOP-READ PASS: 720 figures within 0.050 ns of sign-off (insertion 0.100 ns, reference pin 0.001 ns)

6 Figures
=========

Every sign-off figure of both revisions equals run r33's. The table below
gives them against run r33 and release 1.0 (run r21b).

.. table::

   ==================================  ======================  ======================  ======================
   Figure                              Release 1.0 (r21b)      Run r33 (record)        Run r34 (release)
   ==================================  ======================  ======================  ======================
   Synthesized cells                   60,358                  51,535                  51,535
   Cell area (um2)                     715,292 (ECO 715,297)   673,372 (ECO 673,375)   673,372 (ECO 673,375)
   Die area (um2)                      6,484,609               6,348,197               6,348,197
   Power at ss (mW)                    113.22 (ECO 113.05)     90.63 (ECO 90.46)       90.63 (ECO 90.46)
   Setup slack, func, ss (ns)          +0.934                  +0.361                  +0.361
   Hold slack, func, ff (ns)           +0.122                  +0.1495                 +0.1495
   Setup slack, shift, ss (ns)         +16.607                 +16.598 (ECO +16.599)   +16.598 (ECO +16.599)
   Static IR drop                      0.43% (ECO 0.44%)       0.36% (both)            0.36% (both)
   Wire length (m)                     4.571 (ECO 4.560)       4.464 (ECO 4.455)       4.464 (ECO 4.455)
   Coverage, lines and branches        98.97%, 98.11%          99.00%, 98.69%          99.00%, 98.69%
   Mutants, all modules / control      28 of 30 / 15 of 20     26 of 30 / 15 of 20     26 of 30 / 15 of 20
   Clock tree at ss, insertion, skew   3.323, 0.563 ns         3.432, 0.437 ns         3.432, 0.437 ns
   Port registers about the mean, ss   -0.173 / +0.370 ns      -0.137 / +0.055 ns      -0.137 / +0.055 ns
   Read capture margin, ss / ff        +0.705 / +0.365 ns      +0.712 / +0.341 ns      +0.712 / +0.341 ns
   ECO moved (resized), added          543 (102), 0            519 (82), 0             519 (82), 0
   Read-back, figures and worst        336, 0.049 ns           720, 0.010 ns           720, 0.010 ns
   Verdict                             PASS, release bars      PASS, recorded          PASS, release bars
   ==================================  ======================  ======================  ======================

The cell areas of release 1.0 are the figures recorded in
``runs/signoff.csv`` at c2c6d46, which run r21b held within its record
bar; its other figures are those of the run r21b record.

7 Read-Back
===========

The read-back gave 360 figures in each mode, each within its tolerance::

   func: 360 figures, worst slack difference +0.010 ns (base ss_100C_1v60 liberty cir in hold)
   shift: 360 figures, worst slack difference +0.010 ns (base ss_100C_1v60 liberty cir in hold)

From the netlist with SPEF every figure of both modes agreed within
0.001 ns. From the timing model the output slacks agreed within 0.004 ns
and the input slacks within 0.010 ns, in both modes. The implied
``clk_core`` insertion lay 0.081, 0.046 and 0.021 ns after sign-off's mean
at ss, tt and ff, and the ``clk_axi`` insertion 0.023, 0.008 and 0.005 ns
before it. Each corner's reference pin arrived within 0.0002 ns of
sign-off's. The tables of both modes are in the Jialing-AOA Integration
Notes, section 8. Each of the six hand-off SPEF files equals the sign-off
run's file of its corner apart from the date line.

8 Comparison with Run r33
=========================

The release run's sums::

   458da7fba98f4749704b3db656e73809073e8922d8554011abe8bb3bffc9d6bd  jialing_aoa/results/1_synth.v
   26a663e88202e6da83ee06e38f06a2f7ead60509fd732434389337ba43cf2748  jialing_aoa/results/6_final.def
   6f2b5e84f0431bf6264384ba255a13a93f36b2de6819b473fc2abd91368a9dcc  jialing_aoa_eco/6_final.def

The synthesized netlist and both final DEFs equal run r33's byte for byte
(section 4). Of the hand-off views of both revisions, the abstracts,
netlists, timing models and constraints equal run r33's byte for byte, the
SPEF files apart from the date line, and the GDS files differ only in
their time stamps: KLayout's layout comparison found the same cells,
names and shapes. The layout pictures of run r33 in ``doc/images`` are
therefore those of this layout, and were not drawn again.

9 Documents
===========

The documents' commit D adds this record and the rows of this run to
``runs/runs.csv``, and brings the README, the integration notes, the
specification and the design review to the figures of this run. Release
1.1 is D with the design files of R (finding T1): ``git diff
--name-status 672a2c8`` on D gives::

   M       README.md
   M       doc/design_review.rst
   M       doc/integration.rst
   M       doc/spec.rst
   A       runs/r34_release_1_1.rst
   M       runs/runs.csv

``runs/runs.csv`` is the one file under ``runs/`` that is not new: the
table of runs, to which D only appends rows r34a and r34b. The record bar
``runs/signoff.csv`` is unchanged. D is named in the README by the commit
that adds this record.

10 Not Checked
==============

- Release 1.0 was not rebuilt. Its lock check was run in a clone of
  c2c6d46, and its goals were read against the 1.1 limits from run r21b's
  figures only.
- The pictures were not drawn again, since the DEFs equal run r33's.
- Survivors 4, 93, 96, 97 and 103 are argued from the RTL and not proved,
  and both draws stay at the bar over all modules. No other seed of the
  mutant draw was run.
- The buffer miter's port checks and assumptions stay out of its proofs
  (finding T5).
- No top level placed the abstract or joined its grid, and there is no
  shift-mode timing model.
