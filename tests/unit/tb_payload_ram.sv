// Payload RAM bench

`timescale 1ns/1ps

module tb_payload_ram;

  logic        clk = 1'b0;
  logic        we = 1'b0;
  logic [4:0]  waddr = '0;
  logic [45:0] wdata = '0;
  logic        re = 1'b0;
  logic [4:0]  raddr = '0;
  logic [45:0] rdata;
  logic [45:0] model [0:31];
  logic [45:0] expected;
  logic        expected_known = 1'b0;
  integer      errors = 0;
  integer      reads = 0;
  integer      seed = 1;
  integer      i;

  payload_ram dut (
    .wclk  (clk),
    .rclk  (clk),
    .we    (we),
    .waddr (waddr),
    .wdata (wdata),
    .re    (re),
    .raddr (raddr),
    .rdata (rdata)
  );

  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  // Model one edge: the read sees the word before this edge's write
  always @(posedge clk) begin
    if (re) begin
      expected = model[raddr];
      expected_known = 1'b1;
      reads = reads + 1;
    end
    if (we) begin
      model[waddr] = wdata;
    end
    #0.3;
    if (expected_known && rdata !== expected) begin
      $display("FAIL %0t: rdata %h, expected %h", $time, rdata, expected);
      errors = errors + 1;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("payload_ram: seed %0d", seed);
    // Seed from a copy, since some simulators write the argument back
    i = seed;
    i = $urandom(i);

    // Fill every row with ones, then overwrite, so that an ORed write shows
    $display("fill and overwrite");
    for (i = 0; i < 32; i = i + 1) begin
      @(negedge clk);
      we = 1'b1;
      waddr = i;
      wdata = {46{1'b1}};
    end
    for (i = 0; i < 32; i = i + 1) begin
      @(negedge clk);
      waddr = i;
      wdata = {$urandom, $urandom};
    end

    // Random reads and writes, with reads held between them
    $display("random traffic");
    for (i = 0; i < 2000; i = i + 1) begin
      @(negedge clk);
      we = $urandom_range(0, 1);
      waddr = $urandom_range(0, 31);
      wdata = {$urandom, $urandom};
      re = ($urandom_range(0, 2) == 0);
      raddr = ($urandom_range(0, 3) == 0) ? waddr : $urandom_range(0, 31);
    end
    @(negedge clk);
    we = 1'b0;
    re = 1'b0;
    repeat (3) @(negedge clk);

    $display("%0d reads", reads);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
