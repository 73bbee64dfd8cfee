# ============================================================================
# antenna.tcl
# Antenna repair on the global route
# ============================================================================
# The SRAM inputs carry a gate area only in the run-time LEF copy, so their
# nets are protected here like any other. A ratio margin of 30% leaves room
# for the detailed router's own layer choice.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
