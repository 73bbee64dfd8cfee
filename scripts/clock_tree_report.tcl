# ============================================================================
# clock_tree_report.tcl
# Insertion, skew, port spread and SRAM read capture hold
# ============================================================================
# Run in openroad: openroad -exit scripts/clock_tree_report.tcl, with
#   CLOCK_DEF       the layout (post-CTS or routed DEF), required
#   CLOCK_SRAM_LIB  the run-time SRAM Liberty, CLOCK_SRAM_LEF its LEF
#   CLOCK_LIMITS    optional "insertion skew window lag" in ns, which
#                   replaces the limits below (a limit set too low must fail)
# A routed DEF is extracted with the kit's rules for each corner and a placed
# one gets placement estimates. Every arrival is the mean of the early and late
# arrival of the rising edge, as the port budgets count them.

# ============================================================================
# Limits
# ============================================================================
# The capture lag limit is the clock tree's aim for the SRAM clocks, every
# capture register at or ahead of its macro at mean arrivals. The read
# capture hold section checks the margin itself.
set limits {insertion 3.5 skew 0.6 window 0.4 lag 0.0}
if {[info exists ::env(CLOCK_LIMITS)]} {
    lassign $::env(CLOCK_LIMITS) insertion skew window lag
    set limits [list insertion $insertion skew $skew window $window lag $lag]
}
set failures {}

proc require {name} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "clock_tree_report: cannot run: $name is not set or names no file"
        exit 2
    }
    return $::env($name)
}

# ============================================================================
# Design
# ============================================================================
set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set def_file [require CLOCK_DEF]
set sram_lib [require CLOCK_SRAM_LIB]
set sram_lef [require CLOCK_SRAM_LEF]

define_corners ss ff
read_liberty -corner ss $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner ff $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib
read_liberty -corner ss $sram_lib
read_liberty -corner ff $sram_lib
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef
read_def $def_file

set script_dir [file dirname [file normalize [info script]]]
set ::clock_tree_built 1
source $script_dir/../constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
# A routed layout is extracted once for each corner, with the kit's maximum
# RC rules at ss and its minimum rules at ff, as sign-off pairs them.
if {$routed} {
    set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane
    define_process_corner -ext_model_index 0 X
    foreach {corner rules} {ss max ff min} {
        set spef [file join [file dirname $def_file] clock_tree_report_$corner.spef]
        extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.$rules.calibre
        write_spef $spef
        read_spef -corner $corner $spef
    }
    puts "Parasitics: extracted from the routed DEF, kit rules max at ss and min at ff"
} else {
    estimate_parasitics -placement
    puts "Parasitics: placement estimates"
}

# ============================================================================
# Arrivals
# ============================================================================
# Mean of early and late arrival of the rising edge at a pin, by corner
proc arrival {pin corner clock} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] in $corner"
    }
    return [expr {($early + $late) / 2.0}]
}

set sram_cells [get_cells -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8"]
if {[llength $sram_cells] != 8} { lappend failures "found [llength $sram_cells] SRAMs, not 8" }

# Register clock pins of a clock, clock gates left out
proc register_pins {clock} {
    set pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[get_property $cell is_macro]} continue
        if {[string match *sdlclkp* [get_property $cell ref_name]]} continue
        lappend pins $pin
    }
    return $pins
}

# ============================================================================
# Insertion and skew
# ============================================================================
set corners {ss ff}
set registers [dict create]
set arrivals  [dict create]
foreach clock {clk_core clk_axi} {
    set pins [register_pins $clock]
    dict set registers $clock $pins
    if {$clock eq "clk_core"} {
        foreach cell $sram_cells {
            lappend pins {*}[get_pins -of_objects $cell -filter "name =~ clk*"]
        }
    }
    if {![llength $pins]} { lappend failures "$clock has no sinks"; continue }
    foreach corner $corners {
        foreach pin $pins {
            if {[catch {dict set arrivals $clock $corner [get_full_name $pin] [arrival $pin $corner $clock]} message]} {
                lappend failures $message
            }
        }
    }
}

puts "\nInsertion delay and skew over every sink (ns)"
puts [format "%-9s %-6s %6s %9s %9s %7s" Clock Corner Sinks Maximum Minimum Skew]
foreach clock {clk_core clk_axi} {
    foreach corner $corners {
        set times [dict values [dict get $arrivals $clock $corner]]
        set latest [tcl::mathfunc::max {*}$times]
        set earliest [tcl::mathfunc::min {*}$times]
        set spread [expr {$latest - $earliest}]
        puts [format "%-9s %-6s %6d %9.3f %9.3f %7.3f" $clock $corner [llength $times] $latest $earliest $spread]
        set ranked [lsort -real -stride 2 -index 1 [dict get $arrivals $clock $corner]]
        foreach {pin time} [concat [lrange $ranked 0 3] [lrange $ranked end-7 end]] {
            puts [format "          %-6s %9.3f  %s" $corner $time $pin]
        }
        if {$latest > [dict get $limits insertion]} {
            lappend failures [format "%s insertion %.3f ns at %s over %.2f ns" $clock $latest $corner [dict get $limits insertion]]
        }
        if {$spread > [dict get $limits skew]} {
            lappend failures [format "%s skew %.3f ns at %s over %.2f ns" $clock $spread $corner [dict get $limits skew]]
        }
    }
}

# ============================================================================
# Port registers
# ============================================================================
# Registers that capture from an input or launch to an output, against the
# mean arrival of their clock's registers.
set inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ni {clk_core clk_axi}} { lappend inputs $port }
}
set port_cells {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
    if {![catch {get_full_name [$pin instance]} cell]} { lappend port_cells $cell }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {![catch {get_full_name [$pin instance]} cell]} { lappend port_cells $cell }
}
set port_cells [lsort -unique $port_cells]

puts "\nPort registers about the mean arrival of their clock (ns)"
puts [format "%-9s %-6s %6s %9s %9s %9s" Clock Corner Count Mean Earliest Latest]
foreach clock {clk_core clk_axi} {
    set pins [dict get $registers $clock]
    set members {}
    foreach pin $pins {
        if {[get_full_name [$pin instance]] in $port_cells} { lappend members [get_full_name $pin] }
    }
    foreach corner $corners {
        set times [dict get $arrivals $clock $corner]
        set mean 0.0
        foreach pin $pins { set mean [expr {$mean + [dict get $times [get_full_name $pin]]}] }
        set mean [expr {$mean / [llength $pins]}]
        set offsets [lmap pin $members { expr {[dict get $times $pin] - $mean} }]
        if {![llength $offsets]} { lappend failures "$clock has no port registers"; continue }
        set low [tcl::mathfunc::min {*}$offsets]
        set high [tcl::mathfunc::max {*}$offsets]
        puts [format "%-9s %-6s %6d %9.3f %+9.3f %+9.3f" $clock $corner [llength $members] $mean $low $high]
        if {max(-$low, $high) > [dict get $limits window]} {
            lappend failures [format "%s port registers up to %.3f ns from the mean at %s, over %.2f ns" \
                                  $clock [expr {max(-$low, $high)}] $corner [dict get $limits window]]
        }
    }
}

# ============================================================================
# SRAM against capture registers
# ============================================================================
# The capture registers of a port (capture0 or capture1 of the bank) are fed
# from its dout pins with no logic between, though repair may buffer them.
puts "\nSRAM clock pins against their dout capture registers (ns, lag = latest capture - macro)"
puts [format "%-46s %-4s %-6s %8s %9s %9s %7s" SRAM Pin Corner Macro Earliest Latest Lag]
foreach cell $sram_cells {
    set name [get_full_name $cell]
    foreach port {0 1} {
        regexp {^g_antenna\[(\d)\].*g_bank\[(\d)\]} $name -> antenna bank
        set captures {}
        foreach pin [dict keys [dict get $arrivals clk_core ss]] {
            if {[regexp "^g_antenna\\\[$antenna\\\]\\.u_antenna_buffer\\.capture$port\\\[$bank\\\]\\\[\\d+\\\]\[^/\]*/CLK\$" $pin]} {
                lappend captures $pin
            }
        }
        set captures [lsort -unique $captures]
        if {[llength $captures] != 32} {
            lappend failures "$name port $port has [llength $captures] capture registers, not 32"
            continue
        }
        foreach corner $corners {
            if {![dict exists $arrivals clk_core $corner $name/clk$port]} {
                lappend failures "$name/clk$port has no arrival at $corner"
                continue
            }
            set macro [dict get $arrivals clk_core $corner $name/clk$port]
            set times [lmap pin $captures { dict get $arrivals clk_core $corner $pin }]
            set lag [expr {[tcl::mathfunc::max {*}$times] - $macro}]
            puts [format "%-46s clk%s %-6s %8.3f %9.3f %9.3f %+7.3f" [string range $name 0 45] $port $corner $macro \
                      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $lag]
            if {$lag > [dict get $limits lag]} {
                lappend failures [format "%s clk%s: capture lags the macro by %.3f ns at %s, over %.2f ns" \
                                      $name $port $lag $corner [dict get $limits lag]]
            }
        }
    }
}

# ============================================================================
# SRAM read capture hold
# ============================================================================
# The read data of a port changes soon after the macro's rising edge, while
# its capture registers take it on the same edge. The SRAM view times dout
# from the falling edge only, so sign-off never sees this race. The change is
# taken as the view's least clock-to-dout, derated for each corner, and the
# clock paths carry 5% OCV from the last pin they share.
set change_derate {ss 0.90 ff 0.65}
set hold_bar 0.050

# Least clock-to-dout of each port in the SRAM view
set channel [open $sram_lib]
set view [read $channel]
close $channel
set clock_to_dout [dict create]
foreach port {0 1} {
    set start [string first "bus(dout$port)" $view]
    set end [string first "bus(" $view [expr {$start + 1}]]
    if {$start < 0 || $end < 0} {
        lappend failures "SRAM view has no dout$port bus"
        continue
    }
    set bus [string range $view $start $end]
    if {![regexp {related_pin\s*:\s*"(\w+)"} $bus -> related] || ![regexp {timing_type\s*:\s*(\w+)} $bus -> edge]} {
        lappend failures "dout$port arc of the SRAM view not parsed"
        continue
    }
    set values {}
    foreach {-> table} [regexp -all -inline {cell_(?:rise|fall)\s*\(\w+\)\s*\{\s*values\s*\(([^;]*)\)} $bus] {
        lappend values {*}[regexp -all -inline {[0-9]+\.[0-9]+} $table]
    }
    if {$related ne "clk$port" || ![llength $values]} {
        lappend failures "dout$port arc of the SRAM view not parsed"
        continue
    }
    dict set clock_to_dout $port [tcl::mathfunc::min {*}$values]
    puts [format "\nSRAM view: dout%s from the %s of %s, least %.3f ns" $port [string map {_ " "} $edge] \
              $related [dict get $clock_to_dout $port]]
}

# Early and late arrival of the clock's rising edge at a pin, either polarity
proc clock_window {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    if {![regexp {\(clk_core \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
        error "no clk_core arrival at [get_full_name $pin] in $corner"
    }
    if {[string is double -strict $rise_early] && ![string is double -strict $fall_early]} {
        return [list $rise_early $rise_late]
    }
    if {[string is double -strict $fall_early] && ![string is double -strict $rise_early]} {
        return [list $fall_early $fall_late]
    }
    error "clk_core arrival at [get_full_name $pin] in $corner not parsed"
}

# Earliest arrival of the read data at a pin, either transition
proc data_early {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 5 $pin]
    if {![regexp {\(clk_core v\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):[-0-9.]+} $text -> rise fall]} {
        error "no read data arrival at [get_full_name $pin] in $corner"
    }
    return [list $rise $fall]
}

# Library hold time of a register's D pin, the larger of both transitions
proc hold_time {pin corner} {
    set times {}
    foreach transition {-rise_to -fall_to} {
        with_output_to_variable text [list report_checks -path_delay min -scene $corner -digits 5 $transition $pin]
        if {![regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> time]} {
            error "no hold check at [get_full_name $pin] in $corner"
        }
        lappend times $time
    }
    return [tcl::mathfunc::max {*}$times]
}

# Clock pins from the clock port to a sink, the sink last
proc clock_path {pin} {
    set path [list $pin]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [get_nets -of_objects $pin]
        if {[llength [get_ports -quiet -of_objects $net]]} { return [lreverse $path] }
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $drivers] != 1} { error "[get_full_name $net] has [llength $drivers] drivers" }
        set cell [$drivers instance]
        set inputs [get_pins -quiet -of_objects $cell -filter "name == CLK"]
        if {![llength $inputs]} { set inputs [get_pins -of_objects $cell -filter "direction == input"] }
        if {[llength $inputs] != 1} { error "clock cell [get_full_name $cell] has no single clock input" }
        lappend path $drivers $inputs
        set pin $inputs
    }
    error "clock path of [get_full_name [lindex $path 0]] deeper than 64 cells"
}

# Last pin that two clock paths share
proc shared_pin {first second} {
    set shared ""
    foreach a $first b $second {
        if {$a eq "" || $b eq "" || [get_full_name $a] ne [get_full_name $b]} break
        set shared $a
    }
    if {$shared eq ""} {
        error "clock paths of [get_full_name [lindex $first end]] and [get_full_name [lindex $second end]] share no pin"
    }
    return $shared
}

# The router's antenna repair can hang a gate with an open output on a read
# data net in place of a diode. Its output pin ends the fan-out there, with
# nothing behind it, so it is skipped like a diode and only counted.
proc open_output {end} {
    if {[get_property $end direction] ne "output"} { return 0 }
    foreach net [get_nets -quiet -of_objects $end] {
        if {[llength [get_pins -quiet -of_objects $net]] > 1} { return 0 }
        if {[llength [get_ports -quiet -of_objects $net]]} { return 0 }
    }
    return 1
}
set antenna_loads 0

puts "\nSRAM read capture hold (ns): margin = lead + change + path - hold, at least $hold_bar"
puts "Lead: macro clock early less capture clock late, OCV from the shared pin"
puts [format "%-46s %-4s %-6s %5s %7s %7s %7s %7s %8s  %s" SRAM Pin Corner Bits Lead Change Path Hold Margin "Worst register"]
set worst [dict create]
foreach cell $sram_cells {
    set name [get_full_name $cell]
    foreach port {0 1} {
        if {![dict exists $clock_to_dout $port]} continue
        set pins [dict create]
        foreach pin [get_pins -of_objects $cell] { dict set pins [get_name $pin] $pin }
        set macro_pin [dict get $pins clk$port]

        # Capture registers from the dout fan-out
        set captures {}
        set unmatched 0
        for {set bit 0} {$bit < 32} {incr bit} {
            set dout [dict get $pins "dout$port\[$bit\]"]
            set ends {}
            foreach end [get_fanout -from $dout -endpoints_only -flat] {
                if {[string match *__diode_* [get_property [$end instance] ref_name]]} continue
                if {[open_output $end]} { incr antenna_loads; continue }
                lappend ends $end
            }
            set data_pins {}
            foreach end $ends {
                set owner [$end instance]
                if {[get_property $owner is_macro] || [get_name $end] ne "D"} continue
                lappend data_pins $end
            }
            if {[llength $data_pins] != 1 || [llength $ends] != 1} {
                lappend failures "$name/dout$port\[$bit\] reaches [llength $ends] endpoints besides diodes, not one register D pin"
                set unmatched 1
                continue
            }
            lappend captures $bit $dout [lindex $data_pins 0]
        }
        if {$unmatched || [llength $captures] != 96} continue

        if {[catch {
            set macro_path [clock_path $macro_pin]
            set register_paths [dict create]
            foreach {bit dout data} $captures {
                set clock [get_pins -of_objects [$data instance] -filter "name == CLK"]
                dict set register_paths $bit [list $clock [clock_path $clock]]
            }
        } message]} {
            lappend failures $message
            continue
        }

        foreach corner $corners {
            set least ""
            if {[catch {
                lassign [clock_window $macro_pin $corner] macro_early
                set change [expr {[dict get $clock_to_dout $port] * [dict get $change_derate $corner]}]
                foreach {bit dout data} $captures {
                    lassign [dict get $register_paths $bit] clock path
                    set shared [shared_pin $macro_path $path]
                    lassign [clock_window $shared $corner] shared_early shared_late
                    lassign [clock_window $clock $corner] register_early register_late
                    set lead [expr {$macro_early - $register_late + ($shared_late - $shared_early)}]
                    set wire [expr {[tcl::mathfunc::min {*}[data_early $data $corner]] \
                                        - [tcl::mathfunc::max {*}[data_early $dout $corner]]}]
                    set hold [hold_time $data $corner]
                    set margin [expr {$lead + $change + $wire - $hold}]
                    if {$least eq "" || $margin < [lindex $least 0]} {
                        set least [list $margin $lead $wire $hold [get_full_name [$data instance]]]
                    }
                }
            } message]} {
                lappend failures $message
                continue
            }
            lassign $least margin lead wire hold register
            puts [format "%-46s clk%s %-6s %5d %+7.3f %7.3f %7.3f %+7.3f %+8.3f  %s" [string range $name 0 45] $port \
                      $corner [expr {[llength $captures] / 3}] $lead $change $wire $hold $margin $register]
            if {![dict exists $worst $corner] || $margin < [dict get $worst $corner]} { dict set worst $corner $margin }
            if {$margin < $hold_bar} {
                lappend failures [format "%s clk%s: read capture margin %.3f ns at %s, under %.3f ns (%s)" \
                                      $name $port $margin $corner $hold_bar $register]
            }
        }
    }
}
puts "Read data fan-out: $antenna_loads antenna gates with an open output skipped"
foreach corner $corners {
    if {[dict exists $worst $corner]} {
        puts [format "Worst read capture margin at %s: %+.3f ns" $corner [dict get $worst $corner]]
    } else {
        lappend failures "no read capture margin at $corner"
    }
}

# ============================================================================
# Verdict
# ============================================================================
puts ""
foreach failure $failures { puts "FAIL $failure" }
if {[llength $failures]} {
    puts "clock_tree_report: FAIL"
    exit 1
}
puts "clock_tree_report: PASS"
exit 0
