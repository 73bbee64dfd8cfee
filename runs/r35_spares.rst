.. ===========================================================================
.. r35_spares.rst
.. Spare clusters in the base layout, and the first fix attempts
.. ===========================================================================

==========================================
Run r35: Spare Clusters in the Base Layout
==========================================

Release 1.1 holds no spare cell, so a late functional change would need new
base masks. This run adds spare clusters to the base layout of the release
1.1 RTL (Jialing-AOA Specification, sections 11.12 and 12.9) and starts the
metal-only fix revision of release 1.2 on them (section 12.10). The
synthesized netlist is unchanged (SHA-256 458da7fb..., equal to run r34's),
and so is the placed layout up to the clock tree: ``3_place.def`` of this
run equals run r34's byte for byte, because the clusters are placed only
once the tree stands. Eleven layouts were built, each from the placement or
the clock-tree stage of the same build folder on four threads. The last one,
r35k, is the layout of this run's commit.

1 Attempts
==========

The first attempts placed the clusters earlier in the flow, and the clock
tree then came out different from release 1.1's, since its builder and the
balance of the gated branches follow the placement closely. The table below
gives each layout and what it missed. Insertion and skew are those of the
clock-tree report at ss on the routed layout, over every ``clk_core`` sink.

.. table::

   =====  ===============================================  ==========  ===============  ======================================
   Run    Clusters                                         Cell area   Insertion, skew  Missed
                                                           (um2)       (ns)
   =====  ===============================================  ==========  ===============  ======================================
   r35a   43, after global placement, reach 360 um         not read    not read         buffers of the later repair up to
                                                                                        555 um from a cluster
   r35b   56, a second pass before the tree                681,071     not read         area goal (680,000), 4 cells over
                                                                                        400 um
   r35c   44, all before the tree, smaller sets            672,854     not read         15 cells over 400 um, up to 556 um
                                                                                        (repair after the tree)
   r35d   50, row area covered, flops on the roots         675,719     3.722, 0.811     insertion and skew
   r35e   54, flops hung on leaves after the tree          674,328     3.297, 0.656     skew
   r35f   sites at cells, flops on the roots               not read    3.649, 0.670     insertion and skew
   r35g   55, after the balance, flops on nearest leaf     not read    3.730, 0.712     far flops load their leaf
   r35h   55, flops only within 200 um of a free leaf      672,845     3.448, 0.448     a spare flop resized by hold repair
   r35i   55, as r35h, spare flops kept from optimization  673,317     3.478, 0.463     a spare at the end of chain 9 drove
                                                                                        ``scan_out[9]`` unbuffered
   r35j   55, no spare at the end of a chain               674,827     3.460, 0.476     clock slew 160 ps at tt at
                                                                                        ``spare_20_0/CLK`` (limit 150)
   r35k   55, flops within 100 um of a free leaf's sink    675,598     3.443, 0.430     reach of clusters with flops (below)
   =====  ===============================================  ==========  ===============  ======================================

In r35g the clusters stood after the balance, so the tree equalled release
1.1's, but the leaves of the ``clk_core`` centre net serve only the free
registers, and the clusters of the north, south and east strips lay 400 to
1,230 um from the nearest one. Such a flop loaded its leaf with that wire
and came up to 0.3 ns after the rest (``spare_27_0`` at 3.730 ns). From
r35h a flop farther than 200 um from every free leaf is removed and its
cluster keeps only its gates (Jialing-AOA Specification, section 11.12).
In r35i a spare spliced after the last flop of chain 9 took the scan
output from its output buffer, and sign-off's electrical check failed on
``scan_out[9]`` (1.312 ns of slew at ss, no buffer at the port). From r35j
a spare nearest to the last flop of a chain goes in ahead of it. In r35j
the ECO revision's sign-off failed the clock slew limit at tt on seven clock
pins, the worst ``spare_20_0/CLK`` at 160.49 ps against 150 ps, on a leaf
that the spare had taken 147 um from its driver. From r35k a spare joins
the leaf with the nearest sink and only within 100 um of it, which keeps 36
of the 63 spare flops.

2 Spare Report
==============

``make check-spares`` reads the final DEF, the spare list and the scan
chains of r35k. Its summary reads::

   All spares                      512    2886.52
   clk_core                         28     735.71
   clk_axi                           8     210.20
   Clusters: clk_axi 2, clk_core 26, clk_core+clk_axi 2, no flops 25, all 55
   D_core, cell to cluster               970.8    400  antload49 to cluster 44
   D_axi, register to spare flop         141.7    200  u_cross_result.seen\[1\]$_DFF_P_ to spare_02_1
   D_axi, spare flop to register          23.9    200  spare_03_1 to axi_reset$_DFF_P_
   Largest cluster span                   43.7     60  cluster 14
   SPARES FAIL: D_core 970.8 um at antload49 (nearest cluster 44), more than 400 um

The clusters cover every placed register and logic gate within 366 um, but
25 of them, most in the strips along the die edges, hold no flip-flop, so
the reach to a cluster with a ``clk_core`` flip-flop is 970.8 um there.
This is a miss of the plan's 400 um and stays open. Two clusters of the
registers region lost their ``clk_core`` flop for the same reason and keep
their two ``clk_axi`` flops. The spares take 2,887 um2, and the cell area of
the layout is 675,598 um2 by the project's count, 4,402 um2 under the goal
(sign-off's figure in section 4).

The map is ``doc/images/spares.png``. The report draws every cluster with
its reach, whether or not it holds a flip-flop.

3 Clock Tree
============

The clock-tree report was run on the layout after the clock-tree stage
(placement estimates) and on the routed layout. Before routing it reads
3.570 ns of insertion at ss, as run r34's layout did at that stage; routing
takes both to their final figures. The table below gives the report.

.. table::

   =================  ==========  ==========  ==========  =========================
   Layout             Insertion   Skew        clk_axi     Read capture margin
                      ss (ns)     ss (ns)     ss (ns)     ss, ff (ns)
   =================  ==========  ==========  ==========  =========================
   r34, routed        3.432       0.437       not read    +0.712, +0.341
   r35k, routed       3.443       0.430       1.826       +0.709, +0.341
   =================  ==========  ==========  ==========  =========================

The report passes, with 57 ps left on the insertion limit of 3.5 ns.

4 Sign-off
==========

Both revisions were signed off on layout r35k, each run alone at four
jobs (``signoff run`` without ``--release``, so that the record check
compares the figures with ``runs/signoff.csv`` as a working run does)::

   SIGNOFF PASS jialing_aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS jialing_aoa_eco: 31 passed; not applicable: rebuilt, levels, faults

The table below gives sign-off's figures against release 1.1 (run r34).

.. table::

   ========================  ==================  ==================
   Figure                    r34                 r35k
   ========================  ==================  ==================
   Cell area, base           673,372 um2         675,598 um2
   Cell area, ECO            673,375 um2         675,600 um2
   Power, base and ECO       90.63, 90.46 mW     90.74, 90.58 mW
   Setup slack, ss           +0.361 ns           +0.297 ns
   Hold slack, ff            +0.1495 ns          +0.1489 ns
   Static IR drop            0.36%               0.36%
   Clock skew (sign-off)     not read            0.425 ns
   ECO moved, resized        519, 82             517, 82
   ECO nets rerouted         711                 711
   Mutants, all modules      26 of 30            26 of 30
   Coverage, lines, branch   99.00%, 98.69%      99.00%, 98.69%
   ========================  ==================  ==================

Every goal passes, the cell area with 4,402 um2 left under 680,000 um2.
The own checks and the hand-off views of this layout were run as listed
in section 5; the hand-off views and their read-back were not run.

5 Own Checks
============

The own checks of r35k, run one by one::

   SCAN PASS (netlist): 10 chains of 926 920 923 920 921 923 919 922 927 210 flops, 960 shift cycles
   RESET-X PASS (rtl): 84 clk_core cycles checked, 1 write, 10 reads
   RESET-X PASS (netlist): 84 clk_core cycles checked, 1 write, 10 reads
   clock_tree_report: PASS
   check_floorplan: PASS
   SPARES FAIL: D_core 970.8 um at antload49 (nearest cluster 44), more than 400 um

The scan shift passes through the chains with the 36 spare flops in them.
The floorplan check reads the placed layout, which holds no spares. The
spare check is new in the own checks of both revisions, and it fails for
the reason of section 2, so ``make signoff`` fails with it until that is
mended.

6 Fix Revision
==============

The change request (Jialing-AOA Interface, section 4.4) is written as two
patches in ``eco/fix``: ``rtl.patch`` changes ``axi_regs.sv`` and
``jialing_aoa.sv``, and ``tb.patch`` gives the bench the run ``no_path``
and widens every STATUS and IRQ_EN expectation to five bits
(``eco/fix/tb_patch.rst`` lists each hunk with its reason and the runs).
``make fix-sources`` applies both to copies in the fix's build folder.

On those copies the runs ``no_path`` and ``workload`` pass (latency 1,507
cycles). The assertion that the patch adds to the top level, that the
NO_PATH flag is stable from a push until the count has been seen, was seen
to fail once on a bad input: a copy of the event crossing whose clk_axi
side catches up only when two events are pending keeps the count nonzero
over the next detection, and the run stopped with::

   %Error: jialing_aoa.sv:440: Assertion failed in jialing_aoa_tb.dut: 'assert' failed.

The fix script ``eco/fix/fix.py`` finds the base nets by register, port and
clock-gate names and checks each gate that it reads through, wires the spare
cells, writes the patched DEF and the list of changed nets, and routes only
those nets, on met1 to met3, in the same session with every other net held
as special wiring. ``make fix`` repeats it in rounds with amendments. It
was run by hand on a copy of the ECO revision's DEF of layout r35d, whose
registers region holds the same cluster set. It used 14 spare cells of
cluster 2 and changed 26 nets. Every round left violations between the
patch's routes and held wiring, mostly on met1 near the NO_PATH register's
net in the solver region, and each held net named in a violation, routed
again in the next round, met the next held net. The table below gives the
rounds.

.. table::

   =====  ====  ==========  =======  =========  ======================================
   Round  Nets  Violations  Antenna  Time (s)   Set-up of the round
   =====  ====  ==========  =======  =========  ======================================
   1      26    2           1        2,058      whole die, 64 router passes
   1      26    8           1        229        window around the patch, 12 passes
   2      30    2           0        176        3 held nets routed again, 1 diode
   3      32    1           0        118        2 more held nets
   4      33    1           0        190        1 more held net
   5      34    1           0        191        1 more held net
   6      35    5           0        176        held nets within 1 um of one
   7      51    9           0        320        16 more held nets
   =====  ====  ==========  =======  =========  ======================================

The rounds did not converge on that copy. ``make`` then ran the rounds on
the ECO revision's DEF of layout r35k: 5 violations with 26 nets, then 1
with 34, then none with 36 nets and no antenna violation (76 s of routing
in the last round), and the splice wrote the fix's DEF with those 36 nets.
The same 14 spare cells of cluster 2 carry the patch. ``make fix`` then
merged the GDS and synthesized the patched RTL, and the fix revision was
signed off once, alone at eight jobs, without the release bars (1,804 s)::

   SIGNOFF FAIL jialing_aoa_fix (not signed off): 28 passed; failed: frozen, electrical, record; not applicable: rebuilt, levels, faults

   PASS  bench        16 of 16 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  antenna      1 of 1 items passed
   FAIL  electrical   8 of 19 items passed
         fail slew/func/ss_100C_1v60: 14 pins over; worst spare_02_5/B 2.592 ns (at most 0.75)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_first_path.no_path$_SDFFE_PP0P_/Q 177.8 fF (at most 102.5)
   FAIL  frozen       9 of 11 items passed
         fail layer/via3: 3 changes: net2797 (M3M4_PR gone from 1660.6 299.54), net5426 (M3M4_PR gone ...), rst_axi_n (...)
         fail layer/met4: 3 changes: net2797, net5426, rst_axi_n

The fix's netlist is equivalent to the synthesized patched RTL, and every
setup and hold check passes at every corner and mode (setup +0.296 ns at
ss, hold +0.1487 ns at ff; finding U1). DRC, LVS, the rtl check on the
patched RTL and the mutant draws pass. Sign-off's frozen figures read 0
cells added, removed, resized and moved, and 36 nets rerouted, the length
of the script's net list. The record check fails because the fix has no
row in ``runs/signoff.csv`` yet. Two causes remain:

- The NO_PATH register drives its old loads in the solver region and the
  new gate in the registers region on one unbuffered wire, 178 fF against
  102.5 fF at ss, with 2.6 ns of slew at the far end. The inverters of a
  logic cluster between the two regions can repeat it.
- The splice replaces a net's whole wiring, and three of the rerouted nets
  had met4 segments in the ECO revision: the ``rst_axi_n`` port net, which
  the script takes for the reset pin term of ``irq``, and two held nets that
  a round routed again. A tap behind the port's repeater, and amendments
  that never take a net with wiring above met3, keep those layers.

The mask list (``scripts/mask_list.py``, ECO revision against fix, 203 s
at three processes) gives the same layers and one more::

   MASKS: li1.drawing, mcon.drawing, met1.drawing, via.drawing, met2.drawing, via2.drawing, met3.drawing, via3.drawing, met4.drawing
   MASKS FAIL: li1.drawing, via3.drawing, met4.drawing differ outside the allowed layers

li1 differs by 0.0139 um2 in 15 polygons, where the li1 pads of the new
mcon vias stand beyond the cells' pin shapes. A change on mcon moves these
pads with it, so the allowed layers of the plan cannot hold exactly unless
every new via lands wholly on a pin. ``make signoff`` does not run the fix.

7 Not Checked and Open
======================

- The reach of clusters with a ``clk_core`` flip-flop is 970.8 um against
  the plan's 400 um (section 2).
- The fix revision fails sign-off (electrical, frozen layers via3 and met4,
  and record, since it has no row) and its mask list (li1, via3, met4), with
  the causes of section 6.
- CI's placement equivalence reads the placed layout, which holds no
  spare. With the declaration of unread registers as spares added to its
  job, CI failed on the first landing (UNCHECKABLE-SETUP, exit 4: the
  declaration wants resets and free registers, and the job pairs
  registers), so the job leaves it out again. Sign-off's ``equiv`` passed
  on the final layout with the spares and needed no entry.
- The spare map marks clusters without flip-flops like the others.
