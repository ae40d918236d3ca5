// Tile four-state reset test

module tile_reset_tb;

  logic         clk;
  logic         rst_n;
  logic         scan_en;
  logic         hold;

  logic         west_cmap_valid;
  logic [255:0] west_cmap_data;
  logic [1:0]   west_lane_valid;
  logic [1:0]   west_lane_winding;
  logic [35:0]  west_lane_x0;
  logic [17:0]  west_lane_y0;
  logic [35:0]  west_lane_x1;
  logic [17:0]  west_lane_y1;
  logic [33:0]  west_lane_slope;
  logic         west_row_end;
  logic         west_row_apply;
  logic [15:0]  west_carry;
  logic         west_cfg_valid;
  logic [3:0]   west_cfg_hop;
  logic [7:0]   west_cfg_data;

  logic         east_cmap_valid;
  logic [255:0] east_cmap_data;
  logic [1:0]   east_lane_valid;
  logic [1:0]   east_lane_winding;
  logic [35:0]  east_lane_x0;
  logic [17:0]  east_lane_y0;
  logic [35:0]  east_lane_x1;
  logic [17:0]  east_lane_y1;
  logic [33:0]  east_lane_slope;
  logic         east_row_end;
  logic         east_row_apply;
  logic [15:0]  east_carry;
  logic         east_cfg_valid;
  logic [3:0]   east_cfg_hop;
  logic [7:0]   east_cfg_data;
  logic [3:0]   east_scan;
  logic         pix_valid;
  logic [255:0] pix_data;

  logic [255:0] expected_row;
  int           errors = 0;

  initial clk = 1'b0;

  always #1 clk = ~clk;

  ras_tile u_tile (.*, .west_scan(4'd0));

  task automatic expect_known(input string where);
    if ($isunknown({pix_valid, pix_data, east_lane_valid, east_row_end, east_row_apply, east_cfg_valid,
                    east_cmap_valid, east_scan})) begin
      $error("%s: a control output is unknown", where);
      errors++;
    end
    if (pix_valid !== 1'b0 || pix_data !== '0 || east_lane_valid !== 2'b00 || east_row_end !== 1'b0
        || east_cfg_valid !== 1'b0) begin
      $error("%s: outputs are not idle", where);
      errors++;
    end
  endtask

  initial begin
    // Reset with the lane data unknown and the hold raised for half of it
    rst_n = 1'b0;
    scan_en = 1'b0;
    hold = 1'b1;
    west_cmap_valid = 1'b0;
    west_cmap_data = 'x;
    west_lane_valid = 2'b00;
    west_lane_winding = 'x;
    west_lane_x0 = 'x;
    west_lane_y0 = 'x;
    west_lane_x1 = 'x;
    west_lane_y1 = 'x;
    west_lane_slope = 'x;
    west_row_end = 1'b0;
    west_row_apply = 1'b0;
    west_carry = 'x;
    west_cfg_valid = 1'b0;
    west_cfg_hop = 'x;
    west_cfg_data = 'x;
    repeat (8) @(negedge clk);
    hold = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    expect_known("first cycle after reset");
    $display("tile reset test: outputs known after reset");

    // Send one vertical step at x = 10.5 px on the row end beat
    repeat (7) begin
      @(negedge clk);
      expect_known("idle beat");
    end
    west_lane_valid = 2'b01;
    west_lane_winding = 2'b00;
    west_lane_x0 = {18'd0, 18'd2688};
    west_lane_y0 = {9'd0, 9'd0};
    west_lane_x1 = {18'd0, 18'd2688};
    west_lane_y1 = {9'd0, 9'd256};
    west_lane_slope = '0;
    west_row_end = 1'b1;
    @(negedge clk);
    west_lane_valid = 2'b00;
    west_row_end = 1'b0;

    // Present the carry in the seventh cycle after the row end beat
    repeat (6) @(negedge clk);
    west_carry = 16'd0;
    @(negedge clk);
    west_carry = 'x;
    if (east_carry !== 16'd256) begin
      $error("carry out %h, expected 0100", east_carry);
      errors++;
    end

    // Expect the row in the eighteenth cycle after the row end beat
    repeat (10) @(negedge clk);
    expected_row = {{21{8'd255}}, 8'd127, {10{8'd0}}};
    if (pix_valid !== 1'b1 || pix_data !== expected_row) begin
      $error("row: valid %b data %h", pix_valid, pix_data);
      errors++;
    end
    @(negedge clk);
    if (pix_valid !== 1'b0 || pix_data !== '0) begin
      $error("row valid for more than one cycle");
      errors++;
    end

    if (errors == 0)
      $display("tile reset test: 1 passed, 0 failed");
    else
      $display("tile reset test: 0 passed, 1 failed");
    $finish;
  end

endmodule
