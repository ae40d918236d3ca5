// Curve insertion

module ras_curve_insert (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  input  logic [10:0]  fetch_row,
  input  logic [8:0]   rows_marked,
  input  logic         raster_idle,

  input  logic [1:0]   pool_open,
  output logic [1:0]   pool_write,
  output logic [7:0]   pool_addr0,
  output logic [7:0]   pool_addr1,
  output logic [127:0] pool_wdata0,
  output logic [127:0] pool_wdata1,
  input  logic [7:0]   first_free0,
  input  logic [7:0]   first_free1,
  input  logic [8:0]   free_count0,
  input  logic [8:0]   free_count1,
  output logic [1:0]   pool_take,

  input  logic         table_busy,
  output logic         table_ce,
  output logic         table_we,
  output logic [7:0]   table_addr,
  output logic [31:0]  table_wdata,
  input  logic [31:0]  table_rdata,

  output logic         cfg_write,
  output logic [3:0]   cfg_hop,
  output logic [7:0]   cfg_gain,
  output logic         seal,
  output logic [5:0]   open_band,
  output logic         row_waiting,
  input  logic         changed,
  input  logic         slot_busy,

  output logic         drop_overflow,
  output logic         overflow,
  output logic         ready,
  output logic         busy
);

  localparam logic [1:0] KIND_CURVE = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;
  localparam logic [6:0] COUNT_LIMIT = 7'd127;
  localparam logic [8:0] RULE_B_ROWS = 9'd224;

  // Clear the bucket table after reset
  logic [8:0] clear_count;
  logic       clearing;

  assign clearing = !clear_count[8];
  assign ready = !clearing;

  // Work on the beat in place, since the decoder holds it until taken
  logic         beat_valid;
  logic [1:0]   beat_kind;
  logic         beat_last;
  logic [67:0]  beat_cx;
  logic [75:0]  beat_cy;
  logic [2:0]   beat_k;
  logic         beat_winding;
  logic [3:0]   beat_hop;
  logic [7:0]   beat_gain;
  logic         beat_done;

  assign beat_valid = dec_valid;
  assign beat_kind = dec_kind;
  assign beat_last = dec_last;
  assign beat_cx = dec_cx;
  assign beat_cy = dec_cy;
  assign beat_k = dec_k;
  assign beat_winding = dec_winding;
  assign beat_hop = dec_cfg_hop;
  assign beat_gain = dec_cfg_gain;
  assign dec_ready = !clearing && (beat_done || !dec_valid);

  // Hold the open band's buckets
  logic [31:0][31:0] open_word;
  logic [31:0] loaded;
  logic [7:0]  early_band;
  logic        next_early;
  logic [10:0] open_first_row;

  assign open_first_row = {open_band, 5'd0};
  assign next_early = early_band[open_band[2:0] + 3'd1];

  // Place the curve's start row
  logic [10:0] start_row;
  logic [10:0] from_open;
  logic [10:0] from_raster;
  logic [4:0]  open_index;
  logic        in_open;
  logic        in_window;
  logic        record_first;
  logic        dropping;
  logic        enough;

  assign start_row = beat_cy[18:8];
  assign from_open = start_row - open_first_row;
  assign from_raster = start_row - fetch_row;
  assign open_index = start_row[4:0];
  assign in_open = from_open < 11'd32;
  assign in_window = from_raster < 11'd256;
  assign enough = (10'(free_count0) + 10'(free_count1)) >= ((record_first && !beat_last) ? 10'd2 : 10'd1);

  // Find the beat's bucket word
  logic        word_reading;
  logic        word_held;
  logic [31:0] held_word;
  logic        word_ready;
  logic [31:0] word;

  assign word_ready = in_open ? loaded[open_index] : word_held;
  assign word = in_open ? open_word[open_index] : held_word;

  // Pool choice: fewer curves of this row, else the pool not taken last.
  // Alternating on ties spreads curves that start in different rows over
  // both engines, whatever the raster frees meanwhile.
  logic [6:0]  count0;
  logic [6:0]  count1;
  logic        last_pool;
  logic        prefer;
  logic        pool;
  logic [7:0]  entry;
  logic [31:0] new_word;
  logic [126:0] curve_word;

  assign count0 = word[24:18];
  assign count1 = word[31:25];
  assign prefer = (count1 < count0) || (count1 == count0 && !last_pool);
  assign pool = ((prefer ? free_count1 : free_count0) != 9'd0) ? prefer : !prefer;
  assign entry = pool ? first_free1 : first_free0;

  always_comb begin
    new_word = word;
    if (pool) begin
      new_word[16:9] = entry;
      new_word[17] = 1'b1;
      new_word[31:25] = (count1 == COUNT_LIMIT) ? count1 : count1 + 7'd1;
    end else begin
      new_word[7:0] = entry;
      new_word[8] = 1'b1;
      new_word[24:18] = (count0 == COUNT_LIMIT) ? count0 : count0 + 7'd1;
    end
  end

  // Pool word: link [8:0], C0.x [25:9], C0.y fraction [33:26] and row mod 16
  // [37:34], k [40:38], winding [41], then the cubic's coefficients a, b, c of
  // x [85:42] and of y [126:86]. With Q the offsets of C1 to C3 from C0,
  // a = Q3 - 3 Q2 + 3 Q1, b = 3 Q2 - 6 Q1 and c = 3 Q1 hold the points exactly.
  logic [14:0] offset_x [1:3];
  logic [13:0] offset_y [1:3];

  for (genvar point = 1; point <= 3; point++) begin : g_offset
    assign offset_x[point] = 15'(beat_cx[17 * point +: 17] - beat_cx[16:0]);
    assign offset_y[point] = 14'(beat_cy[19 * point +: 19] - beat_cy[18:0]);
  end

  assign curve_word = {13'(offset_y[1] * 14'd3),
                       14'(offset_y[2] * 14'd3 - offset_y[1] * 14'd6),
                       14'(offset_y[3] - offset_y[2] * 14'd3 + offset_y[1] * 14'd3),
                       14'(offset_x[1] * 15'd3),
                       15'(offset_x[2] * 15'd3 - offset_x[1] * 15'd6),
                       15'(offset_x[3] - offset_x[2] * 15'd3 + offset_x[1] * 15'd3),
                       beat_winding, beat_k, beat_cy[11:0], beat_cx[16:0],
                       pool ? word[17] : word[8], pool ? word[16:9] : word[7:0]};

  // A marker is taken at once, and the raster fetches a row only once the pool
  // writes and table words of that row's curves are written
  logic [1:0]             row_queued;

  // Queue each pool's writes for the cycles its engine leaves idle. A slot
  // holds the pool word, its entry and the start row's bits above the word's
  // row mod 16.
  localparam int WRITE_DEPTH = 9;
  localparam int WRITE_POINTER = $clog2(WRITE_DEPTH);
  localparam int WRITE_WIDTH = 4 + 8 + 127;

  logic [1:0]             write_valid;
  logic [1:0]             write_room;

  // Hold the newest table write, and the one before it while the raster has the table
  logic        pending_valid;
  logic [7:0]  pending_addr;
  logic [31:0] pending_data;
  logic        spare_valid;
  logic [7:0]  spare_addr;
  logic [31:0] spare_data;
  logic        open_commit;
  logic        drain;
  logic        drain_spare;
  logic        pending_free;

  // Decide on the beat
  logic commit;
  logic start_overflow;
  logic drop_beat;
  logic read_word;
  logic write_word;
  logic marker_commit;
  logic rule_b_ok;
  logic rule_d_ok;

  assign rule_b_ok = rows_marked < RULE_B_ROWS;
  assign rule_d_ok = !changed || !slot_busy;

  always_comb begin
    commit = 1'b0;
    start_overflow = 1'b0;
    drop_beat = 1'b0;
    read_word = 1'b0;
    write_word = 1'b0;
    marker_commit = 1'b0;
    beat_done = 1'b0;
    if (beat_valid && !clearing) begin
      case (beat_kind)
        KIND_CURVE: begin
          if (dropping) begin
            drop_beat = 1'b1;
          end else if (!enough) begin
            start_overflow = raster_idle;
            drop_beat = raster_idle;
          end else if (in_window) begin
            if (!word_ready) begin
              read_word = !word_reading && !table_busy;
            end else if (write_room[pool]) begin
              if (in_open) begin
                commit = pending_free;
              end else if (!table_busy && !pending_valid && !spare_valid) begin
                commit = 1'b1;
                write_word = 1'b1;
              end
            end
          end
          beat_done = commit || drop_beat;
        end
        KIND_CONFIG: begin
          beat_done = 1'b1;
        end
        default: begin
          marker_commit = rule_b_ok && rule_d_ok;
          beat_done = marker_commit;
        end
      endcase
    end
  end

  assign cfg_write = beat_valid && beat_kind == KIND_CONFIG && !clearing;
  assign cfg_hop = beat_hop;
  assign cfg_gain = beat_gain;
  assign seal = marker_commit && changed;

  assign pool_take = commit ? (pool ? 2'b10 : 2'b01) : 2'b00;

  logic [7:0]   send_addr [2];
  logic [127:0] send_word [2];

  // Register each decided curve once ahead of the queues, so that the beat's
  // arithmetic drives one register and the staged word the queue slots
  logic                   stage_valid;
  logic                   stage_pool;
  logic [WRITE_WIDTH-1:0] stage_word;
  logic                   stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= commit;
    end
  end

  ras_clock_gate u_gate_stage (
    .clk         (clk),
    .enable      (commit || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_pool <= pool;
    stage_word <= {start_row[7:4], entry, curve_word};
  end

  for (genvar index = 0; index < 2; index++) begin : g_write
    logic                                    push;
    logic                                    send;
    logic [WRITE_POINTER:0]                  count;
    logic [WRITE_POINTER-1:0]                head;
    logic [WRITE_POINTER-1:0]                tail;
    logic [WRITE_DEPTH-1:0]                  used;
    logic [WRITE_DEPTH-1:0][WRITE_WIDTH-1:0] slot;
    logic [WRITE_WIDTH-1:0]                  oldest;

    // The oldest write drives the pool port from its slot
    assign push = stage_valid && stage_pool == 1'(index);
    assign send = count != '0 && pool_open[index];
    assign write_valid[index] = count != '0;
    assign write_room[index] = count + (WRITE_POINTER + 1)'(push) < (WRITE_POINTER + 1)'(WRITE_DEPTH);
    assign oldest = slot[head];
    assign pool_write[index] = send;
    assign send_addr[index] = oldest[134:127];
    assign send_word[index] = {1'b0, oldest[126:0]};

    // Find a queued write for the row the raster fetches next
    logic [WRITE_DEPTH-1:0] slot_hit;

    for (genvar position = 0; position < WRITE_DEPTH; position++) begin : g_hit
      assign slot_hit[position] = used[position]
                                  && {slot[position][138:135], slot[position][37:34]} == fetch_row[7:0];
    end

    assign row_queued[index] = slot_hit != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count <= '0;
        head <= '0;
        tail <= '0;
        used <= '0;
      end else begin
        count <= count + (WRITE_POINTER + 1)'(push) - (WRITE_POINTER + 1)'(send);
        if (push) begin
          tail <= (tail == WRITE_POINTER'(WRITE_DEPTH - 1)) ? '0 : tail + 1'b1;
        end
        if (send) begin
          head <= (head == WRITE_POINTER'(WRITE_DEPTH - 1)) ? '0 : head + 1'b1;
        end
        for (int position = 0; position < WRITE_DEPTH; position++) begin
          if (push && tail == WRITE_POINTER'(position)) begin
            used[position] <= 1'b1;
          end else if (send && head == WRITE_POINTER'(position)) begin
            used[position] <= 1'b0;
          end
        end
      end
    end

    // Load each slot on its own gated clock
    for (genvar position = 0; position < WRITE_DEPTH; position++) begin : g_slot
      logic                   slot_clk;
      logic [WRITE_WIDTH-1:0] value;

      ras_clock_gate u_gate (
        .clk         (clk),
        .enable      ((push && tail == WRITE_POINTER'(position)) || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= stage_word;
      end

      assign slot[position] = value;
    end
  end

  assign row_waiting = row_queued != 2'b00
                     || (stage_valid && {stage_word[138:135], stage_word[37:34]} == fetch_row[7:0])
                     || (pending_valid && pending_addr == fetch_row[7:0])
                     || (spare_valid && spare_addr == fetch_row[7:0]);

  assign pool_addr0 = send_addr[0];
  assign pool_addr1 = send_addr[1];
  assign pool_wdata0 = send_word[0];
  assign pool_wdata1 = send_word[1];

  assign drop_overflow = drop_beat && beat_last;
  assign overflow = start_overflow;

  // Open-band insertions reach the table through a pending word, which takes
  // every insertion into the same bucket and is written when the beats move on
  logic same_bucket;

  assign open_commit = commit && in_open;
  assign same_bucket = beat_valid && beat_kind == KIND_CURVE && in_open && pending_addr == start_row[7:0];
  assign drain = (spare_valid || (pending_valid && !same_bucket)) && !table_busy && !clearing && !read_word && !write_word;
  assign drain_spare = drain && spare_valid;

  // A word for another bucket moves to the spare, unless it is written now
  assign pending_free = !pending_valid || pending_addr == start_row[7:0] || !spare_valid || drain_spare;

  // Drive the table port
  always_comb begin
    table_ce = 1'b0;
    table_we = 1'b0;
    table_addr = start_row[7:0];
    table_wdata = new_word;
    if (clearing) begin
      table_ce = !table_busy;
      table_we = 1'b1;
      table_addr = clear_count[7:0];
      table_wdata = 32'd0;
    end else if (read_word) begin
      table_ce = 1'b1;
    end else if (write_word) begin
      table_ce = 1'b1;
      table_we = 1'b1;
    end else if (drain) begin
      table_ce = 1'b1;
      table_we = 1'b1;
      table_addr = spare_valid ? spare_addr : pending_addr;
      table_wdata = spare_valid ? spare_data : pending_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_count <= 9'd0;
      open_band <= 6'd0;
      loaded <= 32'hffff_ffff;
      early_band <= 8'd0;
      pending_valid <= 1'b0;
      spare_valid <= 1'b0;
      record_first <= 1'b1;
      dropping <= 1'b0;
      last_pool <= 1'b1;
      word_reading <= 1'b0;
      word_held <= 1'b0;
    end else begin
      if (clearing && !table_busy) begin
        clear_count <= clear_count + 9'd1;
      end

      // Take the table word a cycle after its read
      word_reading <= read_word;
      if (word_reading) begin
        if (in_open) begin
          loaded[open_index] <= 1'b1;
        end else begin
          held_word <= table_rdata;
          word_held <= 1'b1;
        end
      end

      if (open_commit) begin
        pending_valid <= 1'b1;
        pending_addr <= start_row[7:0];
        pending_data <= new_word;
        if (pending_valid && pending_addr != start_row[7:0] && !(drain && !spare_valid)) begin
          spare_valid <= 1'b1;
          spare_addr <= pending_addr;
          spare_data <= pending_data;
        end else if (drain_spare) begin
          spare_valid <= 1'b0;
        end
      end else if (drain_spare) begin
        spare_valid <= 1'b0;
      end else if (drain) begin
        pending_valid <= 1'b0;
      end

      // Mark bands given insertions before they opened
      if (write_word) begin
        early_band[start_row[7:5]] <= 1'b1;
      end

      if (commit) begin
        last_pool <= pool;
        record_first <= beat_last;
      end
      if (beat_done) begin
        word_held <= 1'b0;
      end

      if (drop_beat && beat_last) begin
        record_first <= 1'b1;
      end
      if (start_overflow) begin
        dropping <= 1'b1;
      end

      // Open the next band: its buckets are empty unless it had early insertions
      if (marker_commit) begin
        open_band <= open_band + 6'd1;
        early_band[open_band[2:0]] <= 1'b0;
        loaded <= next_early ? 32'd0 : 32'hffff_ffff;
        dropping <= 1'b0;
      end
    end
  end

  // Open band words: one gated clock each, loaded from the table, written by an
  // insertion, or all cleared when a band without early insertions opens
  logic        open_load;
  logic        open_write;
  logic        open_clear;
  logic [31:0] open_data;

  assign open_load = word_reading && in_open;
  assign open_write = open_load || (commit && in_open);
  assign open_clear = (marker_commit && !next_early) || !rst_n;
  assign open_data = open_clear ? 32'd0 : (open_load ? table_rdata : new_word);

  for (genvar index = 0; index < 32; index++) begin : g_open
    logic        word_clk;
    logic [31:0] value;

    ras_clock_gate u_gate (
      .clk         (clk),
      .enable      ((open_write && open_index == 5'(index)) || open_clear),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= open_data;
    end

    assign open_word[index] = value;
  end

  assign busy = beat_valid || clearing || word_reading || pending_valid || spare_valid || stage_valid
                || write_valid != 2'b00;

endmodule
