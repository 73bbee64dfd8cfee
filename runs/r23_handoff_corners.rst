.. ===========================================================================
.. r23_handoff_corners.rst
.. Hand-off constraints per corner and the top's coupling
.. ===========================================================================

==============================================
Run r23: Hand-Off Constraints per Corner
==============================================

Release 1.0 passed the read-back with 1 ps to spare. Its worst netlist
figure was AXI input hold at ff, +0.121 ns at the top against +0.171 ns at
sign-off (-0.049 ns against a tolerance of 0.050 ns), and the release notes
put it down to the reference pins of the hand-off SDC, which was written
once at ss and read at every corner. This run writes the SDC one corner at
a time and reads the views back on the release 1.0 layout.

The layout was rebuilt from commit ecdd72d, whose flow inputs are those of
release 1.0 (c2c6d46), with ``make final`` and ``make eco`` at four threads
(2 min 34 s for both). ``signoff run --only slack -j 4`` of each revision
took 2 min 52 s and gave +0.934 ns setup and +0.122 ns hold, the figures of
run r21b.

1 Reference Pins
================

Sign-off chooses the register clock pin nearest the mean arrival afresh at
each corner. The old SDC carried the pins chosen at ss. The table below
gives the arrival of the SDC's pin less the arrival of sign-off's pin, both
by sign-off's run at that corner, in ns. Before is the SDC written at ss,
after is each corner's own SDC.

.. table::

   ========  ============  ========  ==========  ==========
   Revision  Corner        Clock     Before      After
   ========  ============  ========  ==========  ==========
   base      tt_025C_1v80  clk_core  +0.0099     -0.0001
   base      tt_025C_1v80  clk_axi   -0.0047     +0.0000
   base      ff_n40C_1v95  clk_core  +0.0088     +0.0000
   base      ff_n40C_1v95  clk_axi   -0.0060     +0.0000
   ECO       tt_025C_1v80  clk_core  +0.0135     -0.0002
   ECO       tt_025C_1v80  clk_axi   -0.0047     +0.0000
   ECO       ff_n40C_1v95  clk_core  +0.0174     -0.0000
   ECO       ff_n40C_1v95  clk_axi   -0.0060     +0.0000
   ========  ============  ========  ==========  ==========

At ss both lie within 0.7 ps. The ``clk_axi`` pins are now sign-off's own.
The ``clk_core`` pins are other registers of the same leaf or arrival
(``g_antenna[3].u_antenna_buffer.write_addr[2]`` against ``write_addr[8]``
at ff in the base revision), because the session that writes the SDC times
the tree within a fraction of a picosecond of sign-off.

2 Cause of the AXI Hold Difference
==================================

With each corner's own SDC alone, AXI input hold at ff moved by only
0.006 ns, and ``rst_core_n`` setup at ff moved the other way past the
tolerance::

   base ff_n40C_1v95 netlist axi in hold        +0.127   +0.171  -0.044  ok
   base ff_n40C_1v95 netlist rst_core in setup  +4.639   +4.586  +0.053  FAIL

The ``rst_core_n`` path was reported in a flat OpenSTA session of the block
(hand-off netlist, min SPEF, the ff SDC), which gave sign-off's +0.5861 ns,
and in the read-back session. The reference pin and the tree agreed to
0.1 ps. The port net differed, and the buffer after it followed its
slew::

   flat   0.0328  0.1229  0.0897  7.2485 ^ rst_core_n (in)       (cap pF, slew, delay, time)
   top    0.0161  0.0636  0.0464  7.2052 ^ rst_core_n (in)

Of the net's 0.0300 pF in the SPEF, 0.0167 pF is coupling on the pin node
of its buffer (``load_slew18033/A``), and exactly that was missing at the
top. The top reads the block's SPEF as its own, so the ``D_NET`` of a port
net names the top's net, while the buffer pin belongs to the block's net
under ``u_block``. OpenSTA then drops a coupling capacitor on such a pin
node, and keeps those on the net's own numbered nodes. A dump of every port
net found 93 of them short at min RC, by up to 0.022 pF
(``axi_wdata[7]``). The coupling on ``axi_*`` inputs made their hold at ff
0.044 ns pessimistic at the top, which was most of the release's -0.049 ns.

3 Fix
=====

``scripts/handoff_views.tcl`` writes the SDC of each mode at ss, tt and ff,
each in a session with that corner's Liberty and SPEF, and ``make handoff``
gives six SDC files per revision. ``scripts/top_read.tcl`` reads each
corner's own SDC and writes every coupling capacitor of the block's SPEF as
a grounded one on the node of its own net, which is how OpenSTA reduces
coupling in a flat read. It stops when a coupling capacitor has no node on
its own net. ``scripts/compare_top.py`` also judges each SDC's reference
pin by its arrival in sign-off's run (within 0.001 ns), and
``scripts/check_handoff.py`` expects the six SDC files and holds the
budgets of one mode alike at every corner.

4 Figures Before and After
==========================

The table below gives the read-back of the release 1.0 layout with the old
views and scripts, with each corner's SDC alone, and with both fixes. A
difference is the top's slack less sign-off's, in ns.

.. table::

   ====================================  ============  ============  ============
   Figure                                Release 1.0   Corner SDC    Both fixes
   ====================================  ============  ============  ============
   AXI input hold, ff, base              -0.049        -0.044        +0.000
   ``rst_core_n`` setup, ff, base        +0.044        +0.053        -0.000
   ``rst_core_n`` hold, ff, base         -0.021        -0.030        +0.000
   Worst netlist figure                  0.049         0.053         0.001
   Worst model figure                    0.008         0.008         0.008
   Figures compared                      336           360           360
   Figures failing                       0             2             0
   ====================================  ============  ============  ============

The margin to the 0.050 ns tolerance went from 0.001 ns to 0.042 ns, which
is now set by the timing model's outputs (``res`` setup at ss, -0.008 ns).
The ECO revision's figures of these three paths lie within 0.009 ns of
the base's in every column. ``make handoff``
took 2 min 10 s with ``-j2`` and ``make handoff-read`` 2 min 26 s with
``-j4``, and ended::

   HANDOFF PASS: every view names the ports of jialing_aoa (base 709, eco 709)
   TOP-READ PASS: 360 figures within 0.050 ns of sign-off (insertion 0.100 ns, reference pin 0.001 ns)

5 Checks Seen to Fail
=====================

The new read-back on the release 1.0 views, with the ss SDC given as every
corner's, failed on 16 reference figures, all at tt and ff::

   TOP-READ FAIL: eco ff_n40C_1v95 netlist reference clk_core: +1.112 against +1.095 ns (+0.017, tolerance 0.001)

With the corner SDC and without the coupling fix it failed as in section 2.
``make handoff`` with ``--self-test`` changed one budget of each mode's ff
file by 0.01 ns in memory::

   HANDOFF SELF-TEST: func SDC one budget changed at ff_n40C_1v95: caught (ff_n40C_1v95 and ss_100C_1v60 differ in 2 port budgets ...)

A copy of the base min SPEF with one coupling capacitor moved off its net
(``*574193:A`` written as ``*1:1``) stopped the read-back session::

   top_read: cannot run: no node of 5 on its own net in the SPEF: 5 *1:1 scan_out[6] 0.00690491

Not done or not checked:

- The shift-mode SDC files are written per corner and checked for their
  ports and budgets, but are still not read back at a top.
- No whole sign-off or ``make signoff`` was run. The read-back used the two
  ``--only slack`` runs above.
- Why OpenSTA drops coupling on a pin node at a hierarchical top was found
  from the figures and the SPEF. Its source was not read.
- The figures of release 1.0 were taken with the release's own scripts
  from views of this run, with the ss SDC linked as the old single file.
  The views were not rebuilt with the release's ``make handoff``.
