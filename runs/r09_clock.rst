.. ===========================================================================
.. r09_clock.rst
.. Clock tree depth, gate feeds and SRAM clock aim
.. ===========================================================================

=====================================
Run r09: Clock Tree Depth and Skew
=====================================

The placed layout of commit 4fc46e1 was taken through the clock tree,
routing and, for the last trial, the final stage on four threads. Its flow
files are those of the routed layout that run r07b signed off. Run r09a
repeats that flow unchanged. It lands later than r07b because placement
depends on the thread count, and r07b ran on eight. Runs r09b to r09e each
added fixes to the tree hooks and were routed and measured with the clock
script, which extracts the routed DEF with the platform's rules. Runs r09e
and r09f were taken to the final stage and checked by sign-off for slack,
electrical limits and clocks.

1 Causes
========

The clock paths to the earliest and latest sinks were traced stage by stage
with the clock script's parasitics. Five causes were found.

1.1 Root Buffer Off the Pin
---------------------------

The ``clk_core`` pin lies inside the registers region. The root buffer was
placed at the pin but belonged to no region group, so it was legalized 210 um
west of it, and the port's driver took that wire. The first line below is
from r07b and the second from r09b, with the root kept at the pin::

   r07b  clk_core_root/A  clkbuf_16 (1452, 19)  arrival 0.209 ns  slew 0.285 ns
   r09b  clk_core_root/A  clkbuf_16 (1662, 16)  arrival 0.065 ns  slew 0.092 ns

1.2 Gates on the Trunk
----------------------

The gate hoisting hangs each gate on the ancestor net whose earlier arrival
makes up for its branch. The largest branches went to the centre net itself,
so that one ``clkbuf_16`` drove its first-level cells and a wire to every
such gate, up to 850 um away. Every sink paid for that load::

   r07b  clk_core_centre/A           arrival 0.770 ns
         clkbuf_1_2_0 (first level)  arrival 1.484 ns  slew 0.556 ns  10 loads, 5 gates
   r09b  clk_core_centre/A           arrival 0.461 ns
         clkbuf_1_0_0 (first level)  arrival 1.275 ns  slew 0.766 ns  16 loads, 11 gates

A branch net two levels below took seven gates in r09b and gave 0.44 ns of
slew to the result queue registers below it.

1.3 Gates Far From Their Registers
----------------------------------

Placement leaves each gate beside its enable logic. The table below gives
the gates whose trees started furthest from their registers on the r09a
placement.

.. table::

   ==========================================  =========  ============  ===============
   Gate                                        Registers  Gate (um)     Centre of
                                                                        registers (um)
   ==========================================  =========  ============  ===============
   ``u_covariance.g_pair[0].u_pair_gate``      36         (1284, 715)   (1838, 833)
   ``u_covariance.g_pair[3].u_pair_gate``      36         (1293, 680)   (1654, 741)
   ``u_covariance.u_accumulator_gate``         74         (1005, 701)   (719, 580)
   ``u_music_scan.u_datapath_gate``            359        (1299, 579)   (1159, 713)
   ==========================================  =========  ============  ===============

The latest register of r07b, ``u_covariance.g_pair[3].pair_word[7]``, sat
behind such a gate at 3.825 ns, 0.58 ns after its gate's output.

1.4 Skew Bound Under the Tree Builder's Reserve
-----------------------------------------------

The tree builder keeps back 0.34 to 0.42 ns of its skew bound for
legalizing and routing, and reported that the bound of 0.2 ns left no room.
The clock tree stage was repeated alone on the r09a placement with each
bound, and judged on placement estimates before the gate hoisting. At
0.2 ns the centre tree had 818 leaves of five to eight registers and eight
levels, and its registers came at 3.56 to 3.9 ns. At 0.45 ns it had 328
leaves and seven levels, and they came at 3.18 to 3.4 ns. A tree built by
the stock tree builder from the pin, gates included, had 15 levels and
reached 3.35 to 4.11 ns on the same estimates, so the hand-built trunk stays.

1.5 SRAM Clocks Behind Their Captures
-------------------------------------

Each SRAM clock pin hung on the nearest leaf that arrived no earlier than
0.12 ns before its latest capture register. Its buffer and wire, up to 1 mm
to a ``clk1`` pin on the far side of the macro, then added 0.3 to 0.5 ns,
so the macros were the latest sinks (up to 0.59 ns after their captures in
r09a). The nearest leaf could also be a late one, and in r09d the macro on
``g_antenna[1]``, bank 1, ``clk1`` came 0.51 ns after its captures.

2 Fixes
=======

The clock tree hooks take the following changes, and the tree builder's
bound is 0.45 ns.

1. The root buffer joins the group of the region it stands in, and both
   trunk buffers are kept as placed.
2. Every clock gate moves to the centre of its registers before the trees
   are built.
3. Gates that the hoisting puts on the centre net or on the two levels
   below it are fed by one ``clkbuf_16`` for each region, driven from the
   root net and placed at the centre of those gates. The delay buffers
   ahead of early gates make up for the earlier clock. In r09e 14 gates
   took one to six of them, six being the most the hook adds.
4. The hoisting counts a branch left late twice against one left early,
   because only an early one can be padded.
5. Each SRAM clock pin takes a ``clkbuf_16`` on the leaf that should bring
   it 0.2 ns after its latest capture register. The buffer and wire are
   taken as 0.28 ns and 0.25 ns/mm at ss, a fit to the 16 macro clocks of
   r09d on placement estimates. A macro more than 0.1 ns off that aim takes
   a second leaf once, and keeps whichever comes nearer without coming less
   than 0.1 ns after its captures.

Run r09b had fixes 1, 2 and the bound, and r09c added 3 and 4. Runs r09b
to r09d tried earlier rules for the SRAM clocks, and r09e has fix 5.

3 Results
=========

Run r09e was taken to the final stage, and sign-off found one hold miss at
ff (section 4). Run r09f is r09e with the flow's hold margin raised from
0.10 to 0.15 ns, taken to the final stage as well. The table below gives the
clock script's figures on the routed layouts of r07b to r09d and on the
final layouts of r09e and r09f. The routed layout of r09e gave the same
figures as its final one. Lag is the latest capture register less its
macro, for the worst port.

.. table::

   ====================================  ==========  ==========  ==========  ==========  ==========  ==========
   Figure                                r07b        r09a        r09c        r09d        r09e        r09f
   ====================================  ==========  ==========  ==========  ==========  ==========  ==========
   ``clk_core`` insertion, ss (ns)       3.168 to    3.381 to    2.561 to    2.596 to    2.572 to    2.566 to
                                         4.061       4.488       3.296       3.260       3.135       3.117
   ``clk_core`` skew, ss (ns)            0.893       1.107       0.735       0.664       0.563       0.551
   ``clk_core`` insertion, ff (ns)       1.269 to    1.341 to    0.977 to    0.978 to    0.974 to    0.972 to
                                         1.658       1.805       1.364       1.335       1.300       1.295
   ``clk_core`` skew, ff (ns)            0.389       0.464       0.387       0.356       0.326       0.323
   ``clk_axi`` skew, ss (ns)             0.201       0.219       0.348       0.335       0.338       0.343
   ``clk_core`` port registers, ss (ns)  -0.209 to   -0.279 to   -0.148 to   -0.135 to   -0.139 to   -0.147 to
                                         +0.218      +0.210      +0.309      +0.296      +0.308      +0.312
   SRAM capture lag, worst, ss (ns)      -0.115      -0.120      -0.158      -0.182      -0.118      -0.137
   SRAM capture lag, worst, ff (ns)      not read    -0.043      -0.059      -0.070      -0.056      -0.064
   Flow setup slack after the tree (ns)  not read    +0.27       +0.55       +0.55       +0.57       +0.57
   Global route overflow (tracks)        19          12          14          10          11          13
   Clock script                          fail        fail        fail        fail        pass        pass
   ====================================  ==========  ==========  ==========  ==========  ==========  ==========

Run r09b is left out of the table. Its registers came at 2.915 to 3.838 ns,
its SRAM clocks at up to 4.088 ns, and two macros were clocked ahead of
their capture registers (lag +0.166 ns), which the fifth fix answers.

Sign-off ran its slack, electrical and clocks checks on the final layouts of
r09e and r09f. It extracts with the kit's rules, max RC at ss, so its
arrivals come later than the clock script's. The r09e run failed slack on
one path at ff, a CIR input register whose clock came 0.137 ns after the
reference pin::

   fail hold/func/ff_n40C_1v95: -0.002917 ns (at least 0), cir_data[3] to
        u_cir_input.pin_data[3]$_DFF_P_/D; 1 of 18057 endpoints miss
   data arrival 1.1641 ns, required 1.1670 ns

The flow's hold margin was then raised from 0.10 to 0.15 ns (r09f). The
table below gives sign-off's figures. Those of r07b are from run r07.

.. table::

   =======================================  ==========  ==========  ==========
   Figure                                   r07b        r09e        r09f
   =======================================  ==========  ==========  ==========
   Setup WNS, func, ss (ns)                 +0.751      +0.854      +0.993
   Hold WNS, func, ff (ns)                  +0.089      -0.003      +0.123
   Slack check                              pass        fail        pass
   Electrical check                         pass        pass        pass
   Clocks check                             pass        pass        pass
   ``clk_core`` port window, ss (ns)        0.243       0.392       0.398
   Worst clock pin slew, tt (ps)            115.0       109.6       106.3
   ``clk_core`` mean register arrival, ss   3.68        2.910       2.899
   (ns)
   ``clk_core`` register skew, ss (ns)      0.71        0.602       0.603
   Standard cells (no taps, fill)           78,864      77,951      77,915
   =======================================  ==========  ==========  ==========


4 Not Met and Not Checked
=========================

- The whole sign-off was not run on r09f. DRC, LVS, antennas, equivalence,
  IR drop and the rest were not checked. The router reported no violation
  and the flow's antenna check none.
- The clock script extracts with the platform's rules. Sign-off's own
  parasitics put the port registers 0.398 ns from the mean at ss, against
  0.312 ns by the script and the specification's 0.4 ns. The SRAM clock
  pins were not timed with sign-off's parasitics, so the insertion figure of
  3.117 ns rests on the script alone.
- The latest registers are those of the result queue in the registers region
  (3.04 ns), whose branch crosses between the channel and the region three
  times. They set the port window and were not changed.
- The gate of ``u_music_scan.u_result_gate`` took the most delay buffers
  that the hook adds (six) and stays 0.16 ns early on estimates.
- The fit of the SRAM clock delay (0.28 ns and 0.25 ns/mm) comes from the
  placement estimates of r09d and holds for a ``clkbuf_16`` at ss.
- The tree builder trials of section 1.4 ran the clock tree stage alone on
  placement estimates and were not routed. Runs r09b to r09d were routed but
  not taken to the final stage or sign-off.
- The README's clock rows and the pending list still give the figures of
  r07b. They follow the next whole sign-off.
