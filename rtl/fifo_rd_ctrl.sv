// Read side of a two-clock FIFO. It keeps the read pointer with its Gray copy for the writer, the
// empty flag from the synchronized write pointer, and the reader's half of the reset handshake
// described in fifo_wr_ctrl. While the writer's flag is up the reader answers with the writer's
// pointer plus one, taken only from a view of that pointer that held for two cycles, so a pointer
// caught halfway through being cleared never becomes an answer.
module fifo_rd_ctrl #(
  parameter int AW = 6
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          pop,
  output logic          empty,
  output logic [AW-1:0] raddr,
  output logic          running,
  output logic [AW:0]   rd_gray,
  output logic          rd_flag,
  input  logic [AW:0]   wr_gray,
  input  logic          wr_flag
);

  // Writer's pointer and flag
  logic [AW:0] wr_gray_sync;
  logic        wr_flag_sync;
  logic [AW:0] wr_gray_last_q;
  logic [AW:0] wr_binary;

  bit_sync #(
    .WIDTH (AW + 1)
  ) u_wr_gray_sync (
    .clk (clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  bit_sync #(
    .WIDTH (1)
  ) u_wr_flag_sync (
    .clk (clk),
    .d   (wr_flag),
    .q   (wr_flag_sync)
  );

  always_ff @(posedge clk) begin
    wr_gray_last_q <= wr_gray_sync;
  end

  always_comb begin
    for (int i = 0; i <= AW; i++) begin
      wr_binary[i] = ^(wr_gray_sync >> i);
    end
  end

  // Flag up from a request until release, answer from the writer's flag on
  logic        flag_q;
  logic        answer_q;
  logic [AW:0] binary_q;
  logic [AW:0] gray_q;
  logic [AW:0] binary_next;
  logic [AW:0] answer_binary;
  logic        settled;
  logic        release_now;
  logic        step_back;
  logic        flag_next;
  logic        accept;

  assign binary_next   = binary_q + 1'b1;
  assign answer_binary = wr_binary + 1'b1;
  assign settled       = wr_gray_sync == wr_gray_last_q;
  assign release_now   = answer_q & ~rst & ~wr_flag_sync;

  // A request that holds pointer one while the writer rests at zero would pass for an answer.
  // Only a power-up state gives it, and stepping back to zero is safe even for a running writer,
  // which then only sees less room.
  assign step_back = flag_q & ~answer_q & ~wr_flag_sync & (wr_gray_sync == '0)
                   & (gray_q == (AW + 1)'(1));

  assign running = ~flag_q & ~answer_q & ~rst & ~wr_flag_sync;
  assign empty   = ~running | (wr_gray_sync == gray_q);
  assign accept  = pop & ~empty;

  assign flag_next = rst | wr_flag_sync | (flag_q & ~release_now);

  always_ff @(posedge clk) begin
    flag_q   <= flag_next;
    answer_q <= flag_next & (answer_q | wr_flag_sync) & ~release_now;
  end

  // Read pointer
  always_ff @(posedge clk) begin
    if (release_now) begin
      binary_q <= '0;
      gray_q   <= '0;
    end else if (answer_q & settled) begin
      binary_q <= answer_binary;
      gray_q   <= answer_binary ^ (answer_binary >> 1);
    end else if (step_back) begin
      binary_q <= '0;
      gray_q   <= '0;
    end else if (accept) begin
      binary_q <= binary_next;
      gray_q   <= binary_next ^ (binary_next >> 1);
    end
  end

  assign raddr   = binary_q[AW-1:0];
  assign rd_gray = gray_q;
  assign rd_flag = flag_q;

endmodule
