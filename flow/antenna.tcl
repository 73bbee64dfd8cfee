# ============================================================================
# antenna.tcl
# Slew, hold and antenna repair on the global route
# ============================================================================
# Hold repair puts delay cells on port paths, and a delay cell driving an
# output pin broke the 0.75 ns slew limit (res_data[56] at 1.95 ns). Design
# rules are repaired once more, after hold repair, on global-route parasitics.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
detailed_placement
global_route -end_incremental

# Hold once more
# The slew repair above can size a hold delay cell back to a buffer. On
# adc_in[51] a delay cell drove 190 um of wire to its port register at 0.62 ns
# of slew, was sized to buf_2, and hold fell from 0.147 to 0.014 ns at ff with
# no later stage to see it. Hold is repaired again at the flow's margin, and
# the design rules are checked after it.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
repair_design
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min

# The SRAM inputs carry a gate area only in the run-time LEF copy, so their
# nets are protected here like any other. A ratio margin of 30% leaves room
# for the detailed router's own layer choice.
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
