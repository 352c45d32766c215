// Flags table

module flags_table
  import iq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic [FLAG_PORTS-1:0]                flag_q_valid,
  input  logic [FLAG_PORTS-1:0][FTAG_BITS+3:0] flag_q_result,
  input  candidate_t [GROUP-1:0]               cand,
  input  logic [GROUP-1:0]                     dispatched,
  output logic [GROUP-1:0]                     cand_resolved,
  output logic [GROUP-1:0]                     cand_live_b
);

  // Take the NZCV of the lowest port that matched
  function automatic logic [3:0] first_nzcv(input logic [FLAG_PORTS-1:0] hit, input logic [FLAG_PORTS-1:0][3:0] values);
    logic [3:0] nzcv;
    nzcv = '0;
    for (int p = FLAG_PORTS - 1; p >= 0; p--) begin
      if (hit[p]) begin
        nzcv = values[p];
      end
    end
    return nzcv;
  endfunction

  logic [FTAGS-1:0]                     resolved_q;
  logic [FTAGS-1:0][3:0]                nzcv_q;
  logic [FLAG_PORTS-1:0][FTAG_BITS-1:0] result_tag;
  logic [FLAG_PORTS-1:0][3:0]           result_nzcv;
  logic [FTAGS-1:0]                     result_hit;
  logic [FTAGS-1:0][3:0]                result_value;
  logic [FTAGS-1:0]                     writer_hit;

  // Split the registered results
  for (genvar p = 0; p < FLAG_PORTS; p++) begin : g_port
    assign result_tag[p] = flag_q_result[p][4 +: FTAG_BITS];
    assign result_nzcv[p] = flag_q_result[p][3:0];
  end

  // Look up each predicate
  // An older writer in the group comes first, then a registered result
  // (lowest port first), then the table.
  for (genvar k = 0; k < GROUP; k++) begin : g_lookup
    logic [FTAG_BITS-1:0]  tag;
    logic [GROUP-1:0]      writes_tag;
    logic [FLAG_PORTS-1:0] port_hit;
    logic                  older_writer;
    logic                  resolved;
    logic [3:0]            nzcv;

    assign tag = cand[k].pred_tag;

    for (genvar m = 0; m < GROUP; m++) begin : g_older
      if (m < k) begin : g_before
        assign writes_tag[m] = cand[m].valid & cand[m].fdst_write & (cand[m].fdst == tag);
      end else begin : g_after
        assign writes_tag[m] = 1'b0;
      end
    end

    for (genvar p = 0; p < FLAG_PORTS; p++) begin : g_port
      assign port_hit[p] = flag_q_valid[p] & (result_tag[p] == tag);
    end

    assign older_writer = |writes_tag;
    assign resolved = ~older_writer & ((|port_hit) | resolved_q[tag]);
    assign nzcv = (|port_hit) ? first_nzcv(port_hit, result_nzcv) : nzcv_q[tag];
    assign cand_resolved[k] = ~cand[k].pred_read | resolved;
    assign cand_live_b[k] = cand[k].pred_read & resolved & ~cond_true(cand[k].cond, nzcv);
  end

  // Collect the writes of this cycle
  for (genvar t = 0; t < FTAGS; t++) begin : g_tag
    logic [FLAG_PORTS-1:0] port_hit;
    logic [GROUP-1:0]      writer;

    for (genvar p = 0; p < FLAG_PORTS; p++) begin : g_port
      assign port_hit[p] = flag_q_valid[p] & (result_tag[p] == FTAG_BITS'(t));
    end

    for (genvar k = 0; k < GROUP; k++) begin : g_cand
      assign writer[k] = dispatched[k] & cand[k].valid & cand[k].fdst_write & (cand[k].fdst == FTAG_BITS'(t));
    end

    assign result_hit[t] = |port_hit;
    assign result_value[t] = first_nzcv(port_hit, result_nzcv);
    assign writer_hit[t] = |writer;
  end

  // Update the table
  // A writer dispatched this cycle clears its tag after any result for the
  // same tag, because its own result is still to come.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved_q <= '1;
      nzcv_q <= '0;
    end else begin
      for (int t = 0; t < FTAGS; t++) begin
        if (result_hit[t]) begin
          resolved_q[t] <= 1'b1;
          nzcv_q[t] <= result_value[t];
        end
        if (writer_hit[t]) begin
          resolved_q[t] <= 1'b0;
        end
      end
    end
  end

endmodule
