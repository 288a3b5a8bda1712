// Memory wrappers: read latency, held read data, reads after writes and gated macro clocks
module mem_tb;

  parameter int CYCLES = 20000;
  parameter int ROUND = 500;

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
  real  rclk_last = 0.0;
  real  rclk_next = 0.0;

  always #0.4444 clk = ~clk;

  always begin
    rclk_next = $realtime + rhalf;
    #(rhalf);
    rclk_last = $realtime;
    rclk = ~rclk;
  end

  int unsigned errors = 0;

  task automatic fail(string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
    if (errors >= 5) $fatal(1, "mem_tb: too many errors");
  endtask

  logic test_enable = 1'b0;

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
    .clk         (clk),
    .test_enable (test_enable),
    .req         (desc_req),
    .we          (desc_we),
    .addr        (desc_addr),
    .wdata       (desc_wdata),
    .rdata       (desc_rdata)
  );

  pattern_mem u_pattern (
    .clk         (clk),
    .test_enable (test_enable),
    .req         (pat_req),
    .we          (pat_we),
    .addr        (pat_addr),
    .wdata       (pat_wdata),
    .rdata       (pat_rdata)
  );

  body_mem u_body (
    .clk         (clk),
    .test_enable (test_enable),
    .req         (body_req),
    .we          (body_we),
    .addr0       (body_addr[0]),
    .addr1       (body_addr[1]),
    .wdata0      (body_wdata[0]),
    .wdata1      (body_wdata[1]),
    .rdata0      (body_rdata[0]),
    .rdata1      (body_rdata[1])
  );

  // Traffic runs with random idle gaps, then every port closes on a read and stays idle for a
  // long stretch, and the first access after it is a read on some ports and a write on others
  typedef enum {RUN, CLOSE, QUIET} mode_t;
  typedef enum {PLAIN, CLOSING, FIRST_READ, FIRST_WRITE, READBACK} tag_t;

  mode_t mode = RUN;
  bit    settled = 1'b0;
  tag_t  first [4] = '{default: PLAIN};
  tag_t  tag [4] = '{default: PLAIN};
  int    gap [4] = '{default: 0};
  int    readback [4] = '{default: -1};
  int    last_write [4] = '{default: -1};

  // Reference contents and the expected read data, three cycles deep; port 0 descriptors,
  // 1 patterns, 2 and 3 the body banks
  logic [127:0] model [4][256];
  bit           known [4][256];
  logic [127:0] expect_q [4][4];
  bit           valid_q  [4][4];
  bit           check_q  [4][4];
  tag_t         tag_q    [4][4];
  logic [127:0] held [4];
  bit           held_valid [4];
  tag_t         held_tag [4];

  int unsigned reads = 0;
  int unsigned test_reads = 0;
  int unsigned closing_reads [4] = '{default: 0};
  int unsigned first_reads [4] = '{default: 0};
  int unsigned first_writes [4] = '{default: 0};
  int unsigned idle_checks [4] = '{default: 0};

  task automatic issue(int port, logic req, logic we, int addr, logic [127:0] data);
    valid_q[port][0] = req && !we;
    check_q[port][0] = req && !we && known[port][addr];
    expect_q[port][0] = model[port][addr];
    tag_q[port][0] = tag[port];
    if (req && we) begin
      model[port][addr] = data;
      known[port][addr] = 1'b1;
      last_write[port] = addr;
    end
    if (check_q[port][0]) begin
      case (tag[port])
        CLOSING:    closing_reads[port]++;
        FIRST_READ: first_reads[port]++;
        READBACK:   first_writes[port]++;
        default:    ;
      endcase
      if (test_enable) test_reads++;
    end
  endtask

  function automatic string read_case(bit idle, tag_t kind);
    if (idle) return " during an idle stretch";
    if (kind == FIRST_READ) return " on the first read after a stretch";
    if (kind == READBACK) return " reading back the first write after a stretch";
    return "";
  endfunction

  task automatic check(int port, logic [127:0] rdata);
    // The read issued three cycles ago is on rdata now
    if (valid_q[port][3]) begin
      held[port] = expect_q[port][3];
      held_valid[port] = check_q[port][3];
      held_tag[port] = tag_q[port][3];
    end
    if (held_valid[port] && rdata !== held[port]) begin
      fail($sformatf("port %0d read data %h, expected %h%s", port, rdata, held[port],
                     read_case(mode == QUIET, held_tag[port])));
    end
    if (held_valid[port] && mode == QUIET) idle_checks[port]++;
  endtask

  function automatic int random_address(int port);
    case (port)
      0:       return random_word() % 16;
      1:       return random_word() % 16 + 240;
      default: return random_word() % 32;
    endcase
  endfunction

  // A written address other than the one read last, so that a stale address shows
  function automatic int other_written(int port);
    int addr;
    for (int attempt = 0; attempt < 64; attempt++) begin
      addr = random_address(port);
      if (known[port][addr] && addr != last_write[port]) return addr;
    end
    return last_write[port];
  endfunction

  task automatic next_request(int port, output logic req, output logic we, output int addr);
    req = 1'b0;
    we = 1'b0;
    addr = random_address(port);
    tag[port] = PLAIN;
    if (mode == QUIET) return;

    // Last access before a stretch, and first after it
    if (mode == CLOSE) begin
      req = 1'b1;
      if (last_write[port] >= 0) addr = last_write[port];
      tag[port] = CLOSING;
      return;
    end
    if (first[port] == FIRST_READ) begin
      req = 1'b1;
      addr = other_written(port);
      tag[port] = FIRST_READ;
      first[port] = PLAIN;
      return;
    end
    if (first[port] == FIRST_WRITE) begin
      req = 1'b1;
      we = 1'b1;
      readback[port] = addr;
      first[port] = PLAIN;
      return;
    end

    // Idle gaps, then the read-back of a first write, then random requests
    if (gap[port] > 0) begin
      gap[port]--;
      return;
    end
    if (random_word() % 32 == 0) begin
      gap[port] = random_word() % 16;
      return;
    end
    if (readback[port] >= 0) begin
      req = 1'b1;
      addr = readback[port];
      tag[port] = READBACK;
      readback[port] = -1;
      return;
    end
    case (port)
      0:       begin req = random_word() % 4 != 0; we = random_word() % 2 == 0; end
      1:       begin req = random_word() % 4 != 0; we = random_word() % 3 == 0; end
      default: begin req = random_word() % 3 != 0; we = random_word() % 2 == 0; end
    endcase
  endtask

  // Clock pins of the macros: two for each single-port bank, then the transmit FIFO's two write
  // and two read clocks
  localparam int MACROS = 12;

  string macro_name [MACROS] = '{"u_desc_ram0", "u_desc_ram1", "u_pattern_ram0", "u_pattern_ram1",
                                 "u_body_ram0", "u_body_ram1", "u_body_ram2", "u_body_ram3",
                                 "u_tx_fifo0 wclk", "u_tx_fifo1 wclk", "u_tx_fifo0 rclk", "u_tx_fifo1 rclk"};

  int unsigned pin_edges [MACROS] = '{default: 0};
  int unsigned seen_edges [MACROS] = '{default: 0};
  bit          edge_due [MACROS];
  bit          edge_test [MACROS];
  int unsigned functional_edges [MACROS] = '{default: 0};
  int unsigned functional_accesses [MACROS] = '{default: 0};
  int unsigned test_edges [MACROS] = '{default: 0};
  int unsigned test_cycles [MACROS] = '{default: 0};

  always @(posedge u_desc.u_desc_ram0.clk)       pin_edges[0]++;
  always @(posedge u_desc.u_desc_ram1.clk)       pin_edges[1]++;
  always @(posedge u_pattern.u_pattern_ram0.clk) pin_edges[2]++;
  always @(posedge u_pattern.u_pattern_ram1.clk) pin_edges[3]++;
  always @(posedge u_body.u_body_ram0.clk)       pin_edges[4]++;
  always @(posedge u_body.u_body_ram1.clk)       pin_edges[5]++;
  always @(posedge u_body.u_body_ram2.clk)       pin_edges[6]++;
  always @(posedge u_body.u_body_ram3.clk)       pin_edges[7]++;
  always @(posedge u_tx_fifo.u_tx_fifo0.wclk)    pin_edges[8]++;
  always @(posedge u_tx_fifo.u_tx_fifo1.wclk)    pin_edges[9]++;
  always @(posedge u_tx_fifo.u_tx_fifo0.rclk)    pin_edges[10]++;
  always @(posedge u_tx_fifo.u_tx_fifo1.rclk)    pin_edges[11]++;

  // At a clock edge, the access registered at the edge before (or test mode) is due at the pin
  task automatic expect_edge(int macro, bit access);
    edge_due[macro] = access || test_enable;
    edge_test[macro] = test_enable;
  endtask

  // Half a cycle later, the pin must have had exactly that many rising edges
  task automatic check_pin(int macro);
    int unsigned edges;
    string       cycle;
    edges = pin_edges[macro] - seen_edges[macro];
    seen_edges[macro] = pin_edges[macro];
    if (!settled) return;
    if (edges != int'(edge_due[macro])) begin
      if (edge_test[macro]) cycle = "in test mode";
      else if (edge_due[macro]) cycle = "with an access";
      else cycle = "without an access";
      fail($sformatf("%s: %0d clock edges in a cycle %s", macro_name[macro], edges, cycle));
    end
    if (edge_test[macro]) begin
      test_edges[macro] += edges;
      test_cycles[macro]++;
    end else begin
      functional_edges[macro] += edges;
      functional_accesses[macro] += edge_due[macro];
    end
  endtask

  bit access_q [4] = '{default: 1'b0};

  always @(posedge clk) begin
    logic req;
    logic we;
    int   addr;

    // Shift the expectations and check what each wrapper showed in the cycle just ended
    for (int port = 0; port < 4; port++) begin
      for (int stage = 3; stage > 0; stage--) begin
        expect_q[port][stage] = expect_q[port][stage - 1];
        valid_q[port][stage]  = valid_q[port][stage - 1];
        check_q[port][stage]  = check_q[port][stage - 1];
        tag_q[port][stage]    = tag_q[port][stage - 1];
      end
    end
    check(0, desc_rdata);
    check(1, pat_rdata);
    check(2, body_rdata[0]);
    check(3, body_rdata[1]);

    for (int port = 0; port < 4; port++) begin
      expect_edge(2 * port, access_q[port]);
      expect_edge(2 * port + 1, access_q[port]);
    end
    access_q = '{desc_req, pat_req, body_req[0], body_req[1]};

    // Record the requests that this edge samples
    issue(0, desc_req, desc_we, int'(desc_addr), desc_wdata);
    issue(1, pat_req, pat_we, int'(pat_addr), pat_wdata);
    issue(2, body_req[0], body_we[0], int'(body_addr[0]), body_wdata[0]);
    issue(3, body_req[1], body_we[1], int'(body_addr[1]), body_wdata[1]);
    reads += (desc_req && !desc_we) + (pat_req && !pat_we) + (body_req[0] && !body_we[0]) + (body_req[1] && !body_we[1]);

    // New requests for the next cycle
    next_request(0, req, we, addr);
    desc_req   <= req;
    desc_we    <= we;
    desc_addr  <= 7'(addr);
    desc_wdata <= random_data();
    next_request(1, req, we, addr);
    pat_req    <= req;
    pat_we     <= we;
    pat_addr   <= 8'(addr);
    pat_wdata  <= random_data();
    for (int bank = 0; bank < 2; bank++) begin
      next_request(2 + bank, req, we, addr);
      body_req[bank]   <= req;
      body_we[bank]    <= we;
      body_addr[bank]  <= 8'(addr);
      body_wdata[bank] <= random_data();
    end
  end

  // Transmit FIFO storage: written on clk, read on rclk, on address halves that swap during each
  // idle stretch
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
  tag_t         txf_tag [4];
  logic [127:0] txf_held;
  bit           txf_held_valid = 1'b0;
  tag_t         txf_held_tag = PLAIN;
  int unsigned  txf_reads = 0;
  int unsigned  txf_test_reads = 0;

  tx_fifo_mem u_tx_fifo (
    .test_enable (test_enable),
    .wclk        (clk),
    .we          (txf_we),
    .waddr       (txf_waddr),
    .wdata       (txf_wdata),
    .rclk        (rclk),
    .re          (txf_re),
    .raddr       (txf_raddr),
    .rdata       (txf_rdata)
  );

  // The first write after a stretch is read first after the next one, so both are checked
  bit          write_first = 1'b0;
  bit          read_first = 1'b0;
  bit          read_closed = 1'b0;
  bit          read_tagged = 1'b0;
  int          first_write_address = -1;
  int          first_read_address = -1;
  int unsigned write_gap = 0;
  int unsigned read_gap = 0;
  bit          write_q = 1'b0;
  bit          read_q = 1'b0;
  int unsigned txf_first_reads = 0;
  int unsigned txf_idle_checks = 0;

  always @(posedge clk) begin
    int address;
    expect_edge(8, write_q);
    expect_edge(9, write_q);
    write_q = txf_we;

    if (txf_we) begin
      txf_model[txf_waddr] = txf_wdata;
      txf_known[txf_waddr] = 1'b1;
    end
    txf_wdata <= random_data();
    address = int'({write_half, 5'(random_word())});
    if (address == first_write_address) address ^= 1;
    txf_waddr <= 6'(address);
    if (txf_pause) begin
      txf_we <= 1'b0;
    end else if (write_first) begin
      txf_we <= 1'b1;
      first_write_address = address;
      write_first = 1'b0;
    end else if (write_gap > 0) begin
      txf_we <= 1'b0;
      write_gap--;
    end else if (random_word() % 32 == 0) begin
      txf_we <= 1'b0;
      write_gap = random_word() % 16;
    end else begin
      txf_we <= random_word() % 2 == 0;
    end
  end

  always @(posedge rclk) begin
    int address;
    expect_edge(10, read_q);
    expect_edge(11, read_q);
    read_q = txf_re;

    for (int stage = 3; stage > 0; stage--) begin
      txf_expect[stage] = txf_expect[stage - 1];
      txf_valid[stage]  = txf_valid[stage - 1];
      txf_check[stage]  = txf_check[stage - 1];
      txf_tag[stage]    = txf_tag[stage - 1];
    end
    if (txf_valid[3]) begin
      txf_held = txf_expect[3];
      txf_held_valid = txf_check[3];
      txf_held_tag = txf_tag[3];
    end
    if (txf_held_valid && txf_rdata !== txf_held) begin
      fail($sformatf("transmit FIFO read data %h, expected %h%s", txf_rdata, txf_held,
                     read_case(txf_pause && read_closed, txf_held_tag)));
    end
    if (txf_held_valid && txf_pause && read_closed) txf_idle_checks++;
    txf_valid[0]  = txf_re;
    txf_check[0]  = txf_re && txf_known[txf_raddr];
    txf_expect[0] = txf_model[txf_raddr];
    txf_tag[0]    = read_tagged ? FIRST_READ : PLAIN;
    txf_reads += txf_re;
    if (read_tagged && txf_check[0]) txf_first_reads++;
    if (test_enable && txf_check[0]) txf_test_reads++;
    read_tagged = 1'b0;

    address = int'({!write_half, 5'(random_word())});
    if (txf_pause) begin
      // One last read of a written word, then none
      for (int step = 0; step < 32 && !txf_known[address]; step++) address = int'({!write_half, 5'(address + 1)});
      txf_re <= !read_closed;
      read_closed = 1'b1;
    end else if (read_first) begin
      if (first_read_address >= 0) address = first_read_address;
      txf_re <= 1'b1;
      read_first = 1'b0;
      read_tagged = 1'b1;
    end else if (read_gap > 0) begin
      txf_re <= 1'b0;
      read_gap--;
    end else if (random_word() % 32 == 0) begin
      txf_re <= 1'b0;
      read_gap = random_word() % 16;
    end else begin
      txf_re <= random_word() % 3 != 0;
    end
    if (!txf_pause) read_closed = 1'b0;
    txf_raddr <= 6'(address);
  end

  // Pin checks half a cycle after each edge
  always @(negedge clk) begin
    for (int macro = 0; macro < 10; macro++) check_pin(macro);
  end

  always @(negedge rclk) begin
    check_pin(10);
    check_pin(11);
  end

  // test_enable changes at a falling edge of clk, and never at a rising edge of rclk, so that
  // the value seen at each rising edge is the one the gates latched
  task automatic set_test_enable(logic value);
    do @(negedge clk);
    while ($realtime - rclk_last < 0.002 || rclk_next - $realtime < 0.002);
    test_enable = value;
  endtask

  // Rounds of traffic, test mode over part of some, and an idle stretch after each
  initial begin
    int unsigned seed;
    int unsigned raise_at;
    int unsigned lower_at;
    int unsigned stretch;
    real         slow;
    if ($value$plusargs("seed=%d", seed)) state = seed * 32'h9E37_79B9 + 3;
    void'(random_word());
    rhalf = real'(300 + random_word() % 1200) / 1000.0;
    repeat (20) @(negedge clk);
    settled = 1'b1;

    for (int round = 0; round < CYCLES / ROUND; round++) begin
      raise_at = ROUND;
      lower_at = ROUND;
      case (round % 4)
        1: begin
          raise_at = random_word() % (ROUND / 2);
          lower_at = raise_at + 1 + random_word() % (ROUND / 3);
        end
        3: raise_at = ROUND - 1 - random_word() % (ROUND / 4);
        default: ;
      endcase
      if (test_enable) lower_at = random_word() % (ROUND / 8);
      for (int cycle = 0; cycle < ROUND; cycle++) begin
        if (cycle == raise_at) set_test_enable(1'b1);
        else if (cycle == lower_at) set_test_enable(1'b0);
        else @(negedge clk);
      end

      // Close on a read, then idle on every port for 64 to 319 cycles of the slower clock,
      // with a new rclk period from the middle on
      mode = CLOSE;
      txf_pause = 1'b1;
      @(negedge clk);
      mode = QUIET;
      stretch = 64 + random_word() % 256;
      slow = 2.0 * rhalf > 0.8888 ? 2.0 * rhalf : 0.8888;
      #(0.5 * real'(stretch) * slow);
      rhalf = real'(300 + random_word() % 1200) / 1000.0;
      write_half = !write_half;
      first_read_address = first_write_address;
      first_write_address = -1;
      slow = 2.0 * rhalf > 0.8888 ? 2.0 * rhalf : 0.8888;
      #(0.5 * real'(stretch) * slow);

      @(negedge clk);
      for (int port = 0; port < 4; port++) first[port] = (round + port) % 2 == 0 ? FIRST_READ : FIRST_WRITE;
      write_first = 1'b1;
      read_first = 1'b1;
      mode = RUN;
      txf_pause = 1'b0;
    end
    if (test_enable) set_test_enable(1'b0);
    repeat (20) @(negedge clk);

    $display("mem_tb: %0d reads on the single-port wrappers (%0d in test mode), %0d on the transmit FIFO (%0d in test mode)",
             reads, test_reads, txf_reads, txf_test_reads);
    for (int port = 0; port < 4; port++) begin
      $display("mem_tb: port %0d, %0d reads before a stretch, %0d first reads and %0d first writes after one, %0d idle cycles checked",
               port, closing_reads[port], first_reads[port], first_writes[port], idle_checks[port]);
      if (closing_reads[port] == 0 || first_reads[port] == 0 || first_writes[port] == 0 || idle_checks[port] == 0) begin
        fail($sformatf("port %0d: a stretch case never came up", port));
      end
    end
    $display("mem_tb: transmit FIFO, %0d first reads after a stretch, %0d idle cycles checked", txf_first_reads, txf_idle_checks);
    if (txf_first_reads == 0 || txf_idle_checks == 0) fail("transmit FIFO: a stretch case never came up");
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("mem_tb: %s, %0d edges for %0d accesses, %0d edges in %0d test cycles", macro_name[macro],
               functional_edges[macro], functional_accesses[macro], test_edges[macro], test_cycles[macro]);
      if (functional_edges[macro] != functional_accesses[macro] || test_edges[macro] != test_cycles[macro]) begin
        fail($sformatf("%s: edge count differs from the accesses", macro_name[macro]));
      end
      if (functional_accesses[macro] == 0 || test_cycles[macro] == 0) fail($sformatf("%s: no edges counted", macro_name[macro]));
    end
    if (errors != 0 || reads < CYCLES || txf_reads < 1000 || test_reads == 0 || txf_test_reads == 0) $fatal(1, "mem_tb FAIL");
    $display("mem_tb PASS");
    $finish;
  end

endmodule
