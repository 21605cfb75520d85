`timescale 1ns/1ps

package tpf_lane_tb_pkg;

  // BOND COMMANDS
  localparam logic [2:0] CMD_PAUSE    = 3'd0;
  localparam logic [2:0] CMD_IDLE     = 3'd1;
  localparam logic [2:0] CMD_TRAIN    = 3'd2;
  localparam logic [2:0] CMD_AM       = 3'd3;
  localparam logic [2:0] CMD_HEADER   = 3'd4;
  localparam logic [2:0] CMD_DATA     = 3'd5;
  localparam logic [2:0] CMD_TRAILER  = 3'd6;
  localparam logic [2:0] CMD_AM_FIRST = 3'd7;

  // BLOCK FIELDS
  localparam logic [7:0]  TYPE_IDLE     = 8'h1E;
  localparam logic [7:0]  TYPE_HEADER   = 8'h78;
  localparam logic [7:0]  TYPE_TRAILER  = 8'h87;
  localparam logic [7:0]  TYPE_TRAIN    = 8'h2D;
  localparam logic [7:0]  TYPE_AM       = 8'h4B;
  localparam logic [47:0] TRAIN_PATTERN = 48'h5555_5555_5555;
  localparam logic [39:0] AM_PATTERN    = 40'hC3_A596_F00F;
  localparam logic [1:0]  SYNC_DATA     = 2'b10;
  localparam logic [1:0]  SYNC_CONTROL  = 2'b01;

  localparam int LANE_WORDS       = 256;
  localparam int LANE_DESCRIPTORS = 16;
  localparam int SPACE_MARGIN     = 8;
  localparam int SLOTS_PER_PAUSE  = 33;
  localparam int AM_SPACING       = 4096;
  localparam int TRAIN_BLOCKS     = 64;

  typedef struct packed {
    logic [2:0]  command;
    logic [5:0]  index;    // data block number
    logic [63:0] payload;  // before scrambling
  } expected_block_t;

  function automatic int lane_words(int lane, int count);
    int remaining;
    remaining = count - 8 * lane;
    if (remaining <= 0) begin
      return 0;
    end
    return (remaining + 63) / 64;
  endfunction

  function automatic string command_name(logic [2:0] command);
    case (command)
      CMD_PAUSE:    return "PAUSE";
      CMD_IDLE:     return "IDLE";
      CMD_TRAIN:    return "TRAIN";
      CMD_AM:       return "AM";
      CMD_HEADER:   return "HEADER";
      CMD_DATA:     return "DATA";
      CMD_TRAILER:  return "TRAILER";
      default:      return "AM_FIRST";
    endcase
  endfunction

  function automatic bit is_scrambled(logic [2:0] command);
    return command == CMD_IDLE || command == CMD_HEADER || command == CMD_DATA || command == CMD_TRAILER;
  endfunction

  // CRC-32
  // Reflected IEEE 802.3 register, one word a call, byte 0 and bit 0 first.
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [63:0] word);
    logic feedback;
    for (int i = 0; i < 64; i++) begin
      feedback = crc[0] ^ word[i];
      crc = crc >> 1;
      if (feedback) begin
        crc = crc ^ 32'hEDB8_8320;
      end
    end
    return crc;
  endfunction

  // DESCRAMBLER
  // history[57] is the scrambled bit received one bit earlier, history[0] the one 58 bits earlier.
  // The result holds the new history above the recovered payload.
  function automatic logic [121:0] descramble(logic [57:0] history, logic [63:0] line);
    logic [121:0] window;
    logic [63:0] payload;
    window = {line, history};
    payload = window[121:58] ^ window[82:19] ^ window[63:0];
    return {window[121:64], payload};
  endfunction

  function automatic logic [7:0] bip_fold(logic [63:0] line);
    logic [7:0] sum;
    sum = '0;
    for (int m = 0; m < 8; m++) begin
      sum = sum ^ line[8*m +: 8];
    end
    return sum;
  endfunction

  // PAYLOADS
  function automatic logic [63:0] idle_payload();
    return {56'h0, TYPE_IDLE};
  endfunction

  function automatic logic [63:0] train_payload(logic [2:0] lane);
    return {TRAIN_PATTERN, 5'h0, lane, TYPE_TRAIN};
  endfunction

  function automatic logic [63:0] marker_payload(logic [2:0] lane, logic first, logic [7:0] bip);
    return {AM_PATTERN, bip, 4'h0, first, lane, TYPE_AM};
  endfunction

  function automatic logic [63:0] header_payload(logic [2:0] lane, logic [15:0] number);
    return {32'h0, number, 5'h0, lane, TYPE_HEADER};
  endfunction

  function automatic logic [63:0] trailer_payload(logic [23:0] descriptor, logic [31:0] crc);
    return {crc, descriptor, TYPE_TRAILER};
  endfunction

endpackage
