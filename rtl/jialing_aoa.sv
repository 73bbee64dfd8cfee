// ============================================================================
// jialing_aoa.sv
// Angle-of-arrival and first-path solver, top level
// ============================================================================

module jialing_aoa
  import jialing_pkg::*;
#(
  parameter int LANES = 1
) (
  input  logic         clk_core,
  input  logic         clk_axi,
  input  logic         rst_core_n,
  input  logic         rst_axi_n,

  input  logic         cir_valid,
  input  logic         cir_first,
  input  logic [2:0]   cir_segment,
  input  logic [127:0] cir_data,

  input  logic [191:0] adc_in,
  output logic [191:0] adc_out,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [7:0]   axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [7:0]   axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         irq,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Each reset pin is registered once in its own domain. The other domain
  // sees it only through that register.
  logic core_reset;
  logic axi_reset;

  always_ff @(posedge clk_core) core_reset <= ~rst_core_n;
  always_ff @(posedge clk_axi)  axi_reset  <= ~rst_axi_n;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ==========================================================================
  // ADC pass-through
  // ==========================================================================
  logic [191:0] adc_middle;

  adc_stage #(.WIDTH(192)) u_adc_west (
    .clk (clk_core),
    .d   (adc_in),
    .q   (adc_middle)
  );

  adc_stage #(.WIDTH(192)) u_adc_east (
    .clk (clk_core),
    .d   (adc_middle),
    .q   (adc_out)
  );

  // ==========================================================================
  // CIR input and frame control
  // ==========================================================================
  logic                 tap_valid;
  logic [TAP_BITS-1:0]  tap_addr;
  logic [2:0]           tap_segment;
  logic [127:0]         tap_data;
  logic                 tap_open;
  logic                 tap_last;
  logic                 seq_abort;

  cir_input u_cir_input (
    .clk         (clk_core),
    .reset       (core_reset),
    .rst_pin_n   (rst_core_n),
    .cir_valid   (cir_valid),
    .cir_first   (cir_first),
    .cir_segment (cir_segment),
    .cir_data    (cir_data),
    .tap_valid   (tap_valid),
    .tap_addr    (tap_addr),
    .tap_segment (tap_segment),
    .tap_data    (tap_data),
    .tap_open    (tap_open),
    .tap_last    (tap_last),
    .seq_abort   (seq_abort)
  );

  logic                 acc_valid;
  logic                 acc_bank;
  logic [TAP_BITS-1:0]  acc_addr;
  logic [2:0]           acc_segment;
  logic [127:0]         acc_data;
  logic [7:0]           bank_clipped;

  logic                 solve_valid;
  logic                 solve_bank;
  logic [7:0]           solve_frame;
  logic                 solve_clipped;
  logic                 solve_take;
  logic                 bank_release;
  logic                 flag_aborted;
  logic                 flag_overrun;
  logic                 flags_clear;

  logic                 core_event_abort;
  logic                 core_event_overrun;
  logic                 core_event_clip;
  logic                 core_event_result;

  frame_control u_frame_control (
    .clk           (clk_core),
    .reset         (core_reset),
    .tap_valid     (tap_valid),
    .tap_addr      (tap_addr),
    .tap_segment   (tap_segment),
    .tap_data      (tap_data),
    .tap_open      (tap_open),
    .tap_last      (tap_last),
    .seq_abort     (seq_abort),
    .acc_valid     (acc_valid),
    .acc_bank      (acc_bank),
    .acc_addr      (acc_addr),
    .acc_segment   (acc_segment),
    .acc_data      (acc_data),
    .bank_clipped  (bank_clipped),
    .solve_valid   (solve_valid),
    .solve_bank    (solve_bank),
    .solve_frame   (solve_frame),
    .solve_clipped (solve_clipped),
    .solve_take    (solve_take),
    .bank_release  (bank_release),
    .flag_aborted  (flag_aborted),
    .flag_overrun  (flag_overrun),
    .flags_clear   (flags_clear),
    .event_abort   (core_event_abort),
    .event_overrun (core_event_overrun),
    .event_clip    (core_event_clip)
  );

  // ==========================================================================
  // Antenna buffers
  // ==========================================================================
  logic                 rd_en;
  logic                 rd_bank;
  logic [TAP_BITS-1:0]  rd_addr;
  logic [127:0]         bus_data;

  // Only antenna 0 marks the stream, since all four run in step
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]           sum_valid_antenna;
  logic [3:0]           sum_bank_antenna;
  logic [TAP_BITS-1:0]  sum_addr_antenna [4];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < ANTENNAS; k++) begin : g_antenna
    antenna_buffer u_antenna_buffer (
      .clk         (clk_core),
      .reset       (core_reset),
      .scan_en     (scan_en),
      .acc_valid   (acc_valid),
      .acc_bank    (acc_bank),
      .acc_addr    (acc_addr),
      .acc_segment (acc_segment),
      .acc_data    (acc_data[32*k +: 32]),
      .rd_en       (rd_en),
      .rd_bank     (rd_bank),
      .rd_addr     (rd_addr),
      .bus_data    (bus_data[32*k +: 32]),
      .sum_valid   (sum_valid_antenna[k]),
      .sum_bank    (sum_bank_antenna[k]),
      .sum_addr    (sum_addr_antenna[k]),
      .clipped     (bank_clipped[2*k +: 2])
    );
  end

  // ==========================================================================
  // Solver
  // ==========================================================================
  settings_t            settings_axi;
  settings_t            settings;

  logic                 det_rd_en;
  logic [TAP_BITS-1:0]  det_rd_addr;
  logic                 cov_rd_en;
  logic [TAP_BITS-1:0]  cov_rd_addr;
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
  logic                 cov_done;
  logic [MATRIX_WORDS*MATRIX_BITS-1:0] cov_matrix;
  logic [3*PHASE_BITS-1:0]             cov_phases;

  logic                 jac_start;
  logic                 jac_done;
  logic [8*VECTOR_BITS-1:0]            signal_vector;

  logic                 mus_start;
  logic                 mus_done;
  logic [AZIMUTH_BITS-1:0]             mus_position;
  logic                 mus_flat;

  logic                 res_push;
  logic [63:0]          res_word;
  logic                 res_full;

  solver_sequencer u_solver_sequencer (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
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
    .bus_sum_valid   (sum_valid_antenna[0]),
    .bus_sum_bank    (sum_bank_antenna[0]),
    .bus_sum_addr    (sum_addr_antenna[0]),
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
    .event_result    (core_event_result)
  );

  first_path u_first_path (
    .clk         (clk_core),
    .reset       (core_reset),
    .scan_en     (scan_en),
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

  covariance u_covariance (
    .clk     (clk_core),
    .reset   (core_reset),
    .scan_en (scan_en),
    .start   (cov_start),
    .center  (det_center),
    .rd_en   (cov_rd_en),
    .rd_addr (cov_rd_addr),
    .bus_q   (bus_q),
    .done    (cov_done),
    .matrix  (cov_matrix),
    .phases  (cov_phases)
  );

  jacobi_solver #(.LANES(LANES)) u_jacobi_solver (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .start         (jac_start),
    .matrix        (cov_matrix),
    .done          (jac_done),
    .signal_vector (signal_vector)
  );

  music_scan u_music_scan (
    .clk           (clk_core),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .start         (mus_start),
    .signal_vector (signal_vector),
    .flat_limit    (settings.flat_limit),
    .done          (mus_done),
    .position      (mus_position),
    .flat          (mus_flat)
  );

  result_queue u_result_queue (
    .clk       (clk_core),
    .reset     (core_reset),
    .rst_pin_n (rst_core_n),
    .scan_en   (scan_en),
    .push      (res_push),
    .word      (res_word),
    .full      (res_full),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data)
  );

  // ==========================================================================
  // Registers and crossings to clk_axi
  // ==========================================================================
  logic [1:0] axi_event_abort;
  logic [1:0] axi_event_overrun;
  logic [1:0] axi_event_clip;
  logic [1:0] axi_event_result;

  event_crossing u_cross_abort (
    .core_clk   (clk_core),
    .core_reset (core_reset),
    .axi_clk    (clk_axi),
    .axi_reset  (axi_reset),
    .core_event (core_event_abort),
    .axi_count  (axi_event_abort)
  );

  event_crossing u_cross_overrun (
    .core_clk   (clk_core),
    .core_reset (core_reset),
    .axi_clk    (clk_axi),
    .axi_reset  (axi_reset),
    .core_event (core_event_overrun),
    .axi_count  (axi_event_overrun)
  );

  event_crossing u_cross_clip (
    .core_clk   (clk_core),
    .core_reset (core_reset),
    .axi_clk    (clk_axi),
    .axi_reset  (axi_reset),
    .core_event (core_event_clip),
    .axi_count  (axi_event_clip)
  );

  event_crossing u_cross_result (
    .core_clk   (clk_core),
    .core_reset (core_reset),
    .axi_clk    (clk_axi),
    .axi_reset  (axi_reset),
    .core_event (core_event_result),
    .axi_count  (axi_event_result)
  );

  axi_regs u_axi_regs (
    .clk           (clk_axi),
    .reset         (axi_reset),
    .rst_pin_n     (rst_axi_n),
    .scan_en       (scan_en),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .irq           (irq),
    .count_abort   (axi_event_abort),
    .count_overrun (axi_event_overrun),
    .count_clip    (axi_event_clip),
    .count_result  (axi_event_result),
    .settings      (settings_axi)
  );

endmodule
