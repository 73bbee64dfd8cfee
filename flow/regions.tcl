# ============================================================================
# regions.tcl
# Placement regions of the units, sized by their area
# ============================================================================
source [file join [file dirname [info script]] sram_geometry.tcl]

# Regions are sized for this density and none may start above the limit,
# because taps, repair and the clock tree add 7 to 10 points later.
set sizing_density 0.48
set density_limit  0.60
set halo           $::env(MACRO_ROWS_HALO_Y)

# A region keeps this lane free along every SRAM edge that faces it. The
# antenna buffers drive and capture the pins there, and a region excludes
# every cell that is not its own.
set pin_lane 25.0

# ============================================================================
# Units
# ============================================================================
set units {
    solver     {u_first_path u_covariance u_jacobi_solver u_music_scan u_solver_sequencer}
    cir        {u_cir_input}
    registers  {u_axi_regs u_result_queue u_cross_abort u_cross_overrun u_cross_clip u_cross_result}
    east_stage {u_adc_east}
    west_stage {u_adc_west}
}

set members [dict create]
set area    [dict create]
dict for {region prefixes} $units {
    dict set members $region {}
    dict set area $region 0.0
}
foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    dict for {region prefixes} $units {
        if {$unit ni $prefixes} continue
        set master [$inst getMaster]
        dict lappend members $region $inst
        dict set area $region [expr {[dict get $area $region] + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    }
}

# ============================================================================
# Boxes
# ============================================================================
# The solver takes the south half of the channel, centred under the spine,
# and is as wide as its area asks.
set solver_y0    [expr {$channel_y0 + $pin_lane}]
set solver_y1    [expr {($channel_y0 + $channel_y1) / 2}]
set solver_width [expr {[dict get $area solver] / $sizing_density / ($solver_y1 - $solver_y0)}]
set spine_centre [expr {($spine_x0 + $spine_x1) / 2}]
set solver_x0    [expr {$spine_centre - $solver_width / 2}]
set solver_x1    [expr {$spine_centre + $solver_width / 2}]
if {$solver_x0 < $core_x0 || $solver_x1 > $core_x1} {
    error [format "regions.tcl: the solver needs %.0f um of the channel's width" $solver_width]
}

# The west pass-through stage stands at the west end of the channel, near
# the adc_in pins.
set west_y0    [expr {$channel_y0 + $halo}]
set west_y1    [expr {$channel_y1 - $halo}]
set west_width [expr {max(40.0, [dict get $area west_stage] / $sizing_density / ($west_y1 - $west_y0))}]

set boxes [dict create \
    solver     [list $solver_x0 $solver_y0 $solver_x1 $solver_y1] \
    cir        [list [expr {$spine_x0 + $pin_lane}] [expr {$channel_y1 + $halo}] [expr {$spine_x1 - $pin_lane}] $core_y1] \
    registers  [list [expr {$spine_x0 + $pin_lane}] $core_y0 [expr {$spine_x1 - $pin_lane}] [expr {$channel_y0 - $halo}]] \
    east_stage [list [expr {$east_x0 + $pin_lane}] [expr {$channel_y1 + $halo}] $core_x1 $core_y1] \
    west_stage [list $core_x0 $west_y0 [expr {$core_x0 + $west_width}] $west_y1]]

# ============================================================================
# Regions
# ============================================================================
dict for {region box} $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x0 y0 x1 y1
    set density [expr {[dict get $area $region] * $dbu * $dbu / double(($x1 - $x0) * ($y1 - $y0))}]
    if {$density > $density_limit} {
        error [format "regions.tcl: %s starts at %.0f%% density" $region [expr {100 * $density}]]
    }

    set fence [odb::dbRegion_create $block $region]
    odb::dbBox_create $fence $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $fence $region]
    foreach inst [dict get $members $region] { $group addInst $inst }

    puts [format "Region %-10s %5d cells, %8.0f um2, box %.1f %.1f %.1f %.1f, density %.0f%%" \
              $region [llength [dict get $members $region]] [dict get $area $region] \
              {*}$box [expr {100 * $density}]]
}
