// Reset synchronizer and bit synchronizer
module primitives_tb;

  parameter int EVENTS = 400;

  // Random stream, the same in every simulator for a given seed
  int unsigned state = 32'hC0FF_EE11;

  function automatic int unsigned random_word();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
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
    $display("primitives_tb: %0d resets", resets);
    if (errors != 0 || resets < EVENTS / 2) $fatal(1, "primitives_tb FAIL");
    $display("primitives_tb PASS");
    $finish;
  end

endmodule
