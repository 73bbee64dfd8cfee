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
