.. ===========================================================================
.. r06_clock.rst
.. Clock leaves, gated branches and branch drivers
.. ===========================================================================

=====================================
Run r06: Clock Leaves and Branches
=====================================

The placed layout of the flow at commit b1c6fbb (60,594 cells after
synthesis, 8,822 registers) was taken again through the clock tree, routing
and the final stage on six threads or fewer. Runs r06a to r06c each added
one fix to the tree hooks and were routed and checked by sign-off for slack,
electrical limits and clocks. Run r06d added the capture register placement
of run r04c to r06c and was judged after the clock tree only. The reference
is the routed layout of the same commit that the last sign-off read.

1 Causes
========

1.1 Slow Edges at the Registers
-------------------------------

The tree builder legalizes its cells outside the placement regions, so every
leaf of a register in a region stood on the region's edge. In the reference,
the 357 leaves of the solver region stood a median of 141 um and at most
358 um from the centre of their registers, and the 43 leaves of the register
region a median of 135 um. The leaf with the slowest edge at sign-off is
given below::

   clknet_leaf_37_u_music_scan__0003_ (inv_4), driver at (1385, 484) um
   6 loads at (1254, 661) um in the solver region, 308 um away
   slew at u_music_scan.magnitude[26]/CLK 187.5 ps (tt)

The legalization wrapper joins a cell to the region that it stands in, and
no leaf stood in one, which is why it reported that no new cell joined.

1.2 Port Registers of the Result Queue
--------------------------------------

The 64 read data registers of the result queue (``res_data``) hang behind
the port gate of the queue. The gate was hung at the top of the tree and
then balanced against the mean of the free registers. The port budgets
count from the mean of all registers of the clock, and the late gated
branches of the solver and the queue lift that mean by 0.54 ns at ss on the
flow's estimates. In run r06a the 64 registers came 0.63 ns before the mean
at ss.

1.3 Slow Nets at Hoisted Gates
------------------------------

The gate hoisting hangs clock gates on branch nets that the tree builder
sized for their own loads. The branch ``clknet_2_2_0`` took thirteen gates,
two of them 500 um south in the register region, and its ``inv_8`` gave
0.83 ns of slew at ss, over the limit of 0.75 ns. The ``clk_axi`` pin drove
its gates and delay buffers across the register region with 0.89 ns on
estimates. The reference layout shows the same 0.83 ns at the gate of the
first result queue entry with its own parasitics.

2 Fixes
=======

Each fix lies in a tree hook and runs in the order below:

1. Before every legalization, a clock buffer or inverter whose loads are
   all clock pins of one region moves to the centre of those loads and
   joins that region's group. Branch cells stay where the tree builder put
   them. This moved 434 leaves by 112 um on average in r06c.
2. A gated branch is early when it comes more than 0.15 ns before the mean
   of all registers of its clock, gated ones included. The port gate of the
   queue then took three delay buffers in r06c, where it took one before.
3. The driver of every branch that took a hoisted gate is swapped for the
   strongest cell of its kind (``inv_16``, ``clkinv_16``, ``buf_16`` or
   ``clkbuf_16``), and the ``clk_axi`` pin drives a ``clkbuf_16`` that
   drives the rest of its net.

3 Results
=========

The table below gives sign-off's figures of each routed layout. Slew is at
the register clock pins at tt with the kit's nominal extraction rules, the
port window is the largest distance of a port register from the mean
arrival at ss, and slack is the worst over both modes.

.. table::

   ==================================  ===========  ==========  ==========  ==========
   Figure                              Reference    r06a        r06b        r06c
   ==================================  ===========  ==========  ==========  ==========
   Clock pins over 150 ps (tt)         13           0           0           0
   Worst clock pin slew, tt (ps)       187.5        113.8       112.6       115.0
   ``clk_core`` port window, ss (ns)   0.508        0.626       0.370       0.243
   Port registers over 0.5 ns (ss)     9            64          0           0
   Setup WNS, ss (ns)                  +0.624       +0.923      +0.689      +0.751
   Hold WNS, ff (ns)                   +0.066       +0.051      +0.050      +0.089
   Pins over 0.75 ns of slew (ss)      not read     24          25          0
   Clocks check                        fail         fail        pass        pass
   Electrical check                    not read     fail        fail        pass
   Global route overflow (tracks)      16           6           71          19
   Router violations                   0            0           0           0
   Standard cells (no taps, fill)      78,297       76,680      78,153      78,864
   ==================================  ===========  ==========  ==========  ==========

The project's clock script was run on the routed DEFs of the reference and of
r06c, which it extracts with the platform's rules. The table below gives its
figures.

.. table::

   ==================================  ================  ================
   Figure                              Reference         r06c
   ==================================  ================  ================
   ``clk_core`` insertion, ss (ns)     2.888 to 4.441    3.168 to 4.061
   ``clk_core`` skew, ss (ns)          1.553             0.893
   ``clk_core`` skew, ff (ns)          0.618             0.389
   ``clk_axi`` skew, ss (ns)           0.256             0.201
   ``clk_core`` port registers (ns)    -0.463 to +0.321  -0.209 to +0.218
   SRAM capture lag, worst (ns)        -0.156            -0.115
   ==================================  ================  ================

Run r06d placed every read data capture register at its dout pin before
repair. The tree builder then grew the main tree 3.27 to 3.71 ns deep on its
own estimates with 147 mm of wire, against 1.71 to 2.01 ns and 114 mm
before, and the clock script read 6.32 ns of insertion at ss on placement
estimates. On the same estimates 38 register clock pins came over 150 ps at
tt. The flow's setup
slack after the tree fell to +0.09 ns. The cause of the deeper tree was not
found, and the capture placement stays out of the flow.

4 Not Met and Not Checked
=========================

- Insertion and skew of ``clk_core`` still miss 3.5 ns and 0.6 ns at ss.
  The extremes are SRAM clock pins, each hung behind a ``clkbuf_8`` on a
  leaf up to 1 mm away and clocked 0.12 to 0.54 ns after its latest capture
  register. With the same parasitics, the registers alone arrive at 3.168
  to 3.825 ns in r06c (0.657 ns of skew), against 2.888 to 4.052 ns in the
  reference. No change to the hang was tried.
- The gated branches still come 1.0 to 2.3 ns after the free registers
  before the gates are hoisted, and most stay up to 0.4 ns late after it.
- Sign-off ran only its slack, electrical and clocks checks on r06a to
  r06c. Routing was clean in the flow's own check, but DRC, LVS, antenna,
  equivalence and the rest were not run.
- The comments of the post-tree hook were reworded after r06c, with no
  change to its commands.
