// Testbench package

package bench_pkg;

  // Sizes from the interface
  localparam int BANKS = 6;
  localparam int ENTRIES = 6;
  localparam int GROUP = 4;
  localparam int SLOT_WIDTH = 160;
  localparam int PAYLOAD_WIDTH = 138;
  localparam int FLAG_PORTS = 4;
  localparam int COMPLETION_PORTS = 2;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int NONE = -1;

  // Port classes
  localparam int CLASS_ALU = 0;
  localparam int CLASS_BRANCH = 1;
  localparam int CLASS_MUL = 2;
  localparam int CLASS_ADDRESS = 3;

  // Record kinds of the case files
  localparam int KIND_SINGLE = 0;
  localparam int KIND_MUL = 1;
  localparam int KIND_LOAD = 2;

  // Bank masks of the case files
  localparam logic [5:0] BANKS_ALU = 6'h0f;
  localparam logic [5:0] BANKS_BRANCH = 6'h01;
  localparam logic [5:0] BANKS_MUL = 6'h08;
  localparam logic [5:0] BANKS_ADDRESS = 6'h30;

  // Ring registers
  localparam logic [11:0] REG_ID = 12'h300;
  localparam logic [11:0] REG_CONTROL = 12'h304;
  localparam logic [11:0] REG_TRIM = 12'h308;
  localparam logic [11:0] REG_TEMP = 12'h30c;
  localparam logic [11:0] REG_WARN_COUNT = 12'h310;
  localparam logic [31:0] ID_VALUE = 32'h1550_0001;
  localparam logic [31:0] CONTROL_RESET = 32'h3;
  localparam logic [31:0] TRIM_RESET = 32'h80;

  // Fields of one renamed micro-op
  typedef struct packed {
    logic        select;
    logic [1:0]  port_class;
    logic [3:0]  cond;
    logic        flags_read;
    logic [4:0]  flags_source;
    logic        flags_write;
    logic [4:0]  flags_dest;
    logic        src3_ready;
    logic        src3_valid;
    logic [7:0]  src3;
    logic        src2_ready;
    logic        src2_valid;
    logic [7:0]  src2;
    logic        src1_ready;
    logic        src1_valid;
    logic [7:0]  src1;
    logic        dst_valid;
    logic [7:0]  dst;
    logic [6:0]  lsq;
    logic [6:0]  rob;
    logic [11:0] opcode;
    logic [63:0] imm;
  } uop_t;

  // Build the rename slot
  function automatic logic [SLOT_WIDTH-1:0] encode_slot(input uop_t u);
    logic [SLOT_WIDTH-1:0] slot;
    slot = '0;
    slot[63:0] = u.imm;
    slot[75:64] = u.opcode;
    slot[82:76] = u.rob;
    slot[89:83] = u.lsq;
    slot[97:90] = u.dst;
    slot[98] = u.dst_valid;
    slot[106:99] = u.src1;
    slot[107] = u.src1_valid;
    slot[108] = u.src1_ready;
    slot[116:109] = u.src2;
    slot[117] = u.src2_valid;
    slot[118] = u.src2_ready;
    slot[126:119] = u.src3;
    slot[127] = u.src3_valid;
    slot[128] = u.src3_ready;
    slot[133:129] = u.flags_dest;
    slot[134] = u.flags_write;
    slot[139:135] = u.flags_source;
    slot[140] = u.flags_read;
    slot[144:141] = u.cond;
    slot[146:145] = u.port_class;
    slot[147] = u.select;
    return slot;
  endfunction

  // Build the payload of a micro-op that is not fused
  function automatic logic [PAYLOAD_WIDTH-1:0] single_payload(input uop_t u);
    logic [PAYLOAD_WIDTH-1:0] payload;
    payload = '0;
    payload[63:0] = u.imm;
    payload[75:64] = u.opcode;
    payload[82:76] = u.rob;
    payload[89:83] = u.lsq;
    payload[97:90] = u.dst;
    payload[105:98] = u.src1;
    payload[113:106] = u.src2;
    payload[121:114] = u.src3;
    payload[126:122] = u.flags_dest;
    payload[127] = u.flags_write;
    payload[132:128] = u.flags_source;
    payload[136:133] = u.cond;
    payload[137] = 1'b0;
    return payload;
  endfunction

  // Evaluate a condition code on NZCV
  function automatic bit condition_true(input logic [3:0] cond, input logic [3:0] nzcv);
    bit n;
    bit z;
    bit c;
    bit v;
    n = nzcv[3];
    z = nzcv[2];
    c = nzcv[1];
    v = nzcv[0];
    case (cond)
      4'd0: return z;
      4'd1: return !z;
      4'd2: return c;
      4'd3: return !c;
      4'd4: return n;
      4'd5: return !n;
      4'd6: return v;
      4'd7: return !v;
      4'd8: return c && !z;
      4'd9: return !(c && !z);
      4'd10: return n == v;
      4'd11: return n != v;
      4'd12: return !z && (n == v);
      4'd13: return !(!z && (n == v));
      default: return 1'b1;
    endcase
  endfunction

  // Class of a record from its bank mask
  function automatic int class_of_banks(input logic [5:0] banks);
    case (banks)
      BANKS_BRANCH: return CLASS_BRANCH;
      BANKS_MUL: return CLASS_MUL;
      BANKS_ADDRESS: return CLASS_ADDRESS;
      default: return CLASS_ALU;
    endcase
  endfunction

  function automatic logic [5:0] banks_of_class(input int port_class);
    case (port_class)
      CLASS_BRANCH: return BANKS_BRANCH;
      CLASS_MUL: return BANKS_MUL;
      CLASS_ADDRESS: return BANKS_ADDRESS;
      default: return BANKS_ALU;
    endcase
  endfunction

  function automatic int count_ones(input logic [7:0] bits);
    int total;
    total = 0;
    for (int i = 0; i < 8; i++) begin
      total += int'(bits[i]);
    end
    return total;
  endfunction

endpackage
