// Droop throttle

module throttle (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        droop_warn,
  input  logic        enable,
  output logic [5:0]  allow,
  output logic [15:0] warn_count
);

  localparam int HOLD_CYCLES = 8;
  localparam int HOLD_BITS = $clog2(HOLD_CYCLES + 1);

  logic [2:0]           pair_q;
  logic [HOLD_BITS-1:0] hold_q;
  logic                 warning;
  logic                 limit;
  logic                 warn_q;

  // Rotate the pair pointer every cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_q <= 3'b001;
    end else begin
      pair_q <= {pair_q[1:0], pair_q[2]};
    end
  end

  // Restart the hold on every enabled warning
  assign warning = droop_warn & enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else if (warning) begin
      hold_q <= HOLD_BITS'(HOLD_CYCLES);
    end else if (hold_q != '0) begin
      hold_q <= hold_q - 1'b1;
    end
  end

  // Limit grants to the current pair
  // The warning arrives late in the cycle, so it passes through the last gates of allow only.
  assign limit = enable & (droop_warn | (hold_q != '0));

  for (genvar b = 0; b < 6; b++) begin : g_allow
    assign allow[b] = ~limit | pair_q[b / 2];
  end

  // Count rising edges of the warning
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warn_q <= 1'b0;
    end else begin
      warn_q <= droop_warn;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warn_count <= '0;
    end else if (droop_warn && !warn_q) begin
      warn_count <= warn_count + 1'b1;
    end
  end

endmodule
