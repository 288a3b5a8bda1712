// Transmit lanes and TX_UNDERFLOW under the transmit and core resets, with tx_clk running or stopped
//
// ENABLES 1 and 2 check TX_LANE_EN on the lanes across core resets instead, at tx_clk:core_clk
// ratios from 1:2 to 2:1, with core_clk running (1) or stopped inside the reset (2). The core's
// copy of TX_LANE_EN and its update toggle then return to their reset values with the core's
// reset, as ingress holds them.
module tx_lane_tb;

  parameter int SWEEPS = 3;
  parameter int RANDOM_SCENARIOS = 60;
  parameter int ENABLES = 0;

  localparam real CORE_HALF    = 0.4445;
  localparam real TX_HALF      = 0.8;
  localparam real CORE_PERIOD  = 2.0 * CORE_HALF;
  localparam real TX_PERIOD    = 2.0 * TX_HALF;
  localparam real SAMPLE_DELAY = 0.05;
  localparam real SKEW_MAX     = 0.7;
  localparam int  RESUME_CYCLES = 8;

  localparam logic [31:0] FILLER = 32'h0F0F0F0F;

  // Random streams, the same in every simulator for a given seed. The scenarios, the writer and
  // each bit of the count crossing draw from their own, since their processes may run in either
  // order at one time step.
  localparam int SCENARIO_STREAM = 0;
  localparam int TRAFFIC_STREAM  = 1;
  localparam int SKEW_STREAM     = 2;

  int unsigned state [SKEW_STREAM + 8];

  function automatic int unsigned random_word(int stream = SCENARIO_STREAM);
    state[stream] ^= state[stream] << 13;
    state[stream] ^= state[stream] >> 17;
    state[stream] ^= state[stream] << 5;
    return state[stream];
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high, int stream = SCENARIO_STREAM);
    return low + random_word(stream) % (high - low + 1);
  endfunction

  function automatic real random_real(real low, real high, int stream = SCENARIO_STREAM);
    return low + (high - low) * real'(random_word(stream) % 1000000) / 1000000.0;
  endfunction

  // Failures, counted by check
  int errors = 0;
  int failures [string];

  task automatic fail(string check, string text);
    errors++;
    if (!failures.exists(check)) failures[check] = 0;
    failures[check]++;
    if (failures[check] <= 6) $display("%0.3f ns ERROR %s: %s", $realtime, check, text);
  endtask

  // Clocks
  // A stopped tx_clk rests low and returns with a full low half period.
  bit   clocks_go = 1'b0;
  real  core_phase = 0.0;
  real  tx_phase = 0.0;
  real  tx_half = TX_HALF;
  logic core_clk = 1'b0;
  logic tx_clk = 1'b0;
  bit   tx_on = 1'b1;
  bit   core_on = 1'b1;
  real  core_last_rise = -10.0;
  real  tx_last_rise = -10.0;
  real  tx_next_rise = 0.0;
  bit   tx_rise_pending = 1'b0;

  initial begin
    wait (clocks_go);
    #(core_phase);
    forever begin
      if (!core_on) begin
        wait (core_on);
        #(CORE_HALF);
      end
      core_clk = 1'b1;
      core_last_rise = $realtime;
      #(CORE_HALF);
      core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    wait (clocks_go);
    #(tx_phase);
    forever begin
      if (!tx_on) wait (tx_on);
      tx_next_rise = $realtime + tx_half;
      tx_rise_pending = 1'b1;
      #(tx_half);
      tx_rise_pending = 1'b0;
      if (tx_on) begin
        tx_clk = 1'b1;
        tx_last_rise = $realtime;
        #(tx_half);
        tx_clk = 1'b0;
      end
    end
  end

  // Reset pins and the core's synchronizers, as the top level builds them
  logic core_rst_n = 1'b0;
  logic tx_rst_n = 1'b0;
  logic core_rst;
  logic tx_seen_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .rst(core_rst), .rst_port());
  reset_sync u_tx_pin_reset (.clk(core_clk), .rst_n_in(tx_rst_n), .rst(tx_seen_rst), .rst_port());
  /* verilator lint_on PINCONNECTEMPTY */

  // FIFO write side, memory and lanes
  logic         push = 1'b0;
  logic [127:0] push_data = '0;
  logic         full;
  logic [5:0]   waddr;
  logic [6:0]   fill;
  logic         writer_running;
  logic         txf_re;
  logic [5:0]   txf_raddr;
  logic [127:0] txf_rdata;
  logic [6:0]   txf_wr_gray;
  logic [1:0]   txf_wr_phase;
  logic [6:0]   txf_rd_gray;
  logic [1:0]   txf_rd_phase;
  logic [3:0]   cfg_lane_en = 4'hF;
  logic         cfg_toggle = 1'b0;
  logic         cfg_echo;
  logic [7:0]   underflow_gray;
  logic [31:0]  tx_lane0_data;
  logic [31:0]  tx_lane1_data;
  logic [31:0]  tx_lane2_data;
  logic [31:0]  tx_lane3_data;

  /* verilator lint_off PINCONNECTEMPTY */
  fifo_wr_ctrl #(
    .AW (6)
  ) u_write (
    .clk         (core_clk),
    .rst         (core_rst | tx_seen_rst),
    .push        (push),
    .full        (full),
    .waddr       (waddr),
    .fill        (fill),
    .running     (writer_running),
    .wr_gray     (txf_wr_gray),
    .wr_phase    (txf_wr_phase),
    .wr_overflow (),
    .rd_gray     (txf_rd_gray),
    .rd_phase    (txf_rd_phase)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  tx_fifo_mem u_memory (
    .test_enable (1'b0),
    .wclk        (core_clk),
    .we          (push),
    .waddr       (waddr),
    .wdata       (push_data),
    .rclk        (tx_clk),
    .re          (txf_re),
    .raddr       (txf_raddr),
    .rdata       (txf_rdata)
  );

  // The core's register and toggle, which its reset returns to TX_LANE_EN's reset value and 0.
  // An update asked for by core_update is taken at the next core edge.
  logic [3:0] core_lane_en = 4'hF;
  logic       core_toggle = 1'b0;
  logic [3:0] update_enables = 4'hF;
  bit         update_pending = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst) begin
      core_lane_en <= 4'hF;
      core_toggle <= 1'b0;
    end else if (update_pending) begin
      core_lane_en <= update_enables;
      core_toggle <= !core_toggle;
      update_pending = 1'b0;
    end
  end

  tx_lane u_dut (
    .tx_clk         (tx_clk),
    .tx_rst_n       (tx_rst_n),
    .core_rst_n     (core_rst_n),
    .txf_re         (txf_re),
    .txf_raddr      (txf_raddr),
    .txf_rdata      (txf_rdata),
    .txf_wr_gray    (txf_wr_gray),
    .txf_wr_phase   (txf_wr_phase),
    .txf_rd_gray    (txf_rd_gray),
    .txf_rd_phase   (txf_rd_phase),
    .cfg_lane_en    (ENABLES != 0 ? core_lane_en : cfg_lane_en),
    .cfg_toggle     (ENABLES != 0 ? core_toggle : cfg_toggle),
    .cfg_echo       (cfg_echo),
    .underflow_gray (underflow_gray),
    .lane0_word     (tx_lane0_data),
    .lane1_word     (tx_lane1_data),
    .lane2_word     (tx_lane2_data),
    .lane3_word     (tx_lane3_data)
  );

  // Count crossing
  // Each bit of the Gray count reaches the core side up to SKEW_MAX late, the constraints' bound on
  // the crossing, drawn anew at every change. A core edge during a change of several bits then
  // samples a mix of old and new.
  logic [7:0] underflow_seen;
  real        skew [8];

  for (genvar i = 0; i < 8; i++) begin : g_skew
    always @(underflow_gray[i]) begin
      skew[i] = random_real(0.0, SKEW_MAX, SKEW_STREAM + i);
      underflow_seen[i] <= #(skew[i]) underflow_gray[i];
    end
  end

  logic [7:0] underflow_value;

  tx_underflow_sync u_count (
    .clk     (core_clk),
    .rst     (core_rst),
    .running (writer_running),
    .gray    (underflow_seen),
    .count   (underflow_value)
  );

  // Writer
  // Every lane word of a beat carries 4'hA, its lane, the write session and the beat's number in
  // it, so that no beat word equals the filler or zero.
  localparam int FULL   = 0;
  localparam int SPARSE = 1;
  localparam int NONE   = 2;

  int traffic = FULL;
  int sparse_rate = 4;
  int sessions = 0;
  int session_seq = 0;
  bit writer_was_running = 1'b0;
  int session_writes [int];

  function automatic logic [127:0] beat_data(int session, int seq);
    logic [127:0] data;
    for (int lane = 0; lane < 4; lane++) data[32 * lane +: 32] = {4'hA, 2'(lane), 10'(session), 16'(seq)};
    return data;
  endfunction

  always @(negedge core_clk) begin
    bit want;
    if (writer_running === 1'b1 && !writer_was_running) begin
      sessions++;
      session_seq = 0;
      session_writes[sessions] = 0;
    end
    writer_was_running = writer_running === 1'b1;
    case (traffic)
      FULL:    want = 1'b1;
      SPARSE:  want = random_range(1, sparse_rate, TRAFFIC_STREAM) == 1;
      default: want = 1'b0;
    endcase
    push = want && writer_running === 1'b1 && full === 1'b0;
    if (push) begin
      push_data = beat_data(sessions, session_seq);
      session_seq++;
      session_writes[sessions] = session_seq;
    end
  end

  // Pins
  // A pin changes clear of the clock edges, so that the edge that first sees it is known.
  bit         fall_since_edge = 1'b0;
  bit         rise_since_edge = 1'b0;
  int         pending_floor = 0;
  int         floor_session = 0;

  function automatic bit near_edge();
    real now = $realtime;
    if (now - tx_last_rise < SAMPLE_DELAY + 0.02) return 1'b1;
    if (tx_rise_pending && tx_next_rise >= now && tx_next_rise - now < 0.02) return 1'b1;
    if (now - core_last_rise < 0.02 || (core_on && core_last_rise + CORE_PERIOD - now < 0.02)) return 1'b1;
    return 1'b0;
  endfunction

  task automatic guard();
    for (int n = 0; n < 20 && near_edge(); n++) #0.011;
  endtask

  task automatic set_pin(bit transmit, bit level);
    guard();
    if (transmit) tx_rst_n = level;
    else core_rst_n = level;
    if (!level) begin
      int next_session = sessions + 1 + int'(writer_running === 1'b1 && !writer_was_running);
      fall_since_edge = 1'b1;
      if (next_session > pending_floor) pending_floor = next_session;
      if (ENABLES != 0 && !transmit) track_core_reset();
    end else begin
      rise_since_edge = 1'b1;
    end
  endtask

  task automatic stop_clock();
    guard();
    tx_on = 1'b0;
  endtask

  task automatic start_clock();
    guard();
    tx_on = 1'b1;
  endtask

  // Lane checker
  // At every edge the word just launched is checked. From the first edge after a pin falls to
  // the fourth edge after the later pin rises every lane must send the filler or zero; after that
  // a lane sends a beat of a session begun after the last fall, the filler or zero.
  bit         lanes_checked = 1'b0;
  int         since_release = 0;
  logic [3:0] lane_enabled = 4'hF;
  logic [3:0] lane_changing = 4'h0;
  int         last_session = -1;
  int         last_seq = -1;
  bit         primed = 1'b0;
  int         fillers = 0;
  int         beats_seen = 0;
  int         held_words = 0;
  int         edges_checked = 0;

  // Lane enables across a core reset
  // The lanes keep their enables until the first tx_clk edge after the core's register has
  // returned to its reset value, at the third core_clk edge after the fall, and follow it from
  // the third tx_clk edge after the fall or the second after that core edge, whichever is later.
  // The register crosses as held data, so the edge between may show either value.
  bit         reset_tracked = 1'b0;
  logic [3:0] enables_before = 4'hF;
  int         tracked_tx_edges = 0;
  int         tracked_core_edges = 0;
  int         edges_after_core = 0;
  real        core_reset_time = -1.0;
  int         tracked_resets = 0;
  int         early_edges = 0;

  task automatic track_core_reset();
    reset_tracked = 1'b1;
    enables_before = lane_enabled;
    tracked_tx_edges = 0;
    tracked_core_edges = 0;
    edges_after_core = 0;
    core_reset_time = -1.0;
    lane_changing = 4'hF;
    tracked_resets++;
  endtask

  always @(posedge core_clk) begin
    if (reset_tracked && tracked_core_edges < 3) begin
      tracked_core_edges++;
      if (tracked_core_edges == 3) core_reset_time = $realtime;
    end
  end

  // Stage 0 keeps the enables from before the reset, 1 may show either, 2 has the reset value
  task automatic check_reset_enables(int stage);
    logic [3:0] sending;
    string      where;
    sending = {tx_lane3_data != 0, tx_lane2_data != 0, tx_lane1_data != 0, tx_lane0_data != 0};
    where = $sformatf("tx_clk edge %0d after the fall, %0d after the third core_clk edge, tx_clk period %0.3f ns",
                      tracked_tx_edges, edges_after_core, 2.0 * tx_half);
    if (stage == 2) begin
      if (sending != 4'hF)
        fail("reset enables", $sformatf("lanes %b send at %s, all four expected", sending, where));
      lane_enabled = 4'hF;
      lane_changing = 4'h0;
      reset_tracked = 1'b0;
    end else if (stage == 1) begin
      if ((enables_before & ~sending) != 0)
        fail("enables kept", $sformatf("lanes %b send at %s, %b before the reset", sending, where, enables_before));
      if ((sending & ~enables_before) != 0) early_edges++;
    end else if (sending != enables_before) begin
      fail("enables kept", $sformatf("lanes %b send at %s, %b before the reset", sending, where, enables_before));
    end
  endtask

  task automatic check_lanes(bit hold);
    logic [31:0] words [4];
    logic [3:0]  active;
    logic [3:0]  filler;
    int          session;
    int          seq;
    words[0] = tx_lane0_data;
    words[1] = tx_lane1_data;
    words[2] = tx_lane2_data;
    words[3] = tx_lane3_data;
    edges_checked++;
    if ($isunknown({words[0], words[1], words[2], words[3]})) begin
      fail("known", $sformatf("lanes %h %h %h %h", words[0], words[1], words[2], words[3]));
      return;
    end

    // Enables
    for (int lane = 0; lane < 4; lane++) begin
      active[lane] = lane_changing[lane] ? words[lane] != 0 : lane_enabled[lane];
      filler[lane] = words[lane] == FILLER;
      if (!lane_enabled[lane] && !lane_changing[lane] && words[lane] != 0)
        fail("disabled lane", $sformatf("lane %0d sends %h", lane, words[lane]));
      if (lane_enabled[lane] && !lane_changing[lane] && words[lane] == 0)
        fail("enabled lane", $sformatf("lane %0d sends zero", lane));
    end

    if (hold) begin
      held_words++;
      for (int lane = 0; lane < 4; lane++)
        if (active[lane] && !filler[lane])
          fail("lane hold", $sformatf("lane %0d sends %h at edge %0d after the release", lane, words[lane],
                                      since_release));
      return;
    end

    // The pipeline itself sends the filler when the hold ends, so the edge from which the lanes
    // follow their output registers again is checked against those registers
    if ({words[3], words[2], words[1], words[0]}
        != {u_dut.tx_lane3_data, u_dut.tx_lane2_data, u_dut.tx_lane1_data, u_dut.tx_lane0_data})
      fail("lane release", $sformatf("lanes %h %h %h %h at edge %0d after the release, output registers %h %h %h %h",
                                     words[0], words[1], words[2], words[3], since_release, u_dut.tx_lane0_data,
                                     u_dut.tx_lane1_data, u_dut.tx_lane2_data, u_dut.tx_lane3_data));

    // Filler or one beat on every active lane
    if (active == 4'h0) begin
      fail("enabled lane", "every lane sends zero");
      return;
    end
    if ((filler & active) == active) begin
      if (primed) fillers++;
      return;
    end
    session = -1;
    seq = -1;
    for (int lane = 0; lane < 4; lane++) begin
      if (!active[lane]) continue;
      if (words[lane][31:28] != 4'hA || words[lane][27:26] != 2'(lane)) begin
        fail("beat word", $sformatf("lane %0d sends %h", lane, words[lane]));
        return;
      end
      if (session < 0) begin
        session = int'(words[lane][25:16]);
        seq = int'(words[lane][15:0]);
      end else if (session != int'(words[lane][25:16]) || seq != int'(words[lane][15:0])) begin
        fail("whole beat", $sformatf("lanes %h %h %h %h", words[0], words[1], words[2], words[3]));
        return;
      end
    end

    if (session < floor_session) begin
      fail("old beat", $sformatf("beat %0d of session %0d at edge %0d after the release, sessions from %0d only",
                                 seq, session, since_release, floor_session));
    end else if (!session_writes.exists(session) || seq >= session_writes[session]) begin
      fail("unwritten beat", $sformatf("beat %0d of session %0d was never written", seq, session));
    end else if (session == last_session && seq != last_seq + 1) begin
      fail("beat order", $sformatf("beat %0d of session %0d after beat %0d", seq, session, last_seq));
    end else if (session < last_session) begin
      fail("beat order", $sformatf("session %0d after session %0d", session, last_session));
    end else if (session > last_session && seq != 0) begin
      fail("beat order", $sformatf("session %0d starts with beat %0d", session, seq));
    end
    if (session != last_session) begin
      primed = 1'b1;
      fillers = 0;
    end
    last_session = session;
    last_seq = seq;
    beats_seen++;
  endtask

  always @(posedge tx_clk) begin
    bit fell;
    bit rose;
    int stage;
    fell = fall_since_edge;
    rose = rise_since_edge;
    fall_since_edge = 1'b0;
    rise_since_edge = 1'b0;
    if (fell && pending_floor > floor_session) floor_session = pending_floor;
    if (fell) primed = 1'b0;
    if (!tx_rst_n || !core_rst_n) since_release = 0;
    else if (rose) since_release = 1;
    else if (since_release < 1000000) since_release++;
    stage = -1;
    if (reset_tracked) begin
      tracked_tx_edges++;
      if (core_reset_time >= 0.0 && $realtime > core_reset_time) edges_after_core++;
      stage = tracked_tx_edges < 3 || edges_after_core == 0 ? 0 : edges_after_core == 1 ? 1 : 2;
    end
    #(SAMPLE_DELAY);
    if (stage >= 0) check_reset_enables(stage);
    if (lanes_checked) check_lanes(since_release <= 4);
  end

  // A lane changes only at a tx_clk edge
  always @(tx_lane0_data or tx_lane1_data or tx_lane2_data or tx_lane3_data) begin
    if (lanes_checked && $realtime != tx_last_rise) fail("word at an edge", "a lane changed away from a tx_clk edge");
  end

  // Count checker
  // The register steps by one while the writer runs, holds while it does not, reads 0 from the
  // third core edge of a core reset, and after a restart its first new value is 0.
  bit         count_checked = 1'b0;
  logic [7:0] count_prev = '0;
  logic [7:0] count_held = '0;
  bit         running_prev = 1'b0;
  bit         resuming = 1'b0;
  int         resume_cycles = 0;
  int         core_low_edges = 0;
  int         holds_checked = 0;
  int         zero_checks = 0;
  int         resumes_checked = 0;

  function automatic bit one_step(logic [7:0] earlier, logic [7:0] later);
    return later == earlier || (earlier != 8'hFF && later == earlier + 8'd1);
  endfunction

  always @(posedge core_clk) begin
    if (!core_rst_n) core_low_edges++;
    else core_low_edges = 0;
  end

  always @(negedge core_clk) begin
    logic [7:0] value;
    value = underflow_value;
    if (count_checked) begin
      if ($isunknown(value)) begin
        fail("count known", "TX_UNDERFLOW is unknown");
      end else if (core_low_edges >= 3) begin
        if (value != 0)
          fail("count core reset", $sformatf("TX_UNDERFLOW %0d at core edge %0d of a core reset", value, core_low_edges));
        zero_checks++;
        count_held = '0;
        resuming = 1'b0;
      end else if (writer_running !== 1'b1) begin
        if (running_prev) begin
          // A restart's 0 may still be taken at the edge where the writer stops again
          if (resuming ? value != count_held && value != 0 : !one_step(count_prev, value))
            fail("count step", $sformatf("TX_UNDERFLOW %0d after %0d as the writer stops", value, count_prev));
          count_held = value;
        end else if (value != count_held) begin
          fail("count held", $sformatf("TX_UNDERFLOW %0d while the FIFO is stopped, %0d held", value, count_held));
          count_held = value;
        end else begin
          holds_checked++;
        end
        resuming = 1'b0;
      end else begin
        if (!running_prev) begin
          resuming = 1'b1;
          resume_cycles = 0;
        end
        if (resuming) begin
          resume_cycles++;
          if (value == 0) begin
            resuming = 1'b0;
            resumes_checked++;
          end else if (value != count_held) begin
            fail("count restart", $sformatf("TX_UNDERFLOW %0d after %0d as the FIFO runs again, 0 expected", value,
                                            count_held));
            resuming = 1'b0;
          end else if (resume_cycles > RESUME_CYCLES) begin
            fail("count restart", $sformatf("TX_UNDERFLOW still %0d %0d core cycles after the FIFO runs again",
                                            value, resume_cycles));
            resuming = 1'b0;
          end
        end else if (!one_step(count_prev, value)) begin
          fail("count step", $sformatf("TX_UNDERFLOW %0d after %0d", value, count_prev));
        end
      end
    end
    count_prev = value;
    running_prev = writer_running === 1'b1;
  end

  // No change of more than one bit of the Gray count may reach a register that the core takes
  real        jump_time = -100.0;
  int         jump_bits = 0;
  int         jumps = 0;
  logic [7:0] gray_prev = '0;

  always @(underflow_gray) begin
    if (count_checked && !$isunknown(underflow_gray) && $countones(underflow_gray ^ gray_prev) > 1) begin
      jump_time = $realtime;
      jump_bits = $countones(underflow_gray ^ gray_prev);
      jumps++;
    end
    gray_prev = underflow_gray;
  end

  always @(posedge core_clk) begin
    if (count_checked && writer_running === 1'b1 && $realtime - jump_time < SKEW_MAX + 3.0 * CORE_PERIOD)
      fail("count jump", $sformatf("the core takes the count %0.3f ns after a change of %0d bits",
                                   $realtime - jump_time, jump_bits));
  end

  // Steps
  task automatic wait_beats(string after);
    real limit = $realtime + 3000.0;
    int  seen = beats_seen;
    traffic = FULL;
    while (!(last_session >= floor_session && beats_seen > seen) && $realtime < limit) @(posedge core_clk);
    if ($realtime >= limit) fail("beats resume", $sformatf("no beat on the lanes 3000 ns after %s", after));
  endtask

  // With the FIFO kept full no underflow is in flight, and the count must equal the filler beats
  // sent since the session's first beat
  int count_checks = 0;

  task automatic check_count(string where);
    int expected;
    traffic = FULL;
    repeat (80) @(negedge core_clk);
    expected = fillers > 255 ? 255 : fillers;
    if (underflow_value !== 8'(expected))
      fail("count value", $sformatf("TX_UNDERFLOW %0d %s, %0d filler beats sent", underflow_value, where, fillers));
    count_checks++;
  endtask

  task automatic set_enables(logic [3:0] enables);
    lane_changing = cfg_lane_en ^ enables;
    cfg_lane_en = enables;
    cfg_toggle = !cfg_toggle;
    for (int n = 0; n < 200 && cfg_echo !== cfg_toggle; n++) @(posedge tx_clk);
    if (cfg_echo !== cfg_toggle) fail("enables", "no echo of the lane enables");
    repeat (3) @(posedge tx_clk);
    #(SAMPLE_DELAY + 0.01);
    lane_enabled = enables;
    lane_changing = 4'h0;
  endtask

  // One reset scenario
  localparam int TX_FALL     = 0;
  localparam int TX_RISE     = 1;
  localparam int CORE_FALL   = 2;
  localparam int CORE_RISE   = 3;
  localparam int CLOCK_STOP  = 4;
  localparam int CLOCK_START = 5;

  localparam int TX_ALONE   = 0;
  localparam int CORE_ALONE = 1;
  localparam int BOTH       = 2;

  localparam int TX_FIRST   = 0;
  localparam int CORE_FIRST = 1;
  localparam int TOGETHER   = 2;

  localparam int STAGGERED  = 0;
  localparam int NESTED     = 1;
  localparam int SEQUENTIAL = 2;

  localparam int RUNNING         = 0;
  localparam int STOPPED_INSIDE  = 1;
  localparam int STOPPED_ACROSS  = 2;
  localparam int STOPPED_AFTER   = 3;
  localparam int STOPPED_BEFORE  = 4;

  string kind_name  [3] = '{"transmit reset", "core reset", "both resets"};
  string order_name [3] = '{"transmit first", "core first", "together"};
  string shape_name [3] = '{"staggered", "nested", "sequential"};
  string clock_name [5] = '{"clock running", "clock stopped inside the pulse", "clock stopped across the pulse",
                            "clock stopped after the fall until after the rise",
                            "clock stopped before the fall until before the rise"};

  int scenarios = 0;
  int nonzero_at_reset = 0;
  int saturated_at_reset = 0;
  int beats_at_reset = 0;

  function automatic string event_times(real at [6], bit used [6]);
    string names [6] = '{"tx fall", "tx rise", "core fall", "core rise", "clock stop", "clock start"};
    string text = "";
    real   first = 1.0e9;
    for (int e = 0; e < 6; e++) if (used[e] && at[e] < first) first = at[e];
    for (int e = 0; e < 6; e++)
      if (used[e]) text = {text, $sformatf("%s%s +%0.3f", text == "" ? "" : ", ", names[e], at[e] - first)};
    return text;
  endfunction

  task automatic run_scenario(int kind, int order, int shape, int clock, int counts);
    real        at [6];
    bit         used [6];
    real        start;
    real        first_fall;
    real        first_event;
    real        last_rise;
    real        tx_width;
    real        core_width;
    int         first;
    int         second;
    int         late;
    int         order_index [6];
    bit         first_seen;

    // Underflows ahead of the reset: none, some, or enough to saturate the count. A full FIFO
    // takes about 100 ns to drain.
    if (counts == 1) begin
      traffic = NONE;
      #(random_real(100.0, 140.0));
      traffic = SPARSE;
      sparse_rate = random_range(3, 8);
      #(random_real(20.0, 100.0));
    end else if (counts == 2) begin
      traffic = NONE;
      #(random_real(520.0, 620.0));
    end
    check_count("before the reset");

    // At the reset the FIFO is full, draining, or empty with underflows going on
    case (random_range(0, 3))
      0, 1: ;
      2: begin
        traffic = NONE;
        #(random_real(0.0, 90.0));
      end
      default: begin
        traffic = NONE;
        #(random_real(105.0, 130.0));
        traffic = SPARSE;
        sparse_rate = random_range(2, 6);
        #(random_real(5.0, 40.0));
      end
    endcase

    // Pin times from the scenario's start
    for (int e = 0; e < 6; e++) used[e] = 1'b0;
    tx_width = 6.6 + random_real(0.0, 30.0);
    core_width = 3.8 + random_real(0.0, 30.0);
    at[TX_FALL] = 12.0 + random_real(0.0, TX_PERIOD);
    if (kind == TX_ALONE) begin
      at[TX_RISE] = at[TX_FALL] + tx_width;
      used[TX_FALL] = 1'b1;
      used[TX_RISE] = 1'b1;
    end else if (kind == CORE_ALONE) begin
      at[CORE_FALL] = at[TX_FALL];
      at[CORE_RISE] = at[CORE_FALL] + core_width;
      used[CORE_FALL] = 1'b1;
      used[CORE_RISE] = 1'b1;
    end else begin
      for (int e = 0; e < 4; e++) used[e] = 1'b1;
      first = order == CORE_FIRST ? CORE_FALL : TX_FALL;
      second = first == TX_FALL ? CORE_FALL : TX_FALL;
      at[first] = at[TX_FALL];
      if (order == TOGETHER) begin
        at[CORE_FALL] = at[TX_FALL];
        at[TX_RISE] = at[TX_FALL] + tx_width;
        at[CORE_RISE] = at[CORE_FALL] + core_width;
        if (shape == STAGGERED && at[CORE_RISE] <= at[TX_RISE]) at[CORE_RISE] = at[TX_RISE] + random_real(0.3, 15.0);
        if (shape == NESTED && at[TX_RISE] <= at[CORE_RISE]) at[TX_RISE] = at[CORE_RISE] + random_real(0.3, 15.0);
        if (shape == SEQUENTIAL) begin
          at[TX_RISE] = at[TX_FALL] + (tx_width > core_width ? tx_width : core_width);
          at[CORE_RISE] = at[TX_RISE];
        end
      end else begin
        real first_width = first == TX_FALL ? tx_width : core_width;
        real second_width = first == TX_FALL ? core_width : tx_width;
        if (shape == SEQUENTIAL) begin
          at[first + 1] = at[first] + first_width;
          at[second] = at[first + 1] + random_real(0.3, 25.0);
          at[second + 1] = at[second] + second_width;
        end else begin
          at[second] = at[first] + random_real(0.3, 12.0);
          at[second + 1] = at[second] + second_width;
          at[first + 1] = at[first] + first_width;
          if (shape == STAGGERED) begin
            if (at[first + 1] < at[second] + 0.3) at[first + 1] = at[second] + random_real(0.3, 5.0);
            if (at[second + 1] <= at[first + 1]) at[second + 1] = at[first + 1] + random_real(0.3, 15.0);
          end else begin
            if (at[first + 1] <= at[second + 1]) at[first + 1] = at[second + 1] + random_real(0.3, 15.0);
          end
        end
      end
    end

    // The clock stops before or after the first fall and returns before or after the last rise
    first_fall = 1.0e9;
    last_rise = -1.0;
    late = -1;
    for (int e = 0; e < 4; e += 2) begin
      if (used[e] && at[e] < first_fall) first_fall = at[e];
      if (used[e + 1] && at[e + 1] > last_rise) begin
        last_rise = at[e + 1];
        late = e + 1;
      end
    end
    if (clock != RUNNING) begin
      used[CLOCK_STOP] = 1'b1;
      used[CLOCK_START] = 1'b1;
      if (clock == STOPPED_INSIDE || clock == STOPPED_AFTER) at[CLOCK_STOP] = first_fall + random_real(0.2, 3.0);
      else at[CLOCK_STOP] = first_fall - random_real(1.0, 10.0);
      if (clock == STOPPED_INSIDE || clock == STOPPED_BEFORE) begin
        at[CLOCK_START] = (at[CLOCK_STOP] > first_fall ? at[CLOCK_STOP] : first_fall) + random_real(2.0, 12.0);
        if (at[late] < at[CLOCK_START] + 0.5) at[late] = at[CLOCK_START] + random_real(0.5, 6.0);
      end else begin
        at[CLOCK_START] = last_rise + random_real(1.0, 40.0);
      end
    end

    // Events in time order
    for (int e = 0; e < 6; e++) order_index[e] = e;
    for (int i = 1; i < 6; i++)
      for (int j = i; j > 0 && at[order_index[j]] < at[order_index[j - 1]]; j--) begin
        int swap = order_index[j];
        order_index[j] = order_index[j - 1];
        order_index[j - 1] = swap;
      end

    scenarios++;
    first_event = 1.0e9;
    for (int e = 0; e < 6; e++) if (used[e] && at[e] < first_event) first_event = at[e];
    $display("%0.3f ns: scenario %0d, %s, underflows %0d, %s", $realtime + first_event, scenarios,
             kind == BOTH ? $sformatf("%s, %s, %s", order_name[order], shape_name[shape], clock_name[clock])
                          : $sformatf("%s, %s", kind_name[kind], clock_name[clock]),
             underflow_value, event_times(at, used));
    first_seen = 1'b0;
    start = $realtime;
    for (int i = 0; i < 6; i++) begin
      int e = order_index[i];
      if (!used[e]) continue;
      if (start + at[e] > $realtime) #(start + at[e] - $realtime);
      if ((e == TX_FALL || e == CORE_FALL) && !first_seen) begin
        first_seen = 1'b1;
        if (underflow_value != 0) nonzero_at_reset++;
        if (underflow_value == 8'hFF) saturated_at_reset++;
        if (fill != 0) beats_at_reset++;
      end
      case (e)
        TX_FALL:     set_pin(1'b1, 1'b0);
        TX_RISE:     set_pin(1'b1, 1'b1);
        CORE_FALL:   set_pin(1'b0, 1'b0);
        CORE_RISE:   set_pin(1'b0, 1'b1);
        CLOCK_STOP:  stop_clock();
        default:     start_clock();
      endcase
    end

    traffic = FULL;
    wait_beats(kind == BOTH ? $sformatf("%s, %s, %s, %s", kind_name[kind], order_name[order], shape_name[shape],
                                        clock_name[clock])
                            : $sformatf("%s, %s", kind_name[kind], clock_name[clock]));
    check_count("after the reset");
  endtask

  // Lane enables across core resets
  real ratios [5] = '{0.5, 2.0 / 3.0, 1.0, 1.5, 2.0};

  task automatic core_update(logic [3:0] enables);
    lane_changing = lane_enabled ^ enables;
    update_enables = enables;
    update_pending = 1'b1;
    while (update_pending) @(posedge core_clk);
    for (int n = 0; n < 200 && cfg_echo !== core_toggle; n++) @(posedge tx_clk);
    if (cfg_echo !== core_toggle) fail("enables", "no echo of the lane enables");
    repeat (3) @(posedge tx_clk);
    #(SAMPLE_DELAY + 0.01);
    lane_enabled = enables;
    lane_changing = 4'h0;
  endtask

  // Ratio is tx_clk's frequency over core_clk's. A stretch at a nearby period first moves the
  // clocks' phase. The half period is kept to whole picoseconds, the time precision, or the
  // predicted edge that the pins keep clear of would differ from the real one.
  function automatic real whole_ps(real time_ns);
    return real'(longint'(time_ns * 1000.0)) / 1000.0;
  endfunction

  task automatic set_ratio(real ratio);
    tx_half = whole_ps(CORE_HALF / ratio * random_real(0.85, 1.15));
    #(random_real(5.0, 40.0));
    tx_half = whole_ps(CORE_HALF / ratio);
    #(random_real(10.0, 40.0));
  endtask

  task automatic enables_scenario(real ratio, int updates, bit stop_core);
    string what;
    set_ratio(ratio);
    for (int n = 0; n < updates; n++) core_update(n == updates - 1 ? 4'(random_range(1, 14)) : 4'(random_range(1, 15)));
    #(random_real(5.0, 30.0));
    scenarios++;
    what = $sformatf("core reset after %0d updates to %b, tx_clk:core_clk %0.3f", updates, lane_enabled, ratio);
    if (stop_core) what = {what, ", core_clk stopped inside"};
    $display("%0.3f ns: scenario %0d, %s", $realtime, scenarios, what);
    set_pin(1'b0, 1'b0);

    // A stopped core_clk rests low from the end of its cycle. It returns at least four cycles
    // before the pin rises, so that the core's reset acts.
    if (stop_core) begin
      #(random_real(0.2, 3.0 * CORE_PERIOD + 0.5));
      core_on = 1'b0;
      #(random_real(2.0, 30.0));
      core_on = 1'b1;
      #(CORE_HALF + 4.0 * CORE_PERIOD + random_real(0.2, 12.0));
    end else begin
      #(4.0 * CORE_PERIOD + random_real(0.2, 30.0));
    end
    set_pin(1'b0, 1'b1);
    wait_beats(what);
    if (reset_tracked) fail("reset enables", $sformatf("%s: the lanes never reached the reset value", what));
  endtask

  // A transmit reset alone leaves the enables as the core holds them
  task automatic enables_tx_reset();
    core_update(4'(random_range(1, 14)));
    scenarios++;
    $display("%0.3f ns: scenario %0d, transmit reset with enables %b", $realtime, scenarios, lane_enabled);
    set_pin(1'b1, 1'b0);
    #(8.0 * tx_half + random_real(0.3, 20.0));
    set_pin(1'b1, 1'b1);
    wait_beats("transmit reset");
  endtask

  // Run
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int stream = 0; stream < SKEW_STREAM + 8; stream++) begin
      state[stream] = 32'h1357_9BDF ^ (32'(stream) * 32'h0101_0101) ^ (32'(seed) * 32'h9E37_79B9);
      repeat (8) void'(random_word(stream));
    end
    core_phase = random_real(0.0, CORE_PERIOD);
    tx_phase = random_real(0.0, TX_PERIOD);
    clocks_go = 1'b1;

    // Power-up: both pins low together for well over 16 tx_clk cycles
    #(30.0);
    lanes_checked = 1'b1;
    underflow_seen = underflow_gray;
    #(random_real(1.0, 8.0));
    if (random_range(0, 1) == 1) begin
      set_pin(1'b1, 1'b1);
      #(random_real(0.0, 5.0));
      set_pin(1'b0, 1'b1);
    end else begin
      set_pin(1'b0, 1'b1);
      #(random_real(0.0, 5.0));
      set_pin(1'b1, 1'b1);
    end
    wait (writer_running === 1'b1);
    @(negedge core_clk);
    count_checked = ENABLES == 0;
    wait_beats("power-up");

    // Odd and even numbers of updates at each ratio, then random ratios. The count is not
    // checked, because above 1:1 the transmit side counts faster than the core takes the count.
    if (ENABLES != 0) begin
      for (int sweep = 0; sweep < 2; sweep++)
        foreach (ratios[r]) begin
          for (int parity = 0; parity < 2; parity++)
            enables_scenario(ratios[r], 2 - parity + 2 * random_range(0, 1), ENABLES == 2);
          enables_tx_reset();
        end
      for (int n = 0; n < 20; n++) begin
        enables_scenario(random_real(0.5, 2.0), random_range(1, 4), ENABLES == 2);
        if (n % 5 == 4) enables_tx_reset();
      end
      $display("tx_lane_tb: %0d core resets tracked, reset value shown one edge early at %0d, %0d edges checked",
               tracked_resets, early_edges, edges_checked);
      if (errors != 0) begin
        foreach (failures[check]) $display("tx_lane_tb: %0d failures of %s", failures[check], check);
        $fatal(1, "tx_lane_tb FAIL: %0d errors", errors);
      end
      $display("tx_lane_tb PASS");
      $finish;
    end
    check_count("after power-up");

    // Every kind, order, overlap and clock case, then random ones
    for (int sweep = 0; sweep < SWEEPS; sweep++)
      for (int clock = 0; clock < 5; clock++) begin
        run_scenario(TX_ALONE, 0, 0, clock, (scenarios + sweep) % 3);
        run_scenario(CORE_ALONE, 0, 0, clock, (scenarios + sweep + 1) % 3);
        for (int order = 0; order < 3; order++)
          for (int shape = 0; shape < 3; shape++) begin
            if (scenarios % 7 == 3) set_enables(4'(random_range(1, 15)));
            run_scenario(BOTH, order, shape, clock, (scenarios + seed) % 3);
          end
      end
    for (int n = 0; n < RANDOM_SCENARIOS; n++) begin
      if (n % 6 == 5) set_enables(4'(random_range(1, 15)));
      run_scenario(random_range(0, 2), random_range(0, 2), random_range(0, 2), random_range(0, 4), random_range(0, 2));
    end
    set_enables(4'hF);
    check_count("at the end");

    $display("tx_lane_tb: %0d scenarios, count nonzero at %0d resets (%0d saturated), beats in the FIFO at %0d",
             scenarios, nonzero_at_reset, saturated_at_reset, beats_at_reset);
    $display("tx_lane_tb: %0d edges checked, %0d of them held, %0d beats, %0d sessions; count checked %0d times exact, %0d held, %0d zero in core reset, %0d restarts, %0d jumps",
             edges_checked, held_words, beats_seen, sessions, count_checks, holds_checked, zero_checks,
             resumes_checked, jumps);
    if (nonzero_at_reset < scenarios / 2)
      fail("coverage", $sformatf("the count was nonzero at only %0d of %0d resets", nonzero_at_reset, scenarios));
    if (beats_at_reset < scenarios / 2)
      fail("coverage", $sformatf("the FIFO held beats at only %0d of %0d resets", beats_at_reset, scenarios));
    if (errors != 0) begin
      foreach (failures[check]) $display("tx_lane_tb: %0d failures of %s", failures[check], check);
      $fatal(1, "tx_lane_tb FAIL: %0d errors", errors);
    end
    $display("tx_lane_tb PASS");
    $finish;
  end

  initial begin
    #(2000000.0);
    $fatal(1, "tx_lane_tb FAIL: watchdog");
  end

endmodule
