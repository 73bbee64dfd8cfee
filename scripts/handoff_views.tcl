# ============================================================================
# handoff_views.tcl
# One hand-off view of the routed block
# ============================================================================

proc require {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "handoff_views: cannot run: $name is not set"
        exit 2
    }
    return $::env($name)
}

proc require_file {name} {
    set path [require $name]
    if {![file exists $path]} {
        puts "handoff_views: cannot run: $name names no file ($path)"
        exit 2
    }
    return $path
}

set design  jialing_aoa
set view    [require HANDOFF_VIEW]
set out_dir [require HANDOFF_OUT]
file mkdir $out_dir

set cell_libs  $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set rc_rules   $::env(PDK_ROOT)/sky130A/libs.tech/openlane

# The SDC is read after the parasitics, so that the port budgets find the
# registers' mean clock arrival on the extracted tree.
proc read_mode {sdc spef} {
    set ::clock_tree_built 1
    set_operating_conditions -analysis_type on_chip_variation
    read_spef $spef
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    # A set_load after read_spef is timed wrongly until the file is read again.
    read_spef $spef
}

if {$view ni {lef netlist spef sdc liberty}} {
    puts "handoff_views: cannot run: unknown view $view"
    exit 2
}

# ============================================================================
# Design
# ============================================================================
# Only one corner is loaded in a session. With several, the fast view takes
# the slow corner's clock-to-output and hides hold misses at the top, and the
# port budgets name a reference pin chosen over all of them.
if {$view in {sdc liberty}} {
    set corner [require HANDOFF_CORNER]
    read_liberty $cell_libs/sky130_fd_sc_hd__$corner.lib
    read_liberty [require_file HANDOFF_SRAM_LIB]
}

# The parasitics are extracted from the DEF, as the sign-off timing reads
# the layout. Every other view is written from the database.
if {$view eq "spef"} {
    foreach lef [require HANDOFF_LEFS] {
        if {![file exists $lef]} {
            puts "handoff_views: cannot run: no LEF $lef"
            exit 2
        }
        read_lef $lef
    }
    read_def [require_file HANDOFF_DEF]
} else {
    read_db [require_file HANDOFF_ODB]
}

# ============================================================================
# Abstract LEF
# ============================================================================
# The top's grid lands on the met5 supply pins, so the obstruction that
# covers every used layer is taken off met5.
if {$view eq "lef"} {
    set full $out_dir/work/$design.lef
    file mkdir [file dirname $full]
    write_abstract_lef -bloat_occupied_layers $full

    set source [open $full]
    set target [open $out_dir/$design.lef w]
    set in_obstruction 0
    set skip 0
    foreach line [split [read -nonewline $source] \n] {
        set words [string trim $line]
        if {$words eq "OBS"} { set in_obstruction 1 }
        if {$in_obstruction && [string match "LAYER *" $words]} {
            set skip [string match "LAYER met5 *" $words]
        }
        if {$words eq "END"} {
            set in_obstruction 0
            set skip 0
        }
        if {!$skip} { puts $target $line }
    }
    close $source
    close $target
}

# ============================================================================
# Netlists
# ============================================================================
# The logical netlist leaves out fill, taps and every cell without a signal
# pin (decap). It keeps the antenna diodes, because the SPEF names their pins
# and a timer that reads both would drop those nets' couplings. The powered
# netlist keeps all but fill, since the other cells hold devices that a
# layout check compares.
if {$view eq "netlist"} {
    set physical {}
    set fill {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal_pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr signal_pins }
            }
            set type [$master getType]
            if {$type in {CORE_SPACER CORE_WELLTAP} || !$signal_pins} {
                lappend physical [$master getName]
            }
            if {$type eq "CORE_SPACER"} { lappend fill [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $out_dir/$design.v
    write_verilog -include_pwr_gnd -remove_cells $fill $out_dir/${design}_power.v
}

# ============================================================================
# Parasitics
# ============================================================================
# The router's technology LEF has no via resistance, so each cut layer takes
# the one of the kit's nominal technology LEF, at every RC corner.
if {$view eq "spef"} {
    set kit_lef $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
    set source [open $kit_lef]
    set layer ""
    set cuts 0
    foreach line [split [read $source] \n] {
        if {[regexp {^LAYER (\S+)\s*$} $line -> name]} { set layer $name }
        if {[regexp {^\s+TYPE CUT ;} $line]} { set cut($layer) 1 }
        if {[info exists cut($layer)] && [regexp {^\s+RESISTANCE ([0-9.]+) ;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {$tech_layer ne "NULL"} {
                $tech_layer setResistance $ohms
                puts [format "Cut %-6s %6.2f ohm" $layer $ohms]
                incr cuts
            }
        }
    }
    close $source
    if {$cuts != 5} {
        puts "handoff_views: cannot run: $cuts cut resistances read from $kit_lef, not 5"
        exit 2
    }

    set rc [require HANDOFF_RC]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rc_rules/rules.openrcx.sky130A.$rc.calibre
    write_spef $out_dir/${design}_$rc.spef
}

# ============================================================================
# Constraints
# ============================================================================
# Written as read after the tree, one file for each corner with that
# corner's parasitics, so that every port budget names the reference pin
# that sign-off chooses at that corner and the file needs no sourced
# procedures.
if {$view eq "sdc"} {
    set mode [require HANDOFF_MODE]
    set sdc [require_file HANDOFF_SDC]
    set written $out_dir/${design}_${mode}_$corner.sdc
    read_mode $sdc [require_file HANDOFF_SPEF]
    write_sdc $written

    # write_sdc leaves out derates on library cells, so the SRAM's own
    # derate is carried over from the source file as written there.
    set source [open $sdc]
    set carried [lsearch -all -inline -glob [split [read $source] \n] {*sram_cell*}]
    close $source
    if {[llength $carried] < 3} {
        puts "handoff_views: cannot run: no SRAM derate found in $sdc"
        exit 2
    }
    set target [open $written a]
    puts $target "# SRAM derate of the typical-only view, carried over from the source SDC"
    puts $target [join $carried \n]
    close $target
}

# ============================================================================
# Timing models
# ============================================================================
# The model counts an input's driving cell into every arc, the clock ports'
# too, so the functional SDC is read without set_driving_cell.
if {$view eq "liberty"} {
    set source [open [require_file HANDOFF_SDC]]
    set sdc $out_dir/work/func_undriven_$corner.sdc
    file mkdir [file dirname $sdc]
    set target [open $sdc w]
    foreach line [split [read $source] \n] {
        if {![string match "set_driving_cell *" [string trim $line]]} { puts $target $line }
    }
    close $source
    close $target

    read_mode $sdc [require_file HANDOFF_SPEF]
    write_timing_model -library_name ${design}_$corner $out_dir/${design}_$corner.lib
}
