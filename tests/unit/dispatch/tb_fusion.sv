// Fusion unit bench

module tb_fusion;
  import iq_pkg::*;
  import unit_dispatch_pkg::*;

  logic                           clk;
  logic                           rst_n;
  logic                           scan_en;
  logic [GROUP-1:0]               disp_valid;
  logic [GROUP*UOP_BITS-1:0]      disp_uop;
  logic                           disp_ready;
  logic [GROUP-1:0]               head_valid;
  logic [GROUP-1:0][UOP_BITS-1:0] head_uop;
  logic [GROUP-2:0]               head_pair;
  logic [GROUP-1:0]               dispatched;
  candidate_t [GROUP-1:0]         cand;
  logic [GROUP-1:0]               absorbed;

  uop_t slots[GROUP];
  int pairs;

  // The pair check runs in the buffer as a group is taken, so the bench
  // drives fusion through the buffer.
  dispatch_buffer u_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .disp_valid (disp_valid),
    .disp_uop   (disp_uop),
    .disp_ready (disp_ready),
    .head_valid (head_valid),
    .head_uop   (head_uop),
    .head_pair  (head_pair),
    .dispatched (dispatched)
  );

  fusion dut (
    .head_valid (head_valid),
    .head_uop   (head_uop),
    .head_pair  (head_pair),
    .cand       (cand),
    .absorbed   (absorbed)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Retire the whole head group every cycle
  assign dispatched = head_valid;

  // Offer a group, take it and let the head settle
  task automatic apply(input logic [GROUP-1:0] valid);
    check(disp_ready === 1'b1, "buffer ready for the next group");
    disp_valid = valid;
    for (int k = 0; k < GROUP; k++) begin
      disp_uop[k*UOP_BITS +: UOP_BITS] = pack_uop(slots[k]);
    end
    @(posedge clk);
    #1;
    disp_valid = '0;
  endtask

  // Fill the group with independent ALU micro-ops
  task automatic clear_group();
    for (int k = 0; k < GROUP; k++) begin
      slots[k] = blank_uop();
      slots[k].dst = PTAG_BITS'(100 + k);
      slots[k].dst_valid = 1'b1;
      slots[k].reorder = 7'(10 + k);
    end
  endtask

  // Make slot k a producer and slot k+1 its select
  task automatic make_pair(input int k, input bit false_operand);
    slots[k] = blank_uop();
    slots[k].dst = 8'h21;
    slots[k].dst_valid = 1'b1;
    slots[k].src[0] = 8'h31;
    slots[k].src_valid[0] = 1'b1;
    slots[k].src[1] = 8'h32;
    slots[k].src_valid[1] = 1'b1;
    slots[k].src_ready[1] = 1'b1;
    slots[k].src[2] = 8'h33;
    slots[k].immediate = 64'h0123_4567_89ab_cdef;
    slots[k].opcode = 12'h5a5;
    slots[k].reorder = 7'd40;
    slots[k].queue = 7'd9;
    slots[k+1] = blank_uop();
    slots[k+1].select = 1'b1;
    slots[k+1].dst = 8'h44;
    slots[k+1].dst_valid = 1'b1;
    slots[k+1].src[0] = false_operand ? 8'h55 : 8'h21;
    slots[k+1].src[1] = false_operand ? 8'h21 : 8'h55;
    slots[k+1].src_valid[0] = 1'b1;
    slots[k+1].src_valid[1] = 1'b1;
    slots[k+1].fsrc = 5'd7;
    slots[k+1].fsrc_read = 1'b1;
    slots[k+1].cond = 4'd10;
    slots[k+1].immediate = 64'hffff_0000_ffff_0000;
    slots[k+1].opcode = 12'h0ee;
    slots[k+1].reorder = 7'd41;
  endtask

  // Reference rule, on both halves still waiting
  function automatic bit may_fuse(input logic [GROUP-1:0] valid, input int k);
    if (!valid[k] || !valid[k+1]) return 0;
    return pair_rule(slots[k], slots[k+1]);
  endfunction

  function automatic logic [1:0] expected_kind(input uop_t u);
    if (u.port_class == CLASS_MUL) return KIND_MUL;
    if (u.port_class == CLASS_ADDR && u.dst_valid) return KIND_LOAD;
    return KIND_SINGLE;
  endfunction

  function automatic bit waits(input uop_t u, input int s);
    return u.src_valid[s] & ~u.src_ready[s];
  endfunction

  // Compare every candidate with the reference
  task automatic compare_reference(input logic [GROUP-1:0] valid, input string name);
    logic [GROUP-1:0] absorbed_ref;
    bit fused;
    bit inverted;
    uop_t p;
    uop_t s;
    logic [PAYLOAD_BITS-1:0] payload;
    absorbed_ref = '0;
    for (int k = 0; k < GROUP - 1; k++) begin
      if (!absorbed_ref[k] && may_fuse(valid, k)) begin
        absorbed_ref[k+1] = 1'b1;
      end
    end
    check(absorbed === absorbed_ref, $sformatf("%s: absorbed %b, expected %b", name, absorbed, absorbed_ref));
    for (int k = 0; k < GROUP; k++) begin
      fused = (k < GROUP - 1) && absorbed_ref[k+1];
      p = slots[k];
      s = (k < GROUP - 1) ? slots[k+1] : blank_uop();
      check(cand[k].valid === (valid[k] & ~absorbed_ref[k]), $sformatf("%s: cand %0d valid", name, k));
      if (!(valid[k] & ~absorbed_ref[k])) continue;
      check(cand[k].kind === expected_kind(p), $sformatf("%s: cand %0d kind", name, k));
      check(cand[k].port_class === p.port_class, $sformatf("%s: cand %0d class", name, k));
      if (!fused) begin
        check(cand[k].select === p.select, $sformatf("%s: cand %0d select", name, k));
        check(cand[k].dst_valid === p.dst_valid && cand[k].dst === p.dst, $sformatf("%s: cand %0d dst", name, k));
        check(cand[k].pred_read === p.fsrc_read && cand[k].pred_tag === p.fsrc && cand[k].cond === p.cond, $sformatf("%s: cand %0d predicate", name, k));
        check(cand[k].fdst_write === p.fdst_write && cand[k].fdst === p.fdst, $sformatf("%s: cand %0d flags write", name, k));
        if (p.select) begin
          check(cand[k].src_a_wait === {2'b00, waits(p, 0)} && cand[k].src_a[0] === p.src[0], $sformatf("%s: cand %0d side A of a select", name, k));
          check(cand[k].src_b_wait === waits(p, 1) && cand[k].src_b === p.src[1], $sformatf("%s: cand %0d side B of a select", name, k));
        end else begin
          check(cand[k].src_a_wait === {waits(p, 2), waits(p, 1), waits(p, 0)}, $sformatf("%s: cand %0d side A waits", name, k));
          check(cand[k].src_a[0] === p.src[0] && cand[k].src_a[1] === p.src[1] && cand[k].src_a[2] === p.src[2], $sformatf("%s: cand %0d side A tags", name, k));
          check(cand[k].src_b_wait === 1'b0, $sformatf("%s: cand %0d no side B", name, k));
        end
        payload = '0;
        payload[P_IMM +: 64] = p.immediate;
        payload[P_OPCODE +: 12] = p.opcode;
        payload[P_ROB +: 7] = p.reorder;
        payload[P_LSQ +: 7] = p.queue;
        payload[P_DST +: 8] = p.dst;
        payload[P_SRC1 +: 8] = p.src[0];
        payload[P_SRC2 +: 8] = p.src[1];
        payload[P_SRC3 +: 8] = p.src[2];
        payload[P_FDST +: 5] = p.fdst;
        payload[P_FDST_W] = p.fdst_write;
        payload[P_FSRC +: 5] = p.fsrc;
        payload[P_COND +: 4] = p.cond;
      end else begin
        inverted = s.src_valid[1] && s.src[1] == p.dst;
        check(cand[k].select === 1'b1, $sformatf("%s: cand %0d fused select", name, k));
        check(cand[k].dst_valid === s.dst_valid && cand[k].dst === s.dst, $sformatf("%s: cand %0d fused dst", name, k));
        check(cand[k].pred_read === s.fsrc_read && cand[k].pred_tag === s.fsrc, $sformatf("%s: cand %0d fused predicate", name, k));
        check(cand[k].cond === (inverted ? s.cond ^ 4'd1 : s.cond), $sformatf("%s: cand %0d fused cond", name, k));
        check(cand[k].fdst_write === 1'b0, $sformatf("%s: cand %0d fused flags write", name, k));
        check(cand[k].src_a_wait === {1'b0, waits(p, 1), waits(p, 0)}, $sformatf("%s: cand %0d fused side A waits", name, k));
        check(cand[k].src_a[0] === p.src[0] && cand[k].src_a[1] === p.src[1], $sformatf("%s: cand %0d fused side A tags", name, k));
        check(cand[k].src_b === (inverted ? s.src[0] : s.src[1]), $sformatf("%s: cand %0d fused side B tag", name, k));
        check(cand[k].src_b_wait === (inverted ? waits(s, 0) : waits(s, 1)), $sformatf("%s: cand %0d fused side B wait", name, k));
        payload = '0;
        payload[P_IMM +: 64] = p.immediate;
        payload[P_OPCODE +: 12] = p.opcode;
        payload[P_ROB +: 7] = p.reorder;
        payload[P_LSQ +: 7] = p.queue;
        payload[P_DST +: 8] = s.dst;
        payload[P_SRC1 +: 8] = p.src[0];
        payload[P_SRC2 +: 8] = p.src[1];
        payload[P_SRC3 +: 8] = inverted ? s.src[0] : s.src[1];
        payload[P_FSRC +: 5] = s.fsrc;
        payload[P_COND +: 4] = inverted ? s.cond ^ 4'd1 : s.cond;
        payload[P_FUSED] = 1'b1;
      end
      check(cand[k].payload === payload, $sformatf("%s: cand %0d payload %h, expected %h", name, k, cand[k].payload, payload));
    end
  endtask

  initial begin
    scan_en = 1'b0;
    disp_valid = '0;
    disp_uop = '0;
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    rst_n = 1'b1;
    #1;

    $display("fusion: directed cases");

    // Producer feeds the true operand
    clear_group();
    make_pair(0, 0);
    apply(4'b1111);
    check(absorbed === 4'b0010, "true operand: slot 1 absorbed");
    check(cand[0].valid && !cand[1].valid, "true operand: one entry");
    check(cand[0].cond === 4'd10, "true operand: condition kept");
    check(cand[0].src_b === 8'h55 && cand[0].src_b_wait, "true operand: side B is the false operand");
    check(cand[0].src_a_wait === 3'b001, "true operand: side A waits on producer source 1 only");
    check(cand[0].payload[P_FUSED] && cand[0].payload[P_DST +: 8] === 8'h44, "true operand: payload fused with select destination");
    check(cand[0].payload[P_ROB +: 7] === 7'd40 && cand[0].payload[P_OPCODE +: 12] === 12'h5a5, "true operand: producer reorder index and opcode");
    check(cand[0].payload[P_SRC3 +: 8] === 8'h55, "true operand: payload source 3 is the other operand");
    compare_reference(4'b1111, "true operand");

    // Producer feeds the false operand
    clear_group();
    make_pair(1, 1);
    apply(4'b1111);
    check(absorbed === 4'b0100, "false operand: slot 2 absorbed");
    check(cand[1].cond === 4'd11, "false operand: GE becomes LT");
    check(cand[1].payload[P_COND +: 4] === 4'd11, "false operand: payload condition inverted");
    check(cand[1].src_b === 8'h55, "false operand: side B is the true operand");
    compare_reference(4'b1111, "false operand");

    // Producer writes flags
    clear_group();
    make_pair(0, 0);
    slots[0].fdst_write = 1'b1;
    apply(4'b1111);
    check(absorbed === 4'b0000, "producer writes flags: not fused");
    compare_reference(4'b1111, "producer writes flags");

    // Producer reads flags
    clear_group();
    make_pair(0, 0);
    slots[0].fsrc_read = 1'b1;
    apply(4'b1111);
    check(absorbed === 4'b0000, "producer reads flags: not fused");

    // Select writes flags
    clear_group();
    make_pair(0, 0);
    slots[1].fdst_write = 1'b1;
    apply(4'b1111);
    check(absorbed === 4'b0000, "select writes flags: not fused");

    // Producer with three sources
    clear_group();
    make_pair(2, 0);
    slots[2].src_valid[2] = 1'b1;
    apply(4'b1111);
    check(absorbed === 4'b0000, "three-source producer: not fused");
    compare_reference(4'b1111, "three-source producer");

    // Conditions AL and NV
    clear_group();
    make_pair(0, 1);
    slots[1].cond = COND_AL;
    apply(4'b1111);
    check(absorbed === 4'b0000, "AL: not fused");
    slots[1].cond = COND_NV;
    apply(4'b1111);
    check(absorbed === 4'b0000, "NV: not fused");

    // Both select operands from the producer
    clear_group();
    make_pair(0, 0);
    slots[1].src[1] = 8'h21;
    apply(4'b1111);
    check(absorbed === 4'b0000, "both operands from producer: not fused");

    // Producer of another class, or a select as producer
    clear_group();
    make_pair(0, 0);
    slots[0].port_class = CLASS_MUL;
    apply(4'b1111);
    check(absorbed === 4'b0000, "multiply producer: not fused");
    clear_group();
    make_pair(0, 0);
    slots[0].select = 1'b1;
    slots[0].fsrc_read = 1'b0;
    apply(4'b1111);
    check(absorbed === 4'b0000, "select as producer: not fused");

    // A half that is not waiting
    clear_group();
    make_pair(0, 0);
    apply(4'b1110);
    check(absorbed === 4'b0000, "producer already gone: not fused");
    check(!cand[0].valid && cand[1].valid && cand[1].select, "producer already gone: select stands alone");
    compare_reference(4'b1110, "producer already gone");

    // Two pairs in one group
    clear_group();
    make_pair(0, 0);
    make_pair(2, 1);
    apply(4'b1111);
    check(absorbed === 4'b1010, "two pairs: slots 1 and 3 absorbed");
    compare_reference(4'b1111, "two pairs");

    // Unfused select and plain micro-op sides
    clear_group();
    slots[1].select = 1'b1;
    slots[1].src[0] = 8'h61;
    slots[1].src_valid[0] = 1'b1;
    slots[1].src[1] = 8'h62;
    slots[1].src_valid[1] = 1'b1;
    slots[1].src_ready[1] = 1'b1;
    slots[1].fsrc_read = 1'b1;
    slots[0].src[0] = 8'h71;
    slots[0].src[1] = 8'h72;
    slots[0].src[2] = 8'h73;
    slots[0].src_valid = '{1'b1, 1'b1, 1'b1};
    slots[0].src_ready = '{1'b0, 1'b1, 1'b0};
    apply(4'b1111);
    check(cand[1].src_a_wait === 3'b001 && cand[1].src_b_wait === 1'b0, "unfused select: source 1 on A, ready source 2 on B");
    check(cand[0].src_a_wait === 3'b101 && cand[0].src_b_wait === 1'b0, "plain micro-op: three sources on A, ready one not waited");
    compare_reference(4'b1111, "sides");

    // Wakeup kinds
    clear_group();
    slots[0].port_class = CLASS_MUL;
    slots[1].port_class = CLASS_ADDR;
    slots[2].port_class = CLASS_ADDR;
    slots[2].dst_valid = 1'b0;
    slots[3].port_class = CLASS_BRANCH;
    slots[3].dst_valid = 1'b0;
    apply(4'b1111);
    check(cand[0].kind === KIND_MUL && cand[1].kind === KIND_LOAD, "kinds: multiply and load");
    check(cand[2].kind === KIND_SINGLE && cand[3].kind === KIND_SINGLE, "kinds: store and branch");

    $display("fusion: random groups against the reference");
    pairs = 0;
    for (int n = 0; n < 20000; n++) begin
      logic [GROUP-1:0] valid;
      random_group(slots);
      valid = 4'($urandom_range(0, 15));
      apply(valid);
      compare_reference(valid, $sformatf("random %0d", n));
      pairs += $countones(absorbed);
      if (failures > 20) break;
    end
    $display("fusion: %0d pairs fused in the random groups", pairs);

    finish("fusion");
    $finish;
  end

endmodule
