// Contour decoder halving step

module ras_decoder_halve (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         take,
  input  logic [67:0]  record_x,
  input  logic [75:0]  record_y,
  output logic         busy,

  output logic         piece_valid,
  input  logic         piece_ready,
  output logic [67:0]  piece_x,
  output logic [75:0]  piece_y
);

  // Nine levels of 3 bits each below the LSB
  localparam int DEPTH = 9;
  localparam int EXTRA = 3 * DEPTH;
  localparam int X_WIDTH = 17 + EXTRA;
  localparam int Y_WIDTH = 19 + EXTRA;

  localparam logic signed [20:0] MOVE_LIMIT = 21'sd2048;

  localparam logic [1:0] PHASE_MEASURE = 2'd0;
  localparam logic [1:0] PHASE_HALVE = 2'd1;
  localparam logic [1:0] PHASE_ACT = 2'd2;

  logic               active;
  logic [1:0]         phase;
  logic [3:0]         depth;
  logic [DEPTH:1]     pending;
  logic [X_WIDTH-1:0] current_x [4];
  logic [Y_WIDTH-1:0] current_y [4];

  assign busy = active;

  // Phase 0: the moves of the piece floored to 8 fraction bits, which is what
  // goes on, and the sums of neighbouring points

  logic signed [20:0] move_x [3];
  logic signed [20:0] move_y [3];
  logic [X_WIDTH:0]   pair_x [3];
  logic [Y_WIDTH:0]   pair_y [3];

  always_ff @(posedge clk) begin
    if (phase == PHASE_MEASURE) begin
      for (int index = 0; index < 3; index++) begin
        move_x[index] <= 21'(current_x[index + 1][X_WIDTH-1:EXTRA]) - 21'(current_x[index][X_WIDTH-1:EXTRA]);
        move_y[index] <= 21'(current_y[index + 1][Y_WIDTH-1:EXTRA]) - 21'(current_y[index][Y_WIDTH-1:EXTRA]);
        pair_x[index] <= (X_WIDTH+1)'(current_x[index]) + (X_WIDTH+1)'(current_x[index + 1]);
        pair_y[index] <= (Y_WIDTH+1)'(current_y[index]) + (Y_WIDTH+1)'(current_y[index + 1]);
      end
    end
  end

  // Phase 1: judge the floored piece, and form the quarter points, which are
  // exact multiples of 4 above the deepest level

  logic               rising;
  logic               falling;
  logic               near;
  logic               whole_q;
  logic [X_WIDTH-1:0] left_quarter_x;
  logic [Y_WIDTH-1:0] left_quarter_y;
  logic [X_WIDTH-1:0] right_quarter_x;
  logic [Y_WIDTH-1:0] right_quarter_y;

  always_comb begin
    rising = 1'b1;
    falling = 1'b1;
    near = 1'b1;
    for (int index = 0; index < 3; index++) begin
      rising = rising && !move_y[index][20];
      falling = falling && (move_y[index] <= 0);
      near = near && (move_x[index] <= MOVE_LIMIT) && (move_x[index] >= -MOVE_LIMIT)
                  && (move_y[index] <= MOVE_LIMIT) && (move_y[index] >= -MOVE_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PHASE_HALVE) begin
      whole_q <= (rising || falling) && near;
      left_quarter_x <= X_WIDTH'(((X_WIDTH+2)'(pair_x[0]) + (X_WIDTH+2)'(pair_x[1])) >> 2);
      left_quarter_y <= Y_WIDTH'(((Y_WIDTH+2)'(pair_y[0]) + (Y_WIDTH+2)'(pair_y[1])) >> 2);
      right_quarter_x <= X_WIDTH'(((X_WIDTH+2)'(pair_x[1]) + (X_WIDTH+2)'(pair_x[2])) >> 2);
      right_quarter_y <= Y_WIDTH'(((Y_WIDTH+2)'(pair_y[1]) + (Y_WIDTH+2)'(pair_y[2])) >> 2);
    end
  end

  // Phase 2: send the piece, or its chord at the deepest level, or halve it

  logic               chord;
  logic               split;
  logic [X_WIDTH-1:0] middle_x;
  logic [Y_WIDTH-1:0] middle_y;
  logic               step;

  assign chord = !whole_q && depth == 4'(DEPTH);
  assign split = !whole_q && !chord;

  assign middle_x = X_WIDTH'(((X_WIDTH+1)'(left_quarter_x) + (X_WIDTH+1)'(right_quarter_x)) >> 1);
  assign middle_y = Y_WIDTH'(((Y_WIDTH+1)'(left_quarter_y) + (Y_WIDTH+1)'(right_quarter_y)) >> 1);

  assign piece_valid = active && phase == PHASE_ACT && !split;
  assign step = active && phase == PHASE_ACT && (split || piece_ready);

  // Floor each point once (truncation point T2), or send the chord (B0, B0, B3, B3)
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      piece_x[17*index +: 17] = current_x[chord ? (index < 2 ? 0 : 3) : index][X_WIDTH-1:EXTRA];
      piece_y[19*index +: 19] = current_y[chord ? (index < 2 ? 0 : 3) : index][Y_WIDTH-1:EXTRA];
    end
  end

  // Stack of right halves, one level each, holding R1, R2 and B3. R0 is the
  // end point of the last piece sent, so it is not kept. Level d keeps 3 d
  // fraction bits, below which its points are zero.
  logic [X_WIDTH-1:0] level_x [DEPTH+1][3];
  logic [Y_WIDTH-1:0] level_y [DEPTH+1][3];
  logic [X_WIDTH-1:0] right_x [3];
  logic [Y_WIDTH-1:0] right_y [3];
  logic               push;

  assign push = step && split;
  assign right_x[0] = right_quarter_x;
  assign right_x[1] = X_WIDTH'(pair_x[2] >> 1);
  assign right_x[2] = current_x[3];
  assign right_y[0] = right_quarter_y;
  assign right_y[1] = Y_WIDTH'(pair_y[2] >> 1);
  assign right_y[2] = current_y[3];

  for (genvar level = 1; level <= DEPTH; level++) begin : g_level
    localparam int DROPPED = EXTRA - 3 * level;

    logic [X_WIDTH-DROPPED-1:0] kept_x [3];
    logic [Y_WIDTH-DROPPED-1:0] kept_y [3];

    always_ff @(posedge clk) begin
      if (push && depth == 4'(level - 1)) begin
        for (int index = 0; index < 3; index++) begin
          kept_x[index] <= right_x[index][X_WIDTH-1:DROPPED];
          kept_y[index] <= right_y[index][Y_WIDTH-1:DROPPED];
        end
      end
    end

    for (genvar index = 0; index < 3; index++) begin : g_point
      assign level_x[level][index] = X_WIDTH'(kept_x[index]) << DROPPED;
      assign level_y[level][index] = Y_WIDTH'(kept_y[index]) << DROPPED;
    end
  end

  for (genvar index = 0; index < 3; index++) begin : g_unused
    assign level_x[0][index] = '0;
    assign level_y[0][index] = '0;
  end

  // Find the deepest waiting right half
  logic [3:0] top;

  always_comb begin
    top = 4'd0;
    for (int level = 1; level <= DEPTH; level++) begin
      if (pending[level]) begin
        top = 4'(level);
      end
    end
  end

  // Step through the pieces depth first, left half first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= PHASE_MEASURE;
      pending <= '0;
    end else if (take) begin
      active <= 1'b1;
      phase <= PHASE_MEASURE;
      pending <= '0;
    end else if (active) begin
      if (phase != PHASE_ACT) begin
        phase <= phase + 2'd1;
      end else if (step) begin
        phase <= PHASE_MEASURE;
        if (split) begin
          pending[depth + 4'd1] <= 1'b1;
        end else if (top != 4'd0) begin
          pending[top] <= 1'b0;
        end else begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      depth <= 4'd0;
      for (int index = 0; index < 4; index++) begin
        current_x[index] <= X_WIDTH'(record_x[17*index +: 17]) << EXTRA;
        current_y[index] <= Y_WIDTH'(record_y[19*index +: 19]) << EXTRA;
      end
    end else if (step && split) begin
      depth <= depth + 4'd1;
      current_x[1] <= X_WIDTH'(pair_x[0] >> 1);
      current_x[2] <= left_quarter_x;
      current_x[3] <= middle_x;
      current_y[1] <= Y_WIDTH'(pair_y[0] >> 1);
      current_y[2] <= left_quarter_y;
      current_y[3] <= middle_y;
    end else if (step && top != 4'd0) begin
      depth <= top;
      current_x[0] <= current_x[3];
      current_y[0] <= current_y[3];
      for (int index = 0; index < 3; index++) begin
        current_x[index + 1] <= level_x[top][index];
        current_y[index + 1] <= level_y[top][index];
      end
    end
  end

endmodule
