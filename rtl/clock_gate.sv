// Clock gate of the kit: the clock passes while enable, latched in the low phase, or test_enable is high
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit's own cell, so that the latch behaves in simulation as it does in silicon
  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
