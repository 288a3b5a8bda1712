// Transmit FIFO storage, 64 x 128 bits, written on the core clock and read on the transmit clock
module tx_fifo_mem (
  input  logic         test_enable,
  input  logic         wclk,
  input  logic         we,
  input  logic [5:0]   waddr,
  input  logic [127:0] wdata,
  input  logic         rclk,
  input  logic         re,
  input  logic [5:0]   raddr,
  output logic [127:0] rdata
);

  // Write port input registers
  logic         we_q;
  logic [5:0]   waddr_q;
  logic [127:0] wdata_q;

  always_ff @(posedge wclk) begin
    we_q <= we;
    if (we) begin
      waddr_q <= waddr;
      wdata_q <= wdata;
    end
  end

  // Read port input registers
  logic       re_q;
  logic [5:0] raddr_q;

  always_ff @(posedge rclk) begin
    re_q <= re;
    if (re) begin
      raddr_q <= raddr;
    end
  end

  // Macro clocks, passed only in a cycle with a write or a read
  logic [1:0] ram_wclk;
  logic [1:0] ram_rclk;

  clock_gate u_write0_gate (
    .clk         (wclk),
    .enable      (we_q),
    .test_enable (test_enable),
    .gated_clk   (ram_wclk[0])
  );

  clock_gate u_write1_gate (
    .clk         (wclk),
    .enable      (we_q),
    .test_enable (test_enable),
    .gated_clk   (ram_wclk[1])
  );

  clock_gate u_read0_gate (
    .clk         (rclk),
    .enable      (re_q),
    .test_enable (test_enable),
    .gated_clk   (ram_rclk[0])
  );

  clock_gate u_read1_gate (
    .clk         (rclk),
    .enable      (re_q),
    .test_enable (test_enable),
    .gated_clk   (ram_rclk[1])
  );

  logic [127:0] ram_rdata;

  fakeregfile_64x64 u_tx_fifo0 (
    .wclk      (ram_wclk[0]),
    .wen_in    (we_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (ram_rclk[0]),
    .ren_in    (re_q),
    .raddr_in  (raddr_q),
    .rdata_out (ram_rdata[63:0])
  );

  fakeregfile_64x64 u_tx_fifo1 (
    .wclk      (ram_wclk[1]),
    .wen_in    (we_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (ram_rclk[1]),
    .ren_in    (re_q),
    .raddr_in  (raddr_q),
    .rdata_out (ram_rdata[127:64])
  );

  // Output register, loaded only by a read
  logic read_q;

  always_ff @(posedge rclk) begin
    read_q <= re_q;
    if (read_q) begin
      rdata <= ram_rdata;
    end
  end

endmodule
