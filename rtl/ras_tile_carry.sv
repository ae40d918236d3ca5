// Tile row carry

module ras_tile_carry (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            hold,

  input  logic            row_end,
  input  logic [1:0][9:0] lane_cover,
  input  logic [15:0]     west_carry,

  output logic [15:0]     east_carry,
  output logic [15:0]     carry_in
);

  logic        held_clk;
  logic        carry_clk;
  logic        row_closed;
  logic [15:0] row_cover;

  // Stop the carry under the raster hold
  ras_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (!hold | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // Clock the carry registers only in the cycle after the row end, to keep a load mux off the carry path
  ras_clock_gate u_carry_gate (
    .clk         (clk),
    .enable      ((row_closed & !hold) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (carry_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n)
      row_closed <= 1'b0;
    else
      row_closed <= row_end;
  end

  // Total the row's cover, restarting in the cycle after the row end
  always_ff @(posedge held_clk) begin
    if (!rst_n)
      row_cover <= 16'd0;
    else
      row_cover <= (row_closed ? 16'd0 : row_cover) + 16'($signed(lane_cover[0])) + 16'($signed(lane_cover[1]));
  end

  // Pass the carry east one cycle after the row end, in every tile alike
  always_ff @(posedge carry_clk) begin
    east_carry <= west_carry + row_cover;
    carry_in <= west_carry;
  end

endmodule
