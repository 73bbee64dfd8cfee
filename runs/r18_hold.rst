.. ===========================================================================
.. r18_hold.rst
.. Hold at ff traced to the last design-rule repair
.. ===========================================================================

===================================
Run r18: Hold at ff Traced
===================================

Run r14 signed off with +0.040 ns of hold at ff on ``adc_in[51]`` to
``u_adc_west.q[51]``, while the flow repairs hold to a margin of 0.15 ns.
The layout of run r14 was rebuilt from commit b04225c with ``make final`` at
four threads and gave the same figures, so both timers were read on it:
the flow's own stage logs and reports, sessions that reload the flow's
databases at each stage, and ``signoff run --only slack``.

1 Cause
=======

The path is the input buffer of the port and the register's D pin. The
global-route stage repaired hold at the 0.15 ns margin by sizing that buffer
(``input219``) to a delay cell, and its report read +0.147 ns over the whole
design. The hook after global routing then repairs slew and capacitance
once more, and the delay cell drove 190 um of wire to the port register,
which sits at the west edge 193 um north of the pin::

   input219/X ^ 0.3101:0.6229 v 0.1525:0.4166        (slew at ff:ss, ns)
   [INFO RSZ-9914] 1 nets meet their limits too narrowly for what routing may add.
   [INFO RSZ-0039] Resized 1 instances.

Its margin for routing made the design-rule repair size the delay cell back
to ``buf_2``, and no later step timed hold. A session that stopped before
and after that repair read::

   BEFORE input219 sky130_fd_sc_hd__dlygate4sd3_1   worst slack min 0.1468
   AFTER  input219 sky130_fd_sc_hd__buf_2           worst slack min 0.0139

The flow's last hold figure (+0.147 ns) was written before the hook ran,
which is why flow and sign-off seemed to disagree by 0.1 ns. The flow's own
final report already showed +0.019 ns on this path. The other suspects in
the integration notes were measured and are small. The flow's extraction
and the reference pin of the input delay together moved this path by 21 ps
(section 3).

2 Fix
=====

The hook after global routing now repairs hold again, at the flow's margin,
after the design-rule repair, and then repairs design rules once more
(``flow/antenna.tcl``). On the rebuilt layout the second hold repair
added 33 buffers and sized 28 cells, and the design-rule repair after it
changed nothing. The flow was run again from global routing and signed off
with ``--only slack,electrical``.

The table below gives the figures before (layout of run r14) and after.

.. table::

   =============================================  ==========  ==========
   Figure                                         Before      After
   =============================================  ==========  ==========
   Flow, global route, hold at ff (ns)            +0.147      +0.147
   Flow, after the hook, hold at ff (ns)          +0.014      +0.150
   Flow, final report, hold at ff (ns)            +0.019      +0.104
   Sign-off, hold at ff, func (ns)                +0.040      +0.122
   Sign-off, setup at ss, func (ns)               +0.939      +0.934
   Sign-off, ``adc_in[51]`` hold at ff (ns)       +0.040      +0.222
   Sign-off electrical                            pass        pass
   =============================================  ==========  ==========

3 Flow Against Sign-off
=======================

The 40 worst hold endpoints of each timer at ff (104 endpoints in all)
were timed by both. The flow's final report (its own extraction, both
corners in one session) and sign-off (the kit's minimum RC rules, one
corner) gave these differences, flow minus sign-off:

.. table::

   ======================================================  ==========  ==========  ==========
   Flow session                                            Worst       Mean        Range
   ======================================================  ==========  ==========  ==========
   Own extraction                                          +0.104      +0.005      -0.047 to +0.050
   Sign-off's parasitics, ``read_spef -corner`` for each   +0.120      -0.003      -0.029 to +0.000
   ======================================================  ==========  ==========  ==========

Sign-off's worst is +0.122 ns, so the flow's last hold figure at ff agrees
with sign-off's within 18 ps on the worst path, and within 2 ps when it
reads sign-off's parasitics. Per endpoint the flow's own extraction is off
by up to 50 ps either way. With sign-off's parasitics the only difference
left is 28.5 ps on paths from input ports (``cir_data``, ``scan_in``), where
the flow is the more pessimistic. The flow session holds both corners, so
the reference pin that gives the mean clock arrival is chosen against both
(``value_stage[1][3][2]``), while sign-off chooses it at ff alone
(``u_first_path.fraction[0]``). Their arrivals at ff differ by that amount.

4 Open
======

- Hold at ff carries +0.122 ns at sign-off, 28 ps below the 0.15 ns that
  the global-route repair leaves. The rest is the step from global-route
  estimates to extracted wires. No hold repair runs after detailed
  routing.
- The flow's final report extracts once with the platform's rules for both
  corners. Its per-endpoint figures at ff therefore differ from sign-off's
  by up to 50 ps, although its worst figure agrees within 25 ps.
- The ECO revision was rebuilt on this base and signed off in the release
  run.
