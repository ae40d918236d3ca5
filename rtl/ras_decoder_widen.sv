// Contour decoder point widening

module ras_decoder_widen (
  input  logic        clk,
  input  logic        load_dividend,
  input  logic        load_partial,
  input  logic        load_point,
  input  logic        bspline,
  input  logic [63:0] coordinate,
  output logic [79:0] widened,
  output logic        too_wide
);

  localparam logic signed [17:0] OFFSET = 18'sd12288;
  localparam logic signed [16:0] INNER_REACH = 17'sd384;
  localparam logic signed [16:0] OUTER_REACH = 17'sd768;

  logic signed [17:0] point [4];
  logic signed [16:0] inner;
  logic signed [16:0] outer_first;
  logic signed [16:0] outer_last;
  logic signed [17:0] spline_dividend [4];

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
  // so every n lies in [-12288, 12288] and v = n + 12288 fits 15 bits.
  always_comb begin
    inner = 17'(point[2] - point[1]);
    outer_first = 17'(point[0] - point[2]);
    outer_last = 17'(point[3] - point[1]);
    spline_dividend[0] = ((point[0] - (point[1] <<< 1) + point[2]) <<< 3) + OFFSET;
    spline_dividend[1] = ((point[2] - point[1]) <<< 4) + OFFSET;
    spline_dividend[2] = ((point[1] - point[2]) <<< 4) + OFFSET;
    spline_dividend[3] = ((point[1] - (point[2] <<< 1) + point[3]) <<< 3) + OFFSET;
  end

  // Register the dividends v, with 12288 (a zero quotient part) for Bezier,
  // and the near points less 256, which takes the offset's quotient of 4096
  // back out once it is scaled by 16. The reaches are compared a stage later.
  logic        [14:0] dividend_q [4];
  logic signed [17:0] base_q [4];
  logic               spline_q;
  logic signed [16:0] inner_q;
  logic signed [16:0] outer_first_q;
  logic signed [16:0] outer_last_q;

  always_ff @(posedge clk) begin
    if (load_dividend) begin
      spline_q <= bspline;
      inner_q <= inner;
      outer_first_q <= outer_first;
      outer_last_q <= outer_last;
      for (int index = 0; index < 4; index++) begin
        dividend_q[index] <= bspline ? spline_dividend[index][14:0] : OFFSET[14:0];
      end
      base_q[0] <= (bspline ? point[1] : point[0]) - 18'sd256;
      base_q[1] <= point[1] - 18'sd256;
      base_q[2] <= point[2] - 18'sd256;
      base_q[3] <= (bspline ? point[2] : point[3]) - 18'sd256;
    end
  end

  // Split the divide by 3 (T1) at bit 8. With v = 256 h + l,
  // v = 3 (85 h) + (h + l), so floor(v / 3) = 85 h + floor((h + l) / 3)
  // exactly, and h + l is at most 127 + 255.
  logic        [13:0] scaled_q [4];
  logic        [8:0]  rest_q [4];
  logic signed [17:0] near_q [4];
  logic               spread_q;

  always_ff @(posedge clk) begin
    if (load_partial) begin
      spread_q <= spline_q && ((inner_q > INNER_REACH) || (inner_q < -INNER_REACH)
                               || (outer_first_q > OUTER_REACH) || (outer_first_q < -OUTER_REACH)
                               || (outer_last_q > OUTER_REACH) || (outer_last_q < -OUTER_REACH));
      for (int index = 0; index < 4; index++) begin
        scaled_q[index] <= 14'(dividend_q[index][14:8]) * 14'd85;
        rest_q[index] <= 9'(dividend_q[index][14:8]) + 9'(dividend_q[index][7:0]);
        near_q[index] <= base_q[index];
      end
    end
  end

  // Add the near point, the scaled high part and the third of the rest
  logic signed [19:0] widened_q [4];
  logic               too_wide_q;

  always_ff @(posedge clk) begin
    if (load_point) begin
      too_wide_q <= spread_q;
      for (int index = 0; index < 4; index++) begin
        widened_q[index] <= (20'(near_q[index]) <<< 4) + 20'(scaled_q[index]) + 20'(rest_q[index] / 9'd3);
      end
    end
  end

  assign widened = {widened_q[3], widened_q[2], widened_q[1], widened_q[0]};
  assign too_wide = too_wide_q;

endmodule
