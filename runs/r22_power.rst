.. ===========================================================================
.. r22_power.rst
.. Power and area of release 1.0 by group
.. ===========================================================================

==================================
Run r22: Power of Release 1.0
==================================

The base layout of release 1.0 was rebuilt and signed off for power and IR
drop alone. The 28 source files that the sign-off report lists match commit
41d2639, and the DEF that it read is the one that the breakdown below reads
(the same SHA-256). The run changes nothing in the design, so its figures
are the starting point of area and power recovery, and there is no after
column. The sign-off run printed::

   PASS  power        4 of 4 items passed, 164 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of sky130_sram_2kbyte_1rw1r_32x512_8 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 267 s
   figures: power_mw=113.22

1 Method
========

Sign-off runs the workload of the testbench on the final netlist at
12.02 ns, annotates 100% of its 265,113 pins, and computes power at ss
(1.60 V, 100 C) with parasitics extracted at ss. It adds 3 mW to each SRAM
macro, as the specification asks, on top of the macro's typical Liberty
view. The run folder was copied into the build folder, together with the
netlist and DEF of the layout, and the tables of section 3 were written by::

   make power-breakdown POWER_RUN=build/signoff/base_power \
     POWER_NETLIST=build/base/6_final.v POWER_DEF=build/base/6_final.def \
     POWER_SRAM_LEF=build/base/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
     POWER_TABLES=runs/r22_power_tables.rst

The target first runs ``tests/power/run_activity.sh``. It builds the
testbench in Verilator with the bench's own options and binds counters into
every clock gate and SRAM wrapper. It then runs the workload on the RTL and
dumps the design's registers. That run took 22,415 clk_core cycles, as long
as the sign-off's run on the netlist, which counted 22,414 clk_core periods.
The open share of all 27 gates agrees with the toggles of their gated clocks
in the sign-off run to within 0.01%, and the SRAM port shares agree with the
duty of the chip selects. ``scripts/power_breakdown.py`` then sorts
every placed instance into a group and a unit. It traces each clock from its
port through buffers, inverters and gates to the flip-flops and SRAMs, and
checks that the instance powers and the SRAM allowance add up to the
report's total. Area is the LEF size of each master.

2 Results
=========

The main figures are given below. The standard-cell area leaves out the
filler cells, the tap cells and the SRAMs.

.. table::

   ===========================================  ============  ==========
   Figure                                       Value         Share
   ===========================================  ============  ==========
   Block power at ss on the workload            113.22 mW     100%
   SRAM macros (cells 37.04, allowance 24.00)   61.04 mW      53.9%
   Flip-flops on ungated clocks (6,195)         18.47 mW      16.3%
   Clock tree buffers and inverters (1,354)     12.68 mW      11.2%
   Timing-repair rebuffers (13,114)             12.29 mW      10.9%
   Slew and capacitance repair (1,336)          5.19 mW       4.6%
   Synthesized logic (47,900)                   2.22 mW       2.0%
   Flip-flops on gated clocks (2,627)           0.31 mW       0.3%
   Leakage, all cells                           0.58 mW       0.5%
   Standard-cell area                           715,455 um2
   IR drop, worst rail (VSS)                    6.93 mV       0.43%
   ===========================================  ============  ==========

The SRAMs take more than half of the power. Their Liberty view charges
13.81 pJ on each edge of each of the two clock pins, whatever the chip
selects, which comes to 4.60 mW for each macro at 83.2 MHz. Bank 0 of each
antenna has a port enabled in 58.9% of the cycles and bank 1 in 39.3%.
A gate that stops a macro's clock while both its ports are idle would save
18.7 mW for the eight macros. This rests on the typical view, so it is an
estimate.

The ungated flip-flops draw 2.98 uW each and the gated ones 0.12 uW. Of the
6,195 ungated flip-flops, 5,246 are loaded on every edge. The largest such
banks whose contents change in few cycles are listed below, from the bank
table of section 3. The CORDIC stages are the ``u_rotate``, ``u_angle`` and
``u_phase`` pipelines of the Jacobi lane. The pass-through stages
(``u_adc_west.q``, ``u_adc_east.q``) and the CIR input and accumulator data
change in 92% to 100% of the cycles, so gating them would save nothing.

.. table::

   =============================================  =====  ==========  =============
   Banks                                          Flops  Power (mW)  Changes (%)
   =============================================  =====  ==========  =============
   Jacobi lane CORDIC stages                      1,598  4.25        4.4 to 16.1
   Detector squares, powers and cross products    496    1.32        15.2 to 17.3
   Covariance products and operands               324    0.93        17.1 to 17.3
   Sequencer read bus (``bus_q``)                 128    0.41        17.3
   =============================================  =====  ==========  =============

The clock tree draws 12.68 mW, of which 10.49 mW is switching on the clock
nets with the flip-flops' clock pins. The rebuffer cells draw 12.29 mW, and
6.26 mW of it is on nets driven from ``u_adc_west``, the pass-through bus to
the east edge. Of the 20 rebuffer nets with the most switching power, 18 are
on that bus. The testbench drives random data on ``adc_in`` in every cycle,
so each bit of the bus changes in half of the cycles.

The clock gates are open in at most 8.9% of the cycles
(``u_music_scan.u_datapath_gate``), and the three result queue entry gates
never open, because the queue's port register takes every result while
``res_ready`` is high.

3 Tables
========

.. include:: r22_power_tables.rst

4 Checks of the Breakdown
=========================

The script was run on four bad inputs, and each stopped it with exit 1 and
the line below. The good inputs then gave exit 0.

.. table::

   ========================================  ================================================
   Input                                     Message
   ========================================  ================================================
   Row 1000 of the instance table cut short  ``instances.tsv:1000: 5 fields``
   One pin's activity cut to one figure      ``activity.tcl:5000: unparsed line``
   Counter log without the Jacobi work gate  ``26 gate counters against 27 gates in the
                                             netlist``
   Counter log missing                       ``cannot read build/bad/none.log: No such file
                                             or directory``
   ========================================  ================================================

5 Not Measured
==============

- The power table gives each instance as a whole, so the flip-flops'
  clock-pin power is not separated from the rest of their internal power.
  The flip-flops are given as a class, split by gated and ungated clock.
- The SRAM figures, and the saving from gating their clocks, rest on the
  typical-only Liberty view and are estimates. Glitch power is left out,
  because the activity comes from a run without cell delays.
- Inserted repair cells are given the unit of the logic that drives them,
  which is a rule of the script, not a measurement.
- Only the workload run was measured. The ECO revision was not measured.
- The team's simulator (``tools/README.rst``) built and ran the same
  sources, but drew other random gaps and polling intervals and took 22,435
  cycles. The counts were taken from Verilator, which also made the
  sign-off's activity.
