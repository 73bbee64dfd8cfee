.. ===========================================================================
.. r07_signoff.rst
.. First whole sign-off runs of the routed layout
.. ===========================================================================

==============================
Run r07: Whole Sign-off Runs
==============================

The layout built by ``make final`` from the frozen RTL (commit 01067b7) was
signed off twice with ``signoff run signoff/jialing_aoa.toml`` in both modes
at ss, tt and ff. Each run took about 70 minutes at eight cores, most of it
in DRC.

First run (r07a)
================

Run r07a, on the layout of commit 2a81346, passed 25 checks and failed five::

   FAIL  structure  unread inputs axi_araddr[0], axi_araddr[1], axi_awaddr[0], axi_awaddr[1]
   FAIL  crossings  316 crossings with no [[crossing]] entry: axi_reset (clk_axi) to u_cross_result.sent[1] (clk_core) ...
   FAIL  electrical slew/func/ss_100C_1v60: 38 pins over; worst res_data[56] 1.953 ns (at most 0.75), hold25892/X
   FAIL  clocks     port_skew/func/ss_100C_1v60/clk_core: 0.50752 ns (at most 0.5), u_result_queue.res_data[51]
                    slew/func/tt_025C_1v80: 187.51 ps (at most 150), u_music_scan.magnitude[26]; 13 of 8822 pins over
   ERROR record     runs/signoff.csv holds no figures yet

The causes and fixes were these.

- The register map is word-addressed, so the two byte-offset address bits are
  never read. They are now allowed, with that reason.
- Every path between the clocks is a synchronous path of two clocks of fixed
  phase. The configuration now says so (``related_clocks``), and the check
  then finds no crossing to list.
- Hold repair on the global route put a delay cell in front of the
  ``res_data[56]`` pin. Design rules are now repaired once more after hold
  repair.
- Leaf clock buffers stood on the edges of the placement regions, far from
  their registers, and gated branches were balanced against the wrong mean.
  Run r06 records the diagnosis and the fix.
- The second run writes the figures with ``--record``.

Second run (r07b)
=================

Run r07b, on the layout of commit 5237d91, gave SIGNOFF PASS::

   SIGNOFF PASS jialing_aoa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: bench_latency_cycles=1507 synth_cells=60586 power_mw=112.36 period_ns=12.019
            setup_slack_ns=0.75109 hold_slack_ns=0.088956 timed_endpoints=36732

The table below compares the two runs.

.. table::

   ====================================  ===========  ===========
   Figure                                r07a         r07b
   ====================================  ===========  ===========
   Setup slack, func, ss (ns)            +0.624       +0.751
   Hold slack, func, ff (ns)             +0.066       +0.089
   Clock-pin slew at tt, worst (ps)      187.5        115.0
   Port registers from the mean (ns)     0.508        0.243
   Pins over the 0.75 ns slew limit      38           0
   Static IR drop (%)                    0.43         0.43
   DRC violations                        0            0
   Lines and branches covered (%)        98.97/97.95  98.97/97.95
   Mutants caught, all and control (%)   93.3/75.0    93.3/75.0
   Utilization (%)                       48.0         47.9
   ====================================  ===========  ===========

The project's own checks ran beside it (``make signoff-own``). The four-state
reset check passes on the RTL and the netlist, the scan shift passes through
all ten chains (957 to 958 flops on clk_core, 202 on clk_axi) and the
floorplan check passes. The clock-tree report fails::

   clk_core  ss  8636 sinks  maximum 4.061  minimum 3.168  skew 0.893
   clk_core  ff  8636 sinks  maximum 1.658  minimum 1.269  skew 0.389
   port registers, clk_core, ss: -0.209 / +0.218 about the mean of 3.412
   FAIL clk_core insertion 4.061 ns at ss over 3.50 ns
   FAIL clk_core skew 0.893 ns at ss over 0.60 ns

The latest sinks are the SRAM clock pins, each hung behind its own buffer on
a late leaf so that every dout capture register is clocked ahead of its
macro (by 0.126 ns or more at ss). Sign-off's own clock figures count only
registers (latency 3.68 ns, skew 0.71 ns) and set no limit on them. Both
misses stand in the pending list.

Not run: the ECO revision, and the equivalence proof of the placed netlist in
CI, which ended without an answer (see the pending list).
