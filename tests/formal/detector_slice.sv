// ============================================================================
// detector_slice.sv
// Sequencer, detector and result queue as in the top level
// ============================================================================

module detector_slice
  import jialing_pkg::*;
#(
  parameter bit MUTANT = 1'b0
) (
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
  input  logic                     res_ready,

  output logic [312:0]             outputs
);

  logic                 solve_take;
  logic                 bank_release;
  logic                 flags_clear;
  settings_t            settings;
  logic                 det_rd_en;
  logic [TAP_BITS-1:0]  det_rd_addr;
  logic                 rd_en;
  logic                 rd_bank;
  logic [TAP_BITS-1:0]  rd_addr;
  logic [127:0]         bus_q;
  logic                 sum_valid;
  logic                 sum_bank;
  logic [TAP_BITS-1:0]  sum_addr;
  logic                 det_start;
  logic                 det_bank;
  logic                 det_done;
  logic [14:0]          det_position;
  logic [TAP_BITS-1:0]  det_center;
  logic                 det_no_path;
  logic                 det_short_noise;
  logic                 cov_start;
  logic                 jac_start;
  logic                 mus_start;
  logic                 res_push;
  logic [63:0]          res_word;
  logic                 res_full;
  logic                 event_result;
  logic                 res_valid;
  logic [63:0]          res_data;

  solver_sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (1'b0),
    .solve_valid     (solve_valid),
    .solve_bank      (solve_bank),
    .solve_frame     (solve_frame),
    .solve_clipped   (solve_clipped),
    .solve_take      (solve_take),
    .bank_release    (bank_release),
    .flag_aborted    (flag_aborted),
    .flag_overrun    (flag_overrun),
    .flags_clear     (flags_clear),
    .settings_axi    (settings_axi),
    .settings        (settings),
    .det_rd_en       (det_rd_en),
    .det_rd_addr     (det_rd_addr),
    .cov_rd_en       (cov_rd_en),
    .cov_rd_addr     (cov_rd_addr),
    .rd_en           (rd_en),
    .rd_bank         (rd_bank),
    .rd_addr         (rd_addr),
    .bus_data        (bus_data),
    .bus_sum_valid   (bus_sum_valid),
    .bus_sum_bank    (bus_sum_bank),
    .bus_sum_addr    (bus_sum_addr),
    .bus_q           (bus_q),
    .sum_valid       (sum_valid),
    .sum_bank        (sum_bank),
    .sum_addr        (sum_addr),
    .det_start       (det_start),
    .det_bank        (det_bank),
    .det_done        (det_done),
    .det_position    (det_position),
    .det_no_path     (det_no_path),
    .det_short_noise (det_short_noise),
    .cov_start       (cov_start),
    .cov_done        (cov_done),
    .cov_phases      (cov_phases),
    .jac_start       (jac_start),
    .jac_done        (jac_done),
    .mus_start       (mus_start),
    .mus_done        (mus_done),
    .mus_position    (mus_position),
    .mus_flat        (mus_flat),
    .res_push        (res_push),
    .res_word        (res_word),
    .res_full        (res_full),
    .event_result    (event_result)
  );

  if (MUTANT) begin : g_mutant
    first_path_mutant u_first_path (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (1'b0),
      .sum_valid   (sum_valid),
      .sum_bank    (sum_bank),
      .sum_addr    (sum_addr),
      .bus_q       (bus_q),
      .rd_en       (det_rd_en),
      .rd_addr     (det_rd_addr),
      .start       (det_start),
      .bank        (det_bank),
      .settings    (settings),
      .done        (det_done),
      .position    (det_position),
      .center      (det_center),
      .no_path     (det_no_path),
      .short_noise (det_short_noise)
    );
  end else begin : g_reference
    first_path u_first_path (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (1'b0),
      .sum_valid   (sum_valid),
      .sum_bank    (sum_bank),
      .sum_addr    (sum_addr),
      .bus_q       (bus_q),
      .rd_en       (det_rd_en),
      .rd_addr     (det_rd_addr),
      .start       (det_start),
      .bank        (det_bank),
      .settings    (settings),
      .done        (det_done),
      .position    (det_position),
      .center      (det_center),
      .no_path     (det_no_path),
      .short_noise (det_short_noise)
    );
  end

  result_queue u_result_queue (
    .clk       (clk),
    .reset     (reset),
    .rst_pin_n (rst_pin_n),
    .scan_en   (1'b0),
    .push      (res_push),
    .word      (res_word),
    .full      (res_full),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  // Everything that leaves the slice
  assign outputs = {solve_take, bank_release, flags_clear, settings, rd_en, rd_bank, rd_addr,
                    bus_q, sum_valid, sum_bank, sum_addr, det_start, det_bank, det_center,
                    cov_start, jac_start, mus_start, event_result, res_valid, res_data};

endmodule
