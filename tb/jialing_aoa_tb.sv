// ============================================================================
// jialing_aoa_tb.sv
// Self-checking top-level testbench of the solver block
// ============================================================================

`timescale 1ns / 1ps

module jialing_aoa_tb;

  // ==========================================================================
  // Register map and result word
  // ==========================================================================
  localparam logic [7:0]  ADDR_ID       = 8'h00;
  localparam logic [7:0]  ADDR_STATUS   = 8'h04;
  localparam logic [7:0]  ADDR_IRQ_EN   = 8'h08;
  localparam logic [7:0]  ADDR_DETECT   = 8'h0C;
  localparam logic [7:0]  ADDR_FLOOR    = 8'h10;
  localparam logic [7:0]  ADDR_MUSIC    = 8'h14;
  localparam logic [7:0]  ADDR_RESULTS  = 8'h18;
  localparam logic [7:0]  ADDR_ABORTS   = 8'h1C;
  localparam logic [7:0]  ADDR_OVERRUNS = 8'h20;
  localparam logic [7:0]  ADDR_CLIPS    = 8'h24;

  localparam logic [31:0] ID_VALUE      = 32'h4A41_4F41;
  localparam logic [31:0] DETECT_RESET  = 32'h1040_4080;
  localparam logic [31:0] FLOOR_RESET   = 32'h0001_0000;
  localparam logic [31:0] MUSIC_RESET   = 32'h0000_0400;

  localparam int          BIT_ABORT     = 0;
  localparam int          BIT_OVERRUN   = 1;
  localparam int          BIT_CLIP      = 2;
  localparam int          BIT_RESULT    = 3;

  localparam logic [1:0]  OKAY          = 2'b00;
  localparam logic [1:0]  SLVERR        = 2'b10;

  // Result word fields as {msb, lsb}
  localparam int          FIELDS        = 12;
  localparam int          FIELD_MSB [FIELDS] = '{63, 55, 40, 29, 21, 13, 5, 4, 3, 2, 1, 0};
  localparam int          FIELD_LSB [FIELDS] = '{56, 41, 30, 22, 14,  6, 5, 4, 3, 2, 1, 0};
  localparam int          FIELD_FRAME   = 0;
  localparam int          FIELD_OVERRUN = 9;
  localparam int          FIELD_ABORTED = 10;

  // ==========================================================================
  // Bench sizes
  // ==========================================================================
  localparam int          TAPS          = 512;
  localparam int          SEGMENTS      = 8;
  localparam int          FRAME_TAPS    = TAPS * SEGMENTS;
  localparam int          ENTRIES       = 8;
  localparam int          CASE_WORDS    = FRAME_TAPS + 2 * ENTRIES;
  localparam int          SLOTS         = 10;

  localparam int          LATENCY_LIMIT   = 2000;
  localparam int          CORE_RESET_MIN  = 4;
  localparam int          AXI_RESET_MIN   = 2;
  localparam int          AXI_TIMEOUT     = 64;
  localparam int          WORD_TIMEOUT    = 6000;
  localparam longint      WATCHDOG_CYCLES = 400_000;

  // Inputs change this long after the edge that samples them, so nothing
  // the bench drives races the design's registers.
  localparam real         DRIVE_NS      = 1.0;

  // Core cycles after an event within which a reset may lose it
  localparam int          CROSSING_WINDOW = 8;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_core    = 1'b0;
  logic         clk_axi     = 1'b0;
  logic         rst_core_n  = 1'b0;
  logic         rst_axi_n   = 1'b0;

  logic         cir_valid   = 1'b0;
  logic         cir_first   = 1'b0;
  logic [2:0]   cir_segment = 3'd0;
  logic [127:0] cir_data    = '0;

  logic [191:0] adc_in      = '0;
  logic [191:0] adc_out;

  logic         res_valid;
  logic         res_ready   = 1'b0;
  logic [63:0]  res_data;

  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [7:0]   axi_awaddr  = '0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b0;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [7:0]   axi_araddr  = '0;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b0;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         irq;

  logic         scan_en     = 1'b0;
  logic [9:0]   scan_in     = '0;
  logic [9:0]   scan_out;

  jialing_aoa dut (
    .clk_core    (clk_core),
    .clk_axi     (clk_axi),
    .rst_core_n  (rst_core_n),
    .rst_axi_n   (rst_axi_n),
    .cir_valid   (cir_valid),
    .cir_first   (cir_first),
    .cir_segment (cir_segment),
    .cir_data    (cir_data),
    .adc_in      (adc_in),
    .adc_out     (adc_out),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .irq         (irq),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string        test_name         = "";
  real          period_ns         = 12.0192;
  int unsigned  seed              = 1;
  bit           verbose           = 1'b0;
  int           errors            = 0;
  int           unchecked_words   = 0;
  longint       core_cycle        = 0;
  bit           axi_phase         = 1'b0;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40) begin
      $display("ERROR core %0d: %s", core_cycle, text);
    end
  endfunction

  function automatic void note(input string text);
    $display("NOTE  core %0d: %s", core_cycle, text);
  endfunction

  function automatic string field_name(input int field);
    case (field)
      0:       return "FRAME";
      1:       return "PATH";
      2:       return "AZIMUTH";
      3:       return "PHASE1";
      4:       return "PHASE2";
      5:       return "PHASE3";
      6:       return "NO_PATH";
      7:       return "SHORT_NOISE";
      8:       return "CLIPPED";
      9:       return "OVERRUN";
      10:      return "ABORTED";
      default: return "FLAT";
    endcase
  endfunction

  function automatic logic [127:0] random128();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk_axi rises with every odd-numbered clk_core edge, so core_cycle is odd
  // exactly at an axi edge.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      core_cycle = core_cycle + 1;
      clk_core  = 1'b1;
      clk_axi   = !axi_phase;
      axi_phase = !axi_phase;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  task automatic core_wait(input int cycles);
    repeat (cycles) begin
      @(posedge clk_core);
      #(DRIVE_NS);
    end
  endtask

  task automatic axi_wait(input int cycles);
    repeat (cycles) begin
      @(posedge clk_axi);
      #(DRIVE_NS);
    end
  endtask

  // Waits for the drive slot just after core edge number target
  task automatic core_until(input longint target);
    while (core_cycle < target) begin
      @(posedge clk_core);
      #(DRIVE_NS);
    end
  endtask

  // Waits for the drive slot of the next axi edge
  task automatic axi_align();
    @(posedge clk_axi);
    #(DRIVE_NS);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  // Each file holds 4,096 taps in segment order, then eight entries of two
  // words: {DETECT, FLOOR, MUSIC, info} and {expected word, compare mask}.
  logic [127:0] case_memory [SLOTS * CASE_WORDS];
  string        case_name   [SLOTS];
  bit           case_clipped [SLOTS] = '{default: 1'b0};

  task automatic load_case(input int slot, input string name);
    string path;
    logic [127:0] info;
    path = {"tests/cases/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++) begin
      case_memory[slot * CASE_WORDS + i] = '0;
    end
    $readmemh(path, case_memory, slot * CASE_WORDS, slot * CASE_WORDS + CASE_WORDS - 1);
    info = case_memory[slot * CASE_WORDS + FRAME_TAPS];
    if (info[0] !== 1'b1) begin
      fail($sformatf("case file %s is missing or has no entries", path));
    end
    case_name[slot]    = name;
    case_clipped[slot] = info[1];
  endtask

  function automatic logic [127:0] case_tap(input int slot, input int segment, input int tap);
    return case_memory[slot * CASE_WORDS + segment * TAPS + tap];
  endfunction

  function automatic int find_entry(input int slot, input logic [31:0] detect,
                                    input logic [31:0] floor_value, input logic [31:0] music);
    logic [127:0] info;
    for (int e = 0; e < ENTRIES; e++) begin
      info = case_memory[slot * CASE_WORDS + FRAME_TAPS + 2 * e];
      if (info[0] === 1'b1 && info[127:96] == detect && info[95:64] == floor_value &&
          info[47:32] == music[15:0]) begin
        return e;
      end
    end
    return -1;
  endfunction

  // ==========================================================================
  // Register shadows
  // ==========================================================================
  logic [31:0]  shadow_irq_en     = '0;
  logic [31:0]  shadow_detect     = DETECT_RESET;
  logic [31:0]  shadow_floor      = FLOOR_RESET;
  logic [31:0]  shadow_music      = MUSIC_RESET;

  // Events raised by the core as the bench's own model of the CIR stream
  // sees them, in the order of the counter registers
  localparam int COUNT_ABORTS   = 0;
  localparam int COUNT_OVERRUNS = 1;
  localparam int COUNT_CLIPS    = 2;
  localparam int COUNT_RESULTS  = 3;
  int           events_seen [4]   = '{0, 0, 0, 0};

  function automatic logic [7:0] counter_address(input int counter);
    case (counter)
      COUNT_ABORTS:   return ADDR_ABORTS;
      COUNT_OVERRUNS: return ADDR_OVERRUNS;
      COUNT_CLIPS:    return ADDR_CLIPS;
      default:        return ADDR_RESULTS;
    endcase
  endfunction

  function automatic string counter_name(input int counter);
    case (counter)
      COUNT_ABORTS:   return "ABORTS";
      COUNT_OVERRUNS: return "OVERRUNS";
      COUNT_CLIPS:    return "CLIPS";
      default:        return "RESULTS";
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                        input logic [3:0] strobes);
    logic [31:0] value;
    value = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strobes[b]) begin
        value[8*b +: 8] = data[8*b +: 8];
      end
    end
    return value;
  endfunction

  function automatic bit writable(input logic [7:0] address);
    logic [7:0] word;
    word = {address[7:2], 2'b00};
    return word == ADDR_STATUS || word == ADDR_IRQ_EN || word == ADDR_DETECT ||
           word == ADDR_FLOOR || word == ADDR_MUSIC;
  endfunction

  function automatic bit mapped(input logic [7:0] address);
    return {address[7:2], 2'b00} <= ADDR_CLIPS;
  endfunction

  // ==========================================================================
  // Expected result words
  // ==========================================================================
  typedef struct {
    int          frame;
    int          slot;
    logic [31:0] detect;
    logic [31:0] floor_value;
    logic [31:0] music;
    bit          resolved;
    bit          aborted;
    bit          overrun;
    longint      last_tap;
    bit          presented;
  } expected_t;

  expected_t    expected_queue [$];
  int           words_taken       = 0;
  int           words_checked     = 0;
  int           latency_max       = 0;
  bit           measure_latency   = 1'b0;
  int           latency_frames    = 0;

  // Flags of the next word, and whether the script settles them itself
  bit           pending_aborted   = 1'b0;
  bit           pending_overrun   = 1'b0;
  bit           hold_flags        = 1'b0;

  task automatic resolve_flags();
    for (int i = 0; i < expected_queue.size(); i++) begin
      if (!expected_queue[i].resolved) begin
        if (expected_queue[i].presented) begin
          fail($sformatf("frame %0d left the solver before the bench settled its flags",
                         expected_queue[i].frame));
        end
        expected_queue[i].resolved = 1'b1;
        expected_queue[i].aborted  = pending_aborted;
        expected_queue[i].overrun  = pending_overrun;
        pending_aborted = 1'b0;
        pending_overrun = 1'b0;
        return;
      end
    end
    fail("no held frame to settle flags on");
  endtask

  function automatic void check_word(input logic [63:0] word);
    expected_t    expect_entry;
    int           entry;
    logic [127:0] pair;
    logic [63:0]  want;
    logic [63:0]  mask;
    logic [63:0]  field_mask;
    int           latency;
    string        missing;

    words_taken++;
    if (expected_queue.size() == 0) begin
      fail($sformatf("result word %h arrived with no frame outstanding", word));
      return;
    end
    expect_entry = expected_queue.pop_front();
    if (verbose) note($sformatf("word %h taken for frame %0d", word, expect_entry.frame));
    if (!expect_entry.resolved) begin
      fail($sformatf("frame %0d: word arrived before the bench settled its flags", expect_entry.frame));
    end

    // Fields the bench knows itself
    want = '0;
    mask = '0;
    want[63:56] = expect_entry.frame[7:0];
    want[2]     = expect_entry.overrun;
    want[1]     = expect_entry.aborted;
    mask[63:56] = 8'hFF;
    mask[2:1]   = 2'b11;

    // Fields of the reference model
    entry = find_entry(expect_entry.slot, expect_entry.detect, expect_entry.floor_value,
                       expect_entry.music);
    if (entry < 0) begin
      fail($sformatf("frame %0d: case %s has no expected word for DETECT %h FLOOR %h MUSIC %h",
                     expect_entry.frame, case_name[expect_entry.slot], expect_entry.detect,
                     expect_entry.floor_value, expect_entry.music));
    end else begin
      pair = case_memory[expect_entry.slot * CASE_WORDS + FRAME_TAPS + 2 * entry + 1];
      for (int f = 0; f < FIELDS; f++) begin
        if (f == FIELD_FRAME || f == FIELD_OVERRUN || f == FIELD_ABORTED) continue;
        field_mask = '0;
        for (int b = FIELD_LSB[f]; b <= FIELD_MSB[f]; b++) field_mask[b] = 1'b1;
        if ((pair[63:0] & field_mask) == field_mask) begin
          want = (want & ~field_mask) | (pair[127:64] & field_mask);
          mask = mask | field_mask;
        end
      end
    end

    // Field by field
    for (int f = 0; f < FIELDS; f++) begin
      field_mask = '0;
      for (int b = FIELD_LSB[f]; b <= FIELD_MSB[f]; b++) field_mask[b] = 1'b1;
      if ((mask & field_mask) != field_mask) begin
        missing = {missing, " ", field_name(f)};
      end else if ((word & field_mask) != (want & field_mask)) begin
        fail($sformatf("frame %0d (%s) %s is %0h, expected %0h", expect_entry.frame,
                       case_name[expect_entry.slot], field_name(f),
                       (word & field_mask) >> FIELD_LSB[f], (want & field_mask) >> FIELD_LSB[f]));
      end
    end
    if (missing != "") begin
      unchecked_words++;
      note($sformatf("frame %0d (%s): no reference value for%s", expect_entry.frame,
                     case_name[expect_entry.slot], missing));
    end
    words_checked++;

    latency = int'(core_cycle - expect_entry.last_tap);
    if (measure_latency) begin
      latency_frames++;
      if (latency > latency_max) latency_max = latency;
    end
  endfunction

  // ==========================================================================
  // CIR stream model
  // ==========================================================================
  // Follows the taps as the block samples them and works out frame numbers,
  // aborts, completions and the words to expect.
  bit           frame_open        = 1'b0;
  int           frame_counter     = 0;
  int           model_frame       = 0;
  int           model_segment     = 0;
  int           model_tap         = 0;
  int           model_slot        = 0;
  bit           model_dropped     = 1'b0;
  bit           drop_next_open    = 1'b0;
  int           driver_slot       = 0;
  longint       last_tap_cycle    = 0;
  longint       last_abort_cycle  = 0;
  int           frames_completed  = 0;

  function automatic void raise_abort();
    if (verbose) note($sformatf("abort of frame %0d", model_frame));
    events_seen[COUNT_ABORTS]++;
    pending_aborted  = 1'b1;
    last_abort_cycle = core_cycle;
  endfunction

  function automatic void open_frame();
    if (verbose) note($sformatf("frame %0d opens", frame_counter));
    frame_open     = 1'b1;
    model_frame    = frame_counter;
    frame_counter  = (frame_counter + 1) % 256;
    model_segment  = 0;
    model_tap      = 1;
    model_slot     = driver_slot;
    model_dropped  = drop_next_open;
    drop_next_open = 1'b0;
    if (model_dropped) begin
      events_seen[COUNT_OVERRUNS]++;
      pending_overrun = 1'b1;
    end
  endfunction

  function automatic void complete_frame();
    expected_t entry;
    frame_open = 1'b0;
    if (verbose) note($sformatf("frame %0d complete%s", model_frame, model_dropped ? ", dropped" : ""));
    if (model_dropped) return;
    frames_completed++;
    events_seen[COUNT_RESULTS]++;
    if (case_clipped[model_slot]) events_seen[COUNT_CLIPS]++;
    entry.frame       = model_frame;
    entry.slot        = model_slot;
    entry.detect      = shadow_detect;
    entry.floor_value = shadow_floor;
    entry.music       = shadow_music;
    entry.last_tap    = core_cycle;
    entry.presented   = 1'b0;
    entry.resolved    = !hold_flags;
    entry.aborted     = 1'b0;
    entry.overrun     = 1'b0;
    if (!hold_flags) begin
      entry.aborted   = pending_aborted;
      entry.overrun   = pending_overrun;
      pending_aborted = 1'b0;
      pending_overrun = 1'b0;
    end
    expected_queue.push_back(entry);
  endfunction

  function automatic void model_tap_in(input logic first, input logic [2:0] segment);
    if (frame_open) begin
      if (int'(segment) == model_segment && first == (model_tap == 0)) begin
        model_tap++;
        if (model_tap == TAPS) begin
          model_tap = 0;
          if (model_segment == SEGMENTS - 1) begin
            complete_frame();
          end else begin
            model_segment++;
          end
        end
        return;
      end
      raise_abort();
      frame_open = 1'b0;
    end
    if (first && segment == 3'd0) begin
      open_frame();
    end
  endfunction

  // ==========================================================================
  // Core edge monitor
  // ==========================================================================
  logic [191:0] adc_history [2];
  int           adc_filled        = 0;
  int           adc_errors        = 0;
  bit           core_reset_now    = 1'b0;
  bit           core_reset_prev   = 1'b0;
  bit           word_waiting      = 1'b0;
  logic [63:0]  word_held         = '0;
  longint       last_take_cycle   = 0;

  // The port rules of a reset apply from the first release on. The start-up
  // reset begins from an unknown state, which gate-level runs make random.
  bit           started           = 1'b0;

  initial begin
    adc_history[0] = '0;
    adc_history[1] = '0;
  end

  always @(posedge clk_core) begin
    // Pass-through
    if (adc_filled >= 2 && adc_out !== adc_history[1]) begin
      adc_errors++;
      if (adc_errors <= 5) begin
        fail($sformatf("adc_out %h, expected adc_in of two cycles before, %h", adc_out, adc_history[1]));
      end
    end
    adc_history[1] = adc_history[0];
    adc_history[0] = adc_in;
    if (adc_filled < 2) adc_filled++;

    // Reset as sampled
    core_reset_prev = core_reset_now;
    core_reset_now  = (rst_core_n !== 1'b1);

    // Result port
    if (started && core_reset_prev && res_valid !== 1'b0) begin
      fail("res_valid is high after an edge that sampled rst_core_n low");
    end
    if (word_waiting && !core_reset_prev) begin
      if (res_valid !== 1'b1) begin
        fail("res_valid fell before its word was taken");
      end else if (res_data !== word_held) begin
        fail($sformatf("res_data changed from %h to %h before it was taken", word_held, res_data));
      end
    end
    if (res_valid === 1'b1 && expected_queue.size() > 0) begin
      expected_queue[0].presented = 1'b1;
    end
    if (started && res_valid === 1'b1 && res_ready === 1'b1) begin
      last_take_cycle = core_cycle;
      check_word(res_data);
    end
    word_waiting = started && (res_valid === 1'b1) && (res_ready !== 1'b1) && !core_reset_now;
    word_held    = res_data;

    // Taps
    if (cir_valid === 1'b1 && !core_reset_now) begin
      model_tap_in(cir_first, cir_segment);
    end

    // Effects of rst_core_n
    if (core_reset_now) begin
      frame_open      = 1'b0;
      frame_counter   = 0;
      pending_aborted = 1'b0;
      pending_overrun = 1'b0;
      hold_flags      = 1'b0;
      drop_next_open  = 1'b0;
      expected_queue.delete();
    end
  end

  // Pass-through stimulus runs in every run, resets included
  initial begin
    adc_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS);
      adc_in = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    end
  end

  // ==========================================================================
  // Axi edge monitor
  // ==========================================================================
  bit           axi_reset_now     = 1'b0;
  bit           axi_reset_prev    = 1'b0;
  bit           response_waiting  = 1'b0;
  logic [1:0]   response_held     = '0;
  bit           read_waiting      = 1'b0;
  logic [33:0]  read_held         = '0;
  bit           write_accepted_prev = 1'b0;
  bit           read_accepted_prev  = 1'b0;
  bit           irq_must_be_low   = 1'b0;
  logic         irq_history [256];
  bit           irq_prev          = 1'b0;
  longint       irq_rise_cycle    = 0;
  longint       write_accept_cycle = 0;
  longint       read_accept_cycle  = 0;

  always @(posedge clk_axi) begin
    axi_reset_prev = axi_reset_now;
    axi_reset_now  = (rst_axi_n !== 1'b1);

    if (started && axi_reset_now && axi_reset_prev) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
        fail("an AXI4-Lite request was accepted while rst_axi_n was low");
      end
    end
    if (started && axi_reset_prev) begin
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
        fail("an AXI4-Lite response was offered after an edge that sampled rst_axi_n low");
      end
      if (irq !== 1'b0) begin
        fail("irq is high after an edge that sampled rst_axi_n low");
      end
    end

    // Handshake rules
    if (started && !axi_reset_prev) begin
      if (response_waiting && (axi_bvalid !== 1'b1 || axi_bresp !== response_held)) begin
        fail("axi_bvalid fell or axi_bresp changed before the response was taken");
      end
      if (read_waiting && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== read_held)) begin
        fail("axi_rvalid fell or the read data changed before it was taken");
      end
      if (write_accepted_prev && axi_bvalid !== 1'b1) begin
        fail("axi_bvalid did not rise in the cycle after the write was accepted");
      end
      if (read_accepted_prev && axi_rvalid !== 1'b1) begin
        fail("axi_rvalid did not rise in the cycle after the read was accepted");
      end
      if (axi_awready !== axi_wready) begin
        fail("axi_awready and axi_wready differ");
      end
      if (axi_awready === 1'b1 && !(axi_awvalid && axi_wvalid)) begin
        fail("axi_awready rose without both axi_awvalid and axi_wvalid");
      end
      if (axi_awready === 1'b1 && write_accepted_prev) begin
        fail("axi_awready stayed high for a second cycle");
      end
      if (axi_awready === 1'b1 && response_waiting && axi_bready !== 1'b1) begin
        fail("a write was accepted while a write response was waiting");
      end
      if (axi_arready === 1'b1 && !axi_arvalid) begin
        fail("axi_arready rose without axi_arvalid");
      end
      if (axi_arready === 1'b1 && read_accepted_prev) begin
        fail("axi_arready stayed high for a second cycle");
      end
      if (axi_arready === 1'b1 && read_waiting && axi_rready !== 1'b1) begin
        fail("a read was accepted while read data was waiting");
      end
    end

    write_accepted_prev = !axi_reset_now && axi_awready === 1'b1 && axi_wready === 1'b1 &&
                          axi_awvalid && axi_wvalid;
    read_accepted_prev  = !axi_reset_now && axi_arready === 1'b1 && axi_arvalid;
    if (write_accepted_prev) write_accept_cycle = core_cycle;
    if (read_accepted_prev) read_accept_cycle = core_cycle;
    response_waiting = !axi_reset_now && axi_bvalid === 1'b1 && axi_bready !== 1'b1;
    response_held    = axi_bresp;
    read_waiting     = !axi_reset_now && axi_rvalid === 1'b1 && axi_rready !== 1'b1;
    read_held        = {axi_rresp, axi_rdata};

    // Interrupt
    if (irq_must_be_low && irq !== 1'b0) begin
      fail("irq rose although no enabled event was raised");
    end
    if (irq === 1'b1 && !irq_prev) irq_rise_cycle = core_cycle;
    irq_history[8'(core_cycle >> 1)] = irq;
    irq_prev = (irq === 1'b1);

    // Effects of rst_axi_n
    if (axi_reset_now) begin
      shadow_irq_en = '0;
      shadow_detect = DETECT_RESET;
      shadow_floor  = FLOOR_RESET;
      shadow_music  = MUSIC_RESET;
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  int           write_latency     = 0;
  int           read_latency      = 0;
  int           write_latency_usual = -1;
  int           read_latency_usual  = -1;

  task automatic axi_idle_write();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_awaddr  = 8'($urandom);
    axi_wdata   = $urandom;
    axi_wstrb   = 4'($urandom);
  endtask

  task automatic axi_idle_read();
    axi_arvalid = 1'b0;
    axi_araddr  = 8'($urandom);
  endtask

  // Each channel pair is served by one process, so that the many accesses
  // of the runs share one copy of the handshake code. A call is made in an
  // axi drive slot and returns in one.
  logic [7:0]   write_address     = '0;
  logic [31:0]  write_data        = '0;
  logic [3:0]   write_strobes     = '0;
  logic [1:0]   write_response    = '0;
  int           write_requests    = 0;
  int           write_completions = 0;
  logic [7:0]   read_address      = '0;
  logic [31:0]  read_data         = '0;
  logic [1:0]   read_response     = '0;
  int           read_requests     = 0;
  int           read_completions  = 0;

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobes, output logic [1:0] response);
    write_address = address;
    write_data    = data;
    write_strobes = strobes;
    write_requests++;
    wait (write_completions == write_requests);
    response = write_response;
  endtask

  task automatic axi_read(input logic [7:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    read_address = address;
    read_requests++;
    wait (read_completions == read_requests);
    data     = read_data;
    response = read_response;
  endtask

  // Write address and data together, then the response
  initial begin
    int waited;
    int delay;
    forever begin
      wait (write_requests != write_completions);
      axi_awvalid = 1'b1;
      axi_awaddr  = write_address;
      axi_wvalid  = 1'b1;
      axi_wdata   = write_data;
      axi_wstrb   = write_strobes;
      waited = 0;
      do begin
        @(posedge clk_axi);
        waited++;
      end while (!(axi_awready === 1'b1 && axi_wready === 1'b1) && waited < AXI_TIMEOUT);
      write_latency  = waited;
      write_response = 2'bxx;
      #(DRIVE_NS);
      axi_idle_write();
      if (waited >= AXI_TIMEOUT) begin
        fail($sformatf("write to %h was not accepted", write_address));
      end else begin
        delay = $urandom_range(0, 2);
        axi_bready = (delay == 0);
        waited = 0;
        forever begin
          @(posedge clk_axi);
          waited++;
          if (axi_bvalid === 1'b1 && axi_bready) begin
            write_response = axi_bresp;
            break;
          end
          if (waited >= AXI_TIMEOUT) begin
            fail($sformatf("write to %h got no response", write_address));
            break;
          end
          #(DRIVE_NS);
          if (axi_bvalid === 1'b1) begin
            if (delay > 0) delay--;
            axi_bready = (delay == 0);
          end
        end
        #(DRIVE_NS);
        axi_bready = 1'b0;
      end
      write_completions++;
    end
  end

  // Read address, then the data
  initial begin
    int waited;
    int delay;
    forever begin
      wait (read_requests != read_completions);
      axi_arvalid = 1'b1;
      axi_araddr  = read_address;
      waited = 0;
      do begin
        @(posedge clk_axi);
        waited++;
      end while (axi_arready !== 1'b1 && waited < AXI_TIMEOUT);
      read_latency  = waited;
      read_data     = 'x;
      read_response = 2'bxx;
      #(DRIVE_NS);
      axi_idle_read();
      if (waited >= AXI_TIMEOUT) begin
        fail($sformatf("read of %h was not accepted", read_address));
      end else begin
        delay = $urandom_range(0, 2);
        axi_rready = (delay == 0);
        waited = 0;
        forever begin
          @(posedge clk_axi);
          waited++;
          if (axi_rvalid === 1'b1 && axi_rready) begin
            read_data     = axi_rdata;
            read_response = axi_rresp;
            break;
          end
          if (waited >= AXI_TIMEOUT) begin
            fail($sformatf("read of %h got no data", read_address));
            break;
          end
          #(DRIVE_NS);
          if (axi_rvalid === 1'b1) begin
            if (delay > 0) delay--;
            axi_rready = (delay == 0);
          end
        end
        #(DRIVE_NS);
        axi_rready = 1'b0;
      end
      read_completions++;
    end
  end

  // Register accesses that keep the shadows and check the response code
  task automatic reg_write(input logic [7:0] address, input logic [31:0] data,
                           input logic [3:0] strobes = 4'hF);
    logic [1:0] response;
    logic [7:0] word;
    axi_write(address, data, strobes, response);
    word = {address[7:2], 2'b00};
    if (response !== (writable(address) ? OKAY : SLVERR)) begin
      fail($sformatf("write to %h answered %b", address, response));
    end
    case (word)
      ADDR_IRQ_EN: shadow_irq_en = merge(shadow_irq_en, data, strobes) & 32'h0000_000F;
      ADDR_DETECT: shadow_detect = merge(shadow_detect, data, strobes);
      ADDR_FLOOR:  shadow_floor  = merge(shadow_floor, data, strobes);
      ADDR_MUSIC:  shadow_music  = merge(shadow_music, data, strobes) & 32'h0000_FFFF;
      default: ;
    endcase
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    if (response !== (mapped(address) ? OKAY : SLVERR)) begin
      fail($sformatf("read of %h answered %b", address, response));
    end
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== value) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, value));
    end
  endtask

  // irq as sampled at an axi edge, given by its core edge number
  function automatic logic irq_at(input longint edge_number);
    return irq_history[8'(edge_number >> 1)];
  endfunction

  function automatic logic [31:0] shadow_of(input logic [7:0] address);
    case ({address[7:2], 2'b00})
      ADDR_ID:     return ID_VALUE;
      ADDR_IRQ_EN: return shadow_irq_en;
      ADDR_DETECT: return shadow_detect;
      ADDR_FLOOR:  return shadow_floor;
      ADDR_MUSIC:  return shadow_music;
      default:     return '0;
    endcase
  endfunction

  // Counters against the events that the bench has raised since a baseline
  int           counter_base [4]  = '{0, 0, 0, 0};
  int           seen_at_base [4]  = '{0, 0, 0, 0};

  task automatic counters_baseline();
    logic [31:0] value;
    for (int c = 0; c < 4; c++) begin
      reg_read(counter_address(c), value);
      counter_base[c] = int'(value[15:0]);
      seen_at_base[c] = events_seen[c];
    end
  endtask

  task automatic counters_expect(input string what);
    for (int c = 0; c < 4; c++) begin
      reg_expect(counter_address(c), 32'((counter_base[c] + events_seen[c] - seen_at_base[c]) % 65536),
                 {what, ", ", counter_name(c)});
    end
  endtask

  // ==========================================================================
  // CIR driver
  // ==========================================================================
  int           gap_percent       = 0;
  int           gap_longest       = 3;

  task automatic cir_idle();
    cir_valid   = 1'b0;
    cir_first   = 1'($urandom);
    cir_segment = 3'($urandom);
    cir_data    = random128();
  endtask

  // Drives one tap, which the next core edge samples
  task automatic send_tap(input logic first, input logic [2:0] segment, input logic [127:0] data);
    cir_valid   = 1'b1;
    cir_first   = first;
    cir_segment = segment;
    cir_data    = data;
    @(posedge clk_core);
    last_tap_cycle = core_cycle;
    #(DRIVE_NS);
    cir_idle();
  endtask

  task automatic maybe_gap();
    if (gap_percent > 0 && $urandom_range(0, 99) < gap_percent) begin
      core_wait($urandom_range(1, gap_longest));
    end
  endtask

  // Runs of taps are sent by one process for the same reason as the AXI
  // accesses
  int           run_slot          = 0;
  int           run_segment       = 0;
  int           run_first_tap     = 0;
  int           run_last_tap      = 0;
  int           run_requests      = 0;
  int           run_completions   = 0;

  // Sends taps first to last of one segment of a case
  task automatic send_taps(input int slot, input int segment, input int first_tap, input int last_tap);
    run_slot      = slot;
    run_segment   = segment;
    run_first_tap = first_tap;
    run_last_tap  = last_tap;
    run_requests++;
    wait (run_completions == run_requests);
  endtask

  initial begin
    forever begin
      wait (run_requests != run_completions);
      for (int t = run_first_tap; t <= run_last_tap; t++) begin
        maybe_gap();
        send_tap(t == 0, 3'(run_segment), case_tap(run_slot, run_segment, t));
      end
      run_completions++;
    end
  end

  task automatic send_frame(input int slot);
    driver_slot = slot;
    for (int s = 0; s < SEGMENTS; s++) begin
      send_taps(slot, s, 0, TAPS - 1);
    end
  endtask

  // Opens a frame with tap 0 of segment 0 and breaks it at once with a
  // first tap of segment 3
  task automatic quick_abort();
    send_tap(1'b1, 3'd0, random128());
    send_tap(1'b1, 3'd3, random128());
  endtask

  // ==========================================================================
  // Result sink
  // ==========================================================================
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_MANUAL} ready_mode_t;
  ready_mode_t  ready_mode        = READY_HIGH;
  int           ready_percent     = 50;

  initial begin
    forever begin
      @(posedge clk_core);
      #(DRIVE_NS);
      case (ready_mode)
        READY_HIGH:   res_ready = 1'b1;
        READY_LOW:    res_ready = 1'b0;
        READY_RANDOM: res_ready = ($urandom_range(0, 99) < ready_percent);
        default:      ;
      endcase
    end
  end

  task automatic wait_words(input string what);
    longint start;
    start = core_cycle;
    while (expected_queue.size() > 0 && core_cycle - start < WORD_TIMEOUT) begin
      core_wait(1);
    end
    if (expected_queue.size() > 0) begin
      fail($sformatf("%s: %0d result words missing after %0d cycles, first frame %0d", what,
                     expected_queue.size(), WORD_TIMEOUT, expected_queue[0].frame));
      expected_queue.delete();
    end
  endtask

  // ==========================================================================
  // Start-up
  // ==========================================================================
  task automatic start_up();
    logic [31:0] data;
    cir_idle();
    axi_idle_write();
    axi_idle_read();
    rst_core_n = 1'b0;
    rst_axi_n  = 1'b0;
    core_wait(8);
    axi_align();
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    started    = 1'b1;
    core_wait(2);
    axi_align();

    // Usual handshake latencies, against which accesses after a reset are judged
    reg_read(ADDR_ID, data);
    read_latency_usual = read_latency;
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    reg_write(ADDR_IRQ_EN, 32'h0);
    write_latency_usual = write_latency;
  endtask

  // ==========================================================================
  // Reset tasks
  // ==========================================================================
  // Asserts the chosen resets so that core edge first_low is the first to
  // sample them low. The axi reset starts at the first axi edge at or after it.
  task automatic reset_pulse(input bit core, input bit axi, input longint first_low,
                             input int core_cycles, input int axi_cycles);
    longint axi_first;
    axi_first = (first_low % 2 == 1) ? first_low : first_low + 1;
    fork
      if (core) begin
        core_until(first_low - 1);
        rst_core_n = 1'b0;
        core_wait(core_cycles);
        rst_core_n = 1'b1;
      end
      if (axi) begin
        core_until(axi_first - 2);
        rst_axi_n = 1'b0;
        core_wait(2 * axi_cycles);
        rst_axi_n = 1'b1;
      end
    join
  endtask

  // Stores STATUS and the counters as read, for the no-false-event checks
  logic [31:0]  read_status       = '0;
  logic [31:0]  read_counts [4];

  task automatic read_event_state();
    reg_read(ADDR_STATUS, read_status);
    for (int c = 0; c < 4; c++) reg_read(counter_address(c), read_counts[c]);
  endtask

  // One abort event at core edge event_edge, and the resets under test with
  // their first low edge offset cycles later. Returns the ABORTS increase.
  task automatic crossing_trial(input bit core, input bit axi, input int offset, input int parity,
                                output int counted, output bit event_raised);
    longint event_edge;
    longint first_low;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] status;

    reg_read(ADDR_ABORTS, count_before);
    axi_wait(1);
    event_edge = core_cycle + 6 + (offset < 0 ? -offset : 0);
    if (event_edge % 2 != parity) event_edge++;
    first_low  = event_edge + offset;
    event_raised = 1'b0;

    fork
      begin
        core_until(event_edge - 2);
        quick_abort();
      end
      reset_pulse(core, axi, first_low, CORE_RESET_MIN, AXI_RESET_MIN);
    join
    event_raised = (last_abort_cycle == event_edge);

    core_wait(CROSSING_WINDOW + 6);
    axi_align();
    reg_read(ADDR_ABORTS, count_after);
    reg_read(ADDR_STATUS, status);
    counted = axi ? int'(count_after[15:0]) : int'(count_after[15:0]) - int'(count_before[15:0]);
    if (status[BIT_ABORT] !== (counted != 0)) begin
      fail($sformatf("crossing offset %0d: STATUS %h does not match an ABORTS change of %0d",
                     offset, status, counted));
    end
    if (status[3:1] !== 3'b000) begin
      fail($sformatf("crossing offset %0d: STATUS %h shows an event that was never raised", offset, status));
    end
    if (status[BIT_ABORT]) begin
      reg_write(ADDR_STATUS, 32'h1);
    end
  endtask

  // Sweeps the resets over every cycle offset around an abort crossing
  task automatic crossing_sweep(input bit core, input bit axi, input int first_offset, input int last_offset);
    int counted;
    bit raised;
    bit settled_before;
    bit settled_after;
    int reset_length;
    string counts;

    counts = "";
    reset_length = (core ? CORE_RESET_MIN : 2 * AXI_RESET_MIN) + 1;
    reg_write(ADDR_STATUS, 32'hF);
    reg_write(ADDR_IRQ_EN, 32'hE);
    for (int parity = 0; parity < 2; parity++) begin
      for (int offset = first_offset; offset <= last_offset; offset++) begin
        irq_must_be_low = 1'b1;
        crossing_trial(core, axi, offset, parity, counted, raised);
        irq_must_be_low = 1'b0;
        if (axi) reg_write(ADDR_IRQ_EN, 32'hE);

        // Away from the reset an event is counted exactly, near it at most once
        settled_before = (offset > CROSSING_WINDOW);
        settled_after  = (-offset > reset_length + CROSSING_WINDOW);
        if (counted < 0 || counted > 1) begin
          fail($sformatf("reset crossing at offset %0d, parity %0d: %0d events counted for one",
                         offset, parity, counted));
        end else if (!raised && counted != 0) begin
          fail($sformatf("reset crossing at offset %0d, parity %0d: an abort was counted that the core never raised",
                         offset, parity));
        end else if (!axi && raised && settled_before && counted != 1) begin
          fail($sformatf("reset crossing at offset %0d: an abort raised %0d cycles before rst_core_n was lost",
                         offset, offset));
        end else if (axi && settled_before && counted != 0) begin
          fail($sformatf("reset crossing at offset %0d: an abort counted before rst_axi_n survived it", offset));
        end else if (raised && settled_after && counted != 1) begin
          fail($sformatf("reset crossing at offset %0d: an abort after the reset was not counted", offset));
        end
        counts = {counts, raised ? $sformatf("%0d", counted) : "-"};
      end
      counts = {counts, " "};
    end
    note($sformatf("ABORTS change for offsets %0d to %0d, parity 0 then 1 (- where the reset ignored the tap): %s",
                   first_offset, last_offset, counts));
  endtask

  // A reset with no event in flight, after an odd number of events of
  // several kinds. Nothing may be counted and irq must stay low.
  task automatic quiet_reset(input bit core, input bit axi, input int parity, input string what);
    logic [31:0] status;
    logic [31:0] value;
    longint first_low;
    read_event_state();
    if (read_status != 0) reg_write(ADDR_STATUS, read_status);
    reg_write(ADDR_IRQ_EN, 32'hF);
    core_wait(8);
    irq_must_be_low = 1'b1;
    first_low = core_cycle + 4;
    if (first_low % 2 != parity) first_low++;
    reset_pulse(core, axi, first_low, CORE_RESET_MIN, AXI_RESET_MIN);
    core_wait(24);
    axi_align();
    if (axi) reg_write(ADDR_IRQ_EN, 32'hF);
    core_wait(16);
    axi_align();
    reg_read(ADDR_STATUS, status);
    if (status !== 0) fail($sformatf("%s: STATUS %h after a reset with nothing in flight", what, status));
    for (int c = 0; c < 4; c++) begin
      reg_expect(counter_address(c), axi ? 32'h0 : read_counts[c], {what, ", ", counter_name(c)});
    end
    irq_must_be_low = 1'b0;
  endtask

  // An AXI write and a read held valid through rst_axi_n must each be
  // accepted after it with the usual latency, and the write must stick.
  task automatic axi_request_through_reset(input logic [31:0] irq_enable);
    logic [1:0] response;
    logic [31:0] data;
    fork
      begin
        axi_wait(1);
        rst_axi_n = 1'b0;
        axi_wait(AXI_RESET_MIN);
        rst_axi_n = 1'b1;
      end
      begin
        axi_wait(1);
        axi_awvalid = 1'b1;
        axi_awaddr  = ADDR_IRQ_EN;
        axi_wvalid  = 1'b1;
        axi_wdata   = irq_enable;
        axi_wstrb   = 4'hF;
        axi_wait(AXI_RESET_MIN);
        axi_write(ADDR_IRQ_EN, irq_enable, 4'hF, response);
        if (write_latency != write_latency_usual) begin
          fail($sformatf("write after rst_axi_n took %0d cycles, usually %0d", write_latency,
                         write_latency_usual));
        end
        if (response !== OKAY) fail("write after rst_axi_n not answered OKAY");
        shadow_irq_en = irq_enable & 32'hF;
      end
    join
    reg_expect(ADDR_IRQ_EN, irq_enable & 32'hF, "write at the first edge after rst_axi_n");

    fork
      begin
        axi_wait(1);
        rst_axi_n = 1'b0;
        axi_wait(AXI_RESET_MIN);
        rst_axi_n = 1'b1;
      end
      begin
        axi_wait(1);
        axi_arvalid = 1'b1;
        axi_araddr  = ADDR_DETECT;
        axi_wait(AXI_RESET_MIN);
        axi_read(ADDR_DETECT, data, response);
        if (read_latency != read_latency_usual) begin
          fail($sformatf("read after rst_axi_n took %0d cycles, usually %0d", read_latency,
                         read_latency_usual));
        end
        if (response !== OKAY || data !== DETECT_RESET) begin
          fail($sformatf("read at the first edge after rst_axi_n gave %h, %b", data, response));
        end
      end
    join
  endtask

  // ==========================================================================
  // Run workload
  // ==========================================================================
  task automatic run_workload();
    int frames;
    bit streaming;
    logic [31:0] status;
    logic [31:0] value;

    load_case(0, "multipath_a");
    load_case(1, "multipath_b");
    load_case(2, "multipath_c");
    load_case(3, "multipath_d");
    start_up();
    counters_baseline();
    reg_write(ADDR_IRQ_EN, 32'h1 << BIT_RESULT);
    ready_mode      = READY_HIGH;
    gap_percent     = 1;
    gap_longest     = 2;
    measure_latency = 1'b1;
    frames          = 5;
    streaming       = 1'b1;

    fork
      begin
        for (int f = 0; f < frames; f++) begin
          send_frame(f % 4);
        end
        streaming = 1'b0;
      end
      begin
        // Register traffic as a host would poll it
        while (streaming) begin
          axi_wait($urandom_range(40, 120));
          if (irq === 1'b1) begin
            reg_read(ADDR_STATUS, status);
            if (!status[BIT_RESULT]) fail($sformatf("irq is high but STATUS reads %h", status));
            reg_write(ADDR_STATUS, 32'h1 << BIT_RESULT);
          end
          reg_read(ADDR_RESULTS, value);
        end
      end
    join

    wait_words("workload");
    core_wait(20);
    axi_align();
    counters_expect("after the workload");
    if (latency_frames != frames) begin
      fail($sformatf("latency measured on %0d of %0d frames", latency_frames, frames));
    end
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_max > LATENCY_LIMIT) begin
      fail($sformatf("latency %0d cycles exceeds %0d", latency_max, LATENCY_LIMIT));
    end
  endtask

  // ==========================================================================
  // Run queue_full
  // ==========================================================================
  task automatic run_queue_full();
    logic [31:0] status;
    load_case(0, "multipath_a");
    load_case(1, "multipath_b");
    load_case(2, "multipath_c");
    start_up();
    counters_baseline();
    ready_mode  = READY_LOW;
    gap_percent = 2;

    // Four words fill the queue and the fifth is held in the solver
    for (int f = 0; f < 4; f++) begin
      send_frame(f % 3);
    end
    hold_flags = 1'b1;
    send_frame(0);
    send_frame(1);
    core_wait(200);
    axi_align();
    reg_expect(ADDR_RESULTS, 32'(counter_base[COUNT_RESULTS] + 4), "queue of four words");

    // Both banks are held, so the next frame is dropped. Its second segment
    // is short, and the break still counts as an abort.
    drop_next_open = 1'b1;
    driver_slot    = 2;
    send_taps(2, 0, 0, TAPS - 1);
    send_taps(2, 1, 0, 99);
    send_tap(1'b1, 3'd2, random128());
    core_wait(20);
    resolve_flags();
    resolve_flags();
    hold_flags = 1'b0;
    axi_align();
    reg_read(ADDR_STATUS, status);
    if (status[3:0] !== 4'b1011) fail($sformatf("STATUS %h with a full queue, a dropped and an aborted frame",
                                               status));
    reg_expect(ADDR_RESULTS, 32'(counter_base[COUNT_RESULTS] + 4), "queue still full");
    reg_expect(ADDR_OVERRUNS, 32'(counter_base[COUNT_OVERRUNS] + 1), "dropped frame");
    reg_expect(ADDR_ABORTS, 32'(counter_base[COUNT_ABORTS] + 1), "break in a dropped frame");

    // Drain with a random ready. The next frame opens once the held word
    // has entered the queue and released its bank.
    ready_mode    = READY_RANDOM;
    ready_percent = 30;
    wait (words_taken >= 2);
    core_wait(20);
    send_frame(2);
    wait_words("queue_full drain");
    core_wait(20);
    axi_align();
    counters_expect("after the drain");

    // A lone reset of either domain after one overrun counts nothing
    for (int domain = 0; domain < 2; domain++) begin
      quiet_reset(domain == 0, domain == 1, domain, domain == 0 ? "rst_core_n after one overrun"
                                                                : "rst_axi_n after one overrun");
    end
  endtask

  // ==========================================================================
  // Run cir_errors
  // ==========================================================================
  task automatic run_cir_errors();
    load_case(0, "multipath_a");
    load_case(1, "multipath_c");
    start_up();
    counters_baseline();
    ready_mode  = READY_HIGH;
    gap_percent = 3;
    gap_longest = 5;
    driver_slot = 0;

    // Aborted frames use their numbers, so the frames below wrap past 255
    while (frame_counter != 250) quick_abort();
    core_wait(20);
    axi_align();
    counters_expect("250 aborts");

    // Taps outside a frame are ignored
    for (int i = 0; i < 24; i++) begin
      send_tap(1'b0, 3'($urandom), random128());
      send_tap(1'b1, 3'($urandom_range(1, 7)), random128());
    end
    core_wait(20);
    axi_align();
    counters_expect("taps outside a frame");

    // Broken segments, each counted before the next frame opens
    for (int kind = 0; kind < 7; kind++) begin
      case (kind)
        0: begin
          // Short segment, cir_first at tap 100 of segment 0
          send_taps(0, 0, 0, 99);
          send_tap(1'b1, 3'd1, case_tap(0, 1, 0));
        end
        1: begin
          // Long segment, no cir_first at tap 512 and the old index
          send_taps(0, 0, 0, TAPS - 1);
          send_tap(1'b0, 3'd0, random128());
        end
        2: begin
          // Long segment with the next index but no cir_first
          send_taps(0, 0, 0, TAPS - 1);
          send_tap(1'b0, 3'd1, random128());
        end
        3: begin
          // Missing segment 2, and the rest of the broken frame is ignored
          send_taps(0, 0, 0, TAPS - 1);
          send_taps(0, 1, 0, TAPS - 1);
          send_taps(0, 3, 0, TAPS - 1);
          send_taps(0, 4, 0, 99);
        end
        4: begin
          // Segment 2 out of order after segment 0
          send_taps(0, 0, 0, TAPS - 1);
          send_taps(0, 2, 0, 9);
        end
        5: begin
          // Repeated segment 1
          send_taps(0, 0, 0, TAPS - 1);
          send_taps(0, 1, 0, TAPS - 1);
          send_taps(0, 1, 0, 9);
        end
        default: begin
          // Wrong segment index in the middle of a segment
          send_taps(0, 0, 0, TAPS - 1);
          send_taps(0, 1, 0, 20);
          send_tap(1'b0, 3'd2, case_tap(0, 1, 21));
        end
      endcase
      core_wait(20);
      axi_align();
      counters_expect($sformatf("broken segment, case %0d", kind));
    end

    // A new segment 0 late in segment 7 aborts the frame and opens the next,
    // which is solved and carries the aborted flag
    for (int s = 0; s < SEGMENTS - 1; s++) send_taps(1, s, 0, TAPS - 1);
    send_taps(1, 7, 0, 299);
    send_frame(0);

    // An abort during a solve flags the word being solved
    hold_flags = 1'b1;
    send_frame(1);
    send_taps(0, 0, 0, 99);
    send_tap(1'b1, 3'd1, random128());
    resolve_flags();
    hold_flags = 1'b0;

    // The next clean frame carries no flag
    send_frame(0);
    wait_words("cir_errors");
    core_wait(20);
    axi_align();
    counters_expect("after the broken frames");
    reg_expect(ADDR_STATUS, 32'h1 << BIT_ABORT | 32'h1 << BIT_RESULT |
               (case_clipped[0] || case_clipped[1] ? 32'h1 << BIT_CLIP : 0), "STATUS after aborts");
  endtask

  // ==========================================================================
  // Run clipping
  // ==========================================================================
  task automatic run_clipping();
    logic [31:0] status;
    int antenna_case [4] = '{3, 1, 4, 5};
    int snapshot_case [4] = '{6, 7, 8, 9};
    load_case(0, "clip_boundary");
    load_case(1, "clip_recover");
    load_case(2, "clip_hard");
    load_case(3, "clip_antenna0");
    load_case(4, "clip_antenna2");
    load_case(5, "clip_antenna3");
    load_case(6, "clip_snapshot_antenna0");
    load_case(7, "clip_snapshot_antenna1");
    load_case(8, "clip_snapshot_antenna2");
    load_case(9, "clip_snapshot_antenna3");
    start_up();
    counters_baseline();
    ready_mode  = READY_RANDOM;
    ready_percent = 70;
    gap_percent = 2;

    if (case_clipped[0]) fail("clip_boundary must not clip");
    if (!case_clipped[1] || !case_clipped[2]) fail("clip_recover and clip_hard must clip");
    foreach (snapshot_case[k]) begin
      if (!case_clipped[snapshot_case[k]]) fail($sformatf("%s must clip", case_name[snapshot_case[k]]));
    end

    // Sums that reach the limits without passing them
    send_frame(0);
    wait_words("clip_boundary");
    core_wait(20);
    axi_align();
    reg_read(ADDR_STATUS, status);
    if (status[BIT_CLIP]) fail("STATUS CLIP set by a frame that did not saturate");
    reg_write(ADDR_IRQ_EN, 32'h1 << BIT_CLIP);

    // A clipped frame that is aborted raises nothing
    irq_must_be_low = 1'b1;
    driver_slot = 2;
    for (int s = 0; s < 3; s++) send_taps(2, s, 0, TAPS - 1);
    send_tap(1'b1, 3'd4, random128());
    core_wait(20);
    axi_align();
    irq_must_be_low = 1'b0;
    counters_expect("aborted clipped frame");

    // Saturation that recovers, then hard clipping on every antenna
    send_frame(1);
    send_frame(2);
    wait_words("clipping");
    core_wait(20);
    axi_align();
    if (irq !== 1'b1) fail("irq low after a clipped frame with its enable set");
    counters_expect("clipped frames");
    reg_read(ADDR_STATUS, status);
    if (status[3:0] !== 4'b1101) fail($sformatf("STATUS %h after clipped frames", status));
    reg_write(ADDR_STATUS, 32'h1 << BIT_CLIP);
    axi_wait(3);
    if (irq !== 1'b0) fail("irq stayed high after STATUS CLIP was cleared");

    // One antenna saturating alone, twice, so that it clips in each bank.
    // Two clean frames then show that every flag of both banks was cleared.
    foreach (antenna_case[k]) begin
      send_frame(antenna_case[k]);
      send_frame(antenna_case[k]);
    end
    send_frame(0);
    send_frame(0);
    wait_words("one antenna clipping");
    core_wait(20);
    axi_align();
    counters_expect("one antenna clipping");

    // Each antenna's I and Q sums saturating both ways inside the covariance
    // snapshots, where a wrong saturated value moves AZIMUTH and the phases.
    // Each frame goes into both banks, and two clean frames follow again.
    foreach (snapshot_case[k]) begin
      send_frame(snapshot_case[k]);
      send_frame(snapshot_case[k]);
    end
    send_frame(0);
    send_frame(0);
    wait_words("saturation in the snapshots");
    core_wait(20);
    axi_align();
    counters_expect("saturation in the snapshots");
  endtask

  // ==========================================================================
  // Run detector_edges
  // ==========================================================================
  task automatic run_detector_edges();
    logic [127:0] info;
    load_case(0, "peak_tap0");
    load_case(1, "peak_tap1");
    load_case(2, "peak_tap511");
    load_case(3, "noise_only");
    load_case(4, "short_noise");
    load_case(5, "threshold_tie");
    load_case(6, "edge_margin");
    load_case(7, "all_zero");
    load_case(8, "edge_full_scale");
    start_up();
    counters_baseline();
    ready_mode  = READY_HIGH;
    gap_percent = 1;

    for (int f = 0; f < 4; f++) begin
      send_frame(f);
    end
    send_frame(5);

    // The zero matrix, which the Jacobi solver must not normalise
    send_frame(7);

    // A programmed floor for the short noise region
    fork
      send_frame(4);
      begin
        core_wait(300);
        axi_align();
        reg_write(ADDR_FLOOR, 32'h0004_0000);
      end
    join

    // An edge 1,500 above the threshold, whose covariance the solver must
    // normalise. A square that is off by one partial product moves the edge.
    info = case_memory[6 * CASE_WORDS + FRAME_TAPS];
    fork
      send_frame(6);
      begin
        core_wait(300);
        axi_align();
        reg_write(ADDR_FLOOR, info[95:64]);
      end
    join

    // Full scale on every component, one above the threshold, so that any
    // partial product lost from a square drops the path
    info = case_memory[8 * CASE_WORDS + FRAME_TAPS];
    fork
      send_frame(8);
      begin
        core_wait(300);
        axi_align();
        reg_write(ADDR_FLOOR, info[95:64]);
      end
    join
    wait_words("detector_edges");
    core_wait(20);
    axi_align();
    counters_expect("detector edges");
  endtask

  // ==========================================================================
  // Run music_edges
  // ==========================================================================
  task automatic run_music_edges();
    logic [127:0] info;
    load_case(0, "endfire_low");
    load_case(1, "endfire_high");
    load_case(2, "noise_only");
    start_up();
    counters_baseline();
    ready_mode  = READY_HIGH;
    gap_percent = 1;

    // Peaks in bins 0 and 63
    send_frame(0);
    send_frame(1);

    // FLAT_LIMIT equal to the range of the spectrum, then one above it, as
    // the second and third entries of the case give them
    for (int e = 1; e <= 2; e++) begin
      info = case_memory[2 * CASE_WORDS + FRAME_TAPS + 2 * e];
      fork
        send_frame(2);
        begin
          core_wait(300);
          axi_align();
          reg_write(ADDR_MUSIC, info[63:32]);
        end
      join
    end
    wait_words("music_edges");
    core_wait(20);
    axi_align();
    counters_expect("music edges");
  endtask

  // ==========================================================================
  // Run settings
  // ==========================================================================
  localparam logic [31:0] DETECT_FIRST = 32'h0800_2030;
  localparam logic [31:0] FLOOR_FIRST  = 32'h0000_8000;
  localparam logic [31:0] MUSIC_FIRST  = 32'h0000_0200;
  localparam logic [31:0] DETECT_SECOND = 32'h2020_0060;
  localparam logic [31:0] FLOOR_SECOND  = 32'h0002_0000;
  localparam logic [31:0] MUSIC_SECOND  = 32'h0000_FFFF;

  task automatic run_settings();
    int done;
    load_case(0, "multipath_a");
    load_case(1, "multipath_b");
    load_case(2, "multipath_c");
    load_case(3, "multipath_d");
    start_up();
    counters_baseline();
    ready_mode  = READY_HIGH;
    gap_percent = 1;
    reg_write(ADDR_DETECT, DETECT_FIRST);
    reg_write(ADDR_FLOOR, FLOOR_FIRST);
    reg_write(ADDR_MUSIC, MUSIC_FIRST);

    fork
      begin
        for (int f = 0; f < 4; f++) send_frame(f);
      end
      begin
        // New settings while the first frame is solved
        wait (frames_completed == 1);
        core_wait(150);
        axi_align();
        if (expected_queue.size() == 0 || expected_queue[0].presented) begin
          fail("the first frame was solved before the settings changed");
        end
        reg_write(ADDR_DETECT, DETECT_SECOND);
        reg_write(ADDR_FLOOR, FLOOR_SECOND);
        reg_write(ADDR_MUSIC, MUSIC_SECOND);

        // rst_axi_n while the third frame is solved
        wait (frames_completed == 3);
        core_wait(150);
        axi_align();
        if (expected_queue.size() == 0 || expected_queue[0].presented) begin
          fail("the third frame was solved before rst_axi_n");
        end
        rst_axi_n = 1'b0;
        axi_wait(AXI_RESET_MIN);
        rst_axi_n = 1'b1;
        counters_baseline();
      end
    join
    wait_words("settings");
    core_wait(20);
    axi_align();
    reg_expect(ADDR_RESULTS, 32'd2, "RESULTS counts the words after rst_axi_n");
    reg_expect(ADDR_DETECT, DETECT_RESET, "DETECT after rst_axi_n");
  endtask

  // ==========================================================================
  // Run axi
  // ==========================================================================
  task automatic run_axi();
    logic [31:0] data;
    logic [31:0] status;
    logic [1:0]  response;
    logic [7:0]  address;
    logic [7:0]  bad [10];
    longint set_edge;
    longint event_edge;
    int same_cycle;
    int set_delay;

    start_up();

    // Reset values
    reg_expect(ADDR_ID,       ID_VALUE,     "reset value");
    reg_expect(ADDR_STATUS,   0,            "reset value");
    reg_expect(ADDR_IRQ_EN,   0,            "reset value");
    reg_expect(ADDR_DETECT,   DETECT_RESET, "reset value");
    reg_expect(ADDR_FLOOR,    FLOOR_RESET,  "reset value");
    reg_expect(ADDR_MUSIC,    MUSIC_RESET,  "reset value");
    reg_expect(ADDR_RESULTS,  0,            "reset value");
    reg_expect(ADDR_ABORTS,   0,            "reset value");
    reg_expect(ADDR_OVERRUNS, 0,            "reset value");
    reg_expect(ADDR_CLIPS,    0,            "reset value");
    counters_baseline();

    // Read and write with strobes, and unused bits reading 0
    for (int i = 0; i < 24; i++) begin
      address = 8'h08 + 8'(4 * $urandom_range(0, 3)) + 8'($urandom_range(0, 3));
      reg_write(address, $urandom, 4'($urandom));
      reg_expect(address, shadow_of(address), "read back");
    end
    reg_write(ADDR_IRQ_EN, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_EN, 32'hF, "unused IRQ_EN bits");
    reg_write(ADDR_MUSIC, 32'hFFFF_FFFF);
    reg_expect(ADDR_MUSIC, 32'hFFFF, "unused MUSIC bits");
    reg_write(ADDR_IRQ_EN, 32'h0);

    // SLVERR for read-only registers and addresses outside the map. The
    // outside addresses alias writable registers on their low bits.
    bad = '{8'h00, 8'h18, 8'h1C, 8'h20, 8'h27, 8'h28, 8'h48, 8'h8C, 8'hD0, 8'hFC};
    foreach (bad[i]) begin
      reg_write(bad[i], $urandom, 4'hF);
    end
    foreach (bad[i]) begin
      axi_read(bad[i], data, response);
      if (mapped(bad[i])) begin
        if (response !== OKAY) fail($sformatf("read of %h answered %b", bad[i], response));
      end else if (response !== SLVERR || data !== 0) begin
        fail($sformatf("read outside the map at %h gave %h, %b", bad[i], data, response));
      end
    end
    for (int a = 0; a <= 8'h24; a += 4) begin
      if (a == ADDR_STATUS) continue;
      if (a >= ADDR_RESULTS) begin
        reg_expect(8'(a), 0, "after refused writes");
      end else begin
        reg_expect(8'(a), shadow_of(8'(a)), "after refused writes");
      end
    end

    // A write address alone is not accepted until its data comes
    axi_awvalid = 1'b1;
    axi_awaddr  = ADDR_FLOOR;
    for (int i = 0; i < 4; i++) begin
      @(posedge clk_axi);
      if (axi_awready === 1'b1) fail("write address accepted without write data");
    end
    #(DRIVE_NS);
    axi_write(ADDR_FLOOR, 32'h1234_5678, 4'hF, response);
    shadow_floor = 32'h1234_5678;
    reg_expect(ADDR_FLOOR, 32'h1234_5678, "write with late data");

    // No second write while the first response waits
    axi_awvalid = 1'b1;
    axi_awaddr  = ADDR_DETECT;
    axi_wvalid  = 1'b1;
    axi_wdata   = 32'h0102_0304;
    axi_wstrb   = 4'hF;
    do @(posedge clk_axi); while (axi_awready !== 1'b1);
    #(DRIVE_NS);
    axi_awaddr = ADDR_FLOOR;
    axi_wdata  = 32'h0506_0708;
    for (int i = 0; i < 5; i++) begin
      @(posedge clk_axi);
      if (axi_awready === 1'b1) fail("second write accepted while a write response waited");
    end
    #(DRIVE_NS);
    axi_idle_write();
    axi_bready = 1'b1;
    axi_wait(1);
    axi_bready = 1'b0;
    shadow_detect = 32'h0102_0304;
    reg_expect(ADDR_DETECT, 32'h0102_0304, "first of two writes");
    reg_expect(ADDR_FLOOR, 32'h1234_5678, "refused second write");

    // No second read while read data waits
    axi_arvalid = 1'b1;
    axi_araddr  = ADDR_ID;
    do @(posedge clk_axi); while (axi_arready !== 1'b1);
    #(DRIVE_NS);
    axi_araddr = ADDR_DETECT;
    for (int i = 0; i < 5; i++) begin
      @(posedge clk_axi);
      if (axi_arready === 1'b1 && !axi_rready) fail("second read accepted while read data waited");
    end
    #(DRIVE_NS);
    axi_idle_read();
    axi_rready = 1'b1;
    @(posedge clk_axi);
    if (axi_rdata !== ID_VALUE) fail($sformatf("waiting read data %h", axi_rdata));
    #(DRIVE_NS);
    axi_rready = 1'b0;
    axi_wait(2);

    // W1C, with strobes
    driver_slot = 0;
    quick_abort();
    core_wait(12);
    axi_align();
    reg_expect(ADDR_STATUS, 32'h1, "abort event");
    reg_write(ADDR_STATUS, 32'h1, 4'h0);
    reg_expect(ADDR_STATUS, 32'h1, "W1C with no strobe");
    reg_write(ADDR_STATUS, 32'hFFFF_FFFE);
    reg_expect(ADDR_STATUS, 32'h1, "W1C of other bits");
    reg_write(ADDR_STATUS, 32'h1);
    reg_expect(ADDR_STATUS, 32'h0, "W1C");

    // irq follows STATUS and IRQ_EN one cycle after they change
    quick_abort();
    core_wait(12);
    axi_align();
    if (irq !== 1'b0) fail("irq high with IRQ_EN clear");
    reg_write(ADDR_IRQ_EN, 32'h1);
    set_edge = write_accept_cycle;
    axi_wait(3);
    if (irq_at(set_edge + 2) !== 1'b0) fail("irq rose in the cycle after IRQ_EN was set");
    if (irq_at(set_edge + 4) !== 1'b1) fail("irq not high one cycle after IRQ_EN was set");
    reg_write(ADDR_STATUS, 32'h1);
    set_edge = write_accept_cycle;
    axi_wait(3);
    if (irq_at(set_edge + 2) !== 1'b1) fail("irq fell in the cycle after STATUS was cleared");
    if (irq_at(set_edge + 4) !== 1'b0) fail("irq not low one cycle after STATUS was cleared");

    // The set edge of a STATUS bit is taken from irq, which follows it by
    // one clk_axi cycle, and calibrated on one abort
    reg_write(ADDR_STATUS, 32'hF);
    axi_wait(3);
    irq_rise_cycle = 0;
    event_edge = core_cycle + 10;
    if (event_edge % 2 != 0) event_edge++;
    core_until(event_edge - 2);
    quick_abort();
    axi_wait(10);
    if (irq_rise_cycle == 0) fail("irq never rose for an enabled abort");
    set_delay = int'(irq_rise_cycle - 4 - event_edge);

    // A W1C write at each axi edge around the hardware set of the same bit
    same_cycle = 0;
    for (int offset = -6; offset <= 6; offset += 2) begin
      reg_write(ADDR_STATUS, 32'hF);
      axi_wait(3);
      irq_rise_cycle = 0;
      event_edge = core_cycle + 24;
      if (event_edge % 2 != 0) event_edge++;
      fork
        begin
          core_until(event_edge - 2);
          quick_abort();
        end
        begin
          core_until(event_edge + set_delay + offset - 2 * write_latency_usual);
          axi_write(ADDR_STATUS, 32'h1, 4'hF, response);
        end
      join
      axi_wait(6);
      reg_read(ADDR_STATUS, status);
      // With no rise of irq the set edge is the calibrated one
      set_edge = (irq_rise_cycle == 0) ? event_edge + set_delay : irq_rise_cycle - 4;
      if (write_accept_cycle == set_edge) same_cycle++;
      if (status[BIT_ABORT] !== (write_accept_cycle <= set_edge)) begin
        fail($sformatf("W1C at core edge %0d, STATUS set at %0d: ABORT bit reads %b", write_accept_cycle,
                       set_edge, status[BIT_ABORT]));
      end
    end
    if (same_cycle == 0) fail("no W1C write met the hardware set in one cycle");
    reg_write(ADDR_STATUS, 32'hF);
    reg_write(ADDR_IRQ_EN, 32'h0);

    // A read and a write of one register in one cycle, where the read
    // returns the value before the write
    for (int trial = 0; trial < 3; trial++) begin
      logic [31:0] value_before;
      logic [31:0] written;
      logic [7:0]  target;
      logic [1:0]  write_response;
      target  = (trial == 2) ? ADDR_STATUS : (trial == 1 ? ADDR_IRQ_EN : ADDR_DETECT);
      if (target == ADDR_STATUS) begin
        quick_abort();
        core_wait(12);
        axi_align();
      end
      reg_read(target, value_before);
      written = $urandom;
      if (target == ADDR_STATUS) written = 32'h1;
      fork
        axi_write(target, written, 4'hF, write_response);
        axi_read(target, data, response);
      join
      if (write_accept_cycle != read_accept_cycle) begin
        fail($sformatf("write and read issued together were accepted at edges %0d and %0d",
                       write_accept_cycle, read_accept_cycle));
      end
      if (data !== value_before) fail($sformatf("read in the cycle of a write to %h returned %h, not %h",
                                          target, data, value_before));
      if (target == ADDR_DETECT) shadow_detect = written;
      if (target == ADDR_IRQ_EN) shadow_irq_en = written & 32'hF;
      reg_expect(target, target == ADDR_STATUS ? 32'h0 : shadow_of(target), "after the write");
    end
    counters_expect("end of the register run");
  endtask

  // ==========================================================================
  // Runs reset_core, reset_axi and reset_both
  // ==========================================================================
  // A random start is a solved frame on a random case with random result
  // flow and gaps, and a few aborts during its solve. The reset then comes at
  // a random point of the next frame, once the first word is waiting.
  task automatic random_traffic_then_reset(input bit core, input bit axi);
    int slot;

    slot = $urandom_range(0, 2);
    ready_mode    = READY_RANDOM;
    ready_percent = $urandom_range(10, 90);
    gap_percent   = $urandom_range(0, 10);
    hold_flags = 1'b1;
    send_frame(slot);
    repeat ($urandom_range(0, 3)) quick_abort();
    resolve_flags();
    hold_flags = 1'b0;
    ready_mode = READY_LOW;

    fork
      send_frame(slot);
      begin
        bit waiting;
        wait (res_valid === 1'b1);
        core_wait($urandom_range(0, 300));
        if (axi) axi_align();
        if (core) begin
          // With both resets the waiting word is taken at the first edge of
          // the reset, which completes it. With rst_core_n alone it is left
          // there and must be gone from the second edge on. The frame keeps
          // coming through and after the reset and is ignored.
          ready_mode = READY_MANUAL;
          res_ready  = axi;
          rst_core_n = 1'b0;
          if (axi) rst_axi_n = 1'b0;
          core_wait(1);
          res_ready = 1'b1;
          core_wait(CORE_RESET_MIN - 1);
          rst_core_n = 1'b1;
          if (axi) rst_axi_n = 1'b1;
        end else begin
          // The core keeps running, so the frame completes through rst_axi_n
          // and the waiting word is taken as the reset ends
          rst_axi_n = 1'b0;
          axi_wait(AXI_RESET_MIN);
          rst_axi_n  = 1'b1;
          waiting    = (res_valid === 1'b1);
          ready_mode = READY_MANUAL;
          res_ready  = 1'b1;
          core_wait(1);
          if (!waiting || last_take_cycle != core_cycle) begin
            fail("the waiting result word was not taken in the first cycle after rst_axi_n");
          end
        end
        ready_mode = READY_HIGH;
      end
    join
    if (core) begin
      core_wait(20);
      axi_align();
      counters_baseline();
    end
  endtask

  task automatic run_reset(input bit core, input bit axi);
    int slot;
    string label;
    logic [31:0] data;
    label = core && axi ? "rst_core_n and rst_axi_n" : (core ? "rst_core_n" : "rst_axi_n");
    load_case(0, "multipath_a");
    load_case(1, "multipath_b");
    load_case(2, "clip_hard");
    start_up();
    ready_mode = READY_HIGH;

    // Odd counts of abort, clip and result events, then a reset with
    // nothing in flight
    hold_flags = 1'b1;
    send_frame(2);
    quick_abort();
    resolve_flags();
    hold_flags = 1'b0;
    wait_words("before the quiet reset");
    core_wait(20);
    axi_align();
    for (int parity = 0; parity < 2; parity++) begin
      if (parity == 1) begin
        quick_abort();
        core_wait(20);
        axi_align();
      end
      quiet_reset(core, axi, parity, $sformatf("%s with nothing in flight, phase %0d", label, parity));
    end

    // Mid-traffic from a random start
    random_traffic_then_reset(core, axi);
    send_frame(0);
    wait_words({label, " in mid-traffic"});
    core_wait(20);
    axi_align();
    if (axi) begin
      reg_expect(ADDR_DETECT, DETECT_RESET, {label, ", DETECT"});
      axi_request_through_reset(32'h5);
      reg_write(ADDR_IRQ_EN, 32'h0);
    end

    // Every cycle offset of an event crossing
    crossing_sweep(core, axi, axi ? -16 : -3, CROSSING_WINDOW + 2);

    // A frame in the first cycle after the reset
    gap_percent = 0;
    axi_align();
    rst_core_n = !core;
    rst_axi_n  = !axi;
    core_wait(CORE_RESET_MIN);
    rst_core_n = 1'b1;
    rst_axi_n  = 1'b1;
    send_frame(1);
    wait_words({label, ", last frame"});
  endtask

  // ==========================================================================
  // Watchdog and verdict
  // ==========================================================================
  initial begin
    #1;
    repeat (WATCHDOG_CYCLES) @(posedge clk_core);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, WATCHDOG_CYCLES));
    finish_run();
  end

  function automatic void finish_run();
    $display("run %s: %0d result words checked, %0d errors, %0d cycles", test_name, words_checked, errors,
             core_cycle);
    if (unchecked_words > 0) begin
      $display("ERROR numeric fields of %0d result words unchecked: the reference model is incomplete",
               unchecked_words);
    end
    if (errors == 0 && unchecked_words == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    cir_idle();
    case (test_name)
      "workload":       run_workload();
      "queue_full":     run_queue_full();
      "cir_errors":     run_cir_errors();
      "clipping":       run_clipping();
      "detector_edges": run_detector_edges();
      "settings":       run_settings();
      "music_edges":    run_music_edges();
      "axi":            run_axi();
      "reset_core", "reset_axi", "reset_both":
                        run_reset(test_name != "reset_axi", test_name != "reset_core");
      default:          fail($sformatf("unknown run '%s'", test_name));
    endcase
    core_wait(10);
    if (expected_queue.size() > 0) begin
      fail($sformatf("%0d result words never arrived", expected_queue.size()));
    end
    finish_run();
  end

endmodule
