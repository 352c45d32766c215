// Bank steering

module steering
  import iq_pkg::*;
(
  input  candidate_t [GROUP-1:0]              cand,
  input  logic [GROUP-1:0]                    absorbed,
  input  logic [BANKS-1:0]                    bank_free,
  output logic [BANKS-1:0][GROUP-1:0]         bank_sel,
  output logic [GROUP-2:0][BANKS-1:0]         cand_bank,
  output logic [GROUP-1:0]                    dispatched
);

  localparam int BRANCH_BANK = 0;
  localparam int MUL_BANK = 3;
  localparam int ALU_BANKS = 4;
  localparam logic [BANKS-1:0] ALU_GROUP = BANKS'((1 << ALU_BANKS) - 1);
  localparam logic [BANKS-1:0] ADDR_GROUP = ~ALU_GROUP;

  logic [GROUP-1:0]                 waiting;
  logic [GROUP-1:0]                 is_alu;
  logic [GROUP-1:0]                 is_branch;
  logic [GROUP-1:0]                 is_mul;
  logic [GROUP-1:0]                 is_addr;
  logic [BANKS-1:0]                 open;
  logic [BANKS-1:0][2:0]            bank_rank;
  logic [GROUP-1:0][BANKS-1:0]      place;
  logic [GROUP-1:0]                 placed;
  logic [GROUP-1:0]                 written;

  // Count the set bits
  function automatic logic [2:0] count(input logic [7:0] bits);
    logic [2:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + {2'b00, bits[i]};
    end
    return total;
  endfunction

  // Sort the candidates by class
  for (genvar k = 0; k < GROUP; k++) begin : g_class
    assign waiting[k] = cand[k].valid;
    assign is_alu[k] = cand[k].valid & (cand[k].port_class == CLASS_ALU);
    assign is_branch[k] = cand[k].valid & (cand[k].port_class == CLASS_BRANCH);
    assign is_mul[k] = cand[k].valid & (cand[k].port_class == CLASS_MUL);
    assign is_addr[k] = cand[k].valid & (cand[k].port_class == CLASS_ADDR);
  end

  // Leave banks 0 and 3 to a branch and a multiply
  for (genvar b = 0; b < BANKS; b++) begin : g_open
    if (b == BRANCH_BANK) begin : g_branch
      assign open[b] = bank_free[b] & ~(|is_branch);
    end else if (b == MUL_BANK) begin : g_mul
      assign open[b] = bank_free[b] & ~(|is_mul);
    end else begin : g_other
      assign open[b] = bank_free[b];
    end
  end

  // Rank each open bank among the lower ones of its group
  for (genvar b = 0; b < BANKS; b++) begin : g_bank_rank
    localparam logic [BANKS-1:0] LOWER = BANKS'((1 << b) - 1);
    localparam logic [BANKS-1:0] PEERS = (b < ALU_BANKS) ? ALU_GROUP : ADDR_GROUP;

    logic [BANKS-1:0] below;

    assign below = open & LOWER & PEERS;
    assign bank_rank[b] = count({{(8-BANKS){1'b0}}, below});
  end

  // Place the n-th candidate of a class on the n-th open bank
  for (genvar k = 0; k < GROUP; k++) begin : g_place
    localparam logic [GROUP-1:0] OLDER = GROUP'((1 << k) - 1);

    logic             first_branch;
    logic             first_mul;
    logic [GROUP-1:0] older_alu;
    logic [GROUP-1:0] older_addr;
    logic [2:0]       alu_rank;
    logic [2:0]       addr_rank;

    assign first_branch = is_branch[k] & ~(|(is_branch & OLDER));
    assign first_mul = is_mul[k] & ~(|(is_mul & OLDER));
    assign older_alu = is_alu & OLDER;
    assign older_addr = is_addr & OLDER;
    assign alu_rank = count({{(8-GROUP){1'b0}}, older_alu});
    assign addr_rank = count({{(8-GROUP){1'b0}}, older_addr});

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      if (b == BRANCH_BANK) begin : g_branch
        assign place[k][b] = (is_alu[k] & open[b] & (bank_rank[b] == alu_rank)) | (first_branch & bank_free[b]);
      end else if (b == MUL_BANK) begin : g_mul
        assign place[k][b] = (is_alu[k] & open[b] & (bank_rank[b] == alu_rank)) | (first_mul & bank_free[b]);
      end else if (b < ALU_BANKS) begin : g_alu
        assign place[k][b] = is_alu[k] & open[b] & (bank_rank[b] == alu_rank);
      end else begin : g_addr
        assign place[k][b] = is_addr[k] & open[b] & (bank_rank[b] == addr_rank);
      end
    end

    // Write the oldest candidates up to the first without a bank
    assign placed[k] = |place[k];
    assign written[k] = placed[k] & ~(|(waiting & ~placed & OLDER));
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_select
    for (genvar k = 0; k < GROUP; k++) begin : g_cand
      assign bank_sel[b][k] = place[k][b] & written[k];
    end
  end

  // Retire the absorbed half of each written pair
  assign dispatched = written | (absorbed & {written[GROUP-2:0], 1'b0});

  // Give the older candidates their banks
  // The bank is taken from the placement rather than the prefix, to keep the
  // prefix off the dispatch compare. A candidate that is not written has no
  // younger candidate written either, so its bank is then never used.
  assign cand_bank = place[GROUP-2:0];

endmodule
