// Contour decoder

module ras_contour_decoder (
  input  logic         clk,
  input  logic         rst_n,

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

  // Stage 5: check the contract and decide whether the record needs halving

  logic signed [19:0] s4_x [4];
  logic signed [19:0] s4_y [4];
  logic signed [20:0] s4_move_x [3];
  logic signed [20:0] s4_move_y [3];
  logic [5:0]         open_band;
  logic               horizontal;
  logic               in_frame;
  logic               in_window;
  logic               one_side;
  logic               rising;
  logic               falling;
  logic               near;
  logic               s4_record;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      s4_x[index] = widened_x[20*index +: 20];
      s4_y[index] = widened_y[20*index +: 20];
    end
    for (int index = 0; index < 3; index++) begin
      s4_move_x[index] = 21'(s4_x[index + 1]) - 21'(s4_x[index]);
      s4_move_y[index] = 21'(s4_y[index + 1]) - 21'(s4_y[index]);
    end
  end

  assign s4_record = !s4_type[1];
  assign horizontal = (s4_y[0] == s4_y[1]) && (s4_y[1] == s4_y[2]) && (s4_y[2] == s4_y[3]);

  // Check the frame and the rows. The mod-2048 offsets from the open band must stay under 256
  // rows, which also rejects rows above the open band. While the window wraps past the frame's
  // last row, all rows must lie on one side of it, or the record would span the whole frame.
  always_comb begin
    logic [10:0] offset;
    logic        after_open;
    logic        before_open;

    in_frame = 1'b1;
    in_window = 1'b1;
    after_open = 1'b0;
    before_open = 1'b0;
    for (int index = 0; index < 4; index++) begin
      in_frame = in_frame && !s4_x[index][19] && !s4_y[index][19] && (s4_x[index] <= X_LIMIT);
      offset = s4_y[index][18:8] - {open_band, 5'd0};
      in_window = in_window && (offset < 11'd256);
      if (s4_y[index][18:13] >= open_band) begin
        after_open = 1'b1;
      end else begin
        before_open = 1'b1;
      end
    end
    one_side = !(after_open && before_open);
  end

  // Find an ordinary record: y-monotone with moves of at most 2048 on both axes
  always_comb begin
    rising = 1'b1;
    falling = 1'b1;
    near = 1'b1;
    for (int index = 0; index < 3; index++) begin
      rising = rising && !s4_move_y[index][20];
      falling = falling && (s4_move_y[index] <= 0);
      near = near && (s4_move_x[index] <= MOVE_LIMIT) && (s4_move_x[index] >= -MOVE_LIMIT)
                  && (s4_move_y[index] <= MOVE_LIMIT) && (s4_move_y[index] >= -MOVE_LIMIT);
    end
  end

  logic        s5_valid;
  logic        s5_free;
  logic        s5_load;
  logic        s5_drop;
  logic        s5_contract;
  logic        s5_ordinary;
  logic [1:0]  s5_type;
  logic [3:0]  s5_cfg_hop;
  logic [7:0]  s5_cfg_gain;
  logic [67:0] s5_x;
  logic [75:0] s5_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_band <= 6'd0;
    end else if (s5_load && s4_type == TYPE_MARKER) begin
      open_band <= open_band + 6'd1;
    end
  end

  // Only in-contract records move on, so the points fit their unsigned widths
  always_ff @(posedge clk) begin
    if (s5_load) begin
      s5_type <= s4_type;
      s5_cfg_hop <= s4_cfg_hop;
      s5_cfg_gain <= s4_cfg_gain;
      s5_ordinary <= (rising || falling) && near;
      if (s4_record) begin
        s5_drop <= horizontal || !(in_frame && in_window && one_side);
        s5_contract <= !horizontal && !(in_frame && in_window && one_side);
      end else begin
        s5_drop <= (s4_type == TYPE_CONFIG) && s4_cfg_bad;
        s5_contract <= (s4_type == TYPE_CONFIG) && s4_cfg_bad;
      end
      for (int index = 0; index < 4; index++) begin
        s5_x[17*index +: 17] <= s4_x[index][16:0];
        s5_y[19*index +: 19] <= s4_y[index][18:0];
      end
    end
  end

  // Halving step: records that are not ordinary become pieces in curve order

  logic        s5_record;
  logic        halve_take;
  logic        halve_busy;
  logic        piece_valid;
  logic        piece_ready;
  logic [67:0] piece_x;
  logic [75:0] piece_y;
  logic        s5_pass;

  assign s5_record = !s5_type[1];
  assign halve_take = s5_valid && !s5_drop && s5_record && !s5_ordinary && !halve_busy;

  ras_decoder_halve u_halve (
    .clk         (clk),
    .rst_n       (rst_n),
    .take        (halve_take),
    .record_x    (s5_x),
    .record_y    (s5_y),
    .busy        (halve_busy),
    .piece_valid (piece_valid),
    .piece_ready (piece_ready),
    .piece_x     (piece_x),
    .piece_y     (piece_y)
  );

  // Stage 6: orient each piece top to bottom, and add pairs of points for the split

  logic        s6_valid;
  logic        s6_free;
  logic        s6_load;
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
  assign s5_pass = s5_valid && !s5_drop && !(s5_record && !s5_ordinary) && !halve_busy;
  assign piece_ready = s6_free;
  assign s6_load = (piece_valid || s5_pass) && s6_free;
  assign entry6_type = piece_valid ? TYPE_BEZIER : s5_type;

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      entry6_x[index] = piece_valid ? piece_x[17*index +: 17] : s5_x[17*index +: 17];
      entry6_y[index] = piece_valid ? piece_y[19*index +: 19] : s5_y[19*index +: 19];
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

  logic [1:0]  s6_type;
  logic [3:0]  s6_cfg_hop;
  logic [7:0]  s6_cfg_gain;
  logic        s6_flat;
  logic        s6_winding;
  logic [16:0] s6_x [4];
  logic [18:0] s6_y [4];
  logic [17:0] s6_x_pair01;
  logic [17:0] s6_x_pair12;
  logic [17:0] s6_x_pair23;
  logic [19:0] s6_y_pair01;
  logic [19:0] s6_y_pair12;
  logic [19:0] s6_y_pair23;

  always_ff @(posedge clk) begin
    if (s6_load) begin
      s6_type <= entry6_type;
      s6_cfg_hop <= s5_cfg_hop;
      s6_cfg_gain <= s5_cfg_gain;
      s6_flat <= flat;
      s6_winding <= reverse;
      for (int index = 0; index < 4; index++) begin
        s6_x[index] <= reverse ? entry6_x[3 - index] : entry6_x[index];
        s6_y[index] <= reverse ? entry6_y[3 - index] : entry6_y[index];
      end
      s6_x_pair01 <= x_pair01;
      s6_x_pair12 <= x_pair12;
      s6_x_pair23 <= x_pair23;
      s6_y_pair01 <= y_pair01;
      s6_y_pair12 <= y_pair12;
      s6_y_pair23 <= y_pair23;
    end
  end

  // Stage 7: step count and the split's sums

  logic signed [19:0] dx [3];
  logic signed [19:0] dy [3];
  logic [4:0]         exceeds;
  logic [2:0]         step_exponent;
  logic [17:0]        x_sum01;
  logic [17:0]        x_sum23;
  logic [19:0]        y_sum01;
  logic [19:0]        y_sum23;

  // Differences between neighbouring points
  always_comb begin
    for (int index = 0; index < 3; index++) begin
      dx[index] = 20'(s6_x[index + 1]) - 20'(s6_x[index]);
      dy[index] = 20'(s6_y[index + 1]) - 20'(s6_y[index]);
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

  logic        s6_record;
  logic        s7_valid;
  logic        s7_free;
  logic        s7_load;
  logic        s7_drop;
  logic [1:0]  s7_type;
  logic [3:0]  s7_cfg_hop;
  logic [7:0]  s7_cfg_gain;
  logic        s7_winding;
  logic [2:0]  s7_k;
  logic [16:0] s7_x [4];
  logic [18:0] s7_y [4];
  logic [17:0] s7_x_sum01;
  logic [17:0] s7_x_sum23;
  logic [18:0] s7_x_left;
  logic [18:0] s7_x_right;
  logic [19:0] s7_y_sum01;
  logic [19:0] s7_y_sum23;
  logic [20:0] s7_y_left;
  logic [20:0] s7_y_right;

  assign s6_record = !s6_type[1];

  // Swap the outer pairs of a reversed piece, whose inner and end pairs stay
  assign x_sum01 = s6_winding ? s6_x_pair23 : s6_x_pair01;
  assign x_sum23 = s6_winding ? s6_x_pair01 : s6_x_pair23;
  assign y_sum01 = s6_winding ? s6_y_pair23 : s6_y_pair01;
  assign y_sum23 = s6_winding ? s6_y_pair01 : s6_y_pair23;

  always_ff @(posedge clk) begin
    if (s7_load) begin
      s7_type <= s6_type;
      s7_cfg_hop <= s6_cfg_hop;
      s7_cfg_gain <= s6_cfg_gain;
      s7_winding <= s6_winding;
      s7_k <= step_exponent;
      s7_drop <= s6_record && s6_flat;
      for (int index = 0; index < 4; index++) begin
        s7_x[index] <= s6_x[index];
        s7_y[index] <= s6_y[index];
      end
      s7_x_sum01 <= x_sum01;
      s7_x_sum23 <= x_sum23;
      s7_x_left <= 19'(x_sum01) + 19'(s6_x_pair12);
      s7_x_right <= 19'(s6_x_pair12) + 19'(x_sum23);
      s7_y_sum01 <= y_sum01;
      s7_y_sum23 <= y_sum23;
      s7_y_left <= 21'(y_sum01) + 21'(s6_y_pair12);
      s7_y_right <= 21'(s6_y_pair12) + 21'(y_sum23);
    end
  end

  // Stage 8: split at t = 1/2 (truncation point T3)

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

  assign split = !s7_type[1] && s7_k[2];

  always_comb begin
    x_left1 = 17'(s7_x_sum01 >> 1);
    x_left2 = 17'(s7_x_left >> 2);
    x_middle = 17'((20'(s7_x_left) + 20'(s7_x_right)) >> 3);
    x_right1 = 17'(s7_x_right >> 2);
    x_right2 = 17'(s7_x_sum23 >> 1);
    y_left1 = 19'(s7_y_sum01 >> 1);
    y_left2 = 19'(s7_y_left >> 2);
    y_middle = 19'((22'(s7_y_left) + 22'(s7_y_right)) >> 3);
    y_right1 = 19'(s7_y_right >> 2);
    y_right2 = 19'(s7_y_sum23 >> 1);
  end

  logic        s8_valid;
  logic        s8_free;
  logic        s8_load;
  logic        s8_second;
  logic        s8_split;
  logic [1:0]  s8_type;
  logic [3:0]  s8_cfg_hop;
  logic [7:0]  s8_cfg_gain;
  logic        s8_winding;
  logic [2:0]  s8_k;
  logic [16:0] s8_x [7];
  logic [18:0] s8_y [7];

  // Points 0 to 3 form the first curve, points 3 to 6 the second
  always_ff @(posedge clk) begin
    if (s8_load) begin
      s8_split <= split;
      s8_type <= s7_type;
      s8_cfg_hop <= s7_cfg_hop;
      s8_cfg_gain <= s7_cfg_gain;
      s8_winding <= s7_winding;
      s8_k <= split ? s7_k - 3'd1 : s7_k;
      s8_x[0] <= s7_x[0];
      s8_x[1] <= split ? x_left1 : s7_x[1];
      s8_x[2] <= split ? x_left2 : s7_x[2];
      s8_x[3] <= split ? x_middle : s7_x[3];
      s8_x[4] <= x_right1;
      s8_x[5] <= x_right2;
      s8_x[6] <= s7_x[3];
      s8_y[0] <= s7_y[0];
      s8_y[1] <= split ? y_left1 : s7_y[1];
      s8_y[2] <= split ? y_left2 : s7_y[2];
      s8_y[3] <= split ? y_middle : s7_y[3];
      s8_y[4] <= y_right1;
      s8_y[5] <= y_right2;
      s8_y[6] <= s7_y[3];
    end
  end

  // Stage 9: output register and a spare, one beat for each curve
  //
  // The spare takes a beat while the output waits. The stages before it then move on registered
  // state alone, and out_ready, which the curve unit decides late in the cycle, reaches only the
  // output register.

  localparam int BEAT_WIDTH = 2 + 1 + 68 + 76 + 3 + 1 + 4 + 8;

  logic                  s8_record;
  logic                  s8_done;
  logic                  s8_advance;
  logic [1:0]            s8_kind;
  logic [67:0]           s8_cx;
  logic [75:0]           s8_cy;
  logic [BEAT_WIDTH-1:0] s8_beat;
  logic                  spare_valid;
  logic [BEAT_WIDTH-1:0] spare_beat;
  logic                  s9_valid;
  logic                  s9_free;
  logic [BEAT_WIDTH-1:0] s9_beat;

  assign s8_record = !s8_type[1];
  assign s8_done = !s8_split || s8_second;
  assign s8_advance = s8_valid && !spare_valid;
  assign s9_free = !s9_valid || out_ready;

  // Track the half of a split piece that goes next
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s8_second <= 1'b0;
    end else if (s8_advance) begin
      s8_second <= s8_split && !s8_second;
    end
  end

  // Form the beat of the half that goes next
  always_comb begin
    if (s8_record) begin
      s8_kind = KIND_CURVE;
    end else if (s8_type == TYPE_CONFIG) begin
      s8_kind = KIND_CONFIG;
    end else begin
      s8_kind = KIND_MARKER;
    end
    for (int index = 0; index < 4; index++) begin
      s8_cx[17*index +: 17] = s8_second ? s8_x[index + 3] : s8_x[index];
      s8_cy[19*index +: 19] = s8_second ? s8_y[index + 3] : s8_y[index];
    end
  end

  assign s8_beat = {s8_kind, s8_done, s8_cx, s8_cy, s8_k, s8_winding, s8_cfg_hop, s8_cfg_gain};

  // Fill the spare whenever it is empty
  always_ff @(posedge clk) begin
    if (!spare_valid) begin
      spare_beat <= s8_beat;
    end
  end

  // Refill the output from the spare first
  always_ff @(posedge clk) begin
    if (s9_free) begin
      s9_beat <= spare_valid ? spare_beat : s8_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s9_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (s9_free) begin
      s9_valid <= spare_valid || s8_advance;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid || s8_advance;
    end
  end

  assign out_valid = s9_valid;
  assign {out_kind, out_last, out_cx, out_cy, out_k, out_winding, out_cfg_hop, out_cfg_gain} = s9_beat;

  // Flow control
  //
  // A stage takes a new entry when it is empty or its entry moves on in the
  // same cycle. A dropped entry leaves stage 5 or 7 without waiting for the
  // next stage, and a record for the halving step leaves stage 5 when the
  // step takes it.

  assign s8_free = !s8_valid || (s8_advance && s8_done);
  assign s8_load = s7_valid && !s7_drop && s8_free;
  assign s7_free = !s7_valid || s7_drop || s8_free;
  assign s7_load = s6_valid && s7_free;
  assign s6_free = !s6_valid || s7_free;
  assign s5_free = !s5_valid || s5_drop || halve_take || (s5_pass && s6_free);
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
        s6_valid <= piece_valid || s5_pass;
      end
      if (s7_free) begin
        s7_valid <= s6_valid;
      end
      if (s8_free) begin
        s8_valid <= s7_valid && !s7_drop;
      end
    end
  end

  assign idle = !(skid_valid || s1_valid || s2_valid || s3_valid || s4_valid || s5_valid || halve_busy
                  || s6_valid || s7_valid || s8_valid || spare_valid || s9_valid || drop_contract);

  // Count one drop for each record or packet that breaks the contract
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_contract <= 1'b0;
    end else begin
      drop_contract <= s5_valid && s5_contract;
    end
  end

endmodule
