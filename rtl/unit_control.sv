// Per-unit reset, enable and clock gate
module unit_control #(
  parameter int SETTINGS_WIDTH = 35
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      rst_in,
  output logic                      rst_out,
  input  logic                      en_in,
  output logic                      en_out,
  input  logic [SETTINGS_WIDTH-1:0] settings_in,
  output logic [SETTINGS_WIDTH-1:0] settings_out,
  output logic                      gclk,
  output logic                      clear,
  output logic                      run
);

  logic                      rst_q;
  logic                      en_q;
  logic [SETTINGS_WIDTH-1:0] settings_q;
  logic                      active;
  logic                      active_q;
  logic                      gate_enable;

  // Register chain stages
  always_ff @(posedge clk) begin
    rst_q      <= rst_in;
    en_q       <= en_in;
    settings_q <= settings_in;
  end

  assign rst_out      = rst_q;
  assign en_out       = en_q;
  assign settings_out = settings_q;

  // Track running state
  assign active = en_q & ~rst_q;

  always_ff @(posedge clk) begin
    active_q <= active;
  end

  assign run   = active & active_q;
  assign clear = ~run;

  // Keep the gate open through reset and one cycle past a stop, so clear reaches every valid bit
  assign gate_enable = active | active_q | rst_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

endmodule
