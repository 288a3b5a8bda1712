`timescale 1ns/1ps

// Power-up reset of totana_psx from an unknown state, with every output watched for X and Z
module xcheck_reset_tb;

  // Clocks at their functional rates, the return lanes at +/-300 ppm and all at unrelated phases
  localparam real CORE_PERIOD = 0.88889;
  localparam real TX_PERIOD   = 1.6;
  localparam real RX0_PERIOD  = 1.60048;
  localparam real RX1_PERIOD  = 1.59952;
  localparam real RX2_PERIOD  = 1.60016;
  localparam real RX3_PERIOD  = 1.59984;

  // All six reset pins fall together shortly after the start and stay low for 16 cycles of the
  // slowest clock (16 x 1.60048 = 25.6 ns), the shortest power-up reset that the interface allows.
  localparam real FALL_NS  = 0.1;
  localparam real RESET_NS = 25.7;
  localparam real END_NS   = 1200.0;

  // Outputs are watched from the third edge of their clock after the fall, where every flop of
  // the domain has been cleared, and the control outputs must be known from there on.
  //
  // The lanes and m_axis_tdata are judged from LANE_BOUND tx_clk cycles after the release. The
  // lanes carry the filler until the transmit FIFO has restarted, then ALIGN and idle beats. The
  // restart takes at most about 36 tx_clk cycles: five to leave reset, three handshake crossings
  // into tx_clk of up to five cycles each (synchronizer and the two-cycle hold of the answer),
  // four crossings into core_clk of about four core cycles each (nine tx_clk cycles together),
  // then the first idle beat's write pointer crossing (three) and the read pipeline to the pins
  // (four). The bound of 64 leaves room for the crossings to fall in another order.
  localparam int RESET_EDGES = 3;
  localparam int LANE_BOUND = 64;
  localparam logic [31:0] ALIGN_WORD = 32'h5CA1C600;

  // Clocks
  logic core_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic rx_clk0  = 1'b0;
  logic rx_clk1  = 1'b0;
  logic rx_clk2  = 1'b0;
  logic rx_clk3  = 1'b0;

  initial forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #0.37;
    forever #(TX_PERIOD / 2) tx_clk = ~tx_clk;
  end
  initial begin
    #0.21;
    forever #(RX0_PERIOD / 2) rx_clk0 = ~rx_clk0;
  end
  initial begin
    #0.53;
    forever #(RX1_PERIOD / 2) rx_clk1 = ~rx_clk1;
  end
  initial begin
    #0.11;
    forever #(RX2_PERIOD / 2) rx_clk2 = ~rx_clk2;
  end
  initial begin
    #0.68;
    forever #(RX3_PERIOD / 2) rx_clk3 = ~rx_clk3;
  end

  // Resets start unknown, so that their fall is an edge for the synchronizers
  logic core_rst_n;
  logic tx_rst_n;
  logic [3:0] rx_rst_n;

  initial begin
    #(FALL_NS);
    core_rst_n = 1'b0;
    tx_rst_n = 1'b0;
    rx_rst_n = 4'b0000;
    #(RESET_NS);
    core_rst_n = 1'b1;
    tx_rst_n = 1'b1;
    rx_rst_n = 4'b1111;
  end

  // Design under test, with quiet inputs
  wire         s_axis_tready;
  wire  [63:0] m_axis_tdata;
  wire         m_axis_tlast;
  wire         m_axis_tvalid;
  wire  [31:0] tx_lane0_data;
  wire  [31:0] tx_lane1_data;
  wire  [31:0] tx_lane2_data;
  wire  [31:0] tx_lane3_data;
  wire  [15:0] scan_out;

  totana_psx dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .tx_clk        (tx_clk),
    .tx_rst_n      (tx_rst_n),
    .s_axis_tdata  (128'd0),
    .s_axis_tkeep  (16'd0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .tx_lane0_data (tx_lane0_data),
    .tx_lane1_data (tx_lane1_data),
    .tx_lane2_data (tx_lane2_data),
    .tx_lane3_data (tx_lane3_data),
    .rx_lane0_data (32'd0),
    .rx_lane1_data (32'd0),
    .rx_lane2_data (32'd0),
    .rx_lane3_data (32'd0),
    .rx_clk0       (rx_clk0),
    .rx_clk1       (rx_clk1),
    .rx_clk2       (rx_clk2),
    .rx_clk3       (rx_clk3),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // Unknown counts, one entry an output
  typedef enum int {
    S_AXIS_TREADY, M_AXIS_TVALID, M_AXIS_TLAST, M_AXIS_TDATA,
    TX_LANE0_DATA, TX_LANE1_DATA, TX_LANE2_DATA, TX_LANE3_DATA, WATCHED
  } watched_t;

  string names [WATCHED] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "m_axis_tdata",
                             "tx_lane0_data", "tx_lane1_data", "tx_lane2_data", "tx_lane3_data"};
  real   from_ns [WATCHED];
  int    samples [WATCHED];
  int    unknown [WATCHED];
  real   first_ns [WATCHED];
  real   last_ns [WATCHED];

  // Every output is watched from the point where its domain's reset has acted, and judged only
  // inside its window. The last unknown sample, judged or not, shows when it settled.
  task automatic sample(input watched_t output_index, input logic unknown_now, input logic judged);
    if (judged && samples[output_index] == 0) begin
      from_ns[output_index] = $realtime;
    end
    samples[output_index] += int'(judged);
    if (unknown_now) begin
      last_ns[output_index] = $realtime;
    end
    if (unknown_now && judged) begin
      unknown[output_index]++;
      if (unknown[output_index] == 1) begin
        first_ns[output_index] = $realtime;
      end
    end
  endtask

  initial begin
    for (int i = 0; i < WATCHED; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      from_ns[i] = -1.0;
      first_ns[i] = -1.0;
      last_ns[i] = -1.0;
    end
  end

  // Transmit lanes, counted in tx_clk cycles from the fall and from the release
  int  tx_reset_edges = 0;
  int  tx_edges = 0;
  int  align_cycle = -1;
  real align_ns = -1.0;

  always @(posedge tx_clk) begin
    if ($realtime > FALL_NS) begin
      tx_reset_edges++;
    end
    if ($realtime > FALL_NS + RESET_NS) begin
      tx_edges++;
    end
  end

  // Core outputs, sampled half a cycle after each edge
  int core_edges = 0;

  always @(posedge core_clk) begin
    if ($realtime > FALL_NS) begin
      core_edges++;
    end
  end

  always @(negedge core_clk) begin
    if (core_edges >= RESET_EDGES) begin
      sample(S_AXIS_TREADY, $isunknown(s_axis_tready), 1'b1);
      sample(M_AXIS_TVALID, $isunknown(m_axis_tvalid), 1'b1);
      sample(M_AXIS_TLAST, $isunknown(m_axis_tlast), 1'b1);
      // Record data counts only while it is offered, since tdata is free while tvalid is low
      sample(M_AXIS_TDATA, $isunknown(m_axis_tdata) && m_axis_tvalid !== 1'b0, tx_edges >= LANE_BOUND);
    end
  end

  always @(negedge tx_clk) begin
    if (tx_edges > 0 && align_cycle < 0
        && tx_lane0_data === ALIGN_WORD && tx_lane1_data === ALIGN_WORD
        && tx_lane2_data === ALIGN_WORD && tx_lane3_data === ALIGN_WORD) begin
      align_cycle = tx_edges;
      align_ns = $realtime;
    end
    if (tx_reset_edges >= RESET_EDGES) begin
      sample(TX_LANE0_DATA, $isunknown(tx_lane0_data), tx_edges >= LANE_BOUND);
      sample(TX_LANE1_DATA, $isunknown(tx_lane1_data), tx_edges >= LANE_BOUND);
      sample(TX_LANE2_DATA, $isunknown(tx_lane2_data), tx_edges >= LANE_BOUND);
      sample(TX_LANE3_DATA, $isunknown(tx_lane3_data), tx_edges >= LANE_BOUND);
    end
  end

  // Report
  initial begin
    #(END_NS);
    for (int i = 0; i < WATCHED; i++) begin
      $display("XCHECK %s from %0.3f samples %0d unknown %0d first %0.3f last %0.3f",
               names[i], from_ns[i], samples[i], unknown[i], first_ns[i], last_ns[i]);
    end
    $display("XCHECK align cycle %0d at %0.3f bound %0d", align_cycle, align_ns, LANE_BOUND);
    $display("XCHECK DONE at %0.1f ns", $realtime);
    $finish;
  end

endmodule
