# ============================================================================
# layout_picture.tcl
# Layout picture of a DEF for the documents
# ============================================================================
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PICTURE_SRAM_LEF)
read_def $::env(PICTURE_DEF)

# Cells and macros without wires
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(PICTURE_PNG)
