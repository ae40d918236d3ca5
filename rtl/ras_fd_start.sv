// Differences of a curve at its first step

module ras_fd_start (
  input  logic [2:0]         k,
  input  logic signed [15:0] a,
  input  logic signed [15:0] b,
  input  logic signed [15:0] c,
  output logic [22:0]        first,
  output logic [22:0]        second,
  output logic [17:0]        third
);

  // With N = 2^k steps, point j is C0 + (a j^3 + b N j^2 + c N^2 j) / N^3
  logic signed [22:0] b_scaled;
  logic signed [22:0] c_scaled;

  assign b_scaled = 23'(b) <<< k;
  assign c_scaled = 23'(c) <<< (5'(k) * 5'd2);

  // D1 = a + b N + c N^2, D2 = 6 a + 2 b N, D3 = 6 a
  assign first = 23'(a) + b_scaled + c_scaled;
  assign second = (23'(a) <<< 2) + (23'(a) <<< 1) + (b_scaled <<< 1);
  assign third = (18'(a) <<< 2) + (18'(a) <<< 1);

endmodule
