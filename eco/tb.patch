--- a/tb/demod_lane_tb.sv	2026-12-25 09:45:02.474409405 +0000
+++ b/tb/demod_lane_tb.sv	2026-12-25 09:45:23.208818836 +0000
@@ -16,6 +16,7 @@
   localparam logic [7:0] ADDR_EMPTY_DROPS      = 8'h24;
   localparam logic [7:0] ADDR_FULL_DROPS       = 8'h28;
   localparam logic [7:0] ADDR_MARKERS          = 8'h2C;
+  localparam logic [7:0] ADDR_SPECTRUM_INVERT  = 8'h30;
 
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
@@ -52,6 +53,8 @@
   localparam int H_LEVEL             = 21;
   localparam int H_GAP_PERCENT       = 22;
   localparam int H_PHASE_ESTIMATES   = 23;
+  localparam int H_SPECTRUM_INVERT      = 24;
+  localparam int H_SPECTRUM_INVERT_READ = 25;
 
   // Starts, stops and resets, in core_clk cycles unless named cfg
   localparam int START_MARGIN      = 48;
@@ -136,6 +139,8 @@
   );
 
   // Run state
+  string   test_list;
+  string   test_names [$];
   string   test_name;
   int      seed;
   int      errors;
@@ -215,10 +220,10 @@
     end
     $readmemh({CASE_DIR, name, ".in.hex"}, stream, 0, case_lines - 1);
     if (case_pairs > 0) $readmemh({CASE_DIR, name, ".out.hex"}, expected, 0, case_pairs - 1);
-    $display("case %s: %0d words in %0d lines, %0d pairs expected, M = %0d, N = %0d, T = %0d, F = %0d, L = %0d, %0d%% random gaps, PHASE_ESTIMATES %0d",
+    $display("case %s: %0d words in %0d lines, %0d pairs expected, M = %0d, N = %0d, T = %0d, F = %0d, L = %0d, SPECTRUM_INVERT %0d, %0d%% random gaps, PHASE_ESTIMATES %0d",
              name, header[H_WORDS], case_lines, case_pairs, header[H_MODULATION_READ] != 0 ? 8 : 4,
-             header[H_WINDOW_READ], header[H_THRESHOLD_READ], header[H_FRAME_READ], header[H_LOCK_READ], gap_percent,
-             header[H_PHASE_ESTIMATES]);
+             header[H_WINDOW_READ], header[H_THRESHOLD_READ], header[H_FRAME_READ], header[H_LOCK_READ],
+             header[H_SPECTRUM_INVERT_READ], gap_percent, header[H_PHASE_ESTIMATES]);
   endtask
 
   function automatic string describe(logic [39:0] transfer);
@@ -671,7 +676,8 @@
   // ---------------------------------------------------------------------------
   // Lane control
 
-  task automatic configure_lane(bit write = 1'b1);
+  // A header without the SPECTRUM_INVERT fields reads 0 there, so older cases run unconjugated
+  task automatic configure_lane(bit write = 1'b1, bit write_invert = 1'b1);
     if (!write) begin
       $display("  settings already in the registers");
     end else if (header[H_WRITE_SETTINGS] == 0) begin
@@ -682,12 +688,14 @@
       axil_write(ADDR_MARKER_THRESHOLD, header[H_THRESHOLD]);
       axil_write(ADDR_FRAME_LENGTH, header[H_FRAME_LENGTH]);
       axil_write(ADDR_LOCK_MISSES, header[H_LOCK_MISSES]);
+      if (write_invert) axil_write(ADDR_SPECTRUM_INVERT, header[H_SPECTRUM_INVERT]);
     end
     expect_register(ADDR_MODULATION, header[H_MODULATION_READ], "MODULATION");
     expect_register(ADDR_WINDOW, header[H_WINDOW_READ], "WINDOW");
     expect_register(ADDR_MARKER_THRESHOLD, header[H_THRESHOLD_READ], "MARKER_THRESHOLD");
     expect_register(ADDR_FRAME_LENGTH, header[H_FRAME_READ], "FRAME_LENGTH");
     expect_register(ADDR_LOCK_MISSES, header[H_LOCK_READ], "LOCK_MISSES");
+    expect_register(ADDR_SPECTRUM_INVERT, header[H_SPECTRUM_INVERT_READ], "SPECTRUM_INVERT");
   endtask
 
   task automatic start_lane();
@@ -801,6 +809,7 @@
     expect_register(ADDR_MARKER_THRESHOLD, 32'd28, what);
     expect_register(ADDR_FRAME_LENGTH, 32'd1024, what);
     expect_register(ADDR_LOCK_MISSES, 32'd3, what);
+    expect_register(ADDR_SPECTRUM_INVERT, 32'd0, what);
     $display("  %s: settings read their reset values", what);
   endtask
 
@@ -1231,7 +1240,7 @@
     logic [1:0] write_response;
     logic [7:0] address;
     bit same_edge;
-    logic [7:0] unmapped [4] = '{8'h30, 8'h40, 8'h80, 8'hFC};
+    logic [7:0] unmapped [4] = '{8'h34, 8'h40, 8'h80, 8'hFC};
     logic [7:0] read_only [6] = '{ADDR_STATUS, ADDR_FORWARD_SLIPS, ADDR_BACKWARD_SLIPS, ADDR_EMPTY_DROPS,
                                    ADDR_FULL_DROPS, ADDR_MARKERS};
 
@@ -1333,6 +1342,293 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Spectrum inversion
+
+  logic [83:0] saved_lines [$];
+  logic [39:0] saved_pairs [$];
+
+  function automatic logic [79:0] conjugate(logic [79:0] word);
+    logic [9:0] q;
+    for (int k = 0; k < 4; k++) begin
+      q = word[20 * k + 10 +: 10];
+      word[20 * k + 10 +: 10] = q == 10'h200 ? 10'h1FF : 10'(-q);
+    end
+    return word;
+  endfunction
+
+  // Refuse a case whose header does not carry the setting that the run relies on
+  task automatic expect_case_setting(bit invert);
+    check(header[H_SPECTRUM_INVERT_READ] == 32'(invert),
+          $sformatf("case %s: SPECTRUM_INVERT reads %0d in the header, expected %0d", case_name,
+                    header[H_SPECTRUM_INVERT_READ], invert));
+  endtask
+
+  // Check that the loaded stream is the conjugate of the saved one, line by line
+  task automatic expect_conjugate_of_saved(string plain);
+    int changed;
+    changed = 0;
+    check(saved_lines.size() == case_lines,
+          $sformatf("%s: %0d lines, %s has %0d", case_name, case_lines, plain, saved_lines.size()));
+    for (int line = 0; line < case_lines && line < saved_lines.size(); line++) begin
+      if (stream[line][80] != saved_lines[line][80]) begin
+        fail($sformatf("%s: line %0d is a gap in one case and valid in %s", case_name, line, plain));
+        return;
+      end else if (!stream[line][80]) begin
+        continue;
+      end else if (stream[line][79:0] !== conjugate(saved_lines[line][79:0])) begin
+        fail($sformatf("%s: line %0d is not the conjugate of %s", case_name, line, plain));
+        return;
+      end else if (stream[line][79:0] !== saved_lines[line][79:0]) begin
+        changed++;
+      end
+    end
+    check(changed > 0, $sformatf("%s: the stream equals %s", case_name, plain));
+    $display("  %s: input is the conjugate of %s, %0d of %0d lines changed", case_name, plain, changed, case_lines);
+  endtask
+
+  // Compare the last run's transfers with the saved ones
+  task automatic expect_saved_transfers(string what);
+    check(received.size() == saved_pairs.size(),
+          $sformatf("%s: %0d transfers, %0d in the saved run", what, received.size(), saved_pairs.size()));
+    for (int i = 0; i < received.size() && i < saved_pairs.size(); i++) begin
+      if (received[i] !== saved_pairs[i]) begin
+        fail($sformatf("%s: transfer %0d differs from the saved run\n  saved    %s\n  received %s",
+                       what, i, describe(saved_pairs[i]), describe(received[i])));
+        return;
+      end
+    end
+    $display("  %s: all %0d transfers equal the saved run", what, received.size());
+  endtask
+
+  // Start, drive the loaded case and write SPECTRUM_INVERT halfway through
+  task automatic run_with_write(bit invert);
+    start_lane();
+    drive_lines(0, case_lines / 2);
+    axil_write(ADDR_SPECTRUM_INVERT, 32'(invert));
+    expect_register(ADDR_SPECTRUM_INVERT, 32'(invert), "SPECTRUM_INVERT written while running");
+    $display("  SPECTRUM_INVERT = %0d written at cycle %0d, halfway through the stream", invert, core_cycle);
+    drive_lines(case_lines / 2, case_lines);
+    wait_quiet(QUIET_CYCLES);
+    void'(compare_transfers($sformatf("%s, SPECTRUM_INVERT = %0d written mid-stream", case_name, invert), 1'b0));
+    check_counters(case_name);
+    stop_lane();
+  endtask
+
+  // The conjugated stream at 1 and the plain one at 0 give the same transfers
+  task automatic test_invert_pair(string name);
+    string plain;
+    plain = {name, "_plain"};
+    $display("%s: conjugated stream at SPECTRUM_INVERT = 1, then the plain stream at 0", name);
+    load_case(plain);
+    expect_case_setting(1'b0);
+    saved_lines.delete();
+    for (int line = 0; line < case_lines; line++) saved_lines.push_back(stream[line]);
+    load_case(name);
+    expect_case_setting(1'b1);
+    expect_conjugate_of_saved(plain);
+
+    run_case(name);
+    saved_pairs = received;
+    run_case(plain);
+    expect_saved_transfers(plain);
+  endtask
+
+  task automatic test_invert_running();
+    int differing;
+    longint enable_edge;
+
+    $display("SPECTRUM_INVERT written while running takes effect at the next start");
+    load_case("invert_qpsk");
+    expect_case_setting(1'b1);
+    saved_pairs.delete();
+    for (int i = 0; i < case_pairs; i++) saved_pairs.push_back(expected[i]);
+    load_case("invert_pending");
+    expect_case_setting(1'b0);
+    differing = 0;
+    for (int i = 0; i < case_pairs && i < saved_pairs.size(); i++)
+      if (expected[i] !== saved_pairs[i]) differing++;
+    check(differing > 0, "invert_pending: expected transfers equal those of invert_qpsk");
+    $display("  invert_pending and invert_qpsk differ in %0d of %0d expected transfers", differing, case_pairs);
+
+    $display("  started at 0, set to 1 mid-stream");
+    configure_lane();
+    run_with_write(1'b1);
+
+    $display("  restarted at 1, cleared mid-stream");
+    load_case("invert_qpsk");
+    configure_lane(1'b0);
+    run_with_write(1'b0);
+
+    // The second write completes cfg_clk cycles after ENABLE is taken into the core, so it misses the copy
+    $display("  restarted at 0, set to 1 in the write right after ENABLE");
+    load_case("invert_pending");
+    configure_lane(1'b0);
+    open_segment();
+    axil_write(ADDR_CTRL, 32'd1);
+    enable_edge = write_edge;
+    axil_write(ADDR_SPECTRUM_INVERT, 32'd1);
+    $display("  ENABLE write accepted at cfg edge %0d, SPECTRUM_INVERT write at cfg edge %0d", enable_edge, write_edge);
+    wait_core(START_MARGIN);
+    drive_lines(0, case_lines);
+    wait_quiet(QUIET_CYCLES);
+    void'(compare_transfers("invert_pending, SPECTRUM_INVERT = 1 written right after ENABLE", 1'b0));
+    check_counters("invert_pending");
+    stop_lane();
+
+    $display("  restarted with the register at 1");
+    run_case("invert_qpsk", 1'b0);
+  endtask
+
+  task automatic test_invert_reset();
+    $display("core reset alone, mid-traffic at SPECTRUM_INVERT = 1");
+    load_case("invert_qpsk");
+    expect_case_setting(1'b1);
+    configure_lane();
+    start_lane();
+    cut_by_core_reset(case_lines * 2 / 3, 1'b0);
+    void'(compare_transfers("invert_qpsk cut by the core reset", 1'b1));
+    $display("  the lane restarts with ENABLE set, the stream again from edge %0d after the reset", RESET_TO_SAMPLE);
+    open_segment();
+    fork
+      expect_register(ADDR_SPECTRUM_INVERT, 32'd1, "first access after the core reset");
+      drive_from_edge(core_reset_first_edge + CORE_RESET_CYCLES + RESET_TO_SAMPLE);
+    join
+    wait_quiet(QUIET_CYCLES);
+    void'(compare_transfers("invert_qpsk after the core reset", 1'b0));
+    check_counters("invert_qpsk");
+    stop_lane();
+    expect_register(ADDR_SPECTRUM_INVERT, 32'd1, "after the core reset and a stop");
+
+    $display("configuration reset alone, mid-traffic at SPECTRUM_INVERT = 1");
+    start_lane();
+    fork
+      drive_lines(0, case_lines);
+      begin
+        wait_core(case_lines / 2);
+        cfg_reset_then_access("first access after the configuration reset");
+      end
+    join
+    wait_core(STOP_MARGIN);
+    close_segment();
+    void'(compare_transfers("invert_qpsk cut by the configuration reset", 1'b1));
+    expect_running(1'b0, "after the configuration reset");
+
+    // Write every other setting, so that only the reset leaves SPECTRUM_INVERT at 0
+    $display("  the next start runs unconjugated");
+    load_case("invert_pending");
+    expect_case_setting(1'b0);
+    configure_lane(1'b1, 1'b0);
+    run_case("invert_pending", 1'b0);
+
+    $display("both resets together, mid-traffic at SPECTRUM_INVERT = 1");
+    load_case("invert_qpsk");
+    configure_lane();
+    start_lane();
+    cut_by_core_reset(case_lines * 3 / 4, 1'b1);
+    check_reset_values("first access after both resets");
+    void'(compare_transfers("invert_qpsk cut by both resets", 1'b1));
+    drive_garbage(200);
+    load_case("invert_pending");
+    configure_lane(1'b1, 1'b0);
+    run_case("invert_pending", 1'b0);
+  endtask
+
+  task automatic test_invert_register();
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [7:0] address;
+
+    $display("SPECTRUM_INVERT reset value, read-back and byte strobes");
+    expect_register(ADDR_SPECTRUM_INVERT, 32'd0, "SPECTRUM_INVERT after reset");
+    write_and_expect(ADDR_SPECTRUM_INVERT, 32'd1, 4'hF, 32'd1, "SPECTRUM_INVERT 1");
+    write_and_expect(ADDR_SPECTRUM_INVERT, 32'hFFFF_FFFE, 4'hF, 32'd0, "SPECTRUM_INVERT FFFFFFFE");
+    write_and_expect(ADDR_SPECTRUM_INVERT, 32'hFFFF_FFFF, 4'hF, 32'd1, "SPECTRUM_INVERT FFFFFFFF");
+    write_and_expect(ADDR_SPECTRUM_INVERT, 32'd2, 4'hF, 32'd0, "SPECTRUM_INVERT 2");
+    write_and_expect(ADDR_SPECTRUM_INVERT, 32'd1, 4'b0000, 32'd0, "SPECTRUM_INVERT no strobes");
+    write_and_expect(ADDR_SPECTRUM_INVERT, 32'hFFFF_FFFF, 4'b1110, 32'd0, "SPECTRUM_INVERT upper strobes");
+    write_and_expect(ADDR_SPECTRUM_INVERT, 32'h0000_0001, 4'b0001, 32'd1, "SPECTRUM_INVERT low strobe");
+    write_and_expect(ADDR_SPECTRUM_INVERT, 32'hFFFF_FF00, 4'b1111, 32'd0, "SPECTRUM_INVERT bit 0 clear");
+    write_and_expect(ADDR_SPECTRUM_INVERT, 32'd1, 4'hF, 32'd1, "SPECTRUM_INVERT 1 again");
+
+    $display("the other registers are unchanged, and the lane stays stopped");
+    expect_register(ADDR_CTRL, 32'd0, "CTRL with SPECTRUM_INVERT set");
+    expect_register(ADDR_MODULATION, 32'd0, "MODULATION with SPECTRUM_INVERT set");
+    expect_register(ADDR_WINDOW, 32'd32, "WINDOW with SPECTRUM_INVERT set");
+    expect_register(ADDR_MARKER_THRESHOLD, 32'd28, "MARKER_THRESHOLD with SPECTRUM_INVERT set");
+    expect_register(ADDR_FRAME_LENGTH, 32'd1024, "FRAME_LENGTH with SPECTRUM_INVERT set");
+    expect_register(ADDR_LOCK_MISSES, 32'd3, "LOCK_MISSES with SPECTRUM_INVERT set");
+    check_cleared_core("with SPECTRUM_INVERT set", 0);
+
+    $display("writes to every other register leave SPECTRUM_INVERT as it is");
+    check_clamps();
+    axil_write_timed(ADDR_MARKERS, 32'hFFFF_FFFF, 4'hF, response, 0, 0, 0);
+    check(response == OKAY, $sformatf("write of read-only %02h: response %0d", ADDR_MARKERS, response));
+    expect_register(ADDR_SPECTRUM_INVERT, 32'd1, "after writes to the other registers");
+    axil_write(ADDR_SPECTRUM_INVERT, 32'd0);
+
+    $display("addresses next to SPECTRUM_INVERT give SLVERR, read zero and change nothing");
+    for (int offset = 1; offset <= 4; offset++) begin
+      address = ADDR_SPECTRUM_INVERT + 8'(offset);
+      axil_read_timed(address, data, response, 0, 0);
+      check(response == SLVERR && data == 32'd0,
+            $sformatf("read of %02h: response %0d data %08h", address, response, data));
+      axil_write_timed(address, 32'hFFFF_FFFF, 4'hF, response, 0, 0, 0);
+      check(response == SLVERR, $sformatf("write of %02h: response %0d", address, response));
+    end
+    expect_register(ADDR_SPECTRUM_INVERT, 32'd0, "after writes next to SPECTRUM_INVERT");
+
+    $display("configuration reset returns SPECTRUM_INVERT to 0");
+    axil_write(ADDR_SPECTRUM_INVERT, 32'd1);
+    cfg_reset_then_access("first access after the configuration reset");
+
+    $display("core reset keeps SPECTRUM_INVERT");
+    axil_write(ADDR_SPECTRUM_INVERT, 32'd1);
+    fork
+      core_reset_pulse(2 * CORE_RESET_CYCLES);
+      begin
+        wait_core(CORE_RESET_CYCLES);
+        expect_register(ADDR_SPECTRUM_INVERT, 32'd1, "during the core reset");
+      end
+    join
+    expect_register(ADDR_SPECTRUM_INVERT, 32'd1, "first access after the core reset");
+  endtask
+
+  // Count the samples of the loaded stream with the given Q
+  function automatic int count_q(logic [9:0] value);
+    int count;
+    count = 0;
+    for (int line = 0; line < case_lines; line++)
+      if (stream[line][80])
+        for (int k = 0; k < 4; k++)
+          if (stream[line][20 * k + 10 +: 10] == value) count++;
+    return count;
+  endfunction
+
+  task automatic test_invert_saturate();
+    int clipped;
+    $display("overdriven stream, conjugated with Q = -512 saturated to +511, at SPECTRUM_INVERT = 1");
+    load_case("invert_clipped");
+    saved_lines.delete();
+    for (int line = 0; line < case_lines; line++) saved_lines.push_back(stream[line]);
+    load_case("invert_saturate");
+    expect_case_setting(1'b1);
+    expect_conjugate_of_saved("invert_clipped");
+    clipped = count_q(10'h1FF);
+    check(clipped > 0, "invert_saturate: no sample with Q = +511 in the stream");
+    $display("  %0d samples with Q = +511 in the stream", clipped);
+    run_case("invert_saturate");
+
+    // The lane must saturate these at its own conjugation, and the timing estimator must still read -512
+    $display("the same stream as received, with Q = -512 at SPECTRUM_INVERT = 1");
+    load_case("invert_clipped");
+    expect_case_setting(1'b1);
+    clipped = count_q(10'h200);
+    check(clipped > 0, "invert_clipped: no sample with Q = -512 in the stream");
+    $display("  %0d samples with Q = -512 in the stream", clipped);
+    run_case("invert_clipped");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Sustained workload
 
   task automatic test_workload();
@@ -1373,6 +1669,64 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Test lists
+
+  // An empty name between commas is kept, so that it fails as an unknown test
+  function automatic void split_test_list(string list);
+    int first;
+    first = 0;
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list[i] == ",") begin
+        test_names.push_back(list.substr(first, i - 1));
+        first = i + 1;
+      end
+    end
+  endfunction
+
+  task automatic run_test(string name);
+    case (name)
+      "R2":              test_modulations();
+      "window":          test_window();
+      "slips":           test_slips();
+      "frame":           test_frame();
+      "R1":              test_r1();
+      "R5":              test_r5();
+      "R6":              test_r6();
+      "R7":              test_r7();
+      "resets":          test_resets();
+      "axil":            test_axil();
+      "R11":             test_r11();
+      "workload":        test_workload();
+      "invert_qpsk":     test_invert_pair("invert_qpsk");
+      "invert_psk8":     test_invert_pair("invert_psk8");
+      "invert_running":  test_invert_running();
+      "invert_reset":    test_invert_reset();
+      "invert_register": test_invert_register();
+      "invert_saturate": test_invert_saturate();
+      default:           fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // Wait for a core_clk falling edge at which cfg_clk has the given level
+  task automatic wait_cfg_level(bit level);
+    do @(negedge core_clk); while (cfg_clk !== level);
+  endtask
+
+  // Every test was written to start alone, from both resets at time 0. A later test of a list gets the
+  // same start: both resets at the clock phase of time 0, the settings and counters checked at their
+  // reset values, and its first step at the phase that it has in a run of its own.
+  task automatic restart_for_next_test();
+    close_segment();
+    stale_count = 0;
+    s_axis_tvalid = 1'b0;
+    wait_cfg_level(1'b0);
+    reset_both();
+    check_reset_values("before the next test");
+    check_cleared_core("before the next test", 0);
+    wait_cfg_level(1'b1);
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
 
   initial begin
@@ -1402,31 +1756,30 @@
     s_axil_rready = 1'b0;
     scan_en = 1'b0;
     scan_in = '0;
-    if (!$value$plusargs("test=%s", test_name)) test_name = "R2";
+    if (!$value$plusargs("test=%s", test_list)) test_list = "R2";
+    split_test_list(test_list);
     if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
-    $display("test %s, core_clk period %0d ps, cfg_clk period %0d ps", test_name, period_ps, 2 * period_ps);
+    $display("test %s, core_clk period %0d ps, cfg_clk period %0d ps", test_list, period_ps, 2 * period_ps);
 
     // The resets run takes its own path out of the random start
-    if (test_name != "resets") reset_both();
+    if (test_names[0] != "resets") reset_both();
     wait_core(8);
 
-    case (test_name)
-      "R2":          test_modulations();
-      "window":      test_window();
-      "slips":       test_slips();
-      "frame":       test_frame();
-      "R1":          test_r1();
-      "R5":          test_r5();
-      "R6":          test_r6();
-      "R7":          test_r7();
-      "resets":      test_resets();
-      "axil":        test_axil();
-      "R11":         test_r11();
-      "workload":    test_workload();
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+    // Run the listed tests in turn
+    foreach (test_names[i]) begin
+      int errors_before;
+      test_name = test_names[i];
+      if (test_names.size() > 1) begin
+        $display("test %s, %0d of %0d", test_name, i + 1, test_names.size());
+        if (i > 0) restart_for_next_test();
+      end
+      errors_before = errors;
+      run_test(test_name);
+      wait_core(16);
+      if (test_names.size() > 1)
+        $display("test %s finished with %0d errors", test_name, errors - errors_before);
+    end
 
-    wait_core(16);
     $display("FIGURE cycles %0d", core_cycle);
     if (errors == 0) $display("BENCH PASS");
     else $display("BENCH FAIL (%0d errors)", errors);
