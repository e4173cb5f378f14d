// Demodulator lane top
module demod_lane #(
  parameter int PHASE_ESTIMATES = 1
) (
  // clocks and resets
  input  logic        core_clk,
  input  logic        cfg_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rst_n,

  // sample input
  input  logic [79:0] s_axis_tdata,
  input  logic        s_axis_tvalid,

  // symbol output
  output logic [31:0] m_axis_tdata,
  output logic [3:0]  m_axis_tkeep,
  output logic [1:0]  m_axis_tuser,
  output logic        m_axis_tvalid,

  // control
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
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

  // scan
  input  logic        scan_en,
  // The scan inputs stay open until the chains are stitched.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Core reset pin register
  logic core_reset_pin_q;

  always_ff @(posedge core_clk) begin
    core_reset_pin_q <= ~core_rst_n;
  end

  // Reset chain, west to east
  logic rst_timing;
  logic rst_sample_delay;
  logic rst_strobe;
  logic rst_farrow;
  logic rst_phase;
  logic rst_symbol_delay;
  logic rst_derotator;
  logic rst_frame_sync;
  logic rst_output;

  // Enable and settings chain, east to west
  logic        lane_en_core;
  logic        en_output;
  logic        en_frame_sync;
  logic        en_derotator;
  logic        en_symbol_delay;
  logic        en_phase;
  logic        en_farrow;
  logic        en_strobe;
  logic        en_sample_delay;
  logic [34:0] settings_core;
  logic [34:0] settings_output;
  logic [34:0] settings_frame_sync;
  logic [34:0] settings_derotator;
  logic [34:0] settings_symbol_delay;
  logic [34:0] settings_phase;
  logic [34:0] settings_farrow;
  logic [34:0] settings_strobe;
  logic [34:0] settings_sample_delay;

  // The chain ends at the west edge, and the derotator takes its valid from the estimate stream.
  /* verilator lint_off UNUSEDSIGNAL */
  logic        en_timing;
  logic [34:0] settings_timing;
  logic        symbol_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  // Data between units
  logic         word_valid;
  logic [79:0]  word_data;
  logic         est_valid;
  logic [10:0]  est_offset;
  logic [1:0]   est_slip;
  logic         delayed_valid;
  logic [79:0]  delayed_data;
  logic         fx_valid;
  logic [119:0] fx_samples;
  logic [9:0]   fx_mu;
  logic         fx_drop0;
  logic         sym_valid;
  logic [47:0]  sym_data;
  logic         rd_req;
  logic [47:0]  symbol_data;
  logic         phase_valid;
  logic [11:0]  phase0;
  logic [11:0]  phase1;
  logic         dr_valid;
  logic [47:0]  dr_data;
  logic         fs_valid;
  logic [47:0]  fs_data;
  logic [1:0]   fs_keep;
  logic [1:0]   fs_user;

  // Events and levels to the registers
  logic       ev_forward_slip;
  logic       ev_backward_slip;
  logic       ev_empty_drop;
  logic       ev_full_drop;
  logic [2:0] buffer_level;
  logic       ev_marker;
  logic       locked;

  u_timing u_timing (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .rst_in        (core_reset_pin_q),
    .rst_out       (rst_timing),
    .en_in         (en_sample_delay),
    .en_out        (en_timing),
    .settings_in   (settings_sample_delay),
    .settings_out  (settings_timing),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .est_valid     (est_valid),
    .est_offset    (est_offset),
    .est_slip      (est_slip)
  );

  u_sample_delay u_sample_delay (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .rst_in       (rst_timing),
    .rst_out      (rst_sample_delay),
    .en_in        (en_strobe),
    .en_out       (en_sample_delay),
    .settings_in  (settings_strobe),
    .settings_out (settings_sample_delay),
    .in_valid     (word_valid),
    .in_data      (word_data),
    .out_valid    (delayed_valid),
    .out_data     (delayed_data)
  );

  u_strobe u_strobe (
    .clk              (core_clk),
    .scan_en          (scan_en),
    .rst_in           (rst_sample_delay),
    .rst_out          (rst_strobe),
    .en_in            (en_farrow),
    .en_out           (en_strobe),
    .settings_in      (settings_farrow),
    .settings_out     (settings_strobe),
    .word_valid       (delayed_valid),
    .word_data        (delayed_data),
    .est_valid        (est_valid),
    .est_offset       (est_offset),
    .est_slip         (est_slip),
    .fx_valid         (fx_valid),
    .fx_samples       (fx_samples),
    .fx_mu            (fx_mu),
    .fx_drop0         (fx_drop0),
    .ev_forward_slip  (ev_forward_slip),
    .ev_backward_slip (ev_backward_slip),
    .ev_empty_drop    (ev_empty_drop),
    .ev_full_drop     (ev_full_drop),
    .buffer_level     (buffer_level)
  );

  u_farrow u_farrow (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .rst_in       (rst_strobe),
    .rst_out      (rst_farrow),
    .en_in        (en_phase),
    .en_out       (en_farrow),
    .settings_in  (settings_phase),
    .settings_out (settings_farrow),
    .fx_valid     (fx_valid),
    .fx_samples   (fx_samples),
    .fx_mu        (fx_mu),
    .fx_drop0     (fx_drop0),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data)
  );

  u_phase #(
    .PHASE_ESTIMATES (PHASE_ESTIMATES)
  ) u_phase (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .rst_in       (rst_farrow),
    .rst_out      (rst_phase),
    .en_in        (en_symbol_delay),
    .en_out       (en_phase),
    .settings_in  (settings_symbol_delay),
    .settings_out (settings_phase),
    .sym_valid    (sym_valid),
    .sym_data     (sym_data),
    .rd_req       (rd_req),
    .est_valid    (phase_valid),
    .est_phase0   (phase0),
    .est_phase1   (phase1)
  );

  u_symbol_delay u_symbol_delay (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .rst_in       (rst_phase),
    .rst_out      (rst_symbol_delay),
    .en_in        (en_derotator),
    .en_out       (en_symbol_delay),
    .settings_in  (settings_derotator),
    .settings_out (settings_symbol_delay),
    .wr_valid     (sym_valid),
    .wr_data      (sym_data),
    .rd_req       (rd_req),
    .rd_valid     (symbol_valid),
    .rd_data      (symbol_data)
  );

  u_derotator u_derotator (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .rst_in       (rst_symbol_delay),
    .rst_out      (rst_derotator),
    .en_in        (en_frame_sync),
    .en_out       (en_derotator),
    .settings_in  (settings_frame_sync),
    .settings_out (settings_derotator),
    .in_valid     (phase_valid),
    .in_data      (symbol_data),
    .in_phase0    (phase0),
    .in_phase1    (phase1),
    .dr_valid     (dr_valid),
    .dr_data      (dr_data)
  );

  u_frame_sync u_frame_sync (
    .clk          (core_clk),
    .scan_en      (scan_en),
    .rst_in       (rst_derotator),
    .rst_out      (rst_frame_sync),
    .en_in        (en_output),
    .en_out       (en_frame_sync),
    .settings_in  (settings_output),
    .settings_out (settings_frame_sync),
    .dr_valid     (dr_valid),
    .dr_data      (dr_data),
    .fs_valid     (fs_valid),
    .fs_data      (fs_data),
    .fs_keep      (fs_keep),
    .fs_user      (fs_user),
    .ev_marker    (ev_marker),
    .locked       (locked)
  );

  u_output u_output (
    .clk           (core_clk),
    .scan_en       (scan_en),
    .rst_in        (rst_frame_sync),
    .rst_out       (rst_output),
    .en_in         (lane_en_core),
    .en_out        (en_output),
    .settings_in   (settings_core),
    .settings_out  (settings_output),
    .fs_valid      (fs_valid),
    .fs_data       (fs_data),
    .fs_keep       (fs_keep),
    .fs_user       (fs_user),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tvalid (m_axis_tvalid)
  );

  u_control u_control (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .clk              (core_clk),
    .scan_en          (scan_en),
    .rst_in           (rst_output),
    .en_out           (lane_en_core),
    .settings_out     (settings_core),
    .ev_forward_slip  (ev_forward_slip),
    .ev_backward_slip (ev_backward_slip),
    .ev_empty_drop    (ev_empty_drop),
    .ev_full_drop     (ev_full_drop),
    .buffer_level     (buffer_level),
    .ev_marker        (ev_marker),
    .locked           (locked)
  );

  // Tie scan out until stitching
  assign scan_out = '0;


endmodule
