// Ring node and sensor control bench

`timescale 1ns/1ps

module tb_ring;

  localparam logic [31:0] NODE_ID = 32'h1550_0001;

  // Clocks and resets
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        core_reset_n;
  logic        ring_reset_n;
  realtime     ring_half = 5.0;
  realtime     ring_phase = 0.0;
  realtime     core_high = 0.555;
  realtime     core_low = 0.556;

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
  logic        send_at_once = 1'b0;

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
    .ring_reset_n    (ring_reset_n),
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

  // Core clock, 900 MHz unless a run sets another period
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

  // Response bounds
  function automatic realtime core_bound();
    return 20 * ring_half + 8 * (core_high + core_low);
  endfunction

  // A core-side access taken before the core side resumes after a ring reset may take 4 more core cycles.
  function automatic realtime resume_bound();
    return core_bound() + 4 * (core_high + core_low);
  endfunction

  function automatic realtime ring_bound();
    return 2 * ring_half;
  endfunction

  // Ring edges, in all and since the core domain left reset
  int          ring_edge = 0;
  int          edges_since_core_release = 0;

  always @(posedge core_reset_n) begin
    edges_since_core_release = 0;
  end

  always @(negedge core_reset_n) begin
    edges_since_core_release = -1000000;
  end

  // Received packets
  logic        seen_write;
  logic        seen_ack;
  logic [11:0] seen_addr;
  logic [31:0] seen_data;
  int          seen_count = 0;
  int          seen_edge = 0;
  realtime     seen_time;

  always @(posedge ring_clk) begin
    ring_edge++;
    edges_since_core_release++;
    if (ring_out_valid === 1'b1) begin
      seen_time = $realtime;
      seen_edge = ring_edge;
      seen_write = ring_out_write;
      seen_ack = ring_out_ack;
      seen_addr = ring_out_addr;
      seen_data = ring_out_data;
      seen_count++;
      in_flight--;
      if (in_flight < 0) begin
        $display("FAIL %0t: packet ack %b write %b addr %h data %h out with none in flight", $time,
                 ring_out_ack, ring_out_write, ring_out_addr, ring_out_data);
        errors++;
        in_flight = 0;
      end
    end
  end

  // Phase of the open access, seen at the crossing
  int          access_phase;
  logic        req_raised = 1'b0;

  always @(posedge req) begin
    req_raised = 1'b1;
  end

  always @* begin
    if (in_flight == 0) begin
      access_phase = 0;
    end else if (req !== 1'b1 && ack !== 1'b1) begin
      access_phase = req_raised ? 5 : 1;
    end else if (req === 1'b1 && ack !== 1'b1) begin
      access_phase = 2;
    end else if (req === 1'b1) begin
      access_phase = 3;
    end else begin
      access_phase = 4;
    end
  end

  function automatic string phase_name(input int phase);
    case (phase)
      0: return "idle";
      1: return "taken";
      2: return "requested";
      3: return "acknowledged";
      4: return "released";
      default: return "replying";
    endcase
  endfunction

  // Phases hit by core resets, ring resets and both together
  int          phase_hits [3][6];

  // Reference registers
  logic [1:0]  model_control = 2'b11;
  logic [7:0]  model_trim = 8'h80;
  logic [16:0] model_temp = '0;

  function automatic void model_reset();
    model_control = 2'b11;
    model_trim = 8'h80;
    model_temp = '0;
  endfunction

  // Registers that must keep their values until the next write
  logic        holding = 1'b0;
  logic [7:0]  held_trim;
  logic [1:0]  held_control;
  string       held_since;

  task automatic hold(input logic [7:0] trim, input logic [1:0] control, input string where);
    held_trim = trim;
    held_control = control;
    held_since = where;
    holding = 1'b1;
    if (sensor_trim !== trim || {sensor_enable, throttle_enable} !== control) begin
      $display("FAIL %0t: %s: trim %h control %b, expected %h %b", $time, where,
               sensor_trim, {sensor_enable, throttle_enable}, trim, control);
      errors++;
    end
  endtask

  always @(sensor_trim or sensor_enable or throttle_enable) begin
    if (holding && (sensor_trim !== held_trim || {sensor_enable, throttle_enable} !== held_control)) begin
      $display("FAIL %0t: trim %h control %b changed without a write %s, expected %h %b", $time,
               sensor_trim, {sensor_enable, throttle_enable}, held_since, held_trim, held_control);
      errors++;
      holding = 1'b0;
    end
  end

  always @(negedge core_rst_n) begin
    holding = 1'b0;
  end

  // Last request taken
  realtime     taken_time;
  int          taken_edge;
  int          sampled_edge;

  // Send one packet and wait up to limit ns after it was taken for the packet that comes back
  task automatic transfer(input logic write, input logic ack_bit, input logic [11:0] addr, input logic [31:0] data,
                          input realtime limit, output logic got, output logic got_write, output logic got_ack,
                          output logic [11:0] got_addr, output logic [31:0] got_data, output int cycles);
    int count_before;
    if (!(send_at_once && ring_clk === 1'b0)) begin
      @(negedge ring_clk);
    end
    send_at_once = 1'b0;
    if (in_flight != 0) begin
      $display("FAIL %0t: master sends while a packet is in flight", $time);
      errors++;
    end
    if (write && !ack_bit && addr[11:8] == 4'h3) begin
      holding = 1'b0;
    end
    ring_in_valid = 1'b1;
    ring_in_write = write;
    ring_in_ack = ack_bit;
    ring_in_addr = addr;
    ring_in_data = data;
    req_raised = 1'b0;
    in_flight = 1;
    count_before = seen_count;
    @(posedge ring_clk);
    #0.01;
    taken_time = $realtime - 0.01;
    taken_edge = ring_edge;
    sampled_edge = edges_since_core_release;

    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_write = 1'($urandom);
    ring_in_ack = 1'($urandom);
    ring_in_addr = 12'($urandom);
    ring_in_data = $urandom;
    while (seen_count == count_before && !abandon && $realtime < taken_time + limit) begin
      @(negedge ring_clk);
    end

    got = seen_count != count_before;
    got_write = seen_write;
    got_ack = seen_ack;
    got_addr = seen_addr;
    got_data = seen_data;
    cycles = got ? seen_edge - taken_edge : 0;
    if (!got) begin
      in_flight = 0;
    end
    if (!got && !abandon) begin
      $display("FAIL %0t: timeout, no response to %0s %h within %.1f ns", $time,
               write ? "write" : "read", addr, limit);
      errors++;
    end else if (got && seen_time - taken_time > limit + 0.002) begin
      $display("FAIL %0t: response to %0s %h left %.1f ns after the request, bound %.1f ns", $time,
               write ? "write" : "read", addr, seen_time - taken_time, limit);
      errors++;
    end
  endtask

  // Access a register of this node within a bound and check the response against the model
  task automatic access_within(input logic write, input logic [11:0] addr, input logic [31:0] data,
                               input realtime limit);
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
    transfer(write, 1'b0, addr, data, limit, got, got_write, got_ack, got_addr, got_data, cycles);
    accesses++;
    if (got && (got_ack !== 1'b1 || got_addr !== addr || got_write !== expected_error
                || got_data !== (expected_error ? 32'h0 : expected_data))) begin
      $display("FAIL %0t: %0s %h answered ack %b error %b addr %h data %h, expected error %b data %h", $time,
               write ? "write" : "read", addr, got_ack, got_write, got_addr, got_data, expected_error, expected_data);
      errors++;
    end
    if (got && addr == 12'h300 && cycles != 1) begin
      $display("FAIL %0t: ID answered after %0d ring cycles, expected 1", $time, cycles);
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

  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data);
    access_within(write, addr, data, core_bound());
  endtask

  // Forward a packet that is not for this node
  task automatic pass_through(input logic write, input logic ack_bit, input logic [11:0] addr, input logic [31:0] data);
    logic got;
    logic got_write;
    logic got_ack;
    logic [11:0] got_addr;
    logic [31:0] got_data;
    int cycles;
    transfer(write, ack_bit, addr, data, ring_bound(), got, got_write, got_ack, got_addr, got_data, cycles);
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
    repeat (2) @(posedge core_clk);
    #0.3 core_rst_n = 1'b1;
    #2.1 ring_rst_n = 1'b1;
    model_reset();
    wait (core_reset_n === 1'b1 && ring_reset_n === 1'b1);
    repeat (5) @(posedge ring_clk);
  endtask

  // Wait for a phase of the open access, or for a random time into it
  task automatic reach_phase(input int target, input realtime span);
    realtime deadline;
    if (target == 0) begin
      #($urandom_range(0, int'(span * 1000.0)) / 1000.0);
    end else begin
      deadline = $realtime + span;
      while (access_phase != target && $realtime < deadline) begin
        @(posedge ring_clk or posedge core_clk);
        #0.01;
      end
      #($urandom_range(10, int'(ring_half * 1000.0)) / 1000.0);
    end
  endtask

  // Fail unless every phase of an access was hit
  task automatic check_phases(input int kind, input string what);
    $display("  %s fell in phase idle %0d, taken %0d, requested %0d, acknowledged %0d, released %0d, replying %0d",
             what, phase_hits[kind][0], phase_hits[kind][1], phase_hits[kind][2], phase_hits[kind][3],
             phase_hits[kind][4], phase_hits[kind][5]);
    for (int phase = 1; phase < 6; phase++) begin
      if (phase_hits[kind][phase] == 0) begin
        $display("FAIL %0t: no %s fell while the access was %s", $time, what, phase_name(phase));
        errors++;
      end
    end
  endtask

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

  // Core reset alone in mid-access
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
    realtime width;
    int fall_edge;
    int failed_count;
    int passed_count;
    failed_count = 0;
    passed_count = 0;
    $display("core reset alone in mid-access: %0d trials", count);
    for (int i = 0; i < count; i++) begin
      old_trim = 8'($urandom_range(1, 127));
      access(1'b1, 12'h308, 32'(old_trim));
      write = 1'($urandom);
      value = 8'($urandom_range(129, 255));

      // Short pulses fall between ring edges
      width = ($urandom_range(0, 1) == 0) ? $urandom_range(50, 3000) / 1000.0 : $urandom_range(3000, 60000) / 1000.0;

      fork
        begin
          transfer(write, 1'b0, 12'h308, 32'(value), core_bound(), got, got_write, got_ack, got_addr, got_data, cycles);
        end
        begin
          @(negedge ring_clk);
          #(ring_half);
          reach_phase(i % 6, core_bound());
          fall_edge = ring_edge;
          phase_hits[0][access_phase]++;
          core_rst_n = 1'b0;
          #(width);
          core_rst_n = 1'b1;
          wait (core_reset_n === 1'b1);
          hold(8'h80, 2'b11, "after a core reset");
        end
      join
      model_reset();

      // Check the one response
      if (got && got_write === 1'b1) begin
        failed_count++;
        if (got_data !== 32'h0 || got_ack !== 1'b1 || got_addr !== 12'h308) begin
          $display("FAIL %0t: error response ack %b addr %h data %h", $time, got_ack, got_addr, got_data);
          errors++;
        end
      end else if (got) begin
        passed_count++;
        if (seen_edge > fall_edge + 3) begin
          $display("FAIL %0t: access open at a core reset succeeded at ring edge %0d after the reset fell",
                   $time, seen_edge - fall_edge);
          errors++;
        end
        if (got_ack !== 1'b1 || got_addr !== 12'h308 || got_data !== (write ? 32'h0 : 32'(old_trim))) begin
          $display("FAIL %0t: successful %0s across a core reset answered ack %b addr %h data %h, trim was %h", $time,
                   write ? "write" : "read", got_ack, got_addr, got_data, old_trim);
          errors++;
        end
      end

      repeat (8) @(posedge ring_clk);
      access(1'b0, 12'h308, 32'h0);
      access(1'b0, 12'h304, 32'h0);
      check_outputs("after a core reset");
    end
    $display("  %0d failed, %0d succeeded", failed_count, passed_count);
    check_phases(0, "core reset");
  endtask

  // Accesses during a long core reset and in the first ring cycles after it
  task automatic during_core_reset();
    logic got;
    logic got_write;
    logic got_ack;
    logic [11:0] got_addr;
    logic [31:0] got_data;
    int cycles;
    int successes;
    int tries;
    int edge_hits [7];
    $display("accesses during a long core reset and from the first ring cycle after it");
    for (int start = 0; start < 8; start++) begin
      core_rst_n = 1'b0;
      repeat (6) @(posedge ring_clk);
      access(1'b0, 12'h300, 32'h0);
      pass_through(1'b0, 1'b0, 12'h200, 32'h1111_2222);
      for (int offset = 4; offset <= 16; offset += 4) begin
        transfer(offset[2], 1'b0, 12'h300 + 12'(offset), 32'h77, core_bound(), got, got_write, got_ack, got_addr,
                 got_data, cycles);
        if (!got || got_write !== 1'b1 || got_data !== 32'h0 || got_ack !== 1'b1 || got_addr !== 12'h300 + 12'(offset)) begin
          $display("FAIL %0t: access to %h during a core reset did not fail", $time, 12'h300 + 12'(offset));
          errors++;
        end
      end
      model_reset();
      check_outputs("in core reset");

      // Release, then read CONTROL back to back, from the pin or from a ring edge after the domain left reset
      @(negedge core_clk);
      core_rst_n = 1'b1;
      if (start >= 2) begin
        wait (core_reset_n === 1'b1);
        repeat (start - 2) @(posedge ring_clk);
        send_at_once = 1'b1;
      end
      successes = 0;
      tries = 0;
      while (successes < 2 && tries < 40) begin
        transfer(1'b0, 1'b0, 12'h304, 32'h0, core_bound(), got, got_write, got_ack, got_addr, got_data, cycles);
        tries++;
        if (sampled_edge >= 1 && sampled_edge <= 6) begin
          edge_hits[sampled_edge]++;
        end
        if (!got) begin
          continue;
        end else if (got_ack !== 1'b1 || got_addr !== 12'h304) begin
          $display("FAIL %0t: read of 304 answered ack %b addr %h", $time, got_ack, got_addr);
          errors++;
        end else if (sampled_edge <= 4 && (got_write !== 1'b1 || got_data !== 32'h0)) begin
          $display("FAIL %0t: read taken at ring edge %0d after the core reset answered error %b data %h, expected a failure",
                   $time, sampled_edge, got_write, got_data);
          errors++;
        end else if (sampled_edge > 4 && (got_write !== 1'b0 || got_data !== 32'h3)) begin
          $display("FAIL %0t: read taken at ring edge %0d after the core reset answered error %b data %h, expected data 3",
                   $time, sampled_edge, got_write, got_data);
          errors++;
        end
        if (got_write === 1'b0) begin
          successes++;
        end
      end
      if (successes < 2) begin
        $display("FAIL %0t: CONTROL still fails %0d accesses after a core reset", $time, tries);
        errors++;
      end
    end
    $display("  reads taken at ring edges 1 to 6 after the core domain left reset: %0d %0d %0d %0d %0d %0d",
             edge_hits[1], edge_hits[2], edge_hits[3], edge_hits[4], edge_hits[5], edge_hits[6]);
    for (int k = 1; k <= 5; k++) begin
      if (edge_hits[k] == 0) begin
        $display("FAIL %0t: no read taken at ring edge %0d after a core reset", $time, k);
        errors++;
      end
    end
  endtask

  // First access after a ring reset, in its first ring cycle
  task automatic first_access(input int kind, input int release_edge);
    wait (ring_reset_n === 1'b1);
    send_at_once = 1'b1;
    case (kind)
      0: access_within(1'b0, 12'h308, 32'h0, resume_bound());
      1: access_within(1'b1, 12'h308, 32'($urandom_range(0, 255)), resume_bound());
      2: access_within(1'b0, 12'h304, 32'h0, resume_bound());
      3: access_within(1'b1, 12'h304, $urandom, resume_bound());
      default: access_within(1'b0, 12'h300, 32'h0, resume_bound());
    endcase
    if (taken_edge != release_edge + 3) begin
      $display("FAIL %0t: first access taken at ring edge %0d after the ring reset pin rose, expected 3", $time,
               taken_edge - release_edge);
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
    int cycles;
    logic [7:0] old_trim;
    logic [7:0] value;
    logic [7:0] effect;
    realtime width;
    realtime fall_time;
    int release_edge;
    int lost;
    int landed;
    lost = 0;
    landed = 0;
    $display("ring reset alone in mid-access, then an access in the first ring cycle after it: %0d trials", count);
    for (int i = 0; i < count; i++) begin
      old_trim = 8'($urandom_range(1, 127));
      access(1'b1, 12'h308, 32'(old_trim));
      value = 8'($urandom_range(128, 255));
      width = ($urandom_range(0, 1) == 0) ? $urandom_range(50, 3000) / 1000.0 : $urandom_range(3000, 40000) / 1000.0;
      fork
        begin
          transfer(1'b1, 1'b0, 12'h308, 32'(value), core_bound(), got, got_write, got_ack, got_addr, got_data, cycles);
        end
        begin
          @(negedge ring_clk);
          #(ring_half);
          reach_phase(i % 6, core_bound());
          phase_hits[1][access_phase]++;
          fall_time = $realtime;
          ring_rst_n = 1'b0;
          abandon = 1'b1;
          #0.01;
          if (ring_out_valid !== 1'b0) begin
            $display("FAIL %0t: ring_out_valid high in ring reset", $time);
            errors++;
          end

          // Take the outcome as the ring reset falls, which nothing may change later
          effect = sensor_trim;
          if (effect !== old_trim && effect !== value) begin
            $display("FAIL %0t: trim %h at a ring reset, expected %h or %h", $time, effect, old_trim, value);
            errors++;
          end
          hold(effect, model_control, "after a ring reset");
          #(width);
          ring_rst_n = 1'b1;
          release_edge = ring_edge;
          wait (ring_reset_n === 1'b1);
        end
      join
      abandon = 1'b0;
      in_flight = 0;

      // A response must have left before the reset, and then the write took effect
      if (got) begin
        landed++;
        if (seen_time > fall_time) begin
          $display("FAIL %0t: response left %.1f ns after the ring reset fell", $time, seen_time - fall_time);
          errors++;
        end
        if (got_write !== 1'b0 || got_ack !== 1'b1 || got_addr !== 12'h308 || got_data !== 32'h0) begin
          $display("FAIL %0t: write answered ack %b error %b addr %h data %h before the ring reset", $time,
                   got_ack, got_write, got_addr, got_data);
          errors++;
        end
        if (effect !== value) begin
          $display("FAIL %0t: write answered before the ring reset left trim %h, expected %h", $time, effect, value);
          errors++;
        end
      end else begin
        lost++;
      end
      model_trim = effect;

      first_access(i % 5, release_edge);
      access(1'b0, 12'h308, 32'h0);
      access(1'b0, 12'h304, 32'h0);
      check_outputs("after a ring reset");
    end
    $display("  %0d responses lost to the reset, %0d left before it", lost, landed);
    check_phases(1, "ring reset");
  endtask

  // Both resets together in mid-access
  task automatic both_resets(input int count);
    logic got;
    logic got_write;
    logic got_ack;
    logic [11:0] got_addr;
    logic [31:0] got_data;
    int cycles;
    logic [7:0] value;
    realtime core_width;
    realtime ring_width;
    realtime fall_time;
    int release_edge;
    int successes;
    int tries;
    $display("both resets together in mid-access, released in either order: %0d trials", count);
    for (int i = 0; i < count; i++) begin
      access(1'b1, 12'h308, 32'($urandom_range(1, 127)));
      value = 8'($urandom_range(128, 255));
      core_width = $urandom_range(50, 60000) / 1000.0;
      ring_width = $urandom_range(50, 60000) / 1000.0;
      fork
        begin
          transfer(1'b1, 1'b0, 12'h308, 32'(value), core_bound(), got, got_write, got_ack, got_addr, got_data, cycles);
        end
        begin
          @(negedge ring_clk);
          #(ring_half);
          reach_phase(i % 6, core_bound());
          phase_hits[2][access_phase]++;
          fall_time = $realtime;
          core_rst_n = 1'b0;
          ring_rst_n = 1'b0;
          abandon = 1'b1;
          fork
            begin
              #(core_width);
              core_rst_n = 1'b1;
              wait (core_reset_n === 1'b1);
              hold(8'h80, 2'b11, "after both resets");
            end
          join_none
          #(ring_width);
          ring_rst_n = 1'b1;
          release_edge = ring_edge;
          wait (ring_reset_n === 1'b1);
        end
      join
      abandon = 1'b0;
      in_flight = 0;
      model_reset();
      if (got && seen_time > fall_time) begin
        $display("FAIL %0t: response left %.1f ns after both resets fell", $time, seen_time - fall_time);
        errors++;
      end

      // ID from the first cycle, and TRIM until the core side has resumed
      if (i % 2 == 0) begin
        first_access(4, release_edge);
      end
      successes = 0;
      tries = 0;
      wait (ring_reset_n === 1'b1);
      send_at_once = 1'b1;
      while (successes == 0 && tries < 40) begin
        transfer(1'b0, 1'b0, 12'h308, 32'h0, resume_bound(), got, got_write, got_ack, got_addr, got_data, cycles);
        if (tries == 0 && i % 2 == 1 && taken_edge != release_edge + 3) begin
          $display("FAIL %0t: first read taken at ring edge %0d after the ring reset pin rose, expected 3", $time,
                   taken_edge - release_edge);
          errors++;
        end
        tries++;
        if (!got) begin
          continue;
        end else if (got_ack !== 1'b1 || got_addr !== 12'h308) begin
          $display("FAIL %0t: read of 308 answered ack %b addr %h", $time, got_ack, got_addr);
          errors++;
        end else if (sampled_edge <= 4 && (got_write !== 1'b1 || got_data !== 32'h0)) begin
          $display("FAIL %0t: TRIM read at ring edge %0d after the core reset answered error %b data %h, expected a failure",
                   $time, sampled_edge, got_write, got_data);
          errors++;
        end else if (sampled_edge > 4 && (got_write !== 1'b0 || got_data !== 32'h80)) begin
          $display("FAIL %0t: TRIM read at ring edge %0d after the core reset answered error %b data %h, expected 80",
                   $time, sampled_edge, got_write, got_data);
          errors++;
        end
        if (got_write === 1'b0) begin
          successes++;
        end
      end
      if (successes == 0) begin
        $display("FAIL %0t: TRIM still fails %0d accesses after both resets", $time, tries);
        errors++;
      end
      wait (core_reset_n === 1'b1);
      access(1'b0, 12'h304, 32'h0);
      check_outputs("after both resets");
    end
    check_phases(2, "pair of resets");
  endtask

  // Idle ring reset, then an access in its first cycle
  task automatic first_after_ring_reset();
    int count_in_reset;
    int release_edge;
    $display("packets in a ring reset, and an access in the first cycle after it");
    for (int i = 0; i < 5; i++) begin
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
      release_edge = ring_edge;
      first_access(i, release_edge);
      check_outputs("after an idle ring reset");
    end
  endtask

  // Watchdog
  initial begin
    #1;
    #(40000 * core_bound());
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
    ring_ps = 10000 + ((seed % 4) - 1) * 24;
    ring_half = ring_ps / 2000.0;
    ring_phase = $urandom_range(0, 9999) / 1000.0;
    if ($value$plusargs("core_ps=%d", core_ps)) begin
      core_high = core_ps / 2000.0;
      core_low = core_ps / 2000.0;
    end
    $display("ring_node and sensor_control: seed %0d, ring period %0d ps, phase %.3f ns, core period %.3f ns",
             seed, ring_ps, ring_phase, core_high + core_low);
    $display("response bounds: core side %.1f ns, after a ring reset %.1f ns, ring side %.1f ns",
             core_bound(), resume_bound(), ring_bound());

    power_up();
    registers();
    forwarding();
    random_traffic(300);
    core_reset_trials(120);
    during_core_reset();
    ring_reset_trials(120);
    both_resets(60);
    first_after_ring_reset();
    random_traffic(100);

    $display("%0d accesses in %.1f us", accesses, $realtime / 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
