# ============================================================================
# sram_geometry.tcl
# Core, channel, spine and east strip from the placed SRAMs
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# The channel lies between the rows, the spine between columns 1 and 2, and
# the east strip east of column 3. Column k holds antenna k.
set channel_y0 $core_y0
set channel_y1 $core_y1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    regexp {^g_antenna\\?\[(\d)} [$inst getName] -> antenna
    if {[$inst getOrient] eq "R0"} {
        set channel_y1 [expr {min($channel_y1, [$box yMin] / double($dbu))}]
    } else {
        set channel_y0 [expr {max($channel_y0, [$box yMax] / double($dbu))}]
    }
    switch $antenna {
        1 { set spine_x0 [expr {[$box xMax] / double($dbu)}] }
        2 { set spine_x1 [expr {[$box xMin] / double($dbu)}] }
        3 { set east_x0  [expr {[$box xMax] / double($dbu)}] }
    }
}
