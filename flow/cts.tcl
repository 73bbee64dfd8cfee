# ============================================================================
# cts.tcl
# clk_core trunk from the pin up the spine to the channel
# ============================================================================
source $::env(FLOW_SETTINGS_DIR)/legalize.tcl
source $::env(FLOW_SETTINGS_DIR)/sram_geometry.tcl
set db [ord::get_db]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

set trunk_cell sky130_fd_sc_hd__clkbuf_16
set trunk_master [$db findMaster $trunk_cell]

# ============================================================================
# SRAM clock pins
# ============================================================================
# Each SRAM clock pin is driven by a clock gate of its own. The gate's clock
# input is taken off the clock before the tree is built and hung on the leaf
# of the macro's capture registers afterwards, so that no capture register
# is clocked later than its macro.
set ::sram_clock_pins {}
set sram_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {clk0 clk1} {
        set gate ""
        foreach iterm [[[$inst findITerm $pin] getNet] getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { set gate [$iterm getInst] }
        }
        if {$gate eq "" || ![string match *sdlclkp* [[$gate getMaster] getName]]} {
            error "cts.tcl: [$inst getName]/$pin is not driven by a clock gate"
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$gate getName]]
        lappend sram_gates [$gate getName]
        [$gate findITerm CLK] disconnect
    }
}

# ============================================================================
# Clock gates
# ============================================================================
# Placement leaves a gate beside its enable logic, up to 600 um from the
# registers it clocks, and the gated tree then starts with that wire. Each
# gate moves to the centre of its registers before the trees are built.
foreach inst [$block getInsts] {
    if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
    if {[$inst getName] in $sram_gates} continue
    set loads 0
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set box [[$iterm getInst] getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr loads
    }
    if {!$loads} continue
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $loads - [$master getWidth] / 2.0)}] \
        [expr {round($sum_y / $loads - [$master getHeight] / 2.0)}]
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# ============================================================================
# Trunk
# ============================================================================
# A root buffer at the pin drives the spine up to the bus lane, just north of
# the solver region, and a second buffer there, in the middle of the die,
# drives the tree that the tree builder balances east and west along the
# channel.
proc trunk_buffer {block master name x y input_net} {
    set dbu  [$block getDbUnitsPerMicron]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input_net
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    [$inst findITerm X] connect $output_net
    return $output_net
}

set root_net [[$block findBTerm clk_core] getNet]
set pin_box  [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set pin_x    [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set lane_y   [expr {($channel_y0 + $channel_y1) / 2 + 20}]
set middle   [expr {[[$block getDieArea] xMax] / 2.0 / $dbu}]

set sinks [$root_net getITerms]
set spine_net [trunk_buffer $block $trunk_master clk_core_root   $pin_x [expr {$core_y0 + 5}] $root_net]
set lane_net  [trunk_buffer $block $trunk_master clk_core_centre $middle $lane_y $spine_net]
foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $lane_net
}

# The pin lies in the registers region, and a root buffer outside its group
# was legalized 210 um west of the pin. The root joins the group of the
# region it stands in, and both trunk buffers are kept as placed.
set root [$block findInst clk_core_root]
lassign [$root getLocation] root_x root_y
foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    if {$root_x >= [$box xMin] && $root_x < [$box xMax] && $root_y >= [$box yMin] && $root_y < [$box yMax]} {
        [lindex [$region getGroups] 0] addInst $root
    }
}
set_dont_touch [get_cells {clk_core_root clk_core_centre}]
puts [format "Clock trunk: root at x = %.0f um, centre at (%.0f, %.0f) um, %d sinks" \
          $pin_x $middle $lane_y [llength $sinks]]

# ============================================================================
# Nets for the tree builder
# ============================================================================
# The centre net, the gated nets behind every register clock gate and the
# clk_axi root get trees, and the trunk stays as placed. With the nets named, the
# tree builder does not balance a gated tree against the tree above it, so
# the gates are hung at the right height after the tree is built.
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match {*sdlclkp*} [[$inst getMaster] getName]]} continue
    if {[$inst getName] in $sram_gates} continue
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
}
lappend tree_nets [$lane_net getName] [[[$block findBTerm clk_axi] getNet] getName]
set tree_args [env_var_or_empty CTS_ARGS]
if {![llength $tree_args]} { set tree_args {-sink_clustering_enable -repair_clock_nets} }
set ::env(CTS_ARGS) [concat $tree_args -clk_nets [list $tree_nets]]
puts "Clock tree nets: [llength $tree_nets]"
