// Rasterizer top-level testbench

`timescale 1ns / 1ps

module ras_tb;

  localparam int INPUT_DEPTH = 16384;
  localparam int BEAT_DEPTH = 8192;
  localparam int ORDER_DEPTH = 16384;
  localparam int PARAM_DEPTH = 64;
  localparam int HISTORY = 16;
  localparam int LATENCY_LIMIT = 11;
  localparam int INITIAL_RESET = 24;
  localparam int SETTLE_CYCLES = 20;
  localparam int DRAIN_CYCLES = 400;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int ERROR_PRINTS = 12;
  localparam int ERROR_LIMIT = 200;
  localparam int BAND_BEATS = 256;
  localparam int BEAT_PIXELS = 32;

  // input operations
  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_SYNC = 4'd2;
  localparam logic [3:0] OP_END = 4'd3;
  localparam logic [3:0] OP_REPEAT = 4'd4;
  localparam logic [3:0] OP_EXPECT = 4'd5;
  localparam int NO_BOUND = 16'hffff;

  // words of params.hex
  localparam int P_INPUTS = 0;
  localparam int P_BEATS = 1;
  localparam int P_DICTIONARY = 2;
  localparam int P_SEGMENTS = 3;
  localparam int P_CONTRACT = 4;
  localparam int P_OVERFLOW = 5;
  localparam int P_DROPPED = 6;
  localparam int P_CYCLE_LIMIT = 7;
  localparam int P_GAP_CHANCE = 9;
  localparam int P_GAP_SEED = 10;
  localparam int P_PHASES = 11;
  localparam int P_PHASE_BEATS = 12;
  localparam int P_WINDOW = 13;
  localparam int P_CMAP_PATTERN = 16;
  localparam int P_CMAP_SEED = 17;
  localparam int P_STALL = 18;
  localparam int P_SECOND_WINDOW = 26;
  localparam int P_PHASE_OFFSET = 29;
  localparam int P_STEADY_WINDOW = 30;
  localparam int P_SEGMENT = 32;
  localparam int SEGMENT_WORDS = 6;
  localparam int P_THIRD_WINDOW = 56;
  localparam int P_FOURTH_WINDOW = 59;
  localparam int P_TIMED_BANDS = 62;

  // figure kinds
  localparam int FIGURE_NONE = 0;
  localparam int FIGURE_WORKLOAD = 1;
  localparam int FIGURE_DR1 = 2;
  localparam int FIGURE_DR3 = 3;
  localparam int FIGURE_DR5 = 4;
  localparam int FIGURE_STEADY = 5;
  localparam int FIGURE_PACED = 6;
  localparam int FIGURE_UNEVEN = 7;
  localparam int WINDOWS = 5;
  localparam int TIMED_BANDS = 2;

  // reset triggers
  localparam int TRIGGER_NONE = 0;
  localparam int TRIGGER_OUTPUT = 1;
  localparam int TRIGGER_INPUT = 2;

  // stall modes
  localparam int STALL_NONE = 0;
  localparam int STALL_RANDOM = 1;
  localparam int STALL_BURST = 2;
  localparam int STALL_PERIODIC = 3;
  localparam int STALL_LONG = 4;

  // clock
  real period_ns = 1.0;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // design ports
  logic rst_n;
  logic ctr_valid;
  logic ctr_ready;
  logic [1:0] ctr_type;
  logic [127:0] ctr_data;
  logic pix_valid;
  logic pix_ready;
  logic [255:0] pix_data;
  logic cmap_in_valid;
  logic [255:0] cmap_in_data;
  logic cmap_out_valid;
  logic [255:0] cmap_out_data;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;
  logic stat_contract;
  logic stat_overflow;
  logic [7:0] stat_dropped;
  logic stat_idle;

  ras_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .ctr_valid(ctr_valid),
    .ctr_ready(ctr_ready),
    .ctr_type(ctr_type),
    .ctr_data(ctr_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .cmap_in_valid(cmap_in_valid),
    .cmap_in_data(cmap_in_data),
    .cmap_out_valid(cmap_out_valid),
    .cmap_out_data(cmap_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .stat_contract(stat_contract),
    .stat_overflow(stat_overflow),
    .stat_dropped(stat_dropped),
    .stat_idle(stat_idle)
  );

  // case files
  string test;
  logic [135:0] inputs [0:INPUT_DEPTH-1];
  logic [255:0] beats [0:BEAT_DEPTH-1];
  logic [31:0] order [0:ORDER_DEPTH-1];
  logic [31:0] params [0:PARAM_DEPTH-1];

  // run state
  int cycle = 0;
  int errors = 0;
  bit done = 0;
  int segment = 0;
  int segment_count = 0;
  int order_index = 0;
  int order_left = 0;
  logic [15:0] beat_index = '0;
  int segment_beats = 0;
  int segment_in = 0;
  int segment_out = 0;
  int total_in = 0;
  int total_out = 0;
  int last_progress = 0;

  // driver state
  int op_index = 0;
  bit presenting = 0;
  int idle_left = 0;
  int repeat_left = 0;
  bit repeating = 0;
  logic [15:0] repeat_shift = '0;
  bit input_done = 0;
  logic [31:0] gap_random = '0;

  // reset state
  int reset_left = 0;
  int reset_age = 0;
  int resets = 0;
  bit first_after_reset = 0;

  // stall state
  int phase = 0;
  int phase_age = 0;
  logic [31:0] stall_random = '0;
  bit burst_ready = 0;
  int burst_left = 0;

  // passing bus state
  logic [31:0] cmap_random = '0;
  logic history_valid [0:HISTORY-1];
  logic [255:0] history_data [0:HISTORY-1];
  int latency = 0;

  // output hold check
  bit beat_waiting = 0;
  logic [255:0] beat_waiting_data = '0;

  // finishing state
  bit finishing = 0;
  int drain_left = 0;
  bit idle_seen = 0;

  // window figures
  int window_start_cycle [WINDOWS];
  int window_end_cycle [WINDOWS];
  realtime window_start_time [WINDOWS];
  realtime window_end_time [WINDOWS];

  // band times after their markers
  int timed_band [TIMED_BANDS];
  int timed_marker_cycle [TIMED_BANDS];
  int timed_end_cycle [TIMED_BANDS];

  // input expectations
  bit expect_armed = 0;
  int expect_min = 0;
  int expect_max = 0;
  int expect_entry = 0;
  int markers_taken = 0;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_random(input logic [31:0] seed);
    return next_random(seed ^ 32'h9e37_79b9);
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic int segment_word(input int index, input int word);
    return int'(params[P_SEGMENT + SEGMENT_WORDS * index + word]);
  endfunction

  // Window words: figure kind, first band, end band. The steady window has
  // no kind word, and its bands must come out at one beat a cycle.
  function automatic int window_word(input int window, input int word);
    case (window)
      0: return int'(params[P_WINDOW + word]);
      1: return int'(params[P_SECOND_WINDOW + word]);
      2: return word == 0 ? FIGURE_STEADY : int'(params[P_STEADY_WINDOW + word - 1]);
      3: return int'(params[P_THIRD_WINDOW + word]);
      default: return int'(params[P_FOURTH_WINDOW + word]);
    endcase
  endfunction

  // Load case files
  task automatic load_case();
    string directory;
    directory = {"tests/cases/", test, "/"};
    $readmemh({directory, "params.hex"}, params);
    $readmemh({directory, "input.hex"}, inputs);
    $readmemh({directory, "beats.hex"}, beats);
    $readmemh({directory, "order.hex"}, order);
    segment_count = int'(params[P_SEGMENTS]);
    $display("ras_tb: test %s, %0d input entries, %0d output beats in %0d segments",
             test, params[P_INPUTS], params[P_BEATS], segment_count);
  endtask

  // Start a stream segment
  task automatic begin_segment(input int index);
    segment = index;
    op_index = segment_word(index, 0);
    order_index = segment_word(index, 1);
    order_left = 0;
    segment_beats = segment_word(index, 2);
    segment_in = 0;
    segment_out = 0;
    markers_taken = 0;
    expect_armed = 1'b0;
    presenting = 1'b0;
    idle_left = 0;
    repeating = 1'b0;
    repeat_left = 0;
    repeat_shift = '0;
    input_done = 1'b0;
    $display("ras_tb: segment %0d starts at cycle %0d, %0d beats expected",
             index, cycle, segment_beats);
  endtask

  function automatic bit reset_due();
    int kind;
    int value;
    if (segment + 1 >= segment_count)
      return 1'b0;
    kind = segment_word(segment, 3);
    value = segment_word(segment, 4);
    if (kind == TRIGGER_OUTPUT)
      return segment_out >= value;
    if (kind == TRIGGER_INPUT)
      return segment_in >= value;
    return 1'b0;
  endfunction

  // Sequence reset
  task automatic drive_reset();
    first_after_reset = 1'b0;
    if (reset_left > 0) begin
      rst_n = 1'b0;
      reset_left--;
      reset_age++;
    end else if (rst_n === 1'b0) begin
      rst_n = 1'b1;
      first_after_reset = 1'b1;
      begin_segment(segment + 1);
    end else if (reset_due()) begin
      if (ctr_valid !== 1'b1)
        fail("reset started with the input idle");
      $display("ras_tb: reset at cycle %0d after %0d inputs and %0d beats of segment %0d",
               cycle, segment_in, segment_out, segment);
      rst_n = 1'b0;
      reset_left = segment_word(segment, 5) - 1;
      reset_age = 0;
      resets++;
    end
  endtask

  // Drive contour input
  task automatic drive_input();
    logic [135:0] entry;
    if (rst_n !== 1'b1 || presenting)
      return;
    ctr_valid = 1'b0;
    while (1) begin
      if (idle_left > 0) begin
        idle_left--;
        return;
      end
      entry = inputs[op_index];
      case (entry[135:132])
        OP_IDLE: begin
          idle_left = int'(entry[31:0]);
          op_index++;
        end
        OP_SYNC: begin
          if (segment_out < int'(entry[31:0]))
            return;
          op_index++;
        end
        OP_EXPECT: begin
          expect_armed = 1'b1;
          expect_min = int'(entry[15:0]);
          expect_max = int'(entry[31:16]);
          expect_entry = op_index + 1;
          op_index++;
        end
        OP_REPEAT: begin
          if (!repeating) begin
            repeating = 1'b1;
            repeat_left = int'(entry[31:16]);
            repeat_shift = '0;
          end
          if (repeat_left > 0) begin
            repeat_left--;
            repeat_shift = repeat_shift + entry[47:32];
            op_index = op_index - int'(entry[15:0]);
          end else begin
            repeating = 1'b0;
            repeat_shift = '0;
            op_index++;
          end
        end
        OP_BEAT: begin
          gap_random = next_random(gap_random);
          if (!first_after_reset && int'(gap_random[7:0]) < int'(params[P_GAP_CHANCE]))
            return;
          ctr_valid = 1'b1;
          ctr_type = entry[129:128];
          ctr_data = entry[127:0];
          if (entry[129] == 1'b0)
            for (int point = 0; point < 4; point++)
              ctr_data[32*point + 16 +: 16] = entry[32*point + 16 +: 16] + repeat_shift;
          presenting = 1'b1;
          return;
        end
        default: begin
          input_done = 1'b1;
          return;
        end
      endcase
    end
  endtask

  // Drive pixel ready
  task automatic drive_stall();
    int next_phase;
    logic [31:0] word;
    int mode;
    int amount;
    next_phase = ((total_out + int'(params[P_PHASE_OFFSET])) / int'(params[P_PHASE_BEATS])) % int'(params[P_PHASES]);
    if (next_phase != phase) begin
      phase = next_phase;
      phase_age = 0;
      stall_random = seed_random({16'd0, params[P_STALL + phase][15:0]});
      burst_left = 0;
      burst_ready = 1'b0;
    end
    word = params[P_STALL + phase];
    mode = int'(word[31:24]);
    amount = int'(word[23:16]);
    stall_random = next_random(stall_random);
    case (mode)
      STALL_RANDOM: pix_ready = int'(stall_random[7:0]) < amount;
      STALL_BURST: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left = 1 + int'(stall_random[15:0]) % amount;
        end
        burst_left--;
        pix_ready = burst_ready;
      end
      STALL_PERIODIC: pix_ready = (phase_age % amount) == 0;
      STALL_LONG: pix_ready = phase_age >= 8 * amount;
      default: pix_ready = 1'b1;
    endcase
    phase_age++;
    if (first_after_reset)
      pix_ready = 1'b1;
  endtask

  // Drive passing bus
  task automatic drive_passing();
    logic [255:0] data;
    logic valid;
    for (int word = 0; word < 8; word++) begin
      cmap_random = next_random(cmap_random);
      data[32*word +: 32] = cmap_random;
    end
    cmap_random = next_random(cmap_random);
    valid = cmap_random[9:8] != 2'd0;
    if (params[P_CMAP_PATTERN] != 0) begin
      if (cycle < 300)
        valid = 1'b1;
      else if (cycle < 600)
        valid = cmap_random[8];
      else if (cycle < 700) begin
        valid = 1'b1;
        data = cycle[0] ? '1 : '0;
      end
    end
    for (int index = HISTORY - 1; index > 0; index--) begin
      history_valid[index] = history_valid[index - 1];
      history_data[index] = history_data[index - 1];
    end
    history_valid[0] = valid;
    history_data[0] = data;
    cmap_in_valid = valid;
    cmap_in_data = data;
  endtask

  // Check one output beat
  task automatic check_beat();
    logic [31:0] entry;
    logic [255:0] expected;
    int pixel;
    if (segment_out >= segment_beats) begin
      fail($sformatf("beat %0d of segment %0d is beyond the %0d expected",
                     segment_out, segment, segment_beats));
      return;
    end
    if (order_left == 0) begin
      entry = order[order_index];
      order_index++;
      beat_index = entry[15:0];
      order_left = int'(entry[31:16]);
    end
    order_left--;
    expected = beats[beat_index];
    if (pix_data !== expected) begin
      pixel = 0;
      while (pixel < 31 && pix_data[8*pixel +: 8] === expected[8*pixel +: 8])
        pixel++;
      fail($sformatf("beat %0d (band %0d strip %0d row %0d) pixel %0d is %h, expected %h",
                     segment_out, segment_out / 256, (segment_out / 32) % 8, segment_out % 32,
                     pixel, pix_data[8*pixel +: 8], expected[8*pixel +: 8]));
    end
    if (segment == segment_count - 1) begin
      for (int window = 0; window < WINDOWS; window++) begin
        if (segment_out == BAND_BEATS * window_word(window, 1) - 1) begin
          window_start_cycle[window] = cycle;
          window_start_time[window] = $realtime;
        end
        if (segment_out == BAND_BEATS * window_word(window, 2) - 1) begin
          window_end_cycle[window] = cycle;
          window_end_time[window] = $realtime;
        end
      end
    end
    if (segment == segment_count - 1)
      for (int index = 0; index < TIMED_BANDS; index++)
        if (segment_out == BAND_BEATS * (timed_band[index] + 1) - 1)
          timed_end_cycle[index] = cycle;
    segment_out++;
    total_out++;
    if (segment_out % BAND_BEATS == 0)
      $display("ras_tb: band %0d of segment %0d out at cycle %0d",
               segment_out / BAND_BEATS - 1, segment, cycle);
  endtask

  // Check passing bus
  task automatic check_passing();
    if (cycle < SETTLE_CYCLES)
      return;
    if (latency == 0) begin
      if (cmap_out_valid !== 1'b1)
        return;
      for (int index = 1; index < HISTORY; index++)
        if (latency == 0 && history_valid[index] === 1'b1 && history_data[index] === cmap_out_data)
          latency = index;
      if (latency == 0) begin
        fail("passing bus output matches no recent input");
        latency = -1;
      end else begin
        $display("ras_tb: passing bus latency %0d cycles", latency);
        if (latency > LATENCY_LIMIT)
          fail($sformatf("passing bus latency %0d is over %0d", latency, LATENCY_LIMIT));
      end
    end else if (latency > 0) begin
      if (cmap_out_valid !== history_valid[latency])
        fail($sformatf("cmap_out_valid is %b, expected %b", cmap_out_valid, history_valid[latency]));
      else if (cmap_out_valid && cmap_out_data !== history_data[latency])
        fail("cmap_out_data differs from cmap_in_data of its cycle");
    end
  endtask

  // Sample outputs before the edge
  task automatic sample();
    if (rst_n === 1'b0) begin
      if (ctr_ready !== 1'b0)
        fail("ctr_ready is high in reset");
      if (reset_age > 0 && pix_valid !== 1'b0)
        fail("pix_valid is high in reset");
      if (reset_age > 0 && (stat_contract !== 1'b0 || stat_overflow !== 1'b0 || stat_dropped !== 8'd0))
        fail("status is not cleared in reset");
    end

    if (beat_waiting && !(rst_n === 1'b0 && reset_age > 0) && !first_after_reset
        && (pix_valid !== 1'b1 || pix_data !== beat_waiting_data))
      fail("a beat changed or vanished before it was taken");
    beat_waiting = pix_valid === 1'b1 && !pix_ready && rst_n === 1'b1;
    beat_waiting_data = pix_data;
    if (first_after_reset) begin
      if (stat_contract !== 1'b0 || stat_overflow !== 1'b0 || stat_dropped !== 8'd0)
        fail("status is not cleared by reset");
      if ($isunknown({ctr_ready, pix_valid, stat_idle, cmap_out_valid}))
        fail("a control output is unknown after reset");
    end

    if (rst_n === 1'b1 && stat_idle === 1'b1 && segment_out != BAND_BEATS * markers_taken)
      fail($sformatf("stat_idle is high after %0d of the %0d beats of the marked bands",
                     segment_out, BAND_BEATS * markers_taken));

    if (rst_n === 1'b1 && ctr_valid && ctr_ready === 1'b1) begin
      if (expect_armed && op_index == expect_entry) begin
        expect_armed = 1'b0;
        if (segment_out < expect_min || (expect_max != NO_BOUND && segment_out > expect_max))
          fail($sformatf("input entry %0d taken after %0d beats, expected %0d to %0d",
                         op_index, segment_out, expect_min, expect_max));
      end
      if (ctr_type == 2'd3) begin
        if (segment == segment_count - 1)
          for (int index = 0; index < TIMED_BANDS; index++)
            if (timed_band[index] == markers_taken)
              timed_marker_cycle[index] = cycle;
        markers_taken++;
      end
      presenting = 1'b0;
      op_index++;
      segment_in++;
      total_in++;
      last_progress = cycle;
    end

    if (pix_valid === 1'b1 && pix_ready && !(rst_n === 1'b0 && reset_age > 0)) begin
      check_beat();
      last_progress = cycle;
    end
    if (rst_n === 1'b1 && stat_idle === 1'b1 && pix_valid === 1'b1)
      fail("stat_idle is high with a beat waiting");

    check_passing();
  endtask

  // Decide whether the run is over
  task automatic watch();
    if (!finishing && segment == segment_count - 1 && input_done && segment_out >= segment_beats) begin
      finishing = 1'b1;
      drain_left = DRAIN_CYCLES;
      $display("ras_tb: stream done at cycle %0d, draining", cycle);
    end
    if (finishing) begin
      if (stat_idle === 1'b1)
        idle_seen = 1'b1;
      drain_left--;
      if (drain_left == 0)
        done = 1'b1;
    end
    if (cycle >= int'(params[P_CYCLE_LIMIT])) begin
      fail($sformatf("watchdog: cycle limit, segment %0d at entry %0d with %0d of %0d beats",
                     segment, op_index, segment_out, segment_beats));
      done = 1'b1;
    end
    if (!finishing && cycle - last_progress > PROGRESS_LIMIT) begin
      fail($sformatf("watchdog: no transfer for %0d cycles, segment %0d at entry %0d with %0d of %0d beats",
                     PROGRESS_LIMIT, segment, op_index, segment_out, segment_beats));
      done = 1'b1;
    end
    if (errors >= ERROR_LIMIT)
      done = 1'b1;
  endtask

  // Report one measurement window
  task automatic report_window(input int window);
    int kind;
    int window_beats;
    int window_cycles;
    real row_cycles;
    kind = window_word(window, 0);
    if (kind == FIGURE_NONE || (kind == FIGURE_STEADY && window_word(window, 2) == 0))
      return;
    window_beats = BAND_BEATS * (window_word(window, 2) - window_word(window, 1));
    window_cycles = window_end_cycle[window] - window_start_cycle[window];
    if (window_beats <= 0 || window_end_cycle[window] <= window_start_cycle[window]) begin
      fail($sformatf("measurement window %0d was not reached", window));
      return;
    end
    row_cycles = real'(window_cycles) * 8.0 / real'(window_beats);
    if ((kind == FIGURE_WORKLOAD || kind == FIGURE_DR1 || kind == FIGURE_STEADY) && window_cycles > window_beats)
      fail($sformatf("%0d beats took %0d cycles, below one beat a cycle", window_beats, window_cycles));
    case (kind)
      FIGURE_WORKLOAD: begin
        $display("FIGURE workload_pixels %0d", window_beats * BEAT_PIXELS);
        $display("FIGURE workload_cycles %0d", window_cycles);
        $display("FIGURE workload_start_ns %0d", $rtoi(window_start_time[window]));
        $display("FIGURE workload_end_ns %0d", $rtoi(window_end_time[window]));
        $display("ras_tb: %0.2f pixels a cycle", real'(window_beats * BEAT_PIXELS) / real'(window_cycles));
      end
      FIGURE_DR1: $display("FIGURE dr1_row_cycles %0.2f", row_cycles);
      FIGURE_DR3: $display("FIGURE dr3_row_cycles %0.2f", row_cycles);
      FIGURE_PACED: $display("FIGURE paced_row_cycles %0.2f", row_cycles);
      FIGURE_UNEVEN: $display("FIGURE uneven_row_cycles %0.2f", row_cycles);
      FIGURE_STEADY: $display("ras_tb: bands %0d to %0d out in %0d cycles", window_word(window, 1),
                              window_word(window, 2) - 1, window_cycles);

      // Each band holds 8 measured rows, and its other 24 rows meet the
      // throughput condition, so they take 8 cycles each.
      FIGURE_DR5: begin
        $display("ras_tb: %0.2f cycles a row over whole bands", row_cycles);
        $display("FIGURE dr5_row_cycles %0.2f", (row_cycles * 32.0 - 24.0 * 8.0) / 8.0);
      end
      default: ;
    endcase
  endtask

  // Compare the timed bands
  // Each timed band is marked with the raster idle and holds only rows
  // inside the throughput condition, so its last beat leaves a fixed number
  // of cycles after its marker is taken, whatever the input does meanwhile.
  task automatic report_timed_bands();
    int length [TIMED_BANDS];
    if (timed_band[0] < 0)
      return;
    for (int index = 0; index < TIMED_BANDS; index++) begin
      if (timed_marker_cycle[index] == 0 || timed_end_cycle[index] == 0) begin
        fail($sformatf("timed band %0d was not marked or not out", timed_band[index]));
        return;
      end
      length[index] = timed_end_cycle[index] - timed_marker_cycle[index];
      $display("ras_tb: band %0d out %0d cycles after its marker", timed_band[index], length[index]);
    end
    if (length[1] != length[0])
      fail($sformatf("band %0d took %0d cycles after its marker, band %0d took %0d",
                     timed_band[1], length[1], timed_band[0], length[0]));
  endtask

  // Report status and figures
  task automatic report();
    if (!idle_seen)
      fail("stat_idle did not rise after the stream");
    if (latency == 0)
      fail("no passing bus beat came out");
    if (stat_contract !== params[P_CONTRACT][0])
      fail($sformatf("stat_contract is %b, expected %0d", stat_contract, params[P_CONTRACT]));
    if (stat_overflow !== params[P_OVERFLOW][0])
      fail($sformatf("stat_overflow is %b, expected %0d", stat_overflow, params[P_OVERFLOW]));
    if (stat_dropped !== params[P_DROPPED][7:0])
      fail($sformatf("stat_dropped is %0d, expected %0d", stat_dropped, params[P_DROPPED]));
    if (expect_armed)
      fail($sformatf("input entry %0d with an expected wait was never taken", expect_entry));
    $display("ras_tb: %0d inputs, %0d beats, %0d resets in %0d cycles",
             total_in, total_out, resets, cycle);

    for (int window = 0; window < WINDOWS; window++)
      report_window(window);
    report_timed_bands();
    if (params[P_CMAP_PATTERN] != 0 && latency > 0)
      $display("FIGURE cmap_latency_cycles %0d", latency);
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Run
  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    load_case();

    gap_random = seed_random(params[P_GAP_SEED]);
    cmap_random = seed_random(params[P_CMAP_SEED]);
    phase = -1;
    segment = -1;
    latency = 0;
    for (int index = 0; index < TIMED_BANDS; index++) begin
      timed_band[index] = int'(params[P_TIMED_BANDS + index]) - 1;
      timed_marker_cycle[index] = 0;
      timed_end_cycle[index] = 0;
    end
    for (int window = 0; window < WINDOWS; window++) begin
      window_start_cycle[window] = 0;
      window_end_cycle[window] = 0;
      window_start_time[window] = 0;
      window_end_time[window] = 0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      history_valid[index] = 1'b0;
      history_data[index] = '0;
    end

    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    reset_left = INITIAL_RESET;
    reset_age = 0;
    pix_ready = 1'b1;
    ctr_valid = inputs[0][135:132] == OP_BEAT;
    ctr_type = inputs[0][129:128];
    ctr_data = inputs[0][127:0];
    cmap_in_valid = 1'b0;
    cmap_in_data = '0;

    while (!done) begin
      @(posedge clk);
      cycle++;
      #(period_ns / 4.0);
      drive_reset();
      drive_input();
      drive_stall();
      drive_passing();
      #(period_ns / 2.0);
      sample();
      watch();
    end

    report();
    if (errors > ERROR_PRINTS)
      $display("ras_tb: %0d errors, the first %0d shown", errors, ERROR_PRINTS);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
