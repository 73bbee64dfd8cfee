# ============================================================================
# repeaters.tcl
# Pass-through exit repeaters along the new route
# ============================================================================
# Each adc_out bit leaves its east-stage flop through a chain of buffers and
# inverter pairs that the base layout strung south along the east edge. The
# chains are kept, and their cells are spread on the line from the flop to
# the bit's new pin, so that no cell is added and the flops, their clock
# leaves and the scan order stay as they are.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    error "repeaters.tcl: net [$net getName] has no driver"
}

proc pin_centre {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ============================================================================
# East stage region
# ============================================================================
set stage_region NULL
foreach region [$block getRegions] {
    if {[$region getName] eq "east_stage"} { set stage_region $region }
}
if {$stage_region eq "NULL"} { error "repeaters.tcl: no east_stage region" }
set stage_group [lindex [$stage_region getGroups] 0]
set stage_box   [lindex [$stage_region getBoundaries] 0]
set row_height  [[[lindex [$block getRows] 0] getSite] getHeight]

# Drive of a chain cell, from the size in its name
proc drive_weight {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {_(\d+)$} $name -> size]} { error "repeaters.tcl: no drive size in $name" }
    return [expr {double($size)}]
}

# ============================================================================
# Chains
# ============================================================================
set ::eco_moved {}
set ::eco_resized {}
set ::eco_start [dict create]
set ::eco_nets  {}
set chains 0
foreach bterm [$block getBTerms] {
    if {![regexp {^adc_out\[\d+\]$} [$bterm getName]]} continue
    set net [$bterm getNet]
    lappend ::eco_nets $net

    # Walk from the pin back to the flop
    set chain {}
    while 1 {
        set inst [[net_driver $net] getInst]
        if {[string match {u_adc_east.*} [$inst getName]]} break
        set chain [linsert $chain 0 $inst]
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { lappend inputs $iterm }
        }
        if {[llength $inputs] != 1} { error "repeaters.tcl: [$inst getName] on [$bterm getName] is no buffer or inverter" }
        set net [[lindex $inputs 0] getNet]
        lappend ::eco_nets $net
    }
    set flop $inst

    # Cells of drive 1 would now drive long segments and the port load, so
    # they take drive 2 of the same function.
    foreach inst $chain {
        set name [[$inst getMaster] getName]
        if {![regexp {^(sky130_fd_sc_hd__[a-z]+)_1$} $name -> function]} continue
        set stronger [[ord::get_db] findMaster ${function}_2]
        if {$stronger eq "NULL"} { error "repeaters.tcl: no ${function}_2 for [$inst getName]" }
        $inst swapMaster $stronger
        lappend ::eco_resized $inst
    }

    # Spread over the line from flop to pin, each segment as long as its
    # driver is strong. The scan flop also drives its scan successor and
    # counts as drive 1.
    set flop_box [$flop getBBox]
    set x0 [expr {([$flop_box xMin] + [$flop_box xMax]) / 2}]
    set y0 [expr {([$flop_box yMin] + [$flop_box yMax]) / 2}]
    lassign [pin_centre $bterm] x1 y1
    set weights [list 1.0]
    foreach inst $chain { lappend weights [drive_weight $inst] }
    set total [tcl::mathop::+ {*}$weights]
    set reached [lindex $weights 0]
    set step 1
    foreach inst $chain {
        set master [$inst getMaster]
        set share  [expr {$reached / $total}]
        set x [expr {round($x0 + $share * ($x1 - $x0) - [$master getWidth] / 2.0)}]
        set y [expr {round($y0 + $share * ($y1 - $y0) - $row_height / 2.0)}]
        set x [expr {max([$stage_box xMin], min($x, [$stage_box xMax] - [$master getWidth]))}]
        set y [expr {max([$stage_box yMin], min($y, [$stage_box yMax] - $row_height))}]
        dict set ::eco_start $inst [list {*}[$inst getLocation] [$inst getOrient]]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        if {[$inst getGroup] ne $stage_group} {
            if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
            $stage_group addInst $inst
        }
        lappend ::eco_moved $inst
        set reached [expr {$reached + [lindex $weights $step]}]
        incr step
    }
    incr chains
}
if {$chains != 192} { error "repeaters.tcl: $chains chains found, not 192" }

# ============================================================================
# Antenna diodes
# ============================================================================
# A diode on a chain net goes beside the gate that it protects, which has
# just moved.
foreach net $::eco_nets {
    set gates {}
    set diodes {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match {*__diode_*} [[$inst getMaster] getName]]} {
            lappend diodes $inst
        } elseif {[$iterm isInputSignal]} {
            lappend gates $inst
        }
    }
    if {![llength $diodes] || ![llength $gates]} continue
    lassign [[lindex $gates 0] getLocation] x y
    foreach diode $diodes {
        dict set ::eco_start $diode [list {*}[$diode getLocation] [$diode getOrient]]
        $diode setLocation $x $y
        $diode setPlacementStatus PLACED
        if {[$diode getGroup] ne $stage_group} {
            if {[$diode getGroup] ne "NULL"} { [$diode getGroup] removeInst $diode }
            $stage_group addInst $diode
        }
        lappend ::eco_moved $diode
    }
}
set ::eco_nets [lsort -unique $::eco_nets]
puts "Repeaters: [llength $::eco_moved] cells of $chains chains moved, [llength $::eco_resized] resized, [llength $::eco_nets] nets to reroute"
