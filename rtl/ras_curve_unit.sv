// Curve lists, engines and raster

module ras_curve_unit (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,

  input  logic         dec_valid,
  output logic         dec_ready,
  input  logic [1:0]   dec_kind,
  input  logic         dec_last,
  input  logic [67:0]  dec_cx,
  input  logic [75:0]  dec_cy,
  input  logic [2:0]   dec_k,
  input  logic         dec_winding,
  input  logic [3:0]   dec_cfg_hop,
  input  logic [7:0]   dec_cfg_gain,

  output logic [1:0]   lane_valid,
  output logic [1:0]   lane_winding,
  output logic [35:0]  lane_x0,
  output logic [17:0]  lane_y0,
  output logic [35:0]  lane_x1,
  output logic [17:0]  lane_y1,
  output logic [33:0]  lane_slope,
  output logic         row_end,
  output logic         row_apply,

  output logic         cfg_valid,
  output logic [3:0]   cfg_hop,
  output logic [7:0]   cfg_data,

  output logic         drop_overflow,
  output logic         overflow,
  output logic         idle
);

  // Register hold to find the first held cycle
  logic held_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_last <= 1'b0;
    end else begin
      held_last <= hold;
    end
  end

  // Gate the raster under hold and each engine also when idle
  logic       clk_raster;
  logic [1:0] clk_engine;
  logic [1:0] engine_active;

  ras_clock_gate u_gate_raster (
    .clk         (clk),
    .enable      (!hold || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_raster)
  );

  ras_clock_gate u_gate_engine0 (
    .clk         (clk),
    .enable      ((!hold && engine_active[0]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_engine[0])
  );

  ras_clock_gate u_gate_engine1 (
    .clk         (clk),
    .enable      ((!hold && engine_active[1]) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (clk_engine[1])
  );

  // Place the memories
  logic         pool_ce [2];
  logic         pool_we [2];
  logic [7:0]   pool_addr [2];
  logic [127:0] pool_wdata [2];
  logic [127:0] pool_rdata [2];
  logic         table_ce;
  logic         table_we;
  logic [7:0]   table_addr;
  logic [31:0]  table_wdata;
  logic [31:0]  table_rdata;

  ras_sram_256x128 u_pool0 (
    .clk   (clk),
    .ce    (pool_ce[0]),
    .we    (pool_we[0]),
    .addr  (pool_addr[0]),
    .wdata (pool_wdata[0]),
    .rdata (pool_rdata[0])
  );

  ras_sram_256x128 u_pool1 (
    .clk   (clk),
    .ce    (pool_ce[1]),
    .we    (pool_we[1]),
    .addr  (pool_addr[1]),
    .wdata (pool_wdata[1]),
    .rdata (pool_rdata[1])
  );

  ras_sram_256x32 u_bucket (
    .clk   (clk),
    .ce    (table_ce),
    .we    (table_we),
    .addr  (table_addr),
    .wdata (table_wdata),
    .rdata (table_rdata)
  );

  // Insert curves
  logic [10:0]  fetch_row;
  logic [8:0]   rows_marked;
  logic         raster_idle;
  logic [1:0]   insert_pool_open;
  logic [1:0]   insert_pool_write;
  logic [7:0]   insert_pool_addr [2];
  logic [127:0] insert_pool_wdata [2];
  logic [7:0]   first_free [2];
  logic [8:0]   free_count [2];
  logic [1:0]   pool_take;
  logic         sequencer_table_request;
  logic         sequencer_table_write;
  logic [7:0]   sequencer_table_addr;
  logic         insert_table_ce;
  logic         insert_table_we;
  logic [7:0]   insert_table_addr;
  logic [31:0]  insert_table_wdata;
  logic         settings_write;
  logic [3:0]   settings_hop;
  logic [7:0]   settings_gain;
  logic         seal;
  logic [5:0]   open_band;
  logic         row_waiting;
  logic         settings_changed;
  logic         slot_busy;
  logic         insert_ready;
  logic         insert_busy;

  ras_curve_insert u_insert (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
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
    .fetch_row     (fetch_row),
    .rows_marked   (rows_marked),
    .raster_idle   (raster_idle),
    .pool_open     (insert_pool_open),
    .pool_write    (insert_pool_write),
    .pool_addr0    (insert_pool_addr[0]),
    .pool_addr1    (insert_pool_addr[1]),
    .pool_wdata0   (insert_pool_wdata[0]),
    .pool_wdata1   (insert_pool_wdata[1]),
    .first_free0   (first_free[0]),
    .first_free1   (first_free[1]),
    .free_count0   (free_count[0]),
    .free_count1   (free_count[1]),
    .pool_take     (pool_take),
    .table_busy    (sequencer_table_request),
    .table_ce      (insert_table_ce),
    .table_we      (insert_table_we),
    .table_addr    (insert_table_addr),
    .table_wdata   (insert_table_wdata),
    .table_rdata   (table_rdata),
    .cfg_write     (settings_write),
    .cfg_hop       (settings_hop),
    .cfg_gain      (settings_gain),
    .seal          (seal),
    .open_band     (open_band),
    .row_waiting   (row_waiting),
    .changed       (settings_changed),
    .slot_busy     (slot_busy),
    .drop_overflow (drop_overflow),
    .overflow      (overflow),
    .ready         (insert_ready),
    .busy          (insert_busy)
  );

  // Share the bucket table, raster first
  assign table_ce = sequencer_table_request || insert_table_ce;
  assign table_we = sequencer_table_request ? sequencer_table_write : insert_table_we;
  assign table_addr = sequencer_table_request ? sequencer_table_addr : insert_table_addr;
  assign table_wdata = sequencer_table_request ? 32'd0 : insert_table_wdata;

  // Keep the gain settings
  logic       sealed;
  logic [5:0] sealed_band;
  logic       send_start;
  logic       sending;

  ras_curve_settings u_settings (
    .clk         (clk),
    .rst_n       (rst_n),
    .hold        (hold),
    .write_valid (settings_write),
    .write_hop   (settings_hop),
    .write_gain  (settings_gain),
    .seal        (seal),
    .seal_band   (open_band),
    .changed     (settings_changed),
    .sealed      (sealed),
    .sealed_band (sealed_band),
    .slot_busy   (slot_busy),
    .send_start  (send_start),
    .sending     (sending),
    .cfg_valid   (cfg_valid),
    .cfg_hop     (cfg_hop),
    .cfg_data    (cfg_data)
  );

  // Sequence the raster
  logic        bucket_valid;
  logic [10:0] bucket_row;
  logic [31:0] bucket_word;
  logic [1:0]  bucket_take;
  logic [1:0]  row_done;
  logic [10:0] out_row;
  logic        out_row_marked;
  logic        next_row_marked;
  logic        fire;
  logic        fire_apply;
  logic        sequencer_busy;

  ras_raster_sequencer u_sequencer (
    .clk           (clk),
    .clk_raster    (clk_raster),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .hold          (hold),
    .held_last     (held_last),
    .open_band     (open_band),
    .fetch_wait    (row_waiting),
    .table_request (sequencer_table_request),
    .table_write   (sequencer_table_write),
    .table_addr    (sequencer_table_addr),
    .table_rdata   (table_rdata),
    .bucket_valid  (bucket_valid),
    .bucket_row    (bucket_row),
    .bucket_word   (bucket_word),
    .bucket_take0  (bucket_take[0]),
    .bucket_take1  (bucket_take[1]),
    .fetch_row     (fetch_row),
    .rows_marked   (rows_marked),
    .sealed        (sealed),
    .sealed_band   (sealed_band),
    .sending       (sending),
    .send_start    (send_start),
    .row_done0     (row_done[0]),
    .row_done1     (row_done[1]),
    .out_row         (out_row),
    .out_row_marked  (out_row_marked),
    .next_row_marked (next_row_marked),
    .fire          (fire),
    .fire_apply    (fire_apply),
    .busy          (sequencer_busy)
  );

  // Step the curves of both pools on both engines
  logic [1:0]   engine_busy;
  logic [1:0]   engine_lending;
  logic [1:0]   engine_reserve;
  logic [1:0]   engine_ce;
  logic [1:0]   engine_we;
  logic [7:0]   engine_addr [2];
  logic [127:0] engine_wdata [2];
  logic [1:0]   free_valid;
  logic [1:0]   free_pool;
  logic [7:0]   free_entry [2];
  logic [1:0]   kept_valid;
  logic [1:0]   kept_next;
  logic [4:0]   kept_index [2];
  logic         kept_shared;
  logic         kept_pending;
  logic [221:0] kept_word [2];
  logic [1:0]   staged_valid;
  logic [4:0]   staged_index [2];
  logic [221:0] staged_word [2];
  logic [1:0]   room_valid;
  logic [4:0]   room_index [2];
  logic [1:0]   store_take;
  logic [1:0]   store_take_staged [2];
  logic [1:0]   store_write;
  logic [4:0]   store_index [2];
  logic [221:0] store_data [2];
  logic [1:0]   store_release;
  logic [4:0]   store_release_index [2];
  logic [1:0]   head_current;
  logic [1:0]   head_next;
  logic [194:0] head_word [2];
  logic [6:0]   head_count [2];
  logic [6:0]   head_count_next [2];
  logic [1:0]   other_head_take;
  logic [1:0]   pool_work;
  logic [1:0]   spill_room;
  logic [1:0]   spill_cross;
  logic [7:0]   spill_cross_entry [2];
  logic [1:0]   spill_cross_parity;
  logic [356:0] share_state [2];
  logic [1:0]   joinable;
  logic [1:0]   goes_on;
  logic [1:0]   joined;
  logic [1:0]   started;
  logic [5:0]   choice [2];
  logic [1:0]   engine_lane_valid;
  logic [1:0]   engine_lane_winding;
  logic [17:0]  engine_lane_x0 [2];
  logic [8:0]   engine_lane_y0 [2];
  logic [17:0]  engine_lane_x1 [2];
  logic [8:0]   engine_lane_y1 [2];
  logic [16:0]  engine_lane_slope [2];
  logic [1:0]   engine_row_end;
  logic [1:0]   engine_row_apply;

  // Engine 1 chooses after engine 0 and sees its pick; engine 0 sees none
  for (genvar engine = 0; engine < 2; engine++) begin : g_engine
    localparam int OTHER = 1 - engine;

    ras_fd_engine #(.POOL(1'(engine))) u_engine (
      .clk                   (clk),
      .clk_raster            (clk_raster),
      .clk_engine            (clk_engine[engine]),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .hold                  (hold),
      .held_last             (held_last),
      .active                (engine_active[engine]),
      .busy                  (engine_busy[engine]),
      .lending               (engine_lending[engine]),
      .partner_lending       (engine_lending[OTHER]),
      .bucket_valid          (bucket_valid),
      .bucket_row            (bucket_row),
      .bucket_head           (engine == 0 ? bucket_word[7:0] : bucket_word[16:9]),
      .bucket_head_valid     (engine == 0 ? bucket_word[8] : bucket_word[17]),
      .bucket_count          (engine == 0 ? bucket_word[24:18] : bucket_word[31:25]),
      .bucket_take           (bucket_take[engine]),
      .pool_reserve          (engine_reserve[engine]),
      .pool_ce               (engine_ce[engine]),
      .pool_we               (engine_we[engine]),
      .pool_addr             (engine_addr[engine]),
      .pool_wdata            (engine_wdata[engine]),
      .pool_rdata            (pool_rdata[engine]),
      .free_valid            (free_valid[engine]),
      .free_pool             (free_pool[engine]),
      .free_entry            (free_entry[engine]),
      .kept_valid            (kept_valid[engine]),
      .kept_next             (kept_next[engine]),
      .kept_index            (kept_index[engine]),
      .kept_shared           (kept_shared),
      .kept_pending          (kept_pending),
      .kept_word             (kept_word[engine]),
      .staged_valid          (staged_valid),
      .staged_index0         (staged_index[0]),
      .staged_index1         (staged_index[1]),
      .staged_word0          (staged_word[0]),
      .staged_word1          (staged_word[1]),
      .room_valid            (room_valid[engine]),
      .room_index            (room_index[engine]),
      .store_take            (store_take[engine]),
      .store_take_staged     (store_take_staged[engine]),
      .store_write           (store_write[engine]),
      .store_index           (store_index[engine]),
      .store_data            (store_data[engine]),
      .store_release         (store_release[engine]),
      .store_release_index   (store_release_index[engine]),
      .head_current          (head_current[engine]),
      .head_next             (head_next[engine]),
      .head_word             (head_word[engine]),
      .head_count            (head_count[engine]),
      .head_count_next       (head_count_next[engine]),
      .head_taken            (other_head_take[OTHER]),
      .other_head_current    (head_current[OTHER]),
      .other_head_next       (head_next[OTHER]),
      .other_head_word       (head_word[OTHER]),
      .other_head_count      (head_count[OTHER]),
      .other_head_count_next (head_count_next[OTHER]),
      .other_head_take       (other_head_take[engine]),
      .pool_work             (pool_work[engine]),
      .other_pool_work       (pool_work[OTHER]),
      .spill_room            (spill_room[engine]),
      .other_spill_room      (spill_room[OTHER]),
      .spill_cross           (spill_cross[engine]),
      .spill_cross_entry     (spill_cross_entry[engine]),
      .spill_cross_parity    (spill_cross_parity[engine]),
      .partner_spill         (spill_cross[OTHER]),
      .partner_spill_entry   (spill_cross_entry[OTHER]),
      .partner_spill_parity  (spill_cross_parity[OTHER]),
      .share_state           (share_state[engine]),
      .partner_state         (share_state[OTHER]),
      .joinable              (joinable[engine]),
      .partner_joinable      (joinable[OTHER]),
      .goes_on               (goes_on[engine]),
      .partner_goes_on       (goes_on[OTHER]),
      .joined                (joined[engine]),
      .partner_joined        (joined[OTHER]),
      .started               (started[engine]),
      .partner_started       (started[OTHER]),
      .choice                (choice[engine]),
      .partner_choice        (engine == 0 ? 6'd0 : choice[0]),
      .out_row               (out_row),
      .out_row_marked        (out_row_marked),
      .next_row_marked       (next_row_marked),
      .fire                  (fire),
      .fire_apply            (fire_apply),
      .row_done              (row_done[engine]),
      .lane_valid            (engine_lane_valid[engine]),
      .lane_winding          (engine_lane_winding[engine]),
      .lane_x0               (engine_lane_x0[engine]),
      .lane_y0               (engine_lane_y0[engine]),
      .lane_x1               (engine_lane_x1[engine]),
      .lane_y1               (engine_lane_y1[engine]),
      .lane_slope            (engine_lane_slope[engine]),
      .lane_row_end          (engine_row_end[engine]),
      .lane_row_apply        (engine_row_apply[engine])
    );
  end

  // Keep the continuing curves of both pools in one store, which either engine takes from
  ras_fd_store u_store (
    .clk            (clk),
    .clk_raster     (clk_raster),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .run            (!hold),
    .out_parity     (out_row[0]),
    .fire           (fire),
    .take0          (store_take[0]),
    .take1          (store_take[1]),
    .take_staged0   (store_take_staged[0]),
    .take_staged1   (store_take_staged[1]),
    .write0         (store_write[0]),
    .write1         (store_write[1]),
    .write_index0   (store_index[0]),
    .write_index1   (store_index[1]),
    .write_data0    (store_data[0]),
    .write_data1    (store_data[1]),
    .release0       (store_release[0]),
    .release1       (store_release[1]),
    .release_index0 (store_release_index[0]),
    .release_index1 (store_release_index[1]),
    .kept_valid0    (kept_valid[0]),
    .kept_valid1    (kept_valid[1]),
    .kept_next0     (kept_next[0]),
    .kept_next1     (kept_next[1]),
    .kept_index0    (kept_index[0]),
    .kept_index1    (kept_index[1]),
    .kept_shared    (kept_shared),
    .kept_pending   (kept_pending),
    .kept_word0     (kept_word[0]),
    .kept_word1     (kept_word[1]),
    .staged_valid   (staged_valid),
    .staged_index0  (staged_index[0]),
    .staged_index1  (staged_index[1]),
    .staged_word0   (staged_word[0]),
    .staged_word1   (staged_word[1]),
    .room_valid0    (room_valid[0]),
    .room_valid1    (room_valid[1]),
    .room_index0    (room_index[0]),
    .room_index1    (room_index[1])
  );

  // Give each pool port to its engine when reserved
  for (genvar pool = 0; pool < 2; pool++) begin : g_pool
    assign insert_pool_open[pool] = !engine_reserve[pool];
    assign pool_ce[pool] = engine_reserve[pool] ? engine_ce[pool] : insert_pool_write[pool];
    assign pool_we[pool] = engine_reserve[pool] ? engine_we[pool] : insert_pool_write[pool];
    assign pool_addr[pool] = engine_reserve[pool] ? engine_addr[pool] : insert_pool_addr[pool];
    // Select the write data by the engine's write-back alone, which keeps the port's reservation
    // off the write data.
    assign pool_wdata[pool] = (engine_we[pool] && !hold) ? engine_wdata[pool] : insert_pool_wdata[pool];
  end

  // Free pool entries, released by either engine
  for (genvar pool = 0; pool < 2; pool++) begin : g_free
    ras_pool_free u_free (
      .clk            (clk),
      .rst_n          (rst_n),
      .take           (pool_take[pool]),
      .release_valid0 (free_valid[0] && free_pool[0] == 1'(pool)),
      .release_entry0 (free_entry[0]),
      .release_valid1 (free_valid[1] && free_pool[1] == 1'(pool)),
      .release_entry1 (free_entry[1]),
      .first_free     (first_free[pool]),
      .free_count     (free_count[pool])
    );
  end

  // Detect that no entry can be freed any more
  assign raster_idle = rows_marked == 9'd0 && !bucket_valid && engine_busy == 2'b00;

  // Drive the lanes, pool 0 in the low half
  assign lane_valid = engine_lane_valid;
  assign lane_winding = engine_lane_winding;
  assign lane_x0 = {engine_lane_x0[1], engine_lane_x0[0]};
  assign lane_y0 = {engine_lane_y0[1], engine_lane_y0[0]};
  assign lane_x1 = {engine_lane_x1[1], engine_lane_x1[0]};
  assign lane_y1 = {engine_lane_y1[1], engine_lane_y1[0]};
  assign lane_slope = {engine_lane_slope[1], engine_lane_slope[0]};
  assign row_end = engine_row_end[0];
  assign row_apply = engine_row_apply[0];

  // Report idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b0;
    end else begin
      idle <= insert_ready && !insert_busy && raster_idle && !sequencer_busy && !sending && !slot_busy;
    end
  end

endmodule
