.. ===========================================================================
.. r10_eco.rst
.. ECO revision on the routed base database
.. ===========================================================================

==========================
Run r10: ECO Revision
==========================

The ECO revision moves the ``adc_out`` pins to the north edge and tightens
the CIR input delay from 4.8 to 6.0 ns and the ``adc_out`` output delay from
4.2 to 6.6 ns (section 11.11 and section 12.3 of the Jialing-AOA
Specification). The ECO target ran on a copy of the routed base layout of
run r07b (commit 5237d91), with the base database taken as built::

   make -f Makefile -f tools/eco.mk eco -o $PWD/build/jialing_aoa/results/6_final.odb

Its sign-off configuration was then run with ``--only
slack,electrical,clocks,frozen,sdc``. The ECO script took about a minute on
three threads.

Before
======

Run r10a timed the base layout, with the pins where they were, against the
ECO constraints (``signoff run signoff/jialing_aoa_eco.toml -D
layout=build/jialing_aoa/results --only slack,electrical,clocks``). All
three checks passed, and the ECO script's own report on the flow's
parasitics gave::

   # func, base layout at the ECO budgets, flow parasitics
   slow  setup  worst    0.598  adc_out    2.512  cir    3.075
   slow  hold   worst    0.364  adc_out    0.541  cir    0.416
   fast  setup  worst    4.123  adc_out    4.123  cir    4.813
   fast  hold   worst    0.088  adc_out    0.131  cir    0.091

The tighter budgets break no path. The CIR inputs are registered at their
pins, and the east stage stands in the north-east corner, so the new pins are
nearer to it than the old ones. What the new pins break is the base layout's
repeater chains, which carry each bit up to 900 um south along the east edge
in one to six buffers and inverters. Left in place, every bit would run
south and back north.

Fix
===

The ECO keeps every chain and spreads its cells on the line from the bit's
flip-flop to its new pin. Only those cells are legalized, with every other
cell locked, and only their nets lose their wires and are routed again by an
incremental global route and the router's incremental detailed route. No
cell is added, resized or removed, and no flip-flop moves.

The first run (r10b) spread the cells evenly, so the flip-flop drove half a
segment plus its scan successor. Sign-off failed on one net::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 3 pins over; worst output561/A 0.7545 ns (at most 0.75),
              u_adc_east.q[189]$_DFF_P_/Q 0.7545 ns (at most 0.75)

Bit 189 has a single buffer, so the flip-flop drove about 280 um of its
570 um. The flip-flop's segment is now half as long as the others. The
frozen check of that run also listed the 568 moved cells, which now stand in
a list that the ECO script writes for the configuration. Antenna diodes are left out of it,
because the check counts them with the fill and failed on three listed names
that matched no change.

After
=====

Run r10c, on the final scripts, passed slack, electrical, clocks, sdc and
frozen::

   PASS  frozen       8 of 8 items passed
         note: placement: frozen.except allows 568 changes
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed

The table below compares the base layout at the ECO budgets with the ECO
layout. Slack figures are sign-off's, with the port paths from the ECO
script's report on the flow's extraction.

.. table::

   ==================================  ==============  ==============
   Figure                              Before (r10a)   After (r10c)
   ==================================  ==============  ==============
   Setup slack, func, ss (ns)          +0.751          +0.757
   Setup slack, func, ff (ns)          +4.215          +4.215
   Hold slack, func, ss (ns)           +0.370          +0.370
   Hold slack, func, ff (ns)           +0.089          +0.089
   Setup slack, shift, ss (ns)         +16.280         +16.274
   Setup slack, shift, ff (ns)         +18.206         +18.206
   Hold slack, shift, ss (ns)          +0.370          +0.370
   Hold slack, shift, ff (ns)          +0.089          +0.089
   ``adc_out`` setup, ss (ns)          +2.512          +2.833
   ``adc_out`` hold, ff (ns)           +0.131          +0.172
   ``cir_*`` setup, ss (ns)            +3.075          +3.075
   ``cir_*`` hold, ff (ns)             +0.091          +0.091
   Port registers from the mean (ns)   0.243           0.243
   Clock skew, registers, ss (ns)      0.711           0.703
   Cells added, resized, removed       ..              0, 0, 0
   Cells moved                         ..              568 and 3 diodes
   Nets rerouted                       ..              762
   Router violations                   0               0
   Antenna violations (router)         0               0
   ==================================  ==============  ==============

The router rerouted two nets beside the 760 whose wires were removed:
``net1621`` and the ``clk_core`` leaf net ``clknet_leaf_220_clk_core_centre_net``,
which serves 24 east-stage flip-flops. That leaf moved the ``clk_core`` mean
arrival at ss by 0.5 ps and the registers' skew by 8.6 ps. The clock-tree
cells, places and sinks are unchanged, as the frozen check confirms.

The sdc check holds the ECO's own targets. Run with the ECO configuration
on the base layout and the base constraints, it failed as it should::

   FAIL  sdc          19 of 21 items passed
         fail input_delay/func: cir_data[0], cir_data[100], cir_data[101] and 130 more: [0, 4.8] ns
              against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 6)
         fail output_delay/func: adc_out[0], adc_out[100], adc_out[101] and 189 more: [0, 4.2] ns
              against the mean clock arrival at ss_100C_1v60 (min at most 0, max at least 6.6)

The project's scan shift check passes on the ECO netlist with the base chain
order::

   SCAN PASS (netlist): 10 chains of 957 958 958 958 957 958 958 958 958 202 flops, 991 shift cycles

Runs r10a to r10c did not run the whole sign-off of the ECO revision. They
were made on the base layout of run r07b, not on a base rebuilt from the
current commit. The runs below were.

Run r10d: Base of Run r08
=========================

The same scripts ran with ``make eco`` on the base layout of run r08
(commit 74bae9a), and its whole sign-off failed one check::

   FAIL  electrical   17 of 19 items passed
         fail slew/func/ss_100C_1v60: 22 pins over; worst adc_out[185] 1.017 ns (at most 0.75),
              hold31029/X 1.016 ns (at most 0.75)

All 22 were output pins driven by the last cell of a chain, a ``buf_1``
that hold repair had put beside the old pin. Spread evenly, such a cell
drove up to 40% of the new distance and the 20 fF port load. The sign-off
run was stopped after this check.

The ECO now sizes each segment by the drive of the cell that feeds it (the
number at the end of the cell's name, with the flip-flop counted as 1), and
every drive-1 cell of a chain takes the drive-2 cell of the same function.
The frozen check's exceptions list the resized cells with the moved ones.

Run r10e: Base of Run r12
=========================

Run r10e ran ``make eco`` on the base layout of run r12 (commit 36fe050)
with the ECO scripts of commit 2c04604. The ECO script's report on the
flow's extraction gave::

   # func, base layout at the ECO budgets, flow parasitics
   slow  setup  worst    0.926  adc_out    2.419  cir    3.191
   slow  hold   worst    0.309  adc_out    0.729  cir    0.653
   fast  setup  worst    4.074  adc_out    4.074  cir    4.850
   fast  hold   worst    0.133  adc_out    0.213  cir    0.165
   # func, ECO layout at the ECO budgets, extracted
   slow  setup  worst    0.926  adc_out    2.928  cir    3.191
   slow  hold   worst    0.309  adc_out    0.629  cir    0.653
   fast  setup  worst    4.217  adc_out    4.284  cir    4.850
   fast  hold   worst    0.133  adc_out    0.201  cir    0.165

The ECO moved 540 cells, resized 102 of them and added or removed none,
and sign-off counted 733 rerouted nets. The router and its antenna check
ended with no violation. Sign-off's slack, electrical, clocks, frozen and
sdc checks passed::

   PASS  frozen       8 of 8 items passed
         note: netlist: frozen.except allows 102 changes
   PASS  electrical   19 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed

The project's own checks passed on the ECO's netlist and DEF
(``make eco-own``)::

   SCAN PASS (netlist): 10 chains of 957 958 958 958 957 958 958 958 958 202 flops, 991 shift cycles
   RESET-X PASS (netlist): 84 clk_core cycles checked, 1 write, 10 reads
   clock_tree_report: PASS

The clock-tree report gave the base's figures, 2.566 to 3.117 ns of
``clk_core`` insertion at ss (skew 0.551 ns), every SRAM capture register
at least 0.134 ns ahead of its macro at ss and 0.062 ns at ff, and the port
registers within -0.147 and +0.312 ns of the mean arrival at ss.


The whole sign-off of the ECO revision (``signoff run
signoff/jialing_aoa_eco.toml -j 8 --record``, 64 minutes) then passed on
this layout::

   SIGNOFF PASS jialing_aoa_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   figures: bench_latency_cycles=1507 synth_cells=60358 cell_area_um2=7.1188e+05
            wire_length_um=4.5426e+06 power_mw=112.76 period_ns=12.019
            setup_slack_ns=0.99274 hold_slack_ns=0.12255
   PASS  frozen       8 of 8 items passed
         note: netlist: frozen.except allows 102 changes
         note: pins: frozen.except allows 192 changes
   PASS  equiv        6 of 6 items passed
   PASS  drc          3 of 3 items passed

The table below gives the ECO's figures against the base layout of run r12
timed at the ECO budgets (sign-off's slack, electrical and clocks checks on
the base, with the pins unmoved, passed as well).

.. table::

   ==================================  ==============  ==============
   Figure                              Before (r12)    After (r10e)
   ==================================  ==============  ==============
   Setup slack, func, ss (ns)          +0.993          +0.993
   Hold slack, func, ff (ns)           +0.123          +0.123
   Setup slack, shift, ss (ns)         +16.447         +16.447
   ``adc_out`` setup, ss (ns)          +2.419          +2.928
   ``adc_out`` hold, ff (ns)           +0.213          +0.201
   ``cir_*`` setup, ss (ns)            +3.191          +3.191
   ``cir_*`` hold, ff (ns)             +0.165          +0.165
   Cells added, removed                ..              0, 0
   Cells moved, resized                ..              540, 102
   Nets rerouted                       ..              733
   Power (mW)                          112.95          112.76
   DRC, router violations              0, 0            0, 0
   ==================================  ==============  ==============

The port rows come from the ECO script's report on the flow's extraction,
the rest from sign-off.
