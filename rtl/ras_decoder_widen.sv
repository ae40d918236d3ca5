// Contour decoder point widening

module ras_decoder_widen (
  input  logic        clk,
  input  logic        load_sum,
  input  logic        load_point,
  input  logic        bspline,
  input  logic [63:0] coordinate,
  output logic [79:0] widened,
  output logic        too_wide
);

  localparam logic signed [17:0] OFFSET = 18'sd12288;
  localparam logic signed [17:0] INNER_REACH = 18'sd384;
  localparam logic signed [17:0] OUTER_REACH = 18'sd768;

  logic signed [17:0] point [4];
  logic signed [17:0] inner;
  logic signed [17:0] outer_first;
  logic signed [17:0] outer_last;
  logic signed [17:0] spline_dividend [4];
  logic               spread;
  logic        [14:0] dividend_q [4];
  logic signed [17:0] base_q [4];
  logic               spread_q;
  logic signed [37:0] sum [4];
  logic signed [19:0] widened_q [4];
  logic               too_wide_q;

  // Sign-extend the 1/16 px coordinates
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      point[index] = 18'(signed'(coordinate[16*index +: 16]));
    end
  end

  // A B-spline point is written as a near control point times 16 plus
  // floor(n / 3) of a small signed n:
  //   B0 = 16 P1 + floor(8 (P0 - 2 P1 + P2) / 3)
  //   B1 = 16 P1 + floor(16 (P2 - P1) / 3)
  //   B2 = 16 P2 + floor(16 (P1 - P2) / 3)
  //   B3 = 16 P2 + floor(8 (P1 - 2 P2 + P3) / 3)
  // A record with |P2 - P1| > 384, |P0 - P2| > 768 or |P3 - P1| > 768 spans
  // more than 2048 in this axis (|B2 - B1| > 16 |P2 - P1| / 3 - 1,
  // |B1 - B0| > 8 |P0 - P2| / 3 - 1 and |B3 - B2| > 8 |P3 - P1| / 3 - 1),
  // so it breaks the contract and only the flag is kept. Otherwise
  // |P0 - 2 P1 + P2| <= |P0 - P2| + 2 |P2 - P1| <= 1536, and likewise for P3,
  // so every n lies in [-12288, 12288] and n + 12288 fits 15 bits.
  always_comb begin
    inner = point[2] - point[1];
    outer_first = point[0] - point[2];
    outer_last = point[3] - point[1];
    spread = bspline && ((inner > INNER_REACH) || (inner < -INNER_REACH)
                         || (outer_first > OUTER_REACH) || (outer_first < -OUTER_REACH)
                         || (outer_last > OUTER_REACH) || (outer_last < -OUTER_REACH));
    spline_dividend[0] = ((point[0] - (point[1] <<< 1) + point[2]) <<< 3) + OFFSET;
    spline_dividend[1] = ((point[2] - point[1]) <<< 4) + OFFSET;
    spline_dividend[2] = ((point[1] - point[2]) <<< 4) + OFFSET;
    spline_dividend[3] = ((point[1] - (point[2] <<< 1) + point[3]) <<< 3) + OFFSET;
  end

  // Register the dividends, with 12288 (so a zero quotient part) for Bezier.
  // The near point is kept less 256, which takes the offset's quotient share
  // of 4096 back out once it is scaled by 16.
  always_ff @(posedge clk) begin
    if (load_sum) begin
      spread_q <= spread;
      for (int index = 0; index < 4; index++) begin
        dividend_q[index] <= bspline ? spline_dividend[index][14:0] : OFFSET[14:0];
      end
      base_q[0] <= (bspline ? point[1] : point[0]) - 18'sd256;
      base_q[1] <= point[1] - 18'sd256;
      base_q[2] <= point[2] - 18'sd256;
      base_q[3] <= (bspline ? point[2] : point[3]) - 18'sd256;
    end
  end

  // Divide by 3 with the reciprocal M = (2^16 + 2) / 3 = 16'h5556 (T1).
  // For v = 3 q + r in [0, 24576] with r in {0, 1, 2},
  //   v M / 2^16 = q + (r + 2 v / 2^16) / 3 < q + 1,
  // because 2 v < 2^16, so (v M) >> 16 = q exactly. The near point enters
  // the same sum above bit 16, where it cannot change the quotient bits.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      sum[index] = (38'(base_q[index]) <<< 20) + signed'(38'(dividend_q[index] * 16'h5556));
    end
  end

  always_ff @(posedge clk) begin
    if (load_point) begin
      too_wide_q <= spread_q;
      for (int index = 0; index < 4; index++) begin
        widened_q[index] <= sum[index][35:16];
      end
    end
  end

  assign widened = {widened_q[3], widened_q[2], widened_q[1], widened_q[0]};
  assign too_wide = too_wide_q;

endmodule
