// Scan shift bench

`timescale 1ns/1ps

module tb_scan_shift;

  localparam int MAX_CYCLES = 65536;

  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // Stimulus words: bit 17 pulses core_clk, bit 16 pulses ring_clk, bits 15:0 drive scan_in
  logic [17:0] stimulus [MAX_CYCLES];
  int          cycles;
  string       stimulus_file;

  issue_scheduler dut (
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .disp_valid     ('0),
    .disp_uop       ('0),
    .disp_ready     (),
    .iss_valid      (),
    .iss_payload    (),
    .iss_entry      (),
    .flag_valid     ('0),
    .flag_result    ('0),
    .ldc_valid      ('0),
    .ldc_entry      ('0),
    .fill_in_data   ('0),
    .fill_in_ctrl   ('0),
    .fill_out_data  (),
    .fill_out_ctrl  (),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_write  (1'b0),
    .ring_in_ack    (1'b0),
    .ring_in_addr   ('0),
    .ring_in_data   ('0),
    .ring_out_valid (),
    .ring_out_write (),
    .ring_out_ack   (),
    .ring_out_addr  (),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Shift one 10 ns cycle per stimulus word
  // scan_out is sampled ahead of both edges, so a sample shows the chains
  // after the previous cycle's edges. The ring edge trails the core edge by
  // 2 ns, since the two clocks are asynchronous.
  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("cycles=%d", cycles)) begin
      $display("scan bench: missing +stimulus or +cycles");
      $finish;
    end
    $readmemh(stimulus_file, stimulus, 0, cycles - 1);
    $display("scan bench: %0d cycles from %s", cycles, stimulus_file);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      scan_in = stimulus[cycle][15:0];
      #1;
      $display("S %0d %b", cycle, scan_out);
      #2;
      core_clk = stimulus[cycle][17];
      #2;
      ring_clk = stimulus[cycle][16];
      #3;
      core_clk = 1'b0;
      #1;
      ring_clk = 1'b0;
    end
    $display("scan bench: done");
    $finish;
  end

endmodule
