.. ===========================================================================
.. r25_hold_route.rst
.. Hold repair after detailed routing, on extracted parasitics
.. ===========================================================================

===========================================
Run r25: Hold Repair After Detailed Routing
===========================================

Release 1.0 signed off with +0.122 ns of hold at ff, while the flow repairs
hold to a margin of 0.15 ns (``HOLD_SLACK_MARGIN`` in ``flow/config.mk``).
The last hold repair ran on global-route estimates, and the extracted wires
of the routed layout took 28 ps of that margin (run r18). This run adds a
stage after detailed routing that repairs hold on the parasitics that
sign-off extracts. The layout was rebuilt from the base of commit ecdd72d
with ``make final`` at four threads into an empty build folder. It gave the
release layout, DEF for DEF (SHA-256 230b861f...), which served as the
starting point.

1 Stage
=======

``make hold`` runs between ``route`` and ``final``. The router's database
is kept as ``5_3_fillcell.odb``, and the stage writes ``5_4_hold.odb``, which
is copied to ``5_route.odb`` for the finish stage. Like every other stage, it
runs again only when the contents of its inputs change. It takes 70 s on
four threads, most of it in the two extractions. The steps are:

- The router's database is written as DEF and extracted at max and min RC
  by the hand-off script, with the kit's rules and via resistances, as the
  hand-off SPEF is made.
- The functional constraints are written by a session that holds the ff
  corner alone, so that every port budget names the reference pin that
  sign-off chooses at ff.
- ``flow/hold.tcl`` reads both corners with their SPEF, repairs hold to
  ``HOLD_SLACK_MARGIN`` with ``SETUP_SLACK_MARGIN`` kept for setup, and
  legalizes with every unchanged cell locked. Wires are destroyed on every
  net whose cells were added, sized or moved or whose pins changed. An
  incremental global route and a detailed route follow, with antenna repair
  at the ratio margin of the global-route hook after each detailed route,
  and then fill and ``global_connect``.

The stage's report of the final run (r25c) reads::

   routed, extracted                  hold ff   0.122  setup ss   0.934  hold ends under 0.15 ns    51
   repaired, new nets estimated       hold ff   0.150  setup ss   0.934  hold ends under 0.15 ns     0
   cells added 51, sized or moved 1, nets routed again 104

The first pass of the detailed route left 22 violations, which the next
pass cleared.
Antenna repair put jumpers on two nets, and the router's report is empty.

2 Trials
========

Three versions of the stage were run on the same routed database. The table
below gives what each changed and the hold at ff that sign-off found.

.. table::

   =====  ========================================  =======  =====  ============
   Run    Repair session                            Buffers  Sized  Sign-off
                                                                    hold ff (ns)
   =====  ========================================  =======  =====  ============
   r25a   both corners, ``constraints/func.sdc``,   566      415    not run
          default hold repair
   r25b   as r25a, ends that meet the margin left   51       0      +0.14889
          alone
   r25c   as r25b, constraints resolved at ff       51       1      +0.15019
   =====  ========================================  =======  =====  ============

In r25a the layout tool's hold repair also padded ends that already met the
margin, and it took 566 buffers and 415 sized cells for 50 ends below
0.15 ns. An option of that tool, set in its make include, restricts the
repair to the ends below the margin (r25b).

Sign-off then found one port path 1.1 ps below the margin::

   hold/func/ff_n40C_1v95 | 0.14889 ns (at least 0), scan_in[4] to u_result_queue.res_data[5]$_DFF_P_/SCD

The session of both corners had given ``scan_in[4]`` the reference pin
``u_jacobi_solver.g_lane[0].g_used.u_lane.u_phase.x_stage[1][24]`` (CLK),
while sign-off, which reads the SDC at ff alone, chose
``g_antenna[3].u_antenna_buffer.write_addr[2]`` (CLK), whose arrival at ff
is earlier. On sign-off's own parasitics of that layout, the session of both
corners still timed the path at +0.150 ns. In r25c the repair reads the
constraints as a session at ff writes them, with the reference pin of
sign-off. That added one end below the margin (51 in place of 50), and
sign-off then gave +0.15019 ns.

3 Results
=========

Sign-off ran ``--only slack,electrical,routing,antenna`` at four jobs on
the release layout and on the layout of r25c. The table below compares the
two.

.. table::

   ============================================  ==============  ==============
   Figure                                        Release 1.0     r25c
   ============================================  ==============  ==============
   Hold at ff, func and shift (ns)               +0.122          +0.150
   Setup at ss, func (ns)                        +0.934          +0.934
   Hold at ss, func (ns)                         +0.456          +0.499
   Electrical (slew, capacitance, fanout)        19 of 19 pass   19 of 19 pass
   Worst slew at ss (ns, limit 0.75)             0.479           0.479
   Router violations                             0               0
   Nets that break an antenna rule               0               0
   Signal nets                                   80,959          81,010
   Wire length (m)                               4.5707          4.5712
   Vias                                          576,613         576,850
   Cells added                                   --              51
   Cells sized                                   --              1
   ============================================  ==============  ==============

The 51 new cells are ``clkbuf_1`` buffers, and the sized cell is an earlier
hold buffer made a ``dlygate4sd1_1``. The worst hold paths at ff before and
after are::

   before  0.12209  u_music_scan.previous[11]$_DFF_P_/Q to u_music_scan.magnitude[23]$_DFFE_PP_/SCD
   after   0.15019  u_covariance.g_pair[7].pair_word[1]$_DFF_P_/Q to u_jacobi_solver.off_re[5][3]$_DFFE_PP_/SCD

Setup at ss did not move to the picosecond, and the worst setup path is the
same. The finish stage's own report, whose extraction takes the platform's
rules, reads +0.13 ns of clk_core hold at ff on ``scan_in[5]`` (+0.10 ns on
the release layout). Its difference from sign-off is that of run r18,
section 3. ``make final`` run again after the last commit gave the same
``5_route.def``, ``6_final.def`` and ``6_final.v`` (SHA-256 of the DEF
7cb13480...), and so did a build into an empty folder, which took 3 min
42 s.

4 ECO Revision
==============

``make eco`` ran on the repaired base, and ``eco/eco.tcl`` was also run on a
copy of the release base, in the same way but outside make. Both moved or
resized 543 cells, 102 of them resized, and added none, within the 400 added
and 1,500 moved or resized that the specification allows. The table below
gives the ECO's own report after the ECO (``eco_after.rpt``, ECO budgets,
extraction of the layout tool).

.. table::

   ============================  ==============  ==============
   Figure (ns)                   Release base    Repaired base
   ============================  ==============  ==============
   ss setup, worst               +0.854          +0.854
   ss setup, ``adc_out``         +2.865          +2.879
   ss hold, worst                +0.302          +0.366
   ff setup, worst               +4.264          +4.269
   ff hold, worst                +0.114          +0.132
   ff hold, ``adc_out``          +0.197          +0.197
   ff hold, ``cir_*``            +0.177          +0.177
   ============================  ==============  ==============

The ECO's sign-off configuration passed on the repaired base with ``--only
slack,electrical`` (+0.15019 ns of hold at ff, +0.934 ns of setup at ss) and
with ``--only frozen,routing,antenna`` (no change beyond the ECO's list of
moved and resized cells, 0 router violations, no antenna violation).

5 Failing Input
===============

The stage script was run in the layout tool with ``HOLD_SPEF_DIR`` naming a
folder that holds no SPEF. It stopped at the first ``read_spef`` with exit
status 1 and wrote no database::

   [ERROR STA-1640] cannot read .../no_such_folder/jialing_aoa_max.spef: No such file or directory (os error 2)

6 Open and Unchecked
====================

- Sign-off ran the groups named above only. DRC, LVS, clocks, placement,
  power, IR drop, equivalence and the netlist simulations were not run on
  either repaired revision, and ``runs/signoff.csv`` was not recorded. The
  hand-off views were not rebuilt or read back.
- The worst end sits 0.2 ps above the margin, because the repair aims at the
  margin itself on estimated wires for the new nets. A later change can
  leave an end a fraction of a picosecond below it. No allowance was added,
  since the margin is the flow's.
- In the repair session the port paths at ss count from the reference pin
  chosen at ff. Setup at ss is unchanged at sign-off, so this was not
  examined further.
- The README and the integration notes describe release 1.0 and still list
  hold at ff as open. They were not changed in this run.
