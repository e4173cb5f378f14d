// Lane control and register file
module u_control (
  // configuration side
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,

  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  // No register holds bits above 15, so the upper write bytes are dropped at the port.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,

  // core side
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_in,
  output logic        en_out,
  output logic [34:0] settings_out,

  input  logic        ev_forward_slip,
  input  logic        ev_backward_slip,
  input  logic        ev_empty_drop,
  input  logic        ev_full_drop,
  input  logic [2:0]  buffer_level,
  input  logic        ev_marker,
  input  logic        locked
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam logic [5:0] WORD_CTRL             = 6'h00;
  localparam logic [5:0] WORD_MODULATION       = 6'h01;
  localparam logic [5:0] WORD_WINDOW           = 6'h02;
  localparam logic [5:0] WORD_MARKER_THRESHOLD = 6'h03;
  localparam logic [5:0] WORD_FRAME_LENGTH     = 6'h04;
  localparam logic [5:0] WORD_LOCK_MISSES      = 6'h05;
  localparam logic [5:0] WORD_STATUS           = 6'h06;
  localparam logic [5:0] WORD_FORWARD_SLIPS    = 6'h07;
  localparam logic [5:0] WORD_BACKWARD_SLIPS   = 6'h08;
  localparam logic [5:0] WORD_EMPTY_DROPS      = 6'h09;
  localparam logic [5:0] WORD_FULL_DROPS       = 6'h0A;
  localparam logic [5:0] WORD_MARKERS          = 6'h0B;
  localparam logic [5:0] WORD_SPECTRUM_INVERT  = 6'h0C;

  localparam logic [4:0] STATUS_RESET = 5'b010_0_0;

  // Configuration reset

  logic cfg_reset_pin_q;
  logic cfg_reset_q;

  always_ff @(posedge cfg_clk) begin
    cfg_reset_pin_q <= ~cfg_rst_n;
    cfg_reset_q     <= cfg_reset_pin_q;
  end

  // Register file

  logic        enable_q;
  logic        psk8_q;
  logic [6:0]  window_q;
  logic [5:0]  threshold_q;
  logic [15:0] frame_length_q;
  logic [3:0]  lock_misses_q;
  logic        spectrum_invert_q;

  logic [4:0]  status_q;
  logic [15:0] forward_slips_q;
  logic [15:0] backward_slips_q;
  logic [15:0] empty_drops_q;
  logic [15:0] full_drops_q;
  logic [15:0] markers_q;

  // Write channels

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic [1:0]  bresp_q;
  logic        address_held_q;
  logic        data_held_q;
  logic [5:0]  write_word_q;
  logic        write_aligned_q;
  logic [15:0] write_data_q;
  logic [1:0]  write_strobe_q;

  logic        address_take;
  logic        data_take;
  logic        write_now;
  logic        address_held_next;
  logic        data_held_next;
  logic        bvalid_next;

  assign address_take = s_axil_awvalid & awready_q;
  assign data_take    = s_axil_wvalid & wready_q;

  // Write one cycle after both halves are held, so no input port reaches the register file directly.
  assign write_now = address_held_q & data_held_q;

  assign address_held_next = ~write_now & (address_held_q | address_take);
  assign data_held_next    = ~write_now & (data_held_q | data_take);
  assign bvalid_next       = write_now | (bvalid_q & ~s_axil_bready);

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset_q) begin
      awready_q      <= 1'b0;
      wready_q       <= 1'b0;
      bvalid_q       <= 1'b0;
      address_held_q <= 1'b0;
      data_held_q    <= 1'b0;
    end else begin
      awready_q      <= ~address_held_next & ~bvalid_next;
      wready_q       <= ~data_held_next & ~bvalid_next;
      bvalid_q       <= bvalid_next;
      address_held_q <= address_held_next;
      data_held_q    <= data_held_next;
    end
  end

  // Hold address and data
  always_ff @(posedge cfg_clk) begin
    if (address_take) begin
      write_word_q    <= s_axil_awaddr[7:2];
      write_aligned_q <= (s_axil_awaddr[1:0] == 2'b00);
    end
    if (data_take) begin
      write_data_q   <= s_axil_wdata[15:0];
      write_strobe_q <= s_axil_wstrb[1:0];
    end
  end

  // Merge byte strobes into the old value
  logic [15:0] byte_mask;
  logic [15:0] old_value;
  logic [15:0] merged;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      byte_mask[8*b +: 8] = {8{write_strobe_q[b]}};
    end
  end

  always_comb begin
    case (write_word_q)
      WORD_CTRL:             old_value = {15'd0, enable_q};
      WORD_MODULATION:       old_value = {15'd0, psk8_q};
      WORD_WINDOW:           old_value = {9'd0, window_q};
      WORD_MARKER_THRESHOLD: old_value = {10'd0, threshold_q};
      WORD_FRAME_LENGTH:     old_value = frame_length_q;
      WORD_LOCK_MISSES:      old_value = {12'd0, lock_misses_q};
      WORD_SPECTRUM_INVERT:  old_value = {15'd0, spectrum_invert_q};
      default:               old_value = 16'd0;
    endcase
  end

  assign merged = (old_value & ~byte_mask) | (write_data_q[15:0] & byte_mask);

  // Clamp each field to its range
  logic [6:0]  window_clamped;
  logic [5:0]  threshold_clamped;
  logic [15:0] frame_length_clamped;
  logic [3:0]  lock_misses_clamped;

  always_comb begin
    if (merged[6:0] < 7'd16) begin
      window_clamped = 7'd16;
    end else if (merged[6:0] > 7'd64) begin
      window_clamped = 7'd64;
    end else begin
      window_clamped = merged[6:0];
    end

    if (merged[5:0] == 6'd0) begin
      threshold_clamped = 6'd1;
    end else if (merged[5:0] > 6'd32) begin
      threshold_clamped = 6'd32;
    end else begin
      threshold_clamped = merged[5:0];
    end

    if (merged[15:0] < 16'd64) begin
      frame_length_clamped = 16'd64;
    end else begin
      frame_length_clamped = merged[15:0];
    end

    if (merged[3:0] == 4'd0) begin
      lock_misses_clamped = 4'd1;
    end else begin
      lock_misses_clamped = merged[3:0];
    end
  end

  // Update the settings
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset_q) begin
      enable_q       <= 1'b0;
      psk8_q         <= 1'b0;
      window_q       <= 7'd32;
      threshold_q    <= 6'd28;
      frame_length_q <= 16'd1024;
      lock_misses_q  <= 4'd3;
      spectrum_invert_q <= 1'b0;
    end else if (write_now & write_aligned_q) begin
      case (write_word_q)
        WORD_CTRL:             enable_q       <= merged[0];
        WORD_MODULATION:       psk8_q         <= merged[0];
        WORD_WINDOW:           window_q       <= window_clamped;
        WORD_MARKER_THRESHOLD: threshold_q    <= threshold_clamped;
        WORD_FRAME_LENGTH:     frame_length_q <= frame_length_clamped;
        WORD_LOCK_MISSES:      lock_misses_q  <= lock_misses_clamped;
        WORD_SPECTRUM_INVERT:  spectrum_invert_q <= merged[0];
        default:               ;
      endcase
    end
  end

  // Answer the write
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset_q) begin
      bresp_q <= RESP_OKAY;
    end else if (write_now) begin
      bresp_q <= (write_aligned_q & (write_word_q <= WORD_SPECTRUM_INVERT)) ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axil_awready = awready_q;
  assign s_axil_wready  = wready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = bresp_q;

  // Read channels

  logic        arready_q;
  logic        rvalid_q;
  logic [31:0] rdata_q;
  logic [1:0]  rresp_q;

  logic        read_take;
  logic        rvalid_next;
  logic [5:0]  read_word;
  logic        read_mapped;
  logic [31:0] read_value;

  assign read_take   = s_axil_arvalid & arready_q;
  assign rvalid_next = read_take | (rvalid_q & ~s_axil_rready);
  assign read_word   = s_axil_araddr[7:2];
  assign read_mapped = (s_axil_araddr[1:0] == 2'b00) & (read_word <= WORD_SPECTRUM_INVERT);

  // Select the register being read
  always_comb begin
    case (read_word)
      WORD_CTRL:             read_value = {31'd0, enable_q};
      WORD_MODULATION:       read_value = {31'd0, psk8_q};
      WORD_WINDOW:           read_value = {25'd0, window_q};
      WORD_MARKER_THRESHOLD: read_value = {26'd0, threshold_q};
      WORD_FRAME_LENGTH:     read_value = {16'd0, frame_length_q};
      WORD_LOCK_MISSES:      read_value = {28'd0, lock_misses_q};
      WORD_STATUS:           read_value = {27'd0, status_q};
      WORD_FORWARD_SLIPS:    read_value = {16'd0, forward_slips_q};
      WORD_BACKWARD_SLIPS:   read_value = {16'd0, backward_slips_q};
      WORD_EMPTY_DROPS:      read_value = {16'd0, empty_drops_q};
      WORD_FULL_DROPS:       read_value = {16'd0, full_drops_q};
      WORD_MARKERS:          read_value = {16'd0, markers_q};
      WORD_SPECTRUM_INVERT:  read_value = {31'd0, spectrum_invert_q};
      default:               read_value = 32'd0;
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_reset_q) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
    end else begin
      arready_q <= ~rvalid_next;
      rvalid_q  <= rvalid_next;
    end
  end

  // Sample the register at the edge that takes the address
  always_ff @(posedge cfg_clk) begin
    if (cfg_reset_q) begin
      rdata_q <= 32'd0;
      rresp_q <= RESP_OKAY;
    end else if (read_take) begin
      rdata_q <= read_mapped ? read_value : 32'd0;
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axil_arready = arready_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rdata   = rdata_q;
  assign s_axil_rresp   = rresp_q;

  // Core copy of enable and settings

  logic        core_reset;
  logic        lane_en_core;
  logic [34:0] settings_core;
  logic [34:0] settings_request;
  logic        gclk;
  logic        clear;
  logic        run;

  // Hold the settings while the lane runs, so every unit sees the values copied at its start.
  assign settings_request = lane_en_core
                          ? settings_core
                          : {spectrum_invert_q, lock_misses_q, frame_length_q, threshold_q, window_q, psk8_q};

  // Drop the enable during a core reset, so the end of the reset starts the lane from this end.
  unit_control u_unit_control (
    .clk          (clk),
    .scan_en      (scan_en),
    .rst_in       (rst_in),
    .rst_out      (core_reset),
    .en_in        (enable_q & ~core_reset),
    .en_out       (lane_en_core),
    .settings_in  (settings_request),
    .settings_out (settings_core),
    .gclk         (gclk),
    .clear        (clear),
    .run          (run)
  );

  assign en_out       = lane_en_core;
  assign settings_out = settings_core;

  // Status and counters

  logic [4:0] event_q1;
  logic [4:0] event_q2;
  logic [3:0] level_locked_q1;
  logic [3:0] level_locked_q2;
  logic       counter_clear;
  logic       counter_enable;
  logic       counter_clk;

  // Pipeline the unit events
  always_ff @(posedge clk) begin
    event_q1        <= {ev_marker, ev_full_drop, ev_empty_drop, ev_backward_slip, ev_forward_slip};
    event_q2        <= event_q1;
    level_locked_q1 <= {buffer_level, locked};
    level_locked_q2 <= level_locked_q1;
  end

  // Clear in the core reset and in the first cycle of a start
  assign counter_clear = core_reset | (clear & lane_en_core);

  // Gate the counters from the ungated clock
  // The western units stop up to nine cycles after this one, and the unit gate would miss their last
  // events. This gate opens for a clear and for any event, and a counter without an event adds zero.
  assign counter_enable = counter_clear | (|event_q2);

  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (counter_enable),
    .test_enable (scan_en),
    .gclk        (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (counter_clear) begin
      forward_slips_q  <= 16'd0;
      backward_slips_q <= 16'd0;
      empty_drops_q    <= 16'd0;
      full_drops_q     <= 16'd0;
      markers_q        <= 16'd0;
    end else begin
      forward_slips_q  <= forward_slips_q + {15'd0, event_q2[0]};
      backward_slips_q <= backward_slips_q + {15'd0, event_q2[1]};
      empty_drops_q    <= empty_drops_q + {15'd0, event_q2[2]};
      full_drops_q     <= full_drops_q + {15'd0, event_q2[3]};
      markers_q        <= markers_q + {15'd0, event_q2[4]};
    end
  end

  // Track the lane state
  always_ff @(posedge gclk) begin
    if (clear) begin
      status_q <= STATUS_RESET;
    end else begin
      status_q <= {level_locked_q2, run};
    end
  end

endmodule
