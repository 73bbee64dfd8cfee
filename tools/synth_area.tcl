# ============================================================================
# synth_area.tcl
# Area-mapped gatesyn synthesis of jialing_aoa, for comparison
# ============================================================================
# Words: netlist, report folder, then the RTL files in order.
lassign $argv netlist report_dir
set rtl_files [lrange $argv 2 end]
file mkdir $report_dir

set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================
read_liberty $::env(SLOW_CELL_LIB)
read_liberty $::env(SRAM_LIB)

read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

# ============================================================================
# Design rules
# ============================================================================
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_axi_n}

read_rtl -top jialing_aoa $rtl_files

set_keep_hierarchy -in_place {
    adc_stage cir_input frame_control antenna_buffer event_crossing axi_regs
    result_queue solver_sequencer first_path covariance jacobi_solver music_scan
}

# ============================================================================
# Constraints
# ============================================================================
# The SDC stays for its drivers, loads and transition limit, so that only
# the period differs from the layout's synthesis.
read_sdc -read_dir /opt/signoff constraints/func.sdc

set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# ============================================================================
# Synthesis
# ============================================================================
# A period of 1 us lies far above the longest path, so no cell is sized or
# buffered for speed. The reports still time the result at the SDC's clocks.
synthesize -goal area -period 1000

report_results                   > $report_dir/synth_results.txt
report_cell_usage                > $report_dir/synth_cells.txt
report_checks -path_count 20 -group_path_count 20 > $report_dir/synth_paths.txt

write_netlist -flat -paths $netlist
