// Serial arg of the timing sums
module timing_arg (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               start,
  input  logic signed [28:0] in_x,
  input  logic signed [28:0] in_y,
  output logic               out_valid,
  output logic [11:0]        out_theta
);

  localparam int WIDTH = 31;
  localparam int STEPS = 14;
  localparam logic [15:0] ANGLES [STEPS] = '{
    16'd8192, 16'd4836, 16'd2555, 16'd1297, 16'd651, 16'd326, 16'd163,
    16'd81, 16'd41, 16'd20, 16'd10, 16'd5, 16'd3, 16'd1
  };

  logic                    arg_clk;
  logic                    busy_q;
  logic [STEPS-1:0]        step_q;
  logic                    done_q;
  logic                    out_valid_q;
  logic [11:0]             out_theta_q;
  logic signed [WIDTH-1:0] x_q;
  logic signed [WIDTH-1:0] y_q;
  logic [15:0]             z_q;
  logic signed [WIDTH-1:0] x_start;
  logic signed [WIDTH-1:0] y_start;
  logic signed [WIDTH-1:0] x_shifted;
  logic signed [WIDTH-1:0] y_shifted;
  logic [15:0]             step_angle;
  logic signed [WIDTH-1:0] x_if_positive;
  logic signed [WIDTH-1:0] y_if_positive;
  logic signed [WIDTH-1:0] x_if_negative;
  logic signed [WIDTH-1:0] y_if_negative;

  // Add with a carry-select upper half, to shorten the carry path in the iteration loop
  function automatic logic [WIDTH-1:0] add_select(input logic [WIDTH-1:0] a, input logic [WIDTH-1:0] b,
                                                  input logic carry);
    logic [16:0]       low;
    logic [WIDTH-17:0] high_carry_clear;
    logic [WIDTH-17:0] high_carry_set;

    low              = {1'b0, a[15:0]} + {1'b0, b[15:0]} + 17'(carry);
    high_carry_clear = a[WIDTH-1:16] + b[WIDTH-1:16];
    high_carry_set   = a[WIDTH-1:16] + b[WIDTH-1:16] + (WIDTH-16)'(1);
    return {low[16] ? high_carry_set : high_carry_clear, low[15:0]};
  endfunction

  // Clock the iteration registers only while a block is resolved
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy_q | clear),
    .test_enable (scan_en),
    .gclk        (arg_clk)
  );

  // Step through the iterations one-hot
  // The one-hot step drives the shifters directly, which keeps the decoder out of the iteration loop.
  always_ff @(posedge clk) begin
    if (clear) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      busy_q <= start | (busy_q & !step_q[STEPS-1]);
      done_q <= busy_q & step_q[STEPS-1];
    end
  end

  always_ff @(posedge clk) begin
    if (clear)
      step_q <= '0;
    else if (start)
      step_q <= STEPS'(1);
    else if (busy_q)
      step_q <= step_q << 1;
  end

  // Turn a vector in the left half plane by half a turn
  assign x_start = in_x[28] ? -WIDTH'(in_x) : WIDTH'(in_x);
  assign y_start = in_x[28] ? -WIDTH'(in_y) : WIDTH'(in_y);

  // Shift by the step and look up its angle
  always_comb begin
    x_shifted  = '0;
    y_shifted  = '0;
    step_angle = 16'd0;
    for (int i = 0; i < STEPS; i++) begin
      logic signed [WIDTH-1:0] x_step;
      logic signed [WIDTH-1:0] y_step;

      // Shift in a signed variable of its own, since the unsigned mask would make the shift logical
      x_step     = x_q >>> i;
      y_step     = y_q >>> i;
      x_shifted  = x_shifted | ({WIDTH{step_q[i]}} & x_step);
      y_shifted  = y_shifted | ({WIDTH{step_q[i]}} & y_step);
      step_angle = step_angle | ({16{step_q[i]}} & ANGLES[i]);
    end
  end

  // Rotate toward the positive x axis
  // Both directions are added in parallel and the sign of y selects one, so the sign does not
  // fan out ahead of the adders.
  assign x_if_positive = add_select(x_q, y_shifted, 1'b0);
  assign y_if_positive = add_select(y_q, ~x_shifted, 1'b1);
  assign x_if_negative = add_select(x_q, ~y_shifted, 1'b1);
  assign y_if_negative = add_select(y_q, x_shifted, 1'b0);

  // Clear the iteration registers on reset
  // Their sign bit steers the next step, so an unknown value there would reach the angle and
  // the output valid in a gate-level netlist. The gate opens for the clear.
  always_ff @(posedge arg_clk) begin
    if (clear) begin
      x_q <= '0;
      y_q <= '0;
      z_q <= '0;
    end else if (start) begin
      x_q <= x_start;
      y_q <= y_start;
      z_q <= in_x[28] ? 16'd32768 : 16'd0;
    end else if (!y_q[WIDTH-1]) begin
      x_q <= x_if_positive;
      y_q <= y_if_positive;
      z_q <= z_q + step_angle;
    end else begin
      x_q <= x_if_negative;
      y_q <= y_if_negative;
      z_q <= z_q - step_angle;
    end
  end

  // Round the angle to 12 bits
  always_ff @(posedge clk) begin
    if (clear)
      out_valid_q <= 1'b0;
    else
      out_valid_q <= done_q;
  end

  always_ff @(posedge clk) begin
    if (done_q)
      out_theta_q <= z_q[15:4] + 12'(z_q[3]);
  end

  assign out_valid = out_valid_q;
  assign out_theta = out_theta_q;

  // Check a new block never arrives mid-rotation
  assert property (@(posedge clk) disable iff (clear) !(start && busy_q));

endmodule
