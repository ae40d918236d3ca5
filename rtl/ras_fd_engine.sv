// Forward-difference engine

module ras_fd_engine #(
  parameter int DIVIDER_BITS = 3,
  parameter bit POOL = 1'b0
) (
  input  logic         clk,
  input  logic         clk_raster,
  input  logic         clk_engine,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         hold,
  input  logic         held_last,
  output logic         active,
  output logic         busy,
  output logic         lending,
  input  logic         partner_lending,

  input  logic         bucket_valid,
  input  logic [10:0]  bucket_row,
  input  logic [7:0]   bucket_head,
  input  logic         bucket_head_valid,
  input  logic [6:0]   bucket_count,
  output logic         bucket_take,

  output logic         pool_reserve,
  output logic         pool_ce,
  output logic         pool_we,
  output logic [7:0]   pool_addr,
  output logic [127:0] pool_wdata,
  input  logic [127:0] pool_rdata,

  output logic         free_valid,
  output logic         free_pool,
  output logic [7:0]   free_entry,

  input  logic         kept_valid,
  input  logic         kept_next,
  input  logic [4:0]   kept_index,
  input  logic         kept_shared,
  input  logic         kept_pending,
  input  logic [221:0] kept_word,
  input  logic [1:0]   staged_valid,
  input  logic [4:0]   staged_index0,
  input  logic [4:0]   staged_index1,
  input  logic [221:0] staged_word0,
  input  logic [221:0] staged_word1,
  input  logic         room_valid,
  input  logic [4:0]   room_index,
  output logic         store_take,
  output logic [1:0]   store_take_staged,
  output logic         store_write,
  output logic [4:0]   store_index,
  output logic [221:0] store_data,
  output logic         store_release,
  output logic [4:0]   store_release_index,

  output logic         head_current,
  output logic         head_next,
  output logic [194:0] head_word,
  output logic [6:0]   head_count,
  output logic [6:0]   head_count_next,
  input  logic         head_taken,
  input  logic         other_head_current,
  input  logic         other_head_next,
  input  logic [194:0] other_head_word,
  input  logic [6:0]   other_head_count,
  input  logic [6:0]   other_head_count_next,
  output logic         other_head_take,
  output logic         pool_work,
  input  logic         other_pool_work,

  output logic         spill_room,
  input  logic         other_spill_room,
  output logic         spill_cross,
  output logic [7:0]   spill_cross_entry,
  output logic         spill_cross_parity,
  input  logic         partner_spill,
  input  logic [7:0]   partner_spill_entry,
  input  logic         partner_spill_parity,

  output logic [356:0] share_state,
  input  logic [356:0] partner_state,
  output logic         joinable,
  input  logic         partner_joinable,
  output logic         goes_on,
  input  logic         partner_goes_on,
  output logic         joined,
  input  logic         partner_joined,
  output logic         started,
  input  logic         partner_started,
  output logic [5:0]   choice,
  input  logic [5:0]   partner_choice,

  input  logic [10:0]  out_row,
  input  logic         out_row_marked,
  input  logic         next_row_marked,
  input  logic         fire,
  input  logic         fire_apply,
  output logic         row_done,

  output logic         lane_valid,
  output logic         lane_winding,
  output logic [17:0]  lane_x0,
  output logic [8:0]   lane_y0,
  output logic [17:0]  lane_x1,
  output logic [8:0]   lane_y1,
  output logic [16:0]  lane_slope,
  output logic         lane_row_end,
  output logic         lane_row_apply
);

  localparam int DIVIDER_STAGES = (16 + DIVIDER_BITS - 1) / DIVIDER_BITS;
  localparam int OUT_STAGES = DIVIDER_STAGES + 3;
  localparam int STATE_WIDTH = 222;
  localparam int LOAD_WIDTH = 357;
  localparam int HEAD_WIDTH = 195;

  localparam logic [1:0] READ_NEW = 2'd0;
  localparam logic [1:0] READ_LIST = 2'd1;
  localparam logic [1:0] READ_SPILL = 2'd2;

  logic run;
  assign run = !hold;

  // Read new curves ahead of the stepper, spilled ones at its row

  logic        walking;
  logic [10:0] walk_row;
  logic        pending;
  logic [7:0]  walk_addr;
  logic [6:0]  list_left;
  logic        listing;
  logic        list_pending;
  logic [7:0]  list_addr;
  logic        read_inflight;
  logic [1:0]  read_kind;
  logic [7:0]  read_addr;
  logic [1:0]  spill_head_valid;
  logic [7:0]  spill_head [2];

  logic         data_new;
  logic         data_list;
  logic         spill_data;
  logic         follow_mode;
  logic [127:0] read_word;
  logic [7:0]   read_link;
  logic         read_link_valid;

  assign data_new = read_inflight && read_kind == READ_NEW;
  assign data_list = read_inflight && read_kind == READ_LIST;
  assign spill_data = read_inflight && read_kind == READ_SPILL;
  assign follow_mode = run && (data_new || data_list);

  // Catch the word of a read issued just before the hold rose. Its data arrives
  // in the first held cycle and is used in the first unheld one, because the
  // pool output is not kept and insertions may write the pool meanwhile.
  logic         catch_clk;
  logic [127:0] caught_word;

  ras_clock_gate u_gate_catch (
    .clk         (clk),
    .enable      ((hold && !held_last && read_inflight) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (catch_clk)
  );

  always_ff @(posedge catch_clk) begin
    caught_word <= pool_rdata;
  end

  assign read_word = held_last ? caught_word : pool_rdata;
  assign read_link = read_word[7:0];
  assign read_link_valid = read_word[8];

  // Curves read for the stepper wait in a queue of five. Its credit counts
  // registers only, so the port reservation does not wait for the stepper.
  localparam int QUEUE_DEPTH = 5;

  logic [2:0]   queue_count;
  logic         queue_pop;
  logic         credit;

  // Ahead of the output row the walker leaves one slot for that row's spill list
  logic [3:0]   queue_used;
  logic         walker_credit;

  assign queue_used = 4'(queue_count) + 4'(read_inflight && read_kind != READ_SPILL);
  assign credit = queue_used < 4'(QUEUE_DEPTH);

  // Queue spilled curves of this pool for their write-back, from either engine
  localparam int SPILL_DEPTH = 4;

  logic [2:0]             spill_count;
  logic [7:0]             spill_entry [SPILL_DEPTH];
  logic [SPILL_DEPTH-1:0] spill_parity;
  logic                   spill_wanted;
  logic                   spill_push;
  logic                   spill_push_parity;
  logic [7:0]             spill_push_entry;

  assign spill_wanted = spill_count != 3'd0 && !read_inflight;
  assign spill_room = spill_count <= 3'(SPILL_DEPTH - 2);

  // Read the output row's spill list once its write-backs are done
  logic out_parity;
  logic spill_list_ready;
  logic list_start;
  logic list_read;
  logic spill_finished;

  assign out_parity = out_row[0];
  assign spill_list_ready = spill_count == 3'd0 && !(read_inflight && read_kind == READ_SPILL);
  assign list_start = run && !listing && out_row_marked && spill_list_ready && spill_head_valid[out_parity];
  assign list_read = list_pending && !read_inflight && !spill_wanted && credit;
  assign spill_finished = spill_list_ready && !spill_head_valid[out_parity] && !listing;

  // The last slot may also go to the next row once the output row's spill list is
  // done, since every curve queued then is stepped before the row after
  assign walker_credit = queue_used < ((walk_row == out_row || (walk_row == out_row + 11'd1 && spill_finished))
                                       ? 4'(QUEUE_DEPTH) : 4'(QUEUE_DEPTH - 1));

  // Start the walk of a row only up to one row ahead of the output row, which
  // keeps the counts of curves still to take to two rows
  logic walk_near;

  assign walk_near = walk_row == out_row || walk_row == out_row + 11'd1;

  // Walk the new curves; insertions take only the cycles the engine leaves idle
  logic       bucket_here;
  logic       walker_read;
  logic [7:0] walker_addr;

  assign bucket_here = bucket_valid && bucket_row == walk_row;

  always_comb begin
    walker_read = 1'b0;
    walker_addr = walk_addr;
    if (!read_inflight && !spill_wanted && !list_read && walker_credit) begin
      if (!walking) begin
        walker_read = bucket_here && bucket_head_valid && walk_near;
        walker_addr = bucket_head;
      end else begin
        walker_read = pending;
      end
    end
  end

  // A new-curve list's length is its bucket count, below the count's limit, so
  // the data cycle of its last element needs no link and reads the next row's head
  logic       more_expected;
  logic       follow_ready;
  logic       follow_read;
  logic       next_here;
  logic       next_read;
  logic [7:0] other_addr;

  // Let the link valid bit from the pool output enter last
  assign more_expected = (read_kind == READ_LIST) || list_left != 7'd0;
  assign follow_ready = follow_mode && more_expected && (read_kind == READ_LIST ? credit : walker_credit);
  assign follow_read = follow_ready && (held_last ? caught_word[8] : pool_rdata[8]);

  // The next row's head is read on the credit of the row being finished. The
  // walker never trails the stepper, so every curve queued while it reads the
  // output row leaves the queue by that row's end.
  assign next_here = bucket_valid && bucket_row == walk_row + 11'd1 && bucket_head_valid;
  assign next_read = run && data_new && list_left == 7'd0 && next_here && walker_credit && walk_row == out_row;

  always_comb begin
    if (follow_mode && held_last && caught_word[8]) begin
      other_addr = caught_word[7:0];
    end else if (spill_data || spill_wanted) begin
      other_addr = spill_entry[0];
    end else if (list_read) begin
      other_addr = list_addr;
    end else if (next_read) begin
      other_addr = bucket_head;
    end else begin
      other_addr = walker_addr;
    end
  end

  // Pool port: a link from the pool output drives the address through one
  // multiplexer, and a caught link goes through other_addr
  assign pool_addr = (follow_mode && !held_last && pool_rdata[8]) ? pool_rdata[7:0] : other_addr;
  assign pool_reserve = run && ((read_inflight && (read_kind == READ_SPILL
                                                   || (more_expected && (read_kind == READ_LIST ? credit
                                                                         : walker_credit))))
                             || spill_wanted || list_read || walker_read || next_read);
  assign pool_ce = run && (spill_data || follow_read || spill_wanted || list_read || walker_read || next_read);
  assign pool_we = spill_data;
  assign pool_wdata = {read_word[127:9], spill_head_valid[spill_parity[0]], spill_head[spill_parity[0]]};

  // Advance the readers
  logic row_finish;
  logic bucket_start;

  assign bucket_start = run && !walking && bucket_here && walk_near;
  assign bucket_take = bucket_start || next_read;
  assign row_finish = (bucket_start && !bucket_head_valid) || (run && data_new && !read_link_valid);

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_row <= 11'd0;
      pending <= 1'b0;
      walk_addr <= 8'd0;
      list_left <= 7'd0;
      listing <= 1'b0;
      list_pending <= 1'b0;
      list_addr <= 8'd0;
      read_inflight <= 1'b0;
      read_kind <= READ_NEW;
      read_addr <= 8'd0;
      spill_head_valid <= 2'b00;
    end else if (run) begin
      read_inflight <= follow_read || spill_wanted || list_read || walker_read || next_read;
      if (spill_wanted) begin
        read_kind <= READ_SPILL;
      end else if (list_read || (follow_read && read_kind == READ_LIST)) begin
        read_kind <= READ_LIST;
      end else begin
        read_kind <= READ_NEW;
      end
      read_addr <= follow_read ? read_link : other_addr;

      // Prepend a spilled curve to the next row's list
      if (spill_data) begin
        spill_head[spill_parity[0]] <= spill_entry[0];
        spill_head_valid[spill_parity[0]] <= 1'b1;
      end

      // Walk the output row's spill list
      if (list_start) begin
        listing <= 1'b1;
        list_pending <= 1'b1;
        list_addr <= spill_head[out_parity];
        spill_head_valid[out_parity] <= 1'b0;
      end else if (data_list) begin
        listing <= read_link_valid;
        list_addr <= read_link;
        list_pending <= read_link_valid && !follow_read;
      end else if (list_read) begin
        list_pending <= 1'b0;
      end

      // Walk the new curves; a count of 127 means unknown
      if (next_read) begin
        walk_row <= walk_row + 11'd1;
        walk_addr <= bucket_head;
        pending <= 1'b0;
        list_left <= (bucket_count == 7'd127) ? bucket_count : bucket_count - 7'd1;
      end else if (row_finish) begin
        walk_row <= walk_row + 11'd1;
        walking <= 1'b0;
        pending <= 1'b0;
      end else if (bucket_start) begin
        walking <= 1'b1;
        walk_addr <= bucket_head;
        pending <= !walker_read;
        list_left <= (bucket_count == 7'd127) ? bucket_count : bucket_count - 7'(walker_read);
      end else if (data_new) begin
        walk_addr <= read_link;
        pending <= !follow_read;
        if (follow_read && list_left != 7'd127) begin
          list_left <= list_left - 7'd1;
        end
      end else if (walker_read) begin
        pending <= 1'b0;
        if (list_left != 7'd127) begin
          list_left <= list_left - 7'd1;
        end
      end
    end
  end

  // Keep the spill queue. Both engines may push in one cycle, and an engine
  // stalls while fewer than two slots are free.
  logic [2:0] spill_base;
  logic [2:0] spill_second;

  assign spill_base = spill_count - 3'(spill_data);
  assign spill_second = spill_base + 3'(spill_push);

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      spill_count <= 3'd0;
      spill_parity <= '0;
    end else if (run) begin
      for (int slot = 0; slot < SPILL_DEPTH; slot++) begin
        if (spill_push && spill_base == 3'(slot)) begin
          spill_entry[slot] <= spill_push_entry;
          spill_parity[slot] <= spill_push_parity;
        end else if (partner_spill && spill_second == 3'(slot)) begin
          spill_entry[slot] <= partner_spill_entry;
          spill_parity[slot] <= partner_spill_parity;
        end else if (spill_data && slot < SPILL_DEPTH - 1) begin
          spill_entry[slot] <= spill_entry[(slot + 1) % SPILL_DEPTH];
          spill_parity[slot] <= spill_parity[(slot + 1) % SPILL_DEPTH];
        end
      end
      spill_count <= spill_second + 3'(partner_spill);
    end
  end

  // Queue curves for the stepper

  // Keep the word without its link, and the entry address
  localparam int QUEUE_WIDTH = 118 + 8;

  logic [QUEUE_DEPTH-1:0][QUEUE_WIDTH-1:0] queue_entry;
  logic [QUEUE_WIDTH-1:0] capture_data;
  logic [10:0]  queue_row [QUEUE_DEPTH];
  logic [2:0]   queue_read;
  logic [2:0]   queue_write;
  logic [2:0]   read_after;
  logic [2:0]   write_after;
  logic [2:0]   read_next;
  logic [2:0]   queue_front;
  logic [2:0]   capture_index;
  logic         capture;
  logic         front_capture;

  // New curves join at the back; a spilled curve of the output row goes to the front
  assign capture = run && (data_new || data_list);
  assign front_capture = capture && data_list;
  assign capture_data = {read_word[126:9], read_addr};
  assign read_after = (queue_read == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_read + 3'd1;
  assign write_after = (queue_write == 3'(QUEUE_DEPTH - 1)) ? 3'd0 : queue_write + 3'd1;
  assign read_next = queue_pop ? read_after : queue_read;
  assign queue_front = (read_next == 3'd0) ? 3'(QUEUE_DEPTH - 1) : read_next - 3'd1;
  assign capture_index = data_list ? queue_front : queue_write;

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      queue_count <= 3'd0;
      queue_read <= 3'd0;
      queue_write <= 3'd0;
    end else if (run) begin
      queue_read <= front_capture ? queue_front : read_next;
      if (capture) begin
        queue_row[capture_index] <= data_list ? out_row : walk_row;
      end
      if (capture && !data_list) begin
        queue_write <= write_after;
      end
      queue_count <= queue_count + 3'(capture) - 3'(queue_pop);
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic                   entry_clk;
    logic [QUEUE_WIDTH-1:0] value;

    ras_clock_gate u_gate (
      .clk         (clk_engine),
      .enable      ((capture && capture_index == 3'(index)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= capture_data;
    end

    assign queue_entry[index] = value;
  end

  // Decode the front curve into the head register, which either engine loads.
  // After a take the head is refilled from the entry behind it, so the pool
  // offers a curve a cycle. A spilled curve captured at the front refills it a
  // cycle later, and the head offers nothing meanwhile.
  logic [2:0]             decode_index;
  logic [QUEUE_WIDTH-1:0] decode_entry;
  logic [10:0]            decode_row;
  logic                   head_valid;
  logic                   head_load;
  logic                   head_valid_next;
  logic [10:0]            head_row;
  logic [HEAD_WIDTH-1:0]  head_value;

  assign decode_index = head_valid ? read_after : queue_read;
  assign decode_entry = queue_entry[decode_index];
  assign decode_row = queue_row[decode_index];

  always_comb begin
    if (front_capture) begin
      head_valid_next = 1'b0;
    end else if (queue_pop) begin
      head_valid_next = queue_count >= 3'd2;
    end else if (!head_valid) begin
      head_valid_next = queue_count != 3'd0;
    end else begin
      head_valid_next = 1'b1;
    end
  end

  assign head_load = run && head_valid_next && (queue_pop || !head_valid);

  // Form the decoded curve's first differences and distance to the edge
  logic signed [14:0] head_x_a;
  logic signed [14:0] head_x_b;
  logic signed [13:0] head_x_c;
  logic signed [13:0] head_y_a;
  logic signed [13:0] head_y_b;
  logic [12:0]        head_y_c;
  logic [16:0]        decode_origin;
  logic [7:0]         decode_fraction;
  logic [3:0]         decode_start_row;
  logic [2:0]         decode_k;
  logic               decode_winding;
  logic [7:0]         decode_addr;
  logic [3:0]         decode_rows_below;
  logic signed [12:0] decode_y_position;
  logic signed [24:0] decode_distance;
  logic [22:0]        start_x_first;
  logic [22:0]        start_x_second;
  logic [17:0]        start_x_third;
  logic [22:0]        start_y_first;
  logic [22:0]        start_y_second;
  logic [17:0]        start_y_third;

  assign {head_y_c, head_y_b, head_y_a, head_x_c, head_x_b, head_x_a,
          decode_winding, decode_k, decode_start_row, decode_fraction, decode_origin, decode_addr} = decode_entry;
  assign decode_rows_below = decode_row[3:0] - decode_start_row;
  assign decode_y_position = $signed({5'd0, decode_fraction}) - $signed({1'b0, decode_rows_below, 8'd0});
  assign decode_distance = 25'(13'sd256 - decode_y_position) <<< (5'(decode_k) * 5'd3);

  ras_fd_start u_start_x (
    .k      (decode_k),
    .a      (16'(head_x_a)),
    .b      (16'(head_x_b)),
    .c      (16'(head_x_c)),
    .first  (start_x_first),
    .second (start_x_second),
    .third  (start_x_third)
  );

  ras_fd_start u_start_y (
    .k      (decode_k),
    .a      (16'(head_y_a)),
    .b      (16'(head_y_b)),
    .c      ($signed({3'd0, head_y_c})),
    .first  (start_y_first),
    .second (start_y_second),
    .third  (start_y_third)
  );

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (run) begin
      head_valid <= head_valid_next;
    end
  end

  logic head_clk;

  ras_clock_gate u_gate_head (
    .clk         (clk_engine),
    .enable      (head_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_row <= decode_row;
    head_value <= {decode_origin, start_x_first, start_x_second, start_x_third,
                   decode_y_position, start_y_first, start_y_second, start_y_third,
                   decode_distance, decode_k, decode_winding, decode_addr};
  end

  assign head_word = head_value;
  assign head_current = head_valid && head_row == out_row;
  assign head_next = head_valid && head_row == out_row + 11'd1;

  // Count the output row's and the next row's curves still to take, from the
  // bucket counts; a count of 127 means unknown
  logic       count_start;
  logic [10:0] count_row;
  logic [6:0] count_less;
  logic [6:0] count_next_less;

  assign count_start = bucket_start || next_read;
  assign count_row = next_read ? walk_row + 11'd1 : walk_row;
  assign count_less = (queue_pop && head_count != 7'd0 && head_count != 7'd127) ? head_count - 7'd1 : head_count;
  assign count_next_less = (queue_pop && head_count_next != 7'd0 && head_count_next != 7'd127)
                           ? head_count_next - 7'd1 : head_count_next;

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      head_count <= 7'd0;
      head_count_next <= 7'd0;
    end else if (run) begin
      if (fire) begin
        head_count <= (count_start && count_row == out_row + 11'd1) ? bucket_count : count_next_less;
        head_count_next <= 7'd0;
      end else begin
        head_count <= (count_start && count_row == out_row) ? bucket_count : count_less;
        head_count_next <= (count_start && count_row == out_row + 11'd1) ? bucket_count : head_count_next;
      end
    end
  end

  // Report work of the output row left in this pool
  assign pool_work = (queue_count != 3'd0 && queue_row[queue_read] == out_row) || walk_row == out_row
                   || !spill_finished;

  // Step the curves

  // Find the distances after one, two and three steps from a state's own,
  // by the closed form of the y travel
  function automatic logic [99:0] distances_ahead(input logic [24:0] start, input logic [22:0] first,
                                                  input logic [22:0] second, input logic [22:0] third);
    logic [24:0] first_wide;
    logic [24:0] second_wide;
    logic [24:0] third_wide;

    first_wide = 25'($signed(first));
    second_wide = 25'($signed(second));
    third_wide = 25'($signed(third));
    return {start - ((first_wide <<< 1) + first_wide + (second_wide <<< 1) + second_wide + third_wide),
            start - ((first_wide <<< 1) + second_wide), start - first_wide, start};
  endfunction

  // Find the y travel of steps 3 and 4 of a state, D1 + j D2 + j (j - 1) / 2 D3
  function automatic logic [49:0] travels_ahead(input logic [22:0] first, input logic [22:0] second,
                                                input logic [22:0] third);
    logic [24:0] first_wide;
    logic [24:0] second_wide;
    logic [24:0] third_wide;

    first_wide = 25'($signed(first));
    second_wide = 25'($signed(second));
    third_wide = 25'($signed(third));
    return {first_wide + (second_wide <<< 2) + (third_wide <<< 2) + (third_wide <<< 1),
            first_wide + (second_wide <<< 1) + second_wide + (third_wide <<< 1) + third_wide};
  endfunction

  function automatic logic reaches(input logic [24:0] value);
    return value[24] || value == 25'd0;
  endfunction

  // A step crosses the edge when its end lies at least 1/256 px below it, at a
  // distance of -N^3 or less: negative, and not within -N^3 + 1 to -1
  function automatic logic crosses(input logic [24:0] value, input logic [2:0] k);
    logic [24:0] fraction;

    fraction = (25'd1 << (5'(k) * 5'd3)) - 25'd1;
    return value[24] && !(&(value | fraction) && (value & fraction) != 25'd0);
  endfunction

  logic        step_active;
  logic [4:0]  step_left;
  logic        step_done;
  logic        step_held;
  logic [4:0]  step_slot;
  logic        step_pool;
  logic        step_pair;
  logic        step_lag;

  logic signed [17:0] x_position;
  logic [11:0] x_remainder;
  logic [22:0] x_first;
  logic [22:0] x_second;
  logic [22:0] x_third;
  logic signed [12:0] y_position;
  logic [11:0] y_remainder;
  logic [22:0] y_first;
  logic [22:0] y_second;
  logic [22:0] y_third;
  logic [3:0][24:0] distance;
  logic [1:0][24:0] travel;
  logic [2:0]  step_k;
  logic        step_winding;
  logic [7:0]  step_addr;

  // Take one and two steps on both axes
  logic signed [9:0]  x_move;
  logic signed [17:0] x_position_next;
  logic [11:0] x_remainder_next;
  logic [22:0] x_first_next;
  logic [22:0] x_second_next;
  logic signed [9:0]  x_move_two;
  logic signed [17:0] x_position_two;
  logic [11:0] x_remainder_two;
  logic [22:0] x_first_two;
  logic [22:0] x_second_two;
  logic signed [9:0]  y_move;
  logic signed [12:0] y_position_next;
  logic [11:0] y_remainder_next;
  logic [22:0] y_first_next;
  logic [22:0] y_second_next;
  logic signed [9:0]  y_move_two;
  logic signed [12:0] y_position_two;
  logic [11:0] y_remainder_two;
  logic [22:0] y_first_two;
  logic [22:0] y_second_two;

  ras_fd_axis #(.POSITION_WIDTH(18)) u_axis_x (
    .k              (step_k),
    .position       (x_position),
    .remainder      (x_remainder),
    .first          (x_first),
    .second         (x_second),
    .third          (x_third),
    .move           (x_move),
    .position_next  (x_position_next),
    .remainder_next (x_remainder_next),
    .first_next     (x_first_next),
    .second_next    (x_second_next),
    .move_two       (x_move_two),
    .position_two   (x_position_two),
    .remainder_two  (x_remainder_two),
    .first_two      (x_first_two),
    .second_two     (x_second_two)
  );

  ras_fd_axis #(.POSITION_WIDTH(13)) u_axis_y (
    .k              (step_k),
    .position       (y_position),
    .remainder      (y_remainder),
    .first          (y_first),
    .second         (y_second),
    .third          (y_third),
    .move           (y_move),
    .position_next  (y_position_next),
    .remainder_next (y_remainder_next),
    .first_next     (y_first_next),
    .second_next    (y_second_next),
    .move_two       (y_move_two),
    .position_two   (y_position_two),
    .remainder_two  (y_remainder_two),
    .first_two      (y_first_two),
    .second_two     (y_second_two)
  );

  // The registers hold the distance to the row's lower edge after none to
  // three steps, in 1/N^3 of 1/256 px, so the end checks read flops. Beside
  // them are the y travels of steps 3 and 4, so stepping the distances on by
  // one or two steps takes a sum of at most three registers.
  logic [24:0] y_second_wide;
  logic [24:0] y_third_wide;
  logic [24:0] travel_five;
  logic [24:0] travel_six;
  logic [24:0] distance_four;
  logic [24:0] distance_five;
  logic        reach_one;
  logic        reach_two;
  logic        reach_three;
  logic        cross_one;
  logic        cross_two;

  assign y_second_wide = 25'($signed(y_second));
  assign y_third_wide = 25'($signed(y_third));
  assign travel_five = travel[1] + y_second_wide + (y_third_wide <<< 2);
  assign travel_six = travel[1] + (y_second_wide <<< 1) + (y_third_wide <<< 3) + y_third_wide;
  assign distance_four = distance[3] - travel[0];
  assign distance_five = distance[3] - travel[0] - travel[1];
  assign reach_one = reaches(distance[1]);
  assign reach_two = reaches(distance[2]);
  assign reach_three = reaches(distance[3]);
  assign cross_one = crosses(distance[1], step_k);
  assign cross_two = crosses(distance[2], step_k);

  // Pair mode: the other engine's registered join or pair start turns this
  // engine's visit into a pair from the next cycle. A paired engine advances
  // two steps a cycle; a lagged one sends the step after the one it holds.
  logic pair;
  logic lag;

  assign pair = step_pair || partner_joined || partner_started;
  assign lag = step_lag || partner_joined;

  // Visit end: the sent step reaches the row's lower edge, or it is the curve's
  // last. A paired engine is also free when its next step belongs to the other.
  logic stall;
  logic stepping;
  logic valid;
  logic sent_reach;
  logic sent_last;
  logic final_step;
  logic further;
  logic send;
  logic visit_end;
  logic step_free;
  logic crossing;
  logic continues;

  assign stall = (step_pool == POOL) ? !spill_room : !other_spill_room;
  assign stepping = run && step_active && !stall;
  assign valid = !lag || (step_left >= 5'd2 && !reach_one);
  assign sent_reach = lag ? reach_two : reach_one;
  assign sent_last = step_left == (lag ? 5'd2 : 5'd1);
  assign final_step = sent_reach || sent_last;
  assign further = !final_step && (!pair || (lag ? !reach_three && step_left >= 5'd4
                                                 : !reach_two && step_left >= 5'd3));
  assign send = stepping && valid;
  assign visit_end = send && final_step;
  assign step_free = !step_active || (stepping && !(valid && further));

  // Take the sent step's end points
  logic [16:0]        sent_x0;
  logic signed [9:0]  sent_x_move;
  logic signed [12:0] sent_y0;
  logic signed [12:0] sent_y1;
  logic signed [9:0]  sent_y_move;

  assign sent_x0 = lag ? x_position_next[16:0] : x_position[16:0];
  assign sent_x_move = lag ? x_move_two - x_move : x_move;
  assign sent_y0 = lag ? y_position_next : y_position;
  assign sent_y1 = lag ? y_position_two : y_position_next;
  assign sent_y_move = lag ? y_move_two - y_move : y_move;
  assign crossing = lag ? cross_two : cross_one;
  assign continues = sent_reach && (!sent_last || crossing);

  // Keep the crossing step, or the step after the edge, rebased to the next row
  logic [1:0]         keep_level;
  logic signed [17:0] keep_x_position;
  logic [11:0]        keep_x_remainder;
  logic [22:0]        keep_x_first;
  logic [22:0]        keep_x_second;
  logic signed [12:0] keep_y;
  logic [11:0]        keep_y_remainder;
  logic [22:0]        keep_y_first;
  logic [22:0]        keep_y_second;
  logic [4:0]         keep_left;
  logic [LOAD_WIDTH-1:0]  carry_state;
  logic [LOAD_WIDTH-1:0]  register_state;
  logic [STATE_WIDTH-1:0] push_state;

  assign keep_level = 2'(lag) + 2'(!crossing);

  always_comb begin
    case (keep_level)
      2'd0: begin
        keep_x_position = x_position;
        keep_x_remainder = x_remainder;
        keep_x_first = x_first;
        keep_x_second = x_second;
        keep_y = y_position;
        keep_y_remainder = y_remainder;
        keep_y_first = y_first;
        keep_y_second = y_second;
      end
      2'd1: begin
        keep_x_position = x_position_next;
        keep_x_remainder = x_remainder_next;
        keep_x_first = x_first_next;
        keep_x_second = x_second_next;
        keep_y = y_position_next;
        keep_y_remainder = y_remainder_next;
        keep_y_first = y_first_next;
        keep_y_second = y_second_next;
      end
      default: begin
        keep_x_position = x_position_two;
        keep_x_remainder = x_remainder_two;
        keep_x_first = x_first_two;
        keep_x_second = x_second_two;
        keep_y = y_position_two;
        keep_y_remainder = y_remainder_two;
        keep_y_first = y_first_two;
        keep_y_second = y_second_two;
      end
    endcase
  end

  logic signed [12:0] rebased_y;
  logic [24:0]        rebase;
  logic [5:0][24:0]   rebased_distance;
  logic [99:0]        keep_distance;
  logic [49:0]        keep_travel;

  assign keep_left = step_left - 5'(keep_level);
  assign rebased_y = keep_y - 13'sd256;

  // Rebase the distances of every level the kept state can start from
  assign rebase = 25'd256 << (5'(step_k) * 5'd3);
  assign rebased_distance[0] = distance[0] + rebase;
  assign rebased_distance[1] = distance[1] + rebase;
  assign rebased_distance[2] = distance[2] + rebase;
  assign rebased_distance[3] = distance[3] + rebase;
  assign rebased_distance[4] = distance[3] + rebase - travel[0];
  assign rebased_distance[5] = distance[3] + rebase - travel[0] - travel[1];

  always_comb begin
    case (keep_level)
      2'd0: begin
        keep_distance = rebased_distance[3:0];
        keep_travel = travel;
      end
      2'd1: begin
        keep_distance = rebased_distance[4:1];
        keep_travel = {travel_five, travel[1]};
      end
      default: begin
        keep_distance = rebased_distance[5:2];
        keep_travel = {travel_six, travel_five};
      end
    endcase
  end

  assign carry_state = {step_pool, step_held, step_slot, keep_x_position, keep_x_remainder, keep_x_first,
                        keep_x_second, x_third[17:0], rebased_y, keep_y_remainder, keep_y_first, keep_y_second,
                        y_third[17:0], keep_distance, keep_travel, step_k, keep_left, step_winding, step_addr};
  assign register_state = {step_pool, step_held, step_slot, x_position, x_remainder, x_first, x_second,
                           x_third[17:0], y_position, y_remainder, y_first, y_second, y_third[17:0], distance,
                           travel, step_k, step_left, step_winding, step_addr};
  assign push_state = {keep_distance[99:75], step_pool, keep_x_position[16:0], keep_x_remainder, keep_x_first, keep_x_second,
                       x_third[17:0], rebased_y[9:0], keep_y_remainder, keep_y_first, keep_y_second,
                       y_third[17:0], step_k, keep_left, step_winding, step_addr};

  // Offer this engine's registers for a join, or at a row end the state it goes on with
  assign share_state = fire ? carry_state : register_state;

  // Let the other engine join only while this one is alone in normal mode and
  // neither this step nor the next is the visit's last
  assign joinable = stepping && !pair && !reach_two && step_left >= 5'd3;

  // Choose the next visit

  logic kept_current;
  logic kept_ahead;
  logic work;

  assign kept_current = kept_valid && !kept_next;
  assign kept_ahead = kept_valid && kept_next;
  assign work = run && out_row_marked && step_free && !stall;
  // The row end is one of the latest signals of the cycle, so each engine picks
  // both for a cycle inside the row and for a row-end cycle, and the row end
  // only selects between the two picks. Engine 1 leaves out what engine 0 takes
  // in the same cycle; engine 0 takes at most one source, so engine 1 also picks
  // for each of them, and for none, and engine 0's choice selects among those.
  localparam int PICKS = 7;

  logic [7:0] pick_case [2][PICKS];

  for (genvar row_end = 0; row_end < 2; row_end++) begin : g_row_end
    logic [1:0] head_offer;
    logic [6:0] head_count_pool [2];
    logic [1:0] staged_offer;
    logic       store_offer;
    logic       prefer;
    logic       take;
    logic       go_on_due;
    logic       partner_due;

    // Sources of the row, indexed by pool
    if (row_end == 1) begin : g_end
      assign head_offer[POOL] = head_next;
      assign head_offer[!POOL] = other_head_next;
      assign head_count_pool[POOL] = head_count_next;
      assign head_count_pool[!POOL] = other_head_count_next;
      assign staged_offer = staged_valid;
      assign store_offer = kept_ahead;
      assign take = run && next_row_marked && !stall;
      assign go_on_due = visit_end && continues;
      assign partner_due = partner_goes_on;
    end else begin : g_inside
      assign head_offer[POOL] = head_current;
      assign head_offer[!POOL] = other_head_current;
      assign head_count_pool[POOL] = head_count;
      assign head_count_pool[!POOL] = other_head_count;
      assign staged_offer = 2'b00;
      assign store_offer = kept_current;
      assign take = work && !step_done;
      assign go_on_due = 1'b0;
      assign partner_due = partner_joinable;
    end

    // Take the head of the pool with more of the row's curves left first, own on a tie
    assign prefer = (head_count_pool[!POOL] > head_count_pool[POOL]) ? !POOL : POOL;

    for (genvar other = 0; other < PICKS; other++) begin : g_pick
      localparam logic [5:0] TAKEN = (other == 0) ? 6'd0 : 6'(1) << (other - 1);

      logic [1:0] head_left;
      logic [1:0] staged_left;
      logic       store_left;
      logic       own_first;
      logic       go_on;
      logic [1:0] head;
      logic [1:0] staged;
      logic       store;
      logic       partner;
      logic       copy;

      assign head_left = head_offer & ~TAKEN[2:1];
      assign staged_left = staged_offer & ~TAKEN[4:3];
      assign store_left = store_offer && !(kept_shared && TAKEN[5]);
      assign own_first = staged_left[POOL];

      always_comb begin
        go_on = 1'b0;
        head = 2'b00;
        staged = 2'b00;
        store = 1'b0;
        partner = 1'b0;
        copy = 1'b0;
        if (take) begin
          if (go_on_due) begin
            go_on = 1'b1;
          end else if (head_left[prefer]) begin
            head[prefer] = 1'b1;
          end else if (staged_left != 2'b00) begin
            staged[own_first ? POOL : !POOL] = 1'b1;
          end else if (store_left) begin
            store = 1'b1;
          end else if (head_left[!prefer]) begin
            head[!prefer] = 1'b1;
          end else if (TAKEN != 6'd0) begin
            copy = 1'b1;
          end else if (partner_due) begin
            partner = 1'b1;
          end
        end
      end

      assign pick_case[row_end][other] = {copy, partner, store, staged, head, go_on};
    end
  end

  logic       pick_go_on;
  logic [1:0] pick_head;
  logic [1:0] pick_staged;
  logic       pick_store;
  logic       pick_partner;
  logic       pick_copy;
  logic [7:0] pick;

  always_comb begin
    pick = (partner_choice == 6'd0) ? pick_case[fire][0] : 8'd0;
    for (int other = 1; other < PICKS; other++) begin
      pick = pick | ({8{partner_choice[other - 1]}} & pick_case[fire][other]);
    end
  end

  assign {pick_copy, pick_partner, pick_store, pick_staged, pick_head, pick_go_on} = pick;

  assign goes_on = pick_go_on;
  assign choice = {pick_store, pick_staged, pick_head, pick_go_on};

  // Load the pick, or the same visit as engine 0 as a pair start
  logic       select_push;
  logic [1:0] select_head;
  logic [1:0] select_staged;
  logic       select_entry;
  logic       select_partner;
  logic       load;
  logic       load_join;
  logic       load_start;

  assign select_push = pick_go_on;
  assign select_head = pick_head | ({2{pick_copy}} & partner_choice[2:1]);
  assign select_staged = pick_staged | ({2{pick_copy}} & partner_choice[4:3]);
  assign select_entry = pick_store || (pick_copy && partner_choice[5]);
  assign select_partner = pick_partner || (pick_copy && partner_choice[0]);
  assign load = select_push || select_head != 2'b00 || select_staged != 2'b00 || select_entry || select_partner;
  assign load_join = pick_partner && !fire;
  assign load_start = pick_copy || (pick_partner && fire);

  assign store_take = select_entry;
  assign store_take_staged = select_staged;
  assign queue_pop = select_head[POOL] || head_taken;
  assign other_head_take = select_head[!POOL];

  // Done with the row once free and nothing of it is left to take or join
  assign row_done = step_done || (work && !kept_current && !kept_pending && !pool_work && !other_pool_work
                                   && !partner_joinable);

  // Bring every source to the register layout before the select
  logic [LOAD_WIDTH-1:0] head_state [2];
  logic [LOAD_WIDTH-1:0] entry_state;
  logic [LOAD_WIDTH-1:0] staged_state [2];
  logic [LOAD_WIDTH-1:0] load_state;

  for (genvar pool = 0; pool < 2; pool++) begin : g_head_state
    logic [HEAD_WIDTH-1:0] word;
    logic [16:0]           origin;
    logic [22:0]           x_first_start;
    logic [22:0]           x_second_start;
    logic [17:0]           x_third_start;
    logic signed [12:0]    y_start;
    logic [22:0]           y_first_start;
    logic [22:0]           y_second_start;
    logic [17:0]           y_third_start;
    logic signed [24:0]    distance_start;
    logic [2:0]            k;
    logic                  winding;
    logic [7:0]            addr;
    logic [99:0]           distances;
    logic [49:0]           travels;

    assign word = (pool == int'(POOL)) ? head_word : other_head_word;
    assign {origin, x_first_start, x_second_start, x_third_start, y_start, y_first_start, y_second_start,
            y_third_start, distance_start, k, winding, addr} = word;
    assign distances = distances_ahead(distance_start, y_first_start, y_second_start, 23'($signed(y_third_start)));
    assign travels = travels_ahead(y_first_start, y_second_start, 23'($signed(y_third_start)));
    assign head_state[pool] = {1'(pool), 1'b0, 5'd0, $signed({1'b0, origin}), 12'd0, x_first_start, x_second_start,
                               x_third_start, y_start, 12'd0, y_first_start, y_second_start, y_third_start,
                               distances, travels, k, 5'd1 << k, winding, addr};
  end

  // Find each kept word's distances to the edge and travels beside the select.
  // The distance after three steps, the longest sum, is kept in the word as the
  // engine that wrote it back found it.
  for (genvar port = 0; port < 3; port++) begin : g_kept_state
    logic [STATE_WIDTH-1:0] word;
    logic [4:0]             slot;
    logic                   kept_pool;
    logic [16:0]            x_kept;
    logic [11:0]            x_remainder_kept;
    logic [22:0]            x_first_kept;
    logic [22:0]            x_second_kept;
    logic [17:0]            x_third_kept;
    logic signed [9:0]      y_kept;
    logic [11:0]            y_remainder_kept;
    logic [22:0]            y_first_kept;
    logic [22:0]            y_second_kept;
    logic [17:0]            y_third_kept;
    logic [2:0]             k;
    logic [4:0]             left;
    logic                   winding;
    logic [7:0]             addr;
    logic [24:0]            edge_scaled;
    logic [24:0]            y_scaled;
    logic [24:0]            first_wide;
    logic [24:0]            second_wide;
    logic [24:0]            third_wide;
    logic [24:0]            distance_three;
    logic [99:0]            distances;
    logic [49:0]            travels;
    logic [LOAD_WIDTH-1:0]  state;

    if (port == 0) begin : g_entry
      assign word = kept_word;
      assign slot = kept_index;
    end else if (port == 1) begin : g_staged0
      assign word = staged_word0;
      assign slot = staged_index0;
    end else begin : g_staged1
      assign word = staged_word1;
      assign slot = staged_index1;
    end

    assign {distance_three, kept_pool, x_kept, x_remainder_kept, x_first_kept, x_second_kept, x_third_kept,
            y_kept, y_remainder_kept, y_first_kept, y_second_kept, y_third_kept,
            k, left, winding, addr} = word;
    // Sum each distance in one adder from the kept position and remainder
    assign edge_scaled = 25'd256 << (5'(k) * 5'd3);
    assign y_scaled = 25'($signed(y_kept)) << (5'(k) * 5'd3);
    assign first_wide = 25'($signed(y_first_kept));
    assign second_wide = 25'($signed(y_second_kept));
    assign third_wide = 25'($signed(y_third_kept));
    assign distances[24:0] = edge_scaled - y_scaled - 25'(y_remainder_kept);
    assign distances[49:25] = edge_scaled - y_scaled - 25'(y_remainder_kept) - first_wide;
    assign distances[74:50] = edge_scaled - y_scaled - 25'(y_remainder_kept) - (first_wide <<< 1) - second_wide;
    assign distances[99:75] = distance_three;
    assign travels = travels_ahead(y_first_kept, y_second_kept, 23'($signed(y_third_kept)));
    assign state = {kept_pool, 1'b1, slot, $signed({1'b0, x_kept}), x_remainder_kept, x_first_kept, x_second_kept,
                    x_third_kept, 13'(y_kept), y_remainder_kept, y_first_kept, y_second_kept, y_third_kept,
                    distances, travels, k, left, winding, addr};
  end

  assign entry_state = g_kept_state[0].state;
  assign staged_state[0] = g_kept_state[1].state;
  assign staged_state[1] = g_kept_state[2].state;

  assign load_state = ({LOAD_WIDTH{select_push}} & carry_state)
                    | ({LOAD_WIDTH{select_head[0]}} & head_state[0])
                    | ({LOAD_WIDTH{select_head[1]}} & head_state[1])
                    | ({LOAD_WIDTH{select_entry}} & entry_state)
                    | ({LOAD_WIDTH{select_staged[0]}} & staged_state[0])
                    | ({LOAD_WIDTH{select_staged[1]}} & staged_state[1])
                    | ({LOAD_WIDTH{select_partner}} & partner_state);

  logic               load_pool;
  logic               load_held;
  logic [4:0]         load_slot;
  logic signed [17:0] load_x_position;
  logic [11:0]        load_x_remainder;
  logic [22:0]        load_x_first;
  logic [22:0]        load_x_second;
  logic [17:0]        load_x_third;
  logic signed [12:0] load_y_position;
  logic [11:0]        load_y_remainder;
  logic [22:0]        load_y_first;
  logic [22:0]        load_y_second;
  logic [17:0]        load_y_third;
  logic [99:0]        load_distance;
  logic [49:0]        load_travel;
  logic [2:0]         load_k;
  logic [4:0]         load_left;
  logic               load_winding;
  logic [7:0]         load_addr;

  assign {load_pool, load_held, load_slot, load_x_position, load_x_remainder, load_x_first, load_x_second,
          load_x_third, load_y_position, load_y_remainder, load_y_first, load_y_second, load_y_third,
          load_distance, load_travel, load_k, load_left, load_winding, load_addr} = load_state;

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step_left <= 5'd0;
      step_done <= 1'b0;
      step_held <= 1'b0;
      step_slot <= 5'd0;
      step_pool <= POOL;
      step_pair <= 1'b0;
      step_lag <= 1'b0;
      joined <= 1'b0;
      started <= 1'b0;
    end else if (run) begin
      step_done <= !fire && row_done;
      joined <= load_join;
      started <= load_start;

      // Track the store entry, pool and mode of the curve being stepped
      if (load) begin
        step_active <= 1'b1;
        step_left <= load_left;
        step_held <= load_held;
        step_slot <= load_slot;
        step_pool <= load_pool;
        step_pair <= load_join || load_start;
        step_lag <= load_join || load_start;
      end else begin
        step_pair <= pair;
        step_lag <= lag;
        if (stepping) begin
          step_active <= valid && further;
          step_left <= step_left - (pair ? 5'd2 : 5'd1);
        end
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (load) begin
      step_k <= load_k;
      x_position <= load_x_position;
      x_remainder <= load_x_remainder;
      x_first <= load_x_first;
      x_second <= load_x_second;
      x_third <= 23'($signed(load_x_third));
      y_position <= load_y_position;
      y_remainder <= load_y_remainder;
      y_first <= load_y_first;
      y_second <= load_y_second;
      y_third <= 23'($signed(load_y_third));
      distance <= load_distance;
      travel <= load_travel;
      step_winding <= load_winding;
      step_addr <= load_addr;
    end else if (stepping && pair) begin
      x_position <= x_position_two;
      x_remainder <= x_remainder_two;
      x_first <= x_first_two;
      x_second <= x_second_two;
      y_position <= y_position_two;
      y_remainder <= y_remainder_two;
      y_first <= y_first_two;
      y_second <= y_second_two;
      distance <= {distance_five, distance_four, distance[3:2]};
      travel <= {travel_six, travel_five};
    end else if (stepping) begin
      x_position <= x_position_next;
      x_remainder <= x_remainder_next;
      x_first <= x_first_next;
      x_second <= x_second_next;
      y_position <= y_position_next;
      y_remainder <= y_remainder_next;
      y_first <= y_first_next;
      y_second <= y_second_next;
      distance <= {distance_four, distance[3:1]};
      travel <= {travel_five, travel[1]};
    end
  end

  // A kept curve goes back to its own entry, a new one takes a free entry or is
  // spilled into its own pool's list, whichever engine steps it
  logic keep;
  logic keep_room;
  logic spill;

  assign keep = visit_end && continues && !pick_go_on;
  assign keep_room = step_held || room_valid;
  assign store_write = keep && keep_room;
  assign store_index = step_held ? step_slot : room_index;
  assign store_data = push_state;
  assign spill = keep && !keep_room;
  assign spill_push = spill && step_pool == POOL;
  assign spill_push_entry = step_addr;
  assign spill_push_parity = !out_row[0];
  assign spill_cross = spill && step_pool != POOL;
  assign spill_cross_entry = step_addr;
  assign spill_cross_parity = !out_row[0];
  assign free_valid = visit_end && !continues;
  assign free_pool = step_pool;
  assign free_entry = step_addr;
  assign store_release = free_valid && step_held;
  assign store_release_index = step_slot;

  // Send the steps down the lane

  logic [OUT_STAGES-1:0] out_valid;
  logic [OUT_STAGES-1:0] out_row_end;
  logic [OUT_STAGES-1:0] out_row_apply;
  logic                  emit;

  // Steps above the row (a visit from step 0) and flat steps send nothing
  assign emit = send && sent_y1 > 13'sd0 && sent_y_move != 10'sd0;

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      out_valid <= '0;
      out_row_end <= '0;
      out_row_apply <= '0;
    end else if (run) begin
      out_valid <= {out_valid[OUT_STAGES-2:0], emit};
      out_row_end <= {out_row_end[OUT_STAGES-2:0], fire};
      out_row_apply <= {out_row_apply[OUT_STAGES-2:0], fire_apply};
    end
  end

  // Split at the row edges
  logic        step_top;
  logic        step_bottom;
  logic [16:0] e_x0;
  logic        e_negative;
  logic [7:0]  e_adx;
  logic [7:0]  e_dy;
  logic [8:0]  e_y0;
  logic [8:0]  e_y1;
  logic        e_top;
  logic        e_bottom;
  logic [7:0]  e_depth;
  logic        e_winding;

  assign step_top = sent_y0 < 13'sd0;
  assign step_bottom = crossing;

  always_ff @(posedge clk_engine) begin
    e_x0 <= sent_x0;
    e_negative <= sent_x_move < 10'sd0;
    e_adx <= (sent_x_move < 10'sd0) ? 8'(-sent_x_move) : 8'(sent_x_move);
    e_dy <= 8'(sent_y_move);
    e_y0 <= step_top ? 9'd0 : 9'(sent_y0);
    e_y1 <= step_bottom ? 9'd256 : 9'(sent_y1);
    e_top <= step_top;
    e_bottom <= step_bottom;
    e_depth <= step_top ? 8'(-sent_y0) : 8'(13'sd256 - sent_y0);
    e_winding <= step_winding;
  end

  logic [15:0] slope;
  logic [15:0] inverse;
  logic [7:0]  slope_adx;

  ras_fd_divider #(.BITS_PER_STAGE(DIVIDER_BITS)) u_slope (
    .clk             (clk_engine),
    .numerator       (e_dy),
    .denominator     (e_adx),
    .quotient        (slope),
    .denominator_out (slope_adx)
  );

  ras_fd_divider #(.BITS_PER_STAGE(DIVIDER_BITS)) u_inverse (
    .clk             (clk_engine),
    .numerator       (e_adx),
    .denominator     (e_dy),
    .quotient        (inverse),
    .denominator_out ()
  );

  // Carry the step beside the dividers
  localparam int CARRY_WIDTH = 17 + 1 + 9 + 9 + 1 + 1 + 8 + 1;
  logic [CARRY_WIDTH-1:0] carry_q [DIVIDER_STAGES];

  always_ff @(posedge clk_engine) begin
    carry_q[0] <= {e_x0, e_negative, e_y0, e_y1, e_top, e_bottom, e_depth, e_winding};
    for (int stage = 1; stage < DIVIDER_STAGES; stage++) begin
      carry_q[stage] <= carry_q[stage - 1];
    end
  end

  logic [16:0] d_x0;
  logic        d_negative;
  logic [8:0]  d_y0;
  logic [8:0]  d_y1;
  logic        d_top;
  logic        d_bottom;
  logic [7:0]  d_depth;
  logic        d_winding;

  assign {d_x0, d_negative, d_y0, d_y1, d_top, d_bottom, d_depth, d_winding} = carry_q[DIVIDER_STAGES - 1];

  // Clip along x within the step
  logic [23:0] clip_product;
  logic [15:0] clip_reach;

  assign clip_product = 24'(d_depth) * 24'(inverse);
  assign clip_reach = clip_product[23:8];

  logic [16:0] c_x0;
  logic        c_negative;
  logic [7:0]  c_adx;
  logic [7:0]  c_reach;
  logic [8:0]  c_y0;
  logic [8:0]  c_y1;
  logic        c_top;
  logic        c_bottom;
  logic [15:0] c_slope;
  logic        c_winding;

  always_ff @(posedge clk_engine) begin
    c_x0 <= d_x0;
    c_negative <= d_negative;
    c_adx <= slope_adx;
    c_reach <= (clip_reach > 16'(slope_adx)) ? slope_adx : clip_reach[7:0];
    c_y0 <= d_y0;
    c_y1 <= d_y1;
    c_top <= d_top;
    c_bottom <= d_bottom;
    c_slope <= slope;
    c_winding <= d_winding;
  end

  // Register the lane
  logic signed [17:0] c_xb;
  logic signed [17:0] c_x1;

  assign c_xb = c_negative ? $signed({1'b0, c_x0}) - 18'(c_reach) : $signed({1'b0, c_x0}) + 18'(c_reach);
  assign c_x1 = c_negative ? $signed({1'b0, c_x0}) - 18'(c_adx) : $signed({1'b0, c_x0}) + 18'(c_adx);

  always_ff @(posedge clk_engine) begin
    lane_winding <= c_winding;
    lane_x0 <= c_top ? c_xb : $signed({1'b0, c_x0});
    lane_x1 <= c_bottom ? c_xb : c_x1;
    lane_y0 <= c_y0;
    lane_y1 <= c_y1;
    lane_slope <= {1'b0, c_slope};
  end

  assign lane_valid = out_valid[OUT_STAGES-1];
  assign lane_row_end = out_row_end[OUT_STAGES-1];
  assign lane_row_apply = out_row_apply[OUT_STAGES-1];

  // Report activity

  // States kept for a row of the open band are no work until its marker. The
  // clock also runs while the other engine steps or holds a head curve, either
  // of which this engine can load.
  assign lending = step_active || head_valid;
  assign active = read_inflight || queue_count != 3'd0 || head_valid || step_active || fire || (|out_valid)
                || (kept_current && out_row_marked) || partner_lending;
  assign busy = active || walking || listing || spill_count != 3'd0 || step_done || (|out_row_end);

endmodule
