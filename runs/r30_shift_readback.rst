.. ===========================================================================
.. r30_shift_readback.rst
.. Read-back at the top extended to scan shift mode
.. ===========================================================================

=============================================
Run r30: Shift Mode Read Back at the Top
=============================================

Up to run r29 the read-back timed only the functional SDC of each corner at
the top, and the shift-mode SDC files were checked for their ports and
budgets alone. This run reads the shift-mode views of both revisions at
every corner as well, from the timing model and from the netlist with SPEF,
and compares them with sign-off's shift-mode timing at the same tolerances.
It ran on the release 1.1 views and sign-off reports of run r29, copied into
a build folder of its own. The layout and the views were not rebuilt.

1 Sign-off Figures of Shift Mode
================================

Sign-off writes the shift mode as it writes the functional mode. Its
``report.json`` holds the worst setup and hold of each mode and corner, and
``timing/shift/CORNER/sta.tsv`` holds the worst path of every endpoint, the
reference pins and the register clock arrivals, in the same format as
``timing/func``. The shift figures of the base revision at ss read::

   setup_slack_shift_ss_100C_1v60_ns   16.614445
   hold_slack_shift_ss_100C_1v60_ns    0.457538
   slack  max  setup         0  18.782568  u_axi_regs.axi_rdata[10]$_DFF_P_/D  axi_araddr[4]
   slack  max  output setup  1  21.797895  axi_rresp[1]  u_axi_regs.axi_rresp[1]$_DFF_P_/Q
   reference  clk_core  u_covariance.product_real[32]$_DFF_P_/CLK  2.966205

Per-port figures of shift mode therefore exist, and the read-back takes its
port groups from these tables exactly as for the functional mode. Because
the table keeps one path per endpoint, a port group's sign-off figure is
the worst endpoint whose own worst path starts or ends at the group's
ports. A port path hidden behind a worse register path would read lower at
the top and fail the comparison, and none did.

2 Change
========

``scripts/top_read.tcl`` takes the mode (``TOP_MODE``), reads the SDC of
that mode and corner, and writes the mode into its figures. The timing
model is the functional one, written with ``scan_en`` held at 0, since no
shift-mode model is handed off. ``scripts/compare_top.py`` reads sign-off's
figures of each mode, fails on a read whose mode differs from its file
name, and prints the count and worst slack difference of each mode.
``make handoff-read`` runs the sessions of both modes, 24 in place of 12.

3 Figures
=========

``make handoff-read -j4`` ran on commit e602cef, with the copied views
marked current so that make rebuilt none of them. It took 2 min 57 s and
ended::

   func: 360 figures, worst slack difference -0.025 ns (base tt_025C_1v80 netlist rst_axi in hold)
   shift: 360 figures, worst slack difference -0.025 ns (base tt_025C_1v80 netlist rst_axi in hold)
   TOP-READ PASS: 720 figures within 0.050 ns of sign-off (insertion 0.100 ns, reference pin 0.001 ns)

The functional figures are those of run r29, line for line. The table
below gives the read-back of run r29 and of this run. A difference is the
top's slack less sign-off's, in ns.

.. table::

   ===========================================  ==========  ==========
   Figure                                       r29         r30
   ===========================================  ==========  ==========
   Figures compared, functional mode            360         360
   Figures compared, shift mode                 --          360
   Worst difference, functional mode            -0.025      -0.025
   Worst difference, shift mode                 --          -0.025
   Worst shift setup difference, model          --          -0.003
   Worst shift setup difference, netlist        --          -0.001
   Figures failing                              0           0
   Sessions                                     12          24
   ===========================================  ==========  ==========

The shift mode's 162 hold figures and 36 insertion and reference figures
equal the functional mode's, because both modes have the same tree, hold
uncertainty and minimum budgets. The worst difference of both modes is
therefore the same ``rst_axi_n`` hold figure at tt. The 162 shift setup
figures are new, from +16.614 ns (the block's worst at ss) to +23.132 ns
(``scan_out[9]`` at ff), and the functional timing model gave them within
0.003 ns (``adc_out`` output setup at ss).

4 Checks Seen to Fail
=====================

A copy of the base views with the ss shift SDC changed was read in both
views, with every other read copied from section 3. The ``-max`` input
delay of ``res_ready`` was raised from 16.0000 to 16.1000 ns::

   TOP-READ FAIL: base shift ss_100C_1v60 liberty res in setup: +18.895 against +18.996 ns (-0.101, tolerance 0.050)
   TOP-READ FAIL: base shift ss_100C_1v60 netlist res in setup: +18.896 against +18.996 ns (-0.101, tolerance 0.050)

The comparison was also run on copies with one fault each, and each
failed. The table below gives the fault and the message.

.. table::

   ====================================================  ==============================================
   Fault                                                 Message
   ====================================================  ==============================================
   Shift read of ECO at ff (netlist) removed             ``No such file or directory``
   Functional read given a shift read's name             ``read in mode func, not shift``
   Sign-off folder without ``timing/shift``              ``No such file or directory`` (``sta.tsv``)
   ``hold_slack_shift_tt_025C_1v80_ns`` removed          ``no figure hold_slack_shift_tt_025C_1v80_ns``
   First word of one line of a shift read changed        ``unread line``
   ``TOP_MODE`` unset, or ``scan``                       ``cannot run`` (exit 2)
   Shift SDC of tt removed from the views                ``cannot run: no file`` (exit 2)
   ====================================================  ==============================================

5 Not Checked
=============

- The views and sign-off reports are those of run r29. No view was
  rebuilt, and ``make handoff`` and its view check were not run again.
- No shift-mode timing model is written. The functional model agreed in
  shift mode, but a top that times shift at other budgets relies on that
  model too.
- ``scan_en`` is held constant in both modes, so neither sign-off nor the
  read-back times its paths.
