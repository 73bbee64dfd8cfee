// ============================================================================
// tb_front.sv
// CIR input, frame control and antenna buffer bench
// ============================================================================

`timescale 1ns / 1ps

module tb_front;
  import jialing_pkg::*;

  localparam int DATA_SETS  = 6;
  localparam int FRAME_TAPS = SEGMENTS * TAPS;
  localparam int NO_DATA    = -1;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================
  real  period_ns = 12.0192;
  logic clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic core_reset;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("period %f ns", period_ns);
    end
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always_ff @(posedge clk) core_reset <= ~rst_core_n;

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                cir_valid;
  logic                cir_first;
  logic [2:0]          cir_segment;
  logic [127:0]        cir_data;

  logic                tap_valid;
  logic [TAP_BITS-1:0] tap_addr;
  logic [2:0]          tap_segment;
  logic [127:0]        tap_data;
  logic                tap_open;
  logic                tap_last;
  logic                seq_abort;

  logic                acc_valid;
  logic                acc_bank;
  logic [TAP_BITS-1:0] acc_addr;
  logic [2:0]          acc_segment;
  logic [127:0]        acc_data;
  logic [7:0]          bank_clipped;

  logic                solve_valid;
  logic                solve_bank;
  logic [7:0]          solve_frame;
  logic                solve_clipped;
  logic                solve_take;
  logic                bank_release;
  logic                flag_aborted;
  logic                flag_overrun;
  logic                flags_clear;
  logic                event_abort;
  logic                event_overrun;
  logic                event_clip;

  logic                rd_en;
  logic                rd_bank;
  logic [TAP_BITS-1:0] rd_addr;
  logic [127:0]        bus_data;
  logic [3:0]          sum_valid;
  logic [3:0]          sum_bank;
  logic [TAP_BITS-1:0] sum_addr [4];

  cir_input u_cir_input (
    .clk         (clk),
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

  frame_control u_frame_control (
    .clk           (clk),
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
    .event_abort   (event_abort),
    .event_overrun (event_overrun),
    .event_clip    (event_clip)
  );

  for (genvar k = 0; k < ANTENNAS; k++) begin : g_antenna
    antenna_buffer u_antenna_buffer (
      .clk         (clk),
      .reset       (core_reset),
      .scan_en     (1'b0),
      .acc_valid   (acc_valid),
      .acc_bank    (acc_bank),
      .acc_addr    (acc_addr),
      .acc_segment (acc_segment),
      .acc_data    (acc_data[32*k +: 32]),
      .rd_en       (rd_en),
      .rd_bank     (rd_bank),
      .rd_addr     (rd_addr),
      .bus_data    (bus_data[32*k +: 32]),
      .sum_valid   (sum_valid[k]),
      .sum_bank    (sum_bank[k]),
      .sum_addr    (sum_addr[k]),
      .clipped     (bank_clipped[2*k +: 2])
    );
  end

  // ==========================================================================
  // Vectors from the accumulation model
  // ==========================================================================
  logic [127:0] frame_taps    [DATA_SETS * FRAME_TAPS];
  logic [127:0] frame_sums    [DATA_SETS * TAPS];
  logic [3:0]   frame_clipped [DATA_SETS];

  int errors;
  int unsigned cycle;
  bit checking;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic bit load_vectors();
    string directory;
    int    handle;
    if (!$value$plusargs("vectors=%s", directory)) begin
      $display("ERROR: no +vectors=DIR given");
      return 0;
    end
    foreach (frame_clipped[i]) frame_clipped[i] = 4'hf;
    foreach (frame_sums[i]) frame_sums[i] = '1;
    handle = $fopen({directory, "/sums.hex"}, "r");
    if (handle == 0) begin
      $display("ERROR: cannot open %s/sums.hex", directory);
      return 0;
    end
    $fclose(handle);
    $readmemh({directory, "/frames.hex"}, frame_taps);
    $readmemh({directory, "/sums.hex"}, frame_sums);
    $readmemh({directory, "/clipped.hex"}, frame_clipped);
    foreach (frame_clipped[i]) begin
      if (frame_clipped[i] > 4'd1) begin
        $display("ERROR: clipped.hex has no entry %0d", i);
        return 0;
      end
    end
    return 1;
  endfunction

  // ==========================================================================
  // Stimulus queue
  // ==========================================================================
  typedef struct {
    logic         rst_n;
    logic         valid;
    logic         first;
    logic [2:0]   segment;
    logic [127:0] data;
    int           data_set;
  } stimulus_t;

  stimulus_t stimulus [$];
  stimulus_t previous;

  task automatic push(input logic rst_n, input logic valid, input logic first,
                      input logic [2:0] segment, input logic [127:0] data, input int data_set);
    stimulus_t item;
    item.rst_n    = rst_n;
    item.valid    = valid;
    item.first    = first;
    item.segment  = segment;
    item.data     = data;
    item.data_set = data_set;
    stimulus.push_back(item);
  endtask

  task automatic push_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      push(1'b1, 1'b0, 1'($urandom_range(1)), 3'($urandom_range(7)), {4{$urandom()}}, NO_DATA);
    end
  endtask

  // Taps 0 to taps-1 of one segment, labelled as segment label
  task automatic push_segment(input int data_set, input int label, input int source,
                              input int taps, input int gap_percent);
    for (int t = 0; t < taps; t++) begin
      if ($urandom_range(99) < gap_percent) begin
        push_idle($urandom_range(1, 3));
      end
      push(1'b1, 1'b1, t == 0, 3'(label),
           frame_taps[data_set * FRAME_TAPS + source * TAPS + (t % TAPS)], data_set);
    end
  endtask

  task automatic push_frame(input int data_set, input int gap_percent);
    for (int s = 0; s < SEGMENTS; s++) begin
      push_segment(data_set, s, s, TAPS, gap_percent);
    end
  endtask

  // Valid taps keep arriving while the reset pin is low, and the last one
  // would open a frame
  task automatic push_reset(input int cycles);
    for (int i = 0; i < cycles - 1; i++) begin
      push(1'b0, 1'($urandom_range(1)), 1'($urandom_range(1)), 3'($urandom_range(7)), {4{$urandom()}}, NO_DATA);
    end
    push(1'b0, 1'b1, 1'b1, 3'd0, {4{$urandom()}}, NO_DATA);
  endtask

  // ==========================================================================
  // Sequencer stand-in
  // ==========================================================================
  typedef enum int {SEQ_IDLE, SEQ_READ, SEQ_WAIT} sequencer_state_t;

  typedef struct {
    logic        bank;
    logic [7:0]  frame;
    logic        clipped;
    int          data_set;
  } descriptor_t;

  typedef struct {
    logic       valid;
    logic [8:0] addr;
    int         data_set;
  } read_t;

  sequencer_state_t sequencer_state;
  logic             sequencer_bank;
  int               sequencer_data_set;
  int               sequencer_index;
  int               sequencer_wait;
  read_t            read_pipe [3];

  bit hold_take;
  int release_limit;
  bit release_on_open;
  bit clear_on_abort;
  bit clear_request;

  int releases;
  int reads_checked;
  int sums_checked;
  descriptor_t taken [$];

  // ==========================================================================
  // Reference state
  // ==========================================================================
  typedef struct {
    logic         valid;
    logic         open;
    logic         last;
    logic         abort;
    logic [8:0]   addr;
    logic [2:0]   segment;
    logic [127:0] data;
    int           data_set;
  } tap_t;

  typedef struct {
    logic         valid;
    logic         bank;
    logic [8:0]   addr;
    logic [2:0]   segment;
    logic [127:0] data;
    int           data_set;
  } acc_t;

  // Sequence check
  bit          ref_open;
  int          ref_segment;
  int          ref_tap;
  tap_t        expect_tap;

  // Frame control
  logic [1:0]  ref_held;
  logic        ref_last_bank;
  logic        ref_solving_bank;
  bit          ref_writing;
  logic        ref_write_bank;
  logic [7:0]  ref_write_frame;
  int          ref_write_data_set;
  logic [7:0]  ref_next_frame;
  bit          ref_draining;
  int          ref_drain_count;
  descriptor_t ref_drain;
  descriptor_t ref_queue [$];
  logic        ref_flag_aborted;
  logic        ref_flag_overrun;
  logic        expect_event_abort;
  logic        expect_event_overrun;
  logic        expect_event_clip;
  acc_t        expect_acc;

  // Antenna buffer stages
  acc_t        expect_request;
  acc_t        expect_fetch;
  acc_t        expect_add;
  acc_t        expect_write;

  // Counts of what the design reported
  int count_open;
  int count_abort;
  int count_overrun;
  int count_clip;

  // ==========================================================================
  // Output checks
  // ==========================================================================
  task automatic check_outputs();
    // CIR input
    if (tap_valid !== expect_tap.valid || tap_open !== expect_tap.open ||
        tap_last !== expect_tap.last || seq_abort !== expect_tap.abort) begin
      fail($sformatf("tap flags v%b o%b l%b a%b, expected v%b o%b l%b a%b",
                     tap_valid, tap_open, tap_last, seq_abort,
                     expect_tap.valid, expect_tap.open, expect_tap.last, expect_tap.abort));
    end
    if (expect_tap.valid && (tap_addr !== expect_tap.addr || tap_segment !== expect_tap.segment ||
                             tap_data !== expect_tap.data)) begin
      fail($sformatf("tap %0d/%0d, expected %0d/%0d", tap_segment, tap_addr,
                     expect_tap.segment, expect_tap.addr));
    end

    // Accumulate stream
    if (acc_valid !== expect_acc.valid) begin
      fail($sformatf("acc_valid %b, expected %b", acc_valid, expect_acc.valid));
    end
    if (expect_acc.valid && (acc_bank !== expect_acc.bank || acc_addr !== expect_acc.addr ||
                             acc_segment !== expect_acc.segment || acc_data !== expect_acc.data)) begin
      fail($sformatf("acc bank %b %0d/%0d, expected bank %b %0d/%0d", acc_bank, acc_segment, acc_addr,
                     expect_acc.bank, expect_acc.segment, expect_acc.addr));
    end

    // Solve queue head
    if (solve_valid !== (ref_queue.size() != 0)) begin
      fail($sformatf("solve_valid %b, expected %0d entries", solve_valid, ref_queue.size()));
    end else if (solve_valid && (solve_bank !== ref_queue[0].bank || solve_frame !== ref_queue[0].frame ||
                                 solve_clipped !== ref_queue[0].clipped)) begin
      fail($sformatf("descriptor bank %b frame %0d clipped %b, expected bank %b frame %0d clipped %b",
                     solve_bank, solve_frame, solve_clipped,
                     ref_queue[0].bank, ref_queue[0].frame, ref_queue[0].clipped));
    end

    // Flags and events
    if (flag_aborted !== ref_flag_aborted || flag_overrun !== ref_flag_overrun) begin
      fail($sformatf("flags aborted %b overrun %b, expected %b %b", flag_aborted, flag_overrun,
                     ref_flag_aborted, ref_flag_overrun));
    end
    if (event_abort !== expect_event_abort || event_overrun !== expect_event_overrun ||
        event_clip !== expect_event_clip) begin
      fail($sformatf("events abort %b overrun %b clip %b, expected %b %b %b", event_abort,
                     event_overrun, event_clip, expect_event_abort, expect_event_overrun,
                     expect_event_clip));
    end
    count_open    += int'(tap_valid && tap_open);
    count_abort   += int'(event_abort);
    count_overrun += int'(event_overrun);
    count_clip    += int'(event_clip);

    // Sums of segment 7
    for (int k = 0; k < ANTENNAS; k++) begin
      logic expect_sum;
      expect_sum = expect_write.valid && expect_write.segment == 3'd7;
      if (sum_valid[k] !== expect_sum) begin
        fail($sformatf("antenna %0d sum_valid %b, expected %b", k, sum_valid[k], expect_sum));
      end else if (expect_sum) begin
        logic [31:0] expected;
        expected = frame_sums[expect_write.data_set * TAPS + int'(expect_write.addr)][32*k +: 32];
        if (sum_bank[k] !== expect_write.bank || sum_addr[k] !== expect_write.addr ||
            bus_data[32*k +: 32] !== expected) begin
          fail($sformatf("antenna %0d sum %h at bank %b tap %0d, expected %h at bank %b tap %0d", k,
                         bus_data[32*k +: 32], sum_bank[k], sum_addr[k], expected,
                         expect_write.bank, expect_write.addr));
        end
        sums_checked++;
      end
    end

    // Read data, three cycles after the request
    if (read_pipe[2].valid) begin
      logic [127:0] expected;
      expected = frame_sums[read_pipe[2].data_set * TAPS + int'(read_pipe[2].addr)];
      if (|sum_valid) begin
        fail("bench read met a sum on the bus");
      end else if (bus_data !== expected) begin
        fail($sformatf("read tap %0d gave %h, expected %h", read_pipe[2].addr, bus_data, expected));
      end
      reads_checked++;
    end
  endtask

  // ==========================================================================
  // Inputs for this cycle
  // ==========================================================================
  task automatic drive_pins();
    stimulus_t item;
    if (stimulus.size() != 0) begin
      item = stimulus.pop_front();
    end else begin
      item.rst_n    = 1'b1;
      item.valid    = 1'b0;
      item.first    = 1'b0;
      item.segment  = 3'd0;
      item.data     = '0;
      item.data_set = NO_DATA;
    end
    rst_core_n  = item.rst_n;
    cir_valid   = item.valid;
    cir_first   = item.first;
    cir_segment = item.segment;
    cir_data    = item.data;
    previous    = item;
  endtask

  task automatic drive_sequencer();
    solve_take   = 1'b0;
    bank_release = 1'b0;
    rd_en        = 1'b0;
    rd_bank      = 1'b0;
    rd_addr      = '0;
    read_pipe[2] = read_pipe[1];
    read_pipe[1] = read_pipe[0];
    read_pipe[0] = '{valid: 1'b0, addr: '0, data_set: NO_DATA};

    flags_clear   = clear_request || (clear_on_abort && seq_abort);
    clear_request = 1'b0;

    if (core_reset) begin
      sequencer_state = SEQ_IDLE;
      foreach (read_pipe[i]) read_pipe[i].valid = 1'b0;
      return;
    end

    case (sequencer_state)
      SEQ_IDLE: begin
        if (solve_valid && !hold_take && ref_queue.size() != 0) begin
          solve_take         = 1'b1;
          sequencer_bank     = solve_bank;
          sequencer_data_set = ref_queue[0].data_set;
          sequencer_index    = 0;
          sequencer_state    = SEQ_READ;
          taken.push_back(ref_queue[0]);
        end
      end
      SEQ_READ: begin
        rd_en        = 1'b1;
        rd_bank      = sequencer_bank;
        rd_addr      = 9'(sequencer_index);
        read_pipe[0] = '{valid: 1'b1, addr: 9'(sequencer_index), data_set: sequencer_data_set};
        sequencer_index++;
        if (sequencer_index == TAPS) begin
          sequencer_state = SEQ_WAIT;
          sequencer_wait  = 3;
        end
      end
      default: begin
        if (sequencer_wait > 0) begin
          sequencer_wait--;
        end else if (releases < release_limit || (release_on_open && tap_valid === 1'b1 && tap_open === 1'b1)) begin
          bank_release    = 1'b1;
          releases++;
          sequencer_state = SEQ_IDLE;
        end
      end
    endcase
  endtask

  // ==========================================================================
  // Reference for the next cycle
  // ==========================================================================
  task automatic advance_cir_input();
    tap_t next;
    next = '{valid: 1'b0, open: 1'b0, last: 1'b0, abort: 1'b0, addr: '0, segment: '0, data: '0,
             data_set: NO_DATA};
    if (core_reset) begin
      ref_open = 0;
    end else if (previous_pin.valid) begin
      bit opener;
      bit in_sequence;
      opener      = previous_pin.first && previous_pin.segment == 3'd0;
      in_sequence = ref_open && int'(previous_pin.segment) == ref_segment &&
                    previous_pin.first == (ref_tap == 0);
      next.segment  = previous_pin.segment;
      next.data     = previous_pin.data;
      next.data_set = previous_pin.data_set;
      if (in_sequence) begin
        next.valid = 1'b1;
        next.addr  = 9'(ref_tap);
        next.last  = ref_segment == SEGMENTS - 1 && ref_tap == TAPS - 1;
        if (next.last) begin
          ref_open = 0;
        end
        if (ref_tap == TAPS - 1) begin
          ref_tap = 0;
          ref_segment++;
        end else begin
          ref_tap++;
        end
      end else begin
        if (ref_open) begin
          next.abort = 1'b1;
          ref_open   = 0;
        end
        if (opener) begin
          next.valid  = 1'b1;
          next.open   = 1'b1;
          ref_open    = 1;
          ref_segment = 0;
          ref_tap     = 1;
        end
      end
    end
    expect_tap = next;
  endtask

  task automatic advance_frame_control();
    tap_t       t;
    acc_t       next;
    logic [1:0] release_mask;
    logic [1:0] free;
    logic       preferred;
    logic       open_bank;
    bit         opens;
    bit         overrun;
    bit         complete;
    bit         push_now;
    bit         pop;

    t    = expect_tap;
    next = '{valid: 1'b0, bank: 1'b0, addr: '0, segment: '0, data: '0, data_set: NO_DATA};

    if (core_reset) begin
      ref_held             = 2'b00;
      ref_last_bank        = 1'b1;
      ref_writing          = 0;
      ref_next_frame       = 8'd0;
      ref_draining         = 0;
      ref_queue.delete();
      ref_flag_aborted     = 1'b0;
      ref_flag_overrun     = 1'b0;
      expect_event_abort   = 1'b0;
      expect_event_overrun = 1'b0;
      expect_event_clip    = 1'b0;
      expect_acc           = next;
      return;
    end

    release_mask = bank_release ? (ref_solving_bank ? 2'b10 : 2'b01) : 2'b00;
    free         = ~ref_held | release_mask;
    preferred    = ~ref_last_bank;
    open_bank    = free[preferred] ? preferred : ~preferred;
    opens        = t.valid && t.open;
    overrun      = opens && free == 2'b00;
    complete     = t.valid && t.last && ref_writing;
    push_now     = ref_draining && ref_drain_count == 0;
    pop          = solve_take && ref_queue.size() != 0;

    // Stream
    next.valid    = t.valid && (opens ? free != 2'b00 : ref_writing);
    next.bank     = opens ? open_bank : ref_write_bank;
    next.addr     = t.addr;
    next.segment  = t.segment;
    next.data     = t.data;
    next.data_set = opens ? t.data_set : ref_write_data_set;

    // Flags and events
    ref_flag_aborted     = (ref_flag_aborted && !flags_clear) || t.abort;
    ref_flag_overrun     = (ref_flag_overrun && !flags_clear) || overrun;
    expect_event_abort   = t.abort;
    expect_event_overrun = overrun;
    expect_event_clip    = push_now && ref_drain.clipped;

    // Queue, popped before the push as the design does
    if (pop) begin
      ref_solving_bank = ref_queue[0].bank;
      void'(ref_queue.pop_front());
    end
    if (push_now) begin
      ref_queue.push_back(ref_drain);
      ref_draining = 0;
    end else if (ref_draining) begin
      ref_drain_count--;
    end

    // Banks
    ref_held = ref_held & ~release_mask;
    if (complete) begin
      ref_held[ref_write_bank] = 1'b1;
      ref_last_bank            = ref_write_bank;
      ref_draining             = 1;
      ref_drain_count          = 4;
      ref_drain = '{bank: ref_write_bank, frame: ref_write_frame,
                    clipped: frame_clipped[ref_write_data_set][0], data_set: ref_write_data_set};
    end

    // Frame being written
    if (opens) begin
      ref_writing        = free != 2'b00;
      ref_write_bank     = open_bank;
      ref_write_frame    = ref_next_frame;
      ref_write_data_set = t.data_set;
      ref_next_frame++;
    end else if (t.abort || complete) begin
      ref_writing = 0;
    end

    expect_acc = next;
  endtask

  task automatic advance_antenna_buffers();
    acc_t none;
    none = '{valid: 1'b0, bank: 1'b0, addr: '0, segment: '0, data: '0, data_set: NO_DATA};
    if (core_reset) begin
      expect_write   = none;
      expect_add     = none;
      expect_fetch   = none;
      expect_request = none;
    end else begin
      expect_write   = expect_add;
      expect_add     = expect_fetch;
      expect_fetch   = expect_request;
      expect_request = expect_acc;
    end
  endtask

  // Pins as the pin registers hold them in this cycle
  stimulus_t previous_pin;

  always @(negedge clk) begin
    cycle++;
    if (checking) begin
      check_outputs();
    end
    previous_pin       = previous;
    previous_pin.valid = previous.valid & previous.rst_n;
    drive_pins();
    drive_sequencer();

    // Later stages first, since each takes the current value of the one before
    advance_antenna_buffers();
    advance_frame_control();
    advance_cir_input();
  end

  // ==========================================================================
  // Scenario tasks
  // ==========================================================================
  task automatic run_out(input int extra);
    while (stimulus.size() != 0) @(negedge clk);
    repeat (extra) @(negedge clk);
  endtask

  task automatic wait_sequencer_idle();
    while (!(sequencer_state == SEQ_IDLE && !solve_valid && !u_frame_control.draining)) @(negedge clk);
  endtask

  task automatic expect_count(input string name, input int seen, input int expected);
    if (seen != expected) begin
      fail($sformatf("%s: %0d, expected %0d", name, seen, expected));
    end
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================
  int seed;
  int clips_expected;

  initial begin
    // Assertions hold once the reset has acted, not from a random start
    $assertoff;
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));

    errors             = 0;
    cycle              = 0;
    sequencer_state    = SEQ_IDLE;
    foreach (read_pipe[i]) read_pipe[i] = '{valid: 1'b0, addr: '0, data_set: NO_DATA};
    previous           = '{rst_n: 1'b0, valid: 1'b0, first: 1'b0, segment: '0, data: '0, data_set: NO_DATA};
    expect_tap         = '{valid: 1'b0, open: 1'b0, last: 1'b0, abort: 1'b0, addr: '0, segment: '0, data: '0, data_set: NO_DATA};
    expect_acc         = '{valid: 1'b0, bank: 1'b0, addr: '0, segment: '0, data: '0, data_set: NO_DATA};
    expect_request     = expect_acc;
    expect_fetch       = expect_acc;
    expect_add         = expect_acc;
    expect_write       = expect_acc;
    release_limit      = 1;

    if (!load_vectors()) begin
      $display("BENCH FAIL");
      $finish;
    end

    // Reset, checks start once it has acted
    push_reset(6);
    run_out(2);
    checking = 1;
    $asserton;

    // Taps outside a frame
    for (int i = 0; i < 20; i++) begin
      push(1'b1, 1'b1, 1'b1, 3'd1 + 3'($urandom_range(6)), {4{$urandom()}}, NO_DATA);
      push(1'b1, 1'b1, 1'b0, 3'd0, {4{$urandom()}}, NO_DATA);
    end
    run_out(4);
    expect_count("opens outside a frame", count_open, 0);

    // Two frames back to back, the first read while the second starts
    push_frame(0, 10);
    push_frame(1, 0);
    run_out(0);

    // Third frame completes while the second is still held
    push_frame(2, 10);
    run_out(20);

    // Both banks held, so these frames are dropped
    push_frame(3, 5);
    push_segment(4, 0, 0, TAPS, 5);
    push_segment(4, 1, 1, TAPS, 5);
    push_segment(4, 2, 2, 100, 5);
    push_segment(4, 3, 3, TAPS, 5);
    run_out(10);
    expect_count("overruns", count_overrun, 2);
    expect_count("aborts", count_abort, 1);

    release_limit = 1000;
    wait_sequencer_idle();

    // Broken sequences
    push_segment(0, 0, 0, TAPS, 5);
    push_segment(0, 1, 1, 300, 5);
    push_segment(0, 2, 2, 20, 5);
    push_segment(0, 0, 0, TAPS + 1, 5);
    push_idle(3);
    push_segment(0, 0, 0, TAPS, 5);
    push_segment(0, 2, 2, 20, 5);
    push_segment(0, 0, 0, TAPS, 5);
    push_segment(0, 1, 1, TAPS, 5);
    push_segment(0, 1, 1, 20, 5);
    push_segment(0, 0, 0, TAPS, 5);
    push_segment(0, 1, 1, 200, 5);
    push(1'b1, 1'b1, 1'b0, 3'd2, frame_taps[TAPS + 200], 0);
    push_idle(5);
    for (int s = 0; s < 5; s++) push_segment(2, s, s, TAPS, 5);
    push_frame(5, 5);
    for (int s = 0; s < 7; s++) push_segment(1, s, s, TAPS, 5);
    push_segment(1, 7, 7, 350, 5);
    push_segment(1, 7, 7, 10, 5);
    run_out(10);
    expect_count("aborts", count_abort, 8);
    wait_sequencer_idle();

    // An abort in the cycle of a flag clear leaves the flag set
    clear_on_abort = 1;
    push_segment(4, 0, 0, TAPS, 0);
    push_segment(4, 2, 2, 4, 0);
    run_out(4);
    clear_on_abort = 0;
    if (flag_aborted !== 1'b1) fail("flag_aborted cleared by a clear in its own cycle");
    clear_request = 1;
    repeat (2) @(negedge clk);
    if (flag_aborted !== 1'b0 || flag_overrun !== 1'b0) fail("flags not cleared");

    // Reset in mid-frame with a descriptor waiting, then a frame opened
    // in the first cycle after the reset
    hold_take = 1;
    push_frame(0, 5);
    run_out(20);
    for (int s = 0; s < 3; s++) push_segment(1, s, s, TAPS, 5);
    push_segment(1, 3, 3, 100, 0);
    push_reset(4);
    push_segment(4, 0, 0, TAPS, 0);
    for (int s = 1; s < SEGMENTS; s++) push_segment(4, s, s, TAPS, 5);
    while (!core_reset) @(negedge clk);
    hold_take = 0;
    run_out(10);
    expect_count("aborts across the reset", count_abort, 9);
    wait_sequencer_idle();

    // Both banks held and a bank released in the cycle a frame opens
    release_limit   = releases;
    release_on_open = 1;
    push_frame(1, 0);
    push_frame(2, 0);
    push_frame(3, 0);
    while (releases == release_limit) @(negedge clk);
    release_on_open = 0;
    release_limit   = 1000;
    run_out(10);
    wait_sequencer_idle();
    repeat (10) @(negedge clk);

    // Frame numbers wrap, each tap 0 of segment 0 aborting the frame before
    for (int i = 0; i < 253; i++) begin
      push(1'b1, 1'b1, 1'b1, 3'd0, {4{$urandom()}}, 0);
    end
    push_frame(0, 5);
    run_out(10);
    wait_sequencer_idle();
    repeat (10) @(negedge clk);

    // Totals
    clips_expected = int'(frame_clipped[1][0]) * 2 + int'(frame_clipped[3][0]) + int'(frame_clipped[4][0]) +
                     int'(frame_clipped[5][0]);
    expect_count("opens", count_open, 20 + 254);
    expect_count("aborts", count_abort, 9 + 253);
    expect_count("overruns", count_overrun, 2);
    expect_count("clipped frames", count_clip, clips_expected);
    expect_count("solved frames", taken.size(), 9);
    expect_count("reads checked", reads_checked, 9 * TAPS);
    if (taken.size() == 9) begin
      automatic logic [7:0] frames [9] = '{8'd0, 8'd1, 8'd2, 8'd11, 8'd0, 8'd1, 8'd2, 8'd3, 8'd1};
      foreach (frames[i]) begin
        if (taken[i].frame !== frames[i] || taken[i].bank !== 1'(i % 2)) begin
          fail($sformatf("solve %0d: frame %0d bank %b, expected frame %0d bank %0d", i,
                         taken[i].frame, taken[i].bank, frames[i], i % 2));
        end
      end
    end
    if (sums_checked == 0) fail("no sums checked");

    $display("FIGURE cycles %0d", cycle);
    $display("checked %0d reads, %0d sums, %0d solves, %0d aborts, %0d overruns, %0d clipped",
             reads_checked, sums_checked, taken.size(), count_abort, count_overrun, count_clip);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 200000.0);
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
