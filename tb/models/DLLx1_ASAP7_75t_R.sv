// Lockup latch cell model

module DLLx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic D,
  output logic Q
);

  // Pass D while the clock is low
  always_latch begin
    if (!CLK)
      Q = D;
  end

endmodule
