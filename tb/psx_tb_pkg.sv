`timescale 1ns/1ps

// Lane format, registers and status records as the testbench sees them
package psx_tb_pkg;

  localparam logic [23:0] START_CODE    = 24'h5CB5E1;
  localparam logic [23:0] TRAIN_CODE    = 24'h5C7A2D;
  localparam logic [23:0] FEEDBACK_CODE = 24'h5CFB33;
  localparam logic [23:0] ALIGN_CODE    = 24'h5CA1C6;
  localparam logic [31:0] FILLER        = 32'h0F0F0F0F;
  localparam int          DESKEW_DEPTH  = 25;

  // Registers
  localparam int REG_CTRL          = 0;
  localparam int REG_IDLE_LEVEL    = 1;
  localparam int REG_TRAIN_PATTERN = 2;
  localparam int REG_TRAIN_TIMER   = 3;
  localparam int REG_TRAIN_CMD     = 4;
  localparam int REG_EQ_LIMITS     = 5;
  localparam int REG_DRAIN_TIMEOUT = 6;
  localparam int REG_EQ_STATE      = 7;
  localparam int REG_TX_PACKETS    = 8;
  localparam int REG_RX_GOOD       = 9;
  localparam int REG_RX_BAD        = 10;
  localparam int REG_LANE_EVENTS   = 11;
  localparam int REG_TX_UNDERFLOW  = 12;
  localparam int REG_DROPPED       = 13;
  localparam int REG_SCRATCH       = 14;
  localparam int REG_ID            = 15;

  localparam logic [31:0] ID_VALUE = {16'h5053, 8'(DESKEW_DEPTH), 8'h04};

  function automatic logic [31:0] reset_value(int register);
    case (register)
      REG_CTRL:          return 32'h000000F0;
      REG_IDLE_LEVEL:    return 32'h00000010;
      REG_TRAIN_PATTERN: return 32'h00000F00;
      REG_TRAIN_TIMER:   return 32'h00041000;
      REG_EQ_LIMITS:     return 32'h00003F00;
      REG_DRAIN_TIMEOUT: return 32'h0000FFFF;
      REG_ID:            return ID_VALUE;
      default:           return 32'h0;
    endcase
  endfunction

  // Bits that a write changes; zero for read-only registers and TRAIN_CMD
  function automatic logic [31:0] write_mask(int register);
    case (register)
      REG_CTRL:          return 32'h000000F1;
      REG_IDLE_LEVEL:    return 32'h0000003F;
      REG_TRAIN_PATTERN: return 32'h0000FFFF;
      REG_TRAIN_TIMER:   return 32'h000FFFFF;
      REG_EQ_LIMITS:     return 32'h0000FFFF;
      REG_DRAIN_TIMEOUT: return 32'h0000FFFF;
      REG_SCRATCH:       return 32'hFFFFFFFF;
      default:           return 32'h0;
    endcase
  endfunction

  // Host packet types and status record types
  localparam logic [7:0] TYPE_TEMPLATE = 8'h01;
  localparam logic [7:0] TYPE_PATTERN  = 8'h02;
  localparam logic [7:0] TYPE_CONFIG   = 8'h03;

  localparam int RECORD_ACK      = 1;
  localparam int RECORD_REPORT   = 2;
  localparam int RECORD_LANE     = 3;
  localparam int RECORD_TRAINING = 4;
  localparam int RECORD_HOST     = 5;

  localparam int CAUSE_LOST     = 1;
  localparam int CAUSE_MISMATCH = 2;
  localparam int CAUSE_DOWN     = 3;

  localparam int EVENT_STARTED = 1;
  localparam int EVENT_DONE    = 2;
  localparam int EVENT_TIMEOUT = 3;
  localparam int EVENT_FAILED  = 4;
  localparam int EVENT_STOPPED = 5;

  localparam int HOST_UNKNOWN = 1;
  localparam int HOST_TLAST   = 2;
  localparam int HOST_TKEEP   = 3;
  localparam int HOST_NO_ROOM = 4;

  // Markers
  function automatic logic [31:0] marker(logic [23:0] code, int number);
    return {code, 3'b000, 5'(number)};
  endfunction

  function automatic bit is_marker(logic [31:0] word, logic [23:0] code);
    return word[31:5] == {code, 3'b000};
  endfunction

  function automatic bit is_any_marker(logic [31:0] word);
    return is_marker(word, START_CODE) || is_marker(word, TRAIN_CODE)
        || is_marker(word, FEEDBACK_CODE) || is_marker(word, ALIGN_CODE);
  endfunction

  // Scrambler
  function automatic logic [30:0] lane_seed(int lane);
    return {4'(lane + 1), 27'h5A5A5A5};
  endfunction

  function automatic logic [31:0] scramble_next(inout logic [30:0] state);
    logic [31:0] word;
    logic        b;
    for (int i = 0; i < 32; i++) begin
      b = state[30] ^ state[27];
      state = {state[29:0], b};
      word[i] = b;
    end
    return word;
  endfunction

  // The register holds the last 31 bits made, the newest at bit 0
  function automatic logic [30:0] state_after(logic [31:0] word);
    logic [30:0] state;
    for (int i = 0; i < 31; i++) state[i] = word[31 - i];
    return state;
  endfunction

  // The 32nd bit of a word follows from its first four
  function automatic bit scrambled_idle_shape(logic [31:0] word);
    return word[31] == (word[0] ^ word[3]);
  endfunction

  function automatic logic [31:0] feedback_word(logic [7:0] eq_seen, int request);
    return {8'hFB, 8'h00, eq_seen, 6'b0, 2'(request)};
  endfunction

  // A step is held between 0 and EQ_MAX; a decrease from above EQ_MAX gives EQ_MAX
  function automatic logic [7:0] adapt(logic [7:0] eq, int request, logic [7:0] eq_max);
    if (request == 1) return eq >= eq_max ? eq_max : eq + 8'd1;
    if (request == 2) return eq > eq_max ? eq_max : eq == 0 ? 8'd0 : eq - 8'd1;
    return eq;
  endfunction

endpackage
