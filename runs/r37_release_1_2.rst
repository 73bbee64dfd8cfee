.. ===========================================================================
.. r37_release_1_2.rst
.. Fix revision closed, recorded run of the three levels, release 1.2
.. ===========================================================================

==================================================================
Run r37: Fix Revision Closed, Recorded Run and Release 1.2
==================================================================

Run r36 left the fix revision failing sign-off on its electrical check
alone: slew at ss of 0.883 ns on the reset register's output and 0.823 ns
on the NO_PATH flag's copy, against the 0.75 ns limit of the functional
SDC. This run finds the cause of both in the fix script, mends it without
a change to the base layout, records all three levels with one ``make
signoff SIGNOFF_FLAGS=--record``, and signs off release 1.2 from one clean
``make signoff``.

1 Cause of the Two Slew Misses
==============================

The sign-off extraction of run r36h gave these total capacitances at ss
against the ECO revision's (``parasitics/ss_100C_1v60.spef`` of both
runs)::

   net         driver                         ECO revision   fix r36h
   net17864    load_slew17865 (clkbuf_4)      74.3 fF        169.7 fF
   net17875    axi_reset$_DFF_P_ (sdfxtp_1)    1.2 fF         45.6 fF

- Flag copy. ``net17864`` runs from the ``clkbuf_4`` at (1,160, 560) um to
  its one load at (1,475, 495) um, 210 um of it on met1 at the end. The
  fix's first round put the branch's pin on that met1 run beside its end;
  the router met a held net with met4 wiring there, and the script moved
  the pin away by leaving the segment altogether. The second round then
  took the next segment in cost, a short met1 segment 210 um back along
  the net at (1,262, 494) um, so that the branch ran about 470 um, most
  of it on met1, back beside the base wiring to cluster 3. Run r36's reading that the miss
  came from the missing cluster (its section 5) is therefore wrong: the
  route of the branch, not the distance to cluster 3, doubled the net's
  capacitance.
- Reset. The reset register drives one ``buf_4`` beside it in the base.
  The four reset loads of the patch stand in cluster 2, about 280 um
  away, and the script hung them on the register's own output, because
  its only strong non-inverted copy leaves through ``scan_out[9]`` (which
  the extractor read as open when extended, run r36g). The base logic
  reads the reset inverted: ``rebuffer2786`` (``inv_4``) and
  ``load_slew18427`` (``clkbuf_4``) drive the inverted reset over the
  registers region.

2 Changes to the Fix Script
===========================

Commit 682a1dc changes ``eco/fix/fix.py`` only (Jialing-AOA
Specification, section 12.10):

- One more spare ``inv_2``, nearest STATUS bit 3, takes the nearest
  inverted copy of the reset driven with drive 4 or more and drives the
  patch's four reset loads alone. The register's output gains no load.
- An extended net's pin is weighed over every segment on met1 to met3 and
  every clearance tier at once: its distance to the new loads, 50 um more
  on met1, 5 um more where it stands 0.5 um from a segment's end and clear
  within 0.5 um, and 50 um more where nothing near it is clear. The
  segment's middle is a candidate beside the place nearest the loads, and
  a pin within 10 um of an earlier round's violation slides along its
  segment instead of leaving it. Pin places are on a 10 nm grid.

The table below gives the routing attempts in a scratch folder, each from
the ECO revision's DEF of run r36c at four threads.

.. table::

   =====  ======================================================  ==========================================
   Run    Script                                                  Result
   =====  ======================================================  ==========================================
   r37a   uncommitted variant: the pin slides along its           FIX FAIL: the pin moved 10 um a round,
          segment away from violations; tiers as in r36           and each round's branch shorted net820's
                                                                  met1 on the next track; four rounds
   r37b   682a1dc                                                 routed in two rounds, 34 nets, the pin of
                                                                  ``net17864`` on its 3 um met2 stub beside
                                                                  its load; worst patch slew 0.698 ns at ss
   =====  ======================================================  ==========================================

In run r37a the first round's pin failed as in r36h, and every later place
on the same met1 run failed the same way, since ``net820`` runs on the
next track along it. In run r37b the stub of met2 that joins the met1 run
to ``rebuffer2757`` won, and the branch runs about 260 um to cluster 3.
A scratch extraction of r37b's DEF with the OpenRCX rules that sign-off
uses at ss (``rules.openrcx.sky130A.max.calibre``), read by OpenSTA at ss
with the ECO revision's functional SDC, gave the slews below; every patch
net was one connected tree in that extraction. These are scratch figures;
section 4 gives sign-off's.

::

   net314 (write data bit 4)     0.698 ns  at spare_02_3/A
   spare_02_12_fix               0.656 ns  at spare_02_11/A2
   net17864 (flag's copy)        0.640 ns  at spare_03_4/A
   net2785 (inverted reset)      0.449 ns  at u_axi_regs._0632_/A3
   spare_02_4_fix (new reset)    0.131 ns  at spare_02_9/B

3 Recorded Run of the Three Levels
==================================

On commit 682a1dc, in the build folder of run r36c (the base and ECO
layouts unchanged, the fix rebuilt since its script changed), ``make
signoff SIGNOFF_FLAGS=--record`` ran from 05:16 to 06:41 UTC (5,065 s) and
ended with exit 0 (run r37c). The fix's routing converged in the second
round: 34 nets, two of them extended (``net17864`` and
``u_axi_regs._0075_``), after three held nets were routed again. Its
final DEF equals the scratch DEF of run r37b byte for byte. The three
sign-off runs passed::

   SIGNOFF PASS jialing_aoa: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS jialing_aoa_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS jialing_aoa_fix: 30 passed; not applicable: rebuilt, levels, faults, record

The base and ECO rows of ``runs/signoff.csv`` came out as run r36c
recorded them; the fix's rows took this run's figures (commit 346f3be).
The own checks, the view check and the read-back passed::

   SPARES PASS: 55 clusters (51 clk_core, 4 clk_core+clk_axi), 539 cells, 3595.9 um2; D_core 371.2 um (limit 400); D_axi 142.2 um register to spare and 23.9 um spare to register (limit 200); span at most 52.7 um (limit 60)
   SIGNOFF-OWN PASS: check-reset-x check-scan report-clock-tree check-floorplan check-spares
   ECO-OWN PASS: check-scan check-reset-x report-clock-tree check-spares
   SCAN PASS (netlist): 10 chains of 931 923 924 920 924 923 922 922 939 210 flops, 972 shift cycles
   RESET-X PASS (rtl): 84 clk_core cycles checked, 1 write, 10 reads
   RESET-X PASS (netlist): 84 clk_core cycles checked, 1 write, 10 reads
   MASKS PASS
   FIX-OWN PASS: check-scan check-reset-x report-clock-tree fix-masks
   HANDOFF PASS: every view names the ports of jialing_aoa (base 709, eco 709, fix 709)
   TOP-READ PASS: 1080 figures within 0.050 ns of sign-off (insertion 0.100 ns, reference pin 0.001 ns)

The scan and reset lines above are the fix's (its netlist, and the patched
RTL with its synthesis); the base's and the ECO's read the same.

4 Fix Revision of Run r37c
==========================

The patch uses 17 spare cells, all of the registers region: the two
``clk_axi`` flip-flops and eleven gates of cluster 2 (``spare_02_0``,
``02_1``, ``02_3`` to ``02_9``, ``02_11``, ``02_12``, ``02_14``,
``02_17``), the two inverters of cluster 3 that repeat the flag
(``spare_03_3``, ``03_4``) and the two ``a21o_1`` of cluster 0 beside
``irq`` and read data bit 4 (``spare_00_15``, ``00_16``). The new reset
inverter is ``spare_02_4``; it takes ``net2785``, the output of
``rebuffer2786``.

Sign-off's frozen check against the ECO revision's final DEF, and its
figures::

   base_layers pass 0 changes      placement pass 0 changes      pins pass 0 changes
   pin_order pass 0 changes        outline pass 0 changes        ports pass 0 changes
   clock_tree pass 0 changes       layer/via3, met4, via4, met5 pass 0 changes
   cells_added 0   cells_removed 0   cells_resized 0   cells_moved 0   nets_rerouted 34

No ``except`` entry is listed. The 34 nets of the script's list
(``patch_nets.txt``), of which two are extended by a branch and the rest
routed again whole on met1 to met3::

   extended:  net17864 (the flag's copy), u_axi_regs._0075_ (clear term of bit 3)
   base nets: net14525, net2785, net314, net459, net8790, net9192,
              u_axi_regs._0081_, _0133_, _0172_, _0190_, _0238_, _0257_
   new nets:  spare_00_15_fix, spare_00_16_fix, spare_02_3_fix to spare_02_9_fix,
              spare_02_11_fix, spare_02_12_fix, spare_02_14_fix, spare_02_17_fix,
              spare_03_3_fix, spare_03_4_fix, spare_02_0_scan_q, spare_02_1_scan_q
   ties:      spare_00_tie, spare_02_tie, spare_03_tie (their used inputs leave them)

``u_axi_regs._0081_``, ``_0190_`` and ``net9192`` are held nets that the
first round met and the second routed again. The mask list (``make
fix-masks``, own script, XOR of the ECO revision's and the fix's GDS)::

   67/44   mcon.drawing                 2.7262       127
   68/20   met1.drawing               179.3773       209
   68/44   via.drawing                  4.6740       210
   69/20   met2.drawing               282.4722       146
   69/44   via2.drawing                 1.9200        48
   70/20   met3.drawing                76.0064        23
   MASKS PASS

Every other of the 53 layers has no XOR area and the same texts. The fix
adds 1.70 mm of wire (4,545,880 against 4,544,183 um) and 169 vias.

Slew on the patch's nets at ss, read by OpenSTA from sign-off's extraction
of the fix (``parasitics/ss_100C_1v60.spef``) with the ECO revision's
functional SDC, in a scratch session; sign-off's electrical check passes
19 of 19 items and names no pin over a limit::

   net314 (write data bit 4)     0.698 ns  at spare_02_3/A
   spare_02_12_fix               0.656 ns  at spare_02_11/A2
   net17864 (flag's copy)        0.642 ns  at spare_03_4/A
   spare_02_9_fix                0.583 ns  at spare_00_15/A2
   net2785 (inverted reset)      0.449 ns  at u_axi_regs._0632_/A3
   spare_02_4_fix (new reset)    0.131 ns  at spare_02_9/B

The table below gives the worst slack of the paths through each spare
cell's output, setup at ss and hold at ff, in functional mode, from
``scripts/fix_paths.tcl`` with sign-off's extraction of run r37c.

.. table::

   =============  ======  =============  ============  ===============================================
   Cell           Pin     Setup, ss      Hold, ff      Worst endpoint (setup; hold)
                          (ns)           (ns)
   =============  ======  =============  ============  ===============================================
   spare_00_15    X       +7.746         +0.517        ``axi_rdata[4]``
   spare_00_16    X       +8.574         +0.347        ``irq``
   spare_02_0     Q       +20.839        +0.236        ``axi_rdata[4]``; a scan input
   spare_02_1     Q       +20.921        +0.226        ``axi_rdata[4]``; a scan input
   spare_02_11    Y       +5.747         +0.408        ``spare_02_0/D``
   spare_02_12    Y       +8.957         +0.408        ``spare_02_0/D``
   spare_02_14    Y       +9.000         +0.354        ``spare_02_1/D``
   spare_02_17    Y       +8.768         +0.551        ``axi_rdata[4]``
   spare_02_3     Y       +9.437         +0.511        ``spare_02_0/D``
   spare_02_4     Y       +20.533        +0.494        ``axi_rdata[4]``; ``spare_02_1/D``
   spare_02_5     Y       +5.747         +0.668        ``spare_02_0/D``
   spare_02_6     Y       +21.124        +0.525        ``irq``
   spare_02_7     Y       +9.000         +0.354        ``spare_02_1/D``
   spare_02_8     Y       +20.674        +0.525        ``irq``
   spare_02_9     Y       +8.768         +0.551        ``axi_rdata[4]``
   spare_03_3     Y       +6.899         +1.150        ``spare_02_0/D``
   spare_03_4     Y       +6.899         +1.150        ``spare_02_0/D``
   =============  ======  =============  ============  ===============================================

The worst changed path has +5.747 ns of setup at ss (the set of STATUS bit
4 through the flag's chain) and +0.226 ns of hold at ff (a spare
flip-flop's output into the next scan input). The whole fix revision has
+0.327 ns of setup at ss and +0.1427 ns of hold at ff, the ECO revision's
figures, which no changed path sets.

The picture of the patch's routing, ``doc/images/fix_nets.png``, is
written by ``scripts/fix_nets_picture.py`` from the routing session's DEF
and the final DEF of this run.

5 Release Run
=============

The release run's commit R is 346f3be. Since the recorded run's commit
682a1dc it adds only the fix revision's rows of ``runs/signoff.csv``,
which run r37c wrote. Commit 346f3be was cloned into a new folder, its
build folder linked to an empty folder, and ``make signoff``
(``SIGNOFF_FLAGS`` at its default, ``--release``) ran once, alone on the
15-core machine, from 06:41:02 to 08:28:42 UTC, 6,460 s in all, and ended
with exit 0 (run r37d). The flow and the ECO ran at four threads, the
fix's routing session at four, the base and ECO sign-off runs side by side
at ``-j 4`` each and then the fix's at ``-j 8``.

The three sign-off runs passed with the release bars, every figure within
the record bar of ``runs/signoff.csv``::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 346 s
   PASS  drc          3 of 3 items passed, 2024 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS jialing_aoa: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 2 s
   PASS  electrical   19 of 19 items passed, 340 s
   PASS  frozen       8 of 8 items passed, 375 s
   PASS  drc          3 of 3 items passed, 1952 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS jialing_aoa_eco: 31 passed; not applicable: rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 1 s
   PASS  electrical   19 of 19 items passed, 263 s
   PASS  frozen       11 of 11 items passed, 326 s
   PASS  drc          3 of 3 items passed, 2031 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS jialing_aoa_fix: 31 passed; not applicable: rebuilt, levels, faults

Each ``report.json`` says ``"release": true``. The project's own checks,
the view check and the read-back passed::

   SIGNOFF-OWN PASS: check-reset-x check-scan report-clock-tree check-floorplan check-spares
   ECO-OWN PASS: check-scan check-reset-x report-clock-tree check-spares
   FIX-OWN PASS: check-scan check-reset-x report-clock-tree fix-masks
   SPARES PASS: 55 clusters (51 clk_core, 4 clk_core+clk_axi), 539 cells, 3595.9 um2; D_core 371.2 um (limit 400); D_axi 142.2 um register to spare and 23.9 um spare to register (limit 200); span at most 52.7 um (limit 60)
   SCAN PASS (netlist): 10 chains of 931 923 924 920 924 923 922 922 939 210 flops, 972 shift cycles
   MASKS PASS
   HANDOFF MOVED base -> eco: adc_out[0:191] (192 pins), east met3 -> north met2, x 3323.73 to 3542.69 um
   HANDOFF MOVED base -> fix: adc_out[0:191] (192 pins), east met3 -> north met2, x 3323.73 to 3542.69 um
   HANDOFF PASS: every view names the ports of jialing_aoa (base 709, eco 709, fix 709)
   func: 540 figures, worst slack difference -0.005 ns (eco ss_100C_1v60 liberty cir in setup)
   shift: 540 figures, worst slack difference -0.005 ns (eco ss_100C_1v60 liberty cir in setup)
   TOP-READ PASS: 1080 figures within 0.050 ns of sign-off (insertion 0.100 ns, reference pin 0.001 ns)

By the times of its files, synthesis took 1 min, the flow to the final
base database 5 min, the ECO and fix revisions 5 min, the base and ECO
sign-off runs 34 min side by side (06:53 to 07:27), the fix's 34 min
(07:27 to 08:01), the own checks 8 min, the views 6 min and the read-back
14 min.

The release run's sums equal those of run r37c's build folder::

   458da7fba98f4749704b3db656e73809073e8922d8554011abe8bb3bffc9d6bd  jialing_aoa/results/1_synth.v
   1be0cf115e0cd8c10ee113cd6095af85f5d5b30add3cc580b66610bad05ed1fb  jialing_aoa/results/6_final.def
   09e002aef781f8bafe2ca77d7198ae2f99c187fb75184e7b85b70b484140ed48  jialing_aoa_eco/6_final.def
   e81d5ec15f74ff9bf37287982d36cffc90def3274a5e1896e9e6d050c0d2804e  jialing_aoa_fix/6_final.def
   cd50b14a307493d368c971e471ec20fc701c728445976b06a47b64e5c28827e5  jialing_aoa_fix/synth/1_synth.v

The synthesized netlist is release 1.1's byte for byte. Every sign-off
figure of the three revisions equals run r37c's but the simulator's time
(``rtl_simulation_s``), and the read-back's table of 1,080 figures equals
run r37c's byte for byte. The fix's sign-off extractions at ss and ff equal
run r37c's apart from their date lines, and its routing session's DEF
equals r37c's byte for byte. ``scripts/fix_paths.tcl`` at ss and ff and
the slew reading of section 4, run again on this run's build, gave the
same figures as in section 4, so those figures and the picture of the
fix's routing hold for the release run too.

6 Figures Against Release 1.1
=============================

The table below gives the figures of the three revisions in run r37d
against release 1.1 (run r34).

.. table::

   ==================================  ===================  ===================  ===================  ===================
   Figure                              1.1 base / ECO       1.2 base             1.2 ECO              1.2 fix
                                       (r34)                (r37d)               (r37d)               (r37d)
   ==================================  ===================  ===================  ===================  ===================
   Synthesized cells                   51,535               51,535               51,535               50,129 (patched)
   Cell area (um2)                     673,372 / 673,375    676,626              676,629              676,629
   Power at ss (mW)                    90.63 / 90.46        92.12                91.95                91.95
   Setup slack, func, ss (ns)          +0.361               +0.327               +0.327               +0.327
   Hold slack, func, ff (ns)           +0.1495              +0.1500              +0.1427              +0.1427
   Setup slack, shift, ss (ns)         +16.598 / +16.599    +16.464              +16.464              +16.464
   Static IR drop                      0.36%                0.36%                0.36%                0.36%
   Wire length (m)                     4.464 / 4.455        4.553                4.544                4.546
   Coverage, lines and branches        99.00%, 98.69%       99.00%, 98.69%       99.00%, 98.69%       99.01%, 98.70%
   Mutants, all modules / control      26 of 30 / 15 of 20  26 of 30 / 15 of 20  26 of 30 / 15 of 20  26 of 30 / 15 of 20
   Clock tree at ss, insertion, skew   3.432, 0.437 ns      3.494, 0.540 ns      3.494, 0.539 ns      3.494, 0.539 ns
   Port registers about the mean, ss   -0.137 / +0.055 ns   -0.117 / +0.077 ns   -0.117 / +0.077 ns   -0.118 / +0.077 ns
   Read capture margin, ss / ff        +0.712 / +0.341 ns   +0.709 / +0.344 ns   +0.708 / +0.343 ns   +0.708 / +0.343 ns
   Spare cells, area                   none                 539, 3,595.9 um2     539, 3,595.9 um2     539 (17 used)
   Cells added, removed, resized,      0, 0, 82, 519 (ECO)  --                   0, 0, 82, 517        0, 0, 0, 0
   moved (against the level before)
   Nets rerouted                       --                   --                   711                  34
   Read-back, figures and worst        720, 0.010 ns        360, 0.005 ns        360, 0.005 ns        360, 0.005 ns
   Verdict                             PASS, release bars   PASS, release bars   PASS, release bars   PASS, release bars
   ==================================  ===================  ===================  ===================  ===================

The fix's synthesized netlist is the synthesis of the patched RTL, which
sign-off's equivalence check compares with the fix's final netlist; its
layout holds the base's cells.

7 Documents
===========

The documents' commit D adds this record and the rows of this run to
``runs/runs.csv`` (rows r37a to r37d), and brings the README, the
integration notes, the specification, the design review and the picture of
the fix's routing to the figures of this run. The record bar
``runs/signoff.csv`` is unchanged since R. Release
1.2 is D with the design files of R: ``git diff --name-status 346f3be`` on
D gives::

   M       README.md
   M       doc/design_review.rst
   M       doc/images/fix_nets.png
   M       doc/integration.rst
   M       doc/spec.rst
   A       runs/r37_release_1_2.rst
   M       runs/runs.csv

D is named in the README by the commit that adds the CI result.

8 Not Checked
=============

- The fix's slew figures per net in section 4 come from an OpenSTA
  session of the project's on sign-off's extraction, not from sign-off's
  report, which lists only pins over a limit.
- The extractor's open on an extended branch of a net without met4
  (run r36g) was not explained; the script extends only nets with met4.
- Release 1.1's count of rerouted nets in its ECO revision is not
  given above: the integration notes of 1.1 give 711, and the sign-off
  report left in run r34's build folder on this machine reads 713. The
  difference was not resolved.
- The pictures of the routed layout in ``doc/images`` are of release
  1.1's layout and were not drawn again; the spare map and the fix's
  routing picture are of this layout.
- Survivors 4, 93, 96, 97 and 103 are argued from the RTL and not proved,
  and both draws stay at the bar over all modules. No other seed of the
  mutant draw was run.
- No top level placed the abstract or joined its grid, and there is no
  shift-mode timing model.
