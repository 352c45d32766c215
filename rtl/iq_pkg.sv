// Issue scheduler package

package iq_pkg;

  // Sizes
  localparam int ENTRIES = 6;
  localparam int BANKS = 6;
  localparam int COLUMNS = BANKS * ENTRIES;
  localparam int SLOT_BITS = $clog2(ENTRIES);
  localparam int GROUP = 4;
  localparam int UOP_BITS = 160;
  localparam int PAYLOAD_BITS = 138;
  localparam int PTAG_BITS = 8;
  localparam int FTAG_BITS = 5;
  localparam int FTAGS = 32;
  localparam int ENTRY_BITS = 6;
  localparam int FLAG_PORTS = 4;
  localparam int LDC_PORTS = 2;
  localparam int RAM_WORDS = 32;
  localparam int RAM_BITS = 46;
  localparam int RAMS_PER_BANK = 3;

  // Rename slot fields, least significant bit of each
  localparam int U_IMM = 0;
  localparam int U_OPCODE = 64;
  localparam int U_ROB = 76;
  localparam int U_LSQ = 83;
  localparam int U_DST = 90;
  localparam int U_DST_V = 98;
  localparam int U_SRC1 = 99;
  localparam int U_SRC1_V = 107;
  localparam int U_SRC1_R = 108;
  localparam int U_SRC2 = 109;
  localparam int U_SRC2_V = 117;
  localparam int U_SRC2_R = 118;
  localparam int U_SRC3 = 119;
  localparam int U_SRC3_V = 127;
  localparam int U_SRC3_R = 128;
  localparam int U_FDST = 129;
  localparam int U_FDST_W = 134;
  localparam int U_FSRC = 135;
  localparam int U_FSRC_R = 140;
  localparam int U_COND = 141;
  localparam int U_CLASS = 145;
  localparam int U_SELECT = 147;
  localparam int U_RESERVED = 148;

  // Payload fields, least significant bit of each
  localparam int P_IMM = 0;
  localparam int P_OPCODE = 64;
  localparam int P_ROB = 76;
  localparam int P_LSQ = 83;
  localparam int P_DST = 90;
  localparam int P_SRC1 = 98;
  localparam int P_SRC2 = 106;
  localparam int P_SRC3 = 114;
  localparam int P_FDST = 122;
  localparam int P_FDST_W = 127;
  localparam int P_FSRC = 128;
  localparam int P_COND = 133;
  localparam int P_FUSED = 137;

  // Port classes
  localparam logic [1:0] CLASS_ALU = 2'd0;
  localparam logic [1:0] CLASS_BRANCH = 2'd1;
  localparam logic [1:0] CLASS_MUL = 2'd2;
  localparam logic [1:0] CLASS_ADDR = 2'd3;

  // Condition codes that never fuse
  localparam logic [3:0] COND_AL = 4'he;
  localparam logic [3:0] COND_NV = 4'hf;

  // Wakeup kinds, registered with each grant
  localparam logic [1:0] KIND_SINGLE = 2'd0;
  localparam logic [1:0] KIND_MUL = 2'd1;
  localparam logic [1:0] KIND_LOAD = 2'd2;

  // Entry written by the W stage, one per candidate
  typedef struct packed {
    logic valid;
    logic [1:0] kind;
    logic dst_valid;
    logic [PTAG_BITS-1:0] dst;
    logic select;
    logic pred_read;
    logic [FTAG_BITS-1:0] pred_tag;
    logic [3:0] cond;
    logic fdst_write;
    logic [FTAG_BITS-1:0] fdst;
    logic [2:0] src_a_wait;
    logic [2:0][PTAG_BITS-1:0] src_a;
    logic src_b_wait;
    logic [PTAG_BITS-1:0] src_b;
    logic [1:0] port_class;
    logic [PAYLOAD_BITS-1:0] payload;
  } candidate_t;

  // Condition code evaluated on NZCV
  function automatic logic cond_true(input logic [3:0] cond, input logic [3:0] nzcv);
    logic n;
    logic z;
    logic c;
    logic v;
    logic result;
    n = nzcv[3];
    z = nzcv[2];
    c = nzcv[1];
    v = nzcv[0];
    case (cond[3:1])
      3'd0: result = z;
      3'd1: result = c;
      3'd2: result = n;
      3'd3: result = v;
      3'd4: result = c & ~z;
      3'd5: result = (n == v);
      3'd6: result = (n == v) & ~z;
      default: result = 1'b1;
    endcase
    if (cond[0] && cond != COND_NV) begin
      result = ~result;
    end
    return result;
  endfunction

endpackage
