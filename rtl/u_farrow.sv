// Farrow interpolator
module u_farrow (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_in,
  output logic         rst_out,
  input  logic         en_in,
  output logic         en_out,
  input  logic [34:0]  settings_in,
  output logic [34:0]  settings_out,

  // interpolation windows from the strobe control
  input  logic         fx_valid,
  input  logic [119:0] fx_samples,
  input  logic [9:0]   fx_mu,
  input  logic         fx_drop0,

  // realigned symbol pairs
  output logic         sym_valid,
  output logic [47:0]  sym_data
);

  // Slice s carries component s[0] (0 for I, 1 for Q) of symbol s[1].
  localparam int SLICES = 4;

  // Stage fields, one set per slice
  // Before rounding, c3 = 171 (x3 - x0) + 512 (x1 - x2) and c1 = x0 - 171 (2 x0 + x3) + 512 (2 x2 - x1).
  typedef struct packed {
    logic signed [9:0]  x0;
    logic signed [9:0]  x1;
    logic signed [10:0] c3_outer;
    logic signed [10:0] c3_inner;
    logic signed [11:0] c1_outer;
    logic signed [11:0] c1_inner;
    logic signed [11:0] c2;
  } window_t;

  typedef struct packed {
    logic        [9:0]  mu;
    logic signed [11:0] c3;
    logic signed [11:0] c2;
    logic signed [11:0] c1;
    logic signed [9:0]  x1;
  } coefficient_t;

  typedef struct packed {
    logic        [9:0]  mu;
    logic signed [11:0] c2;
    logic signed [11:0] c1;
    logic signed [9:0]  x1;
    logic signed [16:0] high;
    logic signed [16:0] low;
  } product1_t;

  typedef struct packed {
    logic        [9:0]  mu;
    logic signed [12:0] a2;
    logic signed [11:0] c1;
    logic signed [9:0]  x1;
  } sum1_t;

  typedef struct packed {
    logic        [9:0]  mu;
    logic signed [11:0] c1;
    logic signed [9:0]  x1;
    logic signed [17:0] high;
    logic signed [17:0] low;
  } product2_t;

  typedef struct packed {
    logic        [9:0]  mu;
    logic signed [12:0] a1;
    logic signed [9:0]  x1;
  } sum2_t;

  typedef struct packed {
    logic signed [9:0]  x1;
    logic signed [17:0] high;
    logic signed [17:0] low;
  } product3_t;

  logic                           gclk;
  logic                           clear;
  logic                           run;
  logic                           mu_enable;
  logic                           mu_clk;

  logic                           sample_valid_q;
  logic                           sample_drop_q;
  logic [119:0]                   sample_q;
  logic [9:0]                     sample_mu_q;

  logic [6:0]                     stage_valid_q;
  logic [6:0]                     stage_drop_q;
  logic [9:0]                     window_mu_q;
  window_t      [SLICES-1:0]      window_q;
  coefficient_t [SLICES-1:0]      coefficient_q;
  product1_t    [SLICES-1:0]      product1_q;
  sum1_t        [SLICES-1:0]      sum1_q;
  product2_t    [SLICES-1:0]      product2_q;
  sum2_t        [SLICES-1:0]      sum2_q;
  product3_t    [SLICES-1:0]      product3_q;

  logic [SLICES-1:0][11:0]        result;
  logic [23:0]                    result0;
  logic [23:0]                    result1;

  logic                           symbol_valid_q;
  logic [47:0]                    symbol_q;
  logic                           held_valid_q;
  logic [23:0]                    held_q;

  // Multiply a Horner term by five bits of mu
  function automatic logic signed [17:0] scale(input logic signed [12:0] term,
                                               input logic        [4:0]  factor);
    return term * $signed({1'b0, factor});
  endfunction

  // Add a coefficient to the rounded product, from its two halves
  // Saturation is left out because the sum stays within 2310 for any input window.
  function automatic logic signed [12:0] horner(input logic signed [11:0] coefficient,
                                                input logic signed [17:0] high,
                                                input logic signed [17:0] low);
    logic signed [23:0] total;
    total = (24'(coefficient) <<< 10) + (24'(high) <<< 5) + 24'(low) + 24'sd512;
    return 13'(total >>> 10);
  endfunction

  // Pick one component of one window sample
  function automatic logic signed [9:0] window(input logic [119:0] samples,
                                               input int          index,
                                               input int          component);
    return samples[20*index + 10*component +: 10];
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

  // Track valid windows
  always_ff @(posedge gclk) begin
    if (clear) begin
      sample_valid_q <= 1'b0;
      stage_valid_q  <= '0;
    end else begin
      sample_valid_q <= fx_valid & run;
      stage_valid_q  <= {stage_valid_q[5:0], sample_valid_q};
    end
  end

  // Register the window
  always_ff @(posedge gclk) begin
    sample_q      <= fx_samples;
    sample_drop_q <= fx_drop0;
    stage_drop_q  <= {stage_drop_q[5:0], sample_drop_q};
  end

  // Delay mu to the coefficient stage
  // mu changes once per block, so its two stages are clocked only while one differs from its input.
  // The gate also stays open until the first window reaches the second stage. Without that, an
  // unknown stage beside a known input would keep the enable unknown in a gate-level simulation.
  assign mu_enable = ~stage_valid_q[0] | (fx_mu != sample_mu_q) | (sample_mu_q != window_mu_q);

  clock_gate u_mu_gate (
    .clk         (gclk),
    .enable      (mu_enable),
    .test_enable (scan_en),
    .gclk        (mu_clk)
  );

  always_ff @(posedge mu_clk) begin
    sample_mu_q <= fx_mu;
    window_mu_q <= sample_mu_q;
  end

  // Slice s takes samples 2 (s / 2) to 2 (s / 2) + 3 of the window
  for (genvar s = 0; s < SLICES; s++) begin : gen_slice

    // Combine window samples
    // c0 is twice x1 and c2 is x0 - 2 x1 + x2, because both sums are whole multiples of 512.
    always_ff @(posedge gclk) begin
      logic signed [9:0] x0;
      logic signed [9:0] x1;
      logic signed [9:0] x2;
      logic signed [9:0] x3;

      x0 = window(sample_q, 2*(s/2),     s%2);
      x1 = window(sample_q, 2*(s/2) + 1, s%2);
      x2 = window(sample_q, 2*(s/2) + 2, s%2);
      x3 = window(sample_q, 2*(s/2) + 3, s%2);

      window_q[s].x0       <= x0;
      window_q[s].x1       <= x1;
      window_q[s].c3_outer <= 11'(x3) - 11'(x0);
      window_q[s].c3_inner <= 11'(x1) - 11'(x2);
      window_q[s].c1_outer <= (12'(x0) <<< 1) + 12'(x3);
      window_q[s].c1_inner <= (12'(x2) <<< 1) - 12'(x1);
      window_q[s].c2       <= 12'(x0) - (12'(x1) <<< 1) + 12'(x2);
    end

    // Form c1 and c3
    // Keep one copy of mu per slice from here on, so that each copy drives only its own multiplier.
    (* keep *)
    always_ff @(posedge gclk) begin
      logic signed [21:0] total1;
      logic signed [21:0] total3;

      total1 = 22'(window_q[s].x0) - 22'sd171 * 22'(window_q[s].c1_outer) + (22'(window_q[s].c1_inner) <<< 9) + 22'sd256;
      total3 = 22'sd171 * 22'(window_q[s].c3_outer) + (22'(window_q[s].c3_inner) <<< 9) + 22'sd256;

      coefficient_q[s].mu <= window_mu_q;
      coefficient_q[s].c3 <= 12'(total3 >>> 9);
      coefficient_q[s].c2 <= window_q[s].c2;
      coefficient_q[s].c1 <= 12'(total1 >>> 9);
      coefficient_q[s].x1 <= window_q[s].x1;
    end

    // Multiply c3 by mu
    (* keep *)
    always_ff @(posedge gclk) begin
      product1_q[s].mu   <= coefficient_q[s].mu;
      product1_q[s].c2   <= coefficient_q[s].c2;
      product1_q[s].c1   <= coefficient_q[s].c1;
      product1_q[s].x1   <= coefficient_q[s].x1;
      product1_q[s].high <= 17'(scale(13'(coefficient_q[s].c3), coefficient_q[s].mu[9:5]));
      product1_q[s].low  <= 17'(scale(13'(coefficient_q[s].c3), coefficient_q[s].mu[4:0]));
    end

    // Add c2
    (* keep *)
    always_ff @(posedge gclk) begin
      sum1_q[s].mu <= product1_q[s].mu;
      sum1_q[s].a2 <= horner(product1_q[s].c2, 18'(product1_q[s].high), 18'(product1_q[s].low));
      sum1_q[s].c1 <= product1_q[s].c1;
      sum1_q[s].x1 <= product1_q[s].x1;
    end

    // Multiply a2 by mu
    (* keep *)
    always_ff @(posedge gclk) begin
      product2_q[s].mu   <= sum1_q[s].mu;
      product2_q[s].c1   <= sum1_q[s].c1;
      product2_q[s].x1   <= sum1_q[s].x1;
      product2_q[s].high <= scale(sum1_q[s].a2, sum1_q[s].mu[9:5]);
      product2_q[s].low  <= scale(sum1_q[s].a2, sum1_q[s].mu[4:0]);
    end

    // Add c1
    (* keep *)
    always_ff @(posedge gclk) begin
      sum2_q[s].mu <= product2_q[s].mu;
      sum2_q[s].a1 <= horner(product2_q[s].c1, product2_q[s].high, product2_q[s].low);
      sum2_q[s].x1 <= product2_q[s].x1;
    end

    // Multiply a1 by mu
    always_ff @(posedge gclk) begin
      product3_q[s].x1   <= sum2_q[s].x1;
      product3_q[s].high <= scale(sum2_q[s].a1, sum2_q[s].mu[9:5]);
      product3_q[s].low  <= scale(sum2_q[s].a1, sum2_q[s].mu[4:0]);
    end

    // Add c0
    // The result stays within 1283, so the symmetric 12-bit limit is never reached.
    assign result[s] = 12'(horner(12'(product3_q[s].x1) <<< 1, product3_q[s].high, product3_q[s].low));

  end

  assign result0 = {result[1], result[0]};
  assign result1 = {result[3], result[2]};

  // Close the gap of a dropped symbol 0
  // A held symbol always comes first, and the newest symbol 1 is always the one held next.
  always_ff @(posedge gclk) begin
    if (clear) begin
      symbol_valid_q <= 1'b0;
      held_valid_q   <= 1'b0;
    end else begin
      symbol_valid_q <= stage_valid_q[6] & (held_valid_q | ~stage_drop_q[6]);
      if (stage_valid_q[6]) begin
        held_valid_q <= held_valid_q ^ stage_drop_q[6];
      end
    end
  end

  // Hold the newest symbol 1
  always_ff @(posedge gclk) begin
    if (stage_valid_q[6]) begin
      held_q <= result1;
    end
  end

  // Form the output pair
  always_ff @(posedge gclk) begin
    if (held_valid_q) begin
      symbol_q[23:0]  <= held_q;
      symbol_q[47:24] <= stage_drop_q[6] ? result1 : result0;
    end else begin
      symbol_q[23:0]  <= result0;
      symbol_q[47:24] <= result1;
    end
  end

  assign sym_valid = symbol_valid_q;
  assign sym_data  = symbol_q;

endmodule
