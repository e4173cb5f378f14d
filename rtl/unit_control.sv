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
  logic                      settings_clk;

  // Register chain stages
  always_ff @(posedge clk) begin
    rst_q <= rst_in;
    en_q  <= en_in;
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

  // Clock the settings stage while the unit is inactive
  // The core copy in u_control feeds its settings back while its enable is set, and every other
  // stage takes the enable and the settings of the stage before it in the same cycle. The input of
  // a stage therefore equals its value whenever its own enable is set, so the gate needs to open
  // only while that enable is low or the reset is asserted.
  clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (~active),
    .test_enable (scan_en),
    .gclk        (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    settings_q <= settings_in;
  end

  // Keep the gate open through reset and one cycle past a stop, so clear reaches every valid bit
  assign gate_enable = active | active_q | rst_q;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

endmodule
