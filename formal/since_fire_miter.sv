// Miter of the raster sequencer against a copy with another since_fire limit

module since_fire_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        held_last,
  input  logic [5:0]  open_band,
  input  logic        fetch_wait,
  input  logic [31:0] table_rdata,
  input  logic        bucket_take0,
  input  logic        bucket_take1,
  input  logic        sealed,
  input  logic [5:0]  sealed_band,
  input  logic        sending,
  input  logic        row_done0,
  input  logic        row_done1
);

  // Start from reset
  logic started;

  initial started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume(started || !rst_n);
  end

  // Outputs of both copies
  logic [90:0] design_out;
  logic [90:0] changed_out;

  // Gate the raster clock as the curve unit does
  logic clk_raster;

  ras_clock_gate u_gate_raster (
    .clk         (clk),
    .enable      (!hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_raster)
  );

  ras_raster_sequencer u_design (
    .clk             (clk),
    .clk_raster      (clk_raster),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .held_last       (held_last),
    .open_band       (open_band),
    .fetch_wait      (fetch_wait),
    .table_request   (design_out[0]),
    .table_write     (design_out[1]),
    .table_addr      (design_out[9:2]),
    .table_rdata     (table_rdata),
    .bucket_valid    (design_out[10]),
    .bucket_row      (design_out[21:11]),
    .bucket_word     (design_out[79:48]),
    .bucket_take0    (bucket_take0),
    .bucket_take1    (bucket_take1),
    .fetch_row       (design_out[32:22]),
    .rows_marked     (design_out[88:80]),
    .sealed          (sealed),
    .sealed_band     (sealed_band),
    .sending         (sending),
    .send_start      (design_out[33]),
    .row_done0       (row_done0),
    .row_done1       (row_done1),
    .out_row         (design_out[44:34]),
    .out_row_marked  (design_out[89]),
    .next_row_marked (design_out[90]),
    .fire            (design_out[45]),
    .fire_apply      (design_out[46]),
    .busy            (design_out[47])
  );

  ras_raster_sequencer_changed u_changed (
    .clk             (clk),
    .clk_raster      (clk_raster),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .hold            (hold),
    .held_last       (held_last),
    .open_band       (open_band),
    .fetch_wait      (fetch_wait),
    .table_request   (changed_out[0]),
    .table_write     (changed_out[1]),
    .table_addr      (changed_out[9:2]),
    .table_rdata     (table_rdata),
    .bucket_valid    (changed_out[10]),
    .bucket_row      (changed_out[21:11]),
    .bucket_word     (changed_out[79:48]),
    .bucket_take0    (bucket_take0),
    .bucket_take1    (bucket_take1),
    .fetch_row       (changed_out[32:22]),
    .rows_marked     (changed_out[88:80]),
    .sealed          (sealed),
    .sealed_band     (sealed_band),
    .sending         (sending),
    .send_start      (changed_out[33]),
    .row_done0       (row_done0),
    .row_done1       (row_done1),
    .out_row         (changed_out[44:34]),
    .out_row_marked  (changed_out[89]),
    .next_row_marked (changed_out[90]),
    .fire            (changed_out[45]),
    .fire_apply      (changed_out[46]),
    .busy            (changed_out[47])
  );

  // Compare every cycle after reset
  always_comb begin
    if (started && rst_n) begin
      assert(design_out == changed_out);
    end
  end

endmodule
