// Issue bank

module issue_bank
  import iq_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  // Write port, stage W
  input  candidate_t [GROUP-1:0]               cand,
  input  logic [GROUP-1:0]                     cand_resolved,
  input  logic [GROUP-1:0]                     cand_live_b,
  input  logic [GROUP-1:0][COLUMNS-1:0]        vec_a,
  input  logic [GROUP-1:0][COLUMNS-1:0]        vec_b,
  input  logic [GROUP-1:0]                     sel,
  output logic                                 free,
  output logic [SLOT_BITS-1:0]                 free_slot,
  output logic [ENTRIES-1:0][PTAG_BITS-1:0]    resident_dst,
  output logic [ENTRIES-1:0]                   resident_dst_valid,

  // Column clears and flags results
  input  logic [COLUMNS-1:0]                   wake,
  input  logic [FLAG_PORTS-1:0]                flag_q_valid,
  input  logic [FLAG_PORTS-1:0][FTAG_BITS+3:0] flag_q_result,

  // Select
  input  logic                                 allow,
  output logic [ENTRIES-1:0]                   grant_q,
  output logic [1:0]                           grant_kind_q,

  // Issue port
  output logic                                 iss_valid,
  output logic [PAYLOAD_BITS-1:0]              iss_payload,
  output logic [ENTRY_BITS-1:0]                iss_entry
);

  localparam int FIRST_COLUMN = BANK * ENTRIES;
  localparam int MUL_BANK = 3;

  // Entry state
  logic [ENTRIES-1:0]                valid_q;
  logic [ENTRIES-1:0]                granted_q;
  logic [ENTRIES-1:0][1:0]           kind_q;
  logic [ENTRIES-1:0][PTAG_BITS-1:0] dst_q;
  logic [ENTRIES-1:0]                dst_valid_q;
  logic [ENTRIES-1:0]                select_q;
  logic [ENTRIES-1:0]                pred_read_q;
  logic [ENTRIES-1:0]                resolved_q;
  logic [ENTRIES-1:0]                live_b_q;
  logic [ENTRIES-1:0][FTAG_BITS-1:0] tag_q;
  logic [ENTRIES-1:0][3:0]           cond_q;

  // Dependency rows, one bit per column
  logic [ENTRIES-1:0][COLUMNS-1:0]   vec_a_q;
  logic [ENTRIES-1:0][COLUMNS-1:0]   vec_b_q;

  // Age rows, bit j of row i set when entry j is older than entry i
  logic [ENTRIES-1:0][ENTRIES-1:0]   age_q;

  // Own columns
  logic [ENTRIES-1:0] own_wake;

  assign own_wake = wake[FIRST_COLUMN +: ENTRIES];

  // Lowest free slot
  logic [ENTRIES-1:0] free_onehot;

  for (genvar n = 0; n < ENTRIES; n++) begin : g_free
    localparam logic [ENTRIES-1:0] LOWER = ENTRIES'((1 << n) - 1);

    assign free_onehot[n] = ~valid_q[n] & ((valid_q & LOWER) == LOWER);
  end

  always_comb begin
    free_slot = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      if (free_onehot[n]) begin
        free_slot = free_slot | SLOT_BITS'(n);
      end
    end
  end

  assign free = ~&valid_q;

  // Pick the candidate for this bank
  logic               write;
  logic [ENTRIES-1:0] write_slot;
  candidate_t         picked;
  logic               picked_resolved;
  logic               picked_live_b;
  logic [COLUMNS-1:0] picked_vec_a;
  logic [COLUMNS-1:0] picked_vec_b;

  always_comb begin
    picked = '0;
    picked_resolved = 1'b0;
    picked_live_b = 1'b0;
    picked_vec_a = '0;
    picked_vec_b = '0;
    for (int k = 0; k < GROUP; k++) begin
      if (sel[k]) begin
        picked = picked | cand[k];
        picked_resolved = picked_resolved | cand_resolved[k];
        picked_live_b = picked_live_b | cand_live_b[k];
        picked_vec_a = picked_vec_a | vec_a[k];
        picked_vec_b = picked_vec_b | vec_b[k];
      end
    end
  end

  assign write = |sel;
  assign write_slot = free_onehot & {ENTRIES{write}};

  // Match predicates against the registered flags results
  // Evaluate the condition on every port in parallel with the tag compare,
  // so that only the port choice is left behind the compare.
  logic [ENTRIES-1:0][FLAG_PORTS-1:0] port_hit;
  logic [ENTRIES-1:0][FLAG_PORTS-1:0] port_first;
  logic [ENTRIES-1:0][FLAG_PORTS-1:0] port_true;
  logic [ENTRIES-1:0]                 match_now;
  logic [ENTRIES-1:0]                 live_now;

  for (genvar n = 0; n < ENTRIES; n++) begin : g_flags
    for (genvar p = 0; p < FLAG_PORTS; p++) begin : g_port
      localparam logic [FLAG_PORTS-1:0] LOWER = FLAG_PORTS'((1 << p) - 1);

      assign port_hit[n][p] = flag_q_valid[p] & (flag_q_result[p][FTAG_BITS+3:4] == tag_q[n]);
      assign port_first[n][p] = port_hit[n][p] & ~|(port_hit[n] & LOWER);
      assign port_true[n][p] = cond_true(cond_q[n], flag_q_result[p][3:0]);
    end

    assign match_now[n] = |port_hit[n];
    assign live_now[n] = ~|(port_first[n] & port_true[n]);
  end

  // Hold single-cycle entries two cycles after a multiply grant
  logic [ENTRIES-1:0] hold;

  if (BANK == MUL_BANK) begin : g_guard
    logic guard_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        guard_q <= 1'b0;
      end else begin
        guard_q <= (|grant_q) & (grant_kind_q == KIND_MUL);
      end
    end

    for (genvar n = 0; n < ENTRIES; n++) begin : g_hold
      assign hold[n] = guard_q & (kind_q[n] == KIND_SINGLE);
    end
  end else begin : g_no_guard
    assign hold = '0;
  end

  // Readiness
  logic [ENTRIES-1:0] clear_a;
  logic [ENTRIES-1:0] clear_b;
  logic [ENTRIES-1:0] live_b;
  logic [ENTRIES-1:0] side_ok;
  logic [ENTRIES-1:0] pred_ok;
  logic [ENTRIES-1:0] ready;

  always_comb begin
    for (int n = 0; n < ENTRIES; n++) begin
      clear_a[n] = ~|(vec_a_q[n] & ~wake);
      clear_b[n] = ~|(vec_b_q[n] & ~wake);
      live_b[n] = resolved_q[n] ? live_b_q[n] : live_now[n];
      side_ok[n] = (select_q[n] & live_b[n]) ? clear_b[n] : clear_a[n];
      pred_ok[n] = ~pred_read_q[n] | resolved_q[n] | match_now[n];
      ready[n] = valid_q[n] & ~granted_q[n] & pred_ok[n] & side_ok[n];
    end
  end

  // Oldest ready entry, hold and throttle at the last gate
  // The hold is applied after the age compare, so that a held oldest entry
  // blocks younger grants and is never passed by a stream of multiplies.
  logic [ENTRIES-1:0] older_ready;
  logic [ENTRIES-1:0] grant;
  logic               any_grant;

  always_comb begin
    for (int n = 0; n < ENTRIES; n++) begin
      older_ready[n] = |(ready & age_q[n]);
      grant[n] = ready[n] & ~older_ready[n] & ~hold[n] & allow;
    end
  end

  assign any_grant = |grant;

  // Encode the grant
  logic [SLOT_BITS-1:0] grant_slot;
  logic [1:0]           grant_kind;

  always_comb begin
    grant_slot = '0;
    grant_kind = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      if (grant[n]) begin
        grant_slot = grant_slot | SLOT_BITS'(n);
        grant_kind = grant_kind | kind_q[n];
      end
    end
  end

  // Grant register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
    end else begin
      grant_q <= grant;
    end
  end

  always_ff @(posedge clk) begin
    grant_kind_q <= grant_kind;
  end

  // Valid and granted bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      granted_q <= '0;
    end else begin
      valid_q <= write_slot | (valid_q & ~own_wake);
      granted_q <= ~write_slot & (granted_q | grant);
    end
  end

  // Entry fields and predicate state
  always_ff @(posedge clk) begin
    for (int n = 0; n < ENTRIES; n++) begin
      if (write_slot[n]) begin
        kind_q[n] <= picked.kind;
        dst_q[n] <= picked.dst;
        dst_valid_q[n] <= picked.dst_valid;
        select_q[n] <= picked.select;
        pred_read_q[n] <= picked.pred_read;
        tag_q[n] <= picked.pred_tag;
        cond_q[n] <= picked.cond;
        resolved_q[n] <= picked_resolved;
        live_b_q[n] <= picked_live_b;
      end else if (match_now[n] && !resolved_q[n]) begin
        resolved_q[n] <= 1'b1;
        live_b_q[n] <= live_now[n];
      end
    end
  end

  // Dependency rows, written whole and cleared by column
  always_ff @(posedge clk) begin
    for (int n = 0; n < ENTRIES; n++) begin
      if (write_slot[n]) begin
        vec_a_q[n] <= picked_vec_a;
        vec_b_q[n] <= picked_vec_b;
      end else begin
        vec_a_q[n] <= vec_a_q[n] & ~wake;
        vec_b_q[n] <= vec_b_q[n] & ~wake;
      end
    end
  end

  // Age rows
  // The new row takes every valid entry and its column is cleared in
  // every other row, so that a reused slot never inherits an old order.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = 0; j < ENTRIES; j++) begin : g_age
      if (i == j) begin : g_self
        assign age_q[i][j] = 1'b0;
      end else begin : g_pair
        logic older_q;

        always_ff @(posedge clk) begin
          if (write_slot[i]) begin
            older_q <= valid_q[j];
          end else if (write_slot[j]) begin
            older_q <= 1'b0;
          end
        end

        assign age_q[i][j] = older_q;
      end

      // Check the order of every valid pair
      if (i < j) begin : g_check
        always_ff @(posedge clk) begin
          if (rst_n && valid_q[i] && valid_q[j]) begin
            assert (age_q[i][j] != age_q[j][i]);
          end
        end
      end
    end
  end

  // Resident destinations for the dispatch compare
  assign resident_dst = dst_q;
  assign resident_dst_valid = valid_q & dst_valid_q;

  // Payload macros
  logic                              write_clk;
  logic                              read_clk;
  logic [RAM_BITS*RAMS_PER_BANK-1:0] read_data;

  clock_gate u_write_gate (
    .clk     (clk),
    .enable  (write),
    .scan_en (scan_en),
    .gclk    (write_clk)
  );

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (any_grant),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  for (genvar r = 0; r < RAMS_PER_BANK; r++) begin : g_ram
    payload_ram u_ram (
      .wclk  (write_clk),
      .rclk  (read_clk),
      .we    (write),
      .waddr (5'(free_slot)),
      .wdata (picked.payload[r*RAM_BITS +: RAM_BITS]),
      .re    (any_grant),
      .raddr (5'(grant_slot)),
      .rdata (read_data[r*RAM_BITS +: RAM_BITS])
    );
  end

  // Issue register, loaded at the end of stage R
  logic                 issue_load;
  logic                 issue_clk;
  logic                 issue_valid_q;
  logic [SLOT_BITS-1:0] issued_slot;

  assign issue_load = |grant_q;

  always_comb begin
    issued_slot = '0;
    for (int n = 0; n < ENTRIES; n++) begin
      if (grant_q[n]) begin
        issued_slot = issued_slot | SLOT_BITS'(n);
      end
    end
  end

  clock_gate u_issue_gate (
    .clk     (clk),
    .enable  (issue_load),
    .scan_en (scan_en),
    .gclk    (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    iss_payload <= read_data;
    iss_entry <= ENTRY_BITS'(FIRST_COLUMN) + ENTRY_BITS'(issued_slot);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
    end else begin
      issue_valid_q <= issue_load;
    end
  end

  // Drop the port valid as soon as the reset asserts
  assign iss_valid = issue_valid_q & rst_n;

endmodule
