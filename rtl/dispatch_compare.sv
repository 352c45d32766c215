// Dispatch compare

module dispatch_compare
  import iq_pkg::*;
(
  input  candidate_t [GROUP-1:0]             cand,
  input  logic [GROUP-2:0][BANKS-1:0]        cand_bank,
  input  logic [BANKS-1:0][SLOT_BITS-1:0]    bank_free_slot,
  input  logic [COLUMNS-1:0][PTAG_BITS-1:0]  resident_dst,
  input  logic [COLUMNS-1:0]                 resident_dst_valid,
  input  logic [COLUMNS-1:0]                 wake,
  output logic [GROUP-1:0][COLUMNS-1:0]      vec_a,
  output logic [GROUP-1:0][COLUMNS-1:0]      vec_b
);

  // Merge the columns of the chosen candidates
  function automatic logic [COLUMNS-1:0] columns_of(input logic [GROUP-2:0] which, input logic [GROUP-2:0][COLUMNS-1:0] decoded);
    logic [COLUMNS-1:0] bits;
    bits = '0;
    for (int m = 0; m < GROUP-1; m++) begin
      if (which[m]) begin
        bits = bits | decoded[m];
      end
    end
    return bits;
  endfunction

  logic [COLUMNS-1:0]            pending;
  logic [BANKS-1:0][ENTRIES-1:0] free_column;
  logic [GROUP-2:0][COLUMNS-1:0] column;

  // Skip free columns and those that wake this cycle
  assign pending = resident_dst_valid & ~wake;

  // Decode the free slot of each bank
  for (genvar b = 0; b < BANKS; b++) begin : g_free
    for (genvar s = 0; s < ENTRIES; s++) begin : g_slot
      assign free_column[b][s] = (bank_free_slot[b] == SLOT_BITS'(s));
    end
  end

  // Find the columns of the candidates that can feed a younger one
  // The free slots are decoded from registered bank state, so only the
  // placement one-hot from steering is left on this path.
  for (genvar m = 0; m < GROUP-1; m++) begin : g_column
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign column[m][b*ENTRIES +: ENTRIES] = {ENTRIES{cand_bank[m][b]}} & free_column[b];
    end
  end

  for (genvar k = 0; k < GROUP; k++) begin : g_cand
    logic [2:0][PTAG_BITS-1:0] tag;
    logic [2:0]                wait_a;
    logic                      wait_b;
    logic [2:0][COLUMNS-1:0]   resident_hit;
    logic [COLUMNS-1:0]        resident_a;
    logic [COLUMNS-1:0]        resident_b;
    logic [GROUP-2:0]          older_a;
    logic [GROUP-2:0]          older_b;

    // Share the third comparator between source 3 and side B
    // A candidate with a side B (a select or a fused pair) never waits on a
    // third side A source, so one tag per candidate is enough for both.
    assign tag[0] = cand[k].src_a[0];
    assign tag[1] = cand[k].src_a[1];
    assign tag[2] = cand[k].src_b_wait ? cand[k].src_b : cand[k].src_a[2];
    assign wait_a = cand[k].src_a_wait;
    assign wait_b = cand[k].src_b_wait;

    // Compare against the resident destinations
    for (genvar s = 0; s < 3; s++) begin : g_source
      for (genvar j = 0; j < COLUMNS; j++) begin : g_column
        assign resident_hit[s][j] = pending[j] & (resident_dst[j] == tag[s]);
      end
    end

    assign resident_a = ({COLUMNS{wait_a[0]}} & resident_hit[0]) | ({COLUMNS{wait_a[1]}} & resident_hit[1]) | ({COLUMNS{wait_a[2]}} & resident_hit[2]);
    assign resident_b = {COLUMNS{wait_b}} & resident_hit[2];

    // Compare against older candidates of the group
    for (genvar m = 0; m < GROUP-1; m++) begin : g_older
      if (m < k) begin : g_before
        logic [2:0] same;
        logic       producer;

        assign producer = cand[m].valid & cand[m].dst_valid;
        assign same[0] = (tag[0] == cand[m].dst);
        assign same[1] = (tag[1] == cand[m].dst);
        assign same[2] = (tag[2] == cand[m].dst);
        assign older_a[m] = producer & (|(wait_a & same));
        assign older_b[m] = producer & wait_b & same[2];
      end else begin : g_after
        assign older_a[m] = 1'b0;
        assign older_b[m] = 1'b0;
      end
    end

    // Add the columns of older candidates once steering has placed them
    assign vec_a[k] = resident_a | columns_of(older_a, column);
    assign vec_b[k] = resident_b | columns_of(older_b, column);
  end

endmodule
