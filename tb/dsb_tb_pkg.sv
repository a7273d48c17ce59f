`timescale 1ns/1ps

package dsb_tb_pkg;

  // sizes of the design under test
  localparam int TRACKER_DEPTH = 32;
  localparam int CLUSTER_CREDITS = 8;
  localparam int WB_DEPTH = 64;
  localparam int CLUSTERS = 8;
  localparam int SCAN_CHAINS = 44;
  localparam logic [31:0] ID_VALUE = {16'hD5B0, 8'(CLUSTER_CREDITS), 8'(TRACKER_DEPTH)};

  typedef logic [45:0] line_t;

  // snoop opcodes
  localparam logic [1:0] OP_BISNP = 2'd1;
  localparam logic [1:0] OP_RDSNP = 2'd2;

  // upstream opcodes, plus a bench-only kind for a malformed transfer
  localparam int UP_RSP = 0;
  localparam int UP_RSPD = 1;
  localparam int UP_WB = 2;
  localparam int UP_BAD = 3;

  // host response opcodes
  localparam logic [1:0] HOST_SRSP = 2'd0;
  localparam logic [1:0] HOST_SRSPD = 2'd1;
  localparam logic [1:0] HOST_HWB = 2'd2;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CL_ENABLE = 12'h004;
  localparam logic [11:0] REG_CL_STATUS = 12'h008;
  localparam logic [11:0] REG_ERR_STATUS = 12'h00C;
  localparam logic [11:0] REG_SNOOP_COUNT = 12'h010;
  localparam logic [11:0] REG_WB_COUNT = 12'h014;
  localparam logic [11:0] REG_RSP_COUNT = 12'h018;
  localparam logic [11:0] REG_HWB_COUNT = 12'h01C;
  localparam logic [11:0] REG_MERGE_COUNT = 12'h020;
  localparam logic [11:0] REG_ERR_COUNT = 12'h024;
  localparam logic [11:0] REG_CL_OUTSTANDING = 12'h040;

  // error bits
  localparam int ERR_HOST_OPCODE = 0;
  localparam int ERR_HOST_CREDIT = 1;
  localparam int ERR_REPLY_IDLE = 2;
  localparam int ERR_REPLY_DUP = 3;
  localparam int ERR_UP_OPCODE = 4;
  localparam int ERR_UP_BEAT = 5;

  // run state shared by every model
  longint now = 0;
  int errors = 0;
  bit verbose = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL cycle %0d: %s", now, text);
  endfunction

  function automatic void trace(string text);
    if (verbose)
      $display("[%0d] %s", now, text);
  endfunction

  // xorshift generator, so that a seed gives the same run on every simulator
  int unsigned random_state = 32'h2545_F491;

  function automatic void seed_random(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (random_state == 0)
      random_state = 1;
    repeat (8) random_state = next_random(random_state);
  endfunction

  function automatic int unsigned next_random(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned random_word();
    random_state = next_random(random_state);
    return random_state;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random_word() % limit);
  endfunction

  function automatic bit chance(int percent);
    if (percent <= 0)
      return 0;
    if (percent >= 100)
      return 1;
    return below(100) < percent;
  endfunction

  function automatic logic [63:0] random_mask(int density);
    logic [63:0] mask = '0;
    for (int i = 0; i < 64; i++)
      mask[i] = chance(density);
    if (mask == '0)
      mask[below(64)] = 1'b1;
    return mask;
  endfunction

  function automatic line_t random_line();
    logic [63:0] bits;
    bits = {random_word(), random_word()};
    return bits[45:0];
  endfunction

  // byte i of a message holds color ^ byte_key(i), so that every valid byte at the host names the message
  // that wrote it. the key is odd-stepped, so a byte moved to another position decodes to another color.
  function automatic logic [7:0] byte_key(int i);
    return 8'((i * 151 + 89) & 8'hff);
  endfunction

  // message fields
  function automatic logic [95:0] snoop_word(logic [1:0] op, logic [11:0] tag, line_t line);
    logic [95:0] word = '0;
    word[1:0] = op;
    word[13:2] = tag;
    word[59:14] = line;
    return word;
  endfunction

  function automatic logic [71:0] request_word(logic [1:0] op, int tracker, line_t line);
    logic [71:0] word = '0;
    word[1:0] = op;
    word[7:2] = 6'(tracker);
    word[53:8] = line;
    return word;
  endfunction

  function automatic string op_name(int kind);
    case (kind)
      UP_RSP: return "RSP";
      UP_RSPD: return "RSPD";
      UP_WB: return "WB";
      default: return "BAD";
    endcase
  endfunction

endpackage
