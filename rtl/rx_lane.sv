// One return lane. The lane word is registered at the pins on the recovered clock and written
// every cycle into an eight-word elastic buffer, which the core reads through two register
// stages once the synchronized write pointer shows the word. Both sides of the buffer reset
// together: the lane side on its own pin and on core_rst_n, the core side on core_rst and on
// the lane's pin. A full buffer on the lane side is an overflow, which the core side answers by
// restarting the buffer, and which lane_overflow shows until the buffer runs again.
module rx_lane (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic [31:0] rx_data,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_rst,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  input  logic        rd_ready,
  output logic        lane_down,
  output logic        lane_overflow
);

  localparam int AW = 3;

  // Resets: the lane's own, and each side's view of the other side's pin
  logic rx_rst;
  logic core_seen_rst;
  logic lane_seen_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_rx_reset (
    .clk      (rx_clk),
    .rst_n_in (rx_rst_n),
    .rst      (rx_rst),
    .rst_port (),
    .rst_hold ()
  );

  reset_sync u_core_pin_reset (
    .clk      (rx_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_seen_rst),
    .rst_port (),
    .rst_hold ()
  );

  reset_sync u_lane_pin_reset (
    .clk      (core_clk),
    .rst_n_in (rx_rst_n),
    .rst      (lane_seen_rst),
    .rst_port (),
    .rst_hold ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Pin register
  logic [31:0] rx_data_q;

  always_ff @(posedge rx_clk) begin
    rx_data_q <= rx_data;
  end

  // Write side
  logic          wr_full;
  logic [AW-1:0] waddr;
  logic [AW:0]   wr_gray;
  logic [1:0]    wr_phase;
  logic          wr_overflow;
  logic [AW:0]   rd_gray;
  logic [1:0]    rd_phase;

  /* verilator lint_off PINCONNECTEMPTY */
  fifo_wr_ctrl #(
    .AW       (AW),
    .OVERFLOW (1'b1)
  ) u_wr_ctrl (
    .clk         (rx_clk),
    .rst         (rx_rst | core_seen_rst),
    .push        (1'b1),
    .full        (wr_full),
    .waddr       (waddr),
    .fill        (),
    .running     (),
    .wr_gray     (wr_gray),
    .wr_phase    (wr_phase),
    .wr_overflow (wr_overflow),
    .rd_gray_seen (),
    .rd_gray     (rd_gray),
    .rd_phase    (rd_phase)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Held words, read on the core clock only behind the synchronized write pointer
  logic [31:0] store_q [2**AW];

  always_ff @(posedge rx_clk) begin
    if (!wr_full) begin
      store_q[waddr] <= rx_data_q;
    end
  end

  // Read side
  logic          rd_running;
  logic          rd_overflow;
  logic          empty;
  logic          pop;
  logic [AW-1:0] raddr;

  /* verilator lint_off PINCONNECTEMPTY */
  fifo_rd_ctrl #(
    .AW       (AW),
    .OVERFLOW (1'b1)
  ) u_rd_ctrl (
    .clk         (core_clk),
    .rst         (core_rst | lane_seen_rst),
    .pop         (pop),
    .empty       (empty),
    .raddr       (raddr),
    .running     (rd_running),
    .stopped     (),
    .overflow    (rd_overflow),
    .rd_gray     (rd_gray),
    .rd_phase    (rd_phase),
    .wr_gray     (wr_gray),
    .wr_phase    (wr_phase),
    .wr_overflow (wr_overflow)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // The overflow shows from the restart it causes until the buffer runs again, so the lane never
  // goes down before the reason
  logic overflow_q;

  always_ff @(posedge core_clk) begin
    overflow_q <= !core_rst && (rd_overflow || (overflow_q && !rd_running));
  end

  assign lane_overflow = rd_overflow || (overflow_q && !rd_running);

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
