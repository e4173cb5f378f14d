diff -ru a/rtl/demod_lane.sv b/rtl/demod_lane.sv
--- a/rtl/demod_lane.sv	2026-12-25 08:41:49.903555714 +0000
+++ b/rtl/demod_lane.sv	2026-12-25 08:41:49.915435696 +0000
@@ -74,20 +74,20 @@
   logic        en_farrow;
   logic        en_strobe;
   logic        en_sample_delay;
-  logic [33:0] settings_core;
-  logic [33:0] settings_output;
-  logic [33:0] settings_frame_sync;
-  logic [33:0] settings_derotator;
-  logic [33:0] settings_symbol_delay;
-  logic [33:0] settings_phase;
-  logic [33:0] settings_farrow;
-  logic [33:0] settings_strobe;
-  logic [33:0] settings_sample_delay;
+  logic [34:0] settings_core;
+  logic [34:0] settings_output;
+  logic [34:0] settings_frame_sync;
+  logic [34:0] settings_derotator;
+  logic [34:0] settings_symbol_delay;
+  logic [34:0] settings_phase;
+  logic [34:0] settings_farrow;
+  logic [34:0] settings_strobe;
+  logic [34:0] settings_sample_delay;
 
   // The chain ends at the west edge, and the derotator takes its valid from the estimate stream.
   /* verilator lint_off UNUSEDSIGNAL */
   logic        en_timing;
-  logic [33:0] settings_timing;
+  logic [34:0] settings_timing;
   logic        symbol_valid;
   /* verilator lint_on UNUSEDSIGNAL */
 
diff -ru a/rtl/u_control.sv b/rtl/u_control.sv
--- a/rtl/u_control.sv	2026-12-25 08:41:49.903716886 +0000
+++ b/rtl/u_control.sv	2026-12-25 08:41:56.726082803 +0000
@@ -30,7 +30,7 @@
   input  logic        scan_en,
   input  logic        rst_in,
   output logic        en_out,
-  output logic [33:0] settings_out,
+  output logic [34:0] settings_out,
 
   input  logic        ev_forward_slip,
   input  logic        ev_backward_slip,
@@ -56,6 +56,7 @@
   localparam logic [5:0] WORD_EMPTY_DROPS      = 6'h09;
   localparam logic [5:0] WORD_FULL_DROPS       = 6'h0A;
   localparam logic [5:0] WORD_MARKERS          = 6'h0B;
+  localparam logic [5:0] WORD_SPECTRUM_INVERT  = 6'h0C;
 
   localparam logic [4:0] STATUS_RESET = 5'b010_0_0;
 
@@ -77,6 +78,7 @@
   logic [5:0]  threshold_q;
   logic [15:0] frame_length_q;
   logic [3:0]  lock_misses_q;
+  logic        spectrum_invert_q;
 
   logic [4:0]  status_q;
   logic [15:0] forward_slips_q;
@@ -162,6 +164,7 @@
       WORD_MARKER_THRESHOLD: old_value = {10'd0, threshold_q};
       WORD_FRAME_LENGTH:     old_value = frame_length_q;
       WORD_LOCK_MISSES:      old_value = {12'd0, lock_misses_q};
+      WORD_SPECTRUM_INVERT:  old_value = {15'd0, spectrum_invert_q};
       default:               old_value = 16'd0;
     endcase
   end
@@ -213,6 +216,7 @@
       threshold_q    <= 6'd28;
       frame_length_q <= 16'd1024;
       lock_misses_q  <= 4'd3;
+      spectrum_invert_q <= 1'b0;
     end else if (write_now & write_aligned_q) begin
       case (write_word_q)
         WORD_CTRL:             enable_q       <= merged[0];
@@ -221,6 +225,7 @@
         WORD_MARKER_THRESHOLD: threshold_q    <= threshold_clamped;
         WORD_FRAME_LENGTH:     frame_length_q <= frame_length_clamped;
         WORD_LOCK_MISSES:      lock_misses_q  <= lock_misses_clamped;
+        WORD_SPECTRUM_INVERT:  spectrum_invert_q <= merged[0];
         default:               ;
       endcase
     end
@@ -231,7 +236,7 @@
     if (cfg_reset_q) begin
       bresp_q <= RESP_OKAY;
     end else if (write_now) begin
-      bresp_q <= (write_aligned_q & (write_word_q <= WORD_MARKERS)) ? RESP_OKAY : RESP_SLVERR;
+      bresp_q <= (write_aligned_q & (write_word_q <= WORD_SPECTRUM_INVERT)) ? RESP_OKAY : RESP_SLVERR;
     end
   end
 
@@ -256,7 +261,7 @@
   assign read_take   = s_axil_arvalid & arready_q;
   assign rvalid_next = read_take | (rvalid_q & ~s_axil_rready);
   assign read_word   = s_axil_araddr[7:2];
-  assign read_mapped = (s_axil_araddr[1:0] == 2'b00) & (read_word <= WORD_MARKERS);
+  assign read_mapped = (s_axil_araddr[1:0] == 2'b00) & (read_word <= WORD_SPECTRUM_INVERT);
 
   // Select the register being read
   always_comb begin
@@ -273,6 +278,7 @@
       WORD_EMPTY_DROPS:      read_value = {16'd0, empty_drops_q};
       WORD_FULL_DROPS:       read_value = {16'd0, full_drops_q};
       WORD_MARKERS:          read_value = {16'd0, markers_q};
+      WORD_SPECTRUM_INVERT:  read_value = {31'd0, spectrum_invert_q};
       default:               read_value = 32'd0;
     endcase
   end
@@ -307,8 +313,8 @@
 
   logic        core_reset;
   logic        lane_en_core;
-  logic [33:0] settings_core;
-  logic [33:0] settings_request;
+  logic [34:0] settings_core;
+  logic [34:0] settings_request;
   logic        gclk;
   logic        clear;
   logic        run;
@@ -316,7 +322,7 @@
   // Hold the settings while the lane runs, so every unit sees the values copied at its start.
   assign settings_request = lane_en_core
                           ? settings_core
-                          : {lock_misses_q, frame_length_q, threshold_q, window_q, psk8_q};
+                          : {spectrum_invert_q, lock_misses_q, frame_length_q, threshold_q, window_q, psk8_q};
 
   // Drop the enable during a core reset, so the end of the reset starts the lane from this end.
   unit_control u_unit_control (
diff -ru a/rtl/u_derotator.sv b/rtl/u_derotator.sv
--- a/rtl/u_derotator.sv	2026-12-25 08:41:49.903746913 +0000
+++ b/rtl/u_derotator.sv	2026-12-25 08:41:49.911592117 +0000
@@ -6,8 +6,8 @@
   output logic        rst_out,
   input  logic        en_in,
   output logic        en_out,
-  input  logic [33:0] settings_in,
-  output logic [33:0] settings_out,
+  input  logic [34:0] settings_in,
+  output logic [34:0] settings_out,
 
   // symbol pairs and their phase estimates
   input  logic        in_valid,
diff -ru a/rtl/u_farrow.sv b/rtl/u_farrow.sv
--- a/rtl/u_farrow.sv	2026-12-25 08:41:49.903776298 +0000
+++ b/rtl/u_farrow.sv	2026-12-25 08:41:49.911759521 +0000
@@ -6,8 +6,8 @@
   output logic         rst_out,
   input  logic         en_in,
   output logic         en_out,
-  input  logic [33:0]  settings_in,
-  output logic [33:0]  settings_out,
+  input  logic [34:0]  settings_in,
+  output logic [34:0]  settings_out,
 
   // interpolation windows from the strobe control
   input  logic         fx_valid,
diff -ru a/rtl/u_frame_sync.sv b/rtl/u_frame_sync.sv
--- a/rtl/u_frame_sync.sv	2026-12-25 08:41:49.903803890 +0000
+++ b/rtl/u_frame_sync.sv	2026-12-25 08:41:49.911921916 +0000
@@ -6,8 +6,8 @@
   output logic        rst_out,
   input  logic        en_in,
   output logic        en_out,
-  input  logic [33:0] settings_in,
-  output logic [33:0] settings_out,
+  input  logic [34:0] settings_in,
+  output logic [34:0] settings_out,
 
   input  logic        dr_valid,
   input  logic [47:0] dr_data,
diff -ru a/rtl/u_output.sv b/rtl/u_output.sv
--- a/rtl/u_output.sv	2026-12-25 08:41:49.903835799 +0000
+++ b/rtl/u_output.sv	2026-12-25 08:41:49.912118414 +0000
@@ -6,8 +6,8 @@
   output logic        rst_out,
   input  logic        en_in,
   output logic        en_out,
-  input  logic [33:0] settings_in,
-  output logic [33:0] settings_out,
+  input  logic [34:0] settings_in,
+  output logic [34:0] settings_out,
 
   input  logic        fs_valid,
   input  logic [47:0] fs_data,
diff -ru a/rtl/u_phase.sv b/rtl/u_phase.sv
--- a/rtl/u_phase.sv	2026-12-25 08:41:49.903858592 +0000
+++ b/rtl/u_phase.sv	2026-12-25 08:41:49.912219714 +0000
@@ -8,8 +8,8 @@
   output logic        rst_out,
   input  logic        en_in,
   output logic        en_out,
-  input  logic [33:0] settings_in,
-  output logic [33:0] settings_out,
+  input  logic [34:0] settings_in,
+  output logic [34:0] settings_out,
 
   // realigned symbol pairs
   input  logic        sym_valid,
diff -ru a/rtl/u_sample_delay.sv b/rtl/u_sample_delay.sv
--- a/rtl/u_sample_delay.sv	2026-12-25 08:41:49.903889170 +0000
+++ b/rtl/u_sample_delay.sv	2026-12-25 08:41:56.726504734 +0000
@@ -6,8 +6,8 @@
   output logic        rst_out,
   input  logic        en_in,
   output logic        en_out,
-  input  logic [33:0] settings_in,
-  output logic [33:0] settings_out,
+  input  logic [34:0] settings_in,
+  output logic [34:0] settings_out,
 
   // accepted words from the timing estimator
   input  logic        in_valid,
@@ -34,9 +34,11 @@
   logic        out_valid_q;
   logic [39:0] even_data;
   logic [39:0] odd_data;
+  logic        invert;
+  logic [79:0] conjugated;
 
   unit_control #(
-    .SETTINGS_WIDTH (34)
+    .SETTINGS_WIDTH (35)
   ) u_unit_control (
     .clk          (clk),
     .scan_en      (scan_en),
@@ -59,8 +61,25 @@
       in_valid_q <= in_valid & run;
   end
 
+  // Conjugate each sample when the spectrum is inverted
+  // Negating -512 overflows 10 bits, so it saturates to +511.
+  assign invert = settings_out[34];
+
+  always_comb begin
+    for (int k = 0; k < 4; k++) begin
+      conjugated[20*k +: 10] = in_data[20*k +: 10];
+      if (!invert) begin
+        conjugated[20*k+10 +: 10] = in_data[20*k+10 +: 10];
+      end else if (in_data[20*k+10 +: 10] == 10'h200) begin
+        conjugated[20*k+10 +: 10] = 10'h1FF;
+      end else begin
+        conjugated[20*k+10 +: 10] = -in_data[20*k+10 +: 10];
+      end
+    end
+  end
+
   always_ff @(posedge gclk) begin
-    in_data_q <= in_data;
+    in_data_q <= conjugated;
   end
 
   // Advance the write pointer on every written word
diff -ru a/rtl/u_strobe.sv b/rtl/u_strobe.sv
--- a/rtl/u_strobe.sv	2026-12-25 08:41:49.903914517 +0000
+++ b/rtl/u_strobe.sv	2026-12-25 08:41:49.912609605 +0000
@@ -6,8 +6,8 @@
   output logic         rst_out,
   input  logic         en_in,
   output logic         en_out,
-  input  logic [33:0]  settings_in,
-  output logic [33:0]  settings_out,
+  input  logic [34:0]  settings_in,
+  output logic [34:0]  settings_out,
 
   // delayed words
   input  logic         word_valid,
@@ -90,7 +90,7 @@
   logic               full_drop_q;
 
   unit_control #(
-    .SETTINGS_WIDTH (34)
+    .SETTINGS_WIDTH (35)
   ) u_unit_control (
     .clk          (clk),
     .scan_en      (scan_en),
diff -ru a/rtl/u_symbol_delay.sv b/rtl/u_symbol_delay.sv
--- a/rtl/u_symbol_delay.sv	2026-12-25 08:41:49.903942940 +0000
+++ b/rtl/u_symbol_delay.sv	2026-12-25 08:41:49.912774024 +0000
@@ -6,8 +6,8 @@
   output logic        rst_out,
   input  logic        en_in,
   output logic        en_out,
-  input  logic [33:0] settings_in,
-  output logic [33:0] settings_out,
+  input  logic [34:0] settings_in,
+  output logic [34:0] settings_out,
 
   // symbol pairs from the interpolator
   input  logic        wr_valid,
diff -ru a/rtl/u_timing.sv b/rtl/u_timing.sv
--- a/rtl/u_timing.sv	2026-12-25 08:41:49.903965693 +0000
+++ b/rtl/u_timing.sv	2026-12-25 08:41:49.912873149 +0000
@@ -6,8 +6,8 @@
   output logic        rst_out,
   input  logic        en_in,
   output logic        en_out,
-  input  logic [33:0] settings_in,
-  output logic [33:0] settings_out,
+  input  logic [34:0] settings_in,
+  output logic [34:0] settings_out,
 
   // sample input
   input  logic [79:0] s_axis_tdata,
@@ -123,7 +123,7 @@
   endfunction
 
   unit_control #(
-    .SETTINGS_WIDTH (34)
+    .SETTINGS_WIDTH (35)
   ) u_unit_control (
     .clk          (clk),
     .scan_en      (scan_en),
diff -ru a/rtl/unit_control.sv b/rtl/unit_control.sv
--- a/rtl/unit_control.sv	2026-12-25 08:41:49.903992974 +0000
+++ b/rtl/unit_control.sv	2026-12-25 08:41:49.913089485 +0000
@@ -1,6 +1,6 @@
 // Per-unit reset, enable and clock gate
 module unit_control #(
-  parameter int SETTINGS_WIDTH = 34
+  parameter int SETTINGS_WIDTH = 35
 ) (
   input  logic                      clk,
   input  logic                      scan_en,
