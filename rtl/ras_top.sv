// Rasterizer top

module ras_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctr_valid,
  output logic         ctr_ready,
  input  logic [1:0]   ctr_type,
  input  logic [127:0] ctr_data,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [255:0] pix_data,
  input  logic         cmap_in_valid,
  input  logic [255:0] cmap_in_data,
  output logic         cmap_out_valid,
  output logic [255:0] cmap_out_data,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  output logic         stat_contract,
  output logic         stat_overflow,
  output logic [7:0]   stat_dropped,
  output logic         stat_idle
);

  logic                decoder_rst_n;
  logic                curves_rst_n;
  logic                tiles_rst_n;
  logic [7:0]          tile_rst_n;

  logic                packet_valid;
  logic                packet_ready;
  logic [1:0]          packet_type;
  logic [127:0]        packet_data;
  logic                packet_idle;

  logic                dec_valid;
  logic                dec_ready;
  logic [1:0]          dec_kind;
  logic                dec_last;
  logic [67:0]         dec_cx;
  logic [75:0]         dec_cy;
  logic [2:0]          dec_k;
  logic                dec_winding;
  logic [3:0]          dec_cfg_hop;
  logic [7:0]          dec_cfg_gain;
  logic                drop_contract;
  logic                decoder_idle;

  logic                drop_overflow;
  logic                overflow;
  logic                curves_idle;

  logic [7:0]          tile_pix_valid;
  logic [2047:0]       tile_pix_data;
  logic                hold;
  logic                reorder_idle;
  logic                block_idle;

  logic                cmap_entry_valid;
  logic [255:0]        cmap_entry_data;

  logic [8:0]          link_cmap_valid;
  logic [8:0][255:0]   link_cmap_data;
  logic [8:0][1:0]     link_lane_valid;
  logic [8:0][1:0]     link_lane_winding;
  logic [8:0][35:0]    link_lane_x0;
  logic [8:0][17:0]    link_lane_y0;
  logic [8:0][35:0]    link_lane_x1;
  logic [8:0][17:0]    link_lane_y1;
  logic [8:0][33:0]    link_lane_slope;
  logic [8:0]          link_row_end;
  logic [8:0]          link_row_apply;
  logic [8:0][15:0]    link_carry;
  logic [8:0]          link_cfg_valid;
  logic [8:0][3:0]     link_cfg_hop;
  logic [8:0][7:0]     link_cfg_data;
  logic [8:0][3:0]     link_scan;

  // Copy the reset for the decoder, the curve unit and each tile. The packet
  // decoder, reorder and status take the pin itself, so that ctr_ready,
  // pix_valid and the status outputs answer from the first edge of reset.
  // The tiles take a second copy, because one cycle does not reach the east
  // end of the row from the west pin. They leave reset a cycle after the
  // curve unit, which sends nothing while it clears the bucket table.
  always_ff @(posedge clk) begin
    decoder_rst_n <= rst_n;
    curves_rst_n <= rst_n;
    tiles_rst_n <= rst_n;
    tile_rst_n <= {8{tiles_rst_n}};
  end

  // Register the passing bus at entry and exit, without reset or hold
  always_ff @(posedge clk) begin
    cmap_entry_valid <= cmap_in_valid;
    cmap_entry_data <= cmap_in_data;
    cmap_out_valid <= link_cmap_valid[8];
    cmap_out_data <= link_cmap_data[8];
  end

  assign link_cmap_valid[0] = cmap_entry_valid;
  assign link_cmap_data[0] = cmap_entry_data;
  assign link_carry[0] = 16'd0;

  // Enter the tile chains through a lockup latch each, placed beside its scan_in pin. It opens
  // while the clock is low, so the tile's first scan flop takes the bit half a cycle after the
  // top's clock edge, whatever the skew between the top's tree and the tile's. The latches stand
  // here rather than being added with the chains, so that the tile's scan inputs keep the same
  // drivers from RTL to layout.
  for (genvar chain = 0; chain < 4; chain++) begin : g_scan_head
    DLLx1_ASAP7_75t_R u_lockup (
      .CLK (clk),
      .D   (scan_in[chain]),
      .Q   (link_scan[0][chain])
    );
  end

  // Leave scan unconnected until insertion
  assign scan_out = 8'd0;

  ras_packet_decoder u_packet (
    .clk       (clk),
    .rst_n     (rst_n),
    .ctr_valid (ctr_valid),
    .ctr_ready (ctr_ready),
    .ctr_type  (ctr_type),
    .ctr_data  (ctr_data),
    .out_valid (packet_valid),
    .out_ready (packet_ready),
    .out_type  (packet_type),
    .out_data  (packet_data),
    .idle      (packet_idle)
  );

  ras_contour_decoder u_decoder (
    .clk           (clk),
    .rst_n         (decoder_rst_n),
    .scan_en       (scan_en),
    .in_valid      (packet_valid),
    .in_ready      (packet_ready),
    .in_type       (packet_type),
    .in_data       (packet_data),
    .out_valid     (dec_valid),
    .out_ready     (dec_ready),
    .out_kind      (dec_kind),
    .out_last      (dec_last),
    .out_cx        (dec_cx),
    .out_cy        (dec_cy),
    .out_k         (dec_k),
    .out_winding   (dec_winding),
    .out_cfg_hop   (dec_cfg_hop),
    .out_cfg_gain  (dec_cfg_gain),
    .drop_contract (drop_contract),
    .idle          (decoder_idle)
  );

  ras_curve_unit u_curves (
    .clk           (clk),
    .rst_n         (curves_rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .dec_kind      (dec_kind),
    .dec_last      (dec_last),
    .dec_cx        (dec_cx),
    .dec_cy        (dec_cy),
    .dec_k         (dec_k),
    .dec_winding   (dec_winding),
    .dec_cfg_hop   (dec_cfg_hop),
    .dec_cfg_gain  (dec_cfg_gain),
    .lane_valid    (link_lane_valid[0]),
    .lane_winding  (link_lane_winding[0]),
    .lane_x0       (link_lane_x0[0]),
    .lane_y0       (link_lane_y0[0]),
    .lane_x1       (link_lane_x1[0]),
    .lane_y1       (link_lane_y1[0]),
    .lane_slope    (link_lane_slope[0]),
    .row_end       (link_row_end[0]),
    .row_apply     (link_row_apply[0]),
    .cfg_valid     (link_cfg_valid[0]),
    .cfg_hop       (link_cfg_hop[0]),
    .cfg_data      (link_cfg_data[0]),
    .drop_overflow (drop_overflow),
    .overflow      (overflow),
    .idle          (curves_idle)
  );

  // Tiles, abutting from west to east
  ras_tile u_tile0 (
    .clk               (clk),
    .rst_n             (tile_rst_n[0]),
    .scan_en           (scan_en),
    .hold              (hold),
    .west_cmap_valid   (link_cmap_valid[0]),
    .west_cmap_data    (link_cmap_data[0]),
    .west_lane_valid   (link_lane_valid[0]),
    .west_lane_winding (link_lane_winding[0]),
    .west_lane_x0      (link_lane_x0[0]),
    .west_lane_y0      (link_lane_y0[0]),
    .west_lane_x1      (link_lane_x1[0]),
    .west_lane_y1      (link_lane_y1[0]),
    .west_lane_slope   (link_lane_slope[0]),
    .west_row_end      (link_row_end[0]),
    .west_row_apply    (link_row_apply[0]),
    .west_carry        (link_carry[0]),
    .west_cfg_valid    (link_cfg_valid[0]),
    .west_cfg_hop      (link_cfg_hop[0]),
    .west_cfg_data     (link_cfg_data[0]),
    .west_scan         (link_scan[0]),
    .east_cmap_valid   (link_cmap_valid[1]),
    .east_cmap_data    (link_cmap_data[1]),
    .east_lane_valid   (link_lane_valid[1]),
    .east_lane_winding (link_lane_winding[1]),
    .east_lane_x0      (link_lane_x0[1]),
    .east_lane_y0      (link_lane_y0[1]),
    .east_lane_x1      (link_lane_x1[1]),
    .east_lane_y1      (link_lane_y1[1]),
    .east_lane_slope   (link_lane_slope[1]),
    .east_row_end      (link_row_end[1]),
    .east_row_apply    (link_row_apply[1]),
    .east_carry        (link_carry[1]),
    .east_cfg_valid    (link_cfg_valid[1]),
    .east_cfg_hop      (link_cfg_hop[1]),
    .east_cfg_data     (link_cfg_data[1]),
    .east_scan         (link_scan[1]),
    .pix_valid         (tile_pix_valid[0]),
    .pix_data          (tile_pix_data[255:0])
  );

  ras_tile u_tile1 (
    .clk               (clk),
    .rst_n             (tile_rst_n[1]),
    .scan_en           (scan_en),
    .hold              (hold),
    .west_cmap_valid   (link_cmap_valid[1]),
    .west_cmap_data    (link_cmap_data[1]),
    .west_lane_valid   (link_lane_valid[1]),
    .west_lane_winding (link_lane_winding[1]),
    .west_lane_x0      (link_lane_x0[1]),
    .west_lane_y0      (link_lane_y0[1]),
    .west_lane_x1      (link_lane_x1[1]),
    .west_lane_y1      (link_lane_y1[1]),
    .west_lane_slope   (link_lane_slope[1]),
    .west_row_end      (link_row_end[1]),
    .west_row_apply    (link_row_apply[1]),
    .west_carry        (link_carry[1]),
    .west_cfg_valid    (link_cfg_valid[1]),
    .west_cfg_hop      (link_cfg_hop[1]),
    .west_cfg_data     (link_cfg_data[1]),
    .west_scan         (link_scan[1]),
    .east_cmap_valid   (link_cmap_valid[2]),
    .east_cmap_data    (link_cmap_data[2]),
    .east_lane_valid   (link_lane_valid[2]),
    .east_lane_winding (link_lane_winding[2]),
    .east_lane_x0      (link_lane_x0[2]),
    .east_lane_y0      (link_lane_y0[2]),
    .east_lane_x1      (link_lane_x1[2]),
    .east_lane_y1      (link_lane_y1[2]),
    .east_lane_slope   (link_lane_slope[2]),
    .east_row_end      (link_row_end[2]),
    .east_row_apply    (link_row_apply[2]),
    .east_carry        (link_carry[2]),
    .east_cfg_valid    (link_cfg_valid[2]),
    .east_cfg_hop      (link_cfg_hop[2]),
    .east_cfg_data     (link_cfg_data[2]),
    .east_scan         (link_scan[2]),
    .pix_valid         (tile_pix_valid[1]),
    .pix_data          (tile_pix_data[511:256])
  );

  ras_tile u_tile2 (
    .clk               (clk),
    .rst_n             (tile_rst_n[2]),
    .scan_en           (scan_en),
    .hold              (hold),
    .west_cmap_valid   (link_cmap_valid[2]),
    .west_cmap_data    (link_cmap_data[2]),
    .west_lane_valid   (link_lane_valid[2]),
    .west_lane_winding (link_lane_winding[2]),
    .west_lane_x0      (link_lane_x0[2]),
    .west_lane_y0      (link_lane_y0[2]),
    .west_lane_x1      (link_lane_x1[2]),
    .west_lane_y1      (link_lane_y1[2]),
    .west_lane_slope   (link_lane_slope[2]),
    .west_row_end      (link_row_end[2]),
    .west_row_apply    (link_row_apply[2]),
    .west_carry        (link_carry[2]),
    .west_cfg_valid    (link_cfg_valid[2]),
    .west_cfg_hop      (link_cfg_hop[2]),
    .west_cfg_data     (link_cfg_data[2]),
    .west_scan         (link_scan[2]),
    .east_cmap_valid   (link_cmap_valid[3]),
    .east_cmap_data    (link_cmap_data[3]),
    .east_lane_valid   (link_lane_valid[3]),
    .east_lane_winding (link_lane_winding[3]),
    .east_lane_x0      (link_lane_x0[3]),
    .east_lane_y0      (link_lane_y0[3]),
    .east_lane_x1      (link_lane_x1[3]),
    .east_lane_y1      (link_lane_y1[3]),
    .east_lane_slope   (link_lane_slope[3]),
    .east_row_end      (link_row_end[3]),
    .east_row_apply    (link_row_apply[3]),
    .east_carry        (link_carry[3]),
    .east_cfg_valid    (link_cfg_valid[3]),
    .east_cfg_hop      (link_cfg_hop[3]),
    .east_cfg_data     (link_cfg_data[3]),
    .east_scan         (link_scan[3]),
    .pix_valid         (tile_pix_valid[2]),
    .pix_data          (tile_pix_data[767:512])
  );

  ras_tile u_tile3 (
    .clk               (clk),
    .rst_n             (tile_rst_n[3]),
    .scan_en           (scan_en),
    .hold              (hold),
    .west_cmap_valid   (link_cmap_valid[3]),
    .west_cmap_data    (link_cmap_data[3]),
    .west_lane_valid   (link_lane_valid[3]),
    .west_lane_winding (link_lane_winding[3]),
    .west_lane_x0      (link_lane_x0[3]),
    .west_lane_y0      (link_lane_y0[3]),
    .west_lane_x1      (link_lane_x1[3]),
    .west_lane_y1      (link_lane_y1[3]),
    .west_lane_slope   (link_lane_slope[3]),
    .west_row_end      (link_row_end[3]),
    .west_row_apply    (link_row_apply[3]),
    .west_carry        (link_carry[3]),
    .west_cfg_valid    (link_cfg_valid[3]),
    .west_cfg_hop      (link_cfg_hop[3]),
    .west_cfg_data     (link_cfg_data[3]),
    .west_scan         (link_scan[3]),
    .east_cmap_valid   (link_cmap_valid[4]),
    .east_cmap_data    (link_cmap_data[4]),
    .east_lane_valid   (link_lane_valid[4]),
    .east_lane_winding (link_lane_winding[4]),
    .east_lane_x0      (link_lane_x0[4]),
    .east_lane_y0      (link_lane_y0[4]),
    .east_lane_x1      (link_lane_x1[4]),
    .east_lane_y1      (link_lane_y1[4]),
    .east_lane_slope   (link_lane_slope[4]),
    .east_row_end      (link_row_end[4]),
    .east_row_apply    (link_row_apply[4]),
    .east_carry        (link_carry[4]),
    .east_cfg_valid    (link_cfg_valid[4]),
    .east_cfg_hop      (link_cfg_hop[4]),
    .east_cfg_data     (link_cfg_data[4]),
    .east_scan         (link_scan[4]),
    .pix_valid         (tile_pix_valid[3]),
    .pix_data          (tile_pix_data[1023:768])
  );

  ras_tile u_tile4 (
    .clk               (clk),
    .rst_n             (tile_rst_n[4]),
    .scan_en           (scan_en),
    .hold              (hold),
    .west_cmap_valid   (link_cmap_valid[4]),
    .west_cmap_data    (link_cmap_data[4]),
    .west_lane_valid   (link_lane_valid[4]),
    .west_lane_winding (link_lane_winding[4]),
    .west_lane_x0      (link_lane_x0[4]),
    .west_lane_y0      (link_lane_y0[4]),
    .west_lane_x1      (link_lane_x1[4]),
    .west_lane_y1      (link_lane_y1[4]),
    .west_lane_slope   (link_lane_slope[4]),
    .west_row_end      (link_row_end[4]),
    .west_row_apply    (link_row_apply[4]),
    .west_carry        (link_carry[4]),
    .west_cfg_valid    (link_cfg_valid[4]),
    .west_cfg_hop      (link_cfg_hop[4]),
    .west_cfg_data     (link_cfg_data[4]),
    .west_scan         (link_scan[4]),
    .east_cmap_valid   (link_cmap_valid[5]),
    .east_cmap_data    (link_cmap_data[5]),
    .east_lane_valid   (link_lane_valid[5]),
    .east_lane_winding (link_lane_winding[5]),
    .east_lane_x0      (link_lane_x0[5]),
    .east_lane_y0      (link_lane_y0[5]),
    .east_lane_x1      (link_lane_x1[5]),
    .east_lane_y1      (link_lane_y1[5]),
    .east_lane_slope   (link_lane_slope[5]),
    .east_row_end      (link_row_end[5]),
    .east_row_apply    (link_row_apply[5]),
    .east_carry        (link_carry[5]),
    .east_cfg_valid    (link_cfg_valid[5]),
    .east_cfg_hop      (link_cfg_hop[5]),
    .east_cfg_data     (link_cfg_data[5]),
    .east_scan         (link_scan[5]),
    .pix_valid         (tile_pix_valid[4]),
    .pix_data          (tile_pix_data[1279:1024])
  );

  ras_tile u_tile5 (
    .clk               (clk),
    .rst_n             (tile_rst_n[5]),
    .scan_en           (scan_en),
    .hold              (hold),
    .west_cmap_valid   (link_cmap_valid[5]),
    .west_cmap_data    (link_cmap_data[5]),
    .west_lane_valid   (link_lane_valid[5]),
    .west_lane_winding (link_lane_winding[5]),
    .west_lane_x0      (link_lane_x0[5]),
    .west_lane_y0      (link_lane_y0[5]),
    .west_lane_x1      (link_lane_x1[5]),
    .west_lane_y1      (link_lane_y1[5]),
    .west_lane_slope   (link_lane_slope[5]),
    .west_row_end      (link_row_end[5]),
    .west_row_apply    (link_row_apply[5]),
    .west_carry        (link_carry[5]),
    .west_cfg_valid    (link_cfg_valid[5]),
    .west_cfg_hop      (link_cfg_hop[5]),
    .west_cfg_data     (link_cfg_data[5]),
    .west_scan         (link_scan[5]),
    .east_cmap_valid   (link_cmap_valid[6]),
    .east_cmap_data    (link_cmap_data[6]),
    .east_lane_valid   (link_lane_valid[6]),
    .east_lane_winding (link_lane_winding[6]),
    .east_lane_x0      (link_lane_x0[6]),
    .east_lane_y0      (link_lane_y0[6]),
    .east_lane_x1      (link_lane_x1[6]),
    .east_lane_y1      (link_lane_y1[6]),
    .east_lane_slope   (link_lane_slope[6]),
    .east_row_end      (link_row_end[6]),
    .east_row_apply    (link_row_apply[6]),
    .east_carry        (link_carry[6]),
    .east_cfg_valid    (link_cfg_valid[6]),
    .east_cfg_hop      (link_cfg_hop[6]),
    .east_cfg_data     (link_cfg_data[6]),
    .east_scan         (link_scan[6]),
    .pix_valid         (tile_pix_valid[5]),
    .pix_data          (tile_pix_data[1535:1280])
  );

  ras_tile u_tile6 (
    .clk               (clk),
    .rst_n             (tile_rst_n[6]),
    .scan_en           (scan_en),
    .hold              (hold),
    .west_cmap_valid   (link_cmap_valid[6]),
    .west_cmap_data    (link_cmap_data[6]),
    .west_lane_valid   (link_lane_valid[6]),
    .west_lane_winding (link_lane_winding[6]),
    .west_lane_x0      (link_lane_x0[6]),
    .west_lane_y0      (link_lane_y0[6]),
    .west_lane_x1      (link_lane_x1[6]),
    .west_lane_y1      (link_lane_y1[6]),
    .west_lane_slope   (link_lane_slope[6]),
    .west_row_end      (link_row_end[6]),
    .west_row_apply    (link_row_apply[6]),
    .west_carry        (link_carry[6]),
    .west_cfg_valid    (link_cfg_valid[6]),
    .west_cfg_hop      (link_cfg_hop[6]),
    .west_cfg_data     (link_cfg_data[6]),
    .west_scan         (link_scan[6]),
    .east_cmap_valid   (link_cmap_valid[7]),
    .east_cmap_data    (link_cmap_data[7]),
    .east_lane_valid   (link_lane_valid[7]),
    .east_lane_winding (link_lane_winding[7]),
    .east_lane_x0      (link_lane_x0[7]),
    .east_lane_y0      (link_lane_y0[7]),
    .east_lane_x1      (link_lane_x1[7]),
    .east_lane_y1      (link_lane_y1[7]),
    .east_lane_slope   (link_lane_slope[7]),
    .east_row_end      (link_row_end[7]),
    .east_row_apply    (link_row_apply[7]),
    .east_carry        (link_carry[7]),
    .east_cfg_valid    (link_cfg_valid[7]),
    .east_cfg_hop      (link_cfg_hop[7]),
    .east_cfg_data     (link_cfg_data[7]),
    .east_scan         (link_scan[7]),
    .pix_valid         (tile_pix_valid[6]),
    .pix_data          (tile_pix_data[1791:1536])
  );

  ras_tile u_tile7 (
    .clk               (clk),
    .rst_n             (tile_rst_n[7]),
    .scan_en           (scan_en),
    .hold              (hold),
    .west_cmap_valid   (link_cmap_valid[7]),
    .west_cmap_data    (link_cmap_data[7]),
    .west_lane_valid   (link_lane_valid[7]),
    .west_lane_winding (link_lane_winding[7]),
    .west_lane_x0      (link_lane_x0[7]),
    .west_lane_y0      (link_lane_y0[7]),
    .west_lane_x1      (link_lane_x1[7]),
    .west_lane_y1      (link_lane_y1[7]),
    .west_lane_slope   (link_lane_slope[7]),
    .west_row_end      (link_row_end[7]),
    .west_row_apply    (link_row_apply[7]),
    .west_carry        (link_carry[7]),
    .west_cfg_valid    (link_cfg_valid[7]),
    .west_cfg_hop      (link_cfg_hop[7]),
    .west_cfg_data     (link_cfg_data[7]),
    .west_scan         (link_scan[7]),
    .east_cmap_valid   (link_cmap_valid[8]),
    .east_cmap_data    (link_cmap_data[8]),
    .east_lane_valid   (link_lane_valid[8]),
    .east_lane_winding (link_lane_winding[8]),
    .east_lane_x0      (link_lane_x0[8]),
    .east_lane_y0      (link_lane_y0[8]),
    .east_lane_x1      (link_lane_x1[8]),
    .east_lane_y1      (link_lane_y1[8]),
    .east_lane_slope   (link_lane_slope[8]),
    .east_row_end      (link_row_end[8]),
    .east_row_apply    (link_row_apply[8]),
    .east_carry        (link_carry[8]),
    .east_cfg_valid    (link_cfg_valid[8]),
    .east_cfg_hop      (link_cfg_hop[8]),
    .east_cfg_data     (link_cfg_data[8]),
    .east_scan         (link_scan[8]),
    .pix_valid         (tile_pix_valid[7]),
    .pix_data          (tile_pix_data[2047:1792])
  );

  ras_reorder u_reorder (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .tile_pix_valid (tile_pix_valid),
    .tile_pix_data  (tile_pix_data),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .hold           (hold),
    .idle           (reorder_idle)
  );

  assign block_idle = packet_idle & decoder_idle & curves_idle & reorder_idle;

  ras_status u_status (
    .clk           (clk),
    .rst_n         (rst_n),
    .drop_contract (drop_contract),
    .drop_overflow (drop_overflow),
    .overflow      (overflow),
    .idle          (block_idle),
    .stat_contract (stat_contract),
    .stat_overflow (stat_overflow),
    .stat_dropped  (stat_dropped),
    .stat_idle     (stat_idle)
  );

endmodule
