.. ===========================================================================
.. r16_capture.rst
.. Hold margin of the SRAM read capture registers
.. ===========================================================================

==========================================
Run r16: SRAM Read Capture Hold Margin
==========================================

The layout of commit b04225c (the flow files of run r13f, RTL frozen at
74bae9a, four threads) was rebuilt with ``make final`` and ``make eco``. The
clock-tree script of commit 041a38b was run with ``make report-clock-tree``
on the routed base DEF (run r16a) and, with ``CLOCK_TREE_DEF`` and
``CHECK_WORK`` set as ``make eco-own`` sets them, on the ECO's final DEF
(run r16b). The rebuilt base gave the clock figures of run r13f to the
picosecond (``clk_core`` skew 0.545 ns at ss and 0.257 ns at ff, capture
lead at mean arrivals 0.073 ns at ss and 0.043 ns at ff).

1 Cause
=======

Run r13f judged the SRAM capture registers by their mean clock arrival
against their macro's. That figure leaves out the OCV on the clock branches
that a macro and its registers do not share, the time after the rising edge
at which the read data first changes, the delay from the ``dout`` pin to the
register and the register's hold time. Sign-off cannot see the race, because
the SRAM view launches ``dout`` from the falling edge. The hold check of one
capture register against that view, reported at ss in the clock script's STA
session with the functional SDC, reads::

   Startpoint: g_antenna[3].u_antenna_buffer.g_bank[1].u_sram.u_macro
               (falling edge-triggered flip-flop clocked by clk_core)
   Endpoint: g_antenna[3].u_antenna_buffer.capture1[1][5]$_DFF_P_
     6.0096    6.0096   clock clk_core (fall edge)
                7.4329   slack (MET)

The clock path of that macro leaves the path of its register at the output
of ``clk_core_centre``, so about 1.8 ns of each path at ss is not shared.

2 Change
========

The clock-tree script now computes, for each of the 512 capture registers
and at both corners, the margin m = L + C + P - H of the Jialing-AOA
Specification, section 12.7, and fails below the hold uncertainty of
0.05 ns. The registers are found from the fan-out of each ``dout`` pin
(antenna diodes left out), and a bit that does not reach exactly one
register D pin fails the port. L is the macro's early arrival less the
register's late arrival plus the late less early arrival at the last shared
clock pin. C is the least clock-to-``dout`` delay of the SRAM view (0.383 ns)
derated to 0.345 ns at ss and 0.249 ns at ff, an estimate. P is the early
arrival at D less the early arrival at the ``dout`` pin, and H the larger
library hold time that STA reports for a rising and a falling D. The earlier
rule, no capture register later than its macro at mean arrivals, stays as the
tree's aim. No make target changed, because ``report-clock-tree`` already
runs the script in ``make signoff-own`` and ``make eco-own``.

3 Results
=========

No port falls short of 0.05 ns, so the layout was left as it is. The worst
margin is +0.702 ns at ss and +0.364 ns at ff on the base and +0.703 ns and
+0.364 ns on the ECO revision, all on port 1 of antenna 2, bank 0::

   Worst read capture margin at ss: +0.702 ns
   Worst read capture margin at ff: +0.364 ns
   clock_tree_report: PASS

The table below gives L and m of the worst register of each port. L is from
the base, and the ECO moves no clock cell or SRAM, so its L differs by 4 ps
at most.

.. table::

   =======  ====  ====  ========  ========  ========  ========  ========  ========
   Antenna  Bank  Port  L ss      m ss      m ss      L ff      m ff      m ff
                                  base      ECO                 base      ECO
   =======  ====  ====  ========  ========  ========  ========  ========  ========
   0        0     0     +0.227    +0.949    +0.949    +0.094    +0.447    +0.447
   0        0     1     +0.168    +0.920    +0.920    +0.069    +0.451    +0.451
   0        1     0     +0.017    +0.965    +0.965    +0.022    +0.467    +0.467
   0        1     1     +0.214    +1.385    +1.384    +0.083    +0.593    +0.593
   1        0     0     +0.053    +0.749    +0.748    +0.021    +0.377    +0.377
   1        0     1     +0.074    +1.053    +1.051    +0.042    +0.505    +0.505
   1        1     0     +0.024    +0.934    +0.935    +0.021    +0.452    +0.453
   1        1     1     +0.127    +1.439    +1.435    +0.033    +0.611    +0.609
   2        0     0     +0.054    +0.773    +0.774    +0.040    +0.392    +0.392
   2        0     1     -0.022    +0.702    +0.703    -0.008    +0.364    +0.364
   2        1     0     +0.169    +1.088    +1.088    +0.052    +0.480    +0.480
   2        1     1     +0.010    +1.510    +1.512    +0.012    +0.654    +0.655
   3        0     0     +0.162    +0.904    +0.904    +0.071    +0.440    +0.440
   3        0     1     +0.134    +1.046    +1.046    +0.060    +0.499    +0.500
   3        1     0     -0.081    +0.838    +0.837    -0.020    +0.412    +0.412
   3        1     1     -0.105    +1.298    +1.296    -0.021    +0.593    +0.592
   =======  ====  ====  ========  ========  ========  ========  ========  ========

The OCV takes 0.178 ns of lead at ss from antenna 3, bank 1, port 1 (mean
lead +0.073 ns, L -0.105 ns). Repair left buffers on many ``dout`` nets, so P
is 0.181 to 0.955 ns at ss and 0.060 to 0.349 ns at ff for the worst
registers. H is -0.15 to -0.20 ns at ss and about -0.04 ns at ff. With C
taken as zero the worst margin would be 0.357 ns at ss and 0.115 ns at ff,
still above 0.05 ns.

4 Failing Input
===============

The script was run once (run r16c) on a copy of the base DEF in which the
input of the clock buffer of antenna 2, bank 0, ``clk1``
(``sram_clock19387``) was moved from ``clknet_6_19_0_clk_core_centre_net``
to ``clk_core_centre_net``, six inverter levels earlier and of the same
polarity. The skew and lag limits were lifted through ``CLOCK_LIMITS`` so
that only the new check could fail. FAULT stands for a scratch folder outside
the repository::

   sed -e '/^    - clknet_6_19_0_clk_core_centre_net /s/ ( sram_clock19387 A )//' \
       -e '/^    - clk_core_centre_net /s/( clk_core_centre X )/& ( sram_clock19387 A )/' \
       build/jialing_aoa/results/5_route.def > FAULT/5_route.def
   CLOCK_LIMITS="3.5 9 0.4 9" make report-clock-tree CHECK_WORK=FAULT/checks \
       CLOCK_TREE_DEF=FAULT/5_route.def

The macro's clock came 1.34 ns earlier at ss (1.814 against 3.150 ns) and
0.50 ns earlier at ff, and the script failed on that port alone, at both
corners::

   g_antenna[2]...g_bank[0].u_sram clk1 ss  32  -1.292  0.345  0.228  -0.151  -0.568
   g_antenna[2]...g_bank[0].u_sram clk1 ff  32  -0.478  0.249  0.085  -0.038  -0.107
   FAIL g_antenna[2].u_antenna_buffer.g_bank[0].u_sram.u_macro clk1: read capture
        margin -0.568 ns at ss, under 0.050 ns (g_antenna[2].u_antenna_buffer.capture1[0][0]$_DFF_P_)
   FAIL g_antenna[2].u_antenna_buffer.g_bank[0].u_sram.u_macro clk1: read capture
        margin -0.107 ns at ff, under 0.050 ns (g_antenna[2].u_antenna_buffer.capture1[0][0]$_DFF_P_)
   clock_tree_report: FAIL

The moved buffer input has no routed wire, so its net was timed without that
wire. The fault was not written into any layout of the project.

5 Not Met and Not Checked
=========================

- C rests on the typical-only SRAM view, whose arcs start at the falling
  edge. No SPICE run of the macro measured when ``dout`` changes after the
  rising edge, and the ff derate of 0.65 is taken from the library's
  buffers, not from the macro.
- The margins rest on the script's own extraction (kit maximum RC rules at
  ss, minimum at ff) and on H as STA reports it at the script's slews.
  Sign-off was not run in r16, and its parasitics were not used.
- P counts the repair buffers on the ``dout`` nets. A later layout with
  fewer of them keeps its margin only as far as the script shows it.
- With the limits in force, a shift like that of run r16c fails the lag and
  skew checks as well, so the new check fails alone only when those are
  lifted.
- The report now takes about 7.5 minutes instead of 4, within the target's
  time-out of 20 minutes. The other checks of ``make signoff-own`` and
  ``make eco-own`` (reset, scan, floorplan) were not run in r16.
