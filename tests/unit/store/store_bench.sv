// State store unit test

module store_bench;

  localparam int WIDTH = 197;
  localparam int LEFT_LSB = 9;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             fire = 1'b0;
  logic             out_parity = 1'b0;
  logic             take0 = 1'b0;
  logic             take1 = 1'b0;
  logic             write0 = 1'b0;
  logic             write1 = 1'b0;
  logic [3:0]       write_index0 = 4'd0;
  logic [3:0]       write_index1 = 4'd0;
  logic [WIDTH-1:0] write_data0 = '0;
  logic [WIDTH-1:0] write_data1 = '0;

  logic             kept_valid0;
  logic             kept_valid1;
  logic             kept_next0;
  logic             kept_next1;
  logic [3:0]       kept_index0;
  logic [3:0]       kept_index1;
  logic             kept_shared;
  logic             kept_pending;
  logic [WIDTH-1:0] kept_word0;
  logic [WIDTH-1:0] kept_word1;
  logic             room_valid0;
  logic             room_valid1;
  logic [3:0]       room_index0;
  logic [3:0]       room_index1;

  int passes = 0;
  int failures = 0;

  ras_fd_store u_store (
    .clk            (clk),
    .clk_raster     (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .run            (1'b1),
    .out_parity     (out_parity),
    .fire           (fire),
    .take0          (take0),
    .take1          (take1),
    .write0         (write0),
    .write1         (write1),
    .write_index0   (write_index0),
    .write_index1   (write_index1),
    .write_data0    (write_data0),
    .write_data1    (write_data1),
    .release0       (1'b0),
    .release1       (1'b0),
    .release_index0 (4'd0),
    .release_index1 (4'd0),
    .kept_valid0    (kept_valid0),
    .kept_valid1    (kept_valid1),
    .kept_next0     (kept_next0),
    .kept_next1     (kept_next1),
    .kept_index0    (kept_index0),
    .kept_index1    (kept_index1),
    .kept_shared    (kept_shared),
    .kept_pending   (kept_pending),
    .kept_word0     (kept_word0),
    .kept_word1     (kept_word1),
    .room_valid0    (room_valid0),
    .room_valid1    (room_valid1),
    .room_index0    (room_index0),
    .room_index1    (room_index1)
  );

  always #5 clk = !clk;

  function automatic logic [WIDTH-1:0] state_with_left(input logic [4:0] left, input logic [7:0] tag);
    logic [WIDTH-1:0] state;
    state = {WIDTH{1'b0}};
    state[LEFT_LSB +: 5] = left;
    state[7:0] = tag;
    return state;
  endfunction

  task automatic expect_true(input logic condition, input string what);
    if (condition !== 1'b1) begin
      failures++;
      $display("FAIL %s", what);
    end else begin
      passes++;
      $display("PASS %s", what);
    end
  endtask

  initial begin
    // Hold reset for 16 cycles with known write data
    write_data0 = state_with_left(5'd3, 8'h11);
    write_data1 = state_with_left(5'd3, 8'h22);
    repeat (16) @(posedge clk);
    #1 rst_n = 1'b1;
    @(posedge clk);
    #1;
    // Read every entry inside the store: an unwritten entry never reaches a port, so
    // only this shows an entry gate that stays shut during reset
    expect_true(!$isunknown(u_store.entry), "every entry known after reset, since the entry gates open during reset");
    expect_true(!kept_valid0 && !kept_valid1 && !kept_pending, "nothing offered after reset");

    // Write back one curve with steps left and one on its last step for the next row
    write0 = 1'b1;
    write_index0 = 4'd2;
    write_data0 = state_with_left(5'd5, 8'h33);
    write1 = 1'b1;
    write_index1 = 4'd9;
    write_data1 = state_with_left(5'd1, 8'h44);
    @(posedge clk);
    #1;
    write0 = 1'b0;
    write1 = 1'b0;
    expect_true(!kept_pending, "a write-back for the next row is not pending in the output row");
    repeat (2) @(posedge clk);
    #1;
    expect_true(kept_valid0 && kept_valid1 && kept_next0 && kept_next1, "both entries offered as next-row entries");
    expect_true(!kept_shared, "one long and one last-step entry are not offered as a single entry");
    expect_true(kept_index0 == 4'd2 && kept_index1 == 4'd9, "engine 0 gets the long entry and engine 1 the last step");
    expect_true(kept_word0[7:0] == 8'h33 && kept_word1[7:0] == 8'h44, "each engine reads its entry's state");

    // Take the long entry, which leaves a single one to share
    take0 = 1'b1;
    @(posedge clk);
    #1;
    take0 = 1'b0;
    @(posedge clk);
    #1;
    expect_true(kept_valid0 && kept_shared, "the remaining entry is offered to both engines");
    expect_true(kept_index0 == 4'd9 && kept_index1 == 4'd9, "both engines see the last-step entry");

    // Write back at a row end, which makes the write pending in the new output row
    fire = 1'b1;
    write0 = 1'b1;
    write_index0 = 4'd4;
    write_data0 = state_with_left(5'd6, 8'h55);
    @(posedge clk);
    #1;
    fire = 1'b0;
    write0 = 1'b0;
    out_parity = 1'b1;
    #1;
    expect_true(kept_pending, "a row-end write-back is pending in the row's first cycle");
    @(posedge clk);
    #1;
    expect_true(!kept_pending && kept_valid0 && !kept_next0 && kept_index0 == 4'd4,
                "the written entry is offered in the row's second cycle");

    $display("store: %0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $error("store: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
