// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_qn;
  logic second_qn;

  // First stage, cleared by the reset pin
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (rst_in_n),
    .SETN   (1'b1),
    .QN     (first_qn)
  );

  // Second stage, set by the reset pin
  // The kit cell has only an inverted output, so this stage is set and its QN is the active-low reset.
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (first_qn),
    .RESETN (1'b1),
    .SETN   (rst_in_n),
    .QN     (second_qn)
  );

  // Bypass in test mode
  assign rst_out_n = test_mode ? rst_in_n : second_qn;

endmodule
