// Contour decoder halving step

module ras_decoder_halve (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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
  localparam int WIDTH = 19 + EXTRA;

  localparam logic signed [19:0] MOVE_LIMIT = 20'sd2048;

  // Judge a piece, then move the front axis and the other
  localparam logic [1:0] PHASE_JUDGE = 2'd0;
  localparam logic [1:0] PHASE_FIRST = 2'd1;
  localparam logic [1:0] PHASE_SECOND = 2'd2;

  // One piece, one axis in each bank. The banks swap every cycle, and the
  // move is applied to the front bank on its way to the back, so that one
  // adder set serves both axes.
  logic             active;
  logic [1:0]       phase;
  logic             front_is_y;
  logic [WIDTH-1:0] front [4];
  logic [WIDTH-1:0] back [4];

  // Position in the halving tree: the piece's index among the pieces of its depth
  logic [3:0]       depth;
  logic [DEPTH-1:0] index;

  assign busy = active;

  // Judge the piece by its points floored to 8 fraction bits, which is what goes on

  logic [18:0]        floor_front [4];
  logic [18:0]        floor_back [4];
  logic signed [19:0] move_front [3];
  logic signed [19:0] move_back [3];
  logic               rising_front;
  logic               falling_front;
  logic               rising_back;
  logic               falling_back;
  logic               near;
  logic               whole;

  always_comb begin
    for (int point = 0; point < 4; point++) begin
      floor_front[point] = front[point][WIDTH-1:EXTRA];
      floor_back[point] = back[point][WIDTH-1:EXTRA];
    end
    rising_front = 1'b1;
    falling_front = 1'b1;
    rising_back = 1'b1;
    falling_back = 1'b1;
    near = 1'b1;
    for (int point = 0; point < 3; point++) begin
      move_front[point] = 20'(floor_front[point + 1]) - 20'(floor_front[point]);
      move_back[point] = 20'(floor_back[point + 1]) - 20'(floor_back[point]);
      rising_front = rising_front && !move_front[point][19];
      falling_front = falling_front && (move_front[point] <= 0);
      rising_back = rising_back && !move_back[point][19];
      falling_back = falling_back && (move_back[point] <= 0);
      near = near && (move_front[point] <= MOVE_LIMIT) && (move_front[point] >= -MOVE_LIMIT)
                  && (move_back[point] <= MOVE_LIMIT) && (move_back[point] >= -MOVE_LIMIT);
    end
    if (front_is_y) begin
      whole = near && (rising_front || falling_front);
    end else begin
      whole = near && (rising_back || falling_back);
    end
  end

  // Decide the move and the output one cycle ahead, so that the adders and the
  // next stage's select start from registers

  logic down;
  logic grow;
  logic chord;
  logic last;
  logic leaf;
  logic move;
  logic grow_next;

  assign leaf = !down && !grow;
  assign move = active && (phase == PHASE_SECOND || (phase == PHASE_FIRST && (!leaf || (piece_ready && !last))));

  // Grow after the second axis moves while the piece is a left half
  assign grow_next = grow ? !index[1] : leaf && index[0];

  always_ff @(posedge clk) begin
    if (phase == PHASE_JUDGE) begin
      down <= !whole && depth != 4'(DEPTH);
      grow <= 1'b0;
      chord <= !whole && depth == 4'(DEPTH);
      last <= index == DEPTH'((10'd1 << depth) - 10'd1);
    end else if (phase == PHASE_SECOND) begin
      down <= 1'b0;
      grow <= grow_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || take) begin
      piece_valid <= 1'b0;
    end else if (phase == PHASE_JUDGE) begin
      piece_valid <= active && (whole || depth == 4'(DEPTH));
    end else if (piece_ready) begin
      piece_valid <= 1'b0;
    end
  end

  // Floor each point once (truncation point T2), or send the chord (B0, B0, B3, B3)
  always_comb begin
    for (int point = 0; point < 4; point++) begin
      if (front_is_y) begin
        piece_x[17*point +: 17] = floor_back[chord ? (point < 2 ? 0 : 3) : point][16:0];
        piece_y[19*point +: 19] = floor_front[chord ? (point < 2 ? 0 : 3) : point];
      end else begin
        piece_x[17*point +: 17] = floor_front[chord ? (point < 2 ? 0 : 3) : point][16:0];
        piece_y[19*point +: 19] = floor_back[chord ? (point < 2 ? 0 : 3) : point];
      end
    end
  end

  // Moves on the front bank, each an exact sum of its four points:
  //   down to the left half   (P0, (P0+P1)/2, (P0+2P1+P2)/4, (P0+3P1+3P2+P3)/8)
  //   shift to the next piece (P3, 2P3-P2, 4P3-4P2+P1, 8P3-12P2+6P1-P0)
  //   grow to twice the size  (P0, 2P1-P0, 4P2-4P1+P0, 8P3-12P2+6P1-P0)
  // The shift and grow sums are scaled to line up with the down sums, and
  // their negated terms are inverted with the carries added as a constant.

  logic [WIDTH-1:0] p0;
  logic [WIDTH-1:0] p1;
  logic [WIDTH-1:0] p2;
  logic [WIDTH-1:0] p3;
  logic [WIDTH-1:0] window0;
  logic [WIDTH-1:0] window1;
  logic [WIDTH-1:0] window2;
  logic [WIDTH:0]   term1 [2];
  logic [WIDTH+1:0] term2 [3];
  logic [WIDTH+2:0] term3 [6];
  logic [WIDTH:0]   sum1;
  logic [WIDTH+1:0] sum2;
  logic [WIDTH+2:0] sum3;
  logic [WIDTH-1:0] moved [4];

  assign p0 = front[0];
  assign p1 = front[1];
  assign p2 = front[2];
  assign p3 = front[3];

  // Take the second sum's points one lower for grow than for shift
  assign window0 = grow ? p0 : p1;
  assign window1 = grow ? p1 : p2;
  assign window2 = grow ? p2 : p3;

  always_comb begin
    if (down) begin
      term1[0] = (WIDTH+1)'(p0);
      term1[1] = (WIDTH+1)'(p1);
      term2[0] = (WIDTH+2)'(p0);
      term2[1] = (WIDTH+2)'(p1) << 1;
      term2[2] = (WIDTH+2)'(p2);
      term3[0] = (WIDTH+3)'(p0);
      term3[1] = (WIDTH+3)'(p1);
      term3[2] = (WIDTH+3)'(p1) << 1;
      term3[3] = (WIDTH+3)'(p2);
      term3[4] = (WIDTH+3)'(p2) << 1;
      term3[5] = (WIDTH+3)'(p3);
    end else begin
      term1[0] = (WIDTH+1)'(grow ? p1 : p3) << 2;
      term1[1] = ~((WIDTH+1)'(grow ? p0 : p2) << 1);
      term2[0] = (WIDTH+2)'(window0) << 2;
      term2[1] = ~((WIDTH+2)'(window1) << 4);
      term2[2] = (WIDTH+2)'(window2) << 4;
      term3[0] = ~((WIDTH+3)'(p0) << 3);
      term3[1] = (WIDTH+3)'(p1) << 4;
      term3[2] = (WIDTH+3)'(p1) << 5;
      term3[3] = ~((WIDTH+3)'(p2) << 5);
      term3[4] = ~((WIDTH+3)'(p2) << 6);
      term3[5] = (WIDTH+3)'(p3) << 6;
    end
  end

  // Add the carries of the inverted terms
  assign sum1 = term1[0] + term1[1] + (WIDTH+1)'(!down);
  assign sum2 = term2[0] + term2[1] + term2[2] + (WIDTH+2)'(!down);
  assign sum3 = term3[0] + term3[1] + term3[2] + term3[3] + term3[4] + term3[5] + (WIDTH+3)'({!down, !down});

  assign moved[0] = (down || grow) ? p0 : p3;
  assign moved[1] = WIDTH'(sum1 >> 1);
  assign moved[2] = WIDTH'(sum2 >> 2);
  assign moved[3] = WIDTH'(sum3 >> 3);

  // Stop the banks while the step is idle, because they would otherwise swap
  // the last piece's axes every cycle
  logic bank_clk;

  ras_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (active | take | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  // Swap the banks every cycle
  always_ff @(posedge bank_clk) begin
    if (take) begin
      for (int point = 0; point < 4; point++) begin
        front[point] <= WIDTH'(record_x[17*point +: 17]) << EXTRA;
        back[point] <= WIDTH'(record_y[19*point +: 19]) << EXTRA;
      end
    end else begin
      for (int point = 0; point < 4; point++) begin
        front[point] <= back[point];
        back[point] <= move ? moved[point] : front[point];
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (take) begin
      front_is_y <= 1'b0;
    end else begin
      front_is_y <= !front_is_y;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      phase <= PHASE_JUDGE;
    end else if (take) begin
      active <= 1'b1;
      phase <= PHASE_JUDGE;
    end else if (active) begin
      if (phase == PHASE_JUDGE) begin
        phase <= PHASE_FIRST;
      end else if (phase == PHASE_FIRST) begin
        if (move) begin
          phase <= PHASE_SECOND;
        end else if (piece_valid && piece_ready) begin
          active <= 1'b0;
        end
      end else begin
        phase <= grow_next ? PHASE_FIRST : PHASE_JUDGE;
      end
    end
  end

  // Step the position after the second axis moves
  always_ff @(posedge clk) begin
    if (take) begin
      depth <= 4'd0;
      index <= '0;
    end else if (phase == PHASE_SECOND) begin
      if (down) begin
        depth <= depth + 4'd1;
        index <= index << 1;
      end else if (grow) begin
        depth <= depth - 4'd1;
        index <= index >> 1;
      end else begin
        index <= index + DEPTH'(1);
      end
    end
  end

endmodule
