// ============================================================================
// powerup_tb.sv
// Minimum resets from random state, then one frame
// ============================================================================

`timescale 1ns / 1ps

module powerup_tb;

  // ==========================================================================
  // Clocks, resets and limits
  // ==========================================================================
  localparam realtime CORE_HALF_NS    = 6.0096;
  localparam realtime DRIVE_DELAY_NS  = 1.0;
  localparam int      CORE_RESET_MIN  = 4;
  localparam int      CORE_RESET_MAX  = 40;
  localparam int      AXI_RESET_MIN   = 2;
  localparam int      AXI_RESET_MAX   = 20;
  localparam int      IDLE_CYCLES     = 3000;
  localparam int      LATENCY_LIMIT   = 2000;
  localparam int      WORD_TIMEOUT    = 6000;
  localparam int      SETTLE_CYCLES   = 200;
  localparam int      WATCHDOG_CYCLES = 20000;

  // ==========================================================================
  // Case files and result word
  // ==========================================================================
  localparam int          TAPS         = 512;
  localparam int          SEGMENTS     = 8;
  localparam int          FRAME_TAPS   = TAPS * SEGMENTS;
  localparam int          ENTRIES      = 8;
  localparam int          CASE_WORDS   = FRAME_TAPS + 2 * ENTRIES;
  localparam string       CASE_DEFAULT = "tests/cases/multipath_a.hex";
  localparam string       LANE_HEADER  = "// expected words for 1 Jacobi lane";

  localparam logic [31:0] DETECT_RESET = 32'h1040_4080;
  localparam logic [31:0] FLOOR_RESET  = 32'h0001_0000;
  localparam logic [15:0] MUSIC_RESET  = 16'h0400;

  localparam int          FIELDS       = 12;
  localparam int          FIELD_MSB  [FIELDS] = '{63, 55, 40, 29, 21, 13, 5, 4, 3, 2, 1, 0};
  localparam int          FIELD_LSB  [FIELDS] = '{56, 41, 30, 22, 14,  6, 5, 4, 3, 2, 1, 0};
  localparam string       FIELD_NAME [FIELDS] = '{"FRAME", "PATH", "AZIMUTH", "PHASE1", "PHASE2",
                                                  "PHASE3", "NO_PATH", "SHORT_NOISE", "CLIPPED",
                                                  "OVERRUN", "ABORTED", "FLAT"};

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_core    = 1'b0;
  logic         clk_axi     = 1'b0;
  logic         rst_core_n  = 1'b0;
  logic         rst_axi_n   = 1'b0;
  logic         cir_valid   = 1'b0;
  logic         cir_first   = 1'b0;
  logic [2:0]   cir_segment = '0;
  logic [127:0] cir_data    = '0;
  logic [191:0] adc_in      = '0;
  wire  [191:0] adc_out;
  wire          res_valid;
  logic         res_ready   = 1'b0;
  wire  [63:0]  res_data;
  logic         axi_awvalid = 1'b0;
  wire          axi_awready;
  logic [7:0]   axi_awaddr  = '0;
  logic         axi_wvalid  = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  wire          axi_bvalid;
  logic         axi_bready  = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  wire          axi_arready;
  logic [7:0]   axi_araddr  = '0;
  wire          axi_rvalid;
  logic         axi_rready  = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          irq;
  logic         scan_en     = 1'b0;
  logic [9:0]   scan_in     = '0;
  wire  [9:0]   scan_out;

  jialing_aoa u_dut (.*);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks toggle in one time step, so that coincident edges stay
  // coincident. The first clk_core edge is also a clk_axi edge.
  longint core_edge = 0;

  initial begin
    forever begin
      #(CORE_HALF_NS);
      if (!clk_core) begin
        core_edge = core_edge + 1;
      end
      clk_core = ~clk_core;
      if (clk_core) begin
        clk_axi = ~clk_axi;
      end
    end
  end

  // ==========================================================================
  // Run state and verdict
  // ==========================================================================
  string  step        = "reset";
  string  first_fault = "";
  int     faults      = 0;
  int     core_length = CORE_RESET_MIN;
  int     axi_length  = AXI_RESET_MIN;
  longint judged_from = 0;

  function automatic void fail(input string text);
    faults++;
    if (first_fault == "") begin
      first_fault = text;
    end
    $display("ERROR clk_core edge %0d: %s", core_edge, text);
  endfunction

  function automatic void verdict(input string summary);
    if (faults == 0) begin
      $display("POWERUP PASS: %s", summary);
      $finish;
      return;
    end
    if (faults > 1) begin
      $display("POWERUP FAIL: %s (and %0d more)", first_fault, faults - 1);
    end else begin
      $display("POWERUP FAIL: %s", first_fault);
    end
    $fatal(1, "testbench verdict FAIL");
  endfunction

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    fail($sformatf("watchdog after %0d clk_core cycles, stuck in %s", WATCHDOG_CYCLES, step));
    verdict("");
  end

  // ==========================================================================
  // Reset edge counts
  // ==========================================================================
  int core_reset_edges = 0;
  int axi_reset_edges  = 0;

  always @(posedge clk_core) begin
    if (rst_core_n == 1'b0) begin
      core_reset_edges <= core_reset_edges + 1;
    end
  end

  always @(posedge clk_axi) begin
    if (rst_axi_n == 1'b0) begin
      axi_reset_edges <= axi_reset_edges + 1;
    end
  end

  // ==========================================================================
  // Result port
  // ==========================================================================
  logic [63:0] words      [$];
  longint      word_edges [$];

  always @(posedge clk_core) begin
    if (res_valid && res_ready) begin
      words.push_back(res_data);
      word_edges.push_back(core_edge);
    end
  end

  // ==========================================================================
  // Case file
  // ==========================================================================
  // Taps in segment order, then entries of {DETECT, FLOOR, MUSIC, info} and
  // {expected word, compare mask}
  logic [127:0] case_memory [CASE_WORDS];
  string        case_path;

  task automatic load_case();
    int    file;
    string line;
    bit    header_found;

    file = $fopen(case_path, "r");
    if (file == 0) begin
      fail($sformatf("case file %s cannot be opened", case_path));
      return;
    end

    // Lane count of the expected words
    header_found = 1'b0;
    while (!header_found && $fgets(line, file) > 0) begin
      if (line.len() > 0 && line[line.len() - 1] == "\n") begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() < 2 || line.substr(0, 1) != "//") begin
        break;
      end
      if (line.len() >= 21 && line.substr(0, 20) == "// expected words for") begin
        header_found = 1'b1;
        if (line != LANE_HEADER) begin
          fail($sformatf("case file %s holds \"%s\", not words for 1 Jacobi lane", case_path, line));
        end
      end
    end
    $fclose(file);
    if (!header_found) begin
      fail($sformatf("case file %s does not state its lane count", case_path));
    end

    foreach (case_memory[i]) begin
      case_memory[i] = '0;
    end
    $readmemh(case_path, case_memory);
  endtask

  function automatic int reset_entry();
    logic [127:0] info;
    for (int e = 0; e < ENTRIES; e++) begin
      info = case_memory[FRAME_TAPS + 2 * e];
      if (info[0] && info[127:96] == DETECT_RESET && info[95:64] == FLOOR_RESET &&
          info[47:32] == MUSIC_RESET) begin
        return e;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Result check
  // ==========================================================================
  // FRAME, OVERRUN and ABORTED are outside the case's mask. The first frame
  // after rst_core_n is number 0 and follows no abort or overrun.
  task automatic check_word(input logic [63:0] word, input logic [127:0] pair);
    logic [63:0] want;
    logic [63:0] mask;
    logic [63:0] field_mask;

    want        = pair[127:64];
    mask        = pair[63:0];
    want[63:56] = 8'd0;
    want[2:1]   = 2'b00;
    mask[63:56] = 8'hFF;
    mask[2:1]   = 2'b11;

    for (int f = 0; f < FIELDS; f++) begin
      field_mask = '0;
      for (int b = FIELD_LSB[f]; b <= FIELD_MSB[f]; b++) begin
        field_mask[b] = 1'b1;
      end
      if ((mask & field_mask) != field_mask) begin
        fail($sformatf("case %s has no reference value for %s", case_path, FIELD_NAME[f]));
      end else if ((word & field_mask) != (want & field_mask)) begin
        fail($sformatf("word %h: %s is %0h, expected %0h", word, FIELD_NAME[f],
                       (word & field_mask) >> FIELD_LSB[f], (want & field_mask) >> FIELD_LSB[f]));
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    int           entry;
    longint       last_tap_edge;
    longint       latency;
    logic [127:0] pair;
    string        length_kind;

    // Assertions stay off until the second clk_core edge after both resets
    // end, because the state is random until the reset registers have acted.
    // In Verilator $assertoff and $asserton ignore their scope argument and
    // switch every assertion of the model, so the calls name no scope.
    $assertoff;

    if (!$value$plusargs("case=%s", case_path)) begin
      case_path = CASE_DEFAULT;
    end

    // Reset lengths
    length_kind = "minimum";
    if ($test$plusargs("random_reset")) begin
      core_length = $urandom_range(CORE_RESET_MAX, CORE_RESET_MIN);
      axi_length  = $urandom_range(AXI_RESET_MAX, AXI_RESET_MIN);
      length_kind = "random";
    end
    $display("reset lengths: rst_core_n %0d clk_core, rst_axi_n %0d clk_axi (%s)",
             core_length, axi_length, length_kind);

    // Idle payloads
    cir_first   = 1'($urandom);
    cir_segment = 3'($urandom);
    cir_data    = {$urandom, $urandom, $urandom, $urandom};
    axi_awaddr  = 8'($urandom);
    axi_wdata   = $urandom;
    axi_araddr  = 8'($urandom);

    load_case();
    entry = reset_entry();
    if (entry < 0) begin
      fail($sformatf("case %s has no entry for the reset values of DETECT, FLOOR and MUSIC", case_path));
    end
    if (faults > 0) begin
      verdict("");
    end
    pair = case_memory[FRAME_TAPS + 2 * entry + 1];

    // Both resets low from the first edge
    fork
      begin
        repeat (core_length) @(posedge clk_core);
        #(DRIVE_DELAY_NS);
        rst_core_n = 1'b1;
      end
      begin
        repeat (axi_length) @(posedge clk_axi);
        #(DRIVE_DELAY_NS);
        rst_axi_n = 1'b1;
      end
    join

    // Assertions on after the first edge that samples both resets high
    @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    $asserton;
    judged_from = core_edge + 1;
    res_ready   = 1'b1;

    if (core_reset_edges != core_length || axi_reset_edges != axi_length) begin
      fail($sformatf("resets held for %0d clk_core and %0d clk_axi edges, not %0d and %0d",
                     core_reset_edges, axi_reset_edges, core_length, axi_length));
    end

    // Idle
    step = "idle";
    repeat (IDLE_CYCLES) @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    if (words.size() != 0) begin
      fail($sformatf("%0d result words while idle, first %h at clk_core edge %0d",
                     words.size(), words[0], word_edges[0]));
      words.delete();
      word_edges.delete();
    end

    // One frame, taps back to back
    step = "frame";
    for (int s = 0; s < SEGMENTS; s++) begin
      for (int t = 0; t < TAPS; t++) begin
        cir_valid   = 1'b1;
        cir_first   = (t == 0);
        cir_segment = 3'(s);
        cir_data    = case_memory[s * TAPS + t];
        @(posedge clk_core);
        #(DRIVE_DELAY_NS);
      end
    end
    last_tap_edge = core_edge;
    cir_valid     = 1'b0;
    cir_first     = 1'($urandom);
    cir_segment   = 3'($urandom);
    cir_data      = {$urandom, $urandom, $urandom, $urandom};

    // Result word
    step = "result";
    while (words.size() == 0 && core_edge - last_tap_edge < WORD_TIMEOUT) begin
      @(posedge clk_core);
    end
    if (words.size() == 0) begin
      fail($sformatf("no result word %0d cycles after the last tap", WORD_TIMEOUT));
      verdict("");
    end
    latency = word_edges[0] - last_tap_edge;
    if (latency > LATENCY_LIMIT) begin
      fail($sformatf("result word left %0d cycles after the last tap, limit %0d", latency, LATENCY_LIMIT));
    end
    check_word(words[0], pair);

    // No second word
    step = "settle";
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    if (words.size() != 1) begin
      fail($sformatf("%0d result words for one frame", words.size()));
    end

    verdict($sformatf("word %h after %0d cycles, assertions judged from clk_core edge %0d",
                      words[0], latency, judged_from));
  end

endmodule
