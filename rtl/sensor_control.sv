// Sensor control registers

module sensor_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_reset_n,
  input  logic        req,
  input  logic        req_write,
  input  logic [5:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rdata,
  output logic        error,
  input  logic [9:0]  temp_code,
  input  logic        temp_valid,
  input  logic [15:0] warn_count,
  output logic [7:0]  sensor_trim,
  output logic        sensor_enable,
  output logic        throttle_enable
);

  localparam logic [5:0] WORD_CONTROL = 6'h01;
  localparam logic [5:0] WORD_TRIM = 6'h02;
  localparam logic [5:0] WORD_TEMP = 6'h03;
  localparam logic [5:0] WORD_WARN_COUNT = 6'h04;

  logic        req_seen;
  logic        ring_held_n;
  logic        armed_q;
  logic        ack_q;
  logic        access;
  logic [31:0] read_value;
  logic        unmapped;
  logic [1:0]  control_q;
  logic [7:0]  trim_q;
  logic [9:0]  temp_q;
  logic        temp_seen_q;

  // Capture the ring reset
  // The core side stops at once when the ring resets and resumes only after
  // u_req_sync has refilled, so that a slow core_clk never performs the old
  // request with the held registers of a new one.
  reset_sync u_ring_reset_capture (
    .clk       (clk),
    .rst_in_n  (ring_reset_n),
    .test_mode (1'b0),
    .rst_out_n (ring_held_n)
  );

  // Synchronize the request
  // The synchronizer is not reset, so that after a reset it shows the true level of req.
  synchronizer u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_seen)
  );

  // Arm once the request has been seen low after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
    end else if (!req_seen) begin
      armed_q <= 1'b1;
    end
  end

  // Perform each request once
  assign access = armed_q & req_seen & ~ack_q & ring_held_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!req_seen) begin
      ack_q <= 1'b0;
    end
  end

  // Select the read value
  always_comb begin
    read_value = '0;
    unmapped = 1'b0;
    case (req_addr)
      WORD_CONTROL: begin
        read_value[1:0] = control_q;
      end
      WORD_TRIM: begin
        read_value[7:0] = trim_q;
      end
      WORD_TEMP: begin
        read_value[9:0] = temp_q;
        read_value[16] = temp_seen_q;
      end
      WORD_WARN_COUNT: begin
        read_value[15:0] = warn_count;
      end
      default: begin
        unmapped = 1'b1;
      end
    endcase
  end

  // Load the response, which reset leaves alone
  always_ff @(posedge clk) begin
    if (access) begin
      rdata <= req_write ? '0 : read_value;
      error <= unmapped;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      control_q <= 2'b11;
    end else if (access && req_write && req_addr == WORD_CONTROL) begin
      control_q <= req_wdata[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trim_q <= 8'h80;
    end else if (access && req_write && req_addr == WORD_TRIM) begin
      trim_q <= req_wdata[7:0];
    end
  end

  // Capture the temperature code
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      temp_q <= '0;
      temp_seen_q <= 1'b0;
    end else if (temp_valid) begin
      temp_q <= temp_code;
      temp_seen_q <= 1'b1;
    end
  end

  // Outputs
  assign ack = ack_q;
  assign sensor_trim = trim_q;
  assign sensor_enable = control_q[1];
  assign throttle_enable = control_q[0];

endmodule
