// Row reorder and band buffer

module ras_reorder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic [7:0]    tile_pix_valid,
  input  logic [2047:0] tile_pix_data,
  output logic          pix_valid,
  input  logic          pix_ready,
  output logic [255:0]  pix_data,
  output logic          hold,
  output logic          idle
);

  logic                  gather_capture;
  logic                  gather_valid;
  logic [255:0]          gather_or;
  logic [255:0]          gather_data;
  logic                  gather_clk;

  logic [7:0]            write_count;
  logic                  write_buffer;
  logic [7:0]            write_address;
  logic                  write_last;

  logic [1:0]            buffer_full;
  logic                  read_buffer;
  logic [7:0]            read_address;
  logic                  read_issue;
  logic                  read_last;

  logic [1:0]            band_write;
  logic [1:0]            band_read;
  logic [1:0][7:0]       band_address;
  logic [3:0][127:0]     band_rdata;

  logic                  land;
  logic                  land_buffer;
  logic [255:0]          land_data;
  logic [1:0]            queue_count;
  logic [1:0]            queue_count_next;
  logic                  present_free;
  logic                  present_from_queue;
  logic                  present_clk;
  logic                  spare_push;
  logic                  spare_write;
  logic                  spare_read;
  logic [1:0][255:0]     spare_entry;
  logic [1:0]            spare_clk;
  logic                  pop;

  // Merge the eight row outputs, which are zero when not valid
  always_comb begin
    gather_or = '0;
    for (int tile = 0; tile < 8; tile++) begin
      gather_or = gather_or | tile_pix_data[256*tile +: 256];
    end
  end

  // Capture only in cycles without hold, in step with the tiles
  assign gather_capture = (|tile_pix_valid) & !hold;

  // Open the gather gate during reset from a register of rst_n. The reset pin is
  // on the west edge, 320 um or more from the gate's copies, and missed setup at
  // their enables when it drove them directly.
  logic gather_reset;

  always_ff @(posedge clk) begin
    gather_reset <= !rst_n;
  end

  ras_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (gather_capture | gather_reset),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_data <= gather_or;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= gather_capture;
    end
  end

  // Address segments by count, strip s of row r at 32s + r
  assign write_address = {write_count[2:0], write_count[7:3]};
  assign write_last = (write_count == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= 8'd0;
      write_buffer <= 1'b0;
    end else if (gather_valid) begin
      write_count <= write_count + 8'd1;
      write_buffer <= write_buffer ^ write_last;
    end
  end

  // The band buffer has no spare port, so the writer must never reach a
  // buffer before the reader has emptied it. Count only cycles without hold.
  // If the last segment of band b is captured in cycle t, the reader issues
  // the first read of band b by t + 2 and the last by t + 257. Band b+1 takes
  // at least 256 captures, so band b+2 is captured from t + 257 on and written
  // a cycle later, behind the last read. The same count frees the reader from
  // band b-1 by t + 1. The hold keeps the count true, because it is raised only
  // when the output queue could not take the next read, and it stops the
  // engines, tiles, gather and reader in the same cycle.
  assign read_issue = buffer_full[read_buffer] & !hold;
  assign read_last = (read_address == 8'hff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address <= 8'd0;
      read_buffer <= 1'b0;
    end else if (read_issue) begin
      read_address <= read_address + 8'd1;
      read_buffer <= read_buffer ^ read_last;
    end
  end

  // Mark a buffer full at its last write, empty at its last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_full <= 2'b00;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (band_write[buffer] && write_last) begin
          buffer_full[buffer] <= 1'b1;
        end else if (band_read[buffer] && read_last) begin
          buffer_full[buffer] <= 1'b0;
        end
      end
    end
  end

  // Steer each buffer to the writer or the reader
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      band_write[buffer] = gather_valid & (write_buffer == buffer[0]);
      band_read[buffer] = read_issue & (read_buffer == buffer[0]);
      band_address[buffer] = band_write[buffer] ? write_address : read_address;
    end
  end

  // Keep pixels 0 to 15 in the even SRAM and 16 to 31 in the odd
  ras_sram_256x128 u_band0 (
    .clk   (clk),
    .ce    (band_write[0] | band_read[0]),
    .we    (band_write[0]),
    .addr  (band_address[0]),
    .wdata (gather_data[127:0]),
    .rdata (band_rdata[0])
  );

  ras_sram_256x128 u_band1 (
    .clk   (clk),
    .ce    (band_write[0] | band_read[0]),
    .we    (band_write[0]),
    .addr  (band_address[0]),
    .wdata (gather_data[255:128]),
    .rdata (band_rdata[1])
  );

  ras_sram_256x128 u_band2 (
    .clk   (clk),
    .ce    (band_write[1] | band_read[1]),
    .we    (band_write[1]),
    .addr  (band_address[1]),
    .wdata (gather_data[127:0]),
    .rdata (band_rdata[2])
  );

  ras_sram_256x128 u_band3 (
    .clk   (clk),
    .ce    (band_write[1] | band_read[1]),
    .we    (band_write[1]),
    .addr  (band_address[1]),
    .wdata (gather_data[255:128]),
    .rdata (band_rdata[3])
  );

  // Note the buffer of each read for the cycle its data arrives
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      land <= 1'b0;
    end else begin
      land <= read_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      land_buffer <= read_buffer;
    end
  end

  assign land_data = land_buffer ? {band_rdata[3], band_rdata[2]} : {band_rdata[1], band_rdata[0]};

  // Hold up to three beats: the presented one in its own register, so that pix_data comes
  // straight from flops, and two spares for the read in flight and the read issued while hold
  // rises. Only the enables, the count and the hold register see pix_ready.
  assign pop = pix_valid & pix_ready;
  assign queue_count_next = queue_count + {1'b0, land} - {1'b0, pop};
  assign present_free = !pix_valid | pix_ready;
  assign present_from_queue = queue_count[1];
  assign spare_push = land & (present_from_queue | !present_free);

  ras_clock_gate u_present_gate (
    .clk         (clk),
    .enable      ((present_free & (land | present_from_queue)) | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (present_clk)
  );

  always_ff @(posedge present_clk) begin
    pix_data <= present_from_queue ? spare_entry[spare_read] : land_data;
  end

  // Fill the spares in turn
  for (genvar index = 0; index < 2; index++) begin : g_spare
    logic [255:0] value;

    ras_clock_gate u_gate (
      .clk         (clk),
      .enable      ((spare_push & (spare_write == 1'(index))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (spare_clk[index])
    );

    always_ff @(posedge spare_clk[index]) begin
      value <= land_data;
    end

    assign spare_entry[index] = value;
  end

  // Move the spare pointers and the count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_write <= 1'b0;
      spare_read <= 1'b0;
      queue_count <= 2'd0;
      pix_valid <= 1'b0;
    end else begin
      if (spare_push) begin
        spare_write <= !spare_write;
      end
      if (present_free & present_from_queue) begin
        spare_read <= !spare_read;
      end
      queue_count <= queue_count_next;
      pix_valid <= (queue_count_next != 2'd0);
    end
  end

  // Raise hold when the queue could not take a read issued next cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else begin
      hold <= (queue_count_next == 2'd3) | ((queue_count_next == 2'd2) & read_issue);
    end
  end

  assign idle = !gather_valid & (write_count == 8'd0) & (buffer_full == 2'b00) & !land & (queue_count == 2'd0);

`ifndef SYNTHESIS
  // Check the two hazards of the count-based band buffer
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ($onehot0(tile_pix_valid))
        else $error("two tiles delivered a row segment in one cycle");
      assert (!(gather_valid && buffer_full[write_buffer]))
        else $error("row segment written into a buffer that is still being read");
    end
  end
`endif

endmodule
