// Receive check testbench for the CRC padding of every packet length, through four deskew lanes
`timescale 1ns / 1ps

module rx_pad_tb #(
  parameter int DESKEW_DEPTH = 25
);

  import tx_reference_pkg::*;

  localparam int QUEUE_DEPTH = 5;

  // Cycles from the last lane taking a packet's CRC word to its report: eight in release 1.4, and
  // one more once the padding steps take a cycle each
  localparam int REPORT_LATENCY = 9;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic core_rst;
  logic cfg_train_mode = 1'b0;

  // The lanes and rx_check take the bench reset as it is, and stay out of training mode
  assign core_rst = rst;

  always #0.5 clk = !clk;

  `include "rx_check_ports.svh"

  int errors = 0;
  int cycle = 0;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // Lane words as the device sends them
  logic [31:0] words [4][$];
  logic [30:0] scrambler [4];

  function automatic void reseed(input int lane);
    scrambler[lane] = scrambler_seed(lane);
  endfunction

  function automatic void idles(input int count);
    logic [31:0] word;
    repeat (count) begin
      for (int lane = 0; lane < 4; lane++) begin
        word = scramble_word(scrambler[lane], 32'd0);
        if (is_marker_word(word)) begin
          word = marker_word(ALIGN_CODE, 5'd0);
          reseed(lane);
        end
        words[lane].push_back(word);
      end
    end
  endfunction

  // Expected records, with the word index of each report's CRC beat (-1 for events)
  logic [63:0] expected [$];
  int          expected_crc [$];
  int          expected_good;
  int          expected_bad;

  typedef enum int {CLEAN, DATA_BIT, CRC_BIT, LAST_BIT, PAD_BYTES} fault_t;

  int          sent [16][5];

  // A packet on all four lanes. The report's CRC verdict is worked out from the bytes as they are
  // received, and a lane may carry the next marker number to force a mismatch.
  function automatic void packet(input logic [4:0] number, input int bytes, input fault_t fault,
                                 input int wrong_lane, input bit reported);
    logic [7:0]  payload [$];
    logic [7:0]  received [$];
    logic [15:0] crc;
    logic [23:0] header;
    logic [31:0] word;
    logic [2:0]  kind;
    logic [5:0]  tag;
    int          beats;
    int          position;
    int          pad;
    bit          crc_good;

    beats = (bytes + 15) / 16;
    pad = 16 * beats - bytes;
    kind = 3'($urandom);
    tag = 6'($urandom);
    header = {kind, tag, number, 10'(bytes - 1)};
    for (int k = 0; k < bytes; k++) begin
      payload.push_back(8'($urandom));
    end
    crc = crc16(payload);
    received = payload;
    case (fault)
      DATA_BIT: begin
        position = $urandom_range(0, bytes - 1);
        received[position] ^= 8'd1 << $urandom_range(0, 7);
      end
      LAST_BIT: received[bytes - 1] ^= 8'd1 << $urandom_range(0, 7);
      CRC_BIT: crc ^= 16'd1 << $urandom_range(0, 15);
      default: ;
    endcase

    for (int lane = 0; lane < 4; lane++) begin
      words[lane].push_back(marker_word(START_CODE, (lane == wrong_lane) ? number + 5'd1 : number));
      reseed(lane);
      words[lane].push_back(scramble_word(scrambler[lane], header_word(header)));
    end
    for (int b = 0; b < beats; b++) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int k = 0; k < 4; k++) begin
          position = 16 * b + 4 * lane + k;
          if (position < bytes) begin
            word[8 * k +: 8] = received[position];
          end else begin
            word[8 * k +: 8] = (fault == PAD_BYTES) ? 8'($urandom | 1) : 8'h00;
          end
        end
        words[lane].push_back(scramble_word(scrambler[lane], word));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      words[lane].push_back(scramble_word(scrambler[lane], (lane == 0) ? {16'd0, crc} : 32'd0));
    end

    if (reported) begin
      crc_good = crc16(received) == crc;
      expected.push_back({4'd2, number, kind, tag, 10'(bytes - 1), crc_good, 1'b1, 8'd0, 26'd0});
      expected_crc.push_back(words[0].size() - 1);
      expected_good += int'(crc_good);
      expected_bad += int'(!crc_good);
      sent[pad][fault]++;
    end
  endfunction

  function automatic void expect_mismatch(input int wrong_lane);
    expected.push_back({4'd3, 4'd2, (wrong_lane == 0) ? 4'b1111 : 4'(1 << wrong_lane), 4'd0, 48'd0});
    expected_crc.push_back(-1);
  endfunction

  // Delivery: at the lane rate, 1.6 ns words on a 0.888 ns clock behind two synchronizer cycles
  // with each lane's skew and phase, or a word every cycle as from a full elastic buffer
  int ready_at [4][$];
  int taken_at [4][$];
  int position [4];
  int skew [4];
  int phase [4];
  bit running = 1'b0;
  bit full_rate = 1'b0;

  function automatic void schedule(input int start);
    int previous;
    int at;
    int time_ps;
    for (int lane = 0; lane < 4; lane++) begin
      previous = 0;
      ready_at[lane].delete();
      taken_at[lane].delete();
      for (int w = 0; w < words[lane].size(); w++) begin
        time_ps = (w + skew[lane]) * 1600 + phase[lane];
        at = full_rate ? start : start + (time_ps + 887) / 888 + 2;
        at = (at < previous) ? previous : at;
        previous = at;
        ready_at[lane].push_back(at);
        taken_at[lane].push_back(-1);
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_valid[lane] && lane_ready[lane]) begin
        taken_at[lane][position[lane]] = cycle;
        position[lane]++;
      end
      if (running && position[lane] < ready_at[lane].size() && ready_at[lane][position[lane]] <= cycle + 1) begin
        lane_valid[lane] <= 1'b1;
        lane_data[lane] <= words[lane][position[lane]];
      end else begin
        lane_valid[lane] <= 1'b0;
      end
    end
  end

  // Records and counter pulses
  logic [63:0] records [$];
  int          record_cycle [$];
  int          good_pulses;
  int          bad_pulses;

  always @(posedge clk) begin
    if (!rst) begin
      if (rx_rec_valid) begin
        records.push_back(rx_rec_data);
        record_cycle.push_back(cycle);
        if ((rx_rec_data[63:60] == 4'd3) !== lane_event) begin
          fail($sformatf("record %h with lane_event %b", rx_rec_data, lane_event));
        end
        if (lane_event && lane_event_mask !== rx_rec_data[55:52]) begin
          fail($sformatf("lane_event_mask %b for record %h", lane_event_mask, rx_rec_data));
        end
      end
      if (rx_good && rx_bad) begin
        fail("rx_good and rx_bad together");
      end
      good_pulses += int'(rx_good === 1'b1);
      bad_pulses += int'(rx_bad === 1'b1);
    end
  end

  // Runs
  int worst_latency = 0;
  int adjacent = 0;
  int reports = 0;

  task automatic begin_run(input int skew_limit, input bit at_full_rate);
    rst = 1'b1;
    running = 1'b0;
    full_rate = at_full_rate;
    for (int lane = 0; lane < 4; lane++) begin
      words[lane].delete();
      reseed(lane);
      position[lane] = 0;
      skew[lane] = $urandom_range(0, skew_limit);
      phase[lane] = $urandom_range(0, 1599);
    end
    expected.delete();
    expected_crc.delete();
    expected_good = 0;
    expected_bad = 0;
    repeat (4) @(negedge clk);
    rst = 1'b0;
    records.delete();
    record_cycle.delete();
    good_pulses = 0;
    bad_pulses = 0;
    idles(4);
  endtask

  function automatic bit delivered();
    for (int lane = 0; lane < 4; lane++) begin
      if (position[lane] < words[lane].size()) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic end_run(input string name, input bit timed);
    int last;
    int latency;
    int arrival;
    idles(3 * DESKEW_DEPTH);
    schedule(cycle + 4);
    running = 1'b1;
    last = 0;
    for (int lane = 0; lane < 4; lane++) begin
      last = (ready_at[lane][$] > last) ? ready_at[lane][$] : last;
    end
    while ((cycle < last + 60 || !delivered()) && cycle < last + 100000) begin
      @(negedge clk);
    end
    repeat (60) @(negedge clk);
    running = 1'b0;

    if (records.size() != expected.size()) begin
      fail($sformatf("%s: %0d records, expected %0d", name, records.size(), expected.size()));
    end
    for (int i = 0; i < records.size() && i < expected.size(); i++) begin
      if (records[i] !== expected[i]) begin
        fail($sformatf("%s: record %0d is %h, expected %h", name, i, records[i], expected[i]));
      end else if (expected_crc[i] >= 0) begin
        reports++;
        arrival = 0;
        for (int lane = 0; lane < 4; lane++) begin
          arrival = (taken_at[lane][expected_crc[i]] > arrival) ? taken_at[lane][expected_crc[i]] : arrival;
        end
        latency = record_cycle[i] - arrival;
        if (timed && latency > worst_latency) begin
          worst_latency = latency;
        end
        if (timed && latency > REPORT_LATENCY) begin
          fail($sformatf("%s: record %0d came %0d cycles after its CRC word", name, i, latency));
        end
        if (i + 1 < records.size() && records[i + 1][63:60] == 4'd3 && record_cycle[i + 1] == record_cycle[i] + 1) begin
          adjacent++;
        end
      end
    end
    if (good_pulses != expected_good || bad_pulses != expected_bad) begin
      fail($sformatf("%s: %0d rx_good and %0d rx_bad pulses, expected %0d and %0d", name, good_pulses,
                     bad_pulses, expected_good, expected_bad));
    end
    $display("%s: %0d records, %0d good, %0d bad, cycle %0d", name, records.size(), expected_good,
             expected_bad, cycle);
  endtask

  // Lengths for a pad: one beat, two, the longest, and one at random
  function automatic int pad_bytes(input int pad, input int choice);
    case (choice % 4)
      0: return 16 - pad;
      1: return 32 - pad;
      2: return 1024 - pad;
      default: return 16 * $urandom_range(3, 20) - pad;
    endcase
  endfunction

  logic [4:0] number;

  // Every pad with each fault, in random order, with gaps of up to two idle beats
  task automatic test_pads(input string name, input bit at_full_rate, input int gap);
    int order [80];
    int choice;
    begin_run(at_full_rate ? 0 : 3, at_full_rate);
    number = 5'($urandom);
    foreach (order[i]) begin
      order[i] = i;
    end
    order.shuffle();
    choice = $urandom_range(0, 3);
    for (int round = 0; round < 2; round++) begin
      foreach (order[i]) begin
        packet(number++, pad_bytes(order[i] % 16, choice++), fault_t'(order[i] / 16), -1, 1'b1);
        idles($urandom_range(0, gap));
      end
    end
    end_run(name, !at_full_rate);
  endtask

  // A report followed at once by a mismatch, for every pad
  task automatic test_report_then_event();
    int wrong_lane;
    begin_run(0, 1'b1);
    number = 5'($urandom);
    for (int pad = 0; pad < 16; pad++) begin
      wrong_lane = $urandom_range(0, 3);
      packet(number++, pad_bytes(pad, $urandom_range(0, 3)), fault_t'($urandom_range(0, 2)), -1, 1'b1);
      packet(number, 16 * $urandom_range(2, 4), CLEAN, wrong_lane, 1'b0);
      expect_mismatch(wrong_lane);
      number++;
      idles(2 * DESKEW_DEPTH);
      packet(number++, pad_bytes(pad, $urandom_range(0, 3)), CLEAN, -1, 1'b1);
      idles(1);
    end
    end_run("report then mismatch", 1'b0);
  endtask

  initial begin
    int seed;
    int misses;
    logic [7:0] check_string [$];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int pad = 0; pad < 16; pad++) begin
      for (int fault = 0; fault < 5; fault++) begin
        sent[pad][fault] = 0;
      end
    end
    check_string = '{"1", "2", "3", "4", "5", "6", "7", "8", "9"};
    if (crc16(check_string) != 16'h29B1) begin
      fail("reference CRC misses its check value");
    end

    test_pads("pads at the lane rate", 1'b0, 2);
    test_pads("pads back to back", 1'b1, 0);
    test_report_then_event();

    misses = 0;
    for (int pad = 0; pad < 16; pad++) begin
      for (int fault = 0; fault < 5; fault++) begin
        misses += int'(sent[pad][fault] == 0);
      end
    end
    if (misses != 0) begin
      fail($sformatf("%0d pairs of pad and fault never sent", misses));
    end
    if (adjacent == 0) begin
      fail("no lane event came in the cycle after a report");
    end
    $display("rx_pad_tb: DESKEW_DEPTH %0d, %0d reports, worst latency %0d cycles, %0d events right behind a report",
             DESKEW_DEPTH, reports, worst_latency, adjacent);
    if (errors != 0) begin
      $fatal(1, "rx_pad_tb FAIL: %0d errors", errors);
    end
    $display("rx_pad_tb PASS");
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "rx_pad_tb FAIL: watchdog");
  end

endmodule
