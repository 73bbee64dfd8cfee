# ============================================================================
# detail_place.tcl
# Legalization settings and region groups of new cells
# ============================================================================
# A tie cell abutting some cells (o21ai_0, and3_1) breaks the npc.2 rule, so
# each keeps a site free on both sides.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# ============================================================================
# Region groups
# ============================================================================
# Buffers that repair adds join no group, and those it puts inside a region
# would be legalized out of it, some hundreds of micrometres from their
# loads. Each joins the group of the region that it stands in.
set block [ord::get_db_block]
set fences {}
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    lappend fences [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set joined 0
foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach {group x0 y0 x1 y1} $fences {
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            $group addInst $inst
            incr joined
            break
        }
    }
}
puts "Region groups: $joined new cells joined the region they stand in"
