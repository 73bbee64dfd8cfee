# ============================================================================
# hold.tcl
# Hold repair at ff on the extracted routed layout
# ============================================================================
set block_name $::env(DESIGN_NAME)
set reports    $::env(REPORTS_DIR)
set summary    [open $reports/5_4_hold.rpt w]

# ============================================================================
# Views and routed database
# ============================================================================
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# ============================================================================
# Extracted parasitics and constraints
# ============================================================================
# Sign-off times ss on maximum RC and ff on minimum RC, both extracted from
# the routed DEF. The constraints name the reference pin of each port budget
# as a session at ff alone chose it, so that hold at ff is timed as sign-off
# times it. Port paths at ss then count from that pin, a few ps off. The
# parasitics are read again after the SDC, since a set_load after read_spef
# is timed wrongly until then.
proc read_parasitics {} {
    foreach {corner rc} {slow max fast min} {
        read_spef -corner $corner $::env(HOLD_SPEF_DIR)/${::block_name}_$rc.spef
    }
}

set_operating_conditions -analysis_type on_chip_variation
read_parasitics
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# ============================================================================
# Timing summary
# ============================================================================
proc worst_slack_at {corner delay} {
    set paths [find_timing_paths -path_delay $delay -corner $corner]
    if {![llength $paths]} { error "hold.tcl: no timed path at $corner" }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

proc timing_summary {title} {
    set short [find_timing_paths -path_delay min -corner fast -slack_max $::env(HOLD_SLACK_MARGIN) \
                   -group_path_count 100000 -endpoint_path_count 1]
    set line [format "%-34s hold ff %7.3f  setup ss %7.3f  hold ends under %.2f ns %5d" \
                  $title [worst_slack_at fast min] [worst_slack_at slow max] \
                  $::env(HOLD_SLACK_MARGIN) [llength $short]]
    puts $line
    puts $::summary $line
}

timing_summary "routed, extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Hold repair
# ============================================================================
remove_fillers

set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Cells and net pins as routed
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set names [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

proc cell_state {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

set routed_cells [dict create]
foreach inst [$block getInsts] {
    dict set routed_cells [$inst getName] [cell_state $inst]
}
set routed_pins [net_pins $block]

global_route -start_incremental

# Slew on the routed wires
# An input buffer drove its register at 0.797 ns of slew at ss once routed
# (run r32k), past the 0.75 ns limit, where the global route had foreseen
# less. Design rules are repaired on the extracted wires ahead of hold.
repair_design

# Options that only the layout tool takes come from its make include.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    {*}$::env(HOLD_REPAIR_ARGS)
timing_summary "repaired, new nets estimated"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Legalization of new and resized cells
# ============================================================================
# Every routed cell that kept its master is locked, so that the legalizer
# moves only what repair added or sized. The region groups are joined after
# the lock, so that only those cells join one.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $routed_cells $name]} continue
    if {[lindex [dict get $routed_cells $name] 0] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
source $::env(FLOW_SETTINGS_DIR)/detail_place.tcl
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# ============================================================================
# Global route of the touched nets
# ============================================================================
# A net is routed again when one of its cells is new, sized or moved, or when
# its pins changed.
set added 0
set changed 0
set touched [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_cells $name]} {
        incr added
    } elseif {[dict get $routed_cells $name] ne [cell_state $inst]} {
        incr changed
    } else {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
dict for {name pins} [net_pins $block] {
    if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} {
        dict set touched $name [$block findNet $name]
    }
}
foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set line [format "cells added %d, sized or moved %d, nets routed again %d" $added $changed [dict size $touched]]
puts $line
puts $summary $line

global_route -end_incremental -congestion_report_file $reports/5_4_hold_congestion.rpt

# ============================================================================
# Detailed route and antennas
# ============================================================================
# The touched nets carry only guides until the router has run, so antennas
# are checked and repaired after each detailed route, with the ratio margin
# of the global-route hook.
set route_args [list -output_drc $reports/5_4_hold_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args

set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $reports/5_4_hold_antennas.log
if {[file size $reports/5_4_hold_drc.rpt] > 0} {
    error "hold.tcl: router violations remain, see $reports/5_4_hold_drc.rpt"
}

# ============================================================================
# Fill and supplies
# ============================================================================
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

close $summary
write_db $::env(RESULTS_DIR)/5_4_hold.odb
