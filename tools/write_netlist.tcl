# ============================================================================
# write_netlist.tcl
# Verilog netlist of a database for eqcheck
# ============================================================================
read_db $::env(ODB)

# The scan outputs exist only in the layout, so they leave the compared copy
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(OUT)
