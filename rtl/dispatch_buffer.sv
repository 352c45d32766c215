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
  input  logic [GROUP-1:0]               dispatched
);

  logic                                    ready_q;
  logic                                    head_q;
  logic [1:0][GROUP-1:0]                   waiting_q;
  logic [1:0][GROUP-1:0][UOP_BITS-1:0]     group_q;
  logic [1:0]                              held;
  logic                                    tail;
  logic                                    take;
  logic [GROUP-1:0]                        head_left;
  logic                                    head_done;
  logic [1:0][GROUP-1:0]                   waiting_next;
  logic [1:0]                              load;
  logic [1:0]                              gclk;

  // Take a group
  assign disp_ready = ready_q & rst_n;
  assign take = disp_ready & (|disp_valid);

  // Show the head group
  assign head_valid = waiting_q[head_q];
  assign head_uop = group_q[head_q];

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

  // Load the group registers through clock gates
  for (genvar g = 0; g < 2; g++) begin : g_group
    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (load[g]),
      .scan_en (scan_en),
      .gclk    (gclk[g])
    );

    logic [GROUP-1:0][UOP_BITS-1:0] data_q;

    always_ff @(posedge gclk[g]) begin
      data_q <= disp_uop;
    end

    assign group_q[g] = data_q;
  end

endmodule
