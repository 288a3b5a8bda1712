// Write side of a two-clock FIFO. It keeps the write pointer with its Gray copy for the reader,
// the fill seen from this side, the writer's half of the restart exchange (fifo_phase) and, for
// an elastic buffer, the overflow bit.
//
// The side is held in reset while rst is high, which the instance drives from this clock's own
// reset and from its synchronizer of the reader's reset pin, so that both sides of the FIFO
// always reset together. A reset or a restart clears every register of the crossing on this
// side: the exchange, the synchronizer stages of the reader's pointer and phase, the overflow
// bit, and one edge later the pointer, which changes only after the phase has shown the reader
// that this side stopped.
module fifo_wr_ctrl #(
  parameter int AW       = 6,
  parameter bit OVERFLOW = 1'b0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          push,
  output logic          full,
  output logic [AW-1:0] waddr,
  output logic [AW:0]   fill,
  output logic          running,
  output logic [AW:0]   wr_gray,
  output logic [1:0]    wr_phase,
  output logic          wr_overflow,
  output logic [AW:0]   rd_gray_seen,
  input  logic [AW:0]   rd_gray,
  input  logic [1:0]    rd_phase
);

  logic clear;
  logic at_zero;

  // Reader's pointer and phase
  logic [AW:0] rd_gray_sync;
  logic [1:0]  rd_phase_sync;
  logic [AW:0] rd_binary;

  sync_clear #(
    .WIDTH (AW + 1)
  ) u_rd_gray_sync (
    .clk   (clk),
    .clear (clear),
    .d     (rd_gray),
    .q     (rd_gray_sync)
  );

  assign rd_gray_seen = rd_gray_sync;

  sync_clear #(
    .WIDTH       (2),
    .RESET_VALUE (2'b10)
  ) u_rd_phase_sync (
    .clk   (clk),
    .clear (clear),
    .d     (rd_phase),
    .q     (rd_phase_sync)
  );

  always_comb begin
    for (int i = 0; i <= AW; i++) begin
      rd_binary[i] = ^(rd_gray_sync >> i);
    end
  end

  /* verilator lint_off PINCONNECTEMPTY */
  fifo_phase #(
    .WRITER (1'b1)
  ) u_phase (
    .clk         (clk),
    .rst         (rst),
    .request     (1'b0),
    .seen_wires  (rd_phase_sync),
    .phase_wires (wr_phase),
    .clear       (clear),
    .at_zero     (at_zero),
    .settled     (),
    .running     (running)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Write pointer
  logic [AW:0] gray_q;
  logic [AW:0] binary;
  logic [AW:0] binary_next;
  logic [AW:0] gray_next;
  logic        gray_full;
  logic        overflow_q;

  always_comb begin
    for (int i = 0; i <= AW; i++) begin
      binary[i] = ^(gray_q >> i);
    end
  end

  assign binary_next = binary + 1'b1;
  assign gray_next   = binary_next ^ (binary_next >> 1);

  // Full compared in Gray code, to keep the subtraction off the push path
  assign gray_full = gray_q == {~rd_gray_sync[AW:AW-1], rd_gray_sync[AW-2:0]};
  assign full      = ~running | gray_full | overflow_q;
  assign fill      = binary - rd_binary;

  always_ff @(posedge clk) begin
    if (at_zero) begin
      gray_q <= '0;
    end else if (push && !full) begin
      gray_q <= gray_next;
    end
  end

  // A running elastic buffer that finds itself full has overflowed; the bit stops the writes
  // and asks the reader to restart the buffer
  always_ff @(posedge clk) begin
    overflow_q <= OVERFLOW && !clear && (overflow_q || (running && gray_full));
  end

  assign waddr       = binary[AW-1:0];
  assign wr_gray     = gray_q;
  assign wr_overflow = overflow_q;

endmodule
