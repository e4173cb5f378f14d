// Four-state reset check
`timescale 1ns / 1ps

module four_state_tb;

  localparam int CORE_RESET_CYCLES = 18;
  localparam int CFG_RESET_CYCLES  = 3;
  localparam int START_CYCLES      = 4;
  localparam int RUN_WAIT_CYCLES   = 40;
  localparam int IDLE_CYCLES       = 400;
  localparam int STREAM_WORDS      = 512;
  localparam int DRAIN_CYCLES      = 400;
  localparam int HANDSHAKE_LIMIT   = 32;

  localparam logic [7:0] ADDR_CTRL   = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h18;

  logic        core_clk;
  logic        cfg_clk;
  logic        core_rst_n;
  logic        cfg_rst_n;
  logic [79:0] s_axis_tdata;
  logic        s_axis_tvalid;
  wire  [31:0] m_axis_tdata;
  wire  [3:0]  m_axis_tkeep;
  wire  [1:0]  m_axis_tuser;
  wire         m_axis_tvalid;
  logic [7:0]  s_axil_awaddr;
  logic        s_axil_awvalid;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata;
  logic [3:0]  s_axil_wstrb;
  logic        s_axil_wvalid;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready;
  logic [7:0]  s_axil_araddr;
  logic        s_axil_arvalid;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready;
  wire  [15:0] scan_out;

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
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Clocks
  // The 909 ps period is split into whole picoseconds, and cfg_clk toggles at every core_clk rising
  // edge, so the two rise together.
  initial begin
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
    forever begin
      #0.455;
      core_clk = 1'b1;
      cfg_clk  = ~cfg_clk;
      #0.454;
      core_clk = 1'b0;
    end
  end

  // Unknown output watch
  localparam int SIGNALS = 11;

  bit    checking;
  string phase;
  int    checked_cycles;
  int    unknown_count;
  int    valid_beats;
  string signal_name    [SIGNALS];
  int    unknown_cycles [SIGNALS];
  int    first_unknown  [SIGNALS];
  int    last_unknown   [SIGNALS];
  string first_value    [SIGNALS];

  task automatic check_signal(input int index, input string name, input int width, input logic [15:0] value);
    string bits;
    signal_name[index] = name;
    if ((^value) === 1'bx) begin
      bits = $sformatf("%b", value);
      unknown_count++;
      unknown_cycles[index]++;
      last_unknown[index] = checked_cycles;
      if (unknown_cycles[index] == 1) begin
        first_unknown[index] = checked_cycles;
        first_value[index]   = bits.substr(16 - width, 15);
        $display("four-state: %0s is %0s in cycle %0d after the resets (%0s)", name, first_value[index],
                 checked_cycles, phase);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checked_cycles++;
      check_signal(0, "m_axis_tvalid", 1, 16'(m_axis_tvalid));
      check_signal(1, "m_axis_tkeep", 4, 16'(m_axis_tkeep));
      check_signal(2, "m_axis_tuser", 2, 16'(m_axis_tuser));
      check_signal(3, "s_axil_awready", 1, 16'(s_axil_awready));
      check_signal(4, "s_axil_wready", 1, 16'(s_axil_wready));
      check_signal(5, "s_axil_bvalid", 1, 16'(s_axil_bvalid));
      check_signal(6, "s_axil_bresp", 2, 16'(s_axil_bresp));
      check_signal(7, "s_axil_arready", 1, 16'(s_axil_arready));
      check_signal(8, "s_axil_rvalid", 1, 16'(s_axil_rvalid));
      check_signal(9, "s_axil_rresp", 2, 16'(s_axil_rresp));
      check_signal(10, "scan_out", 16, scan_out);
      if (m_axis_tvalid === 1'b1) begin
        valid_beats++;
      end
    end
  end

  // AXI4-Lite master
  // Inputs change at cfg_clk falling edges, and a READY seen there is taken at the next rising edge.
  task automatic axil_write(input logic [7:0] address, input logic [31:0] data);
    bit address_done;
    bit data_done;
    bit address_take;
    bit data_take;
    int waited;

    @(negedge cfg_clk);
    s_axil_awaddr  = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_wvalid  = 1'b1;
    address_done   = 1'b0;
    data_done      = 1'b0;
    waited         = 0;
    while (!(address_done && data_done)) begin
      address_take = s_axil_awvalid && s_axil_awready === 1'b1;
      data_take    = s_axil_wvalid && s_axil_wready === 1'b1;
      @(negedge cfg_clk);
      if (address_take) begin
        s_axil_awvalid = 1'b0;
        address_done   = 1'b1;
      end
      if (data_take) begin
        s_axil_wvalid = 1'b0;
        data_done     = 1'b1;
      end
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        $display("four-state: write of 0x%02h not accepted in %0d cycles", address, HANDSHAKE_LIMIT);
        finish_run();
      end
    end

    s_axil_bready = 1'b1;
    waited = 0;
    while (s_axil_bvalid !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        $display("four-state: no write response for 0x%02h in %0d cycles", address, HANDSHAKE_LIMIT);
        finish_run();
      end
    end
    @(negedge cfg_clk);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data);
    int waited;

    @(negedge cfg_clk);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    while (s_axil_arready !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        $display("four-state: read of 0x%02h not accepted in %0d cycles", address, HANDSHAKE_LIMIT);
        finish_run();
      end
    end
    @(negedge cfg_clk);
    s_axil_arvalid = 1'b0;

    s_axil_rready = 1'b1;
    waited = 0;
    while (s_axil_rvalid !== 1'b1) begin
      @(negedge cfg_clk);
      waited++;
      if (waited > HANDSHAKE_LIMIT) begin
        $display("four-state: no read data for 0x%02h in %0d cycles", address, HANDSHAKE_LIMIT);
        finish_run();
      end
    end
    data = s_axil_rdata;
    @(negedge cfg_clk);
    s_axil_rready = 1'b0;
  endtask

  // Verdict
  task automatic finish_run();
    for (int index = 0; index < SIGNALS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("four-state: %0s unknown in %0d cycles, from cycle %0d to %0d, first as %0s", signal_name[index],
                 unknown_cycles[index], first_unknown[index], last_unknown[index], first_value[index]);
      end
    end
    $display("four-state: %0d core cycles checked, %0d unknown output samples, %0d output beats", checked_cycles,
             unknown_count, valid_beats);
    if (unknown_count == 0 && phase == "done") begin
      $display("FOUR STATE PASS");
      $finish;
    end
    $display("FOUR STATE FAIL");
    $fatal(1);
  endtask

  // Sequence
  integer      seed;
  logic [31:0] status;

  initial begin
    checking       = 1'b0;
    checked_cycles = 0;
    unknown_count  = 0;
    valid_beats    = 0;
    seed           = 7;
    phase          = "start";
    core_rst_n     = 1'b1;
    cfg_rst_n      = 1'b1;
    s_axis_tdata   = '0;
    s_axis_tvalid  = 1'b0;
    s_axil_awaddr  = '0;
    s_axil_awvalid = 1'b0;
    s_axil_wdata   = '0;
    s_axil_wstrb   = '0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_araddr  = '0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    for (int index = 0; index < SIGNALS; index++) begin
      unknown_cycles[index] = 0;
    end

    // Run a few cycles from the unknown start
    repeat (START_CYCLES) @(negedge core_clk);
    if ((^{m_axis_tvalid, m_axis_tkeep, m_axis_tuser, s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready,
           s_axil_rvalid}) !== 1'bx) begin
      $display("four-state: the outputs are known before any reset, so the start is not unknown");
      finish_run();
    end

    // Apply both resets at their minimum lengths
    phase = "reset";
    fork
      begin
        @(negedge cfg_clk);
        cfg_rst_n = 1'b0;
        repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
      begin
        @(negedge cfg_clk);
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    join
    $display("four-state: resets released after %0d core_clk and %0d cfg_clk cycles", CORE_RESET_CYCLES,
             CFG_RESET_CYCLES);
    checking = 1'b1;

    // Start the lane with no samples
    phase = "enable";
    axil_write(ADDR_CTRL, 32'd1);
    repeat (RUN_WAIT_CYCLES) @(negedge core_clk);
    axil_read(ADDR_STATUS, status);
    $display("four-state: ENABLE written, STATUS reads 0x%08h", status);
    if (status[0] !== 1'b1) begin
      $display("four-state: the lane is not running");
      finish_run();
    end

    phase = "idle";
    repeat (IDLE_CYCLES) @(negedge core_clk);
    $display("four-state: %0d idle cycles done", IDLE_CYCLES);

    // Send a short stream of random samples
    phase = "stream";
    for (int word = 0; word < STREAM_WORDS; word++) begin
      s_axis_tdata  = {$random(seed), $random(seed), $random(seed)};
      s_axis_tvalid = 1'b1;
      @(negedge core_clk);
    end
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = '0;

    phase = "drain";
    repeat (DRAIN_CYCLES) @(negedge core_clk);
    $display("four-state: stream of %0d words done, %0d output beats", STREAM_WORDS, valid_beats);
    if (valid_beats == 0) begin
      $display("four-state: the stream produced no output, so keep and user were never seen valid");
      phase = "no output";
      finish_run();
    end

    phase = "done";
    finish_run();
  end

  // Stop a hung run
  initial begin
    #20us;
    $display("four-state: watchdog");
    finish_run();
  end

endmodule
