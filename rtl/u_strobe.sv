// Strobe control and elastic buffer
module u_strobe (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_in,
  output logic         rst_out,
  input  logic         en_in,
  output logic         en_out,
  input  logic [34:0]  settings_in,
  output logic [34:0]  settings_out,

  // delayed words
  input  logic         word_valid,
  input  logic [79:0]  word_data,

  // block estimates
  input  logic         est_valid,
  input  logic [10:0]  est_offset,
  input  logic [1:0]   est_slip,

  // interpolation windows to the Farrow
  output logic         fx_valid,
  output logic [119:0] fx_samples,
  output logic [9:0]   fx_mu,
  output logic         fx_drop0,

  // events and buffer level
  output logic         ev_forward_slip,
  output logic         ev_backward_slip,
  output logic         ev_empty_drop,
  output logic         ev_full_drop,
  output logic [2:0]   buffer_level
);

  localparam logic [2:0] LEVEL_START = 3'd2;
  localparam logic [2:0] LEVEL_MAX = 3'd4;
  localparam logic [1:0] SLIP_FORWARD = 2'b01;
  localparam logic [1:0] SLIP_BACKWARD = 2'b11;

  logic               gclk;
  logic               clear;
  logic               run;
  logic               estimate_clk;
  logic               next_clk;
  logic               block_clk;

  logic               word_valid_q;
  logic [79:0]        word_data_q;
  logic               est_valid_q;
  logic [10:0]        est_offset_q;
  logic [1:0]         est_slip_q;

  logic               next_valid_q;
  logic [10:0]        next_offset_q;
  logic [1:0]         next_slip_q;

  logic [79:0]        word_2_q;
  logic [79:0]        word_1_q;
  logic [79:0]        word_0_q;
  logic [79:0]        word_m1_q;
  logic [19:0]        sample_m5_q;
  logic [299:0]       window;

  logic [1:0]         word_count_q;
  logic               cycle;
  logic signed [9:0]  distance_q;
  logic signed [9:0]  distance_plain;
  logic signed [9:0]  distance_next;
  logic               boundary;
  logic               block_start;
  logic               forward;
  logic               backward;
  logic               level_empty;
  logic               level_full;
  logic [2:0]         level_q;
  logic [2:0]         level_next;
  logic signed [9:0]  slip_step;
  logic [3:0]         select;

  logic               select_valid_q;
  logic [9:0]         select_q;
  logic [19:0]        window_sample [6];
  logic [9:0]         select_mu_q;
  logic               select_drop0_q;
  logic               fx_valid_q;
  logic [119:0]       fx_samples_q;
  logic [9:0]         fx_mu_q;
  logic               fx_drop0_q;
  logic               forward_slip_q;
  logic               backward_slip_q;
  logic               empty_drop_q;
  logic               full_drop_q;

  unit_control #(
    .SETTINGS_WIDTH (35)
  ) u_unit_control (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_in       (rst_in),
    .rst_out      (rst_out),
    .en_in        (en_in),
    .en_out       (en_out),
    .settings_in  (settings_in),
    .settings_out (settings_out),
    .gclk         (gclk),
    .clear        (clear),
    .run          (run)
  );

  // Register the inputs
  always_ff @(posedge gclk) begin
    if (clear) begin
      word_valid_q <= 1'b0;
      est_valid_q  <= 1'b0;
    end else begin
      word_valid_q <= word_valid & run;
      est_valid_q  <= est_valid & run;
    end
  end

  always_ff @(posedge gclk) begin
    word_data_q <= word_data;
  end

  // Copy the estimate in the cycle that est_valid marks
  // The copy is read only in the cycle after, so it need not follow an estimate that the timing
  // estimator's clear leaves without est_valid.
  clock_gate u_estimate_gate (
    .clk         (gclk),
    .enable      (est_valid),
    .test_enable (scan_en),
    .gclk        (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    est_offset_q <= est_offset;
    est_slip_q   <= est_slip;
  end

  // Shift the sample history on every word
  // The last samples of the two oldest words are cleared at a start, so the samples
  // before sample 0 read as zero.
  always_ff @(posedge gclk) begin
    if (clear) begin
      word_2_q[79:60] <= 20'd0;
      word_1_q[79:60] <= 20'd0;
    end else if (word_valid_q) begin
      word_2_q[79:60] <= word_data_q[79:60];
      word_1_q[79:60] <= word_2_q[79:60];
    end
  end

  always_ff @(posedge gclk) begin
    if (word_valid_q) begin
      word_2_q[59:0] <= word_data_q[59:0];
      word_1_q[59:0] <= word_2_q[59:0];
      word_0_q       <= word_1_q;
      word_m1_q      <= word_0_q;
      sample_m5_q    <= word_m1_q[79:60];
    end
  end

  // Produce a cycle from the third word on
  always_ff @(posedge gclk) begin
    if (clear)
      word_count_q <= 2'd0;
    else if (word_valid_q && word_count_q != 2'd2)
      word_count_q <= word_count_q + 2'd1;
  end

  assign cycle = word_valid_q & (word_count_q == 2'd2);

  // Queue one estimate until its block starts
  always_ff @(posedge gclk) begin
    if (clear)
      next_valid_q <= 1'b0;
    else if (est_valid_q)
      next_valid_q <= 1'b1;
    else if (cycle && boundary)
      next_valid_q <= 1'b0;
  end

  // Hold the queued estimate
  clock_gate u_next_gate (
    .clk         (gclk),
    .enable      (est_valid_q),
    .test_enable (scan_en),
    .gclk        (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_offset_q <= est_offset_q;
    next_slip_q   <= est_slip_q;
  end

  // Find the first cycle of the next block
  // The distance is the window position less the start of the next block, so a block
  // starts when the plainly advanced distance reaches zero.
  assign distance_plain = distance_q + 10'sd4;
  assign boundary       = !distance_plain[9];
  assign block_start    = cycle & boundary;
  assign forward        = boundary && next_slip_q == SLIP_FORWARD;
  assign backward       = boundary && next_slip_q == SLIP_BACKWARD;
  assign level_empty    = level_q == 3'd0;
  assign level_full     = level_q == LEVEL_MAX;

  // Apply the slip to the buffer level and position
  always_comb begin
    level_next = level_q;
    slip_step  = 10'sd0;
    if (forward && !level_empty) begin
      level_next = level_q - 3'd1;
      slip_step  = 10'sd2;
    end else if (backward && !level_full) begin
      level_next = level_q + 3'd1;
      slip_step  = -10'sd2;
    end
  end

  assign distance_next = distance_plain + slip_step - (boundary ? 10'sd256 : 10'sd0);

  always_ff @(posedge gclk) begin
    if (clear) begin
      distance_q <= -10'sd4;
      level_q    <= LEVEL_START;
    end else if (cycle) begin
      distance_q <= distance_next;
      level_q    <= level_next;
    end
  end

  // Select the six samples from m0 - 1, counted from the last sample of word k - 2
  // The start is kept one-hot, so the wide window mux needs no decoder behind the register.
  assign select = 4'd8 - {level_next, 1'b0} + {3'd0, next_offset_q[10]};

  always_ff @(posedge gclk) begin
    if (clear)
      select_valid_q <= 1'b0;
    else
      select_valid_q <= cycle;
  end

  // Load the start and mu at the first cycle of each block
  // The level and the offset change only there, so every later cycle of the block would load the
  // same values again. The block's offset therefore needs no register of its own.
  clock_gate u_block_gate (
    .clk         (gclk),
    .enable      (block_start),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  always_ff @(posedge block_clk) begin
    select_q    <= 10'd1 << select;
    select_mu_q <= next_offset_q[9:0];
  end

  always_ff @(posedge gclk) begin
    if (cycle) begin
      select_drop0_q <= forward & level_empty;
    end
  end

  // Count slips and drops
  always_ff @(posedge gclk) begin
    if (clear) begin
      forward_slip_q  <= 1'b0;
      backward_slip_q <= 1'b0;
      empty_drop_q    <= 1'b0;
      full_drop_q     <= 1'b0;
    end else begin
      forward_slip_q  <= cycle & forward;
      backward_slip_q <= cycle & backward;
      empty_drop_q    <= cycle & forward & level_empty;
      full_drop_q     <= cycle & backward & level_full;
    end
  end

  // Cut the window out of the history
  // For output cycle k the history holds words k + 2 down to k - 1 and sample 4k - 5.
  assign window = {word_2_q[39:0], word_1_q, word_0_q, word_m1_q, sample_m5_q};

  always_ff @(posedge gclk) begin
    if (clear)
      fx_valid_q <= 1'b0;
    else
      fx_valid_q <= select_valid_q;
  end

  for (genvar i = 0; i < 6; i++) begin : g_window
    always_comb begin
      window_sample[i] = 20'd0;
      for (int start = 0; start < 10; start++) begin
        window_sample[i] = window_sample[i] | ({20{select_q[start]}} & window[20*(start+i) +: 20]);
      end
    end

    always_ff @(posedge gclk) begin
      if (select_valid_q)
        fx_samples_q[20*i +: 20] <= window_sample[i];
    end
  end

  always_ff @(posedge gclk) begin
    if (select_valid_q) begin
      fx_mu_q    <= select_mu_q;
      fx_drop0_q <= select_drop0_q;
    end
  end

  assign fx_valid         = fx_valid_q;
  assign fx_samples       = fx_samples_q;
  assign fx_mu            = fx_mu_q;
  assign fx_drop0         = fx_drop0_q;
  assign ev_forward_slip  = forward_slip_q;
  assign ev_backward_slip = backward_slip_q;
  assign ev_empty_drop    = empty_drop_q;
  assign ev_full_drop     = full_drop_q;
  assign buffer_level     = level_q;

  // Check no estimate is lost or missing
  assert property (@(posedge clk) disable iff (clear) !(est_valid_q && next_valid_q && !(cycle && boundary)));
  assert property (@(posedge clk) disable iff (clear) !(cycle && boundary && !next_valid_q));

endmodule
