// Droop and thermal sensor, black box

(* blackbox *)
module droop_sensor (
  input  logic       clk,
  output logic       droop_warn,
  output logic [9:0] temp_code,
  output logic       temp_valid,
  input  logic [7:0] trim,
  input  logic       enable
);
endmodule
