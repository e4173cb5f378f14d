// Complex square
module power_square #(
  parameter int IN_WIDTH  = 10,
  parameter int SHIFT     = 6,
  parameter int OUT_WIDTH = 14
) (
  input  logic                        clk,
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  // Split one operand of each product at SPLIT bits, so a stage holds half a multiplier
  localparam int SUM_WIDTH         = IN_WIDTH + 1;
  localparam int SPLIT             = SUM_WIDTH / 2;
  localparam int SQUARE_LOW_WIDTH  = SUM_WIDTH + SPLIT + 1;
  localparam int SQUARE_HIGH_WIDTH = 2 * SUM_WIDTH - SPLIT;
  localparam int CROSS_LOW_WIDTH   = IN_WIDTH + SPLIT + 1;
  localparam int CROSS_HIGH_WIDTH  = 2 * IN_WIDTH - SPLIT;
  localparam int FULL_WIDTH        = 2 * IN_WIDTH + 4;

  localparam logic signed [FULL_WIDTH-1:0] OUT_MAX   = FULL_WIDTH'((1 <<< (OUT_WIDTH - 1)) - 1);
  localparam logic signed [FULL_WIDTH-1:0] OUT_MIN   = -FULL_WIDTH'(1 <<< (OUT_WIDTH - 1));
  localparam logic signed [FULL_WIDTH-1:0] ROUND_BIT = FULL_WIDTH'(1 <<< (SHIFT - 1));

  typedef struct packed {
    logic signed [SUM_WIDTH-1:0] sum;
    logic signed [SUM_WIDTH-1:0] difference;
    logic signed [IN_WIDTH-1:0]  re;
    logic signed [IN_WIDTH-1:0]  im;
  } operand_t;

  typedef struct packed {
    logic signed [SQUARE_HIGH_WIDTH-1:0] square_high;
    logic signed [SQUARE_LOW_WIDTH-1:0]  square_low;
    logic signed [CROSS_HIGH_WIDTH-1:0]  cross_high;
    logic signed [CROSS_LOW_WIDTH-1:0]   cross_low;
  } product_t;

  typedef struct packed {
    logic signed [OUT_WIDTH-1:0] re;
    logic signed [OUT_WIDTH-1:0] im;
  } power_t;

  operand_t                     operand_d;
  operand_t                     operand_q;
  product_t                     product_d;
  product_t                     product_q;
  power_t                       power_d;
  power_t                       power_q;

  logic signed [SPLIT:0]        difference_low;
  logic signed [SPLIT:0]        im_low;
  logic signed [FULL_WIDTH-1:0] square_full;
  logic signed [FULL_WIDTH-1:0] cross_full;

  // Round half up and saturate
  function automatic logic signed [OUT_WIDTH-1:0] round_saturate(input logic signed [FULL_WIDTH-1:0] value);
    logic signed [FULL_WIDTH-1:0] rounded;
    rounded = (value + ROUND_BIT) >>> SHIFT;
    if (rounded > OUT_MAX) begin
      return OUT_MAX[OUT_WIDTH-1:0];
    end
    if (rounded < OUT_MIN) begin
      return OUT_MIN[OUT_WIDTH-1:0];
    end
    return rounded[OUT_WIDTH-1:0];
  endfunction

  // Form sum and difference
  assign operand_d.sum        = SUM_WIDTH'(in_re) + SUM_WIDTH'(in_im);
  assign operand_d.difference = SUM_WIDTH'(in_re) - SUM_WIDTH'(in_im);
  assign operand_d.re         = in_re;
  assign operand_d.im         = in_im;

  always_ff @(posedge clk) begin
    operand_q <= operand_d;
  end

  // Multiply by low and high halves
  // re^2 - im^2 is taken as (re + im)(re - im), and 2 re im from the cross product.
  assign difference_low = {1'b0, operand_q.difference[SPLIT-1:0]};
  assign im_low         = {1'b0, operand_q.im[SPLIT-1:0]};

  assign product_d.square_low  = SQUARE_LOW_WIDTH'(operand_q.sum) * SQUARE_LOW_WIDTH'(difference_low);
  assign product_d.square_high = SQUARE_HIGH_WIDTH'(operand_q.sum) * SQUARE_HIGH_WIDTH'(signed'(operand_q.difference[SUM_WIDTH-1:SPLIT]));
  assign product_d.cross_low   = CROSS_LOW_WIDTH'(operand_q.re) * CROSS_LOW_WIDTH'(im_low);
  assign product_d.cross_high  = CROSS_HIGH_WIDTH'(operand_q.re) * CROSS_HIGH_WIDTH'(signed'(operand_q.im[IN_WIDTH-1:SPLIT]));

  always_ff @(posedge clk) begin
    product_q <= product_d;
  end

  // Combine halves and requantize
  assign square_full = (FULL_WIDTH'(product_q.square_high) <<< SPLIT) + FULL_WIDTH'(product_q.square_low);
  assign cross_full  = (FULL_WIDTH'(product_q.cross_high) <<< (SPLIT + 1)) + (FULL_WIDTH'(product_q.cross_low) <<< 1);

  assign power_d.re = round_saturate(square_full);
  assign power_d.im = round_saturate(cross_full);

  always_ff @(posedge clk) begin
    power_q <= power_d;
  end

  assign out_re = power_q.re;
  assign out_im = power_q.im;

endmodule
