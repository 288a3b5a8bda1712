// Receive path testbench: four deskew lanes and rx_check against a lane model from the specification
module rx_check_tb #(
  parameter int DESKEW_DEPTH = 16
);

  localparam int QUEUE_DEPTH = 5;

  // Eight words in the elastic buffer and two in its read registers
  localparam int ELASTIC_LIMIT = 10;

  localparam logic [23:0] CODE_START    = 24'h5CB5E1;
  localparam logic [23:0] CODE_TRAIN    = 24'h5C7A2D;
  localparam logic [23:0] CODE_FEEDBACK = 24'h5CFB33;
  localparam logic [23:0] CODE_ALIGN    = 24'h5CA1C6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic reset_pulse = 1'b0;
  logic core_rst;
  logic cfg_train_mode = 1'b1;

  assign core_rst = rst || reset_pulse;

  always #0.444 clk = ~clk;

  // Device under test
  `include "rx_check_ports.svh"

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR %s", message);
  endfunction

  // Reference functions, written from the specification
  function automatic logic [15:0] crc16(input byte unsigned data [$]);
    // verilator no_inline_task
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (data[i]) begin
      crc = crc ^ {data[i], 8'h00};
      for (int b = 0; b < 8; b++) begin
        crc = crc[15] ? ((crc << 1) ^ 16'h1021) : (crc << 1);
      end
    end
    return crc;
  endfunction

  function automatic logic [29:0] ecc_encode(input logic [23:0] header);
    // verilator no_inline_task
    logic [5:0] check;
    int         j;
    check = '0;
    j = 0;
    for (int position = 3; position < 30; position++) begin
      if (position != 4 && position != 8 && position != 16) begin
        if (header[j]) begin
          check[4:0] = check[4:0] ^ 5'(position);
        end
        j++;
      end
    end
    check[5] = ^{header, check[4:0]};
    return {check[5], check[4:0], header};
  endfunction

  function automatic int ones(input logic [29:0] value);
    // verilator no_inline_task
    int count;
    count = 0;
    for (int i = 0; i < 30; i++) begin
      count += int'(value[i]);
    end
    return count;
  endfunction

  // Lane model: words per lane, with the beat index of each word
  logic [31:0] tx_words [4][$];
  logic [30:0] tx_scrambler [4];
  int          ready_at [4][$];
  int          appear_at [4][$];

  logic [63:0] expected_records [$];
  logic [127:0] expected_feedback [$];
  int          expected_feedback_beat [$];
  int          expected_good;
  int          expected_bad;

  function automatic void reseed(input int lane);
    tx_scrambler[lane] = {4'(lane + 1), 27'h5A5A5A5};
  endfunction

  function automatic logic [31:0] scrambler_key(input logic [30:0] state);
    // verilator no_inline_task
    logic [31:0] key;
    logic [30:0] s;
    s = state;
    for (int i = 0; i < 32; i++) begin
      key[i] = s[30] ^ s[27];
      s = {s[29:0], key[i]};
    end
    return key;
  endfunction

  function automatic logic [31:0] scramble(input int lane, input logic [31:0] word);
    logic [31:0] key;
    key = scrambler_key(tx_scrambler[lane]);
    for (int i = 0; i < 31; i++) begin
      tx_scrambler[lane][i] = key[31 - i];
    end
    return word ^ key;
  endfunction

  function automatic logic [31:0] marker(input logic [23:0] code, input logic [4:0] number);
    // verilator no_inline_task
    return {code, 3'b000, number};
  endfunction

  function automatic bit is_marker(input logic [31:0] word);
    // verilator no_inline_task
    return word[31:5] == {CODE_START, 3'b000} || word[31:5] == {CODE_TRAIN, 3'b000}
        || word[31:5] == {CODE_FEEDBACK, 3'b000} || word[31:5] == {CODE_ALIGN, 3'b000};
  endfunction

  function automatic void idle_beat();
    logic [31:0] word;
    for (int lane = 0; lane < 4; lane++) begin
      word = scramble(lane, 32'd0);
      if (is_marker(word)) begin
        word = marker(CODE_ALIGN, 5'd0);
        reseed(lane);
      end
      tx_words[lane].push_back(word);
    end
  endfunction

  function automatic void idles(input int count);
    for (int i = 0; i < count; i++) begin
      idle_beat();
    end
  endfunction

  // Errors to put into the next packet
  logic [23:0] inject_code [4];
  logic [4:0]  inject_number [4];
  logic [29:0] inject_header_flip [4];
  logic [9:0]  inject_length [4];
  bit          inject_length_on [4];
  bit          inject_header_number;
  int          inject_payload_byte;
  bit          inject_pad;
  logic [15:0] inject_crc_flip;

  function automatic void clear_injections();
    for (int lane = 0; lane < 4; lane++) begin
      inject_code[lane] = CODE_START;
      inject_number[lane] = 5'd0;
      inject_header_flip[lane] = '0;
      inject_length[lane] = '0;
      inject_length_on[lane] = 1'b0;
    end
    inject_header_number = 1'b0;
    inject_payload_byte = -1;
    inject_pad = 1'b0;
    inject_crc_flip = '0;
  endfunction

  // A packet on all four lanes, and its expected report when the lanes stay aligned
  function automatic void packet(input logic [4:0] number, input int bytes, input logic [5:0] tag,
                                 input logic [2:0] kind, input bit reported);
    byte unsigned payload [$];
    logic [23:0]  header [4];
    logic [23:0]  decoded [4];
    logic [3:0]   corrected;
    logic [3:0]   uncorrectable;
    logic [15:0]  crc;
    int           beats;
    bit           headers_good;
    bit           crc_good;
    logic [31:0]  word;
    logic [4:0]   header_number;

    beats = (bytes + 15) / 16;
    for (int i = 0; i < bytes; i++) begin
      payload.push_back(8'($urandom));
    end
    crc = crc16(payload);

    header_number = inject_header_number ? number + 5'd1 : number;
    for (int lane = 0; lane < 4; lane++) begin
      header[lane] = {kind, tag, header_number, inject_length_on[lane] ? inject_length[lane] : 10'(bytes - 1)};
    end

    for (int lane = 0; lane < 4; lane++) begin
      tx_words[lane].push_back(marker(inject_code[lane], number + inject_number[lane]));
      reseed(lane);
      tx_words[lane].push_back(scramble(lane, {2'b00, ecc_encode(header[lane]) ^ inject_header_flip[lane]}));
    end

    for (int b = 0; b < beats; b++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 4; k++) begin
          int index;
          index = 16 * b + 4 * lane + k;
          if (index < bytes) begin
            word[8*k +: 8] = payload[index];
            if (index == inject_payload_byte) begin
              word[8*k +: 8] = word[8*k +: 8] ^ 8'h10;
            end
          end else begin
            word[8*k +: 8] = inject_pad ? 8'hA5 : 8'h00;
          end
        end
        tx_words[lane].push_back(scramble(lane, word));
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      word = (lane == 0) ? {16'd0, crc ^ inject_crc_flip} : 32'd0;
      tx_words[lane].push_back(scramble(lane, word));
    end

    // Expected report
    for (int lane = 0; lane < 4; lane++) begin
      corrected[lane] = ones(inject_header_flip[lane]) == 1;
      uncorrectable[lane] = ones(inject_header_flip[lane]) == 2;
      decoded[lane] = uncorrectable[lane] ? header[lane] ^ inject_header_flip[lane][23:0] : header[lane];
    end
    headers_good = uncorrectable == 4'd0 && decoded[1] == decoded[0] && decoded[2] == decoded[0]
                   && decoded[3] == decoded[0] && decoded[0][14:10] == number;
    crc_good = inject_payload_byte < 0 && inject_crc_flip == 16'd0;

    if (reported) begin
      expected_records.push_back({4'd2, number, decoded[0][23:15], decoded[0][9:0], crc_good, headers_good,
                                  corrected, uncorrectable, 26'd0});
      if (crc_good && headers_good) begin
        expected_good++;
      end else begin
        expected_bad++;
      end
    end
    clear_injections();
  endfunction

  function automatic void feedback(input logic [4:0] number, input logic [3:0] broken);
    logic [127:0] words;
    for (int lane = 0; lane < 4; lane++) begin
      tx_words[lane].push_back(marker(CODE_FEEDBACK, number));
      reseed(lane);
      words[32*lane +: 32] = {broken[lane] ? 8'hFA : 8'hFB, 8'h00, 8'($urandom), 6'd0, 2'($urandom)};
      tx_words[lane].push_back(words[32*lane +: 32]);
    end
    if (broken != 4'd0) begin
      expected_bad++;
    end else if (cfg_train_mode) begin
      expected_feedback.push_back(words);
      expected_feedback_beat.push_back(tx_words[0].size() - 1);
    end
  endfunction

  function automatic void training(input logic [4:0] number, input int length);
    for (int lane = 0; lane < 4; lane++) begin
      tx_words[lane].push_back(marker(CODE_TRAIN, number));
      reseed(lane);
      for (int i = 0; i < length; i++) begin
        tx_words[lane].push_back({8'h20, 24'($urandom)});
      end
    end
  endfunction

  function automatic void expect_event(input logic [3:0] cause, input logic [3:0] lanes, input logic [3:0] overflow);
    expected_records.push_back({4'd3, cause, lanes, overflow, 48'd0});
  endfunction

  // Delivery at the lane rate: 1.6 ns words against a 0.888 ns core clock, two cycles of
  // synchronizer delay after the first core edge, at random a third when the word lands within
  // 40 ps of that edge, and the lane's skew in words.
  int  cycle = 0;
  int  position [4];
  int  skew [4];
  int  phase [4];
  int  down_from [4];
  int  down_to [4];
  bit  overflow_flag [4];
  int  backlog_max [4];
  bit  running = 1'b0;
  bit  metastable = 1'b1;

  function automatic void schedule(input int start);
    int previous;
    int at;
    int time_ps;
    for (int lane = 0; lane < 4; lane++) begin
      previous = 0;
      ready_at[lane].delete();
      appear_at[lane].delete();
      for (int w = 0; w < tx_words[lane].size(); w++) begin
        time_ps = (w + skew[lane]) * 1600 + phase[lane];
        at = start + (time_ps + 887) / 888 + 2;
        if (metastable && (time_ps + 887) % 888 < 40) begin
          at += int'($urandom_range(0, 1));
        end
        if (at < previous) begin
          at = previous;
        end
        previous = at;
        ready_at[lane].push_back(at);
        appear_at[lane].push_back(-1);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 4; lane++) begin
      int p;
      int arrived;
      p = position[lane];
      if (lane_valid[lane] && lane_ready[lane]) begin
        p++;
      end
      if (running && cycle + 1 >= down_from[lane] && cycle + 1 < down_to[lane]) begin
        while (p < ready_at[lane].size() && ready_at[lane][p] <= cycle + 1) begin
          p++;
        end
        lane_valid[lane] <= 1'b0;
        lane_down[lane] <= 1'b1;
        lane_overflow[lane] <= overflow_flag[lane] && cycle + 1 > down_from[lane];
      end else begin
        lane_down[lane] <= 1'b0;
        lane_overflow[lane] <= 1'b0;
        if (running && p < ready_at[lane].size() && ready_at[lane][p] <= cycle + 1) begin
          lane_valid[lane] <= 1'b1;
          lane_data[lane] <= tx_words[lane][p];
          if (appear_at[lane][p] < 0) begin
            appear_at[lane][p] = cycle + 1;
          end
        end else begin
          lane_valid[lane] <= 1'b0;
        end
      end
      position[lane] = p;
      arrived = 0;
      while (running && p + arrived < ready_at[lane].size() && ready_at[lane][p + arrived] <= cycle) begin
        arrived++;
      end
      if (arrived > backlog_max[lane]) begin
        backlog_max[lane] = arrived;
      end
    end
  end

  // Monitors
  logic [63:0]  got_records [$];
  int           got_record_cycle [$];
  logic [127:0] got_feedback [$];
  int           got_feedback_cycle [$];
  int           got_good;
  int           got_bad;
  int           got_events;

  always @(posedge clk) begin
    if (!core_rst) begin
      if (rx_rec_valid) begin
        got_records.push_back(rx_rec_data);
        got_record_cycle.push_back(cycle);
        if (rx_rec_data[63:60] == 4'd3 && !lane_event) begin
          fail("lane event record without its counter pulse");
        end
      end
      if (lane_event && !(rx_rec_valid && rx_rec_data[63:60] == 4'd3 && rx_rec_data[55:52] == lane_event_mask)) begin
        fail("lane event pulse without a matching record");
      end
      if (fb_valid) begin
        got_feedback.push_back(fb_words);
        got_feedback_cycle.push_back(cycle);
      end
      got_good += int'(rx_good);
      got_bad += int'(rx_bad);
      got_events += int'(lane_event);
    end
  end

  // Released beats, counted on the credit returned to lane 0
  int released;
  int released_first;
  int released_last;

  always @(posedge clk) begin
    if (!core_rst && dsk_credit[0]) begin
      if (released == 0) begin
        released_first = cycle;
      end
      released++;
      released_last = cycle;
    end
  end

  // Test control
  int worst_latency;

  task automatic begin_test(input int skew_limit);
    rst = 1'b1;
    running = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      tx_words[lane].delete();
      reseed(lane);
      position[lane] = 0;
      skew[lane] = int'($urandom_range(0, skew_limit));
      phase[lane] = int'($urandom_range(0, 1599));
      down_from[lane] = 0;
      down_to[lane] = 0;
      overflow_flag[lane] = 1'b0;
      backlog_max[lane] = 0;
    end
    lane_valid = '0;
    lane_down = '0;
    lane_overflow = '0;
    expected_records.delete();
    expected_feedback.delete();
    expected_feedback_beat.delete();
    expected_good = 0;
    expected_bad = 0;
    clear_injections();
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    got_records.delete();
    got_record_cycle.delete();
    got_feedback.delete();
    got_feedback_cycle.delete();
    got_good = 0;
    got_bad = 0;
    got_events = 0;
    released = 0;
    idles(4);
  endtask

  task automatic run_traffic(input string name, input bit check_backlog);
    int last;
    idles(3 * DESKEW_DEPTH);
    schedule(cycle + 4);
    running = 1'b1;
    last = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (ready_at[lane][ready_at[lane].size() - 1] > last) begin
        last = ready_at[lane][ready_at[lane].size() - 1];
      end
    end
    while (cycle < last + 40) begin
      @(posedge clk);
    end
    running = 1'b0;
    $display("%s: %0d words per lane, %0d records, %0d feedback frames, largest backlog %0d %0d %0d %0d",
             name, tx_words[0].size(), got_records.size(), got_feedback.size(),
             backlog_max[0], backlog_max[1], backlog_max[2], backlog_max[3]);
    if (check_backlog) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (backlog_max[lane] > ELASTIC_LIMIT) begin
          fail($sformatf("%s: lane %0d backlog of %0d words would overflow the elastic buffer", name, lane, backlog_max[lane]));
        end
      end
    end
  endtask

  task automatic check_records(input string name);
    if (got_records.size() != expected_records.size()) begin
      fail($sformatf("%s: %0d records, expected %0d", name, got_records.size(), expected_records.size()));
    end
    for (int i = 0; i < got_records.size() && i < expected_records.size(); i++) begin
      if (got_records[i] !== expected_records[i]) begin
        fail($sformatf("%s: record %0d is %h, expected %h", name, i, got_records[i], expected_records[i]));
      end
    end
    if (got_good != expected_good || got_bad != expected_bad) begin
      fail($sformatf("%s: %0d good and %0d bad pulses, expected %0d and %0d", name, got_good, got_bad,
                     expected_good, expected_bad));
    end
  endtask

  task automatic check_feedback(input string name);
    int latency;
    int appear;
    if (got_feedback.size() != expected_feedback.size()) begin
      fail($sformatf("%s: %0d feedback frames, expected %0d", name, got_feedback.size(), expected_feedback.size()));
    end
    for (int i = 0; i < got_feedback.size() && i < expected_feedback.size(); i++) begin
      if (got_feedback[i] !== expected_feedback[i]) begin
        fail($sformatf("%s: feedback %0d is %h, expected %h", name, i, got_feedback[i], expected_feedback[i]));
      end
      appear = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (appear_at[lane][expected_feedback_beat[i]] > appear) begin
          appear = appear_at[lane][expected_feedback_beat[i]];
        end
      end
      latency = got_feedback_cycle[i] - appear;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      if (latency > 5) begin
        fail($sformatf("%s: feedback %0d took %0d cycles", name, i, latency));
      end
    end
  endtask

  // Tests
  logic [4:0] number;

  // Packets only, back to back, to measure the release rate against the lane rate
  task automatic test_sustained();
    int cycles;
    begin_test(DESKEW_DEPTH - 1);
    number = 5'd0;
    for (int i = 0; i < 300; i++) begin
      packet(number++, int'($urandom_range(1, 64)), 6'($urandom), 3'($urandom), 1'b1);
    end
    run_traffic("sustained", 1'b1);
    check_records("sustained");
    cycles = released_last - released_first + 1;
    $display("sustained: %0d beats released in %0d cycles, %.3f per 9 cycles", released, cycles, 9.0 * released / cycles);
    if (9.0 * released / cycles < 4.95) begin
      fail("sustained: release rate below the lane rate");
    end
  endtask

  // Skews stay below DESKEW_DEPTH words, because the lane phases add up to a word more.
  task automatic test_traffic(input string name, input int count, input int max_bytes, input int max_gap);
    begin_test(DESKEW_DEPTH - 1);
    number = 5'($urandom);
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(0, 9))
        0: feedback(5'($urandom), 4'd0);
        1: training(5'($urandom), int'($urandom_range(1, 12)));
        default: begin
          packet(number, int'($urandom_range(1, max_bytes)), 6'($urandom), 3'($urandom), 1'b1);
          number++;
        end
      endcase
      idles(int'($urandom_range(0, max_gap)));
    end
    run_traffic(name, 1'b1);
    check_records(name);
    check_feedback(name);
  endtask

  task automatic test_errors();
    int bytes;
    begin_test(DESKEW_DEPTH - 1);
    number = 5'($urandom);
    for (int i = 0; i < 40; i++) begin
      bytes = int'($urandom_range(1, 100));
      case (i % 8)
        0: inject_header_flip[$urandom_range(0, 3)] = 30'd1 << $urandom_range(0, 29);
        1: begin
          inject_header_flip[0] = 30'd1 << $urandom_range(0, 29);
          inject_header_flip[2] = 30'd1 << $urandom_range(0, 29);
          inject_header_flip[3] = 30'd1 << $urandom_range(0, 29);
        end
        2: inject_header_flip[$urandom_range(0, 3)] = 30'b11 << $urandom_range(15, 19);
        3: inject_header_number = 1'b1;
        4: inject_payload_byte = int'($urandom_range(0, bytes - 1));
        5: inject_crc_flip = 16'd1 << $urandom_range(0, 15);
        6: begin
          bytes = 16 * int'($urandom_range(0, 5)) + int'($urandom_range(1, 15));
          inject_pad = 1'b1;
        end
        default: begin
          inject_header_flip[1] = 30'd1 << 29;
          inject_header_flip[2] = 30'd1 << 24;
        end
      endcase
      packet(number, bytes, 6'($urandom), 3'($urandom), 1'b1);
      number++;
      idles(int'($urandom_range(0, 2)));
      if (i % 5 == 0) begin
        feedback(5'($urandom), 4'd1 << $urandom_range(0, 3));
      end
    end
    run_traffic("errors", 1'b1);
    check_records("errors");
    check_feedback("errors");
  endtask

  // Each event is followed by a gap long enough for a clean hunt, after which packets must be good.
  task automatic test_events();
    int long_bytes;
    begin_test(4);
    long_bytes = 16 * (DESKEW_DEPTH + 16);
    number = 5'd3;

    packet(number++, 40, 6'd1, 3'd1, 1'b1);
    idles(2);
    inject_code[2] = 24'h5CB5E0;
    packet(number++, long_bytes, 6'd2, 3'd2, 1'b0);
    expect_event(4'd1, 4'b0100, 4'd0);
    idles(2 * DESKEW_DEPTH);
    packet(number++, 20, 6'd3, 3'd3, 1'b1);
    idles(1);

    inject_number[0] = 5'd1;
    packet(number++, long_bytes, 6'd4, 3'd4, 1'b0);
    expect_event(4'd2, 4'b1111, 4'd0);
    idles(2 * DESKEW_DEPTH);
    packet(number++, 30, 6'd5, 3'd5, 1'b1);

    inject_number[1] = 5'd2;
    inject_number[3] = 5'd2;
    packet(number++, long_bytes, 6'd6, 3'd6, 1'b0);
    expect_event(4'd2, 4'b1010, 4'd0);
    idles(2 * DESKEW_DEPTH);
    packet(number++, 64, 6'd7, 3'd7, 1'b1);

    inject_code[2] = CODE_FEEDBACK;
    packet(number++, long_bytes, 6'd8, 3'd0, 1'b0);
    expect_event(4'd2, 4'b0100, 4'd0);
    idles(2 * DESKEW_DEPTH);
    packet(number++, 16, 6'd9, 3'd1, 1'b1);

    inject_length_on[1] = 1'b1;
    inject_length[1] = 10'(long_bytes / 2 - 1);
    packet(number++, long_bytes, 6'd10, 3'd2, 1'b0);
    expect_event(4'd2, 4'b0010, 4'd0);
    idles(long_bytes / 32 + 2 * DESKEW_DEPTH);
    packet(number++, 17, 6'd11, 3'd3, 1'b1);
    idles(3);
    feedback(5'd7, 4'd0);

    run_traffic("events", 1'b0);
    check_records("events");
    check_feedback("events");
  endtask

  task automatic test_lane_down();
    int mark [3];
    int start;
    logic [63:0] reports [$];
    begin_test(0);
    number = 5'd20;
    for (int i = 0; i < 11; i++) begin
      if (i % 3 == 2) begin
        mark[i / 3] = tx_words[0].size();
      end
      packet(number++, 200, 6'(i), 3'd1, i % 3 != 2);
      idles((i % 3 == 2) ? 6 * DESKEW_DEPTH : 1);
    end

    // Lanes go down in the middle of packets 2, 5 and 8; lanes 0 and 3 within two cycles.
    start = cycle + 4 + 2;
    down_from[1] = start + mark[0] * 1600 / 888 + 8;
    down_to[1] = down_from[1] + 40;
    down_from[2] = start + mark[1] * 1600 / 888 + 8;
    down_to[2] = down_from[2] + 30;
    overflow_flag[2] = 1'b1;
    down_from[0] = start + mark[2] * 1600 / 888 + 8;
    down_to[0] = down_from[0] + 50;
    down_from[3] = down_from[0] + 2;
    down_to[3] = down_from[0] + 40;
    run_traffic("lane down", 1'b0);

    if (got_events != 3) begin
      fail($sformatf("lane down: %0d lane events, expected 3", got_events));
    end
    check_down_event(4'b0010, 4'b0000);
    check_down_event(4'b0100, 4'b0100);
    check_down_event(4'b1001, 4'b0000);
    foreach (got_records[i]) begin
      if (got_records[i][63:60] == 4'd2) begin
        reports.push_back(got_records[i]);
      end
    end
    got_records = reports;
    check_records("lane down");
  endtask

  function automatic void check_down_event(input logic [3:0] lanes, input logic [3:0] overflow);
    bit found;
    found = 1'b0;
    foreach (got_records[i]) begin
      if (got_records[i] == {4'd3, 4'd3, lanes, overflow, 48'd0}) begin
        found = 1'b1;
      end
    end
    if (!found) begin
      fail($sformatf("lane down: no event for lanes %b with overflow %b", lanes, overflow));
    end
  endfunction

  // Skew of exactly DESKEW_DEPTH words must pass; a word more must be lost. The synchronizers
  // resolve in a fixed cycle here, since one that resolves a cycle late on the last lane moves
  // the boundary by that cycle.
  task automatic test_window(input int extra);
    string name;
    int    lost;
    name = $sformatf("window %0d", DESKEW_DEPTH + extra);
    begin_test(0);
    skew[3] = DESKEW_DEPTH + extra;
    for (int lane = 1; lane < 4; lane++) begin
      phase[lane] = phase[0];
    end
    number = 5'd0;
    for (int i = 0; i < 12; i++) begin
      packet(number++, int'($urandom_range(1, 300)), 6'd0, 3'd0, 1'b1);
      idles(int'($urandom_range(0, 2)));
    end
    metastable = 1'b0;
    run_traffic(name, extra == 0);
    metastable = 1'b1;
    if (extra == 0) begin
      check_records(name);
    end else begin
      lost = 0;
      foreach (got_records[i]) begin
        if (got_records[i][63:60] == 4'd2) begin
          fail($sformatf("%s: a packet was received", name));
        end
        if (got_records[i][63:56] == 8'h31 && got_records[i][55:52] == 4'b1000) begin
          lost++;
        end
      end
      if (lost == 0) begin
        fail($sformatf("%s: no lost event for lane 3", name));
      end
    end
  endtask

  // A core reset in the middle of a packet, with the lanes down until their buffers restart
  int reset_at_cycle = -1;

  always @(posedge clk) begin
    reset_pulse <= reset_at_cycle >= 0 && cycle + 1 >= reset_at_cycle && cycle + 1 < reset_at_cycle + 4;
  end

  task automatic test_core_reset();
    int mark;
    int start;
    int reset_at;
    logic [63:0] reports [$];
    begin_test(2);
    number = 5'd11;
    for (int i = 0; i < 6; i++) begin
      if (i == 2) begin
        mark = tx_words[0].size();
      end
      packet(number++, 150, 6'(i), 3'd2, i > 2);
      idles((i == 2) ? 6 * DESKEW_DEPTH : 2);
    end
    start = cycle + 4 + 2;
    reset_at = start + mark * 1600 / 888 + 12;
    for (int lane = 0; lane < 4; lane++) begin
      down_from[lane] = reset_at;
      down_to[lane] = reset_at + 12 + lane;
    end
    reset_at_cycle = reset_at;
    run_traffic("core reset", 1'b0);
    reset_at_cycle = -1;
    foreach (got_records[i]) begin
      if (got_record_cycle[i] > reset_at) begin
        reports.push_back(got_records[i]);
      end
    end
    got_records = reports;
    expected_good = 3;
    got_good = 0;
    foreach (got_records[i]) begin
      got_good += int'(got_records[i][63:60] == 4'd2 && got_records[i][35:34] == 2'b11);
    end
    check_records("core reset");
  endtask

  // A hunt after a lane goes down, with that lane ten words late or early (fewer at small depths)
  // and twenty-word packets back to back. Every packet whose marker reaches the lanes 300 ns after the lane is up again
  // must be reported.
  task automatic test_hunt(input bit late);
    string name;
    int    lane;
    int    lag;
    int    start;
    int    recovered;
    int    mark [$];
    logic [63:0] expected [$];
    logic [63:0] reports [$];
    name = late ? "hunt, lane late" : "hunt, lane early";
    lag = (DESKEW_DEPTH > 12) ? 10 : DESKEW_DEPTH - 2;
    begin_test(0);
    lane = int'($urandom_range(0, 3));
    for (int other = 0; other < 4; other++) begin
      skew[other] = ((other == lane) == late) ? lag : 0;
    end
    number = 5'($urandom);
    for (int i = 0; i < 40; i++) begin
      mark.push_back(tx_words[0].size());
      packet(number++, 272, 6'(i), 3'd5, 1'b1);
    end
    start = cycle + 4 + 2;
    down_from[lane] = start + mark[8] * 1600 / 888 + int'($urandom_range(0, 36));
    down_to[lane] = down_from[lane] + 20;
    recovered = down_to[lane] + 338 + 10 * 1600 / 888;
    run_traffic(name, 1'b1);
    foreach (mark[i]) begin
      if (start + mark[i] * 1600 / 888 > recovered) begin
        expected.push_back(expected_records[i]);
      end
    end
    foreach (got_records[i]) begin
      if (got_records[i][63:60] == 4'd2) begin
        reports.push_back(got_records[i]);
      end
    end
    if (reports.size() < expected.size()) begin
      fail($sformatf("%s: %0d reports, the last %0d packets are expected", name, reports.size(), expected.size()));
    end else begin
      for (int i = 0; i < expected.size(); i++) begin
        if (reports[reports.size() - expected.size() + i] != expected[i]) begin
          fail($sformatf("%s: report %h, expected %h", name, reports[reports.size() - expected.size() + i], expected[i]));
        end
      end
    end
  endtask

  task automatic test_modes();
    begin_test(DESKEW_DEPTH - 1);
    cfg_train_mode = 1'b0;
    feedback(5'd1, 4'd0);
    idles(2);
    feedback(5'd2, 4'd8);
    idles(2);
    packet(5'd9, 33, 6'd1, 3'd1, 1'b1);
    run_traffic("modes", 1'b1);
    check_records("modes");
    check_feedback("modes");
    cfg_train_mode = 1'b1;
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    worst_latency = 0;
    for (int lane = 0; lane < 4; lane++) begin
      down_from[lane] = 0;
      down_to[lane] = 0;
      position[lane] = 0;
    end

    if (crc16('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) != 16'h29B1) begin
      fail("reference CRC check value");
    end

    test_sustained();
    test_traffic("short frames back to back", 150, 24, 0);
    test_traffic("mixed traffic", 80, 400, 3);
    test_traffic("long packets", 6, 1024, 1);
    test_errors();
    test_events();
    test_lane_down();
    test_window(0);
    test_window(1);
    test_core_reset();
    test_hunt(1'b1);
    test_hunt(1'b0);
    test_modes();

    $display("rx_check_tb: DESKEW_DEPTH %0d, worst feedback latency %0d cycles", DESKEW_DEPTH, worst_latency);
    if (errors != 0) begin
      $fatal(1, "rx_check_tb FAIL: %0d errors", errors);
    end
    $display("rx_check_tb PASS");
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "rx_check_tb FAIL: watchdog");
  end

endmodule
