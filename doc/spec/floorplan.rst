.. ===========================================================================
.. floorplan.rst
.. Die, SRAM placement, regions, pins, grid and clock roots
.. ===========================================================================

The layout is one flat level. Eight SRAMs stand in two rows of four, one
column for each antenna, and the logic lies in the channel between the rows,
in the spine between the column pairs and in the strips at the core edges.
The floorplan scripts find every object by query, so the figures below follow
from the synthesized netlist and are worked out again by each run. The
figures given are those of the netlist with one Jacobi lane (60,347 cells,
8,822 registers).

11.1 Die and Core
-----------------

The core is sized for 46% utilization, counting standard cells, tap cells and
macros over the core. Each flip-flop is counted at the area of its scan twin,
because the scan swap follows the floorplan. Tap cells stand one every 28 um
of row outside the macros, which is 1.64% of that area. The table below gives
the sizing.

.. table::

   =======================  ==============  ====================================
   Item                     Area (um2)      Basis
   =======================  ==============  ====================================
   Standard cells           583,297         netlist, scan twins counted
   SRAM macros              2,276,308       8 x 683.1 x 416.54 um
   Tap cells                66,934          53,496 cells of 1.25 um2
   Core needed at 46%       6,362,467       (cells + macros + taps) / 0.46
   Core                     6,369,422       3,580.58 x 1,778.88 um
   =======================  ==============  ====================================

The core is 654 rows high, the least that holds the needed area. The die is
a 2:1 rectangle of 3,601.28 x 1,800.64 um with its long side east-west. The
core stands 10.12 um (22 sites) inside the die on the west and east and
10.88 um (4 rows) on the south and north. That margin carries the pins and the
wires to the macro pins on the west core edge. The floorplan starts at 45.9%.

11.2 SRAM Rows and Columns
--------------------------

Antenna k owns column k. Bank 0 stands in the north row as drawn (R0) and
bank 1 in the south row mirrored about the x axis (MX), so that port 0 of
every macro faces the channel. Column 0 is flush with the west core edge.
Columns 0 and 1, and 2 and 3, stand in pairs 60 um apart, and a strip of
240 um stays east of column 3. The spine between the pairs takes the rest of
the width. The top edge of each macro lies 0.8 um above a multiple of 6.9 um,
where the router reaches its pins. The table below gives the lower left
corners.

.. table::

   =========  ===========  ===========  ============  ===========
   Column     x (um)       North y      South y       Orientation
   =========  ===========  ===========  ============  ===========
   0          10.12        1,329.96     53.46         R0 / MX
   1          753.22       1,329.96     53.46         R0 / MX
   2          1,924.56     1,329.96     53.46         R0 / MX
   3          2,667.66     1,329.96     53.46         R0 / MX
   =========  ===========  ===========  ============  ===========

The rows leave a strip of 43.26 um at the north core edge and 42.58 um at the
south core edge, which carries ``dout1``, ``clk1``, ``addr1[1:0]`` and
``csb1`` to the gaps beside the macros. The channel between the rows is
859.96 um high and spans the core. The spine is 488.24 um wide and the east
strip 239.94 um.

11.3 Keep-outs
--------------

Placement rows are cut 5 um from every macro edge. Soft placement blockages
cover the four 60 um gaps inside the column pairs, so that global placement
leaves them to routing, while repair may still put buffers there. Every region
of section 11.4 keeps a lane of 25 um free along each macro edge that faces
it. The antenna buffers drive and capture the macro pins in these lanes,
because a region admits no cell of another unit.

11.4 Regions
------------

Five units are held in regions. A region admits only the cells of its unit,
and buffers that repair puts inside a region join it before legalization.
The solver region takes the south half of the channel, centred under the
spine, and is as wide as its cells need at 48% density. No region may start
above 60%, because taps, repair and the clock tree add 7 to 10 points later.
The antenna buffers, frame control and the top-level cells are not held in a
region. The table below gives the regions and their density at the start and
after placement.

.. table::

   ============  ==================================  ===================  ===================  =====  ======
   Region        Units                               x (um)               y (um)               Start  Placed
   ============  ==================================  ===================  ===================  =====  ======
   solver        ``first_path``, ``covariance``,     402.1 to 2,958.8     495.0 to 900.0       48%    51%
                 ``jacobi_solver``, ``music_scan``,
                 ``solver_sequencer``
   cir           ``cir_input``                       1,461.3 to 1,899.6   1,335.0 to 1,789.8   4%     5%
   registers     ``axi_regs``, ``result_queue``,     1,461.3 to 1,899.6   10.9 to 465.0        9%     10%
                 ``event_crossing``
   east_stage    east ``adc_stage``                  3,375.8 to 3,590.8   1,335.0 to 1,789.8   5%     6%
   west_stage    west ``adc_stage``                  10.1 to 50.1         475.0 to 1,325.0     15%    23%
   ============  ==================================  ===================  ===================  =====  ======

The north half of the channel is left to the pass-through wires and the four
read buses, which converge on the detector in the solver region. The east
pass-through stage stands in the north part of the east strip, within about
0.5 mm of the north-east corner.

11.5 Pins
---------

Pins follow the data flow. The pass-through pins stand at the channel's
height, the CIR pins on the north edge within the spine and west of the
die's centre line, and all other pins on the south edge within the spine.
The east half of the north edge carries no pin. Pins on the west and east
edges are on met3 and those on the north and south edges on met2. Within each
group the bits stand in index order from south to north or from west to
east. The table below gives the pins by edge.

.. table::

   ======  ====================================================  =====  ============  =========
   Edge    Ports                                                 Pins   Stretch (um)  Pitch (um)
   ======  ====================================================  =====  ============  =========
   West    ``adc_in``                                            192    839.96        4.37
   East    ``adc_out``                                           192    839.96        4.37
   North   ``cir_valid``, ``cir_first``, ``cir_segment``,        133    344.32        2.59
           ``cir_data``
   South   ``res_*``, ``scan_*``, ``clk_core``, ``rst_core_n``,  190    468.24        2.46
           ``clk_axi``, ``rst_axi_n``, ``axi_*``, ``irq``
   ======  ====================================================  =====  ============  =========

Each edge is 3,601.28 um (north, south) or 1,800.64 um (west, east) long.
From west to east the south edge holds the result port, the scan ports, the
clocks and resets, and the AXI4-Lite port with ``irq``, so that the clock
pins stand near the middle of the spine. Chains 0 to 8 hold ``clk_core``
registers and chain 9 the ``clk_axi`` registers.

11.6 Power Grid
---------------

The grid carries ``VDD`` and ``VSS``. The table below gives its layers.

.. table::

   =====  ========  ==========  ===========  ===========================================
   Layer  Width um  Pitch um    Direction    Use
   =====  ========  ==========  ===========  ===========================================
   met1   0.48      row         horizontal   rails along the rows
   met4   1.60      54.40       vertical     straps, cut at the macros
   met5   1.60      27.20       horizontal   straps over the whole die, the SRAMs included
   =====  ========  ==========  ===========  ===========================================

The met4 straps are kept sparse because met4 also carries signals. The met5
straps run from the west to the east die edge, where the chip feeds them, and
their ends are the block's supply pins. Each SRAM has a met4 ring of
``vccd1`` and ``vssd1``, and vias join every met5 strap that crosses the ring.
The SRAM supplies connect to ``VDD`` and ``VSS``.

11.7 Clock Trees
----------------

The ``clk_core`` and ``clk_axi`` pins stand side by side on the south edge,
near the middle of the spine. A ``clk_core`` root buffer (``clk_core_root``,
``clkbuf_16``) stands at the pin, in the registers region, and drives the
trunk up the spine to a second buffer (``clk_core_centre``) in the bus lane,
20 um north of the channel's middle, at the die's centre line. Both are kept
as placed. The tree builder grows the tree from there east and west along
the channel, balanced and bounded to 0.45 ns of skew of its own. A tighter
bound falls under the builder's own reserve for legalizing and routing and
gives a deeper tree of smaller leaves.

Each of the 68 register clock gates is moved to the centre of its
registers, and the trees behind the gates are built before the gates are
hung. Each gate then
hangs on the ancestor net of the same polarity whose earlier arrival makes
up for the gate and the tree behind it, and a branch left late counts twice
against one left early. Gates that would hang on the centre net or the two
levels below it are driven instead by one feed buffer (``clkbuf_16``) for
each region, from the root net, so that the centre net drives only the
tree. The gates of a feed are halved by location until each part has at
most 16, and each part gets its own feed at the centre of its gates. A gate
whose branch comes more than 0.05 ns early gets delay buffers ahead of it.
The ``clk_axi`` tree serves 202 registers in the registers region. Its six
gates hang on the root, and its free registers get buffers at the root to
meet them.

Each SRAM clock pin has a clock gate of its own (section 3), whose clock
input is taken off the clock before the tree is built. The gate is then hung
on a free-running leaf net, or on a branch net above the leaves, with a
``clkbuf_16`` behind it that drives the wire to the pin. Both stand at the
driver of the chosen net. The net is chosen to bring the macro 0.15 ns after
the latest register that captures that port's read data, taking the gate as
0.35 ns and the buffer and its wire as 0.28 ns and 0.25 ns/mm at ss. A macro
within 0.2 mm of a leaf's driver may take its gate alone, without the
buffer, where that comes nearer the aim. The read data is held only until the macro's next clocked edge, so
the lag of the capture clock behind the macro clock must be at most 0 ns at
mean arrivals. The macro may not come much later than its captures either,
because the latest capture registers stand only about 0.2 ns under the skew
limit above the earliest sink. The hold margin of each capture register, with OCV and the
read data's change after the edge, is derived in section 12.7.

The project's clock script measures the trees on the routed layout with
parasitics that it extracts with the kit's maximum RC rules at ss and its
minimum rules at ff. Each arrival is the mean of the early and late arrival
of the rising edge, which is how the port budgets count it. The table below
gives the figures of run r26c, the first layout with the SRAM clock gates,
against the targets of section 12.6.

.. table::

   ==============================  ================  ================  =======
   Figure (ns)                     ss                ff                Limit
   ==============================  ================  ================  =======
   ``clk_core`` insertion          2.757 to 3.364    0.995 to 1.271    3.5
   ``clk_core`` skew, every sink   0.607             0.276             0.6
   ``clk_axi`` insertion           1.490 to 1.717    0.531 to 0.625    3.5
   ``clk_axi`` skew                0.228             0.094             0.6
   ``clk_core`` port registers     -0.199 to +0.178  -0.110 to +0.069  0.4
   ``clk_axi`` port registers      -0.170 to +0.058  -0.068 to +0.026  0.4
   SRAM capture lag, worst         -0.022            -0.019            0.0
   ==============================  ================  ================  =======

The ``clk_core`` skew at ss misses its limit by 7 ps, and every other
figure is met at both corners. The latest ``clk_core`` sink is ``clk0`` of
antenna 3, bank 1 (3.364 ns), which no leaf brings nearer than 0.2 ns after
its capture registers, and the earliest are ``capture1`` registers of
antenna 0, bank 0 (2.757 ns). In release 1.0 (run r13f) the figures were
2.783 to 3.328 ns and 0.545 ns of skew at ss. Gates that the hoisting hangs
on a branch net take a feed of their own from the root, and an SRAM gate
that a branch net serves better than every leaf hangs there, so nine macro
clock pins hang on wires of 1.2 to 1.4 mm.

The tree of release 1.1 on one vectoring datapath needed three more steps,
because its netlist and die gave the tree another shape (runs r31 and r32).
The tree has no net of the leaves' polarity between the third level and
the last but one, so an SRAM gate may also hang on a net of the other
polarity through a ``clkinv_2`` of its own, with at most two delay buffers
ahead of the gate and one macro on a net. The ``clk0`` pins aim 0.2 ns
after their capture registers, and a macro that comes less than 0.03 ns
after them at ff takes one more delay buffer. Once the tree and its repair
stand, the clock is routed globally and every gated branch, free leaf and
SRAM clock is judged again on those routes, which came within 0.041 ns of
extraction where the placement estimates were 0.096 ns off. A gated branch
more than 0.1 ns early, or a free leaf more than 0.12 ns early, takes a
delay buffer, and a branch more than 0.12 ns late gives one back. Last,
each tree cell from the third level down above a macro later than 3.44 ns
on global routes at ss is tried at the strongest size of its kind, and is
kept where the macros come less far over that ceiling in sum, no sink comes
later, the skew stays within 0.5 ns and every macro still follows its
capture registers by 0.02 ns at ff. Every step works from the layout's own
measured arrivals and names no instance. On the layout of run r33 the tree
reaches 2.995 to 3.432 ns and 0.437 ns of skew at ss.

11.8 Scan Chains
----------------

The chains are stitched by location once global placement has placed the
flip-flops, so that repair and legalization see the shift wires. The
``clk_core`` flip-flops are split into nine stripes of equal count from west
to east, and each stripe is ordered as a snake of horizontal bands from the
south, with each band about as tall as the mean spacing of its flip-flops.
The ``clk_axi`` flip-flops form chain 9 in the same way, and a flip-flop of
an event crossing never ends it. The scan outputs, tied low in the RTL, are
taken off their tie cells and joined to the last flip-flop of each chain.
The table below gives the chains of run r03c, with the span of each along
the die.

.. table::

   =======  ==========  ========  ================  ===============
   Chain    Clock       Length    x (um)            Shift wire (mm)
   =======  ==========  ========  ================  ===============
   0        clk_core    957       12 to 643         18.4
   1        clk_core    958       632 to 926        15.4
   2        clk_core    958       921 to 1,211      15.0
   3        clk_core    958       1,209 to 1,443    13.6
   4        clk_core    957       1,434 to 1,602    14.5
   5        clk_core    958       1,566 to 1,838    17.7
   6        clk_core    958       1,835 to 2,145    16.4
   7        clk_core    958       2,140 to 2,622    18.3
   8        clk_core    958       2,609 to 3,581    19.3
   9        clk_axi     202       1,542 to 1,767    4.3
   =======  ==========  ========  ================  ===============

The shift wire is the sum of the distances between successive flip-flops,
measured from cell origins along x and y.

The chain order is written to ``build/jialing_aoa/results/scan_chains.txt``,
one line per flip-flop from ``scan_in`` to ``scan_out``, chain by chain. Each
line holds the chain, the position in the chain from 0, the clock and the
instance name as it stands in the DEF (brackets escaped with a backslash).
Lines that start with ``#`` are comments.

11.9 Routing, Antennas and Fill
-------------------------------

Signals are routed on met1 to met4 and clocks on met3 and met4, while met4
and met5 carry the grid. Before global routing the usable tracks are cut by
30% on met1, 25% on met2 and 10% on met3 and met4. Antennas are repaired
after global routing with a ratio margin of 30%, and again after detailed
routing. The tie cells (``conb_1``) keep one site of padding on each side in
every stage that legalizes, detailed routing included, because the
router's antenna repair once placed a diode against one, which the hold
stage's placement check refused (run r31). The timing repair of the global
routing stage keeps its cones and leaves out its final pin swaps and near
misses, because on a new tree it rebuilt 2,714 cones for 17 endpoints just
under the margin (21,752 um2, run r32). The hold stage times the extracted
routed layout, repairs design rules on it ahead of hold, and then repairs
hold, because one input buffer reached 0.797 ns of slew on its routed wire
where the global route had foreseen less (run r32). Filler cells
(``fill_1`` to ``fill_8``) take the rest of the rows.
The GDS is merged from the DEF with the cells' and the SRAMs' GDS, and the
pin shapes on datatype 16 are copied to the drawing datatype 20 of their
layer. The table below gives the routing results of run r03c.

.. table::

   =====================================  ======================
   Figure                                 Value
   =====================================  ======================
   Global route overflow                  130 tracks on 126 edges
   Global route wire                      6.2 m
   Router violations                      0
   Antenna violations after routing       0
   Antenna diodes                         425
   =====================================  ======================

The global route overflow counts against the cut capacity, and every edge
over it still has free tracks. It lies in the solver region, most of it at
the Jacobi selects north-west of the spine (1,063 to 1,090 um east, 842 to
869 um north). The congestion map of run r03c below shows the use of the
routing tracks, with the macros drawn as full.

.. image:: images/congestion_r03c.png
   :width: 100%

11.10 Final Layout
------------------

The table below gives the size of the layout of run r03c.

.. table::

   ==============================  ======================
   Figure                          Value
   ==============================  ======================
   Die                             3,601.28 x 1,800.64 um
   Core                            3,580.58 x 1,778.88 um
   Standard cells (no taps, fill)  77,128
   Flip-flops                      8,822
   Clock tree cells                1,991
   Hold buffers                    1,210
   Utilization                     47.9%
   ==============================  ======================

Utilization counts standard cells, tap cells and macros over the core, and
leaves out the filler cells. It rose from 45.9% at the floorplan by the scan
swap, repair, the clock trees and the hold buffers.

The routed layout of run r03c is shown below without the supply nets and
filler cells.

.. image:: images/routed_layout_r03c.png
   :width: 100%

11.11 ECO Revision
------------------

The revised top floorplan moves the correlator north, so the ECO revision
takes the ``adc_out`` pins from the east edge to the east half of the north
edge. They stand on met2 over the east strip, directly above the east
pass-through stage, in index order from west to east. Every other pin stays
where section 11.5 places it. The table below gives the moved pins.

.. table::

   ======  ===========  =====  ======================  =========
   Edge    Ports        Pins   Stretch (um)            Pitch (um)
   ======  ===========  =====  ======================  =========
   North   ``adc_out``  192    3,360.76 to 3,580.76    1.146
   ======  ===========  =====  ======================  =========

The ECO adds no cell. The east-stage flip-flops, their clock leaves and the
scan order stay as they are. Each bit's buffers and inverter pairs, which the
base layout runs south along the east edge, are spread on the line from its
flip-flop to its new pin, with the flip-flop's own segment half as long as
the others because the flip-flop also drives its scan successor. Only those
cells are legalized, and only their nets are routed again. Section 12.3 gives
the ECO's port budgets.

11.12 Spare Clusters
--------------------

Spare clusters are placed once the clock tree is built and balanced, so that
the tree is built and judged for the logic alone and the cover counts the
buffers of placement, the tree and its repair. A greedy cover picks cluster
sites among the placed cells. The clusters of the registers region cover
every ``clk_axi`` register within 170 um, and further clusters cover every
other cell and a point every 20 um along every eighth row within 350 um,
which leaves 50 um for the cells that hold repair and legalization add or
move later. Section 12.9 gives the content of a cluster.

Each spare flip-flop is a scan flip-flop whose data input is tied low. It is
spliced into the chain of its clock next to its nearest flip-flop, never
after the last one, whose output reaches the scan port through its buffer.
Its clock pin joins the leaf net, of those that the tree builder made below
the ``clk_core`` centre net or the ``clk_axi`` root, with the nearest sink,
so that no spare stands behind a clock gate and the leaf gains the least
wire. A flip-flop whose nearest such sink is farther than 100 um would load
its leaf with that wire, come up to 0.3 ns late and break the clock slew
limit (run r35). The clusters in the strips between the SRAMs and the die
edge, and in the corners, stand 500 to 1,300 um from any leaf, and a
buffer beside the nearest leaf driver still left their flip-flops 0.5 to
0.8 ns late (run r36b). Those flip-flops, 26 in run r36c, therefore hang on
a spare tree of their own: a root buffer beside the ``clk_core`` centre
buffer, on the centre buffer's input, and a tree that the tree builder
balances over them alone. Delay buffers ahead of the root then bring their
mean arrival at ss to within 0.10 ns of the mean of the ``clk_core``
registers. The main tree is built and balanced as before, without them.
Every cluster thus holds a ``clk_core`` flip-flop. Every gate input and the
antenna diode are tied to the cluster's own tie cell (``conb_1``, output
LO), and every spare cell, tie net and spare tree cell is kept from
optimization. The flow writes the spares to ``spares.tsv`` beside the
layout.

