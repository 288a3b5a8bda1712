// Two-clock FIFO restart time against the specification's bound, over clock ratios, phases, resets and stops
module fifo_bound_tb;

  parameter int AW = 3;
  parameter bit OVERFLOW = 1'b0;
  parameter int OFFSETS = 32;
  parameter int RANDOM_OFFSETS = 4;

  localparam int DEPTH = 2 ** AW;
  localparam real SLOW_PERIOD = 1.6;
  localparam real PPM = 300.0e-6;
  localparam real WIRE_DELAY = 0.7;
  localparam real BOUND = 70.0;
  localparam real BOUND_ALTERNATING = 46.0;
  localparam int CONFIGS = 16;
  localparam int CASES = 10;

  // Random stream from the seed
  int unsigned state = 32'h6A09_E667;

  function automatic int unsigned random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_range(int unsigned low, int unsigned high);
    return low + random_word() % (high - low + 1);
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * real'(random_word() % 1000001) / 1000000.0;
  endfunction

  function automatic int phase_of(logic [1:0] wires);
    case (wires)
      2'b00:   return 0;
      2'b01:   return 1;
      2'b11:   return 2;
      default: return 3;
    endcase
  endfunction

  // Clocks
  // Rising edges fall at exact multiples of the period from the last start, so that rounding each
  // delay to the simulator's precision does not add up and a 300 ppm offset shows as drift. A
  // stop takes effect at the next rising edge, where the clock parks, and a start gives the time
  // of the first rising edge.
  logic wclk = 1'b0;
  logic rclk = 1'b0;
  real  wr_period = SLOW_PERIOD;
  real  rd_period = SLOW_PERIOD;
  real  wr_next = 1.0;
  real  rd_next = 1.3;
  bit   wr_hold = 1'b0;
  bit   rd_hold = 1'b0;
  bit   wr_parked = 1'b0;
  bit   rd_parked = 1'b0;
  real  wr_parked_at = 0.0;
  real  rd_parked_at = 0.0;

  always begin
    if (wr_next > $realtime) #(wr_next - $realtime);
    if (wr_hold) begin
      wr_parked_at = $realtime;
      wr_parked = 1'b1;
      wait (!wr_hold);
      wr_parked = 1'b0;
    end else if ($realtime >= wr_next - 0.001) begin
      wclk = 1'b1;
      #(wr_period / 2.0);
      wclk = 1'b0;
      wr_next += wr_period;
    end
  end

  always begin
    if (rd_next > $realtime) #(rd_next - $realtime);
    if (rd_hold) begin
      rd_parked_at = $realtime;
      rd_parked = 1'b1;
      wait (!rd_hold);
      rd_parked = 1'b0;
    end else if ($realtime >= rd_next - 0.001) begin
      rclk = 1'b1;
      #(rd_period / 2.0);
      rclk = 1'b0;
      rd_next += rd_period;
    end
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

  /* verilator lint_off PINCONNECTEMPTY */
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
    .stopped     (),
    .overflow    (rd_overflow),
    .rd_gray     (rd_gray),
    .rd_phase    (rd_phase),
    .wr_gray     (wr_far[AW:0]),
    .wr_phase    (wr_far[AW+2:AW+1]),
    .wr_overflow (wr_far[AW+3])
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Wire delay on the crossing buses
  // Every change of a bit reaches the far side within the 700 ps that the constraints allow a
  // first stage, so it can arrive one edge later than its neighbours. In half the trials each bit
  // keeps one delay, drawn while both clocks are parked, which can hold an unlucky pattern for
  // the whole trial. In the others every change draws its own delay, which stands for the
  // synchronizer's random resolution of a bit that changes at its edge. No clock period is
  // shorter than 700 ps, so the changes of one bit stay in order.
  real wr_delay [WBUS];
  real rd_delay [RBUS];
  bit  delay_fixed = 1'b1;

  for (genvar i = 0; i < WBUS; i++) begin : g_wr_delay
    always @(wr_bus[i]) wr_far[i] <= #(delay_fixed ? wr_delay[i] : random_real(0.0, WIRE_DELAY)) wr_bus[i];
  end

  for (genvar i = 0; i < RBUS; i++) begin : g_rd_delay
    always @(rd_bus[i]) rd_far[i] <= #(delay_fixed ? rd_delay[i] : random_real(0.0, WIRE_DELAY)) rd_bus[i];
  end

  initial begin
    for (int i = 0; i < WBUS; i++) wr_delay[i] = 0.0;
    for (int i = 0; i < RBUS; i++) rd_delay[i] = 0.0;
    #0.001;
    wr_far = wr_bus;
    rd_far = rd_bus;
  end

  int unsigned errors = 0;
  string       stage = "power-up";
  bit          verbose = 1'b0;

  task automatic fail(string text);
    errors++;
    $display("%t ERROR %s (%s)", $realtime, text, stage);
    $display("  writer phase %0d running %b rst %b fill %0d overflow %b period %.5f | reader phase %0d running %b rst %b empty %b period %.5f | pins %b%b",
             phase_of(wr_phase), wr_running, wr_rst, fill, wr_overflow, wr_period,
             phase_of(rd_phase), rd_running, rd_rst, empty, rd_period, wr_rst_n, rd_rst_n);
    if (errors >= 10) $fatal(1, "fifo_bound_tb: too many errors");
  endtask

  // Traffic
  // The writer keeps one entry short of full unless an overflow is wanted, because a full elastic
  // buffer overflows without a push.
  int unsigned push_rate = 70;
  int unsigned pop_rate = 70;
  bit          overflow_wanted = 1'b0;

  assign push = push_want && (overflow_wanted || fill < (AW + 1)'(DEPTH - 1));

  always @(posedge wclk) push_want <= random_range(0, 99) < push_rate;
  always @(posedge rclk) pop <= random_range(0, 99) < pop_rate;

  // Data
  // Words are numbered in the order written. A reader run starts at the first word of the
  // writer's latest run and reads on in order, so no word written before a restart is read
  // after it.
  localparam int unsigned NONE = 32'hFFFF_FFFF;

  int unsigned store [DEPTH];
  int unsigned next_value = 0;
  int unsigned run_first = 0;
  int unsigned expect_value = NONE;
  int unsigned last_read = NONE;
  int unsigned pops = 0;
  int unsigned new_reads = 0;
  bit          checking = 1'b0;

  always @(posedge wr_running) run_first = next_value;
  always @(posedge rd_running) expect_value = NONE;

  always @(posedge wclk) begin
    if (push && !full) begin
      store[waddr] = next_value;
      next_value++;
    end
  end

  always @(posedge rclk) begin
    automatic int unsigned value;
    if (pop && !empty) begin
      value = store[raddr];
      if (expect_value == NONE) expect_value = run_first;
      if (checking && value != expect_value) begin
        if (value < run_first) fail($sformatf("word %0d from before the restart read after it, expected %0d", value, expect_value));
        else fail($sformatf("word %0d read, expected %0d", value, expect_value));
      end
      expect_value = value + 1;
      last_read = value;
      new_reads++;
      pops++;
    end
  end

  int unsigned overflow_pulses = 0;

  always @(posedge rclk) if (rd_overflow) overflow_pulses++;

  // Measurement window
  // A window opens at the later release of the pins, or at the restart edge, and closes when both
  // running outputs are high. Its length less the time a clock was stopped, divided by the
  // slower clock's period, is the restart time. A stopped clock's lost time runs from the rising
  // edge that it missed to the first one after it returned. The window also counts the slower
  // clock's edges and the most edges of one clock between two of the other, leaving out the
  // intervals that a stop lies in, which tells whether the clocks alternated.
  bit  window_open = 1'b0;
  bit  window_closed = 1'b0;
  real window_from = 0.0;
  real window_to = 0.0;
  real lost_from [2];
  real lost_to [2];
  bit  lost_open [2];
  bit  lost_seen [2];
  int  slow_edges = 0;
  bit  slow_is_writer = 1'b0;
  real last_edge [2] = '{-1.0, -1.0};
  int  between [2] = '{0, 0};
  bit  after_stop [2] = '{1'b0, 1'b0};
  int  most_between = 0;

  task automatic open_window(real from);
    window_from = from;
    window_open = 1'b1;
    window_closed = 1'b0;
    slow_edges = 0;
    between = '{0, 0};
    most_between = 0;
    if (wr_running && rd_running) fail("both sides running when the window opens");
  endtask

  // Restart edges of a running side, seen as its phase leaving 3 with its reset low. The edge
  // is taken as the window's start once the check of the phase 1 ps later finds it.
  bit  restart_armed = 1'b0;
  real restart_at = -1.0;

  task automatic restart_edge(real edge_time);
    if (!restart_armed) return;
    restart_armed = 1'b0;
    restart_at = edge_time;
    open_window(edge_time);
  endtask

  always @(posedge wclk) begin
    automatic logic [1:0] phase_before = wr_phase;
    automatic logic       in_reset = wr_rst;
    automatic real        edge_time = $realtime;
    #0.001;
    if (phase_before == 2'b10 && wr_phase == 2'b00 && !in_reset) restart_edge(edge_time);
  end

  always @(posedge rclk) begin
    automatic logic [1:0] phase_before = rd_phase;
    automatic logic       in_reset = rd_rst;
    automatic real        edge_time = $realtime;
    #0.001;
    if (phase_before == 2'b10 && rd_phase == 2'b00 && !in_reset) restart_edge(edge_time);
  end

  always @(wr_running or rd_running) begin
    if (window_open && wr_running && rd_running) begin
      window_to = $realtime;
      window_open = 1'b0;
      window_closed = 1'b1;
    end
  end

  // Side 0 is the writer's clock and side 1 the reader's
  function automatic void note_edge(int side);
    automatic real t = $realtime;
    automatic int  other = 1 - side;
    automatic int  counted;
    counted = between[other] - (last_edge[other] == t ? 1 : 0);
    if (window_open && !after_stop[side] && counted > most_between) most_between = counted;
    after_stop[side] = 1'b0;
    between[other] = 0;
    if (t > last_edge[other]) between[side]++;
    last_edge[side] = t;
    if (window_open && (side == 0) == slow_is_writer && !lost_open[0] && !lost_open[1]) slow_edges++;
  endfunction

  always @(posedge wclk) note_edge(0);
  always @(posedge rclk) note_edge(1);

  function automatic real lost_until(real end_time);
    real total;
    real from;
    real to;
    total = 0.0;
    for (int side = 0; side < 2; side++) begin
      if (lost_seen[side]) begin
        from = lost_from[side] > window_from ? lost_from[side] : window_from;
        to = lost_open[side] || lost_to[side] > end_time ? end_time : lost_to[side];
        if (to > from) total += to - from;
      end
    end
    return total;
  endfunction

  // Clock control
  task automatic stop_clock(int side);
    if (side == 0) begin
      wr_hold = 1'b1;
      wait (wr_parked);
      lost_from[0] = wr_parked_at;
    end else begin
      rd_hold = 1'b1;
      wait (rd_parked);
      lost_from[1] = rd_parked_at;
    end
    lost_open[side] = 1'b1;
    lost_seen[side] = 1'b1;
  endtask

  task automatic start_clock(int side, real first_rise);
    if (first_rise < $realtime) first_rise = $realtime;
    lost_to[side] = first_rise;
    lost_open[side] = 1'b0;
    after_stop[side] = 1'b1;
    if (side == 0) begin
      wr_next = first_rise;
      wr_hold = 1'b0;
    end else begin
      rd_next = first_rise;
      rd_hold = 1'b0;
    end
  endtask

  // The clock of SIDE stops at AT, or at its next rising edge after, and starts again DURATION later
  task automatic pause_clock(int side, real at, real duration);
    if (at > $realtime) #(at - $realtime);
    stop_clock(side);
    if (at + duration > $realtime) #(at + duration - $realtime);
    start_clock(side, $realtime);
  endtask

  // Configurations
  // A ratio of FAST edges to SLOW edges, with the slower clock's period at 1.6 ns and 300 ppm
  // above or below it, and the writer or the reader as the faster clock.
  int    fast_edges [4] = '{1, 9, 7, 2};
  int    slow_edges_of [4] = '{1, 5, 4, 1};
  int    config_ratio;
  bit    config_writer_fast;
  real   config_ppm;
  real   fast_period;
  real   slow_period;
  real   slower_period;
  real   pattern;

  task automatic set_config(int index);
    config_ratio = index / 4;
    config_writer_fast = (index / 2) % 2 == 0;
    config_ppm = index % 2 == 0 ? PPM : -PPM;
    slow_period = SLOW_PERIOD * (1.0 + config_ppm);
    fast_period = SLOW_PERIOD * real'(slow_edges_of[config_ratio]) / real'(fast_edges[config_ratio]);
    slower_period = slow_period > fast_period ? slow_period : fast_period;
    slow_is_writer = slow_period > fast_period ? !config_writer_fast : config_writer_fast;
    pattern = SLOW_PERIOD * real'(slow_edges_of[config_ratio]);
  endtask

  function automatic string pad(string text, int width);
    string padded;
    padded = text;
    while (padded.len() < width) padded = {padded, " "};
    return padded;
  endfunction

  function automatic string config_name(int index);
    return $sformatf("%0d:%0d %s faster %s300 ppm", fast_edges[index / 4], slow_edges_of[index / 4],
                     (index / 2) % 2 == 0 ? "writer" : "reader", index % 2 == 0 ? "+" : "-");
  endfunction

  // Both clocks park, take the configuration's periods and start again with the faster clock's
  // first rising edge at the returned time and the slower one's OFFSET after it. The wire delays
  // are drawn again while nothing moves on the buses.
  task automatic align(real offset, output real aligned);
    fork
      stop_clock(0);
      stop_clock(1);
    join
    lost_seen = '{1'b0, 1'b0};
    #1.0;
    delay_fixed = random_range(0, 1) == 0;
    for (int i = 0; i < WBUS; i++) wr_delay[i] = random_real(0.0, WIRE_DELAY);
    for (int i = 0; i < RBUS; i++) rd_delay[i] = random_real(0.0, WIRE_DELAY);
    wr_period = config_writer_fast ? fast_period : slow_period;
    rd_period = config_writer_fast ? slow_period : fast_period;
    aligned = $realtime + 0.5;
    start_clock(config_writer_fast ? 0 : 1, aligned);
    start_clock(config_writer_fast ? 1 : 0, aligned + offset);
    lost_seen = '{1'b0, 1'b0};
    after_stop = '{1'b1, 1'b1};
  endtask

  // Cases and results
  string case_name [CASES] = '{"writer pin", "reader pin", "both, writer last", "both, reader last",
                               "writer clock stopped in reset", "reader clock stopped in reset",
                               "writer clock stopped after reset", "reader clock stopped after reset",
                               "overflow restart", "power-up"};
  int unsigned trials [CONFIGS][CASES];
  real         largest [CONFIGS][CASES];
  int          largest_edges [CONFIGS][CASES];
  real         largest_alternating [CONFIGS][CASES];
  int unsigned alternating_trials [CONFIGS][CASES];
  int          most_between_seen [CONFIGS][CASES];
  real         largest_lost [CONFIGS][CASES];
  int unsigned beyond_pattern = 0;

  // A pin pulse of at least four cycles of its own clock and up to 30 more of the slower clock
  function automatic real pulse_length(int side);
    return 4.0 * (side == 0 ? wr_period : rd_period) + random_real(0.0, 30.0 * slower_period);
  endfunction

  task automatic pulse_pin(int side, real fall, real rise);
    if (fall > $realtime) #(fall - $realtime);
    if (side == 0) wr_rst_n = 1'b0;
    else rd_rst_n = 1'b0;
    if (rise > $realtime) #(rise - $realtime);
    if (side == 0) wr_rst_n = 1'b1;
    else rd_rst_n = 1'b1;
  endtask

  // Records a closed window against the bound
  task automatic record(int index, int kind, bit stopped);
    real lost;
    real cycles;
    real limit;
    bit  alternating;
    lost = lost_until(window_to);
    cycles = (window_to - window_from - lost) / slower_period;
    alternating = most_between <= 1;
    limit = alternating && !stopped ? BOUND_ALTERNATING : BOUND;
    trials[index][kind]++;
    if (cycles > largest[index][kind]) begin
      largest[index][kind] = cycles;
      largest_edges[index][kind] = slow_edges;
    end
    if (alternating && !stopped) begin
      alternating_trials[index][kind]++;
      if (cycles > largest_alternating[index][kind]) largest_alternating[index][kind] = cycles;
    end
    if (most_between > most_between_seen[index][kind]) most_between_seen[index][kind] = most_between;
    if (lost > largest_lost[index][kind]) largest_lost[index][kind] = lost;
    if (most_between > 2) beyond_pattern++;
    if (verbose)
      $display("%t trial %s: %.2f cycles, %0d edges, %.3f ns stopped, at most %0d between", $realtime, stage, cycles, slow_edges, lost,
               most_between);
    if (cycles > limit)
      fail($sformatf("both sides ran %.2f cycles of the slower clock (%0d edges) after the %s, bound %.0f%s; %.3f ns stopped, at most %0d edges of one clock between two of the other",
                     cycles, slow_edges, kind == 8 ? string'("restart") : string'("later release"), limit,
                     alternating && !stopped ? string'(" with the clocks alternating") : string'(""),
                     lost, most_between));
  endtask

  // Waits for the open window to close, for up to 200 cycles of the slower clock beyond any stop
  task automatic wait_window(string what);
    while (!window_closed) begin
      #(slower_period);
      if (!window_closed && $realtime - window_from - lost_until($realtime) > 200.0 * slower_period) begin
        fail($sformatf("both sides not running 200 cycles of the slower clock after %s", what));
        window_open = 1'b0;
        return;
      end
    end
  endtask

  // Traffic after a restart, then a drain in which every word written must come out
  task automatic flow_check(string what);
    real start;
    bit  drained;
    new_reads = 0;
    push_rate = 80;
    pop_rate = 80;
    #(4.0 * real'(DEPTH) * slower_period);
    push_rate = 0;
    pop_rate = 100;
    #(3.0 * slower_period);
    start = $realtime;
    drained = 1'b0;
    while (!drained && $realtime - start < 60.0 * slower_period) begin
      #(slower_period);
      drained = next_value == run_first || (last_read != NONE && last_read + 1 == next_value);
    end
    if (!drained) fail($sformatf("words written after %s not all read: last read %0d, last written %0d", what, last_read, next_value - 1));
    if (new_reads == 0) fail($sformatf("no word read after %s", what));
    if (!(wr_running && rd_running)) fail($sformatf("both sides not running after the traffic that followed %s", what));
  endtask

  // One trial: the clocks aligned at OFFSET, steady traffic, then the case
  task automatic trial(int index, int kind, real offset);
    real  aligned;
    real  release_at;
    real  length [2];
    real  rise [2];
    real  fall [2];
    real  span;
    real  gap;
    real  settle;
    int   sides;
    int   later;
    int   clock_side;
    bit   stopped;
    int unsigned pulses_before;

    align(offset, aligned);
    push_rate = random_range(30, 100);
    pop_rate = random_range(30, 100);
    window_closed = 1'b0;
    stopped = kind >= 4 && kind <= 7;

    if (kind == 8) begin
      // Overflow: the reader stalls and the writer pushes into the full buffer, and the reader
      // answers the writer's overflow bit with a restart
      #(12.0 * slower_period);
      pulses_before = overflow_pulses;
      restart_at = -1.0;
      restart_armed = 1'b1;
      pop_rate = 0;
      overflow_wanted = 1'b1;
      push_rate = 100;
      while (restart_at < 0.0 && $realtime - aligned < 200.0 * slower_period) #(slower_period / 4.0);
      restart_armed = 1'b0;
      overflow_wanted = 1'b0;
      if (restart_at < 0.0) begin
        fail("no restart after the writer pushed into a full buffer");
        return;
      end
      pop_rate = 80;
      push_rate = 80;
      wait_window(stage);
      if (overflow_pulses != pulses_before + 1)
        fail($sformatf("%0d overflow pulses of the reader for one overflow", overflow_pulses - pulses_before));
    end else begin
      // Pins: one or both, and for both the later release chosen by the case. The later release
      // lies a whole number of edge patterns after the alignment plus a random fraction of the
      // faster clock's period.
      sides = kind == 0 ? 0 : kind == 1 ? 1 : kind <= 3 ? 2 : int'(random_range(0, 2));
      later = kind == 2 ? 1 : kind == 3 ? 0 : sides == 1 ? 1 : sides == 0 ? 0 : int'(random_range(0, 1));
      length[0] = pulse_length(0);
      length[1] = pulse_length(1);
      gap = sides == 2 ? random_real(0.02, 20.0 * slower_period) : 0.0;
      span = length[later] + (sides == 2 ? gap + length[1 - later] : 0.0);
      settle = 12.0 * slower_period + span;
      release_at = aligned + pattern * real'($ceil(settle / pattern)) + random_real(0.0, fast_period);
      rise[later] = release_at;
      fall[later] = release_at - length[later];
      rise[1 - later] = release_at - gap;
      fall[1 - later] = rise[1 - later] - length[1 - later];
      clock_side = kind == 4 || kind == 6 ? 0 : 1;
      if (stopped) begin
        case (sides)
          0:       stage = {stage, ", writer pin"};
          1:       stage = {stage, ", reader pin"};
          default: stage = {stage, later == 0 ? string'(", both pins, writer last") : string'(", both pins, reader last")};
        endcase
      end
      fork
        begin
          fork
            if (sides != 1) pulse_pin(0, fall[0], rise[0]);
            if (sides != 0) pulse_pin(1, fall[1], rise[1]);
          join
        end
        begin
          #(release_at - $realtime);
          open_window(release_at);
          wait_window(stage);
        end
        if (kind == 4 || kind == 5) begin
          // Stopped while a pin is low, at least a cycle before it rises, and back at a random
          // time that may be before or after the release
          automatic int  pin = sides == 2 ? int'(random_range(0, 1)) : sides;
          automatic real latest = rise[pin] - slower_period > fall[pin] ? rise[pin] - slower_period : fall[pin];
          pause_clock(clock_side, random_real(fall[pin], latest), random_real(5.0, 150.0) * slower_period);
        end
        if (kind == 6 || kind == 7)
          pause_clock(clock_side, release_at + random_real(0.0, 40.0) * slower_period, random_real(5.0, 150.0) * slower_period);
      join
    end

    if (window_closed) record(index, kind, stopped);
    flow_check(stage);
  endtask

  // Power-up from the simulator's start state: both pins low with both clocks running for 16
  // cycles of the slower clock, released together
  task automatic power_up();
    real aligned;
    set_config(0);
    align(0.37 * SLOW_PERIOD, aligned);
    #(16.0 * slower_period);
    open_window($realtime);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    wait_window("the power-up reset");
    if ($isunknown({full, empty, waddr, raddr, fill, wr_running, rd_running, wr_gray, rd_gray, wr_phase, rd_phase, wr_overflow, rd_overflow}))
      fail("output unknown after the power-up reset");
    if (window_closed) record(0, 9, 1'b0);
    checking = 1'b1;
    flow_check("the power-up reset");
  endtask

  // +verbose prints every trial. +config=N runs configuration N alone, for tracing, and then ends
  // without a pass.
  initial begin
    int unsigned seed;
    int          kinds;
    int          only;
    real         offset;

    if ($value$plusargs("seed=%d", seed)) state = seed * 32'h9E37_79B9 + 3;
    void'(random_word());
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("config=%d", only)) only = -1;
    for (int index = 0; index < CONFIGS; index++) begin
      for (int kind = 0; kind < CASES; kind++) begin
        trials[index][kind] = 0;
        largest[index][kind] = 0.0;
        largest_edges[index][kind] = 0;
        largest_alternating[index][kind] = 0.0;
        alternating_trials[index][kind] = 0;
        most_between_seen[index][kind] = 0;
        largest_lost[index][kind] = 0.0;
      end
    end
    lost_seen = '{1'b0, 1'b0};
    lost_open = '{1'b0, 1'b0};

    power_up();

    kinds = OVERFLOW ? 9 : 8;
    for (int index = 0; index < CONFIGS; index++) begin
      if (only >= 0 && index != only) continue;
      set_config(index);
      for (int kind = 0; kind < kinds; kind++) begin
        for (int step = 0; step < OFFSETS + RANDOM_OFFSETS; step++) begin
          offset = step < OFFSETS ? real'(step) / real'(OFFSETS) * slow_period : random_real(0.0, slow_period);
          stage = $sformatf("%s, %s, offset %.4f ns", config_name(index), case_name[kind], offset);
          trial(index, kind, offset);
        end
      end
    end

    // Results
    $display("fifo_bound_tb AW=%0d OVERFLOW=%0d: restart time in cycles of the slower clock, the largest over the offsets and both ppm signs",
             AW, OVERFLOW);
    $display("fifo_bound_tb: %s%s%s%s%s%s%s%s%s", pad("ratio", 26), pad("case", 34), pad("trials", 8), pad("largest", 9),
             pad("edges", 7), pad("alternating", 14), pad("between", 9), pad("stopped ns", 12), "bound");
    for (int pair = 0; pair < CONFIGS / 2; pair++) begin
      for (int kind = 0; kind < CASES; kind++) begin
        automatic int unsigned count = 0;
        automatic int unsigned alternating_count = 0;
        automatic real most = 0.0;
        automatic real most_alternating = 0.0;
        automatic int  edges = 0;
        automatic int  between_most = 0;
        automatic real lost_most = 0.0;
        for (int sign = 0; sign < 2; sign++) begin
          automatic int index = 2 * pair + sign;
          count += trials[index][kind];
          alternating_count += alternating_trials[index][kind];
          if (largest[index][kind] > most) begin
            most = largest[index][kind];
            edges = largest_edges[index][kind];
          end
          if (largest_alternating[index][kind] > most_alternating) most_alternating = largest_alternating[index][kind];
          if (most_between_seen[index][kind] > between_most) between_most = most_between_seen[index][kind];
          if (largest_lost[index][kind] > lost_most) lost_most = largest_lost[index][kind];
        end
        if (count != 0)
          $display("fifo_bound_tb: %s%s%s%s%s%s%s%s%s",
                   pad($sformatf("%0d:%0d %s faster", fast_edges[pair / 2], slow_edges_of[pair / 2], pair % 2 == 0 ? "writer" : "reader"), 26),
                   pad(case_name[kind], 34), pad($sformatf("%0d", count), 8), pad($sformatf("%.2f", most), 9),
                   pad($sformatf("%0d", edges), 7),
                   pad(alternating_count != 0 ? $sformatf("%.2f (%0d)", most_alternating, alternating_count) : string'("-"), 14),
                   pad($sformatf("%0d", between_most), 9), pad($sformatf("%.2f", lost_most), 12),
                   alternating_count == count ? string'("46") : alternating_count != 0 ? string'("46/70") : string'("70"));
      end
    end
    $display("fifo_bound_tb: %0d words read, %0d windows with more than two edges of one clock between two of the other", pops, beyond_pattern);

    // Every configuration and case must have been measured
    for (int index = 0; index < CONFIGS; index++) begin
      if (only >= 0 && index != only) continue;
      for (int kind = 0; kind < kinds; kind++) begin
        if (trials[index][kind] != OFFSETS + RANDOM_OFFSETS)
          fail($sformatf("%0d of %0d trials measured for %s, %s", trials[index][kind], OFFSETS + RANDOM_OFFSETS, config_name(index),
                         case_name[kind]));
      end
    end
    if (trials[0][9] != 1) fail("power-up not measured");
    if (errors != 0) $fatal(1, "fifo_bound_tb FAIL");
    if (only >= 0) begin
      $display("fifo_bound_tb: configuration %0d alone, no pass", only);
      $finish;
    end
    $display("fifo_bound_tb PASS");
    $finish;
  end

endmodule
