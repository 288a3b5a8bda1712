// Read side of a two-clock FIFO. It keeps the read pointer with its Gray copy for the writer,
// the empty flag from the synchronized write pointer, and the reader's half of the restart
// exchange (fifo_phase), with the same reset rule as the write side (fifo_wr_ctrl). For an
// elastic buffer the writer's overflow bit, once seen while running, restarts the buffer: the
// reader clears and the writer follows, and overflow pulses for one cycle.
module fifo_rd_ctrl #(
  parameter int AW       = 6,
  parameter bit OVERFLOW = 1'b0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          pop,
  output logic          empty,
  output logic [AW-1:0] raddr,
  output logic          running,
  output logic          stopped,
  output logic          overflow,
  output logic [AW:0]   rd_gray,
  output logic [1:0]    rd_phase,
  input  logic [AW:0]   wr_gray,
  input  logic [1:0]    wr_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic          wr_overflow
  /* verilator lint_on UNUSEDSIGNAL */
);

  logic clear;
  logic at_zero;
  logic settled;

  // Writer's pointer, phase and overflow bit
  logic [AW:0] wr_gray_sync;
  logic [1:0]  wr_phase_sync;
  logic        wr_overflow_sync;

  sync_clear #(
    .WIDTH (AW + 1)
  ) u_wr_gray_sync (
    .clk   (clk),
    .clear (clear),
    .d     (wr_gray),
    .q     (wr_gray_sync)
  );

  sync_clear #(
    .WIDTH       (2),
    .RESET_VALUE (2'b10)
  ) u_wr_phase_sync (
    .clk   (clk),
    .clear (clear),
    .d     (wr_phase),
    .q     (wr_phase_sync)
  );

  // Without overflow the bit and its synchronizer are left out
  if (OVERFLOW) begin : g_overflow
    sync_clear #(
      .WIDTH (1)
    ) u_overflow_sync (
      .clk   (clk),
      .clear (clear),
      .d     (wr_overflow),
      .q     (wr_overflow_sync)
    );
  end else begin : g_no_overflow
    assign wr_overflow_sync = 1'b0;
  end

  fifo_phase #(
    .WRITER (1'b0)
  ) u_phase (
    .clk         (clk),
    .rst         (rst),
    .request     (wr_overflow_sync),
    .seen_wires  (wr_phase_sync),
    .phase_wires (rd_phase),
    .clear       (clear),
    .at_zero     (at_zero),
    .settled     (settled),
    .running     (running)
  );

  assign overflow = !rst && settled && wr_overflow_sync && rd_phase == 2'b10 && wr_phase_sync == 2'b10;

  // Read pointer
  logic [AW:0] binary_q;
  logic [AW:0] gray_q;
  logic [AW:0] binary_next;

  assign binary_next = binary_q + 1'b1;
  assign empty       = ~running | (wr_gray_sync == gray_q);

  always_ff @(posedge clk) begin
    if (at_zero) begin
      binary_q <= '0;
      gray_q   <= '0;
    end else if (pop && !empty) begin
      binary_q <= binary_next;
      gray_q   <= binary_next ^ (binary_next >> 1);
    end
  end

  assign stopped = at_zero;
  assign raddr   = binary_q[AW-1:0];
  assign rd_gray = gray_q;

endmodule
