# ============================================================================
# spares.tcl
# Spare cell clusters placed among the logic
# ============================================================================
# Clusters are placed once the clock tree is built and balanced, so that the
# cover counts the buffers of placement, the tree and its repair, and the
# tree is built for the logic alone. Spare flops are scan flops, each spliced
# into the chain of its clock next to its nearest flop, and each joins the
# nearest free leaf of its clock. Gate inputs and flop data inputs are tied
# low by the cluster's own tie cell. The radius leaves 50 um for cells that
# later stages add or move.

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
# that the leaf gains the least wire.
# Leaves are the nets that the tree builder made below the clk_core centre
# net and the clk_axi root, so no spare lands behind a clock gate.
proc ::spare_clocks {block} {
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

    set removed {}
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
        if {[lindex $best 0] > $::spare_leaf_reach * $dbu} {
            puts [format "Spare clock: %s removed, %.0f um from the nearest leaf" [$inst getName] \
                      [expr {[lindex $best 0] / double($dbu)}]]
            lappend removed $inst
            continue
        }
        [$inst findITerm CLK] connect [lindex $best 1]
        lappend kept $inst
        puts [format "Spare clock: %s on %s, %.0f um from its nearest sink" [$inst getName] \
                  [[lindex $best 1] getName] [expr {[lindex $best 0] / double($dbu)}]]
    }

    # A flop far from every free leaf would load that leaf with its wire, come
    # late and break the clock slew limit, so it leaves its chain and its
    # cluster keeps the gates.
    foreach inst $removed {
        set output [[$inst findITerm Q] getNet]
        set input  [[$inst findITerm SCD] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] eq $inst} continue
            $iterm disconnect
            $iterm connect $input
        }
        foreach bterm [$output getBTerms] {
            $bterm disconnect
            $bterm connect $input
        }
        set name [$inst getName]
        set tie_net [[$inst findITerm D] getNet]
        $tie_net setDoNotTouch 0
        odb::dbInst_destroy $inst
        $tie_net setDoNotTouch 1
        odb::dbNet_destroy $output
        ::spare_forget $name
    }
    foreach inst $kept { $inst setDoNotTouch 1 }
}

# Drops a removed flop from the chain list and the spare list
proc ::spare_forget {name} {
    foreach file [list $::env(RESULTS_DIR)/scan_chains.txt $::env(RESULTS_DIR)/spares.tsv] {
        set handle [open $file]
        set lines [split [string trimright [read $handle] \n] \n]
        close $handle
        set kept {}
        set position 0
        set chain ""
        foreach line $lines {
            if {[regexp "(^| )[string map {. \\.} $name]( |\$)" $line]} continue
            if {[string match *scan_chains* $file] && [regexp {^(\d+) \d+ (.*)$} $line -> line_chain rest]} {
                if {$line_chain ne $chain} { set chain $line_chain; set position 0 }
                set line "$line_chain $position $rest"
                incr position
            }
            lappend kept $line
        }
        set handle [open $file w]
        puts $handle [join $kept \n]
        close $handle
    }
}
