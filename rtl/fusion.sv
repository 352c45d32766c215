// Select fusion

module fusion
  import iq_pkg::*;
(
  input  logic [GROUP-1:0]               head_valid,
  input  logic [GROUP-1:0][UOP_BITS-1:0] head_uop,
  input  logic [GROUP-2:0]               head_pair,
  output candidate_t [GROUP-1:0]         cand,
  output logic [GROUP-1:0]               absorbed
);

  logic [GROUP-1:0][63:0]               immediate;
  logic [GROUP-1:0][11:0]               opcode;
  logic [GROUP-1:0][6:0]                reorder;
  logic [GROUP-1:0][6:0]                queue;
  logic [GROUP-1:0][PTAG_BITS-1:0]      dst;
  logic [GROUP-1:0]                     dst_valid;
  logic [GROUP-1:0][2:0][PTAG_BITS-1:0] src;
  logic [GROUP-1:0][2:0]                src_valid;
  logic [GROUP-1:0][2:0]                src_wait;
  logic [GROUP-1:0][FTAG_BITS-1:0]      fdst;
  logic [GROUP-1:0]                     fdst_write;
  logic [GROUP-1:0][FTAG_BITS-1:0]      fsrc;
  logic [GROUP-1:0]                     fsrc_read;
  logic [GROUP-1:0][3:0]                cond;
  logic [GROUP-1:0][1:0]                port_class;
  logic [GROUP-1:0]                     select;

  logic [GROUP-2:0]                     feeds_false;
  logic [GROUP-2:0]                     fuse;

  // Split the slots into fields
  for (genvar k = 0; k < GROUP; k++) begin : g_field
    assign immediate[k] = head_uop[k][U_IMM +: 64];
    assign opcode[k] = head_uop[k][U_OPCODE +: 12];
    assign reorder[k] = head_uop[k][U_ROB +: 7];
    assign queue[k] = head_uop[k][U_LSQ +: 7];
    assign dst[k] = head_uop[k][U_DST +: PTAG_BITS];
    assign dst_valid[k] = head_uop[k][U_DST_V];
    assign src[k][0] = head_uop[k][U_SRC1 +: PTAG_BITS];
    assign src[k][1] = head_uop[k][U_SRC2 +: PTAG_BITS];
    assign src[k][2] = head_uop[k][U_SRC3 +: PTAG_BITS];
    assign src_valid[k] = {head_uop[k][U_SRC3_V], head_uop[k][U_SRC2_V], head_uop[k][U_SRC1_V]};
    assign src_wait[k] = src_valid[k] & ~{head_uop[k][U_SRC3_R], head_uop[k][U_SRC2_R], head_uop[k][U_SRC1_R]};
    assign fdst[k] = head_uop[k][U_FDST +: FTAG_BITS];
    assign fdst_write[k] = head_uop[k][U_FDST_W];
    assign fsrc[k] = head_uop[k][U_FSRC +: FTAG_BITS];
    assign fsrc_read[k] = head_uop[k][U_FSRC_R];
    assign cond[k] = head_uop[k][U_COND +: 4];
    assign port_class[k] = head_uop[k][U_CLASS +: 2];
    assign select[k] = head_uop[k][U_SELECT];
  end

  // Fuse the marked pairs that are still waiting
  // The buffer marks a pair from the slot contents as the group is taken. A
  // producer must not be a select, and only a select can be absorbed, so a
  // producer is never the second half of another pair.
  for (genvar k = 0; k < GROUP-1; k++) begin : g_pair
    assign feeds_false[k] = src_valid[k+1][1] & (src[k+1][1] == dst[k]);
    assign fuse[k] = head_valid[k] & head_valid[k+1] & head_pair[k];
  end

  assign absorbed = {fuse, 1'b0};

  // Build the candidates
  for (genvar k = 0; k < GROUP; k++) begin : g_cand
    candidate_t              single;
    candidate_t              merged;
    logic [1:0]              kind;
    logic [PAYLOAD_BITS-1:0] payload;

    assign kind = (port_class[k] == CLASS_MUL) ? KIND_MUL :
                  (port_class[k] == CLASS_ADDR && dst_valid[k]) ? KIND_LOAD : KIND_SINGLE;

    assign payload[P_IMM +: 64] = immediate[k];
    assign payload[P_OPCODE +: 12] = opcode[k];
    assign payload[P_ROB +: 7] = reorder[k];
    assign payload[P_LSQ +: 7] = queue[k];
    assign payload[P_DST +: PTAG_BITS] = dst[k];
    assign payload[P_SRC1 +: PTAG_BITS] = src[k][0];
    assign payload[P_SRC2 +: PTAG_BITS] = src[k][1];
    assign payload[P_SRC3 +: PTAG_BITS] = src[k][2];
    assign payload[P_FDST +: FTAG_BITS] = fdst[k];
    assign payload[P_FDST_W] = fdst_write[k];
    assign payload[P_FSRC +: FTAG_BITS] = fsrc[k];
    assign payload[P_COND +: 4] = cond[k];
    assign payload[P_FUSED] = 1'b0;

    assign single.valid = head_valid[k] & ~absorbed[k];
    assign single.kind = kind;
    assign single.dst_valid = dst_valid[k];
    assign single.dst = dst[k];
    assign single.select = select[k];
    assign single.pred_read = fsrc_read[k];
    assign single.pred_tag = fsrc[k];
    assign single.cond = cond[k];
    assign single.fdst_write = fdst_write[k];
    assign single.fdst = fdst[k];
    assign single.src_a_wait = select[k] ? {2'b00, src_wait[k][0]} : src_wait[k];
    assign single.src_a = src[k];
    assign single.src_b_wait = select[k] & src_wait[k][1];
    assign single.src_b = src[k][1];
    assign single.port_class = port_class[k];
    assign single.payload = payload;

    // Merge a select into its producer
    // The producer keeps its sources on side A, and its third source is
    // invalid, so only side B and the select's fields change. Feeding the
    // false operand inverts the condition, so a true condition picks side A.
    if (k < GROUP-1) begin : g_merge
      candidate_t              pair;
      logic [3:0]              pair_cond;
      logic [PTAG_BITS-1:0]    other;
      logic [PAYLOAD_BITS-1:0] pair_payload;

      assign pair_cond = cond[k+1] ^ {3'b000, feeds_false[k]};
      assign other = feeds_false[k] ? src[k+1][0] : src[k+1][1];

      assign pair_payload[P_IMM +: 64] = immediate[k];
      assign pair_payload[P_OPCODE +: 12] = opcode[k];
      assign pair_payload[P_ROB +: 7] = reorder[k];
      assign pair_payload[P_LSQ +: 7] = queue[k];
      assign pair_payload[P_DST +: PTAG_BITS] = dst[k+1];
      assign pair_payload[P_SRC1 +: PTAG_BITS] = src[k][0];
      assign pair_payload[P_SRC2 +: PTAG_BITS] = src[k][1];
      assign pair_payload[P_SRC3 +: PTAG_BITS] = other;
      assign pair_payload[P_FDST +: FTAG_BITS] = '0;
      assign pair_payload[P_FDST_W] = 1'b0;
      assign pair_payload[P_FSRC +: FTAG_BITS] = fsrc[k+1];
      assign pair_payload[P_COND +: 4] = pair_cond;
      assign pair_payload[P_FUSED] = 1'b1;

      assign pair.valid = single.valid;
      assign pair.kind = KIND_SINGLE;
      assign pair.dst_valid = dst_valid[k+1];
      assign pair.dst = dst[k+1];
      assign pair.select = 1'b1;
      assign pair.pred_read = fsrc_read[k+1];
      assign pair.pred_tag = fsrc[k+1];
      assign pair.cond = pair_cond;
      assign pair.fdst_write = 1'b0;
      assign pair.fdst = '0;
      assign pair.src_a_wait = src_wait[k];
      assign pair.src_a = src[k];
      assign pair.src_b_wait = feeds_false[k] ? src_wait[k+1][0] : src_wait[k+1][1];
      assign pair.src_b = other;
      assign pair.port_class = CLASS_ALU;
      assign pair.payload = pair_payload;

      assign merged = fuse[k] ? pair : single;
    end else begin : g_last
      assign merged = single;
    end

    assign cand[k] = merged;
  end

endmodule
