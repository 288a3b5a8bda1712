// Transmit lanes
// The FIFO is read in every tx_clk cycle in which it holds a beat, and the beat reaches the lane
// output registers three cycles later. A cycle without a beat sends the filler word, counted as an
// underflow once the restarted FIFO has delivered its first beat. Lane enables cross from the core
// as held data, taken when the synchronized update toggle differs from the echo, and at every edge
// while either reset is seen here. From the fall of either reset pin until the pipeline has been
// cleared, the lanes send the filler word.
module tx_lane (
  input  logic         tx_clk,
  input  logic         tx_rst_n,
  input  logic         core_rst_n,

  output logic         txf_re,
  output logic [5:0]   txf_raddr,
  input  logic [127:0] txf_rdata,
  input  logic [6:0]   txf_wr_gray,
  input  logic [1:0]   txf_wr_phase,
  output logic [6:0]   txf_rd_gray,
  output logic [1:0]   txf_rd_phase,

  input  logic [3:0]   cfg_lane_en,
  input  logic         cfg_toggle,
  output logic         cfg_echo,
  output logic [7:0]   underflow_gray,

  output logic [31:0]  lane0_word,
  output logic [31:0]  lane1_word,
  output logic [31:0]  lane2_word,
  output logic [31:0]  lane3_word
);

  localparam logic [31:0] FILLER = 32'h0F0F0F0F;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  // Reset, and the core's reset pin seen on this clock, which resets the FIFO's read side too
  logic rst;
  logic core_seen_rst;
  logic rst_hold;
  logic core_seen_hold;

  // The lanes have no handshake, so the port reset is not used
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync u_reset (
    .clk      (tx_clk),
    .rst_n_in (tx_rst_n),
    .rst      (rst),
    .rst_port (),
    .rst_hold (rst_hold)
  );

  reset_sync u_core_pin_reset (
    .clk      (tx_clk),
    .rst_n_in (core_rst_n),
    .rst      (core_seen_rst),
    .rst_port (),
    .rst_hold (core_seen_hold)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // FIFO read side
  logic empty;
  logic running;
  logic stopped;

  /* verilator lint_off PINCONNECTEMPTY */
  fifo_rd_ctrl #(
    .AW (6)
  ) u_read (
    .clk         (tx_clk),
    .rst         (rst | core_seen_rst),
    .pop         (txf_re),
    .empty       (empty),
    .raddr       (txf_raddr),
    .running     (running),
    .stopped     (stopped),
    .overflow    (),
    .rd_gray     (txf_rd_gray),
    .rd_phase    (txf_rd_phase),
    .wr_gray     (txf_wr_gray),
    .wr_phase    (txf_wr_phase),
    .wr_overflow (1'b0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  assign txf_re = running && !empty;

  // Read slots, aligned with txf_rdata at stage 3
  // The core's pin clears them too, because after a stopped tx_clk returns the read side can
  // still pop beats of the old session at the first two edges, before that reset reaches it.
  logic [3:1] read_pipe;

  always_ff @(posedge tx_clk) begin
    if (rst || core_seen_rst) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[2:1], txf_re};
    end
  end

  // Underflow count in Gray code
  logic       primed;
  logic [7:0] underflow_count;
  logic [7:0] underflow_next;

  assign underflow_count = gray_to_binary(underflow_gray);
  assign underflow_next = underflow_count + 8'd1;

  // Counting starts with the first beat after a restart, because the FIFO is still empty in the
  // first slots while that beat's write pointer crosses.
  always_ff @(posedge tx_clk) begin
    if (rst) begin
      primed <= 1'b0;
    end else begin
      primed <= running && (primed || txf_re);
    end
  end

  // The count clears at read phase 0 and not on reset, so that its jump to zero comes after the
  // core has seen this side stop, and the core never takes a value from the jump.
  always_ff @(posedge tx_clk) begin
    if (stopped) begin
      underflow_gray <= '0;
    end else if (running && primed && empty && underflow_count != 8'hFF) begin
      underflow_gray <= underflow_next ^ (underflow_next >> 1);
    end
  end

  // Lane enables
  logic       toggle_sync;
  logic [3:0] lane_en;

  bit_sync u_toggle_sync (
    .clk (tx_clk),
    .d   (cfg_toggle),
    .q   (toggle_sync)
  );

  // Either reset takes the core's current value, since the core holds it between updates and a
  // core reset sets it to the reset value of TX_LANE_EN. A core reset also clears the toggle,
  // which then no longer tells an update from the echo, so the copy and the echo follow the core
  // for as long as the core's pin is seen low here. A value that the core changes in the last
  // cycles of that reset is taken again when its toggle arrives, as the echo then differs.
  always_ff @(posedge tx_clk) begin
    if (rst || core_seen_rst || toggle_sync != cfg_echo) begin
      lane_en <= cfg_lane_en;
      cfg_echo <= toggle_sync;
    end
  end

  // Output registers
  logic [31:0] lane_word [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (!lane_en[lane]) begin
        lane_word[lane] = '0;
      end else if (read_pipe[3]) begin
        lane_word[lane] = txf_rdata[32 * lane +: 32];
      end else begin
        lane_word[lane] = FILLER;
      end
    end
  end

  logic [31:0] tx_lane0_data;
  logic [31:0] tx_lane1_data;
  logic [31:0] tx_lane2_data;
  logic [31:0] tx_lane3_data;

  always_ff @(posedge tx_clk) begin
    tx_lane0_data <= lane_word[0];
    tx_lane1_data <= lane_word[1];
    tx_lane2_data <= lane_word[2];
    tx_lane3_data <= lane_word[3];
  end

  // Lane hold
  // The reset reaches the pipeline only at the third edge after a pin falls, also when a stopped
  // tx_clk returns, so the lanes are switched after their registers from the first edge. A
  // metastable sample of the pin's fall settles within the cycle, and the word stays whole.
  logic lane_hold;

  always_ff @(posedge tx_clk) begin
    lane_hold <= rst_hold || core_seen_hold;
  end

  assign lane0_word = lane_hold ? (lane_en[0] ? FILLER : '0) : tx_lane0_data;
  assign lane1_word = lane_hold ? (lane_en[1] ? FILLER : '0) : tx_lane1_data;
  assign lane2_word = lane_hold ? (lane_en[2] ? FILLER : '0) : tx_lane2_data;
  assign lane3_word = lane_hold ? (lane_en[3] ? FILLER : '0) : tx_lane3_data;

endmodule
