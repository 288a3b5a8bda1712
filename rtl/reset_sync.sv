// Reset synchronizer with a widened copy for port handshake flops and an early one for output holds
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst,
  output logic rst_port,
  output logic rst_hold
);

  logic sync_q1;
  logic sync_q2;
  logic stage1_q;
  logic stage2_q;
  logic stage3_q;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync_q1 <= 1'b0;
      sync_q2 <= 1'b0;
    end else begin
      sync_q1 <= 1'b1;
      sync_q2 <= sync_q1;
    end
  end

  // Plain flops keep the asynchronous edge away from the design
  always_ff @(posedge clk) begin
    stage1_q <= ~sync_q2;
    stage2_q <= stage1_q;
    stage3_q <= stage2_q;
  end

  assign rst = stage2_q;

  // Port handshake flops enter reset a cycle early and leave it a cycle late
  assign rst_port = stage1_q | stage3_q;

  // Output hold, high from the fall of the pin until rst releases. Its first term comes straight
  // from the cleared stage, so it may only feed a flop whose metastable sample does no harm.
  assign rst_hold = ~sync_q2 | stage1_q | stage2_q;

endmodule
