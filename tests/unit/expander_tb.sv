// Expander unit testbench
`timescale 1ps / 1ps

module expander_tb;

  localparam int PERIOD = 889;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         cfg_train_mode = 1'b0;
  logic [7:0]   desc_tail = '0;
  logic [7:0]   desc_head;
  logic         exp_desc_req;
  logic [6:0]   exp_desc_addr;
  logic [127:0] desc_rdata;
  logic         exp_body_req;
  logic [8:0]   exp_body_addr;
  logic [127:0] body_rdata0;
  logic [127:0] body_rdata1;
  logic [9:0]   body_free;
  logic         exp_busy;
  logic         pkt_valid;
  logic         pkt_ready = 1'b0;
  logic [127:0] pkt_data;
  logic         pkt_marker;
  logic         pkt_last;

  always #(PERIOD / 2) clk = !clk;

  expander u_dut (.*);

  // Memories with a read latency of three cycles, read at the request
  logic [127:0] desc_mem [128];
  logic [127:0] body_mem [512];
  logic [2:1]   desc_pipe;
  logic [127:0] desc_word [2:1];
  logic [2:1]   body_pipe;
  logic [2:1]   bank_pipe;
  logic [127:0] body_word [2:1];

  always @(posedge clk) begin
    desc_pipe <= {desc_pipe[1], exp_desc_req};
    desc_word[1] <= desc_mem[exp_desc_addr];
    desc_word[2] <= desc_word[1];
    if (desc_pipe[2]) begin
      desc_rdata <= desc_word[2];
    end
    body_pipe <= {body_pipe[1], exp_body_req};
    bank_pipe <= {bank_pipe[1], exp_body_addr[0]};
    body_word[1] <= body_mem[exp_body_addr];
    body_word[2] <= body_word[1];
    if (body_pipe[2] && !bank_pipe[2]) begin
      body_rdata0 <= body_word[2];
    end
    if (body_pipe[2] && bank_pipe[2]) begin
      body_rdata1 <= body_word[2];
    end
  end

  import tx_reference_pkg::*;

  // Expected beats, as {marker, last, data}
  logic [129:0] expected [$];
  int           errors = 0;
  int           beats_seen = 0;
  int           packets_seen = 0;
  logic [4:0]   next_number = '0;
  logic [9:0]   body_write = '0;
  logic [9:0]   free_expected [$];
  logic [9:0]   free_seen = '0;
  logic [9:0]   free_delayed = '0;

  task automatic fail(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors++;
  endtask

  task automatic add_template(input int bytes, input int repeats);
    int           beats;
    logic [7:0]   payload [$];
    logic [127:0] beat;
    logic [9:0]   start;
    logic [15:0]  crc;
    logic [23:0]  header;
    logic [2:0]   kind;
    logic [5:0]   tag;

    beats = (bytes + 15) / 16;
    kind = 3'($urandom);
    tag = 6'($urandom);
    while (8'(desc_tail - desc_head) >= 8'd128 || 10'(body_write - free_seen) > 10'(512 - beats)) begin
      @(negedge clk);
    end

    // Body, with garbage past the payload
    start = body_write;
    for (int k = 0; k < bytes; k++) begin
      payload.push_back(8'($urandom));
    end
    for (int b = 0; b < beats; b++) begin
      for (int k = 0; k < 16; k++) begin
        beat[8 * k +: 8] = (16 * b + k < bytes) ? payload[16 * b + k] : 8'($urandom | 1);
      end
      body_mem[9'(body_write)] = beat;
      body_write = body_write + 10'd1;
    end
    free_expected.push_back(body_write);
    crc = crc16(payload);

    desc_mem[desc_tail[6:0]] = {46'd0, start, 8'(repeats), 45'd0, kind, tag, 10'(bytes - 1)};
    desc_tail = desc_tail + 8'd1;

    for (int play = 0; play <= repeats; play++) begin
      header = {kind, tag, next_number, 10'(bytes - 1)};
      expected.push_back({1'b1, 1'b0, {4{marker_word(START_CODE, next_number)}}});
      expected.push_back({1'b0, 1'b0, {4{header_word(header)}}});
      for (int b = 0; b < beats; b++) begin
        for (int k = 0; k < 16; k++) begin
          beat[8 * k +: 8] = (16 * b + k < bytes) ? payload[16 * b + k] : 8'h00;
        end
        expected.push_back({1'b0, 1'b0, beat});
      end
      expected.push_back({1'b0, 1'b1, 112'd0, crc});
      next_number = next_number + 5'd1;
    end
  endtask

  // Beat check
  logic in_packet = 1'b0;
  logic quiet = 1'b0;
  logic [7:0] quiet_tail;

  always @(posedge clk) begin
    if (!rst) begin
      if (pkt_valid && pkt_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("beat %0d: no beat expected, got %h", beats_seen, pkt_data));
        end else if ({pkt_marker, pkt_last, pkt_data} !== expected[0]) begin
          fail($sformatf("beat %0d: expected %h, got %h", beats_seen, expected[0],
                         {pkt_marker, pkt_last, pkt_data}));
          void'(expected.pop_front());
        end else begin
          void'(expected.pop_front());
        end
        beats_seen++;
        if (pkt_last) begin
          packets_seen++;
        end
        in_packet <= !pkt_last;
      end
      if (in_packet && pkt_ready && !pkt_valid) begin
        fail($sformatf("bubble inside a packet after %0d beats", beats_seen));
        end
      if (pkt_valid && !exp_busy) begin
        fail($sformatf("beat offered while exp_busy is low"));
        end
      if (quiet && pkt_valid) begin
        fail($sformatf("beat offered after the ring was empty and the expander idle"));
        end
      // The only look inside: a START slot must not issue in training mode
      if (u_dut.issue && u_dut.phase == 2'd0 && cfg_train_mode) begin
        fail($sformatf("packet started in training mode"));
        end
    end
  end

  // Quiet: ring empty and expander not busy, no beat may follow until the tail moves
  always @(posedge clk) begin
    if (rst || desc_tail != quiet_tail) begin
      quiet <= 1'b0;
    end else if (desc_head == desc_tail && !exp_busy) begin
      quiet <= 1'b1;
    end
    quiet_tail <= desc_tail;
  end

  // Body release, checked in order. A freed beat is overwritten one cycle later, as the first host
  // write that could follow the release.

  always @(posedge clk) begin
    free_delayed <= body_free;
    if (!rst && free_delayed != free_seen) begin
      if (free_expected.size() == 0 || free_delayed != free_expected[0]) begin
        fail($sformatf("body_free moved to %0d unexpectedly", free_delayed));
      end else begin
        void'(free_expected.pop_front());
      end
      for (logic [9:0] p = free_seen; p != free_delayed; p++) begin
        body_mem[9'(p)] = {4{32'hDEADBEEF}};
      end
      free_seen <= free_delayed;
    end
  end

  // Ready patterns
  int ready_mode = 0;
  int ready_phase = 0;

  always @(negedge clk) begin
    ready_phase = (ready_phase + 1) % 9;
    case (ready_mode)
      0: pkt_ready <= 1'b1;
      1: pkt_ready <= ready_phase < 5;
      2: pkt_ready <= ($urandom % 100) < 30;
      default: pkt_ready <= ($urandom % 100) < 80;
    endcase
  end

  task automatic wait_drained(input int limit);
    int cycles;
    cycles = 0;
    while ((expected.size() != 0 || exp_busy) && cycles < limit) begin
      @(negedge clk);
      cycles++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d beats never came", expected.size()));
      expected.delete();
    end
  endtask

  int run_start;
  int run_beats;
  int run_cycles;
  logic measuring = 1'b0;

  always @(posedge clk) begin
    if (measuring) begin
      run_cycles++;
      if (pkt_valid && pkt_ready) begin
        run_beats++;
      end
    end
  end

  int edge_lengths [11] = '{1, 2, 15, 16, 17, 31, 32, 33, 255, 1023, 1024};

  initial begin
    int seed;
    logic [7:0] check_string [$];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    check_string = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    if (crc16(check_string) != 16'h29B1) begin
      fail("reference CRC misses its check value");
    end
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Edge lengths, one at a time
    foreach (edge_lengths[i]) begin
      add_template(edge_lengths[i], i % 3);
    end
    wait_drained(20000);
    $display("edge lengths: %0d packets", packets_seen);

    // Shortest packets back to back with ready held high: one beat every cycle
    ready_mode = 0;
    for (int n = 0; n < 100; n++) begin
      add_template(1 + $urandom % 16, 0);
    end
    repeat (30) @(negedge clk);
    run_beats = 0;
    run_cycles = 0;
    measuring = 1'b1;
    repeat (300) @(negedge clk);
    measuring = 1'b0;
    if (run_beats != run_cycles) begin
      fail($sformatf("back to back: %0d beats in %0d cycles", run_beats, run_cycles));
    end
    $display("back to back: %0d beats in %0d cycles", run_beats, run_cycles);
    wait_drained(20000);

    // Random templates under each ready pattern
    for (int mode = 1; mode <= 3; mode++) begin
      ready_mode = mode;
      for (int n = 0; n < 60; n++) begin
        add_template(($urandom % 4 == 0) ? 1 + $urandom % 1024 : 1 + $urandom % 100,
                     ($urandom % 5 == 0) ? $urandom % 4 : 0);
      end
      wait_drained(200000);
      $display("ready pattern %0d: %0d packets", mode, packets_seen);
    end

    // Training mode holds new packets back
    ready_mode = 3;
    fork
      begin
        for (int n = 0; n < 60; n++) begin
          add_template(1 + $urandom % 80, $urandom % 3);
        end
      end
      begin
        repeat (40) begin
          repeat ($urandom % 200) @(negedge clk);
          cfg_train_mode = !cfg_train_mode;
        end
        cfg_train_mode = 1'b0;
      end
    join
    wait_drained(200000);
    $display("training mode: %0d packets", packets_seen);

    repeat (20) @(negedge clk);
    if (desc_head != desc_tail || body_free != body_write || exp_busy) begin
      fail($sformatf("not idle at the end: head %0d tail %0d free %0d written %0d busy %0d",
             desc_head, desc_tail, body_free, body_write, exp_busy));
    end
    if (errors == 0) begin
      $display("expander_tb: %0d packets, %0d beats", packets_seen, beats_seen);
      $display("expander_tb PASS");
    end else begin
      $fatal(1, "FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
