# ============================================================================
# legalize.tcl
# Clock leaves and region groups before every legalization
# ============================================================================
# Clock and repair buffers join no region group, and the legalizer would move
# those standing in a region out of it, some hundreds of micrometres from
# their loads. The stage scripts call detailed_placement themselves, so it is
# wrapped here to bring the clock leaves in and run the placement hook's
# grouping first.

# ============================================================================
# Clock leaves
# ============================================================================
# The tree builder keeps its cells out of the placement regions, so a leaf
# lands on the region's edge, up to 300 um from its registers. A leaf whose
# loads are all clock pins (CLK), most of them in one region and the rest in
# none, moves to the centre of those loads and joins that region's group.
# Branch cells stay where the builder put them, because a branch that serves
# loads on both sides of an SRAM would land on the macro.
proc ::place_clock_leaves {} {
    set block [ord::get_db_block]
    set moved 0
    set distance 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [$inst isFixed]} continue
        set master [$inst getMaster]
        if {![regexp {__(clkbuf|clkinv|inv|buf)_\d+$} [$master getName]]} continue
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set net [$iterm getNet] }
        }
        if {$net eq "NULL" || [llength [$net getBTerms]]} continue

        set group ""
        set grouped 0
        set loads 0
        set sum_x 0.0
        set sum_y 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set load [$iterm getInst]
            set load_group [$load getGroup]
            if {[[$iterm getMTerm] getName] ne "CLK" || ($load_group ne "NULL" && $group ne "" && $load_group ne $group)} {
                set group ""
                set grouped 0
                break
            }
            if {$load_group ne "NULL"} {
                set group $load_group
                incr grouped
            }
            set box [$load getBBox]
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr loads
        }
        if {$group eq "" || 2 * $grouped <= $loads} continue

        set x [expr {round($sum_x / $loads - [$master getWidth] / 2.0)}]
        set y [expr {round($sum_y / $loads - [$master getHeight] / 2.0)}]
        lassign [$inst getLocation] old_x old_y
        incr distance [expr {abs($x - $old_x) + abs($y - $old_y)}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $group addInst $inst
        incr moved
    }
    if {$moved} {
        puts [format "Clock leaves: %d moved into their registers' region, %.0f um on average" \
                  $moved [expr {$distance / double($moved) / [$block getDbUnitsPerMicron]}]]
    }
}

# ============================================================================
# Wrapper
# ============================================================================
if {[info commands ::region_detailed_placement] eq ""} {
    rename ::detailed_placement ::region_detailed_placement
    proc ::detailed_placement {args} {
        ::place_clock_leaves
        source $::env(FLOW_SETTINGS_DIR)/detail_place.tcl
        uplevel 1 [list ::region_detailed_placement {*}$args]
    }
}
