.. ===========================================================================
.. r32_candidate_clock.rst
.. Clock tree of the shared-vectoring candidate
.. ===========================================================================

=====================================================
Run r32: Clock Tree of the Shared-Vectoring Candidate
=====================================================

The shared-vectoring candidate (one vectoring pipeline for the Jacobi lane's
phase and angle, run r31) passed its sign-off checks of the layout but
failed the clock-tree report on the extracted routed layout. This run
traced the latest and earliest sinks and changed the hook after the tree
(``flow/post_cts.tcl``) in steps. Each step was judged on the hook's own
estimates at the tree stage, and the routed ones with ``make final`` and
``make report-clock-tree``, at four threads. The synthesis that the head
commit repeats gave a netlist identical to that of run r31, so the placement
is the same in every layout below. The hook's changes are kept with the
candidate on the branch ``candidate-shared-vectoring`` (commits 4043978 to
f87c01b), not in release 1.1.

1 Cause
=======

The report on the layout of run r31 read::

   clk_core  ss  8289  3.633  2.822  0.811
   FAIL clk_core insertion 3.633 ns at ss over 3.50 ns
   FAIL clk_core skew 0.811 ns at ss over 0.60 ns
   FAIL g_antenna[2]...g_bank[0].u_sram.u_macro clk0: capture lags the macro by 0.003 ns at ff

The registers alone spanned 2.822 to 3.317 ns, and the four latest sinks
were SRAM clk1 pins (3.460 to 3.633 ns). The clk1 pins sit at the north and
south edges of the die, 0.5 to 1.2 mm from the nearest tree branch. The
hook hangs each macro's gate on a net with the polarity of the registers,
and between the third level of the tree (1.6 to 1.8 ns) and the last but
one (2.5 to 2.8 ns) there is no such net. Behind the gate (about 0.39 ns), the
buffer and the long wire (0.39 to 0.48 ns), the clk1 macros came 0.25 to
0.4 ns after their capture registers, which are themselves the latest free
registers (3.05 to 3.24 ns, at the far ends of the tree). The hook had
foretold this: for ten of the sixteen pins its best choice was already 0.13
to 0.31 ns over its aim. The path of the latest macro was::

   clkbuf_7_34__f_clk_core_centre_net  inv_16     2.761 ns
   ...u_clock1_gate.u_cell             sdlclkp_2  3.150 ns
   sram_clock19216                     clkbuf_16  3.543 ns, 554 um of wire
   g_antenna[3]...g_bank[1]...u_macro/clk1        3.633 ns

The earliest sinks were registers by the centre buffer
(``u_frame_control.next_frame``, 2.822 ns) and the gated branch of
``u_first_path.u_quotient_gate`` (2.836 ns). The gated branches were
balanced on placement estimates, which differed from extraction by region.
Against the free registers, most branches of the solver region came out
0.1 to 0.32 ns later than estimated, while the quotient branch of the
first-path detector and those of the result queue came within 0.03 ns of
their estimates. Over every sink, placement
estimates correlated with extraction at 0.63 (error 0.096 ns standard
deviation), and estimates on global routes at 0.93 (0.041 ns, layout of
run r32d).

2 Fixes
=======

The table below gives each routed layout at ss from the clock-tree report.
Layouts judged at the tree stage alone are marked "tree", and their
estimates are given in the text.

.. table::

   ======  ===========================================  ======  ========  =====  ============
   Run     Change                                       Latest  Earliest  Skew   Lag at ff
                                                        (ns)    (ns)      (ns)   (ns)
   ======  ===========================================  ======  ========  =====  ============
   r31     candidate as laid out                        3.633   2.822     0.811  +0.003
   r32a    SRAM gates on nets of the other polarity     tree    tree      tree   tree
           through an inverter, delay buffers
   r32b    inverter counted at 0.03 ns                  3.470   2.842     0.627  +0.014
   r32c    clkinv_2, one macro per net, two buffers     tree    tree      tree   tree
           at most, buffer for ff under 0.04 ns
   r32d    clk0 pins aim 0.2 ns, ff check at 0.03 ns    3.479   2.832     0.647  -0.001
   r32e    branches and leaves judged again on          3.527   3.021     0.506  -0.013
           global routes after repair
   r32f    r32e with tree cells resized from 0.2 ns     tree    tree      tree   tree
           and capture leaves kept within 0.3 ns
   r32g    r32e with the macros hung on global routes   tree    tree      tree   tree
   r32h    late macros hung one tree cell higher        tree    tree      tree   tree
           with a measured delay cell
   r32i    tree cells above the late macros resized     3.435   2.987     0.449  -0.019
           on global routes
   ======  ===========================================  ======  ========  =====  ============

Runs r32a to r32c used intermediate settings of the hook, and commit
4043978 holds those of run r32d. Run r32a let a macro's gate take a net of
the other polarity through an inverter of its own (``clkinv``) and make up an early choice with up to
four delay buffers (``clkbuf_2``, 0.16 ns each). Every macro then came
within -0.095 to +0.069 ns of its aim on the hook's estimates, but the
inverted choices came 0.04 to 0.10 ns before their foretold time, so run
r32b counts the inverter at 0.03 ns. All sixteen macros then landed within
-0.023 to +0.076 ns of the aim, and the latest macro fell from 3.633 to
3.470 ns once extracted. Two of the inverters (``clkinv_4``) shared one
branch net and made the antenna 3 capture registers below it 0.04 ns
later, and a chain of four delay buffers came 0.1 ns later than estimated.

Run r32c took ``clkinv_2``, one macro per net and at most two delay
buffers, and measured each macro at ff as well. The clk0 pins, which face
the channel and take short wires, came only -0.008 to +0.037 ns after their
capture registers at ff while 0.13 to 0.16 ns after them at ss, against
+0.04 to +0.12 ns for the clk1 pins. A delay buffer for every clk0 pin
under 0.04 ns would have put six macros 0.3 ns after their registers, so
run r32d aims the clk0 pins at 0.2 ns instead and keeps the buffer for a
macro under 0.03 ns at ff. It met the capture rule at both corners (worst
lag -0.001 ns at ff), but the earliest sinks stayed at 2.832 ns.

Run r32e routes the clock globally once the tree and the repair stand and
judges the gated branches and the free leaves again on those estimates. A
gated branch more than 0.1 ns early takes a delay buffer ahead of its gate,
and a free leaf more than 0.12 ns early takes one ahead of its driver, in
two rounds, unless the leaf carries an SRAM gate or capture registers
within 0.2 ns of their port's latest. A macro that comes before its
capture registers at ff on these estimates takes one more delay buffer.
The hook printed::

   Global routes, before: clk_core mean 3.097 ns, earliest 2.812 ns, latest 3.488 ns
   Global routes, round 1: gates with one more delay buffer 32, with one less 0, leaves with a delay buffer 25
   Global routes, round 2: gates with one more delay buffer 15, with one less 0, leaves with a delay buffer 11
   Global routes, after: clk_core mean 3.151 ns, earliest 3.004 ns, latest 3.488 ns

Extracted, the earliest sink rose from 2.832 to 3.021 ns and the skew fell
to 0.506 ns, but the latest macro came 3.527 ns, 0.04 ns later than
estimated. Run r32f resized the tree cells from 0.2 ns of slew and kept
capture leaves within 0.3 ns, and came out at 0.631 ns of skew on global
routes (earliest 2.837 ns, capture leaves of antenna 1). Run r32g hung the
macros on global-route estimates with aims of 0.16 and 0.12 ns. Most
macros came 0.1 to 0.17 ns before their aims, and the latest sink on
global routes came at 3.747 ns. The hook's figures for the gate, the buffer
and the wire were taken on placement estimates and were not refitted for
that run. Neither was routed.

Runs r32h and r32i start from the hook of run r32e. The smaller means were
first measured in a timing session on the extracted layout of run r32e,
with cells swapped in place and the parasitics kept. A ``sdlclkp_4`` for
every SRAM gate and a ``clkinv_4`` or ``clkinv_8`` for their inverters brought
the latest macro from 3.527 to 3.502 ns at best, which leaves no margin.
Run r32h then hung the top of each late macro's own cells one tree cell
higher on global routes, through an inverter of its own where that cell
inverts, and measured a delay cell ahead of the gate for each macro. A
``clkbuf_2`` there cost 0.3 ns rather than 0.16 ns, and ``buf_8`` came
nearest. Two macros came under a ceiling of 3.42 ns, but the inverter on
the ``buf_6`` net above one of them made every sink below that net 0.03 ns
later, so ``g_antenna[3]...g_bank[1]`` clk0 rose from 3.482 to 3.511 ns.
With a guard that keeps the other macros no later, no macro was moved.
It was not routed.

The same timing session showed the cause. Three of the four latest
macros of run r32e sit below ``clkbuf_3_4_0``, an ``inv_6`` that the tree
builder left on the third level. With an ``inv_16`` in its place,
``g_antenna[2]...g_bank[1]`` clk1 came at 3.415 ns instead of 3.527 ns and
the clk0 pins of antenna 3 at 3.362 and 3.378 ns, while every other sink
kept its time (earliest 3.021 ns). An ``inv_16`` in place of
``clkbuf_3_2_0`` (``inv_2``) brought the fourth macro 0.03 ns earlier but made
the macros of the west half 0.02 ns later through the second-level net. Run r32i therefore tries, after the balance on global routes, each
tree cell from the third level down on the path of a macro later than
3.44 ns at the strongest size of its kind. A cell is kept where the
macros come less far over that ceiling in sum, no sink comes later, the
skew stays within 0.5 ns or its value before, and every macro still comes
0.02 ns after its capture registers at ff. Judged on the latest sink
alone, no cell was kept, because three macros stood within 0.003 ns of
it. The hook printed::

   Global routes, before: clk_core mean 3.097 ns, earliest 2.812 ns, latest 3.488 ns
   g_antenna[1]...g_bank[0] clk0 at 3.453 ns: clkbuf_6_5_0 from buf_8 to buf_16, kept
   g_antenna[2]...g_bank[1] clk0 at 3.488 ns: clkbuf_7_22__f from inv_12 to inv_16, kept
   g_antenna[2]...g_bank[1] clk1 at 3.485 ns: clkbuf_3_4_0 from inv_6 to inv_16, kept
   Tree cells above the latest macros resized: 3
   Global routes, after: clk_core mean 3.121 ns, earliest 2.969 ns, latest 3.434 ns

Seven other cells were tried and undone. Extracted, the latest sink is
``g_antenna[2]...g_bank[1]`` clk0 at 3.435 ns and the earliest
``u_frame_control.drain_frame[4]`` at 2.987 ns.

3 Kept Layout
=============

Run r32i is the kept layout. The table below gives its clock-tree report
against those of runs r31 and r32e.

.. table::

   ===============================================  ========  ========  ========
   Figure                                           r31       r32e      r32i
   ===============================================  ========  ========  ========
   clk_core at ss, latest (ns)                      3.633     3.527     3.435
   clk_core at ss, earliest (ns)                    2.822     3.021     2.987
   clk_core at ss, skew (ns)                        0.811     0.506     0.449
   clk_core at ff, latest / earliest (ns)           1.382 /   1.325 /   1.307 /
                                                    1.017     1.067     1.064
   clk_core at ff, skew (ns)                        0.365     0.258     0.243
   Port registers about the mean at ss (ns)         -0.165 /  -0.153 /  -0.141 /
                                                    +0.155    +0.111    +0.067
   Port registers about the mean at ff (ns)         -0.090 /  -0.066 /  -0.053 /
                                                    +0.086    +0.071    +0.068
   Worst capture lag at ff (ns)                     +0.003    -0.013    -0.019
   SRAM read capture margin, ss / ff (ns)           +0.716 /  +0.704 /  +0.718 /
                                                    +0.335    +0.330    +0.341
   clk_axi at ss, skew (ns)                         0.182     0.179     0.197
   ===============================================  ========  ========  ========

Every item of the report passes on run r32i (``clock_tree_report: PASS``),
with 0.065 ns left under the insertion limit. The committed hook, whose
text differs from the one built only in comments, gave a tree-stage
database identical byte for byte, and the later stages then had nothing
to redo. The latest sinks read::

   ss  3.400  u_covariance.u_phase_cordic.angle[1]$_DFF_P_/CLK
   ss  3.404  g_antenna[1].u_antenna_buffer.g_bank[0].u_sram.u_macro/clk0
   ss  3.435  g_antenna[2].u_antenna_buffer.g_bank[1].u_sram.u_macro/clk0

The read capture margins are estimates on the typical-only SRAM view.

4 Setup and Hold
================

The flow's figures on its own extraction after routing are given below.
The hold stage repaired to the flow's margin of 0.15 ns on estimated wires
for its new nets.

.. table::

   ================================  ======  ======  ======  ======
   Figure                            r32b    r32d    r32e    r32i
   ================================  ======  ======  ======  ======
   Setup at ss, routed (ns)          +0.700  +0.491  +0.509  +0.501
   Hold at ff, routed (ns)           +0.117  +0.115  +0.113  +0.119
   Hold at ff, after repair (ns)     +0.150  +0.150  +0.150  +0.150
   Cells added by the hold repair    116     142     150     137
   Router violations                 0       0       0       0
   ================================  ======  ======  ======  ======

Sign-off was run on the layouts of runs r32e and r32i with ``--only slack``
and then ``--only electrical,clocks``, each with its own output folder. All
three groups passed on both (36, 19 and 16 items). The table below sets
their figures against those of the candidate's sign-off in run r31.

.. table::

   ================================  ========  ========  ========
   Figure                            r31       r32e      r32i
   ================================  ========  ========  ========
   Setup slack at ss (ns)            +0.345    +0.511    +0.589
   Hold slack at ff (ns)             +0.1466   +0.1495   +0.1497
   Clock latency (ns)                3.067     3.180     3.132
   Clock skew (ns)                   0.494     0.366     0.415
   Port skew (ns)                    0.165     0.153     0.142
   ================================  ========  ========  ========

Sign-off's clock skew is its own figure over related registers and is not
the report's skew over every sink. It rose from 0.366 to 0.415 ns on run
r32i, and its cause was not traced. Paths that touch the SRAM macros rest on
the typical-only view and are estimates.

5 Cell Area and Sign-off of Run r32i
====================================

The clock fix cost area that the tree itself does not hold. Counted as
sign-off counts it, run r32i's final layout holds 687,372 um2 of cells
against 665,620 um2 in run r31, from the same placement. The table below
gives the classes that moved.

.. table::

   ===========================  ================  ================
   Class                        Run r31           Run r32i
   ===========================  ================  ================
   Synthesized logic and flops  49,235 / 522,434  48,201 / 517,026
   Placement remapped cones     2,561 / 15,126    7,114 / 38,718
   Placement rebuffers          13,404 / 83,093   13,768 / 84,993
   Hold repair                  1,364 / 7,051     1,588 / 8,309
   Clock tree and gate buffers  1,143 / 18,543    1,192 / 18,856
   Total                        665,620           687,372
   ===========================  ================  ================

The tree's new latencies left 17 endpoints under the setup margin of 0.05
ns at global route (worst -0.148 ns, on ``aqq_out[21]`` of the Jacobi
lane), where run r31 had none. The timing repair of the global-route stage
then resized 9,531 cells and rebuilt 2,714 cones for them, and ended at
+0.488 ns. The candidate with this hook therefore misses the cell-area goal
by 7,372 um2. Holding that repair to the failing paths, or giving the hook
room for them before global routing, was not tried.

A sign-off of run r32i with the release bars was started and stopped after
its first checks. The netlist reader refused the final netlist, because the
hook named each SRAM gate's inverter and its output net alike
(``sram_clock_invert_1``), so the RTL, structure, equivalence and crossing
checks could not run. The net is now named ``sram_clock_inverted_N`` in the
hook. That change was not built again.

6 Repair at Global Route and Sign-off (Run r32k)
================================================

The global-route stage's timing repair now keeps its cones and leaves out
its finish (``flow/global_route.tcl``, commit 4dec5d2), and the inverter's
net has a name of its own (commit 17e1cb1). On the same tree the repair met
the same 17 endpoints (worst -0.148 ns), sized 9,359 cells and added 1,248
buffers, rebuilt no cone and ended at +0.358 ns. The layout holds 671,441
um2 of cells at global route and 673,367 um2 at the end, and the
clock-tree report passes at 3.432 ns of insertion, 2.995 ns earliest and
0.437 ns of skew at ss. The port registers lie within -0.137 and +0.055 ns
of their mean at ss, and the read capture margin is +0.712 ns at ss and
+0.341 ns at ff.

``make signoff`` ran on commit 4dec5d2 alone, with the normal bars and
without ``--record``. The table below gives both revisions against the
candidate's first sign-off in run r31.

.. table::

   ================================  ======================  ======================
   Figure                            Run r31                 Run r32k
   ================================  ======================  ======================
   Cell area (um2)                   665,620 (ECO 665,622)   673,367 (ECO 673,370)
   Power at ss (mW)                  90.22 (ECO 90.05)       90.62 (ECO 90.45)
   Setup slack at ss (ns)            +0.345                  +0.361
   Hold slack at ff (ns)             +0.1466                 +0.1495
   Static IR drop, VDD / VSS         0.35% / 0.34%           0.36% / 0.34%
   Clock-tree report at ss (ns)      3.633 / 0.811 (fail)    3.432 / 0.437
   Own checks                        fail (tree, reset)      pass
   Read-back at the top              fail (insertion)        720 figures, worst
                                                             0.010 ns
   ================================  ======================  ======================

Both revisions fail four sign-off checks: the mutant draw (25 of 30, as in
run r31), the pending row of the cell-area goal, under which nothing fails
any more, the record, whose figures all moved, and the electrical rules.
One input buffer breaks the slew limit at ss in both modes::

   fail slew/func/ss_100C_1v60: 2 pins over; worst u_cir_input.pin_data[43]$_DFF_P_/D
        0.7966 ns (at most 0.75), input390/X 0.796 ns (at most 0.75)

Run r31 had no such pin. The repair of this stage no longer finishes with
the steps that close near misses, which may be the cause, but it was not
traced. Every other check passed on both revisions, the ECO budgets among
them.

7 Slew on the Routed Wires and Sign-off (Run r32l)
==================================================

The hold stage already times the extracted routed layout, and now repairs
design rules there before hold (``flow/hold.tcl``, commit f87c01b). It
found the one slew violation of run r32k and resized its buffer, and its
report then lists no slew violator. The clock tree and the cell area stayed
as they were (3.432 ns of insertion and 0.437 ns of skew at ss, 673,372
um2). ``make signoff`` ran on commit f87c01b alone, with the normal bars and
without ``--record``.

.. table::

   ================================  ======================
   Figure                            Run r32l
   ================================  ======================
   Cell area (um2)                   673,372 (ECO 673,375)
   Power at ss (mW)                  90.63 (ECO 90.46)
   Setup slack at ss (ns)            +0.361
   Hold slack at ff (ns)             +0.1495
   Static IR drop, VDD / VSS         0.36% / 0.34%
   ECO cells moved or resized        519 (82 resized), none added
   Read-back at the top              720 figures, worst 0.010 ns
   ================================  ======================

Every sign-off check of both revisions passed but three. The mutant draw
catches 25 of 30 against 26, as in run r31. The goal check reports that
nothing fails under the pending row of the cell-area goal any more, and the
record check finds run r29's recorded figures moved, as it must for a run
that is not recorded. The project's own checks of both revisions (the
four-state reset check, the scan shift, the clock-tree report and the
floorplan check), the hand-off views and their read-back at the top in both
modes passed. With the testbench case of run r31, section 9, the candidate
would have no open item left.

8 Not Checked
=============

- On the layouts of runs r32e and r32i only the slack, electrical and
  clocks groups of the sign-off were run to the end; runs r32k and r32l
  had the whole sign-off. Routing, antenna, power, IR drop,
  the decks, equivalence and the function checks were not run on these
  layouts.
- Hold at ff at sign-off stays 0.3 ps under the flow's aim of 0.15 ns on
  run r32i (0.5 ps on run r32e), as in run r29.
- The step that gives a delay buffer back to a late gated branch never
  acted in these runs (no branch was over 0.12 ns late on global routes).
- Runs r32a, r32c, r32f, r32g and r32h were judged at the tree stage only,
  and the hook of run r32h is not kept on the branch.
- The cell sizes tried on the layout of run r32e were judged with its
  extracted parasitics kept, without legalizing or routing again.
- The ECO revision was rebuilt only on the layouts of runs r32k and r32l.
