// Register file 64x64
module sram_1r1w_64x64 #(
  parameter int DATA_WIDTH = 64
) (
  input  logic                  clk,
  input  logic                  wr_en,
  input  logic [5:0]            wr_addr,
  input  logic [DATA_WIDTH-1:0] wr_data,
  input  logic                  rd_en,
  input  logic [5:0]            rd_addr,
  output logic [DATA_WIDTH-1:0] rd_data
);

  logic [63:0]           macro_wdata;
  logic [63:0]           macro_wmask;
  // Bits above DATA_WIDTH are masked on write and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]           macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [DATA_WIDTH-1:0] rd_data_q;

  // Mask unused bits
  assign macro_wdata = 64'(wr_data);
  assign macro_wmask = ~(64'hFFFF_FFFF_FFFF_FFFF << DATA_WIDTH);

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (macro_rdata),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (macro_wdata),
    .wmask_in  (macro_wmask)
  );

  // Register read data at the macro
  always_ff @(posedge clk) begin
    rd_data_q <= macro_rdata[DATA_WIDTH-1:0];
  end

  assign rd_data = rd_data_q;

  // Check no read of the word being written
  assert property (@(posedge clk) !(wr_en && rd_en && wr_addr == rd_addr));

endmodule
