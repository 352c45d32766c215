// Column wakeup

module wakeup
  import iq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Flags results and load completions, south
  input  logic [FLAG_PORTS-1:0]                flag_valid,
  input  logic [FLAG_PORTS*(FTAG_BITS+4)-1:0]  flag_result,
  input  logic [LDC_PORTS-1:0]                 ldc_valid,
  input  logic [LDC_PORTS*ENTRY_BITS-1:0]      ldc_entry,

  // Grants of the six banks
  input  logic [COLUMNS-1:0]                   grant_q,
  input  logic [BANKS-1:0][1:0]                grant_kind_q,

  // Registered flags results and column clears
  output logic [FLAG_PORTS-1:0]                flag_q_valid,
  output logic [FLAG_PORTS-1:0][FTAG_BITS+3:0] flag_q_result,
  output logic [COLUMNS-1:0]                   wake
);

  // Banks that hold multiplies and loads
  // Steering places multiplies only on bank 3 and loads only on banks 4 and
  // 5, so the delay and mark registers exist only for those columns. A
  // completion for any other column finds no mark and is ignored.
  localparam int MUL_BANK = 3;
  localparam int FIRST_ADDRESS_BANK = 4;

  // Flags result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_q_valid <= '0;
    end else begin
      flag_q_valid <= flag_valid;
    end
  end

  always_ff @(posedge clk) begin
    flag_q_result <= flag_result;
  end

  // Completion ports as entry indices
  logic [LDC_PORTS-1:0][ENTRY_BITS-1:0] completed;

  assign completed = ldc_entry;

  // Column clears, bank by bank
  logic [COLUMNS-1:0] single_wake;
  logic [COLUMNS-1:0] mul_stage2;
  logic [COLUMNS-1:0] ldc_hit_q;
  logic [COLUMNS-1:0] load_mark;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam int FIRST = b * ENTRIES;

    assign single_wake[FIRST +: ENTRIES] = grant_q[FIRST +: ENTRIES] & {ENTRIES{grant_kind_q[b] == KIND_SINGLE}};

    // Multiply delay, two stages after the grant register
    if (b == MUL_BANK) begin : g_mul
      logic [ENTRIES-1:0] mul_stage1;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          mul_stage1 <= '0;
          mul_stage2[FIRST +: ENTRIES] <= '0;
        end else begin
          mul_stage1 <= grant_q[FIRST +: ENTRIES] & {ENTRIES{grant_kind_q[b] == KIND_MUL}};
          mul_stage2[FIRST +: ENTRIES] <= mul_stage1;
        end
      end
    end else begin : g_no_mul
      assign mul_stage2[FIRST +: ENTRIES] = '0;
    end

    // Completion hits and issued-load marks
    if (b >= FIRST_ADDRESS_BANK) begin : g_load
      logic [ENTRIES-1:0] hit;

      always_comb begin
        for (int n = 0; n < ENTRIES; n++) begin
          hit[n] = 1'b0;
          for (int q = 0; q < LDC_PORTS; q++) begin
            hit[n] = hit[n] | (ldc_valid[q] & (completed[q] == ENTRY_BITS'(FIRST + n)));
          end
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ldc_hit_q[FIRST +: ENTRIES] <= '0;
          load_mark[FIRST +: ENTRIES] <= '0;
        end else begin
          ldc_hit_q[FIRST +: ENTRIES] <= hit;
          load_mark[FIRST +: ENTRIES] <= (grant_q[FIRST +: ENTRIES] & {ENTRIES{grant_kind_q[b] == KIND_LOAD}})
                                       | (load_mark[FIRST +: ENTRIES] & ~wake[FIRST +: ENTRIES]);
        end
      end
    end else begin : g_no_load
      assign ldc_hit_q[FIRST +: ENTRIES] = '0;
      assign load_mark[FIRST +: ENTRIES] = '0;
    end
  end

  assign wake = single_wake | mul_stage2 | (ldc_hit_q & load_mark);

endmodule
