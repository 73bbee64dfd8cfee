.. ===========================================================================
.. r29_release_candidate.rst
.. Clock gates joined and release 1.1 signed off
.. ===========================================================================

=====================================================
Run r29: Clock Gates Joined and Release 1.1 Sign-off
=====================================================

Runs r26 and r27 added clock gates on separate branches: 16 on the SRAM
clock pins and 41 more for the wide words (84 in all with the 27 of release
1.0). Each closed its clock tree alone. This run joined them with the
synthesis of run r28 and the hold stage of run r25, closed the clock tree
of the joined design and signed off both revisions under the limits of
release 1.1. Every layout was built with ``make final`` at four threads and
judged by the clock-tree report on the extracted routed layout.

1 Clock Tree of the Joined Design
=================================

The joined design failed the clock-tree report by far. The latest 685
registers, on 76 leaves of the solver region, came up to 0.8 ns after the
rest. Their path showed drive-2 inverters on the fifth level of the tree,
each driving a long wire to a ``clkbuf_16``::

   clkbuf_5_13_0_clk_core_centre_net/Y  inv_2     0.088 pF  slew 0.632  0.498 ns
   clkbuf_6_13_0_clk_core_centre_net/X  clkbuf_16 0.205 pF  slew 0.325  0.649 ns

The root buffer drove the centre buffer and the gate feeds across the die,
0.47 pF at 0.7 ns of slew, which made the whole tree late. The fixes went
into the hook after the tree (``flow/post_cts.tcl``) one at a time. The
table below gives the report's figures at ss.

.. table::

   =================================================  =======  =======  =====
   Layout                                             Latest   Earliest Skew
                                                      (ns)     (ns)     (ns)
   =================================================  =======  =======  =====
   SRAM gates alone (run r26c)                        3.364    2.757    0.607
   Word gates alone (run r27g)                        3.408    2.821    0.587
   Both, as joined                                    4.164    3.063    1.102
   Tree cells over 0.35 ns of slew resized (29)       3.768    3.015    0.754
   Tree cells over 0.25 ns of slew resized (145)      3.664    3.086    0.578
   Feeds behind a buffer after the root               3.995    2.571    1.424
   Feeds on a buffer beside the root                  3.558    2.645    0.913
   Feed gates late by over 0.15 ns on the feed root   3.303    2.628    0.675
   Feed gates late by over 0.05 ns on the feed root   3.230    2.657    0.572
   =================================================  =======  =======  =====

The last row is kept: tree cells over 0.25 ns of slew take the strongest
cell of their kind, a second buffer beside the root, on the clock input,
drives the gate feeds, and the five feed gates whose registers still came
over 0.05 ns late hang on that buffer's net. A buffer after the root made
the gated branches 0.35 ns late, because it added a stage to them alone.
The limits are 3.5 ns of insertion and 0.6 ns of skew. On the kept layout
the port registers lie -0.210 to +0.080 ns about their mean at ss, and the
worst SRAM read capture margin is +0.649 ns at ss and +0.310 ns at ff
(estimates on the typical-only view). The hold stage after routing added
89 cells and left +0.150 ns at ff on the flow's extraction.
