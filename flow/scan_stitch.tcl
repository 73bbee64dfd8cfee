# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by location after global placement
# ============================================================================
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set scan_enable [[$block findBTerm scan_en] getNet]
set core_chains 9
set axi_chain   9

# ============================================================================
# Scan flops by clock domain
# ============================================================================
# The scan swap left each flop's clock root in the property scan_clock.
set flops [dict create clk_core {} clk_axi {}]
foreach inst [$block getInsts] {
    if {![regexp {__s(e?df)} [[$inst getMaster] getName]]} continue
    set property [odb::dbStringProperty_find $inst scan_clock]
    if {$property eq "NULL"} { error "scan_stitch.tcl: [$inst getName] has no scan_clock" }
    lassign [$inst getLocation] x y
    dict lappend flops [$property getValue] [list [$inst getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}
foreach domain {clk_core clk_axi} {
    if {![llength [dict get $flops $domain]]} { error "scan_stitch.tcl: no scan flops on $domain" }
}

# ============================================================================
# Chain order
# ============================================================================
# Orders the flops of one area as a snake of horizontal bands from the south,
# with each band about as tall as the mean spacing of the flops, so that
# each shift wire is short.
proc snake {members} {
    set xs [lmap member $members { lindex $member 1 }]
    set ys [lmap member $members { lindex $member 2 }]
    set width  [expr {max(1.0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
    set height [expr {max(1.0, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
    set band   [expr {min(60.0, max(8.0, 1.6 * sqrt($width * $height / [llength $members])))}]
    set y0     [tcl::mathfunc::min {*}$ys]

    set keyed {}
    foreach member $members {
        lassign $member name x y
        set row [expr {int(($y - $y0) / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $name $member]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }]
}

# clk_core flops fall into stripes of equal count from west to east, one
# chain each.
set core_flops [lsort -real -index 1 [lsort -index 0 [dict get $flops clk_core]]]
set count [llength $core_flops]
set chains [dict create]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last  [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [snake [lrange $core_flops $first $last]]
}

# The clk_axi chain must not end on the clk_axi copy of an event crossing,
# whose input comes from clk_core, so such a flop moves ahead of the last
# flop that is not one.
set axi_order [snake [dict get $flops clk_axi]]
set tail [lindex $axi_order end]
if {[string match {u_cross_*} [lindex $tail 0]]} {
    for {set index [expr {[llength $axi_order] - 2}]} {$index >= 0} {incr index -1} {
        if {![string match {u_cross_*} [lindex $axi_order $index 0]]} break
    }
    if {$index < 0} { error "scan_stitch.tcl: every clk_axi flop belongs to a crossing" }
    set keeper [lindex $axi_order $index]
    set axi_order [linsert [lreplace $axi_order $index $index] end $keeper]
}
dict set chains $axi_chain $axi_order

# ============================================================================
# Stitching
# ============================================================================
# The scan outputs are tied low in the RTL. The tie is taken off each port,
# and a tie cell left with no load is removed.
proc output_net {block inst} {
    set output [$inst findITerm Q]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        $output connect $net
    }
    return $net
}

# The clock tree stage splices the spare flops in and writes scan_chains.txt.
set report [open $::env(RESULTS_DIR)/scan_chains_place.txt w]
puts $report "# chain position clock instance"
dict for {chain members} $chains {
    set input_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$input_net eq "NULL"} { error "scan_stitch.tcl: scan_in\[$chain\] has no net" }
    set previous $input_net
    set position 0
    foreach member $members {
        set inst [lindex $member 3]
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $previous
        set previous [output_net $block $inst]
        set domain [[odb::dbStringProperty_find $inst scan_clock] getValue]
        puts $report "$chain $position $domain [$inst getName]"
        incr position
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    foreach iterm [$tied getITerms] {
        set tie [$iterm getInst]
        $iterm disconnect
        set loads 0
        foreach other [$tie getITerms] {
            if {[$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} { incr loads }
        }
        if {!$loads && [string match {*conb*} [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    }
    if {![llength [$tied getITerms]] && ![llength [$tied getBTerms]]} { odb::dbNet_destroy $tied }

    # Q keeps its functional loads, and the port joins that net.
    $port connect $previous
    puts [format "Scan chain %d: %d flops" $chain [llength $members]]
}
close $report
