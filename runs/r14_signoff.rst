.. ===========================================================================
.. r14_signoff.rst
.. Whole sign-off of both revisions on the clock tree of run r13
.. ===========================================================================

===========================================
Run r14: Sign-off of Both Revisions
===========================================

The layout of run r13f (clock tree hooks of commit 36dddb8, RTL frozen at
74bae9a, four threads) was signed off whole, and the ECO scripts of commit
2c04604 were run on it by ``make eco`` (run r10f) and signed off with their
own configuration. Both runs used ``-j 4 --record`` side by side, and each
took about an hour. The project's own checks ran with ``make signoff-own``
and ``make eco-own``, and the hand-off views with ``make handoff``.

1 Base Revision
===============

Every check passed::

   SIGNOFF PASS jialing_aoa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_latency_cycles=1507 synth_cells=60358 die_area_um2=6.4846e+06
            core_area_um2=6.3695e+06 cell_area_um2=7.1529e+05 wire_length_um=4.5696e+06
            power_mw=113.22 period_ns=12.019 setup_slack_ns=0.93881 hold_slack_ns=0.040295

The table below compares it with run r12, the layout before the clock
changes of run r13.

.. table::

   ======================================  ===========  ===========
   Figure                                  r12          r14
   ======================================  ===========  ===========
   Setup slack, func, ss (ns)              +0.993       +0.939
   Hold slack, func, ff (ns)               +0.123       +0.040
   Setup slack, shift, ss (ns)             +16.447      +16.634
   ``clk_core`` mean arrival, ss (ns)      2.899        2.976
   Register clock skew, ss (ns)            0.603        0.554
   Port register window, ss (ns)           0.398        0.360
   Clock pin slew, worst (ps)              106.3        113.5
   Placed cells                            77,915       78,160
   Standard-cell area (um2)                711,870      715,292
   Power (mW)                              112.95       113.22
   IR drop, worst rail                     0.43%        0.43%
   ======================================  ===========  ===========

The worst hold path at ff is an ADC input register (``adc_in[51]`` to
``u_adc_west.q[51]``, +0.040 ns). Its cause was not traced.

2 ECO Revision
==============

The ECO moved 543 cells, resized 102 of them, added or removed none and
rerouted 738 nets, and its sign-off passed every check::

   SIGNOFF PASS jialing_aoa_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: power_mw=113.04 period_ns=12.019 setup_slack_ns=0.93881 hold_slack_ns=0.039672

The ECO script's report on its extraction gave +2.840 ns of setup at ss on
``adc_out`` (against +2.303 ns on the base at the ECO budgets) and
+3.135 ns on the CIR inputs.

3 Own Checks
============

Every own check passed on both revisions::

   SIGNOFF-OWN PASS: check-reset-x check-scan report-clock-tree check-floorplan
   ECO-OWN PASS: check-scan check-reset-x report-clock-tree
   HANDOFF PASS: every view names the 709 ports of jialing_aoa

The clock-tree report, with the kit's maximum RC rules at ss, gave the
figures of run r13f on the base: 2.783 to 3.328 ns of ``clk_core``
insertion and 0.545 ns of skew at ss, 0.257 ns at ff.
