// Contour decoder point widening

module ras_decoder_widen (
  input  logic        clk,
  input  logic        load_dividend,
  input  logic        load_partial,
  input  logic        load_point,
  input  logic        bspline,
  input  logic [63:0] coordinate,
  output logic [79:0] widened
);

  // The largest |n| for any 16-bit points, a multiple of 3, and its third
  localparam logic signed [21:0] OFFSET = 22'sd1048560;
  localparam logic signed [21:0] OFFSET_THIRD = 22'sd349520;

  logic signed [17:0] point [4];
  logic signed [21:0] spline_dividend [4];

  // Sign-extend the 1/16 px coordinates
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      point[index] = 18'(signed'(coordinate[16*index +: 16]));
    end
  end

  // A B-spline point is written as a near control point times 16 plus
  // floor(n / 3) of a signed n:
  //   B0 = 16 P1 + floor(8 (P0 - 2 P1 + P2) / 3)
  //   B1 = 16 P1 + floor(16 (P2 - P1) / 3)
  //   B2 = 16 P2 + floor(16 (P1 - P2) / 3)
  //   B3 = 16 P2 + floor(8 (P1 - 2 P2 + P3) / 3)
  // For any 16-bit points |n| <= 1048560, so v = n + 1048560 lies in
  // [0, 2097120] and fits 21 bits.
  always_comb begin
    spline_dividend[0] = ((22'(point[0]) - (22'(point[1]) <<< 1) + 22'(point[2])) <<< 3) + OFFSET;
    spline_dividend[1] = ((22'(point[2]) - 22'(point[1])) <<< 4) + OFFSET;
    spline_dividend[2] = ((22'(point[1]) - 22'(point[2])) <<< 4) + OFFSET;
    spline_dividend[3] = ((22'(point[1]) - (22'(point[2]) <<< 1) + 22'(point[3])) <<< 3) + OFFSET;
  end

  // Register the dividends v, with the offset alone (a quotient of 349520)
  // for Bezier, and 16 times the near points less that quotient
  logic        [20:0] dividend_q [4];
  logic signed [17:0] near [4];
  logic signed [21:0] base_q [4];

  assign near[0] = bspline ? point[1] : point[0];
  assign near[1] = point[1];
  assign near[2] = point[2];
  assign near[3] = bspline ? point[2] : point[3];

  always_ff @(posedge clk) begin
    if (load_dividend) begin
      for (int index = 0; index < 4; index++) begin
        dividend_q[index] <= bspline ? spline_dividend[index][20:0] : OFFSET[20:0];
        base_q[index] <= (22'(near[index]) <<< 4) - OFFSET_THIRD;
      end
    end
  end

  // Divide by 3 (T1) in two splits at bit 8. With v = 256 h + l,
  // floor(v / 3) = 85 h + floor((h + l) / 3), and h + l is below 2^14.
  logic signed [21:0] partial_q [4];
  logic        [13:0] rest_q [4];

  always_ff @(posedge clk) begin
    if (load_partial) begin
      for (int index = 0; index < 4; index++) begin
        partial_q[index] <= base_q[index] + 22'(22'(dividend_q[index][20:8]) * 22'd85);
        rest_q[index] <= 14'(dividend_q[index][20:8]) + 14'(dividend_q[index][7:0]);
      end
    end
  end

  // Split the rest the same way: h' + l' is at most 32 + 255
  logic signed [19:0] widened_q [4];
  logic        [8:0]  low_rest [4];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      low_rest[index] = 9'(rest_q[index][13:8]) + 9'(rest_q[index][7:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (load_point) begin
      for (int index = 0; index < 4; index++) begin
        widened_q[index] <= 20'(partial_q[index] + 22'(22'(rest_q[index][13:8]) * 22'd85)
                                + 22'(low_rest[index] / 9'd3));
      end
    end
  end

  assign widened = {widened_q[3], widened_q[2], widened_q[1], widened_q[0]};

endmodule
