# ============================================================================
# synth.tcl
# Flat gatesyn synthesis of jialing_aoa
# ============================================================================
# Words: netlist, report folder, stages folder, then the RTL files in order.
lassign $argv netlist report_dir stage_dir
set rtl_files [lrange $argv 3 end]
file mkdir $report_dir

set_thread_count 4

# ============================================================================
# Libraries
# ============================================================================
# The slow corner comes first, since it sets the units. The SRAM view is the
# run-time copy without the 0.04 ns pin limit, and it comes last.
read_liberty $::env(SLOW_CELL_LIB)
read_liberty $::env(SRAM_LIB)

read_lef -tech $::env(TECH_LEF)
read_lef $::env(SC_LEF)
read_lef $::env(SRAM_LEF)

# Scan and enable flip-flops are left to the scan swap of the layout, which
# turns every plain flip-flop into its scan twin.
set_dont_use {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
}

# ============================================================================
# Design rules
# ============================================================================
# Registers keep their names and polarity so that sign-off and the
# equivalence check pair them with the RTL.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_axi_n}

read_rtl -top jialing_aoa $rtl_files

# Each unit is built in place, with the times of the whole design, so that
# every cell keeps its unit's path and placement can group the units.
set_keep_hierarchy -in_place {
    adc_stage cir_input frame_control antenna_buffer event_crossing axi_regs
    result_queue solver_sequencer first_path covariance jacobi_solver music_scan
}

# ============================================================================
# Constraints
# ============================================================================
read_sdc -read_dir /opt/signoff constraints/func.sdc

# Clock gates are instantiated through their wrapper and stay, also where
# an enable turns out constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# ============================================================================
# Synthesis
# ============================================================================
# The layout reaches more than synthesis's estimate of it. Release 1.0 was
# estimated at +0.30 ns and signed off at +0.93 ns, and its fast adders cost
# 21,636 cells over an area build. Synthesis therefore aims at 105% of the
# period, which placement closes with its own buffering (runs r15 and r28).
# Maximum effort searches the sized cells longer for the same period.
set_layout_estimate -figures {aim 1.05}
synthesize -stages $stage_dir -effort max

report_results                   > $report_dir/synth_results.txt
report_cell_usage                > $report_dir/synth_cells.txt
report_estimate -path_count 4    > $report_dir/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $report_dir/synth_paths.txt

write_netlist -flat -paths $netlist
