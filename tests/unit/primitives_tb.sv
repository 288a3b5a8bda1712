// Reset synchronizer, bit synchronizer and clock gate
module primitives_tb;

  parameter int EVENTS = 400;

  // Random stream, the same in every simulator for a given seed
  int unsigned state = 32'hC0FF_EE11;

  function automatic int unsigned xorshift(inout int unsigned word);
    word ^= word << 13;
    word ^= word >> 17;
    word ^= word << 5;
    return word;
  endfunction

  function automatic int unsigned random_word();
    return xorshift(state);
  endfunction

  logic clk = 1'b0;
  real  half = 0.5;

  always begin
    #(half);
    clk = ~clk;
  end

  int unsigned errors = 0;

  task automatic fail(string text);
    errors++;
    $display("%t ERROR %s", $realtime, text);
    if (errors >= 5) $fatal(1, "primitives_tb: too many errors");
  endtask

  // Reset synchronizer
  logic rst_n_in = 1'b0;
  logic rst;
  logic rst_port;

  reset_sync u_reset (
    .clk      (clk),
    .rst_n_in (rst_n_in),
    .rst      (rst),
    .rst_port (rst_port)
  );

  // rst_port is rst one cycle early or one cycle late: port(t) = rst(t+1) | rst(t-1)
  logic [2:0] rst_history = '0;
  logic [1:0] port_history = '0;
  int unsigned run_length = 0;
  int unsigned resets = 0;
  bit          settled = 1'b0;

  always @(posedge clk) begin
    rst_history  = {rst_history[1:0], rst};
    port_history = {port_history[0], rst_port};
    if (settled && port_history[1] !== (rst_history[2] | rst_history[0])) begin
      fail($sformatf("rst_port %b with rst %b before and %b after", port_history[1], rst_history[2], rst_history[0]));
    end
    if (rst) begin
      run_length++;
    end else begin
      if (settled && run_length == 1) fail("rst lasted a single cycle");
      if (run_length != 0) resets++;
      run_length = 0;
    end
  end

  // While the input is held low, rst must be high from the second edge on
  real reset_start = 0.0;

  always @(negedge rst_n_in) begin
    reset_start = $realtime;
  end

  always @(posedge clk) begin
    if (settled && !rst_n_in && !rst && $realtime - reset_start > 2.0 * (2.0 * half) + 0.01) begin
      fail("rst low while the reset input is held");
    end
  end

  // Release is synchronous: rst never changes except at a clock edge
  always @(rst) begin
    if (settled && !clk) fail("rst changed away from a rising edge");
  end

  // Bit synchronizer, two edges of delay
  logic [3:0] sync_d = '0;
  logic [3:0] sync_q;
  logic [3:0] sync_seen [2];

  bit_sync #(
    .WIDTH (4)
  ) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  always @(posedge clk) begin
    if (settled && sync_q !== sync_seen[1]) fail($sformatf("bit_sync gave %h, expected %h", sync_q, sync_seen[1]));
    sync_seen[1] = sync_seen[0];
    sync_seen[0] = sync_d;
    sync_d <= 4'(random_word());
  end

  // Clock gate, on a clock of its own. Clock edges and stimulus fall on even picoseconds and the
  // checks sample on odd ones, so that no check races an edge.
  parameter int GATE_PHASES = 3000;

  int unsigned gate_state = 32'h2468_ACE1;

  function automatic int unsigned gate_word();
    return xorshift(gate_state);
  endfunction

  logic gate_clk = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_test = 1'b0;
  logic gated_clk;

  clock_gate u_gate (
    .clk         (gate_clk),
    .enable      (gate_enable),
    .test_enable (gate_test),
    .gated_clk   (gated_clk)
  );

  // A second gate whose enable starts unknown and is later driven high. Verilator starts it at a
  // random value, so only the four-state simulator sees the unknown.
  logic start_enable = 1'bx;
  logic start_gated;

  clock_gate u_start_gate (
    .clk         (gate_clk),
    .enable      (start_enable),
    .test_enable (1'b0),
    .gated_clk   (start_gated)
  );

  // Reference latch, open while the clock is low
  logic model_open = 1'b0;
  logic model_forced = 1'b0;

  always @(gate_clk or gate_enable or gate_test) begin
    if (!gate_clk) begin
      model_open   = gate_enable | gate_test;
      model_forced = gate_test & ~gate_enable;
    end
  end

  bit          gate_running = 1'b0;
  bit          gate_done = 1'b0;
  bit          start_checking = 1'b0;
  int unsigned gate_half_ps = 500;
  int unsigned clock_rises = 0;
  int unsigned expected_rises = 0;
  int unsigned gated_rises = 0;
  int unsigned gated_falls = 0;
  int unsigned forced_rises = 0;
  int unsigned start_clock_rises = 0;
  int unsigned start_gated_rises = 0;
  int unsigned cut_hazards = 0;
  int unsigned add_hazards = 0;

  always @(posedge gate_clk) begin
    if (gate_running) begin
      clock_rises++;
      expected_rises += model_open;
      forced_rises += model_forced;
    end
    if (start_checking) start_clock_rises++;
  end

  always @(posedge gated_clk) if (gate_running) gated_rises++;
  always @(negedge gated_clk) if (gate_running) gated_falls++;
  always @(posedge start_gated) if (start_checking) start_gated_rises++;

  // Changes of the enable inside a high phase, which must neither cut nor add a pulse
  always @(gate_enable or gate_test) begin
    if (gate_running && gate_clk) begin
      if (model_open && !(gate_enable | gate_test)) cut_hazards++;
      if (!model_open && (gate_enable | gate_test)) add_hazards++;
    end
  end

  // Output against the reference, between edges
  initial begin
    #0.001;
    while (!gate_done) begin
      if (gate_running && gated_clk !== (gate_clk & model_open)) begin
        fail($sformatf("gated_clk %b with clk %b, enable %b, test_enable %b, latched %b",
                       gated_clk, gate_clk, gate_enable, gate_test, model_open));
      end
      if (start_checking && start_gated !== gate_clk) begin
        fail($sformatf("gated_clk %b with clk %b after the first full low phase with the enable high",
                       start_gated, gate_clk));
      end
      #0.002;
    end
  end

  // Offset inside a phase, in picoseconds, even, at least 2 ps from either edge, and often at the
  // very edge
  function automatic int unsigned phase_offset();
    case (gate_word() % 8)
      0:       return 2;
      1:       return gate_half_ps - 2;
      default: return 2 + 2 * (gate_word() % (gate_half_ps / 2 - 1));
    endcase
  endfunction

  initial begin
    int unsigned seed;
    int unsigned first;
    int unsigned second;
    if ($value$plusargs("seed=%d", seed)) gate_state = seed * 32'h9E37_79B9 + 7;
    void'(gate_word());
    gate_half_ps = 2 * (100 + gate_word() % 400);
    fork
      forever begin
        #(real'(gate_half_ps) / 1000.0);
        gate_clk = ~gate_clk;
      end
    join_none

    // Enable of the second gate goes high somewhere in the first cycles
    repeat (1 + gate_word() % 4) @(gate_clk);
    #(real'(phase_offset()) / 1000.0);
    start_enable = 1'b1;
    @(negedge gate_clk);
    start_checking = 1'b1;

    #(real'(phase_offset()) / 1000.0);
    gate_running = 1'b1;

    // Each phase changes the enable once, pulses it, changes test_enable, or leaves both alone
    for (int phase = 0; phase < GATE_PHASES; phase++) begin
      @(gate_clk);
      first = phase_offset();
      second = phase_offset();
      if (second == first) second = first > 2 ? first - 2 : first + 2;
      if (second < first) {first, second} = {second, first};
      case (gate_word() % 8)
        0, 1, 2: begin
          #(real'(first) / 1000.0);
          gate_enable = ~gate_enable;
        end
        3, 4: begin
          #(real'(first) / 1000.0);
          gate_enable = ~gate_enable;
          #(real'(second - first) / 1000.0);
          gate_enable = ~gate_enable;
        end
        5: begin
          #(real'(first) / 1000.0);
          gate_test = ~gate_test;
        end
        default: ;
      endcase
    end

    // Stop in a low phase, with every pulse complete
    @(negedge gate_clk);
    #(real'(phase_offset()) / 1000.0);
    gate_running = 1'b0;
    start_checking = 1'b0;
    $display("primitives_tb: clock gate, %0d of %0d pulses passed, %0d by test_enable alone, %0d cut and %0d added enables inside a high phase",
             gated_rises, clock_rises, forced_rises, cut_hazards, add_hazards);
    if (gated_rises != expected_rises || gated_falls != gated_rises) begin
      fail($sformatf("clock gate gave %0d rising and %0d falling edges, expected %0d", gated_rises, gated_falls, expected_rises));
    end
    if (start_gated_rises != start_clock_rises) begin
      fail($sformatf("gate with the enable driven high gave %0d pulses of %0d", start_gated_rises, start_clock_rises));
    end
    // Every case must have come up, or the checks above prove little
    if (cut_hazards < 20 || add_hazards < 20 || forced_rises < 20 || expected_rises == clock_rises || start_clock_rises < GATE_PHASES / 4) begin
      fail("clock gate stimulus too thin");
    end
    gate_done = 1'b1;
  end

  initial begin
    int unsigned seed;
    if ($value$plusargs("seed=%d", seed)) state = seed * 32'h9E37_79B9 + 5;
    void'(random_word());
    half = real'(200 + random_word() % 800) / 1000.0;
    #(10.0 * half);
    rst_n_in = 1'b1;
    #(20.0 * half);
    settled = 1'b1;

    for (int event_index = 0; event_index < EVENTS; event_index++) begin
      #(real'(random_word() % 4000) / 100.0 * half);
      // Some pulses are far shorter than a clock period
      rst_n_in = 1'b0;
      #(real'(random_word() % 1000) / 100.0 * half + 0.01);
      rst_n_in = 1'b1;
    end

    #(20.0 * half);
    wait (gate_done);
    $display("primitives_tb: %0d resets", resets);
    if (errors != 0 || resets < EVENTS / 2) $fatal(1, "primitives_tb FAIL");
    $display("primitives_tb PASS");
    $finish;
  end

endmodule
