.. ===========================================================================
.. r15_size.rst
.. Cell count of the frozen RTL by unit
.. ===========================================================================

=====================================
Run r15: Cell Count of the Frozen RTL
=====================================

The pending list held the cell count as a miss, 60,358 synthesized cells
(run r14) against the 37,000 of the specification's first estimate. With
``LANES`` set, the specification lets the estimate be corrected to the
design as built, so the design was neither padded nor cut. This run measured
the count of every unit of the frozen RTL (74bae9a), which becomes the plan,
and the share of it that timing-driven synthesis adds.

1 Method
========

Three synthesis runs were made at four threads, one after the other.

.. table::

   =====  ==============================  ==================================================
   Run    Target                          Setting
   =====  ==============================  ==================================================
   r15a   ``make synth``                  the layout's synthesis of the frozen RTL, timed at
                                          the SDC's clocks
   r15b   ``make synth-area``             the same RTL, library, register policy, kept
                                          units, clock gates, drivers, loads and transition
                                          limit, with a period of 1 us and an area goal
   r15c   the synthesis script of r15a    the RTL of commit e63d6ff, which run r02
                                          synthesized
   =====  ==============================  ==================================================

Each unit is built in place and its cells carry the unit's instance path, so
the synthesis report gives cells and area for each unit. The report counts
the eight SRAM macros as cells of the antenna buffers. They are taken out
below, so that the counts are those of sign-off's synthesized-cell figure.
The top level holds 52 cells outside every unit: the two reset registers,
the buffers and inverters of the reset and ``scan_en`` nets, and one tie
cell. Cells were sorted into classes by library cell name.

Run r15b builds to an area-mapped netlist in ``build/synth_area``, which no
layout stage reads, and the layout keeps the netlist of r15a. It took 19 s.

2 Results
=========

The figures of the whole block are given below.

.. table::

   ======================================  ========  ==========================
   Figure                                  Cells     Source
   ======================================  ========  ==========================
   First estimate                          37,000    the specification
   Corrected plan                          60,358    r15a, sum of the units
   Measured at sign-off                    60,358    r14
   Area-mapped                             38,722    r15b
   Locked ceiling                          74,000    the specification
   ======================================  ========  ==========================

The count of each unit follows, with the first estimates at one lane. The
areas are library areas of the standard cells.

.. table::

   ===================  ========  ======  ======  ======  ===========  ===========
   Unit                 First     r15a    r15b    Added   r15a area    r15b area
                        estimate                          (um2)        (um2)
   ===================  ========  ======  ======  ======  ===========  ===========
   Pass-through         600       384     384     0       7,687        7,687
   CIR input            400       366     368     -2      6,232        6,237
   Frame control        300       351     345     6       5,009        4,980
   Antenna buffer x4    2,800     2,596   2,248   348     35,747       34,394
   First-path detector  4,500     7,106   5,563   1,543   66,046       61,468
   Covariance           5,000     6,668   5,328   1,340   62,833       58,680
   Jacobi solver        10,000    36,871  19,267  17,604  284,535      225,132
   MUSIC scan           5,000     4,299   3,515   784     37,303       35,251
   Sequencer and queue  1,200     816     807     9       12,512       12,204
   Registers            2,000     849     874     -25     7,899        7,834
   Top level            --        52      23      29      390          183
   Total                31,800    60,358  38,722  21,636  526,193      454,050
   ===================  ========  ======  ======  ======  ===========  ===========

Timing-driven synthesis adds 21,636 cells, 35.8% of the count of r15a, and
72,143 um2, 13.7% of its standard-cell area. The Jacobi solver takes 81% of
the added cells. The classes below show where they go.

.. table::

   ==================================  ======  ======  ===========  ===========
   Class                               r15a    r15b    r15a area    r15b area
                                                       (um2)        (um2)
   ==================================  ======  ======  ===========  ===========
   Flip-flops                          8,822   8,822   177,582      176,895
   Full and half adders, majority      2,714   6,636   53,056       131,705
   Buffers and inverters               5,599   3,296   25,403       14,811
   Other logic                         43,187  19,932  269,579      130,066
   Clock gates and tie cells           36      36      574          574
   Total                               60,358  38,722  526,193      454,050
   ==================================  ======  ======  ===========  ===========

Cells of drive 2 or more number 4,911 in r15a and 1,259 in r15b. Most of
the added cells therefore come from wide adds that r15a builds as fast carry
logic of simple gates where r15b chains full adders. Buffers and inverters
add 2,303 cells, and r15a has 3,652 more cells of drive 2 or more. The worst
paths of the two netlists show it, both in the vectoring units of the
lane::

   r15a  u_jacobi_solver/...u_phase.y_stage[0][24] to ...u_phase.y_stage[1][23]
         0.6784  1.3611 ^  28  ..._36127_/A -> Y (sky130_fd_sc_hd__inv_4)
         0.8103  2.1714 ^  19  ..._36271_/A -> X (sky130_fd_sc_hd__clkbuf_8)
         0.4147  2.5861 v   3  ..._40810_/B -> Y (sky130_fd_sc_hd__xnor2_1)
         ...
         0.3121 14.2379 v   1  ..._63846_/B -> Y (sky130_fd_sc_hd__xnor2_1)
         slack -2.9028

   r15b  u_jacobi_solver/...u_angle.y_stage[0][6] to ...u_angle.y_stage[1][25]
         1.0255  2.9702 v   1  ..._27946_/B -> COUT (sky130_fd_sc_hd__fa_1)
         1.0477  4.0178 v   1  ..._27948_/B -> COUT (sky130_fd_sc_hd__fa_1)
         ...
         1.2101 27.0901 v   1  ..._27985_/B -> SUM (sky130_fd_sc_hd__fa_1)
         slack -44.3282

Both slacks are timed at the SDC's clocks with ideal clocks and wires by
fan-out alone. By the same report r15a reads -2.903 ns and -1,814.8 ns of
total negative slack, against -2.236 ns in run r02a, where placement read
+0.805 ns (run r02b). r15b reads -44.328 ns and -47,294.6 ns. The figure of
36,848 cells for the Jacobi solver comes from run r02, at commit e63d6ff.
Run r15c gave the figures of run r02a exactly (60,347 cells with the eight
macros, -2.236 ns, 36,848 in the solver), and the frozen RTL gives 36,871,
23 more, after the lane changes of run r08.

3 Use
=====

The per-unit counts of r15a stand as the plan in the specification, section
1.1, and the reasons for every unit that is off its first estimate by more
than a quarter in section 1.3. The cell-count row is taken off the pending
list. Run r15b is the baseline of later area recovery. It bounds what can be
won from the 21,636 cells, because its netlist misses the clock by far.

4 Not Checked
=============

- The area-mapped netlist was neither placed nor timed after placement, so
  the share of the added cells that placement and repair could give back is
  not known.
- Only one area-mapped setting was run. At the 1 us period synthesis kept
  its balanced build, which it rated equal to the area build.
- The area-mapped netlist was not simulated or proved equal to the RTL.
  Synthesis's own step check reported every step proved.
- The Jacobi solver is built in place as one unit, and only its registers
  carry the names of the lane's CORDIC units, so its cells were not split
  between the rotator, the vectoring units and the gain adders. The
  specification's adder counts for them come from the RTL.
- The classes rest on library cell names. Inverters inside adders built
  from simple gates count as buffers and inverters.
