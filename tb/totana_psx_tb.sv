`timescale 1ns/1ps

// Self-checking top-level testbench of Totana-PSX
module totana_psx_tb;
  import psx_tb_pkg::*;

  // Run options
  string       test_name = "workload";
  int unsigned seed = 1;
  int          revision = 4;
  real         core_period = 0.889;
  real         tx_period = 1.6;
  real         rx_nominal = 1.6;
  real         watchdog_ns = 100000.0;

  // Bounds of the checks, in core cycles or ns
  localparam int  ACK_CYCLES         = 48;
  localparam int  DRAIN_CYCLES       = 48;
  localparam int  TIMER_SLACK_CYCLES = 48;
  localparam real RESPONSE_NS        = 36.0;
  localparam real PATTERN_NS         = 36.0;
  localparam int  ANY_CAUSE          = (1 << 1) | (1 << 2) | (1 << 3);

  // Bench times are written in ns at the standard clocks and scale with the clocks of the run,
  // which keeps the order of edges when every period is scaled. The specified ns bounds above
  // stay fixed.
  localparam real STANDARD_CORE_PERIOD = 0.88889;
  localparam real STANDARD_LANE_PERIOD = 1.6;

  real core_scale = 1.0;
  real tx_scale = 1.0;
  real rx_scale = 1.0;
  real slowest_scale = 1.0;
  real window_slack_ns;
  real report_latency_ns;
  real recovery_ns;
  real old_packet_ns;
  real stop_drain_ns;
  real train_drain_ns;
  real stale_ns;

  // ---------------------------------------------------------------
  // Design under test

  logic         core_clk = 0;
  logic         core_rst_n = 0;
  logic         tx_clk = 0;
  logic         tx_rst_n = 0;
  logic [127:0] s_axis_tdata = '0;
  logic [15:0]  s_axis_tkeep = '0;
  logic         s_axis_tlast = 0;
  logic         s_axis_tvalid = 0;
  wire          s_axis_tready;
  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 0;
  wire  [31:0]  tx_lane0_data;
  wire  [31:0]  tx_lane1_data;
  wire  [31:0]  tx_lane2_data;
  wire  [31:0]  tx_lane3_data;
  logic [3:0]   rx_clk = '0;
  logic [3:0]   rx_rst_n = '0;
  logic         scan_en = 0;
  logic         scan_mode = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  totana_psx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .tx_lane0_data (tx_lane0_data),
    .tx_lane1_data (tx_lane1_data),
    .tx_lane2_data (tx_lane2_data),
    .tx_lane3_data (tx_lane3_data),
    .rx_lane0_data (device_lane[0].word),
    .rx_lane1_data (device_lane[1].word),
    .rx_lane2_data (device_lane[2].word),
    .rx_lane3_data (device_lane[3].word),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------
  // Types

  // Host stream
  localparam int HOST_TEMPLATE_PACKET = 0;
  localparam int HOST_PATTERN_PACKET  = 1;
  localparam int HOST_CONFIG_PACKET   = 2;
  localparam int HOST_BAD_PACKET      = 3;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    bit           last;
    int           packet;
    int           gap;
  } host_beat_t;

  typedef struct {
    int          kind;
    int          template_id;
    int          repeat_count;
    int          cause;
    logic [7:0]  type_byte;
    int          pattern_address;
    int          tag;
    int          register;
    bit          write;
    logic [31:0] value;
    bit          drain_timeout;
    int          beats_taken;
    real         present_time;
  } host_packet_t;

  // Transmit packets in the order in which they must leave
  typedef struct {
    int         serial;
    int         template_id;
    int         number;
    logic [3:0] lanes;
    bit         held;            // accepted while TRAIN_MODE was 1
  } tx_packet_t;

  // Status records
  typedef struct {
    int          tag;
    int          register;
    bit          write;
    int          timeout;
    logic [31:0] value;
    logic [31:0] mask;
    real         present_time;
    real         accept_time;
    int          last_serial;    // last packet accepted ahead of it
    bit          drains;         // waits for the packets ahead
    int          drain_low;      // DRAIN_TIMEOUT before and after the access, the smaller
    int          drain_high;     // and the larger
  } ack_expect_t;

  typedef struct {
    int          event_code;
    int          timeouts;
    logic [31:0] eq;
  } train_expect_t;

  typedef struct {
    int         cause;
    logic [7:0] type_byte;
  } host_error_t;

  // A lane event that a disturbance must give, and the others that it may bring
  typedef struct {
    real        opens;
    real        closes;
    int         cause;
    logic [3:0] lanes;
    bit         subset;          // any non-empty subset of the lanes
    int         overflow_rule;   // 0 none, 1 equal to the lanes, 2 any
    bit         required;
    bit         seen;
    int         extra_causes;    // bit per cause accepted in the window
    logic [3:0] extra_lanes;
    string      what;
  } lane_rule_t;

  typedef struct {
    real due;
    int  last_serial;
    int  tag;
    int  epoch;
  } drain_check_t;

  // Frames that the device sends on the return lanes
  typedef struct {
    int          serial;
    bit          feedback;
    int          template_id;
    int          number;
    int          error_case;
    logic [31:0] feedback_words [4];
    real         ready;
    int          length;
    logic [3:0]  started;
    logic [3:0]  done;
    logic [3:0]  skipped;
    real         start_time [4];
    real         end_time [4];
    real         capture_time [4];
    logic [3:0]  destroy_marker;
    int          lag_lane;
    int          lag_mode;       // 1 latest slot within lag_words, 2 first slot after them, 3 first slot after a time
    real         lag_words;
    bit          may_lose;
    real         first_start;
    real         last_end;
  } device_frame_t;

  // A TRAIN_PATTERN value that frames may still carry after a write replaced it
  typedef struct {
    logic [31:0] value;
    int          tag;            // the write that replaced it
    real         deadline;       // no frame whose marker leaves later carries it
  } pattern_value_t;

  // ---------------------------------------------------------------
  // State

  // Failures
  int failures = 0;
  int shown_failures = 60;
  real trace_from = 1.0e12;
  real trace_to = 0.0;
  bit finishing = 0;

  // Random numbers
  logic [63:0] random_state = 64'h9E3779B97F4A7C15;

  // Cases from the reference model
  int           template_count;
  int           error_case_count;
  logic [127:0] template_index   [64];
  logic [127:0] template_body    [2048];
  logic [127:0] template_lanes   [2048];
  logic [127:0] template_headers [2048];
  logic [63:0]  template_reports [64];
  logic [255:0] error_cases      [64];
  logic [127:0] pattern_file     [256];
  logic [127:0] keystream_file   [72];
  logic [31:0]  summary          [4];
  logic [31:0]  key_word  [4][72];
  logic [30:0]  key_state [4][73];

  // Clocks
  bit  clocks_go = 0;
  real core_phase = 0.2;
  real tx_phase = 0.3;
  real rx_phase   [4];
  real rx_ppm     [4];
  real rx_period  [4];
  bit  rx_running [4];
  bit  tx_running = 1;
  int  tx_returns = 0;
  real core_next_edge = 0;
  real tx_next_edge = 0;
  real rx_next_edge [4];
  real core_last_edge = 0;
  real tx_last_edge = 0;
  real rx_last_edge [4];

  // Resets: domain 0 core, 1 tx, 2 to 5 the return lanes
  real reset_fall [6];
  real reset_rise [6];
  int  edges_after_rise [6];
  bit  released_once [6];
  int  reset_disturbance [6];
  int  reset_rule [6];
  int  core_epoch = 0;
  bit  tx_reset_in_epoch = 0;

  // Register and trainer model
  localparam int TRAIN_IDLE    = 0;
  localparam int TRAIN_PLAYING = 1;
  localparam int TRAIN_DONE    = 2;
  localparam int TRAIN_FAILED  = 3;

  logic [31:0] reg_model [16];
  int          train_state = TRAIN_IDLE;
  logic [7:0]  eq_current [4];
  logic [7:0]  eq_next    [4];
  bit          eq_pending = 0;
  real         eq_arrival = 0;
  real         eq_deadline = 0;
  bit          eq_from_start = 0;
  int          restart_tag = -1;
  real         restart_lag_worst = -1.0e12;
  int          restart_changes = 0;
  int          train_timeouts = 0;
  int          feedback_taken = 0;
  real         train_stop_time = -1.0e9;
  int          train_stop_tag = -1;
  real         train_play_since = 0;
  int          train_frame_number = -1;
  real         timer_low = 0;
  real         timer_high = 0;
  bit          train_cut_allowed = 0;
  int          train_markers_left = 0;
  real         response_worst = 0.0;
  int          response_count = 0;
  bit          response_late_flagged = 0;
  bit          idle_while_playing_flagged = 0;
  int          invalid_feedback = 0;
  int          feedback_number = 0;

  // Expected status records
  ack_expect_t   ack_expect [$];
  train_expect_t train_expect [$];
  host_error_t   host_error_expect [$];
  lane_rule_t    lane_rules [$];
  drain_check_t  drain_checks [$];
  logic [31:0]   ack_value [256];
  bit            ack_arrived [256];
  int            next_tag = 0;
  real           disturbance_from [$];
  real           disturbance_until [$];
  real           disturbance_margin [$];

  // Counts since the last core reset, for the counter registers
  int         tx_packets_seen = 0;
  int         rx_good_seen = 0;
  int         rx_bad_seen = 0;
  int         reports_seen = 0;
  int         lane_events_seen = 0;
  logic [3:0] last_event_lanes = 0;
  int         dropped_seen = 0;
  int         fillers_seen = 0;

  // Status stream policy
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  int  ready_mode = READY_HIGH;
  int  ready_duty = 100;
  real ready_high_since = 0;
  bit  drops_expected = 0;
  bit  stale_check = 1;
  int  core_edges = 0;
  int  core_edges_low = 0;
  logic        last_valid = 0;
  logic        last_ready = 0;
  logic [63:0] last_data = '0;
  logic        last_tlast = 0;

  // Host stream
  host_beat_t   host_queue [$];
  host_packet_t host_packets [int];
  int           host_next_packet = 0;
  bit           host_head_loaded = 0;
  int           host_gap_left = 0;
  bit           config_taken = 0;
  bit           host_gaps = 0;
  logic [127:0] pattern_model [256];
  bit           host_feeding = 0;
  int           feed_set [$];
  int           feed_repeat_max = 1;

  // Transmit side
  localparam int TX_IDLE   = 0;
  localparam int TX_PACKET = 1;
  localparam int TX_TRAIN  = 2;

  tx_packet_t  tx_expect [$];
  tx_packet_t  tx_old [$];
  real         tx_end_time [int];
  int          tx_next_number = 0;
  int          tx_next_serial = 0;
  int          tx_last_serial = -1;
  bit          loopback = 0;
  int          tx_mode = TX_IDLE;
  int          tx_word = 0;
  tx_packet_t  tx_current;
  bit          tx_current_old = 0;
  logic [30:0] lane_state [4];
  bit          lane_synced [4];
  logic [3:0]  tx_enable_now = 4'hF;
  logic [3:0]  tx_may_on = 4'hF;
  logic [3:0]  tx_may_off = 4'h0;
  logic [3:0]  enable_flagged = 4'h0;
  bit          tx_lanes_changing = 0;
  real         lanes_settle_at = 0;
  int          lanes_change_tag = -1;
  int          lanes_settle_return = -1;
  int          tx_returns_seen = 0;
  int          tx_return_edge = 0;
  bit          tx_relaxed = 1;
  real         tx_relaxed_after = 0;
  bit          tx_skip_allowed = 1;
  bit          align_due = 0;
  bit          align_armed = 1;
  real         tx_old_until = -1.0;
  real         tx_prev_edge = 0;
  bit          tx_monitor_on = 0;
  int          tx_starts = 0;
  int          frame_base [$];
  int          frame_length [$];
  bit          frame_viable [$];
  real         frame_marker_time = 0;
  bit          frame_during_change = 0;
  pattern_value_t pattern_older [$];
  bit          pattern_changing = 0;
  real         pattern_lag_worst = -1.0e12;
  bit          measuring = 0;
  bit          measure_request = 0;
  int          measure_slots = 0;
  int          measure_beats = 0;
  int          measure_slots_wanted = 0;

  // Device on the return lanes
  device_frame_t device_frames [$];
  device_frame_t rx_expect [$];
  int            device_base = 0;
  int            device_next = 0;
  int            lane_frame [4];
  int            lane_word_index [4];
  real           lane_skew [4];
  bit            lane_hold [4];
  bit            lane_resync [4];
  real           lane_resync_before [4];
  bit            device_noise = 0;
  bit            device_feeding = 0;
  int            device_feed_set [$];
  int            device_feed_depth = 4;
  int            device_number = 0;
  int            rx_measure_lane = 0;
  real           rx_measure_from = 1.0e12;
  real           rx_measure_to = 0;
  real           rx_frame_start [int];
  int            rx_frame_words [int];
  bit            rx_frame_good [int];

  // ---------------------------------------------------------------
  // Failures and the verdict

  function automatic void fail(string message);
    failures++;
    if (failures <= shown_failures) $display("%0.3f ns: ERROR %s", $realtime, message);
    if (failures == shown_failures) $display("%0.3f ns: further errors are counted only", $realtime);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  task automatic finish_bench();
    if (finishing) return;
    finishing = 1;
    $display("%0.3f ns: test %s seed %0d finished with %0d errors", $realtime, test_name, seed, failures);
    if (failures != 0) begin
      $error("%0d checks failed in test %s", failures, test_name);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  // ---------------------------------------------------------------
  // Random numbers

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_below(int n);
    return n <= 0 ? 0 : int'(random32() % n);
  endfunction

  function automatic real random_real(real low, real high);
    return low + (high - low) * (real'(random32()) / 4294967296.0);
  endfunction

  // ---------------------------------------------------------------
  // Bench times

  function automatic real core_ns(real ns);
    return ns * core_scale;
  endfunction

  function automatic real tx_ns(real ns);
    return ns * tx_scale;
  endfunction

  function automatic real rx_ns(real ns);
    return ns * rx_scale;
  endfunction

  function automatic real slowest_ns(real ns);
    return ns * slowest_scale;
  endfunction

  // The ratios are taken first, so that the standard clocks give exactly 1.0
  function automatic void set_bench_times();
    core_scale = core_period / STANDARD_CORE_PERIOD;
    tx_scale = tx_period / STANDARD_LANE_PERIOD;
    rx_scale = rx_nominal / STANDARD_LANE_PERIOD;
    slowest_scale = core_scale;
    if (tx_scale > slowest_scale) slowest_scale = tx_scale;
    if (rx_scale > slowest_scale) slowest_scale = rx_scale;
    window_slack_ns = core_ns(40.0);
    report_latency_ns = core_ns(120.0);
    recovery_ns = rx_ns(300.0);
    old_packet_ns = 12 * tx_period;
    stop_drain_ns = RESPONSE_NS + tx_ns(10.0);
    train_drain_ns = 2 * 257 * tx_period + stop_drain_ns;
    stale_ns = core_ns(3000.0);
  endfunction

  // ---------------------------------------------------------------
  // Cases from the reference model

  function automatic int t_bytes_m1(int t);
    return int'(template_index[t][73:64]);
  endfunction

  function automatic int t_tag(int t);
    return int'(template_index[t][79:74]);
  endfunction

  function automatic int t_kind(int t);
    return int'(template_index[t][82:80]);
  endfunction

  function automatic int t_beats(int t);
    return t_bytes_m1(t) / 16 + 1;
  endfunction

  function automatic int t_words(int t);
    return t_beats(t) + 3;
  endfunction

  function automatic logic [31:0] packet_word(int t, int number, int k, int lane);
    if (k == 0) return marker(START_CODE, number);
    if (k == 1) return template_headers[int'(template_index[t][47:32]) + number][32 * lane +: 32];
    return template_lanes[int'(template_index[t][31:16]) + k - 2][32 * lane +: 32];
  endfunction

  function automatic logic [63:0] clean_report(int t, int number);
    logic [63:0] report = template_reports[t];
    report[59:55] = 5'(number);
    return report;
  endfunction

  task automatic load_cases();
    $readmemh("tests/cases/summary.hex", summary);
    $readmemh("tests/cases/template_index.hex", template_index);
    $readmemh("tests/cases/templates.hex", template_body);
    $readmemh("tests/cases/lane_words.hex", template_lanes);
    $readmemh("tests/cases/headers.hex", template_headers);
    $readmemh("tests/cases/reports.hex", template_reports);
    $readmemh("tests/cases/rx_errors.hex", error_cases);
    $readmemh("tests/cases/patterns.hex", pattern_file);
    $readmemh("tests/cases/keystream.hex", keystream_file);
    template_count = int'(summary[0]);
    error_case_count = int'(summary[1]);
    if (template_count < 40 || template_count > 64 || error_case_count < 1 || error_case_count > 64) begin
      fail($sformatf("case files not read (%0d templates, %0d error cases)", template_count, error_case_count));
      finish_bench();
    end

    // The bench's scrambler must agree with the model's keystream
    for (int lane = 0; lane < 4; lane++) begin
      logic [30:0] state = lane_seed(lane);
      key_state[lane][0] = state;
      for (int k = 0; k < 72; k++) begin
        key_word[lane][k] = scramble_next(state);
        key_state[lane][k + 1] = state;
        if (key_word[lane][k] !== keystream_file[k][32 * lane +: 32])
          fail($sformatf("keystream lane %0d word %0d: bench %h, model %h", lane, k,
                         key_word[lane][k], keystream_file[k][32 * lane +: 32]));
      end
    end
    for (int t = 0; t < template_count; t++) begin
      if (t_tag(t) != t) fail($sformatf("template %0d has tag %0d", t, t_tag(t)));
      if (template_reports[t][45:36] != 10'(t_bytes_m1(t))) fail($sformatf("template %0d report length", t));
    end
  endtask

  // ---------------------------------------------------------------
  // Clocks

  function automatic void set_rx_ppm(int lane, real ppm);
    rx_ppm[lane] = ppm;
    rx_period[lane] = rx_nominal * (1.0 + ppm * 1.0e-6);
  endfunction

  initial begin : core_clock
    real next;
    wait (clocks_go);
    next = $realtime + core_phase;
    forever begin
      core_next_edge = next;
      #(next - $realtime);
      core_clk = ~core_clk;
      core_last_edge = $realtime;
      next += core_period / 2.0;
    end
  end

  initial begin : tx_clock
    real next;
    wait (clocks_go);
    next = $realtime + tx_phase;
    forever begin
      tx_next_edge = next;
      #(next - $realtime);
      if (!tx_running && !tx_clk) begin
        wait (tx_running);
        tx_returns++;
        next = $realtime + tx_period / 2.0;
      end else begin
        tx_clk = ~tx_clk;
        tx_last_edge = $realtime;
        next += tx_period / 2.0;
      end
    end
  end

  // A stopped clock rests low and restarts with a full low half period
  for (genvar lane = 0; lane < 4; lane++) begin : rx_clock
    initial begin
      real next;
      wait (clocks_go);
      next = $realtime + rx_phase[lane];
      forever begin
        rx_next_edge[lane] = next;
        #(next - $realtime);
        if (!rx_running[lane] && !rx_clk[lane]) begin
          wait (rx_running[lane]);
          next = $realtime + rx_period[lane] / 2.0;
        end else begin
          rx_clk[lane] = ~rx_clk[lane];
          rx_last_edge[lane] = $realtime;
          next += rx_period[lane] / 2.0;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Resets

  function automatic real domain_period(int domain);
    if (domain == 0) return core_period;
    if (domain == 1) return tx_period;
    return rx_period[domain - 2];
  endfunction

  function automatic real next_edge(int domain);
    if (domain == 0) return core_next_edge;
    if (domain == 1) return tx_next_edge;
    return rx_next_edge[domain - 2];
  endfunction

  function automatic real last_edge(int domain);
    if (domain == 0) return core_last_edge;
    if (domain == 1) return tx_last_edge;
    return rx_last_edge[domain - 2];
  endfunction

  // Four cycles of the domain's own clock, and never less than the listed time, scaled to the run's clocks
  function automatic real minimum_reset(int domain);
    real listed = domain == 0 ? 3.6 * core_scale : 6.4 * (domain == 1 ? tx_scale : rx_scale);
    real cycles = 4.0 * domain_period(domain);
    return (cycles > listed ? cycles : listed) + 0.002;
  endfunction

  // A pin that changes on a clock edge may be taken at that edge or at the next, as the synchronizer
  // resolves it, so every pin change waits until it is EDGE_MARGIN clear of the edges of all six clocks.
  localparam real EDGE_MARGIN = 0.02;

  function automatic bit near_edge(int domain);
    real ahead = next_edge(domain) - $realtime;
    return (ahead < EDGE_MARGIN && ahead > -EDGE_MARGIN) || $realtime - last_edge(domain) < EDGE_MARGIN;
  endfunction

  task automatic avoid_edge();
    bit near = 1;
    while (near) begin
      near = 0;
      for (int domain = 0; domain < 6; domain++) if (near_edge(domain)) near = 1;
      if (near) #0.005;
    end
  endtask

  task automatic set_reset(int domain, bit level);
    avoid_edge();
    if (domain == 0) core_rst_n = level;
    else if (domain == 1) tx_rst_n = level;
    else rx_rst_n[domain - 2] = level;
    edges_after_rise[domain] = 0;
    if (level && domain < 2) hold_pin_rose = 1;
    if (!level) begin
      reset_fall[domain] = $realtime;
      reset_asserted(domain);
    end else begin
      reset_rise[domain] = $realtime;
      released_once[domain] = 1;
      reset_released(domain);
    end
  endtask

  task automatic pulse_reset(int domain, real width);
    set_reset(domain, 0);
    #(width);
    set_reset(domain, 1);
  endtask

  // ---------------------------------------------------------------
  // Register and trainer model

  function automatic logic [3:0] ctrl_lanes();
    return reg_model[REG_CTRL][7:4];
  endfunction

  function automatic bit train_mode();
    return reg_model[REG_CTRL][0];
  endfunction

  function automatic logic [31:0] eq_packed();
    return {eq_current[3], eq_current[2], eq_current[1], eq_current[0]};
  endfunction

  function automatic int feedback_timeout();
    return int'(reg_model[REG_TRAIN_TIMER][15:0]);
  endfunction

  function automatic int max_timeouts();
    int value = int'(reg_model[REG_TRAIN_TIMER][19:16]);
    return value == 0 ? 1 : value;
  endfunction

  // The trainer may stop on its own once its last allowed timeout is due
  function automatic bit train_may_stop();
    if (train_state != TRAIN_PLAYING) return 1;
    return train_timeouts + 1 >= max_timeouts()
        && $realtime >= timer_low + (feedback_timeout() - 2) * core_period;
  endfunction

  function automatic bit trainer_stable();
    return !eq_pending;
  endfunction

  function automatic void reset_models();
    logic [31:0] limits = reset_value(REG_EQ_LIMITS);
    for (int r = 0; r < 16; r++) reg_model[r] = reset_value(r);
    train_state = TRAIN_IDLE;
    for (int lane = 0; lane < 4; lane++) begin
      eq_current[lane] = limits[7:0];
      eq_next[lane] = limits[7:0];
    end
    eq_pending = 0;
    restart_tag = -1;
    pattern_changing = 0;
    pattern_older.delete();
    train_timeouts = 0;
    train_frame_number = 31;
    train_stop_tag = -1;
  endfunction

  // Frames whose markers fit in the seven beats ahead of the trainer's output register, for the shortest
  // frame that may be on its way
  function automatic int frames_ahead();
    int shortest = int'(reg_model[REG_TRAIN_PATTERN][15:8]) + 2;
    foreach (pattern_older[i])
      if (int'(pattern_older[i].value[15:8]) + 2 < shortest) shortest = int'(pattern_older[i].value[15:8]) + 2;
    return (shortest + 6) / shortest;
  endfunction

  // STOP, done and failed end playing at a frame boundary: the frames ahead of the trainer's output register
  // still leave, and so does the one whose marker waits there. Clearing TRAIN_MODE cuts the frame, and only
  // what the FIFO holds still leaves.
  function automatic void train_ended(real now, bit cut);
    train_stop_time = now;
    train_cut_allowed = cut;
    train_markers_left = (cut ? 0 : 1) + frames_ahead();
    eq_pending = 0;
  endfunction

  // A STOP or a clear of TRAIN_MODE takes effect some cycles after its packet is taken and before its
  // stopped event and acknowledgement, so the frames after it are counted from whichever of the two comes first.
  function automatic void stop_playing(int tag, bit cut);
    train_expect_t expected;
    expected.event_code = EVENT_STOPPED;
    expected.timeouts = train_timeouts;
    expected.eq = eq_packed();
    train_expect.push_back(expected);
    train_state = TRAIN_IDLE;
    train_ended(1.0e12, cut);
    train_stop_tag = tag;
  endfunction

  function automatic void stop_applied(real now);
    if (train_stop_tag < 0) return;
    train_stop_time = now;
    train_stop_tag = -1;
  endfunction

  // After STOP, done or failed the frames still leaving are cut too, and no marker beyond what the FIFO holds follows
  function automatic void cut_leaving_frames();
    train_cut_allowed = 1;
    if (train_markers_left > frames_ahead()) train_markers_left = frames_ahead();
  endfunction

  function automatic void start_playing(real now);
    train_expect_t expected;
    logic [31:0] limits = reg_model[REG_EQ_LIMITS];
    train_state = TRAIN_PLAYING;
    train_play_since = now;
    for (int lane = 0; lane < 4; lane++) eq_current[lane] = limits[7:0];
    eq_pending = 0;
    train_timeouts = 0;
    train_cut_allowed = 0;
    timer_low = now;
    timer_high = now + ACK_CYCLES * core_period;
    expected.event_code = EVENT_STARTED;
    expected.timeouts = 0;
    expected.eq = eq_packed();
    train_expect.push_back(expected);
  endfunction

  // START while playing keeps the frames going; the words change to EQ_INIT in one beat on all lanes,
  // at the latest RESPONSE_NS after the acknowledgement
  function automatic void restart_playing(real now, int tag);
    train_expect_t expected;
    logic [7:0] init = reg_model[REG_EQ_LIMITS][7:0];
    bit changes = 0;
    if (eq_pending) for (int lane = 0; lane < 4; lane++) eq_current[lane] = eq_next[lane];
    for (int lane = 0; lane < 4; lane++) begin
      eq_next[lane] = init;
      if (eq_current[lane] != init) changes = 1;
    end
    eq_pending = changes;
    eq_arrival = now;
    eq_deadline = 1.0e12;
    eq_from_start = 1;
    restart_tag = tag;
    response_late_flagged = 0;
    train_timeouts = 0;
    timer_low = now;
    timer_high = now + ACK_CYCLES * core_period;
    expected.event_code = EVENT_STARTED;
    expected.timeouts = 0;
    expected.eq = {4{init}};
    train_expect.push_back(expected);
  endfunction

  // ---------------------------------------------------------------
  // Host stream

  function automatic int new_host_packet(int kind);
    host_packet_t packet;
    packet.kind = kind;
    packet.template_id = -1;
    packet.repeat_count = 0;
    packet.cause = 0;
    packet.type_byte = 0;
    packet.pattern_address = 0;
    packet.tag = 0;
    packet.register = 0;
    packet.write = 0;
    packet.value = 0;
    packet.drain_timeout = 0;
    packet.beats_taken = 0;
    packet.present_time = -1.0;
    host_packets[host_next_packet] = packet;
    return host_next_packet++;
  endfunction

  function automatic void push_beat(int packet, logic [127:0] data, logic [15:0] keep, bit last);
    host_beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.packet = packet;
    beat.gap = host_gaps && random_below(4) == 0 ? 1 + random_below(3) : 0;
    host_queue.push_back(beat);
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic logic [15:0] last_keep(int t);
    int bytes = t_bytes_m1(t) + 1 - 16 * (t_beats(t) - 1);
    return 16'((32'd1 << bytes) - 1);
  endfunction

  function automatic logic [127:0] template_command(int t, int repeat_count);
    logic [127:0] command = '0;
    command[127:120] = TYPE_TEMPLATE;
    command[9:0] = 10'(t_bytes_m1(t));
    command[15:10] = 6'(t_tag(t));
    command[18:16] = 3'(t_kind(t));
    command[31:24] = 8'(repeat_count);
    return command;
  endfunction

  function automatic logic [127:0] body_beat(int t, int b);
    return template_body[int'(template_index[t][15:0]) + b];
  endfunction

  function automatic void send_template(int t, int repeat_count);
    int packet = new_host_packet(HOST_TEMPLATE_PACKET);
    int beats = t_beats(t);
    host_packets[packet].template_id = t;
    host_packets[packet].repeat_count = repeat_count;
    push_beat(packet, template_command(t, repeat_count), 16'(random32()), 0);
    for (int b = 0; b < beats; b++)
      push_beat(packet, body_beat(t, b), b == beats - 1 ? last_keep(t) : 16'hFFFF, b == beats - 1);
  endfunction

  function automatic void send_pattern(int address, int count);
    int packet = new_host_packet(HOST_PATTERN_PACKET);
    logic [127:0] command = '0;
    host_packets[packet].pattern_address = address;
    command[127:120] = TYPE_PATTERN;
    command[7:0] = 8'(address);
    push_beat(packet, command, 16'(random32()), 0);
    for (int b = 0; b < count; b++)
      push_beat(packet, pattern_file[(address + b) % 256], 16'(random32()), b == count - 1);
  endfunction

  function automatic logic [127:0] config_command(int tag, int register, bit write, logic [31:0] value);
    logic [127:0] command = '0;
    command[127:120] = TYPE_CONFIG;
    command[119:112] = 8'(tag);
    command[108] = write;
    command[107:104] = 4'(register);
    command[31:0] = value;
    return command;
  endfunction

  function automatic int send_config(int register, bit write, logic [31:0] value, bit drain_timeout = 0);
    int packet = new_host_packet(HOST_CONFIG_PACKET);
    int tag = next_tag;
    next_tag = (next_tag + 1) % 256;
    ack_arrived[tag] = 0;
    host_packets[packet].tag = tag;
    host_packets[packet].register = register;
    host_packets[packet].write = write;
    host_packets[packet].value = value;
    host_packets[packet].drain_timeout = drain_timeout;
    push_beat(packet, config_command(tag, register, write, value), 16'(random32()), 1);
    return tag;
  endfunction

  function automatic int new_bad_packet(int cause, logic [7:0] type_byte);
    int packet = new_host_packet(HOST_BAD_PACKET);
    host_packets[packet].cause = cause;
    host_packets[packet].type_byte = type_byte;
    return packet;
  endfunction

  task automatic wait_ack(int tag, output logic [31:0] value, output bit ok, input real timeout = 30000.0);
    real limit = $realtime + core_ns(timeout);
    int epoch = core_epoch;
    while (!ack_arrived[tag] && $realtime < limit && core_epoch == epoch) @(posedge core_clk);
    ok = ack_arrived[tag] && core_epoch == epoch;
    value = ack_value[tag];
    if (!ok && core_epoch == epoch)
      fail($sformatf("no acknowledgement for tag %0d within %0.0f ns", tag, core_ns(timeout)));
  endtask

  task automatic reg_write(int register, logic [31:0] value);
    logic [31:0] ignored;
    bit ok;
    int tag = send_config(register, 1, value);
    wait_ack(tag, ignored, ok);
  endtask

  task automatic reg_read(int register, output logic [31:0] value);
    bit ok;
    int tag = send_config(register, 0, 32'h0);
    wait_ack(tag, value, ok);
  endtask

  task automatic reg_expect(int register, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] value;
    reg_read(register, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register %0d reads %h, expected %h (mask %h)", what, register, value, expected, mask));
  endtask

  // Accepted host packets take effect in order
  function automatic void queue_template(int t, int repeat_count);
    for (int play = 0; play <= repeat_count; play++) begin
      tx_packet_t packet;
      packet.serial = tx_next_serial++;
      packet.template_id = t;
      packet.number = tx_next_number;
      packet.lanes = ctrl_lanes();
      packet.held = train_mode();
      tx_next_number = (tx_next_number + 1) % 32;
      tx_last_serial = packet.serial;
      tx_expect.push_back(packet);
    end
  endfunction

  // Templates taken while the rings cannot drain wait here until the refusals among them are known
  bit  template_deferring = 0;
  int  deferred_templates [$];
  int  deferred_repeats [$];
  real deferred_commands [$];

  function automatic void template_accepted(int id);
    if (template_deferring) begin
      deferred_templates.push_back(host_packets[id].template_id);
      deferred_repeats.push_back(host_packets[id].repeat_count);
    end else begin
      queue_template(host_packets[id].template_id, host_packets[id].repeat_count);
    end
  endfunction

  // The first count of them entered the rings and the rest were refused
  function automatic void release_deferred(int count);
    for (int i = 0; i < count && i < deferred_templates.size(); i++)
      queue_template(deferred_templates[i], deferred_repeats[i]);
    deferred_templates.delete();
    deferred_repeats.delete();
    deferred_commands.delete();
    template_deferring = 0;
  endfunction

  function automatic void config_accepted(int id);
    ack_expect_t ack;
    int          register = host_packets[id].register;
    logic [31:0] value = host_packets[id].value;
    logic [3:0]  old_lanes = ctrl_lanes();
    bit          old_mode = train_mode();
    logic [31:0] old_pattern = reg_model[REG_TRAIN_PATTERN];
    int          old_drain = int'(reg_model[REG_DRAIN_TIMEOUT][15:0]);
    int          new_drain;
    ack.tag = host_packets[id].tag;
    ack.register = register;
    ack.write = host_packets[id].write;
    ack.timeout = host_packets[id].drain_timeout ? 1 : 0;
    ack.present_time = host_packets[id].present_time;
    ack.accept_time = $realtime;
    ack.last_serial = tx_last_serial;
    ack.drains = !old_mode && !host_packets[id].drain_timeout;

    if (ack.write) begin
      reg_model[register] = (reg_model[register] & ~write_mask(register)) | (value & write_mask(register));
      if (register == REG_CTRL) begin
        if (ctrl_lanes() != old_lanes) begin
          lanes_changing(ctrl_lanes());
          lanes_settle_at = 0;
          lanes_change_tag = host_packets[id].tag;
        end
        if (old_mode && !train_mode()) begin
          if (train_state == TRAIN_PLAYING) stop_playing(ack.tag, 1);
          else cut_leaving_frames();
        end
      end
      // STOP goes before START, so a write with both bits set only stops
      if (register == REG_TRAIN_CMD && value[1] && train_state == TRAIN_PLAYING) begin
        stop_playing(ack.tag, 0);
      end else if (register == REG_TRAIN_CMD && value[0] && !value[1] && train_mode()) begin
        if (train_state == TRAIN_PLAYING) restart_playing($realtime, ack.tag);
        else start_playing($realtime);
      end
      if (register == REG_TRAIN_PATTERN && (value & write_mask(register)) != (old_pattern & write_mask(register))) begin
        pattern_value_t older;
        older.value = old_pattern;
        older.tag = ack.tag;
        older.deadline = 1.0e12;
        pattern_older.push_back(older);
        pattern_changing = 1;
      end
    end

    // The wait of an access that writes DRAIN_TIMEOUT may be bounded by the old or the new value
    new_drain = int'(reg_model[REG_DRAIN_TIMEOUT][15:0]);
    ack.drain_low = old_drain < new_drain ? old_drain : new_drain;
    ack.drain_high = old_drain < new_drain ? new_drain : old_drain;

    ack.mask = 32'hFFFFFFFF;
    case (register)
      REG_ID:        ack.value = revision_id();
      REG_TRAIN_CMD: begin
        ack.value = {16'h0, 4'h0, 4'(train_timeouts), 5'h0, 3'(train_state)};
        ack.mask = trainer_stable() ? 32'h00000F07 : 32'h0;
      end
      REG_EQ_STATE: begin
        ack.value = eq_packed();
        ack.mask = trainer_stable() ? 32'hFFFFFFFF : 32'h0;
      end
      REG_TX_PACKETS, REG_RX_GOOD, REG_RX_BAD, REG_LANE_EVENTS, REG_TX_UNDERFLOW, REG_DROPPED: begin
        ack.value = 0;
        ack.mask = 0;
      end
      default: ack.value = reg_model[register];
    endcase
    ack_expect.push_back(ack);
  endfunction

  function automatic void host_packet_accepted(int id);
    int kind = host_packets[id].kind;
    case (kind)
      HOST_TEMPLATE_PACKET: template_accepted(id);
      HOST_CONFIG_PACKET:   config_accepted(id);
      default: ;
    endcase
    host_packets.delete(id);
  endfunction

  function automatic void host_beat_taken();
    host_beat_t beat = host_queue.pop_front();
    int id = beat.packet;
    if ($realtime >= trace_from && $realtime <= trace_to)
      note($sformatf("host beat %h keep %h last %b (packet %0d)", beat.data, beat.keep, beat.last, id));
    if (template_deferring && host_packets[id].kind == HOST_TEMPLATE_PACKET && host_packets[id].beats_taken == 0)
      deferred_commands.push_back($realtime);
    if (host_packets[id].kind == HOST_BAD_PACKET && host_packets[id].beats_taken == 0) begin
      host_error_t expected;
      expected.cause = host_packets[id].cause;
      expected.type_byte = host_packets[id].type_byte;
      host_error_expect.push_back(expected);
    end
    // Pattern beats are written as they come; a 256th beat without tlast is not
    if ((host_packets[id].kind == HOST_PATTERN_PACKET || host_packets[id].type_byte == TYPE_PATTERN)
        && host_packets[id].beats_taken > 0
        && (host_packets[id].beats_taken < 256 || (host_packets[id].beats_taken == 256 && beat.last)))
      pattern_model[(host_packets[id].pattern_address + host_packets[id].beats_taken - 1) % 256] = beat.data;
    host_packets[id].beats_taken++;
    host_head_loaded = 0;
    if (beat.last && host_packets[id].kind == HOST_CONFIG_PACKET) config_taken = 1;
    if (beat.last) host_packet_accepted(id);
  endfunction

  function automatic void host_beat_lost();
    host_packets[host_queue[0].packet].beats_taken++;
    host_abort_partial();
  endfunction

  // A core reset ends the host packet in progress; the rest of its beats are dropped
  function automatic void host_abort_partial();
    int id;
    if (host_queue.size() == 0) return;
    id = host_queue[0].packet;
    if (host_packets[id].beats_taken == 0) return;
    while (host_queue.size() != 0 && host_queue[0].packet == id) void'(host_queue.pop_front());
    host_packets.delete(id);
    host_head_loaded = 0;
  endfunction

  // A beat taken at the first two edges after core_rst_n falls is cleared with the rest, so its packet is
  // given up. A beat that the design takes later in the reset is flagged by the status monitor and
  // presented again, so that one fault does not also misalign every later packet.
  function automatic bit port_in_reset();
    if (!core_rst_n) return $realtime > reset_fall[0] + 2.0 * core_period + 0.001;
    return released_once[0] && $realtime < reset_rise[0] + 6.0 * core_period + 0.001;
  endfunction

  // A configuration packet is held at least until the edge after it was taken, and the port stays closed
  // while it is held
  always @(posedge core_clk) begin : host_driver
    if (config_taken && core_rst_n && !port_in_reset() && s_axis_tready !== 1'b0)
      fail("s_axis_tready high at the edge after a configuration packet was taken");
    config_taken = 0;
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1 && !port_in_reset()) begin
      if (core_rst_n) host_beat_taken();
      else host_beat_lost();
    end
    if (host_queue.size() != 0 && !host_head_loaded) begin
      host_head_loaded = 1;
      host_gap_left = host_queue[0].gap;
    end
    if (host_queue.size() == 0) begin
      s_axis_tvalid <= 0;
    end else if (host_gap_left > 0) begin
      host_gap_left--;
      s_axis_tvalid <= 0;
    end else begin
      s_axis_tvalid <= 1;
      s_axis_tdata <= host_queue[0].data;
      s_axis_tkeep <= host_queue[0].keep;
      s_axis_tlast <= host_queue[0].last;
      if (host_packets[host_queue[0].packet].present_time < 0.0)
        host_packets[host_queue[0].packet].present_time = $realtime + core_period;
    end
  end

  // ---------------------------------------------------------------
  // Status records

  function automatic bit ready_steady();
    return ready_mode == READY_HIGH && $realtime - ready_high_since > core_ns(200.0);
  endfunction

  function automatic bit frame_may_lose(int index);
    real first = rx_expect[index].first_start;
    if (rx_expect[index].may_lose) return 1;
    for (int d = 0; d < disturbance_from.size(); d++)
      if (first <= disturbance_until[d] && rx_expect[index].last_end + disturbance_margin[d] >= disturbance_from[d])
        return 1;
    return 0;
  endfunction

  function automatic logic [63:0] expected_report(int index);
    logic [63:0] report;
    if (rx_expect[index].error_case >= 0) begin
      report = error_cases[rx_expect[index].error_case][255:192];
      report[59:55] = 5'(rx_expect[index].number);
    end else begin
      report = clean_report(rx_expect[index].template_id, rx_expect[index].number);
    end
    return report;
  endfunction

  function automatic void check_dropped(logic [15:0] dropped, string what);
    dropped_seen += int'(dropped);
    if (dropped != 0 && !drops_expected) fail($sformatf("%s carries %0d dropped records", what, dropped));
  endfunction

  function automatic void rx_reported(int serial, bit good);
    if (rx_frame_good.exists(serial)) rx_frame_good[serial] = good;
  endfunction

  function automatic void take_report(logic [63:0] record);
    int skip = drops_expected ? int'(record[15:0]) : 0;
    check_dropped(record[15:0], "receive report");
    reports_seen++;
    if (record[35] && record[34]) rx_good_seen++;
    else rx_bad_seen++;

    // The dropped count says how many reports were lost just before this one
    while (skip > 0 && rx_expect.size() != 0) begin
      skip--;
      void'(rx_expect.pop_front());
    end
    while (rx_expect.size() != 0) begin
      logic [63:0] expected = expected_report(0);
      if (record[63:16] == expected[63:16]) begin
        rx_reported(rx_expect[0].serial, record[35] && record[34]);
        void'(rx_expect.pop_front());
        return;
      end
      if (frame_may_lose(0)) begin
        void'(rx_expect.pop_front());
      end else begin
        fail($sformatf("receive report %h, expected %h (frame %0d, template %0d)", record, expected,
                       rx_expect[0].serial, rx_expect[0].template_id));
        for (int i = 1; i < rx_expect.size() && i < 32; i++) begin
          expected = expected_report(i);
          if (record[63:16] == expected[63:16]) begin
            for (int j = 0; j <= i; j++) void'(rx_expect.pop_front());
            return;
          end
        end
        return;
      end
    end
    fail($sformatf("receive report %h with no frame sent", record));
  endfunction

  function automatic void add_lane_rule(real opens, real closes, int cause, logic [3:0] lanes, bit subset,
                                        int overflow_rule, bit required, int extra_causes,
                                        logic [3:0] extra_lanes, string what);
    lane_rule_t rule;
    rule.opens = opens;
    rule.closes = closes;
    rule.cause = cause;
    rule.lanes = lanes;
    rule.subset = subset;
    rule.overflow_rule = overflow_rule;
    rule.required = required;
    rule.seen = 0;
    rule.extra_causes = extra_causes;
    rule.extra_lanes = extra_lanes;
    rule.what = what;
    lane_rules.push_back(rule);
  endfunction

  function automatic void check_lane_rules(bit all);
    for (int i = 0; i < lane_rules.size(); i++)
      if (lane_rules[i].required && !lane_rules[i].seen
          && (all || $realtime > lane_rules[i].closes + core_ns(10.0))) begin
        fail($sformatf("no lane event for %s (cause %0d, lanes %b) between %0.1f and %0.1f ns",
                       lane_rules[i].what, lane_rules[i].cause, lane_rules[i].lanes,
                       lane_rules[i].opens, lane_rules[i].closes));
        lane_rules[i].seen = 1;
      end
  endfunction

  function automatic void take_lane_event(logic [63:0] record);
    int         cause = int'(record[59:56]);
    logic [3:0] lanes = record[55:52];
    logic [3:0] overflow = record[51:48];
    real        now = $realtime;
    check_dropped(record[15:0], "lane event");
    lane_events_seen++;
    last_event_lanes = lanes;
    note($sformatf("lane event cause %0d lanes %b overflow %b", cause, lanes, overflow));
    for (int i = 0; i < lane_rules.size(); i++) begin
      bit lanes_ok;
      bit overflow_ok;
      lanes_ok = lane_rules[i].subset ? (lanes != 0 && (lanes & ~lane_rules[i].lanes) == 0)
                                      : lanes == lane_rules[i].lanes;
      overflow_ok = lane_rules[i].overflow_rule == 2
                 || (lane_rules[i].overflow_rule == 1 ? overflow == lanes : overflow == 0);
      if (lane_rules[i].required && !lane_rules[i].seen && now >= lane_rules[i].opens && now <= lane_rules[i].closes
          && cause == lane_rules[i].cause && lanes_ok && overflow_ok) begin
        lane_rules[i].seen = 1;
        return;
      end
    end
    for (int i = 0; i < lane_rules.size(); i++)
      if (now >= lane_rules[i].opens && now <= lane_rules[i].closes && cause >= 1 && cause <= 3
          && lane_rules[i].extra_causes[cause] && lanes != 0 && (lanes & ~lane_rules[i].extra_lanes) == 0
          && (overflow & ~lanes) == 0 && (cause == CAUSE_DOWN || overflow == 0))
        return;
    fail($sformatf("unexpected lane event %h", record));
    for (int i = 0; i < lane_rules.size(); i++)
      if (now >= lane_rules[i].opens && now <= lane_rules[i].closes)
        note($sformatf("  open rule: %s, cause %0d lanes %b, from %0.1f to %0.1f ns", lane_rules[i].what,
                       lane_rules[i].cause, lane_rules[i].lanes, lane_rules[i].opens, lane_rules[i].closes));
  endfunction

  // The timeout that brings the count to MAX_TIMEOUTS is reported as failed alone
  function automatic void take_training_event(logic [63:0] record);
    int          code = int'(record[59:56]);
    int          count = int'(record[51:48]);
    logic [31:0] eq = record[31:0];
    real         now = $realtime;
    real         earliest = timer_low + (feedback_timeout() - 2) * core_period;
    real         latest = timer_high + (feedback_timeout() + TIMER_SLACK_CYCLES) * core_period;
    if (code == EVENT_TIMEOUT || code == EVENT_FAILED) begin
      timer_event(code, count, eq, record, earliest, latest);
      return;
    end
    if (train_expect.size() == 0) begin
      fail($sformatf("unexpected training event %h", record));
      return;
    end
    if (code != train_expect[0].event_code || count != train_expect[0].timeouts % 16 || eq != train_expect[0].eq)
      fail($sformatf("training event %h, expected event %0d count %0d settings %h", record,
                     train_expect[0].event_code, train_expect[0].timeouts, train_expect[0].eq));
    if (code == EVENT_STOPPED) stop_applied(now);
    void'(train_expect.pop_front());
  endfunction

  function automatic void timer_event(int code, int count, logic [31:0] eq, logic [63:0] record, real earliest,
                                           real latest);
    real now = $realtime;
    bit  last = train_timeouts + 1 >= max_timeouts();
    if (train_state != TRAIN_PLAYING) fail($sformatf("trainer event %h while not waiting", record));
    else if (now < earliest || (ready_steady() && now > latest))
      fail($sformatf("trainer event %h at %0.1f ns, expected between %0.1f and %0.1f ns", record, now, earliest, latest));
    if (code == EVENT_TIMEOUT && last) fail($sformatf("timeout event %h where failed was due", record));
    if (code == EVENT_FAILED && !last) fail($sformatf("failed event %h after %0d timeouts of %0d", record,
                                                      train_timeouts + 1, max_timeouts()));
    train_timeouts++;
    if (count != train_timeouts % 16) fail($sformatf("trainer event %h: count %0d, expected %0d", record, count,
                                                     train_timeouts));
    if (eq != eq_packed()) fail($sformatf("trainer event %h: settings %h, expected %h", record, eq, eq_packed()));
    timer_low = now - TIMER_SLACK_CYCLES * core_period;
    timer_high = now;
    if (code == EVENT_FAILED) begin
      train_state = TRAIN_FAILED;
      train_ended(now, 0);
    end
  endfunction

  // A template that may be refused for want of room gives a host error of cause 4 without a listed packet
  int  host_errors_seen = 0;
  int  refusals_open = 0;
  int  refusals_seen = 0;
  int  unexpected_refusals = 0;
  real first_refusal = -1.0;

  function automatic void take_host_error(logic [63:0] record);
    check_dropped(record[15:0], "host error");
    host_errors_seen++;
    if (int'(record[59:56]) == HOST_NO_ROOM) begin
      refusals_seen++;
      if (first_refusal < 0.0) first_refusal = $realtime;
    end
    if (refusals_open > 0 && int'(record[59:56]) == HOST_NO_ROOM
        && (host_error_expect.size() == 0 || host_error_expect[0].cause != HOST_NO_ROOM)) begin
      refusals_open--;
      if (record[55:48] != TYPE_TEMPLATE) fail($sformatf("host error %h for a refused template, type byte %h", record,
                                                         record[55:48]));
      return;
    end
    if (host_error_expect.size() == 0 && int'(record[59:56]) == HOST_NO_ROOM) begin
      fail($sformatf("unexpected host error record %h: a template refused while the rings had room", record));
      unexpected_refusals++;
      return;
    end
    if (host_error_expect.size() == 0) begin
      fail($sformatf("unexpected host error record %h", record));
      return;
    end
    if (int'(record[59:56]) != host_error_expect[0].cause || record[55:48] != host_error_expect[0].type_byte)
      fail($sformatf("host error %h, expected cause %0d type %h", record, host_error_expect[0].cause,
                     host_error_expect[0].type_byte));
    void'(host_error_expect.pop_front());
  endfunction

  // From revision 3 on a held packet's wait is one count from the edge at which s_axis took it, and
  // a timed-out acknowledgement leaves within DRAIN_TIMEOUT + 16 core cycles of that edge
  localparam int TIMEOUT_ACK_CYCLES = 16;

  function automatic void check_timed_out_ack(ack_expect_t expected, real now);
    real waited = (now - expected.accept_time) / core_period;
    note($sformatf("acknowledgement of tag %0d with the timeout bit %0.1f core cycles after the packet was taken",
                   expected.tag, waited));
    if (!ready_steady()) return;
    if (waited < expected.drain_low - 0.01)
      fail($sformatf("timed-out acknowledgement of tag %0d %0.1f core cycles after its take, before DRAIN_TIMEOUT (%0d)",
                     expected.tag, waited, expected.drain_low));
    if (waited > expected.drain_high + TIMEOUT_ACK_CYCLES + 0.01)
      fail($sformatf("timed-out acknowledgement of tag %0d %0.1f core cycles after its take, DRAIN_TIMEOUT + %0d is %0d",
                     expected.tag, waited, TIMEOUT_ACK_CYCLES, expected.drain_high + TIMEOUT_ACK_CYCLES));
  endfunction

  function automatic void take_ack(logic [63:0] record);
    ack_expect_t expected;
    real         now = $realtime;
    real         base;
    real         waited;
    real         limit;
    if (ack_expect.size() == 0) begin
      fail($sformatf("unexpected acknowledgement %h", record));
      return;
    end
    expected = ack_expect.pop_front();
    if (int'(record[59:52]) != expected.tag || int'(record[51:48]) != expected.register
        || record[47] != expected.write || int'(record[46]) != expected.timeout
        || (record[31:0] & expected.mask) != (expected.value & expected.mask))
      fail($sformatf("acknowledgement %h, expected tag %0d register %0d write %0d timeout %0d value %h mask %h",
                     record, expected.tag, expected.register, expected.write, expected.timeout,
                     expected.value, expected.mask));
    ack_value[expected.tag] = record[31:0];
    ack_arrived[expected.tag] = 1;
    if (expected.tag == restart_tag) begin
      eq_deadline = now + RESPONSE_NS;
      restart_tag = -1;
    end
    foreach (pattern_older[i])
      if (pattern_older[i].tag == expected.tag && pattern_older[i].deadline > 1.0e11)
        pattern_older[i].deadline = now + PATTERN_NS;
    if (expected.tag == train_stop_tag) stop_applied(now);
    if (expected.tag == lanes_change_tag) begin
      if (tx_running) lanes_settle_at = now + 4 * tx_period;
      else lanes_settle_return = tx_returns + 1;
      lanes_change_tag = -1;
    end

    // Bounded response: the acknowledgement follows the drain of the packets ahead
    if (expected.timeout != 0) begin
      waited = now - expected.present_time;
      limit = expected.drain_high * core_period;
      if (waited < expected.drain_low * core_period - 2 * core_period
          || waited > limit + (ACK_CYCLES + DRAIN_CYCLES) * core_period)
        fail($sformatf("drain timeout acknowledged %0.1f ns after the packet, DRAIN_TIMEOUT is %0.1f ns",
                       waited, limit));
      if (revision >= 3) check_timed_out_ack(expected, now);
      return;
    end
    base = expected.present_time;
    if (expected.drains && expected.last_serial >= 0) begin
      if (!tx_end_time.exists(expected.last_serial)) base = now;
      else if (tx_end_time[expected.last_serial] > base) base = tx_end_time[expected.last_serial];
    end
    if (ready_steady() && now - base > ACK_CYCLES * core_period)
      fail($sformatf("acknowledgement of tag %0d came %0.1f ns after its packet could be applied",
                     expected.tag, now - base));
    if (expected.drains) begin
      drain_check_t check;
      check.due = now + 3 * tx_period;
      check.last_serial = expected.last_serial;
      check.tag = expected.tag;
      check.epoch = core_epoch;
      drain_checks.push_back(check);
    end
  endfunction

  function automatic void take_record(logic [63:0] record, logic last);
    if ($realtime >= trace_from && $realtime <= trace_to)
      note($sformatf("status record %h, %0d frames waiting, %0d with the device", record, rx_expect.size(),
                     device_frames.size()));
    if (last !== 1'b1) fail($sformatf("status record %h without m_axis_tlast", record));
    case (int'(record[63:60]))
      RECORD_ACK:      take_ack(record);
      RECORD_REPORT:   take_report(record);
      RECORD_LANE:     take_lane_event(record);
      RECORD_TRAINING: take_training_event(record);
      RECORD_HOST:     take_host_error(record);
      default:         fail($sformatf("status record of unknown type %h", record));
    endcase
  endfunction

  // A trainer wait must end in a reported timeout
  function automatic void timer_watch();
    real latest;
    if (train_state != TRAIN_PLAYING || !ready_steady()) return;
    latest = timer_high + (feedback_timeout() + TIMER_SLACK_CYCLES + 8) * core_period;
    if ($realtime > latest) begin
      fail("trainer wait ended without a timeout or failed event");
      timer_high = $realtime;
      timer_low = $realtime;
    end
  endfunction

  // A frame sent long ago must have its report
  function automatic void stale_watch();
    if (!stale_check || !ready_steady()) return;
    while (rx_expect.size() != 0 && rx_expect[0].last_end + stale_ns < $realtime) begin
      if (!frame_may_lose(0))
        fail($sformatf("no receive report for frame %0d (template %0d, number %0d) sent at %0.1f ns",
                       rx_expect[0].serial, rx_expect[0].template_id, rx_expect[0].number, rx_expect[0].first_start));
      void'(rx_expect.pop_front());
    end
  endfunction

  // Counting core_clk edges after the pin falls, the handshake flops clear at the second and the other
  // flops at the third; after it rises, the other flops run from the fifth and the handshake flops from
  // the sixth. A port may therefore move a beat at the first two edges after the fall, and no other
  // edge until the seventh after the rise.
  always @(posedge core_clk) begin : status_monitor
    bit blocked;
    if (core_rst_n) begin
      core_edges++;
      core_edges_low = 0;
    end else begin
      core_edges = 0;
      core_edges_low++;
    end
    edges_after_rise[0] = core_edges;

    blocked = core_rst_n ? core_edges <= 6 : core_edges_low >= 3;
    if (blocked && released_once[0]) begin
      if (s_axis_tready !== 1'b0)
        fail($sformatf("s_axis_tready is %b %s (core_rst_n fell at %0.3f ns, rose at %0.3f ns)", s_axis_tready,
                       core_rst_n ? $sformatf("at edge %0d after core_rst_n rose", core_edges) : "while core_rst_n is low",
                       reset_fall[0], reset_rise[0]));
      if (m_axis_tvalid !== 1'b0)
        fail($sformatf("m_axis_tvalid is %b %s (core_rst_n fell at %0.3f ns, rose at %0.3f ns)", m_axis_tvalid,
                       core_rst_n ? $sformatf("at edge %0d after core_rst_n rose", core_edges) : "while core_rst_n is low",
                       reset_fall[0], reset_rise[0]));
    end

    // Nothing unknown once the core has left reset
    if (core_rst_n && released_once[0] && core_edges > 6) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid}))
        fail($sformatf("unknown control output: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      if ($isunknown(scan_out)) fail($sformatf("unknown scan output %b", scan_out));
      if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tdata, m_axis_tlast})) fail("unknown status record");
    end

    // A record offered and not taken stays, unchanged
    if (last_valid && !last_ready && core_rst_n && core_edges > 1) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before the record was taken");
      else if (m_axis_tdata !== last_data || m_axis_tlast !== last_tlast)
        fail($sformatf("status record changed from %h to %h while waiting", last_data, m_axis_tdata));
    end
    // A record taken just after the pin falls belongs to the state that the reset clears
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && core_rst_n) take_record(m_axis_tdata, m_axis_tlast);
    last_valid = m_axis_tvalid === 1'b1;
    last_ready = m_axis_tready === 1'b1;
    last_data = m_axis_tdata;
    last_tlast = m_axis_tlast;

    case (ready_mode)
      READY_HIGH: m_axis_tready <= 1;
      READY_LOW:  m_axis_tready <= 0;
      default:    m_axis_tready <= random_below(100) < ready_duty;
    endcase

    timer_watch();
    if (core_edges % 256 == 0) stale_watch();
  end

  task automatic set_ready(int mode, int duty = 100);
    if (mode == READY_HIGH && ready_mode != READY_HIGH) ready_high_since = $realtime;
    ready_mode = mode;
    ready_duty = duty;
  endtask

  // ---------------------------------------------------------------
  // Transmit lane monitor

  function automatic int oldest_open_serial();
    int oldest = tx_next_serial;
    if (tx_expect.size() != 0) oldest = tx_expect[0].serial;
    if (tx_mode == TX_PACKET && !tx_current_old && tx_current.serial < oldest) oldest = tx_current.serial;
    return oldest;
  endfunction

  // While a change of TX_LANE_EN travels to the transmit side, a lane may show either setting. A change
  // acknowledged while tx_clk is stopped must be on the lanes from the fourth rising edge after the
  // clock returns, and the monitor judges the word launched there at the fifth.
  localparam int RETURN_ENABLE_EDGE = 4;

  function automatic void lanes_changing(logic [3:0] lanes);
    if (!tx_lanes_changing) begin
      tx_may_on = tx_enable_now;
      tx_may_off = ~tx_enable_now;
    end
    tx_enable_now = lanes;
    tx_may_on |= lanes;
    tx_may_off |= ~lanes;
    tx_lanes_changing = 1;
    enable_flagged = 0;
  endfunction

  function automatic void lanes_settled();
    tx_may_on = tx_enable_now;
    tx_may_off = ~tx_enable_now;
    tx_lanes_changing = 0;
    lanes_settle_at = 0;
    lanes_settle_return = -1;
    enable_flagged = 0;
  endfunction

  function automatic void unsync_lanes();
    for (int lane = 0; lane < 4; lane++) lane_synced[lane] = 0;
  endfunction

  function automatic void tx_abort();
    tx_mode = TX_IDLE;
    unsync_lanes();
  endfunction

  function automatic string lane_words(logic [31:0] words [4]);
    return $sformatf("%h %h %h %h", words[0], words[1], words[2], words[3]);
  endfunction

  function automatic void tx_packet_done(real launched);
    tx_mode = TX_IDLE;
    for (int lane = 0; lane < 4; lane++) begin
      lane_synced[lane] = tx_current.lanes[lane];
      lane_state[lane] = key_state[lane][t_words(tx_current.template_id) - 1];
    end
    if (tx_current_old) return;
    tx_end_time[tx_current.serial] = launched;
    tx_packets_seen++;
    if (loopback && tx_current.lanes == 4'hF)
      void'(device_push(0, tx_current.template_id, tx_current.number, -1, launched + tx_period));
  endfunction

  function automatic void tx_start_packet(logic [31:0] words [4], logic [3:0] starts, real launched);
    int         number = -1;
    int         found = -1;
    tx_packet_t packet;
    for (int lane = 0; lane < 4; lane++)
      if (starts[lane]) begin
        if (number < 0) number = int'(words[lane][4:0]);
        else if (int'(words[lane][4:0]) != number) fail($sformatf("START markers disagree: %s", lane_words(words)));
      end

    // Packets of the epoch before a core reset may still leave just after it
    tx_current_old = 0;
    if ($realtime < tx_old_until && tx_old.size() != 0 && tx_old[0].number == number) begin
      packet = tx_old.pop_front();
      tx_current_old = 1;
    end else if (tx_expect.size() != 0 && tx_expect[0].number == number) begin
      packet = tx_expect.pop_front();
    end else begin
      for (int i = 1; i < tx_expect.size() && i < 32; i++)
        if (tx_expect[i].number == number) begin
          found = i;
          break;
        end
      if (found < 0) begin
        fail($sformatf("START number %0d, no such packet expected (%0d waiting, next %0d): %s", number,
                       tx_expect.size(), tx_expect.size() != 0 ? tx_expect[0].number : -1, lane_words(words)));
        tx_abort();
        return;
      end
      if (!tx_skip_allowed)
        fail($sformatf("START number %0d, expected %0d: %0d packets missing", number, tx_expect[0].number, found));
      for (int i = 0; i < found; i++) begin
        packet = tx_expect.pop_front();
        tx_end_time[packet.serial] = launched;
      end
      packet = tx_expect.pop_front();
    end
    tx_skip_allowed = tx_relaxed;
    tx_starts++;

    if (starts != packet.lanes)
      fail($sformatf("packet %0d starts on lanes %b, TX_LANE_EN gives %b", number, starts, packet.lanes));
    if (packet.held && train_mode() && !tx_current_old)
      fail($sformatf("packet %0d sent while TRAIN_MODE is 1", number));
    tx_current = packet;
    tx_mode = TX_PACKET;
    tx_word = 1;
    if (measuring) measure_beats++;
  endfunction

  function automatic void tx_packet_beat(logic [31:0] words [4], logic [3:0] zero, logic [3:0] filler,
                                         bit relaxed, real launched);
    logic [3:0]  wrong = 0;
    logic [31:0] expected [4];
    for (int lane = 0; lane < 4; lane++) begin
      expected[lane] = tx_current.lanes[lane]
                     ? packet_word(tx_current.template_id, tx_current.number, tx_word, lane) : 32'h0;
      wrong[lane] = words[lane] !== expected[lane];
    end
    if (wrong != 0) begin
      if ((relaxed || tx_current_old) && ((zero | filler) & wrong) == wrong) begin
        if (!tx_current_old) tx_end_time[tx_current.serial] = launched;
        tx_abort();
        return;
      end
      fail($sformatf("packet %0d (template %0d) beat %0d: seen %s, expected %s", tx_current.number,
                     tx_current.template_id, tx_word, lane_words(words), lane_words(expected)));
      tx_end_time[tx_current.serial] = launched;
      tx_abort();
      return;
    end
    if (measuring) measure_beats++;
    tx_word++;
    if (tx_word == t_words(tx_current.template_id)) tx_packet_done(launched);
  endfunction

  function automatic void tx_start_training(logic [31:0] words [4], logic [3:0] trains, real launched);
    int number = -1;
    for (int lane = 0; lane < 4; lane++)
      if (trains[lane]) begin
        if (number < 0) number = int'(words[lane][4:0]);
        else if (int'(words[lane][4:0]) != number) fail($sformatf("TRAIN markers disagree: %s", lane_words(words)));
      end
    if ((trains & ~tx_may_on) != 4'h0 || (~trains & ~tx_may_off) != 4'h0)
      fail($sformatf("TRAIN marker on lanes %b, TX_LANE_EN %b (may be on %b, off %b)", trains, tx_enable_now,
                     tx_may_on, tx_may_off));
    if (train_state != TRAIN_PLAYING && launched > train_stop_time) begin
      train_markers_left--;
      if (train_markers_left < 0 || launched > train_stop_time + train_drain_ns)
        fail($sformatf("training frame %0d starts after the trainer stopped", number));
    end
    if (train_frame_number >= 0 && number != (train_frame_number + 1) % 32)
      fail($sformatf("training frame number %0d after %0d", number, train_frame_number));
    train_frame_number = number;
    // A frame takes BASE and LENGTH of one moment. Every value that a write replaced stays a candidate,
    // oldest first, until the bound after the acknowledgement of the write that replaced it.
    while (pattern_older.size() != 0 && launched > pattern_older[0].deadline) void'(pattern_older.pop_front());
    pattern_changing = pattern_older.size() != 0;
    frame_base.delete();
    frame_length.delete();
    frame_viable.delete();
    for (int c = 0; c <= pattern_older.size(); c++) begin
      logic [31:0] value = c < pattern_older.size() ? pattern_older[c].value : reg_model[REG_TRAIN_PATTERN];
      frame_base.push_back(int'(value[7:0]));
      frame_length.push_back(int'(value[15:8]) + 1);
      frame_viable.push_back(1);
    end
    frame_during_change = pattern_changing;
    frame_marker_time = launched;
    tx_mode = TX_TRAIN;
    tx_word = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_state[lane] = lane_seed(lane);
      lane_synced[lane] = trains[lane];
    end
  endfunction

  // An adapted word that never came: report once, then follow the trainer
  function automatic void response_late();
    bit changes = 0;
    for (int lane = 0; lane < 4; lane++) if (eq_next[lane] != eq_current[lane]) changes = 1;
    eq_pending = 0;
    if (!changes) return;
    if (!response_late_flagged)
      fail(eq_from_start ? $sformatf("no word with EQ_INIT %0.1f ns after the acknowledgement of START", RESPONSE_NS)
                         : $sformatf("no adapted word %0.1f ns after the feedback", RESPONSE_NS));
    response_late_flagged = 1;
    if (!eq_from_start) response_worst = $realtime - eq_arrival;
    for (int lane = 0; lane < 4; lane++) eq_current[lane] = eq_next[lane];
  endfunction

  // Returns 0 where the beat is no training word and the frame may end there
  function automatic bit tx_training_beat(logic [31:0] words [4], logic [3:0] zero, logic [3:0] filler,
                                          bit relaxed, real launched);
    logic [3:0] on = tx_may_on;
    bit         pattern_ok = 0;
    bit         old_ok = 1;
    bit         new_ok = 1;
    bit         match [$];
    int         address = (frame_base[frame_base.size() - 1] + tx_word) % 256;
    for (int c = 0; c < frame_base.size(); c++) begin
      int at = (frame_base[c] + tx_word) % 256;
      match.push_back(frame_viable[c] && tx_word < frame_length[c]);
      for (int lane = 0; lane < 4; lane++)
        if (on[lane] && !(zero[lane] && tx_may_off[lane]) && words[lane][23:0] !== pattern_model[at][32 * lane +: 24])
          match[c] = 0;
      if (match[c]) pattern_ok = 1;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (!on[lane] || (zero[lane] && tx_may_off[lane])) continue;
      if (words[lane][31:24] !== eq_current[lane]) old_ok = 0;
      if (!eq_pending || words[lane][31:24] !== eq_next[lane]) new_ok = 0;
    end
    if (filler != 0) begin
      if (!relaxed) fail($sformatf("underflow filler in training frame %0d word %0d", train_frame_number, tx_word));
      tx_abort();
      return 1;
    end
    if (!pattern_ok) begin
      if (train_frame_may_end()) begin
        train_frame_ended();
        return 0;
      end
      if (relaxed || (train_cut_allowed && train_state != TRAIN_PLAYING)) begin
        tx_mode = TX_IDLE;
        return 0;
      end
      fail($sformatf("training frame %0d word %0d (address %0d): seen %s, pattern %h", train_frame_number,
                     tx_word, address, lane_words(words), pattern_model[address]));
      tx_abort();
      return 1;
    end

    // Adapted settings appear on every lane in the same beat, within the response bound
    if (new_ok && !old_ok) begin
      real response = launched - eq_arrival;
      if (eq_from_start) begin
        if (response < 0.0) fail($sformatf("EQ_INIT on the lanes %0.3f ns before the START was taken", -response));
        if (launched > eq_deadline)
          fail($sformatf("EQ_INIT left %0.3f ns after the acknowledgement of START", launched - eq_deadline + RESPONSE_NS));
        if (eq_deadline < 1.0e11 && launched - eq_deadline + RESPONSE_NS > restart_lag_worst)
          restart_lag_worst = launched - eq_deadline + RESPONSE_NS;
        restart_changes++;
      end else begin
        response_count++;
        if (response > response_worst) response_worst = response;
        if (response < 0.0) fail($sformatf("settings adapted %0.3f ns before the feedback arrived", -response));
        if (response > RESPONSE_NS) fail($sformatf("adapted word left %0.3f ns after the feedback", response));
      end
      for (int lane = 0; lane < 4; lane++) eq_current[lane] = eq_next[lane];
      eq_pending = 0;
    end else if (!old_ok) begin
      fail($sformatf("training word %0d settings: seen %s, expected %h%s", tx_word, lane_words(words),
                     eq_packed(), eq_pending ? " or the adapted ones" : ""));
    end else if (eq_pending && launched > eq_deadline) begin
      response_late();
    end
    frame_viable = match;
    tx_word++;
    foreach (frame_viable[c]) if (frame_viable[c] && tx_word != frame_length[c]) return 1;
    train_frame_ended();
    return 1;
  endfunction

  // Where the two lengths differ the frame may end at the shorter one, which the next beat tells
  function automatic bit train_frame_may_end();
    foreach (frame_viable[c]) if (frame_viable[c] && tx_word == frame_length[c]) return 1;
    return 0;
  endfunction

  function automatic void train_frame_ended();
    int first = -1;
    int last = -1;
    foreach (frame_viable[c])
      if (frame_viable[c] && tx_word == frame_length[c]) begin
        if (first < 0) first = c;
        last = c;
      end
    tx_mode = TX_IDLE;
    if (!frame_during_change || first < 0) return;
    if (last < frame_base.size() - 1 && last < pattern_older.size() && pattern_older[last].deadline < 1.0e11) begin
      if (frame_marker_time - (pattern_older[last].deadline - PATTERN_NS) > pattern_lag_worst)
        pattern_lag_worst = frame_marker_time - (pattern_older[last].deadline - PATTERN_NS);
    end

    // Once a frame has a value, no later frame may have an older one
    repeat (first) if (pattern_older.size() != 0) void'(pattern_older.pop_front());
    pattern_changing = pattern_older.size() != 0;
  endfunction

  function automatic void tx_idle_beat(logic [31:0] words [4], logic [3:0] zero, logic [3:0] filler, bit relaxed);
    logic [3:0] may_on = tx_may_on;
    logic [3:0] may_off = tx_may_off;

    // After a restart of the transmit FIFO an idle beat that comes before any marker is ALIGN on every lane
    if (align_due && filler == 0) begin
      bit aligned = 1;
      for (int lane = 0; lane < 4; lane++) if (!zero[lane] && words[lane] !== marker(ALIGN_CODE, 0)) aligned = 0;
      if (!aligned) fail($sformatf("first idle beat after a restart is %s, not ALIGN", lane_words(words)));
      align_due = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      logic [31:0] key;
      logic [31:0] expected;
      logic [30:0] state;
      // A lane at the wrong setting is reported once for each setting, so that it hides no later check
      if (zero[lane]) begin
        if (!may_off[lane] && !relaxed && !enable_flagged[lane]) begin
          fail($sformatf("lane %0d sends zero while enabled", lane));
          enable_flagged[lane] = 1;
        end
        lane_synced[lane] = 0;
        continue;
      end
      if (!may_on[lane] && !relaxed) begin
        if (!enable_flagged[lane]) fail($sformatf("lane %0d sends %h while TX_LANE_EN clears it", lane, words[lane]));
        enable_flagged[lane] = 1;
        continue;
      end
      if (filler[lane]) continue;
      if (lane_synced[lane]) begin
        state = lane_state[lane];
        key = scramble_next(state);
        lane_state[lane] = state;
        expected = key;
        if (is_any_marker(key)) begin
          expected = marker(ALIGN_CODE, 0);
          lane_state[lane] = lane_seed(lane);
        end
        if (words[lane] !== expected) begin
          fail($sformatf("lane %0d idle word %h, expected %h", lane, words[lane], expected));
          lane_synced[lane] = 0;
        end
      end else if (words[lane] === marker(ALIGN_CODE, 0)) begin
        lane_state[lane] = lane_seed(lane);
        lane_synced[lane] = 1;
      end else if (is_any_marker(words[lane])) begin
        fail($sformatf("lane %0d shows marker %h outside a frame", lane, words[lane]));
      end else if (!scrambled_idle_shape(words[lane])) begin
        if (!relaxed) fail($sformatf("lane %0d word %h is not a scrambled idle word", lane, words[lane]));
      end else begin
        lane_state[lane] = state_after(words[lane]);
        lane_synced[lane] = 1;
      end
    end
    if (filler != 0 && !relaxed) begin
      if ((filler | zero) != 4'hF) fail($sformatf("filler on some lanes only: %s", lane_words(words)));
      fillers_seen++;
      if (train_state == TRAIN_PLAYING) fail("underflow filler while the trainer plays");
    end

    // Playing frames follow one another with no idle beat, once the idle words queued before have left
    if (filler == 0 && !relaxed && !train_may_stop()
        && $realtime > train_play_since + (effective_level(reg_model[REG_IDLE_LEVEL][5:0]) + 8) * tx_period + stop_drain_ns) begin
      if (!idle_while_playing_flagged) fail("idle word while the trainer plays");
      idle_while_playing_flagged = 1;
    end
  endfunction

  function automatic void tx_check_beat(logic [31:0] words [4], real launched);
    logic [3:0] zero;
    logic [3:0] filler;
    logic [3:0] starts;
    logic [3:0] trains;
    bit         relaxed;
    if ($isunknown({words[0], words[1], words[2], words[3]})) begin
      if (tx_rst_n && released_once[1] && edges_after_rise[1] > 3)
        fail($sformatf("unknown transmit lane word: %s", lane_words(words)));
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      zero[lane] = words[lane] == 32'h0;
      filler[lane] = words[lane] == FILLER;
      starts[lane] = is_marker(words[lane], START_CODE);
      trains[lane] = is_marker(words[lane], TRAIN_CODE);
    end
    if (lanes_settle_at > 0.0 && $realtime >= lanes_settle_at) lanes_settled();
    if (lanes_settle_return == tx_returns_seen && tx_return_edge > RETURN_ENABLE_EDGE) lanes_settled();
    if (eq_pending && launched > eq_deadline + 2 * tx_period) response_late();

    // While tx_rst_n is low no frame is followed, and check_hold judges the lanes
    if (!tx_rst_n || !released_once[1]) begin
      if (align_armed) begin
        align_armed = 0;
        align_due = 1;
      end
      if (tx_mode == TX_PACKET && !tx_current_old) tx_end_time[tx_current.serial] = launched;
      if (tx_mode != TX_IDLE) tx_abort();
      unsync_lanes();
      return;
    end

    // The filler of a restart arms the ALIGN check, also while the checks are relaxed
    if (align_armed && (zero | filler) == 4'hF) begin
      align_armed = 0;
      align_due = 1;
    end

    // Around a reset only the filler or zero may leave, until the FIFO runs again
    relaxed = tx_relaxed;
    if (relaxed && (zero | filler) == 4'hF) begin
      if (tx_mode == TX_PACKET && !tx_current_old) tx_end_time[tx_current.serial] = launched;
      if (tx_mode != TX_IDLE) tx_abort();
      unsync_lanes();
      return;
    end
    if (tx_relaxed && tx_rst_n && core_rst_n && launched > tx_relaxed_after && filler == 0) begin
      tx_relaxed = 0;
      if (tx_lanes_changing && lanes_settle_at == 0.0 && lanes_change_tag < 0 && lanes_settle_return < 0)
        lanes_settled();
    end

    if (tx_mode == TX_PACKET) begin
      tx_packet_beat(words, zero, filler, relaxed, launched);
      return;
    end
    if (tx_mode == TX_TRAIN) begin
      if (starts != 0 || trains != 0) begin
        if (train_frame_may_end())
          train_frame_ended();
        else if (!relaxed && !(train_cut_allowed && train_state != TRAIN_PLAYING))
          fail($sformatf("training frame %0d cut after %0d words", train_frame_number, tx_word));
        tx_mode = TX_IDLE;
      end else if (tx_training_beat(words, zero, filler, relaxed, launched)) begin
        return;
      end
    end
    if (starts != 0 || trains != 0) align_due = 0;
    if (starts != 0) tx_start_packet(words, starts, launched);
    else if (trains != 0) tx_start_training(words, trains, launched);
    else tx_idle_beat(words, zero, filler, relaxed);
  endfunction

  // Every packet accepted ahead of a configuration has left by its acknowledgement
  function automatic void drain_watch();
    while (drain_checks.size() != 0 && $realtime >= drain_checks[0].due) begin
      drain_check_t check = drain_checks.pop_front();
      if (check.epoch == core_epoch && oldest_open_serial() <= check.last_serial)
        fail($sformatf("acknowledgement of tag %0d came before packet serial %0d had left", check.tag,
                       oldest_open_serial()));
    end
  endfunction

  // Lane hold
  // From the first tx_clk edge after tx_rst_n or core_rst_n falls to the fourth after the later
  // pin rises, each lane sends the filler, or zero where TX_LANE_EN may be 0.
  bit hold_pin_rose = 0;
  int hold_edges = 0;
  bit hold_launched = 0;

  function automatic void check_hold(logic [31:0] words [4]);
    logic [3:0] allowed;
    for (int lane = 0; lane < 4; lane++)
      allowed[lane] = (words[lane] === FILLER && tx_may_on[lane]) || (words[lane] === 32'h0 && tx_may_off[lane]);
    if (allowed != 4'hF)
      fail($sformatf("word launched %s: %s, filler or zero expected",
                     hold_edges == 0 ? "in a reset" : $sformatf("at edge %0d after the later reset pin rose", hold_edges),
                     lane_words(words)));
  endfunction

  always @(posedge tx_clk) begin : tx_monitor
    logic [31:0] words [4];
    real launched;
    launched = tx_prev_edge;
    tx_prev_edge = $realtime;
    if (tx_returns != tx_returns_seen) begin
      tx_returns_seen = tx_returns;
      tx_return_edge = 1;
    end else if (tx_return_edge < 1000) begin
      tx_return_edge++;
    end
    if (tx_rst_n) edges_after_rise[1]++;
    else edges_after_rise[1] = 0;
    words[0] = tx_lane0_data;
    words[1] = tx_lane1_data;
    words[2] = tx_lane2_data;
    words[3] = tx_lane3_data;
    if (tx_monitor_on && hold_launched && released_once[0] && released_once[1]) check_hold(words);
    if (!tx_rst_n || !core_rst_n) hold_edges = 0;
    else if (hold_pin_rose) hold_edges = 1;
    else if (hold_edges < 1000) hold_edges++;
    hold_pin_rose = 0;
    hold_launched = hold_edges <= 4;
    if (measure_request) begin
      measure_request = 0;
      measure_slots = 0;
      measure_beats = 0;
      measuring = 1;
    end
    if ($realtime >= trace_from && $realtime <= trace_to)
      note($sformatf("tx %s mode %0d word %0d", lane_words(words), tx_mode, tx_word));
    if (tx_monitor_on) tx_check_beat(words, launched);
    if (measuring) begin
      measure_slots++;
      if (measure_slots == measure_slots_wanted) measuring = 0;
    end
    drain_watch();
  end

  // ---------------------------------------------------------------
  // Device model on the return lanes

  function automatic int device_push(bit feedback, int t, int number, int error_case, real ready);
    device_frame_t frame;
    frame.serial = device_next++;
    frame.feedback = feedback;
    frame.template_id = t;
    frame.number = number;
    frame.error_case = error_case;
    frame.ready = ready;
    frame.length = feedback ? 2 : t_words(t);
    frame.started = 0;
    frame.done = 0;
    frame.skipped = 0;
    frame.destroy_marker = 0;
    frame.lag_lane = -1;
    frame.lag_mode = 0;
    frame.lag_words = 0;
    frame.may_lose = 0;
    frame.first_start = 0;
    frame.last_end = 0;
    for (int lane = 0; lane < 4; lane++) begin
      frame.feedback_words[lane] = 0;
      frame.start_time[lane] = 0;
      frame.end_time[lane] = 0;
      frame.capture_time[lane] = 0;
    end
    device_frames.push_back(frame);
    return frame.serial;
  endfunction

  function automatic int device_index(int serial);
    return serial - device_base;
  endfunction

  function automatic logic [31:0] device_frame_word(int index, int lane, int k);
    logic [31:0]  word;
    logic [255:0] error;
    if (device_frames[index].feedback)
      return k == 0 ? marker(FEEDBACK_CODE, device_frames[index].number) : device_frames[index].feedback_words[lane];
    word = packet_word(device_frames[index].template_id, device_frames[index].number, k, lane);
    if (k == 0 && device_frames[index].destroy_marker[lane]) word = word ^ 32'h00010000;
    if (device_frames[index].error_case >= 0) begin
      error = error_cases[device_frames[index].error_case];
      if (k == 1) word = word ^ error[32 * lane +: 32];
      if (k == int'(error[175:168]) && lane == int'(error[183:176])) word = word ^ error[159:128];
    end
    return word;
  endfunction

  function automatic logic [31:0] device_idle_word();
    logic [31:0] word = random32();
    if (device_noise && random_below(64) == 0) return marker(ALIGN_CODE, 0);
    if (device_noise && random_below(64) == 0) return marker(TRAIN_CODE, random_below(32));
    if (is_marker(word, START_CODE) || is_marker(word, FEEDBACK_CODE)) word[31] = ~word[31];
    return word;
  endfunction

  // A lane back from a stopped clock skips the frames that the others have begun
  function automatic bit device_skip(int lane, int index);
    if (!lane_resync[lane]) return 0;
    for (int other = 0; other < 4; other++)
      if (other != lane && device_frames[index].started[other]
          && device_frames[index].start_time[other] < lane_resync_before[lane]) return 1;
    return 0;
  endfunction

  // A lane with more skew than the reference lane follows that lane's start of the same frame
  function automatic bit device_may_start(int lane, int index, real now);
    real first = 1.0e12;
    real period = rx_nominal;
    int  reference = lane == 0 ? 1 : 0;
    if (lane_hold[lane]) return 0;
    if (now < device_frames[index].ready + lane_skew[lane]) return 0;
    for (int other = 0; other < 4; other++)
      if (other != lane && lane_skew[other] < lane_skew[reference]) reference = other;
    if (lane_skew[lane] > lane_skew[reference] && rx_running[reference] && !device_frames[index].skipped[reference]) begin
      if (!device_frames[index].started[reference]) return 0;
      if (now < device_frames[index].start_time[reference] + lane_skew[lane] - lane_skew[reference]) return 0;
    end
    if (device_frames[index].lag_lane != lane) return 1;
    if (device_frames[index].lag_mode == 3) return now >= device_frames[index].lag_words;
    for (int other = 0; other < 4; other++)
      if (other != lane && device_frames[index].started[other] && device_frames[index].start_time[other] < first) begin
        first = device_frames[index].start_time[other];
        period = rx_period[other];
      end
    if (first > 1.0e11) return 0;
    if (device_frames[index].lag_mode == 1)
      return now + rx_period[lane] > first + device_frames[index].lag_words * period;
    return now >= first + device_frames[index].lag_words * period;
  endfunction

  function automatic void device_retire();
    while (device_frames.size() != 0 && (device_frames[0].done | device_frames[0].skipped) == 4'hF) begin
      device_frame_t frame = device_frames.pop_front();
      device_base++;
      frame.first_start = 1.0e12;
      frame.last_end = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (frame.done[lane] && frame.start_time[lane] < frame.first_start) frame.first_start = frame.start_time[lane];
        if (frame.done[lane] && frame.end_time[lane] > frame.last_end) frame.last_end = frame.end_time[lane];
      end
      if (frame.feedback) begin
        feedback_sent(frame);
      end else if (frame.skipped == 0) begin
        rx_expect.push_back(frame);
        if (frame.start_time[rx_measure_lane] >= rx_measure_from && frame.start_time[rx_measure_lane] <= rx_measure_to) begin
          rx_frame_start[frame.serial] = frame.start_time[rx_measure_lane];
          rx_frame_words[frame.serial] = frame.length;
          rx_frame_good[frame.serial] = 0;
        end
      end
    end
  endfunction

  function automatic logic [31:0] device_next_word(int lane);
    real         now = $realtime;
    int          index;
    logic [31:0] word;
    if (lane_word_index[lane] < 0) begin
      index = device_index(lane_frame[lane]);
      while (index < device_frames.size() && device_skip(lane, index)) begin
        device_frames[index].skipped[lane] = 1;
        lane_frame[lane]++;
        device_retire();
        index = device_index(lane_frame[lane]);
      end
      if (index < device_frames.size() && device_may_start(lane, index, now)) begin
        lane_word_index[lane] = 0;
        lane_resync[lane] = 0;
        device_frames[index].started[lane] = 1;
        device_frames[index].start_time[lane] = now;
      end
    end
    if (lane_word_index[lane] < 0) return device_idle_word();
    index = device_index(lane_frame[lane]);
    word = device_frame_word(index, lane, lane_word_index[lane]);
    if (lane_word_index[lane] == 1) device_frames[index].capture_time[lane] = now + rx_period[lane];
    lane_word_index[lane]++;
    if (lane_word_index[lane] == device_frames[index].length) begin
      device_frames[index].done[lane] = 1;
      device_frames[index].end_time[lane] = now;
      lane_word_index[lane] = -1;
      lane_frame[lane]++;
      device_retire();
    end
    return word;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : device_lane
    logic [31:0] word = '0;
    always @(posedge rx_clk[lane]) begin
      if (rx_rst_n[lane]) edges_after_rise[2 + lane]++;
      else edges_after_rise[2 + lane] = 0;
      word <= device_next_word(lane);
    end
  end

  function automatic void set_lane_pins(int lane, logic [31:0] word);
    case (lane)
      0: device_lane[0].word = word;
      1: device_lane[1].word = word;
      2: device_lane[2].word = word;
      default: device_lane[3].word = word;
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Trainer side of the device

  function automatic int send_feedback(int requests [4], int invalid_lane, int stale_lane);
    int serial = device_push(1, 0, feedback_number, -1, $realtime);
    int index = device_index(serial);
    feedback_number = (feedback_number + 1) % 32;
    for (int lane = 0; lane < 4; lane++) begin
      device_frames[index].feedback_words[lane] = feedback_word(eq_current[lane], requests[lane]);
      if (lane == invalid_lane) device_frames[index].feedback_words[lane][31:24] = 8'hFA;
      if (lane == stale_lane) device_frames[index].feedback_words[lane][15:8] = eq_current[lane] ^ 8'h01;
    end
    return serial;
  endfunction

  // The trainer takes a feedback frame once its word has reached the pins of every lane. It applies the
  // frame only where every lane's eq_seen is that lane's current setting.
  function automatic void feedback_sent(device_frame_t frame);
    bit  valid = 1;
    bit  current = 1;
    bit  all_done = 1;
    real arrival = 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (frame.feedback_words[lane][31:24] != 8'hFB) valid = 0;
      if (frame.feedback_words[lane][15:8] != eq_current[lane]) current = 0;
      if (frame.feedback_words[lane][1:0] != 2'd3) all_done = 0;
      if (frame.capture_time[lane] > arrival) arrival = frame.capture_time[lane];
    end
    if (!valid) begin
      if (train_mode()) invalid_feedback++;
      return;
    end
    if (train_state != TRAIN_PLAYING || !current) return;
    feedback_taken++;
    train_timeouts = 0;
    timer_low = arrival;
    timer_high = arrival + TIMER_SLACK_CYCLES * core_period;
    if (all_done) begin
      train_expect_t expected;
      expected.event_code = EVENT_DONE;
      expected.timeouts = 0;
      expected.eq = eq_packed();
      train_expect.push_back(expected);
      train_state = TRAIN_DONE;
      train_ended(arrival, 0);
      return;
    end
    for (int lane = 0; lane < 4; lane++)
      eq_next[lane] = adapt(eq_current[lane], int'(frame.feedback_words[lane][1:0]), reg_model[REG_EQ_LIMITS][15:8]);
    eq_arrival = arrival;
    eq_deadline = arrival + RESPONSE_NS;
    eq_from_start = 0;
    eq_pending = 1;
    response_late_flagged = 0;
  endfunction

  // ---------------------------------------------------------------
  // Reset hooks

  // Frames that overlap a disturbance may be lost; a reset also takes the frames still in the pipeline
  function automatic void add_disturbance(real opens, real closes, real margin = 0.0);
    disturbance_from.push_back(opens);
    disturbance_until.push_back(closes);
    disturbance_margin.push_back(margin);
  endfunction

  function automatic void reset_asserted(int domain);
    real now = $realtime;
    if (domain == 0) begin
      core_epoch++;
      host_abort_partial();
      tx_old = tx_expect;
      tx_expect.delete();
      tx_old_until = now + old_packet_ns;
      align_armed = 1;
      if (tx_mode == TX_PACKET) tx_current_old = 1;
      tx_next_number = 0;
      tx_last_serial = -1;
      tx_relaxed = 1;
      tx_relaxed_after = 1.0e12;
      tx_skip_allowed = 1;
      tx_reset_in_epoch = 0;
      ack_expect.delete();
      train_expect.delete();
      host_error_expect.delete();
      drain_checks.delete();
      reset_models();
      lanes_change_tag = -1;
      lanes_changing(4'hF);
      lanes_settle_at = 0;
      lanes_settle_return = -1;
      train_stop_time = now;
      train_cut_allowed = 1;
      train_markers_left = 1;
      for (int i = 0; i < rx_expect.size(); i++) rx_expect[i].may_lose = 1;
      for (int i = 0; i < device_frames.size(); i++) device_frames[i].may_lose = 1;
      reset_disturbance[0] = disturbance_from.size();
      add_disturbance(now, 1.0e12, report_latency_ns);
      tx_packets_seen = 0;
      rx_good_seen = 0;
      rx_bad_seen = 0;
      reports_seen = 0;
      lane_events_seen = 0;
      last_event_lanes = 0;
      dropped_seen = 0;
      fillers_seen = 0;
      invalid_feedback = 0;
      feedback_taken = 0;
    end else if (domain == 1) begin
      align_armed = 1;
      train_frame_number = -1;
      tx_relaxed = 1;
      tx_relaxed_after = 1.0e12;
      tx_skip_allowed = 1;
      tx_reset_in_epoch = 1;
    end else begin
      reset_disturbance[domain] = disturbance_from.size();
      add_disturbance(now, 1.0e12, report_latency_ns);
      reset_rule[domain] = lane_rules.size();
      add_lane_rule(now, 1.0e12, CAUSE_DOWN, 4'b1 << (domain - 2), 1, 0, 0, ANY_CAUSE, 4'hF, "return lane reset");
    end
  endfunction

  function automatic void reset_released(int domain);
    real now = $realtime;
    int  last = reset_disturbance[domain];
    if (domain == 0) begin
      tx_relaxed_after = now > reset_fall[0] + old_packet_ns ? now : reset_fall[0] + old_packet_ns;
      if (!tx_rst_n) tx_relaxed_after = 1.0e12;
      if (last >= 0) disturbance_until[last] = now + recovery_ns;
      // Lanes down as the core leaves reset give no event, but the first hunt may lose a frame
      add_lane_rule(now, now + recovery_ns, CAUSE_LOST, 4'hF, 1, 0, 0, (1 << CAUSE_LOST) | (1 << CAUSE_MISMATCH), 4'hF,
                    "core reset");
    end else if (domain == 1) begin
      if (core_rst_n && tx_relaxed_after > 1.0e11) tx_relaxed_after = now;
      else if (core_rst_n && now > tx_relaxed_after) tx_relaxed_after = now;
    end else begin
      if (last >= 0) disturbance_until[last] = now + recovery_ns;
      if (reset_rule[domain] >= 0) lane_rules[reset_rule[domain]].closes = now + recovery_ns;
    end
  endfunction

  // ---------------------------------------------------------------
  // Common steps

  task automatic cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic configure_lanes(real ppm_low, real ppm_high, int skew_max);
    for (int lane = 0; lane < 4; lane++) begin
      set_rx_ppm(lane, random_real(ppm_low, ppm_high));
      rx_phase[lane] = rx_ns(random_real(0.05, 1.55));
      lane_skew[lane] = random_below(skew_max + 1) * rx_nominal;
    end
  endtask

  task automatic bring_up();
    core_phase = core_ns(random_real(0.05, 0.8));
    tx_phase = tx_ns(random_real(0.05, 1.5));
    for (int lane = 0; lane < 4; lane++) begin
      rx_running[lane] = 1;
      lane_frame[lane] = 0;
      lane_word_index[lane] = -1;
      lane_resync[lane] = 0;
    end
    reset_models();
    for (int a = 0; a < 256; a++) pattern_model[a] = 'x;
    ready_high_since = 0;
    clocks_go = 1;
    tx_monitor_on = 1;

    // At power-up all six pins stay low together for 16 cycles of the slowest clock
    #(slowest_ns(random_real(30.0, 40.0)));
    fork
      begin
        #(slowest_ns(random_real(0.0, 10.0)));
        set_reset(1, 1);
      end
      begin
        #(slowest_ns(random_real(0.0, 10.0)));
        set_reset(2, 1);
      end
      begin
        #(slowest_ns(random_real(0.0, 10.0)));
        set_reset(3, 1);
      end
      begin
        #(slowest_ns(random_real(0.0, 10.0)));
        set_reset(4, 1);
      end
      begin
        #(slowest_ns(random_real(0.0, 10.0)));
        set_reset(5, 1);
      end
    join
    #(slowest_ns(random_real(0.0, 10.0)));
    set_reset(0, 1);
    add_disturbance(0.0, $realtime + recovery_ns);
    cycles(8);
    if (s_axis_tready !== 1'b1) begin
      real limit = $realtime + core_ns(500.0);
      while (s_axis_tready !== 1'b1 && $realtime < limit) @(posedge core_clk);
      if (s_axis_tready !== 1'b1) fail($sformatf("s_axis_tready not high %0.0f ns after reset", core_ns(500.0)));
    end
    while ($realtime < disturbance_until[0]) cycles(8);
  endtask

  task automatic wait_host_idle(real timeout = 50000.0);
    real limit = $realtime + core_ns(timeout);
    while (host_queue.size() != 0 && $realtime < limit) @(posedge core_clk);
    if (host_queue.size() != 0) fail($sformatf("host stream stalled with %0d beats queued", host_queue.size()));
  endtask

  task automatic wait_tx_drained(real timeout = 50000.0);
    real limit = $realtime + tx_ns(timeout);
    wait_host_idle(timeout);
    while ((tx_expect.size() != 0 || tx_mode == TX_PACKET) && $realtime < limit) @(posedge tx_clk);
    if (tx_expect.size() != 0)
      fail($sformatf("%0d packets not sent, next number %0d template %0d", tx_expect.size(), tx_expect[0].number,
                     tx_expect[0].template_id));
  endtask

  task automatic wait_rx_drained(real timeout = 30000.0);
    real limit = $realtime + rx_ns(timeout);
    while (device_frames.size() != 0 && $realtime < limit) @(posedge core_clk);
    if (device_frames.size() != 0) fail($sformatf("device still holds %0d frames", device_frames.size()));
    limit = $realtime + report_latency_ns + core_ns(400.0);
    while (rx_expect.size() != 0 && $realtime < limit) begin
      @(posedge core_clk);
      while (!drops_expected && rx_expect.size() != 0 && frame_may_lose(0)
             && rx_expect[0].last_end + report_latency_ns + core_ns(200.0) < $realtime)
        void'(rx_expect.pop_front());
    end
    while (rx_expect.size() != 0) begin
      if (!frame_may_lose(0))
        fail($sformatf("no receive report for frame %0d (template %0d, number %0d, sent %0.1f to %0.1f ns)",
                       rx_expect[0].serial, rx_expect[0].template_id, rx_expect[0].number,
                       rx_expect[0].first_start, rx_expect[0].last_end));
      void'(rx_expect.pop_front());
    end
  endtask

  task automatic wait_status_drained(real timeout = 5000.0);
    real limit = $realtime + core_ns(timeout);
    while ((ack_expect.size() != 0 || train_expect.size() != 0 || host_error_expect.size() != 0) && $realtime < limit)
      @(posedge core_clk);
    if (ack_expect.size() != 0) fail($sformatf("%0d acknowledgements missing, next tag %0d", ack_expect.size(),
                                               ack_expect[0].tag));
    if (train_expect.size() != 0) fail($sformatf("training event %0d missing", train_expect[0].event_code));
    if (host_error_expect.size() != 0) fail($sformatf("host error cause %0d missing", host_error_expect[0].cause));
    ack_expect.delete();
    train_expect.delete();
    host_error_expect.delete();
  endtask

  task automatic wait_quiet(real timeout = 50000.0);
    wait_tx_drained(timeout);
    wait_rx_drained(timeout);
    cycles(64);
    wait_status_drained();
  endtask

  // Counter registers against what the bench saw since the last core reset
  task automatic check_counters(bit underflow_exact);
    logic [31:0] value;
    reg_read(REG_TX_PACKETS, value);
    if (!tx_reset_in_epoch && value != tx_packets_seen)
      fail($sformatf("TX_PACKETS %0d, %0d packets seen", value, tx_packets_seen));
    if (dropped_seen == 0) begin
      reg_read(REG_RX_GOOD, value);
      if (value != rx_good_seen) fail($sformatf("RX_GOOD %0d, %0d good reports seen", value, rx_good_seen));
      reg_read(REG_RX_BAD, value);
      if (value != rx_bad_seen + invalid_feedback)
        fail($sformatf("RX_BAD %0d, %0d bad reports and %0d invalid feedback frames seen", value, rx_bad_seen,
                       invalid_feedback));
      reg_read(REG_LANE_EVENTS, value);
      if (value[15:0] != 16'(lane_events_seen) || (lane_events_seen != 0 && value[19:16] != last_event_lanes))
        fail($sformatf("LANE_EVENTS %h, %0d events seen, latest lanes %b", value, lane_events_seen, last_event_lanes));
    end
    reg_read(REG_DROPPED, value);
    if (value[15:0] != 16'(dropped_seen > 65535 ? 65535 : dropped_seen))
      fail($sformatf("DROPPED %0d, records carry %0d", value[15:0], dropped_seen));
    if (underflow_exact) begin
      reg_read(REG_TX_UNDERFLOW, value);
      if (value[7:0] != 8'(fillers_seen > 255 ? 255 : fillers_seen))
        fail($sformatf("TX_UNDERFLOW %0d, %0d filler beats seen", value[7:0], fillers_seen));
    end
  endtask

  // Keeps the host stream full of templates from a set
  task automatic host_feeder();
    while (host_feeding) begin
      while (host_feeding && host_queue.size() < 96)
        send_template(feed_set[random_below(feed_set.size())], random_below(feed_repeat_max + 1));
      @(posedge core_clk);
    end
  endtask

  // Template sets; the reset runs leave out payloads with marker patterns, whose words a hunt in a
  // cut frame may take for markers
  localparam int MIXED_TEMPLATES       = 0;
  localparam int PLAIN_TEMPLATES       = 1;
  localparam int WORKLOAD_TEMPLATES    = 2;
  localparam int LONG_TEMPLATES        = 3;
  localparam int TWENTY_WORD_TEMPLATES = 4;

  function automatic void use_feed_set(int set);
    feed_set.delete();
    for (int t = 0; t < template_count; t++)
      case (set)
        MIXED_TEMPLATES:       if (t < 24) feed_set.push_back(t);
        PLAIN_TEMPLATES:       if (t < 24 || (t >= 28 && t < 34)) feed_set.push_back(t);
        WORKLOAD_TEMPLATES:    if (t < 28 || t >= 37) feed_set.push_back(t);
        LONG_TEMPLATES:        if (t >= 34 && t < 37) feed_set.push_back(t);
        default:               if (t >= 28 && t < 31) feed_set.push_back(t);
      endcase
  endfunction

  // Keeps the device sending frames of its own, back to back
  task automatic device_feeder();
    while (device_feeding) begin
      while (device_feeding && device_frames.size() < device_feed_depth) begin
        void'(device_push(0, device_feed_set[random_below(device_feed_set.size())], device_number, -1, $realtime));
        device_number = (device_number + 1) % 32;
      end
      @(posedge core_clk);
    end
  endtask

  task automatic start_host_feeder(int set, int repeat_max);
    use_feed_set(set);
    feed_repeat_max = repeat_max;
    host_feeding = 1;
    fork
      host_feeder();
    join_none
  endtask

  task automatic start_device_feeder(int set, int depth);
    use_feed_set(set);
    device_feed_set = feed_set;
    device_feed_depth = depth;
    device_feeding = 1;
    fork
      device_feeder();
    join_none
  endtask

  task automatic wait_device_frame_started(int serial, int lane, real timeout = 5000.0);
    real limit = $realtime + rx_ns(timeout);
    while ($realtime < limit) begin
      int index = device_index(serial);
      if (index < 0) return;
      if (index < device_frames.size() && device_frames[index].started[lane]) return;
      @(posedge core_clk);
    end
    fail($sformatf("device frame %0d never started on lane %0d", serial, lane));
  endtask

  function automatic real device_frame_first_start(int serial);
    int index = device_index(serial);
    real first = 1.0e12;
    if (index < 0 || index >= device_frames.size()) return $realtime;
    for (int lane = 0; lane < 4; lane++)
      if (device_frames[index].started[lane] && device_frames[index].start_time[lane] < first)
        first = device_frames[index].start_time[lane];
    return first;
  endfunction

  task automatic stop_rx_clock(int lane);
    rx_running[lane] = 0;
    if (rx_clk[lane]) @(negedge rx_clk[lane]);
  endtask

  // The device pauses every lane while a stopped one comes back, and that lane leaves out the frames begun
  task automatic restart_rx_clock(int lane);
    real limit = $realtime + rx_ns(500.0);
    bit  busy = 1;
    for (int other = 0; other < 4; other++) lane_hold[other] = 1;
    while (busy && $realtime < limit) begin
      busy = 0;
      for (int other = 0; other < 4; other++) if (other != lane && lane_word_index[other] >= 0) busy = 1;
      @(posedge core_clk);
    end
    // The frame cut by the stop is given up, and the pins show an idle word for the first edge
    if (lane_word_index[lane] >= 0) begin
      device_frames[device_index(lane_frame[lane])].skipped[lane] = 1;
      lane_word_index[lane] = -1;
      lane_frame[lane]++;
      device_retire();
    end
    set_lane_pins(lane, device_idle_word());
    lane_resync[lane] = 1;
    lane_resync_before[lane] = 1.0e12;
    rx_running[lane] = 1;
    #(24 * rx_nominal);
    lane_resync_before[lane] = $realtime;
    for (int other = 0; other < 4; other++) lane_hold[other] = 0;
  endtask

  // ---------------------------------------------------------------
  // Test: sustained workload and its figures

  task automatic test_workload();
    int  slowest = 0;
    real tx_figure;
    real rx_figure;
    int  first;
    int  last;
    int  words = 0;
    bit  any = 0;
    watchdog_ns = 60000.0;
    configure_lanes(-300.0, -100.0, 0);
    for (int lane = 0; lane < 4; lane++) begin
      lane_hold[lane] = 1;
      if (rx_period[lane] > rx_period[slowest]) slowest = lane;
    end
    device_noise = 1;
    bring_up();
    loopback = 1;
    use_feed_set(WORKLOAD_TEMPLATES);
    feed_repeat_max = 2;
    host_feeding = 1;
    fork
      host_feeder();
    join_none

    // The return lanes start with a backlog, each at its own skew, so that they run full
    wait (tx_packets_seen > 0);
    #(tx_ns(300.0));
    for (int lane = 0; lane < 4; lane++) begin
      automatic int l = lane;
      automatic real delay = random_below(7) * rx_nominal;
      fork
        begin
          #(delay);
          lane_hold[l] = 0;
        end
      join_none
    end
    #(rx_ns(1500.0));

    rx_measure_lane = slowest;
    rx_measure_from = $realtime + rx_ns(200.0);
    rx_measure_to = rx_measure_from + rx_ns(15000.0);
    measure_slots_wanted = 10000;
    measure_request = 1;
    wait (measuring);
    wait (!measuring);
    while ($realtime < rx_measure_to + rx_ns(100.0)) cycles(16);
    host_feeding = 0;
    wait_quiet();

    tx_figure = 9.0 * measure_beats * core_period / (measure_slots_wanted * tx_period);
    foreach (rx_frame_start[serial]) begin
      if (!any) first = serial;
      last = serial;
      any = 1;
    end
    if (any && last > first) begin
      for (int serial = first; serial < last; serial++)
        if (rx_frame_good.exists(serial) && rx_frame_good[serial]) words += rx_frame_words[serial];
      rx_figure = 9.0 * words * core_period / (rx_frame_start[last] - rx_frame_start[first]);
    end else begin
      rx_figure = 0.0;
    end
    $display("FIGURE tx_beats_per_9_cycles %0.3f", tx_figure);
    $display("FIGURE rx_beats_per_9_cycles %0.3f", rx_figure);
    note($sformatf("transmit: %0d packet beats in %0d beats; receive: %0d words over %0d frames on lane %0d",
                   measure_beats, measure_slots_wanted, words, last - first, slowest));
    if (tx_figure < 5.0) fail($sformatf("transmit rate %0.4f beats per 9 cycles", tx_figure));
    if (rx_figure < 5.0) fail($sformatf("receive rate %0.4f beats per 9 cycles", rx_figure));
    if (fillers_seen != 0) fail($sformatf("%0d underflow filler beats in the workload", fillers_seen));
    check_counters(1);
  endtask

  // ---------------------------------------------------------------
  // Test: training handshake

  localparam int EXCHANGE_RANDOM  = 0;
  localparam int EXCHANGE_HOLD    = 1;
  localparam int EXCHANGE_INVALID = 2;
  localparam int EXCHANGE_DONE    = 3;
  localparam int EXCHANGE_STALE   = 4;
  localparam int EXCHANGE_UP      = 5;

  task automatic train_exchange(int kind);
    int  requests [4];
    int  serial;
    real limit;
    bit  any_change = 0;
    for (int lane = 0; lane < 4; lane++) begin
      case (kind)
        EXCHANGE_HOLD: requests[lane] = 0;
        EXCHANGE_UP: requests[lane] = 1;
        EXCHANGE_DONE: requests[lane] = 3;
        EXCHANGE_STALE: requests[lane] = eq_current[lane] < reg_model[REG_EQ_LIMITS][15:8] ? 1 : 2;
        default: begin
          int draw = random_below(8);
          requests[lane] = draw < 3 ? 1 : draw < 6 ? 2 : draw == 6 ? 0 : 3;
        end
      endcase
    end
    if ((kind == EXCHANGE_RANDOM || kind == EXCHANGE_STALE) && requests[0] == 3 && requests[1] == 3 && requests[2] == 3
        && requests[3] == 3)
      requests[random_below(4)] = 1;
    #(rx_ns(random_real(0.0, 40.0)));
    serial = send_feedback(requests, kind == EXCHANGE_INVALID ? random_below(4) : -1,
                           kind == EXCHANGE_STALE ? random_below(4) : -1);
    limit = $realtime + rx_ns(2000.0);
    while (device_base <= serial && $realtime < limit) @(posedge core_clk);
    if (device_base <= serial) fail("feedback frame not sent");
    limit = $realtime + RESPONSE_NS + tx_ns(40.0);
    while (eq_pending && $realtime < limit) @(posedge tx_clk);
    if (kind == EXCHANGE_INVALID || kind == EXCHANGE_HOLD || kind == EXCHANGE_STALE) #(RESPONSE_NS + tx_ns(20.0));
  endtask

  task automatic wait_timeouts(int count, real timeout);
    real limit = $realtime + core_ns(timeout);
    while (train_timeouts < count && $realtime < limit) @(posedge core_clk);
    if (train_timeouts < count) fail($sformatf("no %0d trainer timeouts", count));
  endtask

  task automatic wait_train_state(int state, real timeout);
    real limit = $realtime + core_ns(timeout);
    while (train_state != state && $realtime < limit) @(posedge core_clk);
    if (train_state != state) fail($sformatf("trainer did not reach state %0d", state));
  endtask

  task automatic wait_settings(real timeout = 300.0);
    real limit = $realtime + tx_ns(timeout);
    while (eq_pending && $realtime < limit) @(posedge tx_clk);
  endtask

  task automatic wait_pattern_settled(real timeout = 3000.0);
    real limit = $realtime + tx_ns(timeout);
    while (pattern_changing && $realtime < limit) @(posedge tx_clk);
    if (pattern_changing) fail("no training frame with the new BASE and LENGTH");
  endtask

  // START while playing, BASE and LENGTH changed while playing, both TRAIN_CMD bits, and playback after a
  // pattern packet whose 256th beat has no tlast
  task automatic training_commands();
    int address;

    // START again while playing, with a timeout counted and the settings away from EQ_INIT
    note("START while playing");
    reg_write(REG_TRAIN_TIMER, {12'h0, 4'd8, 16'd500});
    reg_write(REG_TRAIN_CMD, 32'h1);
    train_exchange(EXCHANGE_UP);
    train_exchange(EXCHANGE_UP);
    wait_timeouts(1, 2000.0);
    reg_write(REG_TRAIN_CMD, 32'h1);
    wait_settings();
    reg_expect(REG_TRAIN_CMD, {16'h0, 4'h0, 4'd0, 8'(TRAIN_PLAYING)}, 32'hFFFF0F07, "TRAIN_CMD after START while playing");
    reg_expect(REG_EQ_STATE, {4{reg_model[REG_EQ_LIMITS][7:0]}}, 32'hFFFFFFFF, "settings after START while playing");
    train_exchange(EXCHANGE_UP);
    reg_write(REG_TRAIN_CMD, 32'h1);
    wait_settings();
    train_exchange(EXCHANGE_RANDOM);
    if (restart_changes != 2) fail($sformatf("%0d changes to EQ_INIT seen after two STARTs while playing", restart_changes));
    note($sformatf("EQ_INIT left at most %0.3f ns after the acknowledgement of START", restart_lag_worst));

    // Both bits stop while playing and do nothing otherwise
    note("TRAIN_CMD with both bits");
    reg_write(REG_TRAIN_CMD, 32'h3);
    #(core_ns(200.0));
    reg_expect(REG_TRAIN_CMD, {16'h0, 4'h0, 4'h0, 8'(TRAIN_IDLE)}, 32'h0007, "state after both bits while playing");
    reg_write(REG_TRAIN_CMD, 32'h3);
    #(core_ns(100.0));
    reg_expect(REG_TRAIN_CMD, {16'h0, 4'h0, 4'h0, 8'(TRAIN_IDLE)}, 32'h0007, "state after both bits while idle");

    // BASE and LENGTH while playing, each frame whole with the old or the new values
    note("BASE and LENGTH while playing");
    reg_write(REG_TRAIN_TIMER, 32'h0003FFFF);
    reg_write(REG_TRAIN_CMD, 32'h1);
    for (int i = 0; i < 8; i++) begin
      int length = i % 4 == 0 ? 1 + random_below(3) : i % 4 == 1 ? 100 + random_below(157) : 4 + random_below(40);
      #(tx_ns(random_real(5.0, 120.0)));
      reg_write(REG_TRAIN_PATTERN, {16'h0, 8'(length - 1), 8'(random_below(256))});
      if (i % 2 == 0) wait_pattern_settled();
      else train_exchange(EXCHANGE_RANDOM);
    end
    wait_pattern_settled();
    reg_write(REG_TRAIN_CMD, 32'h2);
    #(train_drain_ns);
    if (pattern_lag_worst > -1.0e11)
      note($sformatf("latest frame with the old BASE and LENGTH left %0.3f ns after the acknowledgement",
                     pattern_lag_worst));

    // Frames of 256 words play the 255 beats written before the malformed one, and the two places that
    // the 256th and 257th beats would have taken
    note("playback after a malformed pattern packet");
    address = random_below(256);
    send_long_pattern(address);
    reg_write(REG_TRAIN_PATTERN, {16'h0, 8'd255, 8'(address + 200)});
    reg_write(REG_TRAIN_CMD, 32'h1);
    #(2 * 257 * tx_period + tx_ns(100.0));
    reg_write(REG_TRAIN_CMD, 32'h2);
    #(train_drain_ns);
    reg_write(REG_TRAIN_PATTERN, {16'h0, 8'(8 + random_below(24)), 8'(random_below(256))});
  endtask

  task automatic test_training();
    logic [31:0] earlier;
    int          eq_init;
    int          eq_max;
    int          base;
    int          length;
    int          taken_before;
    int          model_taken_before;
    logic [31:0] value;
    watchdog_ns = 80000.0;
    configure_lanes(-300.0, 300.0, 4);
    device_noise = 1;
    bring_up();

    // Pattern memory and frame shape
    send_pattern(0, 256);
    base = random_below(256);
    length = 8 + random_below(33);
    eq_init = 2 + random_below(5);
    eq_max = eq_init + 3 + random_below(6);
    reg_write(REG_TRAIN_PATTERN, {16'h0, 8'(length - 1), 8'(base)});
    reg_write(REG_EQ_LIMITS, {16'h0, 8'(eq_max), 8'(eq_init)});
    reg_write(REG_TRAIN_TIMER, 32'h0003_3000);

    // START is ignored while TRAIN_MODE is 0
    reg_write(REG_TRAIN_CMD, 32'h1);
    reg_expect(REG_TRAIN_CMD, 32'h0, 32'h7, "START with TRAIN_MODE 0");

    // Handshake over many clock phases
    reg_write(REG_CTRL, 32'hF1);
    reg_write(REG_TRAIN_CMD, 32'h1);
    reg_read(REG_TRAIN_CMD, value);
    taken_before = int'(value[31:16]);
    model_taken_before = feedback_taken;
    for (int i = 0; i < 48; i++) train_exchange(i % 11 == 5 ? EXCHANGE_HOLD : i % 17 == 8 ? EXCHANGE_INVALID
                                                : i % 13 == 3 ? EXCHANGE_STALE : EXCHANGE_RANDOM);
    reg_expect(REG_EQ_STATE, eq_packed(), 32'hFFFFFFFF, "settings after the handshake");
    reg_read(REG_TRAIN_CMD, value);
    if (16'(int'(value[31:16]) - taken_before) != 16'(feedback_taken - model_taken_before))
      fail($sformatf("TRAIN_CMD counts %0d feedback frames taken, %0d were sent",
                     16'(int'(value[31:16]) - taken_before), feedback_taken - model_taken_before));
    train_exchange(EXCHANGE_DONE);
    #(core_ns(200.0));
    reg_expect(REG_TRAIN_CMD, {16'h0, 8'h0, 8'(TRAIN_DONE)}, 32'h0F07, "state after done");
    if (response_count < 20) fail($sformatf("only %0d responses measured", response_count));
    $display("FIGURE train_response_ns %0.3f", response_worst);
    note($sformatf("%0d responses measured, worst %0.3f ns", response_count, response_worst));

    // Timeouts up to MAX_TIMEOUTS, then failed
    note("timeouts");
    reg_write(REG_TRAIN_TIMER, {12'h0, 4'd3, 16'd300});
    reg_write(REG_TRAIN_CMD, 32'h1);
    wait_train_state(TRAIN_FAILED, 3000.0);
    reg_expect(REG_TRAIN_CMD, {16'h0, 4'h0, 4'd3, 8'(TRAIN_FAILED)}, 32'h0F07, "state after failing");
    #(core_ns(100.0));

    // A MAX_TIMEOUTS of zero counts as one
    note("one timeout");
    reg_write(REG_TRAIN_TIMER, {12'h0, 4'd0, 16'd200});
    reg_write(REG_TRAIN_CMD, 32'h1);
    wait_train_state(TRAIN_FAILED, 2000.0);
    #(core_ns(100.0));

    // A valid frame clears the count and restarts the timer
    note("count cleared");
    reg_write(REG_TRAIN_TIMER, {12'h0, 4'd2, 16'd600});
    reg_write(REG_TRAIN_CMD, 32'h1);
    wait_timeouts(1, 2000.0);
    train_exchange(EXCHANGE_RANDOM);
    if (train_timeouts != 0) fail("a valid feedback frame did not clear the timeout count");
    wait_train_state(TRAIN_FAILED, 3000.0);
    #(core_ns(100.0));

    // STOP ends playing
    note("STOP");
    reg_write(REG_TRAIN_TIMER, 32'h0003_FFFF);
    reg_write(REG_TRAIN_CMD, 32'h1);
    for (int i = 0; i < 3; i++) train_exchange(EXCHANGE_RANDOM);
    reg_write(REG_TRAIN_CMD, 32'h2);
    #(core_ns(200.0));
    reg_expect(REG_TRAIN_CMD, 32'h0, 32'h0F07, "state after STOP");
    #(core_ns(100.0));

    training_commands();

    // Clearing TRAIN_MODE also stops the trainer
    note("TRAIN_MODE cleared");
    reg_write(REG_TRAIN_CMD, 32'h1);
    train_exchange(EXCHANGE_RANDOM);
    reg_write(REG_CTRL, 32'hF0);
    #(core_ns(200.0));

    // Feedback while not playing is ignored
    note("feedback while stopped");
    earlier = eq_packed();
    train_exchange(EXCHANGE_RANDOM);
    #(core_ns(100.0));
    reg_expect(REG_EQ_STATE, earlier, 32'hFFFFFFFF, "settings after feedback while stopped");

    // Packets flow again once training is over
    loopback = 1;
    for (int i = 0; i < 6; i++) send_template(random_below(24), random_below(2));
    wait_quiet();
    check_counters(1);
  endtask

  // ---------------------------------------------------------------
  // Test: registers, malformed host packets, drain timeout and underflow

  // A pattern packet whose 256th beat has no tlast: beats 1 to 255 are written, the 256th and 257th are not
  function automatic void send_long_pattern(int address);
    int           packet = new_bad_packet(HOST_TLAST, TYPE_PATTERN);
    logic [127:0] command = '0;
    host_packets[packet].pattern_address = address;
    command[127:120] = TYPE_PATTERN;
    command[7:0] = 8'(address);
    push_beat(packet, command, 16'hFFFF, 0);
    for (int b = 0; b < 257; b++) push_beat(packet, random128(), 16'hFFFF, b == 256);
  endfunction

  task automatic send_bad_packets();
    int           packet;
    logic [127:0] command;

    // Unknown types, one of them followed by a beat shaped like a configuration write
    packet = new_bad_packet(HOST_UNKNOWN, 8'h00);
    command = random128();
    command[127:120] = 8'h00;
    push_beat(packet, command, 16'hFFFF, 1);
    packet = new_bad_packet(HOST_UNKNOWN, 8'h7E);
    command[127:120] = 8'h7E;
    push_beat(packet, command, 16'hFFFF, 0);
    push_beat(packet, config_command(200, REG_SCRATCH, 1, 32'hDEAD0001), 16'hFFFF, 0);
    push_beat(packet, random128(), 16'hFFFF, 1);

    // Templates ending early and late
    packet = new_bad_packet(HOST_TLAST, TYPE_TEMPLATE);
    push_beat(packet, template_command(4, 0), 16'hFFFF, 0);
    push_beat(packet, body_beat(4, 0), 16'hFFFF, 0);
    push_beat(packet, body_beat(4, 1), 16'hFFFF, 1);
    packet = new_bad_packet(HOST_TLAST, TYPE_TEMPLATE);
    push_beat(packet, template_command(1, 0), 16'hFFFF, 0);
    push_beat(packet, body_beat(1, 0), last_keep(1), 0);
    push_beat(packet, random128(), 16'hFFFF, 1);

    // Wrong tkeep: a middle beat, too many bits, and the right count in the wrong place
    packet = new_bad_packet(HOST_TKEEP, TYPE_TEMPLATE);
    push_beat(packet, template_command(4, 0), 16'hFFFF, 0);
    push_beat(packet, body_beat(4, 0), 16'hFFFE, 0);
    push_beat(packet, body_beat(4, 1), 16'hFFFF, 0);
    push_beat(packet, body_beat(4, 2), last_keep(4), 1);
    packet = new_bad_packet(HOST_TKEEP, TYPE_TEMPLATE);
    push_beat(packet, template_command(4, 0), 16'hFFFF, 0);
    push_beat(packet, body_beat(4, 0), 16'hFFFF, 0);
    push_beat(packet, body_beat(4, 1), 16'hFFFF, 0);
    push_beat(packet, body_beat(4, 2), (last_keep(4) << 1) | 16'h1, 1);
    packet = new_bad_packet(HOST_TKEEP, TYPE_TEMPLATE);
    push_beat(packet, template_command(4, 0), 16'hFFFF, 0);
    push_beat(packet, body_beat(4, 0), 16'hFFFF, 0);
    push_beat(packet, body_beat(4, 1), 16'hFFFF, 0);
    push_beat(packet, body_beat(4, 2), last_keep(4) << 1, 1);

    // A configuration without tlast, and a pattern packet without pattern beats
    packet = new_bad_packet(HOST_TLAST, TYPE_CONFIG);
    push_beat(packet, config_command(201, REG_SCRATCH, 1, 32'hDEAD0002), 16'hFFFF, 0);
    push_beat(packet, config_command(202, REG_SCRATCH, 1, 32'hDEAD0003), 16'hFFFF, 1);
    packet = new_bad_packet(HOST_TLAST, TYPE_PATTERN);
    command = '0;
    command[127:120] = TYPE_PATTERN;
    push_beat(packet, command, 16'hFFFF, 1);

    send_long_pattern(17);
  endtask

  // ID carries the revision in its version field: 1, 3 or 4
  function automatic logic [31:0] revision_id();
    return {16'h5053, 8'(DESKEW_DEPTH), 8'(revision)};
  endfunction

  // Idle beats on the lanes. At the falling edge of tx_clk the pins hold the beat that the monitor
  // judges at the next rising edge, and its mode is still that of the beat before.
  int idle_beats_seen = 0;

  task automatic count_idle_beats();
    forever begin
      logic [31:0] words [4];
      bit          idle;
      @(negedge tx_clk);
      words[0] = tx_lane0_data;
      words[1] = tx_lane1_data;
      words[2] = tx_lane2_data;
      words[3] = tx_lane3_data;
      idle = tx_mode == TX_IDLE && !tx_relaxed && tx_rst_n && core_rst_n;
      for (int lane = 0; lane < 4; lane++)
        if (words[lane] == FILLER || is_marker(words[lane], START_CODE) || is_marker(words[lane], TRAIN_CODE))
          idle = 0;
      if (idle) idle_beats_seen++;
    end
  endtask

  // Level of the idle decision: from revision 3 on, 0 to 7 act as 8 to 15
  function automatic int effective_level(int level);
    return revision >= 3 && level < 8 ? level + 8 : level;
  endfunction

  // With the reads stopped the write side tops the FIFO up to the level. The lanes show those idle
  // beats, after the ones already read, ahead of a packet sent while tx_clk is stopped. The packet
  // must leave the FIFO at 63 beats or fewer, since a frame beat in the 64th slot overwrites the beat
  // that the stopped read side still owes, so with no room the probe is left out and beats is -1.
  task automatic stopped_top_up(int room, output int beats);
    int  fitting [$];
    real limit;
    int  idles_at_restart;
    beats = -1;
    for (int t = 0; t < 24; t++) if (t_words(t) <= room) fitting.push_back(t);
    if (fitting.size() == 0) return;
    #(tx_ns(200.0));
    tx_running = 0;
    if (tx_clk) @(negedge tx_clk);
    #(core_ns(100.0));
    send_template(fitting[random_below(fitting.size())], 0);
    wait_host_idle();
    #(core_ns(200.0));
    idles_at_restart = idle_beats_seen;
    tx_running = 1;
    limit = $realtime + tx_ns(500.0);
    while (tx_mode != TX_PACKET && $realtime < limit) @(posedge tx_clk);
    if (tx_mode != TX_PACKET) fail("no packet after tx_clk restarted");
    beats = idle_beats_seen - idles_at_restart;
    wait_tx_drained();
  endtask

  // A restart of the transmit FIFO with no packet queued, so the first beat after it is an idle beat, which
  // the lane monitor must find to be ALIGN. No packet is lost, so TX_PACKETS stays exact.
  task automatic idle_level_restart(int level);
    bit packets_lost = tx_reset_in_epoch;
    wait_tx_drained();
    pulse_reset(1, minimum_reset(1));
    wait_fifo_runs($sformatf("a transmit reset at IDLE_LEVEL %0d", level));
    if (align_due || tx_mode != TX_IDLE)
      fail($sformatf("first beat after a transmit reset at IDLE_LEVEL %0d is no idle beat", level));
    tx_reset_in_epoch = packets_lost;
  endtask

  // One IDLE_LEVEL value: it reads back as written, the FIFO tops up to the level, and with packets
  // at full rate and then with gaps idle beats fill the gaps, no filler leaves and TX_UNDERFLOW does
  // not count
  task automatic idle_level_traffic(int level, int pipeline, bit restart = 0);
    logic [31:0] value;
    logic [31:0] underflows;
    int          fillers_before;
    int          idles_before;
    int          beats;
    int          t;
    value = random32();
    value[5:0] = 6'(level);
    reg_write(REG_IDLE_LEVEL, value);
    reg_expect(REG_IDLE_LEVEL, 32'(level), 32'hFFFFFFFF, $sformatf("IDLE_LEVEL written with %h", value));
    if (restart) idle_level_restart(level);
    #(tx_ns(100.0));
    fillers_before = fillers_seen;
    reg_read(REG_TX_UNDERFLOW, underflows);

    stopped_top_up(63 - effective_level(level), beats);
    if (beats < 0)
      note($sformatf("IDLE_LEVEL %0d leaves no room for a packet behind the stopped tx_clk", level));
    else if (beats - pipeline != effective_level(level))
      fail($sformatf("IDLE_LEVEL %0d: FIFO topped up to %0d beats with the reads stopped, %0d expected", level,
                     beats - pipeline, effective_level(level)));

    // Full rate
    for (int i = 0; i < 6; i++) send_template(random_below(24), random_below(2));
    wait_tx_drained();

    // Gaps from none to longer than the FIFO takes to drain
    idles_before = idle_beats_seen;
    for (int i = 0; i < 10; i++) begin
      t = random_below(24);
      send_template(t, 0);
      #(tx_ns(random_below(3) == 0 ? random_real(0.0, 1.6 * t_words(t)) : random_real(20.0, 200.0)));
    end
    wait_tx_drained();
    #(tx_ns(100.0));

    if (idle_beats_seen == idles_before) fail($sformatf("IDLE_LEVEL %0d: no idle beat between packets", level));
    if (fillers_seen != fillers_before)
      fail($sformatf("IDLE_LEVEL %0d: %0d underflow filler beats between packets", level, fillers_seen - fillers_before));
    reg_expect(REG_TX_UNDERFLOW, underflows, 32'hFF, $sformatf("TX_UNDERFLOW after traffic at IDLE_LEVEL %0d", level));
  endtask

  // IDLE_LEVEL from 0 to 8, 16, 32, 40 and 63 in a random order, below 8 only from revision 3 on,
  // where the FIFO cannot run dry there. The beats already read at a stop are measured at the reset
  // value 16. The top-ups at 32 and 40 check that bit 3 of the level follows the value once bits 5:4
  // are not 0.
  task automatic idle_level_sweep();
    int levels [$];
    int chosen;
    int pipeline;
    int restart_level = revision >= 3 ? random_below(8) : -1;
    int fillers_before = fillers_seen;
    stopped_top_up(63 - 16, pipeline);
    pipeline -= 16;
    note($sformatf("%0d beats already read when tx_clk stops", pipeline));
    if (revision >= 3) for (int level = 0; level < 8; level++) levels.push_back(level);
    levels.push_back(8);
    levels.push_back(16);
    levels.push_back(32);
    levels.push_back(40);
    levels.push_back(63);
    while (levels.size() != 0) begin
      chosen = random_below(levels.size());
      idle_level_traffic(levels[chosen], pipeline, levels[chosen] == restart_level);
      levels.delete(chosen);
    end
    reg_write(REG_IDLE_LEVEL, 32'h10);
    if (fillers_seen != fillers_before)
      fail($sformatf("%0d underflow filler beats over the IDLE_LEVEL sweep", fillers_seen - fillers_before));
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] written;
    logic [31:0] earlier;
    int          fillers_before;
    watchdog_ns = 80000.0;
    configure_lanes(-300.0, 300.0, 8);
    bring_up();
    loopback = 1;
    fork
      count_idle_beats();
    join_none

    // Reset values of all sixteen registers
    for (int r = 0; r < 16; r++) begin
      reg_read(r, value);
      if (r == REG_LANE_EVENTS) begin
        if (value[15:0] != 16'(lane_events_seen)) fail($sformatf("LANE_EVENTS %h after reset", value));
      end else if (r == REG_ID) begin
        if (value != revision_id())
          fail($sformatf("ID reads %h, expected %h at revision %0d", value, revision_id(), revision));
      end else if (value != reset_value(r)) begin
        fail($sformatf("register %0d resets to %h, expected %h", r, value, reset_value(r)));
      end
    end

    // Writes and reads of every register; read-only ones and reserved bits keep their values
    for (int pass = 0; pass < 2; pass++)
      for (int r = 0; r < 16; r++) begin
        written = random32();
        if (r == REG_TRAIN_CMD) written[1:0] = 2'b00;
        if (r == REG_IDLE_LEVEL) written[5:4] = 2'b11;
        if (r == REG_CTRL) written[0] = 1'b0;
        reg_read(r, earlier);
        reg_write(r, written);
        reg_read(r, value);
        if (write_mask(r) != 0 && value != ((earlier & ~write_mask(r)) | (written & write_mask(r))))
          fail($sformatf("register %0d reads %h after writing %h over %h", r, value, written, earlier));
        if (write_mask(r) == 0 && r != REG_LANE_EVENTS && value != earlier)
          fail($sformatf("read-only register %0d changed from %h to %h", r, earlier, value));
      end
    reg_write(REG_CTRL, 32'hF0);
    reg_write(REG_IDLE_LEVEL, 32'h10);
    reg_write(REG_DRAIN_TIMEOUT, 32'hFFFF);
    reg_write(REG_TRAIN_TIMER, reset_value(REG_TRAIN_TIMER));

    // Malformed host packets give host errors and change nothing else
    reg_write(REG_SCRATCH, 32'h5A5A1234);
    send_template(2, 0);
    send_bad_packets();
    send_template(3, 1);
    reg_expect(REG_SCRATCH, 32'h5A5A1234, 32'hFFFFFFFF, "SCRATCH after malformed packets");
    wait_quiet();
    check_counters(1);

    idle_level_sweep();
    check_counters(1);

    // At revision 1 the FIFO runs dry with no idle level, and every filler beat is counted. From
    // revision 3 on the value 0 acts as 8, and no filler leaves.
    fillers_before = fillers_seen;
    reg_write(REG_IDLE_LEVEL, 32'h0);
    #(tx_ns(100.0));
    reg_write(REG_IDLE_LEVEL, 32'h10);
    #(tx_ns(200.0));
    if (revision == 1 && fillers_seen == 0) fail("IDLE_LEVEL 0 gave no underflow");
    if (revision >= 3 && fillers_seen != fillers_before)
      fail($sformatf("IDLE_LEVEL 0 with no packets: %0d underflow filler beats", fillers_seen - fillers_before));
    check_counters(1);

    // A configuration held behind packets that cannot drain times out
    reg_write(REG_DRAIN_TIMEOUT, 32'd200);
    set_reset(1, 0);
    send_template(40, 0);
    send_template(2, 0);
    begin
      bit ok;
      int tag = send_config(REG_SCRATCH, 1, 32'h0BAD0BAD, 1);
      wait_ack(tag, value, ok);
    end
    #(tx_ns(random_real(5.0, 50.0)));
    set_reset(1, 1);
    reg_write(REG_DRAIN_TIMEOUT, 32'hFFFF);
    reg_expect(REG_SCRATCH, 32'h0BAD0BAD, 32'hFFFFFFFF, "SCRATCH after drain timeout");
    wait_quiet();

    // Nothing is queued, but with tx_clk stopped the transmit side never confirms the access
    reg_write(REG_DRAIN_TIMEOUT, 32'd150 + 32'(random_below(100)));
    tx_running = 0;
    if (tx_clk) @(negedge tx_clk);
    begin
      bit ok;
      int tag = send_config(REG_SCRATCH, 1, 32'h0EC40BAD, 1);
      wait_ack(tag, value, ok);
    end
    #(tx_ns(random_real(5.0, 50.0)));
    tx_running = 1;
    reg_write(REG_DRAIN_TIMEOUT, 32'hFFFF);
    reg_expect(REG_SCRATCH, 32'h0EC40BAD, 32'hFFFFFFFF, "SCRATCH after a transmit side that did not answer");
    wait_quiet();
    check_counters(0);
  endtask

  // ---------------------------------------------------------------
  // Templates refused for want of room, and held configuration packets

  function automatic void template_set(int low_bytes, int high_bytes, bit plain, output int set [$]);
    set.delete();
    for (int t = 0; t < template_count; t++)
      if (t_bytes_m1(t) + 1 >= low_bytes && t_bytes_m1(t) + 1 <= high_bytes && (!plain || t < 24 || t >= 28))
        set.push_back(t);
  endfunction

  // A template that the design must refuse: its beats are taken and give a host error of cause 4
  function automatic void send_refused_template(int t);
    int packet = new_bad_packet(HOST_NO_ROOM, TYPE_TEMPLATE);
    int beats = t_beats(t);
    push_beat(packet, template_command(t, 0), 16'(random32()), 0);
    for (int b = 0; b < beats; b++)
      push_beat(packet, body_beat(t, b), b == beats - 1 ? last_keep(t) : 16'hFFFF, b == beats - 1);
  endfunction

  function automatic real config_accepted_at(int tag);
    foreach (ack_expect[i]) if (ack_expect[i].tag == tag) return ack_expect[i].accept_time;
    return -1.0;
  endfunction

  function automatic int config_drain_high(int tag);
    foreach (ack_expect[i]) if (ack_expect[i].tag == tag) return ack_expect[i].drain_high;
    return 0;
  endfunction

  real held_taken = 0.0;

  function automatic void note_refusal(string what);
    if (first_refusal >= 0.0)
      note($sformatf("%s refused %0.1f core cycles after the configuration packet behind it was taken", what,
                     (first_refusal - held_taken) / core_period));
  endfunction

  // A held configuration packet that times out is acknowledged within DRAIN_TIMEOUT + 16 core cycles of
  // the edge at which s_axis took it. The acknowledgement itself is judged as it arrives.
  task automatic wait_timed_out_ack(int tag, int take_cycles, output bit ok);
    real limit = $realtime + take_cycles * core_period;
    real taken;
    ok = 0;
    while (!config_was_taken(tag) && $realtime < limit) @(posedge core_clk);
    if (!config_was_taken(tag)) begin
      fail($sformatf("configuration tag %0d not taken from s_axis within %0d core cycles", tag, take_cycles));
      return;
    end
    if (ack_arrived[tag]) begin
      ok = 1;
      return;
    end
    taken = config_accepted_at(tag);
    held_taken = taken;
    limit = taken + (config_drain_high(tag) + TIMEOUT_ACK_CYCLES + 1) * core_period;
    while (!ack_arrived[tag] && $realtime < limit) @(posedge core_clk);
    ok = ack_arrived[tag];
    if (ok) return;
    fail($sformatf("no acknowledgement of tag %0d within DRAIN_TIMEOUT + %0d = %0d core cycles of its take", tag,
                   TIMEOUT_ACK_CYCLES, config_drain_high(tag) + TIMEOUT_ACK_CYCLES));

    // Revision 1 may take twice DRAIN_TIMEOUT, which the acknowledgement then shows
    limit = taken + (2 * config_drain_high(tag) + ACK_CYCLES) * core_period;
    while (!ack_arrived[tag] && $realtime < limit) @(posedge core_clk);
    ok = ack_arrived[tag];
  endtask

  // Release 1.5 holds s_axis for ever in these cases. A core reset clears the stream, so that the next
  // case still runs.
  task automatic clear_stalled_stream(string what);
    note($sformatf("core reset to clear the stream after %s", what));
    set_reset(0, 0);
    host_queue.delete();
    host_packets.delete();
    host_head_loaded = 0;
    deferred_templates.delete();
    deferred_repeats.delete();
    deferred_commands.delete();
    template_deferring = 0;
    refusals_open = 0;
    #(minimum_reset(0));
    set_reset(0, 1);
    wait_fifo_runs(what);
  endtask

  // tx_rst_n low, then tx_clk stopped under it, and back. No packet is in the FIFO at the reset, so
  // none may be skipped after it.
  task automatic stop_tx_in_reset();
    set_reset(1, 0);
    tx_skip_allowed = 0;
    #(tx_ns(random_real(5.0, 20.0)));
    tx_running = 0;
    if (tx_clk) @(negedge tx_clk);
  endtask

  task automatic restart_tx_from_reset();
    #(tx_ns(random_real(1.0, 10.0)));
    tx_running = 1;
    #(tx_ns(random_real(10.0, 40.0)));
    set_reset(1, 1);
    tx_skip_allowed = 0;
  endtask

  // 140 templates of two beats in training mode, more than the 128 descriptors hold. Once the
  // rings have been unable to drain for DRAIN_TIMEOUT core cycles from the start of training mode, every
  // template that finds no room is refused. A few descriptors may wait beyond the ring, so the host
  // errors tell how many entered, and those must be the first ones.
  task automatic refused_in_training_mode();
    int  timeout = 200 + random_below(1301);
    int  shorts [$];
    int  entered;
    int  refused_before;
    int  ahead = 0;
    int  tag;
    real earliest;
    real latest;
    real started;
    real limit;
    bit  ok;
    logic [31:0] value;
    template_set(1, 16, 0, shorts);
    note($sformatf("140 templates in training mode, DRAIN_TIMEOUT %0d", timeout));
    reg_write(REG_DRAIN_TIMEOUT, timeout);
    tag = send_config(REG_CTRL, 1, 32'hF1);
    wait_config_taken(tag, $realtime + core_ns(1000.0));
    earliest = config_accepted_at(tag) + timeout * core_period;
    wait_ack(tag, value, ok);
    started = $realtime;
    refused_before = refusals_seen;
    first_refusal = -1.0;
    template_deferring = 1;
    refusals_open = 140;
    for (int i = 0; i < 140; i++) send_template(shorts[random_below(shorts.size())], 0);
    limit = started + (timeout + 4 * 140 + ACK_CYCLES) * core_period;
    while (host_queue.size() != 0 && $realtime < limit) @(posedge core_clk);
    if (host_queue.size() != 0) begin
      fail($sformatf("s_axis holds %0d beats %0d core cycles into training mode, DRAIN_TIMEOUT %0d: no template refused",
                     host_queue.size(), timeout + 4 * 140 + ACK_CYCLES, timeout));
      clear_stalled_stream("templates that wait for room in training mode");
      return;
    end
    cycles(ACK_CYCLES);

    // No template is refused while the descriptor ring has room, and the refused ones are the last
    entered = 140 - (refusals_seen - refused_before);
    note($sformatf("%0d templates entered the rings in training mode and %0d were refused", entered, 140 - entered));
    if (entered == 140) fail("no template refused in training mode after 140 were sent");
    if (first_refusal >= 0.0) begin
      foreach (deferred_commands[i]) if (deferred_commands[i] < first_refusal) ahead++;
      if (ahead <= 128 || entered < 128) begin
        fail($sformatf("template refused when %0d templates had begun in training mode, where 128 fit (%0d refused)",
                       ahead, 140 - entered));
        clear_stalled_stream("templates refused while the rings had room");
        return;
      end
    end

    // The count runs from the start of training mode, which comes between the take of the CTRL write and
    // its acknowledgement. A template that finds no room after it is refused at once.
    latest = started + timeout * core_period;
    if (entered < deferred_commands.size() && deferred_commands[entered] > latest) latest = deferred_commands[entered];
    latest += ACK_CYCLES * core_period;
    if (first_refusal >= 0.0) begin
      note($sformatf("first refusal %0.1f core cycles after the acknowledgement that began training mode",
                     (first_refusal - started) / core_period));
      if (first_refusal < earliest)
        fail($sformatf("template refused %0.1f core cycles after the take of the CTRL write, DRAIN_TIMEOUT %0d",
                       (first_refusal - earliest) / core_period + timeout, timeout));
      if (first_refusal > latest)
        fail($sformatf("first template refused %0.1f core cycles into training mode, DRAIN_TIMEOUT %0d",
                       (first_refusal - started) / core_period, timeout));
    end
    release_deferred(entered);
    refusals_open = 0;
    tag = send_config(REG_CTRL, 1, 32'hF0);
    send_template(shorts[random_below(shorts.size())], 0);
    wait_ack(tag, value, ok);
    wait_quiet();
  endtask

  // Eight templates of 64 body beats fill the 512 places of the body ring in training mode, and
  // a ninth waits for room with a configuration packet behind it. When the packet has waited
  // DRAIN_TIMEOUT core cycles the ninth is refused, and the packet is acknowledged with the timeout bit.
  task automatic refused_behind_config_in_training_mode();
    int  longs [$];
    int  shorts [$];
    int  tag;
    bit  ok;
    template_set(1009, 1024, 0, longs);
    template_set(1, 16, 0, shorts);
    reg_write(REG_DRAIN_TIMEOUT, 1000);
    reg_write(REG_CTRL, 32'hF1);
    first_refusal = -1.0;
    for (int i = 0; i < 8; i++) send_template(longs[random_below(longs.size())], 0);
    send_refused_template(shorts[random_below(shorts.size())]);
    tag = send_config(REG_CTRL, 1, 32'hF0, 1);
    send_template(shorts[random_below(shorts.size())], 0);
    wait_timed_out_ack(tag, 2000, ok);
    note_refusal("template behind the full body ring in training mode");
    if (!ok) begin
      clear_stalled_stream("a configuration packet behind a template that waits for room");
      return;
    end
    wait_quiet();
  endtask

  // ---------------------------------------------------------------
  // Test: ordering of configuration with traffic, and the template rings

  // A configuration packet is held at least until the last packet ahead of it has begun at the pins, and
  // s_axis_tready must stay low meanwhile. The host driver checks the first edge after the take.
  bit hold_watch = 0;

  task automatic watch_config_hold();
    while (hold_watch) begin
      @(posedge core_clk);
      foreach (ack_expect[i])
        if (ack_expect[i].drains && $realtime > ack_expect[i].accept_time + 1.5 * core_period && tx_expect.size() != 0
            && tx_expect[0].serial <= ack_expect[i].last_serial && s_axis_tready !== 1'b0) begin
          fail($sformatf("s_axis_tready is %b while configuration tag %0d waits for packet serial %0d", s_axis_tready,
                         ack_expect[i].tag, tx_expect[0].serial));
          break;
        end
    end
  endtask

  // Lane enables applied while tx_clk is stopped
  // With the resets high and nothing on its way, tx_clk stops and one to four configuration packets
  // follow, one of them a CTRL write. Each is acknowledged with the timeout bit, since the transmit
  // side cannot confirm it, and the lane monitor holds every lane to CTRL from the fourth rising edge
  // after the clock returns. Release 1.6 kept the old enables after an even count until the next
  // packet, so the count is taken from the seed itself, which gives two at seed 1 at either grade and
  // in either simulator.
  task automatic lane_enables_while_tx_stopped();
    int          count = 1 + int'(seed % 4);
    int          ctrl_at = random_below(count);
    logic [3:0]  lanes = 4'(1 + random_below(14));
    int          gap = 20 + random_below(181);
    int          reads [6] = '{REG_IDLE_LEVEL, REG_TRAIN_PATTERN, REG_TRAIN_TIMER, REG_EQ_LIMITS, REG_DRAIN_TIMEOUT,
                               REG_SCRATCH};
    int          short_templates [$];
    int          tag;
    int          followed = 1;
    bit          ok;
    string       what;
    template_set(1, 300, 1, short_templates);
    what = $sformatf("TX_LANE_EN %b written %s while tx_clk was stopped", lanes,
                     count == 1 ? "alone" : $sformatf("among %0d configuration packets", count));
    note(what);
    reg_write(REG_DRAIN_TIMEOUT, 32'd220);
    reg_write(REG_CTRL, 32'hF0);
    wait_tx_drained();
    #(tx_ns(100.0));

    tx_running = 0;
    if (tx_clk) @(negedge tx_clk);
    #(tx_ns(random_real(5.0, 50.0)));
    for (int i = 0; i < count; i++) begin
      if (i == ctrl_at) tag = send_config(REG_CTRL, 1, {24'h0, lanes, 4'h0}, 1);
      else if (random_below(3) == 0) tag = send_config(REG_SCRATCH, 1, random32(), 1);
      else tag = send_config(reads[random_below(6)], 0, 32'h0, 1);
      wait_timed_out_ack(tag, 2000, ok);
    end
    #(tx_ns(random_real(5.0, 200.0)));

    // Lanes after the return, then one template behind the gap. At the falling edge of tx_clk the pins
    // hold the word launched at the rising edge before it, and edges are numbered from 1, the first
    // after the return.
    tx_running = 1;
    for (int cycle = 1; cycle <= gap; cycle++) begin
      logic [31:0] words [4];
      @(negedge tx_clk);
      words[0] = tx_lane0_data;
      words[1] = tx_lane1_data;
      words[2] = tx_lane2_data;
      words[3] = tx_lane3_data;
      for (int lane = 0; lane < 4; lane++) if ((words[lane] === 32'h0) == lanes[lane]) followed = cycle + 1;
    end
    if (followed > gap)
      fail($sformatf("%s: the lanes do not follow CTRL in %0d tx_clk edges after the clock returned", what, gap));
    else if (followed > RETURN_ENABLE_EDGE)
      fail($sformatf("%s: the lanes follow CTRL from tx_clk edge %0d after the clock returned, edge %0d at the latest",
                     what, followed, RETURN_ENABLE_EDGE));
    else
      note($sformatf("%s: the lanes follow CTRL from tx_clk edge %0d after the clock returned", what, followed));

    send_template(short_templates[random_below(short_templates.size())], 0);
    wait_tx_drained();

    reg_write(REG_CTRL, 32'hF0);
    reg_write(REG_DRAIN_TIMEOUT, 32'hFFFF);
    wait_quiet();
  endtask

  task automatic test_ordering();
    watchdog_ns = 60000.0;
    configure_lanes(-300.0, 300.0, 6);
    device_noise = 1;
    bring_up();
    loopback = 1;
    hold_watch = 1;
    fork
      watch_config_hold();
    join_none

    // Lane enables and mode change between back-to-back packets
    send_template(35, 1);
    void'(send_config(REG_CTRL, 1, 32'h30));
    send_template(2, 0);
    send_template(7, 1);
    void'(send_config(REG_CTRL, 1, 32'hC0));
    send_template(8, 0);
    void'(send_config(REG_CTRL, 1, 32'hA0));
    send_template(12, 0);
    void'(send_config(REG_CTRL, 1, 32'hF1));
    send_template(9, 0);
    send_template(3, 0);
    #(tx_ns(600.0));
    void'(send_config(REG_CTRL, 1, 32'hF0));
    send_template(10, 0);
    wait_quiet();

    // Descriptors waiting behind a long packet, then more templates than the rings hold
    send_template(34, 7);
    for (int i = 0; i < 140; i++) begin
      send_template(31 + random_below(3), 0);
      if (i == 129 || i == 135) void'(send_config(REG_SCRATCH, 1, random32()));
    end
    for (int i = 0; i < 40; i++) send_template(39 + random_below(17), random_below(2));
    wait_quiet();

    // Bodies written into the banks while the expander plays from them
    host_gaps = 1;
    start_host_feeder(MIXED_TEMPLATES, 3);
    #(tx_ns(5000.0));
    host_feeding = 0;
    host_gaps = 0;
    wait_quiet();

    // Templates that wait for room while training mode keeps the rings from draining
    if (revision >= 3) begin
      refused_in_training_mode();
      refused_behind_config_in_training_mode();
      reg_write(REG_DRAIN_TIMEOUT, 32'hFFFF);
    end else begin
      note("templates waiting for room left out at revision 1 (erratum)");
    end

    // Lane enables applied while tx_clk is stopped
    if (revision >= 4) lane_enables_while_tx_stopped();
    else note($sformatf("lane enables applied while tx_clk is stopped left out at revision %0d (erratum)", revision));
    hold_watch = 0;
    check_counters(1);
  endtask

  // ---------------------------------------------------------------
  // Test: header and CRC errors on the return lanes

  function automatic void lanes_follow(int lane, real words);
    for (int other = 0; other < 4; other++) lane_skew[other] = other == lane ? 0.0 : words * rx_nominal;
  endfunction

  // Other lanes stopped inside a frame. A stopped clock loses between half a word less and half a word more
  // than its stop, and a following lane starts anywhere within its cycle, so the restart is timed from the
  // words at the pins: no word of the frame trails the leading lane's by more than lead plus missed words.
  task automatic rx_lead_and_stall(int lane, real lead, real missed);
    int serial;
    int index;
    real restart = 1.0e12;
    wait_rx_drained();
    lanes_follow(lane, lead);
    note($sformatf("lane %0d ahead by %0.0f words, the others stopped until they trail by %0.2f", lane, lead,
                   lead + missed));
    serial = device_push(0, 34 + random_below(3), random_below(32), -1, $realtime);
    for (int other = 0; other < 4; other++)
      if (other != lane)
        while (!(lane_frame[other] == serial && lane_word_index[other] >= 20)) @(posedge rx_clk[other]);
    for (int other = 0; other < 4; other++) if (other != lane) rx_running[other] = 0;

    // The next word of a stopped lane leaves half a cycle after the restart, and the rest one a cycle. The
    // margin covers the rounding of delays to 1 ps.
    #(rx_nominal);
    index = device_index(serial);
    for (int other = 0; other < 4; other++)
      if (other != lane)
        for (int k = lane_word_index[other]; k < device_frames[index].length; k++) begin
          real due = device_frames[index].start_time[lane] + (k + lead + missed) * rx_period[lane]
                     - (k - lane_word_index[other] + 0.5) * rx_period[other];
          if (due < restart) restart = due;
        end
    restart -= EDGE_MARGIN;
    if (restart > $realtime) #(restart - $realtime);
    for (int other = 0; other < 4; other++) rx_running[other] = 1;
    wait_rx_drained();
  endtask

  // Short frames with gaps
  task automatic rx_lead_with_gaps(int lane, real lead, int frames);
    wait_rx_drained();
    lanes_follow(lane, lead);
    for (int i = 0; i < frames; i++) begin
      int serial = device_push(0, 31 + random_below(3), random_below(32), -1, $realtime);
      wait_device_frame_started(serial, lane);
      while (lane_frame[lane] == serial) @(posedge rx_clk[lane]);
      repeat (1 + random_below(3)) @(posedge rx_clk[lane]);
    end
    wait_rx_drained();
  endtask

  task automatic test_rx_errors();
    int order [$];
    watchdog_ns = 40000.0;
    configure_lanes(-300.0, 300.0, 12);
    device_noise = 1;
    bring_up();
    for (int c = 0; c < error_case_count; c++) order.push_back(c);
    order.shuffle();
    foreach (order[i]) begin
      int c = order[i];
      void'(device_push(0, int'(error_cases[c][191:184]), random_below(32), c, $realtime));
      if (random_below(3) == 0) void'(device_push(0, 24 + random_below(4), random_below(32), -1, $realtime));
      if (random_below(3) == 0) void'(device_push(0, random_below(template_count), random_below(32), -1, $realtime));
      if (random_below(5) == 0) wait_rx_drained();
    end
    wait_rx_drained();

    // Each lane ahead in turn. Lead and stop add up to 26 to 27 words at the pins, so the leading lane's deskew store
    // fills while nothing is read and the backlog stays within the DESKEW_DEPTH + 3 words of the deskew.
    // The stopped lanes miss fewer than DESKEW_DEPTH words, so no lane event may come. Gaps of one to
    // three words refill its queue in the receive check just before the release goes on.
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 3; i++) begin
        real lead = 3 + random_below(4);
        rx_lead_and_stall(lane, lead, random_real(26.0, 27.0) - lead);
      end
      rx_lead_with_gaps(lane, 10 + random_below(6), 60);
    end
    wait_rx_drained();
    cycles(64);
    check_counters(1);
  endtask

  // ---------------------------------------------------------------
  // Test: lane faults and the deskew depth

  task automatic lane_fault_destroyed_marker(int lane);
    int  serial;
    real first;
    for (int i = 0; i < 2; i++) void'(device_push(0, 34 + random_below(3), random_below(32), -1, $realtime));
    serial = device_push(0, 35, random_below(32), -1, $realtime);
    device_frames[device_index(serial)].destroy_marker = 4'b1 << lane;
    for (int i = 0; i < 2; i++) void'(device_push(0, 34 + random_below(3), random_below(32), -1, $realtime));
    wait_device_frame_started(serial, (lane + 1) % 4);
    first = device_frame_first_start(serial);
    add_disturbance(first - rx_ns(1.0), first + DESKEW_DEPTH * rx_nominal + window_slack_ns);
    add_lane_rule(first, first + (DESKEW_DEPTH + 1) * rx_nominal + window_slack_ns, CAUSE_LOST, 4'b1 << lane, 0, 0, 1,
                  0, 4'h0, $sformatf("destroyed START marker on lane %0d", lane));
    wait_rx_drained();
    check_lane_rules(0);
  endtask

  // A lane that stops between frames misses the next markers; one that stops inside a frame stalls the
  // release, and the others wait DESKEW_DEPTH + 1 words before the lost event
  task automatic lane_fault_stopped(int lane, bit mid_frame);
    real stopped;
    int  last;
    real bound = (DESKEW_DEPTH + 2) * rx_nominal + window_slack_ns;
    start_device_feeder(LONG_TEMPLATES, 3);
    #(rx_ns(400.0));
    if (mid_frame) begin
      while (lane_word_index[lane] < 20) @(posedge rx_clk[lane]);
    end else begin
      lane_hold[lane] = 1;
      while (lane_word_index[lane] >= 0) @(posedge rx_clk[lane]);
      repeat (4) @(posedge rx_clk[lane]);
    end
    stop_rx_clock(lane);
    stopped = $realtime;
    last = disturbance_until.size();
    add_disturbance(stopped, 1.0e12);
    add_lane_rule(stopped, mid_frame ? stopped + bound : 1.0e12, CAUSE_LOST, 4'b1 << lane, 0, 0, 1, 0, 4'h0,
                  $sformatf("lane %0d stopped %s", lane, mid_frame ? "inside a frame" : "between frames"));
    add_lane_rule(stopped, 1.0e12, CAUSE_LOST, 4'b1 << lane, 0, 0, 0, 1 << CAUSE_LOST, 4'b1 << lane,
                  "frames missed by the stopped lane");
    #(rx_ns(600.0));
    restart_rx_clock(lane);
    disturbance_until[last] = $realtime + recovery_ns;
    lane_rules[lane_rules.size() - 1].closes = $realtime + recovery_ns;
    #(rx_ns(1000.0));
    device_feeding = 0;
    wait_rx_drained();
    check_lane_rules(0);
  endtask

  // Overflow is a backstop that no lane within its rate can reach, so the lane's clock runs at three
  // times its rate, as a CDR fault would give, until its elastic buffer overflows
  task automatic lane_fault_overflow(int lane);
    real fast;
    int  last;
    real nominal = rx_period[lane];
    wait_rx_drained();
    fast = $realtime;
    last = disturbance_until.size();
    add_disturbance(fast, 1.0e12);
    add_lane_rule(fast, 1.0e12, CAUSE_DOWN, 4'b1 << lane, 0, 1, 1, 1 << CAUSE_DOWN, 4'b1 << lane,
                  $sformatf("overflow of lane %0d", lane));
    rx_period[lane] = nominal / 3.0;
    #(rx_ns(100.0));
    rx_period[lane] = nominal;
    for (int other = 0; other < 4; other++) lane_hold[other] = 1;
    #(48 * rx_nominal);
    for (int other = 0; other < 4; other++) lane_hold[other] = 0;
    disturbance_until[last] = $realtime + recovery_ns;
    lane_rules[lane_rules.size() - 1].closes = $realtime + recovery_ns;
    for (int i = 0; i < 4; i++) void'(device_push(0, random_below(24), random_below(32), -1, $realtime + recovery_ns));
    wait_rx_drained();
    check_lane_rules(0);
  endtask

  // A stalled lane stops inside a frame after word 19, and its word 20 reaches the pins the given number
  // of words after word 19 of the lane that runs on, which delivers that many words alone
  real runner_edge = 0;
  int  stalls_left = 0;

  task automatic stall_lane(int lane, int serial, int runner, real words);
    while (!(lane_frame[lane] == serial && lane_word_index[lane] >= 20)) #(rx_ns(0.05));
    rx_running[lane] = 0;
    wait (runner_edge > 0.0);
    #(runner_edge + (words + 1.0) * rx_period[runner] - rx_period[lane] / 2.0 - $realtime);
    rx_running[lane] = 1;
    stalls_left--;
  endtask

  // One frame in which the stalled lanes miss the given number of words; with lost set, the lost event for
  // exactly those lanes must come, and without it no event may come and the frame must be reported
  task automatic stall_inside_frame(logic [3:0] stalled, real words, bit lost);
    int  serial;
    int  runner = 0;
    real stopped;
    for (int lane = 3; lane >= 0; lane--) if (!stalled[lane]) runner = lane;
    wait_rx_drained();
    #(rx_ns(random_real(10.0, 60.0)));
    serial = device_push(0, 34 + random_below(3), random_below(32), -1, $realtime);
    device_frames[device_index(serial)].may_lose = lost;
    wait_device_frame_started(serial, runner);
    stopped = $realtime + 20 * rx_nominal;
    if (lost)
      add_lane_rule(stopped, stopped + (DESKEW_DEPTH + 4) * rx_nominal + window_slack_ns, CAUSE_LOST, stalled, 0, 0, 1,
                    0, 4'h0, $sformatf("lanes %b missing %0.1f words inside a frame", stalled, words));
    stalls_left = 0;
    runner_edge = 0;
    fork
      begin
        while (!(lane_frame[runner] == serial && lane_word_index[runner] >= 20)) #(rx_ns(0.05));
        runner_edge = rx_last_edge[runner];
      end
    join_none
    for (int lane = 0; lane < 4; lane++) begin
      automatic int l = lane;
      if (stalled[lane]) begin
        stalls_left++;
        fork
          stall_lane(l, serial, runner, words);
        join_none
      end
    end
    wait (stalls_left == 0);
    wait_rx_drained();
    #(rx_ns(100.0));
    check_lane_rules(0);
  endtask

  // The lanes that run on deliver the window alone: DESKEW_DEPTH words missed give no event, and
  // DESKEW_DEPTH + 2.5 give the lost event. Lane 3 runs alone in most frames, so that its own count
  // decides.
  task automatic lane_fault_stall_window();
    real skew [4];
    for (int lane = 0; lane < 4; lane++) begin
      skew[lane] = lane_skew[lane];
      lane_skew[lane] = 0;
    end
    for (int i = 0; i < 12; i++) begin
      logic [3:0] stalled = i % 4 == 3 ? 4'b1110 : 4'b0111;
      stall_inside_frame(stalled, DESKEW_DEPTH, 0);
      stall_inside_frame(stalled, DESKEW_DEPTH + 2.5, 1);
    end
    for (int lane = 0; lane < 4; lane++) lane_skew[lane] = skew[lane];
  endtask

  task automatic lane_fault_deskew_depth();
    int  serial;
    real first;
    set_rx_ppm(0, -300.0);
    set_rx_ppm(1, -300.0);
    set_rx_ppm(2, -300.0);
    set_rx_ppm(3, 300.0);
    for (int lane = 0; lane < 4; lane++) lane_skew[lane] = 0;
    #(rx_ns(200.0));

    // Exactly DESKEW_DEPTH words behind the first lane's marker passes
    for (int i = 0; i < 6; i++) begin
      serial = device_push(0, 34 + random_below(3), random_below(32), -1, $realtime);
      device_frames[device_index(serial)].lag_lane = 3;
      device_frames[device_index(serial)].lag_mode = 1;
      device_frames[device_index(serial)].lag_words = DESKEW_DEPTH;
      wait_device_frame_started(serial, 3);
      if (device_index(serial) < device_frames.size())
        note($sformatf("lane 3 marker %0.3f ns after the first lane's",
                       device_frames[device_index(serial)].start_time[3] - device_frame_first_start(serial)));
      wait_rx_drained();
      #(rx_ns(random_real(10.0, 60.0)));
    end

    // A word more, and a synchronizer cycle, gives the lost-lane event
    for (int i = 0; i < 3; i++) begin
      serial = device_push(0, 34 + random_below(3), random_below(32), -1, $realtime);
      device_frames[device_index(serial)].lag_lane = 3;
      device_frames[device_index(serial)].lag_mode = 2;
      device_frames[device_index(serial)].lag_words = DESKEW_DEPTH + 1.0 + core_period / rx_nominal;
      wait_device_frame_started(serial, 0);
      first = device_frame_first_start(serial);
      add_disturbance(first - rx_ns(1.0), first + rx_ns(200.0));
      add_lane_rule(first, first + (DESKEW_DEPTH + 1) * rx_nominal + window_slack_ns, CAUSE_LOST, 4'b1000, 0, 0, 1,
                    0, 4'h0, "lane 3 more than DESKEW_DEPTH words late");

      // The late marker then opens a window of its own, which runs out on the other lanes
      add_lane_rule(first, first + rx_ns(200.0), CAUSE_LOST, 4'b0111, 0, 0, 0, 1 << CAUSE_LOST, 4'b0111,
                    "window of the late marker");
      wait_rx_drained();
      #(rx_ns(300.0));
      check_lane_rules(0);
    end
    for (int i = 0; i < 3; i++) void'(device_push(0, random_below(24), random_below(32), -1, $realtime));
    wait_rx_drained();
  endtask

  task automatic test_lane_faults();
    watchdog_ns = 80000.0;
    configure_lanes(-300.0, 300.0, 2);
    bring_up();
    for (int lane = 0; lane < 4; lane++) lane_fault_destroyed_marker(lane);
    lane_fault_stopped(random_below(4), 0);
    lane_fault_stopped(random_below(4), 1);
    for (int lane = 0; lane < 4; lane++) lane_fault_overflow(lane);
    lane_fault_deskew_depth();
    lane_fault_stall_window();
    cycles(64);
    check_counters(1);
  endtask

  // ---------------------------------------------------------------
  // Test: status backpressure and dropped records

  function automatic bit config_was_taken(int tag);
    if (ack_arrived[tag]) return 1;
    foreach (ack_expect[i]) if (ack_expect[i].tag == tag) return 1;
    return 0;
  endfunction

  function automatic real config_presented(int tag);
    foreach (ack_expect[i]) if (ack_expect[i].tag == tag) return ack_expect[i].present_time;
    return $realtime;
  endfunction

  task automatic wait_config_taken(int tag, real limit);
    while (!config_was_taken(tag) && $realtime < limit) @(posedge core_clk);
  endtask

  // With m_axis stalled, twelve reports and four acknowledgements fill the sixteen entries of the status
  // FIFO. A configuration packet is applied while an entry is free, so the next one is taken within the
  // acknowledgement bound. The fifth finds no entry and keeps the port closed.
  task automatic stalled_configs();
    int          tags [6];
    int          sent = 0;
    int          reports_before;
    int          dropped_before;
    bit          ok;
    logic [31:0] value;
    wait_rx_drained();
    cycles(64);
    reports_before = reports_seen;
    dropped_before = dropped_seen;
    set_ready(READY_LOW);
    for (int i = 0; i < 16; i++) begin
      void'(device_push(0, 31 + random_below(3), random_below(32), -1, $realtime));
      sent++;
    end
    while (device_frames.size() != 0) cycles(8);
    #(report_latency_ns);

    for (int i = 0; i < 6; i++) tags[i] = send_config(REG_SCRATCH, 1, random32());
    wait_config_taken(tags[0], $realtime + ACK_CYCLES * core_period);
    for (int i = 1; i < 5; i++) begin
      wait_config_taken(tags[i], config_presented(tags[i - 1]) + ACK_CYCLES * core_period);
      if (!config_was_taken(tags[i])) begin
        fail($sformatf("configuration tag %0d held %0d core cycles with m_axis stalled and %0d records queued",
                       tags[i - 1], ACK_CYCLES, 12 + i - 1));
        break;
      end
    end

    // Reports dropped while full
    for (int i = 0; i < 4; i++) begin
      void'(device_push(0, 31 + random_below(3), random_below(32), -1, $realtime));
      sent++;
    end
    repeat (4 * ACK_CYCLES) begin
      @(posedge core_clk);
      if (config_was_taken(tags[5])) begin
        fail($sformatf("configuration tag %0d taken while tag %0d had no free status entry", tags[5], tags[4]));
        break;
      end
    end
    while (device_frames.size() != 0) cycles(8);

    set_ready(READY_HIGH);
    for (int i = 0; i < 3; i++) begin
      void'(device_push(0, 31, i, -1, $realtime));
      sent++;
    end
    wait_ack(tags[5], value, ok);
    wait_rx_drained();
    cycles(64);
    if (reports_seen - reports_before != 15 || dropped_seen - dropped_before != sent - 15)
      fail($sformatf("%0d reports and %0d dropped for %0d frames, twelve of them queued while m_axis was stalled",
                     reports_seen - reports_before, dropped_seen - dropped_before, sent));
  endtask

  task automatic test_backpressure();
    int          sent = 0;
    int          reports_before;
    int          tag;
    bit          ok;
    logic [31:0] value;
    watchdog_ns = 40000.0;
    configure_lanes(-300.0, 300.0, 3);
    bring_up();
    reg_write(REG_SCRATCH, 32'h600DF00D);
    drops_expected = 1;
    stale_check = 0;

    // Reports queue up to their share of the FIFO, the rest are dropped and counted
    reports_before = reports_seen;
    set_ready(READY_LOW);
    for (int i = 0; i < 180; i++) begin
      void'(device_push(0, 31 + random_below(3), i % 32, -1, $realtime));
      sent++;
      if (i == 60) tag = send_config(REG_SCRATCH, 0, 32'h0);
    end
    while (device_frames.size() != 0) cycles(8);
    #(core_ns(200.0));
    set_ready(READY_HIGH);
    for (int i = 0; i < 3; i++) begin
      void'(device_push(0, 31, i, -1, $realtime));
      sent++;
    end
    wait_ack(tag, value, ok);
    if (ok && value != 32'h600DF00D) fail($sformatf("SCRATCH read %h under backpressure", value));
    wait_rx_drained();
    cycles(64);
    if (dropped_seen == 0) fail("no report dropped while m_axis_tready was low");
    if (reports_seen - reports_before + dropped_seen != sent)
      fail($sformatf("%0d reports and %0d dropped for %0d frames", reports_seen - reports_before, dropped_seen, sent));

    // Random backpressure
    set_ready(READY_RANDOM, 30);
    for (int i = 0; i < 100; i++) begin
      void'(device_push(0, 28 + random_below(6), random_below(32), -1, $realtime));
      sent++;
    end
    while (device_frames.size() != 0) cycles(8);
    #(core_ns(200.0));
    set_ready(READY_HIGH);
    for (int i = 0; i < 3; i++) begin
      void'(device_push(0, 31, i, -1, $realtime));
      sent++;
    end
    wait_rx_drained();
    cycles(64);
    if (reports_seen - reports_before + dropped_seen != sent)
      fail($sformatf("%0d reports and %0d dropped for %0d frames", reports_seen - reports_before, dropped_seen, sent));
    reg_read(REG_DROPPED, value);
    if (value[15:0] != 16'(dropped_seen)) fail($sformatf("DROPPED %0d, records carry %0d", value[15:0], dropped_seen));
    reg_read(REG_RX_GOOD, value);
    if (value != sent) fail($sformatf("RX_GOOD %0d after %0d good frames", value, sent));
    stalled_configs();
  endtask

  // ---------------------------------------------------------------
  // Tests: resets in mid-traffic

  // Waits for a packet to start at the transmit pins and returns that time
  task automatic wait_tx_start(output real when);
    int earlier = tx_starts;
    real limit = $realtime + tx_ns(5000.0);
    while (tx_starts == earlier && $realtime < limit) @(posedge tx_clk);
    when = $realtime;
  endtask

  // Lane enables through a core reset
  // From the fall of core_rst_n every tx_clk edge is kept with the words launched at it, and every
  // core_clk edge. The pins still show the word of the edge before while the edge is taken.
  bit           enable_recording = 0;
  real          enable_tx_edges [$];
  logic [127:0] enable_words [$];
  real          enable_core_edges [$];

  always @(posedge tx_clk) begin : enable_recorder
    if (enable_recording) begin
      if (enable_tx_edges.size() != 0)
        enable_words.push_back({tx_lane3_data, tx_lane2_data, tx_lane1_data, tx_lane0_data});
      enable_tx_edges.push_back($realtime);
    end
  end

  always @(posedge core_clk) if (enable_recording) enable_core_edges.push_back($realtime);

  task automatic start_enable_record();
    enable_tx_edges.delete();
    enable_words.delete();
    enable_core_edges.delete();
    enable_recording = 1;
  endtask

  function automatic string packed_words(logic [127:0] words);
    return $sformatf("%h %h %h %h", words[31:0], words[63:32], words[95:64], words[127:96]);
  endfunction

  // The lanes take the reset value of TX_LANE_EN, all four on, from the third tx_clk edge after the fall
  // or the second after the third core_clk edge, whichever is later. They keep the enables of before the
  // reset at the first two tx_clk edges and at every edge before that core_clk edge, and may show either
  // at the first edge after it; under a transmit reset already in force they may show either until they
  // must follow. Edges are numbered from 1, the first after the fall. A tx_clk edge within EDGE_MARGIN of
  // that core_clk edge may be counted on either side of it.
  localparam int ENABLE_TX_EDGE = 3;
  localparam int ENABLE_EDGES_AFTER_CORE = 2;

  function automatic void check_enable_record(logic [3:0] earlier, string what, bit tx_in_reset);
    int  first_after = -1;
    int  follow_low;
    int  follow_high;
    int  taken = -1;
    real third;
    bit  restarted = 0;
    bit  early_flagged = 0;
    bit  hold_flagged = 0;
    int  zero_beats = 0;
    if (enable_core_edges.size() < 3 || enable_tx_edges.size() < 8) begin
      fail($sformatf("%s: %0d core_clk and %0d tx_clk edges after core_rst_n fell", what, enable_core_edges.size(),
                     enable_tx_edges.size()));
      return;
    end
    third = enable_core_edges[2];
    for (int i = 0; i < enable_tx_edges.size(); i++)
      if (enable_tx_edges[i] > third) begin
        first_after = i;
        break;
      end
    if (first_after < 0) begin
      fail($sformatf("%s: no tx_clk edge after the third core_clk edge after core_rst_n fell", what));
      return;
    end
    follow_low = first_after;
    follow_high = first_after + ENABLE_EDGES_AFTER_CORE - 1;
    if (enable_tx_edges[first_after] - third < EDGE_MARGIN) follow_high++;
    if (first_after > 0 && third - enable_tx_edges[first_after - 1] < EDGE_MARGIN) follow_low--;
    if (follow_low < ENABLE_TX_EDGE - 1) follow_low = ENABLE_TX_EDGE - 1;
    if (follow_high < ENABLE_TX_EDGE - 1) follow_high = ENABLE_TX_EDGE - 1;
    if (tx_in_reset) follow_low = 0;

    for (int k = 0; k < enable_words.size(); k++) begin
      logic [127:0] words;
      logic [3:0]   zero;
      logic [3:0]   filler;
      logic [3:0]   aligns;
      logic [3:0]   starts;
      words = enable_words[k];
      for (int lane = 0; lane < 4; lane++) begin
        zero[lane] = words[32 * lane +: 32] === 32'h0;
        filler[lane] = words[32 * lane +: 32] === FILLER;
        aligns[lane] = words[32 * lane +: 32] === marker(ALIGN_CODE, 0);
        starts[lane] = is_marker(words[32 * lane +: 32], START_CODE);
      end
      if (taken < 0 && filler == 4'hF) taken = k;

      // Up to the edge, the filler on the lanes enabled before and zero on the others
      if (k < follow_low) begin
        if (((filler & earlier) | (zero & ~earlier)) != 4'hF && !early_flagged) begin
          fail($sformatf("%s: %s launched at tx_clk edge %0d, where the lanes keep their earlier enables up to edge %0d",
                         what, packed_words(words), k + 1, follow_low + 1));
          early_flagged = 1;
        end
        continue;
      end

      // From it the filler on every lane, until the restarted FIFO's first beat
      if (!restarted) begin
        if (k < follow_high && (filler | (zero & ~earlier)) == 4'hF) continue;
        if (filler == 4'hF) continue;
        if ((filler | zero) == 4'hF) begin
          if (!hold_flagged)
            fail($sformatf("%s: %s launched at tx_clk edge %0d, where every lane sends the filler from edge %0d", what,
                           packed_words(words), k + 1, follow_high + 1));
          hold_flagged = 1;
          continue;
        end
        restarted = 1;
        if (aligns != 4'hF && starts != 4'hF)
          fail($sformatf("%s: first beat after the restart, at tx_clk edge %0d, is %s, not ALIGN or START on every lane",
                         what, k + 1, packed_words(words)));
        continue;
      end

      // Then every lane sends
      if (zero != 0) begin
        if (zero_beats == 0)
          fail($sformatf("%s: lanes %b drive zero at tx_clk edge %0d, after the restart (%s)", what, zero, k + 1,
                         packed_words(words)));
        zero_beats++;
      end
    end
    note($sformatf("%s: every lane sends the filler from tx_clk edge %0d, the interface document allows edge %0d%s", what,
                   taken + 1, follow_low + 1, follow_high > follow_low ? $sformatf(" to %0d", follow_high + 1) : ""));
    if (!restarted) fail($sformatf("%s: no beat after the restart in %0d tx_clk edges", what, enable_words.size()));
    if (zero_beats > 1) note($sformatf("%s: %0d beats with a lane at zero after the restart", what, zero_beats));
  endfunction

  // Lane 2 is switched off, and one more configuration packet brings the count since the last core reset
  // to an even number, which release 1.5's lanes took as no change of TX_LANE_EN at the reset. The core
  // reset comes with both clocks running (variant 0), with core_clk stopped low inside it after fewer than
  // three edges (1), or with tx_clk stopped under tx_rst_n (2).
  task automatic core_reset_lane_enables(int variant);
    logic [31:0] value;
    int          short_templates [$];
    string       what;
    case (variant)
      0:       what = "core reset with lane 2 off";
      1:       what = "core reset with lane 2 off and core_clk stopped";
      default: what = "core reset with lane 2 off and tx_clk stopped under tx_rst_n";
    endcase
    for (int t = 0; t < 24; t++) if (t_bytes_m1(t) < 200) short_templates.push_back(t);
    reg_write(REG_CTRL, 32'hB0);
    reg_read(REG_SCRATCH, value);
    cycles(300);
    if (variant == 2) begin
      stop_tx_in_reset();
      #(tx_ns(random_real(1.0, 10.0)));
    end

    set_reset(0, 0);
    start_enable_record();
    if (variant == 1) begin
      repeat (random_below(3)) @(posedge core_clk);
      if (core_clk) @(negedge core_clk);
      force core_clk = 1'b0;
      #(tx_ns(random_real(20.0, 60.0)));

      // The clock generator runs on, and its first edge after the release is a rise
      release core_clk;
      repeat (4) @(posedge core_clk);
    end else begin
      #(minimum_reset(0));
    end
    set_reset(0, 1);
    if (variant == 2) begin
      #(core_ns(random_real(20.0, 100.0)));
      restart_tx_from_reset();
    end

    wait_fifo_runs(what);
    reg_expect(REG_CTRL, 32'hF0, 32'hFFFFFFFF, $sformatf("CTRL after a %s", what));
    send_template(short_templates[random_below(short_templates.size())], 0);
    wait_tx_drained();
    #(tx_ns(20.0));
    enable_recording = 0;
    check_enable_record(4'b1011, what, variant == 2);
    reg_read(REG_SCRATCH, value);
  endtask

  task automatic core_reset_checks();
    reg_expect(REG_SCRATCH, 32'h0, 32'hFFFFFFFF, "SCRATCH after core reset");
    reg_expect(REG_CTRL, 32'hF0, 32'hFFFFFFFF, "CTRL after core reset");
    reg_write(REG_SCRATCH, random32() | 32'h1);
  endtask

  task automatic test_reset_core();
    real reference;
    watchdog_ns = 80000.0;
    configure_lanes(-300.0, 300.0, 4);
    device_noise = 1;
    bring_up();
    loopback = 1;
    if (revision >= 3) for (int variant = 0; variant < 3; variant++) core_reset_lane_enables(variant);
    else note("lane enables after a core reset left out at revision 1 (erratum)");
    reg_write(REG_SCRATCH, 32'h1234);
    start_host_feeder(PLAIN_TEMPLATES, 1);
    for (int i = 0; i < 16; i++) begin
      #(tx_ns(random_real(300.0, 700.0)));
      wait_tx_start(reference);
      #(tx_ns(i * 0.53));
      pulse_reset(0, i % 3 == 2 ? core_ns(random_real(3.6, 30.0)) : minimum_reset(0));
      core_reset_checks();
    end
    host_feeding = 0;
    wait_quiet();
    check_counters(0);
  endtask

  // A transmit reset held entirely while tx_clk is stopped. No edge comes while the pin is low, so no
  // beat held before the reset may leave: from the restart every launched word is the filler or zero
  // until the restarted FIFO delivers ALIGN, or a frame marker, which cannot come before the fifth edge.
  task automatic tx_reset_clock_stopped(real offset);
    real        reference;
    real        restarted;
    real        limit;
    int         launch_edge = -1;
    bit         delivered = 0;
    logic [3:0] zero;
    logic [3:0] filler;
    logic [3:0] aligns;
    logic [3:0] frames;
    logic [31:0] words [4];
    logic [31:0] stopped_words [4];
    wait_tx_start(reference);
    #(offset);
    tx_running = 0;
    if (tx_clk) @(negedge tx_clk);
    stopped_words[0] = tx_lane0_data;
    stopped_words[1] = tx_lane1_data;
    stopped_words[2] = tx_lane2_data;
    stopped_words[3] = tx_lane3_data;
    #(tx_ns(random_real(0.5, 5.0)));
    pulse_reset(1, minimum_reset(1) + tx_ns(random_real(0.0, 20.0)));
    #(tx_ns(random_real(5.0, 100.0)));

    // The lanes switch only at an edge of tx_clk, so the reset leaves them as they were
    words[0] = tx_lane0_data;
    words[1] = tx_lane1_data;
    words[2] = tx_lane2_data;
    words[3] = tx_lane3_data;
    if (words != stopped_words)
      fail($sformatf("lanes changed from %s to %s while tx_clk was stopped", lane_words(stopped_words),
                     lane_words(words)));
    tx_running = 1;
    restarted = $realtime;

    // The first sample after the restart shows the word launched before the stop
    limit = restarted + tx_ns(2000.0);
    while (!delivered && $realtime < limit) begin
      @(posedge tx_clk);
      launch_edge++;
      if (launch_edge == 0) continue;
      words[0] = tx_lane0_data;
      words[1] = tx_lane1_data;
      words[2] = tx_lane2_data;
      words[3] = tx_lane3_data;
      for (int lane = 0; lane < 4; lane++) begin
        zero[lane] = words[lane] === 32'h0;
        filler[lane] = words[lane] === FILLER;
        aligns[lane] = words[lane] === marker(ALIGN_CODE, 0);
        frames[lane] = is_marker(words[lane], START_CODE) || is_marker(words[lane], TRAIN_CODE);
      end
      if ((filler | (zero & tx_may_off)) == 4'hF) continue;
      if (launch_edge >= 5 && ((aligns | zero) == 4'hF || (frames | zero) == 4'hF)) delivered = 1;
      else fail($sformatf("word launched at edge %0d after tx_clk restarted, before the first ALIGN: %s", launch_edge,
                          lane_words(words)));
    end
    if (!delivered) fail($sformatf("no ALIGN within %0.0f ns of tx_clk restarting after a transmit reset", limit - restarted));

    // Packets flow again
    begin
      int earlier = tx_starts;
      wait_tx_start(reference);
      if (tx_starts == earlier) fail("no packet started after a transmit reset with tx_clk stopped");
    end
  endtask

  task automatic test_reset_tx();
    real reference;
    watchdog_ns = 80000.0;
    configure_lanes(-300.0, 300.0, 4);
    device_noise = 1;
    bring_up();
    loopback = 1;
    start_host_feeder(PLAIN_TEMPLATES, 1);
    for (int i = 0; i < 20; i++) begin
      #(tx_ns(random_real(200.0, 500.0)));
      wait_tx_start(reference);
      #(tx_ns(i * 0.61));
      pulse_reset(1, i % 4 == 3 ? tx_ns(random_real(6.4, 40.0)) : minimum_reset(1));
    end
    host_feeding = 0;
    wait_quiet();

    // A transmit reset while training frames play
    send_pattern(0, 256);
    reg_write(REG_TRAIN_TIMER, 32'h0003FFFF);
    reg_write(REG_CTRL, 32'hF1);
    reg_write(REG_TRAIN_CMD, 32'h1);
    for (int i = 0; i < 4; i++) begin
      #(tx_ns(random_real(100.0, 300.0)));
      pulse_reset(1, minimum_reset(1));
      train_exchange(EXCHANGE_RANDOM);
    end
    reg_write(REG_TRAIN_CMD, 32'h2);
    reg_write(REG_CTRL, 32'hF0);
    wait_quiet();
    check_counters(0);
  endtask

  // ---------------------------------------------------------------
  // Test: TX_UNDERFLOW across resets

  // The FIFO runs dry, and TX_UNDERFLOW must equal the filler beats seen. At revision 1 IDLE_LEVEL 0
  // does it. From revision 3 on no value does, so core_clk stops for a while with the resets high,
  // and the transmit side reads the FIFO empty. The return lanes' elastic buffers overflow meanwhile,
  // which gives a lane down event once the core runs again.
  task automatic make_underflows(real dry, output logic [7:0] count);
    logic [31:0] value;
    if (revision == 1) begin
      reg_write(REG_IDLE_LEVEL, 32'h0);
      #(tx_ns(dry));
      reg_write(REG_IDLE_LEVEL, 32'h10);
    end else begin
      int rule;
      int disturbance;

      // core_clk stops only once the write side waits at the level behind a stopped tx_clk. A beat
      // written just before the stop would reach the memory at the next core_clk edge, after its
      // pointer, and the transmit side would send the slot's old beat.
      tx_running = 0;
      if (tx_clk) @(negedge tx_clk);
      #(core_ns(100.0));
      @(negedge core_clk);
      force core_clk = 1'b0;
      disturbance = disturbance_until.size();
      add_disturbance($realtime, 1.0e12);
      rule = lane_rules.size();
      add_lane_rule($realtime, 1.0e12, CAUSE_DOWN, 4'hF, 1, 1, 1, 1 << CAUSE_DOWN, 4'hF, "core_clk stopped");
      tx_running = 1;

      // The clock generator runs on, and its first edge after the release is a rise
      #(64 * tx_period + tx_ns(dry));
      release core_clk;
      disturbance_until[disturbance] = $realtime + recovery_ns;
      lane_rules[rule].closes = $realtime + recovery_ns;
    end
    #(tx_ns(200.0));
    reg_read(REG_TX_UNDERFLOW, value);
    count = value[7:0];
    if (fillers_seen == 0) fail("no underflow filler from the FIFO run dry");
    if (value[7:0] != 8'(fillers_seen > 255 ? 255 : fillers_seen))
      fail($sformatf("TX_UNDERFLOW %0d before the reset, %0d filler beats seen", value[7:0], fillers_seen));
  endtask

  // The count starts again from 0 once the FIFO runs, which the first beat at the lanes after the
  // filler shows
  task automatic wait_fifo_runs(string after);
    real limit = $realtime + tx_ns(3000.0);
    while (tx_relaxed && $realtime < limit) @(posedge core_clk);
    if (tx_relaxed) fail($sformatf("no beat at the lanes %0.0f ns after %s", tx_ns(3000.0), after));
  endtask

  task automatic expect_underflow(logic [7:0] expected, string when);
    logic [31:0] value;
    reg_read(REG_TX_UNDERFLOW, value);
    if (value[7:0] != expected) fail($sformatf("TX_UNDERFLOW %0d %s, expected %0d", value[7:0], when, expected));
  endtask

  // A transmit reset alone holds the count until the FIFO runs again, also with tx_clk stopped
  // after the release, when the read waits for DRAIN_TIMEOUT
  task automatic underflow_tx_reset(real dry, bit stop_clock);
    logic [7:0]  earlier;
    logic [31:0] value;
    bit          ok;
    int          tag;
    make_underflows(dry, earlier);
    if (stop_clock) reg_write(REG_DRAIN_TIMEOUT, 32'd200);
    #(random_real(0.0, tx_period));
    set_reset(1, 0);

    // The register holds through the reset, and counts from 0 once the FIFO runs again
    fillers_seen = 0;
    #(random_real(minimum_reset(1), tx_ns(40.0)));
    expect_underflow(earlier, "during a transmit reset");
    if (stop_clock) begin
      tx_running = 0;
      if (tx_clk) @(negedge tx_clk);
      #(tx_ns(random_real(0.5, 5.0)));
      set_reset(1, 1);
      tag = send_config(REG_TX_UNDERFLOW, 0, 32'h0, 1);
      wait_ack(tag, value, ok);
      if (ok && value[7:0] != earlier)
        fail($sformatf("TX_UNDERFLOW %0d after a transmit reset with tx_clk stopped, expected %0d", value[7:0], earlier));
      #(tx_ns(random_real(5.0, 50.0)));
      tx_running = 1;
      reg_write(REG_DRAIN_TIMEOUT, 32'hFFFF);
    end else begin
      set_reset(1, 1);
    end
    wait_fifo_runs("a transmit reset");
    expect_underflow(8'(fillers_seen), "once the FIFO runs again after a transmit reset");
  endtask

  task automatic underflow_core_reset(real dry);
    logic [7:0] earlier;
    make_underflows(dry, earlier);
    #(random_real(0.0, tx_period));
    pulse_reset(0, random_real(minimum_reset(0), core_ns(20.0)));
    expect_underflow(8'h0, "after a core reset");
    core_reset_checks();
    wait_fifo_runs("a core reset");
    expect_underflow(8'(fillers_seen), "once the FIFO runs again after a core reset");
  endtask

  // Both resets, either first. The count reads 0 from the core reset on, while tx_rst_n is still low.
  task automatic underflow_both_resets(real dry, bit core_first);
    logic [7:0] earlier;
    make_underflows(dry, earlier);
    #(random_real(0.0, tx_period));
    if (core_first) begin
      set_reset(0, 0);
      #(random_real(core_ns(0.5), minimum_reset(0)));
      set_reset(1, 0);
      #(minimum_reset(0));
      set_reset(0, 1);
    end else begin
      set_reset(1, 0);
      #(tx_ns(random_real(0.5, 10.0)));
      pulse_reset(0, random_real(minimum_reset(0), core_ns(20.0)));
    end
    expect_underflow(8'h0, "after both resets, transmit reset still low");
    core_reset_checks();
    #(tx_ns(random_real(0.0, 40.0)));
    set_reset(1, 1);
    wait_fifo_runs("both resets");
    expect_underflow(8'(fillers_seen), "once the FIFO runs again after both resets");
  endtask

  task automatic test_underflow_resets();
    int saturate;
    watchdog_ns = 40000.0;
    configure_lanes(-300.0, 300.0, 4);
    bring_up();

    // One case runs dry long enough to saturate the count
    saturate = random_below(5);
    underflow_tx_reset(saturate == 0 ? 600.0 : random_real(60.0, 200.0), 0);
    underflow_tx_reset(saturate == 1 ? 600.0 : random_real(60.0, 200.0), 1);
    underflow_core_reset(saturate == 2 ? 600.0 : random_real(60.0, 200.0));
    underflow_both_resets(saturate == 3 ? 600.0 : random_real(60.0, 200.0), 0);
    underflow_both_resets(saturate == 4 ? 600.0 : random_real(60.0, 200.0), 1);
    wait_quiet();
    check_counters(1);
  endtask

  // A template refused on its way in, while the rings had room, leaves the bench's packets out of step,
  // and a core reset clears them
  task automatic clear_rings_in_transmit_reset();
    note("core reset to clear the rings after a template refused while they had room");
    pulse_reset(0, minimum_reset(0));
    restart_tx_from_reset();
    wait_quiet();
  endtask

  // With the transmit side in reset and tx_clk stopped, eight templates fill the body ring and a
  // ninth waits for room with a configuration packet behind it. The ninth is refused, the packet is
  // applied and acknowledged with the timeout bit, and a template sent then, which finds no room while
  // the rings still cannot drain, is refused too. The eight leave once the transmit side runs again.
  task automatic refused_in_transmit_reset();
    int          timeout = 200 + random_below(1301);
    int          longs [$];
    int          shorts [$];
    int          tag;
    int          unexpected_before = unexpected_refusals;
    int          errors_before;
    bit          ok;
    logic [31:0] value = random32();
    real         sent;
    template_set(1009, 1024, 1, longs);
    template_set(1, 16, 1, shorts);
    note($sformatf("body ring full in a transmit reset with tx_clk stopped, DRAIN_TIMEOUT %0d", timeout));
    reg_write(REG_DRAIN_TIMEOUT, timeout);
    stop_tx_in_reset();
    first_refusal = -1.0;
    for (int i = 0; i < 8; i++) send_template(longs[random_below(longs.size())], 0);
    send_refused_template(shorts[random_below(shorts.size())]);
    tag = send_config(REG_SCRATCH, 1, value, 1);
    wait_timed_out_ack(tag, 2000, ok);
    if (unexpected_refusals != unexpected_before) begin
      clear_rings_in_transmit_reset();
      return;
    end
    note_refusal("template behind the full body ring in a transmit reset");

    // Refused at once, since the rings have long been unable to drain
    if (ok) begin
      wait_status_drained();
      errors_before = host_errors_seen;
      send_refused_template(shorts[random_below(shorts.size())]);
      wait_host_idle();
      sent = $realtime;
      while (host_errors_seen == errors_before && $realtime < sent + ACK_CYCLES * core_period) @(posedge core_clk);
      if (host_errors_seen == errors_before)
        fail($sformatf("no host error %0d core cycles after a template that found no room in a transmit reset",
                       ACK_CYCLES));
      else
        note($sformatf("template that found no room refused %0.1f core cycles after its last beat was taken",
                       ($realtime - sent) / core_period));
    end

    // The template behind them waits only once the FIFO runs, since the rings can then drain
    restart_tx_from_reset();
    wait_fifo_runs("a transmit reset with the rings full");
    send_template(shorts[random_below(shorts.size())], 0);
    wait_quiet();
    reg_expect(REG_SCRATCH, value, 32'hFFFFFFFF, "SCRATCH after a timed-out write with the rings full");
  endtask

  // One to three templates with the transmit side in reset and tx_clk stopped, then a configuration
  // packet, which waits for them and for the transmit side as one count. An access that writes
  // DRAIN_TIMEOUT may be bounded by the old or the new value.
  task automatic held_config_in_transmit_reset(bit writes_timeout);
    int          timeout = 100 + random_below(1901);
    int          plain [$];
    int          tag;
    int          unexpected_before = unexpected_refusals;
    bit          ok;
    logic [31:0] value = writes_timeout ? 32'(100 + random_below(1901)) : random32();
    template_set(1, 1024, 1, plain);
    note($sformatf("held configuration packet in a transmit reset with tx_clk stopped, DRAIN_TIMEOUT %0d%s", timeout,
                   writes_timeout ? $sformatf(", written to %0d", value) : ""));
    reg_write(REG_DRAIN_TIMEOUT, timeout);
    stop_tx_in_reset();
    repeat (1 + random_below(3)) send_template(plain[random_below(plain.size())], 0);
    tag = send_config(writes_timeout ? REG_DRAIN_TIMEOUT : REG_SCRATCH, 1, value, 1);
    wait_timed_out_ack(tag, 2000, ok);
    if (unexpected_refusals != unexpected_before) begin
      clear_rings_in_transmit_reset();
      return;
    end
    restart_tx_from_reset();
    wait_quiet();
  endtask

  task automatic test_reset_tx_stopped();
    watchdog_ns = 40000.0;
    configure_lanes(-300.0, 300.0, 4);
    device_noise = 1;
    bring_up();
    loopback = 1;
    start_host_feeder(PLAIN_TEMPLATES, 1);
    for (int i = 0; i < 4; i++) begin
      #(tx_ns(random_real(200.0, 500.0)));
      tx_reset_clock_stopped(tx_ns(i * 1.9) + random_real(0.0, tx_period));
    end
    host_feeding = 0;
    wait_quiet();

    // Held configuration packets and full rings while the transmit side cannot drain them
    if (revision >= 3) begin
      held_config_in_transmit_reset(0);
      held_config_in_transmit_reset(1);
      refused_in_transmit_reset();
      reg_write(REG_DRAIN_TIMEOUT, 32'hFFFF);
    end else begin
      note("held configuration packets in a transmit reset left out at revision 1 (erratum)");
    end
    check_counters(0);
  endtask

  // One lane's reset across the crossing of a marker; the next marker meets its first cycle out of reset
  task automatic rx_reset_alone(int lane, real offset, real width);
    int  serial;
    real settle = $realtime + rx_ns(5000.0);
    device_feeding = 0;
    while (device_frames.size() != 0 && $realtime < settle) @(posedge core_clk);
    serial = device_push(0, 31 + random_below(3), device_number, -1, $realtime);
    device_number = (device_number + 1) % 32;
    wait_device_frame_started(serial, lane);
    #(offset);
    add_lane_rule($realtime, $realtime + width + recovery_ns, CAUSE_DOWN, 4'b1 << lane, 0, 0, 1, ANY_CAUSE, 4'hF,
                  $sformatf("reset of lane %0d", lane));
    pulse_reset(2 + lane, width);
    serial = device_push(0, random_below(24), device_number, -1, $realtime);
    device_number = (device_number + 1) % 32;
    device_frames[device_index(serial)].lag_lane = lane;
    device_frames[device_index(serial)].lag_mode = 3;
    device_frames[device_index(serial)].lag_words = reset_rise[2 + lane] + rx_period[lane] + rx_ns(0.01);
    start_device_feeder(PLAIN_TEMPLATES, 4);
    #(recovery_ns + rx_ns(300.0));
    check_lane_rules(0);
  endtask

  task automatic test_reset_rx();
    int  lane;
    real released;
    watchdog_ns = 80000.0;
    configure_lanes(-300.0, 300.0, 4);
    device_noise = 1;
    bring_up();
    start_device_feeder(PLAIN_TEMPLATES, 4);
    #(rx_ns(500.0));

    // Each lane alone, swept across the crossing of a marker
    for (int i = 0; i < 16; i++)
      rx_reset_alone(i % 4, rx_ns(i * 0.53), i % 4 == 1 ? rx_ns(random_real(6.4, 40.0)) : minimum_reset(2 + i % 4));

    // A lane whose clock stops during its reset: the release waits for the clock
    lane = random_below(4);
    add_lane_rule($realtime, $realtime + rx_ns(2000.0), CAUSE_DOWN, 4'b1 << lane, 0, 0, 1, 0, 4'h0,
                  $sformatf("reset of lane %0d with its clock stopped", lane));
    set_reset(2 + lane, 0);
    #(2.0 * rx_nominal);
    stop_rx_clock(lane);
    #(minimum_reset(2 + lane));
    set_reset(2 + lane, 1);
    #(rx_ns(800.0));
    restart_rx_clock(lane);
    disturbance_until[reset_disturbance[2 + lane]] = $realtime + recovery_ns;
    lane_rules[lane_rules.size() - 1].closes = $realtime + recovery_ns;
    #(recovery_ns + rx_ns(500.0));
    check_lane_rules(0);
    device_feeding = 0;
    wait_rx_drained();

    // Hunts after one lane's reset, that lane about ten words late, twenty-word packets back to back,
    // at four phases across a packet
    lane = random_below(4);
    for (int other = 0; other < 4; other++) lane_skew[other] = other == lane ? (9 + random_below(3)) * rx_nominal : 0.0;
    start_device_feeder(TWENTY_WORD_TEMPLATES, 6);
    #(rx_ns(600.0));
    for (int i = 0; i < 4; i++) begin
      wait_device_frame_started(device_next - 1, lane);
      #(rx_ns(i * 8.0 + random_real(0.0, 2.0)));
      add_lane_rule($realtime, $realtime + rx_ns(1000.0), CAUSE_DOWN, 4'b1 << lane, 0, 0, 1,
                    (1 << CAUSE_LOST) | (1 << CAUSE_MISMATCH), 4'hF, $sformatf("reset of skewed lane %0d", lane));
      pulse_reset(2 + lane, minimum_reset(2 + lane));
      released = $realtime;
      disturbance_until[reset_disturbance[2 + lane]] = released + rx_ns(1000.0);
      lane_rules[reset_rule[2 + lane]].closes = released + rx_ns(1000.0);
      #(rx_ns(1500.0));
    end
    device_feeding = 0;
    wait_rx_drained();
    check_lane_rules(0);
    check_counters(1);
  endtask

  task automatic test_reset_all();
    real reference;
    real spread [6];
    watchdog_ns = 80000.0;
    configure_lanes(-300.0, 300.0, 4);
    device_noise = 1;
    bring_up();
    loopback = 1;
    start_host_feeder(PLAIN_TEMPLATES, 1);
    for (int i = 0; i < 10; i++) begin
      #(tx_ns(random_real(300.0, 800.0)));
      wait_tx_start(reference);
      #(tx_ns(i * 0.71));
      for (int domain = 0; domain < 6; domain++) begin
        automatic int d = domain;
        automatic real delay = slowest_ns(random_real(0.0, 2.0));
        fork
          begin
            #(delay);
            pulse_reset(d, minimum_reset(d));
          end
        join_none
      end
      #(slowest_ns(12.0));
      core_reset_checks();
    end
    host_feeding = 0;
    wait_quiet();
    check_counters(0);
  endtask

  task automatic run_test();
    case (test_name)
      "workload":         test_workload();
      "training":         test_training();
      "registers":        test_registers();
      "ordering":         test_ordering();
      "rx_errors":        test_rx_errors();
      "lane_faults":      test_lane_faults();
      "backpressure":     test_backpressure();
      "reset_core":       test_reset_core();
      "reset_tx":         test_reset_tx();
      "reset_tx_stopped": test_reset_tx_stopped();
      "underflow_resets": test_underflow_resets();
      "reset_rx":         test_reset_rx();
      "reset_all":        test_reset_all();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // ---------------------------------------------------------------
  // Run

  initial begin : run
    if ($value$plusargs("test=%s", test_name)) ;
    if ($value$plusargs("seed=%d", seed)) ;
    if ($value$plusargs("revision=%d", revision)) ;
    if (revision != 1 && revision != 3 && revision != 4) begin
      fail($sformatf("revision %0d does not exist, only 1, 3 and 4", revision));
      finish_bench();
    end
    if ($value$plusargs("period_ns=%f", core_period)) ;
    if ($value$plusargs("tx_period_ns=%f", tx_period)) ;
    if ($value$plusargs("rx_period_ns=%f", rx_nominal)) ;
    if ($value$plusargs("shown_errors=%d", shown_failures)) ;
    if ($value$plusargs("trace_from_ns=%f", trace_from)) ;
    if ($value$plusargs("trace_to_ns=%f", trace_to)) ;
    random_state = {32'h9E3779B9, seed} ^ 64'h5851F42D4C957F2D;
    repeat (8) void'(random32());
    set_bench_times();
    note($sformatf("test %s seed %0d core period %0.5f ns, tx period %0.5f ns, recovered clocks %0.5f ns nominal",
                   test_name, seed, core_period, tx_period, rx_nominal));
    load_cases();
    for (int lane = 0; lane < 4; lane++) begin
      set_rx_ppm(lane, 0.0);
      rx_phase[lane] = 0.5;
      lane_skew[lane] = 0;
      lane_hold[lane] = 0;
      rx_next_edge[lane] = 0;
      rx_last_edge[lane] = -1.0;
      lane_synced[lane] = 0;
    end
    for (int d = 0; d < 6; d++) begin
      reset_disturbance[d] = -1;
      reset_rule[d] = -1;
      reset_fall[d] = 0;
      reset_rise[d] = 0;
      edges_after_rise[d] = 0;
      released_once[d] = 0;
    end
    run_test();
    check_lane_rules(1);
    finish_bench();
  end

  initial begin : watchdog
    #1;
    while ($realtime < slowest_ns(watchdog_ns)) #(slowest_ns(1000.0));
    fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, slowest_ns(watchdog_ns)));
    finish_bench();
  end

endmodule
