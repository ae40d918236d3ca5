// Contour input register

module ras_packet_decoder (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ctr_valid,
  output logic         ctr_ready,
  input  logic [1:0]   ctr_type,
  input  logic [127:0] ctr_data,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [1:0]   out_type,
  output logic [127:0] out_data,
  output logic         idle
);

  logic         spare_empty;
  logic [1:0]   spare_type;
  logic [127:0] spare_data;
  logic         accept;
  logic         head_free;

  // Gate ready with the reset pin itself, so that no transfer is taken in a
  // cycle in reset, not even the first.
  assign ctr_ready = spare_empty & rst_n;
  assign accept = ctr_valid & ctr_ready;
  assign head_free = !out_valid | out_ready;

  // Load the spare whenever it is empty
  always_ff @(posedge clk) begin
    if (spare_empty) begin
      spare_type <= ctr_type;
      spare_data <= ctr_data;
    end
  end

  // Refill the head from the spare first
  always_ff @(posedge clk) begin
    if (head_free) begin
      out_type <= spare_empty ? ctr_type : spare_type;
      out_data <= spare_empty ? ctr_data : spare_data;
    end
  end

  // Track occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_empty <= 1'b1;
    end else if (head_free) begin
      out_valid <= !spare_empty | accept;
      spare_empty <= 1'b1;
    end else begin
      spare_empty <= spare_empty & !accept;
    end
  end

  assign idle = !out_valid;

endmodule
