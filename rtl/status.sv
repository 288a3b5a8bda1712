// Status record FIFO
//
// Status queues up to sixteen 64-bit records toward m_axis. Records from the receive check,
// ingress and the trainer are registered on entry and admitted together in the next cycle, up
// to three at once, in that order. Receive reports, lane events and host errors enter only while
// fewer than twelve records are queued, training events never take the last free entry, which
// is kept for an acknowledgement, and acknowledgements always enter. Dropped records are
// counted, and the count rides in the next receive report, lane event or host error queued.
module status (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        rx_rec_valid,
  // The dropped count in [15:0] arrives as zero and is filled in here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] rx_rec_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        trn_rec_valid,
  input  logic [63:0] trn_rec_data,
  input  logic        host_rec_valid,
  input  logic [63:0] host_rec_data,
  output logic        ack_credit,
  input  logic        ack_reserve,
  output logic [15:0] dropped_total,
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready
);

  localparam logic [3:0] TYPE_ACK = 4'h1;

  // Input staging
  logic        rx_valid_q;
  logic [47:0] rx_data_q;
  logic        trn_valid_q;
  logic [63:0] trn_data_q;
  logic        host_valid_q;
  logic        host_ack_q;
  logic [63:0] host_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_valid_q   <= 1'b0;
      trn_valid_q  <= 1'b0;
      host_valid_q <= 1'b0;
    end else begin
      rx_valid_q   <= rx_rec_valid;
      trn_valid_q  <= trn_rec_valid;
      host_valid_q <= host_rec_valid;
    end
  end

  always_ff @(posedge clk) begin
    rx_data_q   <= rx_rec_data[63:16];
    trn_data_q  <= trn_rec_data;
    host_data_q <= host_rec_data;
    host_ack_q  <= host_rec_data[63:60] == TYPE_ACK;
  end

  // Admission against the records queued at the start of the cycle. We keep the count as a
  // thermometer (count_q[k] is set while more than k records are queued), so that every limit
  // is a single flop and the next count is a shift, both off the m_axis_tready path.
  logic [15:0] count_q;
  logic        rx_in;
  logic        host_in;
  logic        host_error_in;
  logic        trn_in;
  logic        rx_drop;
  logic        host_drop;
  logic        trn_drop;
  logic [1:0]  ahead_of_trn;
  logic        trn_room;
  logic [2:0]  admitted;

  assign rx_in         = rx_valid_q && !count_q[11];
  assign host_error_in = host_valid_q && !host_ack_q && (rx_in ? !count_q[10] : !count_q[11]);
  assign host_in       = (host_valid_q && host_ack_q) || host_error_in;
  assign ahead_of_trn  = 2'(rx_in) + 2'(host_in);

  always_comb begin
    case (ahead_of_trn)
      2'd0:    trn_room = !count_q[14];
      2'd1:    trn_room = !count_q[13];
      default: trn_room = !count_q[12];
    endcase
  end

  assign trn_in    = trn_valid_q && trn_room;
  assign rx_drop   = rx_valid_q && !rx_in;
  assign host_drop = host_valid_q && !host_ack_q && !host_error_in;
  assign trn_drop  = trn_valid_q && !trn_in;

  // admitted[j] is set when more than j records go in, into consecutive entries from write_at_q
  assign admitted[0] = rx_in || host_in || trn_in;
  assign admitted[1] = (rx_in && host_in) || (trn_in && (rx_in || host_in));
  assign admitted[2] = rx_in && host_in && trn_in;

  function automatic logic [15:0] add_admitted(input logic [15:0] count, input logic [2:0] added);
    return count
         | ({16{added[0]}} & {count[14:0], 1'b1})
         | ({16{added[1]}} & {count[13:0], 2'b11})
         | ({16{added[2]}} & {count[12:0], 3'b111});
  endfunction

  // Drops are carried a cycle in drops_q and added to the count pending from before, so the
  // saturating adders stay off the admission path and off the record writes. A dropped receive
  // report leaves no room for a host error in the same cycle, so a host error carries the count
  // only when no receive report went in ahead of it.
  logic [1:0]  dropped;
  logic [1:0]  dropped_after;
  logic        restart_q;
  logic [1:0]  drops_q;
  logic [15:0] carry_q [4];
  logic [15:0] pending;
  logic [15:0] host_carry;
  logic [1:0]  total_drops_q;
  logic [15:0] total_q;
  logic [16:0] total_sum;

  assign dropped       = 2'(rx_drop) + 2'(host_drop) + 2'(trn_drop);
  assign dropped_after = host_error_in ? 2'(trn_drop) : 2'(host_drop) + 2'(trn_drop);

  assign pending    = restart_q ? 16'(drops_q) : carry_q[drops_q];
  assign host_carry = rx_in ? 16'd0 : pending;
  assign total_sum  = {1'b0, total_q} + 17'(total_drops_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_q     <= 1'b1;
      drops_q       <= 2'd0;
      total_drops_q <= 2'd0;
      total_q       <= 16'd0;
    end else begin
      restart_q     <= rx_in || host_error_in;
      drops_q       <= (rx_in || host_error_in) ? dropped_after : dropped;
      total_drops_q <= dropped;
      total_q       <= total_sum[16] ? 16'hFFFF : total_sum[15:0];
    end
  end

  // carry_q[k] holds the pending count plus k. The next cycle's sums are the current ones moved
  // along by drops_q, and only the three past the top need an adder.
  logic [15:0] sums [7];

  logic [13:0] top_high_inc;
  logic        top_high_full;

  assign top_high_inc  = carry_q[3][15:2] + 14'd1;
  assign top_high_full = &carry_q[3][15:2];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sums[k] = carry_q[k];
    end
    for (int k = 1; k < 4; k++) begin
      logic [2:0] low;
      low = {1'b0, carry_q[3][1:0]} + 3'(k);
      if (!low[2]) begin
        sums[k+3] = {carry_q[3][15:2], low[1:0]};
      end else if (top_high_full) begin
        sums[k+3] = 16'hFFFF;
      end else begin
        sums[k+3] = {top_high_inc, low[1:0]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (restart_q) begin
        carry_q[k] <= 16'(drops_q) + 16'(k);
      end else begin
        carry_q[k] <= sums[3'(drops_q) + 3'(k)];
      end
    end
  end

  assign dropped_total = total_q;

  // Record storage, written up to three entries a cycle at a one-hot write position
  logic [63:0] entry_q [16];
  logic [15:0] write_at_q;
  logic [15:0] host_at;
  logic [15:0] write_en;
  logic [63:0] rx_word;
  logic [63:0] host_word;

  assign rx_word   = {rx_data_q, pending};
  assign host_word = host_ack_q ? host_data_q : {host_data_q[63:16], host_carry};
  assign host_at   = rx_in ? {write_at_q[14:0], write_at_q[15]} : write_at_q;

  // Synthesis makes write_en the enables of the queue's clock gates, which must settle before the
  // gates' early clock. Each entry's enable is one AND-OR of admitted and write_at_q.
  assign write_en = ({16{admitted[0]}} & write_at_q)
                  | ({16{admitted[1]}} & {write_at_q[14:0], write_at_q[15]})
                  | ({16{admitted[2]}} & {write_at_q[13:0], write_at_q[15:14]});

  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (write_en[e]) begin
        if (rx_in && write_at_q[e]) begin
          entry_q[e] <= rx_word;
        end else if (host_in && host_at[e]) begin
          entry_q[e] <= host_word;
        end else begin
          entry_q[e] <= trn_data_q;
        end
      end
    end
  end

  // Output register, a copy of the oldest entry, which stays counted until it is taken
  logic [3:0]  read_ptr_q;
  logic        out_valid_q;
  logic [63:0] out_data_q;
  logic [63:0] read_word;

  // A single read at an address from registers gives the oldest entry while the output register
  // is empty and the one behind it otherwise. Synthesis merges two reads of entry_q into one and
  // would put m_axis_tready on its address.
  assign read_word = entry_q[read_ptr_q + 4'(out_valid_q)];

  // Every register behind m_axis_tready gets its next value for a ready and for a stalled host
  // from registers alone, so that the port passes only the final select. A ready host takes a
  // record whenever out_valid_q is set, which shifts the thermometer count right by one.
  logic [15:0] remaining;
  logic [15:0] count_stall;
  logic [15:0] count_ready;
  logic        valid_stall;
  logic        valid_ready;
  logic [63:0] data_stall;
  logic [63:0] data_ready;

  assign remaining   = out_valid_q ? {1'b0, count_q[15:1]} : count_q;
  assign count_stall = add_admitted(count_q, admitted);
  assign count_ready = add_admitted(remaining, admitted);

  assign valid_stall = out_valid_q || count_q[0];
  assign valid_ready = out_valid_q ? count_q[1] : count_q[0];
  assign data_stall  = out_valid_q ? out_data_q : read_word;
  assign data_ready  = read_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_at_q <= 16'd1;
      read_ptr_q <= 4'd0;
      count_q    <= 16'd0;
    end else begin
      if (admitted[2]) begin
        write_at_q <= {write_at_q[12:0], write_at_q[15:13]};
      end else if (admitted[1]) begin
        write_at_q <= {write_at_q[13:0], write_at_q[15:14]};
      end else if (admitted[0]) begin
        write_at_q <= {write_at_q[14:0], write_at_q[15]};
      end
      count_q <= m_axis_tready ? count_ready : count_stall;
      if (m_axis_tready) begin
        read_ptr_q <= read_ptr_q + 4'(out_valid_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= m_axis_tready ? valid_ready : valid_stall;
    end
  end

  always_ff @(posedge clk) begin
    out_data_q <= m_axis_tready ? data_ready : data_stall;
  end

  assign m_axis_tvalid = out_valid_q;
  assign m_axis_tdata  = out_data_q;
  assign m_axis_tlast  = 1'b1;

  // An acknowledgement entry is offered while the last entry is free and no
  // acknowledgement is already owed
  logic claimed_q;
  logic claimed_next;
  logic credit_q;
  logic credit_stall;
  logic credit_ready;

  assign claimed_next = ack_reserve || (claimed_q && !(host_valid_q && host_ack_q));
  assign credit_stall = !claimed_next && !count_stall[15];
  assign credit_ready = !claimed_next && !count_ready[15];

  always_ff @(posedge clk) begin
    if (rst) begin
      claimed_q <= 1'b0;
      credit_q  <= 1'b0;
    end else begin
      claimed_q <= claimed_next;
      credit_q  <= m_axis_tready ? credit_ready : credit_stall;
    end
  end

  assign ack_credit = credit_q;

endmodule
