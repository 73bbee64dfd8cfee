# ============================================================================
# shift.sdc
# Scan shift mode constraints of jialing_aoa
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# Both clock ports carry the same 25 MHz scan clock.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_axi  -period 40.0 [get_ports clk_axi]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Case analysis
# ============================================================================
# Scan shift holds every flip-flop on its scan input and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

# ============================================================================
# Derates
# ============================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM has a typical view only, so its delays carry 10% each way.
set sram_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early -cell_delay 0.90 $sram_cell
set_timing_derate -late  -cell_delay 1.10 $sram_cell

# ============================================================================
# Drivers, loads and transitions
# ============================================================================
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# The SRAM view asks 0.04 ns at its address and mask pins, which no cell
# drives. Every pin, those included, is held to this limit instead.
set_max_transition 0.75 [current_design]

# ============================================================================
# Port budgets
# ============================================================================
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axi_clock  [at_mean_arrival clk_axi]

# ---------------------------------------------------------------- clk_core ports
set core_inputs [get_ports {
    rst_core_n cir_valid cir_first cir_segment[*] cir_data[*] adc_in[*] res_ready
    scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
}]
set core_outputs [get_ports {
    adc_out[*] res_valid res_data[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
}]
set_input_delay  {*}$core_clock -max 16.0 $core_inputs
set_input_delay  {*}$core_clock -min 0.0  $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0  $core_outputs

# ---------------------------------------------------------------- clk_axi ports
set axi_inputs [get_ports {
    rst_axi_n axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
    axi_bready axi_arvalid axi_araddr[*] axi_rready scan_in[9]
}]
set axi_outputs [get_ports {
    axi_awready axi_wready axi_bvalid axi_bresp[*]
    axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq scan_out[9]
}]
set_input_delay  {*}$axi_clock -max 16.0 $axi_inputs
set_input_delay  {*}$axi_clock -min 0.0  $axi_inputs
set_output_delay {*}$axi_clock -max 16.0 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0  $axi_outputs
