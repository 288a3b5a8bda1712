// Descriptor memory, 128 x 128 bits, read latency 3
module desc_mem (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         req,
  input  logic         we,
  input  logic [6:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // Macro input registers
  logic         req_q;
  logic         we_q;
  logic [6:0]   addr_q;
  logic [127:0] wdata_q;

  always_ff @(posedge clk) begin
    req_q <= req;
    if (req) begin
      we_q    <= we;
      addr_q  <= addr;
      wdata_q <= wdata;
    end
  end

  // Macro clocks, passed only in a cycle with an access
  logic ram0_clk;
  logic ram1_clk;

  clock_gate u_ram0_gate (
    .clk         (clk),
    .enable      (req_q),
    .test_enable (test_enable),
    .gated_clk   (ram0_clk)
  );

  clock_gate u_ram1_gate (
    .clk         (clk),
    .enable      (req_q),
    .test_enable (test_enable),
    .gated_clk   (ram1_clk)
  );

  logic [127:0] ram_rdata;

  fakeram7_128x64 u_desc_ram0 (
    .clk     (ram0_clk),
    .ce_in   (req_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q[63:0]),
    .rd_out  (ram_rdata[63:0])
  );

  fakeram7_128x64 u_desc_ram1 (
    .clk     (ram1_clk),
    .ce_in   (req_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q[127:64]),
    .rd_out  (ram_rdata[127:64])
  );

  // Output register, loaded only by a read
  logic read_q;

  always_ff @(posedge clk) begin
    read_q <= req_q & ~we_q;
    if (read_q) begin
      rdata <= ram_rdata;
    end
  end

endmodule
