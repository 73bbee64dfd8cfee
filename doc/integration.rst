.. ===========================================================================
.. integration.rst
.. Hand-off views of Jialing-AOA for chip integration
.. ===========================================================================

=============================
Jialing-AOA Integration Notes
=============================

Jialing-AOA is integrated as one hardened sky130hd block of
3,563.20 x 1,781.60 um. Signals are routed on met1 to met4, and the supply
grid ends in horizontal met5 straps that are the block's VDD and VSS pins.
The block contains eight SRAM macros (sky130_sram_2kbyte_1rw1r_32x512_8),
whose supplies are joined to VDD and VSS inside it. The ports and their
clocks are given in the Jialing-AOA Interface, section 1.

Three revisions are handed off. The base revision has the pin plan of the
Jialing-AOA Specification. The ECO revision moves the pass-through exit
(``adc_out``) to the east half of the north edge and tightens two input and
output budgets (section 4); it is the tape-out database. The fix revision
is the ECO revision with the change request of release 1.2 (STATUS and
IRQ_EN bit 4, NO_PATH; Jialing-AOA Interface, section 4.4), wired from
spare cells in metal only: it has the ECO revision's size, pins, budgets
and cells, and its masks differ from the ECO revision's on mcon to met3
alone (section 10.3). Everything else is common to all three. Unless a
section says otherwise, its figures hold for all three revisions.

These notes describe release 1.2.1, whose synthesized netlists and final
DEFs are release 1.2's byte for byte (section 10.1). Unless a figure names another
run, it comes from the release run of 1.2 (run r37d), which signed off all
three revisions from a clean checkout, and the release run of 1.2.1 (run
r38d) gave the same figure. A figure that names run r34 or an earlier run
was measured on an earlier layout, without the spare cells, and was not
measured again. Releases 1.2, 1.1 and 1.0 and what changed since are given
in section 10.

1 Views
=======

``make handoff`` writes one set of views for each revision, into
``build/handoff/base``, ``build/handoff/eco`` and ``build/handoff/fix``,
and then checks all three (section 9). The views of one set are listed in the table
below. Every file name begins with ``jialing_aoa``.

.. table::

   ================  ===========================  ===============================
   View              File                         Corners
   ================  ===========================  ===============================
   Layout            ``.gds``                     --
   Abstract          ``.lef``                     --
   Netlist           ``.v``                       --
   Powered netlist   ``_power.v``                 --
   Parasitics        ``_max.spef``                max RC (with ss)
   Parasitics        ``_nom.spef``                nominal RC (with tt)
   Parasitics        ``_min.spef``                min RC (with ff)
   Timing model      ``_ss_100C_1v60.lib``        ss, 1.60 V, 100 C, max RC
   Timing model      ``_tt_025C_1v80.lib``        tt, 1.80 V, 25 C, nominal RC
   Timing model      ``_ff_n40C_1v95.lib``        ff, 1.95 V, -40 C, min RC
   Constraints       ``_func_ss_100C_1v60.sdc``   functional, ss, max RC
   Constraints       ``_func_tt_025C_1v80.sdc``   functional, tt, nominal RC
   Constraints       ``_func_ff_n40C_1v95.sdc``   functional, ff, min RC
   Constraints       ``_shift_ss_100C_1v60.sdc``  scan shift, ss, max RC
   Constraints       ``_shift_tt_025C_1v80.sdc``  scan shift, tt, nominal RC
   Constraints       ``_shift_ff_n40C_1v95.sdc``  scan shift, ff, min RC
   ================  ===========================  ===============================

The GDS is the revision's final GDS, with every pin shape on datatypes 16
and 20. The abstract, netlists, timing models and constraints are written
from the final database. The parasitics are extracted by OpenROAD from the
final DEF in the way the sign-off timing reads the layout (section 6). The
constraints of a corner must be read only at that corner (section 4.2).

2 Placement
===========

2.1 Pins
--------

The signal pins lie on the die edge. The table below gives them by edge and
layer. Coordinates are pin centres from the block's lower left corner.

.. table::

   ======  =====  =====  ========================  ========================================
   Edge    Layer  Count  Span (um)                 Ports
   ======  =====  =====  ========================  ========================================
   west    met3   192    y 482.46 to 1,297.10      ``adc_in``
   east    met3   192    y 482.46 to 1,297.10      ``adc_out`` (base)
   north   met2   192    x 3,323.73 to 3,542.69    ``adc_out`` (ECO)
   north   met2   133    x 1,447.39 to 1,770.31    ``cir_valid``, ``cir_first``,
                                                   ``cir_segment``, ``cir_data``
   south   met2   190    x 1,447.39 to 1,875.65    results, AXI4-Lite, ``irq``, clocks,
                                                   resets, scan
   ======  =====  =====  ========================  ========================================

The met3 pins are 0.8 x 0.3 um and the met2 pins 0.14 x 0.49 um. Each
signal pin carries the antenna figures of its net. The ECO revision moves
exactly the 192 ``adc_out`` pins, in bit order from west to east, and keeps
every other pin where the base revision has it. The fix revision has
every pin of the ECO revision. The hand-off check names the moved pins
(section 9). Every pin of the base and ECO revisions has the place, layer
and size that it had in release 1.1.

2.2 Obstructions
----------------

An obstruction covers the whole block on met1 to met4, on li1 and on the
wells. There is no obstruction on met5, so the top level must place its own
met5 straps exactly over the block's straps and must not route other met5
wires across the block.

3 Power
=======

The supply pins are the met5 straps, which span the full width of the
block. The table below gives their geometry.

.. table::

   ======  =====  ========  =========  ===========================
   Pin     Count  Width     Pitch      Lowest strap (y)
   ======  =====  ========  =========  ===========================
   VDD     64     1.6 um    27.2 um    37.28 um to 38.88 um
   VSS     65     1.6 um    27.2 um    23.68 um to 25.28 um
   ======  =====  ========  =========  ===========================

The top grid connects by met5 straps laid over the block's straps, with the
same width and pitch, so that every block strap is fed along its length.
The block's supply pins are the only connection to its grid, and both
supplies must be joined on every strap.

The highest VDD strap lies at 1,750.88 to 1,752.48 um and the highest VSS
strap at 1,764.48 to 1,766.08 um.

The specification's limit on static IR drop is 3% of the supply for each
rail, and the drops of the levels add. Sign-off feeds the block's grid at
the two ends of every met5 strap, 128 points on VDD and 130 on VSS, which
``make power-sources`` writes from the floorplan. Fed there, with the
block's power on the workload at ss, the worst drop is 0.36% of the supply
(5.75 mV in the base revision, 5.78 mV in the ECO and fix revisions). This
leaves 2.64% of the supply for the grid above the block pins and the
package. The top must therefore keep its own drop at the block's straps to
at most 2.64%, or the block's share must be revised with the top's real
feeds. The SRAMs' share of the current rests on their typical-only view
and is an estimate.

4 Timing
========

4.1 Clocks
----------

Both clocks are rising-edge, with clk_axi the synchronous half of clk_core.
The table below gives the block's register clock arrival from its clock
pin, from the sign-off timing of the base revision (8,328 ``clk_core`` and
210 ``clk_axi`` register clock pins, the 63 spare flip-flops among them).
The mean is the arrival from which the port budgets count. The top should
balance its own clock tree to the mean, and allow for the spread as skew.
The three revisions have the same figures within 3 ps.

.. table::

   ========  ====================  ===========  ========  ========  ==========
   Clock     Corner                Mean (ns)    Earliest  Latest    Spread
   ========  ====================  ===========  ========  ========  ==========
   clk_core  ss_100C_1v60          3.160        2.964     3.499     0.535
   clk_core  tt_025C_1v80          1.766        1.644     1.920     0.276
   clk_core  ff_n40C_1v95          1.177        1.071     1.269     0.198
   clk_axi   ss_100C_1v60          1.773        1.656     1.837     0.181
   clk_axi   tt_025C_1v80          0.959        0.904     0.983     0.079
   clk_axi   ff_n40C_1v95          0.628        0.595     0.652     0.057
   ========  ====================  ===========  ========  ========  ==========

The arrivals include the delay of a sky130_fd_sc_hd__buf_2 driving the
clock pin. Each timing model gives the earliest and latest arrival as the
min and max clock-tree paths of its clock pins, without that driver (the
top gives its own, section 4.3); in run r34, on release 1.1's layout, they
were 2.789 to 3.226 ns for ``clk_core`` at ss, 1.518 to 1.819 ns at tt and
0.981 to 1.220 ns at ff, and 1.586 to 1.774, 0.864 to 0.943 and 0.567 to
0.612 ns for ``clk_axi``. The clock-tree report over every sink, the 16
SRAM clock pins and the spare flip-flops included, gives 2.954 to 3.494 ns
for ``clk_core`` at ss (0.540 ns of skew) and 1.069 to 1.311 ns at ff
(0.242 ns), with the kit's maximum RC rules at ss and minimum at ff. The
earliest sinks at ss are spare flip-flops on the spare tree, and the
latest a gated register of the covariance unit, 6 ps under the 3.5 ns
limit.

4.2 Port Budgets
----------------

The port budgets count from the mean register arrival of the port's
clock. The table below gives them for the functional mode. All minimum
delays are 0.0 ns.

.. table::

   =========  =========  ==========  ================================================
   Clock      Base (ns)  ECO, fix    Ports
                         (ns)
   =========  =========  ==========  ================================================
   clk_core   4.8        6.0         ``cir_*`` in
   clk_core   5.4        5.4         ``adc_in`` in
   clk_core   4.2        6.6         ``adc_out`` out
   clk_core   5.4        5.4         ``res_ready`` in, ``res_valid`` and ``res_data``
                                     out
   clk_axi    10.8       10.8        AXI4-Lite in and out, ``irq`` out
   clk_core   6.0096     6.0096      ``rst_core_n`` and ``scan_in[8:0]`` in,
                                     ``scan_out[8:0]`` out
   clk_axi    12.0192    12.0192     ``rst_axi_n`` and ``scan_in[9]`` in,
                                     ``scan_out[9]`` out
   =========  =========  ==========  ================================================

In scan shift mode every port has 16.0 ns each way at 25 MHz in both
revisions. Each input is driven by a sky130_fd_sc_hd__buf_2 and each
output loaded with 20 fF. The setup uncertainty is 0.36 ns and the hold
uncertainty 0.05 ns, with 5% early and late derates on cells and nets.

Each mode has one hand-off SDC for each corner. It holds these budgets as
written by the timer once the tree is built, in a session that loads only
that corner's Liberty and SPEF. Each budget names as its
``-reference_pin`` the register clock pin nearest the mean arrival at that
corner, which is how sign-off chooses it. The pin therefore differs from
corner to corner, and a top must read each corner's SDC at that corner
alone. The budgets themselves are the same in every corner's file. In run
r34 each pin's arrival lay within 0.2 ps of the pin that sign-off chose at
the same corner. The ``clk_axi`` pins are sign-off's own. The ``clk_core``
pins are other registers within 0.2 ps of sign-off's pin, because many
registers of that clock sit within a picosecond of the mean. At the top
these pins lie under the block's instance.
With the timing model, which has no register pins, an input budget counts
from the clock port plus the mean arrival, and an output budget from the
clock port minus it. The mean arrival is derated late in every maximum
delay and early in every minimum delay, for outputs as for inputs, because
sign-off times each budget from the reference pin's late arrival in a setup
check and its early arrival in a hold check. At ss these are 3.293 and
2.980 ns against a mean of 3.136 ns (run r34).

4.3 Timing Models
-----------------

Each Liberty view models the block as one cell in functional mode, with
the clock tree's latency inside its arcs. Each is written in a session that
loads only its own corner, because with several corners loaded the fast
view takes the slow corner's clock-to-output and hides hold misses at the
top. The functional SDC is read without its ``set_driving_cell`` lines,
because the model would otherwise count the driver into every arc, the
clock pins' too. The top must give each input its own driver.

The clock-to-output arcs are written without the block's 5% early and late
derates. Their early and late tables differ by at most 0.01 ns, where the
derates would set them about 10% apart. The top must therefore keep its
own design-wide derate (0.95 early, 1.05 late) on the model's delay arcs,
as on any cell, so that each output path is derated as a whole as sign-off
derates it. The setup and hold arcs of the inputs need nothing further.
With that derate in place the model's output slacks agreed with sign-off
within 0.004 ns and its input slacks within 0.010 ns in run r34.

There is no model of the scan shift mode. The functional model, written
with ``scan_en`` held at 0, is read in that mode too, with the shift SDC
of its corner. In run r34 its shift-mode port slacks agreed with sign-off
within 0.004 ns in setup and 0.010 ns in hold, as in the functional mode.

``scan_en`` has no arcs, because both modes hold it constant by case
analysis, so its paths to the scan flip-flops must be timed at the top with
the netlist and SPEF.

4.4 SRAM Derate
---------------

The SRAM macros have a typical Liberty view only (1.8 V, 25 C), which is
used at every corner. To cover the slow and fast corners, every SRAM arc
carries a derate of 0.90 early and 1.10 late in place of the design's 5%.
The hand-off SDC keeps these two lines, since the timer's ``write_sdc``
leaves out derates on library cells. Every figure of a path through an
SRAM is an estimate for that reason, at the ss and ff corners above all.

5 Netlists
==========

The logical netlist contains every cell with a signal pin. Fill, decap and
tap cells are left out. The antenna diodes are kept, because the SPEF names
their pins. The powered netlist adds the VDD and VSS ports and the supply
pins of every cell, and contains the tap, decap and diode cells too, so
that a layout check at the top can compare it with the GDS. It leaves out
only the fill cells, which contain no devices.

6 Parasitics
============

The SPEF files are extracted by OpenRCX from the final DEF, read with the
platform's technology LEF, with the rules of the sky130A kit
(``rules.openrcx.sky130A.*.calibre`` in ``libs.tech/openlane``) and with
each via layer's resistance from the kit's nominal technology LEF (mcon
9.30, via 4.50, via2 3.41, via3 3.41 and via4 0.38 ohm). This is how the
sign-off timing extracts the layout, and in run r34, as in run r19, each
of the six files was identical to the sign-off run's file of the same
corner apart from its date line. Note that the flow's own ``6_final.spef`` is extracted at one
nominal corner with the platform's rules and is not a hand-off view.

Before run r19 the SPEF came from the router's own extraction, which read
4.4% more net capacitance with the same rules (842.1 against 806.9 pF at
max RC, run r07b) and made the worst setup path about 0.3 ns pessimistic.

At the top, the block's SPEF must annotate the port nets from the top's
own drivers. ``read_spef -path`` on a one-instance top left 703 drivers
partly unannotated and read input paths up to 0.4 ns short in run r19.
Reading the file as the top's own, with every name but the ports' under
the block's instance, annotated the port nets (section 8). The ten
``scan_out`` ports are joined to inner nets by ``assign`` in the netlist,
and the SPEF names those nets by their inner names, which must be taken as
the ports' own.

Read in this way, OpenSTA drops every coupling capacitor on a pin node of a
port net, because the pin belongs to the block's net while the ``D_NET``
names the top's. In run r23 this took up to 0.022 pF off 93 port nets at
min RC and moved input paths at ff by up to 0.053 ns (``rst_core_n`` setup,
optimistic). The read-back therefore writes every coupling capacitor as a
grounded one on the node of its own net, which is how the timer reduces
coupling in a flat read. A top that reads the SPEF in the same way must do
the same.

7 Rebuilding the Views
======================

From a clean checkout, with the kit and tools of the Jialing-AOA Tools
notes installed, the views of the three revisions are rebuilt by the
commands below. The read-back compares them with the three sign-off timing
runs.

.. code-block:: sh

   make final
   make eco
   make fix
   make power-sources
   make handoff
   signoff run signoff/jialing_aoa.toml --only slack -j 4 --out build/signoff/slack
   signoff run signoff/jialing_aoa_eco.toml --only slack -j 4 --out build/signoff/slack_eco
   signoff run signoff/jialing_aoa_fix.toml --only slack -j 4 --out build/signoff/slack_fix
   make handoff-read SIGNOFF_BASE=build/signoff/slack SIGNOFF_ECO=build/signoff/slack_eco \
        SIGNOFF_FIX=build/signoff/slack_fix

Both sign-off configurations include the feed points that ``make
power-sources`` writes from the floorplan, and sign-off stops without them.
``make handoff`` took 2 min 10 s with ``-j2`` (two sessions of two threads)
in run r23. ``make handoff-read`` runs 36 sessions, both modes of the
three revisions at three corners with two views; with two revisions it
took 2 min 57 s with ``-j4`` in run r30. Inside ``make signoff`` the
sessions run one after another: in run r37d ``make handoff`` took about
6 min and ``make handoff-read`` about 14 min (by the times of their
files), against 3 min 20 s and 9 min 25 s for two revisions in run r34.
Each sign-off timing run took about 3 min at ``-j 4``. Every
session leaves its log and time in the revision's ``logs`` folder and in
``build/handoff/read``.

8 Read-Back at the Top
======================

``make handoff-read`` instantiates the block as ``u_block`` in a top of the
same ports, and times each revision in each mode at each corner twice in
OpenSTA, once from the timing model and once from the netlist with the
SPEF, both with the SDC of that mode and corner (section 4.2). It compares
the worst slack of each port group, and from the netlist also the worst
setup and hold of the block, with the same mode and corner of the
revision's sign-off timing run, and the clock insertion that the model
implies with sign-off's mean arrival. A slack must agree within 0.05 ns
and the insertion within 0.1 ns. The model's port slacks are judged with
the budgets moved to sign-off's mean arrival, so that the arcs and the
insertion are judged apart. The reference pin that each corner's SDC
names must arrive within 0.001 ns of the pin that sign-off chose at that
corner, by sign-off's own arrival of both pins.

The table below gives the agreement of the release run r37d in the
functional mode for the worst path of each kind. For the netlist it is the
block's worst path, and for the timing model, which holds only the
boundary, the worst port path, against the worst port path of sign-off.
Each figure is the top's slack less sign-off's, in ns.

.. table::

   ========  ====================  ===============  ===============  ===============  ===============
   Revision  Corner                Netlist setup    Netlist hold     Model setup      Model hold
   ========  ====================  ===============  ===============  ===============  ===============
   base      ss_100C_1v60          +0.000           +0.000           +0.000           -0.001
   base      tt_025C_1v80          +0.000           +0.000           +0.000           +0.003
   base      ff_n40C_1v95          +0.000           +0.000           -0.001           +0.001
   ECO       ss_100C_1v60          +0.000           +0.000           +0.000           -0.001
   ECO       tt_025C_1v80          +0.000           +0.000           +0.000           +0.003
   ECO       ff_n40C_1v95          +0.000           +0.000           -0.001           +0.001
   fix       ss_100C_1v60          +0.000           +0.000           +0.000           -0.001
   fix       tt_025C_1v80          +0.000           +0.000           +0.000           +0.003
   fix       ff_n40C_1v95          +0.000           +0.000           -0.001           +0.001
   ========  ====================  ===============  ===============  ===============  ===============

Every figure from the netlist with SPEF agreed within 0.001 ns in run
r37d, and every port-group figure of the model within 0.004 ns (outputs)
and 0.005 ns (inputs), in all three revisions. The largest, ``cir`` input
setup at ss, is 0.005 ns pessimistic at the top. The implied clk_core
insertion was 0.078 ns later than sign-off's mean at ss, 0.038 ns at tt
and 0.015 ns at ff, and the clk_axi insertion 0.020, 0.012 and 0.001 ns
earlier (0.021, 0.013 and 0.002 ns in the fix revision). These are within
the 0.1 ns tolerance. In run r34, on release 1.1's layout, the model's
figures agreed within 0.010 ns and the netlist's within 0.001 ns. In run
r23, on the release 1.0 layout,
the same comparison gave at most 0.001 ns from the netlist and 0.008 ns
from the model, with insertions up to 0.095 ns later.

The scan shift mode is compared in the same way, against sign-off's timing
of that mode, which has the same tables as the functional mode. Its hold
figures, insertions and reference pins equal the functional mode's at
every corner, because both modes have the same clock tree, hold
uncertainty and minimum budgets, so its own figures are the setup slacks
at a 40 ns period and 16.0 ns budgets. The table below gives the agreement
of the shift mode in run r37d, in the same form as the table above.

.. table::

   ========  ====================  ===============  ===============  ===============  ===============
   Revision  Corner                Netlist setup    Netlist hold     Model setup      Model hold
   ========  ====================  ===============  ===============  ===============  ===============
   base      ss_100C_1v60          +0.000           +0.000           +0.000           -0.001
   base      tt_025C_1v80          +0.000           +0.000           +0.000           +0.003
   base      ff_n40C_1v95          +0.000           +0.000           +0.000           +0.001
   ECO       ss_100C_1v60          +0.000           +0.000           +0.000           -0.001
   ECO       tt_025C_1v80          +0.000           +0.000           +0.000           +0.003
   ECO       ff_n40C_1v95          +0.000           +0.000           +0.000           +0.001
   fix       ss_100C_1v60          +0.000           +0.000           -0.003           -0.001
   fix       tt_025C_1v80          +0.000           +0.000           +0.000           +0.003
   fix       ff_n40C_1v95          +0.000           +0.000           +0.000           +0.001
   ========  ====================  ===============  ===============  ===============  ===============

All 540 shift-mode figures passed, as did the 540 of the functional mode.
The worst in either mode is ``cir`` input setup at ss, 0.005 ns
pessimistic at the top from the model, in each revision; from the netlist
no figure differs by more than 0.001 ns. In run r30, on the
layout of run r29, the worst was ``rst_axi_n`` input hold at tt, 0.025 ns
pessimistic at the top.

Up to release 1.0 the netlist figures differed by up to 0.049 ns (AXI
input hold at ff). The reference pin of the ss SDC, read at every corner,
made 0.006 ns of that difference, and the coupling capacitors that the top
dropped (section 6) made the rest. Run r23 gives the figures before and
after.

In run r19 the comparison failed on 13 of the 312 port-group figures, all of them
model outputs and all pessimistic, at most by 0.105 ns (ECO ``adc_out``
hold at ss). Two faults of the read-back made them, and they cancelled in
part. The insertion in the output budgets was derated the wrong way round
(early in setup, late in hold), which took 10% of the mean arrival off each
output slack (0.298 ns at ss). The model was also exempted from the top's
derate, so its underated clock-to-output arcs gave back 5% of the port's
clock-to-output delay (0.19 to 0.21 ns at ss). The table below gives
sign-off's slack for two output ports of the base revision at ss, and then
the two terms and the whole difference of runs r19 and r20, each as the
top's slack less sign-off's, in ns.

.. table::

   ========================  ========  =========  ========  ========  ========
   Port and check            Sign-off  Insertion  Arc       r19       r20
   ========================  ========  =========  ========  ========  ========
   ``adc_out[153]`` hold     +0.862    -0.298     +0.197    -0.101    +0.003
   ``adc_out[153]`` setup    +6.331    -0.298     +0.194    -0.104    -0.005
   ``res_data[11]`` hold     +1.103    -0.298     +0.207    -0.090    +0.001
   ========================  ========  =========  ========  ========  ========

Since run r20 both are mended in the read-back, and every figure of both
revisions agrees within 0.05 ns. The model's outputs lie within 0.010 ns
of sign-off and its inputs within 0.006 ns. The worst model setup of the
ECO revision at ff, the only figure of the first table that changed, is
now -0.001 ns.

9 Checks
========

``scripts/check_handoff.py`` runs at the end of ``make handoff`` on all
three sets. It fails when a view is missing or empty, or does not name exactly
the ports of its revision's final DEF. It also holds the LEF pins to the
DEF's layer and place (within 0.01 um), the GDS labels to the DEF's layers
with a pin shape on datatypes 16 and 20 under each, and the port
directions in the LEF, Liberty and netlists to the DEF's. An SDC must carry
the SRAM derate and name no library in a ``set_driving_cell``. The check
then lists the pins that differ in edge, layer or place between the base
revision and each other revision, and fails unless they are exactly the
``adc_out`` pins. Every
port budget of an SDC must name a reference pin, and the three corners'
files of one mode must hold the same budgets. With ``--self-test``, which
the target gives, every view is also emptied and has one port renamed in
memory, one budget of the ff file of each mode is changed by 0.01 ns, and
each change must be caught.

10 Release Notes
================

10.1 Release 1.2.1
------------------

Release 1.2.1 is the documents' commit that adds the release record of run
r38 on the design files of commit bc90890. Its RTL differs from release
1.2's only in a simulation check: the assertion that holds the Jacobi
lanes' phase pass to its width judges only data loaded after the core
reset, behind a valid bit that synthesis removes (Jialing-AOA
Specification, section 10.1). The synthesized netlists and the final DEFs
of all three revisions are release 1.2's byte for byte, and the views
written from them gave the same read-back figures, so an integrator of
release 1.2 needs nothing new. One ``make
signoff`` from a clean checkout of bc90890 with an empty build folder (run
r38d) gave SIGNOFF PASS with the release bars for each revision, and
passed the project's own checks, the power-up bench on the base and the
fix revision's RTL, the view check of section 9 and the read-back of
section 8 in both modes. The weaknesses of section 10.7 stand. The
power-up bench simulates one Jacobi lane and one case, and no reset in the
middle of a frame.

10.2 Release 1.2
----------------

Release 1.2 is the documents' commit that adds the release record of run
r37 on the design files of commit 346f3be. One ``make signoff`` from a
clean checkout of 346f3be with an empty build folder (run r37d) rebuilt
the three revisions from the RTL, gave SIGNOFF PASS with the release bars
for each, and passed the project's own checks, the view check of section 9
and the read-back of section 8 in both modes. Nothing stands in the
pending list. The documents' commit differs from 346f3be only in
``README.md``, ``doc/``, the new run record and the rows appended to the
table of runs.

The base and ECO revisions keep release 1.1's RTL (commit 16fefe9), and
the synthesized netlist is release 1.1's byte for byte (SHA-256
458da7fb...), so their function is release 1.1's. Their layouts are new:
the base holds spare cells (section 10.4). Each revision contains the
views of section 1, written by the release run from its own layout:

- Base: the layout of the specification's pin plan at the original
  budgets, with 55 spare clusters.
- ECO: the base layout with ``adc_out`` moved to the east half of the
  north edge and the ``cir_*`` and ``adc_out`` budgets tightened to 6.0 ns
  and 6.6 ns, by a script on the routed base database. On the 1.2 layout
  it added no cell, moved 517 and resized 82 of them, and rerouted 711
  nets. This is the tape-out database.
- Fix: the ECO revision with the change request of section 10.3, wired
  from 17 spare cells on mcon to met3 by a script on the ECO revision's
  database. It adds, removes, resizes and moves no cell, and reroutes 34
  nets.

10.3 The Change Request and the Fix Revision
--------------------------------------------

The change request adds one event to the registers (Jialing-AOA Interface,
section 4.4). STATUS bit 4, NO_PATH, is set when a result word whose
NO_PATH field is 1 enters the result queue, in the cycle in which that
word sets RESULT (bit 3), and is cleared by writing 1, like bits 0 to 3.
IRQ_EN bit 4 enables it into ``irq``. Both reset to 0. Reads of STATUS and
IRQ_EN return bit 4; no port, register or result field is added. Software
that leaves IRQ_EN bit 4 at 0 sees ``irq`` as in release 1.1, and a read
of STATUS may now return bit 4.

The fix is built from spares of the registers region (Jialing-AOA
Specification, section 12.10): two ``clk_axi`` spare flip-flops hold the
bits, and 15 spare gates form their next states, the ``irq`` term, read
data bit 4, and repeaters of the NO_PATH flag and of the reset. It adds no
path from ``clk_axi`` into ``clk_core``. The fix's sign-off freezes,
against the ECO revision's final DEF, the base layers, the placement, the
pins and their order, the outline, the ports, the clock tree, and the
layers via3, met4, via4 and met5; every item passes with no exception.
Its equivalence check proves the fix's netlist equal to the synthesized
RTL of the change, and its bench adds the tests of bit 4. The changed
paths have at least +5.747 ns of setup at ss and +0.226 ns of hold at ff
(``scripts/fix_paths.tcl`` on sign-off's extraction), and the
revision as a whole has the ECO revision's slacks.

The masks that differ between the ECO and fix revisions, from a
layer-by-layer XOR of their GDS (``make fix-masks``), are these six. Every
other layer, li1 and via3 to met5 among them, and every text are the same.

.. table::

   =======  ================  ==============  ========
   Layer    Name              XOR area (um2)  Polygons
   =======  ================  ==============  ========
   67/44    mcon.drawing      2.7262          127
   68/20    met1.drawing      179.3773        209
   68/44    via.drawing       4.6740          210
   69/20    met2.drawing      282.4722        146
   69/44    via2.drawing      1.9200          48
   70/20    met3.drawing      76.0064         23
   =======  ================  ==============  ========

A chip taped out on the ECO revision takes the change request with new
masks for these six layers. The picture below shows the 34 rerouted nets
and the used spare cells (``scripts/fix_nets_picture.py``, from the
routing session's DEF, which runs r37c and r37d wrote alike).

.. image:: images/fix_nets.png
   :width: 60%

10.4 Spare Cells and Later Fixes
--------------------------------

The base layout holds 55 spare clusters with 539 cells and 3,595.9 um2
(Jialing-AOA Specification, sections 11.12 and 12.9). Each of the 51
logic clusters holds a ``clk_core`` scan flip-flop, an inverter, two
NAND2, a NOR2, an AOI21, an OAI21, an antenna diode and a tie cell; the
four clusters of the registers region also hold two ``clk_axi``
flip-flops and the gates of a register change. The 63 spare flip-flops
(55 on ``clk_core``, 8 on ``clk_axi``) are on the scan chains and the
clock trees, 26 of them on a spare tree of their own (72 cells, 966 um2),
and their data inputs are tied. Every placed register and logic gate lies
within 371.2 um of a cluster with a ``clk_core`` flip-flop and gates, and
every ``clk_axi`` register within 142.2 um of a ``clk_axi`` spare
flip-flop (the project's spare report, ``make check-spares``). The fix
uses 17 cells of clusters 0, 2 and 3; the other 522 stay free.

.. image:: images/spares.png
   :width: 80%

A later functional change is made on the last revision's database in the
way of the fix:

1. The RTL change is a patch under ``eco/``, applied to copies, and the
   patched RTL is synthesized for the equivalence check.
2. A script maps the change onto the spares of the nearest clusters
   (``spares.tsv`` in the base's results lists each spare and its
   cluster), connects them, and routes only the changed nets on met1 to
   met3, in a session from the previous revision's DEF with every other
   net held as special wiring. The routes are spliced into that DEF.
3. Its sign-off configuration includes the ECO revision's limits and
   freezes the same items against the previous revision's DEF; the
   figures ``cells_added``, ``cells_removed``, ``cells_resized`` and
   ``cells_moved`` must read 0, and ``nets_rerouted`` the script's count.
4. The mask list gives the layers to change.

No spare stands along the channels between the SRAM rows, so a change
that must carry a signal across them relies on the strong copies that
repair made of it, as this fix does for the NO_PATH flag (section 10.7).

10.5 Figures of the Release 1.2 Run
-----------------------------------

The table below gives the figures of run r37d that an integrator needs,
with release 1.1's (run r34) beside them. The ECO and fix revisions have
the same figures where one column holds both.

.. table::

   ==============================================  ==================  ==================  ==================
   Figure                                          1.2 base            1.2 ECO / fix       1.1 base / ECO
   ==============================================  ==================  ==================  ==================
   Cell area (um2)                                 676,626             676,629             673,372 / 673,375
   Setup slack, func, ss (ns)                      +0.327              +0.327              +0.361
   Hold slack, func, ff (ns)                       +0.1500             +0.1427             +0.1495
   Setup slack, shift, ss (ns)                     +16.464             +16.464             +16.598 / +16.599
   ``clk_core`` mean arrival, ss (ns)              3.160               3.160 / 3.161       3.136
   ``clk_core`` mean arrival, tt (ns)              1.766               1.766               1.753
   ``clk_core`` mean arrival, ff (ns)              1.177               1.177               1.169
   ``clk_axi`` mean arrival, ss (ns)               1.773               1.773 / 1.774       1.773
   ``clk_axi`` mean arrival, tt (ns)               0.959               0.959               0.951
   ``clk_axi`` mean arrival, ff (ns)               0.628               0.628 / 0.629       0.624
   ``clk_core`` insertion, every sink, ss (ns)     2.954 to 3.494      2.955 to 3.494      2.995 to 3.432
   ``clk_core`` skew, every sink, ss / ff (ns)     0.540 / 0.242       0.539 / 0.242       0.437 / 0.239
   Read capture margin, ss / ff (ns, estimate)     +0.709 / +0.344     +0.708 / +0.343     +0.712 / +0.341
   Power on the workload, ss (mW)                  92.12               91.95               90.63 / 90.46
   IR drop, worst rail                             0.36%               0.36%               0.36%
   Port registers about the mean, ss (ns)          -0.117 / +0.077     -0.117 / +0.077     -0.137 / +0.055
   Read-back, Liberty view                         within 0.005 ns     within 0.005 ns     within 0.010 ns
   Read-back, netlist and SPEF                     within 0.001 ns     within 0.001 ns     within 0.001 ns
   ==============================================  ==================  ==================  ==================

The scan chains hold 931, 923, 924, 920, 924, 923, 922, 922, 939 and 210
flip-flops in all three revisions, against 919, 919, 919, 919, 920, 919,
919, 919, 920 and 202 in release 1.1.

10.6 Changes for an Integrator since Release 1.1
------------------------------------------------

- A third set of views, of the fix revision, in ``build/handoff/fix``. It
  has the ECO revision's size, pins and budgets.
- Die, pins, obstructions and power pins are release 1.1's: every LEF pin
  of the base and ECO revisions has the place, layer and size that it had
  in release 1.1.
- Clocks. The spare flip-flops and the spare tree join the ``clk_core``
  tree. The mean register arrival at ss is 3.160 ns for ``clk_core``,
  0.024 ns later than in release 1.1, and 1.773 ns for ``clk_axi``, as
  before. The spread of ``clk_core`` at ss grows from 0.418 to 0.535 ns,
  with the spare flip-flops among the earliest sinks. The top must
  balance to the new means and take the new views' latencies.
- The scan chains hold the 63 spare flip-flops (chain lengths in section
  10.5), so scan patterns of release 1.1 do not apply.
- Setup at ss falls from +0.361 to +0.327 ns. Hold at ff reads +0.1500 ns
  in the base and +0.1427 ns in the ECO and fix revisions, against
  +0.1495 ns.
- Power on the workload at ss rises from 90.63 to 92.12 mW in the base
  revision (91.95 mW in the ECO and fix revisions), and cell area by
  3,254 um2, the spares and their tree.
- The fix revision's register map has STATUS and IRQ_EN bit 4 (section
  10.3); the base and ECO revisions behave as in release 1.1.

10.7 Known Weaknesses and Unchecked Items of Release 1.2
--------------------------------------------------------

The items below are open in release 1.2. Each is also listed in the design
review record.

- The SRAM macro has a typical view only. Every SRAM timing and power
  figure and the read capture hold margin are estimates, with a 10%
  derate each way.
- The ``clk_core`` insertion at ss is 3.494 ns against the 3.5 ns limit.
  The latest sink is a gated register of the covariance unit, whose leaf
  read 3.438 to 3.494 ns over the layouts of runs r35 to r37.
- Hold at ff reads +0.1427 ns in the ECO and fix revisions, 7 ps under the
  0.15 ns that the hold stage aims at, and positive.
- The spare clusters are placed by reach from placed logic only, and none
  stands along the channels between the SRAM rows. The fix carries the
  NO_PATH flag about 800 um on repair's strong copy and a 260 um branch to
  the first spare inverter, at 0.642 ns of slew at ss against 0.75 ns.
- The fix extends only base nets that have met4 wiring; an extended branch
  of another net was read as open by the extractor in run r36g, and the
  cause was not found.
- There is no timing model of the scan shift mode, and ``scan_en`` is
  timed at the top only from the netlist and SPEF. No top level has placed
  the abstract or joined its grid, and the IR figure feeds the grid at the
  strap ends only.
- Both mutant draws stand at their bar over all modules (26 of 30) with no
  margin, at every level. Of the survivors, 5, 17, 23 and 109 are proved
  to change no used output by ``make formal``, and 4, 93, 96, 97 and 103
  are argued from the RTL by reading only. The proofs of the buffer miter
  rest on its output checks alone.

10.8 Release 1.1
----------------

Release 1.1 is the documents' commit that adds the release record of run
r34 on the design files of commit 672a2c8. One ``make signoff`` from a
clean checkout of 672a2c8 with an empty build folder (run r34) rebuilt
both revisions from the RTL, gave SIGNOFF PASS with the release bars for
each, and passed the project's own checks, the view check of section 9 and
the read-back of section 8 in both modes. Nothing stands in the pending
list. The documents' commit differs from 672a2c8 only in ``README.md``,
``doc/``, the new run record and the rows appended to the table of runs.

Its RTL is frozen at commit 16fefe9. It computes the solver's phase and
rotation angle on one vectoring pipeline and gates the clocks of the SRAM
macros and of the wide register words (Jialing-AOA Specification, sections
1, 12.1 and 12.8). Each revision contains the views of section 1, written
by the release run from its own layout:

- Base: the layout of the specification's pin plan at the original
  budgets.
- ECO: the base layout with ``adc_out`` moved to the east half of the
  north edge and the ``cir_*`` and ``adc_out`` budgets tightened to 6.0 ns
  and 6.6 ns, by a script on the routed base database. On the 1.1 layout
  it added no cell, moved 519 and resized 82 of them, and rerouted 711
  nets.

The synthesized netlist and the final DEFs of both revisions are those of
the recorded run r33 byte for byte (SHA-256 458da7fb..., 26a663e8... and
6f2b5e84...), so every view is written from the layout of run r33.

10.9 Figures of the Release 1.1 Run
-----------------------------------

The table below gives the figures of run r34 that an integrator needs,
with release 1.0's (run r21b) beside them. The ECO rows come from the ECO
script's report on its own extraction, before the change (the base layout
at the ECO budgets) and after it.

.. table::

   ==============================================  ==================  ==================  ==================
   Figure                                          1.1 base            1.1 ECO             1.0 base / ECO
   ==============================================  ==================  ==================  ==================
   Die (um)                                        3,563.20 x          3,563.20 x          3,601.28 x
                                                   1,781.60            1,781.60            1,800.64
   Setup slack, func, ss (ns)                      +0.361              +0.361              +0.934 / +0.934
   Hold slack, func, ff (ns)                       +0.1495             +0.1495             +0.122 / +0.122
   Setup slack, shift, ss (ns)                     +16.598             +16.599             +16.607 / +16.607
   ``clk_core`` mean arrival, ss (ns)              3.136               3.136               2.958 / 2.959
   ``clk_core`` mean arrival, tt (ns)              1.753               1.753               1.650 / 1.651
   ``clk_core`` mean arrival, ff (ns)              1.169               1.169               1.094 / 1.095
   ``clk_axi`` mean arrival, ss (ns)               1.773               1.773               1.518 / 1.518
   ``clk_axi`` mean arrival, tt (ns)               0.951               0.951               0.832 / 0.832
   ``clk_axi`` mean arrival, ff (ns)               0.624               0.624               0.556 / 0.556
   ``clk_core`` insertion, every sink, ss (ns)     2.995 to 3.432      2.995 to 3.432      2.760 to 3.323
   ``clk_core`` skew, every sink, ss / ff (ns)     0.437 / 0.239       0.437 / 0.239       0.563 / 0.262
   Power on the workload, ss (mW)                  90.63               90.46               113.22 / 113.05
   IR drop, worst rail                             0.36%               0.36%               0.43% / 0.44%
   Feed points, VDD and VSS                        128, 130            128, 130            130, 130
   ``adc_out`` setup at ss, ECO budget (ns)        +2.460 (before)     +2.971 (after)      +2.350 / +2.865
   ``adc_out`` hold at ss, ECO budget (ns)         +0.828 (before)     +0.807 (after)      --
   ``adc_out`` setup at ff, ECO budget (ns)        +4.079 (before)     +4.285 (after)      --
   ``adc_out`` hold at ff, ECO budget (ns)         +0.267 (before)     +0.274 (after)      --
   CIR setup at ss, ECO budget (ns)                +3.249              +3.249              +3.139 / +3.139
   Read-back, Liberty view                         within 0.010 ns     within 0.010 ns     within 0.008 ns
   Read-back, netlist and SPEF                     within 0.001 ns     within 0.001 ns     within 0.049 ns
   ==============================================  ==================  ==================  ==================

Release 1.0 read back the functional mode only, with one SDC a mode; its
0.049 ns is the AXI input hold at ff that section 10.15 explains.

10.10 Changes for an Integrator since Release 1.0
-------------------------------------------------

- Die and pins. The die is 3,563.20 x 1,781.60 um, 38.08 um narrower and
  19.04 um lower, derived again at 46% starting utilization from the
  smaller netlist with the same macro rows and columns (Jialing-AOA
  Specification, section 12.1). Every pin keeps its edge, layer, size and
  order, and its place follows the new die (section 2.1): the ``adc_in``
  and base ``adc_out`` pins now end at y 1,297.10 um, the north ``cir_*``
  pins at x 1,770.31 um, the south pins at x 1,875.65 um and the ECO
  ``adc_out`` pins span x 3,323.73 to 3,542.69 um. A top must take every
  pin place from the release's LEF.
- Obstructions. As in release 1.0, the whole block on met1 to met4, li1
  and the wells, with nothing on met5 (section 2.2).
- Power pins and feed points. The met5 straps keep their width, pitch and
  lowest places, and the lower die holds 64 VDD and 65 VSS straps against
  65 and 65 (section 3). Sign-off feeds the grid at both ends of every
  strap, as in release 1.0, now at 128 VDD and 130 VSS points against 130
  and 130, and the points are written from the floorplan at every build
  (run r24). The worst drop is 0.36% against 0.43%, which leaves 2.64% of
  the supply to the top.
- Clocks. Each SRAM macro's clock pins stop while neither of its ports is
  used, and 84 clock gates in all stop idle register words. The mean
  register arrival at ss is 3.136 ns for ``clk_core`` and 1.773 ns for
  ``clk_axi``, 0.178 ns and 0.255 ns later than in release 1.0, with a
  smaller register spread (0.418 against 0.571 ns for ``clk_core`` at ss;
  section 4.1).
  The top must balance to the new means and take the new views' clock
  latencies.
- Hold at ff is repaired after detailed routing to 0.15 ns on the
  parasitics that sign-off extracts; sign-off reads +0.1495 ns.
- Power on the workload at ss falls from 113.22 mW to 90.63 mW in the base
  revision (90.46 mW in the ECO revision), of which the SRAM macros take
  42.33 mW (an estimate on the typical-only view). The current at the feed
  points falls alike.
- Views. Each mode has one SDC for each corner with the reference pins
  that sign-off chooses there, and the read-back covers the scan shift
  mode too (section 10.15).
- ECO. On the 1.1 layout the ECO script adds no cell, moves 519 cells and
  resizes 82 of them, against 543 and 102 in release 1.0, and ``adc_out``
  setup at ss at the ECO budget rises from +2.460 ns to +2.971 ns.

10.11 Known Weaknesses and Unchecked Items of Release 1.1
---------------------------------------------------------

The items below are open in release 1.1. Each is also listed in the design
review record.

- The SRAM macro has a typical view only. Every SRAM timing and power
  figure and the read capture hold margin (+0.712 ns at ss, +0.341 ns at
  ff) are estimates, with a 10% derate each way.
- Hold at ff reads +0.1495 ns, 0.5 ps under the 0.15 ns that the hold stage
  aims at, and positive.
- There is no timing model of the scan shift mode: the functional model is
  read in that mode too (section 4.3), and ``scan_en`` is timed at the top
  only from the netlist and SPEF.
- No top level has placed the abstract or joined its grid. The read-back
  is a one-instance top in OpenSTA.
- The IR figure feeds the grid at the strap ends only; a top's real feeds
  were not modelled.
- Both mutant draws stand at their bar over all modules (26 of 30) with no
  margin. Of the survivors, 5, 17, 23 and 109 are proved to change no used
  output by ``make formal``, and 4, 93, 96, 97 and 103 are argued from the
  RTL by reading only. The proofs of the buffer miter rest on its output
  checks alone, since the proof runner leaves out its port checks and its
  assumptions.

10.12 Release 1.0
-----------------

Release 1.0 is commit c2c6d46. One ``make signoff`` from a clean checkout
of that commit with an empty build folder (run r21b, 98 minutes) rebuilt
both revisions from the RTL, gave SIGNOFF PASS with the release bars for
each, and passed the project's own checks, the view check of section 9 and
the read-back of section 8. Nothing stands in the pending list.

Each revision contains the views of section 1, written by that run from
its own layout:

- Base: the layout of the specification's pin plan at the original
  budgets.
- ECO: the base layout with ``adc_out`` moved to the east half of the
  north edge and the ``cir_*`` and ``adc_out`` budgets tightened to 6.0 ns
  and 6.6 ns, by a script on the routed base database. It added no cell,
  moved 543 and resized 102 of them, and rerouted 737 nets.

10.13 Figures of the Release 1.0 Run
------------------------------------

The table below gives the figures of run r21b that an integrator needs.
They supersede the figures of runs r14, r19 and r20 quoted in sections 3
to 8, which were measured on the layout before the hold repair of run r18
and differ by a few picoseconds.

.. table::

   ==========================================  ===============  ===============
   Figure                                      Base             ECO
   ==========================================  ===============  ===============
   Setup slack, func, ss (ns)                  +0.934           +0.934
   Hold slack, func, ff (ns)                   +0.122           +0.122
   ``clk_core`` mean arrival, ss (ns)          2.958            2.959
   ``clk_core`` mean arrival, tt (ns)          1.650            1.651
   ``clk_core`` mean arrival, ff (ns)          1.094            1.095
   ``clk_axi`` mean arrival, ss (ns)           1.518            1.518
   ``clk_axi`` mean arrival, tt (ns)           0.832            0.832
   ``clk_axi`` mean arrival, ff (ns)           0.556            0.556
   Register clock skew, ss (ns)                0.571            0.571
   IR drop, worst rail                         0.43%            0.44%
   Read-back, Liberty view                     within 0.008 ns  within 0.008 ns
   Read-back, netlist and SPEF                 within 0.049 ns  within 0.049 ns
   ==========================================  ===============  ===============

10.14 Known Weaknesses of Release 1.0
-------------------------------------

The items below are open in release 1.0. Each is also listed in the design
review record.

- The SRAM macro has a typical view only. Every SRAM timing figure and the
  read capture hold margin are estimates, with a 10% derate each way.
- Hold at ff carries +0.122 ns at sign-off, below the 0.15 ns that the last
  hold repair leaves on global-route estimates. No hold repair runs after
  detailed routing.
- The hand-off constraints name the reference pin that the flow chose over
  both corners. At ff its arrival differs from the pin that sign-off
  chooses at ff alone, which makes AXI input hold at ff 0.049 ns
  pessimistic at the top. Since run r23 this is known to be mostly the
  top's dropped coupling capacitors, and both causes are mended after the
  release (section 10.15).
- The shift-mode views are checked for their ports only and were not read
  back at a top. No top level has placed the abstract or joined its grid.
- Eight mutant survivors rest on reading the RTL, not on a test or a
  proof, and a proof of one of them (96) was left undecided.
- The design has 60,358 cells against the first estimate of 37,000. An
  area recovery against the area-mapped baseline of 38,722 cells has not
  been tried.

10.15 Changes to the Views after Release 1.0
--------------------------------------------

The hand-off views of both revisions now contain one SDC for each mode and
corner, each with the reference pins that sign-off chooses at that corner
(section 4.2), in place of one SDC of each mode written at ss. The
read-back reads each corner's SDC at its corner and grounds the block's
coupling capacitors at the top (section 6). On the release 1.0 layout
(run r23) every netlist figure agrees with sign-off within 0.001 ns, and
AXI input hold at ff reads +0.171 ns at the top as at sign-off, against
+0.121 ns before. Release 1.0's views and figures are otherwise unchanged. Both changes
are part of release 1.1.

Since run r30 the read-back also times the scan shift SDC of every corner
at the top, with both views, and compares it with sign-off's shift-mode
timing (section 8). Until then the shift-mode views were checked for
their ports and budgets only.
