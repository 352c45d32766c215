// Fill stage bench

`timescale 1ns/1ps

module tb_fill_stage;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [255:0] fill_in_data = '0;
  logic [23:0]  fill_in_ctrl = '0;
  logic [255:0] fill_out_data;
  logic [23:0]  fill_out_ctrl;
  logic [255:0] expected_data;
  logic [23:0]  expected_ctrl = '0;
  logic         data_known = 1'b0;
  int           errors = 0;
  int           beats = 0;
  int           seed = 1;
  int           seed_state;

  fill_stage dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .fill_in_data  (fill_in_data),
    .fill_in_ctrl  (fill_in_ctrl),
    .fill_out_data (fill_out_data),
    .fill_out_ctrl (fill_out_ctrl)
  );

  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  function automatic logic [255:0] random_data();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom;
    end
    return value;
  endfunction

  // Compare the outputs after every edge
  always @(posedge clk) begin
    #0.1;
    if (fill_out_ctrl !== expected_ctrl) begin
      $display("FAIL %0t: fill_out_ctrl %h, expected %h", $time, fill_out_ctrl, expected_ctrl);
      errors++;
    end
    if (data_known && fill_out_data !== expected_data) begin
      $display("FAIL %0t: fill_out_data is not the last beat loaded", $time);
      errors++;
    end
  end

  // Model the stage at one edge, then drive the next beat
  task automatic drive_cycle(input logic valid);
    @(posedge clk);
    expected_ctrl = rst_n ? fill_in_ctrl : '0;
    if ((rst_n && fill_in_ctrl[0]) || scan_en) begin
      expected_data = fill_in_data;
      data_known = 1'b1;
      beats += fill_in_ctrl[0] && rst_n;
    end
    #0.3;
    fill_in_data = random_data();
    fill_in_ctrl = 24'($urandom);
    fill_in_ctrl[0] = valid;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Seed from a copy, since some simulators write the argument back
    seed_state = seed;
    void'($urandom(seed_state));
    $display("fill_stage: seed %0d", seed);

    // Offer valid beats during reset, which must be ignored
    $display("beats during reset");
    repeat (4) drive_cycle(1'b1);
    #0.2;
    rst_n = 1'b1;

    // Run random traffic
    $display("random beats");
    repeat (400) drive_cycle($urandom_range(0, 2) == 0);

    // Assert reset in mid-traffic
    $display("reset in mid-traffic");
    #0.2;
    rst_n = 1'b0;
    expected_ctrl = '0;
    #0.05;
    if (fill_out_ctrl !== '0) begin
      $display("FAIL %0t: fill_out_ctrl not forced low when reset asserts", $time);
      errors++;
    end
    repeat (5) drive_cycle(1'b1);
    rst_n = 1'b1;

    // Offer a beat in the first cycle after reset
    $display("beat in the first cycle after reset");
    drive_cycle(1'b1);
    repeat (50) drive_cycle($urandom_range(0, 1) == 0);

    // Open the data clock with scan enable
    $display("scan enable loads every cycle");
    scan_en = 1'b1;
    repeat (20) drive_cycle($urandom_range(0, 1) == 0);
    scan_en = 1'b0;
    repeat (20) drive_cycle($urandom_range(0, 1) == 0);

    $display("%0d valid beats", beats);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
