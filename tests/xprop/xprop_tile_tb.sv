// Tile four-state reset bench

`timescale 1ns / 1ps

module xprop_tile_bench;

  localparam int RUN_CYCLES = 400;
  localparam int PHASES = 2;
  localparam int OUTPUTS = 6;
  localparam int STRIP = 32 * 256;

  logic         clk = 1'b0;
  logic         rst_n;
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
  logic [1:0]   east_lane_valid;
  logic         east_row_end;
  logic         east_row_apply;
  logic         east_cfg_valid;
  logic         pix_valid;

  string        names [OUTPUTS] = '{"pix_valid", "east_cmap_valid", "east_lane_valid", "east_row_end",
                                    "east_row_apply with east_row_end", "east_cfg_valid"};
  int           unknown_cycles [OUTPUTS];
  int           first_unknown [OUTPUTS];
  int           rows_out = 0;
  int           lanes_out = 0;
  int           unknown_before_reset = 0;
  int           since_row_end = 0;
  int           row_gap = 8;
  int           cycle = 0;
  int           reset_cycles = 16;

  ras_tile dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .hold              (hold),
    .west_cmap_valid   (west_cmap_valid),
    .west_cmap_data    (west_cmap_data),
    .west_lane_valid   (west_lane_valid),
    .west_lane_winding (west_lane_winding),
    .west_lane_x0      (west_lane_x0),
    .west_lane_y0      (west_lane_y0),
    .west_lane_x1      (west_lane_x1),
    .west_lane_y1      (west_lane_y1),
    .west_lane_slope   (west_lane_slope),
    .west_row_end      (west_row_end),
    .west_row_apply    (west_row_apply),
    .west_carry        (west_carry),
    .west_cfg_valid    (west_cfg_valid),
    .west_cfg_hop      (west_cfg_hop),
    .west_cfg_data     (west_cfg_data),
    .west_scan         (4'bx),
    .east_cmap_valid   (east_cmap_valid),
    .east_cmap_data    (),
    .east_lane_valid   (east_lane_valid),
    .east_lane_winding (),
    .east_lane_x0      (),
    .east_lane_y0      (),
    .east_lane_x1      (),
    .east_lane_y1      (),
    .east_lane_slope   (),
    .east_row_end      (east_row_end),
    .east_row_apply    (east_row_apply),
    .east_carry        (),
    .east_cfg_valid    (east_cfg_valid),
    .east_cfg_hop      (),
    .east_cfg_data     (),
    .east_scan         (),
    .pix_valid         (pix_valid),
    .pix_data          ()
  );

  always #0.5 clk = ~clk;

  // The apply bit has a meaning only beside row_end, so it is judged only then.
  function automatic logic [OUTPUTS-1:0] unknown_outputs();
    return {$isunknown(east_cfg_valid), east_row_end !== 1'b0 && $isunknown(east_row_apply), $isunknown(east_row_end),
            $isunknown(east_lane_valid), $isunknown(east_cmap_valid), $isunknown(pix_valid)};
  endfunction

  // Draw one step part inside the input contract, or unknown fields for an idle lane
  task automatic drive_lane(input int lane, input logic valid);
    int x0;
    int dx;
    int y0;
    int y1;
    west_lane_valid[lane] = valid;
    if (!valid) begin
      west_lane_winding[lane] = 1'bx;
      west_lane_x0[18*lane +: 18] = 'x;
      west_lane_x1[18*lane +: 18] = 'x;
      west_lane_y0[9*lane +: 9] = 'x;
      west_lane_y1[9*lane +: 9] = 'x;
      west_lane_slope[17*lane +: 17] = 'x;
      return;
    end
    x0 = $urandom_range(STRIP + 1024) - 512;
    dx = $urandom_range(510) - 255;
    y0 = $urandom_range(256);
    y1 = y0 + $urandom_range(256 - y0);
    west_lane_winding[lane] = $urandom_range(1);
    west_lane_x0[18*lane +: 18] = 18'(x0);
    west_lane_x1[18*lane +: 18] = 18'(x0 + dx);
    west_lane_y0[9*lane +: 9] = 9'(y0);
    west_lane_y1[9*lane +: 9] = 9'(y1);
    west_lane_slope[17*lane +: 17] = dx == 0 ? 17'd0 : 17'((y1 - y0) * 256 / (dx < 0 ? -dx : dx));
  endtask

  // Drive every input for the next cycle
  // The row pipeline's inputs stay put while the hold is high, as the top freezes its lanes in step.
  task automatic drive_inputs();
    west_cmap_valid = $urandom_range(1);
    west_cmap_data = west_cmap_valid ? {8{$urandom}} : 'x;
    west_cfg_valid = $urandom_range(7) == 0;
    west_cfg_hop = west_cfg_valid ? 4'($urandom) : 'x;
    west_cfg_data = west_cfg_valid ? 8'($urandom) : 'x;
    if (hold)
      return;
    since_row_end++;
    west_row_end = since_row_end >= row_gap;
    west_row_apply = west_row_end ? $urandom_range(3) == 0 : 1'bx;
    if (west_row_end) begin
      since_row_end = 0;
      row_gap = 8 + $urandom_range(4);
    end
    drive_lane(0, $urandom_range(2) != 0);
    drive_lane(1, $urandom_range(2) != 0);
    west_carry = 16'($urandom);
  endtask

  task automatic run_phase(input int phase);
    logic [OUTPUTS-1:0] unknown;

    // Hold reset with the inputs moving
    $display("xprop tile: phase %0d, reset for %0d cycles", phase, reset_cycles);
    rst_n = 1'b0;
    for (int count = 0; count < reset_cycles; count++) begin
      @(negedge clk);
      hold = $urandom_range(3) == 0;
      drive_inputs();
    end

    // Run traffic and look at the control outputs in every cycle
    rst_n = 1'b1;
    $display("xprop tile: phase %0d, %0d cycles of traffic", phase, RUN_CYCLES);
    for (int count = 0; count < RUN_CYCLES; count++) begin
      @(negedge clk);
      cycle++;
      unknown = unknown_outputs();
      for (int output_index = 0; output_index < OUTPUTS; output_index++)
        if (unknown[output_index]) begin
          if (unknown_cycles[output_index] == 0)
            first_unknown[output_index] = cycle;
          unknown_cycles[output_index]++;
        end
      rows_out += pix_valid === 1'b1;
      if (!$isunknown(east_lane_valid))
        lanes_out += $countones(east_lane_valid);
      hold = $urandom_range(9) == 0;
      drive_inputs();
    end
  endtask

  initial begin
    int passed;
    int failed;

    passed = 0;
    failed = 0;
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    rst_n = 1'b0;
    hold = 1'b0;
    west_lane_valid = 2'b00;
    west_row_end = 1'b0;
    west_row_apply = 1'bx;
    west_carry = 'x;
    drive_inputs();
    #0.25;
    unknown_before_reset = $countones(unknown_outputs());
    for (int phase = 0; phase < PHASES; phase++)
      run_phase(phase);

    // The start must be unknown, or the run proves nothing
    if (unknown_before_reset > 0) begin
      $display("PASS unknown start: %0d of %0d control outputs unknown before reset", unknown_before_reset, OUTPUTS);
      passed++;
    end else begin
      $display("FAIL unknown start: every control output was known before reset");
      failed++;
    end

    for (int output_index = 0; output_index < OUTPUTS; output_index++)
      if (unknown_cycles[output_index] == 0) begin
        $display("PASS %s: known in all %0d cycles after reset", names[output_index], cycle);
        passed++;
      end else begin
        $display("FAIL %s: unknown in %0d of %0d cycles after reset, first in cycle %0d", names[output_index],
                 unknown_cycles[output_index], cycle, first_unknown[output_index]);
        failed++;
      end

    if (rows_out > 0 && lanes_out > 0) begin
      $display("PASS traffic: %0d rows and %0d lane beats out", rows_out, lanes_out);
      passed++;
    end else begin
      $display("FAIL traffic: %0d rows and %0d lane beats out", rows_out, lanes_out);
      failed++;
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $error("xprop tile: %0d checks failed", failed);
    $finish;
  end

endmodule
