// Idle beats against IDLE_LEVEL on the transmit path: distributor, transmit FIFO and lanes
`timescale 1ns / 1ps

module idle_level_tb #(
  parameter int LEVEL = 8,
  parameter int LAST = LEVEL,
  parameter int REVISION = 3,
  parameter bit STOP_FULL = 1'b0
);

  import tx_reference_pkg::*;

  logic         core_clk = 1'b0;
  logic         tx_clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         tx_rst_n = 1'b0;

  logic [5:0]   cfg_idle_level = 6'd16;
  logic [3:0]   cfg_lane_en = 4'hF;
  logic         cfg_echo;
  logic [7:0]   underflow_gray;

  logic         pkt_valid = 1'b0;
  logic         pkt_ready;
  logic [127:0] pkt_data = '0;
  logic         pkt_marker = 1'b0;
  logic         pkt_last = 1'b0;
  logic         trn_ready;

  logic         txf_we;
  logic [5:0]   txf_waddr;
  logic [127:0] txf_wdata;
  logic         txf_re;
  logic [5:0]   txf_raddr;
  logic [127:0] txf_rdata;
  logic [6:0]   txf_wr_gray;
  logic [1:0]   txf_wr_phase;
  logic [6:0]   txf_rd_gray;
  logic [1:0]   txf_rd_phase;
  logic         txf_running;
  logic         dist_drained;
  logic         tx_packet_done;
  logic [31:0]  tx_lane0_data;
  logic [31:0]  tx_lane1_data;
  logic [31:0]  tx_lane2_data;
  logic [31:0]  tx_lane3_data;

  // Edges of the two clocks never meet: core edges fall on multiples of 4 ps, transmit edges
  // one picosecond off them
  always #0.444 core_clk = !core_clk;

  bit tx_stop = 1'b0;

  initial begin
    #(0.001 * (4 * $urandom_range(0, 399) + 1));
    forever begin
      #0.8;
      if (!tx_stop || tx_clk) begin
        tx_clk = !tx_clk;
      end
    end
  end

  logic tx_seen_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_tx_pin_reset (.clk(core_clk), .rst_n_in(tx_rst_n), .rst(tx_seen_rst), .rst_port(),
                             .rst_hold());
  /* verilator lint_on PINCONNECTEMPTY */

  distributor u_dist (
    .clk            (core_clk),
    .rst            (core_rst),
    .txf_rst        (core_rst | tx_seen_rst),
    .cfg_train_mode (1'b0),
    .cfg_idle_level (cfg_idle_level),
    .pkt_valid      (pkt_valid),
    .pkt_ready      (pkt_ready),
    .pkt_data       (pkt_data),
    .pkt_marker     (pkt_marker),
    .pkt_last       (pkt_last),
    .trn_valid      (1'b0),
    .trn_ready      (trn_ready),
    .trn_data       ('0),
    .trn_marker     (1'b0),
    .trn_last       (1'b0),
    .txf_we         (txf_we),
    .txf_waddr      (txf_waddr),
    .txf_wdata      (txf_wdata),
    .txf_wr_gray    (txf_wr_gray),
    .txf_wr_phase   (txf_wr_phase),
    .txf_rd_gray    (txf_rd_gray),
    .txf_rd_phase   (txf_rd_phase),
    .txf_running    (txf_running),
    .dist_drained   (dist_drained),
    .tx_packet_done (tx_packet_done)
  );

  tx_fifo_mem u_fifo (
    .test_enable (1'b0),
    .wclk        (core_clk),
    .we          (txf_we),
    .waddr       (txf_waddr),
    .wdata       (txf_wdata),
    .rclk        (tx_clk),
    .re          (txf_re),
    .raddr       (txf_raddr),
    .rdata       (txf_rdata)
  );

  tx_lane u_lane (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .core_rst_n     (~core_rst),
    .txf_re         (txf_re),
    .txf_raddr      (txf_raddr),
    .txf_rdata      (txf_rdata),
    .txf_wr_gray    (txf_wr_gray),
    .txf_wr_phase   (txf_wr_phase),
    .txf_rd_gray    (txf_rd_gray),
    .txf_rd_phase   (txf_rd_phase),
    .cfg_lane_en    (cfg_lane_en),
    .cfg_toggle     (1'b0),
    .cfg_echo       (cfg_echo),
    .underflow_gray (underflow_gray),
    .lane0_word     (tx_lane0_data),
    .lane1_word     (tx_lane1_data),
    .lane2_word     (tx_lane2_data),
    .lane3_word     (tx_lane3_data)
  );

  int failures = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      if (failures < 30) begin
        $display("FAIL %0t: %s", $time, what);
      end
    end
  endtask

  // Packets offered, as beats before scrambling; the marker beat carries the START markers
  typedef struct {
    logic [127:0] data;
    bit           marker;
    bit           last;
    int           gap;
  } beat_t;

  beat_t offered [$];
  beat_t expected [$];
  int    packet_number = 0;

  function automatic void add_packet(input int length, input int gap);
    beat_t beat;
    for (int lane = 0; lane < 4; lane++) begin
      beat.data[32 * lane +: 32] = marker_word(START_CODE, 5'(packet_number));
    end
    beat.marker = 1'b1;
    beat.last = 1'b0;
    beat.gap = gap;
    offered.push_back(beat);
    expected.push_back(beat);
    for (int k = 0; k < length; k++) begin
      beat.data = {$urandom, $urandom, $urandom, $urandom};
      beat.marker = 1'b0;
      beat.last = k == length - 1;
      beat.gap = 0;
      offered.push_back(beat);
      expected.push_back(beat);
    end
    packet_number++;
  endfunction

  // Packet source: a frame's beats back to back, gaps only before a marker
  int gap_left = 0;
  bit pkt_ready_seen = 1'b0;

  always @(posedge core_clk) begin
    pkt_ready_seen <= pkt_valid && pkt_ready;
  end

  always @(negedge core_clk) begin
    if (pkt_valid && pkt_ready_seen) begin
      void'(offered.pop_front());
      pkt_valid = 1'b0;
      if (offered.size() != 0) begin
        gap_left = offered[0].gap;
      end
    end
    if (!pkt_valid && offered.size() != 0) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        pkt_valid = 1'b1;
        pkt_data = offered[0].data;
        pkt_marker = offered[0].marker;
        pkt_last = offered[0].last;
      end
    end
  end

  // FIFO contents as the ports show them: beats published by the write side, less beats read
  int written = 0;
  int read = 0;
  int idle_beats = 0;
  int packet_beats = 0;
  logic [127:0] fifo_beats [$];

  always @(posedge tx_clk) begin
    if (txf_re) begin
      read++;
    end
  end

  // From revision 3, 0 to 7 are taken as 8 to 15
  function automatic int effective_level(input int value);
    return REVISION >= 3 && value < 8 ? value + 8 : value;
  endfunction

  // Write side: every published beat is the next packet beat or, between frames, an idle beat.
  // An idle beat is written only while the FIFO holds fewer beats than the level. The decision takes
  // the value that IDLE_LEVEL held in the cycle before it, and its beat reaches the write port two
  // cycles after it, so the level is that of the value sampled three edges before the write.
  logic [30:0] state [4];
  bit          realign = 1'b1;
  bit          in_frame = 1'b0;
  int          earlier_levels [$] = '{16, 16, 16};

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      state[lane] = scrambler_seed(lane);
    end
  end

  always @(posedge core_clk) begin
    int level;
    level = earlier_levels.pop_front();
    earlier_levels.push_back(effective_level(cfg_idle_level));
    if (core_rst) begin
      realign = 1'b1;
      in_frame = 1'b0;
    end else if (txf_we && txf_running) begin
      logic [127:0] idle;
      logic [30:0]  idle_state [4];
      logic [127:0] beat;
      logic [30:0]  beat_state [4];
      bit           is_idle;

      for (int lane = 0; lane < 4; lane++) begin
        idle_state[lane] = state[lane];
        if (realign) begin
          idle[32 * lane +: 32] = marker_word(ALIGN_CODE, 5'd0);
          idle_state[lane] = scrambler_seed(lane);
        end else begin
          idle[32 * lane +: 32] = scramble_word(idle_state[lane], 32'd0);
          if (is_marker_word(idle[32 * lane +: 32])) begin
            idle[32 * lane +: 32] = marker_word(ALIGN_CODE, 5'd0);
            idle_state[lane] = scrambler_seed(lane);
          end
        end
      end
      is_idle = !in_frame && txf_wdata == idle;

      if (is_idle) begin
        check(written - read < level, $sformatf(
              "idle beat written with %0d beats in the FIFO at level %0d of the decision (IDLE_LEVEL now %0d)",
              written - read, level, cfg_idle_level));
        state = idle_state;
        realign = 1'b0;
        idle_beats++;
      end else if (expected.size() == 0) begin
        check(1'b0, $sformatf("beat %h written with no packet beat left", txf_wdata));
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          beat_state[lane] = state[lane];
          if (expected[0].marker) begin
            beat[32 * lane +: 32] = expected[0].data[32 * lane +: 32];
            beat_state[lane] = scrambler_seed(lane);
          end else begin
            beat[32 * lane +: 32] = scramble_word(beat_state[lane], expected[0].data[32 * lane +: 32]);
          end
        end
        check(txf_wdata == beat && expected[0].marker == !in_frame, $sformatf(
              "beat %h written, expected %h (%s)", txf_wdata, beat, in_frame ? "in a frame" : "idle or marker"));
        if (expected[0].marker) begin
          realign = 1'b0;
        end
        in_frame = !expected[0].last;
        state = beat_state;
        void'(expected.pop_front());
        packet_beats++;
      end
      fifo_beats.push_back(txf_wdata);
      written++;
    end
  end

  // Pins: once the first beat is out, every transmit cycle carries the next FIFO beat, so filler
  // there is an underflow. Any other wrong beat takes the place of the one due.
  bit    started = 1'b0;
  int    filler_words = 0;
  string pin_context = "";

  always @(posedge tx_clk) begin
    logic [127:0] pins;
    pins = {tx_lane3_data, tx_lane2_data, tx_lane1_data, tx_lane0_data};
    if (tx_rst_n && !core_rst) begin
      if (fifo_beats.size() != 0 && pins == fifo_beats[0]) begin
        void'(fifo_beats.pop_front());
        started = 1'b1;
      end else if (started) begin
        check(1'b0, $sformatf("pins %h, expected %h%s", pins, fifo_beats.size() ? fifo_beats[0] : 'x, pin_context));
        if (pins == {4{FILLER}}) begin
          filler_words++;
        end else if (fifo_beats.size() != 0) begin
          void'(fifo_beats.pop_front());
        end
      end
      if (started) begin
        check(underflow_gray == 8'd0, $sformatf("underflow count %h", underflow_gray));
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic set_level(input int value);
    @(negedge core_clk);
    cfg_idle_level = 6'(value);
  endtask

  task automatic run_traffic(input int packets, input int longest_gap);
    for (int k = 0; k < packets; k++) begin
      add_packet($urandom_range(1, 24), $urandom_range(0, 3) == 0 ? $urandom_range(0, 3)
                                                                    : $urandom_range(0, longest_gap));
    end
    while (offered.size() != 0) begin
      core_cycles(1);
    end
  endtask

  // With the reads stopped the write side tops the FIFO up to exactly the level
  task automatic stopped_fill(input string name);
    int written_before;
    int level = effective_level(cfg_idle_level);
    core_cycles(200);
    tx_stop = 1'b1;
    core_cycles(80);
    written_before = written;
    core_cycles(20);
    check(written == written_before && written - read == level,
          $sformatf("%s: FIFO holds %0d beats with the reads stopped at IDLE_LEVEL %0d, level %0d", name,
          written - read, cfg_idle_level, level));
    $display("idle_level_tb: %s, %0d beats held at IDLE_LEVEL %0d", name, written - read, cfg_idle_level);
    tx_stop = 1'b0;
    core_cycles(20);
  endtask

  // Reads stopped in a burst: the packets go above the level and no idle beat follows them. The
  // FIFO stays at 63 beats or fewer, because a frame beat in the 64th slot overwrites the beat that
  // the stopped read side still owes (tx_stop_full).
  task automatic stopped_burst();
    int level = effective_level(cfg_idle_level);
    int beats = 0;
    run_traffic(3, 2);
    core_cycles(200);
    tx_stop = 1'b1;
    core_cycles(60);
    for (int k = 0; k < 2 && 63 - level - beats >= 2; k++) begin
      int length = $urandom_range(1, 63 - level - beats - 1 < 20 ? 63 - level - beats - 1 : 20);
      add_packet(length, 0);
      beats += length + 1;
    end
    while (offered.size() != 0) begin
      core_cycles(1);
    end
    core_cycles(60);
    check(written - read == level + beats, $sformatf("burst of %0d beats left %0d in the FIFO at IDLE_LEVEL %0d",
          beats, written - read, cfg_idle_level));
    tx_stop = 1'b0;
  endtask

  // One IDLE_LEVEL value: the top-up with the reads stopped, packets back to back and with gaps,
  // and a burst with the reads stopped
  task automatic check_level(input int value, input int rounds);
    int idles_before = idle_beats;
    set_level(value);
    stopped_fill("quiet");
    repeat (rounds) begin
      run_traffic(20, 60);
      stopped_fill("after traffic");
    end
    stopped_burst();
    run_traffic(10, 120);
    check(idle_beats > idles_before, $sformatf("no idle beat at IDLE_LEVEL %0d", value));
    $display("idle_level_tb: IDLE_LEVEL %0d, %0d idle beats", value, idle_beats - idles_before);
  endtask

  // tx_clk stops at the level, and frame beats then fill all 64 slots. The last of them lands in
  // the slot whose beat the read side has taken but not yet received from the memory.
  task automatic stop_full();
    int level = effective_level(cfg_idle_level);
    run_traffic(5, 20);
    core_cycles(200);
    tx_stop = 1'b1;
    core_cycles(60);
    add_packet(64 - level, 0);
    core_cycles(200);
    $display("idle_level_tb: tx_clk stopped with %0d beats in the FIFO", written - read);
    check(written - read == 64, $sformatf("%0d beats in the FIFO behind the stopped tx_clk, 64 expected",
          written - read));
    pin_context = " after tx_clk stopped with 64 beats in the FIFO";
    tx_stop = 1'b0;
    run_traffic(5, 60);
  endtask

  initial begin
    int seed;
    int values [$];
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (REVISION != 1 && REVISION != 3 && REVISION != 4) begin
      $fatal(1, "idle_level_tb: REVISION %0d, only 1, 3 and 4 exist", REVISION);
    end

    #40;
    @(negedge core_clk);
    core_rst = 1'b0;
    tx_rst_n = 1'b1;
    while (!txf_running) begin
      core_cycles(1);
    end

    if (STOP_FULL) begin
      set_level(LEVEL);
      stop_full();
    end else if (LAST == LEVEL) begin
      check_level(LEVEL, 4);
      check_level(LEVEL, 4);
    end else begin
      for (int value = LEVEL; value <= LAST; value++) begin
        values.push_back(value);
      end
      values.shuffle();
      foreach (values[k]) begin
        check_level(values[k], 1);
      end
    end

    core_cycles(400);
    check(expected.size() == 0 && packet_beats > 0, $sformatf("%0d packet beats never written", expected.size()));
    check(filler_words == 0, $sformatf("%0d filler words on the lanes", filler_words));
    $display("idle_level_tb: %0d packet beats, %0d idle beats", packet_beats, idle_beats);
    $display("idle_level_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "idle_level_tb failed");
    end
    $display("idle_level_tb PASS");
    $finish;
  end

  initial begin
    #20000000;
    $fatal(1, "idle_level_tb watchdog");
  end

endmodule
