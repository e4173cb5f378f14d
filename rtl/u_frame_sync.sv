// Frame synchronization
module u_frame_sync (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_in,
  output logic        rst_out,
  input  logic        en_in,
  output logic        en_out,
  input  logic [34:0] settings_in,
  output logic [34:0] settings_out,

  input  logic        dr_valid,
  input  logic [47:0] dr_data,

  output logic        fs_valid,
  output logic [47:0] fs_data,
  output logic [1:0]  fs_keep,
  output logic [1:0]  fs_user,
  output logic        ev_marker,
  output logic        locked
);

  localparam logic [31:0] MARKER = 32'h1ACFFC1D;

  logic gclk;
  logic clear;
  logic run;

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

  logic        psk8;
  logic [5:0]  threshold;
  logic [15:0] frame_length;
  logic [3:0]  lock_misses;

  assign psk8         = settings_out[0];
  assign threshold    = settings_out[13:8];
  assign frame_length = settings_out[29:14];
  assign lock_misses  = settings_out[33:30];

  // Input register

  logic        in_valid_q;
  logic [47:0] in_data_q;

  always_ff @(posedge gclk) begin
    if (clear) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= dr_valid & run;
    end
  end

  always_ff @(posedge gclk) begin
    in_data_q <= dr_data;
  end

  // Hard decisions

  function automatic logic [2:0] decide(input logic [11:0] i, input logic [11:0] q, input logic mode8);
    logic [10:0] a;
    logic [10:0] b;
    logic        near_i_axis;
    logic        near_q_axis;
    a = i[11] ? 11'(-i) : i[10:0];
    b = q[11] ? 11'(-q) : q[10:0];
    near_i_axis = ({b, 7'd0} < 18'(a) * 18'd53);
    near_q_axis = ({a, 7'd0} < 18'(b) * 18'd53);
    if (!mode8) begin
      return {1'b0, q[11], q[11] ^ i[11]};
    end else if (near_i_axis) begin
      return i[11] ? 3'd4 : 3'd0;
    end else if (near_q_axis) begin
      return q[11] ? 3'd6 : 3'd2;
    end else if (!q[11]) begin
      return i[11] ? 3'd3 : 3'd1;
    end else begin
      return i[11] ? 3'd5 : 3'd7;
    end
  endfunction

  logic        decide_valid_q;
  logic [47:0] decide_data_q;
  logic [7:0]  decision0_q;
  logic [7:0]  decision1_q;

  always_ff @(posedge gclk) begin
    if (clear) begin
      decide_valid_q <= 1'b0;
    end else begin
      decide_valid_q <= in_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    decide_data_q <= in_data_q;
    decision0_q   <= 8'(1) << decide(in_data_q[11:0], in_data_q[23:12], psk8);
    decision1_q   <= 8'(1) << decide(in_data_q[35:24], in_data_q[47:36], psk8);
  end

  // One-hot decision history, newest in entry 0

  logic        window_valid_q;
  logic [47:0] window_data_q;
  logic [7:0]  history_q [33];

  // Clear the history at a start, so decisions from before it match no rotation.
  always_ff @(posedge gclk) begin
    if (clear) begin
      window_valid_q <= 1'b0;
      for (int k = 0; k < 33; k++) begin
        history_q[k] <= 8'd0;
      end
    end else begin
      window_valid_q <= decide_valid_q;
      if (decide_valid_q) begin
        history_q[0] <= decision1_q;
        history_q[1] <= decision0_q;
        for (int k = 2; k < 33; k++) begin
          history_q[k] <= history_q[k-2];
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    window_data_q <= decide_data_q;
  end

  // Marker match counts in groups of eight

  function automatic logic [3:0] count_ones(input logic [7:0] bits);
    logic [2:0] quad [2];
    for (int g = 0; g < 2; g++) begin
      quad[g] = 3'(bits[4*g]) + 3'(bits[4*g+1]) + 3'(bits[4*g+2]) + 3'(bits[4*g+3]);
    end
    return 4'(quad[0]) + 4'(quad[1]);
  endfunction

  logic [31:0] match [2][8];

  // Turn the point half a turn where the marker bit is set; symbol 1 ends its window at entry 0
  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int p = 0; p < 32; p++) begin
        for (int r = 0; r < 8; r++) begin
          if (!MARKER[p]) begin
            match[w][r][p] = history_q[p + 1 - w][r];
          end else if (psk8) begin
            match[w][r][p] = history_q[p + 1 - w][r ^ 4];
          end else begin
            match[w][r][p] = history_q[p + 1 - w][r ^ 2];
          end
        end
      end
    end
  end

  logic        partial_valid_q;
  logic [47:0] partial_data_q;
  logic [3:0]  partial_q [2][8][4];

  always_ff @(posedge gclk) begin
    if (clear) begin
      partial_valid_q <= 1'b0;
    end else begin
      partial_valid_q <= window_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    partial_data_q <= window_data_q;
    for (int w = 0; w < 2; w++) begin
      for (int r = 0; r < 8; r++) begin
        for (int g = 0; g < 4; g++) begin
          partial_q[w][r][g] <= count_ones(match[w][r][8*g +: 8]);
        end
      end
    end
  end

  logic        count_valid_q;
  logic [47:0] count_data_q;
  logic [5:0]  count_q [2][8];

  always_ff @(posedge gclk) begin
    if (clear) begin
      count_valid_q <= 1'b0;
    end else begin
      count_valid_q <= partial_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    count_data_q <= partial_data_q;
    for (int w = 0; w < 2; w++) begin
      for (int r = 0; r < 8; r++) begin
        count_q[w][r] <= (6'(partial_q[w][r][0]) + 6'(partial_q[w][r][1]))
                       + (6'(partial_q[w][r][2]) + 6'(partial_q[w][r][3]));
      end
    end
  end

  // Best rotation, lowest r on a tie

  logic [5:0] best_count [2];
  logic [2:0] best_rotation [2];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      logic [5:0] count1 [4];
      logic [1:0] rotation1 [4];
      logic [5:0] count2 [2];
      logic [1:0] rotation2 [2];
      for (int g = 0; g < 4; g++) begin
        if (count_q[w][2*g+1] > count_q[w][2*g]) begin
          count1[g]    = count_q[w][2*g+1];
          rotation1[g] = 2'(2*g+1);
        end else begin
          count1[g]    = count_q[w][2*g];
          rotation1[g] = 2'(2*g);
        end
      end
      for (int g = 0; g < 2; g++) begin
        if (count1[2*g+1] > count1[2*g]) begin
          count2[g]    = count1[2*g+1];
          rotation2[g] = {1'b1, rotation1[2*g+1][0]};
        end else begin
          count2[g]    = count1[2*g];
          rotation2[g] = {1'b0, rotation1[2*g][0]};
        end
      end
      if (count2[1] > count2[0]) begin
        best_count[w]    = count2[1];
        best_rotation[w] = {1'b1, rotation2[1]};
      end else begin
        best_count[w]    = count2[0];
        best_rotation[w] = {1'b0, rotation2[0]};
      end
    end
  end

  logic        hit_valid_q;
  logic [47:0] hit_data_q;
  logic [1:0]  hit_q;
  logic [1:0]  search_hit_q;
  logic [2:0]  found_q [2];

  always_ff @(posedge gclk) begin
    if (clear) begin
      hit_valid_q <= 1'b0;
    end else begin
      hit_valid_q <= count_valid_q;
    end
  end

  always_ff @(posedge gclk) begin
    hit_data_q <= count_data_q;
    // A search needs at least 24 matches whatever the threshold, because the marker's own
    // sidelobe reaches 21 one symbol before its end.
    for (int w = 0; w < 2; w++) begin
      hit_q[w]        <= (best_count[w] >= threshold);
      search_hit_q[w] <= (best_count[w] >= threshold) & (best_count[w] >= 6'd24);
      found_q[w]      <= best_rotation[w];
    end
  end

  // Frame lock and flywheel, symbol 0 then symbol 1

  logic        lock_q;
  logic [15:0] until_end_q;
  logic        end_now_q;
  logic        end_next_q;
  logic [3:0]  misses_q;
  logic [2:0]  rotation_q;
  logic        first_data_q;

  logic        at_end0;
  logic        take0;
  logic        miss0;
  logic        lose0;
  logic        lock0;
  logic        end0;
  logic [3:0]  misses0;
  logic [2:0]  rotation0;

  logic        at_end1;
  logic        take1;
  logic        miss1;
  logic        lose1;
  logic        lock1;
  logic        end1;
  logic [3:0]  misses1;
  logic [2:0]  rotation1;

  logic [15:0] until_end_next;
  logic [15:0] frame_less_one_q;
  logic [15:0] frame_less_two_q;
  logic        reload_clk;

  // Register the reload values, so the loop holds a single subtractor.
  // Their gate opens only while the unit is not running, because the settings hold from the cycle
  // before the first running cycle until the unit stops.
  clock_gate u_reload_gate (
    .clk         (gclk),
    .enable      (clear),
    .test_enable (scan_en),
    .gclk        (reload_clk)
  );

  always_ff @(posedge reload_clk) begin
    frame_less_one_q <= frame_length - 16'd1;
    frame_less_two_q <= frame_length - 16'd2;
  end

  // Compare the counter a cycle ahead, because a 16-bit compare in the loop misses timing.
  always_comb begin
    at_end0   = lock_q & end_now_q;
    take0     = (search_hit_q[0] & ~lock_q) | (hit_q[0] & at_end0);
    miss0     = at_end0 & ~hit_q[0];
    lose0     = miss0 & (misses_q + 4'd1 >= lock_misses);
    lock0     = take0 | (lock_q & ~lose0);
    end0      = take0 | at_end0;
    misses0   = take0 ? 4'd0 : (miss0 ? misses_q + 4'd1 : misses_q);
    rotation0 = take0 ? found_q[0] : rotation_q;

    at_end1   = lock0 & ~end0 & end_next_q;
    take1     = (search_hit_q[1] & ~lock0) | (hit_q[1] & at_end1);
    miss1     = at_end1 & ~hit_q[1];
    lose1     = miss1 & (misses0 + 4'd1 >= lock_misses);
    lock1     = take1 | (lock0 & ~lose1);
    end1      = take1 | at_end1;
    misses1   = take1 ? 4'd0 : (miss1 ? misses0 + 4'd1 : misses0);
    rotation1 = take1 ? found_q[1] : rotation0;

    if (end1) begin
      until_end_next = frame_less_one_q;
    end else if (end0) begin
      until_end_next = frame_less_two_q;
    end else begin
      until_end_next = until_end_q - 16'd2;
    end
  end

  logic        frame_valid_q;
  logic [47:0] frame_data_q;
  logic [1:0]  frame_keep_q;
  logic [1:0]  frame_user_q;
  logic [2:0]  frame_rotation_q [2];
  logic        ev_marker_q;

  always_ff @(posedge gclk) begin
    if (clear) begin
      frame_valid_q <= 1'b0;
      ev_marker_q   <= 1'b0;
      lock_q        <= 1'b0;
      until_end_q   <= 16'd0;
      end_now_q     <= 1'b0;
      end_next_q    <= 1'b0;
      misses_q      <= 4'd0;
      rotation_q    <= 3'd0;
      first_data_q  <= 1'b0;
    end else begin
      frame_valid_q <= hit_valid_q;
      ev_marker_q   <= hit_valid_q & (take0 | take1);
      if (hit_valid_q) begin
        lock_q       <= lock1;
        until_end_q  <= until_end_next;
        end_now_q    <= ~end0 & ~end1 & (until_end_q == 16'd2);
        end_next_q   <= ~end0 & ~end1 & (until_end_q == 16'd3);
        misses_q     <= misses1;
        rotation_q   <= rotation1;
        first_data_q <= end1 & lock1;
      end
    end
  end

  always_ff @(posedge gclk) begin
    frame_data_q        <= hit_data_q;
    frame_keep_q        <= {lock0, lock_q};
    frame_user_q        <= {end0 & lock0, first_data_q};
    frame_rotation_q[0] <= rotation_q;
    frame_rotation_q[1] <= rotation0;
  end

  assign ev_marker = ev_marker_q;
  assign locked    = lock_q;

  // Ambiguity rotation: 45-degree step, then quarter turns

  logic        tilt_valid_q;
  logic [47:0] tilt_data_q;
  logic [1:0]  tilt_keep_q;
  logic [1:0]  tilt_user_q;
  logic [1:0]  tilt_diagonal_q;
  logic [1:0]  tilt_quarters_q [2];
  logic [20:0] tilt_upper_q [2][2];
  logic [20:0] tilt_lower_q [2][2];

  always_ff @(posedge gclk) begin
    if (clear) begin
      tilt_valid_q <= 1'b0;
    end else begin
      tilt_valid_q <= frame_valid_q;
    end
  end

  // Multiply by 181 in two partial sums, since 2896 / 4096 = 181 / 256.
  always_ff @(posedge gclk) begin
    tilt_data_q <= frame_data_q;
    tilt_keep_q <= frame_keep_q;
    tilt_user_q <= frame_user_q;
    for (int s = 0; s < 2; s++) begin
      logic signed [20:0] i;
      logic signed [20:0] q;
      logic signed [20:0] term [2];
      i       = 21'(signed'(frame_data_q[24*s +: 12]));
      q       = 21'(signed'(frame_data_q[24*s + 12 +: 12]));
      term[0] = i + q;
      term[1] = q - i;
      tilt_diagonal_q[s]    <= psk8 & frame_rotation_q[s][0];
      tilt_quarters_q[s]    <= psk8 ? frame_rotation_q[s][2:1] : frame_rotation_q[s][1:0];
      for (int c = 0; c < 2; c++) begin
        tilt_upper_q[s][c] <= (term[c] <<< 7) + (term[c] <<< 5);
        tilt_lower_q[s][c] <= (term[c] <<< 4) + (term[c] <<< 2) + term[c] + 21'sd128;
      end
    end
  end

  logic        turn_valid_q;
  logic [47:0] turn_data_q;
  logic [1:0]  turn_keep_q;
  logic [1:0]  turn_user_q;
  logic [1:0]  turn_quarters_q [2];

  always_ff @(posedge gclk) begin
    if (clear) begin
      turn_valid_q <= 1'b0;
    end else begin
      turn_valid_q <= tilt_valid_q;
    end
  end

  // Round, saturate symmetrically and pick the tilted or the plain symbol
  always_ff @(posedge gclk) begin
    turn_keep_q <= tilt_keep_q;
    turn_user_q <= tilt_user_q;
    for (int s = 0; s < 2; s++) begin
      turn_quarters_q[s] <= tilt_quarters_q[s];
      for (int c = 0; c < 2; c++) begin
        logic signed [20:0] total;
        logic signed [12:0] scaled;
        logic        [11:0] limited;
        total  = signed'(tilt_upper_q[s][c]) + signed'(tilt_lower_q[s][c]);
        scaled = 13'(total >>> 8);
        if (scaled > 13'sd2047) begin
          limited = 12'd2047;
        end else if (scaled < -13'sd2047) begin
          limited = 12'(-13'sd2047);
        end else begin
          limited = scaled[11:0];
        end
        turn_data_q[24*s + 12*c +: 12] <= tilt_diagonal_q[s] ? limited : tilt_data_q[24*s + 12*c +: 12];
      end
    end
  end

  logic        out_valid_q;
  logic [47:0] out_data_q;
  logic [1:0]  out_keep_q;
  logic [1:0]  out_user_q;

  always_ff @(posedge gclk) begin
    if (clear) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= turn_valid_q;
    end
  end

  // Turn by quarters, each (I, Q) to (Q, -I)
  always_ff @(posedge gclk) begin
    out_keep_q <= turn_keep_q;
    out_user_q <= turn_user_q;
    for (int s = 0; s < 2; s++) begin
      logic [11:0] i;
      logic [11:0] q;
      i = turn_data_q[24*s +: 12];
      q = turn_data_q[24*s + 12 +: 12];
      case (turn_quarters_q[s])
        2'd0:    out_data_q[24*s +: 24] <= {q, i};
        2'd1:    out_data_q[24*s +: 24] <= {12'(-i), q};
        2'd2:    out_data_q[24*s +: 24] <= {12'(-q), 12'(-i)};
        default: out_data_q[24*s +: 24] <= {i, 12'(-q)};
      endcase
    end
  end

  assign fs_valid = out_valid_q;
  assign fs_data  = out_data_q;
  assign fs_keep  = out_keep_q;
  assign fs_user  = out_user_q;

endmodule
