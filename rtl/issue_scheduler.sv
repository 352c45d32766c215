// Integer issue scheduler

module issue_scheduler
  import iq_pkg::*;
(
  // Rename, north
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic [GROUP-1:0]                    disp_valid,
  input  logic [GROUP*UOP_BITS-1:0]           disp_uop,
  output logic                                disp_ready,

  // Issue ports, flags results and load completions, south
  output logic [BANKS-1:0]                    iss_valid,
  output logic [BANKS*PAYLOAD_BITS-1:0]       iss_payload,
  output logic [BANKS*ENTRY_BITS-1:0]         iss_entry,
  input  logic [FLAG_PORTS-1:0]               flag_valid,
  input  logic [FLAG_PORTS*(FTAG_BITS+4)-1:0] flag_result,
  input  logic [LDC_PORTS-1:0]                ldc_valid,
  input  logic [LDC_PORTS*ENTRY_BITS-1:0]     ldc_entry,

  // Fill bus, west to east
  input  logic [255:0]                        fill_in_data,
  input  logic [23:0]                         fill_in_ctrl,
  output logic [255:0]                        fill_out_data,
  output logic [23:0]                         fill_out_ctrl,

  // Register ring, east
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,
  input  logic                                ring_in_valid,
  input  logic                                ring_in_write,
  input  logic                                ring_in_ack,
  input  logic [11:0]                         ring_in_addr,
  input  logic [31:0]                         ring_in_data,
  output logic                                ring_out_valid,
  output logic                                ring_out_write,
  output logic                                ring_out_ack,
  output logic [11:0]                         ring_out_addr,
  output logic [31:0]                         ring_out_data,

  // Test, east
  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [15:0]                         scan_in,
  output logic [15:0]                         scan_out
);

  // Reset synchronizers
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_in_n  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out_n (ring_reset_n)
  );

  // Dispatch buffer
  logic [GROUP-1:0]               head_valid;
  logic [GROUP-1:0][UOP_BITS-1:0] head_uop;
  logic [GROUP-2:0]               head_pair;
  logic [GROUP-1:0]               dispatched;

  dispatch_buffer u_dispatch_buffer (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .disp_valid (disp_valid),
    .disp_uop   (disp_uop),
    .disp_ready (disp_ready),
    .head_valid (head_valid),
    .head_uop   (head_uop),
    .head_pair  (head_pair),
    .dispatched (dispatched)
  );

  // Fusion
  candidate_t [GROUP-1:0] cand;
  logic [GROUP-1:0]       absorbed;

  fusion u_fusion (
    .head_valid (head_valid),
    .head_uop   (head_uop),
    .head_pair  (head_pair),
    .cand       (cand),
    .absorbed   (absorbed)
  );

  // Steering
  logic [BANKS-1:0]                  bank_free;
  logic [BANKS-1:0][SLOT_BITS-1:0]   bank_free_slot;
  logic [BANKS-1:0][GROUP-1:0]       bank_sel;
  logic [GROUP-2:0][BANKS-1:0]       cand_bank;

  steering u_steering (
    .cand       (cand),
    .absorbed   (absorbed),
    .bank_free  (bank_free),
    .bank_sel   (bank_sel),
    .cand_bank  (cand_bank),
    .dispatched (dispatched)
  );

  // Dispatch compare
  logic [COLUMNS-1:0]                 wake;
  logic [COLUMNS-1:0][PTAG_BITS-1:0]  resident_dst;
  logic [COLUMNS-1:0]                 resident_dst_valid;
  logic [GROUP-1:0][COLUMNS-1:0]      vec_a;
  logic [GROUP-1:0][COLUMNS-1:0]      vec_b;

  dispatch_compare u_dispatch_compare (
    .cand               (cand),
    .cand_bank          (cand_bank),
    .bank_free_slot     (bank_free_slot),
    .resident_dst       (resident_dst),
    .resident_dst_valid (resident_dst_valid),
    .wake               (wake),
    .vec_a              (vec_a),
    .vec_b              (vec_b)
  );

  // Registered flags results and load completions, column clears
  logic [FLAG_PORTS-1:0]                     flag_q_valid;
  logic [FLAG_PORTS-1:0][FTAG_BITS+3:0]      flag_q_result;
  logic [COLUMNS-1:0]                        grant_q;
  logic [BANKS-1:0][1:0]                     grant_kind_q;

  wakeup u_wakeup (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .flag_valid    (flag_valid),
    .flag_result   (flag_result),
    .ldc_valid     (ldc_valid),
    .ldc_entry     (ldc_entry),
    .grant_q       (grant_q),
    .grant_kind_q  (grant_kind_q),
    .flag_q_valid  (flag_q_valid),
    .flag_q_result (flag_q_result),
    .wake          (wake)
  );

  // Flags table and predicate lookup
  logic [GROUP-1:0] cand_resolved;
  logic [GROUP-1:0] cand_live_b;

  flags_table u_flags_table (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .flag_q_valid  (flag_q_valid),
    .flag_q_result (flag_q_result),
    .cand          (cand),
    .dispatched    (dispatched),
    .cand_resolved (cand_resolved),
    .cand_live_b   (cand_live_b)
  );

  // Droop sensor and throttle
  logic       droop_warn;
  logic [9:0] temp_code;
  logic       temp_valid;
  logic [7:0] sensor_trim;
  logic       sensor_enable;
  logic       throttle_enable;
  logic [BANKS-1:0] grant_allow;
  logic [15:0] warn_count;

  droop_sensor u_sensor (
    .clk        (core_clk),
    .droop_warn (droop_warn),
    .temp_code  (temp_code),
    .temp_valid (temp_valid),
    .trim       (sensor_trim),
    .enable     (sensor_enable)
  );

  throttle u_throttle (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .droop_warn (droop_warn),
    .enable     (throttle_enable),
    .allow      (grant_allow),
    .warn_count (warn_count)
  );

  // Issue banks, bank 0 in the west
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    issue_bank #(
      .BANK (b)
    ) u_bank (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .cand               (cand),
      .cand_resolved      (cand_resolved),
      .cand_live_b        (cand_live_b),
      .vec_a              (vec_a),
      .vec_b              (vec_b),
      .sel                (bank_sel[b]),
      .wake               (wake),
      .flag_q_valid       (flag_q_valid),
      .flag_q_result      (flag_q_result),
      .allow              (grant_allow[b]),
      .free               (bank_free[b]),
      .free_slot          (bank_free_slot[b]),
      .resident_dst       (resident_dst[b*ENTRIES +: ENTRIES]),
      .resident_dst_valid (resident_dst_valid[b*ENTRIES +: ENTRIES]),
      .grant_q            (grant_q[b*ENTRIES +: ENTRIES]),
      .grant_kind_q       (grant_kind_q[b]),
      .iss_valid          (iss_valid[b]),
      .iss_payload        (iss_payload[b*PAYLOAD_BITS +: PAYLOAD_BITS]),
      .iss_entry          (iss_entry[b*ENTRY_BITS +: ENTRY_BITS])
    );
  end

  // Fill bus stage
  fill_stage u_fill_stage (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .fill_in_data  (fill_in_data),
    .fill_in_ctrl  (fill_in_ctrl),
    .fill_out_data (fill_out_data),
    .fill_out_ctrl (fill_out_ctrl)
  );

  // Register ring node and core-side registers
  logic        ring_req;
  logic        ring_req_write;
  logic [5:0]  ring_req_addr;
  logic [31:0] ring_req_wdata;
  logic        core_ack;
  logic [31:0] core_rdata;
  logic        core_error;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .scan_en        (scan_en),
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
    .req            (ring_req),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .ack            (core_ack),
    .rdata          (core_rdata),
    .error          (core_error)
  );

  sensor_control u_sensor_control (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .ring_reset_n    (ring_reset_n),
    .req             (ring_req),
    .req_write       (ring_req_write),
    .req_addr        (ring_req_addr),
    .req_wdata       (ring_req_wdata),
    .ack             (core_ack),
    .rdata           (core_rdata),
    .error           (core_error),
    .temp_code       (temp_code),
    .temp_valid      (temp_valid),
    .warn_count      (warn_count),
    .sensor_trim     (sensor_trim),
    .sensor_enable   (sensor_enable),
    .throttle_enable (throttle_enable)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
