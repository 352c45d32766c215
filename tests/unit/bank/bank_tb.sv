// Issue bank and wakeup testbench

`timescale 1ns / 1ps

module bank_tb;
  import iq_pkg::*;

  localparam realtime PERIOD = 1.111ns;
  localparam int CYCLE_LIMIT = 2000;
  localparam int UOP_LIMIT = 256;

  // Clock and reset
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #(PERIOD / 2) clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Hand-driven write port
  candidate_t [GROUP-1:0]        cand;
  logic [GROUP-1:0]              cand_resolved;
  logic [GROUP-1:0]              cand_live_b;
  logic [GROUP-1:0][COLUMNS-1:0] vec_a;
  logic [GROUP-1:0][COLUMNS-1:0] vec_b;
  logic [BANKS-1:0][GROUP-1:0]   bank_sel;
  logic [BANKS-1:0]              allow;

  // Flags results and load completions
  logic [FLAG_PORTS-1:0]                flag_valid;
  logic [FLAG_PORTS*(FTAG_BITS+4)-1:0]  flag_result;
  logic [LDC_PORTS-1:0]                 ldc_valid;
  logic [LDC_PORTS*ENTRY_BITS-1:0]      ldc_entry;

  // Bank outputs
  logic [BANKS-1:0]                     free;
  logic [BANKS-1:0][SLOT_BITS-1:0]      free_slot;
  logic [COLUMNS-1:0][PTAG_BITS-1:0]    resident_dst;
  logic [COLUMNS-1:0]                   resident_dst_valid;
  logic [COLUMNS-1:0]                   grant_q;
  logic [BANKS-1:0][1:0]                grant_kind_q;
  logic [BANKS-1:0]                     iss_valid;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0]   iss_payload;
  logic [BANKS-1:0][ENTRY_BITS-1:0]     iss_entry;
  logic [FLAG_PORTS-1:0]                flag_q_valid;
  logic [FLAG_PORTS-1:0][FTAG_BITS+3:0] flag_q_result;
  logic [COLUMNS-1:0]                   wake;

  // Units under test
  wakeup u_wakeup (
    .clk           (clk),
    .rst_n         (rst_n),
    .flag_valid    (flag_valid),
    .flag_result   (flag_result),
    .ldc_valid     (ldc_valid),
    .ldc_entry     (ldc_entry),
    .grant_q       (grant_q),
    .grant_kind_q  (grant_kind_q),
    .flag_q_valid  (flag_q_valid),
    .flag_q_result (flag_q_result),
    .wake          (wake)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    issue_bank #(
      .BANK (b)
    ) u_bank (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (1'b0),
      .cand               (cand),
      .cand_resolved      (cand_resolved),
      .cand_live_b        (cand_live_b),
      .vec_a              (vec_a),
      .vec_b              (vec_b),
      .sel                (bank_sel[b]),
      .wake               (wake),
      .flag_q_valid       (flag_q_valid),
      .flag_q_result      (flag_q_result),
      .allow              (allow[b]),
      .free               (free[b]),
      .free_slot          (free_slot[b]),
      .resident_dst       (resident_dst[b*ENTRIES +: ENTRIES]),
      .resident_dst_valid (resident_dst_valid[b*ENTRIES +: ENTRIES]),
      .grant_q            (grant_q[b*ENTRIES +: ENTRIES]),
      .grant_kind_q       (grant_kind_q[b]),
      .iss_valid          (iss_valid[b]),
      .iss_payload        (iss_payload[b]),
      .iss_entry          (iss_entry[b])
    );
  end

  // Micro-op records
  int                      uops = 0;
  int                      uop_entry [UOP_LIMIT];
  int                      granted_at [UOP_LIMIT];
  int                      issued_at [UOP_LIMIT];
  logic [PAYLOAD_BITS-1:0] uop_payload [UOP_LIMIT];
  int                      entry_uop [COLUMNS];
  int                      staged = 0;
  int                      passed = 0;
  int                      failed = 0;

  // Result checks
  function automatic void check(string what, longint got, longint want);
    if (got == want) begin
      passed++;
    end else begin
      failed++;
      $display("MISS %s: got %0d, want %0d (cycle %0d)", what, got, want, cycle);
    end
  endfunction

  function automatic void check_grant(string name, int uop, int want);
    check($sformatf("%s granted", name), granted_at[uop], want);
  endfunction

  function automatic logic [COLUMNS-1:0] column(int uop);
    return COLUMNS'(1) << uop_entry[uop];
  endfunction

  // Stage one write for the coming edge
  function automatic int put(int bank,
                             logic [1:0] kind = KIND_SINGLE,
                             logic [COLUMNS-1:0] side_a = '0,
                             logic [COLUMNS-1:0] side_b = '0,
                             logic select = 1'b0,
                             logic pred_read = 1'b0,
                             logic [FTAG_BITS-1:0] tag = '0,
                             logic [3:0] cond = COND_AL,
                             logic resolved = 1'b1,
                             logic live_b = 1'b0);
    int id;
    int k;
    candidate_t entry;
    id = uops;
    uops++;
    k = staged;
    staged++;
    if (!free[bank] || bank_sel[bank] != '0 || k >= GROUP) begin
      failed++;
      $display("MISS bench: no write port for bank %0d in cycle %0d", bank, cycle);
    end
    entry = '0;
    entry.valid = 1'b1;
    entry.kind = kind;
    entry.dst_valid = (kind != KIND_SINGLE) || (bank < 4);
    entry.dst = PTAG_BITS'(id);
    entry.select = select;
    entry.pred_read = pred_read;
    entry.pred_tag = tag;
    entry.cond = cond;
    entry.payload = {$urandom(), $urandom(), $urandom(), $urandom(), $urandom()};
    cand[k] = entry;
    cand_resolved[k] = resolved;
    cand_live_b[k] = live_b;
    vec_a[k] = side_a;
    vec_b[k] = side_b;
    bank_sel[bank] = bank_sel[bank] | GROUP'(1 << k);
    uop_entry[id] = bank * ENTRIES + int'(free_slot[bank]);
    entry_uop[uop_entry[id]] = id;
    uop_payload[id] = entry.payload;
    granted_at[id] = -1;
    issued_at[id] = -1;
    return id;
  endfunction

  // Flags result and load completion ports
  function automatic void flag(int port, logic [FTAG_BITS-1:0] tag, logic [3:0] nzcv);
    flag_valid[port] = 1'b1;
    flag_result[port*(FTAG_BITS+4) +: FTAG_BITS+4] = {tag, nzcv};
  endfunction

  function automatic void complete(int port, int entry);
    ldc_valid[port] = 1'b1;
    ldc_entry[port*ENTRY_BITS +: ENTRY_BITS] = ENTRY_BITS'(entry);
  endfunction

  // Advance to just after the middle of the next cycle
  // The monitor samples at the falling edge itself, so that the bench never
  // drives an input in the same time step.
  task automatic step(int count = 1);
    repeat (count) begin
      @(negedge clk);
      #0.05;
      staged = 0;
      bank_sel = '0;
      cand = '0;
      vec_a = '0;
      vec_b = '0;
      cand_resolved = '0;
      cand_live_b = '0;
      flag_valid = '0;
      flag_result = '0;
      ldc_valid = '0;
      ldc_entry = '0;
    end
  endtask

  task automatic reset(int count = 2);
    rst_n = 1'b0;
    step(count);
    rst_n = 1'b1;
  endtask

  // Grant and issue monitor
  int                                 iss_pending [BANKS];
  logic [BANKS-1:0]                   shown;
  logic [BANKS-1:0][PAYLOAD_BITS-1:0] shown_payload;

  initial begin
    for (int b = 0; b < BANKS; b++) begin
      iss_pending[b] = -1;
    end
    shown = '0;
  end

  logic [ENTRIES-1:0] bank_grant;

  always @(negedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        iss_pending[b] = -1;
        check("iss_valid in reset", iss_valid[b], 0);
      end else begin
        if (iss_pending[b] >= 0) begin
          check($sformatf("iss_valid[%0d]", b), iss_valid[b], 1);
          check($sformatf("iss_entry[%0d]", b), iss_entry[b], uop_entry[iss_pending[b]]);
          check($sformatf("iss_payload[%0d]", b), iss_payload[b] == uop_payload[iss_pending[b]], 1);
          issued_at[iss_pending[b]] = cycle;
          shown[b] = 1'b1;
          shown_payload[b] = iss_payload[b];
        end else begin
          check($sformatf("iss_valid[%0d] idle", b), iss_valid[b], 0);
          if (shown[b] && iss_payload[b] != shown_payload[b]) begin
            check($sformatf("iss_payload[%0d] held", b), 0, 1);
          end
        end
        iss_pending[b] = -1;
        bank_grant = grant_q[b*ENTRIES +: ENTRIES];
        if (bank_grant != '0) begin
          int uop;
          check($sformatf("grant_q[%0d] one-hot", b), (bank_grant & (bank_grant - 1'b1)) == '0, 1);
          for (int n = 0; n < ENTRIES; n++) begin
            if (grant_q[b*ENTRIES + n]) begin
              uop = entry_uop[b*ENTRIES + n];
            end
          end
          if (granted_at[uop] != -1) begin
            check($sformatf("uop %0d granted once", uop), 0, 1);
          end
          granted_at[uop] = cycle - 1;
          iss_pending[b] = uop;
        end
      end
    end
  end

  // Watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("MISS watchdog at cycle %0d", cycle);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Tests
  initial begin
    int c;
    int a;
    int b;
    int d;
    int e;
    int f;
    int g;
    int h;
    int m;
    int x;
    int y;
    int z;
    int v;
    int w;
    int m2;
    int q;
    int q2;
    int s1;
    int s2;
    int s3;
    int s4;
    int n1;
    int r1;
    int pa;
    int pb;
    int l1;
    int l2;
    int l3;
    int l4;
    int d1;
    int d2;
    int d3;
    int d4;
    int filler [ENTRIES];
    int fillers;

    allow = '1;
    step();
    reset();

    // Back-to-back single-cycle chains
    $display("test chains");
    c = cycle;
    a = put(.bank(0));
    b = put(.bank(1), .side_a(column(a)));
    d = put(.bank(2), .side_a(column(b)));
    step();
    check("A resident", resident_dst_valid[uop_entry[a]], 1);
    check("A destination", resident_dst[uop_entry[a]], PTAG_BITS'(a));
    e = put(.bank(0), .side_a(column(a)));
    f = put(.bank(3), .side_a(column(e)));
    g = put(.bank(4), .side_a(column(b) | column(d)));
    step();
    check("store has no destination", resident_dst_valid[uop_entry[g]], 0);
    step(7);
    check("no destination left", resident_dst_valid, 0);
    check_grant("A", a, c + 1);
    check_grant("B after A", b, c + 2);
    check_grant("C after B", d, c + 3);
    check_grant("D after A in the same bank", e, c + 2);
    check_grant("E after D", f, c + 3);
    check_grant("F after B and C", g, c + 4);
    check("A issued", issued_at[a], c + 3);
    check("all banks free", free, {BANKS{1'b1}});

    // Multiply then ALU on bank 3
    $display("test multiply");
    reset();
    c = cycle;
    m = put(.bank(3), .kind(KIND_MUL));
    x = put(.bank(0), .side_a(column(m)));
    step();
    z = put(.bank(1));
    y = put(.bank(3), .side_a(column(z)));
    step();
    m2 = put(.bank(3), .kind(KIND_MUL));
    v = put(.bank(2), .side_a(column(m2)));
    step();
    w = put(.bank(3));
    step(10);
    check_grant("MUL", m, c + 1);
    check_grant("MUL dependent", x, c + 4);
    check_grant("ALU producer", z, c + 2);
    check_grant("ALU held two cycles after MUL", y, c + 4);
    check_grant("younger MUL waits for the held ALU", m2, c + 5);
    check_grant("second MUL dependent", v, c + 8);
    check_grant("ALU after second MUL", w, c + 6);

    // Slot reuse keeps the age order
    // A sits in slot 3 and B in the last slot but one. Once A has left, C
    // takes slot 3 and must be younger than B.
    $display("test slot reuse");
    reset();
    fillers = 0;
    for (int n = 0; n < ENTRIES - 1; n++) begin
      if (n == 3) begin
        a = put(.bank(1), .pred_read(1'b1), .tag(5'd21), .resolved(1'b0));
        check("A in slot 3", uop_entry[a], ENTRIES + 3);
      end else if (n == ENTRIES - 2) begin
        b = put(.bank(1), .pred_read(1'b1), .tag(5'd22), .resolved(1'b0));
        check("B in the last slot but one", uop_entry[b], 2 * ENTRIES - 2);
      end else begin
        filler[fillers] = put(.bank(1), .pred_read(1'b1), .tag(5'd20), .resolved(1'b0));
        fillers++;
      end
      step();
    end
    step();
    c = cycle;
    flag(1, 5'd21, 4'h0);
    step(3);
    check_grant("A", a, c + 1);
    check("slot 3 free", free_slot[1], 3);
    d = put(.bank(1), .pred_read(1'b1), .tag(5'd22), .resolved(1'b0));
    check("C in slot 3", uop_entry[d], ENTRIES + 3);
    step(2);
    c = cycle;
    flag(2, 5'd22, 4'h0);
    step(4);
    check_grant("B older than C", b, c + 1);
    check_grant("C after B", d, c + 2);
    c = cycle;
    flag(0, 5'd20, 4'h0);
    step(ENTRIES + 2);
    for (int n = 0; n < fillers; n++) begin
      check_grant($sformatf("filler %0d in age order", n), filler[n], c + 1 + n);
    end

    // Predicates and the live side
    $display("test predicates");
    reset();
    c = cycle;
    pa = put(.bank(0), .pred_read(1'b1), .tag(5'd10), .resolved(1'b0));
    pb = put(.bank(1), .pred_read(1'b1), .tag(5'd11), .resolved(1'b0));
    s1 = put(.bank(2), .select(1'b1), .pred_read(1'b1), .tag(5'd12), .cond(4'd0), .resolved(1'b0),
             .side_a(column(pa)), .side_b(column(pb)));
    s2 = put(.bank(3), .select(1'b1), .pred_read(1'b1), .tag(5'd12), .cond(4'd1), .resolved(1'b0),
             .side_a(column(pa)), .side_b(column(pb)));
    step(2);
    flag(3, 5'd12, 4'b0000);
    step(2);
    flag(0, 5'd11, 4'b0000);
    step(4);
    flag(1, 5'd10, 4'b0000);
    step(6);
    check_grant("producer B", pb, c + 5);
    check_grant("select with side B live", s1, c + 6);
    check_grant("producer A", pa, c + 9);
    check_grant("select with side A live", s2, c + 10);

    // Resolve and select in one cycle, resolved at write, lowest port
    c = cycle;
    q = put(.bank(0), .pred_read(1'b1), .tag(5'd14), .resolved(1'b0));
    q2 = put(.bank(1), .pred_read(1'b1), .tag(5'd15), .resolved(1'b0));
    step();
    s3 = put(.bank(2), .select(1'b1), .pred_read(1'b1), .tag(5'd13), .cond(4'd2), .resolved(1'b0),
             .side_a(column(q)));
    r1 = put(.bank(3), .select(1'b1), .pred_read(1'b1), .tag(5'd9), .cond(4'd0), .resolved(1'b1),
             .live_b(1'b1), .side_a(column(q)));
    n1 = put(.bank(4), .pred_read(1'b1), .tag(5'd16), .resolved(1'b0));
    s4 = put(.bank(5), .select(1'b1), .pred_read(1'b1), .tag(5'd17), .cond(4'd0), .resolved(1'b0),
             .side_a(column(q2)));
    step(2);
    flag(0, 5'd17, 4'b0000);
    flag(2, 5'd17, 4'b0100);
    flag(1, 5'd13, 4'b0000);
    flag(3, 5'd16, 4'b0000);
    step(4);
    check_grant("select resolved at write", r1, c + 2);
    check_grant("select resolved in its grant cycle", s3, c + 4);
    check_grant("predicate only", n1, c + 4);
    check_grant("select on the lowest matching port", s4, c + 4);
    flag(0, 5'd14, 4'b0000);
    flag(1, 5'd15, 4'b0000);
    step(6);
    check_grant("blocked producer", q, c + 8);
    check_grant("second blocked producer", q2, c + 8);

    // Load completions
    $display("test loads");
    reset();
    c = cycle;
    l1 = put(.bank(4), .kind(KIND_LOAD), .pred_read(1'b1), .tag(5'd17), .resolved(1'b0));
    d1 = put(.bank(0), .side_a(column(l1)));
    g = put(.bank(1), .pred_read(1'b1), .tag(5'd18), .resolved(1'b0));
    step();
    h = put(.bank(2), .side_a(column(g)));
    step();
    complete(0, uop_entry[l1]);
    complete(1, uop_entry[g]);
    step(2);
    flag(0, 5'd17, 4'h0);
    step(5);
    check("dependent of a load before its grant", granted_at[d1], -1);
    check("dependent of an ALU entry after a completion", granted_at[h], -1);
    check_grant("load", l1, c + 5);
    complete(1, uop_entry[l1]);
    step(3);
    check_grant("dependent of a completed load", d1, c + 10);
    flag(2, 5'd18, 4'h0);
    step(4);
    check_grant("ALU entry", g, c + 13);
    check_grant("ALU dependent", h, c + 14);

    // Two completions in one cycle, and one index on both ports
    c = cycle;
    l2 = put(.bank(4), .kind(KIND_LOAD));
    l3 = put(.bank(5), .kind(KIND_LOAD));
    d2 = put(.bank(1), .side_a(column(l2)));
    d3 = put(.bank(2), .side_a(column(l3)));
    step(4);
    complete(0, uop_entry[l2]);
    complete(1, uop_entry[l3]);
    step();
    l4 = put(.bank(4), .kind(KIND_LOAD));
    d4 = put(.bank(3), .side_a(column(l4)));
    step(4);
    complete(0, uop_entry[l4]);
    complete(1, uop_entry[l4]);
    step(4);
    check_grant("first load", l2, c + 1);
    check_grant("second load", l3, c + 1);
    check_grant("dependent of the first", d2, c + 5);
    check_grant("dependent of the second", d3, c + 5);
    check_grant("dependent of a load completed twice", d4, c + 10);
    check("every bank free", free, {BANKS{1'b1}});

    // Throttle
    $display("test throttle");
    reset();
    c = cycle;
    a = put(.bank(0));
    b = put(.bank(1));
    allow[0] = 1'b0;
    step(3);
    allow[0] = 1'b1;
    step(4);
    check_grant("held by the throttle", a, c + 3);
    check_grant("other bank", b, c + 1);

    // Reset in mid-traffic
    $display("test reset");
    reset();
    c = cycle;
    a = put(.bank(4), .kind(KIND_LOAD));
    b = put(.bank(0), .pred_read(1'b1), .tag(5'd3), .resolved(1'b0));
    d = put(.bank(1));
    step(3);
    check("load issued before reset", iss_valid[4], 1);
    rst_n = 1'b0;
    #0.01;
    check("iss_valid drops with the reset", iss_valid, '0);
    step();
    complete(0, uop_entry[a]);
    flag(0, 5'd3, 4'h0);
    step();
    rst_n = 1'b1;
    check("banks empty after reset", free_slot[0], 0);
    check("grants cleared", grant_q, '0);
    check("flags result in reset ignored", flag_q_valid, '0);
    c = cycle;
    e = put(.bank(4), .kind(KIND_LOAD), .pred_read(1'b1), .tag(5'd4), .resolved(1'b0));
    g = put(.bank(2), .side_a(column(e)));
    h = put(.bank(1));
    check("new load in the old slot", uop_entry[e], uop_entry[a]);
    step();
    complete(0, uop_entry[e]);
    step(4);
    check_grant("first write after reset", h, c + 1);
    check("load completion before grant ignored", granted_at[g], -1);
    check("new load waits", granted_at[e], -1);
    step(2);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
