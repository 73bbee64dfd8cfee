# ============================================================================
# pins.tcl
# Pass-through exit on the north edge
# ============================================================================
source [file join [file dirname [info script]] .. flow sram_geometry.tcl]

# ============================================================================
# adc_out row
# ============================================================================
# The row stands over the east strip, above the east pass-through stage, in
# bit order from west to east on met2 as the other north-edge pins.
set inset  10.0
set from   [expr {$east_x0 + $inset}]
set to     [expr {$core_x1 - $inset}]
set die_y1 [expr {[[$block getDieArea] yMax] / double($dbu)}]

set exit_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^adc_out\[\d+\]$} [$bterm getName]]} { lappend exit_ports [$bterm getName] }
}
set exit_ports [lsort -dictionary $exit_ports]
if {[llength $exit_ports] != 192} { error "pins.tcl: [llength $exit_ports] adc_out ports, not 192" }

suppress_message PPL 70
set pitch [expr {($to - $from) / double([llength $exit_ports])}]
set index 0
foreach port $exit_ports {
    set x [expr {$from + ($index + 0.5) * $pitch}]
    place_pin -pin_name $port -layer met2 -location [list $x $die_y1] -force_to_die_boundary
    incr index
}
puts [format "Pins: %d adc_out pins from %.2f to %.2f um on the north edge, pitch %.3f um" \
          [llength $exit_ports] $from $to $pitch]

# ============================================================================
# Check
# ============================================================================
foreach port $exit_ports {
    set bterm [$block findBTerm $port]
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1} { error "pins.tcl: $port has [llength $bpins] pins" }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box yMax] != [[$block getDieArea] yMax] || [$box xMin] < $from * $dbu || [$box xMax] > $to * $dbu} {
        error "pins.tcl: $port stands at [$box xMin] [$box yMin], off its row"
    }
}
