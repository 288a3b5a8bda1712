// Transmit underflow count taken into the core clock
module tx_underflow_sync (
  input  logic       clk,
  input  logic       rst,
  input  logic       running,
  input  logic [7:0] gray,
  output logic [7:0] count
);

  // Named like bit_sync's stages, since the constraints find every first stage by its name
  logic [7:0] stage1_q;
  logic [7:0] stage2_q;
  logic [7:0] binary;
  logic [7:0] underflow_q;

  always_ff @(posedge clk) begin
    stage1_q <= gray;
    stage2_q <= stage1_q;
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      binary[i] = ^(stage2_q >> i);
    end
  end

  // The count jumps to zero only after the FIFO's read side has left phase 3, which stops the
  // write side no later than the jump arrives here, so no value from the jump is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      underflow_q <= '0;
    end else if (running) begin
      underflow_q <= binary;
    end
  end

  assign count = underflow_q;

endmodule
