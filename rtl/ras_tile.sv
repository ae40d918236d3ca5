// Rasterizer tile

module ras_tile (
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
  input  logic [15:0]  west_carry,
  input  logic         west_cfg_valid,
  input  logic [3:0]   west_cfg_hop,
  input  logic [7:0]   west_cfg_data,
  input  logic [3:0]   west_scan,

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
  output logic [15:0]  east_carry,
  output logic         east_cfg_valid,
  output logic [3:0]   east_cfg_hop,
  output logic [7:0]   east_cfg_data,
  output logic [3:0]   east_scan,

  output logic         pix_valid,
  output logic [255:0] pix_data
);

  localparam int COLUMNS = 32;
  localparam int COPIES = (COLUMNS + 7) / 8;

  logic                          accumulate_row_end;
  logic                          accumulate_row_apply;
  logic                          gain_write;
  logic [7:0]                    gain_value;

  logic [1:0][COLUMNS-1:0]       first_hit;
  logic [1:0][COLUMNS-1:0]       second_hit;
  logic [1:0][COPIES-1:0][18:0]  first_area;
  logic [1:0][COPIES-1:0][18:0]  second_area;
  logic [1:0][COPIES-1:0][9:0]   first_cover;
  logic [1:0][COPIES-1:0][9:0]   second_cover;
  logic [1:0][9:0]               lane_cover;
  logic [1:0]                    lane_active;

  logic                          accumulate_bank;
  logic [COLUMNS-1:0][23:0]      bank0_area;
  logic [COLUMNS-1:0][23:0]      bank1_area;
  logic [COLUMNS-1:0][15:0]      bank0_cover;
  logic [COLUMNS-1:0][15:0]      bank1_cover;

  logic [15:0]                   carry_in;

  // Scan chains are stitched after synthesis
  assign east_scan = 4'd0;

  ras_tile_step_input #(
    .COLUMNS (COLUMNS)
  ) u_step_input (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .hold                 (hold),
    .west_cmap_valid      (west_cmap_valid),
    .west_cmap_data       (west_cmap_data),
    .west_lane_valid      (west_lane_valid),
    .west_lane_winding    (west_lane_winding),
    .west_lane_x0         (west_lane_x0),
    .west_lane_y0         (west_lane_y0),
    .west_lane_x1         (west_lane_x1),
    .west_lane_y1         (west_lane_y1),
    .west_lane_slope      (west_lane_slope),
    .west_row_end         (west_row_end),
    .west_row_apply       (west_row_apply),
    .west_cfg_valid       (west_cfg_valid),
    .west_cfg_hop         (west_cfg_hop),
    .west_cfg_data        (west_cfg_data),
    .east_cmap_valid      (east_cmap_valid),
    .east_cmap_data       (east_cmap_data),
    .east_lane_valid      (east_lane_valid),
    .east_lane_winding    (east_lane_winding),
    .east_lane_x0         (east_lane_x0),
    .east_lane_y0         (east_lane_y0),
    .east_lane_x1         (east_lane_x1),
    .east_lane_y1         (east_lane_y1),
    .east_lane_slope      (east_lane_slope),
    .east_row_end         (east_row_end),
    .east_row_apply       (east_row_apply),
    .east_cfg_valid       (east_cfg_valid),
    .east_cfg_hop         (east_cfg_hop),
    .east_cfg_data        (east_cfg_data),
    .accumulate_row_end   (accumulate_row_end),
    .accumulate_row_apply (accumulate_row_apply),
    .gain_write           (gain_write),
    .gain_value           (gain_value)
  );

  // Cover the lanes from their east-going registers
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    ras_tile_coverage #(
      .COLUMNS (COLUMNS),
      .COPIES  (COPIES)
    ) u_coverage (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .hold         (hold),
      .lane_valid   (east_lane_valid[lane]),
      .lane_winding (east_lane_winding[lane]),
      .lane_x0      (east_lane_x0[18 * lane +: 18]),
      .lane_y0      (east_lane_y0[9 * lane +: 9]),
      .lane_x1      (east_lane_x1[18 * lane +: 18]),
      .lane_y1      (east_lane_y1[9 * lane +: 9]),
      .lane_slope   (east_lane_slope[17 * lane +: 17]),
      .first_hit    (first_hit[lane]),
      .second_hit   (second_hit[lane]),
      .first_area   (first_area[lane]),
      .second_area  (second_area[lane]),
      .first_cover  (first_cover[lane]),
      .second_cover (second_cover[lane]),
      .cover_sum    (lane_cover[lane]),
      .active       (lane_active[lane])
    );
  end

  ras_tile_accumulators #(
    .COLUMNS (COLUMNS),
    .COPIES  (COPIES)
  ) u_accumulators (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .row_end         (accumulate_row_end),
    .lane_active     (lane_active),
    .first_hit       (first_hit),
    .second_hit      (second_hit),
    .first_area      (first_area),
    .second_area     (second_area),
    .first_cover     (first_cover),
    .second_cover    (second_cover),
    .accumulate_bank (accumulate_bank),
    .bank0_area      (bank0_area),
    .bank1_area      (bank1_area),
    .bank0_cover     (bank0_cover),
    .bank1_cover     (bank1_cover)
  );

  ras_tile_carry u_carry (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .hold         (hold),
    .row_end      (accumulate_row_end),
    .lane_cover   (lane_cover),
    .west_carry   (west_carry),
    .east_carry   (east_carry),
    .carry_in     (carry_in)
  );

  ras_tile_finisher #(
    .COLUMNS (COLUMNS)
  ) u_finisher (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .row_end         (accumulate_row_end),
    .row_apply       (accumulate_row_apply),
    .carry_in        (carry_in),
    .accumulate_bank (accumulate_bank),
    .bank0_area      (bank0_area),
    .bank1_area      (bank1_area),
    .bank0_cover     (bank0_cover),
    .bank1_cover     (bank1_cover),
    .gain_write      (gain_write),
    .gain_value      (gain_value),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data)
  );

endmodule
