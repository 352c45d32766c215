// Reset synchronizer bench

`timescale 1ns/1ps

module tb_reset_sync;

  logic clk = 1'b0;
  logic rst_in_n = 1'b0;
  logic test_mode = 1'b0;
  logic rst_out_n;
  int   errors = 0;
  int   edges;

  reset_sync dut (
    .clk       (clk),
    .rst_in_n  (rst_in_n),
    .test_mode (test_mode),
    .rst_out_n (rst_out_n)
  );

  always #5 clk = ~clk;

  task automatic check(input logic expected, input string what);
    if (rst_out_n !== expected) begin
      $display("FAIL %0t: %s: rst_out_n is %b, expected %b", $time, what, rst_out_n, expected);
      errors++;
    end
  endtask

  // Count rising edges from rst_in_n rising to the first edge after which rst_out_n is high
  task automatic release_and_count(input realtime offset, input string what);
    @(posedge clk);
    #(offset);
    rst_in_n = 1'b1;
    edges = 0;
    while (rst_out_n !== 1'b1 && edges < 5) begin
      @(posedge clk);
      edges++;
      #0.1;
    end
    if (edges != 2) begin
      $display("FAIL %0t: %s: released after %0d edges, expected 2", $time, what, edges);
      errors++;
    end else begin
      $display("ok   %s: released at the second edge", what);
    end
  endtask

  initial begin
    $display("reset_sync: assertion, release, short pulse, test mode");

    // Power-up reset held for a few cycles
    repeat (3) @(posedge clk);
    #1;
    check(1'b0, "held in reset");
    release_and_count(1.0, "release 1 ns after an edge");

    // Assert between edges, without a clock edge
    #2.3;
    rst_in_n = 1'b0;
    #0.01;
    check(1'b0, "asserted at once");
    release_and_count(4.9, "release just before an edge");

    // Short pulse between two edges
    @(posedge clk);
    #2;
    rst_in_n = 1'b0;
    #0.5;
    check(1'b0, "short pulse asserted");
    rst_in_n = 1'b1;
    edges = 0;
    while (rst_out_n !== 1'b1 && edges < 5) begin
      @(posedge clk);
      edges++;
      #0.1;
    end
    if (edges != 2) begin
      $display("FAIL %0t: short pulse released after %0d edges, expected 2", $time, edges);
      errors++;
    end else begin
      $display("ok   short pulse: held low until the second edge");
    end

    // Test mode follows the pin
    test_mode = 1'b1;
    #0.01;
    check(1'b1, "test mode high");
    rst_in_n = 1'b0;
    #0.01;
    check(1'b0, "test mode follows the pin low");
    rst_in_n = 1'b1;
    #0.01;
    check(1'b1, "test mode follows the pin high");
    test_mode = 1'b0;
    #0.01;
    check(1'b0, "synchronizer still held after a pulse in test mode");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
