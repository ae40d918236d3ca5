// Free entries of one curve pool

module ras_pool_free (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       take,
  input  logic       release_valid0,
  input  logic [7:0] release_entry0,
  input  logic       release_valid1,
  input  logic [7:0] release_entry1,
  output logic [7:0] first_free,
  output logic [8:0] free_count
);

  logic [255:0] free_map;

  // Find the lowest free entry, group first
  logic [15:0] group_free;
  logic [3:0]  group;
  logic [15:0] group_map;
  logic [3:0]  slot;

  for (genvar index = 0; index < 16; index++) begin : g_group
    assign group_free[index] = |free_map[16 * index +: 16];
  end

  always_comb begin
    group = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (group_free[index]) begin
        group = 4'(index);
      end
    end
  end

  assign group_map = free_map[16 * group +: 16];

  always_comb begin
    slot = 4'd0;
    for (int index = 15; index >= 0; index--) begin
      if (group_map[index]) begin
        slot = 4'(index);
      end
    end
  end

  assign first_free = {group, slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 9'd256;
    end else begin
      if (take) begin
        free_map[first_free] <= 1'b0;
      end
      if (release_valid0) begin
        free_map[release_entry0] <= 1'b1;
      end
      if (release_valid1) begin
        free_map[release_entry1] <= 1'b1;
      end
      free_count <= free_count - 9'(take) + 9'(release_valid0) + 9'(release_valid1);
    end
  end

endmodule
