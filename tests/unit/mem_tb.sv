// Memory wrappers: read latency of exactly three cycles, held read data, reads after writes
module mem_tb;

  parameter int CYCLES = 20000;

  // Random stream, the same in every simulator for a given seed
  int unsigned state = 32'h1357_9BDF;

  function automatic int unsigned random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [127:0] random_data();
    return {random_word(), random_word(), random_word(), random_word()};
  endfunction

  logic clk = 1'b0;
  logic rclk = 1'b0;
  real  rhalf = 0.8;

  always #0.4444 clk = ~clk;

  always begin
    #(rhalf);
    rclk = ~rclk;
  end

  int unsigned errors = 0;

  task automatic fail(string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
    if (errors >= 5) $fatal(1, "mem_tb: too many errors");
  endtask

  // Single-port wrappers, one request stream each
  logic         desc_req = 1'b0;
  logic         desc_we = 1'b0;
  logic [6:0]   desc_addr = '0;
  logic [127:0] desc_wdata = '0;
  logic [127:0] desc_rdata;
  logic         pat_req = 1'b0;
  logic         pat_we = 1'b0;
  logic [7:0]   pat_addr = '0;
  logic [127:0] pat_wdata = '0;
  logic [127:0] pat_rdata;
  logic [1:0]   body_req = '0;
  logic [1:0]   body_we = '0;
  logic [7:0]   body_addr [2];
  logic [127:0] body_wdata [2];
  logic [127:0] body_rdata [2];

  desc_mem u_desc (
    .clk   (clk),
    .req   (desc_req),
    .we    (desc_we),
    .addr  (desc_addr),
    .wdata (desc_wdata),
    .rdata (desc_rdata)
  );

  pattern_mem u_pattern (
    .clk   (clk),
    .req   (pat_req),
    .we    (pat_we),
    .addr  (pat_addr),
    .wdata (pat_wdata),
    .rdata (pat_rdata)
  );

  body_mem u_body (
    .clk    (clk),
    .req    (body_req),
    .we     (body_we),
    .addr0  (body_addr[0]),
    .addr1  (body_addr[1]),
    .wdata0 (body_wdata[0]),
    .wdata1 (body_wdata[1]),
    .rdata0 (body_rdata[0]),
    .rdata1 (body_rdata[1])
  );

  // Reference contents and the expected read data, three cycles deep; port 0 descriptors,
  // 1 patterns, 2 and 3 the body banks
  logic [127:0] model [4][256];
  bit           known [4][256];
  logic [127:0] expect_q [4][4];
  bit           valid_q  [4][4];
  bit           check_q  [4][4];
  logic [127:0] held [4];
  bit           held_valid [4];

  task automatic issue(int port, logic req, logic we, int addr, logic [127:0] data);
    valid_q[port][0] = req && !we;
    check_q[port][0] = req && !we && known[port][addr];
    expect_q[port][0] = model[port][addr];
    if (req && we) begin
      model[port][addr] = data;
      known[port][addr] = 1'b1;
    end
  endtask

  task automatic check(int port, logic [127:0] rdata);
    // The read issued three cycles ago is on rdata now
    if (valid_q[port][3]) begin
      held[port] = expect_q[port][3];
      held_valid[port] = check_q[port][3];
    end
    if (held_valid[port] && rdata !== held[port]) begin
      fail($sformatf("port %0d read data %h, expected %h", port, rdata, held[port]));
    end
  endtask

  int unsigned reads = 0;

  always @(posedge clk) begin
    // Shift the expectations and check what each wrapper showed in the cycle just ended
    for (int port = 0; port < 4; port++) begin
      for (int stage = 3; stage > 0; stage--) begin
        expect_q[port][stage] = expect_q[port][stage - 1];
        valid_q[port][stage]  = valid_q[port][stage - 1];
        check_q[port][stage]  = check_q[port][stage - 1];
      end
    end
    check(0, desc_rdata);
    check(1, pat_rdata);
    check(2, body_rdata[0]);
    check(3, body_rdata[1]);

    // Record the requests that this edge samples
    issue(0, desc_req, desc_we, int'(desc_addr), desc_wdata);
    issue(1, pat_req, pat_we, int'(pat_addr), pat_wdata);
    issue(2, body_req[0], body_we[0], int'(body_addr[0]), body_wdata[0]);
    issue(3, body_req[1], body_we[1], int'(body_addr[1]), body_wdata[1]);
    reads += (desc_req && !desc_we) + (pat_req && !pat_we) + (body_req[0] && !body_we[0]) + (body_req[1] && !body_we[1]);

    // New requests for the next cycle
    desc_req   <= random_word() % 4 != 0;
    desc_we    <= random_word() % 2 == 0;
    desc_addr  <= 7'(random_word() % 16);
    desc_wdata <= random_data();
    pat_req    <= random_word() % 4 != 0;
    pat_we     <= random_word() % 3 == 0;
    pat_addr   <= 8'(random_word() % 16 + 240);
    pat_wdata  <= random_data();
    for (int bank = 0; bank < 2; bank++) begin
      body_req[bank]   <= random_word() % 3 != 0;
      body_we[bank]    <= random_word() % 2 == 0;
      body_addr[bank]  <= 8'(random_word() % 32);
      body_wdata[bank] <= random_data();
    end
  end

  // Transmit FIFO storage: written on clk, read on rclk, on address halves that swap in turn
  logic         txf_we = 1'b0;
  logic [5:0]   txf_waddr = '0;
  logic [127:0] txf_wdata = '0;
  logic         txf_re = 1'b0;
  logic [5:0]   txf_raddr = '0;
  logic [127:0] txf_rdata;
  logic [127:0] txf_model [64];
  bit           txf_known [64];
  bit           write_half = 1'b0;
  bit           txf_pause = 1'b0;
  logic [127:0] txf_expect [4];
  bit           txf_valid [4];
  bit           txf_check [4];
  logic [127:0] txf_held;
  bit           txf_held_valid = 1'b0;
  int unsigned  txf_reads = 0;

  tx_fifo_mem u_tx_fifo (
    .wclk  (clk),
    .we    (txf_we),
    .waddr (txf_waddr),
    .wdata (txf_wdata),
    .rclk  (rclk),
    .re    (txf_re),
    .raddr (txf_raddr),
    .rdata (txf_rdata)
  );

  always @(posedge clk) begin
    if (txf_we) begin
      txf_model[txf_waddr] = txf_wdata;
      txf_known[txf_waddr] = 1'b1;
    end
    txf_we    <= !txf_pause && random_word() % 2 == 0;
    txf_waddr <= {write_half, 5'(random_word())};
    txf_wdata <= random_data();
  end

  always @(posedge rclk) begin
    for (int stage = 3; stage > 0; stage--) begin
      txf_expect[stage] = txf_expect[stage - 1];
      txf_valid[stage]  = txf_valid[stage - 1];
      txf_check[stage]  = txf_check[stage - 1];
    end
    if (txf_valid[3]) begin
      txf_held = txf_expect[3];
      txf_held_valid = txf_check[3];
    end
    if (txf_held_valid && txf_rdata !== txf_held) begin
      fail($sformatf("transmit FIFO read data %h, expected %h", txf_rdata, txf_held));
    end
    txf_valid[0]  = txf_re;
    txf_check[0]  = txf_re && txf_known[txf_raddr];
    txf_expect[0] = txf_model[txf_raddr];
    txf_reads += txf_re;
    txf_re    <= !txf_pause && random_word() % 3 != 0;
    txf_raddr <= {!write_half, 5'(random_word())};
  end

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) state = seed * 32'h9E37_79B9 + 3;
    void'(random_word());
    rhalf = real'(300 + random_word() % 1200) / 1000.0;
    for (int round = 0; round < CYCLES / 500; round++) begin
      // Swap halves with both ports idle long enough for the last writes to land
      repeat (500) @(posedge clk);
      txf_pause = 1'b1;
      #(12.0 * rhalf + 10.0);
      write_half = !write_half;
      txf_pause = 1'b0;
    end
    $display("mem_tb: %0d reads on the single-port wrappers, %0d on the transmit FIFO", reads, txf_reads);
    if (errors != 0 || reads < CYCLES || txf_reads < 1000) $fatal(1, "mem_tb FAIL");
    $display("mem_tb PASS");
    $finish;
  end

endmodule
