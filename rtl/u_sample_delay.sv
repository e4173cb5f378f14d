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

  // Packing of the 80-bit words
  // Eight words fill five 128-bit memory words, each an even half in u_ram_even and an odd half in
  // u_ram_odd at one address. Bit b of word k is bit 80k + b of the stream of a group, and half h
  // holds stream bits 64h to 64h + 63. A half is written with the word that completes it, and read
  // with the first word that needs it, so each macro is accessed at five of the eight phases. Bit p
  // of each table below is set for the phases with an access.
  localparam logic [7:0] EVEN_WRITES = 8'b1010_1101;
  localparam logic [7:0] ODD_WRITES  = 8'b1101_1010;
  localparam logic [7:0] EVEN_READS  = 8'b0101_1011;
  localparam logic [7:0] ODD_READS   = 8'b1011_0101;

  // Delay of 100 words, or 62.5 memory words
  // The reads trail the writes by 4 words within a group, and by 62 memory words, or 63 for the
  // odd half read at read phase 4. Word 99 completes the odd half of memory word 61.
  localparam logic [2:0] READ_SKEW   = 3'd4;
  localparam logic [6:0] READ_LAG    = 7'd62;
  localparam logic [6:0] FILL_ADDR   = 7'd61;
  localparam logic [2:0] FILL_PHASE  = 3'd3;

  logic        gclk;
  logic        clear;
  logic        run;

  logic        in_valid_q;
  logic [79:0] in_data_q;
  logic [47:0] hold_q;
  logic [2:0]  write_phase_q;
  logic [6:0]  write_addr_q;
  logic        even_ahead;
  logic [6:0]  even_write_addr;
  logic        even_write;
  logic        odd_write;
  logic [63:0] even_write_data;
  logic [63:0] odd_write_data;
  logic [2:0]  read_phase;
  logic [6:0]  read_addr;
  logic [6:0]  odd_read_addr;
  logic        filled_q;
  logic        read_en;
  logic        even_read;
  logic        odd_read;
  logic [2:0]  read_phase_q;
  logic [2:0]  out_phase_q;
  logic        read_pending_q;
  logic        out_valid_q;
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

  // Count the words of a group
  always_ff @(posedge gclk) begin
    if (clear)
      write_phase_q <= 3'd0;
    else if (in_valid_q)
      write_phase_q <= write_phase_q + 3'd1;
  end

  // Keep the bits that no half has taken yet
  // Every word leaves at most its top 48 bits for the next word, so the upper part of the last
  // word is enough.
  always_ff @(posedge gclk) begin
    if (in_valid_q)
      hold_q <= in_data_q[79:32];
  end

  // Write each half when a word completes it
  assign even_write = in_valid_q & EVEN_WRITES[write_phase_q];
  assign odd_write  = in_valid_q & ODD_WRITES[write_phase_q];

  always_comb begin
    case (write_phase_q)
      3'd0:    even_write_data = in_data_q[63:0];
      3'd2:    even_write_data = {in_data_q[31:0], hold_q[47:16]};
      3'd3:    even_write_data = in_data_q[79:16];
      3'd5:    even_write_data = {in_data_q[47:0], hold_q[47:32]};
      default: even_write_data = {in_data_q[15:0], hold_q};
    endcase
  end

  always_comb begin
    case (write_phase_q)
      3'd1:    odd_write_data = {in_data_q[47:0], hold_q[47:32]};
      3'd3:    odd_write_data = {in_data_q[15:0], hold_q};
      3'd4:    odd_write_data = in_data_q[63:0];
      3'd6:    odd_write_data = {in_data_q[31:0], hold_q[47:16]};
      default: odd_write_data = in_data_q[79:16];
    endcase
  end

  // Advance the write pointer on every completed memory word
  always_ff @(posedge gclk) begin
    if (clear) begin
      write_addr_q <= 7'd0;
    end else if (odd_write) begin
      write_addr_q <= write_addr_q + 7'd1;
    end
  end

  // Start the next memory word with the even half of word 3
  assign even_ahead      = write_phase_q == 3'd3;
  assign even_write_addr = write_addr_q + {6'd0, even_ahead};

  // Trail the write pointer by the delay
  // The read addresses are derived rather than counted, so they can never meet the write
  // addresses, even from an unknown start before the first reset.
  assign read_phase    = write_phase_q - READ_SKEW;
  assign read_addr     = write_addr_q - READ_LAG;
  assign odd_read_addr = read_addr - {6'd0, read_phase == 3'd4};

  // Start reading once 100 words are stored
  always_ff @(posedge gclk) begin
    if (clear)
      filled_q <= 1'b0;
    else if (odd_write && write_addr_q == FILL_ADDR)
      filled_q <= 1'b1;
  end

  // Read each half with the first word that needs it
  assign read_en   = in_valid_q & filled_q;
  assign even_read = read_en & EVEN_READS[read_phase];
  assign odd_read  = read_en & ODD_READS[read_phase];

  // Memories, even and odd halves of each memory word
  sram_1r1w_128x64 u_ram_even (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (even_write),
    .wr_addr (even_write_addr),
    .wr_data (even_write_data),
    .rd_en   (even_read),
    .rd_addr (read_addr),
    .rd_data (even_data)
  );

  sram_1r1w_128x64 u_ram_odd (
    .clk     (clk),
    .scan_en (scan_en),
    .wr_en   (odd_write),
    .wr_addr (write_addr_q),
    .wr_data (odd_write_data),
    .rd_en   (odd_read),
    .rd_addr (odd_read_addr),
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
  // The phase takes the same two stages as the data, the second on the ungated clock like the
  // read registers, so out_data also follows a read made in the cycle that stops the unit.
  always_ff @(posedge gclk) begin
    if (read_en)
      read_phase_q <= read_phase;
  end

  always_ff @(posedge clk) begin
    out_phase_q <= read_phase_q;
  end

  // Select the word from the two halves
  // A half that a word does not read is still in its read register from the word before.
  always_comb begin
    case (out_phase_q)
      3'd0:    out_data = {odd_data[15:0], even_data};
      3'd1:    out_data = {even_data[31:0], odd_data[63:16]};
      3'd2:    out_data = {odd_data[47:0], even_data[63:32]};
      3'd3:    out_data = {even_data, odd_data[63:48]};
      3'd4:    out_data = {even_data[15:0], odd_data};
      3'd5:    out_data = {odd_data[31:0], even_data[63:16]};
      3'd6:    out_data = {even_data[47:0], odd_data[63:32]};
      default: out_data = {odd_data, even_data[63:48]};
    endcase
  end

  assign out_valid = out_valid_q;

  // Check that reading starts with the first word of a group
  // Word 0 of a group reads both halves, so the first word out after a start combines no half
  // from before it.
  assert property (@(posedge gclk) disable iff (clear) filled_q || !odd_write || write_addr_q != FILL_ADDR || write_phase_q == FILL_PHASE);

endmodule
