// Dispatch unit bench package

package unit_dispatch_pkg;
  import iq_pkg::*;

  typedef struct {
    logic [1:0]           port_class;
    logic                 select;
    logic [PTAG_BITS-1:0] dst;
    logic                 dst_valid;
    logic [PTAG_BITS-1:0] src[3];
    logic                 src_valid[3];
    logic                 src_ready[3];
    logic [FTAG_BITS-1:0] fdst;
    logic                 fdst_write;
    logic [FTAG_BITS-1:0] fsrc;
    logic                 fsrc_read;
    logic [3:0]           cond;
    logic [63:0]          immediate;
    logic [11:0]          opcode;
    logic [6:0]           reorder;
    logic [6:0]           queue;
  } uop_t;

  int checks = 0;
  int failures = 0;

  // Count one check and print a miss
  function automatic void check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      failures++;
      $display("MISS %s", what);
    end
  endfunction

  // Print the verdict as the last line
  function automatic void finish(input string bench);
    $display("%s: %0d checks, %0d missed", bench, checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
  endfunction

  // Make an ALU micro-op with every field cleared
  function automatic uop_t blank_uop();
    uop_t u;
    u.port_class = CLASS_ALU;
    u.select = 1'b0;
    u.dst = '0;
    u.dst_valid = 1'b0;
    for (int s = 0; s < 3; s++) begin
      u.src[s] = '0;
      u.src_valid[s] = 1'b0;
      u.src_ready[s] = 1'b0;
    end
    u.fdst = '0;
    u.fdst_write = 1'b0;
    u.fsrc = '0;
    u.fsrc_read = 1'b0;
    u.cond = 4'd0;
    u.immediate = '0;
    u.opcode = '0;
    u.reorder = '0;
    u.queue = '0;
    return u;
  endfunction

  // Make a micro-op with random fields
  function automatic uop_t random_uop();
    uop_t u;
    u.port_class = 2'($urandom_range(0, 3));
    u.select = ($urandom_range(0, 3) == 0);
    u.dst = PTAG_BITS'($urandom_range(0, 15));
    u.dst_valid = ($urandom_range(0, 3) != 0);
    for (int s = 0; s < 3; s++) begin
      u.src[s] = PTAG_BITS'($urandom_range(0, 15));
      u.src_valid[s] = ($urandom_range(0, 2) != 0);
      u.src_ready[s] = ($urandom_range(0, 2) == 0);
    end
    u.fdst = FTAG_BITS'($urandom_range(0, 3));
    u.fdst_write = ($urandom_range(0, 3) == 0);
    u.fsrc = FTAG_BITS'($urandom_range(0, 3));
    u.fsrc_read = ($urandom_range(0, 3) == 0);
    u.cond = 4'($urandom_range(0, 15));
    u.immediate = {$urandom(), $urandom()};
    u.opcode = 12'($urandom());
    u.reorder = 7'($urandom());
    u.queue = 7'($urandom());
    return u;
  endfunction

  // Reference pair rule, written from the fusion conditions on slot contents
  function automatic bit pair_rule(input uop_t producer, input uop_t select);
    int hits;
    if (!select.select) return 0;
    hits = 0;
    if (select.src_valid[0] && select.src[0] == producer.dst) hits++;
    if (select.src_valid[1] && select.src[1] == producer.dst) hits++;
    if (hits != 1) return 0;
    if (producer.port_class != CLASS_ALU || producer.select) return 0;
    if (!producer.dst_valid || producer.src_valid[2]) return 0;
    if (producer.fsrc_read || producer.fdst_write || select.fdst_write) return 0;
    if (select.cond == COND_AL || select.cond == COND_NV) return 0;
    return 1;
  endfunction

  // Make a random group in which about half the neighbours look like pairs
  task automatic random_group(output uop_t slots[GROUP]);
    for (int k = 0; k < GROUP; k++) begin
      slots[k] = random_uop();
    end
    for (int k = 0; k < GROUP - 1; k++) begin
      if ($urandom_range(0, 1) == 1) begin
        slots[k+1].select = 1'b1;
        slots[k].dst_valid = 1'b1;
        if ($urandom_range(0, 1) == 1) begin
          slots[k].port_class = CLASS_ALU;
          slots[k].select = 1'b0;
          slots[k].src_valid[2] = 1'b0;
          slots[k].fsrc_read = 1'b0;
          slots[k].fdst_write = 1'b0;
          slots[k+1].fdst_write = 1'b0;
        end
        if ($urandom_range(0, 1) == 1) begin
          slots[k+1].src[0] = slots[k].dst;
        end else begin
          slots[k+1].src[1] = slots[k].dst;
        end
      end
    end
  endtask

  // Pack a micro-op into a rename slot
  function automatic logic [UOP_BITS-1:0] pack_uop(input uop_t u);
    logic [UOP_BITS-1:0] slot;
    slot = '0;
    slot[U_IMM +: 64] = u.immediate;
    slot[U_OPCODE +: 12] = u.opcode;
    slot[U_ROB +: 7] = u.reorder;
    slot[U_LSQ +: 7] = u.queue;
    slot[U_DST +: PTAG_BITS] = u.dst;
    slot[U_DST_V] = u.dst_valid;
    slot[U_SRC1 +: PTAG_BITS] = u.src[0];
    slot[U_SRC1_V] = u.src_valid[0];
    slot[U_SRC1_R] = u.src_ready[0];
    slot[U_SRC2 +: PTAG_BITS] = u.src[1];
    slot[U_SRC2_V] = u.src_valid[1];
    slot[U_SRC2_R] = u.src_ready[1];
    slot[U_SRC3 +: PTAG_BITS] = u.src[2];
    slot[U_SRC3_V] = u.src_valid[2];
    slot[U_SRC3_R] = u.src_ready[2];
    slot[U_FDST +: FTAG_BITS] = u.fdst;
    slot[U_FDST_W] = u.fdst_write;
    slot[U_FSRC +: FTAG_BITS] = u.fsrc;
    slot[U_FSRC_R] = u.fsrc_read;
    slot[U_COND +: 4] = u.cond;
    slot[U_CLASS +: 2] = u.port_class;
    slot[U_SELECT] = u.select;
    return slot;
  endfunction

  // Make a candidate of one class with nothing else set
  function automatic candidate_t class_candidate(input logic [1:0] port_class);
    candidate_t c;
    c = '0;
    c.valid = 1'b1;
    c.port_class = port_class;
    return c;
  endfunction

endpackage
