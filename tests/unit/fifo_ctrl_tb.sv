// Two-clock FIFO control with paired resets, under random clock ratios, stopped clocks and overflow
module fifo_ctrl_tb;

  parameter int AW = 3;
  parameter bit OVERFLOW = 1'b0;
  parameter int EVENTS = 300;

  localparam int DEPTH = 2 ** AW;

  // Random stream, the same in every simulator for a given seed
  int unsigned state = 32'h1234_5678;

  function automatic int unsigned random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  function automatic int phase_of(logic [1:0] wires);
    case (wires)
      2'b00:   return 0;
      2'b01:   return 1;
      2'b11:   return 2;
      default: return 3;
    endcase
  endfunction

  function automatic logic [AW:0] binary_of(logic [AW:0] gray);
    logic [AW:0] binary;
    binary[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // Clocks, each with its own half period and a run switch
  logic wclk = 1'b0;
  logic rclk = 1'b0;
  bit   wclk_on = 1'b1;
  bit   rclk_on = 1'b1;
  real  whalf = 0.5;
  real  rhalf = 0.8;
  real  slowest = 1.6;

  always begin
    #(whalf);
    if (wclk_on) wclk = ~wclk;
  end

  always begin
    #(rhalf);
    if (rclk_on) rclk = ~rclk;
  end

  // Reset pins
  // Each side is held in reset by its own pin and by the partner's pin, each through a reset
  // synchronizer of the side's own clock, as the block wires them.
  logic wr_rst_n = 1'b0;
  logic rd_rst_n = 1'b0;
  logic wr_own_rst;
  logic wr_partner_rst;
  logic rd_own_rst;
  logic rd_partner_rst;
  logic wr_rst;
  logic rd_rst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_wr_own     (.clk(wclk), .rst_n_in(wr_rst_n), .rst(wr_own_rst),     .rst_port());
  reset_sync u_wr_partner (.clk(wclk), .rst_n_in(rd_rst_n), .rst(wr_partner_rst), .rst_port());
  reset_sync u_rd_own     (.clk(rclk), .rst_n_in(rd_rst_n), .rst(rd_own_rst),     .rst_port());
  reset_sync u_rd_partner (.clk(rclk), .rst_n_in(wr_rst_n), .rst(rd_partner_rst), .rst_port());
  /* verilator lint_on PINCONNECTEMPTY */

  assign wr_rst = wr_own_rst | wr_partner_rst;
  assign rd_rst = rd_own_rst | rd_partner_rst;

  // Devices under test
  logic          push_want = 1'b0;
  logic          push;
  logic          pop = 1'b0;
  logic          full;
  logic          empty;
  logic [AW-1:0] waddr;
  logic [AW-1:0] raddr;
  logic [AW:0]   fill;
  logic          wr_running;
  logic          rd_running;
  logic          wr_overflow;
  logic          rd_overflow;
  logic [AW:0]   wr_gray;
  logic [AW:0]   rd_gray;
  logic [1:0]    wr_phase;
  logic [1:0]    rd_phase;

  // Crossing buses as {overflow, phase, Gray pointer} and {phase, Gray pointer}
  localparam int WBUS = AW + 4;
  localparam int RBUS = AW + 3;

  logic [WBUS-1:0] wr_bus;
  logic [RBUS-1:0] rd_bus;
  logic [WBUS-1:0] wr_far;
  logic [RBUS-1:0] rd_far;

  assign wr_bus = {wr_overflow, wr_phase, wr_gray};
  assign rd_bus = {rd_phase, rd_gray};

  fifo_wr_ctrl #(
    .AW       (AW),
    .OVERFLOW (OVERFLOW)
  ) u_wr (
    .clk         (wclk),
    .rst         (wr_rst),
    .push        (push),
    .full        (full),
    .waddr       (waddr),
    .fill        (fill),
    .running     (wr_running),
    .wr_gray     (wr_gray),
    .wr_phase    (wr_phase),
    .wr_overflow (wr_overflow),
    .rd_gray     (rd_far[AW:0]),
    .rd_phase    (rd_far[AW+2:AW+1])
  );

  fifo_rd_ctrl #(
    .AW       (AW),
    .OVERFLOW (OVERFLOW)
  ) u_rd (
    .clk         (rclk),
    .rst         (rd_rst),
    .pop         (pop),
    .empty       (empty),
    .raddr       (raddr),
    .running     (rd_running),
    .overflow    (rd_overflow),
    .rd_gray     (rd_gray),
    .rd_phase    (rd_phase),
    .wr_gray     (wr_far[AW:0]),
    .wr_phase    (wr_far[AW+2:AW+1]),
    .wr_overflow (wr_far[AW+3])
  );

  // Wire skew on the crossing buses
  // Each bit has its own delay, fixed for the run and shorter than any launching clock period,
  // so a change of several bits can be caught half done at the far side.
  real wr_skew [WBUS];
  real rd_skew [RBUS];

  for (genvar i = 0; i < WBUS; i++) begin : g_wr_skew
    always @(wr_bus[i]) wr_far[i] <= #(wr_skew[i]) wr_bus[i];
  end

  for (genvar i = 0; i < RBUS; i++) begin : g_rd_skew
    always @(rd_bus[i]) rd_far[i] <= #(rd_skew[i]) rd_bus[i];
  end

  initial begin
    #0.001;
    wr_far = wr_bus;
    rd_far = rd_bus;
  end

  // Traffic
  // With OVERFLOW set, the writer pushes into a full FIFO only in the overflow cases, and keeps
  // one entry short of full otherwise, because a full elastic buffer may overflow without a push.
  int unsigned push_rate = 70;
  int unsigned pop_rate = 70;
  bit          overflow_allowed = 1'b0;

  assign push = push_want && (!OVERFLOW || overflow_allowed || fill < (AW + 1)'(DEPTH - 1));

  // Bookkeeping and reporting
  int unsigned errors = 0;
  bit          power_done = 1'b0;
  bit          checking = 1'b0;
  string       stage = "power-up";

  task automatic fail(string text);
    errors++;
    $display("%t ERROR %s (%s)", $realtime, text, stage);
    $display("  writer phase %0d running %b rst %b gray %h fill %0d overflow %b clock %b half %.3f | reader phase %0d running %b rst %b gray %h empty %b overflow %b clock %b half %.3f | pins %b%b",
             phase_of(wr_phase), wr_running, wr_rst, wr_gray, fill, wr_overflow, wclk_on, whalf,
             phase_of(rd_phase), rd_running, rd_rst, rd_gray, empty, rd_overflow, rclk_on, rhalf, wr_rst_n, rd_rst_n);
    if (errors >= 5) $fatal(1, "fifo_ctrl_tb: too many errors");
  endtask

  // Causes of a restart
  real         last_pin_fall = -1.0e9;
  real         last_overflow = -1.0e9;
  int unsigned pin_falls = 0;

  always @(negedge wr_rst_n or negedge rd_rst_n) begin
    last_pin_fall = $realtime;
    pin_falls++;
  end

  // A side may stop running only after a pin fell, or after an overflow, since shortly before it
  // started running
  function automatic bit restart_explained(real started);
    real margin;
    margin = 6.0 * slowest;
    if (!wr_rst_n || !rd_rst_n) return 1'b1;
    if (last_pin_fall > started - margin) return 1'b1;
    return OVERFLOW && last_overflow > started - margin;
  endfunction

  // Scoreboard
  // Every word carries the writer run (epoch) that wrote it and a running number. Each writer run
  // records the reader run that it belongs to, and a reader run may read only words of its own
  // writer runs, from that run's first word on, in order. A writer run that begins while the
  // reader runs belongs to that reader run. The reader waits one cycle at phase 3 before it runs,
  // so the writer can begin first, and its run then belongs to the reader's next run, or to none
  // if the reader is seen away from phase 3 before that run begins.
  int unsigned slot_value [DEPTH];
  int unsigned slot_epoch [DEPTH];
  bit          slot_full  [DEPTH];
  int unsigned epoch_first [int unsigned];
  int unsigned epoch_reader [int unsigned];
  int unsigned wr_epoch = 0;
  int unsigned wr_count = 0;
  int unsigned next_value = 0;
  int unsigned rd_run = 0;
  int unsigned rd_count = 0;
  int unsigned rd_epoch = 0;
  int unsigned rd_last = 0;
  int unsigned pushes = 0;
  int unsigned pops = 0;

  // Starts of the runs, taken when running rises, since a clock may stop before its next edge
  bit          wr_was_running = 1'b0;
  bit          rd_was_running = 1'b0;
  real         wr_started = 0.0;
  real         rd_started = 0.0;
  int unsigned wr_started_reader = 0;
  bit          reader_pending = 1'b0;
  int unsigned pending_epoch = 0;

  localparam int unsigned NO_RUN = 32'hFFFF_FFFF;

  always @(posedge wr_running) begin
    wr_started = $realtime;
    pending_epoch = 0;
    reader_pending = !rd_was_running;
    wr_started_reader = rd_run + reader_pending;
    if (reader_pending && !rd_running && phase_of(rd_phase) != 3) begin
      wr_started_reader = NO_RUN;
      reader_pending = 1'b0;
    end
  end

  always @(posedge rd_running) begin
    rd_started = $realtime;
  end

  // Writer side
  logic [1:0]  wr_phase_last = 2'b00;
  logic [1:0]  wr_phase_last2 = 2'b00;
  logic [AW:0] wr_gray_last = '0;
  bit          wr_accepted_last = 1'b0;
  bit          wr_full_last = 1'b0;
  bit          wr_running_last = 1'b0;
  bit          wr_overflow_last = 1'b0;
  int unsigned overflow_sets = 0;

  always @(posedge wclk) begin
    automatic bit accepted = push && !full;

    if (power_done && $isunknown({full, waddr, fill, wr_running, wr_gray, wr_phase, wr_overflow}))
      fail("writer output unknown after the power-up reset");

    if (wr_running && !wr_was_running) begin
      wr_epoch++;
      wr_count = 0;
      epoch_reader[wr_epoch] = wr_started_reader;
      if (reader_pending) pending_epoch = wr_epoch;
      if (checking && fill != 0) fail($sformatf("writer starts running with fill %0d", fill));
      if (checking && wr_gray != 0) fail($sformatf("writer starts running at Gray pointer %h", wr_gray));
    end
    if (checking && !wr_running && wr_was_running && !restart_explained(wr_started))
      fail("writer stopped running with no reset and no overflow");
    wr_was_running = wr_running;

    if (checking && wr_rst && wr_running) fail("writer running in reset");
    if (checking && wr_running && int'(fill) > DEPTH) fail($sformatf("fill %0d beyond the depth", fill));

    // Pointer: a step of one at each push, and a clear one cycle after the phase leaves 3
    if (checking) begin
      if (phase_of(wr_phase_last2) == 3 && phase_of(wr_phase_last) != 3 && wr_gray != 0)
        fail($sformatf("writer pointer %h not cleared one cycle after the phase left 3", wr_gray));
      if (phase_of(wr_phase_last) == 3 && phase_of(wr_phase) != 3 && wr_gray != wr_gray_last)
        fail("writer pointer changed together with the phase leaving 3");
      if (wr_gray != wr_gray_last && !(wr_accepted_last && binary_of(wr_gray) == binary_of(wr_gray_last) + 1'b1)
          && !(wr_gray == 0 && phase_of(wr_phase_last2) == 3 && phase_of(wr_phase_last) != 3))
        fail($sformatf("writer pointer moved from %h to %h", wr_gray_last, wr_gray));
    end

    // Overflow bit
    if (power_done && !OVERFLOW && wr_overflow) fail("writer overflow bit set with OVERFLOW off");
    if (wr_overflow && !wr_overflow_last) begin
      overflow_sets++;
      last_overflow = $realtime;
      if (checking && !(wr_running_last && wr_full_last)) fail("writer overflow bit set while not running full");
    end

    if (accepted) begin
      if (checking && !wr_running) fail("push accepted while not running");
      if (checking && wr_overflow) fail("push accepted with the overflow bit set");
      if (checking && waddr != AW'(wr_count)) fail($sformatf("push %0d of the run at address %0d", wr_count, waddr));
      if (checking && slot_full[waddr] && slot_epoch[waddr] == wr_epoch) fail($sformatf("slot %0d overwritten", waddr));
      if (wr_count == 0) epoch_first[wr_epoch] = next_value;
      slot_value[waddr] = next_value;
      slot_epoch[waddr] = wr_epoch;
      slot_full[waddr]  = 1'b1;
      wr_count++;
      next_value++;
      pushes++;
    end

    wr_phase_last2   = wr_phase_last;
    wr_phase_last    = wr_phase;
    wr_gray_last     = wr_gray;
    wr_accepted_last = accepted;
    wr_full_last     = full;
    wr_running_last  = wr_running;
    wr_overflow_last = wr_overflow;
    push_want <= random_range(0, 99) < push_rate;
  end

  // Reader side
  logic [1:0]  rd_phase_last = 2'b00;
  logic [1:0]  rd_phase_last2 = 2'b00;
  logic [AW:0] rd_gray_last = '0;
  bit          rd_accepted_last = 1'b0;
  bit          rd_overflow_last = 1'b0;
  logic [2:0]  rd_ran_recently = '0;
  int unsigned overflow_pulses = 0;
  int unsigned stale_reads = 0;

  always @(posedge rclk) begin
    automatic bit accepted = pop && !empty;
    automatic int unsigned epoch;
    automatic int unsigned value;

    if (power_done && $isunknown({empty, raddr, rd_running, rd_gray, rd_phase, rd_overflow}))
      fail("reader output unknown after the power-up reset");

    if (rd_running && !rd_was_running) begin
      rd_run++;
      rd_count = 0;
      reader_pending = 1'b0;
      if (checking && !empty) fail("reader starts running with a word to read");
      if (checking && rd_gray != 0) fail($sformatf("reader starts running at Gray pointer %h", rd_gray));
    end
    if (reader_pending && !rd_running && phase_of(rd_phase) != 3) begin
      wr_started_reader = NO_RUN;
      if (pending_epoch != 0) epoch_reader[pending_epoch] = NO_RUN;
      reader_pending = 1'b0;
    end
    if (checking && !rd_running && rd_was_running && !restart_explained(rd_started))
      fail("reader stopped running with no reset and no overflow");
    rd_was_running = rd_running;

    if (checking && rd_rst && rd_running) fail("reader running in reset");

    if (checking) begin
      if (phase_of(rd_phase_last2) == 3 && phase_of(rd_phase_last) != 3 && rd_gray != 0)
        fail($sformatf("reader pointer %h not cleared one cycle after the phase left 3", rd_gray));
      if (phase_of(rd_phase_last) == 3 && phase_of(rd_phase) != 3 && rd_gray != rd_gray_last)
        fail("reader pointer changed together with the phase leaving 3");
      if (rd_gray != rd_gray_last && !(rd_accepted_last && binary_of(rd_gray) == binary_of(rd_gray_last) + 1'b1)
          && !(rd_gray == 0 && phase_of(rd_phase_last2) == 3 && phase_of(rd_phase_last) != 3))
        fail($sformatf("reader pointer moved from %h to %h", rd_gray_last, rd_gray));
    end

    // Overflow output: one pulse while the writer holds its overflow bit
    if (power_done && !OVERFLOW && rd_overflow) fail("reader overflow output with OVERFLOW off");
    if (rd_overflow && !rd_overflow_last) begin
      overflow_pulses++;
      if (checking && $realtime - last_overflow > 20.0 * slowest) fail("reader overflow output with no overflow of the writer");
      if (checking && rd_ran_recently == 0) fail("reader overflow output while it was not running");
    end
    if (checking && rd_overflow && rd_overflow_last) fail("reader overflow output high for more than one cycle");

    if (accepted) begin
      if (checking) begin
        if (!rd_running) begin
          fail("pop accepted while not running");
        end else if (raddr != AW'(rd_count)) begin
          fail($sformatf("read %0d of the run at address %0d", rd_count, raddr));
        end else if (!slot_full[raddr]) begin
          fail($sformatf("slot %0d read with no word in it", raddr));
        end else begin
          epoch = slot_epoch[raddr];
          value = slot_value[raddr];
          if (epoch_reader[epoch] != rd_run) begin
            stale_reads++;
            fail($sformatf("word %0d of writer run %0d read in reader run %0d, which began after it", value, epoch, rd_run));
          end else if (rd_count == 0 && value != epoch_first[epoch]) begin
            fail($sformatf("reader run starts at word %0d, not %0d", value, epoch_first[epoch]));
          end else if (rd_count != 0 && epoch != rd_epoch) begin
            fail($sformatf("word %0d of writer run %0d after words of run %0d", value, epoch, rd_epoch));
          end else if (rd_count != 0 && value != rd_last + 1) begin
            fail($sformatf("word %0d read after %0d", value, rd_last));
          end
        end
      end
      rd_epoch = slot_epoch[raddr];
      rd_last  = slot_value[raddr];
      slot_full[raddr] = 1'b0;
      rd_count++;
      pops++;
    end

    rd_phase_last2   = rd_phase_last;
    rd_phase_last    = rd_phase;
    rd_gray_last     = rd_gray;
    rd_accepted_last = accepted;
    rd_overflow_last = rd_overflow;
    rd_ran_recently  = {rd_ran_recently[1:0], rd_running};
    pop <= random_range(0, 99) < pop_rate;
  end

  // Both sides in reset
  // Each side must take its reset state at every edge of its own clock from the third after
  // either pin falls to the fourth after it rises, when its reset synchronizer lets go. An edge at
  // the instant of a fall is not counted, because the synchronizer's plain flops take the old
  // value at it. One at the instant of a rise is counted, as the synchronizer may see the rise.
  // The pin level is taken from the edge handlers, not the pin, since an edge process may run
  // between a pin change and its handler. The state is read 10 ps after the edge.
  string       side_name [2] = '{"writer", "reader"};
  string       pin_name [2] = '{"wr_rst_n", "rd_rst_n"};
  real         pin_fell [2] = '{-1.0, -1.0};
  bit          pin_armed [2] = '{1'b0, 1'b0};
  bit          pin_low [2] = '{1'b1, 1'b1};
  real         side_edge [2] = '{-1.0, -1.0};
  int unsigned edges_since_fall [2][2];
  int unsigned edges_since_rise [2][2];
  int unsigned reset_edges [2][2];

  task automatic pin_fall(int pin);
    pin_fell[pin] = $realtime;
    pin_armed[pin] = power_done;
    pin_low[pin] = 1'b1;
    for (int side = 0; side < 2; side++) edges_since_fall[side][pin] = 0;
  endtask

  task automatic pin_rise(int pin);
    pin_low[pin] = 1'b0;
    for (int side = 0; side < 2; side++) edges_since_rise[side][pin] = side_edge[side] == $realtime ? 1 : 0;
  endtask

  always @(negedge wr_rst_n) pin_fall(0);
  always @(posedge wr_rst_n) pin_rise(0);
  always @(negedge rd_rst_n) pin_fall(1);
  always @(posedge rd_rst_n) pin_rise(1);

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
      if (!pin_low[pin]) when = {when, $sformatf(" and %0d after it rose", edges_since_rise[side][pin])};
      fail($sformatf("%s not in reset at %s%s", side_name[side], when, wrong));
    end
  endtask

  always @(posedge wclk) begin
    automatic logic [1:0] due = reset_due(0);
    automatic logic [1:0] old_phase = wr_phase;
    if (due != 0) begin
      #0.01;
      check_side_reset(0, due, old_phase, wr_phase, wr_running,
                       {u_wr.u_rd_phase_sync.stage1_q, u_wr.u_rd_phase_sync.stage2_q},
                       {u_wr.u_rd_gray_sync.stage1_q, u_wr.u_rd_gray_sync.stage2_q, wr_overflow} == '0,
                       wr_gray == '0);
    end
  end

  always @(posedge rclk) begin
    automatic logic [1:0] due = reset_due(1);
    automatic logic [1:0] old_phase = rd_phase;
    if (due != 0) begin
      #0.01;
      check_side_reset(1, due, old_phase, rd_phase, rd_running,
                       {u_rd.u_wr_phase_sync.stage1_q, u_rd.u_wr_phase_sync.stage2_q},
                       {u_rd.u_wr_gray_sync.stage1_q, u_rd.u_wr_gray_sync.stage2_q, u_rd.wr_overflow_sync} == '0,
                       {u_rd.binary_q, rd_gray} == '0);
    end
  end

  // Stopped partner clock
  // A side reset while its partner's clock is stopped must wait until that clock returns.
  bit wr_held = 1'b0;
  bit rd_held = 1'b0;

  always @(posedge wclk) begin
    if (rclk_on) wr_held = 1'b0;
    else if (wr_rst) wr_held = 1'b1;
    if (checking && wr_held && wr_running) fail("writer runs after a reset while the reader clock is stopped");
  end

  always @(posedge rclk) begin
    if (wclk_on) rd_held = 1'b0;
    else if (rd_rst) rd_held = 1'b1;
    if (checking && rd_held && rd_running) fail("reader runs after a reset while the writer clock is stopped");
  end

  // Exchange time
  // Eight crossings of a two-flop synchronizer after the later side leaves reset, each taken
  // as three cycles of the slower clock plus the largest wire skew
  real exchange_from = 0.0;
  bit  exchange_open = 1'b0;
  real exchange_worst = 0.0;
  real exchange_cycles = 0.0;
  real exchange_limit;

  always @(posedge wclk or posedge rclk) begin
    exchange_limit = 8.0 * (3.0 * slowest + 0.3);
    if (!power_done) begin
      exchange_open = 1'b0;
    end else if (wr_rst || rd_rst || !wr_rst_n || !rd_rst_n || !wclk_on || !rclk_on) begin
      exchange_from = $realtime;
      exchange_open = 1'b1;
    end else if (exchange_open && wr_running && rd_running) begin
      if ($realtime - exchange_from > exchange_worst) exchange_worst = $realtime - exchange_from;
      if (($realtime - exchange_from) / slowest > exchange_cycles) exchange_cycles = ($realtime - exchange_from) / slowest;
      exchange_open = 1'b0;
    end else if (exchange_open && $realtime - exchange_from > exchange_limit) begin
      fail($sformatf("exchange not done %.2f ns after both sides left reset", $realtime - exchange_from));
      exchange_open = 1'b0;
    end
  end

  // Watchdog for both clocks on and both pins high
  real quiet_since = 0.0;

  always @(posedge wclk or posedge rclk) begin
    if (!wr_rst_n || !rd_rst_n || !wclk_on || !rclk_on || (wr_running && rd_running)) begin
      quiet_since = $realtime;
    end else if (checking && $realtime - quiet_since > 60.0 * slowest) begin
      fail("FIFO not running 60 cycles of the slower clock after the last event");
      quiet_since = $realtime;
    end
  end

  // Event helpers
  task automatic new_ratio();
    real ratio;
    quiet_since = $realtime + 4.0 * slowest;
    whalf = real'(random_range(300, 900)) / 1000.0;
    ratio = real'(random_range(50, 200)) / 100.0;
    rhalf = whalf * ratio;
    if (rhalf < 0.3) rhalf = 0.3;
    slowest = 2.0 * (whalf > rhalf ? whalf : rhalf);
  endtask

  task automatic wait_any(int unsigned low, int unsigned high);
    #(real'(random_range(low, high)) * slowest / 10.0);
  endtask

  function automatic real own_minimum(bit writer);
    return 8.0 * (writer ? whalf : rhalf);
  endfunction

  // A pin pulse at least as long as four cycles of its own clock, and at most 30 of the slower
  function automatic real pulse_length(bit writer, bit minimum);
    if (minimum) return own_minimum(writer);
    return own_minimum(writer) + real'(random_range(0, 1000)) / 1000.0 * 30.0 * slowest;
  endfunction

  task automatic pulse_pin(bit writer, real length);
    if (writer) wr_rst_n = 1'b0;
    else rd_rst_n = 1'b0;
    #(length);
    if (writer) wr_rst_n = 1'b1;
    else rd_rst_n = 1'b1;
  endtask

  // Pins of the writer (sides 0), the reader (1) or both (2), the second of two after a short
  // random delay
  task automatic reset_sides(int unsigned sides, bit minimum);
    fork
      if (sides != 1) begin
        if (sides == 2) wait_any(0, 10);
        pulse_pin(1'b1, pulse_length(1'b1, minimum));
      end
      if (sides != 0) begin
        if (sides == 2) wait_any(0, 10);
        pulse_pin(1'b0, pulse_length(1'b0, minimum));
      end
    join
  endtask

  // Waits end just after an edge, once the bookkeeping of that edge is done
  task automatic next_edge();
    @(posedge wclk or posedge rclk);
    #0.01;
  endtask

  task automatic next_writer_edge();
    @(posedge wclk);
    #0.01;
  endtask

  task automatic next_reader_edge();
    @(posedge rclk);
    #0.01;
  endtask

  task automatic wait_running(string what);
    real start;
    start = $realtime;
    while (!(wr_was_running && rd_was_running)) begin
      next_edge();
      if ($realtime - start > 100.0 * slowest) begin
        fail($sformatf("FIFO not running again after %s", what));
        return;
      end
    end
  endtask

  // Recovery after an event: both sides restart where a pin fell, run again, and carry data from
  // the new runs on, all of it in order
  int unsigned flow_checks = 0;

  task automatic recover(string what, int unsigned epoch_before, int unsigned run_before, int unsigned falls_before);
    real         start;
    int unsigned want;

    wait_running(what);
    if (pin_falls != falls_before && (wr_epoch == epoch_before || rd_run == run_before))
      fail($sformatf("both sides not restarted by the reset in %s", what));

    push_rate = 80;
    pop_rate  = 80;
    overflow_allowed = 1'b0;
    want = DEPTH + 2;
    start = $realtime;
    while (!(rd_epoch == wr_epoch && rd_count >= want && rd_run == epoch_reader[wr_epoch])) begin
      next_reader_edge();
      if ($realtime - start > (8.0 * real'(DEPTH) + 100.0) * slowest) begin
        fail($sformatf("no data through the FIFO after %s", what));
        return;
      end
    end

    // Drain
    push_rate = 0;
    pop_rate  = 100;
    repeat (2) next_writer_edge();
    start = $realtime;
    while (!(wr_count == 0 || (rd_epoch == wr_epoch && rd_last + 1 == next_value))) begin
      next_reader_edge();
      if ($realtime - start > (4.0 * real'(DEPTH) + 60.0) * slowest) begin
        fail($sformatf("words of the current run never read after %s: last read %0d of run %0d, last written %0d of run %0d",
                       what, rd_last, rd_epoch, next_value - 1, wr_epoch));
        return;
      end
    end
    flow_checks++;
    push_rate = random_range(0, 100);
    pop_rate  = random_range(0, 100);
  endtask

  // Overflow
  // The reader stalls while the writer keeps pushing, so the writer finds the FIFO full. With
  // OVERFLOW the writer sets its bit and stops writing, the reader pulses its output once and
  // restarts, and both sides come back running and empty. Without OVERFLOW nothing restarts and
  // every word stays in order.
  int unsigned overflow_restarts = 0;

  task automatic overflow_case();
    real         start;
    int unsigned sets_before;
    int unsigned pulses_before;
    int unsigned epoch_before;
    int unsigned run_before;
    int unsigned stale_before;
    int unsigned value_before;

    wait_running("the run before an overflow");
    sets_before   = overflow_sets;
    pulses_before = overflow_pulses;
    epoch_before  = wr_epoch;
    run_before    = rd_run;
    stale_before  = stale_reads;
    pop_rate  = 0;
    repeat (3) next_reader_edge();
    overflow_allowed = 1'b1;
    push_rate = 100;

    if (!OVERFLOW) begin
      repeat (3 * DEPTH + 40) next_writer_edge();
      if (!full || int'(fill) != DEPTH) fail($sformatf("FIFO not full with the reader stalled (fill %0d)", fill));
      if (overflow_sets != sets_before || overflow_pulses != pulses_before) fail("overflow with OVERFLOW off");
      if (wr_epoch != epoch_before || rd_run != run_before) fail("restart after pushes into a full FIFO with OVERFLOW off");
      overflow_allowed = 1'b0;
      return;
    end

    start = $realtime;
    while (overflow_sets == sets_before) begin
      next_writer_edge();
      if ($realtime - start > (2.0 * real'(DEPTH) + 40.0) * slowest) begin
        fail("no overflow from a writer pushing into a full FIFO");
        overflow_allowed = 1'b0;
        return;
      end
    end
    value_before = next_value;

    // The writer keeps pushing until the reader answers
    start = $realtime;
    while (overflow_pulses == pulses_before) begin
      next_reader_edge();
      if ($realtime - start > 40.0 * slowest) begin
        fail("reader did not pulse its overflow output after the writer's overflow");
        overflow_allowed = 1'b0;
        return;
      end
    end
    push_rate = 0;
    overflow_allowed = 1'b0;
    if (next_value != value_before) fail("writer took words after setting its overflow bit");

    wait_running("an overflow");
    if (wr_epoch == epoch_before || rd_run == run_before) fail("both sides not restarted by the overflow");
    if (overflow_pulses != pulses_before + 1) fail($sformatf("%0d overflow pulses for one overflow", overflow_pulses - pulses_before));
    repeat (4) begin
      next_writer_edge();
      if (fill != 0 || wr_overflow) fail($sformatf("writer back from an overflow with fill %0d, overflow bit %b", fill, wr_overflow));
      next_reader_edge();
      if (!empty) fail("reader back from an overflow with a word to read");
    end
    overflow_restarts++;
    pop_rate = 80;
    recover("an overflow", epoch_before, run_before, pin_falls);
    if (stale_reads != stale_before) fail("word written before the overflow restart read after it");
  endtask

  // Sweep across a crossing
  // From random traffic, wait for a push (a pop for the reader's pin alone), so that a pointer
  // starts to cross, then pull the pins OFFSET quarters of the slower clock's period later. Sixteen
  // offsets cover the launch, both synchronizer flops and the step taken on the view.
  task automatic swept_reset(int unsigned sides, int unsigned offset, bit minimum);
    int unsigned edges;
    push_rate = random_range(30, 95);
    pop_rate  = random_range(30, 95);
    wait_any(20, 200);
    edges = 0;
    if (sides == 1) begin
      do begin
        @(posedge rclk);
        edges++;
      end while (!(pop && !empty) && edges < 400);
    end else begin
      do begin
        @(posedge wclk);
        edges++;
      end while (!(push && !full) && edges < 400);
    end
    if (edges >= 400) fail("no transfer to start a swept reset from");
    #(real'(offset) * slowest / 4.0);
    fork
      if (sides != 1) pulse_pin(1'b1, pulse_length(1'b1, minimum));
      if (sides != 0) pulse_pin(1'b0, pulse_length(1'b0, minimum));
    join
  endtask

  // Stopped clocks
  // The clock of one side stops for 50 to 500 cycles of the other, during a reset, during the
  // exchange after a reset, with pin pulses while it is stopped, or in mid-traffic.
  task automatic stop_clock(bit writer_clock);
    if (writer_clock) wclk_on = 1'b0;
    else rclk_on = 1'b0;
  endtask

  task automatic stopped_time(bit writer_clock);
    #(real'(random_range(50, 500)) * 2.0 * (writer_clock ? rhalf : whalf));
    wclk_on = 1'b1;
    rclk_on = 1'b1;
  endtask

  task automatic stop_during_reset();
    bit writer_clock;
    bit writer_pin;
    real length;
    writer_clock = random_range(0, 1) == 0;
    writer_pin = !writer_clock;
    length = pulse_length(writer_pin, random_range(0, 1) == 0);
    fork
      pulse_pin(writer_pin, length);
      begin
        #(real'(random_range(0, 100)) / 100.0 * length);
        stop_clock(writer_clock);
      end
    join
    stopped_time(writer_clock);
  endtask

  task automatic stop_after_reset();
    bit writer_clock;
    writer_clock = random_range(0, 1) == 0;
    reset_sides(random_range(0, 2), random_range(0, 1) == 0);
    #(real'(random_range(0, 120)) / 4.0 * slowest);
    stop_clock(writer_clock);
    stopped_time(writer_clock);
  endtask

  task automatic pulses_while_stopped();
    bit writer_clock;
    bit writer_pin;
    writer_clock = random_range(0, 1) == 0;
    stop_clock(writer_clock);
    wait_any(10, 100);
    repeat (random_range(1, 3)) begin
      writer_pin = random_range(0, 1) == 0;
      // The pin of the stopped side may be a glitch, the other pin keeps its minimum
      if (writer_pin == writer_clock) pulse_pin(writer_pin, real'(random_range(5, 2000)) / 100.0);
      else pulse_pin(writer_pin, pulse_length(writer_pin, random_range(0, 1) == 0));
      wait_any(5, 100);
    end
    stopped_time(writer_clock);
  endtask

  task automatic stop_in_traffic();
    stop_clock(random_range(0, 1) == 0);
    wait_any(10, 300);
    wclk_on = 1'b1;
    rclk_on = 1'b1;
  endtask

  int unsigned count [10];
  int unsigned swept = 0;
  int unsigned in_exchange = 0;
  int unsigned sweep_edges [2][2];

  initial begin
    int unsigned seed;
    int unsigned kind;
    int unsigned epoch_before;
    int unsigned run_before;
    int unsigned falls_before;

    if ($value$plusargs("seed=%d", seed)) state = seed * 32'h9E37_79B9 + 1;
    void'(random_word());
    for (int i = 0; i < WBUS; i++) wr_skew[i] = real'(random_range(0, 270)) / 1000.0;
    for (int i = 0; i < RBUS; i++) rd_skew[i] = real'(random_range(0, 270)) / 1000.0;
    new_ratio();

    // Power-up: both pins low together for the minimum of 16 cycles of the slower clock, from
    // the start state that the simulator gives (random or unknown)
    #(16.0 * slowest);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    power_done = 1'b1;
    wait_running("the power-up reset");
    repeat (3) next_writer_edge();
    repeat (3) next_reader_edge();
    checking = 1'b1;
    stage = "power-up";
    recover("the power-up reset", 0, 0, pin_falls);

    stage = "random events";
    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      wait_any(20, 400);
      kind = random_range(0, 9);
      count[kind]++;
      epoch_before = wr_epoch;
      run_before   = rd_run;
      falls_before = pin_falls;
      case (kind)
        0, 1, 2: reset_sides(kind, random_range(0, 3) == 0);
        3: stop_during_reset();
        4: stop_after_reset();
        5: pulses_while_stopped();
        6: stop_in_traffic();
        7: overflow_case();
        8: begin
          // Overflows allowed in random traffic for a while
          overflow_allowed = 1'b1;
          wait_any(50, 400);
          overflow_allowed = 1'b0;
        end
        default: begin
          push_rate = random_range(0, 100);
          pop_rate  = random_range(0, 100);
          new_ratio();
        end
      endcase
      recover($sformatf("event %0d (kind %0d)", event_index, kind), epoch_before, run_before, falls_before);
    end

    // Each pin alone and both, at the minimum length and longer, at two clock ratios, swept
    // across a crossing
    sweep_edges = reset_edges;
    for (int sides = 0; sides < 3; sides++) begin
      for (int minimum = 1; minimum >= 0; minimum--) begin
        for (int ratio = 0; ratio < 2; ratio++) begin
          new_ratio();
          for (int offset = 0; offset < 16; offset++) begin
            stage = $sformatf("%s reset of %s at offset %0d/4", minimum != 0 ? "minimum" : "longer",
                              sides == 0 ? "the writer" : sides == 1 ? "the reader" : "both", offset);
            epoch_before = wr_epoch;
            run_before   = rd_run;
            falls_before = pin_falls;
            swept_reset(sides, offset, minimum != 0);
            recover(stage, epoch_before, run_before, falls_before);
            swept++;
          end
        end
      end
    end

    // A minimum reset of either pin at every half cycle of the slower clock through an exchange,
    // at two clock ratios
    for (int ratio = 0; ratio < 2; ratio++) begin
      new_ratio();
      for (int offset = 0; offset < 56; offset++) begin
        automatic bit writer_pin = random_range(0, 1) == 0;
        stage = $sformatf("minimum reset of the %s %0d/2 cycles into an exchange", writer_pin ? "writer" : "reader", offset);
        epoch_before = wr_epoch;
        run_before   = rd_run;
        falls_before = pin_falls;
        reset_sides(2, 1'b1);
        #(real'(offset) * slowest / 2.0);
        pulse_pin(writer_pin, own_minimum(writer_pin));
        recover(stage, epoch_before, run_before, falls_before);
        in_exchange++;
      end
    end

    // Reset edges checked in the sweeps
    for (int side = 0; side < 2; side++) begin
      for (int pin = 0; pin < 2; pin++) begin
        sweep_edges[side][pin] = reset_edges[side][pin] - sweep_edges[side][pin];
        if (sweep_edges[side][pin] < 100) fail($sformatf("only %0d edges of the %s checked in reset after %s fell in the sweeps",
                                                         sweep_edges[side][pin], side_name[side], pin_name[pin]));
      end
    end

    // Overflow at four clock ratios
    for (int i = 0; i < 4; i++) begin
      new_ratio();
      stage = "overflow";
      wait_any(20, 200);
      overflow_case();
    end

    $display("fifo_ctrl_tb AW=%0d OVERFLOW=%0d: %0d pushes, %0d pops, %0d writer runs, %0d reader runs, events %p, %0d swept, %0d in exchange, %0d overflow restarts, %0d flow checks, longest exchange %.2f ns and %.1f cycles of the slower clock",
             AW, OVERFLOW, pushes, pops, wr_epoch, rd_run, count, swept, in_exchange, overflow_restarts, flow_checks, exchange_worst,
             exchange_cycles);
    $display("fifo_ctrl_tb: reset edges checked in the sweeps on the writer %0d after wr_rst_n and %0d after rd_rst_n, on the reader %0d and %0d; %0d, %0d, %0d and %0d in the whole run",
             sweep_edges[0][0], sweep_edges[0][1], sweep_edges[1][0], sweep_edges[1][1],
             reset_edges[0][0], reset_edges[0][1], reset_edges[1][0], reset_edges[1][1]);
    if (errors != 0 || pops < 1000 || wr_epoch < EVENTS / 4 || (OVERFLOW && overflow_restarts < 4)) $fatal(1, "fifo_ctrl_tb FAIL");
    $display("fifo_ctrl_tb PASS");
    $finish;
  end

endmodule
