# ============================================================================
# write_netlist.tcl
# Verilog netlist of a database for eqcheck
# ============================================================================
read_db $::env(ODB)
write_verilog $::env(OUT)
