.. ===========================================================================
.. r02_placement.rst
.. First placement on the designed floorplan
.. ===========================================================================

==================================
Run r02: Placement of the Full RTL
==================================

The RTL of run r02's synthesis (60,347 cells, one lane) was taken through
the floorplan, power grid, scan flop swap and global and detailed placement
at four threads. Two runs from an empty build gave the same placed DEF
(SHA-256 c3fa9952...). The stages took 17 s, 9 s and 44 s.

Figures
=======

The table below gives the placed design at ss_100C_1v60, with ideal clocks,
estimated wiring, 5% derates, 10% on the SRAMs and 0.36 ns of setup
uncertainty. The target for this stage is a worst setup slack no worse than
-0.60 ns.

.. table::

   ===========================  ====================
   Figure                       Value
   ===========================  ====================
   Die                          3,601.3 x 1,800.6 um
   Core                         3,580.6 x 1,778.9 um
   Utilization                  45.9% at the floorplan, 47.4% placed
   Worst setup slack, clk_core  +0.805 ns
   Worst setup slack, clk_axi   +2.58 ns
   Total negative slack         0
   Scan flops                   8,620 clk_core, 202 clk_axi
   Clock gates                  27
   ===========================  ====================

The worst path is a single-cycle 16-bit square in the detector's combined
power, fed from the read-bus register::

   Startpoint: u_solver_sequencer.bus_q[79]$_DFF_P_
   Endpoint:   u_first_path.high_square[4][12]$_DFF_P_
      0.73    0.73 ^ u_solver_sequencer.bus_q[79]$_DFF_P_/Q (sky130_fd_sc_hd__sdfxtp_2)
      0.55    1.69 ^ load_slew18387/X (sky130_fd_sc_hd__buf_6)
      0.74    4.06 v u_first_path._09473_/COUT (sky130_fd_sc_hd__fa_2)
      0.98    6.13 v u_first_path._10601_/SUM (sky130_fd_sc_hd__fa_1)
      0.90   10.13 v u_first_path._12174_/COUT (sky130_fd_sc_hd__fa_1)
             10.38   data arrival time
              0.81   slack (MET)

Trial global routes of earlier placements overflowed by 2,073 tracks in the
middle of the Jacobi cluster. The solver region was then sized for 48% and
placement made routability-driven with a target density of 0.52, which left
178 tracks of overflow. Buffers added by repair were thrown up to 381 um in
legalization, because the regions keep other units' cells out; they are now
added to the region they stand in, and a 25 um pin lane is kept along every
SRAM edge that faces a region (216 um left).

Not checked here: clock trees, routing and hold, which come with the layout
run. The slack rests on the SRAM's typical-only timing view and is an
estimate.

The picture below is made by ``scripts/layout_picture.tcl`` from the placed
DEF.

.. image:: ../doc/images/placed.png
