// Tile step input

module ras_tile_step_input #(
  parameter int COLUMNS = 32
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         west_cmap_valid,
  input  logic [255:0] west_cmap_data,
  input  logic [1:0]   west_lane_valid,
  input  logic [1:0]   west_lane_winding,
  input  logic [35:0]  west_lane_x0,
  input  logic [17:0]  west_lane_y0,
  input  logic [35:0]  west_lane_x1,
  input  logic [17:0]  west_lane_y1,
  input  logic [33:0]  west_lane_slope,
  input  logic         west_row_end,
  input  logic         west_row_apply,
  input  logic         west_cfg_valid,
  input  logic [3:0]   west_cfg_hop,
  input  logic [7:0]   west_cfg_data,

  output logic         east_cmap_valid,
  output logic [255:0] east_cmap_data,
  output logic [1:0]   east_lane_valid,
  output logic [1:0]   east_lane_winding,
  output logic [35:0]  east_lane_x0,
  output logic [17:0]  east_lane_y0,
  output logic [35:0]  east_lane_x1,
  output logic [17:0]  east_lane_y1,
  output logic [33:0]  east_lane_slope,
  output logic         east_row_end,
  output logic         east_row_apply,
  output logic         east_cfg_valid,
  output logic [3:0]   east_cfg_hop,
  output logic [7:0]   east_cfg_data,

  output logic         accumulate_row_end,
  output logic         accumulate_row_apply,
  output logic         gain_write,
  output logic [7:0]   gain_value
);

  localparam logic [17:0] STRIP_WIDTH = 18'(COLUMNS * 256);

  logic       held_clk;
  logic [4:0] row_end_delay;
  logic [4:0] row_apply_delay;

  // Stop the lane registers under the raster hold
  ras_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (!hold | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // Pass the correction map east
  always_ff @(posedge clk) begin
    east_cmap_valid <= west_cmap_valid;
    east_cmap_data <= west_cmap_data;
  end

  // Forward the configuration chain
  always_ff @(posedge clk) begin
    if (!rst_n)
      east_cfg_valid <= 1'b0;
    else
      east_cfg_valid <= west_cfg_valid & (west_cfg_hop != 4'd0);
  end

  // Keep hop 15 so that a word for every tile reaches them all
  always_ff @(posedge clk) begin
    east_cfg_hop <= (west_cfg_hop == 4'd15) ? 4'd15 : west_cfg_hop - 4'd1;
    east_cfg_data <= west_cfg_data;
  end

  // Register the gain word for this tile before it reaches the finisher
  always_ff @(posedge clk) begin
    if (!rst_n)
      gain_write <= 1'b0;
    else
      gain_write <= west_cfg_valid & ((west_cfg_hop == 4'd0) | (west_cfg_hop == 4'd15));
  end

  always_ff @(posedge clk) begin
    gain_value <= west_cfg_data;
  end

  // Register the lane controls
  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      east_lane_valid <= 2'b00;
      east_row_end <= 1'b0;
      east_row_apply <= 1'b0;
    end else begin
      east_lane_valid <= west_lane_valid;
      east_row_end <= west_row_end;
      east_row_apply <= west_row_apply;
    end
  end

  // Register the lane data with x rebased on the east neighbour's strip
  always_ff @(posedge held_clk) begin
    east_lane_winding <= west_lane_winding;
    east_lane_x0 <= {west_lane_x0[35:18] - STRIP_WIDTH, west_lane_x0[17:0] - STRIP_WIDTH};
    east_lane_y0 <= west_lane_y0;
    east_lane_x1 <= {west_lane_x1[35:18] - STRIP_WIDTH, west_lane_x1[17:0] - STRIP_WIDTH};
    east_lane_y1 <= west_lane_y1;
    east_lane_slope <= west_lane_slope;
  end

  // Delay the row markers by the five coverage stages
  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      row_end_delay <= 5'd0;
      row_apply_delay <= 5'd0;
    end else begin
      row_end_delay <= {row_end_delay[3:0], east_row_end};
      row_apply_delay <= {row_apply_delay[3:0], east_row_apply};
    end
  end

  assign accumulate_row_end = row_end_delay[4];
  assign accumulate_row_apply = row_apply_delay[4];

endmodule
