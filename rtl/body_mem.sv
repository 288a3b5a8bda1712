// Packet body memory, two independent banks of 256 x 128 bits, read latency 3
module body_mem (
  input  logic         clk,
  input  logic [1:0]   req,
  input  logic [1:0]   we,
  input  logic [7:0]   addr0,
  input  logic [7:0]   addr1,
  input  logic [127:0] wdata0,
  input  logic [127:0] wdata1,
  output logic [127:0] rdata0,
  output logic [127:0] rdata1
);

  // Macro input registers
  logic [1:0]   req_q;
  logic [1:0]   we_q;
  logic [7:0]   addr0_q;
  logic [7:0]   addr1_q;
  logic [127:0] wdata0_q;
  logic [127:0] wdata1_q;

  always_ff @(posedge clk) begin
    req_q    <= req;
    we_q     <= we;
    addr0_q  <= addr0;
    addr1_q  <= addr1;
    wdata0_q <= wdata0;
    wdata1_q <= wdata1;
  end

  // Bank 0
  logic [127:0] ram0_rdata;

  fakeram_256x64 u_body_ram0 (
    .clk     (clk),
    .ce_in   (req_q[0]),
    .we_in   (we_q[0]),
    .addr_in (addr0_q),
    .wd_in   (wdata0_q[63:0]),
    .rd_out  (ram0_rdata[63:0])
  );

  fakeram_256x64 u_body_ram1 (
    .clk     (clk),
    .ce_in   (req_q[0]),
    .we_in   (we_q[0]),
    .addr_in (addr0_q),
    .wd_in   (wdata0_q[127:64]),
    .rd_out  (ram0_rdata[127:64])
  );

  // Bank 1
  logic [127:0] ram1_rdata;

  fakeram_256x64 u_body_ram2 (
    .clk     (clk),
    .ce_in   (req_q[1]),
    .we_in   (we_q[1]),
    .addr_in (addr1_q),
    .wd_in   (wdata1_q[63:0]),
    .rd_out  (ram1_rdata[63:0])
  );

  fakeram_256x64 u_body_ram3 (
    .clk     (clk),
    .ce_in   (req_q[1]),
    .we_in   (we_q[1]),
    .addr_in (addr1_q),
    .wd_in   (wdata1_q[127:64]),
    .rd_out  (ram1_rdata[127:64])
  );

  // Output registers, loaded only by a read
  logic [1:0] read_q;

  always_ff @(posedge clk) begin
    read_q <= req_q & ~we_q;
    if (read_q[0]) begin
      rdata0 <= ram0_rdata;
    end
    if (read_q[1]) begin
      rdata1 <= ram1_rdata;
    end
  end

endmodule
