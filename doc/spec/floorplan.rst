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

11.7 Clock Roots and Tree
-------------------------

The ``clk_core`` and ``clk_axi`` pins stand side by side on the south edge,
near the middle of the spine. The ``clk_core`` tree is planned with a trunk up
the spine to the channel that then runs east and west along it, balanced, to
the branches of the solver region, the antenna buffers and the SRAM clock
pins. ``clk0`` lies low on the west edge of each macro, near the channel, and
``clk1`` on the edge that faces the core strip. The ``clk_axi`` tree serves
about 200 registers in the registers region just north of its pin. The targets
of the tree are given in section 12.6.
