.. ===========================================================================
.. r36_spare_tree_and_fix.rst
.. Spare tree, recorded base and ECO revisions, fix revision attempts
.. ===========================================================================

==================================================================
Run r36: Spare Tree, Recorded Base and ECO Revisions, Fix Attempts
==================================================================

Run r35 left 25 of the 55 spare clusters without a flip-flop, so the reach
of clusters with a ``clk_core`` spare flip-flop was 970.8 um against the
plan's 400 um, and the fix revision failed sign-off on an unbuffered
NO_PATH wire and on met4 that three rerouted nets lost. This run gives
every cluster a ``clk_core`` flip-flop on a balanced spare tree
(Jialing-AOA Specification, section 11.12), records the base and ECO
revisions with the spares (``make signoff SIGNOFF_FLAGS=--record``), and
works the fix revision (section 12.10) through eight routed attempts. The
base and ECO revisions pass sign-off and every own check; the fix revision
does not pass: its last sign-off fails the electrical check on two nets
(section 4). No release run of 1.2 was made.

Every run below used one build folder on four threads for the flow, and
the synthesized netlist of every base layout is release 1.1's byte for byte
(SHA-256 458da7fb...).

1 Spare Flip-Flops Far from Every Leaf
======================================

The clusters that run r35 left without a flip-flop stand in the strips
between the SRAMs and the die edge and in the corners, 500 to 1,300 um
from the nearest leaf of the ``clk_core`` tree. The table below gives the
three ways tried. Insertion and skew are those of the clock-tree report at
ss over every ``clk_core`` sink: from placement estimates at the clock-tree
stage (``4_cts``), or from the extracted routed layout.

.. table::

   =====  ==================================================  ================================  ==============================
   Run    Clock of the far spare flip-flops                   Insertion, skew (ns)              Result
   =====  ==================================================  ================================  ==============================
   r35k   none: the 25 far flip-flops are removed             3.443, 0.430 routed               reach 970.8 um, over 400
   r36a   all clusters placed before the tree, their flops    4.250, 1.237 at ``4_cts``         one SRAM ``clk1`` pin 0.74 ns
          sinks of the tree builder                                                             after its capture registers
   r36b   a clock buffer beside the nearest leaf driver,      spares up to 3.961 at             far flops 0.5 to 0.8 ns late
          on the driver's input, 134 to 1,295 um away         ``4_cts``
   r36c   a spare tree of their own: root beside the          3.494, 0.540 routed;              reach 371.2 um; adopted
          centre buffer, built and balanced by the tree       2.954 to 3.494 over every sink
          builder, delayed to the registers' mean
   =====  ==================================================  ================================  ==============================

In run r36c the tree builder put 72 cells (966 um2) on the spare tree of
the 26 far flip-flops; its mean arrival at ss came within 0.10 ns of the
registers' mean without a delay buffer. The latest sink at ss is a
register of ``u_covariance.u_phase_cordic`` behind a clock gate at
3.494 ns, 6 ps under the limit; the same gated leaf read 3.438 ns in run
r35k and 3.478 ns in an earlier r35 layout, so its lateness follows the
routing, not the spares. The earliest sinks are two spare flip-flops on the
spare tree (2.954 and 2.978 ns).

2 Recorded Run of the Base and ECO Revisions
============================================

Commit 9f9670d ran ``make signoff SIGNOFF_FLAGS=--record`` in the build
folder of section 1 (85 min 43 s). The base and ECO sign-off runs went side
by side at ``-j 4`` and the fix revision's run beside them; with the three
side by side the machine's 47 GB ran out and the fix's run was stopped by
the kernel, so the target now runs the fix after the other two at
``-j 8`` (commit 54a8edc). Both other runs passed and recorded their rows
in ``runs/signoff.csv``::

   SIGNOFF PASS jialing_aoa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jialing_aoa_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The table below compares them with release 1.1 (run r34). Clock figures
come from the project's clock-tree report on the routed base layout.

.. table::

   ==================================  ===================  ===================  ===========================
   Figure                              Release 1.1 (r34)    Run r36c             Limit
   ==================================  ===================  ===================  ===========================
   Cell area, base / ECO (um2)         673,372 / 673,375    676,626 / 676,629    goal 680,000
   Power at ss, base / ECO (mW)        90.63 / 90.46        92.12 / 91.95        goal 108
   Setup slack, func, ss (ns)          +0.361               +0.327 (both)        no negative slack
   Hold slack, ff, base / ECO (ns)     +0.1495 (both)       +0.1500 / +0.1427    no negative slack
   IR drop, base / ECO                 0.36% / 0.36%        0.360% / 0.361%      3% per rail
   Clock insertion, skew at ss (ns)    3.432, 0.437         3.494, 0.540         3.5, 0.6
   Port registers about the mean (ss)  -0.137 / +0.055 ns   -0.117 / +0.077 ns   within 0.4 ns
   SRAM read capture margin ss / ff    +0.712 / +0.341 ns   +0.709 / +0.344 ns   at least 0.050 ns
   Coverage, lines and branches        99.00% and 98.69%    99.00% and 98.69%    90%
   Mutants, all and control modules    26 of 30, 15 of 20   26 of 30, 15 of 20   26 of 30, 14 of 20
   ECO: added, moved, resized, nets    0, 519, 82, 711      0, 517, 82, 711      400, 1,500
   Timed endpoints                     35,460               35,586
   ==================================  ===================  ===================  ===========================

The project's own checks passed on both revisions: reset-X (RTL and
netlist), the scan shift through all ten chains with the spares (931 923
924 920 924 923 922 922 939 210 flops), the clock-tree report with the SRAM
capture margin, the floorplan check of the base, and the spare report on
both final DEFs::

   SPARES PASS: 55 clusters (51 clk_core, 4 clk_core+clk_axi), 539 cells, 3595.9 um2;
   D_core 371.2 um (limit 400); D_axi 142.2 um register to spare and 23.9 um spare to
   register (limit 200); span at most 52.7 um (limit 60)

The spare report counts 63 spare flip-flops (55 on ``clk_core``, 8 on
``clk_axi``; 1,655 um2), 55 tie cells, 55 antenna diodes and 366 gates.
The hand-off views of all three revisions were written and passed the view
check; the read-back of the base and ECO views at the one-instance top
passed in both modes, and all 28 read-back misses were the fix's, compared
with a fix sign-off run that itself failed. The map is
``doc/images/spares.png``.

3 Fix Revision Attempts
=======================

Each attempt built the fix from the ECO revision's final database of run
r36c and ran its sign-off at ``-j 8``. The table below gives what each
missed and what the next attempt changed (``eco/fix/fix.py`` and
``eco/fix/splice.py``).

.. table::

   =====  =========  =========================================  ===========================================
   Run    Commit     Sign-off and mask list                     Cause and change
   =====  =========  =========================================  ===========================================
   r36c   9f9670d    FAIL, 23 passed: gatesim, equiv, rtl,      ``irq``'s new term left out ``rst_axi_n``;
                     routing, drc, parasitics, electrical;      one inverter drove the 800 um NO_PATH
                     masks: li1 (11 pads)                       wire (1.08 ns); a via beside an extension
                                                                pin left a met2 notch; the extractor read
                                                                one extended net as open; mcon pads
                                                                overhung their pins
   r36d   a39440f    FAIL, 28 passed: parasitics, electrical;   the flag register drove the chain's first
                     DRC, LVS, routing, equiv, rtl, frozen      hop (116 fF); one extended net read open
                     pass; masks pass
   r36e   4eb173b    stopped after electrical (parasitics,      the reset register's own output took four
                     equiv and frozen pass; slew at the         loads (0.88 ns); the flag's strong copy
                     reset's loads 0.88 ns, flag branch         took the chain's first hop (0.82 ns)
                     0.82 ns)
   r36f   c96c9e9    the router stopped (signal 11)             an extended net's port left unconnected in
                                                                the routing session
   r36g   6f89165    not signed off: a scratch extraction read  the reset's copy to ``scan_out[9]`` was
                     that net as open                           tapped
   r36h   b336247    section 4                                  last attempt of this run
   =====  =========  =========================================  ===========================================

The changes that held:

- ``irq``'s new term takes ``rst_axi_n`` again, from its nearest copy;
  equivalence with the patched RTL passes from r36d on.
- A base net with met4 wiring that only gains loads keeps its wiring and
  gets a branch to a pin on it ('extended'); the routing session holds its
  old wiring on a special net of its own with a gap around the pin; the
  splice cuts old and new segments where they meet and writes the branch
  from the old routing. Extending every net that only gains loads left
  one net read as open by the extractor in the sign-off of r36d, and two
  in a scratch extraction after the splice had been changed, so only nets
  that must keep met4 are extended. The frozen
  layers pass from r36d on (11 of 11 items).
- The router keeps mcon vias inside the pins, and the mask list shows only
  the allowed layers from r36d on.
- Reset and reset pin loads take the nearest copy driven by a buffer of
  drive 4 or more; the NO_PATH chain starts from the flag's strong copy
  nearest the registers.

4 Fix Revision of Run r36h
==========================

Commit b336247 built the fix with ``make fix`` on the ECO revision's
database of run r36c and ran ``signoff run signoff/jialing_aoa_fix.toml
-j 8 --record``. The routing converged in the second round: 33 nets, two
of them extended (``net17864``, the flag's copy, and
``u_axi_regs._0075_``, both with met4 wiring), after three held nets were
routed again and one extension pin moved away from a held net with met4
wiring. The patch uses 16 spare cells: the two ``clk_axi`` flip-flops and
ten gates of cluster 2, the two inverters of cluster 3 that repeat the
flag, and the two ``a21o_1`` of cluster 0 beside ``irq`` and read data
bit 4.

The sign-off fails on the electrical check alone (run r36h, 36 min)::

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   17 of 19 items passed
   PASS  slack        36 of 36 items passed
   PASS  frozen       11 of 11 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        5 of 5 items passed
   SIGNOFF FAIL jialing_aoa_fix (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Its figures: cells added, removed, resized and moved 0, 0, 0 and 0; nets
rerouted 33, equal to the script's list; setup +0.327 ns at ss and hold
+0.1427 ns at ff, as the ECO revision; 676,629 um2 of cells; 91.95 mW;
coverage 99.01% of lines and 98.70% of branches of the patched RTL; both
mutant draws at 26 of 30 and 15 of 20. The run recorded these figures in
``runs/signoff.csv``; they belong to a run that is not signed off.

The electrical check fails on two nets at ss, in both modes::

   axi_reset$_DFF_P_/Q      0.883 ns  the reset register's output, with four new loads
   spare_02_7/B, 02_8/B, 02_9/B, 02_11/B1   0.884 ns
   load_slew17865/X         0.813 ns  the flag's copy, with the branch to cluster 3
   rebuffer2757/A           0.815 ns
   spare_03_4/A             0.823 ns

Of the reset's copies, the register's output is the only one that does
not leave through a port, and the flag's copy has no cluster nearer than
cluster 3 (section 5). The mask list (``make fix-masks``, own script,
XOR of the ECO revision's and the fix's GDS) shows only the allowed
layers::

   67/44   mcon.drawing                 2.7226       118
   68/20   met1.drawing               211.4810       210
   68/44   via.drawing                  4.5390       204
   69/20   met2.drawing               227.2867       144
   69/44   via2.drawing                 1.8400        46
   70/20   met3.drawing                73.2324        23
   MASKS PASS

The table below gives the worst slack of the paths through each spare
cell's output, setup at ss and hold at ff, in functional mode, from
``scripts/fix_paths.tcl`` (one openroad session a corner, with sign-off's
extraction of the fix; seen to fail on a listed cell that is not in the
design).

.. table::

   =============  ======  =============  ============  ========================================
   Cell           Pin     Setup, ss      Hold, ff      Worst endpoint (setup; hold)
                          (ns)           (ns)
   =============  ======  =============  ============  ========================================
   spare_00_15    X       +7.781         +0.507        ``axi_rdata[4]``
   spare_00_16    X       +8.578         +0.344        ``irq``
   spare_02_0     Q       +20.814        +0.245        ``axi_rdata[4]``; a scan input
   spare_02_1     Q       +20.927        +0.226        ``axi_rdata[4]``; a scan input
   spare_02_11    Y       +5.763         +0.400        ``spare_02_0/D``
   spare_02_12    Y       +8.962         +0.415        ``spare_02_0/D``
   spare_02_14    Y       +8.923         +0.357        ``spare_02_1/D``
   spare_02_17    Y       +8.743         +0.551        ``axi_rdata[4]``
   spare_02_3     Y       +9.502         +0.505        ``spare_02_0/D``
   spare_02_5     Y       +5.763         +0.666        ``spare_02_0/D``
   spare_02_6     Y       +21.083        +0.527        ``irq``
   spare_02_7     Y       +8.923         +0.357        ``spare_02_1/D``
   spare_02_8     Y       +20.757        +0.527        ``irq``
   spare_02_9     Y       +8.743         +0.551        ``axi_rdata[4]``
   spare_03_3     Y       +6.732         +1.193        ``spare_02_0/D``
   spare_03_4     Y       +6.732         +1.193        ``spare_02_0/D``
   =============  ======  =============  ============  ========================================

The picture of the patch's routing is ``doc/images/fix_nets.png``,
written by ``scripts/fix_nets_picture.py`` from the routing session's DEF
of this run.

5 Why the NO_PATH Branch Misses
===============================

The NO_PATH flag stands in the solver region at about (1,150, 565) um, and
the registers region's clusters at about (1,625, 265) and (1,715, 475) um.
Between them lie an SRAM and no cluster: the nearest inverters to the
flag's strong copy, which repair routed from a ``clkbuf_4`` at
(1,160, 560) um to (1,475, 495) um with met4, are those of cluster 3,
259 um away, and those of cluster 36 at (1,540, 663) um, 232 um away,
whose next hop to the registers region is 482 um. A branch of 230 um or
more on that net takes its far loads over the 0.75 ns slew limit of the
functional SDC. The plan's cover places clusters by reach from placed
logic only; it does not place cells along the long nets that a change
request must follow. Adding clusters at the mouths of the channels into
the registers region, or on the way from each unit to it, is a base
change: it needs a new base layout and new base and ECO records.

6 Not Run
=========

- The release run of 1.2: the fix revision does not pass sign-off.
- The read-back of the fix revision's views against a passing sign-off.
- The integration notes of release 1.2 were not written; the notes
  describe release 1.1.
