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
  input  logic         kept_yield,
  input  logic         kept_pending,
  input  logic [196:0] kept_word,
  input  logic         room_valid,
  input  logic [4:0]   room_index,
  output logic         store_take,
  output logic         store_write,
  output logic [4:0]   store_index,
  output logic [196:0] store_data,
  output logic         store_release,
  output logic [4:0]   store_release_index,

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
  localparam int STATE_WIDTH = 197;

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

  // Curves read for the stepper wait in a queue of three. Its credit counts
  // registers only, so the port reservation does not wait for the stepper.
  localparam int QUEUE_DEPTH = 3;

  logic [1:0]   queue_count;
  logic         queue_pop;
  logic         credit;

  // Ahead of the output row the walker leaves one slot for that row's spill list
  logic [2:0]   queue_used;
  logic         walker_credit;

  assign queue_used = 3'(queue_count) + 3'(read_inflight && read_kind != READ_SPILL);
  assign credit = queue_used < 3'(QUEUE_DEPTH);

  // Queue spilled curves for their write-back
  logic [1:0]  spill_count;
  logic [7:0]  spill_entry [2];
  logic [1:0]  spill_parity;
  logic        spill_wanted;
  logic        spill_push;
  logic        spill_push_parity;
  logic [7:0]  spill_push_entry;

  assign spill_wanted = spill_count != 2'd0 && !read_inflight;

  // Read the output row's spill list once its write-backs are done
  logic out_parity;
  logic spill_list_ready;
  logic list_start;
  logic list_read;
  logic spill_finished;

  assign out_parity = out_row[0];
  assign spill_list_ready = spill_count == 2'd0 && !(read_inflight && read_kind == READ_SPILL);
  assign list_start = run && !listing && out_row_marked && spill_list_ready && spill_head_valid[out_parity];
  assign list_read = list_pending && !read_inflight && !spill_wanted && credit;
  assign spill_finished = spill_list_ready && !spill_head_valid[out_parity] && !listing;

  // The last slot may also go to the next row once the output row's spill list is
  // done, since every curve queued then is stepped before the row after
  assign walker_credit = queue_used < ((walk_row == out_row || (walk_row == out_row + 11'd1 && spill_finished))
                                       ? 3'(QUEUE_DEPTH) : 3'(QUEUE_DEPTH - 1));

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
        walker_read = bucket_here && bucket_head_valid;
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
  assign next_read = run && data_new && list_left == 7'd0 && next_here && walker_credit;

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

  assign bucket_start = run && !walking && bucket_here;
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

  // Keep the spill queue
  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      spill_count <= 2'd0;
      spill_parity <= 2'b00;
    end else if (run) begin
      if (spill_data) begin
        spill_entry[0] <= spill_entry[1];
        spill_parity[0] <= spill_parity[1];
      end
      if (spill_push) begin
        if (spill_count - 2'(spill_data) == 2'd0) begin
          spill_entry[0] <= spill_push_entry;
          spill_parity[0] <= spill_push_parity;
        end else begin
          spill_entry[1] <= spill_push_entry;
          spill_parity[1] <= spill_push_parity;
        end
      end
      spill_count <= spill_count + 2'(spill_push) - 2'(spill_data);
    end
  end

  // Queue curves for the stepper

  // Keep the word without its link, and the entry address
  localparam int QUEUE_WIDTH = 118 + 8;

  logic [QUEUE_DEPTH-1:0][QUEUE_WIDTH-1:0] queue_entry;
  logic [QUEUE_WIDTH-1:0] capture_data;
  logic [QUEUE_WIDTH-1:0] queue_head;
  logic [10:0]  queue_row [QUEUE_DEPTH];
  logic [1:0]   queue_read;
  logic [1:0]   queue_write;
  logic [1:0]   read_next;
  logic [1:0]   queue_front;
  logic [1:0]   capture_index;
  logic         capture;

  // New curves join at the back; a spilled curve of the output row goes to the front
  assign capture = run && (data_new || data_list);
  assign capture_data = {read_word[126:9], read_addr};
  assign read_next = queue_pop ? ((queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1) : queue_read;
  assign queue_front = (read_next == 2'd0) ? 2'd2 : read_next - 2'd1;
  assign capture_index = data_list ? queue_front : queue_write;

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      queue_count <= 2'd0;
      queue_read <= 2'd0;
      queue_write <= 2'd0;
    end else if (run) begin
      queue_read <= (capture && data_list) ? queue_front : read_next;
      if (capture) begin
        queue_row[capture_index] <= data_list ? out_row : walk_row;
      end
      if (capture && !data_list) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      queue_count <= queue_count + 2'(capture) - 2'(queue_pop);
    end
  end

  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_queue
    logic                   entry_clk;
    logic [QUEUE_WIDTH-1:0] value;

    ras_clock_gate u_gate (
      .clk         (clk_engine),
      .enable      ((capture && capture_index == 2'(index)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= capture_data;
    end

    assign queue_entry[index] = value;
  end

  assign queue_head = queue_entry[queue_read];

  // Form the head curve's first differences
  logic signed [14:0] head_x_a;
  logic signed [14:0] head_x_b;
  logic signed [13:0] head_x_c;
  logic signed [13:0] head_y_a;
  logic signed [13:0] head_y_b;
  logic [12:0]        head_y_c;
  logic [16:0]        queue_origin;
  logic [7:0]         queue_fraction;
  logic [3:0]         queue_start_row;
  logic [2:0]         queue_k;
  logic               queue_winding;
  logic [7:0]         queue_addr;
  logic [3:0]         queue_rows_below;
  logic [22:0]        start_x_first;
  logic [22:0]        start_x_second;
  logic [17:0]        start_x_third;
  logic [22:0]        start_y_first;
  logic [22:0]        start_y_second;
  logic [17:0]        start_y_third;

  assign {head_y_c, head_y_b, head_y_a, head_x_c, head_x_b, head_x_a,
          queue_winding, queue_k, queue_start_row, queue_fraction, queue_origin, queue_addr} = queue_head;
  assign queue_rows_below = queue_row[queue_read][3:0] - queue_start_row;

  ras_fd_start u_start_x (
    .k      (queue_k),
    .a      (16'(head_x_a)),
    .b      (16'(head_x_b)),
    .c      (16'(head_x_c)),
    .first  (start_x_first),
    .second (start_x_second),
    .third  (start_x_third)
  );

  ras_fd_start u_start_y (
    .k      (queue_k),
    .a      (16'(head_y_a)),
    .b      (16'(head_y_b)),
    .c      ($signed({3'd0, head_y_c})),
    .first  (start_y_first),
    .second (start_y_second),
    .third  (start_y_third)
  );

  // Step the curves

  logic        step_active;
  logic [4:0]  step_left;
  logic        step_done;
  logic        step_held;
  logic [4:0]  step_slot;
  logic        step_pool;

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
  logic signed [24:0] distance;
  logic [2:0]  step_k;
  logic        step_winding;
  logic [7:0]  step_addr;

  // Take one step on both axes
  logic signed [9:0]  x_move;
  logic signed [17:0] x_position_next;
  logic [11:0] x_remainder_next;
  logic [22:0] x_first_next;
  logic [22:0] x_second_next;
  logic signed [9:0]  y_move;
  logic signed [12:0] y_position_next;
  logic [11:0] y_remainder_next;
  logic [22:0] y_first_next;
  logic [22:0] y_second_next;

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
    .second_next    (x_second_next)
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
    .second_next    (y_second_next)
  );

  // Visit end: the step reaches the row's lower edge, or it is the curve's last.
  // The distance to the edge, in 1/N^3 of 1/256 px, decides without the carry chain.
  logic signed [24:0] distance_next;
  logic        stall;
  logic        reach;
  logic        last;
  logic        crossing;
  logic        visit_end;
  logic        continues;

  assign stall = spill_count == 2'd2;
  assign distance_next = distance - 25'($signed(y_first));
  assign reach = distance_next[24] || distance_next == 25'sd0;
  assign last = step_left == 5'd1;
  assign crossing = y_position_next > 13'sd256;
  assign visit_end = run && step_active && !stall && (reach || last);
  assign continues = reach && (!last || crossing);

  // Load the next visit
  logic load_store;
  logic load_bypass;
  logic load_queue;

  // Keep the crossing step, or the step after the edge
  logic                    keep;
  logic                    keep_room;
  logic [STATE_WIDTH-1:0]  push_state;
  logic [STATE_WIDTH-1:0]  head_state;
  logic signed [12:0]      keep_y;

  assign keep_y = (crossing ? y_position : y_position_next) - 13'sd256;

  always_comb begin
    if (crossing) begin
      push_state = {step_pool, x_position[16:0], x_remainder, x_first, x_second, x_third[17:0],
                    keep_y[9:0], y_remainder, y_first, y_second, y_third[17:0],
                    step_k, step_left, step_winding, step_addr};
    end else begin
      push_state = {step_pool, x_position_next[16:0], x_remainder_next, x_first_next, x_second_next, x_third[17:0],
                    keep_y[9:0], y_remainder_next, y_first_next, y_second_next, y_third[17:0],
                    step_k, step_left - 5'd1, step_winding, step_addr};
    end
  end

  // A kept curve goes back to its own entry, a new one takes a free entry or is spilled.
  // Only new curves spill, and they always belong to this engine's pool.
  assign keep = visit_end && continues && !load_bypass;
  assign keep_room = step_held || room_valid;
  assign store_write = keep && keep_room;
  assign store_index = step_held ? step_slot : room_index;
  assign store_data = push_state;
  assign spill_push = keep && !keep_room;
  assign spill_push_entry = step_addr;
  assign spill_push_parity = !out_row[0];
  assign free_valid = visit_end && !continues;
  assign free_pool = step_pool;
  assign free_entry = step_addr;
  assign store_release = free_valid && step_held;
  assign store_release_index = step_slot;

  // Take this pool's new curves first, then kept curves of either pool
  logic step_free;
  logic walker_past;
  logic queue_current;
  logic queue_next;
  logic work;
  logic kept_current;
  logic kept_ahead;

  assign step_free = !step_active || visit_end;
  assign walker_past = walk_row != out_row;
  assign queue_current = queue_count != 2'd0 && queue_row[queue_read] == out_row;
  assign queue_next = queue_count != 2'd0 && queue_row[queue_read] == out_row + 11'd1;
  assign work = run && out_row_marked && step_free && !stall;
  assign kept_current = kept_valid && !kept_next;
  assign kept_ahead = kept_valid && kept_next;

  // At the row's end the curve that reaches the edge goes on into the next row
  // without a store write when no new curve of that row waits
  always_comb begin
    load_store = 1'b0;
    load_bypass = 1'b0;
    load_queue = 1'b0;
    if (fire) begin
      if (run && next_row_marked && !stall) begin
        load_queue = queue_next;
        load_bypass = !queue_next && visit_end && continues;
        load_store = !queue_next && !(visit_end && continues) && kept_ahead && !kept_yield;
      end
    end else if (work && !step_done) begin
      if (queue_current) begin
        load_queue = 1'b1;
      end else begin
        load_store = kept_current && !kept_yield;
      end
    end
  end

  assign store_take = load_store;
  assign head_state = kept_word;
  assign queue_pop = load_queue;
  assign row_done = step_done || (work && !kept_current && !kept_pending && !queue_current && walker_past
                                   && spill_finished);

  // Select the loaded visit
  logic [STATE_WIDTH-1:0] kept_state;
  logic [16:0]        kept_x_position;
  logic [11:0]        kept_x_remainder;
  logic [22:0]        kept_x_first;
  logic [22:0]        kept_x_second;
  logic [17:0]        kept_x_third;
  logic signed [9:0]  kept_y_position;
  logic [11:0]        kept_y_remainder;
  logic [22:0]        kept_y_first;
  logic [22:0]        kept_y_second;
  logic [17:0]        kept_y_third;
  logic [2:0]         kept_k;
  logic [4:0]         kept_left;
  logic               kept_winding;
  logic [7:0]         kept_addr;
  logic               kept_pool;
  logic signed [12:0] load_y_position;
  logic [11:0]        load_y_remainder;
  logic [2:0]         load_k;

  assign kept_state = load_bypass ? push_state : head_state;
  assign {kept_pool, kept_x_position, kept_x_remainder, kept_x_first, kept_x_second, kept_x_third,
          kept_y_position, kept_y_remainder, kept_y_first, kept_y_second, kept_y_third,
          kept_k, kept_left, kept_winding, kept_addr} = kept_state;

  // Find each source's distance to the edge before the select
  logic signed [12:0] queue_y_position;
  logic signed [24:0] queue_distance;
  logic signed [24:0] head_distance;
  logic signed [24:0] bypass_distance;
  logic [2:0]         head_k;
  logic signed [9:0]  head_y_position;
  logic [11:0]        head_y_remainder;

  assign queue_y_position = $signed({5'd0, queue_fraction}) - $signed({1'b0, queue_rows_below, 8'd0});
  assign queue_distance = 25'(13'sd256 - queue_y_position) <<< (5'(queue_k) * 5'd3);
  assign head_k = head_state[16:14];
  assign head_y_position = head_state[102:93];
  assign head_y_remainder = head_state[92:81];
  assign head_distance = (25'(13'sd256 - 13'(head_y_position)) <<< (5'(head_k) * 5'd3)) - 25'(head_y_remainder);
  assign bypass_distance = (crossing ? distance : distance_next) + (25'sd256 <<< (5'(step_k) * 5'd3));

  assign load_k = load_queue ? queue_k : kept_k;
  assign load_y_position = load_queue ? queue_y_position : 13'(kept_y_position);
  assign load_y_remainder = load_queue ? 12'd0 : kept_y_remainder;

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      step_active <= 1'b0;
      step_left <= 5'd0;
      step_done <= 1'b0;
      step_held <= 1'b0;
      step_slot <= 5'd0;
      step_pool <= POOL;
    end else if (run) begin
      step_done <= !fire && row_done;

      // Track the store entry and pool of the curve being stepped
      if (load_queue) begin
        step_held <= 1'b0;
        step_pool <= POOL;
      end else if (load_store) begin
        step_held <= 1'b1;
        step_slot <= kept_index;
        step_pool <= kept_pool;
      end

      if (load_queue) begin
        step_active <= 1'b1;
        step_left <= 5'd1 << queue_k;
      end else if (load_store || load_bypass) begin
        step_active <= 1'b1;
        step_left <= kept_left;
      end else if (step_active && !stall) begin
        step_active <= !visit_end;
        step_left <= step_left - 5'd1;
      end
    end
  end

  always_ff @(posedge clk_engine) begin
    if (load_queue || load_store || load_bypass) begin
      step_k <= load_k;
      y_position <= load_y_position;
      y_remainder <= load_y_remainder;
      distance <= load_queue ? queue_distance : (load_bypass ? bypass_distance : head_distance);
    end
    if (load_queue) begin
      x_position <= $signed({1'b0, queue_origin});
      x_remainder <= 12'd0;
      x_first <= start_x_first;
      x_second <= start_x_second;
      x_third <= 23'($signed(start_x_third));
      y_first <= start_y_first;
      y_second <= start_y_second;
      y_third <= 23'($signed(start_y_third));
      step_winding <= queue_winding;
      step_addr <= queue_addr;
    end else if (load_store || load_bypass) begin
      x_position <= $signed({1'b0, kept_x_position});
      x_remainder <= kept_x_remainder;
      x_first <= kept_x_first;
      x_second <= kept_x_second;
      x_third <= 23'($signed(kept_x_third));
      y_first <= kept_y_first;
      y_second <= kept_y_second;
      y_third <= 23'($signed(kept_y_third));
      step_winding <= kept_winding;
      step_addr <= kept_addr;
    end else if (run && step_active && !stall) begin
      x_position <= x_position_next;
      x_remainder <= x_remainder_next;
      x_first <= x_first_next;
      x_second <= x_second_next;
      y_position <= y_position_next;
      y_remainder <= y_remainder_next;
      y_first <= y_first_next;
      y_second <= y_second_next;
      distance <= distance_next;
    end
  end

  // Send the steps down the lane

  logic [OUT_STAGES-1:0] out_valid;
  logic [OUT_STAGES-1:0] out_row_end;
  logic [OUT_STAGES-1:0] out_row_apply;
  logic                  emit;

  // Steps above the row (a visit from step 0) and flat steps send nothing
  assign emit = run && step_active && !stall && y_position_next > 13'sd0 && y_move != 10'sd0;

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

  assign step_top = y_position < 13'sd0;
  assign step_bottom = y_position_next > 13'sd256;

  always_ff @(posedge clk_engine) begin
    e_x0 <= x_position[16:0];
    e_negative <= x_move < 10'sd0;
    e_adx <= (x_move < 10'sd0) ? 8'(-x_move) : 8'(x_move);
    e_dy <= 8'(y_move);
    e_y0 <= step_top ? 9'd0 : 9'(y_position);
    e_y1 <= step_bottom ? 9'd256 : 9'(y_position_next);
    e_top <= step_top;
    e_bottom <= step_bottom;
    e_depth <= step_top ? 8'(-y_position) : 8'(13'sd256 - y_position);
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

  // States kept for a row of the open band are no work until its marker
  assign active = read_inflight || queue_count != 2'd0 || step_active || fire || (|out_valid)
                || (kept_current && out_row_marked);
  assign busy = active || walking || listing || spill_count != 2'd0 || step_done || (|out_row_end);

endmodule
