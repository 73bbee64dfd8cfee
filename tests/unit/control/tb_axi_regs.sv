// ============================================================================
// tb_axi_regs.sv
// Registers and event crossings against a cycle model
// ============================================================================

module tb_axi_regs;
  import jialing_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  // Both clocks change in one process, so every clk_axi rising edge is
  // exactly a clk_core rising edge.
  logic clk_core = 1'b0;
  logic clk_axi  = 1'b0;
  logic axi_edge = 1'b1;

  initial begin
    forever begin
      #6;
      clk_core = 1'b1;
      clk_axi  = axi_edge;
      #6;
      clk_core = 1'b0;
      axi_edge = ~axi_edge;
    end
  end

  logic rst_core_n;
  logic rst_axi_n;
  logic core_reset;
  logic axi_reset;

  always @(posedge clk_core) core_reset <= ~rst_core_n;
  always @(posedge clk_axi)  axi_reset  <= ~rst_axi_n;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic        awvalid;
  logic        awready;
  logic [7:0]  awaddr;
  logic        wvalid;
  logic        wready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        bvalid;
  logic        bready;
  logic [1:0]  bresp;
  logic        arvalid;
  logic        arready;
  logic [7:0]  araddr;
  logic        rvalid;
  logic        rready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        irq;
  logic        scan_en;
  logic [3:0]  core_event;
  logic [1:0]  axi_count [4];
  settings_t   settings;

  for (genvar k = 0; k < 4; k++) begin : g_crossing
    event_crossing u_crossing (
      .core_clk   (clk_core),
      .core_reset (core_reset),
      .axi_clk    (clk_axi),
      .axi_reset  (axi_reset),
      .core_event (core_event[k]),
      .axi_count  (axi_count[k])
    );
  end

  // Counter order follows the status bits
  axi_regs dut (
    .clk           (clk_axi),
    .reset         (axi_reset),
    .rst_pin_n     (rst_axi_n),
    .scan_en       (scan_en),
    .axi_awvalid   (awvalid),
    .axi_awready   (awready),
    .axi_awaddr    (awaddr),
    .axi_wvalid    (wvalid),
    .axi_wready    (wready),
    .axi_wdata     (wdata),
    .axi_wstrb     (wstrb),
    .axi_bvalid    (bvalid),
    .axi_bready    (bready),
    .axi_bresp     (bresp),
    .axi_arvalid   (arvalid),
    .axi_arready   (arready),
    .axi_araddr    (araddr),
    .axi_rvalid    (rvalid),
    .axi_rready    (rready),
    .axi_rdata     (rdata),
    .axi_rresp     (rresp),
    .irq           (irq),
    .count_abort   (axi_count[ST_ABORT]),
    .count_overrun (axi_count[ST_OVERRUN]),
    .count_clip    (axi_count[ST_CLIP]),
    .count_result  (axi_count[ST_RESULT]),
    .settings      (settings)
  );

  // ==========================================================================
  // Reference model
  // ==========================================================================
  int          errors          = 0;
  bit          crossing_known  = 1'b0;
  bit          handshake_known = 1'b0;
  bit          registers_known = 1'b0;

  int          pending [4]        = '{default: 0};
  int          expected_count [4] = '{default: 0};

  bit          m_awready;
  bit          m_bvalid;
  logic [1:0]  m_bresp;
  bit          m_arready;
  bit          m_rvalid;
  logic [31:0] m_rdata;
  logic [1:0]  m_rresp;
  bit          m_irq;
  logic [3:0]  m_status;
  logic [3:0]  m_irq_enable;
  logic [31:0] m_detect;
  logic [31:0] m_floor;
  logic [15:0] m_music;
  logic [15:0] m_total [4];

  // Coverage of the cases that matter
  int cover_clear_collision = 0;
  int cover_read_write_same = 0;
  int cover_first_write     = 0;
  int cover_first_read      = 0;
  int cover_double_count    = 0;
  int cover_slverr          = 0;
  int cover_irq             = 0;
  int events_raised         = 0;
  int events_counted        = 0;

  bit previous_axi_pin = 1'b0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("MISMATCH %0t %s", $time, what);
    end
  endtask

  function automatic logic [31:0] read_model(input logic [7:0] address, output logic [1:0] response);
    logic [7:0] offset;
    offset   = {address[7:2], 2'b00};
    response = 2'b00;
    case (offset)
      REG_ID:       return ID_VALUE;
      REG_STATUS:   return {28'd0, m_status};
      REG_IRQ_EN:   return {28'd0, m_irq_enable};
      REG_DETECT:   return m_detect;
      REG_FLOOR:    return m_floor;
      REG_MUSIC:    return {16'd0, m_music};
      REG_RESULTS:  return {16'd0, m_total[ST_RESULT]};
      REG_ABORTS:   return {16'd0, m_total[ST_ABORT]};
      REG_OVERRUNS: return {16'd0, m_total[ST_OVERRUN]};
      REG_CLIPS:    return {16'd0, m_total[ST_CLIP]};
      default: begin
        response = 2'b10;
        return '0;
      end
    endcase
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        result[8*b +: 8] = data[8*b +: 8];
      end
    end
    return result;
  endfunction

  task automatic reset_registers();
    m_status     = '0;
    m_irq_enable = '0;
    m_detect     = DETECT_DEFAULT;
    m_floor      = FLOOR_DEFAULT;
    m_music      = MUSIC_DEFAULT[15:0];
    m_rdata      = '0;
    m_rresp      = '0;
    m_bresp      = '0;
    m_irq        = 1'b0;
    for (int k = 0; k < 4; k++) begin
      m_total[k] = '0;
    end
  endtask

  // Crossing rule: an event raised at clk_core edge t is counted at the first
  // clk_axi edge after t, unless either reset is asserted at an edge from t
  // to that clk_axi edge.
  task automatic crossing_step(input bit at_axi_edge, input bit either_reset);
    for (int k = 0; k < 4; k++) begin
      if (either_reset) begin
        pending[k] = 0;
      end
      if (at_axi_edge) begin
        expected_count[k] = pending[k];
        pending[k]        = 0;
      end
      if (core_event[k] && !either_reset) begin
        pending[k]++;
      end
      if (core_event[k]) begin
        events_raised++;
      end
    end
    if (at_axi_edge && either_reset) begin
      crossing_known = 1'b1;
    end
  endtask

  task automatic check_axi_outputs();
    if (handshake_known) begin
      if (awready !== m_awready) fail($sformatf("awready %b expected %b", awready, m_awready));
      if (wready !== m_awready)  fail($sformatf("wready %b expected %b", wready, m_awready));
      if (bvalid !== m_bvalid)   fail($sformatf("bvalid %b expected %b", bvalid, m_bvalid));
      if (arready !== m_arready) fail($sformatf("arready %b expected %b", arready, m_arready));
      if (rvalid !== m_rvalid)   fail($sformatf("rvalid %b expected %b", rvalid, m_rvalid));
    end
    if (registers_known) begin
      if (m_bvalid && bresp !== m_bresp) fail($sformatf("bresp %b expected %b", bresp, m_bresp));
      if (m_rvalid && rdata !== m_rdata) fail($sformatf("rdata %h expected %h", rdata, m_rdata));
      if (m_rvalid && rresp !== m_rresp) fail($sformatf("rresp %b expected %b", rresp, m_rresp));
      if (irq !== m_irq)                 fail($sformatf("irq %b expected %b", irq, m_irq));
      if (settings.threshold !== m_detect[7:0])     fail("THRESHOLD setting");
      if (settings.noise_taps !== m_detect[15:8])   fail("NOISE_TAPS setting");
      if (settings.window_taps !== m_detect[23:16]) fail("WINDOW_TAPS setting");
      if (settings.min_noise !== m_detect[31:24])   fail("MIN_NOISE setting");
      if (settings.floor !== m_floor)               fail("FLOOR setting");
      if (settings.flat_limit !== m_music)          fail("FLAT_LIMIT setting");
    end
  endtask

  task automatic axi_step();
    bit          pin;
    bit          write_accept;
    bit          read_accept;
    logic [3:0]  set;
    logic [3:0]  clear;
    logic [1:0]  response;
    logic [31:0] value;
    logic [7:0]  offset;

    pin          = rst_axi_n;
    write_accept = m_awready && awvalid && wvalid;
    read_accept  = m_arready && arvalid;

    for (int k = 0; k < 4; k++) begin
      set[k] = expected_count[k] != 0;
      if (crossing_known && axi_count[k] !== 2'(expected_count[k])) begin
        fail($sformatf("crossing %0d count %0d expected %0d", k, axi_count[k], expected_count[k]));
      end
      if (expected_count[k] == 2) cover_double_count++;
      events_counted += expected_count[k];
    end

    // Coverage
    if (registers_known && pin && !previous_axi_pin && awvalid && wvalid && !m_bvalid) cover_first_write++;
    if (registers_known && pin && !previous_axi_pin && arvalid && !m_rvalid)           cover_first_read++;
    if (write_accept && read_accept && awaddr[7:2] == araddr[7:2]) cover_read_write_same++;
    if (m_irq) cover_irq++;

    // Registers
    if (axi_reset) begin
      reset_registers();
      registers_known = crossing_known;
    end else begin
      m_irq = pin && (m_status & m_irq_enable) != 0;
      if (read_accept) begin
        m_rdata = read_model(araddr, response);
        m_rresp = response;
        if (response != 0) cover_slverr++;
      end
      clear = '0;
      if (write_accept) begin
        offset  = {awaddr[7:2], 2'b00};
        m_bresp = 2'b00;
        case (offset)
          REG_STATUS: clear = wstrb[0] ? wdata[3:0] : 4'd0;
          REG_IRQ_EN: begin
            value        = merge({28'd0, m_irq_enable}, wdata, wstrb);
            m_irq_enable = value[3:0];
          end
          REG_DETECT: m_detect = merge(m_detect, wdata, wstrb);
          REG_FLOOR:  m_floor = merge(m_floor, wdata, wstrb);
          REG_MUSIC: begin
            value   = merge({16'd0, m_music}, wdata, wstrb);
            m_music = value[15:0];
          end
          default: m_bresp = 2'b10;
        endcase
        if (m_bresp != 0) cover_slverr++;
      end
      if ((clear & set) != 0) cover_clear_collision++;
      m_status = (m_status & ~clear) | set;
      for (int k = 0; k < 4; k++) begin
        m_total[k] = m_total[k] + 16'(expected_count[k]);
      end
    end

    // Handshakes
    m_awready = pin && awvalid && wvalid && !m_awready && !m_bvalid;
    m_arready = pin && arvalid && !m_arready && !m_rvalid;
    if (!pin)              m_bvalid = 1'b0;
    else if (write_accept) m_bvalid = 1'b1;
    else if (bready)       m_bvalid = 1'b0;
    if (!pin)              m_rvalid = 1'b0;
    else if (read_accept)  m_rvalid = 1'b1;
    else if (rready)       m_rvalid = 1'b0;
    if (!pin) handshake_known = 1'b1;
    previous_axi_pin = pin;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  int  event_percent   = 30;
  int  request_percent = 40;
  int  ready_percent   = 70;
  int  address_limit   = 12;
  bit  traffic         = 1'b1;
  int  core_reset_cycles;
  int  axi_reset_cycles;

  // Master state
  bit  write_pending = 1'b0;
  bit  read_pending  = 1'b0;
  bit  write_taken   = 1'b0;
  bit  read_taken    = 1'b0;

  function automatic logic [7:0] random_address();
    logic [7:0] address;
    address = 8'($urandom_range(0, address_limit - 1) * 4);
    if ($urandom_range(0, 19) == 0) address = 8'($urandom);
    else address[1:0] = 2'($urandom);
    return address;
  endfunction

  task automatic drive_axi();
    // Hold each request until its handshake
    if (write_taken) begin
      write_pending = 1'b0;
    end
    if (read_taken) begin
      read_pending = 1'b0;
    end
    if (!write_pending && traffic && $urandom_range(0, 99) < request_percent) begin
      write_pending = 1'b1;
      awaddr        = random_address();
      wdata         = $urandom;
      wstrb         = 4'($urandom);
      if ($urandom_range(0, 2) == 0) wstrb = 4'hF;
      if (awaddr[7:2] == REG_STATUS[7:2] && $urandom_range(0, 1) == 0) wdata = 32'hF;
    end
    if (!read_pending && traffic && $urandom_range(0, 99) < request_percent) begin
      read_pending = 1'b1;
      araddr       = random_address();
      if ($urandom_range(0, 3) == 0) araddr = awaddr;
    end
    awvalid = write_pending;
    wvalid  = write_pending;
    arvalid = read_pending;
    bready  = $urandom_range(0, 99) < ready_percent;
    rready  = $urandom_range(0, 99) < ready_percent;
  endtask

  always @(posedge clk_core) begin
    bit at_axi_edge;
    at_axi_edge = clk_axi;

    // Sample and check before the edge takes effect
    if (at_axi_edge) begin
      write_taken = awready && awvalid && wvalid;
      read_taken  = arready && arvalid;
      check_axi_outputs();
    end
    crossing_step(at_axi_edge, core_reset || axi_reset);
    if (at_axi_edge) begin
      axi_step();
    end

    #1;
    for (int k = 0; k < 4; k++) begin
      core_event[k] = traffic && $urandom_range(0, 99) < event_percent;
    end
    if (at_axi_edge) begin
      drive_axi();
    end
  end

  // ==========================================================================
  // Reset pulses
  // ==========================================================================
  int lone_core_resets = 0;
  int lone_axi_resets  = 0;

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
    #2;
  endtask

  task automatic pulse_core_reset();
    rst_core_n = 1'b0;
    core_cycles(core_reset_cycles);
    rst_core_n = 1'b1;
  endtask

  // The pin changes just after a clk_axi edge
  task automatic pulse_axi_reset();
    @(posedge clk_axi);
    #2;
    rst_axi_n = 1'b0;
    repeat (axi_reset_cycles) @(posedge clk_axi);
    #2;
    rst_axi_n = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  string test;
  int    seed;

  task automatic reset_sweep();
    // Each reset alone, starting at every clk_core cycle around a transfer
    for (int offset = 0; offset < 8; offset++) begin
      core_cycles(20 + offset);
      fork
        begin
          core_cycles(offset % 4);
          pulse_core_reset();
        end
      join
      lone_core_resets++;
      core_cycles(30);
    end
    for (int offset = 0; offset < 8; offset++) begin
      core_cycles(20 + offset);
      pulse_axi_reset();
      lone_axi_resets++;
      core_cycles(30);
    end

    // Both together, with every offset between them
    for (int offset = 0; offset < 6; offset++) begin
      core_cycles(25);
      fork
        pulse_axi_reset();
        begin
          core_cycles(offset);
          pulse_core_reset();
        end
      join
      core_cycles(30);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test)) test = "regs";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = 4;
    if (!$value$plusargs("axi_reset_cycles=%d", axi_reset_cycles)) axi_reset_cycles = 2;
    void'($urandom(seed));
    scan_en    = 1'b0;
    core_event = '0;
    awvalid    = 1'b0;
    wvalid     = 1'b0;
    arvalid    = 1'b0;
    bready     = 1'b0;
    rready     = 1'b0;
    awaddr     = '0;
    araddr     = '0;
    wdata      = '0;
    wstrb      = '0;

    // Start state and first resets
    case (test)
      "core_first": begin
        rst_core_n = 1'b0;
        rst_axi_n  = 1'b1;
        core_reset = 1'b1;
        axi_reset  = 1'b0;
        #2;
        core_cycles(core_reset_cycles);
        rst_core_n = 1'b1;
        core_cycles(400);
        pulse_axi_reset();
      end
      "axi_first": begin
        rst_core_n = 1'b1;
        rst_axi_n  = 1'b0;
        core_reset = 1'b0;
        axi_reset  = 1'b1;
        #2;
        repeat (axi_reset_cycles) @(posedge clk_axi);
        #2;
        rst_axi_n = 1'b1;
        core_cycles(400);
        pulse_core_reset();
      end
      default: begin
        rst_core_n = 1'b0;
        rst_axi_n  = 1'b0;
        core_reset = 1'b1;
        axi_reset  = 1'b1;
        #2;
        repeat (axi_reset_cycles) @(posedge clk_axi);
        #2;
        rst_axi_n = 1'b1;
        core_cycles(core_reset_cycles > 2 * axi_reset_cycles ? core_reset_cycles - 2 * axi_reset_cycles : 0);
        rst_core_n = 1'b1;
      end
    endcase

    // Traffic with resets
    core_cycles(3000);
    reset_sweep();
    event_percent   = 70;
    request_percent = 90;
    ready_percent   = 40;
    core_cycles(3000);
    event_percent   = 5;
    core_cycles(2000);

    // Drain and read every counter
    traffic = 1'b0;
    core_cycles(40);
    traffic         = 1'b1;
    event_percent   = 0;
    request_percent = 100;
    core_cycles(400);
    traffic = 1'b0;
    core_cycles(40);

    if (!crossing_known || !registers_known) fail("model never became known");
    $display("COVER clear_collision %0d read_write_same %0d first_write %0d first_read %0d",
             cover_clear_collision, cover_read_write_same, cover_first_write, cover_first_read);
    $display("COVER double_count %0d slverr %0d irq_cycles %0d lone_core %0d lone_axi %0d",
             cover_double_count, cover_slverr, cover_irq, lone_core_resets, lone_axi_resets);
    $display("EVENTS raised %0d counted %0d", events_raised, events_counted);
    if (test == "regs") begin
      if (cover_clear_collision == 0) fail("no clear collided with a set");
      if (cover_read_write_same == 0) fail("no read met a write of one register");
      if (cover_first_write == 0)     fail("no write in the first cycle after reset");
      if (cover_first_read == 0)      fail("no read in the first cycle after reset");
      if (cover_double_count == 0)    fail("no clk_axi edge counted two events");
    end
    if (events_counted > events_raised) fail("more events counted than raised");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d mismatches", errors);
    $finish;
  end

  initial begin
    #5_000_000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
