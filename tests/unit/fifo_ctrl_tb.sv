// Two-clock FIFO control under random clock ratios, resets and stopped clocks, then minimum-length
// resets across a crossing and power-ups from random states
module fifo_ctrl_tb;

  parameter int AW = 3;
  parameter int EVENTS = 400;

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

  // Clocks, each with its own half period and a run switch
  logic wclk = 1'b0;
  logic rclk = 1'b0;
  bit   wclk_on = 1'b1;
  bit   rclk_on = 1'b1;
  real  whalf = 0.5;
  real  rhalf = 0.8;

  always begin
    #(whalf);
    if (wclk_on) wclk = ~wclk;
  end

  always begin
    #(rhalf);
    if (rclk_on) rclk = ~rclk;
  end

  // Resets: an asynchronous request per side through reset_sync, plus single-cycle pulses
  logic wrst_n = 1'b0;
  logic rrst_n = 1'b0;
  logic wrst_sync;
  logic rrst_sync;
  logic wpulse = 1'b0;
  logic rpulse = 1'b0;
  logic wrst;
  logic rrst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_wr_reset (.clk(wclk), .rst_n_in(wrst_n), .rst(wrst_sync), .rst_port());
  reset_sync u_rd_reset (.clk(rclk), .rst_n_in(rrst_n), .rst(rrst_sync), .rst_port());
  /* verilator lint_on PINCONNECTEMPTY */

  assign wrst = wrst_sync | wpulse;
  assign rrst = rrst_sync | rpulse;

  // Devices under test
  logic          push = 1'b0;
  logic          pop = 1'b0;
  logic          full;
  logic          empty;
  logic [AW-1:0] waddr;
  logic [AW-1:0] raddr;
  logic [AW:0]   fill;
  logic          wr_running;
  logic          rd_running;
  logic [AW:0]   wr_gray;
  logic [AW:0]   rd_gray;
  logic          wr_flag;
  logic          rd_flag;

  fifo_wr_ctrl #(
    .AW (AW)
  ) u_wr (
    .clk     (wclk),
    .rst     (wrst),
    .push    (push),
    .full    (full),
    .waddr   (waddr),
    .fill    (fill),
    .running (wr_running),
    .wr_gray (wr_gray),
    .wr_flag (wr_flag),
    .rd_gray (rd_gray_far),
    .rd_flag (rd_flag_far)
  );

  // Wire skew on the crossing buses: a delay per bit, fixed for the run and shorter than any
  // launching clock period, so a change of several bits can be caught half done at the far side
  logic [AW:0] wr_gray_far;
  logic        wr_flag_far;
  logic [AW:0] rd_gray_far;
  logic        rd_flag_far;
  real         wr_skew [AW + 2];
  real         rd_skew [AW + 2];

  for (genvar i = 0; i <= AW; i++) begin : g_skew
    always @(wr_gray[i]) wr_gray_far[i] <= #(wr_skew[i]) wr_gray[i];
    always @(rd_gray[i]) rd_gray_far[i] <= #(rd_skew[i]) rd_gray[i];
  end

  always @(wr_flag) wr_flag_far <= #(wr_skew[AW + 1]) wr_flag;
  always @(rd_flag) rd_flag_far <= #(rd_skew[AW + 1]) rd_flag;

  initial begin
    #0.001;
    wr_gray_far = wr_gray;
    wr_flag_far = wr_flag;
    rd_gray_far = rd_gray;
    rd_flag_far = rd_flag;
  end

  fifo_rd_ctrl #(
    .AW (AW)
  ) u_rd (
    .clk     (rclk),
    .rst     (rrst),
    .pop     (pop),
    .empty   (empty),
    .raddr   (raddr),
    .running (rd_running),
    .rd_gray (rd_gray),
    .rd_flag (rd_flag),
    .wr_gray (wr_gray_far),
    .wr_flag (wr_flag_far)
  );

  // Traffic rates in percent, changed between events
  int unsigned push_rate = 70;
  int unsigned pop_rate = 70;

  // Scoreboard: every word carries the writer's run period (epoch) and a running number
  int unsigned slot_value [DEPTH];
  int unsigned slot_epoch [DEPTH];
  bit          slot_full  [DEPTH];
  int unsigned epoch_first [int unsigned];
  int unsigned wr_epoch = 0;
  int unsigned next_value = 0;
  bit          wr_was_running = 1'b0;
  int unsigned last_epoch = 0;
  int unsigned last_value = 0;
  bit          have_last = 1'b0;
  int unsigned pushes = 0;
  int unsigned pops = 0;
  int unsigned errors = 0;
  bit          checking = 1'b0;
  string       stage = "power-up";

  task automatic fail(string text);
    errors++;
    $display("%t ERROR %s (%s)", $realtime, text, stage);
    $display("  writer flag %b cleared %b gray %h sees %h/%b rst %b clk_on %b half %f | reader flag %b answer %b gray %h sees %h/%b rst %b clk_on %b half %f",
             u_wr.flag_q, u_wr.cleared_q, wr_gray, u_wr.rd_gray_sync, u_wr.rd_flag_sync, wrst, wclk_on, whalf,
             u_rd.flag_q, u_rd.answer_q, rd_gray, u_rd.wr_gray_sync, u_rd.wr_flag_sync, rrst, rclk_on, rhalf);
    if (errors >= 5) $fatal(1, "fifo_ctrl_tb: too many errors");
  endtask

  always @(posedge wclk) begin
    if (wr_running && !wr_was_running) begin
      wr_epoch++;
    end
    wr_was_running <= wr_running;
    if (checking && wrst && wr_running) fail("writer running in reset");
    if (checking && wr_running && fill > DEPTH) fail($sformatf("fill %0d beyond depth", fill));
    if (push && !full) begin
      if (checking && !wr_running) fail("push accepted while not running");
      if (checking && slot_full[waddr] && slot_epoch[waddr] == wr_epoch) fail($sformatf("slot %0d overwritten", waddr));
      if (!epoch_first.exists(wr_epoch)) epoch_first[wr_epoch] = next_value;
      slot_value[waddr] = next_value;
      slot_epoch[waddr] = wr_epoch;
      slot_full[waddr]  = 1'b1;
      next_value++;
      pushes++;
    end
    push <= random_range(0, 99) < push_rate;
  end

  always @(posedge rclk) begin
    if (checking && rrst && rd_running) fail("reader running in reset");
    if (pop && !empty) begin
      if (checking) begin
        if (!rd_running) begin
          fail("pop accepted while not running");
        end else if (!slot_full[raddr]) begin
          fail($sformatf("slot %0d read with no word in it", raddr));
        end else if (slot_epoch[raddr] != wr_epoch) begin
          fail($sformatf("stale word %0d of epoch %0d read in epoch %0d", slot_value[raddr], slot_epoch[raddr], wr_epoch));
        end else if (have_last && slot_epoch[raddr] == last_epoch && slot_value[raddr] != last_value + 1) begin
          fail($sformatf("word %0d read after %0d", slot_value[raddr], last_value));
        end else if ((!have_last || slot_epoch[raddr] != last_epoch) && slot_value[raddr] != epoch_first[slot_epoch[raddr]]) begin
          fail($sformatf("epoch %0d starts at word %0d, not %0d", slot_epoch[raddr], slot_value[raddr], epoch_first[slot_epoch[raddr]]));
        end
      end
      last_epoch = slot_epoch[raddr];
      last_value = slot_value[raddr];
      have_last  = 1'b1;
      slot_full[raddr] = 1'b0;
      pops++;
    end
    pop <= random_range(0, 99) < pop_rate;
  end

  // Recovery watchdog: with both clocks on and no reset, both sides must run again
  real quiet_since = 0.0;
  real slowest = 1.6;

  always @(posedge wclk or posedge rclk) begin
    if (!wrst_n || !rrst_n || wpulse || rpulse || !wclk_on || !rclk_on) begin
      quiet_since = $realtime;
    end else if (wr_running && rd_running) begin
      quiet_since = $realtime;
    end else if (checking && $realtime - quiet_since > 60.0 * slowest) begin
      fail("handshake did not finish");
      quiet_since = $realtime;
    end
  end

  // Event helpers
  task automatic new_ratio();
    int unsigned pick;
    // A handshake under way may still need a few edges of the old clocks
    quiet_since = $realtime + 4.0 * slowest;
    pick  = random_range(0, 9);
    whalf = real'(random_range(150, 900)) / 1000.0;
    rhalf = real'(random_range(150, 900)) / 1000.0;
    // Now and then a partner runs ten times slower
    if (pick == 0) whalf = whalf * 10.0;
    if (pick == 1) rhalf = rhalf * 10.0;
    slowest = 2.0 * (whalf > rhalf ? whalf : rhalf);
  endtask

  task automatic wait_any(int unsigned low, int unsigned high);
    #(real'(random_range(low, high)) * slowest / 10.0);
  endtask

  task automatic async_reset(ref logic rst_n);
    wait_any(0, 10);
    rst_n = 1'b0;
    wait_any(1, 300);
    rst_n = 1'b1;
  endtask

  task automatic wr_pulse();
    @(posedge wclk);
    wpulse <= 1'b1;
    @(posedge wclk);
    wpulse <= 1'b0;
  endtask

  task automatic rd_pulse();
    @(posedge rclk);
    rpulse <= 1'b1;
    @(posedge rclk);
    rpulse <= 1'b0;
  endtask

  task automatic wait_recovered();
    real start;
    start = $realtime;
    while (!(wr_running && rd_running)) begin
      #(slowest);
      if ($realtime - start > 100.0 * slowest) begin
        fail("no recovery after event");
        return;
      end
    end
  endtask

  // Power cycle: both resets held while every register of both sides takes a random value, as
  // after power-up, for at least 32 cycles of the slower clock
  // Pointers drawn half the time from zero and one, the values that can pass for answers
  function automatic logic [AW:0] random_pointer();
    int unsigned pick;
    pick = random_range(0, 3);
    return pick < 2 ? (AW + 1)'(pick) : (AW + 1)'(random_word());
  endfunction

  task automatic power_cycle();
    wrst_n = 1'b0;
    rrst_n = 1'b0;
    #(3.0 * slowest);
    u_wr.flag_q                   = random_word() % 2 == 0;
    u_wr.cleared_q                = random_word() % 2 == 0;
    u_wr.resumed_q                = random_word() % 2 == 0;
    u_wr.gray_q                   = random_pointer();
    u_wr.u_rd_gray_sync.stage1_q  = random_pointer();
    u_wr.u_rd_gray_sync.stage2_q  = random_pointer();
    u_wr.u_rd_flag_sync.stage1_q  = random_word() % 2 == 0;
    u_wr.u_rd_flag_sync.stage2_q  = random_word() % 2 == 0;
    u_rd.flag_q                   = random_word() % 2 == 0;
    u_rd.answer_q                 = random_word() % 2 == 0;
    u_rd.binary_q                 = random_pointer();
    u_rd.gray_q                   = random_pointer();
    u_rd.wr_gray_last_q           = random_pointer();
    u_rd.u_wr_gray_sync.stage1_q  = random_pointer();
    u_rd.u_wr_gray_sync.stage2_q  = random_pointer();
    u_rd.u_wr_flag_sync.stage1_q  = random_word() % 2 == 0;
    u_rd.u_wr_flag_sync.stage2_q  = random_word() % 2 == 0;
    #(32.0 * slowest);
    wrst_n = 1'b1;
    rrst_n = 1'b1;
  endtask

  // Power-up at the minimum length: all pins low for 16 cycles of the slower clock, with every
  // register of both sides and of both reset synchronizers at a random value from the fall
  task automatic power_up_minimum();
    checking = 1'b0;
    wrst_n = 1'b0;
    rrst_n = 1'b0;
    u_wr_reset.stage1_q           = random_word() % 2 == 0;
    u_wr_reset.stage2_q           = random_word() % 2 == 0;
    u_wr_reset.stage3_q           = random_word() % 2 == 0;
    u_rd_reset.stage1_q           = random_word() % 2 == 0;
    u_rd_reset.stage2_q           = random_word() % 2 == 0;
    u_rd_reset.stage3_q           = random_word() % 2 == 0;
    u_wr.flag_q                   = random_word() % 2 == 0;
    u_wr.cleared_q                = random_word() % 2 == 0;
    u_wr.resumed_q                = random_word() % 2 == 0;
    u_wr.gray_q                   = random_pointer();
    u_wr.u_rd_gray_sync.stage1_q  = random_pointer();
    u_wr.u_rd_gray_sync.stage2_q  = random_pointer();
    u_wr.u_rd_flag_sync.stage1_q  = random_word() % 2 == 0;
    u_wr.u_rd_flag_sync.stage2_q  = random_word() % 2 == 0;
    u_rd.flag_q                   = random_word() % 2 == 0;
    u_rd.answer_q                 = random_word() % 2 == 0;
    u_rd.binary_q                 = random_pointer();
    u_rd.gray_q                   = random_pointer();
    u_rd.wr_gray_last_q           = random_pointer();
    u_rd.u_wr_gray_sync.stage1_q  = random_pointer();
    u_rd.u_wr_gray_sync.stage2_q  = random_pointer();
    u_rd.u_wr_flag_sync.stage1_q  = random_word() % 2 == 0;
    u_rd.u_wr_flag_sync.stage2_q  = random_word() % 2 == 0;
    // The random state runs until the reset reaches every flop at the third edge
    #(3.0 * slowest);
    checking = 1'b1;
    #(13.0 * slowest);
    wrst_n = 1'b1;
    rrst_n = 1'b1;
  endtask

  // Power-up in the one state that needs the reader's step back: the writer waits at zero and
  // sees the reader's flag with pointer one, while the reader asks with pointer one and no answer
  // and sees the writer at zero with its flag down. Without the step back neither side moves.
  task automatic power_up_step_back();
    wrst_n = 1'b0;
    rrst_n = 1'b0;
    #(3.0 * slowest);
    u_wr.flag_q                   = 1'b0;
    u_wr.cleared_q                = 1'b1;
    u_wr.resumed_q                = 1'b0;
    u_wr.gray_q                   = '0;
    u_wr.u_rd_gray_sync.stage1_q  = (AW + 1)'(1);
    u_wr.u_rd_gray_sync.stage2_q  = (AW + 1)'(1);
    u_wr.u_rd_flag_sync.stage1_q  = 1'b1;
    u_wr.u_rd_flag_sync.stage2_q  = 1'b1;
    u_rd.flag_q                   = 1'b1;
    u_rd.answer_q                 = 1'b0;
    u_rd.binary_q                 = (AW + 1)'(1);
    u_rd.gray_q                   = (AW + 1)'(1);
    u_rd.wr_gray_last_q           = '0;
    u_rd.u_wr_gray_sync.stage1_q  = '0;
    u_rd.u_wr_gray_sync.stage2_q  = '0;
    u_rd.u_wr_flag_sync.stage1_q  = 1'b0;
    u_rd.u_wr_flag_sync.stage2_q  = 1'b0;
    #(16.0 * slowest);
    wrst_n = 1'b1;
    rrst_n = 1'b1;
  endtask

  // Minimum-length resets across a crossing
  // From a random running state, wait for a push (a read for the reader's reset alone), so that a
  // pointer starts to cross, then pull the pin low PHASE quarters of the slower clock's period
  // later for exactly four cycles of its own clock. Sixteen phases cover the launch, both
  // synchronizer flops and the reader's second look.
  task automatic minimum_reset(int unsigned sides, int unsigned phase);
    push_rate = random_range(30, 95);
    pop_rate  = random_range(30, 95);
    wait_any(20, 200);
    if (sides == 1) begin
      do @(posedge rclk); while (!(pop && !empty));
    end else begin
      do @(posedge wclk); while (!(push && !full));
    end
    #(real'(phase) * slowest / 4.0);
    fork
      if (sides != 1) begin
        wrst_n = 1'b0;
        #(8.0 * whalf);
        wrst_n = 1'b1;
      end
      if (sides != 0) begin
        rrst_n = 1'b0;
        #(8.0 * rhalf);
        rrst_n = 1'b1;
      end
    join
  endtask

  int unsigned count [11];
  int unsigned directed = 0;

  initial begin
    int unsigned seed;
    int unsigned kind;

    if ($value$plusargs("seed=%d", seed)) state = seed * 32'h9E37_79B9 + 1;
    void'(random_word());
    for (int i = 0; i <= AW + 1; i++) begin
      wr_skew[i] = real'(random_range(0, 270)) / 1000.0;
      rd_skew[i] = real'(random_range(0, 270)) / 1000.0;
    end
    new_ratio();

    // Power-up: both resets together for many cycles of both clocks
    wrst_n = 1'b0;
    rrst_n = 1'b0;
    #(20.0 * slowest);
    wrst_n = 1'b1;
    rrst_n = 1'b1;
    wait_recovered();
    if ($isunknown({wr_running, rd_running, full, empty, wr_flag, rd_flag})) fail("control unknown after reset");
    checking = 1'b1;
    stage = "random events";

    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      wait_any(20, 400);
      kind = random_range(0, 10);
      count[kind]++;
      case (kind)
        0: async_reset(wrst_n);
        1: async_reset(rrst_n);
        2: begin
          fork
            async_reset(wrst_n);
            async_reset(rrst_n);
          join
        end
        3: wr_pulse();
        4: rd_pulse();
        5: begin
          // Reader clock stops while the writer asks for a reset
          fork
            async_reset(wrst_n);
            begin
              wait (wr_flag);
              rclk_on = 1'b0;
              wait_any(10, 600);
              rclk_on = 1'b1;
            end
          join
        end
        6: begin
          // Writer clock stops while the reader asks for a reset
          fork
            async_reset(rrst_n);
            begin
              wait (rd_flag);
              wclk_on = 1'b0;
              wait_any(10, 600);
              wclk_on = 1'b1;
            end
          join
        end
        7: begin
          // Both resets with one clock stopped across the whole request
          wclk_on = random_range(0, 1) == 0;
          rclk_on = !wclk_on;
          fork
            async_reset(wrst_n);
            async_reset(rrst_n);
          join
          wait_any(10, 300);
          wclk_on = 1'b1;
          rclk_on = 1'b1;
        end
        10: power_cycle();
        8: begin
          push_rate = random_range(0, 100);
          pop_rate  = random_range(0, 100);
          new_ratio();
        end
        default: begin
          // A clock stops in mid-traffic with no reset
          if (random_range(0, 1) == 0) wclk_on = 1'b0;
          else rclk_on = 1'b0;
          wait_any(10, 300);
          wclk_on = 1'b1;
          rclk_on = 1'b1;
        end
      endcase
      wait_recovered();
    end

    // Writer alone, reader alone and both, each swept at two clock ratios
    for (int sides = 0; sides < 3; sides++) begin
      for (int ratio = 0; ratio < 2; ratio++) begin
        new_ratio();
        for (int phase = 0; phase < 16; phase++) begin
          stage = $sformatf("minimum reset of %s at phase %0d", sides == 0 ? "the writer" : sides == 1 ? "the reader" : "both", phase);
          minimum_reset(sides, phase);
          wait_recovered();
          directed++;
        end
      end
    end

    for (int i = 0; i < 8; i++) begin
      new_ratio();
      wait_any(20, 200);
      stage = "power-up at the minimum length";
      power_up_minimum();
      wait_recovered();
      wait_any(20, 200);
      stage = "power-up that needs the step back";
      power_up_step_back();
      wait_recovered();
      directed += 2;
    end

    $display("fifo_ctrl_tb AW=%0d: %0d pushes, %0d pops, %0d epochs, events %p, %0d directed", AW, pushes, pops, wr_epoch, count, directed);
    if (errors != 0 || pops < 100 || wr_epoch < EVENTS / 4) $fatal(1, "fifo_ctrl_tb FAIL");
    $display("fifo_ctrl_tb PASS");
    $finish;
  end

endmodule
