// Return lane under random clock ratios, resets, stopped lane clock, backpressure and overflow
module rx_lane_tb;

  parameter int EVENTS = 300;

  // Random stream, the same in every simulator for a given seed
  int unsigned state = 32'h2468_ACE1;

  function automatic int unsigned random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  // Clocks
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  bit   rx_on = 1'b1;
  real  rx_half = 0.8;
  real  core_half = 0.4444;

  always begin
    #(rx_half);
    if (rx_on) rx_clk = ~rx_clk;
  end

  always begin
    #(core_half);
    core_clk = ~core_clk;
  end

  // Resets
  // The lane takes both pins, and the core reset from the core's own synchronizer.
  logic rx_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic core_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .rst(core_rst), .rst_port());
  /* verilator lint_on PINCONNECTEMPTY */

  // Lane words count up by one every lane cycle
  logic [31:0] rx_data = '0;
  logic        rd_valid;
  logic [31:0] rd_data;
  logic        rd_ready = 1'b1;
  logic        lane_down;
  logic        lane_overflow;

  rx_lane u_dut (
    .rx_clk        (rx_clk),
    .rx_rst_n      (rx_rst_n),
    .rx_data       (rx_data),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .core_rst      (core_rst),
    .rd_valid      (rd_valid),
    .rd_data       (rd_data),
    .rd_ready      (rd_ready),
    .lane_down     (lane_down),
    .lane_overflow (lane_overflow)
  );

  // Capture time of every word at the pin register
  real captured [int unsigned];

  always @(posedge rx_clk) begin
    captured[rx_data] = $realtime;
    rx_data <= rx_data + 1;
  end

  int unsigned errors = 0;
  bit          checking = 1'b0;

  task automatic fail(string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
    if (errors >= 5) $fatal(1, "rx_lane_tb: too many errors");
  endtask

  // Backpressure: mostly ready, with stalls of chosen length
  int unsigned stall_rate = 5;

  always @(posedge core_clk) begin
    rd_ready <= random_range(0, 99) >= stall_rate;
  end

  // Scoreboard on words taken by the core
  bit          have_last = 1'b0;
  int unsigned last_word = 0;
  real         down_since = 0.0;
  real         gap_floor = 0.0;
  bit          was_down = 1'b1;
  real         ratio_since = 0.0;
  bit          down_between = 1'b0;
  int unsigned taken = 0;
  int unsigned gaps = 0;
  int unsigned ready_run = 0;
  int unsigned up_run = 0;
  real         worst_latency = 0.0;
  int unsigned latency_checks = 0;
  real         budget;

  always @(posedge core_clk) begin
    // One lane cycle from the pin register to the write, five core cycles to rd_valid, and one
    // more because the word is seen here at the edge after rd_valid rises
    budget = 2.0 * rx_half + 6.0 * 2.0 * core_half + 0.05;
    if (lane_down && !was_down) down_since = $realtime;
    if (!lane_down && was_down) gap_floor = down_since;
    if (rd_valid && rd_ready) begin
      if (checking) begin
        if (!captured.exists(rd_data)) begin
          fail($sformatf("word %0d was never at the pins", rd_data));
        end else if (have_last && rd_data <= last_word) begin
          fail($sformatf("word %0d after %0d", rd_data, last_word));
        end else if (have_last && rd_data != last_word + 1 && !down_between) begin
          fail($sformatf("word %0d after %0d with the lane up in between", rd_data, last_word));
        end else if (have_last && rd_data != last_word + 1 && captured[rd_data] < gap_floor) begin
          fail($sformatf("word %0d captured before the lane went down, after %0d", rd_data, last_word));
        end
        // Latency, in steady traffic only: lane slower than the core and no backlog left
        if (ready_run > 64 && up_run > 64 && rx_half > 1.5 * core_half && $realtime - ratio_since > 200.0 * rx_half) begin
          if ($realtime - captured[rd_data] > budget) begin
            fail($sformatf("word %0d took %f ns, budget %f", rd_data, $realtime - captured[rd_data], budget));
          end
          if ($realtime - captured[rd_data] > worst_latency) worst_latency = $realtime - captured[rd_data];
          latency_checks++;
        end
      end
      if (have_last && rd_data != last_word + 1) gaps++;
      have_last = 1'b1;
      last_word = rd_data;
      down_between = 1'b0;
      taken++;
    end
    if (lane_down) down_between = 1'b1;
    if (checking && lane_down && was_down && rd_valid) fail("word offered while the lane is down");
    ready_run = rd_ready ? ready_run + 1 : 0;
    up_run    = lane_down ? 0 : up_run + 1;
    was_down  = lane_down;
  end

  // Overflow bookkeeping: a lane that goes down with no reset applied must say overflow, from the
  // cycle it goes down
  real last_reset = 0.0;
  int unsigned downs_unexplained = 0;
  int unsigned overflows = 0;
  bit          down_seen = 1'b0;

  always @(negedge rx_rst_n or negedge core_rst_n) begin
    last_reset = $realtime;
  end

  always @(posedge core_clk) begin
    if (!rx_rst_n || !core_rst_n) last_reset = $realtime;
    if (lane_down && !down_seen) begin
      fork
        begin
          automatic real start = $realtime;
          automatic bit  at_down = lane_overflow;
          #(4.0 * core_half + 4.0 * rx_half);
          if (checking && start - last_reset > 40.0 * rx_half && rx_on) begin
            if (!lane_overflow) fail("lane went down with no reset and no overflow");
            else if (!at_down) fail("lane_overflow rose after the lane went down");
            else overflows++;
          end
        end
      join_none
    end
    down_seen <= lane_down;
  end

  // Recovery watchdog
  real quiet_since = 0.0;

  always @(posedge core_clk) begin
    if (!rx_rst_n || !core_rst_n || !rx_on || stall_rate > 50) begin
      quiet_since = $realtime;
    end else if (!lane_down) begin
      quiet_since = $realtime;
    end else if (checking && $realtime - quiet_since > 200.0 * rx_half) begin
      fail("lane did not come back");
      quiet_since = $realtime;
    end
  end

  // Overflow flag
  // It may be high only while the lane is down, and stays high from its rise until the buffer
  // runs again. A core reset clears it with the rest of the core registers. The first two cycles
  // of each kind are reported and the rest counted.
  bit          overflow_was = 1'b0;
  bit          core_rst_was = 1'b0;
  int unsigned flag_up = 0;
  int unsigned flag_dropped = 0;

  always @(posedge core_clk) begin
    if (checking && lane_overflow && !lane_down) begin
      flag_up++;
      if (flag_up <= 2) fail("lane_overflow high with the lane up");
    end
    if (checking && overflow_was && !lane_overflow && lane_down && !core_rst && !core_rst_was) begin
      flag_dropped++;
      if (flag_dropped <= 2) fail("lane_overflow fell while the lane stayed down");
    end
    overflow_was = lane_overflow;
    core_rst_was = core_rst;
  end

  // Restart after a pin
  // The lane must go down within eight core cycles of the fall, and the first word taken after
  // that must have reached the pins more than four lane cycles after the fall, so that none of
  // the words held at the reset comes out.
  real         pin_fell_at = 0.0;
  real         pending_floor = 0.0;
  real         restart_floor = 0.0;
  bit          restart_pending = 1'b0;
  bit          restart_first = 1'b0;
  int unsigned restarts_checked = 0;

  always @(negedge rx_rst_n or negedge core_rst_n) begin
    pin_fell_at = $realtime;
    pending_floor = $realtime + 8.0 * rx_half;
    restart_pending = 1'b1;
  end

  always @(posedge core_clk) begin
    if (restart_pending && lane_down) begin
      restart_pending = 1'b0;
      restart_first = 1'b1;
      restart_floor = pending_floor;
    end
    if (checking && restart_pending && $realtime - pin_fell_at > 16.0 * core_half) begin
      fail("lane not down eight core cycles after a reset pin fell");
      restart_pending = 1'b0;
    end
    if (restart_first && !lane_down && rd_valid && rd_ready) begin
      if (checking && captured.exists(rd_data) && captured[rd_data] <= restart_floor)
        fail($sformatf("word %0d from before the restart read after it", rd_data));
      restart_first = 1'b0;
      restarts_checked++;
    end
  end

  // Both sides of the buffer in reset
  // Each side must take its reset state at every edge of its own clock from the third after
  // either pin falls to the fourth after it rises, when its reset synchronizer lets go. An edge at
  // the instant of a fall is not counted, because the synchronizer's plain flops take the old
  // value at it. One at the instant of a rise is counted, as the synchronizer may see the rise.
  // The pin level is taken from the edge handlers, not the pin, since an edge process may run
  // between a pin change and its handler. The state is read 10 ps after the edge.
  string       side_name [2] = '{"lane", "core"};
  string       pin_name [2] = '{"rx_rst_n", "core_rst_n"};
  real         pin_fell [2] = '{-1.0, -1.0};
  bit          pin_armed [2] = '{1'b0, 1'b0};
  bit          pin_low [2] = '{1'b1, 1'b1};
  real         side_edge [2] = '{-1.0, -1.0};
  int unsigned edges_since_fall [2][2];
  int unsigned edges_since_rise [2][2];
  int unsigned reset_edges [2][2];

  function automatic int phase_of(logic [1:0] wires);
    case (wires)
      2'b00:   return 0;
      2'b01:   return 1;
      2'b11:   return 2;
      default: return 3;
    endcase
  endfunction

  task automatic pin_fall(int pin);
    pin_fell[pin] = $realtime;
    pin_armed[pin] = checking;
    pin_low[pin] = 1'b1;
    for (int side = 0; side < 2; side++) edges_since_fall[side][pin] = 0;
  endtask

  task automatic pin_rise(int pin);
    pin_low[pin] = 1'b0;
    for (int side = 0; side < 2; side++) edges_since_rise[side][pin] = side_edge[side] == $realtime ? 1 : 0;
  endtask

  always @(negedge rx_rst_n) pin_fall(0);
  always @(posedge rx_rst_n) pin_rise(0);
  always @(negedge core_rst_n) pin_fall(1);
  always @(posedge core_rst_n) pin_rise(1);

  // Counts an edge of the side's clock and returns the pins that must hold the side in reset at it
  function automatic logic [1:0] reset_due(int side);
    logic [1:0] due;
    side_edge[side] = $realtime;
    for (int pin = 0; pin < 2; pin++) begin
      if ($realtime > pin_fell[pin] && edges_since_fall[side][pin] < 100) edges_since_fall[side][pin]++;
      if (!pin_low[pin] && edges_since_rise[side][pin] < 100) edges_since_rise[side][pin]++;
      due[pin] = pin_armed[pin] && edges_since_fall[side][pin] >= 3 && (pin_low[pin] || edges_since_rise[side][pin] <= 4);
    end
    return due;
  endfunction

  // The reset state after an edge: phase 0, or 1 when it was 2, not running, the view of the
  // other side's phase at 3, the other crossing registers clear, and the pointer clear once the
  // phase was 0 before the edge
  task automatic check_side_reset(int side, logic [1:0] due, logic [1:0] old_phase, logic [1:0] new_phase, logic running,
                                  logic [3:0] view, logic others_clear, logic pointer_clear);
    string wrong;
    string when;
    int    pin;
    wrong = "";
    if (new_phase !== (old_phase === 2'b11 ? 2'b01 : 2'b00))
      wrong = {wrong, $sformatf(", phase %0d from %0d", phase_of(new_phase), phase_of(old_phase))};
    if (running !== 1'b0) wrong = {wrong, ", running"};
    if (view !== 4'b1010) wrong = {wrong, $sformatf(", view of the other phase %b", view)};
    if (others_clear !== 1'b1) wrong = {wrong, ", other crossing registers not clear"};
    if (old_phase === 2'b00 && pointer_clear !== 1'b1) wrong = {wrong, ", pointer not clear"};
    for (int i = 0; i < 2; i++) if (due[i]) reset_edges[side][i]++;
    if (wrong != "") begin
      pin = due[0] ? 0 : 1;
      when = $sformatf("edge %0d after %s fell", edges_since_fall[side][pin], pin_name[pin]);
      if (!pin_low[pin])
        when = {when, $sformatf(" and %0d after it rose", edges_since_rise[side][pin])};
      fail($sformatf("%s side not in reset at %s%s", side_name[side], when, wrong));
    end
  endtask

  always @(posedge rx_clk) begin
    automatic logic [1:0] due = reset_due(0);
    automatic logic [1:0] old_phase = u_dut.wr_phase;
    if (due != 0) begin
      #0.01;
      check_side_reset(0, due, old_phase, u_dut.wr_phase, u_dut.u_wr_ctrl.running,
                       {u_dut.u_wr_ctrl.u_rd_phase_sync.stage1_q, u_dut.u_wr_ctrl.u_rd_phase_sync.stage2_q},
                       {u_dut.u_wr_ctrl.u_rd_gray_sync.stage1_q, u_dut.u_wr_ctrl.u_rd_gray_sync.stage2_q,
                        u_dut.wr_overflow} == '0,
                       u_dut.wr_gray == '0);
    end
  end

  always @(posedge core_clk) begin
    automatic logic [1:0] due = reset_due(1);
    automatic logic [1:0] old_phase = u_dut.rd_phase;
    if (due != 0) begin
      #0.01;
      check_side_reset(1, due, old_phase, u_dut.rd_phase, u_dut.rd_running,
                       {u_dut.u_rd_ctrl.u_wr_phase_sync.stage1_q, u_dut.u_rd_ctrl.u_wr_phase_sync.stage2_q},
                       {u_dut.u_rd_ctrl.u_wr_gray_sync.stage1_q, u_dut.u_rd_ctrl.u_wr_gray_sync.stage2_q,
                        u_dut.u_rd_ctrl.g_overflow.u_overflow_sync.stage1_q,
                        u_dut.u_rd_ctrl.g_overflow.u_overflow_sync.stage2_q} == '0,
                       {u_dut.u_rd_ctrl.binary_q, u_dut.u_rd_ctrl.gray_q} == '0);
    end
  end

  // Events
  real nominal_rx_half = 0.8;

  task automatic wait_any(int unsigned low, int unsigned high);
    #(real'(random_range(low, high)) * rx_half / 5.0);
  endtask

  task automatic lane_reset();
    wait_any(0, 10);
    rx_rst_n = 1'b0;
    wait_any(1, 200);
    rx_rst_n = 1'b1;
  endtask

  task automatic core_reset();
    wait_any(0, 10);
    core_rst_n = 1'b0;
    wait_any(1, 200);
    core_rst_n = 1'b1;
  endtask

  task automatic wait_up();
    real start;
    start = $realtime;
    while (lane_down) begin
      #(rx_half);
      if ($realtime - start > 300.0 * rx_half) begin
        fail("lane did not come back after event");
        return;
      end
    end
  endtask

  int unsigned count [8];
  int unsigned sweep_start;
  bit          quiet_check_failed = 1'b0;

  initial begin
    int unsigned seed;
    int unsigned kind;

    if ($value$plusargs("seed=%d", seed)) state = seed * 32'h9E37_79B9 + 7;
    void'(random_word());

    // Power-up: both resets together, every clock running
    #(40.0 * rx_half);
    rx_rst_n   = 1'b1;
    core_rst_n = 1'b1;
    wait_up();
    if ($isunknown({lane_down, lane_overflow, rd_valid})) fail("control unknown after reset");
    #(20.0 * rx_half);
    checking = 1'b1;

    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      wait_any(20, 300);
      kind = random_range(0, 7);
      count[kind]++;
      case (kind)
        0: lane_reset();
        1: core_reset();
        2: begin
          fork
            lane_reset();
            core_reset();
          join
        end
        3: begin
          // The lane clock stops (lost lock) while the core resets; the lane stays down
          rx_on = 1'b0;
          core_reset();
          #(20.0 * core_half);
          if (!lane_down) fail("lane came up while its clock was stopped");
          wait_any(10, 200);
          rx_on = 1'b1;
        end
        4: begin
          // Long backpressure overflows the buffer
          stall_rate = 100;
          wait_any(40, 200);
          stall_rate = 5;
        end
        5: begin
          // The lane runs faster than the core for a while
          rx_half = core_half * real'(random_range(50, 95)) / 100.0;
          wait_any(100, 400);
          rx_half = nominal_rx_half;
          ratio_since = $realtime;
        end
        6: begin
          // Nominal ratio within +/-300 ppm, no backpressure, a core reset: no overflow may be reported
          rx_half = nominal_rx_half * (1.0 + (real'(random_range(0, 600)) - 300.0) * 1.0e-6);
          stall_rate = 0;
          #(40.0 * rx_half);
          fork
            core_reset();
            begin
              repeat (400) begin
                @(posedge core_clk);
                if (lane_overflow) quiet_check_failed = 1'b1;
              end
            end
          join
          if (quiet_check_failed) fail("overflow reported with no backpressure");
          quiet_check_failed = 1'b0;
          stall_rate = 5;
        end
        default: begin
          // New clock periods around the nominal ones
          nominal_rx_half = 0.8 * real'(random_range(80, 150)) / 100.0;
          core_half = 0.4444 * real'(random_range(90, 110)) / 100.0;
          rx_half = nominal_rx_half;
          ratio_since = $realtime;
        end
      endcase
      wait_up();
    end

    // Overflow with the core stalled, which lane_overflow must show within 40 lane cycles
    rx_half = nominal_rx_half;
    core_half = 0.4444;
    #(40.0 * rx_half);
    for (int i = 0; i < 8; i++) begin
      automatic real start = $realtime;
      stall_rate = 100;
      while (!lane_overflow && $realtime - start < 80.0 * rx_half) @(posedge core_clk);
      if (!lane_overflow) fail("no overflow with the core stalled for 40 lane cycles");
      #(real'(i) * rx_half);
      stall_rate = 0;
      wait_up();
      #(20.0 * rx_half);
      stall_rate = 5;
      #(20.0 * rx_half);
    end

    // Each pin alone restarts the buffer empty. The core stalls for a few lane cycles so that the
    // buffer holds words, and the pin falls for four cycles of its own clock.
    for (int pin = 0; pin < 2; pin++) begin
      for (int i = 0; i < 6; i++) begin
        automatic int unsigned checked_before = restarts_checked;
        stall_rate = 100;
        #(real'(2 + i) * rx_half);
        if (pin == 0) begin
          rx_rst_n = 1'b0;
          #(8.0 * rx_half);
          rx_rst_n = 1'b1;
        end else begin
          core_rst_n = 1'b0;
          #(8.0 * core_half);
          core_rst_n = 1'b1;
        end
        stall_rate = 5;
        wait_up();
        #(40.0 * rx_half);
        if (restarts_checked == checked_before) fail($sformatf("no word read after a restart by %s", pin == 0 ? "rx_rst_n" : "core_rst_n"));
        #(20.0 * rx_half);
      end
    end

    // Each pin at its minimum length and at two to six times it, falling at eight points of a
    // cycle of the other clock
    for (int pin = 0; pin < 2; pin++) begin
      for (int longer = 0; longer < 2; longer++) begin
        for (int offset = 0; offset < 8; offset++) begin
          automatic real length = 8.0 * (pin == 0 ? rx_half : core_half) * (longer != 0 ? real'(random_range(2, 6)) : 1.0);
          if (pin == 0) begin
            @(posedge core_clk);
            #(real'(offset) * core_half / 4.0);
            rx_rst_n = 1'b0;
            #(length);
            rx_rst_n = 1'b1;
          end else begin
            @(posedge rx_clk);
            #(real'(offset) * rx_half / 4.0);
            core_rst_n = 1'b0;
            #(length);
            core_rst_n = 1'b1;
          end
          wait_up();
          #(20.0 * rx_half);
        end
      end
    end

    // The core side resumes just as the full buffer overflows. The word that the writer would place next
    // sits where the oldest unread word is, and that word must still be read before the lane goes down.
    rx_half = nominal_rx_half;
    core_half = 0.4444;
    #(40.0 * rx_half);
    sweep_start = overflows;
    for (int step = 0; step < 32; step++) begin
      stall_rate = 100;
      #((8.0 + 0.25 * real'(step)) * 2.0 * rx_half);
      stall_rate = 0;
      wait_up();
      #(40.0 * rx_half);
      stall_rate = 5;
      #(10.0 * rx_half);
    end
    if (overflows - sweep_start < 8) fail($sformatf("only %0d overflows in the sweep", overflows - sweep_start));

    $display("rx_lane_tb: %0d words taken, %0d outages, %0d overflows, %0d restarts checked empty, worst latency %f ns over %0d words, events %p",
             taken, gaps, overflows, restarts_checked, worst_latency, latency_checks, count);
    $display("rx_lane_tb: reset edges checked on the lane side %0d after rx_rst_n and %0d after core_rst_n, on the core side %0d and %0d",
             reset_edges[0][0], reset_edges[0][1], reset_edges[1][0], reset_edges[1][1]);
    for (int side = 0; side < 2; side++) begin
      for (int pin = 0; pin < 2; pin++) begin
        if (reset_edges[side][pin] < 100) fail($sformatf("only %0d edges of the %s side checked in reset after %s fell",
                                                         reset_edges[side][pin], side_name[side], pin_name[pin]));
      end
    end
    if (flag_up != 0 || flag_dropped != 0)
      $display("rx_lane_tb: lane_overflow high with the lane up in %0d core cycles, fallen with the lane still down in %0d", flag_up, flag_dropped);
    if (errors != 0 || flag_up != 0 || flag_dropped != 0 || taken < 1000 || overflows == 0 || latency_checks == 0 || restarts_checked < 12) $fatal(1, "rx_lane_tb FAIL");
    $display("rx_lane_tb PASS");
    $finish;
  end

endmodule
