// ============================================================================
// tb_first_path.sv
// Unit testbench of the first-path detector against its model
// ============================================================================

module tb_first_path;
  import jialing_pkg::*;

  localparam int MAX_CASES = 64;
  localparam int TIMEOUT   = 5000;

  logic clk = 1'b0;
  logic reset;

  always #5 clk = ~clk;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic                sum_valid;
  logic                sum_bank;
  logic [TAP_BITS-1:0] sum_addr;
  logic [127:0]        bus_q;
  logic                rd_en;
  logic [TAP_BITS-1:0] rd_addr;
  logic                start;
  logic                bank;
  settings_t           settings;
  logic                done;
  logic [14:0]         position;
  logic [TAP_BITS-1:0] center;
  logic                no_path;
  logic                short_noise;

  first_path dut (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (1'b0),
    .sum_valid   (sum_valid),
    .sum_bank    (sum_bank),
    .sum_addr    (sum_addr),
    .bus_q       (bus_q),
    .rd_en       (rd_en),
    .rd_addr     (rd_addr),
    .start       (start),
    .bank        (bank),
    .settings    (settings),
    .done        (done),
    .position    (position),
    .center      (center),
    .no_path     (no_path),
    .short_noise (short_noise)
  );

  // ==========================================================================
  // Cases
  // ==========================================================================
  logic [127:0] frames   [MAX_CASES * TAPS];
  logic [63:0]  settings_list [MAX_CASES];
  logic [63:0]  expected [MAX_CASES];
  string        directory;
  int           cases;

  // ==========================================================================
  // Bank memory and read port
  // ==========================================================================
  int           bank_case [2];
  logic         solving_bank;
  logic [127:0] read_word  [READ_LATENCY];
  logic [READ_LATENCY-1:0] read_valid;
  logic         stream_valid;
  logic [127:0] stream_word;
  logic [127:0] idle_word;

  always_ff @(posedge clk) begin
    read_valid <= {read_valid[READ_LATENCY-2:0], rd_en};
    read_word[0] <= rd_en ? frames[bank_case[solving_bank] * TAPS + int'(rd_addr)] : {4{$urandom}};
    for (int i = 1; i < READ_LATENCY; i++) begin
      read_word[i] <= read_word[i-1];
    end
    idle_word <= {4{$urandom}};
  end

  assign bus_q = stream_valid ? stream_word
               : read_valid[READ_LATENCY-1] ? read_word[READ_LATENCY-1]
               : idle_word;
  assign sum_valid = stream_valid;

  // ==========================================================================
  // Tasks
  // ==========================================================================
  int errors;
  int worst_latency;

  task automatic stream(input int index, input logic target, input int start_at);
    bank_case[target] = index;
    for (int tap = 0; tap < TAPS; tap++) begin
      while ($urandom_range(0, 3) == 0) begin
        @(posedge clk);
        stream_valid <= 1'b0;
        start        <= 1'b0;
      end
      @(posedge clk);
      stream_valid <= 1'b1;
      stream_word  <= frames[index * TAPS + tap];
      sum_addr     <= TAP_BITS'(tap);
      sum_bank     <= target;
      start        <= tap == start_at;
      bank         <= target;
      if (tap == start_at) begin
        solving_bank <= target;
        settings     <= settings_t'({settings_list[index], 16'h0400});
      end
    end
    @(posedge clk);
    stream_valid <= 1'b0;
    start        <= 1'b0;
  endtask

  task automatic detect_frame(input int index, input logic target, input logic started);
    int cycles;
    if (!started) begin
      repeat ($urandom_range(1, 4)) @(posedge clk);
      solving_bank <= target;
      settings     <= settings_t'({settings_list[index], 16'h0400});
      start        <= 1'b1;
      bank         <= target;
      @(posedge clk);
      start        <= 1'b0;
      bank         <= ~target;
    end
    cycles = 0;
    while (!done && cycles < TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (!done) begin
      $display("case %0d: no done after %0d cycles", index, TIMEOUT);
      errors++;
    end else begin
      if (cycles > worst_latency) worst_latency = cycles;
      $display("case %0d: %0d cycles from start to done", index, cycles);
      if ({position, center, no_path, short_noise}
          !== {expected[index][46:32], expected[index][24:16], expected[index][1:0]}) begin
        $display("case %0d: position %0d center %0d no_path %0d short %0d, model %0d %0d %0d %0d",
                 index, position, center, no_path, short_noise,
                 expected[index][46:32], expected[index][24:16], expected[index][1],
                 expected[index][0]);
        errors++;
      end
    end
    @(posedge clk);
    if (done) begin
      $display("case %0d: done longer than one cycle", index);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    if (!$value$plusargs("cases=%s", directory)) directory = "cases";
    if (!$value$plusargs("count=%d", cases)) cases = 0;
    $readmemh({directory, "/detector_frames.hex"}, frames);
    $readmemh({directory, "/detector_settings.hex"}, settings_list);
    $readmemh({directory, "/detector_expected.hex"}, expected);
    errors        = 0;
    worst_latency = 0;
    stream_valid  = 1'b0;
    start         = 1'b0;
    bank          = 1'b0;
    sum_addr      = '0;
    sum_bank      = 1'b0;
    solving_bank  = 1'b0;
    read_valid    = '0;
    bank_case[0]  = 0;
    bank_case[1]  = 0;
    settings      = '0;
    reset         = 1'b1;
    if (cases < 2 || cases > MAX_CASES) begin
      $display("BENCH FAIL: no cases (+count=%0d)", cases);
      $finish;
    end
    repeat (4) @(posedge clk);
    reset <= 1'b0;

    for (int pair = 0; pair + 1 < cases; pair += 2) begin
      if (pair % 4 == 0) begin
        // Both slots filled before either bank is solved
        stream(pair, 1'b0, -1);
        stream(pair + 1, 1'b1, -1);
        detect_frame(pair, 1'b0, 1'b0);
        detect_frame(pair + 1, 1'b1, 1'b0);
      end else begin
        // Start arrives while the stream of its bank is still running
        stream(pair, 1'b1, 400);
        detect_frame(pair, 1'b1, 1'b1);
        stream(pair + 1, 1'b0, 511);
        detect_frame(pair + 1, 1'b0, 1'b1);
      end
    end

    $display("FIGURE detector_cycles %0d", worst_latency);
    if (errors == 0) begin
      $display("BENCH PASS: %0d cases", cases);
    end else begin
      $display("BENCH FAIL: %0d of %0d cases", errors, cases);
    end
    $finish;
  end

endmodule
