// Raster sequencer

module ras_raster_sequencer (
  input  logic        clk,
  input  logic        clk_raster,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        hold,
  input  logic        held_last,

  input  logic [5:0]  open_band,
  input  logic        fetch_wait,

  output logic        table_request,
  output logic        table_write,
  output logic [7:0]  table_addr,
  input  logic [31:0] table_rdata,

  output logic        bucket_valid,
  output logic [10:0] bucket_row,
  output logic [31:0] bucket_word,
  input  logic        bucket_take0,
  input  logic        bucket_take1,
  output logic [10:0] fetch_row,
  output logic [8:0]  rows_marked,

  input  logic        sealed,
  input  logic [5:0]  sealed_band,
  input  logic        sending,
  output logic        send_start,

  input  logic        row_done0,
  input  logic        row_done1,
  output logic [10:0] out_row,
  output logic        out_row_marked,
  output logic        next_row_marked,
  output logic        fire,
  output logic        fire_apply,
  output logic        busy
);

  localparam int ROW_CYCLES = 8;

  logic run;
  assign run = !hold;

  // Count marked rows not yet fetched
  logic [10:0] open_first_row;
  logic [10:0] marked_distance;

  assign open_first_row = {open_band, 5'd0};
  assign marked_distance = open_first_row - fetch_row;
  assign rows_marked = marked_distance[8:0];

  // Fetch each bucket, then clear it if it held curves
  logic        read_inflight;
  logic        clear_pending;
  logic        fetch_issue;
  logic [1:0]  taken;
  logic [31:0] read_word;

  // Catch a word whose read was issued just before the hold rose
  logic        catch_clk;
  logic [31:0] caught_word;

  ras_clock_gate u_gate_catch (
    .clk         (clk),
    .enable      ((hold && !held_last && read_inflight) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (catch_clk)
  );

  always_ff @(posedge catch_clk) begin
    caught_word <= table_rdata;
  end

  assign read_word = held_last ? caught_word : table_rdata;
  assign fetch_issue = !bucket_valid && !read_inflight && !clear_pending && marked_distance != 11'd0 && !fetch_wait;

  assign table_request = run && (clear_pending || fetch_issue);
  assign table_write = clear_pending;
  assign table_addr = fetch_row[7:0];

  // Start the gains with their band's first fetch
  assign send_start = run && read_inflight && sealed && fetch_row[4:0] == 5'd0 && fetch_row[10:5] == sealed_band;

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      fetch_row <= 11'd0;
      read_inflight <= 1'b0;
      clear_pending <= 1'b0;
      bucket_valid <= 1'b0;
      bucket_row <= 11'd0;
      bucket_word <= 32'd0;
      taken <= 2'b00;
    end else begin
      read_inflight <= fetch_issue;
      if (read_inflight) begin
        bucket_valid <= 1'b1;
        bucket_row <= fetch_row;
        bucket_word <= read_word;
        taken <= 2'b00;
        if (read_word != 32'd0) begin
          clear_pending <= 1'b1;
        end else begin
          fetch_row <= fetch_row + 11'd1;
        end
      end else if (clear_pending) begin
        clear_pending <= 1'b0;
        fetch_row <= fetch_row + 11'd1;
      end
      if (bucket_valid) begin
        if ((taken | {bucket_take1, bucket_take0}) == 2'b11) begin
          bucket_valid <= 1'b0;
        end else begin
          taken <= taken | {bucket_take1, bucket_take0};
        end
      end
    end
  end

  // Count marked rows from the output row
  logic [10:0] out_distance;

  assign out_distance = open_first_row - out_row;
  assign out_row_marked = out_distance != 11'd0;
  assign next_row_marked = out_distance > 11'd1;

  // End rows when both engines are done, eight cycles apart
  logic [3:0]  since_fire;
  logic        apply_pending;
  logic [10:0] apply_row;
  logic        apply_here;

  assign apply_here = apply_pending && apply_row == out_row;
  assign fire = run && row_done0 && row_done1 && since_fire >= 4'(ROW_CYCLES) && !(apply_here && sending);
  assign fire_apply = fire && apply_here;

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      out_row <= 11'd0;
      since_fire <= 4'(ROW_CYCLES);
      apply_pending <= 1'b0;
      apply_row <= 11'd0;
    end else if (run) begin
      if (fire) begin
        out_row <= out_row + 11'd1;
        since_fire <= 4'd1;
      end else if (since_fire < 4'(ROW_CYCLES)) begin
        since_fire <= since_fire + 4'd1;
      end
      if (send_start) begin
        apply_pending <= 1'b1;
        apply_row <= fetch_row;
      end else if (fire_apply) begin
        apply_pending <= 1'b0;
      end
    end
  end

  assign busy = bucket_valid || read_inflight || clear_pending || apply_pending;

endmodule
