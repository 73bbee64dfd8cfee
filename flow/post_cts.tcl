# ============================================================================
# post_cts.tcl
# Clock gate and SRAM balance, constraints and repair
# ============================================================================
source $::env(FLOW_SETTINGS_DIR)/legalize.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
estimate_parasitics -placement

# Latest clock arrival at a pin over every corner, or at one corner
proc latest_arrival {pin_name {corner ""}} {
    set latest -1.0
    foreach scene [sta::scenes] {
        if {$corner ne "" && [$scene name] ne $corner} continue
        with_output_to_variable text [list report_arrival -scene [$scene name] -digits 4 $pin_name]
        foreach {match late} [regexp -all -inline {\((?:clk_core|clk_axi) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
            set latest [expr {max($latest, $late)}]
        }
    }
    return $latest
}
set slow_corner [[lindex [sta::scenes] 0] name]

# Buffer, inverter or neither
proc repeater_kind {master} {
    if {[regexp {__(clkinv|clkinvlp|inv|bufinv)_} $master]} { return inv }
    if {[regexp {__(clkbuf|buf|bufbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_} $master]} { return buf }
    return ""
}

# Driver of a net and the net at its input, and whether it inverts
proc clock_parent {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set driver [$iterm getInst]
        set kind [repeater_kind [[$driver getMaster] getName]]
        if {$kind eq ""} { return {} }
        return [list $driver [[$driver findITerm A] getNet] [expr {$kind eq "inv"}]]
    }
    return {}
}

# Register clock pins in the tree below a net
proc tree_registers {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {__s(e?df)} $master]} {
                lappend pins "[$inst getName]/CLK"
            } elseif {[repeater_kind $master] ne ""} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT"} { lappend nets [$output getNet] }
                }
            }
        }
    }
    return $pins
}

# Mean arrival of register clock pins at one corner
proc mean_arrival {pins corner} {
    set total 0.0
    foreach pin $pins { set total [expr {$total + [latest_arrival $pin $corner]}] }
    return [expr {$total / max(1, [llength $pins])}]
}

# ============================================================================
# Weak tree cells
# ============================================================================
# With the 84 gates of release 1.1 the tree builder left drive-2 inverters
# on the fifth level, each driving a long wire to a clkbuf_16, at 0.45 to
# 0.63 ns of slew. The 685 registers below them came up to 0.8 ns after the
# rest. Every tree cell over the slew below takes the strongest cell of its
# kind, before the gates are balanced against the tree. At 0.35 ns the skew
# stayed at 0.754 ns, and at 0.25 ns it fell to 0.578 ns.
set tree_slew_limit 0.25
set resized 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![regexp {__(clk)?(inv|buf)_\d+$} $master]} continue
    set output [lindex [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] 0]
    if {[get_property $output slew_max] <= $tree_slew_limit} continue
    set strongest [regsub {_\d+$} $master _16]
    if {$strongest eq $master} continue
    replace_cell [get_cells [$inst getName]] $strongest
    incr resized
    puts "Clock tree cell [$inst getName]: $master to $strongest"
}
puts "Clock tree cells over $tree_slew_limit ns of slew resized: $resized"
estimate_parasitics -placement

# ============================================================================
# Clock gates
# ============================================================================
# The tree builder grows the tree behind each clock gate on its own and does
# not balance it against the rest, so the registers behind a gate come late
# by the gate and its tree. Each gate moves up the tree, to the ancestor net
# of the same polarity whose earlier arrival makes up for that, judged at
# the slow corner.
set gates {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set gated_pins {}
foreach gate $gates {
    dict set gated_pins [$gate getName] [tree_registers [[$gate findITerm GCLK] getNet]]
}
set all_gated [dict create]
foreach gate $gates {
    foreach pin [dict get $gated_pins [$gate getName]] { dict set all_gated [string map {\\ ""} $pin] 1 }
}
foreach clock {clk_core clk_axi} {
    set sample {}
    set index 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
        set name [get_full_name $pin]
        if {[string match *sdlclkp* [get_property [$pin instance] ref_name]]} continue
        if {[incr index] % 8 || [dict exists $all_gated $name]} continue
        lappend sample [latest_arrival $pin $slow_corner]
    }
    dict set free_mean $clock [expr {[tcl::mathop::+ {*}$sample] / [llength $sample]}]
}

set moved 0
set hung_nets {}
foreach gate $gates {
    set pins [dict get $gated_pins [$gate getName]]
    if {![llength $pins]} continue
    set gated_mean 0.0
    foreach pin $pins { set gated_mean [expr {$gated_mean + [latest_arrival $pin $slow_corner]}] }
    set gated_mean [expr {$gated_mean / [llength $pins]}]
    set clock_iterm [$gate findITerm CLK]
    set gate_arrival [latest_arrival "[$gate getName]/CLK" $slow_corner]
    set clock [expr {[string match u_axi_regs.* [$gate getName]] ? "clk_axi" : "clk_core"}]
    set late [expr {$gated_mean - [dict get $free_mean $clock]}]

    # A branch left early gets delay buffers below, and one left late stays
    # so, which is why lateness counts twice.
    set best [$clock_iterm getNet]
    set best_error [expr {$late > 0 ? 2 * $late : -$late}]
    set best_residual $late
    set net $best
    set inverted 0
    while {[llength [set parent [clock_parent $net]]]} {
        lassign $parent driver input inverts
        if {[string match clk_core_* [$driver getName]]} break
        set inverted [expr {$inverted ^ $inverts}]
        set net $input
        if {$inverted} continue
        set input_pin "[$driver getName]/A"
        set saving [expr {$gate_arrival - [latest_arrival $input_pin $slow_corner]}]
        set residual [expr {$late - $saving}]
        set error [expr {$residual > 0 ? 2 * $residual : -$residual}]
        if {$error < $best_error} {
            set best $net
            set best_error $error
            set best_residual $residual
        }
    }
    if {$best ne [$clock_iterm getNet]} {
        $clock_iterm disconnect
        $clock_iterm connect $best
        dict set hung_nets [$best getName] 1
        incr moved
    }
    puts [format "Clock gate %s: %d registers %.3f ns late, on %s, %+.3f ns left" \
              [$gate getName] [llength $pins] $late [$best getName] $best_residual]
}
puts "Clock gates moved up the tree: $moved of [llength $gates]"

# ============================================================================
# Gate feeds
# ============================================================================
# Gates hung on the centre net or on the two levels below it loaded those
# nets with a wire to every gate, which slowed the centre buffer by 0.5 ns
# for every sink (0.77 ns of slew). These gates are fed instead by one buffer
# for each region, driven from the root net and placed among its gates. Their
# clock then comes early, and the delay buffers below make up for it.
# Deeper branches fare the same: two covariance gates on a fourth-level net
# gave it 0.5 ns of slew and made the registers region below it the latest
# of the clock. Every gate hung on a branch net above the leaves is fed. The
# deeper ones get a feed of their own, because their wires on the region's
# feed made its 14 gates 0.04 ns later.
set root_net   [$block findNet clk_core_root_net]
set centre_net [$block findNet clk_core_centre_net]
set feeds [dict create]
foreach gate $gates {
    set net [[$gate findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    if {![regexp {^(clk_core_centre_net|clknet_(\d+)_\d+_\S*clk_core_centre_net)$} [$net getName]]} continue
    set deep [regexp {^clknet_([3-9]|\d\d)_} [$net getName]]
    set group [$gate getGroup]
    dict lappend feeds [list [expr {$group eq "NULL" ? "" : [$group getName]}] $deep] $gate
}
dict for {feed_key members} $feeds {
    set group_name [lindex $feed_key 0]
    set sum_x 0.0
    set sum_y 0.0
    set loads {}
    foreach gate $members {
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        $iterm connect $centre_net
        lassign [$gate getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend loads "[$gate getName]/CLK"
    }
    set x [expr {$sum_x / [llength $members] / $dbu}]
    set y [expr {$sum_y / [llength $members] / $dbu}]
    set feed [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $loads] \
                  -location [list $x $y] -buffer_name clk_core_feed -net_name clk_core_feed]
    set feed_inst [$block findInst [get_full_name $feed]]
    set input [$feed_inst findITerm A]
    $input disconnect
    $input connect $root_net
    if {$group_name ne ""} { [$block findGroup $group_name] addInst $feed_inst }
    set_dont_touch $feed
    puts [format "Gate feed %s: %d gates at (%.0f, %.0f) um" [get_full_name $feed] [llength $members] $x $y]
}
# ============================================================================
# Feed split
# ============================================================================
# With a gate for every word of the solver, two feeds took 27 and 31 gates
# spread over their regions, and the gates at the far end of each wire came
# 0.15 ns after the rest. A feed with more than 16 gates is split in two by
# halving the larger side of their bounding box, each half fed at its centre.
# Feeds of eight gates at most put eight more buffers on the root net, which
# made the root 0.17 ns and the whole tree 0.23 ns later.
proc split_gates {gates limit} {
    if {[llength $gates] <= $limit} { return [list $gates] }
    set xs {}
    set ys {}
    foreach gate $gates {
        lassign [$gate getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set keyed {}
    foreach gate $gates x $xs y $ys { lappend keyed [list [expr {$wide ? $x : $y}] $gate] }
    set sorted {}
    foreach entry [lsort -integer -index 0 $keyed] { lappend sorted [lindex $entry 1] }
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_gates [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                   [split_gates [lrange $sorted $half end] $limit]]
}

foreach feed_inst [$block getInsts] {
    if {![string match clk_core_feed* [$feed_inst getName]]} continue
    set feed_gates {}
    foreach iterm [[[$feed_inst findITerm X] getNet] getITerms] {
        if {[$iterm getIoType] eq "INPUT"} { lappend feed_gates [$iterm getInst] }
    }
    set parts [split_gates $feed_gates 16]
    if {[llength $parts] < 2} continue
    set group [$feed_inst getGroup]
    foreach part $parts {
        set sum_x 0.0
        set sum_y 0.0
        set loads {}
        foreach gate $part {
            set iterm [$gate findITerm CLK]
            $iterm disconnect
            $iterm connect $centre_net
            lassign [$gate getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend loads "[$gate getName]/CLK"
        }
        set x [expr {$sum_x / [llength $part] / $dbu}]
        set y [expr {$sum_y / [llength $part] / $dbu}]
        set feed [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $loads] \
                      -location [list $x $y] -buffer_name clk_core_feed -net_name clk_core_feed]
        set part_inst [$block findInst [get_full_name $feed]]
        set input [$part_inst findITerm A]
        $input disconnect
        $input connect $root_net
        if {$group ne "NULL"} { $group addInst $part_inst }
        set_dont_touch $feed
        puts [format "Feed split %s: %d gates at (%.0f, %.0f) um" [get_full_name $feed] [llength $part] $x $y]
    }
    unset_dont_touch [get_cells [$feed_inst getName]]
    set feed_net [[$feed_inst findITerm X] getNet]
    odb::dbInst_destroy $feed_inst
    odb::dbNet_destroy $feed_net
}
estimate_parasitics -placement

# Feed root
# The feeds across the die loaded the root net with 0.47 pF, at 0.7 ns of
# slew, which made every free register 0.2 to 0.3 ns later. Buffers beside
# the root, on the clock input itself, drive the feeds instead, so the gated
# branches keep one buffer ahead of their feed. Behind the root they made
# them 0.35 ns late (skew 1.42 ns).
set feed_loads {}
foreach iterm [$root_net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {![string match clk_core_feed* [[$iterm getInst] getName]]} continue
    lappend feed_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
if {[llength $feed_loads] > 1} {
    set feed_cells [get_cells [lmap load $feed_loads { lindex [split $load /] 0 }]]
    unset_dont_touch $feed_cells
    lassign [[$block findInst clk_core_root] getLocation] root_x root_y
    set clock_input [[[$block findInst clk_core_root] findITerm A] getNet]

    # One buffer for the west feeds and one for the east, since one for all
    # of them and the gates hung below gave 0.761 ns of slew at ss.
    set feed_xs [lsort -real [lmap load $feed_loads {
        lindex [[$block findInst [lindex [split $load /] 0]] getLocation] 0 }]]
    set split_x [lindex $feed_xs [expr {[llength $feed_xs] / 2}]]
    set sides [dict create]
    foreach load $feed_loads {
        set x [lindex [[$block findInst [lindex [split $load /] 0]] getLocation] 0]
        dict lappend sides [expr {$x < $split_x ? "west" : "east"}] $load
    }
    set feed_root_nets [dict create]
    dict for {side loads} $sides {
        set offset [expr {$side eq "west" ? -20 : 20}]
        set feed_root [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins $loads] \
                           -location [list [expr {$root_x / double($dbu) + $offset}] [expr {$root_y / double($dbu) + 20}]] \
                           -buffer_name clk_core_feed_root -net_name clk_core_feed_root]
        set feed_root_inst [$block findInst [get_full_name $feed_root]]
        set feed_input [$feed_root_inst findITerm A]
        $feed_input disconnect
        $feed_input connect $clock_input
        set_dont_touch $feed_root
        set root_net_of_side [[$feed_root_inst findITerm X] getNet]
        foreach load $loads { dict set feed_root_nets [lindex [split $load /] 0] $root_net_of_side }
        puts "Feed root [get_full_name $feed_root]: [llength $loads] $side feeds"
    }
    set_dont_touch $feed_cells
    estimate_parasitics -placement

    # The free registers now come earlier, and gates on the feeds that are
    # late against them hang on the feed root itself, one buffer earlier.
    # Those that come early take delay buffers further below.
    set sample {}
    set index 0
    foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "name == CLK"] {
        if {[string match *sdlclkp* [get_property [$pin instance] ref_name]]} continue
        if {[incr index] % 8 || [dict exists $all_gated [get_full_name $pin]]} continue
        lappend sample [latest_arrival $pin $slow_corner]
    }
    set free_now [expr {[tcl::mathop::+ {*}$sample] / [llength $sample]}]
    set lift_limit 0.05
    set lifted 0
    foreach gate $gates {
        set pins [dict get $gated_pins [$gate getName]]
        if {![llength $pins]} continue
        set clock_net [[$gate findITerm CLK] getNet]
        if {$clock_net eq "NULL" || ![string match clk_core_feed* [$clock_net getName]]} continue
        set late [expr {[mean_arrival $pins $slow_corner] - $free_now}]
        if {$late <= $lift_limit} continue
        set feed_driver [[$clock_net getFirstOutput] getInst]
        if {![dict exists $feed_root_nets [$feed_driver getName]]} continue
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        $iterm connect [dict get $feed_root_nets [$feed_driver getName]]
        incr lifted
        puts [format "Clock gate %s: %.3f ns late, hung on the feed root" [$gate getName] $late]
    }
    puts [format "Free registers at %.3f ns, gates hung on the feed root: %d" $free_now $lifted]
    estimate_parasitics -placement
}

set taken [dict create]
foreach gate $gates {
    set net [[$gate findITerm CLK] getNet]
    if {$net ne "NULL" && [dict exists $hung_nets [$net getName]]} { dict set taken [$net getName] 1 }
}
set hung_nets $taken

# A branch that takes gates also takes their wire, which its cell was not
# sized for. One inv_8 branch gave gates 500 um away 0.83 ns of slew at ss,
# over the limit of 0.75 ns. The driver of every such branch is swapped for
# the strongest cell of its kind.
foreach name [dict keys $hung_nets] {
    set parent [clock_parent [$block findNet $name]]
    if {![llength $parent]} continue
    set driver [lindex $parent 0]
    set master [[$driver getMaster] getName]
    set strongest [regsub {_\d+$} $master _16]
    if {$strongest eq $master} continue
    replace_cell [get_cells [$driver getName]] $strongest
    puts "Clock branch $name: [$driver getName] from $master to $strongest"
}
estimate_parasitics -placement

# The clk_axi gates still come late from the root itself, so the free
# registers of clk_axi get buffers at the root instead, one at a time,
# until they are no earlier than the latest gated branch.
set axi_net [[$block findBTerm clk_axi] getNet]
set axi_latest 0.0
foreach gate $gates {
    if {![string match u_axi_regs.* [$gate getName]]} continue
    set axi_latest [expr {max($axi_latest, [mean_arrival [dict get $gated_pins [$gate getName]] $slow_corner])}]
}
for {set step 0} {$step < 8} {incr step} {
    set free_loads {}
    foreach iterm [$axi_net getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} continue
        lappend free_loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set free_pins {}
    foreach load $free_loads { lappend free_pins {*}[tree_registers [[[$block findInst [lindex [split $load /] 0]] findITerm A] getNet]] }
    set free_arrival [mean_arrival [lrange $free_pins 0 63] $slow_corner]
    puts [format "clk_axi: free registers at %.3f ns, latest gated branch at %.3f ns" $free_arrival $axi_latest]
    if {$free_arrival >= $axi_latest - 0.15} break
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins $free_loads] \
        -buffer_name clk_axi_delay -net_name clk_axi_delay
    estimate_parasitics -placement
}

# The clk_axi pin itself drives the gates and delay buffers across the
# register region, with 0.89 ns of slew at ss. One buffer at the pin drives
# them all and delays every clk_axi register alike.
set axi_pin [[lindex [[$block findBTerm clk_axi] getBPins] 0] getBBox]
insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -net [get_nets [$axi_net getName]] \
    -location [list [expr {([$axi_pin xMin] + [$axi_pin xMax]) / 2.0 / $dbu}] \
                    [expr {([$axi_pin yMin] + [$axi_pin yMax]) / 2.0 / $dbu}]] \
    -buffer_name clk_axi_root -net_name clk_axi_root
estimate_parasitics -placement
dict set free_mean clk_axi [mean_arrival [lrange $free_pins 0 63] $slow_corner]

# Gated branches that now come early get buffers ahead of their gate. Early
# counts against the mean of all registers of the clock, gated ones included,
# because the port budgets count from that mean and the late gated branches
# of the solver and the result queue lift it above the free registers.
# Buffers go in until a branch is less than 0.05 ns early. At 0.15 ns the
# result queue's entries stayed the earliest sinks, 0.33 ns ahead of the
# median once extracted, with a gate for every solver word.
foreach clock {clk_core clk_axi} {
    set sample {}
    set index 0
    foreach pin [get_pins -of_objects [all_registers -clock $clock -edge_triggered] -filter "name == CLK"] {
        if {[string match *sdlclkp* [get_property [$pin instance] ref_name]]} continue
        if {[incr index] % 8} continue
        lappend sample [latest_arrival $pin $slow_corner]
    }
    dict set clock_mean $clock [expr {max([dict get $free_mean $clock], [tcl::mathop::+ {*}$sample] / [llength $sample])}]
    puts [format "%s: free registers at %.3f ns, all registers at %.3f ns" \
              $clock [dict get $free_mean $clock] [dict get $clock_mean $clock]]
}
foreach gate $gates {
    set pins [dict get $gated_pins [$gate getName]]
    if {![llength $pins]} continue
    set clock [expr {[string match u_axi_regs.* [$gate getName]] ? "clk_axi" : "clk_core"}]
    for {set step 0} {$step < 6} {incr step} {
        set early [expr {[dict get $clock_mean $clock] - [mean_arrival $pins $slow_corner]}]
        if {$early < 0.05} break
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins "[$gate getName]/CLK"] \
            -buffer_name clock_gate_delay -net_name clock_gate_delay
        estimate_parasitics -placement
    }
    puts [format "Clock gate %s: %d delay buffers, %.3f ns early" [$gate getName] $step $early]
}

# ============================================================================
# SRAM clock pins
# ============================================================================
# Each SRAM clock pin hangs, behind its clock gate and mostly one buffer, on
# a free-running leaf net chosen so that the macro is clocked just after
# every register that captures its read data. The gate and the buffer stand
# at the leaf's driver, and the buffer drives the long wire.
# The read data is held only until the macro's next rising edge, and the
# macro's model cannot show that hold.

# Capture registers by antenna, bank and port, by their RTL names
set captures [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {^g_antenna\[(\d)\]\.u_antenna_buffer\.capture(\d)\[(\d)\]\[\d+\]} $name -> antenna port bank]} {
        dict lappend captures "$antenna $bank $port" $inst
    }
}

# Late arrival of the rising clock edge at a pin of either polarity
proc rising_arrival {pin_name corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin_name]
    if {[regexp {\(clk_core \^\) r [-0-9.]+:(-?[0-9][0-9.]*)} $text -> late]} { return $late }
    if {[regexp {\(clk_core \^\) r ---:--- f [-0-9.]+:(-?[0-9][0-9.]*)} $text -> late]} { return $late }
    error "post_cts.tcl: no rising clk_core arrival at $pin_name"
}

# Leaf nets of clk_core outside every gated branch, with the place of their
# driver and the arrival at their registers
set leaves [dict create]
set branches [dict create]
set inverted_branches [dict create]
foreach inst [$block getInsts] {
    if {![regexp {__s(e?df)} [[$inst getMaster] getName]]} continue
    if {[dict exists $all_gated [string map {\\ ""} "[$inst getName]/CLK"]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} continue
    set parent [clock_parent $net]
    if {![llength $parent]} continue
    set driver [lindex $parent 0]
    if {[string match u_axi_regs.* [$inst getName]] || [string match *clk_axi* [$net getName]]} continue
    lassign [$driver getLocation] x y
    dict set leaves [$net getName] [list $net $x $y [latest_arrival "[$inst getName]/CLK" $slow_corner]]

    # The leaves beside the far clock pins of the southern macros belong to
    # the registers region and come 0.15 ns after the rest, so no leaf there
    # was early enough, and a leaf 800 um away brought the macro 0.4 ns
    # after its captures. The branch nets above each leaf with the leaves'
    # polarity are kept as well, taken at the input of the cell that they
    # feed on the way down, and a branch net is taken where it costs less
    # than the best leaf. The clock gate ahead of each macro's buffer makes
    # the leaves too late for more macros.
    set branch $net
    set inverted 0
    while {[llength [set parent [clock_parent $branch]]]} {
        lassign $parent branch_driver branch_input inverts
        if {[string match clk_core_* [$branch_driver getName]]} break
        set inverted [expr {$inverted ^ $inverts}]
        set branch $branch_input
        set key [$branch_driver getName]
        if {$inverted} {
            if {![dict exists $inverted_branches $key]} {
                lassign [$branch_driver getLocation] x y
                dict set inverted_branches $key [list $branch $x $y [rising_arrival "$key/A" $slow_corner]]
            }
            continue
        }
        if {[dict exists $branches $key]} break
        lassign [$branch_driver getLocation] x y
        dict set branches $key [list $branch $x $y [latest_arrival "$key/A" $slow_corner]]
    }
}

# The buffer and its wire take about 0.28 ns and 0.25 ns/mm at ss on these
# estimates (0.31 ns at 110 um, 0.50 ns at 874 um), and the gate ahead of the
# buffer about 0.35 ns (0.3 ns by the library's table, 0.05 ns more in the
# first layout with the gates). The leaf is picked for the macro to come
# 0.15 ns after its latest capture register, with a small charge on
# distance, because a long wire is foretold less well. Extracted, the macros
# came 0.05 to 0.11 ns nearer their registers than these estimates. The aim
# was 0.2 ns until the gates came, and it then put the latest macro 0.637 ns
# after the earliest sink.
# A macro within 0.2 mm of a leaf's driver may instead take its gate alone,
# without the buffer, at about 0.35 ns and 1.2 ns/mm (library table, with
# the wire's capacitance as the gate's load), where that comes nearer the
# aim than every buffered choice.
set sram_aim 0.15

# The clk0 pins face the channel and take short wires, so their path is
# mostly cells, which speed up more at ff than the wires of the capture
# leaves. At 0.13 to 0.16 ns after their capture registers at ss they came
# only -0.008 to 0.037 ns after them at ff on these estimates (run r32c),
# against 0.04 to 0.12 ns for the clk1 pins. The clk0 pins aim 0.2 ns.
set port_aim {0 0.20 1 0.15}

# A gate alone on its macro came 0.100 ns after the capture registers at ss
# but 0.003 ns before them at ff in run r31, because the gate's drive into the
# long wire slows more at ss than the buffer's. Such a macro aims 0.1 ns later.
set ::direct_aim 0.10

# The tree has no net of the leaves' polarity between the third level and
# the last but one, about 0.9 ns apart, so the macros far from the channel
# (the clk1 pins at the die's edges) came 0.25 to 0.4 ns after their capture
# registers. Nets of the other polarity may feed the gate through an
# inverter of its own, and a choice that comes early is made up with delay
# buffers ahead of the gate, about 0.16 ns each. The inverter is counted at
# 0.03 ns: at 0.1 ns the inverted choices came 0.04 to 0.10 ns before their
# foretold time on these estimates (run r32a).
# In run r32b two inverters (clkinv_4) on one branch net made the antenna 3
# capture registers below it 0.04 ns later, and a chain of four delay
# buffers came 0.1 ns later than estimated. The inverter is now a clkinv_2,
# a net takes at most one macro, and a choice takes at most two buffers.
set ::inverter_delay 0.03
set ::pad_delay 0.16

# A buffer carries its macro at most 1.5 mm: one 1.84 mm from its macro
# gave the clock pin 0.761 ns of slew at ss, over the limit of 0.75 ns.
# Words of a choice: net, place, arrival, distance in um, macro arrival,
# direct, inverted, delay buffers.
proc pick_leaf {leaves x0 y0 earliest dbu {direct 0} {inverted 0}} {
    set best {}
    set best_cost 1e12
    set extra [expr {$inverted ? $::inverter_delay : 0.0}]
    dict for {name record} $leaves {
        lassign $record net x y arrival
        set distance [expr {(abs($x - $x0) + abs($y - $y0)) / double($dbu) / 1000.0}]
        if {$direct} {
            if {$distance > 0.2} continue
            set macro [expr {$arrival + 0.35 + 1.2 * $distance}]
        } else {
            if {$distance > 1.5} continue
            set macro [expr {$arrival + $extra + 0.35 + 0.28 + 0.25 * $distance}]
        }
        set floor [expr {$earliest + ($direct ? $::direct_aim : 0.0)}]
        for {set pads 0} {$pads <= ($direct ? 0 : 2)} {incr pads} {
            set landing [expr {$macro + $pads * $::pad_delay}]
            if {$landing < $floor} continue
            set cost [expr {$landing - $earliest + 0.1 * $distance + 0.05 * $pads}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $net $x $y $arrival [expr {$distance * 1000}] $landing $direct $inverted $pads]
            }
            break
        }
    }
    return $best
}

# Cost of a choice as pick_leaf counts it
proc leaf_cost {choice earliest} {
    return [expr {[lindex $choice 5] - $earliest + 0.1 * [lindex $choice 4] / 1000.0 + 0.05 * [lindex $choice 8]}]
}

set hung 0
set hangs {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin gate_name
    set inst [$block findInst $inst_name]
    set gate [$block findInst $gate_name]
    regexp {^g_antenna\[(\d)\]\..*g_bank\[(\d)\]} [string map {\\ ""} $inst_name] -> antenna bank
    set port [string index $pin end]
    if {![dict exists $captures "$antenna $bank $port"]} { error "post_cts.tcl: no capture registers for $inst_name/$pin" }
    set latest -1.0
    foreach cell [dict get $captures "$antenna $bank $port"] {
        set latest [expr {max($latest, [latest_arrival "[$cell getName]/CLK" $slow_corner])}]
    }

    set box [[$inst findITerm $pin] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set earliest [expr {$latest + [dict get $port_aim $port]}]
    set choice [pick_leaf $leaves $pin_x $pin_y $earliest $dbu]
    if {![llength $choice]} { error "post_cts.tcl: no leaf net late enough for $inst_name/$pin" }
    foreach option [list [pick_leaf $leaves $pin_x $pin_y $earliest $dbu 1] \
                         [pick_leaf $branches $pin_x $pin_y $earliest $dbu] \
                         [pick_leaf $inverted_branches $pin_x $pin_y $earliest $dbu 0 1]] {
        if {[llength $option] && [leaf_cost $option $earliest] < [leaf_cost $choice $earliest]} {
            set choice $option
        }
    }
    lassign $choice leaf leaf_x leaf_y leaf_arrival distance macro direct inverted pads
    foreach table {leaves branches inverted_branches} {
        dict for {key record} [set $table] {
            if {[lindex $record 0] eq $leaf} { dict unset $table $key }
        }
    }

    $gate setLocation $leaf_x $leaf_y
    if {$inverted} {
        set inverter [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkinv_2] sram_clock_invert_$hung]
        $inverter setLocation $leaf_x $leaf_y
        $inverter setPlacementStatus PLACED
        [$inverter findITerm A] connect $leaf
        set inverted_net [odb::dbNet_create $block sram_clock_inverted_$hung]
        $inverted_net setSigType CLOCK
        [$inverter findITerm Y] connect $inverted_net
        [$gate findITerm CLK] connect $inverted_net
        set_dont_touch [get_cells sram_clock_invert_$hung]
    } else {
        [$gate findITerm CLK] connect $leaf
    }
    for {set pad 0} {$pad < $pads} {incr pad} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins "$gate_name/CLK"] \
            -location [list [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}]] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay
    }
    set buffer_name ""
    if {!$direct} {
        set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins [get_pins "$inst_name/$pin"] \
                        -location [list [expr {$leaf_x / double($dbu)}] [expr {$leaf_y / double($dbu)}]] \
                        -buffer_name sram_clock -net_name sram_clock]
        set buffer_name [get_full_name $buffer]
    }
    puts [format "SRAM clock: %s/%s on %s at %.0f um, leaf %.3f ns, capture latest %.3f ns, foretold %.3f ns%s%s%s" \
              $inst_name $pin [$leaf getName] $distance $leaf_arrival $latest $macro \
              [expr {$direct ? ", no buffer" : ""}] [expr {$inverted ? ", inverted" : ""}] \
              [expr {$pads ? ", $pads delay buffers" : ""}]]
    lappend hangs [list "$inst_name/$pin" $buffer_name $latest $choice $pin_x $pin_y $gate_name "$antenna $bank $port"]
    incr hung
}

# Gate input to a leaf net, gate and buffer at its driver
proc hang_gate {block gate_name buffer_name choice} {
    lassign $choice net x y
    set gate [$block findInst $gate_name]
    set input [$gate findITerm CLK]
    $input disconnect
    $input connect $net
    $gate setLocation $x $y
    if {$buffer_name ne ""} { [$block findInst $buffer_name] setLocation $x $y }
}

# A macro that comes more than 0.1 ns from its aim takes a second leaf, with
# the aim moved by that error, and keeps whichever leaf comes nearer the aim
# without coming less than 0.1 ns after its capture registers. Branch nets
# are left out here: one taken as a second choice put its macro 0.175 ns
# before its capture registers once extracted.
estimate_parasitics -placement
set moves {}
for {set index 0} {$index < [llength $hangs]} {incr index} {
    lassign [lindex $hangs $index] macro_pin buffer_name latest choice pin_x pin_y gate_name key
    set sram_aim [dict get $port_aim [lindex $key 2]]
    set before [latest_arrival $macro_pin $slow_corner]
    set error [expr {$before - $latest - $sram_aim}]
    puts [format "SRAM clock: %s %+.3f ns from its aim, %.3f ns foretold" $macro_pin $error [expr {[lindex $choice 5] - $latest - $sram_aim}]]
    if {abs($error) < 0.1 || [lindex $choice 6] || [lindex $choice 7] || [lindex $choice 8]} continue
    set second [pick_leaf $leaves $pin_x $pin_y [expr {$latest + $sram_aim - $error}] $dbu [lindex $choice 6]]
    if {![llength $second] || [lindex $second 0] eq [lindex $choice 0] || [lindex $second 8]} continue
    hang_gate $block $gate_name $buffer_name $second
    lappend moves [list $index $second $before]
}
estimate_parasitics -placement
set kept 0
foreach move $moves {
    lassign $move index second before
    lassign [lindex $hangs $index] macro_pin buffer_name latest choice pin_x pin_y gate_name key
    set sram_aim [dict get $port_aim [lindex $key 2]]
    set after [latest_arrival $macro_pin $slow_corner]
    set aim [expr {$latest + $sram_aim}]
    if {$after < $latest + 0.1 || abs($after - $aim) >= abs($before - $aim)} {
        hang_gate $block $gate_name $buffer_name $choice
        set after $before
    } else {
        lset hangs $index 3 $second
        incr kept
    }
    puts [format "SRAM clock: %s %.3f ns after its capture registers, %.3f ns on the first leaf" \
              $macro_pin [expr {$after - $latest}] [expr {$before - $latest}]]
}
estimate_parasitics -placement
puts "SRAM clocks on a second leaf: $kept of [llength $moves]"

# Extracted, the macros came 0.05 to 0.07 ns nearer their capture registers
# at ss than on these estimates, and one inverted choice 0.079 ns after its
# registers at ss lagged them by 0.014 ns at ff (run r32b). A macro less
# than 0.03 ns after its capture registers at ff takes one more delay buffer
# ahead of its gate, about 0.16 ns at ss and 0.06 ns at ff.
set fast_corner [[lindex [sta::scenes] end] name]
set padded 0
foreach hang $hangs {
    lassign $hang macro_pin buffer_name latest choice pin_x pin_y gate_name key
    set fast_latest -1.0
    foreach cell [dict get $captures $key] {
        set fast_latest [expr {max($fast_latest, [latest_arrival "[$cell getName]/CLK" $fast_corner])}]
    }
    set fast_lead [expr {[latest_arrival $macro_pin $fast_corner] - $fast_latest}]
    set slow_lead [expr {[latest_arrival $macro_pin $slow_corner] - $latest}]
    if {$fast_lead < 0.03} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins "$gate_name/CLK"] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay
        incr padded
    }
    puts [format "SRAM clock: %s %.3f ns after its capture registers at ss, %.3f ns at ff%s" \
              $macro_pin $slow_lead $fast_lead [expr {$fast_lead < 0.03 ? ", one more delay buffer" : ""}]]
}
estimate_parasitics -placement
puts "SRAM clocks with one more delay buffer for ff: $padded"
foreach hang $hangs {
    if {[lindex $hang 1] ne ""} { set_dont_touch [get_cells [lindex $hang 1]] }
}
if {$hung != 16} { error "post_cts.tcl: $hung SRAM clock pins hung, not 16" }
detailed_placement

# ============================================================================
# Constraints with the built tree
# ============================================================================
# Port budgets count from the mean clock arrival, which exists only now. The
# flow keeps scan_en free, so that shift paths get hold repair.
source $::env(FUNCTIONAL_SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ============================================================================
# Timing repair
# ============================================================================
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement

# ============================================================================
# Balance on global routes
# ============================================================================
# The placement estimates put the gated branches of the solver region 0.15
# to 0.3 ns earlier than extraction and those of the other regions within
# 0.1 ns, so the balance above left some branches 0.26 ns early and others
# 0.2 ns late once extracted (run r32d). Estimates on global routes came
# within 0.041 ns of extraction on that layout (standard deviation over
# every sink), against 0.096 ns for placement estimates on the layout of run
# r31. The clock is routed globally once the tree and the repair stand, and
# the branches and leaves are judged once more. The routing stage routes
# every net again.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
# The clock-tree stage is not given the routing layers, so those of the
# settings are repeated here.
set_routing_layers -signal met1-met4
set_routing_layers -clock  met3-met4
global_route
estimate_parasitics -global_routing

# Mean of the early and late arrival of the rising edge, as the port
# budgets and the clock-tree report count it
proc mean_rising {pin_name corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin_name]
    if {![regexp {\(clk_core \^\) r (-?[0-9][0-9.]*):(-?[0-9][0-9.]*)} $text -> early late]} {
        error "post_cts.tcl: no rising clk_core arrival at $pin_name"
    }
    return [expr {($early + $late) / 2.0}]
}

# Register clock pins of clk_core, gates and macros aside
proc core_register_pins {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "name == CLK"] {
        if {[string match *sdlclkp* [get_property [$pin instance] ref_name]]} continue
        lappend pins [get_full_name $pin]
    }
    return $pins
}

# Mean, earliest and latest arrival of every clk_core register and macro
proc core_spread {corner} {
    set times [lmap pin [core_register_pins] { mean_rising $pin $corner }]
    foreach entry $::sram_clock_pins {
        lappend times [mean_rising "[lindex $entry 0]/[lindex $entry 1]" $corner]
    }
    return [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
                 [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
puts [format "Global routes, before: clk_core mean %.3f ns, earliest %.3f ns, latest %.3f ns" {*}[core_spread $slow_corner]]

set capture_cells [dict create]
dict for {key cells} $captures {
    foreach cell $cells { dict set capture_cells [$cell getName] $key }
}

# A gated branch more than 0.1 ns early takes a delay buffer ahead of its
# gate, and one more than 0.12 ns late gives one back where it has one. A
# free leaf more than 0.12 ns early takes a delay buffer ahead of its
# driver. A leaf that carries an SRAM gate keeps its time, and so does one
# whose capture registers would come within 0.2 ns of the latest capture
# register of their port, against which the macro was hung. Both are judged
# twice, because each buffer moves the mean.
for {set round 1} {$round <= 2} {incr round} {
    set reference [lindex [core_spread $slow_corner] 0]
    set port_latest [dict create]
    dict for {key cells} $captures {
        dict set port_latest $key [tcl::mathfunc::max {*}[lmap cell $cells { mean_rising "[$cell getName]/CLK" $slow_corner }]]
    }
    set lifted 0
    set lowered 0
    foreach gate $gates {
        set pins [dict get $gated_pins [$gate getName]]
        if {![llength $pins] || [string match u_axi_regs.* [$gate getName]]} continue
        set total 0.0
        foreach pin $pins { set total [expr {$total + [mean_rising $pin $slow_corner]}] }
        set early [expr {$reference - $total / [llength $pins]}]
        set clock_iterm [$gate findITerm CLK]
        if {$early > 0.10} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins "[$gate getName]/CLK"] \
                -buffer_name clock_gate_delay -net_name clock_gate_delay
            incr lifted
            puts [format "Clock gate %s: %.3f ns early on global routes, one more delay buffer" [$gate getName] $early]
        } elseif {$early < -0.12} {
            set delay_net [$clock_iterm getNet]
            set delay [[$delay_net getFirstOutput] getInst]
            if {![string match clock_gate_delay* [$delay getName]] || [llength [$delay_net getITerms]] != 2} continue
            set input_net [[$delay findITerm A] getNet]
            $clock_iterm disconnect
            [$delay findITerm A] disconnect
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $delay_net
            $clock_iterm connect $input_net
            incr lowered
            puts [format "Clock gate %s: %.3f ns late on global routes, one delay buffer less" [$gate getName] [expr {-$early}]]
        }
    }

    set leaf_nets [dict create]
    foreach pin [core_register_pins] {
        if {[dict exists $all_gated $pin]} continue
        set iterm [sta::sta_to_db_pin [get_pins $pin]]
        set net [$iterm getNet]
        dict lappend leaf_nets [$net getName] $pin
    }
    set leaf_lifts 0
    dict for {name pins} $leaf_nets {
        set net [$block findNet $name]
        set plain 1
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {__s(e?df)} [[$inst getMaster] getName]]} {
                set plain 0
                break
            }
            if {[dict exists $capture_cells [$inst getName]]} {
                set key [dict get $capture_cells [$inst getName]]
                if {[mean_rising "[$inst getName]/CLK" $slow_corner] + 0.2 > [dict get $port_latest $key]} {
                    set plain 0
                    break
                }
            }
        }
        set parent [clock_parent $net]
        if {!$plain || ![llength $parent] || [string match clk_core_* [[lindex $parent 0] getName]]} continue
        set total 0.0
        foreach pin $pins { set total [expr {$total + [mean_rising $pin $slow_corner]}] }
        set early [expr {$reference - $total / [llength $pins]}]
        if {$early <= 0.12} continue
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins "[[lindex $parent 0] getName]/A"] \
            -buffer_name clock_leaf_delay -net_name clock_leaf_delay
        incr leaf_lifts
    }
    puts "Global routes, round $round: gates with one more delay buffer $lifted, with one less $lowered, leaves with a delay buffer $leaf_lifts"
    detailed_placement
    estimate_parasitics -global_routing
}

# The macros against their capture registers on global routes. A macro
# that comes before its capture registers at ff takes one more delay buffer.
set fast_corner [[lindex [sta::scenes] end] name]
foreach hang $hangs {
    lassign $hang macro_pin buffer_name latest choice pin_x pin_y gate_name key
    set leads {}
    foreach corner [list $slow_corner $fast_corner] {
        set capture_latest -1.0
        foreach cell [dict get $captures $key] {
            set capture_latest [expr {max($capture_latest, [mean_rising "[$cell getName]/CLK" $corner])}]
        }
        lappend leads [expr {[mean_rising $macro_pin $corner] - $capture_latest}]
    }
    if {[lindex $leads 1] < 0.0} {
        insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_2 -load_pins [get_pins "$gate_name/CLK"] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay
    }
    puts [format "SRAM clock on global routes: %s %.3f ns after its capture registers at ss, %.3f ns at ff%s" \
              $macro_pin {*}$leads [expr {[lindex $leads 1] < 0.0 ? ", one more delay buffer" : ""}]]
}
detailed_placement
estimate_parasitics -global_routing

# ============================================================================
# Latest macros
# ============================================================================
# In run r32e the latest macro came 0.027 ns over the insertion limit once
# extracted. Above it and two more of the latest macros the tree builder
# had left an inv_6 on the third level. Swapped for an inv_16 on that run's
# extracted layout, it brought those three macros 0.11 ns earlier and left
# every other sink as it was. Each tree cell from the third level down on
# the path of a macro later than the ceiling below (global routes, ss) is
# tried at the strongest size of its kind. It is kept where the macros come
# less far over the ceiling in sum, no sink comes later than the latest
# before, the skew stays within 0.5 ns or its value before, and every macro
# still comes at least 0.02 ns after its capture registers at ff. Judged on
# the latest sink alone, no cell was kept, because three macros came within
# 0.003 ns of it. The first two levels feed both halves of the die and stay
# as built.
set macro_ceiling 3.44

# Top of the cells that belong to one macro alone, ahead of its gate
proc gate_hook {block gate_name} {
    set iterm [[$block findInst $gate_name] findITerm CLK]
    while {1} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^sram_clock_(delay|invert_)} [$inst getName]]} break
        set iterm [$inst findITerm A]
    }
    return $iterm
}

# Least lead of any macro over its capture registers at one corner
proc least_lead {hangs captures corner} {
    set least 1.0
    foreach hang $hangs {
        lassign $hang macro_pin buffer_name latest choice pin_x pin_y gate_name key
        set capture_latest -1.0
        foreach cell [dict get $captures $key] {
            set capture_latest [expr {max($capture_latest, [mean_rising "[$cell getName]/CLK" $corner])}]
        }
        set least [expr {min($least, [mean_rising $macro_pin $corner] - $capture_latest)}]
    }
    return $least
}

# Sum of the macros' arrivals over the ceiling at ss
proc macro_excess {hangs ceiling corner} {
    set excess 0.0
    foreach hang $hangs {
        set excess [expr {$excess + max(0.0, [mean_rising [lindex $hang 0] $corner] - $ceiling)}]
    }
    return $excess
}

lassign [core_spread $slow_corner] mean earliest latest
set least [least_lead $hangs $captures $fast_corner]
set excess [macro_excess $hangs $macro_ceiling $slow_corner]
set tried [dict create]
set resized 0
foreach hang $hangs {
    lassign $hang macro_pin buffer_name capture choice pin_x pin_y gate_name key
    set arrival [mean_rising $macro_pin $slow_corner]
    if {$arrival <= $macro_ceiling} continue
    set path {}
    set net [[gate_hook $block $gate_name] getNet]
    while {[llength [set parent [clock_parent $net]]]} {
        lassign $parent driver net
        if {[string match clk_core_* [$driver getName]]} break
        if {[regexp {^clkbuf_(\d+)_} [$driver getName] -> level] && $level >= 3} {
            set path [linsert $path 0 $driver]
        }
    }
    foreach driver $path {
        set name [$driver getName]
        if {[dict exists $tried $name]} continue
        dict set tried $name 1
        set master [[$driver getMaster] getName]
        set strongest [regsub {_\d+$} $master _16]
        if {$strongest eq $master} continue
        replace_cell [get_cells $name] $strongest
        estimate_parasitics -global_routing
        lassign [core_spread $slow_corner] mean_now earliest_now latest_now
        set least_now [least_lead $hangs $captures $fast_corner]
        set excess_now [macro_excess $hangs $macro_ceiling $slow_corner]
        set keep [expr {$excess_now < $excess - 0.005 && $latest_now <= $latest + 0.001 \
                        && $latest_now - $earliest_now <= max(0.5, $latest - $earliest) \
                        && $least_now >= min($least, 0.02)}]
        puts [format "Latest macro %s at %.3f ns: %s from %s to %s, clk_core %.3f to %.3f ns, %.3f ns over the ceiling, least lead at ff %.3f ns, %s" \
                  $macro_pin $arrival $name $master $strongest $earliest_now $latest_now $excess_now $least_now \
                  [expr {$keep ? "kept" : "undone"}]]
        if {$keep} {
            set earliest $earliest_now
            set latest $latest_now
            set least $least_now
            set excess $excess_now
            incr resized
        } else {
            replace_cell [get_cells $name] $master
            estimate_parasitics -global_routing
        }
    }
}
puts "Tree cells above the latest macros resized: $resized"

# ============================================================================
# Spare clusters
# ============================================================================
# The clusters are placed once the tree stands and is balanced, so that the
# tree is built and judged for the logic alone. Their flops then hang on the
# nearest free leaf of their clock, or on a leaf of their own, and the
# legalization below places them.
source $::env(FLOW_SETTINGS_DIR)/spares.tcl
spare_splice $block [spare_clusters $block [spare_sites $block]]
detailed_placement
estimate_parasitics -global_routing
spare_clocks $block $slow_corner
detailed_placement
estimate_parasitics -global_routing
puts [format "Global routes, after: clk_core mean %.3f ns, earliest %.3f ns, latest %.3f ns" {*}[core_spread $slow_corner]]
set ranked [lsort -real -index 1 [lmap pin [core_register_pins] { list $pin [mean_rising $pin $slow_corner] }]]
foreach entry [lrange $ranked 0 4] { puts [format "Global routes, earliest register: %s %.3f ns" {*}$entry] }
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
