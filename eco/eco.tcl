# ============================================================================
# eco.tcl
# ECO revision on the routed base database
# ============================================================================
set eco_dir  [file dirname [info script]]
set platform $::env(PLATFORM_DIR)
set kit_lib  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set out      $::env(ECO_RESULTS)
file mkdir $out

# ============================================================================
# Views and base database
# ============================================================================
define_corners slow fast
read_liberty -corner slow $kit_lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $kit_lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner fast $::env(SRAM_LIB)

read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $::env(SRAM_LEF)

read_db $::env(ECO_BASE)/6_final.odb
source $platform/setRC.tcl
read_spef $::env(ECO_BASE)/6_final.spef

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ============================================================================
# Timing report
# ============================================================================
proc worst_path_slack {paths} {
    if {![llength $paths]} { error "eco.tcl: no timed path" }
    tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]
}

proc eco_report {title file} {
    set channel [open $file w]
    puts $channel "# $title"
    foreach corner {slow fast} {
        foreach {kind delay} {setup max hold min} {
            set worst [worst_path_slack [find_timing_paths -path_delay $delay -corner $corner]]
            set exit  [worst_path_slack [find_timing_paths -path_delay $delay -corner $corner -to [get_ports {adc_out[*]}]]]
            set taps  [worst_path_slack [find_timing_paths -path_delay $delay -corner $corner -from [get_ports {cir_*}]]]
            puts $channel [format "%-5s %-5s  worst %8.3f  adc_out %8.3f  cir %8.3f" $corner $kind $worst $exit $taps]
        }
    }
    close $channel
    puts [read [open $file]]
}

eco_report "func, base layout at the ECO budgets, flow parasitics" $out/eco_before.rpt

# ============================================================================
# Pins and repeaters
# ============================================================================
remove_fillers

# Layer capacity and layers of the base route
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_routing_layers -signal met1-met4
set_routing_layers -clock  met3-met4
global_route -start_incremental

source $eco_dir/pins.tcl
source $eco_dir/repeaters.tcl

# ============================================================================
# Legalization of the moved cells
# ============================================================================
# Every other placed cell is locked, so that the legalizer moves only the
# repeaters and diodes of the exit chains.
set moved [dict create]
foreach inst $::eco_moved { dict set moved $inst 1 }
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $moved $inst]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The sign-off configuration includes this list, so that its frozen check
# allows exactly the pins and the cells that this script moved or resized.
# The check counts antenna diodes with the fill, so they are left out.
set channel [open $out/frozen_except.toml w]
puts $channel "# Written by eco/eco.tcl: the pins and cells that the ECO moved or resized"
puts $channel "\[frozen\]"
puts $channel "except = \["
puts $channel "  \"adc_out*\","
set changed {}
dict for {inst start} $::eco_start {
    if {[string match {*__diode_*} [[$inst getMaster] getName]]} continue
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne $start} { lappend changed [$inst getName] }
}
foreach inst $::eco_resized { lappend changed [$inst getName] }
set changed [lsort -unique -dictionary $changed]
foreach name $changed {
    puts $channel "  \"[string map {\\ \\\\} $name]\","
}
puts $channel "\]"
close $channel
puts "Placement: [llength $changed] cells moved or resized, [llength $::eco_resized] of them resized"

# ============================================================================
# Global route of the touched nets
# ============================================================================
foreach net $::eco_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental -congestion_report_file $out/congestion.rpt

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -to [get_ports {adc_out[*]}] -format end -group_path_count 5
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ============================================================================
# Detailed route
# ============================================================================
set route_args [list -output_drc $out/route_drc.rpt -or_seed 7 -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again.
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas -iterations 5 -ratio_margin 30
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $out/antennas.rpt
if {[file size $out/route_drc.rpt] > 0} { error "eco.tcl: router violations remain, see $out/route_drc.rpt" }

# ============================================================================
# Fill and supplies
# ============================================================================
filler_placement {sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8}
global_connect
check_placement -verbose

# ============================================================================
# Extraction and results
# ============================================================================
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/6_final.spef
read_spef $out/6_final.spef
eco_report "func, ECO layout at the ECO budgets, extracted" $out/eco_after.rpt

write_db      $out/6_final.odb
write_def     $out/6_final.def
write_verilog $out/6_final.v
write_sdc     $out/6_final.sdc
