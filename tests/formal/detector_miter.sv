// ============================================================================
// detector_miter.sv
// Detector slice against its mutant
// ============================================================================

module detector_miter
  import jialing_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     rst_pin_n,

  input  logic                     solve_valid,
  input  logic                     solve_bank,
  input  logic [7:0]               solve_frame,
  input  logic                     solve_clipped,
  input  logic                     flag_aborted,
  input  logic                     flag_overrun,
  input  settings_t                settings_axi,
  input  logic                     cov_rd_en,
  input  logic [TAP_BITS-1:0]      cov_rd_addr,
  input  logic [127:0]             bus_data,
  input  logic                     bus_sum_valid,
  input  logic                     bus_sum_bank,
  input  logic [TAP_BITS-1:0]      bus_sum_addr,
  input  logic                     cov_done,
  input  logic [3*PHASE_BITS-1:0]  cov_phases,
  input  logic                     jac_done,
  input  logic                     mus_done,
  input  logic [AZIMUTH_BITS-1:0]  mus_position,
  input  logic                     mus_flat,
  input  logic                     res_ready
);

  logic [312:0] reference;
  logic [312:0] mutant;

  detector_slice #(.MUTANT(1'b0)) u_reference (
    .clk, .reset, .rst_pin_n, .solve_valid, .solve_bank, .solve_frame, .solve_clipped,
    .flag_aborted, .flag_overrun, .settings_axi, .cov_rd_en, .cov_rd_addr, .bus_data,
    .bus_sum_valid, .bus_sum_bank, .bus_sum_addr, .cov_done, .cov_phases, .jac_done,
    .mus_done, .mus_position, .mus_flat, .res_ready,
    .outputs (reference)
  );

  detector_slice #(.MUTANT(1'b1)) u_mutant (
    .clk, .reset, .rst_pin_n, .solve_valid, .solve_bank, .solve_frame, .solve_clipped,
    .flag_aborted, .flag_overrun, .settings_axi, .cov_rd_en, .cov_rd_addr, .bus_data,
    .bus_sum_valid, .bus_sum_bank, .bus_sum_addr, .cov_done, .cov_phases, .jac_done,
    .mus_done, .mus_position, .mus_flat, .res_ready,
    .outputs (mutant)
  );

  always_comb begin
    a_same_outputs: assert (mutant == reference);
  end

  // ==========================================================================
  // Invariants for the induction
  // ==========================================================================
  logic [3:0] step;
  logic [3:0] state;
  logic       done;
  logic       short_flag;
  logic       short_reference;
  logic       short_mutant;

  assign step            = u_reference.u_sequencer.step;
  assign state           = u_reference.g_reference.u_first_path.state;
  assign done            = u_reference.g_reference.u_first_path.done;
  assign short_flag      = u_reference.g_reference.u_first_path.short_flag;
  assign short_reference = u_reference.g_reference.u_first_path.short_noise;
  assign short_mutant    = u_mutant.g_mutant.u_first_path.short_noise;

  // The detector runs only while the sequencer waits for it, and its
  // settings and noise count hold from its last cycle to the push.
  always_comb begin
    a_step_code:    assert (step <= 4'd11);
    a_state_code:   assert (state <= 4'd10);
    a_same_step:    assert (u_mutant.u_sequencer.step == step);
    a_same_state:   assert (u_mutant.g_mutant.u_first_path.state == state);
    a_runs_in_wait: assert (state == 4'd0 || step == 4'd3);
    a_done_in_wait: assert (!done || (step == 4'd3 && state == 4'd0));
    a_idle_start:   assert (step != 4'd2 || state == 4'd0);
    a_wait_runs:    assert (step != 4'd3 || state != 4'd0 || done);
    a_later_idle:   assert (step < 4'd4 || (state == 4'd0 && !done));
    a_flag_held:    assert (!(step >= 4'd4 || done) || (short_reference == short_flag && short_mutant == short_flag));
  end

endmodule
