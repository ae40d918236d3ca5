// Curve state store

module ras_fd_store #(
  parameter int WIDTH = 196,
  parameter int DEPTH = 8
) (
  input  logic             clk_raster,
  input  logic             clk_engine,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             run,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head_data,
  output logic [3:0]       count
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_WIDTH-1:0] head;
  logic [POINTER_WIDTH-1:0] tail;

  assign head_data = entry[head];

  // Move the pointers with the raster
  always_ff @(posedge clk_raster) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= 4'd0;
    end else if (run) begin
      if (push) begin
        tail <= (tail == POINTER_WIDTH'(DEPTH - 1)) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == POINTER_WIDTH'(DEPTH - 1)) ? '0 : head + 1'b1;
      end
      count <= count + 4'(push) - 4'(pop);
    end
  end

  // Each entry takes its own gated clock, so no register needs a load multiplexer
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value;

    ras_clock_gate u_gate (
      .clk         (clk_engine),
      .enable      ((run && push && tail == POINTER_WIDTH'(index)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= push_data;
    end

    assign entry[index] = value;
  end

endmodule
