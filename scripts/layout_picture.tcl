# ============================================================================
# layout_picture.tcl
# Routing and power grid pictures of a DEF
# ============================================================================
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
read_lef $::env(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(PICTURE_SRAM_LEF)
read_def $::env(PICTURE_DEF)

set folder     $::env(PICTURE_DIR)
set inset      $::env(PICTURE_INSET)
set resolution $::env(PICTURE_RESOLUTION)

# Die area and the inset frame in pixels of the die picture
set die [[ord::get_db_block] getDieArea]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set area [list 0 0 $die_x1 $die_y1]
lassign $inset inset_x0 inset_y0 inset_x1 inset_y1
set frame [open $folder/inset_frame.txt w]
puts $frame [format "%d,%d %d,%d" \
    [expr {round($inset_x0 / $resolution)}] [expr {round(($die_y1 - $inset_y1) / $resolution)}] \
    [expr {round($inset_x1 / $resolution)}] [expr {round(($die_y1 - $inset_y0) / $resolution)}]]
close $frame

# Layer colours only take effect in the viewer, so the pictures are saved
# from a viewer that runs the script and closes again.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Shape Types/Pins" visible false
    gui::set_display_controls "Shape Types/Pin Names" visible false

    gui::set_display_controls "Layers/met1" color "#3868ffa0"
    gui::set_display_controls "Layers/met2" color "#ff4040a0"
    gui::set_display_controls "Layers/met3" color "#40e040a0"
    gui::set_display_controls "Layers/met4" color "#ffc828a0"

    # Signal and clock wiring
    gui::set_display_controls "Nets/Signal" visible true
    gui::set_display_controls "Nets/Clock" visible true
    gui::set_display_controls "Layers/met5" visible false
    save_image -area $area -resolution $resolution $folder/signal.png
    save_image -area $inset -resolution $::env(PICTURE_INSET_RESOLUTION) $folder/inset_signal.png

    # SRAMs, and the standard cells of the inset, to be dimmed under the wiring
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Misc/Instances/Blockages" visible true
    save_image -area $area -resolution $resolution $folder/cells.png
    gui::set_display_controls "Instances/StdCells/*" visible true
    save_image -area $inset -resolution $::env(PICTURE_INSET_RESOLUTION) $folder/inset_cells.png

    # Power grid straps on met4 and met5
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/met4" visible true
    gui::set_display_controls "Layers/met5" visible true
    gui::set_display_controls "Layers/met4" color "#ffffff"
    gui::set_display_controls "Layers/met5" color "#c8a0ff"
    save_image -area $area -resolution $resolution $folder/power.png
    save_image -area $inset -resolution $::env(PICTURE_INSET_RESOLUTION) $folder/inset_power.png
} false
