.. ===========================================================================
.. r26_clock_gating.rst
.. SRAM clock gating against the power goal
.. ===========================================================================

=====================================
Run r26: SRAM Clock Gating
=====================================

Release 1.0 drew 113.2 mW on the workload at ss (sign-off's power check on
the rebuilt base layout, 113.217 mW), against the goal of 108 mW. The SRAM
view charges 13.8 pJ for every edge at each clock pin, accessed or not, so
the eight macros drew 37.0 mW from their clock pins alone, on top of the
3 mW each that the limits add. This run gates both clock pins of each macro
while neither of its ports is used.

1 Idle Clocks
=============

The power of release 1.0 was split by instance from sign-off's power
report, and the workload run of the testbench was counted in Verilator with
counters bound to the RTL (not kept in the project). An idle flip-flop costs
about 2.6 uW at its clock pin, and about 0.7 uW more in the leaf buffer that
drives it, so 3.3 uW is taken for each below. The candidates are listed
below, with the share of the workload's 22,415 cycles in which their data is
idle (solver, detector and covariance engine not idle in 3,630, 1,002 and
775 cycles, accumulate stream valid in 20,480, solver reads in 1,247).

.. table::

   ====================================  =========  ======  ============  ==============
   Bank                                  Flops      Idle    Clock power   Saving if
                                                            (mW)          gated (mW)
   ====================================  =========  ======  ============  ==============
   SRAM clock pins, bank 0 (4 macros)    --         41%     18.5          7.6
   SRAM clock pins, bank 1 (4 macros)    --         61%     18.5          11.2
   Jacobi lane data path                 1,735      84%     5.7           4.8
   Detector squares and products         496        96%     1.6           1.6
   Covariance operands and products      324        97%     1.1           1.0
   ``capture0``, four antennas           256        94%     0.8           0.8
   ``capture1``, four antennas           256        60%     0.8           0.5
   Accumulate stages, four antennas      688        9%      2.3           0.2
   ====================================  =========  ======  ============  ==============

Bank 0 of each antenna is used in 13,197 cycles and bank 1 in 8,805, with
both ports used in 10,583 and 7,062 of them. The accumulate stream is valid
in 91% of the cycles, so gating its stages by their valid bit saves little.
A gate on the capture registers would clock them later than their macros.
The SRAM gates save the most and put no flip-flop at risk, and they alone
meet the goal, so they are the only gates added. The Jacobi lane is the next
candidate. Its tag pipeline has no reset and is longer than the minimum
reset, so only its data registers could be gated, behind a gate that is
open while the solver is not idle.

2 Change
========

``sram_512x32`` now holds two ``clock_gate`` instances, one for each clock
pin, with one enable, port 0 or port 1 in use. Both pins must stop together,
because the macro compares a port 1 read with the port 0 controls that it
registered on ``clk0``. Read data then holds until the macro's next clocked
edge. The macros hold no reset value, so the enable has no reset term.

The layout scripts hang each gate, not the macro pin, on the leaf of its
capture registers after the tree is built. The gate adds about 0.35 ns, so
the leaf estimate counts it, branch nets above the leaves are taken where
they cost less, and the aim for the macro came down from 0.2 ns to 0.15 ns
after its latest capture register. The clock-tree script now passes over
antenna loads (buffers that drive nothing) on a read data net, because
antenna repair left one on a ``dout1`` net and the script counted it as a
second capture register.

Sign-off's mutant check drew the new enable as survivor 17 (port 1 enable
stuck at 1 in ``access``), which clocks the macro in every cycle as before.
The formal proofs now include it. The antenna buffer and its mutant are
compared with a macro model whose read data is unknown after every clocked
edge until the falling edge of a read, and the proof passes in about 16 s.
A second mutant that leaves a port 1 read unclocked runs beside it and
fails, as it must, and the same miter comparing ``bus_data`` in every cycle
fails too, so the unknown words are free.

3 Layouts
=========

The flow was run from synthesis to GDS with ``make final`` on the new RTL
and then again from the clock tree for each change of the layout scripts.
The clock-tree script was run on each routed layout.

.. table::

   =====  ==================================  =========  =========  ======================================
   Run    Layout scripts                      Skew, ss   Latest     Other failures
                                                         sink, ss
   =====  ==================================  =========  =========  ======================================
   r26a   gate hung as the pin was, gate      0.722      3.520      insertion over 3.5 ns, antenna load
          taken as 0.3 ns, aim 0.2 ns                               on a ``dout1`` net
   r26b   branch nets of every level, gate    0.637      3.427      a macro on a second-choice branch net
          taken as 0.35 ns                                          0.175 ns before its capture registers
   r26c   aim 0.15 ns, second choice from     0.607      3.364      none
          the leaves alone
   r26d   r26c with the ``buf`` and ``inv``   0.601      3.350      a macro 0.015 ns before its capture
          tree families and delay buffers                           registers at ss
          ahead of late gates, 0.05 ns short
   r26e   r26d with the delay buffers up to   0.615      3.357      a macro 0.003 ns before its capture
          the aim                                                   registers at ff
   =====  ==================================  =========  =========  ======================================

In r26d and r26e the latest sinks were ``u_covariance`` product registers
and the earliest were the result queue's entry registers, so their skew
came from the tree itself. A further try, r26c with delay buffers from
0.05 ns past the aim, overshot by one buffer (about 0.2 ns) on eleven macros
and was not routed further. The scripts of r26c are kept, and its layout
was rebuilt from them to the same clock-tree database (same checksum). Its
clock-tree report reads::

   Insertion delay and skew over every sink (ns)
   Clock     Corner  Sinks   Maximum   Minimum    Skew
   clk_core  ss       8636     3.364     2.757   0.607
   clk_core  ff       8636     1.271     0.995   0.276
   Worst read capture margin at ss: +0.670 ns
   Worst read capture margin at ff: +0.338 ns
   FAIL clk_core skew 0.607 ns at ss over 0.60 ns

The latest sink is ``clk0`` of antenna 3, bank 1, which no leaf brings
nearer than 0.2 ns after its capture registers, and the earliest are
``capture1`` registers of antenna 0, bank 0.

4 Results
=========

The table below compares sign-off's power check on release 1.0 (the rebuilt
base layout) with the layout of run r26c.

.. table::

   ===============================  ===========  ===========  ==========
   Power (mW)                       Release 1.0  r26c         Change
   ===============================  ===========  ===========  ==========
   Total                            113.217      95.836       -17.381
   Macros, with 3 mW each added     61.038       42.327       -18.711
   Clock network                    12.729       13.906       +1.177
   Sequential cells                 18.780       18.870       +0.090
   Combinational cells              20.670       20.732       +0.062
   Leakage                          0.580        0.582        +0.002
   ===============================  ===========  ===========  ==========

The clock network grew because the tree builder took the ``clkbuf`` family
for the ``clk_core`` tree, with 1,408 leaf buffers against 817. Given the
``buf`` and ``inv`` families, as in release 1.0, the power was 93.692 mW
(r26e), but that tree missed the clock-tree limits as shown above.

The project's checks on the layouts gave the figures below.

.. table::

   ========================================  ==================================
   Check                                     Result
   ========================================  ==================================
   ``make lint``, ``make unit``              pass
   ``make bench``, 11 runs                   pass, latency 1,507 cycles
   ``make formal``                           pass, survivor 17 proved
   Sign-off lock, design, bench, coverage,   pass; mutants 27 of 30 and
   mutants                                   15 of 20 (bars 26 and 14)
   ``make check-reset-x``                    pass (RTL and netlist)
   ``make check-scan``                       pass, 10 chains
   ``make report-clock-tree``                fails: skew 0.607 ns at ss
   SRAM read capture margin                  +0.670 ns ss, +0.338 ns ff
   Port registers about the mean             -0.199 to +0.178 ns (ss)
   Flow, final setup slack                   +0.72 ns
   ========================================  ==================================

5 Open
======

The clock-tree skew misses its 0.6 ns limit by 7 ps. Every other limit of
the clock-tree script is met. The sign-off groups for timing, layout and
decks, ``make final``'s ECO and the hand-off views were not run on these
layouts, and the cell area of 680,000 um2 was not measured here.
