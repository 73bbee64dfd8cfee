# ============================================================================
# floorplan.tcl
# Die and core sized from the netlist area
# ============================================================================
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth]  / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ============================================================================
# Netlist area
# ============================================================================
# Each flip-flop counts at the area of the scan twin that replaces it right
# after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regsub {__(e?df)} [$master getName] {__s\1} scan_name]} {
        set master [$db findMaster $scan_name]
        if {$master eq "NULL"} { error "floorplan.tcl: no scan twin $scan_name" }
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Taps stand every 28 um of row, and rows cover the core outside the macros.
set tap_master   [$db findMaster $::env(TAP_CELL_NAME)]
set tap_share    [expr {[$tap_master getWidth] / double($dbu) / 28.0}]
set utilization  [expr {$::env(CORE_UTILIZATION) / 100.0}]
set core_needed  [expr {($cell_area + $macro_area * (1.0 - $tap_share)) / ($utilization - $tap_share)}]

# ============================================================================
# Die and core
# ============================================================================
# The die is 2:1 with its long side east-west. The core stands 22 sites and
# 4 rows inside it, which leaves room for pins and for wires to the macro
# pins on the west core edge.
set margin_x [expr {22 * $site_width}]
set margin_y [expr {4 * $row_height}]

set rows 1
while 1 {
    set core_height [expr {$rows * $row_height}]
    set die_height  [expr {$core_height + 2 * $margin_y}]
    set die_width   [expr {2 * $die_height}]
    set core_width  [expr {floor(($die_width - 2 * $margin_x) / $site_width) * $site_width}]
    if {$core_width * $core_height >= $core_needed} break
    incr rows
}

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
                          [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset ::env(CORE_UTILIZATION)

puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um" \
          $cell_area $macro_area $core_width $core_height $die_width $die_height]
