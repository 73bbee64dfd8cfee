.. ===========================================================================
.. r04_clock.rst
.. Clock tree trials on the slow corner
.. ===========================================================================

===========================
Run r04: Clock Tree Trials
===========================

The netlist and floorplan of run r03 were taken again through placement and
the clock tree on six threads. Run r04a repeats the flow of r03c unchanged,
so that the later trials compare with a layout of this machine and thread
count. Runs r04b and r04c changed the clock tree and the capture register
placement. Neither improved the tree, and no flow file was changed.

1 Diagnosis
===========

1.1 Slow Clock Edges
--------------------

The clock slew of sign-off was traced on the routed r03c layout with the
sign-off parasitics at tt. Of 8,822 register clock pins, 911 were over
150 ps, and every one of them hangs on a leaf net of ``clk_core_centre_net``
driven by an ``inv_4`` to ``inv_8`` with a fanout of 4 to 8. The leaf cells
stand far from their registers, because the tree builder keeps its cells
out of the placement regions and legalizes them on the region's edge. The
worst leaf is given below::

   clkbuf_leaf_285_clk_core_centre_net (inv_4) at (733, 467) um
   8 loads at (971 to 989, 668 to 687) um, wire 0.089 pF
   slew at u_covariance.tag_pass[0][2]/CLK 0.283 ns (tt)

The detailed placement after the tree reports that no new cell joined a
region, which agrees. The same layout extracted with the platform's rules
shows only 13 pins over 150 ps (184 ps worst), so the project's clock script
and the flow's estimates cannot see this fault. Sign-off extracts with the
kit's nominal rules, which give about twice the wire capacitance.

1.2 Capture Registers
---------------------

The read data capture registers of r04a stand 250 to 1,190 um from their
SRAM pins, and the dout nets carry 1,799 repeaters on all 512 pins. Global
placement keeps clear of the soft blockages that reach 40 um round every
SRAM, and the strips north and south of the rows lie wholly under them, so
a region for these registers made at the floorplan fails with GPL-0303.

1.3 Insertion Delay
-------------------

In r04a the main tree alone is six levels deep from the centre buffer
(1.71 to 2.01 ns at ss on estimates, 114 mm of wire), and the gated trees
add 0.7 to 1.5 ns behind their gates. The gates are hung up the tree, but
the gated branches still reach 4.2 to 4.4 ns once extracted.

2 Trials
========

Run r04b built the 27 gated trees in a first call of the tree builder and
the main trees in a second call, so that the builder balances each gate
with the delay of its own tree behind it. It also moved every tree cell to
the centre of its loads before legalization, and hung each SRAM clock pin
behind a ``clkbuf_4`` beside the pin on the latest leaf of its capture
registers. The builder balanced the gated branches by padding every other
branch to the latest one, and the tree came out 3.4 to 3.8 ns deep below
the centre buffer with 171 mm of wire.

Run r04c kept the single call and the gate hoisting of r03c, and added the
cell move, the new SRAM clock hang and a placement hook before repair that
sets each capture register at its own dout pin, in a band of four rows
outside the SRAM's halo, held by a region. The capture registers then stood
12 to 16 um from their pins with no repeater on any dout net, and every
capture register was clocked ahead of its macro. The tree, however, was as
deep as in r04b. Both runs share the cell move, which took 754 of 1,019
tree cells in r04c, branch cells included, and it is the likely cause: a
branch cell moved to the centre of loads on both sides of an SRAM lands on
the macro and is legalized far away.

3 Results
=========

The table below gives the clock script's figures at ss. Those of r04a are
extracted from the routed layout with the platform's rules, and those of
r04b and r04c are placement estimates after the tree, since neither was
routed.

.. table::

   ===================================  ================  ================  ================
   Figure                               r04a              r04b              r04c
   ===================================  ================  ================  ================
   ``clk_core`` insertion (ns)          2.888 to 4.441    5.128 to 7.357    5.037 to 7.554
   ``clk_core`` skew (ns)               1.553             2.229             2.517
   ``clk_core`` skew at ff (ns)         0.618             0.906             0.987
   ``clk_axi`` skew (ns)                0.256             0.461             0.252
   ``clk_core`` port registers (ns)     -0.463 to +0.321  -0.715 to +0.739  -0.792 to +0.628
   ``clk_axi`` port registers (ns)      -0.089 to +0.079  -0.180 to +0.281  -0.068 to +0.104
   SRAM capture lag, worst (ns)         -0.156            not read          -0.269
   Repeaters on dout nets               1,799             not counted       0
   Hold buffers after the tree          493               1,191             2,427
   Flow setup slack after the tree (ns) +0.38             +0.09             -0.23
   ===================================  ================  ================  ================

4 Not Met and Not Checked
=========================

- Every clock figure of the specification is still missed at ss, and the
  flow files stay as in r03c.
- No sign-off run was made on r04a to r04c, and setup and hold of r04b and
  r04c are the flow's estimates only.
- The next trial moves only the leaf cells, and only into the region that
  holds all of their loads. The capture placement hook is to be tried with
  the r03c tree alone before it is taken into the flow.
