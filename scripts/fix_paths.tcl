# ============================================================================
# fix_paths.tcl
# Slack of the paths through the fix revision's spare cells
# ============================================================================
# Runs in openroad, one corner a session: PATHS_CORNER (ss_100C_1v60 or
# ff_n40C_1v95), PATHS_DEF (the fix's final DEF), PATHS_SPEF (sign-off's
# extraction of that DEF at the corner), PATHS_CELLS (the spare cells that
# the fix uses, 'NAME MASTER' a line), PATHS_SDC, PATHS_SRAM_LIB and
# PATHS_SRAM_LEF. For each cell it prints the worst setup slack (ss) or hold
# slack (ff) of the paths through its output, in functional mode. A missing
# input, an unread cell or a cell with no timed path through it fails.

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FIX-PATHS FAIL: $name is not set"
        exit 2
    }
    if {$name ne "PATHS_CORNER" && ![file exists $::env($name)]} {
        puts "FIX-PATHS FAIL: no file $::env($name)"
        exit 2
    }
    return $::env($name)
}

set corner [require PATHS_CORNER]
set kind [dict get {ss_100C_1v60 max ff_n40C_1v95 min} $corner]
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$corner.lib
read_liberty [require PATHS_SRAM_LIB]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef [require PATHS_SRAM_LEF]
read_def [require PATHS_DEF]
set ::clock_tree_built 1
source [require PATHS_SDC]
set_propagated_clock [all_clocks]
read_spef [require PATHS_SPEF]

set cells {}
set handle [open [require PATHS_CELLS]]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    lappend cells [lindex $line 0]
}
close $handle
if {![llength $cells]} { puts "FIX-PATHS FAIL: no cell listed"; exit 1 }

puts [format "%-14s %-8s %-6s %10s  %s" Cell Pin Check "Slack ns" "Endpoint"]
set failed 0
foreach cell $cells {
    set inst [get_cells -quiet $cell]
    if {$inst eq ""} { puts "FIX-PATHS FAIL: $cell is not in the design"; incr failed; continue }
    set outputs [get_pins -quiet -of_objects $inst -filter "direction == output"]
    if {$outputs eq ""} { puts "FIX-PATHS FAIL: $cell has no output"; incr failed; continue }
    foreach pin $outputs {
        set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1]
        if {![llength $paths]} {
            puts "FIX-PATHS FAIL: no timed $kind path through [get_full_name $pin]"
            incr failed
            continue
        }
        set path [lindex $paths 0]
        puts [format "%-14s %-8s %-6s %+10.3f  %s" $cell [get_property $pin lib_pin_name] \
                  [expr {$kind eq "max" ? "setup" : "hold"}] [get_property $path slack] \
                  [get_full_name [get_property $path endpoint]]]
    }
}
if {$failed} { puts "FIX-PATHS FAIL: $failed cells or pins"; exit 1 }
puts "FIX-PATHS PASS: $corner"
