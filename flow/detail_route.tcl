# ============================================================================
# detail_route.tcl
# Tie-cell spacing for the router's antenna diodes
# ============================================================================
# The router's antenna repair places diodes after detailed routing. Without
# the tie cells' padding one was put against a conb_1, which the hold stage's
# placement check then refused, so the padding is set for this stage too.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
