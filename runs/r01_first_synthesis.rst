.. ===========================================================================
.. r01_first_synthesis.rst
.. First synthesis count and the LANES decision
.. ===========================================================================

=================================
Run r01: First Synthesis Count
=================================

The complete RTL at commit 8a16c86 was synthesized flat at the slow corner
(ss_100C_1v60, 12.0192 ns, registers kept, clock gates kept) once with each
lane count. The table below gives the counts. Area includes the eight SRAMs
(2,276,000 um2).

.. table::

   =====  =======  =========  ========  ==========  ===========
   LANES  Cells    Registers  WNS (ns)  TNS (ns)    Area (um2)
   =====  =======  =========  ========  ==========  ===========
   1      74,927   7,867      -3.218    -4,061.7    2,892,444
   2      114,860  9,031      -4.939    -8,027.9    3,179,285
   =====  =======  =========  ========  ==========  ===========

One lane comes nearer the planned 37,000 cells, so ``LANES`` is set to 1 and
the latency goal becomes 2,600 cycles.

The count per unit at ``LANES`` = 1 is given below. Every unit but the Jacobi
solver lies near its plan.

.. table::

   =======================  ======  ======
   Unit                     Cells   Plan
   =======================  ======  ======
   adc_stage x2             384     600
   cir_input                373     400
   frame_control            351     300
   antenna_buffer x4        2,610   2,800
   first_path               7,150   4,500
   covariance               6,622   5,000
   jacobi_solver            51,338  10,000
   music_scan               4,380   5,000
   solver_sequencer         371     1,200
   result_queue             440     (in the above)
   axi_regs, crossings      863     2,000
   =======================  ======  ======

Cause
=====

Every failing path lies in the Jacobi lane. The worst runs from one stage
register of the phase vectoring to the next, through four unrolled
micro-rotations, and arrives at 14.56 ns against 11.34 ns required::

   Startpoint u_jacobi_solver/g_lane[0].g_used.u_lane.u_phase.y_stage[0][24]
   Endpoint   u_jacobi_solver/g_lane[0].g_used.u_lane.u_phase.y_stage[1][20]
              14.5604   arrival
              11.3420   required
              -3.2183   slack (violated)

Each micro-rotation costs about 3.5 ns at ss (the sign of y, the add or
subtract select, and a 25-bit carry-propagate add), so the plan's four a
cycle do not fit. A clock missed this far also makes synthesis upsize the
whole design, which explains most of the solver's 51,338 cells (an
area-only synthesis of the same solver gave 16,585).

Fix
===

The lane is rebuilt with two micro-rotations a cycle and registered operand
selection, as the plan allows, with the iteration count that keeps the
one-lane step within 21 cycles and the accuracy shown by the model.

Result
======

Run r02 synthesized the reworked lane with the same script. The one-lane
step is 20 cycles, within the 21-cycle budget, at the same 14 iterations,
so the model's accuracy is unchanged. The table below compares the two runs.

.. table::

   ======================  ========  ========
   Figure                  r01       r02
   ======================  ========  ========
   jacobi_solver cells     51,338    36,848
   Design cells            74,927    60,347
   Registers               7,867     8,822
   WNS, path report (ns)   -3.218    -2.236
   ======================  ========  ========

The path report times every wire by fan-out alone before any repair, and
synthesis reports its own layout estimate as met by 0.29 ns. Placement
decides. The solver stays at 3.7 times its plan, mostly in the unrolled
rotator, the two vectoring units and the gain adders. Folding the two
vectoring units into one, which never run together, is the next saving.
