// Phase arg pipeline
module phase_arg (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               in_valid,
  input  logic signed [21:0] in_x,
  input  logic signed [21:0] in_y,
  output logic               out_valid,
  output logic [11:0]        out_theta
);

  localparam int ITERATIONS = 14;
  localparam int X_WIDTH    = 23;

  // Look up atan(2^-i) in 1/65536 turn
  function automatic logic [15:0] angle(input int i);
    case (i)
      0:       return 16'd8192;
      1:       return 16'd4836;
      2:       return 16'd2555;
      3:       return 16'd1297;
      4:       return 16'd651;
      5:       return 16'd326;
      6:       return 16'd163;
      7:       return 16'd81;
      8:       return 16'd41;
      9:       return 16'd20;
      10:      return 16'd10;
      11:      return 16'd5;
      12:      return 16'd3;
      default: return 16'd1;
    endcase
  endfunction

  logic [ITERATIONS:0] valid_q;
  logic [ITERATIONS:0] valid_next;
  logic                valid_clk;
  logic [11:0]         theta_q;

  // Size the stages
  // X never falls and stays below 1.65 * 2^21.5 < 2^23, so it is kept unsigned in 23 bits.
  // After iteration i the residual satisfies |Y| <= X * 2^-i + i, so stage s (s >= 1)
  // holds Y in 25 - s bits. Each sum is taken modulo its stage width, which is exact
  // because the true value fits.
  for (genvar s = 0; s < ITERATIONS; s++) begin : g_stage
    localparam int Y_WIDTH = (s == 0) ? 23 : 25 - s;

    // The X of the last stage feeds nothing and is removed in synthesis.
    /* verilator lint_off UNUSEDSIGNAL */
    logic [X_WIDTH-1:0]        x_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [Y_WIDTH-1:0] y_q;
    logic [15:0]               z_q;

    if (s == 0) begin : g_start
      // Move to the right half plane
      always_ff @(posedge clk) begin
        if (in_x[21]) begin
          x_q <= X_WIDTH'(-24'(in_x));
          y_q <= -Y_WIDTH'(in_y);
          z_q <= 16'h8000;
        end else begin
          x_q <= X_WIDTH'(in_x);
          y_q <= Y_WIDTH'(in_y);
          z_q <= 16'h0000;
        end
      end
    end else begin : g_rotate
      // Rotate toward the X axis
      localparam int I = s - 1;

      logic [X_WIDTH-1:0]      x_prev;
      logic signed [Y_WIDTH:0] y_prev;
      logic [15:0]             z_prev;

      assign x_prev = g_stage[s-1].x_q;
      assign y_prev = (Y_WIDTH+1)'(g_stage[s-1].y_q);
      assign z_prev = g_stage[s-1].z_q;

      always_ff @(posedge clk) begin
        if (y_prev[Y_WIDTH]) begin
          x_q <= x_prev - X_WIDTH'(y_prev >>> I);
          y_q <= Y_WIDTH'(y_prev) + Y_WIDTH'(x_prev >> I);
          z_q <= z_prev - angle(I);
        end else begin
          x_q <= x_prev + X_WIDTH'(y_prev >>> I);
          y_q <= Y_WIDTH'(y_prev) - Y_WIDTH'(x_prev >> I);
          z_q <= z_prev + angle(I);
        end
      end
    end
  end

  // Take the last step and round to 12 bits
  logic [15:0] z_last;
  logic [11:0] theta;

  logic        y_last_negative;

  assign y_last_negative = g_stage[ITERATIONS-1].y_q[25-ITERATIONS];
  assign z_last          = y_last_negative ? g_stage[ITERATIONS-1].z_q - angle(ITERATIONS-1)
                                           : g_stage[ITERATIONS-1].z_q + angle(ITERATIONS-1);
  assign theta           = 12'((z_last + 16'd8) >> 4);

  always_ff @(posedge clk) begin
    theta_q <= theta;
  end

  // Track valid data
  // The valid bits are clocked only while the shift would change one, which in a steady stream
  // of estimates is never. The clear opens the gate by itself, because a comparison with unknown
  // bits would leave the enable unknown in a gate-level simulation.
  assign valid_next = clear ? '0 : {valid_q[ITERATIONS-1:0], in_valid};

  clock_gate u_valid_gate (
    .clk         (clk),
    .enable      (clear | (|(valid_next ^ valid_q))),
    .test_enable (scan_en),
    .gclk        (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    valid_q <= valid_next;
  end

  assign out_valid = valid_q[ITERATIONS];
  assign out_theta = theta_q;

endmodule
