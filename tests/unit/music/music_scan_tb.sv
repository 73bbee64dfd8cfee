// ============================================================================
// music_scan_tb.sv
// Unit bench of music_scan against the reference model
// ============================================================================

module music_scan_tb;

  localparam int MAX_CASES  = 1024;
  localparam int BINS       = 64;
  localparam int LATENCY    = 400;
  localparam int WATCHDOG   = 2000;

  logic         clk = 1'b0;
  logic         reset = 1'b1;
  logic         start = 1'b0;
  logic [127:0] signal_vector = '0;
  logic [15:0]  flat_limit = '0;
  logic         done;
  logic [10:0]  position;
  logic         flat;

  logic [159:0] cases [MAX_CASES];
  logic [19:0]  spectra [MAX_CASES*BINS];

  int count = 0;
  int errors = 0;
  int case_index = 0;
  int cycle = 0;
  int done_count = 0;
  int last_done_cycle = 0;

  always #5 clk = ~clk;

  // Inputs change and outputs are sampled at the falling edge, to keep the
  // bench clear of the gated clocks, which rise a delta cycle after clk.

  always @(negedge clk) cycle <= cycle + 1;

  music_scan dut (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .start         (start),
    .signal_vector (signal_vector),
    .flat_limit    (flat_limit),
    .done          (done),
    .position      (position),
    .flat          (flat)
  );

  // ==========================================================================
  // Spectrum monitor
  // ==========================================================================
  // The bench follows the spectrum inside the unit so that a wrong bin is
  // reported even when the peak and the interpolation hide it.
  always @(negedge clk) begin
    if (!reset && dut.spectrum_valid && case_index < count) begin
      if ({1'b0, dut.spectrum} !== spectra[case_index*BINS + int'(dut.track_bin)]) begin
        errors++;
        if (errors < 20) begin
          $display("BENCH FAIL case %0d bin %0d spectrum %h expected %h", case_index,
                   dut.track_bin, dut.spectrum, spectra[case_index*BINS + int'(dut.track_bin)]);
        end
      end
    end
  end

  always @(negedge clk) begin
    if (done) begin
      done_count++;
      last_done_cycle = cycle;
    end
  end

  // ==========================================================================
  // Tasks
  // ==========================================================================
  task automatic pulse_start(input logic [127:0] vector, input logic [15:0] limit);
    signal_vector <= vector;
    flat_limit    <= limit;
    start         <= 1'b1;
    @(negedge clk);
    start         <= 1'b0;
  endtask

  task automatic run_case(input int index);
    logic [127:0] vector;
    logic [15:0]  limit;
    logic [10:0]  expected_position;
    logic         expected_flat;
    int           start_cycle;
    int           waited;

    vector            = cases[index][159:32];
    limit             = cases[index][31:16];
    expected_position = cases[index][14:4];
    expected_flat     = cases[index][0];
    start_cycle = cycle;
    pulse_start(vector, limit);
    case_index = index;
    waited = 0;
    while (!done && waited < WATCHDOG) begin
      @(negedge clk);
      waited++;
    end
    if (!done) begin
      errors++;
      $display("BENCH FAIL case %0d no done", index);
      return;
    end
    if (cycle - start_cycle != LATENCY) begin
      errors++;
      $display("BENCH FAIL case %0d latency %0d", index, cycle - start_cycle);
    end
    if (position !== expected_position || flat !== expected_flat) begin
      errors++;
      $display("BENCH FAIL case %0d position %0d flat %0d expected %0d %0d", index,
               position, flat, expected_position, expected_flat);
    end
    @(negedge clk);
    if (done) begin
      errors++;
      $display("BENCH FAIL case %0d done longer than one cycle", index);
    end
  endtask

  task automatic check_held(input logic [10:0] held_position, input logic held_flat, input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (position !== held_position || flat !== held_flat || done) begin
        errors++;
        $display("BENCH FAIL outputs not held");
        break;
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    string cases_file;
    string spectrum_file;
    logic [10:0] held_position;
    logic        held_flat;
    int          dones_before;

    if (!$value$plusargs("cases=%s", cases_file) || !$value$plusargs("spectrum=%s", spectrum_file)
        || !$value$plusargs("count=%d", count) || count < 1 || count > MAX_CASES) begin
      $display("BENCH FAIL missing or bad +cases, +spectrum or +count");
      $fatal(1);
    end
    $readmemh(cases_file, cases, 0, count - 1);
    $readmemh(spectrum_file, spectra, 0, count * BINS - 1);

    // Reset values
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    @(negedge clk);
    if (done !== 1'b0 || position !== '0 || flat !== 1'b0) begin
      errors++;
      $display("BENCH FAIL reset values");
    end

    // Model comparison
    for (int index = 0; index < count; index++) begin
      run_case(index);
      if (index % 7 == 3) begin
        repeat (index % 5) @(negedge clk);
      end
    end

    // Outputs held while idle and through the next scan
    held_position = position;
    held_flat     = flat;
    check_held(held_position, held_flat, 50);
    case_index = count;
    pulse_start(cases[0][159:32], cases[0][31:16]);
    check_held(held_position, held_flat, LATENCY - 2);

    // Restart in mid-scan, then in the cycle before done
    case_index = count;
    pulse_start(cases[count-1][159:32], cases[count-1][31:16]);
    repeat (150) @(negedge clk);
    run_case(5);
    case_index = count;
    pulse_start(cases[count-1][159:32], cases[count-1][31:16]);
    repeat (LATENCY - 2) @(negedge clk);
    dones_before = done_count;
    run_case(6);
    if (done_count != dones_before + 1) begin
      errors++;
      $display("BENCH FAIL restart gave %0d done pulses", done_count - dones_before);
    end

    // Reset in mid-scan
    case_index = count;
    pulse_start(cases[7][159:32], cases[7][31:16]);
    repeat (200) @(negedge clk);
    reset <= 1'b1;
    dones_before = done_count;
    repeat (4) @(negedge clk);
    reset <= 1'b0;
    repeat (LATENCY + 10) @(negedge clk);
    if (done_count != dones_before || position !== '0 || flat !== 1'b0) begin
      errors++;
      $display("BENCH FAIL reset in mid-scan gave %0d done pulses, position %0d flat %0d",
               done_count - dones_before, position, flat);
    end
    run_case(8);

    $display("FIGURE music_latency_cycles %0d", LATENCY);
    $display("cases %0d errors %0d", count, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
