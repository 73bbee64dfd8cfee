.. ===========================================================================
.. r13_clock.rst
.. Gate feeds for deep gates and SRAM clocks on branch nets
.. ===========================================================================

========================================================
Run r13: clk_core Skew With the Kit's Maximum RC Rules
========================================================

The clock script now extracts the routed layout with the kit's maximum RC
rules at ss and its minimum rules at ff, as sign-off pairs them. On the
routed layout of main (run r12, the layout of r09f) it measured a
``clk_core`` skew of 0.622 ns at ss, over the specification's 0.6 ns. Runs
r13a to r13f start from the placement of r12 and change only the clock tree
hooks. Runs r13c, r13e and r13f were routed, taken to the final stage and
measured with the clock script on the routed DEF.

1 Causes
========

The earliest and latest sinks of r12 were traced stage by stage with the
script's parasitics. Two causes set the latest sinks, and the earliest sinks
(the result queue entries, 2.693 ns) were left as they were.

1.1 Gates on a Fourth-Level Net
-------------------------------

The hoisting hung two covariance gates (``g_pair[0]``, ``g_pair[1]``) on
``clknet_4_7_0``, and the accumulator gate on ``clknet_4_0_0``. The feed rule
covered only the centre net and the two levels below it, so those branches
kept the gates' wires. The lines below trace ``u_result_queue.res_valid``
at ss::

   clkbuf_4_7_0_clk_core_centre_net/A   inv_16 (1697, 490)  1.881 ns
   clkbuf_5_17_0_clk_core_centre_net/A  inv_8  (1619, 900)  2.210 ns  slew 0.499 ns
   clkbuf_leaf_658_clk_core_centre_net/A inv_12 (1566, 465) 3.071 ns  slew 0.402 ns
   u_result_queue.res_valid/CLK                             3.287 ns

The registers below that branch (``res_valid``, ``u_cross_result.sent[0]``,
``tail[0]``, ``stored[0]``) came at 3.29 ns and set the port window at
+0.392 ns. The three gated branches themselves came 0.15 to 0.24 ns late.

1.2 SRAM Clocks With No Early Leaf Near Them
--------------------------------------------

The far clock pins (``clk1``) of the southern macros lie beside the registers
region, whose leaves come about 0.15 ns after the rest. No leaf there was
early enough for the aim, so the pick took leaves up to 874 um away. The
macros then came 0.23 to 0.41 ns after their capture registers, and
``g_antenna[1]`` bank 1 ``clk1`` was the latest sink (3.314 ns).

2 Changes
=========

The following changes were made to the clock tree hooks.

1. Every gate that the hoisting hangs on a branch net above the leaves is
   fed from the root. Gates from the fourth level down get a feed of their
   own, because in r13b their wires on the region's feed made its 14 gates
   0.04 ns later.
2. For each free leaf, the nearest branch net above it with the leaves'
   polarity is kept as a candidate, timed at the input of the cell it feeds.
   An SRAM clock pin takes such a net only when no leaf brings it within
   0.1 ns of its aim (0.3 ns after its latest capture register on the
   buffer model).
3. A clock leaf whose loads are all clock pins, most of them in one region
   and the rest in none, moves to the centre of its loads and joins that
   region's group.

Run r13e also added a term of 0.3 ns/mm squared to the SRAM buffer model,
fitted to the lateness of the long SRAM clocks of r12. The macros hung on
branch nets then came out as their estimates had foretold without it, so
the term only made them early. ``g_antenna[2]`` bank 1 ``clk1`` came 3 ps
before its latest capture register, and the term was dropped in r13f.

3 Results
=========

The table below gives the clock script's figures on the routed layouts. The
flow's setup slack is its estimate after the tree. Lead is the macro less its
latest capture register, for the worst port.

.. table::

   ====================================  ==========  ==========  ==========  ==========
   Figure                                r12         r13c        r13e        r13f
   ====================================  ==========  ==========  ==========  ==========
   ``clk_core`` insertion, ss (ns)       2.693 to    2.780 to    2.786 to    2.783 to
                                         3.314       3.484       3.326       3.328
   ``clk_core`` skew, ss (ns)            0.622       0.704       0.541       0.545
   ``clk_core`` insertion, ff (ns)       0.957 to    0.983 to    0.986 to    0.984 to
                                         1.264       1.272       1.245       1.241
   ``clk_core`` skew, ff (ns)            0.307       0.289       0.259       0.257
   ``clk_axi`` skew, ss (ns)             0.344       0.357       0.332       0.332
   ``clk_core`` port registers, ss (ns)  -0.178 to   -0.162 to   -0.172 to   -0.169 to
                                         +0.392      +0.303      +0.347      +0.356
   ``clk_core`` port registers, ff (ns)  -0.116 to   -0.108 to   -0.115 to   -0.112 to
                                         +0.132      +0.096      +0.112      +0.115
   SRAM capture lead, worst, ss (ns)     0.134       0.154       -0.003      0.073
   SRAM capture lead, worst, ff (ns)     0.065       0.067       0.005       0.043
   Flow setup slack after the tree (ns)  +0.57       +0.68       +0.63       +0.54
   Clock script                          fail        fail        fail        pass
   ====================================  ==========  ==========  ==========  ==========

Run r13c had changes 1 and 3 and the model term. Its registers came no later than
3.281 ns, but the southern macros stayed on far leaves and ``g_antenna[1]``
bank 1 ``clk1`` came at 3.484 ns. Runs r13a, r13b and r13d ran the clock tree
stage alone and were judged on its log. In r13d every branch net was offered
with the leaves, and 11 of the 16 macros took one 610 to 930 um away, so
change 2 keeps them for the pins that no leaf serves.

In r13f the latest sinks are the ``res_valid`` registers again (3.328 ns,
+0.356 ns from the mean) and the earliest the result queue entries
(2.783 ns). Global route left an overflow of 4 tracks and the router no
violation.

Sign-off ran its slack, electrical and clocks checks on the final layout
of r13f, and all three passed. The table below sets its figures beside those
of r09f, whose layout r12 is. The worst hold path is now an ADC input
register::

   hold/func/ff_n40C_1v95: 0.040295 ns (at least 0), adc_in[51] to
        u_adc_west.q[51]$_DFF_P_/D

.. table::

   =======================================  ==========  ==========
   Figure                                   r09f        r13f
   =======================================  ==========  ==========
   Setup WNS, func, ss (ns)                 +0.993      +0.939
   Hold WNS, func, ff (ns)                  +0.123      +0.040
   Slack check                              pass        pass
   Electrical check                         pass        pass
   Clocks check                             pass        pass
   ``clk_core`` port window, ss (ns)        0.398       0.360
   ``clk_core`` register skew, ss (ns)      0.603       0.554
   ``clk_core`` mean register arrival, ss   2.899       2.976
   (ns)
   Worst clock pin slew, tt (ps)            106.3       113.5
   =======================================  ==========  ==========

4 Not Met and Not Checked
=========================

- The share of change 3 was not measured on its own. It was in every routed
  run, and r13a, which had it without changes 1 and 2, was not routed.
- The SRAM capture lead fell from 0.134 to 0.073 ns at ss and from 0.065 to
  0.043 ns at ff. The eight macros on branch nets hang on wires of 0.7 to
  1.5 mm, and their slew was checked only by sign-off's electrical check.
- The hold margin at ff fell from 0.123 to 0.040 ns, on an ADC input
  register, and was not traced.
- The result queue entries (2.783 ns) and the ``res_valid`` branch
  (3.328 ns) still set the skew. An extra delay buffer on the entry gates
  was not tried.
- The whole sign-off was not run on r13f. DRC, LVS, antennas, equivalence,
  IR drop and the rest were not checked.
