// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS        = 16;
  localparam time HALF_PERIOD   = 5ns;
  localparam int  MARGIN        = 160;
  localparam int  MAX_CYCLES    = 8192;
  localparam int  MIN_COMPARED  = 32;

  int    chain_length  [CHAINS];
  bit    chain_inverts [CHAINS];
  string chain_clock   [CHAINS];

  logic              core_clk;
  logic              cfg_clk;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] in_history  [MAX_CYCLES];
  logic [CHAINS-1:0] out_history [MAX_CYCLES];
  logic [15:0]       lfsr        [CHAINS];

  int cycles;
  int failed_chains;

  demod_lane dut (
    .core_clk       (core_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (1'b1),
    .cfg_rst_n      (1'b1),
    .s_axis_tdata   (80'd0),
    .s_axis_tvalid  (1'b0),
    .m_axis_tdata   (),
    .m_axis_tkeep   (),
    .m_axis_tuser   (),
    .m_axis_tvalid  (),
    .s_axil_awaddr  (8'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (),
    .s_axil_bresp   (),
    .s_axil_bvalid  (),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (8'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (),
    .s_axil_rdata   (),
    .s_axil_rresp   (),
    .s_axil_rvalid  (),
    .s_axil_rready  (1'b0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Both clocks run at the shift period and rise together
  initial begin
    core_clk = 1'b0;
    cfg_clk  = 1'b0;
    forever begin
      #HALF_PERIOD;
      core_clk = 1'b1;
      cfg_clk  = 1'b1;
      #HALF_PERIOD;
      core_clk = 1'b0;
      cfg_clk  = 1'b0;
    end
  end

  // Pick the bit for one chain and cycle
  // Neighboring chains get opposite alternating bits and their own walking bit and random seed, so a
  // short between two chains shows as well as a break.
  function automatic logic pattern_bit(input int chain, input int cycle, input logic [15:0] random);
    if (cycle < 32) begin
      return 1'((cycle + chain) % 2);
    end else if (cycle < 64) begin
      return cycle == 40 + chain;
    end else if (cycle < 96) begin
      return cycle != 72 + chain;
    end else begin
      return random[0];
    end
  endfunction

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    return {1'b0, state[15:1]} ^ (state[0] ? 16'hB400 : 16'h0000);
  endfunction

  // Count the bits of one chain that differ at a given delay and parity
  function automatic int mismatches(input int chain, input int delay, input bit inverts);
    int count;
    count = 0;
    for (int k = 0; k + delay < cycles; k++) begin
      if (out_history[k + delay][chain] !== (in_history[k][chain] ^ inverts)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Report one chain and find the shift it really has
  task automatic judge_chain(input int chain);
    int compared;
    int wrong;
    int unknown;
    int found;

    compared = cycles - chain_length[chain];
    wrong = mismatches(chain, chain_length[chain], chain_inverts[chain]);
    unknown = 0;
    for (int k = chain_length[chain]; k < cycles; k++) begin
      if (out_history[k][chain] !== 1'b0 && out_history[k][chain] !== 1'b1) begin
        unknown++;
      end
    end
    $display("chain %2d %-8s %4d flops %-7s %4d bits compared, %4d wrong, %4d unknown", chain,
             chain_clock[chain], chain_length[chain], chain_inverts[chain] ? "inverts" : "keeps",
             compared, wrong, unknown);
    if (wrong == 0) begin
      return;
    end
    failed_chains++;

    found = 0;
    for (int delay = 1; delay + MIN_COMPARED <= cycles; delay++) begin
      for (int inverts = 0; inverts < 2; inverts++) begin
        if (found == 0 && mismatches(chain, delay, 1'(inverts)) == 0) begin
          $display("chain %2d: scan_out follows scan_in after %0d shifts (%0s), not %0d", chain, delay,
                   inverts ? "inverted" : "not inverted", chain_length[chain]);
          found = 1;
        end
      end
    end
    if (found == 0) begin
      $display("chain %2d: scan_out follows scan_in at no shift, so the chain is broken or shorted", chain);
    end
  endtask

  initial begin
    int longest;

    // Load the chain table
    `include "chains.svh"

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length[chain] > longest ? chain_length[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h0923 + 1);
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: %0d cycles exceed the history of %0d", cycles, MAX_CYCLES);
    end
    $display("scan shift: %0d chains, longest %0d flops, %0d shifts of %0d ns", CHAINS, longest, cycles,
             2 * HALF_PERIOD);

    // Shift with scan_en held high
    scan_in = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      out_history[cycle] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle, lfsr[chain]);
        lfsr[chain] = lfsr_step(lfsr[chain]);
      end
      in_history[cycle] = scan_in;
      if (cycle % 100 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, cycles);
      end
    end

    // Compare every chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge_chain(chain);
    end

    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
      $finish;
    end
    $display("SCAN SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
    $fatal(1);
  end

  // Stop a hung run
  initial begin
    #(2 * HALF_PERIOD * (MAX_CYCLES + 10));
    $fatal(1, "scan shift: watchdog");
  end

endmodule
