// Status outputs

module ras_status (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       drop_contract,
  input  logic       drop_overflow,
  input  logic       overflow,
  input  logic       idle,
  output logic       stat_contract,
  output logic       stat_overflow,
  output logic [7:0] stat_dropped,
  output logic       stat_idle
);

  logic [8:0] dropped_sum;

  // Add both drop pulses, which can come in one cycle
  assign dropped_sum = {1'b0, stat_dropped} + {8'd0, drop_contract} + {8'd0, drop_overflow};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_contract <= 1'b0;
      stat_overflow <= 1'b0;
      stat_dropped <= 8'd0;
      stat_idle <= 1'b0;
    end else begin
      stat_contract <= stat_contract | drop_contract;
      stat_overflow <= stat_overflow | overflow;
      stat_dropped <= dropped_sum[8] ? 8'hff : dropped_sum[7:0];
      stat_idle <= idle;
    end
  end

endmodule
