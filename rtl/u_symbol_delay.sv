// Symbol delay
module u_symbol_delay (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_in,
  output logic        rst_out,
  input  logic        en_in,
  output logic        en_out,
  input  logic [34:0] settings_in,
  output logic [34:0] settings_out,

  // symbol pairs from the interpolator
  input  logic        wr_valid,
  input  logic [47:0] wr_data,

  // read on the estimate stream
  input  logic        rd_req,
  output logic        rd_valid,
  output logic [47:0] rd_data
);

  logic        gclk;
  logic        clear;
  logic        run;

  logic        wr_valid_q;
  logic [47:0] wr_data_q;
  logic [6:0]  wr_pointer_q;
  logic [6:0]  rd_pointer_q;
  logic        read;
  logic [1:0]  read_valid_q;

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

  // Register incoming pairs
  always_ff @(posedge gclk) begin
    if (clear) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= wr_valid & run;
    end
  end

  always_ff @(posedge gclk) begin
    wr_data_q <= wr_data;
  end

  // Advance pointers
  // The pointers carry one bit above the address, so empty and full can be told apart.
  assign read = rd_req & run;

  always_ff @(posedge gclk) begin
    if (clear) begin
      wr_pointer_q <= '0;
    end else if (wr_valid_q) begin
      wr_pointer_q <= wr_pointer_q + 7'd1;
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      rd_pointer_q <= '0;
    end else if (read) begin
      rd_pointer_q <= rd_pointer_q + 7'd1;
    end
  end

  sram_1r1w_64x64 #(
    .DATA_WIDTH (48)
  ) u_ram (
    .clk     (clk),
    .wr_en   (wr_valid_q),
    .wr_addr (wr_pointer_q[5:0]),
    .wr_data (wr_data_q),
    .rd_en   (read),
    .rd_addr (rd_pointer_q[5:0]),
    .rd_data (rd_data)
  );

  // Match the read data latency
  always_ff @(posedge gclk) begin
    if (clear) begin
      read_valid_q <= '0;
    end else begin
      read_valid_q <= {read_valid_q[0], read};
    end
  end

  assign rd_valid = read_valid_q[1];

  // Check reads of written pairs only and no overrun
  assert property (@(posedge gclk) !read || rd_pointer_q != wr_pointer_q);
  assert property (@(posedge gclk) clear || !wr_valid_q || (rd_pointer_q ^ wr_pointer_q) != 7'h40);

endmodule
