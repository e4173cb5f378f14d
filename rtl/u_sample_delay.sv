// Sample delay
module u_sample_delay (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_in,
  output logic        rst_out,
  input  logic        en_in,
  output logic        en_out,
  input  logic [34:0] settings_in,
  output logic [34:0] settings_out,

  // accepted words from the timing estimator
  input  logic        in_valid,
  input  logic [79:0] in_data,

  // the same words, 100 words later
  output logic        out_valid,
  output logic [79:0] out_data
);

  localparam int DELAY = 100;

  logic        gclk;
  logic        clear;
  logic        run;

  logic        in_valid_q;
  logic [79:0] in_data_q;
  logic [6:0]  write_addr_q;
  logic [6:0]  read_addr;
  logic        filled_q;
  logic        read_en;
  logic        read_pending_q;
  logic        out_valid_q;
  logic [39:0] even_data;
  logic [39:0] odd_data;
  logic        invert;
  logic [79:0] conjugated;

  unit_control #(
    .SETTINGS_WIDTH (35)
  ) u_unit_control (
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

  // Register the input word
  always_ff @(posedge gclk) begin
    if (clear)
      in_valid_q <= 1'b0;
    else
      in_valid_q <= in_valid & run;
  end

  // Conjugate each sample when the spectrum is inverted
  // Negating -512 overflows 10 bits, so it saturates to +511.
  assign invert = settings_out[34];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      conjugated[20*k +: 10] = in_data[20*k +: 10];
      if (!invert) begin
        conjugated[20*k+10 +: 10] = in_data[20*k+10 +: 10];
      end else if (in_data[20*k+10 +: 10] == 10'h200) begin
        conjugated[20*k+10 +: 10] = 10'h1FF;
      end else begin
        conjugated[20*k+10 +: 10] = -in_data[20*k+10 +: 10];
      end
    end
  end

  always_ff @(posedge gclk) begin
    in_data_q <= conjugated;
  end

  // Advance the write pointer on every written word
  always_ff @(posedge gclk) begin
    if (clear) begin
      write_addr_q <= 7'd0;
    end else if (in_valid_q) begin
      write_addr_q <= write_addr_q + 7'd1;
    end
  end

  // Trail the write pointer by DELAY
  // The read address is derived rather than counted, so it can never meet the write address, even
  // from an unknown start before the first reset.
  assign read_addr = write_addr_q - 7'(DELAY);

  // Start reading once DELAY words are stored
  always_ff @(posedge gclk) begin
    if (clear)
      filled_q <= 1'b0;
    else if (in_valid_q && write_addr_q == 7'(DELAY - 1))
      filled_q <= 1'b1;
  end

  assign read_en = in_valid_q & filled_q;

  // Memories, samples 0 and 1 in even and 2 and 3 in odd
  sram_1r1w_128x64 #(
    .DATA_WIDTH (40)
  ) u_ram_even (
    .clk     (clk),
    .wr_en   (in_valid_q),
    .wr_addr (write_addr_q),
    .wr_data (in_data_q[39:0]),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (even_data)
  );

  sram_1r1w_128x64 #(
    .DATA_WIDTH (40)
  ) u_ram_odd (
    .clk     (clk),
    .wr_en   (in_valid_q),
    .wr_addr (write_addr_q),
    .wr_data (in_data_q[79:40]),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (odd_data)
  );

  // Track the two-cycle read
  always_ff @(posedge gclk) begin
    if (clear) begin
      read_pending_q <= 1'b0;
      out_valid_q    <= 1'b0;
    end else begin
      read_pending_q <= read_en;
      out_valid_q    <= read_pending_q;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data  = {odd_data, even_data};

endmodule
