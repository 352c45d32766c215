// Register ring node

module ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        core_reset_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_write,
  input  logic        ring_in_ack,
  input  logic [11:0] ring_in_addr,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_write,
  output logic        ring_out_ack,
  output logic [11:0] ring_out_addr,
  output logic [31:0] ring_out_data,
  output logic        req,
  output logic        req_write,
  output logic [5:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] rdata,
  input  logic        error
);

  localparam logic [3:0] NODE_WINDOW = 4'h3;
  localparam logic [31:0] NODE_ID = 32'h1550_0001;

  logic        core_held_n;
  logic        core_running;
  logic        ack_seen;
  logic        request;
  logic        forward;
  logic        aligned;
  logic        id_word;
  logic        local_reply;
  logic        local_error;
  logic [31:0] local_data;
  logic        take;
  logic        busy_q;
  logic        req_q;
  logic        done_q;
  logic        abort;
  logic        raise;
  logic        capture;
  logic        reply;
  logic        send;
  logic        held_clk;
  logic        held_write_q;
  logic [5:0]  held_word_q;
  logic        data_load;
  logic        data_clk;
  logic [31:0] held_data_q;
  logic        held_error_q;
  logic        out_load;
  logic        out_clk;
  logic        out_valid_q;
  logic        next_write;
  logic        next_ack;
  logic [11:0] next_addr;
  logic [31:0] next_data;

  // Capture the core reset
  // A core reset shorter than a ring cycle sets the capture stage at once, and the release
  // is synchronized, so every core reset is seen here for at least one ring cycle.
  reset_sync u_core_reset_capture (
    .clk       (clk),
    .rst_in_n  (core_reset_n),
    .test_mode (1'b0),
    .rst_out_n (core_held_n)
  );

  synchronizer u_core_running_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_held_n),
    .q     (core_running)
  );

  // Synchronize the acknowledge
  // The synchronizer is not reset, so that after a ring reset it shows the true level of ack.
  synchronizer u_ack_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_seen)
  );

  // Decode the incoming packet
  // Every control register is reset synchronously, so a packet offered in reset leaves no trace.
  assign request = ring_in_valid & ~ring_in_ack & (ring_in_addr[11:8] == NODE_WINDOW);
  assign forward = ring_in_valid & ~request;
  assign aligned = ring_in_addr[1:0] == 2'b00;
  assign id_word = ring_in_addr[7:2] == 6'h00;

  // Answer ID and failing accesses here
  assign local_reply = request & (~aligned | id_word | ~core_running);
  assign local_error = ~aligned | ~id_word;
  assign local_data = (aligned & id_word & ~ring_in_write) ? NODE_ID : '0;

  // Take a core-side request
  assign take = request & ~local_reply & ~busy_q;

  // Handshake steps
  // A request is raised only while core_held_n is high as well. core_held_n falls at once on a
  // core reset, and the core side can leave a short reset and arm itself before core_running
  // falls, so a request raised in that time would be performed after the reset.
  assign abort = busy_q & ~core_running;
  assign raise = busy_q & ~req_q & ~done_q & ~ack_seen & core_running & core_held_n;
  assign capture = req_q & ack_seen & core_running;
  assign reply = done_q & ~ack_seen & core_running;
  assign send = reply | abort;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
    end else if (take) begin
      busy_q <= 1'b1;
    end else if (send) begin
      busy_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 1'b0;
    end else if (raise) begin
      req_q <= 1'b1;
    end else if (capture || abort) begin
      req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else if (capture) begin
      done_q <= 1'b1;
    end else if (send) begin
      done_q <= 1'b0;
    end
  end

  // Hold the request
  clock_gate u_held_gate (
    .clk     (clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write_q <= ring_in_write;
    held_word_q <= ring_in_addr[7:2];
  end

  // Hold the write data, then the read data
  // The write data is not needed once ack has been seen, so the same register takes the read data.
  assign data_load = take | capture;

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (data_load),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    held_data_q <= capture ? rdata : ring_in_data;
    held_error_q <= capture ? error : 1'b0;
  end

  // Select the outgoing packet
  // The ring master keeps one packet outstanding, so a response of this node never meets
  // an incoming packet and no second packet is buffered.
  always_comb begin
    next_write = ring_in_write;
    next_ack = ring_in_ack;
    next_addr = ring_in_addr;
    next_data = ring_in_data;
    if (send) begin
      next_write = abort | held_error_q;
      next_ack = 1'b1;
      next_addr = {NODE_WINDOW, held_word_q, 2'b00};
      next_data = abort ? '0 : held_data_q;
    end else if (local_reply) begin
      next_write = local_error;
      next_ack = 1'b1;
      next_data = local_data;
    end
  end

  // Output register
  assign out_load = send | local_reply | forward;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= out_load;
    end
  end

  clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ring_out_write <= next_write;
    ring_out_ack <= next_ack;
    ring_out_addr <= next_addr;
    ring_out_data <= next_data;
  end

  // Outputs
  assign ring_out_valid = out_valid_q & rst_n;
  assign req = req_q;
  assign req_write = held_write_q;
  assign req_addr = held_word_q;
  assign req_wdata = held_data_q;

endmodule
