// One return lane. The lane word is registered at the pins on the recovered clock and written
// every cycle into an eight-word elastic buffer, which the core reads through two register
// stages once the synchronized write pointer shows the word. A full buffer on the lane side is an
// overflow, which sets a sticky bit and restarts the buffer through the reset handshake.
module rx_lane (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic        core_clk,
  input  logic        core_rst,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_ready,
  output logic        lane_down,
  output logic        lane_overflow
);

  localparam int AW = 3;

  // Recovered clock reset
  logic rx_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_rx_reset (
    .clk      (rx_clk),
    .rst_n_in (rx_rst_n),
    .rst      (rx_rst),
    .rst_port ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Pin register
  logic [31:0] rx_data_q;

  always_ff @(posedge rx_clk) begin
    rx_data_q <= rx_data;
  end

  // Write side
  logic          restart_q;
  logic          wr_full;
  logic          wr_running;
  logic [AW-1:0] waddr;
  logic [AW:0]   wr_gray;
  logic          wr_flag;
  logic [AW:0]   rd_gray;
  logic          rd_flag;

  /* verilator lint_off PINCONNECTEMPTY */
  fifo_wr_ctrl #(
    .AW (AW)
  ) u_wr_ctrl (
    .clk     (rx_clk),
    .rst     (rx_rst | restart_q),
    .push    (1'b1),
    .full    (wr_full),
    .waddr   (waddr),
    .fill    (),
    .running (wr_running),
    .wr_gray (wr_gray),
    .wr_flag (wr_flag),
    .rd_gray (rd_gray),
    .rd_flag (rd_flag)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Held words, read on the core clock only behind the synchronized write pointer
  logic [31:0] store_q [2**AW];

  always_ff @(posedge rx_clk) begin
    if (!wr_full) begin
      store_q[waddr] <= rx_data_q;
    end
  end

  // Overflow restarts the buffer one cycle after the sticky bit is set, so the core never sees
  // the lane go down before the reason
  logic overflow;
  logic overflow_q;

  assign overflow = wr_running & wr_full;

  always_ff @(posedge rx_clk) begin
    restart_q  <= overflow;
    overflow_q <= ~rx_rst & (overflow | (overflow_q & ~wr_running));
  end

  // Read side
  logic          rd_running;
  logic          empty;
  logic          pop;
  logic [AW-1:0] raddr;

  fifo_rd_ctrl #(
    .AW (AW)
  ) u_rd_ctrl (
    .clk     (core_clk),
    .rst     (core_rst),
    .pop     (pop),
    .empty   (empty),
    .raddr   (raddr),
    .running (rd_running),
    .rd_gray (rd_gray),
    .rd_flag (rd_flag),
    .wr_gray (wr_gray),
    .wr_flag (wr_flag)
  );

  bit_sync #(
    .WIDTH (1)
  ) u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_q),
    .q   (lane_overflow)
  );

  assign lane_down = ~rd_running;

  // Storage read register, then the output register
  logic        middle_valid_q;
  logic [31:0] middle_data_q;
  logic        output_ready;
  logic        middle_ready;

  assign output_ready = ~rd_valid | rd_ready;
  assign middle_ready = ~middle_valid_q | output_ready;
  assign pop          = ~empty & middle_ready;

  always_ff @(posedge core_clk) begin
    if (!rd_running) begin
      middle_valid_q <= 1'b0;
      rd_valid       <= 1'b0;
    end else begin
      if (middle_ready) begin
        middle_valid_q <= pop;
      end
      if (output_ready) begin
        rd_valid <= middle_valid_q;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      middle_data_q <= store_q[raddr];
    end
    if (output_ready) begin
      rd_data <= middle_data_q;
    end
  end

endmodule
