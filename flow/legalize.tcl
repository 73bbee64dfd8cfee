# ============================================================================
# legalize.tcl
# Region groups joined before every later legalization
# ============================================================================
# Clock and repair buffers join no region group, and the legalizer would move
# those standing in a region out of it, some hundreds of micrometres from
# their loads. The stage scripts call detailed_placement themselves, so it is
# wrapped here to run the placement hook's grouping first.
if {[info commands ::region_detailed_placement] eq ""} {
    rename ::detailed_placement ::region_detailed_placement
    proc ::detailed_placement {args} {
        source $::env(FLOW_SETTINGS_DIR)/detail_place.tcl
        uplevel 1 [list ::region_detailed_placement {*}$args]
    }
}
