# ============================================================================
# pins.tcl
# Pins by interface and edge, from the SRAM placement
# ============================================================================
source [file join [file dirname [info script]] sram_geometry.tcl]
set centre_x [expr {[[$block getDieArea] xMax] / double($dbu) / 2}]

# ============================================================================
# Pin rows
# ============================================================================
# Spreads the ports matched by each pattern, in turn and in index order,
# evenly over one stretch of an edge.
proc place_pin_row {block edge from to patterns} {
    set ports {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [$block getBTerms] {
            if {[regexp $pattern [$bterm getName]]} { lappend matched [$bterm getName] }
        }
        if {![llength $matched]} { error "pins.tcl: no port matches $pattern" }
        lappend ports {*}[lsort -dictionary $matched]
    }

    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set pitch [expr {($to - $from) / double([llength $ports])}]
    set layer [expr {$edge in {west east} ? "met3" : "met2"}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $pitch}]
        switch $edge {
            west  { set location [list 0.0 $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
            south { set location [list $along 0.0] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Every pin is moved onto its track, which needs no note.
suppress_message PPL 70

# Pass-through at the channel's height
set inset 10.0
place_pin_row $block west [expr {$channel_y0 + $inset}] [expr {$channel_y1 - $inset}] {{^adc_in\[}}
place_pin_row $block east [expr {$channel_y0 + $inset}] [expr {$channel_y1 - $inset}] {{^adc_out\[}}

# CIR taps on the north edge, in the spine west of the centre line
place_pin_row $block north [expr {$spine_x0 + $inset}] [expr {$centre_x - $inset}] {
    {^cir_valid$} {^cir_first$} {^cir_segment\[} {^cir_data\[}
}

# Results, scan, clocks, resets, AXI4-Lite and interrupt on the south edge
# of the spine. The clock roots stand near the spine's centre line.
place_pin_row $block south [expr {$spine_x0 + $inset}] [expr {$spine_x1 - $inset}] {
    {^res_data\[} {^res_valid$} {^res_ready$}
    {^scan_in\[} {^scan_out\[} {^scan_en$}
    {^clk_core$} {^rst_core_n$} {^clk_axi$} {^rst_axi_n$}
    {^axi_aw} {^axi_w} {^axi_b} {^axi_ar} {^axi_r} {^irq$}
}

# ============================================================================
# Check
# ============================================================================
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
