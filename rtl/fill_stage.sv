// Fill bus stage

module fill_stage (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [255:0] fill_in_data,
  input  logic [23:0]  fill_in_ctrl,
  output logic [255:0] fill_out_data,
  output logic [23:0]  fill_out_ctrl
);

  logic         beat;
  logic         data_clk;
  logic [255:0] data_q;
  logic [23:0]  ctrl_q;

  // Load data on valid beats only
  assign beat = fill_in_ctrl[0] & rst_n;

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (beat),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_q <= fill_in_data;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_q <= '0;
    end else begin
      ctrl_q <= fill_in_ctrl;
    end
  end

  // Outputs
  assign fill_out_data = data_q;
  assign fill_out_ctrl = ctrl_q & {24{rst_n}};

endmodule
