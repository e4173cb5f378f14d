// Lane testbench
`timescale 1ns / 1ps

module demod_lane_tb;

  // Register map
  localparam logic [7:0] ADDR_CTRL             = 8'h00;
  localparam logic [7:0] ADDR_MODULATION       = 8'h04;
  localparam logic [7:0] ADDR_WINDOW           = 8'h08;
  localparam logic [7:0] ADDR_MARKER_THRESHOLD = 8'h0C;
  localparam logic [7:0] ADDR_FRAME_LENGTH     = 8'h10;
  localparam logic [7:0] ADDR_LOCK_MISSES      = 8'h14;
  localparam logic [7:0] ADDR_STATUS           = 8'h18;
  localparam logic [7:0] ADDR_FORWARD_SLIPS    = 8'h1C;
  localparam logic [7:0] ADDR_BACKWARD_SLIPS   = 8'h20;
  localparam logic [7:0] ADDR_EMPTY_DROPS      = 8'h24;
  localparam logic [7:0] ADDR_FULL_DROPS       = 8'h28;
  localparam logic [7:0] ADDR_MARKERS          = 8'h2C;
  localparam logic [7:0] ADDR_SPECTRUM_INVERT  = 8'h30;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Case files
  localparam string CASE_DIR     = "tests/cases/";
  localparam int    MAX_LINES    = 32768;
  localparam int    MAX_PAIRS    = 32768;
  localparam int    HEADER_WORDS = 32;
  localparam logic [31:0] CASE_MAGIC = 32'h4445_4D31;

  // Header fields, in the order that the generator writes them
  localparam int H_MAGIC             = 0;
  localparam int H_LINES             = 1;
  localparam int H_PAIRS             = 2;
  localparam int H_WORDS             = 3;
  localparam int H_WRITE_SETTINGS    = 4;
  localparam int H_MODULATION        = 5;
  localparam int H_WINDOW            = 6;
  localparam int H_THRESHOLD         = 7;
  localparam int H_FRAME_LENGTH      = 8;
  localparam int H_LOCK_MISSES       = 9;
  localparam int H_MODULATION_READ   = 10;
  localparam int H_WINDOW_READ       = 11;
  localparam int H_THRESHOLD_READ    = 12;
  localparam int H_FRAME_READ        = 13;
  localparam int H_LOCK_READ         = 14;
  localparam int H_FORWARD_SLIPS     = 15;
  localparam int H_BACKWARD_SLIPS    = 16;
  localparam int H_EMPTY_DROPS       = 17;
  localparam int H_FULL_DROPS        = 18;
  localparam int H_MARKERS           = 19;
  localparam int H_LOCKED            = 20;
  localparam int H_LEVEL             = 21;
  localparam int H_GAP_PERCENT       = 22;
  localparam int H_PHASE_ESTIMATES   = 23;
  localparam int H_SPECTRUM_INVERT      = 24;
  localparam int H_SPECTRUM_INVERT_READ = 25;

  // Starts, stops and resets, in core_clk cycles unless named cfg
  localparam int START_MARGIN      = 48;
  localparam int STOP_MARGIN       = 48;
  localparam int QUIET_CYCLES      = 400;
  localparam int CORE_RESET_CYCLES = 18;
  localparam int CFG_RESET_CYCLES  = 3;
  localparam int CFG_HELD_RESET    = 8;
  localparam int ENABLE_TO_SAMPLE  = 12;
  localparam int RESET_TO_SAMPLE   = 22;

  // The first edges of a configuration reset only reach its pin register and the unit stage, so the
  // AXI4-Lite outputs are judged low from the fourth reset edge on.
  localparam int CFG_RESET_GRACE   = 3;
  localparam int HANDSHAKE_LIMIT   = 64;
  localparam int WATCHDOG_CYCLES   = 400000;
  localparam int ERROR_LIMIT       = 40;

  // Ports
  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [79:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic [31:0] m_axis_tdata;
  logic [3:0]  m_axis_tkeep;
  logic [1:0]  m_axis_tuser;
  logic        m_axis_tvalid;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  demod_lane dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .m_axis_tvalid  (m_axis_tvalid),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Run state
  string   test_list;
  string   test_names [$];
  string   test_name;
  int      seed;
  int      errors;
  longint  core_cycle;
  longint  cfg_cycle;
  real     period_ns;
  int      period_ps;

  // Generate both clocks in one process, so cfg_clk rises exactly with every other core_clk edge
  initial begin
    core_clk = 1'b0;
    cfg_clk = 1'b0;
    core_cycle = 0;
    cfg_cycle = 0;
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - (period_ps + 1) / 2) / 1000.0);
      core_clk = 1'b1;
      core_cycle++;
      cfg_clk = ~cfg_clk;
      if (cfg_clk) cfg_cycle++;
      #(((period_ps + 1) / 2) / 1000.0);
      core_clk = 1'b0;
    end
  end

  // Stop a hung run
  initial begin
    wait (core_cycle >= longint'(WATCHDOG_CYCLES));
    $display("ERROR watchdog: %0d core cycles without finishing", WATCHDOG_CYCLES);
    $display("BENCH FAIL");
    $finish;
  end

  // Report errors, and stop once there are too many to read
  function automatic void fail(string message);
    errors++;
    $display("ERROR [cycle %0d] %s", core_cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // ---------------------------------------------------------------------------
  // Case data

  logic [31:0] header [HEADER_WORDS];
  logic [83:0] stream [MAX_LINES];
  logic [39:0] expected [MAX_PAIRS];
  string       case_name;
  int          case_lines;
  int          case_pairs;
  int          gap_percent;

  task automatic load_case(string name);
    foreach (header[i]) header[i] = '0;
    $readmemh({CASE_DIR, name, ".hdr.hex"}, header);
    if (header[H_MAGIC] != CASE_MAGIC) begin
      fail($sformatf("case %s: header missing or unreadable", name));
      return;
    end
    case_name = name;
    case_lines = int'(header[H_LINES]);
    case_pairs = int'(header[H_PAIRS]);
    gap_percent = int'(header[H_GAP_PERCENT]);
    if (case_lines > MAX_LINES || case_pairs > MAX_PAIRS) begin
      fail($sformatf("case %s: %0d lines and %0d pairs do not fit the bench", name, case_lines, case_pairs));
      return;
    end
    $readmemh({CASE_DIR, name, ".in.hex"}, stream, 0, case_lines - 1);
    if (case_pairs > 0) $readmemh({CASE_DIR, name, ".out.hex"}, expected, 0, case_pairs - 1);
    $display("case %s: %0d words in %0d lines, %0d pairs expected, M = %0d, N = %0d, T = %0d, F = %0d, L = %0d, SPECTRUM_INVERT %0d, %0d%% random gaps, PHASE_ESTIMATES %0d",
             name, header[H_WORDS], case_lines, case_pairs, header[H_MODULATION_READ] != 0 ? 8 : 4,
             header[H_WINDOW_READ], header[H_THRESHOLD_READ], header[H_FRAME_READ], header[H_LOCK_READ],
             header[H_SPECTRUM_INVERT_READ], gap_percent, header[H_PHASE_ESTIMATES]);
  endtask

  function automatic string describe(logic [39:0] transfer);
    return $sformatf("tdata %08h tkeep %04b tuser %02b (symbol 0: %0d %0d, symbol 1: %0d %0d)",
                     transfer[31:0], transfer[35:32], transfer[37:36],
                     $signed(transfer[7:0]), $signed(transfer[15:8]),
                     $signed(transfer[23:16]), $signed(transfer[31:24]));
  endfunction

  // ---------------------------------------------------------------------------
  // Symbol output monitor

  logic [39:0] received [$];
  longint      received_cycle [$];
  bit          core_armed;
  bit          segment_open;
  int          stale_count;
  longint      last_output_cycle;

  // Sample just after the falling edge, where every signal holds the value that the next rising edge
  // takes; the bench changes its own signals at the falling edge itself.
  always @(negedge core_clk) begin
    #1ps;
    if (core_armed && m_axis_tvalid) begin
      last_output_cycle = core_cycle + 1;
      if (segment_open) begin
        received.push_back({2'b00, m_axis_tuser, m_axis_tkeep, m_axis_tdata});
        received_cycle.push_back(core_cycle + 1);
      end else begin
        stale_count++;
        if (stale_count <= 4)
          fail($sformatf("transfer while none may come: %s",
                         describe({2'b00, m_axis_tuser, m_axis_tkeep, m_axis_tdata})));
      end
    end
  end

  task automatic open_segment();
    received.delete();
    received_cycle.delete();
    segment_open = 1'b1;
  endtask

  task automatic close_segment();
    segment_open = 1'b0;
  endtask

  // Compare what came out with the expected list, whole or as a prefix
  function automatic int compare_transfers(string what, bit prefix);
    int count;
    count = received.size();
    if (!prefix && count != case_pairs)
      fail($sformatf("%s: %0d transfers, %0d expected", what, count, case_pairs));
    if (prefix && count > case_pairs)
      fail($sformatf("%s: %0d transfers, more than the %0d expected", what, count, case_pairs));
    for (int i = 0; i < count && i < case_pairs; i++) begin
      if (received[i] !== expected[i]) begin
        fail($sformatf("%s: transfer %0d of %0d differs (cycle %0d)\n  expected %s\n  received %s",
                       what, i, case_pairs, received_cycle[i], describe(expected[i]), describe(received[i])));
        return i;
      end
    end
    if (prefix)
      $display("  %s: %0d transfers match the first %0d of %0d expected", what, count, count, case_pairs);
    else
      $display("  %s: all %0d transfers match", what, count);
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Sample input driver

  function automatic logic [79:0] random_word();
    return {$urandom_range(65535, 0), $urandom(), $urandom()};
  endfunction

  // Each call waits for a falling edge and then drives, so the next rising edge takes the value
  task automatic drive_word(bit valid, logic [79:0] data);
    @(negedge core_clk);
    s_axis_tvalid = valid;
    s_axis_tdata = data;
  endtask

  task automatic drive_idle(int cycles);
    repeat (cycles) drive_word(1'b0, random_word());
  endtask

  // Offer random words with valid set, then drop valid again
  task automatic drive_garbage(int cycles);
    repeat (cycles) drive_word(1'b1, random_word());
    drive_word(1'b0, random_word());
  endtask

  longint last_input_cycle;

  task automatic drive_stream(int first, int last);
    for (int line = first; line < last; line++) begin
      if (gap_percent > 0 && $urandom_range(99) < gap_percent)
        drive_idle($urandom_range(3, 1));
      if (stream[line][80]) begin
        drive_word(1'b1, stream[line][79:0]);
        last_input_cycle = core_cycle + 1;
      end else begin
        drive_word(1'b0, random_word());
      end
    end
    drive_word(1'b0, random_word());
  endtask

  int drive_first;
  int drive_last;
  int drive_requests = 0;
  int drives_done = 0;

  always begin
    wait (drive_requests != drives_done);
    drive_stream(drive_first, drive_last);
    drives_done++;
  end

  task automatic drive_lines(int first, int last);
    drive_first = first;
    drive_last = last;
    drive_requests++;
    wait (drives_done == drive_requests);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_quiet(int cycles);
    longint start;
    start = core_cycle;
    last_output_cycle = core_cycle;
    while (core_cycle - last_output_cycle < longint'(cycles)) begin
      @(negedge core_clk);
      if (core_cycle - start > 20 * cycles + 20000) begin
        fail("output never went quiet");
        return;
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // Every step starts at a cfg_clk falling edge, where ready and valid hold the values that the next
  // rising edge samples.

  // Edges at which the last configuration reset was first sampled low and then high
  longint cfg_low_edge = -1;
  longint cfg_high_edge = -1;

  // Handshake edges in cfg_clk cycles, and the same edges counted in core_clk cycles
  longint aw_edge;
  longint w_edge;
  longint aw_core_edge;
  longint w_core_edge;
  longint ar_edge;
  longint write_edge;
  longint write_core_edge;
  bit     write_accepted;
  longint b_edge;

  task automatic send_address(logic [7:0] address, int delay);
    bit ready;
    repeat (delay) @(negedge cfg_clk);
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    for (int i = 0; i < HANDSHAKE_LIMIT; i++) begin
      ready = s_axil_awready;
      @(negedge cfg_clk);
      if (ready) begin
        aw_edge = cfg_cycle;
        aw_core_edge = core_cycle - 1;
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 8'hEE;
        return;
      end
    end
    fail($sformatf("write address %02h never accepted", address));
    s_axil_awvalid = 1'b0;
  endtask

  task automatic send_data(logic [31:0] data, logic [3:0] strobes, int delay);
    bit ready;
    repeat (delay) @(negedge cfg_clk);
    s_axil_wdata = data;
    s_axil_wstrb = strobes;
    s_axil_wvalid = 1'b1;
    for (int i = 0; i < HANDSHAKE_LIMIT; i++) begin
      ready = s_axil_wready;
      @(negedge cfg_clk);
      if (ready) begin
        w_edge = cfg_cycle;
        w_core_edge = core_cycle - 1;
        s_axil_wvalid = 1'b0;
        s_axil_wdata = $urandom();
        return;
      end
    end
    fail("write data never accepted");
    s_axil_wvalid = 1'b0;
  endtask

  task automatic write_transaction(logic [7:0] address, logic [31:0] data, logic [3:0] strobes,
                                   output logic [1:0] response, input int aw_delay, input int w_delay,
                                   input int b_delay);
    bit valid;
    @(negedge cfg_clk);
    write_accepted = 1'b0;
    aw_edge = -1;
    w_edge = -1;
    fork
      send_address(address, aw_delay);
      send_data(data, strobes, w_delay);
    join
    write_edge = aw_edge > w_edge ? aw_edge : w_edge;
    write_core_edge = aw_core_edge > w_core_edge ? aw_core_edge : w_core_edge;
    write_accepted = 1'b1;
    repeat (b_delay) @(negedge cfg_clk);
    s_axil_bready = 1'b1;
    response = 2'bxx;
    for (int i = 0; i < HANDSHAKE_LIMIT; i++) begin
      valid = s_axil_bvalid;
      response = s_axil_bresp;
      @(negedge cfg_clk);
      if (valid) begin
        b_edge = cfg_cycle;
        s_axil_bready = 1'b0;
        return;
      end
    end
    fail($sformatf("no write response for address %02h", address));
    s_axil_bready = 1'b0;
  endtask

  task automatic read_transaction(logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                                  input int ar_delay, input int r_delay);
    bit ready;
    bit valid;
    @(negedge cfg_clk);
    repeat (ar_delay) @(negedge cfg_clk);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    ar_edge = -1;
    for (int i = 0; i < HANDSHAKE_LIMIT && ar_edge < 0; i++) begin
      ready = s_axil_arready;
      @(negedge cfg_clk);
      if (ready) ar_edge = cfg_cycle;
    end
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 8'hEE;
    data = 'x;
    response = 2'bxx;
    if (ar_edge < 0) begin
      fail($sformatf("read address %02h never accepted", address));
      return;
    end
    repeat (r_delay) @(negedge cfg_clk);
    s_axil_rready = 1'b1;
    for (int i = 0; i < HANDSHAKE_LIMIT; i++) begin
      valid = s_axil_rvalid;
      data = s_axil_rdata;
      response = s_axil_rresp;
      @(negedge cfg_clk);
      if (valid) begin
        s_axil_rready = 1'b0;
        return;
      end
    end
    fail($sformatf("no read data for address %02h accepted at cfg edge %0d (last configuration reset sampled low from edge %0d, high from edge %0d)",
                   address, ar_edge, cfg_low_edge, cfg_high_edge));
    s_axil_rready = 1'b0;
  endtask

  // Each task is inlined at every call in the simulator, so each transaction runs in one server
  // process and the callers only post requests. One write and one read can be in flight together.
  logic [7:0]  write_request_address;
  logic [31:0] write_request_data;
  logic [3:0]  write_request_strobes;
  int          write_request_delays [3];
  logic [1:0]  write_result;
  int          write_requests = 0;
  int          writes_done = 0;
  logic [7:0]  read_request_address;
  int          read_request_delays [2];
  logic [31:0] read_result_data;
  logic [1:0]  read_result;
  int          read_requests = 0;
  int          reads_done = 0;

  always begin
    wait (write_requests != writes_done);
    write_transaction(write_request_address, write_request_data, write_request_strobes, write_result,
                      write_request_delays[0], write_request_delays[1], write_request_delays[2]);
    writes_done++;
  end

  always begin
    wait (read_requests != reads_done);
    read_transaction(read_request_address, read_result_data, read_result, read_request_delays[0],
                     read_request_delays[1]);
    reads_done++;
  end

  task automatic axil_write_timed(logic [7:0] address, logic [31:0] data, logic [3:0] strobes,
                                  output logic [1:0] response, input int aw_delay, input int w_delay,
                                  input int b_delay);
    write_accepted = 1'b0;
    write_request_address = address;
    write_request_data = data;
    write_request_strobes = strobes;
    write_request_delays = '{aw_delay, w_delay, b_delay};
    write_requests++;
    wait (writes_done == write_requests);
    response = write_result;
  endtask

  task automatic axil_read_timed(logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                                 input int ar_delay, input int r_delay);
    read_request_address = address;
    read_request_delays = '{ar_delay, r_delay};
    read_requests++;
    wait (reads_done == read_requests);
    data = read_result_data;
    response = read_result;
  endtask

  task automatic axil_write(logic [7:0] address, logic [31:0] data);
    logic [1:0] response;
    axil_write_timed(address, data, 4'hF, response, 0, 0, 0);
    check(response == OKAY, $sformatf("write of %08h to %02h: response %0d", data, address, response));
  endtask

  task automatic axil_read(logic [7:0] address, output logic [31:0] data);
    logic [1:0] response;
    axil_read_timed(address, data, response, 0, 0);
    check(response == OKAY, $sformatf("read of %02h: response %0d", address, response));
  endtask

  task automatic expect_register(logic [7:0] address, logic [31:0] value, string what);
    logic [31:0] data;
    axil_read(address, data);
    check(data === value, $sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, value));
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite monitor

  bit     cfg_armed;
  int     cfg_reset_edges;
  bit     cfg_was_low;
  bit     aw_taken;
  bit     w_taken;
  bit     write_waiting;
  logic   b_held;
  logic   r_held;
  logic [1:0]  b_response_held;
  logic [33:0] r_held_value;

  // Judge the edge to come, number cfg_cycle + 1
  always @(negedge cfg_clk) begin
    #1ps;
    if (!cfg_rst_n) begin
      if (!cfg_was_low) begin
        cfg_low_edge = cfg_cycle + 1;
        cfg_high_edge = -1;
      end
      cfg_reset_edges++;
    end else begin
      if (cfg_was_low) cfg_high_edge = cfg_cycle + 1;
      cfg_reset_edges = 0;
    end
    cfg_was_low = !cfg_rst_n;

    // Keep READY and VALID low from the fourth reset edge to the second edge after the reset
    if (cfg_low_edge >= 0 && cfg_cycle + 1 >= cfg_low_edge + CFG_RESET_GRACE &&
        (cfg_high_edge < 0 || cfg_cycle + 1 <= cfg_high_edge + 2)) begin
      aw_taken = 1'b0;
      w_taken = 1'b0;
      write_waiting = 1'b0;
      b_held = 1'b0;
      r_held = 1'b0;
      if (cfg_armed &&
          (s_axil_awready || s_axil_wready || s_axil_arready || s_axil_bvalid || s_axil_rvalid))
        fail($sformatf("AXI4-Lite output high at edge %0d of a reset from edge %0d: awready %b wready %b arready %b bvalid %b rvalid %b",
                       cfg_cycle + 1, cfg_low_edge, s_axil_awready, s_axil_wready, s_axil_arready,
                       s_axil_bvalid, s_axil_rvalid));
    end else if (cfg_armed) begin
      // Check the previous edge's held responses
      if (b_held && (!s_axil_bvalid || s_axil_bresp !== b_response_held))
        fail("write response changed before it was taken");
      if (r_held && (!s_axil_rvalid || {s_axil_rresp, s_axil_rdata} !== r_held_value))
        fail("read data changed before it was taken");

      // Hold both write channels low while a write waits for its response
      if (write_waiting && (s_axil_awready || s_axil_wready))
        fail("AWREADY or WREADY high while a write waits for its response");
      if (s_axil_bvalid && !write_waiting)
        fail("write response without an accepted write");

      // Track what the coming edge transfers
      if (s_axil_bvalid && s_axil_bready) write_waiting = 1'b0;
      if (s_axil_awvalid && s_axil_awready) aw_taken = 1'b1;
      if (s_axil_wvalid && s_axil_wready) w_taken = 1'b1;
      if (aw_taken && w_taken) begin
        write_waiting = 1'b1;
        aw_taken = 1'b0;
        w_taken = 1'b0;
      end
      b_held = s_axil_bvalid && !s_axil_bready;
      b_response_held = s_axil_bresp;
      r_held = s_axil_rvalid && !s_axil_rready;
      r_held_value = {s_axil_rresp, s_axil_rdata};
    end
  end

  // ---------------------------------------------------------------------------
  // Resets

  longint core_reset_first_edge;

  // Hold core_rst_n low for exactly the given number of rising edges
  task automatic core_reset_pulse(int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    core_reset_first_edge = core_cycle + 1;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic cfg_reset_pulse(int cycles);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
  endtask

  // Apply both resets at their minimum lengths, together, and judge the outputs from then on
  task automatic reset_both();
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      cfg_reset_pulse(CFG_RESET_CYCLES);
    join
    core_armed = 1'b1;
    cfg_armed = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Lane control

  // A header without the SPECTRUM_INVERT fields reads 0 there, so older cases run unconjugated
  task automatic configure_lane(bit write = 1'b1, bit write_invert = 1'b1);
    if (!write) begin
      $display("  settings already in the registers");
    end else if (header[H_WRITE_SETTINGS] == 0) begin
      $display("  settings left at their reset values");
    end else begin
      axil_write(ADDR_MODULATION, header[H_MODULATION]);
      axil_write(ADDR_WINDOW, header[H_WINDOW]);
      axil_write(ADDR_MARKER_THRESHOLD, header[H_THRESHOLD]);
      axil_write(ADDR_FRAME_LENGTH, header[H_FRAME_LENGTH]);
      axil_write(ADDR_LOCK_MISSES, header[H_LOCK_MISSES]);
      if (write_invert) axil_write(ADDR_SPECTRUM_INVERT, header[H_SPECTRUM_INVERT]);
    end
    expect_register(ADDR_MODULATION, header[H_MODULATION_READ], "MODULATION");
    expect_register(ADDR_WINDOW, header[H_WINDOW_READ], "WINDOW");
    expect_register(ADDR_MARKER_THRESHOLD, header[H_THRESHOLD_READ], "MARKER_THRESHOLD");
    expect_register(ADDR_FRAME_LENGTH, header[H_FRAME_READ], "FRAME_LENGTH");
    expect_register(ADDR_LOCK_MISSES, header[H_LOCK_READ], "LOCK_MISSES");
    expect_register(ADDR_SPECTRUM_INVERT, header[H_SPECTRUM_INVERT_READ], "SPECTRUM_INVERT");
  endtask

  task automatic start_lane();
    open_segment();
    axil_write(ADDR_CTRL, 32'd1);
    wait_core(START_MARGIN);
  endtask

  // Offer garbage until the edge before the stated first sample, then the case from that edge on
  task automatic drive_from_edge(longint first_edge);
    while (core_cycle + 2 < first_edge) drive_word(1'b1, random_word());
    check(core_cycle + 2 == first_edge, $sformatf("first sample edge %0d already passed", first_edge));
    drive_lines(0, case_lines);
  endtask

  // Write ENABLE = 1 and present the first word exactly at the stated edge
  task automatic start_lane_exactly();
    open_segment();
    write_accepted = 1'b0;
    fork
      axil_write(ADDR_CTRL, 32'd1);
      begin
        wait (write_accepted);
        drive_from_edge(write_core_edge + 2 + ENABLE_TO_SAMPLE);
      end
    join
    $display("  ENABLE written at core edge %0d, first word at edge %0d, garbage offered before it",
             write_core_edge, write_core_edge + 2 + ENABLE_TO_SAMPLE);
  endtask

  task automatic stop_lane();
    logic [31:0] status;
    axil_write(ADDR_CTRL, 32'd0);
    wait_core(STOP_MARGIN);
    close_segment();
    axil_read(ADDR_STATUS, status);
    check(status[0] == 1'b0, $sformatf("STATUS %08h: RUNNING still set after the lane stopped", status));
  endtask

  task automatic expect_running(bit running, string what);
    logic [31:0] status;
    axil_read(ADDR_STATUS, status);
    check(status[0] == running, $sformatf("%s: STATUS %08h, RUNNING should be %0d", what, status, running));
  endtask

  // Read every counter and STATUS, and compare them with the model
  task automatic check_counters(string what);
    logic [31:0] value;
    logic [31:0] status;
    axil_read(ADDR_FORWARD_SLIPS, value);
    check(value === {16'h0, header[H_FORWARD_SLIPS][15:0]},
          $sformatf("%s: FORWARD_SLIPS %0d, expected %0d", what, value, header[H_FORWARD_SLIPS]));
    axil_read(ADDR_BACKWARD_SLIPS, value);
    check(value === {16'h0, header[H_BACKWARD_SLIPS][15:0]},
          $sformatf("%s: BACKWARD_SLIPS %0d, expected %0d", what, value, header[H_BACKWARD_SLIPS]));
    axil_read(ADDR_EMPTY_DROPS, value);
    check(value === {16'h0, header[H_EMPTY_DROPS][15:0]},
          $sformatf("%s: EMPTY_DROPS %0d, expected %0d", what, value, header[H_EMPTY_DROPS]));
    axil_read(ADDR_FULL_DROPS, value);
    check(value === {16'h0, header[H_FULL_DROPS][15:0]},
          $sformatf("%s: FULL_DROPS %0d, expected %0d", what, value, header[H_FULL_DROPS]));
    axil_read(ADDR_MARKERS, value);
    check(value === {16'h0, header[H_MARKERS][15:0]},
          $sformatf("%s: MARKERS %0d, expected %0d", what, value, header[H_MARKERS]));
    axil_read(ADDR_STATUS, status);
    check(status === {27'h0, header[H_LEVEL][2:0], header[H_LOCKED][0], 1'b1},
          $sformatf("%s: STATUS %08h, expected RUNNING 1, LOCKED %0d, level %0d",
                    what, status, header[H_LOCKED], header[H_LEVEL]));
    $display("  %s: counters forward %0d, backward %0d, empty %0d, full %0d, markers %0d, locked %0d, level %0d checked",
             what, header[H_FORWARD_SLIPS], header[H_BACKWARD_SLIPS], header[H_EMPTY_DROPS],
             header[H_FULL_DROPS], header[H_MARKERS], header[H_LOCKED], header[H_LEVEL]);
  endtask

  // Run one case from start to stop and compare everything
  task automatic case_body(string name, bit write);
    load_case(name);
    configure_lane(write);
    start_lane();
    drive_lines(0, case_lines);
    wait_quiet(QUIET_CYCLES);
    void'(compare_transfers(name, 1'b0));
    check_counters(name);
    stop_lane();
  endtask

  string case_request_name;
  bit    case_request_write;
  int    case_requests = 0;
  int    cases_done = 0;

  always begin
    wait (case_requests != cases_done);
    case_body(case_request_name, case_request_write);
    cases_done++;
  end

  task automatic run_case(string name, bit write = 1'b1);
    case_request_name = name;
    case_request_write = write;
    case_requests++;
    wait (cases_done == case_requests);
  endtask

  // ---------------------------------------------------------------------------
  // Register checks

  task automatic check_reset_values(string what);
    expect_register(ADDR_CTRL, 32'd0, what);
    expect_register(ADDR_MODULATION, 32'd0, what);
    expect_register(ADDR_WINDOW, 32'd32, what);
    expect_register(ADDR_MARKER_THRESHOLD, 32'd28, what);
    expect_register(ADDR_FRAME_LENGTH, 32'd1024, what);
    expect_register(ADDR_LOCK_MISSES, 32'd3, what);
    expect_register(ADDR_SPECTRUM_INVERT, 32'd0, what);
    $display("  %s: settings read their reset values", what);
  endtask

  // A negative running value leaves RUNNING unchecked
  task automatic check_cleared_core(string what, int running);
    logic [31:0] status;
    axil_read(ADDR_STATUS, status);
    if (running < 0) status[0] = 1'b0;
    check(status === {27'h0, 3'd2, 1'b0, running > 0},
          $sformatf("%s: STATUS %08h, expected level 2, not locked%s", what, status,
                    running < 0 ? "" : running > 0 ? ", running" : ", stopped"));
    expect_register(ADDR_FORWARD_SLIPS, 32'd0, what);
    expect_register(ADDR_BACKWARD_SLIPS, 32'd0, what);
    expect_register(ADDR_EMPTY_DROPS, 32'd0, what);
    expect_register(ADDR_FULL_DROPS, 32'd0, what);
    expect_register(ADDR_MARKERS, 32'd0, what);
    $display("  %s: counters and STATUS read as cleared", what);
  endtask

  task automatic write_and_expect(logic [7:0] address, logic [31:0] data, logic [3:0] strobes,
                                  logic [31:0] value, string what);
    logic [1:0] response;
    logic [31:0] read_value;
    axil_write_timed(address, data, strobes, response, 0, 0, 0);
    check(response == OKAY, $sformatf("%s: write response %0d", what, response));
    axil_read(address, read_value);
    check(read_value === value,
          $sformatf("%s: wrote %08h (strobes %04b) to %02h, reads %08h, expected %08h",
                    what, data, strobes, address, read_value, value));
  endtask

  task automatic check_clamps();
    $display("clamping and byte strobes");
    write_and_expect(ADDR_WINDOW, 32'd0, 4'hF, 32'd16, "WINDOW 0");
    write_and_expect(ADDR_WINDOW, 32'd100, 4'hF, 32'd64, "WINDOW 100");
    write_and_expect(ADDR_WINDOW, 32'd15, 4'hF, 32'd16, "WINDOW 15");
    write_and_expect(ADDR_WINDOW, 32'd65, 4'hF, 32'd64, "WINDOW 65");
    write_and_expect(ADDR_WINDOW, 32'd17, 4'hF, 32'd17, "WINDOW 17");
    write_and_expect(ADDR_MARKER_THRESHOLD, 32'd0, 4'hF, 32'd1, "MARKER_THRESHOLD 0");
    write_and_expect(ADDR_MARKER_THRESHOLD, 32'd33, 4'hF, 32'd32, "MARKER_THRESHOLD 33");
    write_and_expect(ADDR_MARKER_THRESHOLD, 32'd63, 4'hF, 32'd32, "MARKER_THRESHOLD 63");
    write_and_expect(ADDR_MARKER_THRESHOLD, 32'd1, 4'hF, 32'd1, "MARKER_THRESHOLD 1");
    write_and_expect(ADDR_MARKER_THRESHOLD, 32'd23, 4'hF, 32'd23, "MARKER_THRESHOLD 23");
    write_and_expect(ADDR_MARKER_THRESHOLD, 32'd24, 4'hF, 32'd24, "MARKER_THRESHOLD 24");
    write_and_expect(ADDR_MARKER_THRESHOLD, 32'd25, 4'hF, 32'd25, "MARKER_THRESHOLD 25");
    write_and_expect(ADDR_FRAME_LENGTH, 32'd0, 4'hF, 32'd64, "FRAME_LENGTH 0");
    write_and_expect(ADDR_FRAME_LENGTH, 32'd63, 4'hF, 32'd64, "FRAME_LENGTH 63");
    write_and_expect(ADDR_FRAME_LENGTH, 32'd65535, 4'hF, 32'd65535, "FRAME_LENGTH 65535");
    write_and_expect(ADDR_LOCK_MISSES, 32'd0, 4'hF, 32'd1, "LOCK_MISSES 0");
    write_and_expect(ADDR_LOCK_MISSES, 32'd15, 4'hF, 32'd15, "LOCK_MISSES 15");
    write_and_expect(ADDR_MODULATION, 32'd3, 4'hF, 32'd1, "MODULATION 3");
    write_and_expect(ADDR_MODULATION, 32'd2, 4'hF, 32'd0, "MODULATION 2");

    // Merge the strobed bytes first, then clamp
    write_and_expect(ADDR_FRAME_LENGTH, 32'd1024, 4'hF, 32'd1024, "FRAME_LENGTH 1024");
    write_and_expect(ADDR_FRAME_LENGTH, 32'h0000_1120, 4'b0001, 32'h0000_0420, "FRAME_LENGTH low byte");
    write_and_expect(ADDR_FRAME_LENGTH, 32'h0000_0000, 4'b0010, 32'd64, "FRAME_LENGTH high byte to zero");
    write_and_expect(ADDR_FRAME_LENGTH, 32'h0000_ABCD, 4'b0011, 32'h0000_ABCD, "FRAME_LENGTH both bytes");
    write_and_expect(ADDR_FRAME_LENGTH, 32'h0000_1234, 4'b0000, 32'h0000_ABCD, "FRAME_LENGTH no strobes");
    write_and_expect(ADDR_FRAME_LENGTH, 32'hFFFF_0000, 4'b1100, 32'h0000_ABCD, "FRAME_LENGTH unlisted bytes");
    write_and_expect(ADDR_WINDOW, 32'h0000_0120, 4'hF, 32'd32, "WINDOW with an unlisted bit");
    write_and_expect(ADDR_WINDOW, 32'h0000_0014, 4'b0010, 32'd32, "WINDOW upper byte strobe only");
  endtask

  // ---------------------------------------------------------------------------
  // Runs

  // R2, and both modulations bit-exact
  task automatic test_modulations();
    $display("default settings, never written");
    run_case("default_settings");
    $display("R2: QPSK and 8PSK streams bit-exact, including QPSK at a carrier phase of 0.01 turn");
    run_case("r2_qpsk_phase");
    run_case("r2_psk8_phase");
    $display("short random input gaps");
    run_case("qpsk_random_gaps");
  endtask

  // Window lengths and clamped settings
  task automatic test_window();
    check_clamps();
    $display("window lengths 16, 17, 18, 19 and 64, both modulations");
    run_case("window_16");
    run_case("window_17");
    run_case("window_18");
    run_case("window_19");
    run_case("window_64");
    $display("window sums at their limits, 8PSK near full scale with N = 64");
    run_case("full_scale");
    $display("clamped settings take effect: all low, then all high");
    run_case("clamp_low");
    run_case("clamp_high");
  endtask

  // Slips, elastic buffer limits, counters and the first offset
  task automatic test_slips();
    $display("R10: first block at an offset of 1.5 samples is taken as it is");
    run_case("first_offset");
    $display("forward slips down to the empty limit, symbols dropped (R9 counters)");
    run_case("slip_empty");
    $display("a long forward drift: 35 symbols dropped, and the lone symbol held at the end is not carried over");
    run_case("slip_empty_long");
    $display("backward slips up to the full limit, symbols lost (R9 counters)");
    run_case("slip_full");
    $display("a long backward drift: 128 symbols lost");
    run_case("slip_full_long");
  endtask

  // Count marker ends followed at the output by an empty cycle, to show that the case reached the hazard
  task automatic check_gap_after_marker(string what);
    int count;
    count = 0;
    for (int i = 1; i + 1 < received.size(); i++) begin
      if (received[i][36] && received_cycle[i] - received_cycle[i - 1] > 1) count++;
      if (received[i][37] && received_cycle[i + 1] - received_cycle[i] > 1) count++;
    end
    check(count > 0, $sformatf("%s: no marker end was followed by an empty output cycle", what));
    $display("  %s: %0d marker ends followed by an empty output cycle", what, count);
  endtask

  // Frame lock, flywheel, loss and ambiguity
  task automatic test_frame();
    $display("frame lock, flywheel over missed markers, loss of lock and relock");
    run_case("frame_flywheel");
    run_case("frame_loss");
    $display("a marker with one wrong symbol misses at threshold 32, in rotation 6");
    run_case("marker_bit_error");
    $display("clean markers at threshold 32 keep the lock on both symbols of a pair");
    run_case("lock_at_32");
    $display("a search hit on symbol 1, one symbol ahead of the end expected before the loss");
    run_case("search_after_loss");
    $display("after each loss, the end that the lock would have tested next meets threshold 20 but not the search floor");
    run_case("floor_after_loss");
    $display("R3: ambiguity correction in every rotation, with empty cycles right after the markers");
    run_case("rotations_qpsk");
    check_gap_after_marker("rotations_qpsk");
    run_case("rotations_psk8");
    check_gap_after_marker("rotations_psk8");
    $display("one wrong symbol at every correlator position, in every rotation, at threshold 32");
    run_case("marker_sweep");
    $display("the same markers at threshold 31 all hit, searched again after each loss");
    run_case("marker_sweep_hits");
    $display("decisions from before a restart match nothing: the next run starts with a marker's last 23 symbols, threshold 24");
    run_case("restart_tail");
    run_case("restart_first");
    $display("again after a run that ends with the marker's first 9 symbols, so every stale position would match");
    run_case("restart_second");
  endtask

  // Frame starts must come exactly one frame length apart
  task automatic check_frame_starts(string what, int minimum);
    int starts;
    int previous;
    int symbol;
    starts = 0;
    previous = -1;
    for (int i = 0; i < received.size(); i++) begin
      for (int j = 0; j < 2; j++) begin
        if (received[i][36 + j]) begin
          symbol = 2 * i + j;
          if (previous >= 0)
            check(symbol - previous == int'(header[H_FRAME_READ]),
                  $sformatf("%s: frame start at symbol %0d, %0d after the one before", what, symbol, symbol - previous));
          previous = symbol;
          starts++;
        end
      end
    end
    check(starts >= minimum, $sformatf("%s: %0d frame starts, at least %0d expected", what, starts, minimum));
    $display("  %s: %0d frame starts, %0d symbols apart", what, starts, header[H_FRAME_READ]);
  endtask

  // A search needs 24 matches whatever the threshold, so it passes over the marker's sidelobe
  task automatic test_sidelobe();
    string names [4] = '{"sidelobe_qpsk_20", "sidelobe_qpsk_16", "sidelobe_psk8_20", "sidelobe_psk8_16"};
    $display("MARKER_THRESHOLD written as 20 and 16, and every frame starts after the marker's last symbol");
    foreach (names[i]) begin
      run_case(names[i]);
      check_frame_starts(names[i], 15);
    end
  endtask

  task automatic test_r1();
    $display("R1: input gaps, a 64-cycle gap inside a block, forward slips at an empty buffer");
    run_case("r1_gaps_empty");
  endtask

  task automatic test_r5();
    $display("R5: a backward slip, then a wrap at the next block boundary");
    run_case("r5_straddle");
  endtask

  task automatic test_r11();
    $display("R11: a carrier frequency offset that wraps the phase both ways, with markers");
    run_case("r11_qpsk");
    run_case("r11_psk8");
    $display("estimate steps of theta' within 16 of both unwrap thresholds, on both sides");
    run_case("unwrap_edges");
  endtask

  // Cut a running segment by a disable, and restart with other settings
  task automatic test_r7();
    $display("R7: disable mid-stream, re-enable with M changed");
    load_case("r7_qpsk");
    configure_lane();
    start_lane();
    fork
      drive_lines(0, case_lines * 2 / 3);
      begin
        wait_core(case_lines / 2);
        axil_write(ADDR_CTRL, 32'd0);
        $display("  ENABLE cleared at cycle %0d, input continues", core_cycle);
      end
    join
    drive_garbage(64);
    wait_core(STOP_MARGIN);
    close_segment();
    check(received.size() > 0, "r7_qpsk: nothing came out before the disable");
    void'(compare_transfers("r7_qpsk cut by the disable", 1'b1));
    expect_running(1'b0, "r7_qpsk after the disable");
    drive_garbage(200);
    wait_core(200);
    $display("  no transfer while stopped, with input offered");

    run_case("r7_psk8");

    $display("  disable again mid-stream, re-enable with QPSK");
    load_case("r7_psk8");
    start_lane();
    fork
      drive_lines(0, case_lines);
      begin
        wait_core(case_lines * 3 / 4);
        axil_write(ADDR_CTRL, 32'd0);
      end
    join
    wait_core(STOP_MARGIN);
    close_segment();
    void'(compare_transfers("r7_psk8 cut by the disable", 1'b1));
    run_case("r7_qpsk_window");
  endtask

  // ---------------------------------------------------------------------------
  // Reset runs

  // Drive the loaded case up to a cut, then apply a core reset, and the configuration reset with it if
  // asked, while garbage is offered
  task automatic cut_by_core_reset(int cut, bit cfg);
    drive_lines(0, cut);
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      if (cfg) cfg_reset_pulse(CFG_RESET_CYCLES);
      drive_garbage(CORE_RESET_CYCLES);
    join
    s_axis_tvalid = 1'b0;
    close_segment();
  endtask

  // Present a read and a write while the configuration reset is on; both must wait for its end
  task automatic access_across_cfg_reset();
    logic [31:0] data;
    logic [1:0] read_response;
    logic [1:0] write_response;
    fork
      cfg_reset_pulse(CFG_HELD_RESET);
      begin
        wait (cfg_reset_edges >= CFG_RESET_GRACE);
        fork
          axil_read_timed(ADDR_WINDOW, data, read_response, 0, 0);
          axil_write_timed(ADDR_FRAME_LENGTH, 32'd200, 4'hF, write_response, 0, 0, 0);
        join
      end
    join
    check(read_response == OKAY && data == 32'd32,
          $sformatf("read held across the configuration reset: %08h response %0d, expected 32", data, read_response));
    check(write_response == OKAY, "write held across the configuration reset: bad response");
    expect_register(ADDR_FRAME_LENGTH, 32'd200, "write held across the configuration reset");
    $display("  requests offered during the configuration reset waited, then completed");
  endtask

  // Post the first read while the reset is still on, so that it is presented at the first edge
  // that samples the reset released
  task automatic cfg_reset_then_access(string what);
    fork
      cfg_reset_pulse(CFG_RESET_CYCLES);
      begin
        repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
        check_reset_values(what);
      end
    join
    check(ar_edge >= cfg_high_edge, $sformatf("%s: read accepted at edge %0d, inside the reset", what, ar_edge));
  endtask

  task automatic test_resets();
    longint relative;
    bit covered [int];
    logic [31:0] data;
    logic [1:0] response;

    $display("core reset alone from a random start, then no output without input");
    core_reset_pulse(CORE_RESET_CYCLES);
    core_armed = 1'b1;
    drive_idle(300);
    $display("  no transfer in 300 cycles");

    $display("configuration reset alone, access in the first cycle after it");
    cfg_armed = 1'b1;
    cfg_reset_then_access("first access after the configuration reset");

    $display("both resets together at their minimum lengths");
    reset_both();
    check_cleared_core("after both resets", 0);
    check_reset_values("after both resets");
    drive_garbage(200);
    $display("  input offered while stopped was ignored");

    $display("core reset alone, mid-traffic");
    load_case("reset_a");
    configure_lane();
    start_lane();
    cut_by_core_reset(case_lines * 2 / 3, 1'b0);
    void'(compare_transfers("reset_a cut by the core reset", 1'b1));
    $display("  the lane restarts with ENABLE set; a new stream from edge %0d after the reset, garbage before it",
             RESET_TO_SAMPLE);
    load_case("reset_b");
    open_segment();
    fork
      check_cleared_core("first access after the core reset", -1);
      drive_from_edge(core_reset_first_edge + CORE_RESET_CYCLES + RESET_TO_SAMPLE);
    join
    wait_quiet(QUIET_CYCLES);
    void'(compare_transfers("reset_b after the core reset", 1'b0));
    check_counters("reset_b");

    $display("access during a long core reset");
    fork
      core_reset_pulse(4 * CORE_RESET_CYCLES + 64);
      begin
        wait_core(2 * CORE_RESET_CYCLES + 16);
        check_cleared_core("during the core reset", 0);
        write_and_expect(ADDR_WINDOW, 32'd16, 4'hF, 32'd16, "write during the core reset");
        expect_register(ADDR_FRAME_LENGTH, header[H_FRAME_READ], "register file kept through the core reset");
        expect_register(ADDR_CTRL, 32'd1, "ENABLE kept through the core reset");
      end
    join
    close_segment();
    wait_core(START_MARGIN);
    run_case("short_a", 1'b0);

    $display("configuration reset alone, mid-traffic");
    load_case("reset_a");
    start_lane();
    fork
      drive_lines(0, case_lines);
      begin
        wait_core(case_lines / 2);
        cfg_reset_then_access("first access after the configuration reset");
      end
    join
    wait_core(STOP_MARGIN);
    close_segment();
    void'(compare_transfers("reset_a cut by the configuration reset", 1'b1));
    expect_running(1'b0, "after the configuration reset");
    drive_garbage(200);
    $display("  the lane stopped and ignores input");

    $display("configuration reset alone, access in the second cycle after it");
    axil_write(ADDR_WINDOW, 32'd40);
    cfg_reset_pulse(CFG_RESET_CYCLES);
    check_reset_values("second access after the configuration reset");

    $display("requests offered during a configuration reset of %0d cycles", CFG_HELD_RESET);
    access_across_cfg_reset();

    $display("both resets together, mid-traffic");
    load_case("reset_a");
    configure_lane();
    start_lane();
    cut_by_core_reset(case_lines * 3 / 4, 1'b1);
    check_reset_values("first access after both resets");
    void'(compare_transfers("reset_a cut by both resets", 1'b1));
    drive_garbage(200);
    run_case("reset_b");

    $display("core reset in each cycle of the ENABLE = 1 transfer");
    load_case("short_a");
    configure_lane();
    for (int offset = 0; offset <= CORE_RESET_CYCLES + 24; offset++) begin
      open_segment();
      fork
        begin
          wait_core(CORE_RESET_CYCLES + 4);
          axil_write(ADDR_CTRL, 32'd1);
        end
        begin
          wait_core(offset);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      relative = core_reset_first_edge - write_core_edge;
      covered[int'(relative)] = 1'b1;
      wait_core(START_MARGIN);
      drive_lines(0, case_lines);
      wait_quiet(QUIET_CYCLES);
      if (compare_transfers($sformatf("short_a, core reset from write edge %0d", relative), 1'b0) != case_pairs)
        $display("  (reset edges %0d to %0d, write accepted at core edge %0d)", core_reset_first_edge,
                 core_reset_first_edge + longint'(CORE_RESET_CYCLES) - 1, write_core_edge);
      stop_lane();
    end
    for (int edge_offset = -CORE_RESET_CYCLES; edge_offset <= 12; edge_offset++)
      check(covered.exists(edge_offset), $sformatf("ENABLE = 1 sweep never put the reset at write edge %0d", edge_offset));

    $display("core reset in each cycle of the ENABLE = 0 transfer");
    covered.delete();
    for (int offset = 0; offset <= CORE_RESET_CYCLES + 24; offset++) begin
      start_lane();
      fork
        begin
          wait_core(CORE_RESET_CYCLES + 4);
          axil_write(ADDR_CTRL, 32'd0);
        end
        begin
          wait_core(offset);
          core_reset_pulse(CORE_RESET_CYCLES);
        end
      join
      relative = core_reset_first_edge - write_core_edge;
      covered[int'(relative)] = 1'b1;
      wait_core(STOP_MARGIN);
      close_segment();
      expect_running(1'b0, $sformatf("ENABLE = 0 with a core reset from write edge %0d", relative));
      drive_garbage(100);
      wait_core(100);
    end
    for (int edge_offset = -CORE_RESET_CYCLES; edge_offset <= 12; edge_offset++)
      check(covered.exists(edge_offset), $sformatf("ENABLE = 0 sweep never put the reset at write edge %0d", edge_offset));
    $display("  the lane stayed stopped at every reset position, input ignored");
  endtask

  // R6: random start, resets, no output without input
  task automatic test_r6();
    $display("R6: from a random start, both resets; m_axis_tvalid must stay low without input");
    drive_idle(1000);
    $display("  no transfer in 1000 cycles without input");
    drive_garbage(300);
    $display("  no transfer in 300 cycles with input offered to the stopped lane");
    check_reset_values("after the power-up resets");
    check_cleared_core("after the power-up resets", 0);
    run_case("reset_b");
    $display("  core reset alone while running idle");
    load_case("short_a");
    configure_lane();
    start_lane();
    core_reset_pulse(CORE_RESET_CYCLES);
    drive_idle(500);
    $display("  no transfer in 500 cycles after the core reset");
    drive_lines(0, case_lines);
    wait_quiet(QUIET_CYCLES);
    void'(compare_transfers("short_a after the core reset", 1'b0));
    stop_lane();
  endtask

  // ---------------------------------------------------------------------------
  // AXI4-Lite

  task automatic test_axil();
    logic [31:0] data;
    logic [31:0] old_value;
    logic [1:0] response;
    logic [1:0] write_response;
    logic [7:0] address;
    bit same_edge;
    logic [7:0] unmapped [4] = '{8'h34, 8'h40, 8'h80, 8'hFC};
    logic [7:0] read_only [6] = '{ADDR_STATUS, ADDR_FORWARD_SLIPS, ADDR_BACKWARD_SLIPS, ADDR_EMPTY_DROPS,
                                   ADDR_FULL_DROPS, ADDR_MARKERS};

    $display("reset values");
    check_reset_values("after reset");
    check_cleared_core("after reset", 0);

    $display("unmapped addresses give SLVERR, read zero and change nothing");
    foreach (unmapped[i]) begin
      axil_read_timed(unmapped[i], data, response, 0, 0);
      check(response == SLVERR && data == 32'd0,
            $sformatf("read of unmapped %02h: response %0d data %08h", unmapped[i], response, data));
      axil_write_timed(unmapped[i], 32'hFFFF_FFFF, 4'hF, response, 0, 0, 0);
      check(response == SLVERR, $sformatf("write of unmapped %02h: response %0d", unmapped[i], response));
    end
    check_reset_values("after unmapped writes");
    check_cleared_core("after unmapped writes", 0);

    $display("unaligned addresses inside the register map give SLVERR, read zero and change nothing");
    for (int word = 0; word <= 11; word++) begin
      for (int low = 1; low < 4; low++) begin
        address = 8'(4 * word + low);
        axil_read_timed(address, data, response, 0, 0);
        check(response == SLVERR && data == 32'd0,
              $sformatf("read of unaligned %02h: response %0d data %08h", address, response, data));
        axil_write_timed(address, 32'hFFFF_FFFF, 4'hF, response, 0, 0, 0);
        check(response == SLVERR, $sformatf("write of unaligned %02h: response %0d", address, response));
      end
    end
    check_reset_values("after unaligned writes");
    check_cleared_core("after unaligned writes", 0);

    $display("writes to read-only registers give OKAY and are ignored");
    foreach (read_only[i]) begin
      axil_write_timed(read_only[i], 32'hFFFF_FFFF, 4'hF, response, 0, 0, 0);
      check(response == OKAY, $sformatf("write of read-only %02h: response %0d", read_only[i], response));
    end
    check_cleared_core("after read-only writes", 0);
    check_reset_values("after read-only writes");

    $display("write address before data, data before address, late response and read ready");
    axil_write_timed(ADDR_FRAME_LENGTH, 32'd300, 4'hF, response, 0, 3, 2);
    check(response == OKAY && aw_edge < w_edge, $sformatf("address first: response %0d, edges %0d %0d", response, aw_edge, w_edge));
    expect_register(ADDR_FRAME_LENGTH, 32'd300, "address first");
    axil_write_timed(ADDR_FRAME_LENGTH, 32'd400, 4'hF, response, 4, 0, 3);
    check(response == OKAY && w_edge < aw_edge, $sformatf("data first: response %0d, edges %0d %0d", response, aw_edge, w_edge));
    axil_read_timed(ADDR_FRAME_LENGTH, data, response, 0, 4);
    check(response == OKAY && data == 32'd400, $sformatf("data first: reads %0d, response %0d", data, response));

    $display("write and read of one register at the same edge");
    same_edge = 1'b0;
    for (int delay = 0; delay < 4; delay++) begin
      axil_read(ADDR_WINDOW, old_value);
      fork
        axil_write_timed(ADDR_WINDOW, 32'd20 + delay, 4'hF, write_response, delay, delay, 0);
        axil_read_timed(ADDR_WINDOW, data, response, 1, 0);
      join
      if (ar_edge == write_edge) same_edge = 1'b1;
      check(response == OKAY && write_response == OKAY, "same-edge access: bad response");

      // The register changes at the edge after the one that accepts the write
      check(data == (ar_edge <= write_edge + 1 ? old_value : 32'd20 + delay),
            $sformatf("read accepted at edge %0d, write at %0d: read %0d, old %0d, new %0d",
                      ar_edge, write_edge, data, old_value, 20 + delay));
      $display("  read at edge %0d, write at edge %0d, response at edge %0d: read %0d",
               ar_edge, write_edge, b_edge, data);
      expect_register(ADDR_WINDOW, 32'd20 + delay, "after the same-edge access");
    end
    check(same_edge, "no read was accepted at the edge of a write");

    check_clamps();

    $display("a setting written while the lane runs changes the register at once, the lane at the next start");
    load_case("axil_running");
    configure_lane();
    start_lane();
    drive_lines(0, case_lines / 2);
    axil_write(ADDR_MODULATION, 32'd1);
    axil_write(ADDR_WINDOW, 32'd16);
    expect_register(ADDR_MODULATION, 32'd1, "MODULATION written while running");
    expect_register(ADDR_WINDOW, 32'd16, "WINDOW written while running");
    drive_lines(case_lines / 2, case_lines);
    wait_quiet(QUIET_CYCLES);
    void'(compare_transfers("axil_running, settings written mid-stream", 1'b0));
    check_counters("axil_running");
    stop_lane();
    run_case("axil_next", 1'b0);

    $display("first sample accepted %0d core edges after the cfg_clk edge that sets ENABLE", ENABLE_TO_SAMPLE);
    for (int round = 0; round < 2; round++) begin
      load_case("short_a");
      configure_lane();
      start_lane_exactly();
      wait_quiet(QUIET_CYCLES);
      void'(compare_transfers("short_a from the first accepted edge", 1'b0));
      check_counters("short_a");
      stop_lane();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Spectrum inversion

  logic [83:0] saved_lines [$];
  logic [39:0] saved_pairs [$];

  function automatic logic [79:0] conjugate(logic [79:0] word);
    logic [9:0] q;
    for (int k = 0; k < 4; k++) begin
      q = word[20 * k + 10 +: 10];
      word[20 * k + 10 +: 10] = q == 10'h200 ? 10'h1FF : 10'(-q);
    end
    return word;
  endfunction

  // Refuse a case whose header does not carry the setting that the run relies on
  task automatic expect_case_setting(bit invert);
    check(header[H_SPECTRUM_INVERT_READ] == 32'(invert),
          $sformatf("case %s: SPECTRUM_INVERT reads %0d in the header, expected %0d", case_name,
                    header[H_SPECTRUM_INVERT_READ], invert));
  endtask

  // Check that the loaded stream is the conjugate of the saved one, line by line
  task automatic expect_conjugate_of_saved(string plain);
    int changed;
    changed = 0;
    check(saved_lines.size() == case_lines,
          $sformatf("%s: %0d lines, %s has %0d", case_name, case_lines, plain, saved_lines.size()));
    for (int line = 0; line < case_lines && line < saved_lines.size(); line++) begin
      if (stream[line][80] != saved_lines[line][80]) begin
        fail($sformatf("%s: line %0d is a gap in one case and valid in %s", case_name, line, plain));
        return;
      end else if (!stream[line][80]) begin
        continue;
      end else if (stream[line][79:0] !== conjugate(saved_lines[line][79:0])) begin
        fail($sformatf("%s: line %0d is not the conjugate of %s", case_name, line, plain));
        return;
      end else if (stream[line][79:0] !== saved_lines[line][79:0]) begin
        changed++;
      end
    end
    check(changed > 0, $sformatf("%s: the stream equals %s", case_name, plain));
    $display("  %s: input is the conjugate of %s, %0d of %0d lines changed", case_name, plain, changed, case_lines);
  endtask

  // Compare the last run's transfers with the saved ones
  task automatic expect_saved_transfers(string what);
    check(received.size() == saved_pairs.size(),
          $sformatf("%s: %0d transfers, %0d in the saved run", what, received.size(), saved_pairs.size()));
    for (int i = 0; i < received.size() && i < saved_pairs.size(); i++) begin
      if (received[i] !== saved_pairs[i]) begin
        fail($sformatf("%s: transfer %0d differs from the saved run\n  saved    %s\n  received %s",
                       what, i, describe(saved_pairs[i]), describe(received[i])));
        return;
      end
    end
    $display("  %s: all %0d transfers equal the saved run", what, received.size());
  endtask

  // Start, drive the loaded case and write SPECTRUM_INVERT halfway through
  task automatic run_with_write(bit invert);
    start_lane();
    drive_lines(0, case_lines / 2);
    axil_write(ADDR_SPECTRUM_INVERT, 32'(invert));
    expect_register(ADDR_SPECTRUM_INVERT, 32'(invert), "SPECTRUM_INVERT written while running");
    $display("  SPECTRUM_INVERT = %0d written at cycle %0d, halfway through the stream", invert, core_cycle);
    drive_lines(case_lines / 2, case_lines);
    wait_quiet(QUIET_CYCLES);
    void'(compare_transfers($sformatf("%s, SPECTRUM_INVERT = %0d written mid-stream", case_name, invert), 1'b0));
    check_counters(case_name);
    stop_lane();
  endtask

  // The conjugated stream at 1 and the plain one at 0 give the same transfers
  task automatic test_invert_pair(string name);
    string plain;
    plain = {name, "_plain"};
    $display("%s: conjugated stream at SPECTRUM_INVERT = 1, then the plain stream at 0", name);
    load_case(plain);
    expect_case_setting(1'b0);
    saved_lines.delete();
    for (int line = 0; line < case_lines; line++) saved_lines.push_back(stream[line]);
    load_case(name);
    expect_case_setting(1'b1);
    expect_conjugate_of_saved(plain);

    run_case(name);
    saved_pairs = received;
    run_case(plain);
    expect_saved_transfers(plain);
  endtask

  task automatic test_invert_running();
    int differing;
    longint enable_edge;

    $display("SPECTRUM_INVERT written while running takes effect at the next start");
    load_case("invert_qpsk");
    expect_case_setting(1'b1);
    saved_pairs.delete();
    for (int i = 0; i < case_pairs; i++) saved_pairs.push_back(expected[i]);
    load_case("invert_pending");
    expect_case_setting(1'b0);
    differing = 0;
    for (int i = 0; i < case_pairs && i < saved_pairs.size(); i++)
      if (expected[i] !== saved_pairs[i]) differing++;
    check(differing > 0, "invert_pending: expected transfers equal those of invert_qpsk");
    $display("  invert_pending and invert_qpsk differ in %0d of %0d expected transfers", differing, case_pairs);

    $display("  started at 0, set to 1 mid-stream");
    configure_lane();
    run_with_write(1'b1);

    $display("  restarted at 1, cleared mid-stream");
    load_case("invert_qpsk");
    configure_lane(1'b0);
    run_with_write(1'b0);

    // The second write completes cfg_clk cycles after ENABLE is taken into the core, so it misses the copy
    $display("  restarted at 0, set to 1 in the write right after ENABLE");
    load_case("invert_pending");
    configure_lane(1'b0);
    open_segment();
    axil_write(ADDR_CTRL, 32'd1);
    enable_edge = write_edge;
    axil_write(ADDR_SPECTRUM_INVERT, 32'd1);
    $display("  ENABLE write accepted at cfg edge %0d, SPECTRUM_INVERT write at cfg edge %0d", enable_edge, write_edge);
    wait_core(START_MARGIN);
    drive_lines(0, case_lines);
    wait_quiet(QUIET_CYCLES);
    void'(compare_transfers("invert_pending, SPECTRUM_INVERT = 1 written right after ENABLE", 1'b0));
    check_counters("invert_pending");
    stop_lane();

    $display("  restarted with the register at 1");
    run_case("invert_qpsk", 1'b0);
  endtask

  task automatic test_invert_reset();
    $display("core reset alone, mid-traffic at SPECTRUM_INVERT = 1");
    load_case("invert_qpsk");
    expect_case_setting(1'b1);
    configure_lane();
    start_lane();
    cut_by_core_reset(case_lines * 2 / 3, 1'b0);
    void'(compare_transfers("invert_qpsk cut by the core reset", 1'b1));
    $display("  the lane restarts with ENABLE set, the stream again from edge %0d after the reset", RESET_TO_SAMPLE);
    open_segment();
    fork
      expect_register(ADDR_SPECTRUM_INVERT, 32'd1, "first access after the core reset");
      drive_from_edge(core_reset_first_edge + CORE_RESET_CYCLES + RESET_TO_SAMPLE);
    join
    wait_quiet(QUIET_CYCLES);
    void'(compare_transfers("invert_qpsk after the core reset", 1'b0));
    check_counters("invert_qpsk");
    stop_lane();
    expect_register(ADDR_SPECTRUM_INVERT, 32'd1, "after the core reset and a stop");

    $display("configuration reset alone, mid-traffic at SPECTRUM_INVERT = 1");
    start_lane();
    fork
      drive_lines(0, case_lines);
      begin
        wait_core(case_lines / 2);
        cfg_reset_then_access("first access after the configuration reset");
      end
    join
    wait_core(STOP_MARGIN);
    close_segment();
    void'(compare_transfers("invert_qpsk cut by the configuration reset", 1'b1));
    expect_running(1'b0, "after the configuration reset");

    // Write every other setting, so that only the reset leaves SPECTRUM_INVERT at 0
    $display("  the next start runs unconjugated");
    load_case("invert_pending");
    expect_case_setting(1'b0);
    configure_lane(1'b1, 1'b0);
    run_case("invert_pending", 1'b0);

    $display("both resets together, mid-traffic at SPECTRUM_INVERT = 1");
    load_case("invert_qpsk");
    configure_lane();
    start_lane();
    cut_by_core_reset(case_lines * 3 / 4, 1'b1);
    check_reset_values("first access after both resets");
    void'(compare_transfers("invert_qpsk cut by both resets", 1'b1));
    drive_garbage(200);
    load_case("invert_pending");
    configure_lane(1'b1, 1'b0);
    run_case("invert_pending", 1'b0);
  endtask

  task automatic test_invert_register();
    logic [31:0] data;
    logic [1:0] response;
    logic [7:0] address;

    $display("SPECTRUM_INVERT reset value, read-back and byte strobes");
    expect_register(ADDR_SPECTRUM_INVERT, 32'd0, "SPECTRUM_INVERT after reset");
    write_and_expect(ADDR_SPECTRUM_INVERT, 32'd1, 4'hF, 32'd1, "SPECTRUM_INVERT 1");
    write_and_expect(ADDR_SPECTRUM_INVERT, 32'hFFFF_FFFE, 4'hF, 32'd0, "SPECTRUM_INVERT FFFFFFFE");
    write_and_expect(ADDR_SPECTRUM_INVERT, 32'hFFFF_FFFF, 4'hF, 32'd1, "SPECTRUM_INVERT FFFFFFFF");
    write_and_expect(ADDR_SPECTRUM_INVERT, 32'd2, 4'hF, 32'd0, "SPECTRUM_INVERT 2");
    write_and_expect(ADDR_SPECTRUM_INVERT, 32'd1, 4'b0000, 32'd0, "SPECTRUM_INVERT no strobes");
    write_and_expect(ADDR_SPECTRUM_INVERT, 32'hFFFF_FFFF, 4'b1110, 32'd0, "SPECTRUM_INVERT upper strobes");
    write_and_expect(ADDR_SPECTRUM_INVERT, 32'h0000_0001, 4'b0001, 32'd1, "SPECTRUM_INVERT low strobe");
    write_and_expect(ADDR_SPECTRUM_INVERT, 32'hFFFF_FF00, 4'b1111, 32'd0, "SPECTRUM_INVERT bit 0 clear");
    write_and_expect(ADDR_SPECTRUM_INVERT, 32'd1, 4'hF, 32'd1, "SPECTRUM_INVERT 1 again");

    $display("the other registers are unchanged, and the lane stays stopped");
    expect_register(ADDR_CTRL, 32'd0, "CTRL with SPECTRUM_INVERT set");
    expect_register(ADDR_MODULATION, 32'd0, "MODULATION with SPECTRUM_INVERT set");
    expect_register(ADDR_WINDOW, 32'd32, "WINDOW with SPECTRUM_INVERT set");
    expect_register(ADDR_MARKER_THRESHOLD, 32'd28, "MARKER_THRESHOLD with SPECTRUM_INVERT set");
    expect_register(ADDR_FRAME_LENGTH, 32'd1024, "FRAME_LENGTH with SPECTRUM_INVERT set");
    expect_register(ADDR_LOCK_MISSES, 32'd3, "LOCK_MISSES with SPECTRUM_INVERT set");
    check_cleared_core("with SPECTRUM_INVERT set", 0);

    $display("writes to every other register leave SPECTRUM_INVERT as it is");
    check_clamps();
    axil_write_timed(ADDR_MARKERS, 32'hFFFF_FFFF, 4'hF, response, 0, 0, 0);
    check(response == OKAY, $sformatf("write of read-only %02h: response %0d", ADDR_MARKERS, response));
    expect_register(ADDR_SPECTRUM_INVERT, 32'd1, "after writes to the other registers");
    axil_write(ADDR_SPECTRUM_INVERT, 32'd0);

    $display("addresses next to SPECTRUM_INVERT give SLVERR, read zero and change nothing");
    for (int offset = 1; offset <= 4; offset++) begin
      address = ADDR_SPECTRUM_INVERT + 8'(offset);
      axil_read_timed(address, data, response, 0, 0);
      check(response == SLVERR && data == 32'd0,
            $sformatf("read of %02h: response %0d data %08h", address, response, data));
      axil_write_timed(address, 32'hFFFF_FFFF, 4'hF, response, 0, 0, 0);
      check(response == SLVERR, $sformatf("write of %02h: response %0d", address, response));
    end
    expect_register(ADDR_SPECTRUM_INVERT, 32'd0, "after writes next to SPECTRUM_INVERT");

    $display("configuration reset returns SPECTRUM_INVERT to 0");
    axil_write(ADDR_SPECTRUM_INVERT, 32'd1);
    cfg_reset_then_access("first access after the configuration reset");

    $display("core reset keeps SPECTRUM_INVERT");
    axil_write(ADDR_SPECTRUM_INVERT, 32'd1);
    fork
      core_reset_pulse(2 * CORE_RESET_CYCLES);
      begin
        wait_core(CORE_RESET_CYCLES);
        expect_register(ADDR_SPECTRUM_INVERT, 32'd1, "during the core reset");
      end
    join
    expect_register(ADDR_SPECTRUM_INVERT, 32'd1, "first access after the core reset");
  endtask

  // Count the samples of the loaded stream with the given Q
  function automatic int count_q(logic [9:0] value);
    int count;
    count = 0;
    for (int line = 0; line < case_lines; line++)
      if (stream[line][80])
        for (int k = 0; k < 4; k++)
          if (stream[line][20 * k + 10 +: 10] == value) count++;
    return count;
  endfunction

  task automatic test_invert_saturate();
    int clipped;
    $display("overdriven stream, conjugated with Q = -512 saturated to +511, at SPECTRUM_INVERT = 1");
    load_case("invert_clipped");
    saved_lines.delete();
    for (int line = 0; line < case_lines; line++) saved_lines.push_back(stream[line]);
    load_case("invert_saturate");
    expect_case_setting(1'b1);
    expect_conjugate_of_saved("invert_clipped");
    clipped = count_q(10'h1FF);
    check(clipped > 0, "invert_saturate: no sample with Q = +511 in the stream");
    $display("  %0d samples with Q = +511 in the stream", clipped);
    run_case("invert_saturate");

    // The lane must saturate these at its own conjugation, and the timing estimator must still read -512
    $display("the same stream as received, with Q = -512 at SPECTRUM_INVERT = 1");
    load_case("invert_clipped");
    expect_case_setting(1'b1);
    clipped = count_q(10'h200);
    check(clipped > 0, "invert_clipped: no sample with Q = -512 in the stream");
    $display("  %0d samples with Q = -512 in the stream", clipped);
    run_case("invert_clipped");
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload

  task automatic test_workload();
    int first;
    int last;
    longint kept;
    real rate;
    $display("workload: sustained stream at the nominal rate with slips both ways");
    load_case("workload");
    configure_lane();
    start_lane();
    drive_lines(0, case_lines);
    wait_quiet(QUIET_CYCLES);
    void'(compare_transfers("workload", 1'b0));
    check_counters("workload");

    // Take the window from the first frame start to the last transfer made while input still came
    first = -1;
    last = -1;
    for (int i = 0; i < received.size(); i++) begin
      if (first < 0 && received[i][37:36] != 0) first = i;
      if (received_cycle[i] <= last_input_cycle) last = i;
    end
    if (first < 0 || last <= first) begin
      fail("workload: no steady-state window");
    end else begin
      kept = 0;
      for (int i = first; i <= last; i++)
        kept += received[i][32] + received[i][34];
      rate = real'(kept) / real'(received_cycle[last] - received_cycle[first] + 1);
      $display("  window: transfers %0d to %0d, cycles %0d to %0d, %0d symbols kept",
               first, last, received_cycle[first], received_cycle[last], kept);
      $display("FIGURE symbols_per_cycle %0.4f", rate);
      $display("FIGURE window_start_ns %0.1f", real'(received_cycle[first]) * period_ps / 1000.0);
      $display("FIGURE window_end_ns %0.1f", real'(received_cycle[last]) * period_ps / 1000.0);
    end
    stop_lane();
  endtask

  // ---------------------------------------------------------------------------
  // Test lists

  // An empty name between commas is kept, so that it fails as an unknown test
  function automatic void split_test_list(string list);
    int first;
    first = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
    end
  endfunction

  task automatic run_test(string name);
    case (name)
      "R2":              test_modulations();
      "window":          test_window();
      "slips":           test_slips();
      "frame":           test_frame();
      "sidelobe":        test_sidelobe();
      "R1":              test_r1();
      "R5":              test_r5();
      "R6":              test_r6();
      "R7":              test_r7();
      "resets":          test_resets();
      "axil":            test_axil();
      "R11":             test_r11();
      "workload":        test_workload();
      "invert_qpsk":     test_invert_pair("invert_qpsk");
      "invert_psk8":     test_invert_pair("invert_psk8");
      "invert_running":  test_invert_running();
      "invert_reset":    test_invert_reset();
      "invert_register": test_invert_register();
      "invert_saturate": test_invert_saturate();
      default:           fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // Wait for a core_clk falling edge at which cfg_clk has the given level
  task automatic wait_cfg_level(bit level);
    do @(negedge core_clk); while (cfg_clk !== level);
  endtask

  // Every test was written to start alone, from both resets at time 0. A later test of a list gets the
  // same start: both resets at the clock phase of time 0, the settings and counters checked at their
  // reset values, and its first step at the phase that it has in a run of its own.
  task automatic restart_for_next_test();
    close_segment();
    stale_count = 0;
    s_axis_tvalid = 1'b0;
    wait_cfg_level(1'b0);
    reset_both();
    check_reset_values("before the next test");
    check_cleared_core("before the next test", 0);
    wait_cfg_level(1'b1);
  endtask

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    errors = 0;
    core_armed = 1'b0;
    cfg_armed = 1'b0;
    segment_open = 1'b0;
    stale_count = 0;
    cfg_reset_edges = 0;
    write_waiting = 1'b0;
    aw_taken = 1'b0;
    w_taken = 1'b0;
    b_held = 1'b0;
    r_held = 1'b0;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axil_awaddr = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata = '0;
    s_axil_wstrb = '0;
    s_axil_wvalid = 1'b0;
    s_axil_bready = 1'b0;
    s_axil_araddr = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_list)) test_list = "R2";
    split_test_list(test_list);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("test %s, core_clk period %0d ps, cfg_clk period %0d ps", test_list, period_ps, 2 * period_ps);

    // The resets run takes its own path out of the random start
    if (test_names[0] != "resets") reset_both();
    wait_core(8);

    // Run the listed tests in turn
    foreach (test_names[i]) begin
      int errors_before;
      test_name = test_names[i];
      if (test_names.size() > 1) begin
        $display("test %s, %0d of %0d", test_name, i + 1, test_names.size());
        if (i > 0) restart_for_next_test();
      end
      errors_before = errors;
      run_test(test_name);
      wait_core(16);
      if (test_names.size() > 1)
        $display("test %s finished with %0d errors", test_name, errors - errors_before);
    end

    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
