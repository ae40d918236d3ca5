// Shared curve state store

module ras_fd_store #(
  parameter int WIDTH = 197,
  parameter int DEPTH = 16
) (
  input  logic             clk_raster,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,
  input  logic             out_parity,

  input  logic             take0,
  input  logic             take1,
  input  logic             write0,
  input  logic             write1,
  input  logic [3:0]       write_index0,
  input  logic [3:0]       write_index1,
  input  logic [WIDTH-1:0] write_data0,
  input  logic [WIDTH-1:0] write_data1,
  input  logic             release0,
  input  logic             release1,
  input  logic [3:0]       release_index0,
  input  logic [3:0]       release_index1,

  output logic             kept_valid0,
  output logic             kept_valid1,
  output logic             kept_next0,
  output logic             kept_next1,
  output logic [3:0]       kept_index0,
  output logic [3:0]       kept_index1,
  output logic [WIDTH-1:0] kept_word0,
  output logic [WIDTH-1:0] kept_word1,
  output logic             room_valid0,
  output logic             room_valid1,
  output logic [3:0]       room_index0,
  output logic [3:0]       room_index1
);

  // An entry is held from its first write until its curve ends, and waits
  // between a write and the next take, for the row of its parity
  logic [DEPTH-1:0] held;
  logic [DEPTH-1:0] waiting;
  logic [DEPTH-1:0] parity;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0] taken;
  logic [DEPTH-1:0] released;
  logic [DEPTH-1:0] held_next;
  logic [DEPTH-1:0] waiting_next;
  logic [DEPTH-1:0] parity_next;

  for (genvar index = 0; index < DEPTH; index++) begin : g_mask
    assign written[index] = (write0 && write_index0 == 4'(index)) || (write1 && write_index1 == 4'(index));
    assign taken[index] = (take0 && kept_index0 == 4'(index)) || (take1 && kept_index1 == 4'(index));
    assign released[index] = (release0 && release_index0 == 4'(index)) || (release1 && release_index1 == 4'(index));
  end

  // Write-backs during a row wait for the next one
  assign held_next = (held & ~released) | written;
  assign waiting_next = (waiting & ~taken) | written;
  assign parity_next = (parity & ~written) | (written & {DEPTH{!out_parity}});

  // Find the lowest and highest entries of each set, and whether it has two
  logic [DEPTH-1:0] candidates [3];
  logic [3:0]       lowest [3];
  logic [3:0]       highest [3];
  logic [2:0]       any;
  logic [2:0]       several;

  assign candidates[0] = waiting_next & ~parity_next;
  assign candidates[1] = waiting_next & parity_next;
  assign candidates[2] = ~held_next;

  for (genvar set = 0; set < 3; set++) begin : g_set
    always_comb begin
      lowest[set] = 4'd0;
      highest[set] = 4'd0;
      for (int index = DEPTH - 1; index >= 0; index--) begin
        if (candidates[set][index]) begin
          lowest[set] = 4'(index);
        end
      end
      for (int index = 0; index < DEPTH; index++) begin
        if (candidates[set][index]) begin
          highest[set] = 4'(index);
        end
      end
    end
    assign any[set] = candidates[set] != '0;
    assign several[set] = (candidates[set] & (candidates[set] - 1'b1)) != '0;
  end

  // Register the choices, so that the read multiplexers start from flops
  logic [3:0] lowest_q [3];
  logic [3:0] highest_q [3];
  logic [2:0] any_q;
  logic [2:0] several_q;

  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      held <= '0;
      waiting <= '0;
      parity <= '0;
      any_q <= 3'b100;
      several_q <= 3'b100;
      lowest_q[0] <= 4'd0;
      lowest_q[1] <= 4'd0;
      lowest_q[2] <= 4'd0;
      highest_q[0] <= 4'd0;
      highest_q[1] <= 4'd0;
      highest_q[2] <= 4'(DEPTH - 1);
    end else if (run) begin
      held <= held_next;
      waiting <= waiting_next;
      parity <= parity_next;
      any_q <= any;
      several_q <= several;
      lowest_q <= lowest;
      highest_q <= highest;
    end
  end

  // Engine 0 takes the lowest entry and engine 1 the highest, of the output
  // row if it has any and of the next row otherwise, never the same one
  logic current;
  logic ahead;

  assign current = out_parity;
  assign ahead = !out_parity;

  assign kept_valid0 = any_q[current] || any_q[ahead];
  assign kept_next0 = !any_q[current];
  assign kept_index0 = any_q[current] ? lowest_q[current] : lowest_q[ahead];

  assign kept_valid1 = several_q[current] || (any_q[current] && any_q[ahead]) || (!any_q[current] && several_q[ahead]);
  assign kept_next1 = !several_q[current];
  assign kept_index1 = several_q[current] ? highest_q[current] : highest_q[ahead];

  assign room_valid0 = any_q[2];
  assign room_index0 = lowest_q[2];
  assign room_valid1 = several_q[2];
  assign room_index1 = highest_q[2];

  // Keep each entry on its own gated clock, written by either engine
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic             from0;
    logic [WIDTH-1:0] value;

    assign from0 = write0 && write_index0 == 4'(index);

    ras_clock_gate u_gate (
      .clk         (clk_raster),
      .enable      ((run && written[index]) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= from0 ? write_data0 : write_data1;
    end

    assign entry[index] = value;
  end

  assign kept_word0 = entry[kept_index0];
  assign kept_word1 = entry[kept_index1];

endmodule
