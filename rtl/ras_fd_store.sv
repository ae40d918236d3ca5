// Shared curve state store

module ras_fd_store #(
  parameter int WIDTH = 222,
  parameter int DEPTH = 18,
  parameter int K_LOW = 14,
  parameter int Y_LOW = 17,
  parameter int Y_HIGH = 102,
  parameter int D3_LOW = 197
) (
  input  logic             clk,
  input  logic             clk_raster,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,
  input  logic             out_parity,
  input  logic             fire,

  input  logic             take0,
  input  logic             take1,
  input  logic [1:0]       take_staged0,
  input  logic [1:0]       take_staged1,
  input  logic             write0,
  input  logic             write1,
  input  logic [4:0]       write_index0,
  input  logic [4:0]       write_index1,
  input  logic [WIDTH-1:0] write_data0,
  input  logic [WIDTH-1:0] write_data1,
  input  logic             release0,
  input  logic             release1,
  input  logic [4:0]       release_index0,
  input  logic [4:0]       release_index1,

  output logic             kept_valid0,
  output logic             kept_valid1,
  output logic             kept_next0,
  output logic             kept_next1,
  output logic [4:0]       kept_index0,
  output logic [4:0]       kept_index1,
  output logic             kept_shared,
  output logic             kept_pending,
  output logic [WIDTH-1:0] kept_word0,
  output logic [WIDTH-1:0] kept_word1,
  output logic [1:0]       staged_valid,
  output logic [4:0]       staged_index0,
  output logic [4:0]       staged_index1,
  output logic [WIDTH-1:0] staged_word0,
  output logic [WIDTH-1:0] staged_word1,
  output logic             room_valid0,
  output logic             room_valid1,
  output logic [4:0]       room_index0,
  output logic [4:0]       room_index1
);

  // Register each engine's write, so that the stepping results drive one
  // register each. The entry is held from the request on, and waits to be
  // taken once the registered write has reached it.
  logic             staged0;
  logic             staged1;
  logic             staged_parity0;
  logic             staged_parity1;
  logic [WIDTH-1:0] staged_data0;
  logic [WIDTH-1:0] staged_data1;
  logic             stage_clk0;
  logic             stage_clk1;

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      staged0 <= 1'b0;
      staged1 <= 1'b0;
    end else if (run) begin
      staged0 <= write0;
      staged1 <= write1;
      staged_index0 <= write_index0;
      staged_index1 <= write_index1;
      staged_parity0 <= !out_parity;
      staged_parity1 <= !out_parity;
    end
  end

  // Gate the staging and entry registers from the free clock, not from the
  // raster's gated clock: their enables already carry run, and gates nested
  // under the raster gate left the tree builder a net of 300 gate copies.
  ras_clock_gate u_gate_stage0 (
    .clk         (clk),
    .enable      ((run && write0) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk0)
  );

  ras_clock_gate u_gate_stage1 (
    .clk         (clk),
    .enable      ((run && write1) || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (stage_clk1)
  );

  always_ff @(posedge stage_clk0) begin
    staged_data0 <= write_data0;
  end

  always_ff @(posedge stage_clk1) begin
    staged_data1 <= write_data1;
  end

  // Offer the staged writes of the next row at a row end, beside the entries
  assign staged_valid = {staged1 && staged_parity1 != out_parity, staged0 && staged_parity0 != out_parity};
  assign staged_word0 = staged_data0;
  assign staged_word1 = staged_data1;

  // Report a row-end write-back for the output row while it is staged. The
  // entry is offered only from the next cycle, and an engine that found the
  // row done in this one would miss it for the whole row.
  assign kept_pending = (staged0 && staged_parity0 == out_parity) || (staged1 && staged_parity1 == out_parity);

  // An entry is held until its curve ends, and waits between a write and the
  // next take, for the row of its parity
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] parity;
  logic [DEPTH-1:0] requested;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0] written0;
  logic [DEPTH-1:0] written_parity;
  logic [DEPTH-1:0] taken;
  logic [DEPTH-1:0] released;
  logic [DEPTH-1:0] held_next;
  logic [DEPTH-1:0] waiting_next;
  logic [DEPTH-1:0] parity_next;
  logic             staged_taken0;
  logic             staged_taken1;

  assign staged_taken0 = take_staged0[0] || take_staged1[0];
  assign staged_taken1 = take_staged0[1] || take_staged1[1];

  for (genvar index = 0; index < DEPTH; index++) begin : g_mask
    logic from0;
    logic from1;

    assign from0 = staged0 && staged_index0 == 5'(index);
    assign from1 = staged1 && staged_index1 == 5'(index);
    assign written0[index] = from0;
    assign requested[index] = (write0 && write_index0 == 5'(index)) || (write1 && write_index1 == 5'(index));
    assign written[index] = from0 || from1;
    assign written_parity[index] = from0 ? staged_parity0 : staged_parity1;
    assign taken[index] = (take0 && kept_index0 == 5'(index)) || (take1 && kept_index1 == 5'(index))
                        || (from0 && staged_taken0) || (from1 && staged_taken1);
    assign released[index] = (release0 && release_index0 == 5'(index)) || (release1 && release_index1 == 5'(index));
  end

  // Write-backs during a row wait for the next one. A take from the staging
  // register lands with its write, so the entry is never due.
  assign held_next = (held & ~released) | requested;
  assign waiting_next = (waiting | written) & ~taken;
  assign parity_next = (parity & ~written) | (written & written_parity);

  // Find the lowest and highest entries of each set, and whether it has two
  localparam int SETS = 3;
  localparam int FREE = 2;

  logic [DEPTH-1:0] candidates [SETS];
  logic [4:0]       lowest [SETS];
  logic [4:0]       highest [SETS];
  logic [DEPTH-1:0] lowest_select [SETS];
  logic [DEPTH-1:0] highest_select [SETS];
  logic [SETS-1:0]  any;
  logic [SETS-1:0]  several;

  assign candidates[0] = waiting_next & ~parity_next;
  assign candidates[1] = waiting_next & parity_next;
  assign candidates[FREE] = ~held_next;

  for (genvar set = 0; set < SETS; set++) begin : g_set
    always_comb begin
      lowest[set] = 5'd0;
      highest[set] = 5'd0;
      for (int index = DEPTH - 1; index >= 0; index--) begin
        if (candidates[set][index]) begin
          lowest[set] = 5'(index);
        end
      end
      for (int index = 0; index < DEPTH; index++) begin
        if (candidates[set][index]) begin
          highest[set] = 5'(index);
        end
      end
    end
    assign any[set] = candidates[set] != '0;
    assign several[set] = (candidates[set] & (candidates[set] - 1'b1)) != '0;

    // Decode the same picks, entry 0 when the set is empty
    for (genvar index = 0; index < DEPTH; index++) begin : g_select
      if (index == 0) begin : g_first
        assign lowest_select[set][index] = candidates[set][0] || !any[set];
        assign highest_select[set][index] = candidates[set] == DEPTH'(1) || !any[set];
      end else begin : g_other
        assign lowest_select[set][index] = candidates[set][index] && candidates[set][index-1:0] == '0;
        if (index == DEPTH - 1) begin : g_last
          assign highest_select[set][index] = candidates[set][index];
        end else begin : g_inner
          assign highest_select[set][index] = candidates[set][index] && candidates[set][DEPTH-1:index+1] == '0;
        end
      end
    end
  end

  // Offer the output row's entries if it has any and the next row's otherwise,
  // engine 0 the lowest and engine 1 the highest. A single entry is offered to
  // both. The choice is made for both parities of the next output row, and the
  // row end picks one just ahead of the registers, so the read multiplexers
  // start from flops.
  logic       choice_valid [2];
  logic       choice_next [2];
  logic       choice_shared [2];
  logic [4:0] choice_index0 [2];
  logic [4:0] choice_index1 [2];
  logic [DEPTH-1:0] choice_select0 [2];
  logic [DEPTH-1:0] choice_select1 [2];

  for (genvar current = 0; current < 2; current++) begin : g_choice
    localparam int AHEAD = 1 - current;

    assign choice_valid[current] = any[current] || any[AHEAD];
    assign choice_next[current] = !any[current];
    assign choice_shared[current] = any[current] ? !several[current] : !several[AHEAD];
    assign choice_index0[current] = any[current] ? lowest[current] : lowest[AHEAD];
    assign choice_index1[current] = any[current] ? highest[current] : highest[AHEAD];
    assign choice_select0[current] = any[current] ? lowest_select[current] : lowest_select[AHEAD];
    assign choice_select1[current] = any[current] ? highest_select[current] : highest_select[AHEAD];
  end

  logic parity_after;
  logic [DEPTH-1:0] kept_select0 [3];
  logic [DEPTH-1:0] kept_select1 [3];

  assign parity_after = out_parity ^ fire;

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      held <= '0;
      waiting <= '0;
      parity <= '0;
      kept_valid0 <= 1'b0;
      kept_next0 <= 1'b0;
      kept_index0 <= 5'd0;
      kept_select0 <= '{default: DEPTH'(1)};
      kept_valid1 <= 1'b0;
      kept_next1 <= 1'b0;
      kept_index1 <= 5'd0;
      kept_select1 <= '{default: DEPTH'(1)};
      kept_shared <= 1'b0;
      room_valid0 <= 1'b1;
      room_index0 <= 5'd0;
      room_valid1 <= 1'b1;
      room_index1 <= 5'(DEPTH - 1);
    end else if (run) begin
      held <= held_next;
      waiting <= waiting_next;
      parity <= parity_next;
      kept_valid0 <= choice_valid[parity_after];
      kept_next0 <= choice_next[parity_after];
      kept_index0 <= choice_index0[parity_after];
      kept_select0 <= '{default: choice_select0[parity_after]};
      kept_valid1 <= choice_valid[parity_after];
      kept_next1 <= choice_next[parity_after];
      kept_index1 <= choice_index1[parity_after];
      kept_select1 <= '{default: choice_select1[parity_after]};
      kept_shared <= choice_shared[parity_after];
      room_valid0 <= any[FREE];
      room_index0 <= lowest[FREE];
      room_valid1 <= several[FREE];
      room_index1 <= highest[FREE];
    end
  end

  // Keep each entry on its own gated clock, written by either engine
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    ras_clock_gate u_gate (
      .clk         (clk),
      .enable      ((run && written[index]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= written0[index] ? staged_data0 : staged_data1;
    end

    assign entry[index] = value;
  end

  // Read through the decoded picks, which keeps the index decoder off the read.
  // The engines sum their distances to the edge from k and the y fields, so
  // these bits are read through copies of the picks of their own.
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_read
    localparam int COPY = (bit_index >= K_LOW && bit_index < Y_LOW) || bit_index >= D3_LOW ? 0
                        : (bit_index >= Y_LOW && bit_index <= Y_HIGH) ? 1 : 2;

    logic [DEPTH-1:0] column;

    for (genvar index = 0; index < DEPTH; index++) begin : g_column
      assign column[index] = entry[index][bit_index];
    end

    assign kept_word0[bit_index] = |(kept_select0[COPY] & column);
    assign kept_word1[bit_index] = |(kept_select1[COPY] & column);
  end

endmodule
