// Ring node and sensor control bench

`timescale 1ns/1ps

module tb_ring;

  localparam logic [31:0] NODE_ID = 32'h1550_0001;
  localparam int TIMEOUT_CYCLES = 40;

  // Clocks and resets
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_reset_n;
  logic        ring_reset_n;
  realtime     ring_half = 5.0;
  realtime     ring_phase = 0.0;

  // Ring ports
  logic        ring_in_valid = 1'b0;
  logic        ring_in_write = 1'b0;
  logic        ring_in_ack = 1'b0;
  logic [11:0] ring_in_addr = '0;
  logic [31:0] ring_in_data = '0;
  logic        ring_out_valid;
  logic        ring_out_write;
  logic        ring_out_ack;
  logic [11:0] ring_out_addr;
  logic [31:0] ring_out_data;

  // Crossing
  logic        req;
  logic        req_write;
  logic [5:0]  req_addr;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] rdata;
  logic        error;

  // Sensor side
  logic [9:0]  temp_code = '0;
  logic        temp_valid = 1'b0;
  logic [15:0] warn_count = '0;
  logic [7:0]  sensor_trim;
  logic        sensor_enable;
  logic        throttle_enable;

  int          errors = 0;
  int          seed = 1;
  int          seed_state;
  int          accesses = 0;
  int          in_flight = 0;
  logic        abandon = 1'b0;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (1'b0),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (1'b0),
    .rst_out_n (ring_reset_n)
  );

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .scan_en        (1'b0),
    .core_reset_n   (core_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_write  (ring_in_write),
    .ring_in_ack    (ring_in_ack),
    .ring_in_addr   (ring_in_addr),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_write (ring_out_write),
    .ring_out_ack   (ring_out_ack),
    .ring_out_addr  (ring_out_addr),
    .ring_out_data  (ring_out_data),
    .req            (req),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .ack            (ack),
    .rdata          (rdata),
    .error          (error)
  );

  sensor_control u_sensor_control (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .req             (req),
    .req_write       (req_write),
    .req_addr        (req_addr),
    .req_wdata       (req_wdata),
    .ack             (ack),
    .rdata           (rdata),
    .error           (error),
    .temp_code       (temp_code),
    .temp_valid      (temp_valid),
    .warn_count      (warn_count),
    .sensor_trim     (sensor_trim),
    .sensor_enable   (sensor_enable),
    .throttle_enable (throttle_enable)
  );

  // Core clock, 900 MHz unless a run asks for a slow one to test the handshake at another ratio
  realtime     core_high = 0.555;
  realtime     core_low = 0.556;

  always begin
    #(core_high) core_clk = 1'b1;
    #(core_low) core_clk = 1'b0;
  end

  // Ring clock, with a phase and period chosen by the seed
  initial begin
    #(ring_phase);
    forever begin
      #(ring_half) ring_clk = 1'b1;
      #(ring_half) ring_clk = 1'b0;
    end
  end

  // Ring edges since the core domain left reset, and the edge at which the last packet was sampled
  int          edges_since_core_release = 0;
  int          sampled_edge = 0;

  always @(posedge ring_clk) begin
    edges_since_core_release++;
  end

  always @(posedge core_reset_n) begin
    edges_since_core_release = 0;
  end

  always @(negedge core_reset_n) begin
    edges_since_core_release = -1000;
  end

  // Received packets
  logic        seen_valid;
  logic        seen_write;
  logic        seen_ack;
  logic [11:0] seen_addr;
  logic [31:0] seen_data;
  int          seen_count = 0;

  realtime     seen_time;

  always @(posedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      seen_time = $realtime;
      seen_write = ring_out_write;
      seen_ack = ring_out_ack;
      seen_addr = ring_out_addr;
      seen_data = ring_out_data;
      seen_count++;
      in_flight--;
      if (in_flight < 0) begin
        $display("FAIL %0t: packet %h out with none in flight", $time, ring_out_addr);
        errors++;
        in_flight = 0;
      end
    end
  end

  // Reference registers
  logic [1:0]  model_control = 2'b11;
  logic [7:0]  model_trim = 8'h80;
  logic [16:0] model_temp = '0;

  function automatic void model_reset();
    model_control = 2'b11;
    model_trim = 8'h80;
    model_temp = '0;
  endfunction

  // Send one packet and wait for the packet that comes back
  task automatic transfer(input logic write, input logic ack_bit, input logic [11:0] addr, input logic [31:0] data,
                          output logic got, output logic got_write, output logic got_ack,
                          output logic [11:0] got_addr, output logic [31:0] got_data, output int cycles);
    int count_before;
    @(negedge ring_clk);
    if (in_flight != 0) begin
      $display("FAIL %0t: master sends while a packet is in flight", $time);
      errors++;
    end
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = ack_bit;
    ring_in_addr = addr;
    ring_in_data = data;
    in_flight = 1;
    count_before = seen_count;
    @(posedge ring_clk);
    #0.01;
    sampled_edge = edges_since_core_release;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'($urandom);
    ring_in_ack = 1'($urandom);
    ring_in_addr = 12'($urandom);
    ring_in_data = $urandom;
    cycles = 0;
    while (seen_count == count_before && cycles < TIMEOUT_CYCLES && !abandon) begin
      @(negedge ring_clk);
      cycles++;
    end
    got = seen_count != count_before;
    got_write = seen_write;
    got_ack = seen_ack;
    got_addr = seen_addr;
    got_data = seen_data;
    if (!got) begin
      in_flight = 0;
    end
  endtask

  // Access a register of this node and check the response against the model
  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    logic got;
    logic got_write;
    logic got_ack;
    logic [11:0] got_addr;
    logic [31:0] got_data;
    logic [31:0] expected_data;
    logic expected_error;
    int cycles;
    expected_error = 1'b0;
    expected_data = '0;
    if (addr[1:0] != 2'b00) begin
      expected_error = 1'b1;
    end else begin
      case (addr[7:2])
        6'h00: expected_data = write ? '0 : NODE_ID;
        6'h01: expected_data = write ? '0 : 32'(model_control);
        6'h02: expected_data = write ? '0 : 32'(model_trim);
        6'h03: expected_data = write ? '0 : 32'(model_temp);
        6'h04: expected_data = write ? '0 : 32'(warn_count);
        default: expected_error = 1'b1;
      endcase
    end
    transfer(write, 1'b0, addr, data, got, got_write, got_ack, got_addr, got_data, cycles);
    accesses++;
    if (!got) begin
      $display("FAIL %0t: no response to %s %h", $time, write ? "write" : "read", addr);
      errors++;
    end else if (got_ack !== 1'b1 || got_addr !== addr || got_write !== expected_error
                 || got_data !== (expected_error ? 32'h0 : expected_data)) begin
      $display("FAIL %0t: %s %h answered ack %b error %b addr %h data %h, expected error %b data %h", $time,
               write ? "write" : "read", addr, got_ack, got_write, got_addr, got_data, expected_error, expected_data);
      errors++;
    end
    if (write && !expected_error) begin
      case (addr[7:2])
        6'h01: model_control = data[1:0];
        6'h02: model_trim = data[7:0];
        default: ;
      endcase
    end
  endtask

  // Forward a packet that is not for this node
  task automatic pass_through(input logic write, input logic ack_bit, input logic [11:0] addr, input logic [31:0] data);
    logic got;
    logic got_write;
    logic got_ack;
    logic [11:0] got_addr;
    logic [31:0] got_data;
    int cycles;
    transfer(write, ack_bit, addr, data, got, got_write, got_ack, got_addr, got_data, cycles);
    if (!got || cycles != 1 || got_write !== write || got_ack !== ack_bit || got_addr !== addr || got_data !== data) begin
      $display("FAIL %0t: packet %b %b %h %h not forwarded in one cycle (got %b after %0d)", $time,
               write, ack_bit, addr, data, got, cycles);
      errors++;
    end
  endtask

  // Check the sensor outputs against the model
  task automatic check_outputs(input string where);
    if (sensor_trim !== model_trim || sensor_enable !== model_control[1] || throttle_enable !== model_control[0]) begin
      $display("FAIL %0t: %s: trim %h enable %b throttle %b, expected %h %b %b", $time, where,
               sensor_trim, sensor_enable, throttle_enable, model_trim, model_control[1], model_control[0]);
      errors++;
    end
  endtask

  // Send a temperature code from the sensor side
  task automatic temperature(input logic [9:0] code);
    @(negedge core_clk);
    temp_code = code;
    temp_valid = 1'b1;
    @(negedge core_clk);
    temp_valid = 1'b0;
    temp_code = 10'($urandom);
    model_temp = {1'b1, 6'b0, code};
  endtask

  // Release both resets after a few cycles of each clock
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #0.3 core_rst_n = 1'b1;
    #2.1 ring_rst_n = 1'b1;
    model_reset();
    repeat (3) @(posedge ring_clk);
  endtask

  // Handshake phase names for coverage
  function automatic int ring_phase_now();
    if (!u_ring_node.busy_q) return 0;
    if (!u_ring_node.req_q && !u_ring_node.done_q) return 1;
    if (u_ring_node.req_q && !ack) return 2;
    if (u_ring_node.req_q && ack) return 3;
    return 4;
  endfunction

  int core_phase_hits [5];
  int ring_phase_hits [5];

  // Directed register accesses
  task automatic registers();
    $display("registers: ID, CONTROL, TRIM, TEMP, WARN_COUNT, errors");
    access(1'b0, 12'h300, 32'h0);
    access(1'b1, 12'h300, 32'hFFFF_FFFF);
    access(1'b0, 12'h300, 32'h0);
    access(1'b0, 12'h304, 32'h0);
    access(1'b0, 12'h308, 32'h0);
    access(1'b0, 12'h30C, 32'h0);
    access(1'b0, 12'h310, 32'h0);
    check_outputs("after reset");
    access(1'b1, 12'h304, 32'h0);
    access(1'b0, 12'h304, 32'h0);
    check_outputs("control 0");
    access(1'b1, 12'h304, 32'hFFFF_FFFE);
    access(1'b0, 12'h304, 32'h0);
    check_outputs("control 2");
    access(1'b1, 12'h308, 32'h1234_565A);
    access(1'b0, 12'h308, 32'h0);
    check_outputs("trim 5a");
    temperature(10'h2AB);
    access(1'b0, 12'h30C, 32'h0);
    access(1'b1, 12'h30C, 32'hFFFF_FFFF);
    access(1'b0, 12'h30C, 32'h0);
    warn_count = 16'hBEEF;
    access(1'b0, 12'h310, 32'h0);
    access(1'b1, 12'h310, 32'h0);
    access(1'b0, 12'h310, 32'h0);
    access(1'b0, 12'h314, 32'h0);
    access(1'b1, 12'h3FC, 32'h0);
    access(1'b0, 12'h301, 32'h0);
    access(1'b1, 12'h306, 32'h1);
    access(1'b1, 12'h304, 32'h3);
    check_outputs("control 3");
  endtask

  // Packets for other nodes, and responses from them
  task automatic forwarding();
    $display("forwarding: other windows and responses");
    pass_through(1'b0, 1'b0, 12'h200, 32'hDEAD_BEEF);
    pass_through(1'b1, 1'b0, 12'h4FC, 32'h0123_4567);
    pass_through(1'b0, 1'b1, 12'h304, 32'h89AB_CDEF);
    pass_through(1'b1, 1'b1, 12'h300, 32'h5555_AAAA);
    pass_through(1'b0, 1'b0, 12'h0F0, 32'h0);
  endtask

  // Random mix of accesses and forwarded packets
  task automatic random_traffic(input int count);
    logic [11:0] addr;
    $display("random traffic: %0d packets", count);
    for (int i = 0; i < count; i++) begin
      case ($urandom_range(0, 9))
        0, 1: pass_through(1'($urandom), 1'($urandom), {4'($urandom_range(4, 15)), 8'($urandom)}, $urandom);
        2: pass_through(1'($urandom), 1'b1, {4'h3, 8'($urandom)}, $urandom);
        3: temperature(10'($urandom));
        4: begin
          warn_count = 16'($urandom);
          access(1'b0, 12'h310, 32'h0);
        end
        default: begin
          addr = {4'h3, 2'b00, 4'($urandom_range(0, 5)), 2'b00};
          if ($urandom_range(0, 15) == 0) begin
            addr = {4'h3, 8'($urandom)};
          end
          access(1'($urandom), addr, $urandom);
        end
      endcase
      check_outputs("random traffic");
    end
  endtask

  // Core reset alone in mid-access; short pulses fall between ring edges
  task automatic core_reset_trials(input int count);
    logic got;
    logic got_write;
    logic got_ack;
    logic [11:0] got_addr;
    logic [31:0] got_data;
    int cycles;
    logic write;
    logic [7:0] old_trim;
    logic [7:0] value;
    realtime delay;
    realtime width;
    realtime sent;
    realtime fall;
    int failed_count;
    int passed_count;
    realtime latest_success;
    latest_success = 0.0;
    failed_count = 0;
    passed_count = 0;
    $display("core reset alone in mid-access: %0d trials", count);
    for (int i = 0; i < count; i++) begin
      old_trim = 8'($urandom_range(1, 127));
      access(1'b1, 12'h308, 32'(old_trim));
      write = 1'($urandom);
      value = 8'($urandom_range(129, 255));
      delay = $urandom_range(0, 70000) / 1000.0;
      width = ($urandom_range(0, 1) == 0) ? $urandom_range(50, 3000) / 1000.0 : $urandom_range(3000, 60000) / 1000.0;
      fork
        begin
          @(negedge ring_clk);
          sent = $realtime + ring_half * 2;
          transfer(write, 1'b0, 12'h308, 32'(value), got, got_write, got_ack, got_addr, got_data, cycles);
        end
        begin
          @(negedge ring_clk);
          #(ring_half * 2 + delay);
          fall = $realtime;
          core_phase_hits[ring_phase_now()]++;
          core_rst_n = 1'b0;
          #(width);
          core_rst_n = 1'b1;
        end
      join
      wait (core_reset_n === 1'b1);
      repeat (8) @(posedge ring_clk);
      model_reset();
      if (!got) begin
        $display("FAIL %0t: no response after a core reset", $time);
        errors++;
      end else if (got_write === 1'b1) begin
        failed_count++;
        if (got_data !== 32'h0 || got_ack !== 1'b1 || got_addr !== 12'h308) begin
          $display("FAIL %0t: error response with data %h", $time, got_data);
          errors++;
        end
      end else begin
        passed_count++;
        if (seen_time - fall > latest_success) begin
          latest_success = seen_time - fall;
        end
        if (fall < sent + ring_half - 0.1) begin
          $display("FAIL %0t: access sent during a core reset succeeded", $time);
          errors++;
        end
        if (got_data !== (write ? 32'h0 : 32'(old_trim))) begin
          $display("FAIL %0t: successful %s during a core reset gave data %h, trim was %h", $time,
                   write ? "write" : "read", got_data, old_trim);
          errors++;
        end
      end
      check_outputs("after a core reset");
      access(1'b0, 12'h308, 32'h0);
      access(1'b0, 12'h304, 32'h0);
    end
    $display("  %0d failed, %0d succeeded; the latest core reset before a success fell %.1f ns before its response",
             failed_count, passed_count, latest_success);
  endtask

  // Accesses during a long core reset: ring keeps running, core side fails
  task automatic during_core_reset();
    logic got;
    logic got_write;
    logic got_ack;
    logic [11:0] got_addr;
    logic [31:0] got_data;
    int cycles;
    int first_success;
    int last_failure;
    $display("accesses during and after a long core reset");
    first_success = 1000;
    last_failure = -1;
    for (int start = 0; start < 3; start++) begin
      core_rst_n = 1'b0;
      repeat (6) @(posedge ring_clk);
      access(1'b0, 12'h300, 32'h0);
      pass_through(1'b0, 1'b0, 12'h200, 32'h1111_2222);
      for (int offset = 4; offset <= 16; offset += 4) begin
        transfer(offset[2], 1'b0, 12'h300 + 12'(offset), 32'h77, got, got_write, got_ack, got_addr, got_data, cycles);
        if (!got || got_write !== 1'b1 || got_data !== 32'h0) begin
          $display("FAIL %0t: access to %h during a core reset did not fail", $time, 12'h300 + 12'(offset));
          errors++;
        end
      end
      model_reset();
      check_outputs("in core reset");

      // Access in the first ring cycles after the core reset ends, from three starting edges
      @(negedge core_clk);
      core_rst_n = 1'b1;
      repeat (start) @(negedge ring_clk);
      for (int k = 0; k < 8; k++) begin
        transfer(1'b0, 1'b0, 12'h304, 32'h0, got, got_write, got_ack, got_addr, got_data, cycles);
        if (!got || (got_write !== 1'b1 && got_data !== 32'h3)) begin
          $display("FAIL %0t: access %0d after a core reset: got %b error %b data %h", $time, k, got, got_write, got_data);
          errors++;
        end
        if (got_write === 1'b0 && sampled_edge < first_success) begin
          first_success = sampled_edge;
        end
        if (got_write === 1'b1 && sampled_edge > last_failure) begin
          last_failure = sampled_edge;
        end
      end
    end
    $display("  after core_reset_n rose: last failure sampled at ring edge %0d, first success at %0d",
             last_failure, first_success);
    if (last_failure > 4 || first_success < 5 || first_success > 7) begin
      $display("FAIL %0t: core side available from edge %0d, expected edge 5", $time, first_success);
      errors++;
    end
  endtask

  // Ring reset alone in mid-access
  task automatic ring_reset_trials(input int count);
    logic got;
    logic got_write;
    logic got_ack;
    logic [11:0] got_addr;
    logic [31:0] got_data;
    logic read_write;
    logic read_ack;
    logic [11:0] read_addr;
    logic [31:0] read_data;
    int cycles;
    logic [7:0] old_trim;
    logic [7:0] value;
    logic [7:0] settled;
    realtime delay;
    realtime width;
    int lost;
    int landed;
    lost = 0;
    landed = 0;
    $display("ring reset alone in mid-access, then a read at once: %0d trials", count);
    for (int i = 0; i < count; i++) begin
      old_trim = 8'($urandom_range(0, 127));
      access(1'b1, 12'h308, 32'(old_trim));
      value = 8'($urandom_range(128, 255));
      delay = $urandom_range(0, 80000) / 1000.0;
      width = ($urandom_range(0, 1) == 0) ? $urandom_range(50, 3000) / 1000.0 : $urandom_range(3000, 40000) / 1000.0;
      fork
        begin
          transfer(1'b1, 1'b0, 12'h308, 32'(value), got, got_write, got_ack, got_addr, got_data, cycles);
        end
        begin
          @(negedge ring_clk);
          #(ring_half * 2 + delay);
          ring_phase_hits[ring_phase_now()]++;
          ring_rst_n = 1'b0;
          #0.01;
          if (ring_out_valid !== 1'b0) begin
            $display("FAIL %0t: ring_out_valid high in ring reset", $time);
            errors++;
          end
          #(width);
          ring_rst_n = 1'b1;
          wait (ring_reset_n === 1'b1);
          abandon = 1'b1;
        end
      join
      abandon = 1'b0;
      if (got) begin
        landed++;
        if (got_write !== 1'b0) begin
          $display("FAIL %0t: response before the ring reset reports an error", $time);
          errors++;
        end
      end else begin
        lost++;
      end
      in_flight = 0;

      // Read at once; the core side may still be finishing the write, and the read must see its outcome
      transfer(1'b0, 1'b0, 12'h308, 32'h0, got, read_write, read_ack, read_addr, read_data, cycles);
      repeat (4) @(posedge ring_clk);
      repeat (6) @(posedge core_clk);
      settled = sensor_trim;
      if (settled !== old_trim && settled !== value) begin
        $display("FAIL %0t: trim %h after a ring reset, expected %h or %h", $time, settled, old_trim, value);
        errors++;
      end
      if (!got || read_write !== 1'b0 || read_data !== 32'(settled)) begin
        $display("FAIL %0t: read after a ring reset answered %b %b %h, trim is %h", $time, got, read_write, read_data, settled);
        errors++;
      end
      model_trim = settled;
      access(1'b0, 12'h308, 32'h0);
    end
    $display("  %0d responses lost to the reset, %0d before it", lost, landed);
  endtask

  // Access in the first cycle after a ring reset ends
  task automatic first_after_ring_reset();
    int count_in_reset;
    $display("packets in a ring reset, and an access in the first cycle after it");
    for (int i = 0; i < 4; i++) begin
      @(negedge ring_clk);
      ring_rst_n = 1'b0;

      // Offer a packet in reset, which must be ignored
      count_in_reset = seen_count;
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_write = 1'b0;
      ring_in_ack = i[0];
      ring_in_addr = (i < 2) ? 12'h300 : 12'h200;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      @(negedge ring_clk);
      if (seen_count != count_in_reset) begin
        $display("FAIL %0t: packet offered in ring reset came out", $time);
        errors++;
      end
      ring_rst_n = 1'b1;
      // The first cycle that accepts a packet begins at the second rising edge after release
      @(posedge ring_clk);
      @(posedge ring_clk);
      #0.1;
      if (ring_reset_n !== 1'b1) begin
        $display("FAIL %0t: ring domain still in reset at the second edge", $time);
        errors++;
      end
      ring_in_valid = 1'b1;
      ring_in_write = 1'b0;
      ring_in_ack = 1'b0;
      ring_in_addr = (i % 2) ? 12'h304 : 12'h300;
      ring_in_data = '0;
      in_flight = 1;
      @(posedge ring_clk);
      #0.1;
      ring_in_valid = 1'b0;
      wait (in_flight == 0);
      if (seen_write !== 1'b0 || seen_data !== ((i % 2) ? 32'(model_control) : NODE_ID)) begin
        $display("FAIL %0t: first access after the ring reset answered %b %h", $time, seen_write, seen_data);
        errors++;
      end
    end
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int ring_ps;
    int core_ps;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Seed from a copy, since some simulators write the argument back
    seed_state = seed;
    void'($urandom(seed_state));
    ring_ps = 10000 + ((seed % 4) - 1) * 23;
    ring_half = ring_ps / 2000.0;
    ring_phase = $urandom_range(0, 9999) / 1000.0;
    if ($value$plusargs("core_ps=%d", core_ps)) begin
      core_high = core_ps / 2000.0;
      core_low = core_ps / 2000.0;
    end
    $display("ring_node and sensor_control: seed %0d, ring period %0d ps, phase %.3f ns, core period %.3f ns",
             seed, ring_ps, ring_phase, core_high + core_low);

    power_up();
    registers();
    forwarding();
    random_traffic(300);
    core_reset_trials(200);
    during_core_reset();
    ring_reset_trials(200);
    first_after_ring_reset();
    random_traffic(100);

    $display("core reset phases hit (idle, held, request, acknowledged, done): %0d %0d %0d %0d %0d",
             core_phase_hits[0], core_phase_hits[1], core_phase_hits[2], core_phase_hits[3], core_phase_hits[4]);
    $display("ring reset phases hit (idle, held, request, acknowledged, done): %0d %0d %0d %0d %0d",
             ring_phase_hits[0], ring_phase_hits[1], ring_phase_hits[2], ring_phase_hits[3], ring_phase_hits[4]);
    $display("%0d accesses", accesses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
