// ============================================================================
// tb_covariance.sv
// Unit testbench of the covariance engine against its model
// ============================================================================

module tb_covariance;
  import jialing_pkg::*;

  localparam int MAX_CASES = 64;
  localparam int TIMEOUT   = 2000;

  logic clk = 1'b0;
  logic reset;

  always #5 clk = ~clk;

  // ==========================================================================
  // Device
  // ==========================================================================
  logic                                scan_en;
  logic                                start;
  logic [TAP_BITS-1:0]                 center;
  logic                                rd_en;
  logic [TAP_BITS-1:0]                 rd_addr;
  logic [127:0]                        bus_q;
  logic                                done;
  logic [MATRIX_WORDS*MATRIX_BITS-1:0] matrix;
  logic [3*PHASE_BITS-1:0]             phases;

  covariance dut (
    .clk     (clk),
    .reset   (reset),
    .scan_en (scan_en),
    .start   (start),
    .center  (center),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .bus_q   (bus_q),
    .done    (done),
    .matrix  (matrix),
    .phases  (phases)
  );

  // ==========================================================================
  // Cases and read port
  // ==========================================================================
  logic [127:0] frames   [MAX_CASES * TAPS];
  logic [8:0]   centers  [MAX_CASES];
  logic [311:0] expected [MAX_CASES];
  string        directory;
  int           cases;
  int           current;

  logic [127:0]            read_word [READ_LATENCY];
  logic [READ_LATENCY-1:0] read_valid;

  always_ff @(posedge clk) begin
    read_valid   <= {read_valid[READ_LATENCY-2:0], rd_en};
    read_word[0] <= rd_en ? frames[current * TAPS + int'(rd_addr)] : {4{$urandom}};
    for (int i = 1; i < READ_LATENCY; i++) begin
      read_word[i] <= read_word[i-1];
    end
  end

  assign bus_q = read_valid[READ_LATENCY-1] ? read_word[READ_LATENCY-1] : {4{32'hDEAD_BEEF}};

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int errors;
  int worst_latency;
  int cycles;

  initial begin
    if (!$value$plusargs("cases=%s", directory)) directory = "cases";
    if (!$value$plusargs("count=%d", cases)) cases = 0;
    $readmemh({directory, "/covariance_frames.hex"}, frames);
    $readmemh({directory, "/covariance_center.hex"}, centers);
    $readmemh({directory, "/covariance_expected.hex"}, expected);
    errors        = 0;
    worst_latency = 0;
    current       = 0;
    scan_en       = 1'b0;
    start         = 1'b0;
    center        = '0;
    read_valid    = '0;
    reset         = 1'b1;
    if (cases < 1 || cases > MAX_CASES) begin
      $display("BENCH FAIL: no cases (+count=%0d)", cases);
      $finish;
    end
    repeat (4) @(posedge clk);
    reset <= 1'b0;

    for (int index = 0; index < cases; index++) begin
      repeat ($urandom_range(1, 5)) @(posedge clk);
      current = index;
      start  <= 1'b1;
      center <= centers[index];
      @(posedge clk);
      start  <= 1'b0;
      center <= TAP_BITS'($urandom);
      cycles = 1;
      while (!done && cycles < TIMEOUT) begin
        @(posedge clk);
        cycles++;
      end
      if (!done) begin
        $display("case %0d: no done after %0d cycles", index, TIMEOUT);
        errors++;
      end else begin
        if (cycles > worst_latency) worst_latency = cycles;
        for (int word = 0; word < MATRIX_WORDS; word++) begin
          if (matrix[MATRIX_BITS*word +: MATRIX_BITS] !== expected[index][MATRIX_BITS*word +: MATRIX_BITS]) begin
            $display("case %0d: word %0d is %0d, model %0d", index, word,
                     $signed(matrix[MATRIX_BITS*word +: MATRIX_BITS]),
                     $signed(expected[index][MATRIX_BITS*word +: MATRIX_BITS]));
            errors++;
          end
        end
        for (int k = 0; k < 3; k++) begin
          if (phases[PHASE_BITS*k +: PHASE_BITS] !== expected[index][288 + PHASE_BITS*k +: PHASE_BITS]) begin
            $display("case %0d: phase %0d is %0d, model %0d", index, k + 1,
                     $signed(phases[PHASE_BITS*k +: PHASE_BITS]),
                     $signed(expected[index][288 + PHASE_BITS*k +: PHASE_BITS]));
            errors++;
          end
        end
      end
      @(posedge clk);
      if (done) begin
        $display("case %0d: done longer than one cycle", index);
        errors++;
      end
    end

    $display("FIGURE covariance_cycles %0d", worst_latency);
    if (errors == 0) begin
      $display("BENCH PASS: %0d cases", cases);
    end else begin
      $display("BENCH FAIL: %0d mismatches over %0d cases", errors, cases);
    end
    $finish;
  end

endmodule
