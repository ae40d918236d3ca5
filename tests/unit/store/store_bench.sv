// State store unit test

module store_bench;

  localparam int WIDTH = 197;
  localparam int DEPTH = 18;
  localparam int LEFT_LSB = 9;

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             fire = 1'b0;
  logic             out_parity = 1'b0;
  logic             take0 = 1'b0;
  logic             take1 = 1'b0;
  logic [1:0]       take_staged0 = 2'b00;
  logic [1:0]       take_staged1 = 2'b00;
  logic             write0 = 1'b0;
  logic             write1 = 1'b0;
  logic [4:0]       write_index0 = 5'd0;
  logic [4:0]       write_index1 = 5'd0;
  logic [WIDTH-1:0] write_data0 = '0;
  logic [WIDTH-1:0] write_data1 = '0;
  logic             release0 = 1'b0;
  logic             release1 = 1'b0;
  logic [4:0]       release_index0 = 5'd0;
  logic [4:0]       release_index1 = 5'd0;

  logic             kept_valid0;
  logic             kept_valid1;
  logic             kept_next0;
  logic             kept_next1;
  logic [4:0]       kept_index0;
  logic [4:0]       kept_index1;
  logic             kept_shared;
  logic             kept_pending;
  logic [WIDTH-1:0] kept_word0;
  logic [WIDTH-1:0] kept_word1;
  logic [1:0]       staged_valid;
  logic [4:0]       staged_index0;
  logic [4:0]       staged_index1;
  logic [WIDTH-1:0] staged_word0;
  logic [WIDTH-1:0] staged_word1;
  logic             room_valid0;
  logic             room_valid1;
  logic [4:0]       room_index0;
  logic [4:0]       room_index1;

  int passes = 0;
  int failures = 0;

  ras_fd_store #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_store (
    .clk            (clk),
    .clk_raster     (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .run            (1'b1),
    .out_parity     (out_parity),
    .fire           (fire),
    .take0          (take0),
    .take1          (take1),
    .take_staged0   (take_staged0),
    .take_staged1   (take_staged1),
    .write0         (write0),
    .write1         (write1),
    .write_index0   (write_index0),
    .write_index1   (write_index1),
    .write_data0    (write_data0),
    .write_data1    (write_data1),
    .release0       (release0),
    .release1       (release1),
    .release_index0 (release_index0),
    .release_index1 (release_index1),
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
    .staged_valid   (staged_valid),
    .staged_index0  (staged_index0),
    .staged_index1  (staged_index1),
    .staged_word0   (staged_word0),
    .staged_word1   (staged_word1),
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

  // Advance one cycle and settle after the edge
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  initial begin
    // Hold reset for 16 cycles with known write data
    write_data0 = state_with_left(5'd3, 8'h11);
    write_data1 = state_with_left(5'd3, 8'h22);
    repeat (16) @(posedge clk);
    #1 rst_n = 1'b1;
    step();
    // Read every entry inside the store: an unwritten entry never reaches a port, so
    // only this shows an entry gate that stays shut during reset
    expect_true(!$isunknown(u_store.entry), "every entry known after reset, since the entry gates open during reset");
    expect_true(!kept_valid0 && !kept_valid1 && !kept_pending && staged_valid == 2'b00, "nothing offered after reset");
    expect_true(room_valid0 && room_valid1 && room_index0 == 5'd0 && room_index1 == 5'd17,
                "engine 0 is given entry 0 and engine 1 entry 17 as room");

    // Write back a curve on its last step below one with steps left, for the next row
    write0 = 1'b1;
    write_index0 = 5'd2;
    write_data0 = state_with_left(5'd1, 8'h33);
    write1 = 1'b1;
    write_index1 = 5'd9;
    write_data1 = state_with_left(5'd5, 8'h44);
    step();
    write0 = 1'b0;
    write1 = 1'b0;
    expect_true(!kept_pending, "a write-back for the next row is not pending in the output row");
    step();
    step();
    expect_true(kept_valid0 && kept_valid1 && kept_next0 && kept_next1, "both entries offered as next-row entries");
    expect_true(!kept_shared, "two due entries are not offered as a single entry");
    expect_true(kept_index0 == 5'd2 && kept_index1 == 5'd9,
                "engine 0 gets the lowest entry and engine 1 the highest, whatever their steps left");
    expect_true(kept_word0[7:0] == 8'h33 && kept_word1[7:0] == 8'h44, "each engine reads its entry's state");

    // Take the lowest entry, which leaves a single one to share
    take0 = 1'b1;
    step();
    take0 = 1'b0;
    step();
    expect_true(kept_valid0 && kept_valid1 && kept_shared, "the remaining entry is offered to both engines");
    expect_true(kept_index0 == 5'd9 && kept_index1 == 5'd9 && kept_word0 == kept_word1,
                "both engines see the same single entry");

    // Both engines take the single entry in one cycle, as a pair start
    take0 = 1'b1;
    take1 = 1'b1;
    step();
    take0 = 1'b0;
    take1 = 1'b0;
    expect_true(!kept_valid0 && !kept_valid1, "a single entry taken by both engines in one cycle is no longer due");
    expect_true(u_store.held[9] && u_store.held[2], "the entries taken stay held for their curves");

    // Write back in the cycle before a row end and take it from the staging register at the row end
    write0 = 1'b1;
    write_index0 = 5'd4;
    write_data0 = state_with_left(5'd6, 8'h55);
    step();
    write0 = 1'b0;
    fire = 1'b1;
    #1;
    expect_true(staged_valid == 2'b01 && staged_index0 == 5'd4 && staged_word0[7:0] == 8'h55,
                "a write of the cycle before is offered from its staging register at the row end");
    expect_true(!kept_valid0 && !kept_valid1, "the staged write is not yet offered by the entries");
    take_staged0 = 2'b01;
    step();
    fire = 1'b0;
    take_staged0 = 2'b00;
    out_parity = 1'b1;
    step();
    step();
    expect_true(!kept_valid0 && !kept_valid1 && !u_store.waiting[4],
                "a take from the staging register clears the due flag of the landing write");
    expect_true(u_store.held[4] && u_store.entry[4][7:0] == 8'h55, "the staged write still reaches its entry");

    // The same write without the take is offered in the new row
    write1 = 1'b1;
    write_index1 = 5'd6;
    write_data1 = state_with_left(5'd2, 8'h66);
    step();
    write1 = 1'b0;
    fire = 1'b1;
    #1;
    expect_true(staged_valid == 2'b10 && staged_index1 == 5'd6, "engine 1's write is staged at the row end");
    step();
    fire = 1'b0;
    out_parity = 1'b0;
    step();
    expect_true(kept_valid0 && !kept_next0 && kept_index0 == 5'd6 && kept_shared,
                "a staged write left at the row end is offered in the new row");
    take0 = 1'b1;
    step();
    take0 = 1'b0;

    // Release every entry, then fill the store to find entries 17 and 18
    release0 = 1'b1;
    release_index0 = 5'd2;
    release1 = 1'b1;
    release_index1 = 5'd9;
    step();
    release_index0 = 5'd4;
    release_index1 = 5'd6;
    step();
    release0 = 1'b0;
    release1 = 1'b0;
    step();
    expect_true(u_store.held == '0, "every entry free after the releases");
    for (int index = 0; index < 16; index++) begin
      write0 = 1'b1;
      write_index0 = 5'(index);
      write_data0 = state_with_left(5'd2, 8'(index));
      step();
    end
    write0 = 1'b0;
    step();
    expect_true(room_valid0 && room_valid1 && room_index0 == 5'd16 && room_index1 == 5'd17,
                "with 16 entries held, entries 17 and 18 (indices 16 and 17) are the room");
    write1 = 1'b1;
    write_index1 = 5'd17;
    write_data1 = state_with_left(5'd2, 8'h77);
    step();
    write1 = 1'b0;
    step();
    expect_true(room_valid0 && !room_valid1 && room_index0 == 5'd16,
                "with 17 held, engine 0 still has room and engine 1, which needs two, has none");
    out_parity = 1'b1;
    step();
    expect_true(kept_valid1 && kept_index1 == 5'd17 && kept_word1[7:0] == 8'h77,
                "the eighteenth entry is offered to engine 1 with its 5-bit index");
    expect_true(kept_valid0 && kept_index0 == 5'd0, "engine 0 is offered the lowest entry");
    write0 = 1'b1;
    write_index0 = 5'd16;
    write_data0 = state_with_left(5'd2, 8'h78);
    step();
    write0 = 1'b0;
    step();
    expect_true(!room_valid0 && !room_valid1, "with all 18 entries held there is no room");

    // Release entry 16, which a 4-bit compare would take for entry 0
    release0 = 1'b1;
    release_index0 = 5'd16;
    step();
    release0 = 1'b0;
    step();
    expect_true(room_valid0 && room_index0 == 5'd16 && u_store.held[0], "a release of entry 16 frees entry 16 only");

    $display("store: %0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $error("store: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
