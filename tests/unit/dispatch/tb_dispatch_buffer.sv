// Dispatch buffer unit bench

module tb_dispatch_buffer;
  import iq_pkg::*;
  import unit_dispatch_pkg::*;

  localparam int ALL = 0;
  localparam int RANDOM = 1;
  localparam int NONE = 2;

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

  int policy;
  int prefix;
  int taken;
  int finished;
  int pairs_seen;
  logic [GROUP-2:0] offered_pairs;

  typedef struct {
    logic [GROUP-1:0]          mask;
    logic [GROUP*UOP_BITS-1:0] data;
    logic [GROUP-2:0]          pairs;
    logic [GROUP-2:0]          taken;
  } group_t;

  group_t model[$];
  bit model_ready;

  dispatch_buffer dut (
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

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Act as steering: retire all waiting slots, a prefix of them, or none
  always_comb begin
    int count;
    dispatched = '0;
    count = 0;
    for (int k = 0; k < GROUP; k++) begin
      if (head_valid[k] && (policy == ALL || (policy == RANDOM && count < prefix))) begin
        dispatched[k] = 1'b1;
        count++;
      end
    end
  end

  // Offer a group of random slots, with the pairs that it holds
  task automatic offer(input logic [GROUP-1:0] valid);
    uop_t slots[GROUP];
    random_group(slots);
    disp_valid = valid;
    for (int k = 0; k < GROUP; k++) begin
      disp_uop[k*UOP_BITS +: UOP_BITS] = pack_uop(slots[k]);
    end
    for (int k = 0; k < GROUP - 1; k++) begin
      offered_pairs[k] = pair_rule(slots[k], slots[k+1]);
    end
  endtask

  // Check the outputs late in the cycle, then take the edge
  task automatic cycle(input string name);
    #3;
    check(disp_ready === (model_ready & rst_n), $sformatf("%s: disp_ready %b, expected %b", name, disp_ready, model_ready & rst_n));
    if (model.size() == 0) begin
      check(head_valid === '0, $sformatf("%s: head_valid %b with the buffer empty", name, head_valid));
    end else begin
      check(head_valid === model[0].mask, $sformatf("%s: head_valid %b, expected %b", name, head_valid, model[0].mask));
      check(head_uop === model[0].data, $sformatf("%s: head_uop differs from the group taken", name));
      check((head_pair & model[0].taken) === (model[0].pairs & model[0].taken),
            $sformatf("%s: head_pair %b, expected %b where both slots were taken", name, head_pair, model[0].pairs));
    end
    @(posedge clk);
    if (!rst_n) begin
      model.delete();
      model_ready = 1;
    end else begin
      if (model.size() > 0) begin
        model[0].mask = model[0].mask & ~dispatched;
      end
      if (disp_ready && disp_valid != '0) begin
        model.push_back('{disp_valid, disp_uop, offered_pairs, disp_valid[GROUP-2:0] & disp_valid[GROUP-1:1]});
        pairs_seen += $countones(offered_pairs & disp_valid[GROUP-2:0] & disp_valid[GROUP-1:1]);
        taken++;
      end
      if (model.size() > 0 && model[0].mask == '0) begin
        void'(model.pop_front());
        finished++;
      end
      model_ready = (model.size() <= 1);
    end
    @(negedge clk);
  endtask

  initial begin
    pairs_seen = 0;
    scan_en = 1'b0;
    policy = ALL;
    prefix = 0;
    model_ready = 1;
    offer(4'b1111);

    $display("dispatch buffer: reset");
    rst_n = 1'b0;
    @(negedge clk);
    cycle("in reset");
    cycle("in reset");
    check(disp_ready === 1'b0, "reset: disp_ready low");
    rst_n = 1'b1;
    #1;
    check(disp_ready === 1'b1, "first cycle after reset: disp_ready high");
    cycle("first cycle after reset");
    check(taken == 1, "first cycle after reset: group taken");

    $display("dispatch buffer: whole groups every cycle");
    taken = 0;
    finished = 0;
    for (int n = 0; n < 200; n++) begin
      offer(4'b1111);
      check(disp_ready === 1'b1, $sformatf("stream %0d: no bubble", n));
      cycle($sformatf("stream %0d", n));
    end
    check(taken == 200 && finished == 200, $sformatf("stream: %0d taken and %0d finished in 200 cycles", taken, finished));

    $display("dispatch buffer: stalled steering fills the buffer");
    policy = NONE;
    for (int n = 0; n < 4; n++) begin
      offer(4'b0101);
      cycle($sformatf("stall %0d", n));
    end
    check(disp_ready === 1'b0, "stall: disp_ready low with two groups held");
    policy = RANDOM;
    prefix = 1;
    for (int n = 0; n < 12; n++) begin
      offer(4'b0110);
      cycle($sformatf("one slot per cycle %0d", n));
    end

    $display("dispatch buffer: reset in mid-traffic");
    policy = NONE;
    offer(4'b1111);
    cycle("before reset");
    rst_n = 1'b0;
    cycle("reset in traffic");
    rst_n = 1'b1;
    #1;
    check(head_valid === '0 && disp_ready === 1'b1, "after reset: buffer empty and ready");
    offer(4'b1000);
    cycle("first cycle after reset in traffic");
    policy = ALL;
    offer(4'b0000);
    cycle("drain");
    cycle("drain");

    $display("dispatch buffer: random traffic against the model");
    policy = RANDOM;
    for (int n = 0; n < 20000; n++) begin
      offer(4'($urandom_range(0, 15)) & 4'($urandom_range(0, 15) | $urandom_range(0, 15)));
      prefix = $urandom_range(0, 4);
      rst_n = ($urandom_range(0, 499) != 0);
      cycle($sformatf("random %0d", n));
      if (failures > 20) break;
    end
    rst_n = 1'b1;
    $display("dispatch buffer: %0d groups taken, %0d pairs marked", taken, pairs_seen);

    finish("dispatch buffer");
    $finish;
  end

endmodule
