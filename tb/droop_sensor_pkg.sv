// Droop sensor stimulus

package droop_sensor_pkg;

  // Set by the bench
  bit          droop_request = 1'b0;
  logic [9:0]  temperature = 10'd400;
  int unsigned temp_period = 64;

  // Copied by the model on every clock
  logic [7:0]  trim_applied;
  logic        enable_applied;

endpackage
