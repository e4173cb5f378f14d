// Timing estimator
module u_timing (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_in,
  output logic        rst_out,
  input  logic        en_in,
  output logic        en_out,
  input  logic [34:0] settings_in,
  output logic [34:0] settings_out,

  // sample input
  input  logic [79:0] s_axis_tdata,
  input  logic        s_axis_tvalid,

  // accepted words to the sample delay
  output logic        word_valid,
  output logic [79:0] word_data,

  // block estimate to the strobe control
  output logic        est_valid,
  output logic [10:0] est_offset,
  output logic [1:0]  est_slip
);

  localparam int SUM_WIDTH = 29;
  localparam int ACC_WIDTH = 30;
  localparam int TERMS = 14;

  logic                        gclk;
  logic                        clear;
  logic                        run;
  logic                        edge_clk;
  logic                        block_clk;
  logic                        estimate_clk;

  logic                        in_valid_q;
  logic [79:0]                 in_data_q;
  logic signed [9:0]           sample_i [5];
  logic signed [9:0]           sample_q [5];
  logic signed [9:0]           last_i_q;
  logic signed [9:0]           last_q_q;

  logic                        magnitude_valid_q;
  logic [9:0]                  abs_i_q [4];
  logic [9:0]                  abs_q_q [4];
  logic [10:0]                 abs_pair_i_q [4];
  logic [10:0]                 abs_pair_q_q [4];

  logic                        square_valid_q;
  logic [18:0]                 square_i_q [4];
  logic [18:0]                 square_q_q [4];
  logic [20:0]                 pair_square_i_q [4];
  logic [20:0]                 pair_square_q_q [4];

  logic [5:0]                  block_count_q;
  logic                        block_first;
  logic                        block_last;
  logic [19:0]                 power_edge_q;
  logic [ACC_WIDTH-1:0]        x_terms [TERMS];
  logic [ACC_WIDTH-1:0]        y_terms [TERMS];
  logic [2*ACC_WIDTH-1:0]      x_reduced;
  logic [2*ACC_WIDTH-1:0]      y_reduced;
  logic [ACC_WIDTH-1:0]        x_sum_q;
  logic [ACC_WIDTH-1:0]        x_carry_q;
  logic [ACC_WIDTH-1:0]        y_sum_q;
  logic [ACC_WIDTH-1:0]        y_carry_q;

  logic                        block_done_q;
  logic                        block_valid_q;
  logic [SUM_WIDTH-1:0]        block_x_q;
  logic [ACC_WIDTH-1:0]        block_y_q;

  logic                        arg_valid;
  logic [11:0]                 arg_theta;
  logic [10:0]                 offset;
  logic signed [11:0]          offset_step;
  logic                        first_block_q;
  logic [10:0]                 last_offset_q;
  logic                        est_valid_q;
  logic [10:0]                 est_offset_q;
  logic [1:0]                  est_slip_q;

  // Square an unsigned magnitude, with each cross product entered once at double weight
  // The rows are masked instead of chosen by an if, so synthesis sees one multi-operand sum
  // and builds a carry-save tree instead of a chain of adders.
  function automatic logic [21:0] square(input logic [10:0] value);
    logic [21:0] result;

    result = 22'd0;
    for (int i = 0; i < 11; i++) begin
      result = result + ({22{value[i]}} & ((22'(value >> (i + 1)) << (2 * i + 2)) | (22'd1 << (2 * i))));
    end
    return result;
  endfunction

  // Reduce the terms to a sum word and a carry word with full-adder rows
  function automatic logic [2*ACC_WIDTH-1:0] reduce(input logic [ACC_WIDTH-1:0] terms [TERMS]);
    logic [ACC_WIDTH-1:0] pool [TERMS];
    int                   count;
    int                   kept;

    pool  = terms;
    count = TERMS;
    while (count > 2) begin
      kept = 0;
      for (int i = 0; i + 2 < count; i += 3) begin
        logic [ACC_WIDTH-1:0] a;
        logic [ACC_WIDTH-1:0] b;
        logic [ACC_WIDTH-1:0] c;

        a              = pool[i];
        b              = pool[i+1];
        c              = pool[i+2];
        pool[kept]     = a ^ b ^ c;
        pool[kept + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        kept           += 2;
      end
      for (int i = count - count % 3; i < count; i++) begin
        pool[kept] = pool[i];
        kept++;
      end
      count = kept;
    end
    return {pool[1], pool[0]};
  endfunction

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

  // Register the sample input
  always_ff @(posedge gclk) begin
    if (clear)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= s_axis_tvalid & run;
  end

  always_ff @(posedge gclk) begin
    in_data_q <= s_axis_tdata;
  end

  assign word_valid = in_valid_q;
  assign word_data  = in_data_q;

  // Keep the last sample of the previous word, zero after a start
  always_ff @(posedge gclk) begin
    if (clear) begin
      last_i_q <= 10'sd0;
      last_q_q <= 10'sd0;
    end else if (in_valid_q) begin
      last_i_q <= in_data_q[69:60];
      last_q_q <= in_data_q[79:70];
    end
  end

  // Split samples, entry 0 is the previous sample
  assign sample_i[0] = last_i_q;
  assign sample_q[0] = last_q_q;

  for (genvar k = 0; k < 4; k++) begin : g_sample
    assign sample_i[k+1] = in_data_q[20*k +: 10];
    assign sample_q[k+1] = in_data_q[20*k+10 +: 10];
  end

  // Take magnitudes of samples and of neighbour sums
  // The lag product r[n] is formed as (|x[n] + x[n-1]|^2 - p[n] - p[n-1]) / 2, so only
  // squares are needed. Over a block the p terms cancel except at its two ends.
  always_ff @(posedge gclk) begin
    if (clear)
      magnitude_valid_q <= 1'b0;
    else
      magnitude_valid_q <= in_valid_q;
  end

  for (genvar k = 0; k < 4; k++) begin : g_magnitude
    logic signed [10:0] pair_i;
    logic signed [10:0] pair_q;

    assign pair_i = 11'(sample_i[k+1]) + 11'(sample_i[k]);
    assign pair_q = 11'(sample_q[k+1]) + 11'(sample_q[k]);

    always_ff @(posedge gclk) begin
      abs_i_q[k]      <= sample_i[k+1][9] ? 10'(-sample_i[k+1]) : 10'(sample_i[k+1]);
      abs_q_q[k]      <= sample_q[k+1][9] ? 10'(-sample_q[k+1]) : 10'(sample_q[k+1]);
      abs_pair_i_q[k] <= pair_i[10] ? 11'(-pair_i) : 11'(pair_i);
      abs_pair_q_q[k] <= pair_q[10] ? 11'(-pair_q) : 11'(pair_q);
    end
  end

  // Square the magnitudes
  always_ff @(posedge gclk) begin
    if (clear)
      square_valid_q <= 1'b0;
    else
      square_valid_q <= magnitude_valid_q;
  end

  for (genvar k = 0; k < 4; k++) begin : g_square
    always_ff @(posedge gclk) begin
      square_i_q[k]      <= 19'(square(11'(abs_i_q[k])));
      square_q_q[k]      <= 19'(square(11'(abs_q_q[k])));
      pair_square_i_q[k] <= 21'(square(abs_pair_i_q[k]));
      pair_square_q_q[k] <= 21'(square(abs_pair_q_q[k]));
    end
  end

  // Count cycles within the block
  always_ff @(posedge gclk) begin
    if (clear)
      block_count_q <= 6'd0;
    else if (square_valid_q)
      block_count_q <= block_count_q + 6'd1;
  end

  assign block_first = block_count_q == 6'd0;
  assign block_last  = block_count_q == 6'd63;

  // Keep p of the last sample of the previous block
  clock_gate u_edge_gate (
    .clk         (gclk),
    .enable      (clear | (square_valid_q & block_last)),
    .test_enable (scan_en),
    .gclk        (edge_clk)
  );

  always_ff @(posedge edge_clk) begin
    if (clear)
      power_edge_q <= 20'd0;
    else
      power_edge_q <= 20'(square_i_q[3]) + 20'(square_q_q[3]);
  end

  // Gather the terms of the cycle with alternating signs
  // A subtracted term enters inverted, and the constant term adds the missing ones.
  // Y is -2S, so the lag terms take the opposite signs. The ends of the block add
  // p[n-1] before its first sample and subtract p of its last sample.
  always_comb begin
    for (int t = 0; t < TERMS; t++) begin
      x_terms[t] = '0;
      y_terms[t] = '0;
    end

    x_terms[0]  = ACC_WIDTH'(square_i_q[0]);
    x_terms[1]  = ACC_WIDTH'(square_q_q[0]);
    x_terms[2]  = ~ACC_WIDTH'(square_i_q[1]);
    x_terms[3]  = ~ACC_WIDTH'(square_q_q[1]);
    x_terms[4]  = ACC_WIDTH'(square_i_q[2]);
    x_terms[5]  = ACC_WIDTH'(square_q_q[2]);
    x_terms[6]  = ~ACC_WIDTH'(square_i_q[3]);
    x_terms[7]  = ~ACC_WIDTH'(square_q_q[3]);
    x_terms[8]  = {ACC_WIDTH{!block_first}} & x_sum_q;
    x_terms[9]  = {ACC_WIDTH{!block_first}} & x_carry_q;
    x_terms[10] = ACC_WIDTH'(4);

    y_terms[0]  = ~ACC_WIDTH'(pair_square_i_q[0]);
    y_terms[1]  = ~ACC_WIDTH'(pair_square_q_q[0]);
    y_terms[2]  = ACC_WIDTH'(pair_square_i_q[1]);
    y_terms[3]  = ACC_WIDTH'(pair_square_q_q[1]);
    y_terms[4]  = ~ACC_WIDTH'(pair_square_i_q[2]);
    y_terms[5]  = ~ACC_WIDTH'(pair_square_q_q[2]);
    y_terms[6]  = ACC_WIDTH'(pair_square_i_q[3]);
    y_terms[7]  = ACC_WIDTH'(pair_square_q_q[3]);
    y_terms[8]  = {ACC_WIDTH{!block_first}} & y_sum_q;
    y_terms[9]  = {ACC_WIDTH{!block_first}} & y_carry_q;
    y_terms[10] = {ACC_WIDTH{block_first}} & ACC_WIDTH'(power_edge_q);
    y_terms[11] = {ACC_WIDTH{block_last}} & ~ACC_WIDTH'(square_i_q[3]);
    y_terms[12] = {ACC_WIDTH{block_last}} & ~ACC_WIDTH'(square_q_q[3]);
    y_terms[13] = block_last ? ACC_WIDTH'(6) : ACC_WIDTH'(4);
  end

  // Accumulate the block in carry-save form
  assign x_reduced = reduce(x_terms);
  assign y_reduced = reduce(y_terms);

  // Clear the sums on reset
  // The first block masks them out, but a gate-level netlist need not keep that mask ahead of its
  // adders, and an unknown sum there reached the offset, the slip and the output valid.
  always_ff @(posedge gclk) begin
    if (clear) begin
      x_sum_q   <= '0;
      x_carry_q <= '0;
      y_sum_q   <= '0;
      y_carry_q <= '0;
    end else if (square_valid_q) begin
      x_sum_q   <= x_reduced[ACC_WIDTH-1:0];
      x_carry_q <= x_reduced[2*ACC_WIDTH-1:ACC_WIDTH];
      y_sum_q   <= y_reduced[ACC_WIDTH-1:0];
      y_carry_q <= y_reduced[2*ACC_WIDTH-1:ACC_WIDTH];
    end
  end

  // Resolve the block sums
  always_ff @(posedge gclk) begin
    if (clear) begin
      block_done_q  <= 1'b0;
      block_valid_q <= 1'b0;
    end else begin
      block_done_q  <= square_valid_q & block_last;
      block_valid_q <= block_done_q;
    end
  end

  // Clock the block registers once per block
  clock_gate u_block_gate (
    .clk         (gclk),
    .enable      (block_done_q),
    .test_enable (scan_en),
    .gclk        (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_x_q <= SUM_WIDTH'(x_sum_q + x_carry_q);
    block_y_q <= y_sum_q + y_carry_q;
  end

  // Resolve the block angle
  timing_arg u_arg (
    .clk       (gclk),
    .scan_en   (scan_en),
    .clear     (clear),
    .start     (block_valid_q),
    .in_x      (block_x_q),
    .in_y      (block_y_q[SUM_WIDTH:1]),
    .out_valid (arg_valid),
    .out_theta (arg_theta)
  );

  // Halve the angle into the offset
  assign offset      = arg_theta[11:1] + 11'(arg_theta[0]);
  assign offset_step = $signed({1'b0, offset}) - $signed({1'b0, last_offset_q});

  // Decide the slip against the previous block
  always_ff @(posedge gclk) begin
    if (clear) begin
      est_valid_q   <= 1'b0;
      first_block_q <= 1'b1;
    end else begin
      est_valid_q <= arg_valid;
      if (arg_valid)
        first_block_q <= 1'b0;
    end
  end

  // Clock the estimate registers once per block
  clock_gate u_estimate_gate (
    .clk         (gclk),
    .enable      (arg_valid),
    .test_enable (scan_en),
    .gclk        (estimate_clk)
  );

  always_ff @(posedge estimate_clk) begin
    last_offset_q <= offset;
    est_offset_q  <= offset;
    if (first_block_q)
      est_slip_q <= 2'b00;
    else if (offset_step < -12'sd1024)
      est_slip_q <= 2'b01;
    else if (offset_step > 12'sd1024)
      est_slip_q <= 2'b11;
    else
      est_slip_q <= 2'b00;
  end

  assign est_valid  = est_valid_q;
  assign est_offset = est_offset_q;
  assign est_slip   = est_slip_q;

  // Check the doubled lag sum is even
  assert property (@(posedge clk) disable iff (clear) !(block_valid_q && block_y_q[0]));

endmodule
