// Transmit FIFO storage, 64 x 128 bits, written on the core clock and read on the transmit clock
module tx_fifo_mem (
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
    we_q    <= we;
    waddr_q <= waddr;
    wdata_q <= wdata;
  end

  // Read port input registers
  logic       re_q;
  logic [5:0] raddr_q;

  always_ff @(posedge rclk) begin
    re_q    <= re;
    raddr_q <= raddr;
  end

  logic [127:0] ram_rdata;

  fakeregfile_64x64 u_tx_fifo0 (
    .wclk      (wclk),
    .wen_in    (we_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (re_q),
    .raddr_in  (raddr_q),
    .rdata_out (ram_rdata[63:0])
  );

  fakeregfile_64x64 u_tx_fifo1 (
    .wclk      (wclk),
    .wen_in    (we_q),
    .waddr_in  (waddr_q),
    .wdata_in  (wdata_q[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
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
