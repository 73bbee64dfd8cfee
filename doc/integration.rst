.. ===========================================================================
.. integration.rst
.. Hand-off views of Jialing-AOA for chip integration
.. ===========================================================================

=============================
Jialing-AOA Integration Notes
=============================

Jialing-AOA is integrated as one hardened sky130hd block of
3,601.28 x 1,800.64 um. Signals are routed on met1 to met4, and the supply
grid ends in horizontal met5 straps that are the block's VDD and VSS pins.
The block contains eight SRAM macros (sky130_sram_2kbyte_1rw1r_32x512_8),
whose supplies are joined to VDD and VSS inside it. The ports and their
clocks are given in the Jialing-AOA Interface, section 1.

``make handoff`` writes the views below into ``build/handoff/`` from the
final database, and then checks them (section 6).

1 Views
=======

The views, their files and the source of each are listed in the table
below. Every file name begins with ``jialing_aoa``.

.. table::

   ================  =============================  ===================================
   View              File                           Made from
   ================  =============================  ===================================
   Layout            ``.gds``                       the final GDS, with pin shapes on
                                                    datatypes 16 and 20
   Abstract          ``.lef``                       the final database
   Netlist           ``.v``                         the final database, logical cells
   Powered netlist   ``_power.v``                   the final database, with supplies
   Parasitics        ``_max.spef``                  extraction, max RC
   Parasitics        ``_nom.spef``                  extraction, nominal RC
   Parasitics        ``_min.spef``                  extraction, min RC
   Timing model      ``_ss_100C_1v60.lib``          one session per corner (section 3)
   Timing model      ``_tt_025C_1v80.lib``          one session per corner (section 3)
   Timing model      ``_ff_n40C_1v95.lib``          one session per corner (section 3)
   Constraints       ``_func.sdc``                  functional mode (section 5)
   Constraints       ``_shift.sdc``                 scan shift mode (section 5)
   ================  =============================  ===================================

2 Abstract
==========

The abstract holds 709 pins. The signal pins are placed on the die edge,
on met3 along the west and east edges (``adc_in`` and ``adc_out``, 384 pins
of 0.8 x 0.3 um) and on met2 along the north and south edges (all other
ports, 323 pins of 0.14 x 0.49 um). Each signal pin carries the antenna
figures of its net.

The supply pins are the met5 straps, which span the full width of the block.
The table below gives their geometry.

.. table::

   ======  =====  ========  =========  ===========================
   Pin     Count  Width     Pitch      Lowest strap (y)
   ======  =====  ========  =========  ===========================
   VDD     65     1.6 um    27.2 um    37.28 um to 38.88 um
   VSS     65     1.6 um    27.2 um    23.68 um to 25.28 um
   ======  =====  ========  =========  ===========================

An obstruction covers the whole block on met1 to met4, on li1 and on the
wells. There is no obstruction on met5, so the top level must place its own
met5 straps exactly over the block's straps and must not route other met5
wires across the block.

3 Timing Models
===============

Each Liberty view models the block as one cell in functional mode, with the
clock tree's latency inside its arcs. Each is written in a session that
loads only its own corner, because with several corners loaded the fast
view takes the slow corner's clock-to-output and hides hold misses at the
top. The table below gives the cell library and the parasitics of each
corner.

.. table::

   ==================  ==================================  ============
   Timing view         Standard cells                      Parasitics
   ==================  ==================================  ============
   ``ss_100C_1v60``    sky130_fd_sc_hd__ss_100C_1v60       ``_max.spef``
   ``tt_025C_1v80``    sky130_fd_sc_hd__tt_025C_1v80       ``_nom.spef``
   ``ff_n40C_1v95``    sky130_fd_sc_hd__ff_n40C_1v95       ``_min.spef``
   ==================  ==================================  ============

The functional SDC is read without its ``set_driving_cell`` lines, because
the model would otherwise count the driver into every arc, the clock
ports' too. The top level must therefore give each input its own driver.
The SRAM macros have a typical Liberty view only, which is used at every
corner with the SDC's 10% derate. Arcs through an SRAM are estimates at the
ss and ff corners for that reason.

The scan inputs and outputs keep their setup, hold and clock-to-output arcs
in the models. ``scan_en`` has no arcs, because both modes hold it constant
by case analysis, so its paths to the scan flip-flops must be timed at the
top with the netlist and SPEF.

4 Parasitics and Netlists
=========================

The SPEF files are extracted from the routed database with the OpenRCX
rules of the sky130A kit (``rules.openrcx.sky130A.*.calibre`` in
``libs.tech/openlane``), at the max, nominal and min corners. These are the
rules that the sign-off timing uses. Note that the flow's own
``6_final.spef`` is extracted at one nominal corner with the platform's
rules and is not a hand-off view.

The logical netlist contains every cell with a signal pin. Fill, decap and
tap cells are left out. The antenna diodes are kept, because the SPEF names
their pins. The powered netlist adds the VDD and VSS ports and the supply
pins of every cell, and contains the tap, decap and diode cells too, so
that a layout check at the top can compare it with the GDS. It leaves out
only the fill cells, which contain no devices.

5 Constraints
=============

The SDC of each mode is the committed file (``constraints/func.sdc`` and
``constraints/shift.sdc``) as the sign-off reads it once the clock tree is
built. Every port budget counts from the mean clock arrival at the
registers, which the written file expresses as a ``-reference_pin`` on one
register clock pin of each clock, so it needs no sourced procedures. The
files are written at ss with max parasitics. The table below gives the
reference pins chosen there.

.. table::

   =========  =============================================
   Clock      Reference pin
   =========  =============================================
   clk_core   ``u_covariance.tag_last[2]$_DFF_P_/CLK``
   clk_axi    ``u_axi_regs.noise_floor[21]$_DFFE_PP_/CLK``
   =========  =============================================

The sign-off chooses the reference pin again at each corner, so at ff it
can name another register of about the same clock arrival.

6 Checks
========

``scripts/check_handoff.py`` runs at the end of ``make handoff``. It fails
when a view is missing or empty, or does not name exactly the ports of the
final DEF. It also holds the LEF and GDS pins to the DEF's layers, requires
a pin shape on datatypes 16 and 20 under every GDS label and checks the
port directions in the LEF, Liberty and netlists. With ``--self-test``,
which the target gives, every view is also emptied and has one port
renamed in memory, and each change must be caught.

7 Results
=========

The views were made from the routed database of run r12 (layout of commit
36fe050). Every check of section 6 passed, and a LEF with the ``res_valid``
pin removed failed it during development (``pins: 1 ports missing
(res_valid)``). The table below gives the time of each view with two
threads and its size.

.. table::

   ========================  ========  ==========
   View                      Time (s)  Size (MB)
   ========================  ========  ==========
   ``.gds`` (copy)           0.1       143.9
   ``.lef``                  1.0       0.4
   ``.v`` and ``_power.v``   1.3       14.8, 24.4
   ``_max.spef``             15.6      109.2
   ``_nom.spef``             14.2      106.2
   ``_min.spef``             13.8      102.2
   ``_ss_100C_1v60.lib``     10.6      1.8
   ``_tt_025C_1v80.lib``     10.7      2.0
   ``_ff_n40C_1v95.lib``     10.4      2.0
   ``_func.sdc``             4.3       0.4
   ``_shift.sdc``            4.1       0.4
   ========================  ========  ==========

The check with its self-test took about 12 s, and the whole target under
two minutes.

The read-back comparison below was made on the views of run r07b (layout
of commit 5237d91) and was not repeated on run r12. The views were read
back in OpenSTA (netlist, max SPEF and functional SDC at ss) without a
warning, and the Liberty views were read without error. With the hand-off
SPEF the worst setup slack at ss was +0.47 ns, the same as the router's
timer gave with the committed SDC on the database. The sign-off timing of
run r07b gave +0.751 ns on the same layout, and OpenRCX with the same rules
on the final DEF gave +0.76 ns. The hand-off SPEF held 4.4% more net
capacitance than that extraction, so timing at the top with it is about
0.3 ns pessimistic on the worst path. The views were not compared with flat
timing at a top level, and no top level has placed the abstract yet. Views
of the ECO revision are not written by the target.
