.. ===========================================================================
.. r28_synthesis.rst
.. Synthesis budget and repair buffers against placement
.. ===========================================================================

=====================================================
Run r28: Synthesis Budget and Repair Buffers
=====================================================

Release 1.0 synthesized 60,358 cells, 21,636 more than an area build of the
same RTL (run r15), and timing repair then added 13,114 rebuffers. This run
found which of them placed timing needs, changed synthesis at the cause and
judged every change at placement and global route. Each layout run below is
the flow of ``make grt`` or ``make final`` at four threads. Placement slack
is the flow's report after detailed placement (ss, scan flops, clock gates,
OCV and uncertainty in, ideal clocks). Cell area is counted as sign-off
counts it, without fill, decap or tap cells.

1 Where the Cells Go
====================

Release 1.0 was timed flat after placement and after routing (flow
parasitics, ss), and the worst setup slack of every unit's register inputs
was taken. The table below gives it.

.. table::

   ===================  ==========  ==========  ==========  ==========
   Unit                 Placed      Placed p10  Routed      Routed p10
                        worst (ns)  (ns)        worst (ns)  (ns)
   ===================  ==========  ==========  ==========  ==========
   Jacobi solver        +0.274      +0.924      +0.942      +1.441
   First-path detector  +0.593      +1.539      +0.997      +1.616
   Covariance           +0.763      +1.900      +0.854      +2.057
   MUSIC scan           +0.940      +1.529      +1.005      +1.570
   Antenna buffers      +0.839      +2.449      +1.390      +2.805
   Result queue         +1.273      +1.817      +1.748      +1.990
   ===================  ==========  ==========  ==========  ==========

No unit has large placed slack. Every datapath unit ends within about 1 ns
of the period, so area mapping of whole units has no room (the area build of
run r15 misses by 44 ns, mostly in ripple adders). Synthesis's own estimate
of release 1.0 was +0.30 ns, while the routed design signed off at +0.934 ns:
the estimate is pessimistic by about 0.6 ns at the end of the flow, and the
fast adders that it builds for that margin are the cells that the area
build does not have.

The 13,114 rebuffers come from timing-driven global placement, which
buffers and sizes twice while it spreads the cells (14,155 rebuffers after
placement, of which 13,114 survive). None come from the repair after the
clock tree, which sized 11,603 cells and inserted no buffer. Traced to the
net that each tree of rebuffers serves, they fall as follows.

.. table::

   ==============================================  =========  =====
   Rebuffer trees                                  Rebuffers  Roots
   ==============================================  =========  =====
   ``scan_en`` tree (8,144 scan enables)           784        1
   ADC pass-through, 192 bits across the die       about      192
   (``u_adc_west`` to ``u_adc_east``, 3.5 mm)      1,300
   Single isolating buffers on near-critical nets  5,277      5,277
   Trees of 2 to 9 buffers, mostly solver nets     5,750      2,010
   ==============================================  =========  =====

The ``scan_en`` tree is needed in shift mode. The pass-through carries 7.8
repeaters a bit (inverters of drive 4 to 16 and ``buf_12``) for slew on
3.5 mm of wire, at +3.8 ns of slack. Its nets switch at 50% on the
workload's random ADC data and carry 6.26 mW of the rebuffers' 12.29 mW
(run r22). The rest isolate the off-path loads of the solver's late nets.

2 Synthesis Settings
====================

The release RTL was synthesized with the layout's script, one setting
changed at a time. The table below gives the count (with the eight macros)
and synthesis's estimate of the layout.

.. table::

   ================================  ======  ===================
   Setting                           Cells   Estimate
   ================================  ======  ===================
   Release 1.0 (medium effort)       60,366  met, 0.30 ns spare
   Area goal under the clock         60,435  met, 0.27 ns spare
   Wire load 0.7 times               59,740  met, 0.29 ns spare
   Aim 1.10 (10% over the period)    58,002  missed by 0.89 ns
   Aim 1.20                          57,173  missed by 2.22 ns
   High effort                       56,592  met, 0.008 ns spare
   High effort, aim 1.05             57,579  missed by 0.53 ns
   High effort, aim 1.08             56,373  missed by 0.90 ns
   High effort, aim 1.10             54,412  missed by 1.18 ns
   High effort, aim 1.12             54,097  missed by 1.40 ns
   High effort, aim 1.15             56,500  missed by 1.78 ns
   High effort, aim 1.10, seed 1     54,757  missed by 1.17 ns
   High effort, aim 1.10, area goal  56,441  missed by 1.16 ns
   Maximum effort, aim 1.10          53,646  missed by 1.18 ns
   Maximum effort, aim 1.12          53,351  missed by 1.40 ns
   ================================  ======  ===================

The count does not fall steadily with the aim. Draws differ by about 2%,
as synthesis's documentation gives for a change of any figure, so only
differences of several percent were taken as real. Effort and an aim of
about 1.1 are the two that move the count by more.

3 Placement and Repair
======================

The candidates were taken through global routing. The table below gives the
flow's figures. Cell area is at global route.

.. table::

   =========================  ======  ======  ==========  =========  =========
   Synthesis, flow setting    Cells   Placed  Global      Rebuffers  Cell area
                                      (ns)    route (ns)             (um2)
   =========================  ======  ======  ==========  =========  =========
   Release 1.0                60,366  +0.274  +0.818      13,114     713,917
   High                       56,592  -0.592  +0.613      13,127     701,234
   High, aim 1.10             54,412  -0.099  +0.317      13,982     701,685
   Same, spend slack          54,412  -0.039  +0.113      13,989     708,562
   Same, area per period 0.6  54,412  -0.125  +0.315      14,083     699,558
   Same, both                 54,412  -0.110  +0.274      14,070     712,187
   Max, aim 1.10              53,646  -0.121  +0.527      13,712     714,326
   Same, no placement repair  53,646  -1.330  +0.469      8,625      707,263
   Same, and area per period  53,646  -1.171  +0.356      8,277      706,128
   =========================  ======  ======  ==========  =========  =========

Every aim-1.10 netlist placed within 0.13 ns (1.1% of the period) of the
clock and closed at global route. Without the placer's repair the count of
rebuffers falls by a third, but the slew repair after placement builds
3,856 buffers (30,480 um2, against 10,663) on the same nets, and the area
stays. Area recovery by ``repair_timing -recover_power 100`` on the global
route with 0.1 and 0.2 ns kept in hand changed no cell. Within the draws,
none of the placement settings moves the area by more than the spread
between draws of about 7,000 um2, so the flow's settings stay as they were.

4 With the Clock Gates
======================

The RTL's new clock gates (runs r26 and r27) take the hold multiplexers of
1,858 register bits out. The layouts below carry them, through the whole
flow.

.. table::

   ========================  ======  ======  ==========  ========  =========
   Synthesis                 Cells   Placed  Global      Remapped  Cell area
                                     (ns)    route (ns)  cells     (um2)
   ========================  ======  ======  ==========  ========  =========
   Maximum effort, aim 1.00  54,908  -0.041  +0.743      2,018     693,553
   Maximum effort, aim 1.05  55,262  +0.353  +0.335      1,489     693,022
   Maximum effort, aim 1.10  53,419  -0.111  +0.530      5,340     705,980
   ========================  ======  ======  ==========  ========  =========

An aim of 1.10 gives the fewest synthesized cells, and the placer rebuilds
more logic to close the 10%: 31,948 um2 of remapped cones against 12,511 at
an aim of 1.00. The two goals of the specification pull the aim apart. With
rebuilding barred in placement and repair (``-keep_logic``), the aim-1.10
netlist reached 705,011 um2 at global route with only +0.082 ns, so the
rebuilt cones are what the timing needs. The layout keeps maximum effort at
an aim of 1.10, which meets the synthesized-cell goal with margin and places
within 1% of the period, and the cell-area goal stays open at about 706,000
um2 against 680,000.

The table below gives each repair class of the layout (cells and area in
um2) in release 1.0 and in the trial layout of the last row above.

.. table::

   ===========================  ================  ================
   Class                        Release 1.0       Aim 1.10, gates
   ===========================  ================  ================
   Synthesized logic and flops  56,800 / 569,366  49,873 / 540,440
   Placement rebuffers          13,114 / 81,157   13,750 / 85,449
   Placement remapped cones     3,584 / 22,563    5,340 / 31,948
   Clock tree and gate buffers  1,344 / 14,648    1,367 / 18,062
   Slew repair                  904 / 10,529      935 / 11,047
   Capacitance repair           432 / 5,659       344 / 4,507
   Hold repair                  825 / 5,169       1,327 / 8,082
   Port buffers                 506 / 3,884       534 / 3,939
   Antenna diodes and buffers   685 / 2,481       676 / 2,507
   Total                        78,194 / 715,455  74,146 / 705,980
   ===========================  ================  ================

5 Not Checked
=============

- Every layout figure is one draw. Differences under about 7,000 um2 and
  0.2 ns are within the spread of draws and were not taken as results.
- The placement settings were judged on one netlist each, not on several.
- The pass-through repeaters were not resized by hand. Their size follows
  from the placer's repair and its slew limit, and no setting tried moved it.
- Equivalence of the maximum-effort, aim-1.10 netlist with the RTL was
  proved on the release RTL (``make equiv-place``, 4.9 minutes).
