// One and two forward-difference steps of an axis

module ras_fd_axis #(
  parameter int POSITION_WIDTH = 17
) (
  input  logic [2:0]                       k,
  input  logic signed [POSITION_WIDTH-1:0] position,
  input  logic [11:0]                      remainder,
  input  logic [22:0]                      first,
  input  logic [22:0]                      second,
  input  logic [22:0]                      third,
  output logic signed [9:0]                move,
  output logic signed [POSITION_WIDTH-1:0] position_next,
  output logic [11:0]                      remainder_next,
  output logic [22:0]                      first_next,
  output logic [22:0]                      second_next,
  output logic signed [9:0]                move_two,
  output logic signed [POSITION_WIDTH-1:0] position_two,
  output logic [11:0]                      remainder_two,
  output logic [22:0]                      first_two,
  output logic [22:0]                      second_two
);

  // The point is position + remainder / N^3. Adding the first difference
  // carries whole 1/256 px into the position; the step moves less than 256.
  logic [22:0] sum;
  logic [21:0] sum_two;
  logic [11:0] mask;

  assign sum = {11'd0, remainder} + first;
  assign mask = 12'((13'd1 << (5'(k) * 5'd3)) - 13'd1);

  // Two steps in closed form: the sum of both moves is remainder + 2 D1 + D2,
  // which stays below 2^22 in magnitude, and two steps move less than 512
  assign sum_two = 22'({11'd0, remainder} + (first << 1) + second);

  always_comb begin
    case (k)
      3'd0: move = sum[9:0];
      3'd1: move = sum[12:3];
      3'd2: move = sum[15:6];
      3'd3: move = sum[18:9];
      default: move = sum[21:12];
    endcase
  end

  always_comb begin
    case (k)
      3'd0: move_two = sum_two[9:0];
      3'd1: move_two = sum_two[12:3];
      3'd2: move_two = sum_two[15:6];
      3'd3: move_two = sum_two[18:9];
      default: move_two = sum_two[21:12];
    endcase
  end

  assign remainder_next = sum[11:0] & mask;
  assign position_next = position + POSITION_WIDTH'(move);
  assign first_next = first + second;
  assign second_next = second + third;

  assign remainder_two = sum_two[11:0] & mask;
  assign position_two = position + POSITION_WIDTH'(move_two);
  assign first_two = first + (second << 1) + third;
  assign second_two = second + (third << 1);

endmodule
