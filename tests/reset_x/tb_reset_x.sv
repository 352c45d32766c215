// Unknowns after reset

`timescale 1ns/100fs

module tb_reset_x;

  import iq_pkg::*;

  localparam realtime CORE_HALF_NS = 0.5555;
  localparam realtime RING_HALF_NS = 5.0;

  // Pins of the block, every input at its idle value
  logic                                core_clk = 1'b0;
  logic                                ring_clk = 1'b0;
  logic                                core_rst_n;
  logic                                ring_rst_n;
  logic [GROUP-1:0]                    disp_valid = '0;
  logic [GROUP*UOP_BITS-1:0]           disp_uop = '0;
  logic                                disp_ready;
  logic [BANKS-1:0]                    iss_valid;
  logic [BANKS*PAYLOAD_BITS-1:0]       iss_payload;
  logic [BANKS*ENTRY_BITS-1:0]         iss_entry;
  logic [FLAG_PORTS-1:0]               flag_valid = '0;
  logic [FLAG_PORTS*(FTAG_BITS+4)-1:0] flag_result = '0;
  logic [LDC_PORTS-1:0]                ldc_valid = '0;
  logic [LDC_PORTS*ENTRY_BITS-1:0]     ldc_entry = '0;
  logic [255:0]                        fill_in_data = '0;
  logic [23:0]                         fill_in_ctrl = '0;
  logic [255:0]                        fill_out_data;
  logic [23:0]                         fill_out_ctrl;
  logic                                ring_in_valid = 1'b0;
  logic                                ring_in_write = 1'b0;
  logic                                ring_in_ack = 1'b0;
  logic [11:0]                         ring_in_addr = '0;
  logic [31:0]                         ring_in_data = '0;
  logic                                ring_out_valid;
  logic                                ring_out_write;
  logic                                ring_out_ack;
  logic [11:0]                         ring_out_addr;
  logic [31:0]                         ring_out_data;
  logic                                scan_en = 1'b0;
  logic                                test_mode = 1'b0;
  logic [15:0]                         scan_in = '0;
  logic [15:0]                         scan_out;

  issue_scheduler dut (.*);

  // Clocks
  int core_cycle = 0;
  int ring_cycle = 0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Resets
  // Both pins are low from time 0 and rise between clock edges. With
  // +no_reset they are never asserted, which must leave unknown state.
  realtime core_release_ns = 30.2;
  realtime ring_release_ns = 41.7;
  bit      no_reset = 1'b0;

  initial begin
    no_reset = $test$plusargs("no_reset");
    if (no_reset) begin
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      $display("reset_x bench: resets never asserted");
    end else begin
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      $display("reset_x bench: core_rst_n rises at %0.1f ns, ring_rst_n at %0.1f ns", core_release_ns, ring_release_ns);
      fork
        begin
          #(core_release_ns) core_rst_n = 1'b1;
          $display("reset_x bench: core_rst_n rises in core cycle %0d", core_cycle + 1);
        end
        begin
          #(ring_release_ns) ring_rst_n = 1'b1;
          $display("reset_x bench: ring_rst_n rises in ring cycle %0d", ring_cycle + 1);
        end
      join_none
    end
  end

  // One transfer on each interface after the idle cycles
  // Four ALU micro-ops with no sources issue on ports 0 to 3, a fill beat
  // passes, and a ring read of ID is answered, so that the data outputs are
  // also seen with their valid bits high.
  localparam int TRAFFIC_CORE_CYCLE = 200;
  localparam int TRAFFIC_RING_CYCLE = 30;

  function automatic logic [UOP_BITS-1:0] alu_uop(input int slot);
    logic [UOP_BITS-1:0] uop = '0;
    uop[U_IMM +: 64] = 64'h0123_4567_89ab_cdef + slot;
    uop[U_OPCODE +: 12] = 12'h100 + slot;
    uop[U_ROB +: 7] = 7'(slot);
    uop[U_DST +: PTAG_BITS] = 8'(40 + slot);
    uop[U_DST_V] = 1'b1;
    uop[U_CLASS +: 2] = CLASS_ALU;
    return uop;
  endfunction

  bit taken;

  initial begin
    wait (core_cycle == TRAFFIC_CORE_CYCLE);
    @(posedge core_clk);
    #0.1;
    disp_valid = '1;
    for (int slot = 0; slot < GROUP; slot++) begin
      disp_uop[slot*UOP_BITS +: UOP_BITS] = alu_uop(slot);
    end
    fill_in_ctrl = 24'h00_0001;
    fill_in_data = {8{32'hfeed_0000}};
    forever begin
      @(negedge core_clk);
      taken = disp_ready === 1'b1;
      @(posedge core_clk);
      #0.1;
      fill_in_ctrl = '0;
      fill_in_data = '0;
      if (taken) begin
        break;
      end
    end
    disp_valid = '0;
    disp_uop = '0;
    $display("reset_x bench: group of four micro-ops taken by core cycle %0d", core_cycle);
  end

  initial begin
    wait (ring_cycle == TRAFFIC_RING_CYCLE);
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b1;
    ring_in_addr = 12'h300;
    @(posedge ring_clk);
    #0.1;
    ring_in_valid = 1'b0;
    ring_in_addr = '0;
    $display("reset_x bench: ring read of ID sent in ring cycle %0d", ring_cycle);
  end

  // Counts of unknown samples
  localparam int CORE_FIRST = 1;
  localparam int CORE_LAST = 540;
  localparam int RING_FIRST = 1;
  localparam int RING_LAST = 60;

  int core_samples = 0;
  int ring_samples = 0;
  int unknown_disp_ready = 0;
  int unknown_iss_valid = 0;
  int unknown_fill_out_ctrl = 0;
  int unknown_iss_payload = 0;
  int unknown_iss_entry = 0;
  int shown_iss = 0;
  int unknown_fill_out_data = 0;
  int shown_fill = 0;
  int unknown_ring_out_valid = 0;
  int unknown_ring_out_write = 0;
  int unknown_ring_out_ack = 0;
  int unknown_ring_out_addr = 0;
  int unknown_ring_out_data = 0;
  int shown_ring = 0;

  // Report the first unknown of an output
  task automatic note(input string name, input int count, input int cycle, input string value);
    if (count == 1) begin
      $display("reset_x bench: %s unknown in cycle %0d at %0.3f ns: %s", name, cycle, $realtime, value);
    end
  endtask

  // Sample core outputs in the middle of each core cycle
  always @(negedge core_clk) begin
    core_cycle++;
    if (core_cycle >= CORE_FIRST && core_cycle <= CORE_LAST) begin
      core_samples++;
      if ($isunknown(disp_ready)) begin
        unknown_disp_ready++;
        note("disp_ready", unknown_disp_ready, core_cycle, $sformatf("%b", disp_ready));
      end
      if ($isunknown(iss_valid)) begin
        unknown_iss_valid++;
        note("iss_valid", unknown_iss_valid, core_cycle, $sformatf("%b", iss_valid));
      end
      if ($isunknown(fill_out_ctrl)) begin
        unknown_fill_out_ctrl++;
        note("fill_out_ctrl", unknown_fill_out_ctrl, core_cycle, $sformatf("%b", fill_out_ctrl));
      end

      // Fill data counts only on a valid beat
      if (fill_out_ctrl[0] === 1'b1) begin
        shown_fill++;
        if ($isunknown(fill_out_data)) begin
          unknown_fill_out_data++;
          note("fill_out_data", unknown_fill_out_data, core_cycle, $sformatf("%h", fill_out_data));
        end
      end

      // Payload and entry count only on a port that shows a micro-op
      for (int port = 0; port < BANKS; port++) begin
        if (iss_valid[port] === 1'b1) begin
          shown_iss++;
          if ($isunknown(iss_payload[port*PAYLOAD_BITS +: PAYLOAD_BITS])) begin
            unknown_iss_payload++;
            note("iss_payload", unknown_iss_payload, core_cycle, $sformatf("port %0d", port));
          end
          if ($isunknown(iss_entry[port*ENTRY_BITS +: ENTRY_BITS])) begin
            unknown_iss_entry++;
            note("iss_entry", unknown_iss_entry, core_cycle, $sformatf("port %0d", port));
          end
        end
      end
    end
  end

  // Sample ring outputs in the middle of each ring cycle
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_cycle >= RING_FIRST && ring_cycle <= RING_LAST) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        unknown_ring_out_valid++;
        note("ring_out_valid", unknown_ring_out_valid, ring_cycle, $sformatf("%b", ring_out_valid));
      end

      // Packet fields count only with a packet
      if (ring_out_valid === 1'b1) begin
        shown_ring++;
        if ($isunknown(ring_out_write)) begin
          unknown_ring_out_write++;
          note("ring_out_write", unknown_ring_out_write, ring_cycle, $sformatf("%b", ring_out_write));
        end
        if ($isunknown(ring_out_ack)) begin
          unknown_ring_out_ack++;
          note("ring_out_ack", unknown_ring_out_ack, ring_cycle, $sformatf("%b", ring_out_ack));
        end
        if ($isunknown(ring_out_addr)) begin
          unknown_ring_out_addr++;
          note("ring_out_addr", unknown_ring_out_addr, ring_cycle, $sformatf("%h", ring_out_addr));
        end
        if ($isunknown(ring_out_data)) begin
          unknown_ring_out_data++;
          note("ring_out_data", unknown_ring_out_data, ring_cycle, $sformatf("%h", ring_out_data));
        end
      end
    end
  end

  // Summary, one line an output
  // A line reads: RESULT output domain first-cycle last-cycle samples unknown
  initial begin
    wait (core_cycle > CORE_LAST && ring_cycle > RING_LAST);
    $display("RESULT disp_ready core %0d %0d %0d %0d", CORE_FIRST, CORE_LAST, core_samples, unknown_disp_ready);
    $display("RESULT iss_valid core %0d %0d %0d %0d", CORE_FIRST, CORE_LAST, core_samples, unknown_iss_valid);
    $display("RESULT fill_out_ctrl core %0d %0d %0d %0d", CORE_FIRST, CORE_LAST, core_samples, unknown_fill_out_ctrl);
    $display("RESULT fill_out_data core %0d %0d %0d %0d", CORE_FIRST, CORE_LAST, shown_fill, unknown_fill_out_data);
    $display("RESULT iss_payload core %0d %0d %0d %0d", CORE_FIRST, CORE_LAST, shown_iss, unknown_iss_payload);
    $display("RESULT iss_entry core %0d %0d %0d %0d", CORE_FIRST, CORE_LAST, shown_iss, unknown_iss_entry);
    $display("RESULT ring_out_valid ring %0d %0d %0d %0d", RING_FIRST, RING_LAST, ring_samples, unknown_ring_out_valid);
    $display("RESULT ring_out_write ring %0d %0d %0d %0d", RING_FIRST, RING_LAST, shown_ring, unknown_ring_out_write);
    $display("RESULT ring_out_ack ring %0d %0d %0d %0d", RING_FIRST, RING_LAST, shown_ring, unknown_ring_out_ack);
    $display("RESULT ring_out_addr ring %0d %0d %0d %0d", RING_FIRST, RING_LAST, shown_ring, unknown_ring_out_addr);
    $display("RESULT ring_out_data ring %0d %0d %0d %0d", RING_FIRST, RING_LAST, shown_ring, unknown_ring_out_data);
    $display("reset_x bench: done");
    $finish;
  end

endmodule
