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
  logic       cfg_valid;
  logic [3:0] cfg_hop;
  logic [7:0] cfg_data;
  logic [35:0] lane_x0;
  logic [35:0] lane_x1;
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

  // Register the configuration chain as it arrives
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_valid <= 1'b0;
    else
      cfg_valid <= west_cfg_valid;
  end

  always_ff @(posedge clk) begin
    cfg_hop <= west_cfg_hop;
    cfg_data <= west_cfg_data;
  end

  // Forward it with one hop less, keeping hop 15 so that a word for every tile reaches them all
  assign east_cfg_valid = cfg_valid & (cfg_hop != 4'd0);
  assign east_cfg_hop = (cfg_hop == 4'd15) ? 4'd15 : cfg_hop - 4'd1;
  assign east_cfg_data = cfg_data;

  // Take the gain word for this tile from the chain register
  assign gain_write = cfg_valid & ((cfg_hop == 4'd0) | (cfg_hop == 4'd15));
  assign gain_value = cfg_data;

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

  // Register the lane data as it arrives
  always_ff @(posedge held_clk) begin
    east_lane_winding <= west_lane_winding;
    lane_x0 <= west_lane_x0;
    east_lane_y0 <= west_lane_y0;
    lane_x1 <= west_lane_x1;
    east_lane_y1 <= west_lane_y1;
    east_lane_slope <= west_lane_slope;
  end

  // Rebase x on the east neighbour's strip after the register, to keep the west inputs free of logic
  assign east_lane_x0 = {lane_x0[35:18] - STRIP_WIDTH, lane_x0[17:0] - STRIP_WIDTH};
  assign east_lane_x1 = {lane_x1[35:18] - STRIP_WIDTH, lane_x1[17:0] - STRIP_WIDTH};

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
