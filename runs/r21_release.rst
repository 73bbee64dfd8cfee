.. ===========================================================================
.. r21_release.rst
.. Release 1.0 runs of both revisions from clean checkouts
.. ===========================================================================

==================================
Run r21: Release 1.0
==================================

Each attempt below cloned the repository into a new folder, linked an empty
build folder to it and ran ``make signoff``. The target rebuilds the base
layout and the ECO revision from the RTL, signs both off side by side with
``signoff run --release`` at four jobs each, runs the project's own checks
of both revisions, writes the hand-off views of both and reads them back at
a one-instance top against the sign-off runs.

1 First Attempt (r21a)
======================

On commit 272bfa7 the target passed ``--release --record``. Both sign-off runs stopped at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The own checks and the hand-off views of both revisions then passed, and
the read-back failed for want of the sign-off reports::

   SIGNOFF-OWN PASS: check-reset-x check-scan report-clock-tree check-floorplan
   ECO-OWN PASS: check-scan check-reset-x report-clock-tree
   HANDOFF PASS: every view names the ports of jialing_aoa (base 709, eco 709)
   TOP-READ FAIL: base: build/signoff/jialing_aoa/report.json: [Errno 2] No such file or directory
   MAKE_SIGNOFF_EXIT=2   ELAPSED_S=1818

A release run compares its figures with ``runs/signoff.csv`` and cannot
write them. The target now passes ``--release`` alone (commit c2c6d46).

2 Second Attempt (r21b)
=======================

The release commit c2c6d46 was cloned into an empty folder and ``make
signoff`` ran once, from 17:26 to 19:04, 5,879 s in all, and ended with
exit 0. The flow and the ECO took 8 minutes, the two sign-off runs
side by side 70, and the own checks, views and read-back 20.
Both sign-off runs passed with the release bars::

   SIGNOFF PASS jialing_aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jialing_aoa_eco: 31 passed; not applicable: rebuilt, levels, faults
   PASS  record       15 of 15 items passed, 0 s

The project's own checks, the view check and the read-back passed::

   SIGNOFF-OWN PASS: check-reset-x check-scan report-clock-tree check-floorplan
   ECO-OWN PASS: check-scan check-reset-x report-clock-tree
   HANDOFF PASS: every view names the ports of jialing_aoa (base 709, eco 709)
   TOP-READ PASS: 336 figures within 0.050 ns of sign-off (insertion 0.100 ns)

The routed base layout is the one of run r18b, DEF for DEF (SHA-256
230b861f...). The table below gives the main figures of both revisions.

.. table::

   ==========================================  ===============  ===============
   Figure                                      Base             ECO
   ==========================================  ===============  ===============
   Setup slack, func, ss (ns)                  +0.934           +0.934
   Hold slack, func, ff (ns)                   +0.122           +0.122
   Setup slack, shift, ss (ns)                 +16.607          +16.607
   ``clk_core`` mean arrival, ss (ns)          2.958            2.959
   Register clock skew, ss (ns)                0.571            0.571
   Port register window, ss (ns)               0.373            0.372
   Placed cells                                78,194           78,194
   Standard-cell area (um2)                    715,455          715,460
   Wire length (m)                             4.571            4.560
   Power (mW)                                  113.22           113.05
   IR drop, worst rail                         0.43%            0.44%
   DRC violations                              0                0
   Coverage, lines and branches                98.97%, 98.11%   98.97%, 98.11%
   Mutants, all and control                    28/30, 15/20     28/30, 15/20
   ECO cells added, moved, resized             --               0, 543, 102
   ``adc_out`` setup at ss, ECO budget (ns)    +2.350           +2.865
   CIR setup at ss, ECO budget (ns)            +3.139           +3.139
   ==========================================  ===============  ===============

The ECO rows come from the ECO script's report on its extraction, the base
column there being the base layout at the ECO budgets.

The clock-tree report of the base gave 2.760 to 3.323 ns over every
``clk_core`` sink at ss (skew 0.563 ns, 0.262 ns at ff), port registers
from -0.173 to +0.370 ns about the mean, capture registers at least
0.076 ns (ss) and 0.043 ns (ff) ahead of their macros, and a worst SRAM
read capture hold margin of +0.705 ns at ss and +0.365 ns at ff. The ECO
revision's report gave the same margins.

The read-back held every port-group figure of both revisions within
0.050 ns of sign-off. The Liberty view's figures lay within 0.008 ns, and
the netlist's with SPEF within 0.049 ns. The largest, AXI input hold at ff
(+0.121 ns at the top against +0.171 ns), is pessimistic at the top. The
hand-off constraints name the reference pin that the flow chose over both
corners, and at ff its arrival differs from the pin that sign-off chooses
at ff alone, as in run r18. The implied ``clk_core`` insertion lay 0.095 ns
above sign-off's mean at ss, inside the 0.100 ns allowed.

CI passed in a separate clean clone of the same commit, with an empty
home folder, in 892 s. The pictures in ``doc/images`` were made from this
layout with ``make pictures``.

Not run: the shift-mode views are not read back, no top level placed the
abstract or joined its grid, and ``make formal`` ran only in CI.
