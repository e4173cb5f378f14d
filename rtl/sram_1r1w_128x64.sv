// Register file 128x64
module sram_1r1w_128x64 #(
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic                  wr_en,
  input  logic [6:0]            wr_addr,
  input  logic [DATA_WIDTH-1:0] wr_data,
  input  logic                  rd_en,
  input  logic [6:0]            rd_addr,
  output logic [DATA_WIDTH-1:0] rd_data
);

  logic                  write_clk;
  logic                  read_clk;
  logic [63:0]           macro_wdata;
  logic [63:0]           macro_wmask;
  // Bits above DATA_WIDTH are masked on write and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DATA_WIDTH-1:0] rd_data_q;

  // Clock each port only for an access
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en),
    .test_enable (scan_en),
    .gclk        (write_clk)
  );

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  // Mask unused bits
  assign macro_wdata = 64'(wr_data);
  assign macro_wmask = ~(64'hFFFF_FFFF_FFFF_FFFF << DATA_WIDTH);

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_rdata),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // Register read data at the macro
  // The macro output holds its last read while the read clock is gated, and this register copies
  // it on every core_clk edge, so rd_data keeps the last word read until the next read.
  always_ff @(posedge clk) begin
    rd_data_q <= macro_rdata[DATA_WIDTH-1:0];
  end

  assign rd_data = rd_data_q;

  // Check no read of the word being written
  assert property (@(posedge clk) !(wr_en && rd_en && wr_addr == rd_addr));

endmodule
