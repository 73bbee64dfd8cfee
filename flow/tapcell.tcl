# ============================================================================
# tapcell.tcl
# Rows cut around the macros, and well taps
# ============================================================================
# The halo keeps standard cells off the macro edges, where the pins are.
tapcell -distance 14 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y)
