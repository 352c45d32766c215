// Dispatch buffer

module dispatch_buffer
  import iq_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic [GROUP-1:0]               disp_valid,
  input  logic [GROUP*UOP_BITS-1:0]      disp_uop,
  output logic                           disp_ready,
  output logic [GROUP-1:0]               head_valid,
  output logic [GROUP-1:0][UOP_BITS-1:0] head_uop,
  output logic [GROUP-2:0]               head_pair,
  input  logic [GROUP-1:0]               dispatched
);

  logic                                    ready_q;
  logic                                    head_q;
  logic [1:0][GROUP-1:0]                   waiting_q;
  logic [1:0][GROUP-1:0][UOP_BITS-1:0]     group_q;
  logic [1:0][GROUP-2:0]                   pair_q;
  logic [GROUP-1:0][UOP_BITS-1:0]          offered;
  logic [GROUP-2:0]                        pair_in;
  logic [1:0]                              held;
  logic                                    tail;
  logic                                    take;
  logic [GROUP-1:0]                        head_left;
  logic                                    head_done;
  logic [1:0][GROUP-1:0]                   waiting_next;
  logic [1:0]                              load;
  logic [1:0]                              gclk;

  localparam int HEAD_COPIES = 4;

  // Take a group
  assign disp_ready = ready_q & rst_n;
  assign take = disp_ready & (|disp_valid);

  // Show the head group
  // Each quarter of each slot takes its own copy of the head pointer, so
  // that the select reaches the 640 slot bits without one buffer tree
  // across the dispatch band. Synthesis keeps the copies apart.
  assign head_valid = waiting_q[head_q];
  assign head_pair = pair_q[head_q];

  for (genvar k = 0; k < GROUP; k++) begin : g_head_slot
    for (genvar c = 0; c < HEAD_COPIES; c++) begin : g_copy
      localparam int FIRST = c * UOP_BITS / HEAD_COPIES;
      localparam int WIDTH = (c + 1) * UOP_BITS / HEAD_COPIES - FIRST;

      logic head_copy_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          head_copy_q <= 1'b0;
        end else begin
          head_copy_q <= head_q ^ head_done;
        end
      end

      assign head_uop[k][FIRST +: WIDTH] = head_copy_q ? group_q[1][k][FIRST +: WIDTH] : group_q[0][k][FIRST +: WIDTH];
    end
  end

  // The head register holds a group whenever the buffer is not empty, so a
  // new group goes to the other one, or to the head register when empty.
  assign held[0] = |waiting_q[0];
  assign held[1] = |waiting_q[1];
  assign tail = held[head_q] ? ~head_q : head_q;

  // Retire dispatched slots of the head
  assign head_left = waiting_q[head_q] & ~dispatched;
  assign head_done = held[head_q] & ~(|head_left);

  // Update the waiting masks
  always_comb begin
    waiting_next = waiting_q;
    waiting_next[head_q] = head_left;
    load = 2'b00;
    if (take) begin
      waiting_next[tail] = disp_valid;
      load[tail] = 1'b1;
    end
  end

  // Register the control state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
      head_q <= 1'b0;
      waiting_q <= '0;
    end else begin
      ready_q <= ~((|waiting_next[0]) & (|waiting_next[1]));
      head_q <= head_q ^ head_done;
      waiting_q <= waiting_next;
    end
  end

  // Check the fusion pairs of the offered group
  // Every fusion condition that depends only on the contents of slots k and
  // k+1 is evaluated here in D and stored with the group, so that fusion in
  // W is left with the waiting bits alone.
  assign offered = disp_uop;

  for (genvar k = 0; k < GROUP-1; k++) begin : g_pair
    logic                 producer_ok;
    logic                 select_ok;
    logic [PTAG_BITS-1:0] result;
    logic                 feeds_true;
    logic                 feeds_false;

    assign producer_ok = (offered[k][U_CLASS +: 2] == CLASS_ALU) & ~offered[k][U_SELECT] & offered[k][U_DST_V] & ~offered[k][U_SRC3_V] & ~offered[k][U_FSRC_R] & ~offered[k][U_FDST_W];
    assign select_ok = offered[k+1][U_SELECT] & ~offered[k+1][U_FDST_W] & (offered[k+1][U_COND +: 4] != COND_AL) & (offered[k+1][U_COND +: 4] != COND_NV);
    assign result = offered[k][U_DST +: PTAG_BITS];
    assign feeds_true = offered[k+1][U_SRC1_V] & (offered[k+1][U_SRC1 +: PTAG_BITS] == result);
    assign feeds_false = offered[k+1][U_SRC2_V] & (offered[k+1][U_SRC2 +: PTAG_BITS] == result);
    assign pair_in[k] = producer_ok & select_ok & (feeds_true ^ feeds_false);
  end

  // Load the group registers through clock gates
  for (genvar g = 0; g < 2; g++) begin : g_group
    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (load[g]),
      .scan_en (scan_en),
      .gclk    (gclk[g])
    );

    logic [GROUP-1:0][UOP_BITS-1:0] data_q;
    logic [GROUP-2:0]               fuse_q;

    always_ff @(posedge gclk[g]) begin
      data_q <= disp_uop;
      fuse_q <= pair_in;
    end

    assign group_q[g] = data_q;
    assign pair_q[g] = fuse_q;
  end

endmodule
