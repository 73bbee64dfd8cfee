// ============================================================================
// tb_solver_sequencer.sv
// Sequencer with stand-in frame source, units and queue
// ============================================================================

module tb_solver_sequencer;
  import jialing_pkg::*;

  logic clk = 1'b0;

  initial begin
    forever begin
      #6;
      clk = ~clk;
    end
  end

  logic rst_pin_n;
  logic reset;

  always @(posedge clk) reset <= ~rst_pin_n;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic                     solve_valid;
  logic                     solve_bank;
  logic [7:0]               solve_frame;
  logic                     solve_clipped;
  logic                     solve_take;
  logic                     bank_release;
  logic                     flag_aborted;
  logic                     flag_overrun;
  logic                     flags_clear;
  settings_t                settings_axi;
  settings_t                settings;
  logic                     det_rd_en;
  logic [TAP_BITS-1:0]      det_rd_addr;
  logic                     cov_rd_en;
  logic [TAP_BITS-1:0]      cov_rd_addr;
  logic                     rd_en;
  logic                     rd_bank;
  logic [TAP_BITS-1:0]      rd_addr;
  logic [127:0]             bus_data;
  logic                     bus_sum_valid;
  logic                     bus_sum_bank;
  logic [TAP_BITS-1:0]      bus_sum_addr;
  logic [127:0]             bus_q;
  logic                     sum_valid;
  logic                     sum_bank;
  logic [TAP_BITS-1:0]      sum_addr;
  logic                     det_start;
  logic                     det_bank;
  logic                     det_done;
  logic [14:0]              det_position;
  logic                     det_no_path;
  logic                     det_short_noise;
  logic                     cov_start;
  logic                     cov_done;
  logic [3*PHASE_BITS-1:0]  cov_phases;
  logic                     jac_start;
  logic                     jac_done;
  logic                     mus_start;
  logic                     mus_done;
  logic [AZIMUTH_BITS-1:0]  mus_position;
  logic                     mus_flat;
  logic                     res_push;
  logic [63:0]              res_word;
  logic                     res_full;
  logic                     event_result;
  logic                     scan_en = 1'b0;

  solver_sequencer dut (.*);

  // ==========================================================================
  // Checking
  // ==========================================================================
  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %0t %s", $time, what);
    end
  endtask

  // Solve in progress, as the bench sees it
  typedef enum int {
    S_IDLE,
    S_DETECT,
    S_COVARIANCE,
    S_JACOBI,
    S_MUSIC,
    S_RESULT
  } stage_t;

  stage_t      stage = S_IDLE;
  bit          known = 1'b0;
  bit          expect_bank;
  logic [7:0]  expect_frame;
  bit          expect_clipped;
  settings_t   expect_settings;
  int          cycle           = 0;
  int          take_cycle      = 0;
  int          start_cycle     = 0;
  int          unit_cycles     = 0;
  int          full_waits      = 0;
  bit          take_due        = 1'b0;
  int          words           = 0;
  int          resets_in_solve = 0;
  int          flag_words      = 0;
  int          full_cycles     = 0;

  // Unit stand-ins: each unit answers after a random delay and then holds
  // its outputs until its next start.
  int  unit_delay [4] = '{default: 0};
  bit  unit_busy  [4] = '{default: 1'b0};
  int  queue_words = 0;

  // Previous-cycle values for the bus receiver
  logic [127:0]        last_bus_data;
  logic                last_sum_valid;
  logic                last_sum_bank;
  logic [TAP_BITS-1:0] last_sum_addr;

  always @(posedge clk) begin
    logic [63:0] expected;
    logic [3:0]  starts;

    // Outputs before the edge
    starts = {mus_start, jac_start, cov_start, det_start};
    if (known) begin
      if (rd_en !== (det_rd_en | cov_rd_en)) fail("rd_en is not the OR of the requests");
      if (det_rd_en && rd_addr !== det_rd_addr) fail("rd_addr does not follow the detector");
      if (cov_rd_en && rd_addr !== cov_rd_addr) fail("rd_addr does not follow the covariance");
      if (bus_q !== last_bus_data) fail("bus_q is not bus_data one cycle late");
      if (sum_valid !== last_sum_valid) fail("sum_valid is not one cycle late");
      if (last_sum_valid && (sum_bank !== last_sum_bank || sum_addr !== last_sum_addr)) fail("sum bank or address is not one cycle late");
      if (flags_clear !== res_push || bank_release !== res_push || event_result !== res_push) fail("push pulses differ");
      if (res_push && res_full) fail("push into a full queue");
      if (stage != S_IDLE) begin
        if (settings !== expect_settings) fail("settings changed during a solve");
        if (rd_bank !== expect_bank) fail("rd_bank is not the bank of the solve");
      end
      if (solve_take && !solve_valid) fail("solve_take without solve_valid");
      if (solve_take && stage != S_IDLE) fail("solve_take during a solve");
      if (!reset && take_due != solve_take) fail("solve_take not one cycle after solve_valid in idle");

      case (stage)
        S_IDLE:       if (starts != 0 || res_push) fail("activity without a solve");
        S_DETECT:     if (starts & ~4'b0001 || res_push) fail("wrong pulse while detecting");
        S_COVARIANCE: if (starts & ~4'b0010 || res_push) fail("wrong pulse in covariance");
        S_JACOBI:     if (starts & ~4'b0100 || res_push) fail("wrong pulse in Jacobi");
        S_MUSIC:      if (starts & ~4'b1000 || res_push) fail("wrong pulse in MUSIC");
        S_RESULT:     if (starts != 0) fail("start while the word waits");
        default: ;
      endcase
      if (det_start && det_bank !== expect_bank) fail("det_bank is not the taken bank");
    end

    // The sequencer takes a waiting frame one cycle after it sees it in idle
    take_due = known && !reset && stage == S_IDLE && solve_valid && !solve_take;

    // Word check at the push
    if (known && res_push && !res_full && stage == S_RESULT) begin
      expected                        = '0;
      expected[63:56]                 = expect_frame;
      expected[55:41]                 = det_position;
      expected[40:30]                 = mus_position;
      expected[29:22]                 = cov_phases[7:0];
      expected[21:14]                 = cov_phases[15:8];
      expected[13:6]                  = cov_phases[23:16];
      expected[5]                     = det_no_path;
      expected[4]                     = det_short_noise;
      expected[3]                     = expect_clipped;
      expected[2]                     = flag_overrun;
      expected[1]                     = flag_aborted;
      expected[0]                     = mus_flat;
      if (res_word !== expected) fail($sformatf("word %h expected %h", res_word, expected));
      $display("WORD %h %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", res_word, expect_frame, det_position,
               mus_position, cov_phases[7:0], cov_phases[15:8], cov_phases[23:16], det_no_path,
               det_short_noise, expect_clipped, flag_overrun, flag_aborted, mus_flat);
      if (cycle - take_cycle != unit_cycles + 6 + full_waits) begin
        fail($sformatf("solve took %0d cycles with %0d in the units and %0d waiting", cycle - take_cycle, unit_cycles, full_waits));
      end
      if (flag_overrun || flag_aborted) flag_words++;
      words++;
      stage = S_IDLE;
    end

    // Stage tracking at the edge
    if (known && !reset && (det_start || cov_start || jac_start || mus_start)) begin
      start_cycle = cycle;
    end
    if (known && !reset && stage == S_RESULT && res_full && !res_push) begin
      full_waits++;
      full_cycles++;
    end
    if (reset) begin
      if (stage != S_IDLE) resets_in_solve++;
      stage = S_IDLE;
      known = 1'b1;
    end else if (known) begin
      if (solve_take) begin
        stage           = S_DETECT;
        expect_bank     = solve_bank;
        expect_frame    = solve_frame;
        expect_clipped  = solve_clipped;
        expect_settings = settings_axi;
        take_cycle      = cycle;
        unit_cycles     = 0;
        full_waits      = 0;
      end
      if (stage == S_DETECT && det_done || stage == S_COVARIANCE && cov_done ||
          stage == S_JACOBI && jac_done || stage == S_MUSIC && mus_done) begin
        unit_cycles += cycle - start_cycle;
        stage = stage_t'(stage + 1);
      end
    end
    cycle++;

    last_bus_data  = bus_data;
    last_sum_valid = reset ? 1'b0 : bus_sum_valid;
    last_sum_bank  = bus_sum_bank;
    last_sum_addr  = bus_sum_addr;
  end

  // ==========================================================================
  // Stand-ins
  // ==========================================================================
  int  long_percent = 10;
  int  full_percent = 20;

  task automatic unit_step(input int index, input logic start, output logic done);
    done = 1'b0;
    if (reset) begin
      unit_busy[index] = 1'b0;
    end else if (start) begin
      unit_busy[index]  = 1'b1;
      unit_delay[index] = $urandom_range(0, 99) < long_percent ? $urandom_range(20, 60) : $urandom_range(0, 6);
    end else if (unit_busy[index]) begin
      if (unit_delay[index] == 0) begin
        unit_busy[index] = 1'b0;
        done             = 1'b1;
      end else begin
        unit_delay[index]--;
      end
    end
  endtask

  always @(posedge clk) begin
    logic done [4];
    bit   take;
    bit   clear;
    bit   in_reset;
    bit   push;
    bit   pop;

    // Inputs seen at this edge
    in_reset     = reset;
    take         = solve_take === 1'b1;
    clear        = flags_clear === 1'b1;
    push         = res_push === 1'b1;
    unit_step(0, det_start, done[0]);
    unit_step(1, cov_start, done[1]);
    unit_step(2, jac_start, done[2]);
    unit_step(3, mus_start, done[3]);
    pop = queue_words > 0 && $urandom_range(0, 99) >= full_percent;
    if (reset) begin
      queue_words = 0;
    end else begin
      queue_words = queue_words + (push ? 1 : 0) - (pop ? 1 : 0);
    end

    #1;

    // Frame source
    if (in_reset) begin
      solve_valid = 1'b0;
    end else if (take) begin
      solve_valid = 1'b0;
    end else if (!solve_valid && $urandom_range(0, 9) == 0) begin
      solve_valid   = 1'b1;
      solve_bank    = 1'($urandom);
      solve_frame   = solve_frame + 8'd1;
      solve_clipped = 1'($urandom);
    end

    // Flags hold until cleared, and a new event can raise them at any time
    if (in_reset || clear) begin
      flag_aborted = 1'b0;
      flag_overrun = 1'b0;
    end
    if ($urandom_range(0, 299) == 0) flag_aborted = 1'b1;
    if ($urandom_range(0, 299) == 0) flag_overrun = 1'b1;

    // Units
    det_done = done[0];
    cov_done = done[1];
    jac_done = done[2];
    mus_done = done[3];
    if (unit_busy[0]) begin
      det_position    = 15'($urandom);
      det_no_path     = 1'($urandom);
      det_short_noise = 1'($urandom);
    end
    if (done[0]) begin
      det_position    = 15'($urandom);
      det_no_path     = $urandom_range(0, 3) == 0;
      det_short_noise = $urandom_range(0, 3) == 0;
    end
    if (unit_busy[1] || done[1]) cov_phases = 24'($urandom);
    if (unit_busy[3] || done[3]) begin
      mus_position = 11'($urandom);
      mus_flat     = $urandom_range(0, 3) == 0;
    end

    // Queue
    res_full = queue_words >= 4;

    // Settings move freely on the register side
    if ($urandom_range(0, 3) == 0) begin
      settings_axi = {$urandom, $urandom, 16'($urandom)};
    end

    // Read requests, never both at once
    det_rd_en     = 1'b0;
    cov_rd_en     = 1'b0;
    case ($urandom_range(0, 2))
      0: det_rd_en = 1'b1;
      1: cov_rd_en = 1'b1;
      default: ;
    endcase
    det_rd_addr   = 9'($urandom);
    cov_rd_addr   = 9'($urandom);
    bus_data      = {$urandom, $urandom, $urandom, $urandom};
    bus_sum_valid = 1'($urandom);
    bus_sum_bank  = 1'($urandom);
    bus_sum_addr  = 9'($urandom);
  end

  // ==========================================================================
  // Test
  // ==========================================================================
  int seed;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #2;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_pin_n     = 1'b0;
    reset         = 1'b1;
    solve_valid   = 1'b0;
    solve_bank    = 1'b0;
    solve_frame   = 8'd0;
    solve_clipped = 1'b0;
    flag_aborted  = 1'b0;
    flag_overrun  = 1'b0;
    settings_axi  = '0;
    det_rd_en     = 1'b0;
    cov_rd_en     = 1'b0;
    det_rd_addr   = '0;
    cov_rd_addr   = '0;
    bus_data      = '0;
    bus_sum_valid = 1'b0;
    bus_sum_bank  = 1'b0;
    bus_sum_addr  = '0;
    det_done      = 1'b0;
    cov_done      = 1'b0;
    jac_done      = 1'b0;
    mus_done      = 1'b0;
    det_position  = '0;
    det_no_path   = 1'b0;
    det_short_noise = 1'b0;
    cov_phases    = '0;
    mus_position  = '0;
    mus_flat      = 1'b0;
    res_full      = 1'b0;
    #2;
    cycles(4);
    rst_pin_n = 1'b1;

    for (int round = 0; round < 30; round++) begin
      full_percent = round % 4 == 0 ? 100 : 20;
      long_percent = round % 5 == 0 ? 50 : 10;
      cycles($urandom_range(100, 400));
      if (round % 4 == 1) begin
        rst_pin_n = 1'b0;
        cycles(4);
        rst_pin_n = 1'b1;
      end
    end
    cycles(400);

    $display("COVER words %0d resets_in_solve %0d flag_words %0d full_cycles %0d", words, resets_in_solve, flag_words, full_cycles);
    if (words < 50 || resets_in_solve == 0 || flag_words == 0 || full_cycles == 0) fail("a listed case was never reached");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

  initial begin
    #2_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
