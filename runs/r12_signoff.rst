.. ===========================================================================
.. r12_signoff.rst
.. Whole sign-off of the base layout with the new clock tree
.. ===========================================================================

=====================================
Run r12: Base Revision Sign-off
=====================================

The layout of commit 36fe050 (RTL frozen at 74bae9a, clock tree of run
r09, flow pinned to four threads) was built by ``make final`` in 4 min 17 s
and is the same layout as run r09f, netlist for netlist. It was signed off
whole with ``signoff run signoff/jialing_aoa.toml -j 8 --record``, which
took 65 minutes, and the project's own checks ran with ``make
signoff-own``.

1 Sign-off
==========

Every check passed::

   SIGNOFF PASS jialing_aoa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_latency_cycles=1507 synth_cells=60358 die_area_um2=6.4846e+06
            core_area_um2=6.3695e+06 cell_area_um2=7.1187e+05 wire_length_um=4.5538e+06
            power_mw=112.95 period_ns=12.019 setup_slack_ns=0.99274 hold_slack_ns=0.12255

The record check wrote its figures to ``runs/signoff.csv`` instead of
comparing them. The table below compares the run with run r08, the layout
of the same RTL before the clock work of run r09.

.. table::

   ======================================  ===========  ===========
   Figure                                  r08          r12
   ======================================  ===========  ===========
   Setup slack, ss (ns)                    +0.697       +0.993
   Hold slack, ff (ns)                     +0.075       +0.123
   ``clk_core`` mean arrival, ss (ns)      3.981        2.899
   Register clock skew, ss (ns)            0.861        0.603
   Port register window, ss (ns)           0.309        0.398
   Clock pin slew, worst (ps)              109.1        106.3
   Placed cells                            80,387       77,915
   Standard-cell area (um2)                720,251      711,870
   Power (mW)                              113.18       112.95
   IR drop, worst rail                     0.43%        0.43%
   Lines and branches covered              98.97%,      98.97%,
                                           97.96%       98.11%
   Mutants caught (all, control)           28/30,       28/30,
                                           15/20        15/20
   ======================================  ===========  ===========

The register skew above is sign-off's own figure, over the level's
registers alone.

2 Own Checks
============

The four-state reset check, the scan shift through all ten chains and the
floorplan check passed. The clock-tree report first read the routed layout
with the platform's extraction rules, as it had since run r04, and passed::

   clk_core  ss       8636     3.117     2.566   0.551
   clk_core  ff       8636     1.295     0.972   0.323
   clock_tree_report: PASS

Sign-off extracts ss with the kit's maximum RC rules, and its register skew
alone (0.603 ns) was above what the report gave over every sink. The report
now extracts with the kit's maximum rules at ss and minimum rules at ff
(commit 16c6a52), and on the same layout it fails by 22 ps::

   clk_core  ss       8636     3.314     2.693   0.622
   clk_core  ff       8636     1.264     0.957   0.307
   FAIL clk_core skew 0.622 ns at ss over 0.60 ns

The early end is the result queue's entry registers behind their clock
gates (2.693 ns). The late end is the SRAM clock pins (3.29 to 3.31 ns),
which are hung after their dout capture registers on purpose, and the
``res_valid`` branch of the queue (3.29 ns). Insertion (3.314 ns), the port
window (-0.178 to +0.392 ns), the capture lead (0.134 ns at ss, 0.065 ns
at ff) and every ff figure are within their limits. The miss stands in the
pending list.

3 Not Run
=========

The hand-off views were written from this layout and passed their check,
but were not read back in a top-level timing run.
