# ============================================================================
# global_route.tcl
# Layer capacity and legalization before global routing
# ============================================================================
source $::env(FLOW_SETTINGS_DIR)/legalize.tcl
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# Layer capacity
# The lower layers give up more of their tracks to pin access and to the
# met1 rails, so that the detailed router starts from guides that it can
# follow. Placement never sees these figures.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# ============================================================================
# Scan input buffers
# ============================================================================
# Ports are buffered as global placement starts, before the chains exist, so
# the stitch ties each scan input straight to its first flop, and a chain
# whose first flop no repair had touched met its port bare. The buffers go in
# here, after the clock tree, because a buffer from the stitch changed the
# placement and with it the tree (0.88 ns of skew at ss).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
foreach port [$block getBTerms] {
    if {![string match {scan_in\[*\]} [$port getName]]} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [get_nets [[$port getNet] getName]] \
        -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                        [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] \
        -buffer_name scan_in_buffer -net_name scan_in_buffer
}
detailed_placement

# ============================================================================
# Timing repair of this stage
# ============================================================================
# A new clock tree can leave a few endpoints just under the setup margin at
# global route. For 17 of them the stage's repair sized 9,531 cells and
# rebuilt 2,714 cones (21,752 um2 more, run r32i), so here it keeps its
# cones and leaves out its finish.
set ::env(SKIP_PIN_SWAP)  1
set ::env(SKIP_LAST_GASP) 1
