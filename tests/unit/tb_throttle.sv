// Throttle bench

`timescale 1ns/1ps

module tb_throttle;

  localparam int HOLD_CYCLES = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        droop_warn = 1'b0;
  logic        enable = 1'b1;
  logic [5:0]  allow;
  logic [15:0] warn_count;
  int          errors = 0;
  int          seed = 1;
  int          seed_state;
  int          limited_cycles = 0;
  int          cycles = 0;

  // Reference state
  int          pair = 0;
  int          hold = 0;
  logic        warn_before = 1'b0;
  logic [15:0] count = '0;

  throttle dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .droop_warn (droop_warn),
    .enable     (enable),
    .allow      (allow),
    .warn_count (warn_count)
  );

  always begin
    #0.555 clk = 1'b1;
    #0.556 clk = 1'b0;
  end

  function automatic logic [5:0] expected_allow();
    logic limit;
    limit = enable && (droop_warn || hold != 0);
    if (!limit) begin
      return 6'b111111;
    end
    return 6'b000011 << (2 * pair);
  endfunction

  // Check allow late in the cycle, then step the reference at the edge
  always @(posedge clk) begin
    if (rst_n) begin
      if (allow !== expected_allow()) begin
        $display("FAIL %0t: allow %b, expected %b (pair %0d, hold %0d)", $time, allow, expected_allow(), pair, hold);
        errors++;
      end
      if (warn_count !== count) begin
        $display("FAIL %0t: warn_count %0d, expected %0d", $time, warn_count, count);
        errors++;
      end
      limited_cycles += (allow != 6'b111111);
      cycles++;
      if (droop_warn && enable) begin
        hold = HOLD_CYCLES;
      end else if (hold != 0) begin
        hold--;
      end
      if (droop_warn && !warn_before) begin
        count++;
      end
      warn_before = droop_warn;
      pair = (pair + 1) % 3;
    end else begin
      hold = 0;
      pair = 0;
      warn_before = 1'b0;
      count = '0;
    end
  end

  // Drive the warning 150 ps after the edge, as the sensor does
  task automatic warn_for(input int high, input int low);
    repeat (high) begin
      @(posedge clk);
      #0.15 droop_warn = 1'b1;
    end
    repeat (low) begin
      @(posedge clk);
      #0.15 droop_warn = 1'b0;
    end
  endtask

  // Count the limited cycles that follow a one-cycle warning
  task automatic check_hold_length();
    int limited;
    limited = 0;
    warn_for(1, 0);
    repeat (20) begin
      @(negedge clk);
      limited += (allow != 6'b111111);
      @(posedge clk);
      #0.15 droop_warn = 1'b0;
    end
    if (limited != HOLD_CYCLES + 1) begin
      $display("FAIL %0t: a one-cycle warning limited %0d cycles, expected %0d", $time, limited, HOLD_CYCLES + 1);
      errors++;
    end else begin
      $display("ok   one-cycle warning limits %0d cycles", limited);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Seed from a copy, since some simulators write the argument back
    seed_state = seed;
    void'($urandom(seed_state));
    $display("throttle: seed %0d", seed);
    repeat (3) @(posedge clk);
    #0.3 rst_n = 1'b1;

    // Hold length after a single warning
    $display("hold after a single warning");
    repeat (5) @(posedge clk);
    check_hold_length();

    // A new warning restarts the hold
    $display("warning during the hold");
    warn_for(2, 4);
    warn_for(1, 12);

    // Disabled: nothing limited, rising edges still counted
    $display("disabled");
    @(posedge clk);
    #0.2 enable = 1'b0;
    warn_for(3, 3);
    warn_for(1, 2);
    @(posedge clk);
    #0.2 enable = 1'b1;
    warn_for(2, 3);
    @(posedge clk);
    #0.2 enable = 1'b0;
    warn_for(0, 4);
    @(posedge clk);
    #0.2 enable = 1'b1;
    warn_for(0, 12);

    // Reset in the middle of a hold, and a warning in the first cycle after it
    $display("reset during a hold");
    warn_for(3, 2);
    #0.2 rst_n = 1'b0;
    warn_for(1, 3);
    @(posedge clk);
    #0.1 rst_n = 1'b1;
    #0.05 droop_warn = 1'b1;
    warn_for(0, 12);

    // Random warnings
    $display("random warnings");
    repeat (3000) begin
      @(posedge clk);
      #0.15;
      droop_warn = ($urandom_range(0, 9) < 3) ? ~droop_warn : droop_warn;
      if ($urandom_range(0, 99) == 0) begin
        enable = ~enable;
      end
    end
    enable = 1'b1;

    // Wrap the counter
    if (seed == 1) begin
      $display("counter wrap");
      repeat (65536) warn_for(1, 1);
      warn_for(0, 12);
    end

    $display("%0d of %0d cycles limited, %0d warnings counted", limited_cycles, cycles, warn_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
