// Packet body memory, two independent banks of 256 x 128 bits, read latency 3
module body_mem (
  input  logic         clk,
  input  logic         test_enable,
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
    req_q <= req;
    if (req[0]) begin
      we_q[0]  <= we[0];
      addr0_q  <= addr0;
      wdata0_q <= wdata0;
    end
    if (req[1]) begin
      we_q[1]  <= we[1];
      addr1_q  <= addr1;
      wdata1_q <= wdata1;
    end
  end

  // Macro clocks, passed only in a cycle with an access to the bank
  logic [3:0] ram_clk;

  clock_gate u_ram0_gate (
    .clk         (clk),
    .enable      (req_q[0]),
    .test_enable (test_enable),
    .gated_clk   (ram_clk[0])
  );

  clock_gate u_ram1_gate (
    .clk         (clk),
    .enable      (req_q[0]),
    .test_enable (test_enable),
    .gated_clk   (ram_clk[1])
  );

  clock_gate u_ram2_gate (
    .clk         (clk),
    .enable      (req_q[1]),
    .test_enable (test_enable),
    .gated_clk   (ram_clk[2])
  );

  clock_gate u_ram3_gate (
    .clk         (clk),
    .enable      (req_q[1]),
    .test_enable (test_enable),
    .gated_clk   (ram_clk[3])
  );

  // Bank 0
  logic [127:0] ram0_rdata;

  fakeram_256x64 u_body_ram0 (
    .clk     (ram_clk[0]),
    .ce_in   (req_q[0]),
    .we_in   (we_q[0]),
    .addr_in (addr0_q),
    .wd_in   (wdata0_q[63:0]),
    .rd_out  (ram0_rdata[63:0])
  );

  fakeram_256x64 u_body_ram1 (
    .clk     (ram_clk[1]),
    .ce_in   (req_q[0]),
    .we_in   (we_q[0]),
    .addr_in (addr0_q),
    .wd_in   (wdata0_q[127:64]),
    .rd_out  (ram0_rdata[127:64])
  );

  // Bank 1
  logic [127:0] ram1_rdata;

  fakeram_256x64 u_body_ram2 (
    .clk     (ram_clk[2]),
    .ce_in   (req_q[1]),
    .we_in   (we_q[1]),
    .addr_in (addr1_q),
    .wd_in   (wdata1_q[63:0]),
    .rd_out  (ram1_rdata[63:0])
  );

  fakeram_256x64 u_body_ram3 (
    .clk     (ram_clk[3]),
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
