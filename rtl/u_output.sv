// Symbol output
module u_output (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_in,
  output logic        rst_out,
  input  logic        en_in,
  output logic        en_out,
  input  logic [34:0] settings_in,
  output logic [34:0] settings_out,

  input  logic        fs_valid,
  input  logic [47:0] fs_data,
  input  logic [1:0]  fs_keep,
  input  logic [1:0]  fs_user,

  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tvalid
);

  logic gclk;
  logic clear;
  logic run;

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

  // Register the inputs
  logic        in_valid_q;
  logic [47:0] in_data_q;
  logic [1:0]  in_keep_q;
  logic [1:0]  in_user_q;

  always_ff @(posedge gclk) begin
    if (clear) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= fs_valid & run;
    end
  end

  always_ff @(posedge gclk) begin
    in_data_q <= fs_data;
    in_keep_q <= fs_keep;
    in_user_q <= fs_user;
  end

  // Round each component to eight bits, saturating symmetrically
  function automatic logic [7:0] round_to_byte(input logic [11:0] value);
    logic signed [9:0] shifted;
    shifted = 10'(($signed({value[11], value}) + 13'sd4) >>> 3);
    if (shifted > 10'sd127) begin
      return 8'h7F;
    end else if (shifted < -10'sd127) begin
      return 8'h81;
    end else begin
      return shifted[7:0];
    end
  endfunction

  logic [31:0] rounded;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      rounded[16*j +: 8]     = round_to_byte(in_data_q[24*j +: 12]);
      rounded[16*j + 8 +: 8] = round_to_byte(in_data_q[24*j + 12 +: 12]);
    end
  end

  // Drive the output registers
  logic [31:0] tdata_q;
  logic [1:0]  tkeep_q;
  logic [1:0]  tuser_q;
  logic        tvalid_q;

  always_ff @(posedge gclk) begin
    tdata_q <= rounded;
  end

  // Clear keep and frame start with the valid, so that no control output is unknown after reset.
  // One keep register serves each symbol; its two byte strobes are copies of it.
  always_ff @(posedge gclk) begin
    if (clear) begin
      tkeep_q <= '0;
      tuser_q <= '0;
    end else begin
      tkeep_q <= in_keep_q;
      tuser_q <= in_user_q;
    end
  end

  // Keep the valid on the ungated clock, so it can never freeze high behind a closed gate.
  always_ff @(posedge clk) begin
    if (clear) begin
      tvalid_q <= 1'b0;
    end else begin
      tvalid_q <= in_valid_q;
    end
  end

  assign m_axis_tdata  = tdata_q;
  assign m_axis_tkeep  = {{2{tkeep_q[1]}}, {2{tkeep_q[0]}}};
  assign m_axis_tuser  = tuser_q;
  assign m_axis_tvalid = tvalid_q;

endmodule
