.. ===========================================================================
.. r19_handoff.rst
.. Hand-off views of both revisions against sign-off
.. ===========================================================================

=============================================
Run r19: Hand-off Views of Both Revisions
=============================================

The layout of run r14 was rebuilt by ``make final`` and ``make eco`` (four
threads, RTL frozen at 74bae9a), and the timing of both revisions was
signed off with ``--only slack`` into ``build/signoff/slack`` and
``build/signoff/slack_eco``. Both runs gave the figures of run r14::

   SIGNOFF PARTIAL jialing_aoa: figures: setup_slack_ns=0.93881 hold_slack_ns=0.040295
   SIGNOFF PARTIAL jialing_aoa_eco: figures: setup_slack_ns=0.93881 hold_slack_ns=0.039672

``make -j2 handoff`` then wrote the views of both revisions and checked
them, and ``make -j2 handoff-read`` read them back at a one-instance top.

1 Parasitics
============

Until this run the hand-off SPEF came from the router's own extraction,
which read 4.4% more net capacitance than OpenRCX with the same rules.
The sign-off timing run's scripts show how it extracts: OpenROAD reads the
final DEF with the platform's technology LEF, sets each via layer's
resistance to the kit's nominal technology LEF, and runs OpenRCX with the
kit's max, nominal and min rules for ss, tt and ff. The hand-off now
extracts the same way in a script of its own, and the six SPEF files were
identical to the sign-off run's, apart from the date line::

   base max vs signoff ss_100C_1v60: 0 differing lines
   eco min vs signoff ff_n40C_1v95: 0 differing lines

The constraints were also written by OpenROAD from the DEF for a time,
and then named sign-off's own reference pins. The router's pins lie within
1 ps of sign-off's mean at ss and within 0.019 ns at tt and ff, and gave
13 failing figures against 17, so the router writes them again. The
written SDC had lost the SRAM derate, which is now carried over.

2 Read-Back
===========

The table below gives the worst setup and hold at the top against
sign-off, as the top's slack less sign-off's in ns. The netlist figures are
the block's worst paths, and the model figures the worst port paths.

.. table::

   ========  =============  ========  ========  ========  ========
   Revision  Corner         Netlist   Netlist   Model     Model
                            setup     hold      setup     hold
   ========  =============  ========  ========  ========  ========
   base      ss_100C_1v60   +0.000    -0.001    +0.000    -0.001
   base      tt_025C_1v80   -0.009    +0.008    +0.001    +0.000
   base      ff_n40C_1v95   +0.000    +0.009    -0.001    +0.000
   ECO       ss_100C_1v60   +0.000    -0.000    +0.000    -0.001
   ECO       tt_025C_1v80   -0.015    +0.014    +0.001    +0.000
   ECO       ff_n40C_1v95   +0.000    +0.018    -0.023    +0.000
   ========  =============  ========  ========  ========  ========

Four faults of the first read-back were mended on the way. The model's
arcs carry the block's derates, and were derated again by the SDC until
the model was exempted. Sign-off derates the reference pin's arrival, so
the insertion added to a budget takes the late or early derate, which
moved every model port slack by 5% of the insertion (0.15 ns at ss). With
``read_spef -path``, 703 port nets were partly unannotated, and the input
paths read up to 0.41 ns short (``axi_araddr[2]``, +7.987 against
+7.580 ns). Read as the top's own SPEF, the same path gave +7.5805 ns. The
``scan_out`` nets then still had no wire, because the netlist joins them
to inner nets by ``assign``, and read up to 0.241 ns optimistic until
those nets took the ports' names.

The table below gives the failing figures of the saved read-backs, before
and after those fixes. The first read-back, without the model's exemption,
was not kept.

.. table::

   ==============================================  ==========  ==========
   Read-back                                       Failing     Largest
   ==============================================  ==========  ==========
   Insertion not derated, ``read_spef -path``      125         0.417
   Insertion derated, top's own SPEF               40          0.241
   ``scan_out`` nets named as their ports          17          0.105
   Constraints by the router again                 13          0.105
   ==============================================  ==========  ==========

The comparison still fails on 13 of 312 port-group figures, all of them
from the timing model's outputs, at most -0.105 ns on output hold::

   TOP-READ FAIL: eco ss_100C_1v60 liberty adc_out out hold: +0.701 against +0.806 ns (-0.105, tolerance 0.050)

Each of them makes the top pessimistic, and their cause was not traced in
this run. Run r20 traced them to the model's exemption from the derate,
whose arcs turned out to carry none, and to the output budgets' insertion,
which was derated the wrong way round.
With OpenROAD's constraints, the base revision's pin sat 0.033 ns before
sign-off's mean at tt and ff, and four more figures of the netlist at ff
failed (``rst_core_n`` setup +0.093 ns). The netlist figures at tt and ff
now differ by the router's pin, which lies 0.009 ns (base) and 0.014 to
0.019 ns (ECO) after the mean there. The Jialing-AOA Integration Notes,
section 8, list the differences with their signs. The implied clk_core
insertion was 3.066 ns at ss, 0.090 ns after sign-off's mean of 2.976 ns,
within the tolerance of 0.1 ns.

3 Checks Seen to Fail
=====================

The view check passed on both sets and named the moved pins::

   HANDOFF MOVED base -> eco: adc_out[0:191] (192 pins), east met3 -> north met2, x 3361.45 to 3580.41 um
   HANDOFF PASS: every view names the ports of jialing_aoa (base 709, eco 709)

Given the base DEF for the ECO views, it failed::

   HANDOFF FAIL: eco: jialing_aoa.lef: pin adc_out[0] is not on met3
   HANDOFF FAIL: eco: jialing_aoa.gds: label adc_out[134] is on met2, the layout has met3
   HANDOFF FAIL: eco: moved pins differ from 'adc_out\[[0-9]+\]': 0 moved unexpectedly (), 192 expected moves missing (adc_out[0:191])

The first version of the LEF check also failed on a correct LEF, whose
``RECT`` lines it did not read, before it was mended. The read-back
comparison, given the ECO's reads with the base sign-off run, failed on
20 figures, among them::

   TOP-READ FAIL: eco ss_100C_1v60 netlist adc_out out setup: +2.987 against +4.699 ns (-1.712, tolerance 0.050)

4 Times and Open Items
======================

``make -j2 handoff`` took 4 min 54 s, and ``make -j2 handoff-read``
2 min 17 s. The six extractions take about 1 minute each, so a serial run
takes about 9 minutes (not measured).

Not done or not checked:

- The 13 port-group differences above were open at the end of this run,
  and ``make handoff-read`` exited non-zero (mended in run r20).
- The shift-mode views were checked for their ports only, and were not
  read back.
- No top level has placed the abstract or joined its grid. The IR-drop
  share in the integration notes rests on run r14's figure alone.
- The SRAM paths in every view rest on the typical-only SRAM model and are
  estimates.
