// Dispatch compare unit bench

module tb_dispatch_compare;
  import iq_pkg::*;
  import unit_dispatch_pkg::*;

  candidate_t [GROUP-1:0]            cand;
  logic [GROUP-2:0][BANKS-1:0]       cand_bank;
  logic [BANKS-1:0][SLOT_BITS-1:0]   bank_free_slot;
  logic [COLUMNS-1:0][PTAG_BITS-1:0] resident_dst;
  logic [COLUMNS-1:0]                resident_dst_valid;
  logic [COLUMNS-1:0]                wake;
  logic [GROUP-1:0][COLUMNS-1:0]     vec_a;
  logic [GROUP-1:0][COLUMNS-1:0]     vec_b;

  int bits_seen;

  dispatch_compare dut (
    .cand               (cand),
    .cand_bank          (cand_bank),
    .bank_free_slot     (bank_free_slot),
    .resident_dst       (resident_dst),
    .resident_dst_valid (resident_dst_valid),
    .wake               (wake),
    .vec_a              (vec_a),
    .vec_b              (vec_b)
  );

  // Place candidate k on the bank and free slot of an entry index
  task automatic place(input int k, input int entry);
    cand_bank[k] = BANKS'(1) << (entry / ENTRIES);
    bank_free_slot[entry / ENTRIES] = SLOT_BITS'(entry % ENTRIES);
  endtask

  // Entry index that steering gave candidate m, or -1 without a bank
  function automatic int entry_of(input int m);
    for (int b = 0; b < BANKS; b++) begin
      if (cand_bank[m][b]) return b * ENTRIES + int'(bank_free_slot[b]);
    end
    return -1;
  endfunction

  // Clear the group and the resident tags
  task automatic clear_all();
    for (int k = 0; k < GROUP; k++) begin
      cand[k] = class_candidate(CLASS_ALU);
      cand[k].dst = PTAG_BITS'(200 + k);
      cand[k].dst_valid = 1'b1;
    end
    bank_free_slot = '0;
    place(0, 5 * ENTRIES + 5);
    place(1, 4 * ENTRIES + 4);
    place(2, 1);
    for (int j = 0; j < COLUMNS; j++) begin
      resident_dst[j] = PTAG_BITS'(j);
    end
    resident_dst_valid = '1;
    wake = '0;
  endtask

  // Reference vectors, one column at a time
  task automatic compare_reference(input string name);
    logic [GROUP-1:0][COLUMNS-1:0] want_a;
    logic [GROUP-1:0][COLUMNS-1:0] want_b;
    want_a = '0;
    want_b = '0;
    for (int k = 0; k < GROUP; k++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        for (int s = 0; s < 3; s++) begin
          if (cand[k].src_a_wait[s] && resident_dst_valid[j] && !wake[j] && resident_dst[j] == cand[k].src_a[s]) want_a[k][j] = 1'b1;
        end
        if (cand[k].src_b_wait && resident_dst_valid[j] && !wake[j] && resident_dst[j] == cand[k].src_b) want_b[k][j] = 1'b1;
      end
      for (int m = 0; m < k; m++) begin
        if (!cand[m].valid || !cand[m].dst_valid || entry_of(m) < 0) continue;
        for (int s = 0; s < 3; s++) begin
          if (cand[k].src_a_wait[s] && cand[k].src_a[s] == cand[m].dst) want_a[k][entry_of(m)] = 1'b1;
        end
        if (cand[k].src_b_wait && cand[k].src_b == cand[m].dst) want_b[k][entry_of(m)] = 1'b1;
      end
    end
    check(vec_a === want_a, $sformatf("%s: vec_a %h, expected %h", name, vec_a, want_a));
    check(vec_b === want_b, $sformatf("%s: vec_b %h, expected %h", name, vec_b, want_b));
    for (int k = 0; k < GROUP; k++) begin
      bits_seen += $countones(vec_a[k]) + $countones(vec_b[k]);
    end
  endtask

  initial begin
    bits_seen = 0;
    $display("dispatch compare: directed cases");

    // Resident producer on side A
    clear_all();
    cand[1].src_a[2] = 8'd5;
    cand[1].src_a_wait = 3'b100;
    #1;
    check(vec_a[1] === COLUMNS'(1) << 5 && vec_b[1] === '0, "resident: source 3 finds column 5");
    compare_reference("resident");

    // Ready source is not compared
    cand[1].src_a_wait = 3'b000;
    #1;
    check(vec_a[1] === '0, "ready source: no dependency");

    // Waking and free columns are not matched
    cand[1].src_a_wait = 3'b100;
    wake[5] = 1'b1;
    #1;
    check(vec_a[1] === '0, "waking column: no dependency");
    wake[5] = 1'b0;
    resident_dst_valid[5] = 1'b0;
    #1;
    check(vec_a[1] === '0, "free column: no dependency");
    compare_reference("masked");

    // Select sides
    clear_all();
    cand[2].select = 1'b1;
    cand[2].src_a[0] = 8'd17;
    cand[2].src_a_wait = 3'b001;
    cand[2].src_b = 8'd30;
    cand[2].src_a[2] = 8'd31;
    cand[2].src_b_wait = 1'b1;
    #1;
    check(vec_a[2] === COLUMNS'(1) << 17, "select: source 1 on side A");
    check(vec_b[2] === COLUMNS'(1) << 30, "select: source 2 on side B");
    compare_reference("select");

    // Same-cycle producer, older only
    clear_all();
    cand[0].dst = 8'h90;
    place(0, 20);
    cand[2].src_a[1] = 8'h90;
    cand[2].src_a_wait = 3'b010;
    cand[1].dst = 8'h91;
    place(1, 12);
    cand[0].src_a[0] = 8'h91;
    cand[0].src_a_wait = 3'b001;
    #1;
    check(vec_a[2] === COLUMNS'(1) << 20, "same cycle: older producer's column");
    check(vec_a[0] === '0, "same cycle: younger producer not matched");
    compare_reference("same cycle");

    // Same-cycle producer that is not waiting or has no destination
    cand[0].valid = 1'b0;
    #1;
    check(vec_a[2] === '0, "same cycle: producer not waiting");
    cand[0].valid = 1'b1;
    cand[0].dst_valid = 1'b0;
    #1;
    check(vec_a[2] === '0, "same cycle: producer without destination");

    // Same-cycle producer without a bank
    cand[0].dst_valid = 1'b1;
    cand_bank[0] = '0;
    #1;
    check(vec_a[2] === '0, "same cycle: producer without a bank");
    compare_reference("no bank");

    // Every bank and free slot of an older producer
    for (int entry = 0; entry < COLUMNS; entry++) begin
      clear_all();
      cand[0].dst = 8'h90;
      place(0, entry);
      cand[1].src_a[0] = 8'h90;
      cand[1].src_a_wait = 3'b001;
      #1;
      check(vec_a[1] === COLUMNS'(1) << entry, $sformatf("older producer in entry %0d: vec_a %h", entry, vec_a[1]));
    end

    // Fused pair waits on a resident and an older candidate
    clear_all();
    cand[0].dst = 8'h70;
    place(0, COLUMNS - 1);
    cand[1].select = 1'b1;
    cand[1].src_a[0] = 8'd3;
    cand[1].src_a[1] = 8'd4;
    cand[1].src_a_wait = 3'b011;
    cand[1].src_b = 8'h70;
    cand[1].src_b_wait = 1'b1;
    wake[4] = 1'b1;
    #1;
    check(vec_a[1] === COLUMNS'(1) << 3, "fused: side A on the resident, waking column dropped");
    check(vec_b[1] === COLUMNS'(1) << (COLUMNS - 1), "fused: side B on the older candidate");
    compare_reference("fused");

    $display("dispatch compare: random groups against the reference");
    for (int n = 0; n < 3000; n++) begin
      for (int j = 0; j < COLUMNS; j++) begin
        resident_dst[j] = PTAG_BITS'($urandom_range(0, 63));
      end
      resident_dst_valid = {$urandom(), $urandom()};
      wake = {$urandom(), $urandom()} & {$urandom(), $urandom()};
      for (int b = 0; b < BANKS; b++) begin
        bank_free_slot[b] = SLOT_BITS'($urandom_range(0, ENTRIES - 1));
      end
      for (int k = 0; k < GROUP; k++) begin
        cand[k] = class_candidate(CLASS_ALU);
        cand[k].valid = ($urandom_range(0, 3) != 0);
        cand[k].dst = PTAG_BITS'($urandom_range(0, 63));
        cand[k].dst_valid = ($urandom_range(0, 3) != 0);
        for (int s = 0; s < 3; s++) begin
          cand[k].src_a[s] = PTAG_BITS'($urandom_range(0, 63));
        end
        cand[k].src_b = PTAG_BITS'($urandom_range(0, 63));
        cand[k].src_a_wait = 3'($urandom_range(0, 7));
        case ($urandom_range(0, 2))
          0: cand[k].src_b_wait = 1'b0;
          1: begin
            cand[k].src_a_wait[2:1] = 2'b00;
            cand[k].src_b_wait = 1'($urandom_range(0, 1));
          end
          default: begin
            cand[k].src_a_wait[2] = 1'b0;
            cand[k].src_b_wait = 1'($urandom_range(0, 1));
          end
        endcase
        if (k < GROUP - 1) begin
          cand_bank[k] = ($urandom_range(0, 7) == 0) ? '0 : BANKS'(1) << $urandom_range(0, BANKS - 1);
        end
        if ($urandom_range(0, 1) == 1 && k > 0) begin
          cand[k].src_a[0] = cand[$urandom_range(0, k - 1)].dst;
        end
        if ($urandom_range(0, 1) == 1 && k > 0) begin
          cand[k].src_b = cand[$urandom_range(0, k - 1)].dst;
        end
      end
      #1;
      compare_reference($sformatf("random %0d", n));
      if (failures > 20) break;
    end
    $display("dispatch compare: %0d vector bits set", bits_seen);

    finish("dispatch compare");
    $finish;
  end

endmodule
