# ============================================================================
# macros.tcl
# SRAM rows and columns, and blockages over the gaps
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# ============================================================================
# Macros by antenna and bank
# ============================================================================
set srams [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    # Bus brackets in the names read from the netlist keep their escapes.
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp {^g_antenna\[(\d)\]\.u_antenna_buffer\..*g_bank\[(\d)\]} $name -> antenna bank]} {
        error "macros.tcl: [$inst getName] is no bank of an antenna buffer"
    }
    dict set srams $antenna $bank $inst
    set sram_width  [expr {[$master getWidth]  / double($dbu)}]
    set sram_height [expr {[$master getHeight] / double($dbu)}]
}
foreach antenna {0 1 2 3} {
    foreach bank {0 1} {
        if {![dict exists $srams $antenna $bank]} { error "macros.tcl: no SRAM for antenna $antenna bank $bank" }
    }
}

# ============================================================================
# Columns
# ============================================================================
# Column 0 is flush with the west core edge. Columns 0 and 1, and 2 and 3,
# stand in pairs with a gap between them, and the east strip stays east of
# column 3. The spine between the pairs takes the rest of the width.
set pair_gap   60.0
set east_strip 240.0

set column_x [list \
    $core_x0 \
    [expr {$core_x0 + $sram_width + $pair_gap}] \
    [expr {$core_x1 - $east_strip - 2 * $sram_width - $pair_gap}] \
    [expr {$core_x1 - $east_strip - $sram_width}]]
set column_x [lmap x $column_x { expr {round($x * 200) / 200.0} }]

set spine [expr {[lindex $column_x 2] - [lindex $column_x 1] - $sram_width}]
if {$spine < 200} { error "macros.tcl: spine of $spine um is too narrow" }

# ============================================================================
# Rows
# ============================================================================
# Bank 0 stands in the north row as placed (R0) and bank 1 in the south row
# mirrored (MX), so that port 0 of both faces the channel. A strip of at
# least 40 um lies between each row and the core edge. Each top edge sits
# 0.8 um above a multiple of 6.9 um, where the router reaches the pins.
set edge_strip 40.0
set grid_step  6.9
set grid_lift  0.8

set north_top [expr {$grid_step * floor(($core_y1 - $edge_strip - $grid_lift) / $grid_step) + $grid_lift}]
set south_top [expr {$grid_step * ceil(($core_y0 + $edge_strip + $sram_height - $grid_lift) / $grid_step) + $grid_lift}]
set row_y [dict create 0 [expr {$north_top - $sram_height}] 1 [expr {$south_top - $sram_height}]]
set row_orientation [dict create 0 R0 1 MX]

set channel [expr {[dict get $row_y 0] - $south_top}]
if {$channel < 400} { error "macros.tcl: channel of $channel um is too low" }

# ============================================================================
# Placement
# ============================================================================
dict for {antenna banks} $srams {
    dict for {bank inst} $banks {
        set x [lindex $column_x $antenna]
        set y [expr {round([dict get $row_y $bank] * 200) / 200.0}]
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation [dict get $row_orientation $bank] -exact
        $inst setPlacementStatus FIRM
    }
}

puts [format "Macros: columns at %s um, rows at %.2f and %.2f um, spine %.1f um, channel %.1f um" \
          $column_x [dict get $row_y 0] [dict get $row_y 1] $spine $channel]

# ============================================================================
# Gap blockages
# ============================================================================
# The global placer fills the narrow gaps inside each pair with logic, which
# then overflows routing at their mouths. Soft blockages keep it out, while
# repair may still put buffers there.
foreach left {0 2} {
    set gap_x0 [expr {[lindex $column_x $left] + $sram_width}]
    set gap_x1 [lindex $column_x [expr {$left + 1}]]
    dict for {bank y} $row_y {
        create_blockage -soft -region [list $gap_x0 $y $gap_x1 [expr {$y + $sram_height}]]
    }
}
