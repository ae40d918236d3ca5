// Tile coverage unit

module ras_tile_coverage #(
  parameter int COLUMNS = 32,
  parameter int COPIES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    hold,

  input  logic                    lane_valid,
  input  logic                    lane_winding,
  input  logic [17:0]             lane_x0,
  input  logic [8:0]              lane_y0,
  input  logic [17:0]             lane_x1,
  input  logic [8:0]              lane_y1,
  input  logic [16:0]             lane_slope,

  output logic [COLUMNS-1:0]      first_hit,
  output logic [COLUMNS-1:0]      second_hit,
  output logic [COPIES-1:0][18:0] first_area,
  output logic [COPIES-1:0][18:0] second_area,
  output logic [COPIES-1:0][9:0]  first_cover,
  output logic [COPIES-1:0][9:0]  second_cover,
  output logic [9:0]              cover_sum,
  output logic                    active
);

  localparam int INDEX_BITS = $clog2(COLUMNS);
  localparam logic [9:0] COLUMN_OFFSET = 10'(COLUMNS);

  logic                     held_clk;

  logic                     toward_east;
  logic [17:0]              high_x;
  logic [9:0]               low_column;
  logic                     crosses;
  logic [17:0]              column_edge;
  logic [18:0]              first_sum;
  logic [18:0]              second_sum;
  logic [9:0]               first_factor;
  logic [9:0]               second_factor;

  logic                     split_valid;
  logic                     split_winding;
  logic                     split_crosses;
  logic [7:0]               split_distance;
  logic [16:0]              split_slope;
  logic [8:0]               split_height;
  logic [9:0]               split_first_column;
  logic [9:0]               split_second_column;
  logic signed [10:0]       split_first_factor;
  logic signed [10:0]       split_second_factor;

  logic [16:0]              edge_offset;
  logic [9:0]               first_local;
  logic [9:0]               second_local;

  logic                     rise_winding;
  logic                     rise_crosses;
  logic [8:0]               rise_value;
  logic                     rise_over;
  logic [8:0]               rise_height;
  logic                     rise_first_inside;
  logic                     rise_second_inside;
  logic [INDEX_BITS-1:0]    rise_first_index;
  logic [INDEX_BITS-1:0]    rise_second_index;
  logic signed [10:0]       rise_first_factor;
  logic signed [10:0]       rise_second_factor;

  logic [8:0]               first_height;

  logic                     height_winding;
  logic [8:0]               height_first;
  logic [8:0]               height_second;
  logic                     height_first_inside;
  logic                     height_second_inside;
  logic [INDEX_BITS-1:0]    height_first_index;
  logic [INDEX_BITS-1:0]    height_second_index;
  logic signed [10:0]       height_first_factor;
  logic signed [10:0]       height_second_factor;

  logic                     product_first_inside;
  logic                     product_second_inside;
  logic [INDEX_BITS-1:0]    product_first_index;
  logic [INDEX_BITS-1:0]    product_second_index;
  logic [18:0]              product_first_area;
  logic [18:0]              product_second_area;
  logic [9:0]               product_first_cover;
  logic [9:0]               product_second_cover;

  // Stop the unit under the raster hold
  ras_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (!hold | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // Find the column edge that the part crosses
  assign toward_east = $signed(lane_x0) < $signed(lane_x1);
  assign high_x = toward_east ? lane_x1 : lane_x0;
  assign low_column = toward_east ? lane_x0[17:8] : lane_x1[17:8];
  assign crosses = (high_x[17:8] != low_column) & (high_x[7:0] != 8'd0);
  assign column_edge = {high_x[17:8], 8'd0};

  // Sum the piece ends for column and midpoint
  assign first_sum = {lane_x0[17], lane_x0} + (crosses ? {column_edge[17], column_edge} : {lane_x1[17], lane_x1});
  assign second_sum = {column_edge[17], column_edge} + {lane_x1[17], lane_x1};

  // Weigh each piece by its distance to the column's east edge
  assign first_factor = 10'd512 - {1'b0, first_sum[8:0]};
  assign second_factor = 10'd512 - {1'b0, second_sum[8:0]};

  always_ff @(posedge held_clk) begin
    if (!rst_n)
      split_valid <= 1'b0;
    else
      split_valid <= lane_valid;
  end

  // Fold the winding into the factors, so that the area product comes out signed
  always_ff @(posedge held_clk) begin
    split_winding <= lane_winding;
    split_crosses <= crosses;
    split_distance <= toward_east ? 8'd0 - lane_x0[7:0] : lane_x0[7:0];
    split_slope <= lane_slope;
    split_height <= lane_y1 - lane_y0;
    split_first_column <= first_sum[18:9];
    split_second_column <= second_sum[18:9];
    split_first_factor <= lane_winding ? 11'd0 - {1'b0, first_factor} : {1'b0, first_factor};
    split_second_factor <= lane_winding ? 11'd0 - {1'b0, second_factor} : {1'b0, second_factor};
  end

  // Scale the distance to the edge by the slope
  assign edge_offset = 17'((25'(split_distance) * 25'(split_slope)) >> 8);

  // Move the columns onto this strip, since x arrives rebased on the east neighbour
  assign first_local = split_first_column + COLUMN_OFFSET;
  assign second_local = split_second_column + COLUMN_OFFSET;

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      rise_first_inside <= 1'b0;
      rise_second_inside <= 1'b0;
    end else begin
      rise_first_inside <= split_valid & !first_local[9] & (first_local < COLUMN_OFFSET);
      rise_second_inside <= split_valid & split_crosses & !second_local[9] & (second_local < COLUMN_OFFSET);
    end
  end

  always_ff @(posedge held_clk) begin
    rise_winding <= split_winding;
    rise_crosses <= split_crosses;
    rise_value <= edge_offset[8:0];
    rise_over <= |edge_offset[16:9];
    rise_height <= split_height;
    rise_first_index <= first_local[INDEX_BITS-1:0];
    rise_second_index <= second_local[INDEX_BITS-1:0];
    rise_first_factor <= split_first_factor;
    rise_second_factor <= split_second_factor;
  end

  // Split the height at the crossing, where a rise past the part's end is clamped to it
  assign first_height = (rise_crosses & !rise_over & (rise_value < rise_height)) ? rise_value : rise_height;

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      height_first_inside <= 1'b0;
      height_second_inside <= 1'b0;
    end else begin
      height_first_inside <= rise_first_inside;
      height_second_inside <= rise_second_inside;
    end
  end

  always_ff @(posedge held_clk) begin
    height_winding <= rise_winding;
    height_first <= first_height;
    height_second <= rise_height - first_height;
    height_first_index <= rise_first_index;
    height_second_index <= rise_second_index;
    height_first_factor <= rise_first_factor;
    height_second_factor <= rise_second_factor;
  end

  // Form the signed area and cover of each piece
  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      product_first_inside <= 1'b0;
      product_second_inside <= 1'b0;
    end else begin
      product_first_inside <= height_first_inside;
      product_second_inside <= height_second_inside;
    end
  end

  always_ff @(posedge held_clk) begin
    product_first_index <= height_first_index;
    product_second_index <= height_second_index;
    product_first_area <= 19'($signed({1'b0, height_first})) * 19'(height_first_factor);
    product_second_area <= 19'($signed({1'b0, height_second})) * 19'(height_second_factor);
    product_first_cover <= height_winding ? 10'd0 - {1'b0, height_first} : {1'b0, height_first};
    product_second_cover <= height_winding ? 10'd0 - {1'b0, height_second} : {1'b0, height_second};
  end

  // Decode the columns
  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      first_hit <= '0;
      second_hit <= '0;
      active <= 1'b0;
    end else begin
      first_hit <= product_first_inside ? COLUMNS'(1) << product_first_index : '0;
      second_hit <= product_second_inside ? COLUMNS'(1) << product_second_index : '0;
      active <= product_first_inside | product_second_inside;
    end
  end

  // Copy the terms for each group of eight columns
  always_ff @(posedge held_clk) begin
    for (int copy = 0; copy < COPIES; copy++) begin
      first_area[copy] <= product_first_area;
      second_area[copy] <= product_second_area;
      first_cover[copy] <= product_first_cover;
      second_cover[copy] <= product_second_cover;
    end
    cover_sum <= (product_first_cover & {10{product_first_inside}}) + (product_second_cover & {10{product_second_inside}});
  end

endmodule
