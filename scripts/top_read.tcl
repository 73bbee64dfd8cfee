# ============================================================================
# top_read.tcl
# Hand-off views timed at a one-instance top
# ============================================================================

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "top_read: cannot run: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc require_file {path} {
    if {![file exists $path]} {
        puts "top_read: cannot run: no file $path"
        exit 2
    }
    return $path
}

set design   jialing_aoa
set views    [require TOP_VIEWS]
set corner   [require TOP_CORNER]
set view     [require TOP_VIEW]
set mode     [require TOP_MODE]
set out_file [require TOP_OUT]
set work     [file rootname $out_file]
file mkdir $work

if {$view ni {liberty netlist}} {
    puts "top_read: cannot run: unknown view $view"
    exit 2
}
if {$mode ni {func shift}} {
    puts "top_read: cannot run: unknown mode $mode"
    exit 2
}
set rc [dict get {ss_100C_1v60 max tt_025C_1v80 nom ff_n40C_1v95 min} $corner]

# ============================================================================
# One-instance top
# ============================================================================
# The top has the block's ports under the same names and joins each to the
# pin of the one instance u_block.
# The block's outputs that the netlist joins to an inner net by an assign
# are kept too, because the SPEF names those nets by the inner name.
set source [open [require_file $views/$design.v]]
set declarations {}
set names {}
set in_header 1
foreach line [split [read $source] \n] {
    if {[regexp {^\s*(wire|endmodule)\M} $line]} { set in_header 0 }
    if {$in_header && [regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction range name]} {
        lappend declarations "  $direction $range$name;"
        lappend names $name
    }
    if {[regexp {^\s*assign\s+(\S+)\s*=\s*\\?(\S+)\s*;} $line -> assigned inner]} { set alias($inner) $assigned }
}
close $source
if {![llength $names]} {
    puts "top_read: cannot run: no ports found in $views/$design.v"
    exit 2
}

set top_file $work/${design}_top.v
set target [open $top_file w]
puts $target "module ${design}_top ([join $names {, }]);"
puts $target [join $declarations \n]
puts $target "  $design u_block ([join [lmap name $names { format ".%s(%s)" $name $name }] {, }]);"
puts $target "endmodule"
close $target

# ============================================================================
# Libraries and netlists
# ============================================================================
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
read_liberty [require_file [require TOP_SRAM_LIB]]
# The timing model is written in functional mode only, and the shift mode
# reads the same model with its own clocks and budgets.
if {$view eq "liberty"} {
    read_liberty [require_file $views/${design}_$corner.lib]
} else {
    read_verilog [require_file $views/$design.v]
}
read_verilog $top_file
link_design ${design}_top

# ============================================================================
# Top-level parasitics
# ============================================================================
# With read_spef -path, a port net's parasitics stay on the block's side of
# the pin, while the timer looks them up from the top's driver: 703 drivers
# were partly unannotated and input paths read up to 0.4 ns short. The
# block's SPEF is therefore read as the top's own, with every name but the
# ports' moved under u_block, and an assigned output's inner net named as
# its port. It is read once, after the SDC, because a load
# set after it is timed wrongly and a second read of the -path form doubled
# the capacitance of the block's nets.
if {$view eq "netlist"} {
    set source [open [require_file $views/${design}_$rc.spef]]
    set header {}
    while {[gets $source line] >= 0 && ![string match {[*]D_NET *} $line]} { lappend header $line }
    set ports_at [lsearch -exact $header {*PORTS}]
    if {$ports_at < 0 || ![string match {[*]D_NET *} $line]} {
        puts "top_read: cannot run: no *PORTS or *D_NET in the SPEF"
        exit 2
    }
    foreach entry [lrange $header $ports_at+1 end] {
        if {[llength $entry]} { set port([lindex $entry 0]) 1 }
    }

    set spef_top $work/${design}_top_$rc.spef
    set grounded 0
    set target [open $spef_top w]
    set in_map 0
    foreach entry [lrange $header 0 $ports_at-1] {
        if {$entry eq {*NAME_MAP}} { set in_map 1 }
        if {$in_map && [regexp {^(\*\d+) (.*)$} $entry -> id name] && ![info exists port($name)]} {
            set bare [string map {\\ {}} $name]
            set entry [expr {[info exists alias($bare)] ? "$id $alias($bare)" : "$id u_block/$name"}]
        }
        puts $target $entry
    }
    puts $target [join [lrange $header $ports_at end] \n]

    # A coupling capacitor on a pin node of a port net is dropped at the top,
    # because the pin's net is the block's net and the D_NET the top's. Every
    # coupling capacitor is therefore written as a grounded one on the net's
    # own node, which is how the timer reduces it in a flat read.
    set section ""
    while 1 {
        if {[regexp {^\*D_NET (\S+)} $line -> net]} {
            set own [dict create]
        } elseif {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
        } elseif {$section eq "CONN" && [regexp {^\*[PI] (\S+)} $line -> node]} {
            dict set own $node 1
        } elseif {$section eq "CAP" && [regexp {^(\d+) (\S+) (\S+) (\S+)$} $line -> index first second value]} {
            foreach node [list $first $second] {
                if {[dict exists $own $node] || [string first "$net:" $node] == 0} {
                    set line "$index $node $value"
                    incr grounded
                    break
                }
            }
            if {[regexp {^\d+ \S+ \S+ \S+$} $line]} {
                puts "top_read: cannot run: no node of [lindex $line 0] on its own net in the SPEF: $line"
                exit 2
            }
        }
        puts $target $line
        if {[gets $source line] < 0} break
    }
    close $source
    close $target
    unset header
    puts "top_read: $grounded coupling capacitors grounded"
}

# ============================================================================
# Clock insertion of the timing model
# ============================================================================
# The model folds the block's tree into its arcs, and gives the earliest and
# latest register arrival as min and max clock-tree paths of each clock pin.
# The insertion that it implies is their midpoint at the pin's slew, plus the
# top's own delay to the pin.
proc table_index {text template} {
    set pattern [string map [list @ $template] {lu_table_template\(@\) \{[^\}]*index_1\("([^"]*)"\)}]
    if {![regexp $pattern $text -> index]} {
        error "no template $template in the timing model"
    }
    return [split $index ,]
}

proc interpolate {index values at} {
    if {[llength $index] != [llength $values] || [llength $index] < 2} { error "table of [llength $values] values" }
    set last [expr {[llength $index] - 2}]
    for {set step 0} {$step < $last && $at > [lindex $index $step+1]} {incr step} {}
    lassign [lrange $index $step $step+1] x0 x1
    lassign [lrange $values $step $step+1] y0 y1
    expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}
}

proc tree_path {text pin kind slew} {
    set start [string first "pin(\"$pin\")" $text]
    if {$start < 0} { error "no pin $pin in the timing model" }
    set ends {}
    foreach word {"pin(" "bus("} {
        set next [string first $word $text [expr {$start + 1}]]
        if {$next > 0} { lappend ends $next }
    }
    set group [string range $text $start [expr {[llength $ends] ? [tcl::mathfunc::min {*}$ends] : "end"}]]
    set pattern [string map [list @ $kind] {timing_type : @_clock_tree_path;\s*cell_rise\((\w+)\) \{\s*values\("([^"]*)"\)}]
    if {![regexp $pattern $group -> template values]} { error "no ${kind}_clock_tree_path on $pin" }
    interpolate [table_index $text $template] [split $values ,] $slew
}

proc top_arrival {pin} {
    with_output_to_variable text [list report_arrival [get_pins $pin]]
    if {![regexp {\(clk_\w+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin"
    }
    expr {($early + $late) / 2.0}
}

# ============================================================================
# Constraints
# ============================================================================
# The hand-off SDC of the corner names the block's own pins. At the top
# they lie under u_block. The timing model has no register pins, so there
# each input budget counts from the clock port plus the implied insertion,
# and each output budget from the clock port minus it. Sign-off takes the
# reference pin's late arrival for every maximum delay and its early arrival
# for every minimum delay, inputs and outputs alike, so the insertion is
# derated late in -max budgets and early in -min budgets.
set sdc_in  [require_file $views/${design}_${mode}_$corner.sdc]
set sdc_text [read [open $sdc_in]]
foreach kind {early late} {
    if {![regexp -line "^set_timing_derate -$kind (\[0-9.\]+)\$" $sdc_text -> derate($kind)]} {
        puts "top_read: cannot run: no design-wide $kind derate in $sdc_in"
        exit 2
    }
}
set sdc_out $work/${design}_top_$mode.sdc
set source [open $sdc_in]
set target [open $sdc_out w]
set references 0
set reference_pins {}
foreach line [split [read $source] \n] {
    if {[regexp {^current_design } $line]} continue
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]*)\}\]} \
             $line -> kind clock pin]} {
        dict set reference_pins $clock $pin 1
    }
    if {$view eq "netlist"} {
        set line [string map {"get_pins \{" "get_pins \{u_block/" "get_cells \{" "get_cells \{u_block/"
                              "get_nets \{" "get_nets \{u_block/"} $line]
    } elseif {[regexp {^set_(input|output)_delay ([-0-9.]+) -clock \[get_clocks \{(\w+)\}\] (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
                   $line -> kind delay clock middle ports]} {
        set factor $derate([expr {[string match "*-max*" $middle] ? "late" : "early"}])
        set sign [expr {$kind eq "input" ? "+" : "-"}]
        set line "set_${kind}_delay \[expr {$delay $sign $factor * \$::insertion($clock)}\] -clock \[get_clocks {$clock}\] $middle$ports"
        incr references
    }
    puts $target $line
}
close $source
close $target
if {![dict size $reference_pins] || ($view eq "liberty" && !$references)} {
    puts "top_read: cannot run: no port budget with a reference pin in $sdc_in"
    exit 2
}

set out [open $out_file w]
puts $out "mode $mode"
foreach clock [lsort [dict keys $reference_pins]] {
    foreach pin [lsort [dict keys [dict get $reference_pins $clock]]] {
        puts $out [format "reference %s %s" $clock $pin]
    }
}
if {$view eq "liberty"} {
    set model [open $views/${design}_$corner.lib]
    set model_text [read $model]
    close $model

    # The clocks and drivers come first, so that the pins' slews are known.
    foreach line [split [read [open $sdc_in]] \n] {
        if {[regexp {^(create_clock|set_propagated_clock|set_driving_cell|set_operating_conditions) } $line]} {
            eval $line
        }
    }
    puts $out [format "derate early %s" $derate(early)]
    puts $out [format "derate late %s" $derate(late)]
    foreach clock {clk_core clk_axi} {
        set slew [get_property [get_pins u_block/$clock] slew_max]
        set early [tree_path $model_text $clock min $slew]
        set late  [tree_path $model_text $clock max $slew]
        set ::insertion($clock) [expr {[top_arrival u_block/$clock] + ($early + $late) / 2.0}]
        puts $out [format "insertion %s %.6f" $clock $::insertion($clock)]
        puts $out [format "note %s tree %.4f to %.4f ns at slew %.4f ns" $clock $early $late $slew]
    }
}
# The model's clock-to-output arcs are written without the block's derates
# (its early and late tables differ by at most 0.01 ns), so the design-wide
# derate of the SDC is left on them, as sign-off derates the same path.
read_sdc $sdc_out
if {$view eq "netlist"} {
    read_spef $spef_top
    file delete $spef_top
}

# ============================================================================
# Slacks
# ============================================================================
proc worst {paths} {
    set slacks [lmap path $paths { get_property $path slack }]
    if {![llength $slacks]} { return "" }
    tcl::mathfunc::min {*}$slacks
}

set groups {
    cir     in  {cir_*}
    adc_in  in  {adc_in[*]}
    adc_out out {adc_out[*]}
    res     in  {res_ready}
    res     out {res_valid res_data[*]}
    axi     in  {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}
    axi     out {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq}
    rst_core in {rst_core_n}
    rst_axi in  {rst_axi_n}
    scan    in  {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}
    scan    out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}
    scan_axi in  {scan_in[9]}
    scan_axi out {scan_out[9]}
}
foreach {side word} {max setup min hold} {
    set slack [worst [find_timing_paths -path_delay $side -group_path_count 1]]
    if {$slack eq ""} {
        puts "top_read: no $word path"
        exit 1
    }
    puts $out [format "worst %s %.6f" $word $slack]
    foreach {group direction patterns} $groups {
        set ports [get_ports $patterns]
        set paths [expr {$direction eq "in" ? [find_timing_paths -path_delay $side -from $ports -group_path_count 1] \
                                           : [find_timing_paths -path_delay $side -to $ports -group_path_count 1]}]
        set slack [worst $paths]
        if {$slack ne ""} { puts $out [format "port %s %s %s %.6f %d" $group $direction $word $slack [llength $ports]] }
    }
}
puts $out "end"
close $out

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 4 > $work/setup.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 4 > $work/hold.rpt
report_parasitic_annotation > $work/annotation.rpt
