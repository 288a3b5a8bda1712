// Unit testbench of the ingress counters across 0xFFFF and of the drain timeout
`timescale 1ns / 1ps

// At REVISION 1 the drain and the echo each have a wait of their own. From revision 3 the held
// packet has one wait, counted from the take (interface document, Ordering).
module ingress_count_tb #(
  parameter int REVISION = 3
);

  // Status inputs
  logic [2:0]   train_state = 3'd0;
  logic [3:0]   train_timeouts = 4'd0;
  logic [15:0]  train_fb_count = 16'd0;
  logic [31:0]  eq_state = 32'd0;
  logic [15:0]  dropped_total = 16'd0;

  `include "ingress_ports.svh"

  always #0.5 clk = ~clk;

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

  localparam int WINDOW = 48;
  localparam int NEVER = 32'h7FFF_FFFF;

  // History by cycle, as the ports showed it
  localparam int HISTORY = 1 << 22;

  int total [3][HISTORY];
  int last_reset [HISTORY];
  int quiet_run [HISTORY];
  bit echo_history [HISTORY];
  bit toggle_history [HISTORY];
  bit ready_history [HISTORY];

  // Event inputs: 0 TX_PACKETS, 1 RX_GOOD, 2 RX_BAD
  bit counting = 1'b0;
  int since_reset [3] = '{0, 0, 0};
  int pattern [3] = '{0, 0, 0};
  int gap_left [3] = '{0, 0, 0};

  // Drain and echo stand-ins
  int drain_from = 0;
  int echo_delay = 0;
  int echo_at = NEVER;
  bit echo_value = 1'b0;

  // The quiet run counts the cycles of the drained input that ended before this one
  bit dist_drained_history = 1'b0;

  always @(posedge clk) begin
    dist_drained_history <= dist_drained;
  end

  // Accesses taken and not yet acknowledged
  typedef struct {
    logic [7:0]  tag;
    logic [3:0]  register;
    bit          write;
    logic [31:0] value;
    int          taken;
  } access_t;

  access_t taken [$];
  int toggle_at = -1;
  int acks = 0;
  int timeouts_seen = 0;
  int cycle = 0;

  logic [15:0] drain_timeout_model = 16'hFFFF;
  logic [31:0] scratch_model = '0;

  function automatic int pulses(input int counter, input int upto);
    return upto < 0 ? 0 : total[counter][upto];
  endfunction

  function automatic bit in_window(input int count);
    int low;
    low = count % 65536;
    return low >= 65536 - WINDOW || low < WINDOW;
  endfunction

  // One event pulse, or none, for the next cycle
  function automatic bit next_pulse(input int counter);
    bit pulse;
    if (!counting) begin
      return 1'b0;
    end
    if (gap_left[counter] > 0) begin
      gap_left[counter]--;
      return 1'b0;
    end
    pulse = 1'b1;
    if (in_window(since_reset[counter] + 1)) begin
      case (pattern[counter])
        1: gap_left[counter] = 1;
        2: gap_left[counter] = 2;
        3: gap_left[counter] = $urandom_range(0, 4);
        // Lone pulses, except that the one after the wrap follows it at once
        4: gap_left[counter] = ((since_reset[counter] + 1) % 65536 == 0) ? 0 : 3;
        5: gap_left[counter] = $urandom_range(0, 1) * $urandom_range(1, 7);
        // Each count near the wrap stands long enough for a read while all three are read in turn
        6: gap_left[counter] = in_window(since_reset[counter] + 4) && in_window(since_reset[counter] - 4) ? 60 : 3;
        default: gap_left[counter] = 0;
      endcase
    end
    return pulse;
  endfunction

  // Counter value in cycle m: pulses driven after the latest reset cycle before m, and at least
  // two cycles before m, since each pulse is registered once before the adder
  function automatic int counter_value(input int counter, input int m);
    int cleared;
    cleared = last_reset[m - 1];
    if (cleared >= m - 2) begin
      return 0;
    end
    return pulses(counter, m - 2) - pulses(counter, cleared);
  endfunction

  // Expected acknowledgement cycle and timeout bit, from the drain and echo histories. The drain
  // wait starts two cycles after the beat is taken and ends when the quiet run reaches four or
  // the wait has run out. The echo wait starts as the toggle moves, sees the echo through two
  // flops, and ends the same way. The record follows three cycles later.
  //
  // At revision 1 the drain runs out DRAIN_TIMEOUT cycles after it starts, and the echo wait
  // counts again from the toggle. From revision 3 one count runs from the cycle after the take.
  // It stands still in the reservation cycle that follows the drain, and its compare is
  // registered, so the wait has run out in cycle n once the count of an earlier cycle reached
  // the DRAIN_TIMEOUT of that cycle. The new value of a write is in force from the cycle after
  // the apply cycle, three cycles after the drain.
  task automatic expected_ack(input access_t access, input logic [15:0] drain_limit,
                              input logic [15:0] echo_limit, output int ack_cycle, output bit timeout);
    int start;
    int drained;
    int echoed;
    bit expired;
    timeout = 1'b0;
    start = access.taken + 2;
    drained = start;
    while (quiet_run[drained] < 4 && drained < start + int'(drain_limit)) begin
      drained++;
    end
    if (quiet_run[drained] < 4) begin
      timeout = 1'b1;
    end
    if (toggle_at < 0) begin
      ack_cycle = NEVER;
      return;
    end
    check(toggle_at == drained + 4, $sformatf("toggle moved in cycle %0d, expected %0d", toggle_at,
          drained + 4));
    echoed = toggle_at;
    if (REVISION >= 3) begin
      expired = drained + 1 >= start + int'(drain_limit);
      for (int n = drained + 2; n < echoed; n++) begin
        expired = expired || n - start >= int'(n == drained + 2 ? drain_limit : echo_limit);
      end
      while (echo_history[echoed - 2] != toggle_history[echoed] && !expired) begin
        expired = echoed - start >= int'(echo_limit);
        echoed++;
      end
    end else begin
      while (echo_history[echoed - 2] != toggle_history[echoed] && echoed < toggle_at + int'(echo_limit)) begin
        echoed++;
      end
    end
    if (echo_history[echoed - 2] != toggle_history[echoed]) begin
      timeout = 1'b1;
    end
    ack_cycle = echoed + 3;
  endtask

  task automatic check_ack(input logic [63:0] record);
    access_t     access;
    logic [15:0] drain_limit;
    logic [31:0] value;
    int          ack_cycle;
    bit          timeout;

    acks++;
    if (taken.size() == 0) begin
      check(1'b0, $sformatf("record %h with no access taken", record));
      return;
    end
    access = taken.pop_front();

    // The drain wait runs on the value before the access, the echo wait on the value after it
    drain_limit = drain_timeout_model;
    if (access.write) begin
      case (access.register)
        4'd6:  drain_timeout_model = access.value[15:0];
        4'd14: scratch_model = access.value;
        default: ;
      endcase
    end
    expected_ack(access, drain_limit, drain_timeout_model, ack_cycle, timeout);
    toggle_at = -1;

    case (access.register)
      4'd6:    value = {16'd0, drain_timeout_model};
      4'd8:    value = 32'(counter_value(0, cycle - 2));
      4'd9:    value = 32'(counter_value(1, cycle - 2));
      4'd10:   value = 32'(counter_value(2, cycle - 2));
      4'd14:   value = scratch_model;
      default: value = 'x;
    endcase

    check(record[63:60] == 4'h1 && record[59:52] == access.tag && record[51:48] == access.register
          && record[47] == access.write && record[45:32] == '0,
          $sformatf("acknowledgement %h for tag %h register %0d", record, access.tag, access.register));
    check(record[31:0] == value, $sformatf("register %0d read %h in cycle %0d, expected %h",
          access.register, record[31:0], cycle, value));
    check(cycle == ack_cycle, $sformatf("register %0d acknowledged in cycle %0d, expected %0d (taken %0d)",
          access.register, cycle, ack_cycle, access.taken));
    check(record[46] == timeout, $sformatf("register %0d timeout bit %0d, expected %0d (taken %0d)",
          access.register, record[46], timeout, access.taken));
    if (record[46]) begin
      timeouts_seen++;
    end

    // A timed-out acknowledgement leaves within DRAIN_TIMEOUT + 16 cycles of the packet, by the
    // old or the new value where the access writes it
    if (REVISION >= 3 && record[46]) begin
      int bound;
      bound = int'(drain_limit > drain_timeout_model ? drain_limit : drain_timeout_model) + 16;
      check(cycle - access.taken <= bound, $sformatf("register %0d timed out %0d cycles after the take, bound %0d",
            access.register, cycle - access.taken, bound));
    end

    // The port stays closed from the cycle after the take until the acknowledgement
    for (int n = access.taken + 1; n < cycle; n++) begin
      check(!ready_history[n], $sformatf("s_axis_tready high in cycle %0d while the access of cycle %0d is held",
            n, access.taken));
    end
    check(s_axis_tready, $sformatf("s_axis_tready low with the acknowledgement in cycle %0d", cycle));
  endtask

  // Every cycle: record what the ports showed, then drive the next cycle
  always @(posedge clk) begin
    logic [2:0] events;
    int         run;

    if (cycle == HISTORY) begin
      $fatal(1, "ingress_count_tb ran past its history");
    end
    events = {rx_bad, rx_good, tx_packet_done};
    for (int counter = 0; counter < 3; counter++) begin
      total[counter][cycle] = pulses(counter, cycle - 1) + int'(events[counter]);
      if (rst) begin
        since_reset[counter] = 0;
      end else if (events[counter]) begin
        since_reset[counter]++;
      end
    end
    last_reset[cycle] = rst ? cycle : (cycle == 0 ? -1 : last_reset[cycle - 1]);
    run = (cycle == 0) ? 0 : quiet_run[cycle - 1];
    quiet_run[cycle] = (cycle == 0) ? 0 : (dist_drained_history ? (run == 4 ? 4 : run + 1) : 0);
    echo_history[cycle] = tx_cfg_echo;
    toggle_history[cycle] = tx_cfg_toggle;
    ready_history[cycle] = s_axis_tready;

    if (cycle > 0 && tx_cfg_toggle != toggle_history[cycle - 1]) begin
      if (rst) begin
        echo_at = cycle;
      end else begin
        toggle_at = cycle;
        echo_at = (echo_delay == NEVER) ? NEVER : cycle + echo_delay;
      end
      echo_value = tx_cfg_toggle;
    end
    if (s_axis_tvalid && s_axis_tready) begin
      access_t access;
      access.tag = s_axis_tdata[119:112];
      access.register = s_axis_tdata[107:104];
      access.write = s_axis_tdata[108];
      access.value = s_axis_tdata[31:0];
      access.taken = cycle;
      taken.push_back(access);
    end
    if (host_rec_valid && !rst) begin
      check_ack(host_rec_data);
    end

    // Next cycle
    reset_chain <= {reset_chain[1:0], reset_request};
    tx_packet_done <= next_pulse(0);
    rx_good <= next_pulse(1);
    rx_bad <= next_pulse(2);
    dist_drained <= cycle + 1 >= drain_from;
    tx_cfg_echo <= (cycle + 1 >= echo_at) ? echo_value : tx_cfg_echo;
    cycle++;
  end

  // Host side
  logic [7:0] tag = '0;
  bit reader_on = 1'b0;
  bit reader_busy = 1'b0;

  // Called at a falling edge, so the beat is offered from the current cycle
  task automatic send_config(input logic [3:0] register, input bit write, input logic [31:0] value);
    tag++;
    s_axis_tdata  = {8'h03, tag, 3'b000, write, register, 72'd0, value};
    s_axis_tkeep  = '1;
    s_axis_tlast  = 1'b1;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (!s_axis_tready);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata  = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic wait_acks();
    while (taken.size() != 0 || s_axis_tvalid) begin
      @(posedge clk);
    end
    @(posedge clk);
  endtask

  // Back-to-back reads, the counters near a wrap first
  initial begin
    int turn;
    turn = 0;
    forever begin
      @(posedge clk);
      while (reader_on) begin
        int choice;
        choice = -1;
        for (int k = 0; k < 3; k++) begin
          if (choice < 0 && in_window(since_reset[(turn + k) % 3])) begin
            choice = (turn + k) % 3;
          end
        end
        if (choice < 0) begin
          choice = turn;
        end
        turn = (choice + 1) % 3;
        reader_busy = 1'b1;
        @(negedge clk);
        send_config(4'(8 + choice), 1'b0, 32'($urandom));
        reader_busy = 1'b0;
      end
    end
  end

  task automatic reset_block(input int length);
    reset_request = 1'b1;
    repeat (length) @(posedge clk);
    reset_request = 1'b0;
    while (rst || rst_port) begin
      @(posedge clk);
    end
    drain_timeout_model = 16'hFFFF;
    scratch_model = '0;
    taken.delete();
  endtask

  task automatic stop_reader();
    reader_on = 1'b0;
    while (reader_busy) begin
      @(posedge clk);
    end
    wait_acks();
  endtask

  // One config access with the drain input low until a chosen cycle after the take and the echo
  // a chosen number of cycles after the toggle
  task automatic timed_access(input logic [3:0] register, input bit write, input logic [31:0] value,
                              input int drain_after, input int echo_after);
    echo_delay = echo_after;
    drain_from = NEVER;
    repeat (2) @(negedge clk);
    while (!s_axis_tready) begin
      @(negedge clk);
    end
    drain_from = (drain_after == NEVER) ? NEVER : cycle + drain_after;
    send_config(register, write, value);
    wait_acks();
    drain_from = 0;
    echo_delay = 0;
    echo_value = tx_cfg_toggle;
    echo_at = 0;
    repeat (6) @(posedge clk);
  endtask

  initial begin
    int seed;
    int rounds;
    int offsets [$];
    int echo_lead;
    logic [15:0] limits [$];
    logic [15:0] limit;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    repeat (6) @(posedge clk);
    reset_request = 1'b0;
    while (rst || rst_port) begin
      @(posedge clk);
    end
    repeat (4) @(posedge clk);

    // Counters across 0xFFFF. Each round gives every counter its own gap pattern near the wrap and
    // its own start, and ends in a core reset at a chosen position around one counter's wrap,
    // with that counter pulsing every cycle.
    // Every counter takes the reset at each of eight positions around its wrap, and the last
    // round, without a reset, gives every counter lone pulses across its wrap.
    for (int counter = 0; counter < 3; counter++) begin
      int order [$];
      order = '{-4, -3, -2, -1, 0, 1, 2, 3};
      order.shuffle();
      offsets = {offsets, order};
    end
    rounds = offsets.size();
    for (int round = 0; round <= rounds; round++) begin
      int target;
      int offset;
      target = round % 3;
      for (int counter = 0; counter < 3; counter++) begin
        pattern[counter] = (round == rounds) ? 6 : (round / 3 + counter + seed) % 7;
        gap_left[counter] = (counter == target && round < rounds) ? $urandom_range(0, 4)
                                                                  : $urandom_range(0, 400);
      end
      counting = 1'b1;
      reader_on = 1'b1;
      if (round == rounds) begin
        for (int counter = 0; counter < 3; counter++) begin
          while (since_reset[counter] < 65536 + 2 * WINDOW) begin
            @(posedge clk);
          end
        end
        stop_reader();
        counting = 1'b0;
        break;
      end

      // The target pulses every cycle from here, so the reset lands at a known count
      offset = offsets[(round % 3) * 8 + round / 3];
      while (since_reset[target] < 65536 - 2 * WINDOW) begin
        @(posedge clk);
      end
      pattern[target] = 0;
      stop_reader();
      while (since_reset[target] < 65536 + offset - 2) begin
        @(posedge clk);
      end
      reset_block($urandom_range(1, 5));
    end
    $display("ingress_count_tb: counters done, %0d reads", acks);

    // Drain timeout: T = 0, 1, 2, small random values and 0xFFFF, the traffic draining or the echo
    // arriving on either side of the expiry. With the drain seen four cycles after the take, the
    // echo wait runs out at the toggle plus T at revision 1, and at the take plus T + 3 from
    // revision 3, five cycles before the toggle plus T.
    echo_lead = REVISION >= 3 ? 7 : 2;
    limits = '{16'd0, 16'd1, 16'd2};
    repeat (3) limits.push_back(16'($urandom_range(3, 40)));
    foreach (limits[k]) begin
      limit = limits[k];
      timed_access(4'd6, 1'b1, {16'hA5A5, limit}, 0, 0);
      timed_access(4'd14, 1'b0, '0, NEVER, 0);
      timed_access(4'd14, 1'b1, $urandom, 0, NEVER);
      for (int edge_offset = -2; edge_offset <= 2; edge_offset++) begin
        // Drained seen in cycle take + 2 + limit + edge_offset
        if (int'(limit) + edge_offset - 2 >= 0) begin
          timed_access(4'd14, 1'b1, $urandom, int'(limit) + edge_offset - 2, 0);
        end
        // Echo seen on either side of the expiry
        if (int'(limit) + edge_offset - echo_lead >= 0) begin
          timed_access(4'd14, 1'b0, '0, 0, int'(limit) + edge_offset - echo_lead);
        end
      end
    end

    // A write of DRAIN_TIMEOUT: the drain waits on the old value, and the echo on the new one at
    // revision 1, and on the old or the new one from revision 3
    limits = '{16'hFFFF, 16'd0, 16'd5, 16'd1, 16'd30, 16'd2, 16'd0};
    timed_access(4'd6, 1'b1, 32'(limits[0]), 0, 0);
    for (int k = 1; k < limits.size(); k++) begin
      timed_access(4'd6, 1'b1, 32'(limits[k]), (k % 2 == 0) ? NEVER : 0, $urandom_range(0, 6));
    end

    // The longest wait, both ways, and the drain in its last cycle
    timed_access(4'd6, 1'b1, 32'hFFFF, 0, 0);
    timed_access(4'd14, 1'b0, '0, NEVER, 0);
    timed_access(4'd14, 1'b0, '0, 0, NEVER);
    timed_access(4'd14, 1'b0, '0, 65535 - 2, 0);
    timed_access(4'd14, 1'b0, '0, 65535 - 1, 0);
    timed_access(4'd6, 1'b1, 32'd0, 0, 0);
    $display("ingress_count_tb: drain timeout done, %0d timeouts", timeouts_seen);

    check(acks > 0 && timeouts_seen > 0, "no acknowledgement or no timeout seen");
    $display("ingress_count_tb: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "ingress_count_tb failed");
    end
    $display("ingress_count_tb PASS");
    $finish;
  end

  initial begin
    #5000000;
    $fatal(1, "ingress_count_tb watchdog");
  end

endmodule
