// Phase estimator
module u_phase #(
  parameter int PHASE_ESTIMATES = 2
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_in,
  output logic        rst_out,
  input  logic        en_in,
  output logic        en_out,
  input  logic [34:0] settings_in,
  output logic [34:0] settings_out,

  // realigned symbol pairs
  input  logic        sym_valid,
  input  logic [47:0] sym_data,

  // symbol delay read, two cycles ahead of the estimates
  output logic        rd_req,

  // phase estimates
  output logic        est_valid,
  output logic [11:0] est_phase0,
  output logic [11:0] est_phase1
);

  typedef struct packed {
    logic signed [15:0] im;
    logic signed [15:0] re;
  } term_t;

  typedef struct packed {
    logic signed [17:0] pair_re;
    logic signed [17:0] pair_im;
    logic signed [16:0] first_re;
    logic signed [16:0] first_im;
  } difference_t;

  typedef struct packed {
    logic signed [21:0] re;
    logic signed [21:0] im;
  } sum_t;

  logic               gclk;
  logic               clear;
  logic               run;
  logic               eighth_clk;
  logic               fill_enable;
  logic               fill_clk;

  logic               psk8;
  logic [6:0]         window;
  logic [5:0]         half;
  logic [4:0]         skip_q;
  logic               odd_offset_q;

  logic               symbols_valid_q;
  logic [47:0]        symbols_q;
  logic signed [9:0]  scaled_re [2];
  logic signed [9:0]  scaled_im [2];
  logic signed [13:0] square_re [2];
  logic signed [13:0] square_im [2];
  logic signed [15:0] fourth_re [2];
  logic signed [15:0] fourth_im [2];
  logic signed [15:0] eighth_re [2];
  logic signed [15:0] eighth_im [2];
  logic [8:0]         power_valid_q;

  logic               term_valid_d;
  logic               term_valid_q;
  term_t [1:0]        term_d;
  term_t [1:0]        term_q;
  logic               power_read;
  logic [5:0]         write_address_q;
  logic [5:0]         read_address_q;
  term_t [1:0]        read_word;
  term_t              previous_high_q;
  logic [5:0]         read_count_q;
  logic [1:0]         current_zero_q;
  logic [1:0]         previous_zero_q;
  term_t [1:0]        leave_d;
  term_t [1:0]        leave_q;

  logic               difference_valid_q;
  difference_t        difference_d;
  difference_t        difference_q;
  logic               sum_valid_q;
  sum_t               sum0_q;
  sum_t               sum1_q;
  logic [4:0]         skip_count_q;
  logic               skip_done;
  logic               arg_valid;
  sum_t               arg1_input;

  logic               theta_valid;
  logic [11:0]        theta1;
  logic [11:0]        theta_prime0;
  logic [11:0]        theta_prime1;
  logic [11:0]        previous_prime_q;
  logic               have_previous_q;
  logic [2:0]         step_first;
  logic [2:0]         step_total;
  logic               unwrap_valid_q;
  logic [10:0]        base0_q;
  logic [10:0]        base1_q;
  logic [2:0]         step_first_q;
  logic [2:0]         step_total_q;
  logic [2:0]         turns_q;
  logic [2:0]         turns0;
  logic [2:0]         turns1;
  logic               est_valid_q;
  logic [11:0]        est_phase0_q;
  logic [11:0]        est_phase1_q;

  // Round to 10 bits
  // A 12-bit input can only pass the top of the range.
  function automatic logic signed [9:0] scale(input logic [11:0] value);
    logic signed [12:0] rounded;
    rounded = (13'(signed'(value)) + 13'sd2) >>> 2;
    if (rounded > 13'sd511) begin
      return 10'sd511;
    end
    return rounded[9:0];
  endfunction

  // Compare with the previous estimate
  function automatic logic [2:0] wrap_step(input logic [11:0] current, input logic [11:0] previous);
    logic signed [12:0] change;
    change = signed'({1'b0, current}) - signed'({1'b0, previous});
    if (change < -13'sd2048) begin
      return 3'd1;
    end
    if (change > 13'sd2048) begin
      return 3'd7;
    end
    return 3'd0;
  endfunction

  // Divide by M with rounding
  function automatic logic [10:0] divide(input logic [11:0] value, input logic eight);
    logic [12:0] biased;
    if (eight) begin
      biased = {1'b0, value} + 13'd4;
      return 11'(biased >> 3);
    end
    biased = {1'b0, value} + 13'd2;
    return 11'(biased >> 2);
  endfunction

  // Add whole turns of 1/M
  function automatic logic [11:0] add_turns(input logic [10:0] base, input logic [2:0] turns, input logic eight);
    if (eight) begin
      return 12'(base) + {turns, 9'd0};
    end
    return 12'(base) + {turns[1:0], 10'd0};
  endfunction

  unit_control u_unit_control (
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

  // Decode settings
  // Window pair m holds the sums of symbols 2m and 2m + 1. The estimate of symbol j uses
  // the sum ending at symbol j + N - 1 - h, so an odd offset pairs the second sum of one
  // window pair with the first of the next.
  assign psk8   = settings_out[0];
  assign window = settings_out[7:1];
  assign half   = window[6:1];

  // Gate the decoded settings and the fill counters
  // The gate opens while the unit is not running and while a fill counter moves. The settings hold
  // from the cycle before the first running cycle until the unit stops, and both counters stop
  // once the window is full.
  assign fill_enable = clear | (power_read & (read_count_q != 6'd63)) | (sum_valid_q & ~skip_done);

  clock_gate u_fill_gate (
    .clk         (gclk),
    .enable      (fill_enable),
    .test_enable (scan_en),
    .gclk        (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    skip_q       <= 5'((7'(half) + 7'(window[0])) >> 1);
    odd_offset_q <= ~(window[1] ^ window[0]);
  end

  // Gate the eighth power in QPSK
  clock_gate u_eighth_gate (
    .clk         (clk),
    .enable      (psk8 & en_out),
    .test_enable (scan_en),
    .gclk        (eighth_clk)
  );

  // Register input pairs
  always_ff @(posedge gclk) begin
    if (clear) begin
      symbols_valid_q <= 1'b0;
    end else begin
      symbols_valid_q <= sym_valid & run;
    end
  end

  always_ff @(posedge gclk) begin
    symbols_q <= sym_data;
  end

  // Scale to 10 bits
  for (genvar s = 0; s < 2; s++) begin : g_scale
    assign scaled_re[s] = scale(symbols_q[24*s +: 12]);
    assign scaled_im[s] = scale(symbols_q[24*s+12 +: 12]);
  end

  // Square three times
  power_square #(
    .IN_WIDTH  (10),
    .SHIFT     (6),
    .OUT_WIDTH (14)
  ) u_square2_0 (
    .clk    (gclk),
    .in_re  (scaled_re[0]),
    .in_im  (scaled_im[0]),
    .out_re (square_re[0]),
    .out_im (square_im[0])
  );

  power_square #(
    .IN_WIDTH  (10),
    .SHIFT     (6),
    .OUT_WIDTH (14)
  ) u_square2_1 (
    .clk    (gclk),
    .in_re  (scaled_re[1]),
    .in_im  (scaled_im[1]),
    .out_re (square_re[1]),
    .out_im (square_im[1])
  );

  power_square #(
    .IN_WIDTH  (14),
    .SHIFT     (6),
    .OUT_WIDTH (16)
  ) u_square4_0 (
    .clk    (gclk),
    .in_re  (square_re[0]),
    .in_im  (square_im[0]),
    .out_re (fourth_re[0]),
    .out_im (fourth_im[0])
  );

  power_square #(
    .IN_WIDTH  (14),
    .SHIFT     (6),
    .OUT_WIDTH (16)
  ) u_square4_1 (
    .clk    (gclk),
    .in_re  (square_re[1]),
    .in_im  (square_im[1]),
    .out_re (fourth_re[1]),
    .out_im (fourth_im[1])
  );

  power_square #(
    .IN_WIDTH  (16),
    .SHIFT     (10),
    .OUT_WIDTH (16)
  ) u_square8_0 (
    .clk    (eighth_clk),
    .in_re  (fourth_re[0]),
    .in_im  (fourth_im[0]),
    .out_re (eighth_re[0]),
    .out_im (eighth_im[0])
  );

  power_square #(
    .IN_WIDTH  (16),
    .SHIFT     (10),
    .OUT_WIDTH (16)
  ) u_square8_1 (
    .clk    (eighth_clk),
    .in_re  (fourth_re[1]),
    .in_im  (fourth_im[1]),
    .out_re (eighth_re[1]),
    .out_im (eighth_im[1])
  );

  // Track valid pairs through the squares
  // Bits 5 and 8 mark the fourth and eighth powers at the outputs of their squares.
  always_ff @(posedge gclk) begin
    if (clear) begin
      power_valid_q <= '0;
    end else begin
      power_valid_q <= {power_valid_q[7:0], symbols_valid_q};
    end
  end

  // Select the power term
  assign term_valid_d = psk8 ? power_valid_q[8] : power_valid_q[5];

  for (genvar s = 0; s < 2; s++) begin : g_term
    assign term_d[s].re = psk8 ? eighth_re[s] : fourth_re[s];
    assign term_d[s].im = psk8 ? eighth_im[s] : fourth_im[s];
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      term_valid_q <= 1'b0;
    end else begin
      term_valid_q <= term_valid_d;
    end
  end

  always_ff @(posedge gclk) begin
    term_q <= term_d;
  end

  // Store terms and read the leaving ones
  // The read starts three cycles before its pair reaches the term stage, so the leaving
  // terms are picked and registered beside the term. It trails the write by h words, so
  // the word was written at least five cycles before.
  assign power_read = psk8 ? power_valid_q[6] : power_valid_q[3];

  always_ff @(posedge gclk) begin
    if (clear) begin
      write_address_q <= '0;
    end else if (term_valid_q) begin
      write_address_q <= write_address_q + 6'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      read_address_q <= 6'd0 - half;
    end else if (power_read) begin
      read_address_q <= read_address_q + 6'd1;
    end
  end

  sram_1r1w_64x64 u_power_ram (
    .clk     (clk),
    .wr_en   (term_valid_q),
    .wr_addr (write_address_q),
    .wr_data (term_q),
    .rd_en   (power_read),
    .rd_addr (read_address_q),
    .rd_data (read_word)
  );

  // Count reads until the window fills
  always_ff @(posedge fill_clk) begin
    if (clear) begin
      read_count_q <= '0;
    end else if (power_read && read_count_q != 6'd63) begin
      read_count_q <= read_count_q + 6'd1;
    end
  end

  // Carry the fill flags beside the read
  always_ff @(posedge gclk) begin
    current_zero_q  <= {current_zero_q[0], read_count_q < half};
    previous_zero_q <= {previous_zero_q[0], read_count_q <= half};
  end

  always_ff @(posedge gclk) begin
    if (term_valid_d) begin
      previous_high_q <= read_word[1];
    end
  end

  // Pick the leaving terms
  // For odd N the first leaving term is the second half of the word read for the previous pair.
  always_comb begin
    leave_d = '0;
    if (window[0]) begin
      if (!previous_zero_q[1]) begin
        leave_d[0] = previous_high_q;
      end
      if (!current_zero_q[1]) begin
        leave_d[1] = read_word[0];
      end
    end else if (!current_zero_q[1]) begin
      leave_d = read_word;
    end
  end

  always_ff @(posedge gclk) begin
    leave_q <= leave_d;
  end

  // Form the window changes
  assign difference_d.first_re = 17'(term_q[0].re) - 17'(leave_q[0].re);
  assign difference_d.first_im = 17'(term_q[0].im) - 17'(leave_q[0].im);
  assign difference_d.pair_re  = 18'(term_q[0].re) + 18'(term_q[1].re) - 18'(leave_q[0].re) - 18'(leave_q[1].re);
  assign difference_d.pair_im  = 18'(term_q[0].im) + 18'(term_q[1].im) - 18'(leave_q[0].im) - 18'(leave_q[1].im);

  always_ff @(posedge gclk) begin
    if (clear) begin
      difference_valid_q <= 1'b0;
    end else begin
      difference_valid_q <= term_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    difference_q <= difference_d;
  end

  // Accumulate the window sums
  // sum1_q is the running sum and moves only on a valid pair. The sums of 64 terms fit
  // 22 bits, so the accumulator needs no saturation.
  always_ff @(posedge gclk) begin
    if (clear) begin
      sum1_q <= '0;
    end else if (difference_valid_q) begin
      sum1_q.re <= sum1_q.re + 22'(difference_q.pair_re);
      sum1_q.im <= sum1_q.im + 22'(difference_q.pair_im);
    end
  end

  always_ff @(posedge gclk) begin
    sum0_q.re <= sum1_q.re + 22'(difference_q.first_re);
    sum0_q.im <= sum1_q.im + 22'(difference_q.first_im);
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= difference_valid_q;
    end
  end

  // Skip window pairs ahead of the first estimate
  assign skip_done = skip_count_q == skip_q;
  assign arg_valid = sum_valid_q & skip_done;

  always_ff @(posedge fill_clk) begin
    if (clear) begin
      skip_count_q <= '0;
    end else if (sum_valid_q && !skip_done) begin
      skip_count_q <= skip_count_q + 5'd1;
    end
  end

  // Take the arg of each estimate
  assign arg1_input = odd_offset_q ? sum0_q : sum1_q;

  phase_arg u_arg1 (
    .clk       (gclk),
    .scan_en   (scan_en),
    .clear     (clear),
    .in_valid  (arg_valid),
    .in_x      (arg1_input.re),
    .in_y      (arg1_input.im),
    .out_valid (theta_valid),
    .out_theta (theta1)
  );

  // Offset QPSK by half a turn
  assign theta_prime1 = psk8 ? theta1 : theta1 ^ 12'h800;

  if (PHASE_ESTIMATES == 2) begin : g_symbol0
    sum_t        previous_sum_q;
    sum_t        arg0_input;
    logic [11:0] theta0;

    always_ff @(posedge gclk) begin
      previous_sum_q <= sum1_q;
    end

    assign arg0_input = odd_offset_q ? previous_sum_q : sum0_q;

    // Both arg pipelines run in step, so the valid of u_arg1 serves this one too.
    /* verilator lint_off PINCONNECTEMPTY */
    phase_arg u_arg0 (
      .clk       (gclk),
      .scan_en   (scan_en),
      .clear     (clear),
      .in_valid  (arg_valid),
      .in_x      (arg0_input.re),
      .in_y      (arg0_input.im),
      .out_valid (),
      .out_theta (theta0)
    );
    /* verilator lint_on PINCONNECTEMPTY */

    assign theta_prime0 = psk8 ? theta0 : theta0 ^ 12'h800;
    assign step_first   = have_previous_q ? wrap_step(theta_prime0, previous_prime_q) : 3'd0;
    assign step_total   = step_first + wrap_step(theta_prime1, theta_prime0);
  end else begin : g_shared
    assign theta_prime0 = theta_prime1;
    assign step_total   = have_previous_q ? wrap_step(theta_prime1, previous_prime_q) : 3'd0;
    assign step_first   = step_total;
  end

  // Compare with the previous estimate ahead of the loop
  always_ff @(posedge gclk) begin
    if (clear) begin
      have_previous_q <= 1'b0;
    end else if (theta_valid) begin
      have_previous_q <= 1'b1;
    end
  end

  always_ff @(posedge gclk) begin
    if (theta_valid) begin
      previous_prime_q <= theta_prime1;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      unwrap_valid_q <= 1'b0;
    end else begin
      unwrap_valid_q <= theta_valid;
    end
  end

  // Divide by M
  always_ff @(posedge gclk) begin
    base0_q      <= divide(theta_prime0, psk8);
    base1_q      <= divide(theta_prime1, psk8);
    step_first_q <= step_first;
    step_total_q <= step_total;
  end

  // Accumulate whole turns
  assign turns0 = turns_q + step_first_q;
  assign turns1 = turns_q + step_total_q;

  always_ff @(posedge gclk) begin
    if (clear) begin
      turns_q <= '0;
    end else if (unwrap_valid_q) begin
      turns_q <= turns1;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      est_valid_q <= 1'b0;
    end else begin
      est_valid_q <= unwrap_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    est_phase0_q <= add_turns(base0_q, turns0, psk8);
    est_phase1_q <= add_turns(base1_q, turns1, psk8);
  end

  // Drive outputs
  assign rd_req     = theta_valid;
  assign est_valid  = est_valid_q;
  assign est_phase0 = est_phase0_q;
  assign est_phase1 = est_phase1_q;

endmodule
