// Tile pixel accumulators

module ras_tile_accumulators #(
  parameter int COLUMNS = 32,
  parameter int COPIES = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          hold,

  input  logic                          row_end,
  input  logic [1:0]                    lane_active,
  input  logic [1:0][COLUMNS-1:0]       first_hit,
  input  logic [1:0][COLUMNS-1:0]       second_hit,
  input  logic [1:0][COPIES-1:0][18:0]  first_area,
  input  logic [1:0][COPIES-1:0][18:0]  second_area,
  input  logic [1:0][COPIES-1:0][9:0]   first_cover,
  input  logic [1:0][COPIES-1:0][9:0]   second_cover,

  output logic                          accumulate_bank,
  output logic [COLUMNS-1:0][23:0]      bank0_area,
  output logic [COLUMNS-1:0][23:0]      bank1_area,
  output logic [COLUMNS-1:0][15:0]      bank0_cover,
  output logic [COLUMNS-1:0][15:0]      bank1_cover
);

  logic                          held_clk;
  logic                          active;
  logic [COLUMNS-1:0][1:0]       read_select;
  logic [1:0]                    bank_enable;
  logic [1:0][COPIES-1:0]        bank_clk;

  // Stop the bank control under the raster hold
  ras_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (!hold | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  assign active = row_end | (|lane_active);

  // Swap banks after each row end
  always_ff @(posedge held_clk) begin
    if (!rst_n)
      accumulate_bank <= 1'b0;
    else if (active)
      accumulate_bank <= accumulate_bank ^ row_end;
  end

  // Copy the read select for every column, since it sits on the accumulator's add path
  // A read select of zero starts the next row from zero, so a bank needs no clear.
  always_ff @(posedge held_clk) begin
    for (int column = 0; column < COLUMNS; column++) begin
      if (!rst_n)
        read_select[column] <= 2'b00;
      else if (active)
        read_select[column] <= row_end ? 2'b00 : {accumulate_bank, !accumulate_bank};
    end
  end

  // Clock a bank only while it accumulates
  assign bank_enable[0] = (active & !accumulate_bank & !hold) | !rst_n;
  assign bank_enable[1] = (active & accumulate_bank & !hold) | !rst_n;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
      ras_clock_gate u_bank_gate (
        .clk         (clk),
        .enable      (bank_enable[bank]),
        .test_enable (scan_en),
        .gated_clk   (bank_clk[bank][copy])
      );
    end
  end

  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int COPY = column / 8;

    logic [1:0][23:0] area_term;
    logic [1:0][15:0] cover_term;
    logic [23:0]      area_current;
    logic [15:0]      cover_current;
    logic [23:0]      area_next;
    logic [15:0]      cover_next;
    logic [23:0]      area0;
    logic [23:0]      area1;
    logic [15:0]      cover0;
    logic [15:0]      cover1;

    // Select the piece of each lane that falls in this column
    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      assign area_term[lane] = ({24{first_hit[lane][column]}} & 24'($signed(first_area[lane][COPY])))
                             | ({24{second_hit[lane][column]}} & 24'($signed(second_area[lane][COPY])));
      assign cover_term[lane] = ({16{first_hit[lane][column]}} & 16'($signed(first_cover[lane][COPY])))
                              | ({16{second_hit[lane][column]}} & 16'($signed(second_cover[lane][COPY])));
    end

    // Add both lanes onto the accumulating bank
    assign area_current = ({24{read_select[column][0]}} & bank0_area[column]) | ({24{read_select[column][1]}} & bank1_area[column]);
    assign cover_current = ({16{read_select[column][0]}} & bank0_cover[column]) | ({16{read_select[column][1]}} & bank1_cover[column]);
    assign area_next = area_current + area_term[0] + area_term[1];
    assign cover_next = cover_current + cover_term[0] + cover_term[1];

    always_ff @(posedge bank_clk[0][COPY]) begin
      area0 <= area_next;
      cover0 <= cover_next;
    end

    always_ff @(posedge bank_clk[1][COPY]) begin
      area1 <= area_next;
      cover1 <= cover_next;
    end

    assign bank0_area[column] = area0;
    assign bank1_area[column] = area1;
    assign bank0_cover[column] = cover0;
    assign bank1_cover[column] = cover1;
  end

endmodule
