// Step slope divider

module ras_fd_divider #(
  parameter int BITS_PER_STAGE = 3
) (
  input  logic        clk,
  input  logic [7:0]  numerator,
  input  logic [7:0]  denominator,
  output logic [15:0] quotient,
  output logic [7:0]  denominator_out
);

  localparam int ITERATIONS = 16;
  localparam int STAGES = (ITERATIONS + BITS_PER_STAGE - 1) / BITS_PER_STAGE;

  // Hold remainder and shifting dividend per stage
  logic [7:0]  remainder_q [STAGES];
  logic [15:0] shift_q [STAGES];
  logic [7:0]  divisor_q [STAGES];

  logic [7:0]  remainder_in [STAGES];
  logic [15:0] shift_in [STAGES];
  logic [7:0]  divisor_in [STAGES];
  logic [7:0]  remainder_out [STAGES];
  logic [15:0] shift_out [STAGES];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    if (stage == 0) begin : g_first
      assign remainder_in[stage] = 8'd0;
      assign shift_in[stage] = {numerator, 8'd0};
      assign divisor_in[stage] = denominator;
    end else begin : g_next
      assign remainder_in[stage] = remainder_q[stage - 1];
      assign shift_in[stage] = shift_q[stage - 1];
      assign divisor_in[stage] = divisor_q[stage - 1];
    end

    // Restore and shift
    always_comb begin
      logic [8:0] widened;
      logic [9:0] difference;
      logic [7:0] remainder;
      logic [15:0] shifted;
      remainder = remainder_in[stage];
      shifted = shift_in[stage];
      for (int iteration = 0; iteration < BITS_PER_STAGE; iteration++) begin
        if (stage * BITS_PER_STAGE + iteration < ITERATIONS) begin
          widened = {remainder, shifted[15]};
          difference = {1'b0, widened} - {2'b00, divisor_in[stage]};
          if (!difference[9]) begin
            remainder = difference[7:0];
            shifted = {shifted[14:0], 1'b1};
          end else begin
            remainder = widened[7:0];
            shifted = {shifted[14:0], 1'b0};
          end
        end
      end
      remainder_out[stage] = remainder;
      shift_out[stage] = shifted;
    end

    always_ff @(posedge clk) begin
      remainder_q[stage] <= remainder_out[stage];
      shift_q[stage] <= shift_out[stage];
      divisor_q[stage] <= divisor_in[stage];
    end
  end

  // Give a zero divisor a zero slope
  assign quotient = (divisor_q[STAGES - 1] == 8'd0) ? 16'd0 : shift_q[STAGES - 1];
  assign denominator_out = divisor_q[STAGES - 1];

endmodule
