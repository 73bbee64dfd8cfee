# ============================================================================
# func.sdc
# Functional mode constraints of the jialing_aoa ECO revision
# ============================================================================

# ============================================================================
# Clocks
# ============================================================================
# clk_axi is clk_core divided by two outside the block, with rising edges
# aligned at the pins, so paths between the two are timed as synchronous.
create_clock -name clk_core -period 12.0192 [get_ports clk_core]
create_clock -name clk_axi  -period 24.0384 [get_ports clk_axi]

set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# ============================================================================
# Case analysis
# ============================================================================
# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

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
# Delays count from the mean clock arrival at the registers, which the
# sourced procedure gives as a reference pin once the clock tree is built.
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axi_clock  [at_mean_arrival clk_axi]

# ---------------------------------------------------------------- CIR taps
set cir_inputs [get_ports {cir_valid cir_first cir_segment[*] cir_data[*]}]
set_input_delay {*}$core_clock -max 6.0 $cir_inputs
set_input_delay {*}$core_clock -min 0.0 $cir_inputs

# ---------------------------------------------------------------- ADC pass-through
set_input_delay  {*}$core_clock -max 5.4 [get_ports {adc_in[*]}]
set_input_delay  {*}$core_clock -min 0.0 [get_ports {adc_in[*]}]
set_output_delay {*}$core_clock -max 6.6 [get_ports {adc_out[*]}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {adc_out[*]}]

# ---------------------------------------------------------------- results
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay  {*}$core_clock -max 5.4 [get_ports res_ready]
set_input_delay  {*}$core_clock -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_clock -max 5.4 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# ---------------------------------------------------------------- AXI4-Lite and interrupt
set axi_inputs [get_ports {
    axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*]
    axi_bready axi_arvalid axi_araddr[*] axi_rready
}]
set axi_outputs [get_ports {
    axi_awready axi_wready axi_bvalid axi_bresp[*]
    axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] irq
}]
set_input_delay  {*}$axi_clock -max 10.8 $axi_inputs
set_input_delay  {*}$axi_clock -min 0.0  $axi_inputs
set_output_delay {*}$axi_clock -max 10.8 $axi_outputs
set_output_delay {*}$axi_clock -min 0.0  $axi_outputs

# ---------------------------------------------------------------- resets
set_input_delay {*}$core_clock -max 6.0096  [get_ports rst_core_n]
set_input_delay {*}$core_clock -min 0.0     [get_ports rst_core_n]
set_input_delay {*}$axi_clock  -max 12.0192 [get_ports rst_axi_n]
set_input_delay {*}$axi_clock  -min 0.0     [get_ports rst_axi_n]

# ---------------------------------------------------------------- scan ports
# Chains 0 to 8 hold clk_core registers and chain 9 the clk_axi registers.
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_input_delay  {*}$core_clock -max 6.0096  $core_scan_inputs
set_input_delay  {*}$core_clock -min 0.0     $core_scan_inputs
set_input_delay  {*}$axi_clock  -max 12.0192 [get_ports {scan_in[9]}]
set_input_delay  {*}$axi_clock  -min 0.0     [get_ports {scan_in[9]}]
set_output_delay {*}$core_clock -max 6.0096  $core_scan_outputs
set_output_delay {*}$core_clock -min 0.0     $core_scan_outputs
set_output_delay {*}$axi_clock  -max 12.0192 [get_ports {scan_out[9]}]
set_output_delay {*}$axi_clock  -min 0.0     [get_ports {scan_out[9]}]
