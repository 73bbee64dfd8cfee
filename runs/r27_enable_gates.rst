.. ===========================================================================
.. r27_enable_gates.rst
.. Load enables of wide words replaced by clock gates
.. ===========================================================================

=================================================
Run r27: Load Enables Replaced by Clock Gates
=================================================

Release 1.1 must reach at most 54,000 synthesized cells, 680,000 um2 of
placed cell area and 108 mW on the workload at ss. The synthesized netlist of
release 1.0 (run r27a) held 2,215 flip-flops with a load enable and no reset,
and 150 more with a synchronous reset as well. Synthesis may not use the
kit's enable flip-flops, because every flip-flop becomes a scan flip-flop,
and each of them was a plain flip-flop behind a hold multiplexer.
Where a word of 16 bits or more is written as a whole, a clock gate for the
word removes those multiplexers and stops the word's clock while it holds.

1 Change
========

Every word of 16 bits or more that is written as a whole got a clock gate
of its own, through the ``clock_gate`` wrapper, with the word's exact load
condition as its enable and no hold term at its D input. In the Jacobi
solver the per-word gates replace the three coarse gates of the matrix, work
and eigenvector banks. None of the new gated words has a reset value, so no
new enable includes the reset. The gates added by unit are listed below.

.. table::

   ======================  ======  =====  ===============================================
   Unit                    Before  After  New gated words
   ======================  ======  =====  ===============================================
   ``jacobi_solver``       4       33     diagonal (4), off-diagonal pairs (6), work
                                          entries (4), eigenvector elements (16),
                                          eigenvector operands, the lane's pair registers
   ``covariance``          9       12     hold sums, result sums, phase CORDIC x, y, angle
   ``first_path``          0       6      peak slots (2), quotient, scaled threshold,
                                          before power, edge power
   ``music_scan``          3       6      magnitude, divider setup, remainder and quotient
   other units             11      11     none
   Total                   27      68
   ======================  ======  =====  ===============================================

DETECT and FLOOR of ``axi_regs`` were left as they are. Their bytes are
written by their own strobes, so each byte is an 8-bit word and a register
gate would keep every multiplexer. ``first_path``, ``phase_cordic`` and
``jacobi_lane`` took a ``scan_en`` port for their gates.

2 Clock Tree
============

The hooks find gates by the cell name ``sdlclkp`` and every gate of
``clk_axi`` by the instance prefix ``u_axi_regs``, so the new gates were
moved, hoisted, fed and buffered like the old ones with no change of name
patterns. The first layouts with the new gates failed the clock-tree report.

.. table::

   =====  ===================================  ===========  ========  =====================================
   Run    Layout                               Insertion    Skew      Latest sink (ns)
                                               at ss (ns)   at ss
   =====  ===================================  ===========  ========  =====================================
   r27b   Jacobi gates only                    3.604        0.750     SRAM clk1 (3.604)
   r27c   all 68 gates                         3.491        0.764     eigenvector element (0, 3) (3.491)
   r27d   r27c, feeds split to 8 gates         3.567        0.717     SRAM clk0 (3.567)
   r27e   r27c, feeds split to 16 gates,       3.404        0.586     SRAM clk0 (3.404)
          gated branches within 0.05 ns
   r27f   r27e, scan input buffers at stitch   3.881        0.879     Jacobi lane rotator (3.881)
   r27g   r27e, scan input buffers before      3.408        0.587     SRAM clk0 (3.408)
          global routing
   =====  ===================================  ===========  ========  =====================================

In r27c the gates that hoisting hung at or near the centre net shared two
feed buffers, of 27 and 31 gates, over 900 um of wire. The far gates of the
31-gate feed came 0.14 ns after the clock mean by the flow's estimate, and
their registers were the latest sinks. At the early end the result queue's
entries stayed 0.138 ns early, because delay buffers stop at 0.15 ns.

Run r27d split every feed into parts of eight gates at most. The eight extra
``clkbuf_16`` feeds loaded the root net, which made the root buffer's output
0.165 ns later (0.572 to 0.737 ns by the flow's parasitics against the
release layout) and the centre buffer 0.23 ns later, and the whole tree
moved with it. Run r27e splits a feed only into parts of 16 gates at most,
and delay buffers go in until a gated branch is less than 0.05 ns early.
The clock-tree report of r27e passed::

   clk_core  ss       8634     3.404     2.819   0.586
   clk_core  ff       8634     1.294     0.992   0.303
   Worst read capture margin at ss: +0.702 ns
   Worst read capture margin at ff: +0.346 ns
   clock_tree_report: PASS

3 Scan Input Buffer
===================

Sign-off's electrical check on r27e failed on one port::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]

Ports are buffered as global placement starts, before the chains exist, and
the stitch ties each scan input straight to its first flop. Release 1.0
passed because repair had happened to buffer all ten scan inputs. A buffer
for each scan input inserted by the stitch (r27f) changed the placement, and
the tree of that layout missed both limits (insertion 3.881 ns, skew
0.879 ns, port registers 0.434 ns from the mean at ss) with free registers of
the Jacobi lane as the latest sinks. The buffers now go in before global
routing, after the tree (r27g), and placement and tree of r27g are those of
r27e. The flow reran placement on a change of the stitch hook only after
``tools/flow.mk`` took that hook as an input of the stage.

The clock-tree report of r27g then failed on three SRAM read bits::

   FAIL g_antenna[0].u_antenna_buffer.g_bank[1].u_sram.u_macro/dout1[19] reaches 2 endpoints besides diodes, not one register D pin

The second endpoint is the open output of a ``buf_1`` that the router's
antenna repair hangs on a net in place of a diode (``antload123`` here, one
of 42 such gates). Release 1.0 also held such gates, none of them on read
data. The report now skips an endpoint that is an output pin with nothing
behind it and counts these, as it skips diodes::

   Read data fan-out: 3 antenna gates with an open output skipped
   clock_tree_report: PASS

To see that the report still fails where read data reaches more than its
capture register, ``antload123``'s output was tied in a copy of the routed
DEF to the D pin of the capture register of the next bit. The report then
failed on both bits (dout1[19] reaching 2 endpoints, dout1[20] reaching 0).

4 Results
=========

The figures before (release 1.0, rebuilt from ecdd72d) and after are given
below.

.. table::

   ============================================  ==========  ==========  ===========
   Figure                                        Before      After       Goal
   ============================================  ==========  ==========  ===========
   Synthesized standard cells                    60,358      58,416      54,000
   Synthesis area, standard cells (um2)          526,193     514,732
   Registers                                     8,822       8,820
   Enable flip-flops without reset               2,215       356
   Enable flip-flops with synchronous reset      150         150
   Clock gates                                   27          68
   Placed cell area (um2)                        715,292     701,420     680,000
   Power on the workload at ss (mW)              113.2       111.2       108
   Setup at ss, sign-off (ns)                    +0.934      +0.852
   Hold at ff, sign-off (ns)                     +0.122      +0.120
   ``clk_core`` insertion at ss (ns)             2.760       2.821
                                                 to 3.323    to 3.408
   ``clk_core`` skew at ss (ns)                  0.563       0.587
   ============================================  ==========  ==========  ===========

The before column of the last six rows comes from the release run r21b.
The after figures of placed area, power, setup and hold come from
``signoff run --only placement,power,slack,electrical`` on r27g, which passed
all four checks, and the clock figures from the clock-tree report of r27g.
On r27e the same run gave 701,340 um2, 111.1 mW, +0.955 ns and +0.115 ns, and
failed only on the scan input of section 3. The Jacobi gates alone gave
59,220 cells, and the lane's pair gate 59,194. The two registers fewer are
the operand tag's target field, which now is the constant it always held.
Synthesis' own estimate of the worst slack went from -2.903 ns to -3.124 ns,
on the same path through the lane's angle CORDIC, and the layout closed with
setup margin to spare at every corner.

None of the three goals is met. The gates removed 1,942 cells, 13,872 um2
of placed cells and 2 mW, against the 6,358 cells that the cell goal asks.

5 Checks
========

The following were run on the final RTL (e67decf and the commits after it):
``make lint``, ``make unit`` (all five units pass), ``make bench`` (all 11
runs pass, latency 1,507 cycles), ``make formal`` (the three proofs pass and
the visible change stays open, as expected), ``make check-reset-x`` (RTL and
netlist pass), ``make check-scan`` on r27e and on r27g (10 chains, 991 shift
cycles, pass) and ``make report-clock-tree`` on r27g (pass).
``signoff run --only lock,design,bench,coverage,mutants`` passed every group,
with mutant scores of 90 % (all) and 75 % (control).

Seven of its eight survivors are those of run r17, renumbered. The new one is
survivor 4, the clock inverted at the CLK pin of the gate of eigenvector
element (2, 0). The element is then written at the falling edge in the cycle
of its write instead of at the rising edge after it. The schedule never reads
an eigenvector row in the cycle that writes it, and the output register reads
the elements only in FINISH, so the ports do not change. This reading rests
on the cycle chart of the solver's specification. No proof or test was made
for it, and it stays open.

``signoff run --only size,equiv,rtl,structure,clocks,gatesim`` on r27g
passed all six checks. The RTL check noted that 2,430 of 27,217 compare
points, in the covariance engine's products, rest on 20,000 random cycles
rather than a proof. No earlier run record gives this figure to compare.

Not run: the whole sign-off in one run, the ECO revision on the new layout,
the IR-drop, DRC and LVS checks, and sign-off's goals check, whose three
goals the table in section 4 shows as missed. The proof of survivor 96
(``detector_miter``) was brought up to the detector's new port and not run.
