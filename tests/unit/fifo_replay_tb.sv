// Two-clock FIFO restart exchange, edge by edge, with chosen arrival of every crossing bit
module fifo_replay_tb;

  parameter int AW = 2;
  parameter int RANDOM_EXCHANGES = 150;

  localparam int DEPTH = 2 ** AW;
  localparam int WBUS = AW + 4;
  localparam int RBUS = AW + 3;
  localparam logic [1:0] VIEW_RESET = 2'b10;

  // Random stream, the same in every simulator for a given seed
  int unsigned state = 32'h2545_F491;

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

  function automatic logic [1:0] wires_of(int phase);
    return 2'(phase ^ (phase >> 1));
  endfunction

  function automatic logic [AW:0] binary_of(logic [AW:0] gray);
    logic [AW:0] binary;
    binary[AW] = gray[AW];
    for (int i = AW - 1; i >= 0; i--) binary[i] = binary[i + 1] ^ gray[i];
    return binary;
  endfunction

  // Clocks and reset pins, moved only by the steps below
  logic wclk = 1'b0;
  logic rclk = 1'b0;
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

  // Devices under test, each crossing bus as {overflow, phase, Gray pointer} and {phase, Gray
  // pointer}, driven at the far side by the steps
  logic            push = 1'b0;
  logic            pop = 1'b0;
  logic            full;
  logic            empty;
  logic [AW-1:0]   waddr;
  logic [AW-1:0]   raddr;
  logic [AW:0]     fill;
  logic            wr_running;
  logic            rd_running;
  logic            wr_overflow;
  logic            rd_overflow;
  logic [AW:0]     wr_gray;
  logic [AW:0]     rd_gray;
  logic [1:0]      wr_phase;
  logic [1:0]      rd_phase;
  logic [WBUS-1:0] wr_bus;
  logic [RBUS-1:0] rd_bus;
  logic [WBUS-1:0] wr_far = '0;
  logic [RBUS-1:0] rd_far = '0;

  assign wr_bus = {wr_overflow, wr_phase, wr_gray};
  assign rd_bus = {rd_phase, rd_gray};

  fifo_wr_ctrl #(
    .AW       (AW),
    .OVERFLOW (1'b0)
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
    .OVERFLOW (1'b0)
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

  // Reference of one side's exchange
  // The phase, whether the side has run since its last clear, whether a cycle has passed since
  // its phase last changed, and the two synchronizer stages of the partner's phase wires, stepped
  // at each edge of the side's clock from its rst and from the wires that its first stage takes
  // at that edge.
  typedef struct packed {
    logic [1:0] phase;
    logic       ran;
    logic       settled;
    logic [1:0] stage1;
    logic [1:0] stage2;
  } side_t;

  side_t writer_model;
  side_t reader_model;

  function automatic side_t model_next(bit writer, side_t now, logic rst, logic [1:0] taken);
    side_t next;
    int    phase;
    int    seen;
    bit    clear;

    next = now;
    phase = int'(now.phase);
    seen = phase_of(now.stage2);
    clear = 1'b0;
    if (rst) begin
      next.phase = phase == 2 ? 2'd1 : 2'd0;
      clear = 1'b1;
    end else if (!now.settled) begin
      // One cycle of wait after every change
    end else if (phase == 3) begin
      // A writer that has not run waits for the reader at 2 to answer
      if (seen == 3) begin
        next.ran = 1'b1;
      end else if (now.ran || !writer || seen <= 1) begin
        next.phase = 2'd0;
        clear = 1'b1;
      end
    end else if (writer) begin
      if (seen == phase) next.phase = 2'(phase + 1);
      else if (seen <= phase - 2) next.phase = 2'(phase - 1);
    end else begin
      if (seen == phase + 1) next.phase = 2'(phase + 1);
      else if (seen < phase) next.phase = 2'(phase - 1);
    end
    next.settled = !clear && next.phase == now.phase;
    if (clear) begin
      next.ran    = 1'b0;
      next.stage1 = VIEW_RESET;
      next.stage2 = VIEW_RESET;
    end else begin
      next.stage2 = now.stage1;
      next.stage1 = taken;
    end
    return next;
  endfunction

  function automatic bit model_running(side_t side, logic rst);
    return !rst && side.settled && side.phase == 2'd3 && phase_of(side.stage2) == 3;
  endfunction

  // After a reported difference the reference takes the side's phase, and a fall from 3 to 0
  // as a clear, so that one difference is reported once
  function automatic side_t model_follow(side_t earlier, side_t now, logic [1:0] wires);
    side_t next;
    next = now;
    next.phase = 2'(phase_of(wires));
    next.settled = next.phase == earlier.phase;
    if (earlier.phase == 2'd3 && next.phase == 2'd0) begin
      next.ran    = 1'b0;
      next.settled = 1'b0;
      next.stage1 = VIEW_RESET;
      next.stage2 = VIEW_RESET;
    end
    return next;
  endfunction

  // Bookkeeping and reporting
  int unsigned errors = 0;
  int unsigned steps = 0;
  int unsigned checked_steps = 0;
  int unsigned unrun_waits = 0;
  int unsigned unrun_restarts = 0;
  bit          trace = 1'b0;
  bit          modelled = 1'b0;
  string       stage = "power-up";

  task automatic fail(string text);
    errors++;
    $display("%t ERROR step %0d: %s (%s)", $realtime, steps, text, stage);
    if (errors >= 20) $fatal(1, "fifo_replay_tb: too many errors");
  endtask

  task automatic show(string kind);
    if (!trace) return;
    $display("%5d %s W phase %0d run %b rst %b gray %h | R phase %0d run %b rst %b gray %h | model W %0d%s %0d,%0d R %0d%s %0d,%0d | pins %b%b far %b %b",
             steps, kind, phase_of(wr_phase), wr_running, wr_rst, wr_gray, phase_of(rd_phase), rd_running, rd_rst, rd_gray,
             writer_model.phase, writer_model.ran ? "r" : "", phase_of(writer_model.stage1), phase_of(writer_model.stage2),
             reader_model.phase, reader_model.ran ? "r" : "", phase_of(reader_model.stage1), phase_of(reader_model.stage2),
             wr_rst_n, rd_rst_n, wr_far, rd_far);
  endtask

  // Scripted views
  // With a fake partner a side sees the phase from the script and a pointer at zero, not the
  // other side's outputs, and the other side's clock is held.
  bit         fake_reader = 1'b0;
  bit         fake_writer = 1'b0;
  logic [1:0] fake_phase = 2'b00;

  function automatic logic [WBUS-1:0] writer_view();
    return fake_writer ? {1'b0, fake_phase, (AW + 1)'(0)} : wr_bus;
  endfunction

  function automatic logic [RBUS-1:0] reader_view();
    return fake_reader ? {fake_phase, (AW + 1)'(0)} : rd_bus;
  endfunction

  task automatic script_phase(int phase);
    fake_phase = wires_of(phase);
    if (fake_writer) wr_far = writer_view();
    if (fake_reader) rd_far = reader_view();
  endtask

  // Scoreboard
  // Words carry the writer run (epoch) and a running number. A writer run records the reader run
  // that it belongs to, and a reader run may read only words of its own writer runs, from that
  // run's first word on, in order. A writer run that begins while the reader runs belongs to that
  // reader run. The reader waits one cycle at phase 3 before it runs, so the writer can begin
  // first, and its run then belongs to the reader's next run, or to none if the reader leaves
  // phase 3 before that run begins.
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
  int unsigned pops = 0;
  bit          wr_was_running = 1'b0;
  bit          rd_was_running = 1'b0;
  bit          checking = 1'b0;
  int unsigned pending_epoch = 0;

  localparam int unsigned NO_RUN = 32'hFFFF_FFFF;

  // Edges
  // A step is one rising edge or one pin change, 1 ns apart. Every change of a crossing bus made
  // at a side's edge reaches the far side before the partner's next edge, except the bits named
  // late, which arrive just after that partner edge. A side's own earlier changes have all
  // arrived by its next edge.
  logic [1:0]  wr_phase_before = 2'b00;
  logic [1:0]  rd_phase_before = 2'b00;
  bit          wr_left_run = 1'b0;
  bit          rd_left_run = 1'b0;

  task automatic writer_edge(logic [WBUS-1:0] late = '0);
    logic            rst_taken;
    logic [1:0]      taken;
    logic [WBUS-1:0] far_before;
    logic [AW:0]     gray_before;
    bit              accepted;
    side_t           next;

    wr_far = writer_view();
    far_before = wr_far;
    rst_taken = wr_rst;
    taken = rd_far[AW+2:AW+1];
    gray_before = wr_gray;
    wr_phase_before = wr_phase;
    accepted = push && !full;
    if (accepted) begin
      if (checking && !wr_running) fail("push accepted while not running");
      if (checking && waddr != AW'(wr_count)) fail($sformatf("push %0d of the run at address %0d", wr_count, waddr));
      if (checking && slot_full[waddr] && slot_epoch[waddr] == wr_epoch) fail($sformatf("slot %0d overwritten", waddr));
      if (wr_count == 0) epoch_first[wr_epoch] = next_value;
      slot_value[waddr] = next_value;
      slot_epoch[waddr] = wr_epoch;
      slot_full[waddr]  = 1'b1;
      wr_count++;
      next_value++;
    end

    #0.2 wclk = 1'b1;
    #0.1;
    rd_far = reader_view();
    wr_far = (writer_view() & ~late) | (far_before & late);
    steps++;

    if (modelled) begin
      next = model_next(1'b1, writer_model, rst_taken, taken);
      checked_steps++;
      if (!rst_taken && writer_model.settled && writer_model.phase == 2'd3 && !writer_model.ran) begin
        if (phase_of(writer_model.stage2) == 2) unrun_waits++;
        else if (phase_of(writer_model.stage2) != 3) unrun_restarts++;
      end
      if (wr_phase !== wires_of(int'(next.phase))) begin
        fail($sformatf("writer at phase %0d seeing the reader at %0d, expected %0d (from %0d, %s)", phase_of(wr_phase),
                       phase_of(writer_model.stage2), next.phase, writer_model.phase,
                       writer_model.ran ? "has run" : "has not run"));
        next = model_follow(writer_model, next, wr_phase);
      end
      writer_model = next;
      if (wr_running !== model_running(writer_model, wr_rst))
        fail($sformatf("writer running %b, expected %b", wr_running, model_running(writer_model, wr_rst)));
    end
    if (checking) begin
      if ($isunknown({full, waddr, fill, wr_running, wr_gray, wr_phase, wr_overflow})) fail("writer output unknown");
      if (wr_overflow) fail("writer overflow bit set with OVERFLOW off");
      if (wr_left_run && wr_gray != 0) fail($sformatf("writer pointer %h not cleared one cycle after the phase left 3", wr_gray));
      wr_left_run = phase_of(wr_phase_before) == 3 && phase_of(wr_phase) != 3;
      if (wr_left_run && wr_gray != gray_before) fail("writer pointer changed together with the phase leaving 3");
      if (wr_gray != gray_before && !(accepted && binary_of(wr_gray) == binary_of(gray_before) + 1'b1) && wr_gray != 0)
        fail($sformatf("writer pointer moved from %h to %h", gray_before, wr_gray));
    end
    if (wr_running && !wr_was_running) begin
      wr_epoch++;
      wr_count = 0;
      epoch_reader[wr_epoch] = rd_run;
      pending_epoch = 0;
      if (!rd_running && phase_of(rd_phase) == 3) begin
        epoch_reader[wr_epoch] = rd_run + 1;
        pending_epoch = wr_epoch;
      end else if (!rd_running) begin
        epoch_reader[wr_epoch] = NO_RUN;
      end
      if (checking && (fill != 0 || wr_gray != 0)) fail($sformatf("writer starts running with fill %0d at %h", fill, wr_gray));
    end
    wr_was_running = wr_running;

    #0.2 wclk = 1'b0;
    #0.5;
    show("W");
  endtask

  task automatic reader_edge(logic [RBUS-1:0] late = '0);
    logic            rst_taken;
    logic [1:0]      taken;
    logic [RBUS-1:0] far_before;
    logic [AW:0]     gray_before;
    bit              accepted;
    side_t           next;
    int unsigned     epoch;
    int unsigned     value;

    rd_far = reader_view();
    far_before = rd_far;
    rst_taken = rd_rst;
    taken = wr_far[AW+2:AW+1];
    gray_before = rd_gray;
    rd_phase_before = rd_phase;
    accepted = pop && !empty;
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
          if (epoch_reader[epoch] != rd_run)
            fail($sformatf("word %0d of writer run %0d read in reader run %0d, which began after it", value, epoch, rd_run));
          else if (rd_count == 0 && value != epoch_first[epoch])
            fail($sformatf("reader run starts at word %0d, not %0d", value, epoch_first[epoch]));
          else if (rd_count != 0 && (epoch != rd_epoch || value != rd_last + 1))
            fail($sformatf("word %0d of run %0d read after %0d of run %0d", value, epoch, rd_last, rd_epoch));
        end
      end
      rd_epoch = slot_epoch[raddr];
      rd_last  = slot_value[raddr];
      slot_full[raddr] = 1'b0;
      rd_count++;
      pops++;
    end

    #0.2 rclk = 1'b1;
    #0.1;
    wr_far = writer_view();
    rd_far = (reader_view() & ~late) | (far_before & late);
    steps++;

    if (modelled) begin
      next = model_next(1'b0, reader_model, rst_taken, taken);
      checked_steps++;
      if (rd_phase !== wires_of(int'(next.phase))) begin
        fail($sformatf("reader at phase %0d seeing the writer at %0d, expected %0d (from %0d)", phase_of(rd_phase),
                       phase_of(reader_model.stage2), next.phase, reader_model.phase));
        next = model_follow(reader_model, next, rd_phase);
      end
      reader_model = next;
      if (rd_running !== model_running(reader_model, rd_rst))
        fail($sformatf("reader running %b, expected %b", rd_running, model_running(reader_model, rd_rst)));
    end
    if (checking) begin
      if ($isunknown({empty, raddr, rd_running, rd_gray, rd_phase, rd_overflow})) fail("reader output unknown");
      if (rd_overflow) fail("reader overflow output with OVERFLOW off");
      if (rd_left_run && rd_gray != 0) fail($sformatf("reader pointer %h not cleared one cycle after the phase left 3", rd_gray));
      rd_left_run = phase_of(rd_phase_before) == 3 && phase_of(rd_phase) != 3;
      if (rd_left_run && rd_gray != gray_before) fail("reader pointer changed together with the phase leaving 3");
      if (rd_gray != gray_before && !(accepted && binary_of(rd_gray) == binary_of(gray_before) + 1'b1) && rd_gray != 0)
        fail($sformatf("reader pointer moved from %h to %h", gray_before, rd_gray));
    end
    if (pending_epoch != 0 && !rd_running && phase_of(rd_phase) != 3) begin
      epoch_reader[pending_epoch] = NO_RUN;
      pending_epoch = 0;
    end
    if (rd_running && !rd_was_running) begin
      rd_run++;
      rd_count = 0;
      pending_epoch = 0;
      if (checking && (!empty || rd_gray != 0)) fail($sformatf("reader starts running with empty %b at %h", empty, rd_gray));
    end
    rd_was_running = rd_running;

    #0.2 rclk = 1'b0;
    #0.5;
    show("R");
  endtask

  task automatic set_pin(bit writer, logic value);
    #0.2;
    if (writer) wr_rst_n = value;
    else rd_rst_n = value;
    #0.8;
    steps++;
    show(writer ? (value ? "wh" : "wl") : (value ? "rh" : "rl"));
  endtask

  task automatic edges(int unsigned count);
    repeat (count) begin
      writer_edge();
      reader_edge();
    end
  endtask

  // Phase pairs seen after each step, repeats left out
  int unsigned pairs [$];

  task automatic note_pair();
    automatic int unsigned pair = 10 * phase_of(wr_phase) + phase_of(rd_phase);
    if (pairs.size() == 0 || pairs[pairs.size() - 1] != pair) pairs.push_back(pair);
  endtask

  function automatic string pair_list();
    string text = "";
    foreach (pairs[i]) text = {text, $sformatf(" %0d/%0d", pairs[i] / 10, pairs[i] % 10)};
    return text;
  endfunction

  // Exchange length
  // After both sides have left reset, both must run within eight crossings. A crossing is
  // counted as three edges of the receiving side, or four when its bits arrive late.
  int unsigned worst_exchange = 0;

  task automatic exchange_done(string what, int unsigned per_crossing);
    int unsigned count;
    count = 0;
    while (!(wr_running && rd_running)) begin
      writer_edge();
      reader_edge();
      if (wr_rst || rd_rst) count = 0;
      else count++;
      if (count > 8 * per_crossing) begin
        fail($sformatf("%s: exchange not done %0d edges of each side after both left reset", what, count));
        return;
      end
    end
    if (count > worst_exchange) worst_exchange = count;
  endtask

  // Traffic and drain after a case
  // Both sides must keep running, and every word of the current writer run must come out in order.
  task automatic traffic(string what, int unsigned count);
    for (int i = 0; i < count; i++) begin
      push = random_range(0, 99) < 60;
      writer_edge();
      push = 1'b0;
      pop = random_range(0, 99) < 60;
      reader_edge();
      pop = 1'b0;
    end
    for (int i = 0; i < 2 * DEPTH + 6; i++) begin
      writer_edge();
      pop = 1'b1;
      reader_edge();
      pop = 1'b0;
    end
    if (!(wr_running && rd_running)) fail($sformatf("%s: both sides not running after the traffic", what));
    if (wr_count != 0 && !(rd_epoch == wr_epoch && rd_last + 1 == next_value))
      fail($sformatf("%s: last word %0d of run %0d never read (last read %0d of run %0d)", what, next_value - 1, wr_epoch, rd_last, rd_epoch));
  endtask

  // Both sides running with LOAD words queued, every view settled
  task automatic load(int unsigned words);
    for (int i = 0; i < words; i++) begin
      push = 1'b1;
      writer_edge();
      push = 1'b0;
      reader_edge();
    end
    edges(3);
  endtask

  task automatic check_phases(string what, int writer_phase, int reader_phase);
    if (phase_of(wr_phase) != writer_phase || phase_of(rd_phase) != reader_phase)
      fail($sformatf("%s: phases %0d/%0d, expected %0d/%0d", what, phase_of(wr_phase), phase_of(rd_phase), writer_phase, reader_phase));
  endtask

  // Random exchange
  // A reset of one pin or both from a running state is followed, a third of the time, by a second
  // pulse somewhere in the exchange. The edges come in a random order with at most two of one
  // clock between two of the other, and every changed bit is late half the time. Each pin stays
  // low for at least four edges of its own clock.
  int unsigned second_pulses = 0;

  task automatic random_exchange(int unsigned index);
    int unsigned sides;
    int unsigned run;
    int unsigned count;
    int unsigned total;
    int unsigned second_at;
    int unsigned writer_low;
    int unsigned reader_low;
    bit          writer_next;
    bit          second_writer;

    load(random_range(0, DEPTH));
    sides = random_range(0, 2);
    second_at = random_range(0, 2) == 0 ? random_range(1, 70) : 0;
    second_writer = random_range(0, 1) == 0;
    stage = $sformatf("random exchange %0d, reset of %s%s", index, sides == 0 ? "the writer" : sides == 1 ? "the reader" : "both",
                      second_at != 0 ? $sformatf(", then of the %s at edge %0d", second_writer ? "writer" : "reader", second_at) : "");
    if (sides != 1) set_pin(1'b1, 1'b0);
    if (sides != 0) set_pin(1'b0, 1'b0);
    writer_low = 0;
    reader_low = 0;
    run = 0;
    count = 0;
    total = 0;
    writer_next = random_range(0, 1) == 0;
    while (!(wr_running && rd_running && wr_rst_n && rd_rst_n && second_at == 0) || count < 4) begin
      if (run == 2 || random_range(0, 2) == 0) begin
        writer_next = !writer_next;
        run = 0;
      end
      run++;
      total++;
      if (writer_next) begin
        writer_edge(WBUS'(random_word()));
        if (!wr_rst_n) writer_low++;
      end else begin
        reader_edge(RBUS'(random_word()));
        if (!rd_rst_n) reader_low++;
      end
      if (!wr_rst_n && writer_low >= 4 && random_range(0, 1) == 0) set_pin(1'b1, 1'b1);
      if (!rd_rst_n && reader_low >= 4 && random_range(0, 1) == 0) set_pin(1'b0, 1'b1);
      if (second_at != 0 && total >= second_at && (second_writer ? wr_rst_n : rd_rst_n)) begin
        set_pin(second_writer, 1'b0);
        if (second_writer) writer_low = 0;
        else reader_low = 0;
        second_at = 0;
        second_pulses++;
      end
      if (wr_rst || rd_rst || !wr_rst_n || !rd_rst_n) count = 0;
      else count++;
      if (count > 2 * 8 * 4 * 2) begin
        fail("exchange not done after eight crossings at a 2:1 ratio with late bits");
        return;
      end
    end
    traffic(stage, 20);
  endtask

  // One step of a script, which shows the writer the reader at SEEN and waits up to twelve writer
  // edges for a phase from LOW to HIGH. Once the writer has been in reset it must not run.
  bit script_held = 1'b0;

  task automatic scripted_writer(int seen, int low, int high);
    int start;
    start = phase_of(wr_phase);
    script_phase(seen);
    for (int i = 0; i < 12 && !(phase_of(wr_phase) >= low && phase_of(wr_phase) <= high && phase_of(wr_phase) != start); i++) begin
      writer_edge();
      script_held |= wr_rst;
      if (script_held && wr_running) fail("writer running against a scripted reader below 3");
      if (phase_of(wr_phase) == start && low == start) break;
    end
    if (phase_of(wr_phase) < low || phase_of(wr_phase) > high)
      fail($sformatf("writer at phase %0d after seeing the reader at %0d from %0d, expected %0d%s", phase_of(wr_phase), seen, start,
                     low, high != low ? $sformatf(" to %0d", high) : ""));
  endtask

  int unsigned cases = 0;

  initial begin
    int unsigned seed;
    bit          held;

    if ($value$plusargs("seed=%d", seed)) state = seed * 32'h9E37_79B9 + 1;
    void'(random_word());
    trace = $test$plusargs("trace");

    // Power-up
    // Both pins low for 16 edges of each clock from the simulator's start state, after which no
    // output may be unknown and both sides show phase 0
    for (int i = 0; i < 16; i++) begin
      writer_edge();
      reader_edge();
    end
    if ($isunknown({wr_phase, rd_phase, wr_running, rd_running, full, empty, fill, wr_gray, rd_gray, wr_overflow, rd_overflow}))
      fail("output unknown at the end of the power-up reset");
    check_phases("end of the power-up reset", 0, 0);
    writer_model = '{phase: 2'd0, ran: 1'b0, settled: 1'b0, stage1: VIEW_RESET, stage2: VIEW_RESET};
    reader_model = writer_model;
    modelled = 1'b1;
    checking = 1'b1;

    // Normal restart from both sides, with the writer leading and the reader one step behind
    stage = "exchange after power-up";
    set_pin(1'b1, 1'b1);
    set_pin(1'b0, 1'b1);
    pairs.delete();
    for (int i = 0; i < 40 && !(wr_running && rd_running); i++) begin
      writer_edge();
      note_pair();
      reader_edge();
      note_pair();
    end
    if (pair_list() != " 0/0 1/0 1/1 2/1 2/2 3/2 3/3") fail($sformatf("phases went%s", pair_list()));
    if (!(wr_running && rd_running)) fail("both sides not running after the power-up exchange");
    traffic(stage, 30);
    cases++;

    // Normal restarts from a running state with words queued, by each pin alone and both at the
    // minimum length, with the edges in turn
    for (int sides = 0; sides < 3; sides++) begin
      for (int words = 0; words <= DEPTH; words += 2) begin
        stage = $sformatf("restart by %s with %0d words queued", sides == 0 ? "the writer's pin" : sides == 1 ? "the reader's pin" : "both pins", words);
        load(words);
        if (sides != 1) set_pin(1'b1, 1'b0);
        if (sides != 0) set_pin(1'b0, 1'b0);
        edges(4);
        if (sides != 1) set_pin(1'b1, 1'b1);
        if (sides != 0) set_pin(1'b0, 1'b1);
        exchange_done(stage, 3);
        traffic(stage, 30);
        cases++;
      end
    end

    // The writer's reset seen late by the reader
    // The writer's pin is low for four writer edges while the reader's clock is held, and the
    // writer then runs on alone for DELAY edges, far enough to finish its reset and fill its view
    // of the reader, which still shows 3. The reader takes one edge with the pin still low, or
    // none.
    for (int delay = 0; delay <= 10; delay++) begin
      for (int rise_after = 0; rise_after < 2; rise_after++) begin
        stage = $sformatf("writer reset seen %0d writer edges late%s", delay,
                          rise_after != 0 ? ", one reader edge with the pin low" : string'(""));
        load(random_range(1, DEPTH));
        set_pin(1'b1, 1'b0);
        repeat (4) writer_edge();
        if (rise_after != 0) reader_edge();
        set_pin(1'b1, 1'b1);
        repeat (delay) writer_edge();
        if (wr_running) fail("writer running after its reset while the reader has not seen it");
        if (delay >= 8 && phase_of(wr_phase) != 0) fail($sformatf("writer at phase %0d waiting for the reader", phase_of(wr_phase)));
        exchange_done(stage, 3);
        traffic(stage, 20);
        cases++;
      end
    end

    // Phase view sampled while a wire changes
    // From a reset of both pins, the Nth change of a phase wire on either bus reaches the far side
    // only after the partner's next edge, with the edges in turn
    for (int target = 0; target < 14; target++) begin
      int unsigned change;
      stage = $sformatf("phase change %0d of the exchange arriving one edge late", target);
      load(random_range(0, DEPTH));
      set_pin(1'b1, 1'b0);
      set_pin(1'b0, 1'b0);
      edges(4);
      set_pin(1'b1, 1'b1);
      set_pin(1'b0, 1'b1);
      change = 0;
      for (int i = 0; i < 60 && !(wr_running && rd_running); i++) begin
        logic [1:0] writer_before;
        logic [1:0] reader_before;
        writer_before = wr_phase;
        writer_edge(change == target ? WBUS'(3) << (AW + 1) : '0);
        if (wr_phase != writer_before) change++;
        reader_before = rd_phase;
        reader_edge(change == target ? RBUS'(3) << (AW + 1) : '0);
        if (rd_phase != reader_before) change++;
      end
      if (!(wr_running && rd_running)) fail("exchange not done with one late phase wire");
      traffic(stage, 20);
      cases++;
    end

    // The same with both wires of a bus late at every edge of one side, and at a 2:1 ratio
    for (int slow_side = 0; slow_side < 2; slow_side++) begin
      stage = $sformatf("every %s phase change late, 2:1", slow_side != 0 ? "reader" : "writer");
      load(random_range(0, DEPTH));
      set_pin(1'b1, 1'b0);
      set_pin(1'b0, 1'b0);
      edges(4);
      set_pin(1'b1, 1'b1);
      set_pin(1'b0, 1'b1);
      for (int i = 0; i < 80 && !(wr_running && rd_running); i++) begin
        if (slow_side != 0) begin
          writer_edge();
          writer_edge();
          reader_edge(RBUS'(3) << (AW + 1));
        end else begin
          writer_edge(WBUS'(3) << (AW + 1));
          reader_edge();
          reader_edge();
        end
      end
      if (!(wr_running && rd_running)) fail("exchange not done with late phase wires");
      traffic(stage, 20);
      cases++;
    end

    // Random orders and late bits
    for (int i = 0; i < RANDOM_EXCHANGES; i++) begin
      random_exchange(i);
      cases++;
    end

    // Stopped reader clock while the writer completes its reset
    // The reader's clock stops with words queued, and the writer's pin is low for four writer
    // edges. The writer then runs 40 edges alone and must wait at phase 0 without running until
    // the reader's clock returns and the reader resets from the pin that its synchronizer caught.
    for (int words = 0; words <= DEPTH; words += 2) begin
      stage = $sformatf("reader clock stopped while the writer resets, %0d words queued", words);
      load(words);
      set_pin(1'b1, 1'b0);
      repeat (4) writer_edge();
      set_pin(1'b1, 1'b1);
      repeat (40) begin
        writer_edge();
        if (wr_running) fail("writer running while the reader's clock is stopped after the writer's reset");
      end
      check_phases(stage, 0, 3);
      exchange_done(stage, 3);
      traffic(stage, 20);
      cases++;
    end

    // A pulse on the reader's pin while its clock is stopped. The writer resets on its partner
    // synchronizer and waits, and the reader resets when its clock returns.
    for (int length = 0; length < 3; length++) begin
      stage = $sformatf("reader pin pulse over %0d writer edges with the reader clock stopped", length);
      load(random_range(0, DEPTH));
      set_pin(1'b0, 1'b0);
      repeat (length) writer_edge();
      set_pin(1'b0, 1'b1);
      held = 1'b0;
      repeat (40) begin
        writer_edge();
        held |= wr_rst;
        if (held && wr_running) fail("writer running while the reader's clock is stopped after a reader pin pulse");
      end
      if (!held) fail("writer not reset by a reader pin pulse");
      exchange_done(stage, 3);
      traffic(stage, 20);
      cases++;
    end

    // The writer's clock stopped while the reader completes its reset
    stage = "writer clock stopped while the reader resets";
    load(DEPTH);
    set_pin(1'b0, 1'b0);
    repeat (4) reader_edge();
    set_pin(1'b0, 1'b1);
    repeat (40) begin
      reader_edge();
      if (rd_running) fail("reader running while the writer's clock is stopped after the reader's reset");
    end
    check_phases(stage, 3, 0);
    exchange_done(stage, 3);
    traffic(stage, 20);
    cases++;

    // Steps back and restarts, against a scripted partner
    // The writer, not yet run, steps back from 2 when it sees the reader at 0. At 3 it waits while
    // it sees the reader at 2, and restarts to 0 when it sees the reader at 1 or 0. The restart
    // clears its view, so after one on seeing 0 the writer steps to 1 only at the third edge. The
    // reader steps back when it sees the writer behind its own phase: from 2 on seeing 1, and from
    // 1 on seeing 0. Each script starts from a pulse on the writer's pin with the reader's clock
    // held.
    for (int script = 0; script < 3; script++) begin
      stage = $sformatf("writer script %0d against a scripted reader", script);
      set_pin(1'b1, 1'b0);
      set_pin(1'b1, 1'b1);
      fake_reader = 1'b1;
      script_held = 1'b0;
      script_phase(0);
      scripted_writer(0, 1, 1);
      scripted_writer(1, 2, 2);
      if (script == 0) begin
        scripted_writer(0, 1, 1);
        scripted_writer(1, 2, 2);
      end
      scripted_writer(2, 3, 3);
      if (script == 0) begin
        repeat (8) writer_edge();
        if (phase_of(wr_phase) != 3 || wr_running || wr_rst)
          fail($sformatf("writer at phase %0d, running %b, while the reader at 2 has not answered", phase_of(wr_phase), wr_running));
      end else begin
        scripted_writer(script == 1 ? 1 : 0, 0, 0);
        scripted_writer(0, 1, 1);
        scripted_writer(1, 2, 2);
        scripted_writer(2, 3, 3);
      end
      fake_reader = 1'b0;
      set_pin(1'b1, 1'b0);
      set_pin(1'b0, 1'b0);
      edges(4);
      set_pin(1'b1, 1'b1);
      set_pin(1'b0, 1'b1);
      exchange_done(stage, 3);
      traffic(stage, 20);
      cases++;
    end

    stage = "reader steps back against a scripted writer";
    set_pin(1'b0, 1'b0);
    set_pin(1'b0, 1'b1);
    fake_writer = 1'b1;
    for (int i = 0; i < 9; i++) begin
      automatic int script [9] = '{1, 2, 1, 0, 1, 2, 1, 2, 3};
      automatic int expect_after [9] = '{1, 2, 1, 0, 1, 2, 1, 2, 3};
      script_phase(script[i]);
      for (int j = 0; j < 12 && phase_of(rd_phase) != expect_after[i]; j++) reader_edge();
      if (phase_of(rd_phase) != expect_after[i]) begin
        fail($sformatf("reader at phase %0d seeing the writer at %0d, expected %0d", phase_of(rd_phase), script[i], expect_after[i]));
        break;
      end
    end
    // Seen at 2, the reader at 3 restarts
    script_phase(2);
    repeat (3) reader_edge();
    if (phase_of(rd_phase) != 0) fail($sformatf("reader at phase %0d after seeing the writer leave 3, expected 0", phase_of(rd_phase)));
    fake_writer = 1'b0;
    set_pin(1'b1, 1'b0);
    set_pin(1'b0, 1'b0);
    edges(4);
    set_pin(1'b1, 1'b1);
    set_pin(1'b0, 1'b1);
    exchange_done(stage, 3);
    traffic(stage, 20);
    cases++;

    $display("fifo_replay_tb: %0d cases, %0d steps, %0d checked against the reference, %0d words read, worst exchange %0d edges, %0d pulses inside an exchange, writer at 3 before running waited %0d steps and restarted %0d times",
             cases, steps, checked_steps, pops, worst_exchange, second_pulses, unrun_waits, unrun_restarts);
    if (unrun_waits == 0 || unrun_restarts < 2) fail("writer at 3 before running never waited or never restarted");
    if (errors != 0 || pops < 500) $fatal(1, "fifo_replay_tb FAIL");
    $display("fifo_replay_tb PASS");
    $finish;
  end

endmodule
