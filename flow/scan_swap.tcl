# ============================================================================
# scan_swap.tcl
# Plain flip-flops replaced by their scan twins
# ============================================================================
# Chains are stitched after global placement. Until then each scan flop
# shifts its own output, and its clock domain stays in the property
# scan_clock, so that no chain will mix clk_core and clk_axi.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_swap.tcl: scan_en drives no net" }

# ============================================================================
# Clock domain of a flip-flop
# ============================================================================
# Follows the clock net back through clock gates to the clock port.
proc clock_domain {block net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set net [[$driver findITerm CLK] getNet]
    }
    return ""
}

# ============================================================================
# Swap
# ============================================================================
set swapped [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regsub {__(e?df)} [$master getName] {__s\1} scan_name]} continue
    set scan_master [$db findMaster $scan_name]
    if {$scan_master eq "NULL"} { error "scan_swap.tcl: no scan twin $scan_name" }

    set name   [$inst getName]
    set domain [clock_domain $block [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk_core clk_axi}} {
        error "scan_swap.tcl: $name is clocked from neither clk_core nor clk_axi"
    }

    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend pins [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $pins { [$scan_inst findITerm $pin] connect $net }
    [$scan_inst findITerm SCE] connect $scan_enable
    [$scan_inst findITerm SCD] connect [[$scan_inst findITerm Q] getNet]
    odb::dbStringProperty_create $scan_inst scan_clock $domain

    dict incr swapped $domain
}

dict for {domain count} $swapped {
    puts "Scan swap: $count flip-flops on $domain"
}

# ============================================================================
# Scan enable in the flow
# ============================================================================
# Sign-off holds scan_en in each mode, but the flow leaves it free, so that
# repair builds a buffer tree for it and the shift paths get hold repair.
unset_case_analysis [get_ports scan_en]
