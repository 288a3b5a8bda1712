// Deskew lane testbench: in_ready, output words and flushes against an occupancy model
`timescale 1ns / 1ps

module deskew_tb #(
  parameter int DESKEW_DEPTH = 25,
  parameter int LANE         = 0
);

  import tx_reference_pkg::*;

  // rx_check keeps five words of each lane, so the lane itself holds the rest of DESKEW_DEPTH + 3
  localparam int CREDITS = 5;
  localparam int STORE_DEPTH = DESKEW_DEPTH + 3 - CREDITS;

  localparam logic [1:0] TAG_DATA   = 2'd0;
  localparam logic [1:0] TAG_MARKER = 2'd1;
  localparam logic [1:0] TAG_LAST   = 2'd2;
  localparam logic [1:0] TAG_FINAL  = 2'd3;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic        in_ready;
  logic        flush = 1'b1;
  logic        credit = 1'b0;
  logic        out_valid;
  logic [33:0] out_word;
  logic [5:0]  out_arrivals;

  always #0.5 clk = !clk;

  deskew #(
    .LANE         (LANE),
    .DESKEW_DEPTH (DESKEW_DEPTH),
    .CREDITS      (CREDITS)
  ) dut (.*);

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic bit frame_marker(input logic [31:0] word);
    return word[31:5] == {START_CODE, 3'b000} || word[31:5] == {FEEDBACK_CODE, 3'b000};
  endfunction

  // Lane model
  // A flush may act in the cycle it is seen or one cycle later, so one model runs for each and the
  // lane must follow one of them for the whole run. The framing word counts as held whatever the
  // framing makes of it.
  typedef enum int {HUNT, HEADER, PAYLOAD, CRC, FEEDBACK} frame_t;

  class lane_model;
    int          latency;
    string       name;
    bit          live;
    string       first_miss;

    bit          ready;
    bit          out_valid;
    logic [33:0] out_word;
    logic [5:0]  arrivals;
    bit          framing_valid;
    logic [31:0] framing_data;
    frame_t      frame;
    int          remaining;
    logic [30:0] scrambler;
    logic [33:0] store [$];
    int          credits;
    bit          flush_before;

    // Coverage, by occupancy: [take][store write][store read], and flushes by [take]
    int          seen [STORE_DEPTH+1][2][2][2];
    int          flushed [STORE_DEPTH+1][2];

    function new(input int latency);
      this.latency = latency;
      name = (latency == 0) ? "flush in its own cycle" : "flush one cycle later";
      live = 1'b1;
      for (int level = 0; level <= STORE_DEPTH; level++) begin
        for (int t = 0; t < 8; t++) begin
          seen[level][t[2]][t[1]][t[0]] = 0;
        end
        flushed[level][0] = 0;
        flushed[level][1] = 0;
      end
      clear();
    endfunction

    function void clear();
      ready = 1'b0;
      out_valid = 1'b0;
      arrivals = '0;
      framing_valid = 1'b0;
      frame = HUNT;
      store.delete();
      credits = CREDITS;
      flush_before = 1'b1;
    endfunction

    function int occupancy();
      return store.size() + int'(framing_valid);
    endfunction

    function void step(input bit reset, input bit valid, input logic [31:0] data, input bit flush_port,
                       input bit credit_in);
      bit          flush_now;
      bit          take;
      bit          entry_valid;
      logic [33:0] entry;
      frame_t      frame_next;
      logic [31:0] plain;
      bit          store_read;
      bit          store_write;
      bit          send;
      bit          ready_next;
      int          level;

      flush_now = (latency == 0) ? flush_port : flush_before;
      if (reset) begin
        clear();
        flush_before = flush_port;
        return;
      end
      flush_before = flush_port;
      take = valid && ready;

      // Framing of the word taken last cycle
      entry_valid = 1'b0;
      entry = '0;
      frame_next = frame;
      if (framing_valid) begin
        case (frame)
          HUNT: begin
            if (frame_marker(framing_data)) begin
              entry_valid = 1'b1;
              entry = {TAG_MARKER, 20'd0, arrivals, framing_data[31:8] == FEEDBACK_CODE, framing_data[4:0]};
              frame_next = (framing_data[31:8] == FEEDBACK_CODE) ? FEEDBACK : HEADER;
              scrambler = scrambler_seed(LANE);
            end
          end
          HEADER: begin
            plain = scramble_word(scrambler, framing_data);
            if (live && header_word(plain[23:0]) != {2'b00, plain[29:0]}) begin
              live = 1'b0;
              first_miss = $sformatf("cycle %0d: the model cannot decode header word %h", cycle, plain);
            end
            entry_valid = 1'b1;
            entry = {TAG_DATA, 8'd0, plain[23:0]};
            remaining = int'(plain[9:4]);
            frame_next = PAYLOAD;
          end
          PAYLOAD: begin
            plain = scramble_word(scrambler, framing_data);
            entry_valid = 1'b1;
            entry = {(remaining == 0) ? TAG_FINAL : TAG_DATA, plain};
            if (remaining == 0) begin
              frame_next = CRC;
            end
            remaining--;
          end
          CRC: begin
            plain = scramble_word(scrambler, framing_data);
            entry_valid = 1'b1;
            entry = {TAG_LAST, plain};
            frame_next = HUNT;
          end
          default: begin
            entry_valid = 1'b1;
            entry = {TAG_LAST, framing_data};
            frame_next = HUNT;
          end
        endcase
      end

      // Store and credits
      store_read = !flush_now && credits != 0 && store.size() != 0;
      send = store_read || (!flush_now && credits != 0 && entry_valid);
      store_write = !flush_now && entry_valid && (store.size() != 0 || credits == 0);
      ready_next = flush_now || store.size() + int'(framing_valid) - int'(store_read) + int'(take) < STORE_DEPTH;

      level = occupancy();
      if (flush_now) begin
        flushed[level][take]++;
      end else begin
        seen[level][take][store_write][store_read]++;
      end

      out_valid = send;
      if (send) begin
        out_word = (store.size() != 0) ? store[0] : entry;
      end

      if (flush_now) begin
        store.delete();
        credits = CREDITS;
        frame = HUNT;
        framing_valid = 1'b0;
      end else begin
        if (store_read) begin
          void'(store.pop_front());
        end
        if (store_write) begin
          store.push_back(entry);
        end
        credits = credits - int'(send) + int'(credit_in);
        frame = frame_next;
        framing_valid = take;
      end
      if (take) begin
        framing_data = data;
        arrivals++;
      end
      ready = ready_next;
    endfunction

    function void compare(input bit ready_seen, input bit valid_seen, input logic [33:0] word_seen,
                          input logic [5:0] arrivals_seen);
      string miss;
      miss = "";
      if (ready_seen !== ready) begin
        miss = $sformatf("in_ready %b, expected %b at occupancy %0d", ready_seen, ready, occupancy());
      end else if (valid_seen !== out_valid) begin
        miss = $sformatf("out_valid %b, expected %b", valid_seen, out_valid);
      end else if (out_valid && word_seen !== out_word) begin
        miss = $sformatf("out_word %h, expected %h", word_seen, out_word);
      end else if (arrivals_seen !== arrivals) begin
        miss = $sformatf("out_arrivals %0d, expected %0d", arrivals_seen, arrivals);
      end
      if (live && miss != "") begin
        live = 1'b0;
        first_miss = $sformatf("cycle %0d: %s", cycle, miss);
      end
    endfunction

    // Bins that no run can reach are left out: a take needs room, a read a stored word, and a
    // write the framing word.
    function int coverage_misses();
      int misses;
      misses = 0;
      for (int level = 0; level <= STORE_DEPTH; level++) begin
        for (int t = 0; t < 8; t++) begin
          bit take_bin;
          bit write_bin;
          bit read_bin;
          take_bin = t[2];
          write_bin = t[1];
          read_bin = t[0];
          if ((take_bin && level == STORE_DEPTH) || level < int'(write_bin) + int'(read_bin)) begin
            continue;
          end
          if (seen[level][take_bin][write_bin][read_bin] == 0) begin
            $display("ERROR %s: occupancy %0d never seen with take %b, write %b, read %b", name, level,
                     take_bin, write_bin, read_bin);
            misses++;
          end
        end
        for (int t = 0; t < 2; t++) begin
          if (flushed[level][t] == 0 && !(t == 1 && level == STORE_DEPTH)) begin
            $display("ERROR %s: no flush at occupancy %0d with take %0d", name, level, t);
            misses++;
          end
        end
      end
      return misses;
    endfunction
  endclass

  lane_model models [2];

  function automatic bit any_live();
    return models[0].live || models[1].live;
  endfunction

  // Word stream: frames with idle words between them
  logic [31:0] stream [$];
  logic [4:0]  number = '0;

  function automatic logic [31:0] unmarked(input logic [30:0] state, input logic [31:0] word);
    logic [30:0] probe;
    logic [31:0] sent;
    probe = state;
    sent = scramble_word(probe, word);
    return frame_marker(sent) ? ~word : word;
  endfunction

  function automatic void add_frame();
    logic [30:0] state;
    logic [31:0] word;
    int          beats;
    logic [23:0] header;

    for (int i = $urandom_range(0, 3); i > 0; i--) begin
      word = $urandom;
      stream.push_back(frame_marker(word) ? ~word : word);
    end
    if ($urandom_range(0, 4) == 0) begin
      stream.push_back(marker_word(FEEDBACK_CODE, 5'($urandom)));
      stream.push_back({8'hFB, 8'h00, 8'($urandom), 6'd0, 2'($urandom)});
      return;
    end

    beats = ($urandom_range(0, 5) == 0) ? $urandom_range(1, 64) : $urandom_range(1, 6);
    header = {3'($urandom), 6'($urandom), number, 6'(beats - 1), 4'($urandom)};
    stream.push_back(marker_word(START_CODE, number));
    number++;
    state = scrambler_seed(LANE);
    stream.push_back(scramble_word(state, header_word(header)));
    for (int b = 0; b <= beats; b++) begin
      word = unmarked(state, (b == beats) ? {16'd0, 16'($urandom)} : $urandom);
      stream.push_back(scramble_word(state, word));
    end
  endfunction

  // Model step and stream position, at the edge the lane samples
  always @(posedge clk) begin
    if (!rst && in_valid && in_ready) begin
      void'(stream.pop_front());
    end
    foreach (models[m]) begin
      models[m].step(rst, in_valid, in_data, flush, credit);
    end
    cycle++;
  end

  // Checks between edges
  bit reported = 1'b0;

  always @(negedge clk) begin
    if (!rst) begin
      foreach (models[m]) begin
        models[m].compare(in_ready, out_valid, out_word, out_arrivals);
      end
      if (!any_live() && !reported) begin
        foreach (models[m]) begin
          fail($sformatf("%s: %s", models[m].name, models[m].first_miss));
        end
        reported = 1'b1;
      end
    end
  end

  // Stimulus, set between edges from the state of the models
  int  valid_percent = 50;
  int  credit_percent = 50;
  int  flush_left = 0;
  bit  [2:0] flush_history = '0;

  function automatic lane_model guide();
    return models[0].live ? models[0] : models[1];
  endfunction

  function automatic bit credit_allowed();
    if (flush || flush_history != '0) begin
      return 1'b0;
    end
    foreach (models[m]) begin
      if (models[m].live && models[m].credits >= CREDITS) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // No credit returns in or just after a flush, where the two models may disagree on the count
  task automatic drive(input bit want_valid, input bit want_credit, input bit want_flush);
    if (stream.size() < 4) begin
      add_frame();
    end
    in_valid = want_valid;
    in_data = stream[0];
    flush_history = {flush_history[1:0], flush};
    flush = want_flush;
    credit = want_credit && credit_allowed();
  endtask

  task automatic next_cycle();
    @(negedge clk);
  endtask

  task automatic random_cycle();
    bit want_flush;
    if (flush_left > 0) begin
      flush_left--;
      want_flush = 1'b1;
    end else begin
      want_flush = 1'b0;
    end
    drive(int'($urandom_range(0, 99)) < valid_percent, int'($urandom_range(0, 99)) < credit_percent, want_flush);
    next_cycle();
  endtask

  // Brings the occupancy to the level by holding credits back or returning them
  task automatic reach(input int level);
    int limit;
    limit = 0;
    while (guide().occupancy() != level && limit < 2000) begin
      if (guide().occupancy() < level) begin
        drive(1'b1, 1'b0, 1'b0);
      end else begin
        drive(1'b0, 1'b1, 1'b0);
      end
      next_cycle();
      limit++;
    end
    if (limit == 2000) begin
      fail($sformatf("occupancy %0d not reached", level));
    end
  endtask

  // A flush of one to three cycles while the lane holds the level, with or without a word offered
  // in its first two cycles. When the flush acts a cycle late the level can move first, so the
  // flush is tried again until the level is met.
  task automatic flush_at(input int level, input bit with_take);
    int length;
    int earlier;
    for (int attempt = 0; attempt < 10; attempt++) begin
      length = $urandom_range(1, 3);
      reach(level);
      earlier = guide().flushed[level][with_take];
      for (int i = 0; i <= length; i++) begin
        drive((i < 2) ? with_take : 1'($urandom_range(0, 1)), 1'b0, i < length);
        next_cycle();
      end
      drive(1'b0, 1'b0, 1'b0);
      next_cycle();
      if (guide().flushed[level][with_take] != earlier) begin
        break;
      end
    end
  endtask

  // Every level, first still and then with takes, writes and reads around it
  task automatic sweep(input int percent);
    for (int level = 0; level <= STORE_DEPTH; level++) begin
      reach(level);
      valid_percent = percent;
      credit_percent = percent;
      repeat (12) begin
        reach(level);
        random_cycle();
      end
      flush_at(level, 1'b0);
      flush_at(level, 1'b1);
    end
  endtask

  initial begin
    int seed;
    int misses;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    models[0] = new(0);
    models[1] = new(1);

    repeat (4) next_cycle();
    rst = 1'b0;
    repeat (3) next_cycle();
    drive(1'b0, 1'b0, 1'b0);
    next_cycle();

    for (int pass = 0; pass < 4; pass++) begin
      sweep(20 + 20 * pass);
      $display("sweep %0d: cycle %0d", pass, cycle);
    end

    // Random traffic with rare flushes
    for (int block = 0; block < 200; block++) begin
      valid_percent = $urandom_range(0, 10) * 10;
      credit_percent = $urandom_range(0, 10) * 10;
      repeat (150) begin
        if (flush_left == 0 && $urandom_range(0, 199) == 0) begin
          flush_left = $urandom_range(1, 3);
        end
        random_cycle();
      end
    end

    drive(1'b0, 1'b0, 1'b0);
    repeat (10) next_cycle();
    misses = 0;
    foreach (models[m]) begin
      if (models[m].live) begin
        $display("deskew_tb: the lane follows the model of a %s", models[m].name);
        misses += models[m].coverage_misses();
      end
    end
    if (!any_live() && !reported) begin
      fail("no model followed");
    end
    errors += misses;
    $display("deskew_tb: DESKEW_DEPTH %0d, lane %0d, %0d cycles, %0d errors", DESKEW_DEPTH, LANE, cycle, errors);
    if (errors != 0) begin
      $fatal(1, "deskew_tb FAIL");
    end
    $display("deskew_tb PASS");
    $finish;
  end

endmodule
