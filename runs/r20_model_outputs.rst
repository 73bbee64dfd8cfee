.. ===========================================================================
.. r20_model_outputs.rst
.. Timing model outputs at the top traced and mended
.. ===========================================================================

=============================================
Run r20: Timing Model Outputs at the Top
=============================================

Run r19 left 13 of the 312 port-group figures of the read-back failing,
all of them outputs timed from the Liberty views and all pessimistic. This
run reads the same views of run r19 (the layout of run r14) against the
same two sign-off runs. No view and no layout was rebuilt.

1 Paths
=======

One output hold path and one output setup path were reported with
``-format full_clock_expanded`` at ss, in the Liberty session of the
read-back and in an OpenSTA session that loads the sign-off run's database
with the base SPEF (identical to sign-off's apart from the date line) and
the functional constraints. The second session gave sign-off's slacks
(``adc_out[153]`` hold +0.8616 ns, setup +6.3305 ns). The hold path of
``adc_out[153]`` read as follows::

   sign-off   0.0624  ^ clk_core (in)
              3.7389  v adc_out[153] (out)                data arrival
              2.8273  ^ u_music_scan.sum_imag[11]$_DFF_P_/CLK (reference pin, early)
              2.8773    data required time                 slack 0.8616
   model      0.0622  ^ clk_core (in)
              3.9355  v u_block/adc_out[153] (jialing_aoa)  data arrival
              3.2196    output external delay (1.05 * 3.0663)
              3.2696    data required time                 slack 0.6659

The setup path of the same port took the reference pin's late arrival
(3.1249 ns) in sign-off, while the top's SDC had added 0.95 times the
insertion. CRPR was zero in both.

2 Cause
=======

Two faults of the read-back made the difference, with opposite signs.

The top's SDC derated the insertion in the output budgets the wrong way
round, late (1.05) in ``-min`` and early (0.95) in ``-max``. Sign-off takes
the reference pin's early arrival (0.95 times the mean of 2.976 ns) for
hold and its late arrival (1.05 times) for setup, for outputs as for
inputs. Each output slack therefore lost 10% of the mean arrival, 0.298 ns
at ss.

The model's clock-to-output arcs carry no derate. The early and late tables
of every output differ by at most 0.0095 ns at ss, and the min arc of
``adc_out[153]`` (3.8733 ns) is sign-off's early path from the clock port
(3.6765 ns) divided by 0.95. Run r19 had exempted the model from the top's
derate on the belief that its arcs were derated already, so each output
path gained 5% of its clock-to-output delay back, 0.19 to 0.21 ns at ss.
The compare script moved each slack to sign-off's mean arrival with the
same swapped derate, which left both terms in the figures.

The terms of ``adc_out[153]`` hold, as the top's slack less sign-off's,
are -0.2976 ns (insertion) and +0.1966 ns (arc, with 0.0002 ns from the
clock port's slew), -0.101 ns in all. For ``res_data[11]`` hold they are
-0.2976 and +0.2073 ns, -0.090 ns in all. The net difference shrinks
with the port's clock-to-output delay and with the corner's insertion, so
only ss and tt failed and the inputs, which had neither fault, agreed.

3 Fix
=====

The read-back script now derates the insertion late in every ``-max``
budget and early in every ``-min`` budget, and leaves the SDC's
design-wide derate on the model. The compare script moves the slacks with
the same derates. The six Liberty sessions were run again with
``scripts/top_read.tcl`` directly, and ``scripts/compare_top.py`` on all
twelve reads. The six netlist sessions were also run again and gave the
same figures, because the change touches the Liberty sessions alone. The
hold path above now reads::

   model      0.0622  ^ clk_core (in)
              3.7418  v u_block/adc_out[153] (jialing_aoa)  data arrival
              2.9630    data required time                 slack 0.7788
   TOP-READ PASS: 336 figures within 0.050 ns of sign-off (insertion 0.100 ns)

Moved to sign-off's mean arrival, the slack is +0.865 against +0.862 ns.

The table below gives the model's port-group figures of both revisions at
all three corners before and after, as the top's slack less sign-off's.

.. table::

   ============  ============  ==================  ============  ==================
   Figures       r19 failing   r19 range (ns)      r20 failing   r20 range (ns)
   ============  ============  ==================  ============  ==================
   Output hold   10 of 30      -0.105 to +0.000    0 of 30       -0.001 to +0.003
   Output setup  3 of 30       -0.062 to +0.019    0 of 30       -0.010 to +0.000
   Input hold    0 of 48       -0.001 to +0.006    0 of 48       -0.001 to +0.006
   Input setup   0 of 48       -0.003 to +0.001    0 of 48       -0.003 to +0.001
   ============  ============  ==================  ============  ==================

4 Checks Seen to Fail
=====================

Given the ECO's reads with the base sign-off run, the comparison failed on
14 figures, among them::

   TOP-READ FAIL: eco ss_100C_1v60 liberty adc_out out setup: +2.978 against +4.699 ns (-1.721, tolerance 0.050)

Given the Liberty reads of run r19 with the corrected compare script, it
failed on 15 figures, at most -0.114 ns (ECO ``adc_out`` hold at ss).

Not done or not checked:

- The derate of the model's arcs was found from the tables and the two
  path reports. How the model writer treats derates was not read from its
  own documentation.
- The shift-mode views are still not read back, and no top level has
  placed the abstract.
- The sign-off runs' own parasitics folder was empty, so the sign-off
  session above read the hand-off SPEF, which run r19 found identical.
