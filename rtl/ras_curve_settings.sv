// Dose gain settings

module ras_curve_settings (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       hold,

  input  logic       write_valid,
  input  logic [3:0] write_hop,
  input  logic [7:0] write_gain,

  input  logic       seal,
  input  logic [5:0] seal_band,
  output logic       changed,
  output logic       sealed,
  output logic [5:0] sealed_band,
  output logic       slot_busy,

  input  logic       send_start,
  output logic       sending,

  output logic       cfg_valid,
  output logic [3:0] cfg_hop,
  output logic [7:0] cfg_data
);

  localparam logic [3:0] HOP_EVERY = 4'd15;

  logic [7:0] open_gain [8];
  logic [7:0] changed_mask;
  logic [7:0] sealed_gain [8];
  logic [7:0] sealed_mask;
  logic [7:0] send_mask;
  logic [2:0] send_tile;

  assign changed = changed_mask != 8'd0;
  assign sending = send_mask != 8'd0;
  assign slot_busy = sealed || sending;

  // Pick the next tile to send
  always_comb begin
    send_tile = 3'd0;
    for (int tile = 7; tile >= 0; tile--) begin
      if (send_mask[tile]) begin
        send_tile = 3'(tile);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int tile = 0; tile < 8; tile++) begin
        open_gain[tile] <= 8'd255;
        sealed_gain[tile] <= 8'd255;
      end
      changed_mask <= 8'd0;
      sealed_mask <= 8'd0;
      sealed <= 1'b0;
      sealed_band <= 6'd0;
      send_mask <= 8'd0;
      cfg_valid <= 1'b0;
      cfg_hop <= 4'd0;
      cfg_data <= 8'd0;
    end else begin

      // Collect the open interval's gains
      if (seal) begin
        for (int tile = 0; tile < 8; tile++) begin
          sealed_gain[tile] <= open_gain[tile];
        end
        sealed_mask <= changed_mask;
        sealed <= 1'b1;
        sealed_band <= seal_band;
        changed_mask <= 8'd0;
      end
      if (write_valid) begin
        for (int tile = 0; tile < 8; tile++) begin
          if (write_hop == HOP_EVERY || write_hop == 4'(tile)) begin
            open_gain[tile] <= write_gain;
            changed_mask[tile] <= 1'b1;
          end
        end
      end

      // Send the sealed gains, one tile a cycle
      if (send_start && !hold) begin
        send_mask <= sealed_mask;
        sealed <= 1'b0;
      end else if (sending && !hold) begin
        send_mask[send_tile] <= 1'b0;
      end
      cfg_valid <= sending && !hold;
      cfg_hop <= {1'b0, send_tile};
      cfg_data <= sealed_gain[send_tile];
    end
  end

endmodule
