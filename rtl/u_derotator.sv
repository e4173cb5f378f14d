// Symbol derotator
module u_derotator (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_in,
  output logic        rst_out,
  input  logic        en_in,
  output logic        en_out,
  input  logic [34:0] settings_in,
  output logic [34:0] settings_out,

  // symbol pairs and their phase estimates
  input  logic        in_valid,
  input  logic [47:0] in_data,
  input  logic [11:0] in_phase0,
  input  logic [11:0] in_phase1,

  // derotated pairs
  output logic        dr_valid,
  output logic [47:0] dr_data
);

  // Slice s carries symbol s.
  localparam int SLICES = 2;

  // Stage fields, one set per slice
  typedef struct packed {
    logic        [11:0] phase;
    logic signed [11:0] q;
    logic signed [11:0] i;
  } entry_t;

  typedef struct packed {
    logic signed [12:0] x;
    logic signed [12:0] y;
    logic signed [15:0] z;
  } vector_t;

  // After the first four iterations the residual angle stays within 1296, so 12 bits hold it.
  typedef struct packed {
    logic        [1:0]  quadrant;
    logic signed [11:0] q;
    logic signed [11:0] i;
    logic signed [12:0] x;
    logic signed [12:0] y;
    logic signed [11:0] z;
  } rotation_t;

  typedef struct packed {
    logic        [1:0]  quadrant;
    logic signed [11:0] q;
    logic signed [11:0] i;
    logic        [10:0] cosine;
    logic        [10:0] sine;
  } trig_t;

  // Sums of the products with cosine and sine bits 10:7, 6:3 and 2:0
  typedef struct packed {
    logic        [1:0]  quadrant;
    logic signed [16:0] i_high;
    logic signed [16:0] i_middle;
    logic signed [15:0] i_low;
    logic signed [16:0] q_high;
    logic signed [16:0] q_middle;
    logic signed [15:0] q_low;
  } product_t;

  typedef struct packed {
    logic        [1:0]  quadrant;
    logic signed [13:0] q;
    logic signed [13:0] i;
  } round_t;

  logic                     gclk;
  logic                     clear;
  logic                     run;

  logic                     in_valid_q;
  logic [7:0]               stage_valid_q;
  entry_t    [SLICES-1:0]   in_q;
  rotation_t [SLICES-1:0]   rotate1_q;
  rotation_t [SLICES-1:0]   rotate2_q;
  rotation_t [SLICES-1:0]   rotate3_q;
  rotation_t [SLICES-1:0]   rotate4_q;
  trig_t     [SLICES-1:0]   rotate5_q;
  product_t  [SLICES-1:0]   product_q;
  round_t    [SLICES-1:0]   round_q;
  logic      [47:0]         out_q;
  logic [SLICES-1:0][11:0]  phase;

  // Look up atan(2^-k) in 1/65536 turn
  function automatic logic signed [15:0] angle(input int k);
    case (k)
      0:       return 16'sd8192;
      1:       return 16'sd4836;
      2:       return 16'sd2555;
      3:       return 16'sd1297;
      4:       return 16'sd651;
      5:       return 16'sd326;
      6:       return 16'sd163;
      7:       return 16'sd81;
      8:       return 16'sd41;
      9:       return 16'sd20;
      10:      return 16'sd10;
      default: return 16'sd5;
    endcase
  endfunction

  // Run CORDIC iterations first to last on one vector
  function automatic vector_t rotate(input vector_t start,
                                     input int      first,
                                     input int      last);
    vector_t v;
    vector_t next;
    v = start;
    for (int k = first; k <= last; k++) begin
      if (v.z >= 0) begin
        next.x = v.x - (v.y >>> k);
        next.y = v.y + (v.x >>> k);
        next.z = v.z - angle(k);
      end else begin
        next.x = v.x + (v.y >>> k);
        next.y = v.y - (v.x >>> k);
        next.z = v.z + angle(k);
      end
      v = next;
    end
    return v;
  endfunction

  // Continue the rotation held in a stage register
  function automatic vector_t resume(input logic signed [12:0] x,
                                     input logic signed [12:0] y,
                                     input logic signed [11:0] z);
    vector_t v;
    v.x = x;
    v.y = y;
    v.z = 16'(z);
    return v;
  endfunction

  // Multiply a symbol component by four bits of an unsigned sine or cosine
  function automatic logic signed [15:0] scale(input logic signed [11:0] component,
                                               input logic        [3:0]  factor);
    return component * $signed({1'b0, factor});
  endfunction

  // Round the sum of the three partial products by 2048
  // The result stays within 4091, so the 14-bit limit is never reached.
  function automatic logic signed [13:0] round(input logic signed [16:0] high,
                                               input logic signed [16:0] middle,
                                               input logic signed [15:0] low);
    logic signed [24:0] total;
    total = (25'(high) <<< 7) + (25'(middle) <<< 3) + 25'(low) + 25'sd1024;
    return 14'(total >>> 11);
  endfunction

  // Limit to -2047..2047
  function automatic logic signed [11:0] limit(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      return 12'sd2047;
    end else if (value < -14'sd2047) begin
      return -12'sd2047;
    end else begin
      return 12'(value);
    end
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

  // Track valid pairs
  always_ff @(posedge gclk) begin
    if (clear) begin
      in_valid_q    <= 1'b0;
      stage_valid_q <= '0;
    end else begin
      in_valid_q    <= in_valid & run;
      stage_valid_q <= {stage_valid_q[6:0], in_valid_q};
    end
  end

  assign phase = {in_phase1, in_phase0};

  for (genvar s = 0; s < SLICES; s++) begin : gen_slice

    // Register the symbol and its phase
    always_ff @(posedge gclk) begin
      in_q[s].phase <= phase[s];
      in_q[s].q     <= in_data[24*s + 12 +: 12];
      in_q[s].i     <= in_data[24*s +: 12];
    end

    // Rotate 1243 by the residual, iterations 0 to 3
    always_ff @(posedge gclk) begin
      vector_t v;
      v.x = 13'sd1243;
      v.y = 13'sd0;
      v.z = {2'b00, in_q[s].phase[9:0], 4'b0000};
      v   = rotate(v, 0, 3);
      rotate1_q[s].quadrant <= in_q[s].phase[11:10];
      rotate1_q[s].q        <= in_q[s].q;
      rotate1_q[s].i        <= in_q[s].i;
      rotate1_q[s].x        <= v.x;
      rotate1_q[s].y        <= v.y;
      rotate1_q[s].z        <= 12'(v.z);
    end

    // Run iterations 4 and 5
    always_ff @(posedge gclk) begin
      vector_t v;
      v = rotate(resume(rotate1_q[s].x, rotate1_q[s].y, rotate1_q[s].z), 4, 5);
      rotate2_q[s].quadrant <= rotate1_q[s].quadrant;
      rotate2_q[s].q        <= rotate1_q[s].q;
      rotate2_q[s].i        <= rotate1_q[s].i;
      rotate2_q[s].x        <= v.x;
      rotate2_q[s].y        <= v.y;
      rotate2_q[s].z        <= 12'(v.z);
    end

    // Run iterations 6 and 7
    always_ff @(posedge gclk) begin
      vector_t v;
      v = rotate(resume(rotate2_q[s].x, rotate2_q[s].y, rotate2_q[s].z), 6, 7);
      rotate3_q[s].quadrant <= rotate2_q[s].quadrant;
      rotate3_q[s].q        <= rotate2_q[s].q;
      rotate3_q[s].i        <= rotate2_q[s].i;
      rotate3_q[s].x        <= v.x;
      rotate3_q[s].y        <= v.y;
      rotate3_q[s].z        <= 12'(v.z);
    end

    // Run iterations 8 and 9
    always_ff @(posedge gclk) begin
      vector_t v;
      v = rotate(resume(rotate3_q[s].x, rotate3_q[s].y, rotate3_q[s].z), 8, 9);
      rotate4_q[s].quadrant <= rotate3_q[s].quadrant;
      rotate4_q[s].q        <= rotate3_q[s].q;
      rotate4_q[s].i        <= rotate3_q[s].i;
      rotate4_q[s].x        <= v.x;
      rotate4_q[s].y        <= v.y;
      rotate4_q[s].z        <= 12'(v.z);
    end

    // Run iterations 10 and 11
    // Cosine and sine of every residual end between 3 and 2046, so both keep 11 unsigned bits.
    always_ff @(posedge gclk) begin
      // The angle left after the last iteration is not needed.
      /* verilator lint_off UNUSEDSIGNAL */
      vector_t v;
      /* verilator lint_on UNUSEDSIGNAL */
      v = rotate(resume(rotate4_q[s].x, rotate4_q[s].y, rotate4_q[s].z), 10, 11);
      rotate5_q[s].quadrant <= rotate4_q[s].quadrant;
      rotate5_q[s].q        <= rotate4_q[s].q;
      rotate5_q[s].i        <= rotate4_q[s].i;
      rotate5_q[s].cosine   <= 11'(v.x);
      rotate5_q[s].sine     <= 11'(v.y);
    end

    // Multiply by cosine and sine in three parts
    always_ff @(posedge gclk) begin
      trig_t t;
      t = rotate5_q[s];
      product_q[s].quadrant <= t.quadrant;
      product_q[s].i_high   <= 17'(scale(t.i, t.cosine[10:7])) + 17'(scale(t.q, t.sine[10:7]));
      product_q[s].i_middle <= 17'(scale(t.i, t.cosine[6:3])) + 17'(scale(t.q, t.sine[6:3]));
      product_q[s].i_low    <= scale(t.i, {1'b0, t.cosine[2:0]}) + scale(t.q, {1'b0, t.sine[2:0]});
      product_q[s].q_high   <= 17'(scale(t.q, t.cosine[10:7])) - 17'(scale(t.i, t.sine[10:7]));
      product_q[s].q_middle <= 17'(scale(t.q, t.cosine[6:3])) - 17'(scale(t.i, t.sine[6:3]));
      product_q[s].q_low    <= scale(t.q, {1'b0, t.cosine[2:0]}) - scale(t.i, {1'b0, t.sine[2:0]});
    end

    // Round
    always_ff @(posedge gclk) begin
      round_q[s].quadrant <= product_q[s].quadrant;
      round_q[s].i        <= round(product_q[s].i_high, product_q[s].i_middle, product_q[s].i_low);
      round_q[s].q        <= round(product_q[s].q_high, product_q[s].q_middle, product_q[s].q_low);
    end

    // Limit and turn by whole quarters
    // The limit is symmetric, so each negation below is exact.
    always_ff @(posedge gclk) begin
      logic signed [11:0] i;
      logic signed [11:0] q;
      i = limit(round_q[s].i);
      q = limit(round_q[s].q);
      case (round_q[s].quadrant)
        2'd0: out_q[24*s +: 24] <= {q, i};
        2'd1: out_q[24*s +: 24] <= {-i, q};
        2'd2: out_q[24*s +: 24] <= {-q, -i};
        2'd3: out_q[24*s +: 24] <= {i, -q};
      endcase
    end

  end

  assign dr_valid = stage_valid_q[7];
  assign dr_data  = out_q;

endmodule
