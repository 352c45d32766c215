// Droop sensor model bench

`timescale 1ns/1ps

module tb_droop_sensor;

  import droop_sensor_pkg::*;

  logic       clk = 1'b0;
  logic       droop_warn;
  logic [9:0] temp_code;
  logic       temp_valid;
  logic [7:0] trim = 8'h80;
  logic       enable = 1'b0;
  int         errors = 0;
  int         last_valid = -1;
  int         cycle = 0;
  logic       request_before = 1'b0;
  logic       enable_before = 1'b0;

  droop_sensor dut (
    .clk        (clk),
    .droop_warn (droop_warn),
    .temp_code  (temp_code),
    .temp_valid (temp_valid),
    .trim       (trim),
    .enable     (enable)
  );

  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  // Check the registered outputs after every edge
  always @(posedge clk) begin
    request_before <= droop_request;
    enable_before <= enable;
    cycle++;
    #0.2;
    if (droop_warn !== (request_before & enable_before)) begin
      $display("FAIL %0t: droop_warn %b", $time, droop_warn);
      errors++;
    end
    if (temp_valid === 1'b1) begin
      if (temp_code !== temperature) begin
        $display("FAIL %0t: temp_code %0d, expected %0d", $time, temp_code, temperature);
        errors++;
      end
      if (last_valid >= 0 && cycle - last_valid != int'(temp_period)) begin
        $display("FAIL %0t: temp_valid after %0d cycles, expected %0d", $time, cycle - last_valid, temp_period);
        errors++;
      end
      last_valid = cycle;
    end
    if (trim_applied !== trim || enable_applied !== enable_before) begin
      $display("FAIL %0t: trim or enable not shown to the bench", $time);
      errors++;
    end
  end

  initial begin
    $display("droop_sensor model: warning, temperature period, trim");
    temp_period = 16;
    repeat (4) @(posedge clk);
    #0.3 enable = 1'b1;
    repeat (40) begin
      @(posedge clk);
      #0.3;
      droop_request = $urandom_range(0, 1);
      trim = 8'($urandom);
    end
    temperature = 10'd612;
    repeat (40) @(posedge clk);
    if (last_valid < 0) begin
      $display("FAIL: no temperature code seen");
      errors++;
    end
    #0.3 enable = 1'b0;
    last_valid = -1;
    repeat (40) @(posedge clk);
    if (last_valid >= 0) begin
      $display("FAIL: temperature code while disabled");
      errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
