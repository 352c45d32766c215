// Droop sensor model

module droop_sensor (
  input  logic       clk,
  output logic       droop_warn,
  output logic [9:0] temp_code,
  output logic       temp_valid,
  input  logic [7:0] trim,
  input  logic       enable
);

  import droop_sensor_pkg::*;

  int unsigned cycle_count = 0;

  // Register the warning level
  always_ff @(posedge clk) begin
    droop_warn <= enable & droop_request;
  end

  // Send a temperature code every temp_period cycles
  always_ff @(posedge clk) begin
    if (!enable) begin
      cycle_count <= 0;
      temp_valid <= 1'b0;
    end else if (cycle_count + 1 >= temp_period) begin
      cycle_count <= 0;
      temp_valid <= 1'b1;
      temp_code <= temperature;
    end else begin
      cycle_count <= cycle_count + 1;
      temp_valid <= 1'b0;
    end
  end

  // Show the inputs to the bench
  always_ff @(posedge clk) begin
    trim_applied <= trim;
    enable_applied <= enable;
  end

endmodule
