// Reference formats of the lane protocol, written from the specification
package tx_reference_pkg;

  localparam logic [23:0] START_CODE = 24'h5CB5E1;
  localparam logic [23:0] TRAIN_CODE = 24'h5C7A2D;
  localparam logic [23:0] FEEDBACK_CODE = 24'h5CFB33;
  localparam logic [23:0] ALIGN_CODE = 24'h5CA1C6;
  localparam logic [31:0] FILLER = 32'h0F0F0F0F;

  function automatic logic [31:0] marker_word(input logic [23:0] code, input logic [4:0] number);
    return {code, 3'b000, number};
  endfunction

  function automatic bit is_marker_word(input logic [31:0] word);
    return word[7:5] == 3'b000 && (word[31:8] == START_CODE || word[31:8] == TRAIN_CODE
                                || word[31:8] == FEEDBACK_CODE || word[31:8] == ALIGN_CODE);
  endfunction

  // CRC-16, polynomial 0x1021, initial 0xFFFF, no reflection, no final XOR
  function automatic logic [15:0] crc16(input logic [7:0] bytes [$]);
    logic [15:0] crc;
    crc = 16'hFFFF;
    foreach (bytes[k]) begin
      for (int b = 7; b >= 0; b--) begin
        if (crc[15] ^ bytes[k][b]) begin
          crc = (crc << 1) ^ 16'h1021;
        end else begin
          crc = crc << 1;
        end
      end
    end
    return crc;
  endfunction

  // Header word {2'b00, ecc[5:0], header[23:0]}
  function automatic logic [31:0] header_word(input logic [23:0] header);
    logic [4:0] check;
    logic       overall;
    int         j;
    check = '0;
    j = 0;
    for (int position = 3; position <= 29; position++) begin
      if ((position & (position - 1)) != 0) begin
        for (int i = 0; i < 5; i++) begin
          if (position[i]) begin
            check[i] ^= header[j];
          end
        end
        j++;
      end
    end
    overall = ^header ^ ^check;
    return {2'b00, overall, check, header};
  endfunction

  function automatic logic [30:0] scrambler_seed(input int lane);
    return {4'(lane + 1), 27'h5A5A5A5};
  endfunction

  // Scrambles one word and advances the state
  function automatic logic [31:0] scramble_word(inout logic [30:0] state, input logic [31:0] word);
    logic [31:0] result;
    logic        b;
    result = word;
    for (int i = 0; i < 32; i++) begin
      b = state[30] ^ state[27];
      result[i] = result[i] ^ b;
      state = {state[29:0], b};
    end
    return result;
  endfunction

endpackage
