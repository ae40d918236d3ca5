// Contour decoder

module ras_contour_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [1:0]   in_type,
  input  logic [127:0] in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_kind,
  output logic         out_last,
  output logic [67:0]  out_cx,
  output logic [75:0]  out_cy,
  output logic [2:0]   out_k,
  output logic         out_winding,
  output logic [3:0]   out_cfg_hop,
  output logic [7:0]   out_cfg_gain,

  output logic         drop_contract,
  output logic         idle
);

  localparam logic [1:0] TYPE_BSPLINE = 2'd0;
  localparam logic [1:0] TYPE_BEZIER  = 2'd1;
  localparam logic [1:0] TYPE_CONFIG  = 2'd2;
  localparam logic [1:0] TYPE_MARKER  = 2'd3;

  localparam logic [1:0] KIND_CURVE  = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;

  localparam logic [7:0] REGISTER_GAIN = 8'd1;

  localparam logic [19:0] X_LIMIT = 20'd65536;
  localparam logic signed [20:0] MOVE_LIMIT = 21'sd2048;

  // Input skid

  logic         skid_valid;
  logic [1:0]   skid_type;
  logic [127:0] skid_data;
  logic         entry_valid;
  logic [1:0]   entry_type;
  logic [127:0] entry_data;

  logic         s1_valid;
  logic         s1_free;
  logic         s1_load;

  assign in_ready = !skid_valid;
  assign entry_valid = skid_valid || in_valid;
  assign entry_type = skid_valid ? skid_type : in_type;
  assign entry_data = skid_valid ? skid_data : in_data;
  assign s1_load = entry_valid && s1_free;

  // Park a transfer that arrives while stage 1 is blocked
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (s1_free) begin
      skid_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_ready) begin
      skid_type <= in_type;
      skid_data <= in_data;
    end
  end

  // Stage 1: register the entry before any arithmetic, since the skid select fans out to every bit

  logic [1:0]   s1_type;
  logic [127:0] s1_data;
  logic [63:0]  s1_x;
  logic [63:0]  s1_y;

  always_ff @(posedge clk) begin
    if (s1_load) begin
      s1_type <= entry_type;
      s1_data <= entry_data;
    end
  end

  // Gather each axis of the four points
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      s1_x[16*index +: 16] = s1_data[32*index +: 16];
      s1_y[16*index +: 16] = s1_data[32*index + 16 +: 16];
    end
  end

  // Stages 2 to 4: widen to 1/256 px (truncation point T1)

  logic [79:0] widened_x;
  logic [79:0] widened_y;
  logic        s2_valid;
  logic        s2_free;
  logic        s2_load;
  logic        s3_valid;
  logic        s3_free;
  logic        s3_load;
  logic        s4_valid;
  logic        s4_free;
  logic        s4_load;

  ras_decoder_widen u_widen_x (
    .clk           (clk),
    .load_dividend (s2_load),
    .load_partial  (s3_load),
    .load_point    (s4_load),
    .bspline       (s1_type == TYPE_BSPLINE),
    .coordinate    (s1_x),
    .widened       (widened_x)
  );

  ras_decoder_widen u_widen_y (
    .clk           (clk),
    .load_dividend (s2_load),
    .load_partial  (s3_load),
    .load_point    (s4_load),
    .bspline       (s1_type == TYPE_BSPLINE),
    .coordinate    (s1_y),
    .widened       (widened_y)
  );

  // Decode configuration fields next to the records
  logic [1:0] s2_type;
  logic       s2_cfg_bad;
  logic [3:0] s2_cfg_hop;
  logic [7:0] s2_cfg_gain;
  logic       s1_every;
  logic [3:0] s1_tile;

  assign s1_every = s1_data[12];
  assign s1_tile = s1_data[11:8];

  always_ff @(posedge clk) begin
    if (s2_load) begin
      s2_type <= s1_type;
      s2_cfg_bad <= (s1_data[7:0] != REGISTER_GAIN) || (!s1_every && s1_tile[3]);
      s2_cfg_hop <= s1_every ? 4'd15 : s1_tile;
      s2_cfg_gain <= s1_data[23:16];
    end
  end

  logic [1:0] s3_type;
  logic       s3_cfg_bad;
  logic [3:0] s3_cfg_hop;
  logic [7:0] s3_cfg_gain;

  always_ff @(posedge clk) begin
    if (s3_load) begin
      s3_type <= s2_type;
      s3_cfg_bad <= s2_cfg_bad;
      s3_cfg_hop <= s2_cfg_hop;
      s3_cfg_gain <= s2_cfg_gain;
    end
  end

  logic [1:0] s4_type;
  logic       s4_cfg_bad;
  logic [3:0] s4_cfg_hop;
  logic [7:0] s4_cfg_gain;

  always_ff @(posedge clk) begin
    if (s4_load) begin
      s4_type <= s3_type;
      s4_cfg_bad <= s3_cfg_bad;
      s4_cfg_hop <= s3_cfg_hop;
      s4_cfg_gain <= s3_cfg_gain;
    end
  end

  // Stage 5: measure the moves between points and the rows against the open band

  logic signed [19:0] s4_x [4];
  logic signed [19:0] s4_y [4];
  logic [5:0]         open_band;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      s4_x[index] = widened_x[20*index +: 20];
      s4_y[index] = widened_y[20*index +: 20];
    end
  end

  logic               s5_valid;
  logic               s5_free;
  logic               s5_load;
  logic [1:0]         s5_type;
  logic               s5_cfg_bad;
  logic [3:0]         s5_cfg_hop;
  logic [7:0]         s5_cfg_gain;
  logic               s5_horizontal;
  logic               s5_in_frame;
  logic [3:0]         s5_after_open;
  logic [10:0]        s5_offset [4];
  logic signed [19:0] s5_x [4];
  logic signed [19:0] s5_y [4];
  logic signed [20:0] s5_move_x [3];
  logic signed [20:0] s5_move_y [3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_band <= 6'd0;
    end else if (s5_load && s4_type == TYPE_MARKER) begin
      open_band <= open_band + 6'd1;
    end
  end

  // Take the rows as offsets from the open band's first row, modulo the frame
  always_ff @(posedge clk) begin
    if (s5_load) begin
      s5_type <= s4_type;
      s5_cfg_bad <= s4_cfg_bad;
      s5_cfg_hop <= s4_cfg_hop;
      s5_cfg_gain <= s4_cfg_gain;
      s5_horizontal <= (s4_y[0] == s4_y[1]) && (s4_y[1] == s4_y[2]) && (s4_y[2] == s4_y[3]);
      s5_in_frame <= !s4_x[0][19] && !s4_y[0][19] && (s4_x[0] <= X_LIMIT)
                  && !s4_x[1][19] && !s4_y[1][19] && (s4_x[1] <= X_LIMIT)
                  && !s4_x[2][19] && !s4_y[2][19] && (s4_x[2] <= X_LIMIT)
                  && !s4_x[3][19] && !s4_y[3][19] && (s4_x[3] <= X_LIMIT);
      for (int index = 0; index < 4; index++) begin
        s5_after_open[index] <= s4_y[index][18:13] >= open_band;
        s5_offset[index] <= s4_y[index][18:8] - {open_band, 5'd0};
        s5_x[index] <= s4_x[index];
        s5_y[index] <= s4_y[index];
      end
      for (int index = 0; index < 3; index++) begin
        s5_move_x[index] <= 21'(s4_x[index + 1]) - 21'(s4_x[index]);
        s5_move_y[index] <= 21'(s4_y[index + 1]) - 21'(s4_y[index]);
      end
    end
  end

  // Stage 6: check the contract and decide whether the record needs halving

  logic in_window;
  logic one_side;
  logic rising;
  logic falling;
  logic near;
  logic s5_record;

  assign s5_record = !s5_type[1];

  // The offsets must stay under 256 rows, which also rejects rows above the open band. While the
  // window wraps past the frame's last row, all rows must lie on one side of it, or the record
  // would span the whole frame.
  assign in_window = (s5_offset[0] < 11'd256) && (s5_offset[1] < 11'd256)
                  && (s5_offset[2] < 11'd256) && (s5_offset[3] < 11'd256);
  assign one_side = (s5_after_open == 4'b1111) || (s5_after_open == 4'b0000);

  // Find an ordinary record: y-monotone with moves of at most 2048 on both axes
  always_comb begin
    rising = 1'b1;
    falling = 1'b1;
    near = 1'b1;
    for (int index = 0; index < 3; index++) begin
      rising = rising && !s5_move_y[index][20];
      falling = falling && (s5_move_y[index] <= 0);
      near = near && (s5_move_x[index] <= MOVE_LIMIT) && (s5_move_x[index] >= -MOVE_LIMIT)
                  && (s5_move_y[index] <= MOVE_LIMIT) && (s5_move_y[index] >= -MOVE_LIMIT);
    end
  end

  logic        s6_valid;
  logic        s6_free;
  logic        s6_load;
  logic        s6_drop;
  logic        s6_contract;
  logic        s6_ordinary;
  logic [1:0]  s6_type;
  logic [3:0]  s6_cfg_hop;
  logic [7:0]  s6_cfg_gain;
  logic [67:0] s6_x;
  logic [75:0] s6_y;

  // Only in-contract records move on, so the points fit their unsigned widths
  always_ff @(posedge clk) begin
    if (s6_load) begin
      s6_type <= s5_type;
      s6_cfg_hop <= s5_cfg_hop;
      s6_cfg_gain <= s5_cfg_gain;
      s6_ordinary <= (rising || falling) && near;
      if (s5_record) begin
        s6_drop <= s5_horizontal || !(s5_in_frame && in_window && one_side);
        s6_contract <= !s5_horizontal && !(s5_in_frame && in_window && one_side);
      end else begin
        s6_drop <= (s5_type == TYPE_CONFIG) && s5_cfg_bad;
        s6_contract <= (s5_type == TYPE_CONFIG) && s5_cfg_bad;
      end
      for (int index = 0; index < 4; index++) begin
        s6_x[17*index +: 17] <= s5_x[index][16:0];
        s6_y[19*index +: 19] <= s5_y[index][18:0];
      end
    end
  end

  // Halving step: records that are not ordinary become pieces in curve order

  logic        s6_record;
  logic        halve_take;
  logic        halve_busy;
  logic        piece_valid;
  logic        piece_ready;
  logic [67:0] piece_x;
  logic [75:0] piece_y;
  logic        s6_pass;

  assign s6_record = !s6_type[1];
  assign halve_take = s6_valid && !s6_drop && s6_record && !s6_ordinary && !halve_busy;

  ras_decoder_halve u_halve (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .take        (halve_take),
    .record_x    (s6_x),
    .record_y    (s6_y),
    .busy        (halve_busy),
    .piece_valid (piece_valid),
    .piece_ready (piece_ready),
    .piece_x     (piece_x),
    .piece_y     (piece_y)
  );

  // Stage 7: orient each piece top to bottom, and add pairs of points for the split

  logic        s7_valid;
  logic        s7_free;
  logic        s7_load;
  logic [1:0]  entry6_type;
  logic [16:0] entry6_x [4];
  logic [18:0] entry6_y [4];
  logic        reverse;
  logic        flat;
  logic [17:0] x_pair01;
  logic [17:0] x_pair12;
  logic [17:0] x_pair23;
  logic [19:0] y_pair01;
  logic [19:0] y_pair12;
  logic [19:0] y_pair23;

  // Pieces go first, and ordinary items wait until the halving step is done
  assign s6_pass = s6_valid && !s6_drop && !(s6_record && !s6_ordinary) && !halve_busy;
  assign piece_ready = s7_free;
  assign s7_load = (piece_valid || s6_pass) && s7_free;
  assign entry6_type = piece_valid ? TYPE_BEZIER : s6_type;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      entry6_x[index] = piece_valid ? piece_x[17*index +: 17] : s6_x[17*index +: 17];
      entry6_y[index] = piece_valid ? piece_y[19*index +: 19] : s6_y[19*index +: 19];
    end
  end

  assign reverse = entry6_y[0] > entry6_y[3];
  assign flat = (entry6_y[0] == entry6_y[1]) && (entry6_y[1] == entry6_y[2]) && (entry6_y[2] == entry6_y[3]);

  assign x_pair01 = 18'(entry6_x[0]) + 18'(entry6_x[1]);
  assign x_pair12 = 18'(entry6_x[1]) + 18'(entry6_x[2]);
  assign x_pair23 = 18'(entry6_x[2]) + 18'(entry6_x[3]);
  assign y_pair01 = 20'(entry6_y[0]) + 20'(entry6_y[1]);
  assign y_pair12 = 20'(entry6_y[1]) + 20'(entry6_y[2]);
  assign y_pair23 = 20'(entry6_y[2]) + 20'(entry6_y[3]);

  logic [1:0]  s7_type;
  logic [3:0]  s7_cfg_hop;
  logic [7:0]  s7_cfg_gain;
  logic        s7_flat;
  logic        s7_winding;
  logic [16:0] s7_x [4];
  logic [18:0] s7_y [4];
  logic [17:0] s7_x_pair01;
  logic [17:0] s7_x_pair12;
  logic [17:0] s7_x_pair23;
  logic [19:0] s7_y_pair01;
  logic [19:0] s7_y_pair12;
  logic [19:0] s7_y_pair23;

  always_ff @(posedge clk) begin
    if (s7_load) begin
      s7_type <= entry6_type;
      s7_cfg_hop <= s6_cfg_hop;
      s7_cfg_gain <= s6_cfg_gain;
      s7_flat <= flat;
      s7_winding <= reverse;
      for (int index = 0; index < 4; index++) begin
        s7_x[index] <= reverse ? entry6_x[3 - index] : entry6_x[index];
        s7_y[index] <= reverse ? entry6_y[3 - index] : entry6_y[index];
      end
      s7_x_pair01 <= x_pair01;
      s7_x_pair12 <= x_pair12;
      s7_x_pair23 <= x_pair23;
      s7_y_pair01 <= y_pair01;
      s7_y_pair12 <= y_pair12;
      s7_y_pair23 <= y_pair23;
    end
  end

  // Stage 8: step count and the split's sums

  logic signed [19:0] dx [3];
  logic signed [19:0] dy [3];
  logic [4:0]         exceeds;
  logic [2:0]         step_exponent;
  logic [17:0]        x_sum01;
  logic [17:0]        x_sum23;
  logic [19:0]        y_sum01;
  logic [19:0]        y_sum23;
  logic [18:0]        x_first_three;
  logic [18:0]        x_last_three;
  logic [20:0]        y_first_three;
  logic [20:0]        y_last_three;

  // Differences between neighbouring points
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      dx[index] = 20'(s7_x[index + 1]) - 20'(s7_x[index]);
      dy[index] = 20'(s7_y[index + 1]) - 20'(s7_y[index]);
    end
  end

  // Count the step exponent thresholds 64 << j that a control move exceeds
  always_comb begin
    for (int level = 0; level < 5; level++) begin
      exceeds[level] = 1'b0;
      for (int index = 0; index < 3; index++) begin
        exceeds[level] = exceeds[level]
                         || (dx[index] > (20'sd64 <<< level))
                         || (dx[index] < -(20'sd64 <<< level))
                         || (dy[index] > (20'sd64 <<< level));
      end
    end
  end

  always_comb begin
    if (exceeds[4]) begin
      step_exponent = 3'd5;
    end else if (exceeds[3]) begin
      step_exponent = 3'd4;
    end else if (exceeds[2]) begin
      step_exponent = 3'd3;
    end else if (exceeds[1]) begin
      step_exponent = 3'd2;
    end else if (exceeds[0]) begin
      step_exponent = 3'd1;
    end else begin
      step_exponent = 3'd0;
    end
  end

  logic        s7_record;
  logic        s8_valid;
  logic        s8_free;
  logic        s8_load;
  logic        s8_drop;
  logic [1:0]  s8_type;
  logic [3:0]  s8_cfg_hop;
  logic [7:0]  s8_cfg_gain;
  logic        s8_winding;
  logic [2:0]  s8_k;
  logic [16:0] s8_x [4];
  logic [18:0] s8_y [4];
  logic [17:0] s8_x_sum01;
  logic [17:0] s8_x_sum23;
  logic [18:0] s8_x_left;
  logic [18:0] s8_x_right;
  logic [19:0] s8_y_sum01;
  logic [19:0] s8_y_sum23;
  logic [20:0] s8_y_left;
  logic [20:0] s8_y_right;

  assign s7_record = !s7_type[1];

  // Swap the outer pairs of a reversed piece, whose inner and end pairs stay
  assign x_sum01 = s7_winding ? s7_x_pair23 : s7_x_pair01;
  assign x_sum23 = s7_winding ? s7_x_pair01 : s7_x_pair23;
  assign y_sum01 = s7_winding ? s7_y_pair23 : s7_y_pair01;
  assign y_sum23 = s7_winding ? s7_y_pair01 : s7_y_pair23;

  // Add before the swap, so that the winding's fan-out runs beside the adders
  assign x_first_three = 19'(s7_x_pair01) + 19'(s7_x_pair12);
  assign x_last_three = 19'(s7_x_pair12) + 19'(s7_x_pair23);
  assign y_first_three = 21'(s7_y_pair01) + 21'(s7_y_pair12);
  assign y_last_three = 21'(s7_y_pair12) + 21'(s7_y_pair23);

  always_ff @(posedge clk) begin
    if (s8_load) begin
      s8_type <= s7_type;
      s8_cfg_hop <= s7_cfg_hop;
      s8_cfg_gain <= s7_cfg_gain;
      s8_winding <= s7_winding;
      s8_k <= step_exponent;
      s8_drop <= s7_record && s7_flat;
      for (int index = 0; index < 4; index++) begin
        s8_x[index] <= s7_x[index];
        s8_y[index] <= s7_y[index];
      end
      s8_x_sum01 <= x_sum01;
      s8_x_sum23 <= x_sum23;
      s8_x_left <= s7_winding ? x_last_three : x_first_three;
      s8_x_right <= s7_winding ? x_first_three : x_last_three;
      s8_y_sum01 <= y_sum01;
      s8_y_sum23 <= y_sum23;
      s8_y_left <= s7_winding ? y_last_three : y_first_three;
      s8_y_right <= s7_winding ? y_first_three : y_last_three;
    end
  end

  // Stage 9: split at t = 1/2 (truncation point T3)

  logic        split;
  logic [16:0] x_left1;
  logic [16:0] x_left2;
  logic [16:0] x_middle;
  logic [16:0] x_right1;
  logic [16:0] x_right2;
  logic [18:0] y_left1;
  logic [18:0] y_left2;
  logic [18:0] y_middle;
  logic [18:0] y_right1;
  logic [18:0] y_right2;

  assign split = !s8_type[1] && s8_k[2];

  always_comb begin
    x_left1 = 17'(s8_x_sum01 >> 1);
    x_left2 = 17'(s8_x_left >> 2);
    x_middle = 17'((20'(s8_x_left) + 20'(s8_x_right)) >> 3);
    x_right1 = 17'(s8_x_right >> 2);
    x_right2 = 17'(s8_x_sum23 >> 1);
    y_left1 = 19'(s8_y_sum01 >> 1);
    y_left2 = 19'(s8_y_left >> 2);
    y_middle = 19'((22'(s8_y_left) + 22'(s8_y_right)) >> 3);
    y_right1 = 19'(s8_y_right >> 2);
    y_right2 = 19'(s8_y_sum23 >> 1);
  end

  logic        s9_valid;
  logic        s9_free;
  logic        s9_load;
  logic        s9_second;
  logic        s9_split;
  logic [1:0]  s9_type;
  logic [3:0]  s9_cfg_hop;
  logic [7:0]  s9_cfg_gain;
  logic        s9_winding;
  logic [2:0]  s9_k;
  logic [16:0] s9_x [7];
  logic [18:0] s9_y [7];

  // Points 0 to 3 form the first curve, points 3 to 6 the second
  always_ff @(posedge clk) begin
    if (s9_load) begin
      s9_split <= split;
      s9_type <= s8_type;
      s9_cfg_hop <= s8_cfg_hop;
      s9_cfg_gain <= s8_cfg_gain;
      s9_winding <= s8_winding;
      s9_k <= split ? s8_k - 3'd1 : s8_k;
      s9_x[0] <= s8_x[0];
      s9_x[1] <= split ? x_left1 : s8_x[1];
      s9_x[2] <= split ? x_left2 : s8_x[2];
      s9_x[3] <= split ? x_middle : s8_x[3];
      s9_x[4] <= x_right1;
      s9_x[5] <= x_right2;
      s9_x[6] <= s8_x[3];
      s9_y[0] <= s8_y[0];
      s9_y[1] <= split ? y_left1 : s8_y[1];
      s9_y[2] <= split ? y_left2 : s8_y[2];
      s9_y[3] <= split ? y_middle : s8_y[3];
      s9_y[4] <= y_right1;
      s9_y[5] <= y_right2;
      s9_y[6] <= s8_y[3];
    end
  end

  // Stage 10: output register and a spare, one beat for each curve
  //
  // The spare takes a beat while the output waits. The stages before it then move on registered
  // state alone, and out_ready, which the curve unit decides late in the cycle, reaches only the
  // output register.

  localparam int BEAT_WIDTH = 2 + 1 + 68 + 76 + 3 + 1 + 4 + 8;

  logic                  s9_record;
  logic                  s9_done;
  logic                  s9_advance;
  logic [1:0]            s9_kind;
  logic [67:0]           s9_cx;
  logic [75:0]           s9_cy;
  logic [BEAT_WIDTH-1:0] s9_beat;
  logic                  spare_valid;
  logic [BEAT_WIDTH-1:0] spare_beat;
  logic                  s10_valid;
  logic                  s10_free;
  logic [BEAT_WIDTH-1:0] s10_beat;

  assign s9_record = !s9_type[1];
  assign s9_done = !s9_split || s9_second;
  assign s9_advance = s9_valid && !spare_valid;
  assign s10_free = !s10_valid || out_ready;

  // Track the half of a split piece that goes next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_second <= 1'b0;
    end else if (s9_advance) begin
      s9_second <= s9_split && !s9_second;
    end
  end

  // Form the beat of the half that goes next
  always_comb begin
    if (s9_record) begin
      s9_kind = KIND_CURVE;
    end else if (s9_type == TYPE_CONFIG) begin
      s9_kind = KIND_CONFIG;
    end else begin
      s9_kind = KIND_MARKER;
    end
    for (int index = 0; index < 4; index++) begin
      s9_cx[17*index +: 17] = s9_second ? s9_x[index + 3] : s9_x[index];
      s9_cy[19*index +: 19] = s9_second ? s9_y[index + 3] : s9_y[index];
    end
  end

  assign s9_beat = {s9_kind, s9_done, s9_cx, s9_cy, s9_k, s9_winding, s9_cfg_hop, s9_cfg_gain};

  // Fill the spare whenever it is empty
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_beat <= s9_beat;
    end
  end

  // Refill the output from the spare first
  always_ff @(posedge clk) begin
    if (s10_free) begin
      s10_beat <= spare_valid ? spare_beat : s9_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s10_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (s10_free) begin
      s10_valid <= spare_valid || s9_advance;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid || s9_advance;
    end
  end

  assign out_valid = s10_valid;
  assign {out_kind, out_last, out_cx, out_cy, out_k, out_winding, out_cfg_hop, out_cfg_gain} = s10_beat;

  // Flow control
  //
  // A stage takes a new entry when it is empty or its entry moves on in the
  // same cycle. A dropped entry leaves stage 6 or 8 without waiting for the
  // next stage, and a record for the halving step leaves stage 6 when the
  // step takes it.

  assign s9_free = !s9_valid || (s9_advance && s9_done);
  assign s9_load = s8_valid && !s8_drop && s9_free;
  assign s8_free = !s8_valid || s8_drop || s9_free;
  assign s8_load = s7_valid && s8_free;
  assign s7_free = !s7_valid || s8_free;
  assign s6_free = !s6_valid || s6_drop || halve_take || (s6_pass && s7_free);
  assign s6_load = s5_valid && s6_free;
  assign s5_free = !s5_valid || s6_free;
  assign s5_load = s4_valid && s5_free;
  assign s4_free = !s4_valid || s5_free;
  assign s4_load = s3_valid && s4_free;
  assign s3_free = !s3_valid || s4_free;
  assign s3_load = s2_valid && s3_free;
  assign s2_free = !s2_valid || s3_free;
  assign s2_load = s1_valid && s2_free;
  assign s1_free = !s1_valid || s2_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      s8_valid <= 1'b0;
      s9_valid <= 1'b0;
    end else begin
      if (s1_free) begin
        s1_valid <= entry_valid;
      end
      if (s2_free) begin
        s2_valid <= s1_valid;
      end
      if (s3_free) begin
        s3_valid <= s2_valid;
      end
      if (s4_free) begin
        s4_valid <= s3_valid;
      end
      if (s5_free) begin
        s5_valid <= s4_valid;
      end
      if (s6_free) begin
        s6_valid <= s5_valid;
      end
      if (s7_free) begin
        s7_valid <= piece_valid || s6_pass;
      end
      if (s8_free) begin
        s8_valid <= s7_valid;
      end
      if (s9_free) begin
        s9_valid <= s8_valid && !s8_drop;
      end
    end
  end

  assign idle = !(skid_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || s6_valid
                  || halve_busy || s7_valid || s8_valid || s9_valid || spare_valid || s10_valid || drop_contract);

  // Count one drop for each record or packet that breaks the contract
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_contract <= 1'b0;
    end else begin
      drop_contract <= s6_valid && s6_contract;
    end
  end

endmodule
