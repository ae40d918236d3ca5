// Tile row finisher

module ras_tile_finisher #(
  parameter int COLUMNS = 32
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     hold,

  input  logic                     row_end,
  input  logic                     row_apply,
  input  logic [15:0]              carry_in,
  input  logic                     accumulate_bank,
  input  logic [COLUMNS-1:0][23:0] bank0_area,
  input  logic [COLUMNS-1:0][23:0] bank1_area,
  input  logic [COLUMNS-1:0][15:0] bank0_cover,
  input  logic [COLUMNS-1:0][15:0] bank1_cover,

  input  logic                     gain_write,
  input  logic [7:0]               gain_value,

  output logic                     pix_valid,
  output logic [255:0]             pix_data
);

  localparam int GROUPS = COLUMNS / 4;
  localparam int ROW_BITS = 8 * COLUMNS;

  logic                   held_clk;
  logic                   row_clk;

  logic [7:0]             gain_shadow;
  logic [7:0]             gain_active;
  logic [7:0]             dose_gain;

  logic [1:0][GROUPS-1:0] drain_select;
  logic [3:0][23:0]       group_area;
  logic [3:0][15:0]       group_cover;

  logic                   read_valid;
  logic                   read_first;
  logic                   read_last;
  logic [3:0][23:0]       read_area;
  logic [3:0][15:0]       read_partial;

  logic [15:0]            prefix_base;
  logic [15:0]            prefix_running;

  logic                   sum_valid;
  logic                   sum_first;
  logic                   sum_last;
  logic [3:0][15:0]       sum_prefix;
  logic [3:0][23:0]       sum_area;

  logic [3:0][25:0]       value;
  logic [3:0][25:0]       magnitude;
  logic [3:0][8:0]        coverage_next;

  logic                   coverage_valid;
  logic                   coverage_last;
  logic [3:0][8:0]        coverage;

  logic [3:0][16:0]       dose_product;
  logic [ROW_BITS-1:0]    row_pixels;
  logic [GROUPS-1:0]      row_valid;
  logic [ROW_BITS-1:0]    row_mask;

  // Stop the finisher under the raster hold
  ras_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (!hold | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  // Clock the row register only while doses arrive
  ras_clock_gate u_row_gate (
    .clk         (clk),
    .enable      ((coverage_valid & !hold) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  // Load the shadow gain from the configuration chain, which is never held
  always_ff @(posedge clk) begin
    if (!rst_n)
      gain_shadow <= 8'd255;
    else if (gain_write)
      gain_shadow <= gain_value;
  end

  // Apply the shadow gain with the row that asks for it
  always_ff @(posedge held_clk) begin
    if (!rst_n)
      gain_active <= 8'd255;
    else if (row_end & row_apply)
      gain_active <= gain_shadow;
  end

  // Step through the finished bank four pixels a cycle
  always_ff @(posedge held_clk) begin
    if (!rst_n)
      drain_select <= '0;
    else if (row_end)
      drain_select <= accumulate_bank ? {GROUPS'(1), GROUPS'(0)} : {GROUPS'(0), GROUPS'(1)};
    else
      drain_select <= {drain_select[1] << 1, drain_select[0] << 1};
  end

  always_comb begin
    group_area = '0;
    group_cover = '0;
    for (int group = 0; group < GROUPS; group++) begin
      for (int pixel = 0; pixel < 4; pixel++) begin
        group_area[pixel] = group_area[pixel]
                          | ({24{drain_select[0][group]}} & bank0_area[4 * group + pixel])
                          | ({24{drain_select[1][group]}} & bank1_area[4 * group + pixel]);
        group_cover[pixel] = group_cover[pixel]
                           | ({16{drain_select[0][group]}} & bank0_cover[4 * group + pixel])
                           | ({16{drain_select[1][group]}} & bank1_cover[4 * group + pixel]);
      end
    end
  end

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_first <= 1'b0;
      read_last <= 1'b0;
    end else begin
      read_valid <= |drain_select;
      read_first <= drain_select[0][0] | drain_select[1][0];
      read_last <= drain_select[0][GROUPS-1] | drain_select[1][GROUPS-1];
    end
  end

  // Pair the group's cover for the prefix sums
  always_ff @(posedge held_clk) begin
    read_area <= group_area;
    read_partial[0] <= group_cover[0];
    read_partial[1] <= group_cover[0] + group_cover[1];
    read_partial[2] <= group_cover[2];
    read_partial[3] <= group_cover[2] + group_cover[3];
  end

  // Add the cover west of the group, from the carry at the first group
  assign prefix_base = read_first ? carry_in : prefix_running;

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_first <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= read_valid;
      sum_first <= read_first;
      sum_last <= read_last;
    end
  end

  always_ff @(posedge held_clk) begin
    prefix_running <= prefix_base + read_partial[1] + read_partial[3];
    sum_prefix[0] <= prefix_base;
    sum_prefix[1] <= prefix_base + read_partial[0];
    sum_prefix[2] <= prefix_base + read_partial[1];
    sum_prefix[3] <= prefix_base + read_partial[1] + read_partial[2];
    sum_area <= read_area;
  end

  // Take the coverage under the nonzero rule
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_coverage
    assign value[pixel] = {sum_prefix[pixel][15], sum_prefix[pixel], 9'd0} + {{2{sum_area[pixel][23]}}, sum_area[pixel]};
    assign magnitude[pixel] = value[pixel][25] ? 26'd0 - value[pixel] : value[pixel];
    assign coverage_next[pixel] = (magnitude[pixel][25:9] > 17'd256) ? 9'd256 : magnitude[pixel][17:9];
  end

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      coverage_valid <= 1'b0;
      coverage_last <= 1'b0;
    end else begin
      coverage_valid <= sum_valid;
      coverage_last <= sum_last;
    end
  end

  always_ff @(posedge held_clk) begin
    coverage <= coverage_next;
  end

  // Take the row's gain as its first pixels reach the dose stage
  always_ff @(posedge held_clk) begin
    if (!rst_n)
      dose_gain <= 8'd255;
    else if (sum_valid & sum_first)
      dose_gain <= gain_active;
  end

  // Scale to dose and shift into the row register
  for (genvar pixel = 0; pixel < 4; pixel++) begin : g_dose
    assign dose_product[pixel] = 17'(coverage[pixel]) * 17'(dose_gain);
  end

  always_ff @(posedge row_clk) begin
    row_pixels <= {dose_product[3][15:8], dose_product[2][15:8], dose_product[1][15:8], dose_product[0][15:8],
                   row_pixels[ROW_BITS-1:32]};
  end

  // Copy the row valid for each group of four pixels to cut its fan-out
  always_ff @(posedge held_clk) begin
    if (!rst_n)
      row_valid <= '0;
    else
      row_valid <= {GROUPS{coverage_valid & coverage_last}};
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_mask
    assign row_mask[32 * group +: 32] = {32{row_valid[group]}};
  end

  assign pix_valid = row_valid[0];
  assign pix_data = 256'(row_pixels & row_mask);

endmodule
