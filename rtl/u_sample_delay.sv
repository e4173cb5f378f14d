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

  // Delay in words
  // It must stay a multiple of 4, so that a delayed word has the quad phase of the word being
  // written and the odd file can be read with the first word of each quad.
  localparam int DELAY = 100;

  logic        gclk;
  logic        clear;
  logic        run;

  logic        in_valid_q;
  logic [79:0] in_data_q;
  logic [6:0]  write_addr_q;
  logic [1:0]  phase;
  logic [4:0]  write_quad;
  logic [47:0] hold_q;
  logic        quad_write;
  logic [63:0] quad_data;
  logic [6:0]  read_addr;
  logic [4:0]  read_quad;
  logic        filled_q;
  logic        read_en;
  logic        quad_read;
  logic        read_pending_q;
  logic        out_valid_q;
  logic [1:0]  read_phase_q;
  logic [1:0]  out_phase_q;
  logic [63:0] even_data;
  logic [63:0] odd_data;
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

  // Split the pointer into quad and phase
  assign phase      = write_addr_q[1:0];
  assign write_quad = write_addr_q[6:2];

  // Collect bits 79:64 of words 0 to 2 of the quad
  always_ff @(posedge gclk) begin
    if (in_valid_q && phase == 2'd0)
      hold_q[15:0] <= in_data_q[79:64];
    if (in_valid_q && phase == 2'd1)
      hold_q[31:16] <= in_data_q[79:64];
    if (in_valid_q && phase == 2'd2)
      hold_q[47:32] <= in_data_q[79:64];
  end

  // Write the quad with its last word
  assign quad_write = in_valid_q & (phase == 2'd3);
  assign quad_data  = {in_data_q[79:64], hold_q};

  // Trail the write pointer by DELAY
  // The read address is derived rather than counted, so it can never meet the write address, even
  // from an unknown start before the first reset. Its top five bits give the quad 25 behind.
  assign read_addr = write_addr_q - 7'(DELAY);
  assign read_quad = read_addr[6:2];

  // Start reading once DELAY words are stored
  always_ff @(posedge gclk) begin
    if (clear)
      filled_q <= 1'b0;
    else if (in_valid_q && write_addr_q == 7'(DELAY - 1))
      filled_q <= 1'b1;
  end

  // Read the quad with its first word
  assign read_en   = in_valid_q & filled_q;
  assign quad_read = read_en & (phase == 2'd0);

  // Memories, bits 63:0 of every word in even, quads of bits 79:64 in odd
  sram_1r1w_128x64 u_ram_even (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (in_valid_q),
    .wr_addr (write_addr_q),
    .wr_data (in_data_q[63:0]),
    .rd_en   (read_en),
    .rd_addr (read_addr),
    .rd_data (even_data)
  );

  // The odd file is written at phase 3 and read at phase 0, so a read and a write never fall in
  // one cycle. Only its lower 32 words are used.
  sram_1r1w_128x64 u_ram_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (quad_write),
    .wr_addr ({2'd0, write_quad}),
    .wr_data (quad_data),
    .rd_en   (quad_read),
    .rd_addr ({2'd0, read_quad}),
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

  // Follow the read data with its phase
  // The second stage runs on the ungated clock like the read registers, so out_data also follows
  // a read made in the cycle that stops the unit.
  always_ff @(posedge gclk) begin
    if (read_en)
      read_phase_q <= phase;
  end

  always_ff @(posedge clk) begin
    out_phase_q <= read_phase_q;
  end

  // Select the top 16 bits from the held quad
  // The odd read register keeps the quad from its phase 0 read while the read clock is gated.
  assign out_valid = out_valid_q;
  assign out_data  = {odd_data[16*out_phase_q +: 16], even_data};

endmodule
