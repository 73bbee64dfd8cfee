# ============================================================================
# spares.tcl
# Spare cell clusters placed among the logic
# ============================================================================
# Clusters are placed once the clock tree is built and balanced, so that the
# cover counts the buffers of placement, the tree and its repair, and the
# tree is built for the logic alone. Spare flops are scan flops, each spliced
# into the chain of its clock next to its nearest flop, and each joins the
# nearest free leaf of its clock, or a leaf of its own where none is near.
# Gate inputs and flop data inputs are tied low by the cluster's own tie
# cell. The radius leaves 50 um for cells that later stages add or move.

set ::spare_core_radius 350.0
set ::spare_axi_radius  170.0
set ::spare_leaf_reach  100.0

set ::spare_sets [dict create \
    core {
        sdfxtp_1 clk_core  inv_2 - nand2_1 - nand2_1 - nor2_1 - a21oi_1 - o21ai_0 -
        diode_2 - conb_1 -
    } \
    axi {
        sdfxtp_1 clk_axi  sdfxtp_1 clk_axi  sdfxtp_1 clk_core
        inv_2 - inv_2 - nand2_1 - nand2_1 - nor2_1 - nor2_1 - nor2_1 - and2_1 -
        a21oi_1 - o21ai_0 - o21ai_0 - mux2i_1 - a21o_1 - a21o_1 - a22oi_1 -
        diode_2 - conb_1 -
    }]

# ============================================================================
# Logic to cover
# ============================================================================
# Port repeaters, taps, ties and the spares themselves are left out. The
# scan swap left each flop's clock root in the property scan_clock. Later
# repair puts buffers where no cell stood before, up to 550 um from any
# cluster in the south-east corner in run r35, so points every 20 um along
# every eighth row are covered as well.
proc ::spare_points {block path} {
    set dbu [$block getDbUnitsPerMicron]
    set points [open $path w]
    set index 0
    foreach row [$block getRows] {
        if {[incr index] % 8} continue
        set box [$row getBBox]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        for {set x [expr {[$box xMin] / double($dbu) + 10.0}]} {$x < [$box xMax] / double($dbu)} {set x [expr {$x + 20.0}]} {
            puts $points [format "area %.3f %.3f" $x $y]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set name [$inst getName]
        if {[regexp {tapvpwrvgnd|conb|__fill|__decap} [$master getName]]} continue
        if {[regexp {^(input|output)\d|^spare_} $name]} continue
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        puts $points [format "logic %.3f %.3f" $x $y]
        set property [odb::dbStringProperty_find $inst scan_clock]
        if {$property ne "NULL" && [$property getValue] eq "clk_axi"} {
            puts $points [format "axi %.3f %.3f" $x $y]
        }
    }
    close $points
}

# ============================================================================
# Clusters
# ============================================================================
# The cells of a cluster stand in rows of about 25 um from the site, and
# detailed placement legalizes them there. Returns the new spare flops.
proc ::spare_clusters {block sites_path} {
    set db  [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]

    # Port buffering has moved the scan enable's loads behind a repeater, so
    # the net is taken from a scan flop.
    set scan_enable "NULL"
    foreach inst [$block getInsts] {
        if {[regexp {__sdfxtp} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
            set scan_enable [[$inst findITerm SCE] getNet]
            break
        }
    }
    if {$scan_enable eq "NULL"} { error "spares.tcl: no scan flop gives the scan enable net" }

    set list [open $::env(RESULTS_DIR)/spares.tsv w]
    puts $list "# cluster instance master clock"
    set flops {}
    set cluster 0
    set sites [open $sites_path]
    while {[gets $sites line] >= 0} {
        lassign $line kind site_x site_y
        set tie_net [odb::dbNet_create $block [format "spare_%02d_tie" $cluster]]
        set offset_x 0.0
        set offset_y 0.0
        set index 0
        foreach {cell clock} [dict get $::spare_sets $kind] {
            set master [$db findMaster sky130_fd_sc_hd__$cell]
            if {$master eq "NULL"} { error "spares.tcl: no master $cell" }
            set name [format "spare_%02d_%d" $cluster $index]
            set inst [odb::dbInst_create $block $master $name]
            set width [expr {[$master getWidth] / double($dbu)}]
            if {$offset_x + $width > 25.0} {
                set offset_x 0.0
                set offset_y [expr {$offset_y + 2.72}]
            }
            $inst setLocation [expr {round(($site_x + $offset_x) * $dbu)}] \
                [expr {round(($site_y + $offset_y) * $dbu)}]
            $inst setPlacementStatus PLACED
            set offset_x [expr {$offset_x + $width}]

            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                set pin [[$iterm getMTerm] getName]
                if {$cell eq "conb_1"} {
                    if {$pin eq "LO"} { $iterm connect $tie_net }
                } elseif {$clock ne "-"} {
                    switch $pin {
                        SCE { $iterm connect $scan_enable }
                        D   { $iterm connect $tie_net }
                    }
                } elseif {[$iterm isInputSignal] || $pin eq "DIODE"} {
                    $iterm connect $tie_net
                }
            }
            if {$clock ne "-"} {
                odb::dbStringProperty_create $inst scan_clock $clock
                lappend flops $inst
            } else {
                $inst setDoNotTouch 1
            }
            puts $list "$cluster $name sky130_fd_sc_hd__$cell $clock"
            incr index
        }
        $tie_net setDoNotTouch 1
        incr cluster
    }
    close $sites
    close $list
    puts "Spares: $cluster clusters"
    return $flops
}

# ============================================================================
# Cluster sites
# ============================================================================
proc ::spare_sites {block} {
    set points_path $::env(RESULTS_DIR)/spare_points.txt
    set sites_path  $::env(RESULTS_DIR)/spare_sites.txt
    ::spare_points $block $points_path
    set arguments [list --points $points_path --core-radius $::spare_core_radius \
                       --axi-radius $::spare_axi_radius --out $sites_path]
    puts [exec python3 $::env(FLOW_SETTINGS_DIR)/spare_sites.py {*}$arguments]
    return $sites_path
}

# ============================================================================
# Chain splice
# ============================================================================
# A spare flop goes into the chain after the nearest flop of its clock. It
# takes the next flop's shift net, and the next flop takes the spare's output.
proc ::spare_splice {block flops} {
    set dbu  [$block getDbUnitsPerMicron]
    set file [open $::env(RESULTS_DIR)/scan_chains_place.txt]
    set header {}
    set chains [dict create]
    while {[gets $file line] >= 0} {
        if {[string match "#*" $line]} { lappend header $line; continue }
        if {![regexp {^(\d+) \d+ (\S+) (\S+)$} $line -> chain clock name]} {
            error "spares.tcl: cannot read the chain line '$line'"
        }
        dict lappend chains $chain [list $clock $name]
    }
    close $file

    foreach flop $flops {
        set domain [[odb::dbStringProperty_find $flop scan_clock] getValue]
        lassign [$flop getLocation] flop_x flop_y
        set best ""
        dict for {chain members} $chains {
            set index 0
            foreach member $members {
                lassign $member clock name
                if {$clock eq $domain && ![string match spare_* $name]} {
                    lassign [[$block findInst $name] getLocation] x y
                    set distance [expr {abs($x - $flop_x) + abs($y - $flop_y)}]
                    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $chain $index] }
                }
                incr index
            }
        }
        lassign $best distance chain index
        set members [dict get $chains $chain]

        # The last flop's output reaches the scan port through its output
        # buffer, so a spare goes in ahead of it instead.
        if {$index + 1 == [llength $members] && $index > 0} { incr index -1 }
        set output [odb::dbNet_create $block "[$flop getName]_scan_q"]
        [$flop findITerm Q] connect $output
        if {$index + 1 < [llength $members]} {
            set next [[$block findInst [lindex $members [expr {$index + 1}] 1]] findITerm SCD]
            set shift_net [$next getNet]
            $next disconnect
            $next connect $output
        } else {
            set port [$block findBTerm "scan_out\[$chain\]"]
            set shift_net [$port getNet]
            $port disconnect
            $port connect $output
        }
        [$flop findITerm SCD] connect $shift_net
        dict set chains $chain [linsert $members [expr {$index + 1}] [list $domain [$flop getName]]]
        puts [format "Spare splice: %s into chain %d after position %d, %.0f um away" \
                  [$flop getName] $chain $index [expr {$distance / double($dbu)}]]
    }

    set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
    foreach line $header { puts $file $line }
    dict for {chain members} $chains {
        set position 0
        foreach member $members {
            puts $file "$chain $position [lindex $member 0] [lindex $member 1]"
            incr position
        }
    }
    close $file
}

# ============================================================================
# Clock leaves
# ============================================================================
# Each spare flop joins the leaf net of its clock with the nearest sink, so
# that the leaf gains the least wire. Leaves are the nets that the tree
# builder made below the clk_core centre net and the clk_axi root, so no
# spare lands behind a clock gate. A flop farther than spare_leaf_reach from
# every leaf, as in the strips between the SRAMs and the die edge, would
# load a leaf with its wire, come late and break the clock slew limit (runs
# r35g and r35j); a buffer beside the nearest leaf driver still left such
# flops 0.5 to 0.8 ns late, 500 to 1,300 um from any leaf. Those flops get a
# tree of their own instead: a root beside the centre buffer, on the centre
# buffer's input, a tree that the tree builder balances over them, and delay
# buffers ahead of the root until their mean arrival at the slow corner is
# within spare_tree_window of the mean of the clk_core registers.
set ::spare_tree_window 0.10

proc ::spare_clocks {block corner} {
    set dbu [$block getDbUnitsPerMicron]
    set leaves {}
    set seen [dict create]
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} continue
        set property [odb::dbStringProperty_find $inst scan_clock]
        if {$property eq "NULL"} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        if {![regexp {^clknet_leaf_\d+_(clk_core_centre_net|clk_axi)$} [$net getName]]} continue
        dict set seen [$net getName] 1
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {__(clkbuf|clkinv|buf|inv)_\d+$} [[$driver getMaster] getName]]} continue
        set sinks {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { lappend sinks {*}[[$iterm getInst] getLocation] }
        }
        lappend leaves [list [$property getValue] $net $sinks]
    }

    set far {}
    set kept {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]]} continue
        set property [odb::dbStringProperty_find $inst scan_clock]
        if {$property eq "NULL"} continue
        set domain [$property getValue]
        lassign [$inst getLocation] spare_x spare_y
        set best ""
        foreach leaf $leaves {
            lassign $leaf clock net sinks
            if {$clock ne $domain} continue
            foreach {x y} $sinks {
                set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
            }
        }
        if {$best eq ""} { error "spares.tcl: no leaf of $domain for [$inst getName]" }
        lappend kept $inst
        if {[lindex $best 0] > $::spare_leaf_reach * $dbu} {
            # clk_axi spares stand beside the clk_axi registers by design.
            if {$domain ne "clk_core"} {
                error [format "spares.tcl: %s is %.0f um from every %s leaf" [$inst getName] \
                           [expr {[lindex $best 0] / double($dbu)}] $domain]
            }
            lappend far $inst
            puts [format "Spare clock: %s on the spare tree, %.0f um from the nearest leaf" [$inst getName] \
                      [expr {[lindex $best 0] / double($dbu)}]]
            continue
        }
        [$inst findITerm CLK] connect [lindex $best 1]
        puts [format "Spare clock: %s on %s, %.0f um from its nearest sink" [$inst getName] \
                  [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
    }
    foreach inst $kept { $inst setDoNotTouch 1 }
    if {![llength $far]} return

    # The spare tree
    set centre [$block findInst clk_core_centre]
    if {$centre eq "NULL"} { error "spares.tcl: no clk_core centre buffer" }
    set feed_net [[$centre findITerm A] getNet]
    set root [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] spare_clock_root]
    $root setLocation {*}[$centre getLocation]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $feed_net
    set root_net [odb::dbNet_create $block spare_clock_root_net]
    $root_net setSigType CLOCK
    [$root findITerm X] connect $root_net
    foreach inst $far {
        $inst setDoNotTouch 0
        [$inst findITerm CLK] connect $root_net
        $inst setDoNotTouch 1
    }
    clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -clk_nets spare_clock_root_net
    estimate_parasitics -placement

    set registers [lmap pin [::core_register_pins] {
        if {[string match spare_* $pin] && [lsearch -exact $far [$block findInst [lindex [split $pin /] 0]]] >= 0} continue
        set pin
    }]
    set target [expr {[tcl::mathop::+ {*}[lmap pin $registers { ::mean_rising $pin $corner }]] / [llength $registers]}]
    set far_pins [lmap inst $far { string cat [$inst getName] /CLK }]
    lassign [$centre getLocation] centre_x centre_y
    set delays {}
    for {set round 1} {$round <= 24} {incr round} {
        set times [lmap pin $far_pins { ::mean_rising $pin $corner }]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        puts [format "Spare tree: round %d, mean %.3f ns, earliest %.3f ns, latest %.3f ns, registers' mean %.3f ns" \
                  $round $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $target]
        set gap [expr {$target - $mean}]
        if {$gap <= $::spare_tree_window} break
        set cell [expr {$gap > 0.45 ? "sky130_fd_sc_hd__clkdlybuf4s50_2" : "sky130_fd_sc_hd__clkbuf_2"}]
        set delay [insert_buffer -buffer_cell $cell -load_pins [get_pins spare_clock_root/A] \
                       -location [list [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}]] \
                       -buffer_name spare_clock_delay -net_name spare_clock_delay]
        lappend delays [get_full_name $delay]
        estimate_parasitics -placement
    }
    set_dont_touch [get_cells [concat spare_clock_root $delays]]
    if {$gap > $::spare_tree_window} { error "spares.tcl: the spare tree stays [format %.3f $gap] ns early" }
}
