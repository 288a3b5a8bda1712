// Expander testbench for the CRC beat at every byte count of the last body beat
`timescale 1ns / 1ps

module expander_crc_tb;

  import tx_reference_pkg::*;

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

  always #0.5 clk = !clk;

  expander dut (.*);

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Descriptor and body memories, read data three cycles after the request
  logic [127:0] desc_mem [128];
  logic [127:0] body_mem [512];
  logic [2:1]   desc_pipe = '0;
  logic [127:0] desc_word [2:1];
  logic [2:1]   body_pipe = '0;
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

  // Expected beats as {marker, last, data}, with the byte count of each packet's last body beat
  logic [129:0] expected [$];
  int           expected_tail [$];
  logic [4:0]   number = '0;
  logic [9:0]   body_write = '0;
  logic [9:0]   free_expected [$];
  logic [9:0]   free_seen = '0;

  // Coverage: packets by byte count of the last beat, and by kind, pattern and length at each
  int           by_kind [17][8];
  int           by_pattern [17][6];
  int           single_beat [17];
  int           longer [17];

  localparam int PATTERNS = 6;

  function automatic logic [7:0] pattern_byte(input int pattern, input int index, input int bytes);
    case (pattern)
      0: return 8'h00;
      1: return 8'hFF;
      2: return 8'($urandom);
      3: return index[0] ? 8'hAA : 8'h55;
      4: return 8'(index);
      default: return (index == bytes - 1) ? 8'h80 : 8'h00;
    endcase
  endfunction

  task automatic add_template(input int bytes, input logic [2:0] kind, input int pattern, input int repeats);
    int           beats;
    logic [7:0]   payload [$];
    logic [127:0] beat;
    logic [9:0]   start;
    logic [15:0]  crc;
    logic [5:0]   tag;
    logic [7:0]   garbage;
    int           tail;

    beats = (bytes + 15) / 16;
    tail = bytes - 16 * (beats - 1);
    tag = 6'($urandom);
    while (8'(desc_tail - desc_head) >= 8'd128 || 10'(body_write - free_seen) > 10'(512 - beats)) begin
      @(negedge clk);
    end

    // Body, with garbage past the payload that the expander must not send or count
    garbage = ($urandom_range(0, 1) == 0) ? 8'hFF : 8'($urandom | 1);
    start = body_write;
    for (int k = 0; k < bytes; k++) begin
      payload.push_back(pattern_byte(pattern, k, bytes));
    end
    for (int b = 0; b < beats; b++) begin
      for (int k = 0; k < 16; k++) begin
        beat[8 * k +: 8] = (16 * b + k < bytes) ? payload[16 * b + k] : garbage;
      end
      body_mem[9'(body_write)] = beat;
      body_write = body_write + 10'd1;
    end
    free_expected.push_back(body_write);
    crc = crc16(payload);

    desc_mem[desc_tail[6:0]] = {46'd0, start, 8'(repeats), 45'd0, kind, tag, 10'(bytes - 1)};
    desc_tail = desc_tail + 8'd1;

    for (int play = 0; play <= repeats; play++) begin
      expected.push_back({1'b1, 1'b0, {4{marker_word(START_CODE, number)}}});
      expected.push_back({1'b0, 1'b0, {4{header_word({kind, tag, number, 10'(bytes - 1)})}}});
      for (int b = 0; b < beats; b++) begin
        for (int k = 0; k < 16; k++) begin
          beat[8 * k +: 8] = (16 * b + k < bytes) ? payload[16 * b + k] : 8'h00;
        end
        expected.push_back({1'b0, 1'b0, beat});
      end
      expected.push_back({1'b0, 1'b1, 112'd0, crc});
      expected_tail.push_back(tail);
      number++;
    end
    by_kind[tail][kind]++;
    by_pattern[tail][pattern]++;
    if (beats == 1) begin
      single_beat[tail]++;
    end else begin
      longer[tail]++;
    end
  endtask

  // Beats, checked in order
  int beats_seen = 0;
  int packets_seen = 0;
  bit in_packet = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (!rst) begin
      if (pkt_valid && pkt_ready) begin
        if (expected.size() == 0) begin
          fail($sformatf("beat %0d not expected: %h", beats_seen, pkt_data));
        end else begin
          if ({pkt_marker, pkt_last, pkt_data} !== expected[0]) begin
            fail($sformatf("beat %0d (last beat of %0d bytes): got %h, expected %h", beats_seen,
                           expected_tail[0], {pkt_marker, pkt_last, pkt_data}, expected[0]));
          end
          void'(expected.pop_front());
          if (pkt_last && expected_tail.size() != 0) begin
            void'(expected_tail.pop_front());
          end
        end
        beats_seen++;
        packets_seen += int'(pkt_last);
        in_packet <= !pkt_last;
      end
      if (in_packet && pkt_ready && !pkt_valid) begin
        fail($sformatf("bubble inside a packet after beat %0d", beats_seen));
      end
      if (pkt_valid && !exp_busy) begin
        fail("beat offered while exp_busy is low");
      end
    end
  end

  // Body release in order. A freed beat is overwritten a cycle later, as by the next host write.
  logic [9:0] free_delayed = '0;

  always @(posedge clk) begin
    free_delayed <= body_free;
    if (!rst && free_delayed != free_seen) begin
      if (free_expected.size() == 0 || free_delayed != free_expected[0]) begin
        fail($sformatf("body_free moved to %0d", free_delayed));
      end else begin
        void'(free_expected.pop_front());
      end
      for (logic [9:0] p = free_seen; p != free_delayed; p++) begin
        body_mem[9'(p)] = {4{32'hDEADBEEF}};
      end
      free_seen <= free_delayed;
    end
  end

  // Ready: always, five cycles in nine as the distributor takes beats, or at random
  int ready_mode = 0;
  int ready_phase = 0;

  always @(negedge clk) begin
    ready_phase = (ready_phase + 1) % 9;
    case (ready_mode)
      0: pkt_ready <= 1'b1;
      1: pkt_ready <= ready_phase < 5;
      2: pkt_ready <= $urandom_range(0, 99) < 30;
      default: pkt_ready <= $urandom_range(0, 99) < 80;
    endcase
  end

  task automatic wait_drained(input string name);
    int cycles;
    cycles = 0;
    while ((expected.size() != 0 || exp_busy) && cycles < 400000) begin
      @(negedge clk);
      cycles++;
    end
    if (expected.size() != 0) begin
      fail($sformatf("%s: %0d beats never came", name, expected.size()));
      expected.delete();
      expected_tail.delete();
    end
    $display("%s: %0d packets, %0d beats, cycle %0d", name, packets_seen, beats_seen, cycle);
  endtask

  // Body lengths at each byte count: one beat, two, three, the longest, and one at random
  function automatic int pick_bytes(input int tail, input int choice);
    case (choice % 5)
      0: return tail;
      1: return 16 + tail;
      2: return 32 + tail;
      3: return 16 * 63 + tail;
      default: return 16 * $urandom_range(3, 40) + tail;
    endcase
  endfunction

  int rate_beats = 0;
  int rate_cycles = 0;
  bit measuring = 1'b0;

  always @(posedge clk) begin
    if (measuring) begin
      rate_cycles++;
      rate_beats += int'(pkt_valid && pkt_ready);
    end
  end

  initial begin
    int seed;
    int choice;
    int misses;
    logic [7:0] check_string [$];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int tail = 0; tail <= 16; tail++) begin
      for (int kind = 0; kind < 8; kind++) begin
        by_kind[tail][kind] = 0;
      end
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        by_pattern[tail][pattern] = 0;
      end
      single_beat[tail] = 0;
      longer[tail] = 0;
    end
    check_string = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    if (crc16(check_string) != 16'h29B1) begin
      fail("reference CRC misses its check value");
    end

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (4) @(negedge clk);

    // Every byte count with every kind and pattern, in random order of byte count, under each ready
    choice = $urandom_range(0, 4);
    for (int mode = 0; mode < 4; mode++) begin
      int order [16];
      ready_mode = mode;
      foreach (order[i]) begin
        order[i] = i + 1;
      end
      order.shuffle();
      foreach (order[i]) begin
        for (int step = 0; step < 2 * 8 * PATTERNS / 4; step++) begin
          int combination;
          combination = (step * 4 + mode) % (8 * PATTERNS);
          add_template(pick_bytes(order[i], choice++), 3'(combination % 8), combination / 8,
                       $urandom_range(0, 2));
        end
      end
      wait_drained($sformatf("ready pattern %0d", mode));
    end

    // Short packets of mixed byte counts back to back: one beat a cycle with ready held high
    ready_mode = 0;
    for (int n = 0; n < 120; n++) begin
      add_template($urandom_range(1, 32), 3'($urandom), $urandom_range(0, PATTERNS - 1), 0);
    end
    repeat (30) @(negedge clk);
    measuring = 1'b1;
    repeat (300) @(negedge clk);
    measuring = 1'b0;
    if (rate_beats != rate_cycles) begin
      fail($sformatf("back to back: %0d beats in %0d cycles", rate_beats, rate_cycles));
    end
    wait_drained("back to back");

    misses = 0;
    for (int tail = 1; tail <= 16; tail++) begin
      for (int kind = 0; kind < 8; kind++) begin
        misses += int'(by_kind[tail][kind] == 0);
      end
      for (int pattern = 0; pattern < PATTERNS; pattern++) begin
        misses += int'(by_pattern[tail][pattern] == 0);
      end
      misses += int'(single_beat[tail] == 0) + int'(longer[tail] == 0);
    end
    if (misses != 0) begin
      fail($sformatf("%0d combinations of byte count, kind, pattern and length never sent", misses));
    end

    repeat (20) @(negedge clk);
    if (desc_head != desc_tail || body_free != body_write || exp_busy) begin
      fail($sformatf("not idle at the end: head %0d, tail %0d, free %0d, written %0d, busy %b", desc_head,
                     desc_tail, body_free, body_write, exp_busy));
    end
    $display("expander_crc_tb: %0d packets, %0d beats, %0d errors", packets_seen, beats_seen, errors);
    if (errors != 0) begin
      $fatal(1, "expander_crc_tb FAIL");
    end
    $display("expander_crc_tb PASS");
    $finish;
  end

endmodule
