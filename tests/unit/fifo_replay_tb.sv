// Two-clock FIFO control, replayed edge by edge with chosen arrival of every crossing bit
module fifo_replay_tb;

  parameter int AW = 2;

  localparam int DEPTH = 2 ** AW;
  localparam int BUS = AW + 2;

  // Random stream for the traffic after each replay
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

  // Clocks and reset pins, moved only by the steps below
  logic wclk = 1'b0;
  logic rclk = 1'b0;
  logic wrst_n = 1'b0;
  logic rrst_n = 1'b0;
  logic wrst;
  logic rrst;

  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_wr_reset (.clk(wclk), .rst_n_in(wrst_n), .rst(wrst), .rst_port());
  reset_sync u_rd_reset (.clk(rclk), .rst_n_in(rrst_n), .rst(rrst), .rst_port());
  /* verilator lint_on PINCONNECTEMPTY */

  // Devices under test, each crossing bus as {flag, Gray pointer}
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
  logic [BUS-1:0] wr_far = '0;
  logic [BUS-1:0] rd_far = '0;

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
    .rd_gray (rd_far[AW:0]),
    .rd_flag (rd_far[AW+1])
  );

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
    .wr_gray (wr_far[AW:0]),
    .wr_flag (wr_far[AW+1])
  );

  // Steps
  // A step is one rising edge or one pin change, 1 ns apart. A bus bit that changed at a side's
  // edge reaches the far side before that side's next edge, and before the partner's next edge
  // unless the step marks it late, in which case it arrives just after that partner edge.
  int unsigned errors = 0;
  int unsigned steps = 0;
  bit          trace = 1'b0;

  task automatic fail(string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
    if (errors >= 8) $fatal(1, "fifo_replay_tb: too many errors");
  endtask

  task automatic show(string kind);
    if (!trace) return;
    $display("%4d %-2s W flag=%b cleared=%b ptr=%0d resumed=%b sync=%0d,%0d rst=%b | R flag=%b answer=%b ptr=%0d last=%0d sync=%0d,%0d rst=%b | pins=%b%b",
             steps, kind, u_wr.flag_q, u_wr.cleared_q, u_wr.binary, u_wr.resumed_q,
             {u_wr.u_rd_flag_sync.stage1_q, u_wr.u_rd_gray_sync.stage1_q},
             {u_wr.u_rd_flag_sync.stage2_q, u_wr.u_rd_gray_sync.stage2_q}, wrst,
             u_rd.flag_q, u_rd.answer_q, u_rd.binary_q, u_rd.wr_gray_last_q,
             {u_rd.u_wr_flag_sync.stage1_q, u_rd.u_wr_gray_sync.stage1_q},
             {u_rd.u_wr_flag_sync.stage2_q, u_rd.u_wr_gray_sync.stage2_q}, rrst, ~wrst_n, ~rrst_n);
  endtask

  task automatic writer_edge(logic [BUS-1:0] late);
    wr_far = {wr_flag, wr_gray};
    #0.2 wclk = 1'b1;
    #0.1;
    rd_far = {rd_flag, rd_gray};
    wr_far = ({wr_flag, wr_gray} & ~late) | (wr_far & late);
    #0.2 wclk = 1'b0;
    #0.5;
    steps++;
    show("W");
  endtask

  task automatic reader_edge(logic [BUS-1:0] late);
    rd_far = {rd_flag, rd_gray};
    #0.2 rclk = 1'b1;
    #0.1;
    wr_far = {wr_flag, wr_gray};
    rd_far = ({rd_flag, rd_gray} & ~late) | (rd_far & late);
    #0.2 rclk = 1'b0;
    #0.5;
    steps++;
    show("R");
  endtask

  // Scoreboard
  // Every word carries the writer's run (epoch) and a running number. Words pushed in a run
  // that started after the latest pin change are owed to the reader, in order. A side that
  // stops running with no pin change since it started has restarted with no reset.
  int unsigned slot_value [DEPTH];
  int unsigned slot_epoch [DEPTH];
  bit          slot_full  [DEPTH];
  int unsigned epoch_first [int unsigned];
  int unsigned owed [$];
  int unsigned wr_epoch = 0;
  int unsigned next_value = 0;
  int unsigned pin_changes = 0;
  int unsigned wr_epoch_pins = 0;
  int unsigned rd_start_pins = 0;
  bit          wr_was_running = 1'b0;
  bit          rd_was_running = 1'b0;
  int unsigned last_epoch = 0;
  int unsigned last_value = 0;
  bit          have_last = 1'b0;
  int unsigned pops = 0;
  bit          checking = 1'b0;

  task automatic set_pin(ref logic rst_n, input logic value);
    #0.2 rst_n = value;
    pin_changes++;
    // Words still owed are lost legitimately once a reset starts
    owed.delete();
    #0.8;
    steps++;
    show(value ? "h" : "l");
  endtask

  always @(posedge wclk) begin
    if (wr_running && !wr_was_running) begin
      wr_epoch++;
      wr_epoch_pins = pin_changes;
    end
    if (checking && !wr_running && wr_was_running && wr_epoch_pins == pin_changes) fail("writer stopped with no reset");
    wr_was_running <= wr_running;
    if (push && !full) begin
      if (!wr_running) fail("push accepted while not running");
      if (slot_full[waddr] && slot_epoch[waddr] == wr_epoch) fail($sformatf("slot %0d overwritten", waddr));
      if (!epoch_first.exists(wr_epoch)) epoch_first[wr_epoch] = next_value;
      slot_value[waddr] = next_value;
      slot_epoch[waddr] = wr_epoch;
      slot_full[waddr]  = 1'b1;
      if (wr_epoch_pins == pin_changes) owed.push_back(next_value);
      next_value++;
    end
  end

  always @(posedge rclk) begin
    if (rd_running && !rd_was_running) rd_start_pins = pin_changes;
    if (checking && !rd_running && rd_was_running && rd_start_pins == pin_changes) fail("reader stopped with no reset");
    rd_was_running <= rd_running;
    if (pop && !empty) begin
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
      if (owed.size() != 0 && slot_value[raddr] != owed[0]) begin
        fail($sformatf("word %0d read where %0d was owed", slot_value[raddr], owed[0]));
      end
      while (owed.size() != 0 && owed[0] <= slot_value[raddr]) void'(owed.pop_front());
      last_epoch = slot_epoch[raddr];
      last_value = slot_value[raddr];
      have_last  = 1'b1;
      slot_full[raddr] = 1'b0;
      pops++;
    end
  end

  // A script is a list of steps: W and R for a writer and a reader edge, with + for a push, - for
  // a pop and /N for the bus bits of the change made at that edge that arrive late; wl, wh, rl
  // and rh set the writer's or the reader's pin low or high
  task automatic play(string script);
    int unsigned at = 0;
    byte         kind;
    logic [BUS-1:0] late;

    while (at < script.len()) begin
      kind = script.getc(at);
      at++;
      if (kind == " ") continue;
      if (kind == "w" || kind == "r") begin
        if (kind == "w") set_pin(wrst_n, script.getc(at) == "h");
        else set_pin(rrst_n, script.getc(at) == "h");
        at++;
        continue;
      end
      push = 1'b0;
      pop  = 1'b0;
      late = '0;
      if (at < script.len() && script.getc(at) == "+") begin
        push = 1'b1;
        at++;
      end
      if (at < script.len() && script.getc(at) == "-") begin
        pop = 1'b1;
        at++;
      end
      if (at < script.len() && script.getc(at) == "/") begin
        at++;
        while (at < script.len() && script.getc(at) >= "0" && script.getc(at) <= "9") begin
          late = late * 10 + BUS'(script.getc(at) - "0");
          at++;
        end
      end
      if (kind == "W") writer_edge(late);
      else if (kind == "R") reader_edge(late);
      else $fatal(1, "fifo_replay_tb: bad step '%c' in script", kind);
    end
    push = 1'b0;
    pop  = 1'b0;
  endtask

  // Start and end of a replay
  // Power-up with both pins low, then pushes and pops that leave both pointers at POINTER with
  // every view settled, as the model's running start
  task automatic start_at(int unsigned pointer);
    int unsigned pushed;
    int unsigned popped;
    checking = 1'b0;
    wrst_n = 1'b0;
    rrst_n = 1'b0;
    pin_changes++;
    owed.delete();
    for (int i = 0; i < 20; i++) begin
      writer_edge('0);
      reader_edge('0);
    end
    wrst_n = 1'b1;
    rrst_n = 1'b1;
    pin_changes++;
    for (int i = 0; i < 30 && !(wr_running && rd_running); i++) begin
      writer_edge('0);
      reader_edge('0);
    end
    pushed = 0;
    popped = 0;
    for (int i = 0; i < 40 && popped < pointer; i++) begin
      push = pushed < pointer && !full;
      writer_edge('0);
      if (push) pushed++;
      push = 1'b0;
      pop = !empty;
      if (pop) popped++;
      reader_edge('0);
      pop = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      writer_edge('0);
      reader_edge('0);
    end
    if (!(wr_running && rd_running) || u_wr.binary != (AW + 1)'(pointer) || u_rd.binary_q != (AW + 1)'(pointer)
        || u_wr.rd_gray_sync != u_rd.gray_q || u_rd.wr_gray_sync != u_wr.gray_q
        || u_rd.wr_gray_last_q != u_wr.gray_q || u_wr.resumed_q != (pointer == 0))
      $fatal(1, "fifo_replay_tb: the replay does not start from the model's state");
    checking = 1'b1;
  endtask

  // Edges in turn with random traffic: both sides must run again, stay running and deliver every
  // owed word. LATE marks the same bus bits late at every reader edge, as a wire slower than the
  // gap from a reader edge to the next writer edge would.
  task automatic finish(string name, logic [BUS-1:0] late);
    int unsigned count;

    count = 0;
    while (!(wr_running && rd_running)) begin
      writer_edge('0);
      reader_edge(late);
      count++;
      if (count > 60) begin
        fail($sformatf("%s: both sides not running 120 edges after the replay", name));
        return;
      end
    end
    for (int i = 0; i < 300; i++) begin
      push = random_range(0, 99) < 60;
      writer_edge('0);
      push = 1'b0;
      pop = random_range(0, 99) < 60;
      reader_edge(late);
      pop = 1'b0;
    end
    for (int i = 0; i < 3 * DEPTH + 6; i++) begin
      writer_edge('0);
      pop = 1'b1;
      reader_edge(late);
      pop = 1'b0;
    end
    if (owed.size() != 0) fail($sformatf("%s: %0d owed words never read, the first %0d", name, owed.size(), owed[0]));
    if (!(wr_running && rd_running)) fail($sformatf("%s: both sides not running at the end", name));
    $display("%s: %0d steps, %0d words read", name, steps, pops);
  endtask

  initial begin
    int unsigned seed;
    int unsigned errors_before;

    if ($value$plusargs("seed=%d", seed)) state = seed * 32'h9E37_79B9 + 1;
    void'(random_word());
    trace = $test$plusargs("trace");

    // Half-cleared pointer taken as an answer
    // The model's counterexample for a reader without the two-cycle view filter (AW 2, at most
    // two edges of one clock between edges of the other, one writer reset). The writer clears
    // pointer 5 (Gray 111) with bit 0 late, so a reader that answered from a one-cycle view would
    // take pointer 1 and answer 2; the writer then takes a changing reader pointer for one, and
    // the two sides run a round apart until the writer resumes while the reader still asks.
    steps = 0;
    start_at(3);
    play({"wl W+ W+ R wh W R R W R R W W R W/1 R W R R/2 W W R W R W R R W W R/8 W W R W+ R ",
          "W R R R"});
    finish("settle filter replay", '0);

    // Reader's zero ahead of its flag
    // Minimum writer reset (four writer cycles), then edges in turn with the reader's flag wire
    // slow enough to reach the writer one edge after the pointer bits. When the reader resumes,
    // the writer sees pointer zero with the flag still up for one edge, and must wait for the
    // flag's fall instead of asking again.
    for (int pointer = 0; pointer < 2 * DEPTH; pointer += 3) begin
      errors_before = errors;
      steps = 0;
      start_at(pointer);
      play("wl W R W R W R W R wh");
      finish($sformatf("flag late replay from pointer %0d", pointer), BUS'(1) << (AW + 1));
      if (errors != errors_before) break;
    end

    if (errors != 0) $fatal(1, "fifo_replay_tb FAIL");
    $display("fifo_replay_tb PASS");
    $finish;
  end

endmodule
