// Issue scheduler testbench

module tb_issue_scheduler;

  import bench_pkg::*;
  import droop_sensor_pkg::*;

  localparam int MAX_RECORDS = 8192;
  localparam int MAX_GROUPS = 4096;
  localparam int ERROR_LIMIT = 8;
  localparam int RING_TIMEOUT = 40;
  localparam int STALL_LIMIT = 600;
  localparam int HOLD_CYCLES = 8;
  localparam int MIX_OFF = 0;
  localparam int MIX_GENERAL = 1;
  localparam int MIX_PREDICATE = 2;

  // Design ports
  logic                            core_clk;
  logic                            core_rst_n;
  logic [GROUP-1:0]                disp_valid;
  logic [GROUP*SLOT_WIDTH-1:0]     disp_uop;
  logic                            disp_ready;
  logic [BANKS-1:0]                iss_valid;
  logic [BANKS*PAYLOAD_WIDTH-1:0]  iss_payload;
  logic [BANKS*6-1:0]              iss_entry;
  logic [FLAG_PORTS-1:0]           flag_valid;
  logic [FLAG_PORTS*9-1:0]         flag_result;
  logic [COMPLETION_PORTS-1:0]     ldc_valid;
  logic [COMPLETION_PORTS*6-1:0]   ldc_entry;
  logic [255:0]                    fill_in_data;
  logic [23:0]                     fill_in_ctrl;
  logic [255:0]                    fill_out_data;
  logic [23:0]                     fill_out_ctrl;
  logic                            ring_clk;
  logic                            ring_rst_n;
  logic                            ring_in_valid;
  logic                            ring_in_write;
  logic                            ring_in_ack;
  logic [11:0]                     ring_in_addr;
  logic [31:0]                     ring_in_data;
  logic                            ring_out_valid;
  logic                            ring_out_write;
  logic                            ring_out_ack;
  logic [11:0]                     ring_out_addr;
  logic [31:0]                     ring_out_data;
  logic                            scan_en;
  logic                            test_mode;
  logic [15:0]                     scan_in;
  logic [15:0]                     scan_out;

  issue_scheduler dut (.*);

  // Run settings
  string test_name = "workload";
  int    seed = 1;
  real   period_ns = 1.111;
  real   core_high_ns = 0.555;
  real   core_low_ns = 0.556;
  real   drive_delay_ns = 0.278;
  real   sample_delay_ns = 0.813;
  real   ring_period_ns = 10.0;
  real   ring_phase_ns = 3.3;
  bit    random_mode = 1'b0;
  bit    random_latency = 1'b0;
  bit    trace = 1'b0;
  int    cycle_limit = 20000;
  int    ring_timeout = RING_TIMEOUT;

  // Draw random numbers here, not with $urandom, which gate runs reseed
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(input int range);
    return int'(next_random() % 32'(range));
  endfunction

  function automatic bit chance(input int percent);
    return pick(100) < percent;
  endfunction

  function automatic logic [63:0] random64();
    return {next_random(), next_random()};
  endfunction

  function automatic logic [GROUP*SLOT_WIDTH-1:0] random_slots();
    logic [GROUP*SLOT_WIDTH-1:0] bits;
    for (int i = 0; i < GROUP * SLOT_WIDTH / 32; i++) begin
      bits[32*i +: 32] = next_random();
    end
    return bits;
  endfunction

  // Errors and the end of a run
  bit finished = 1'b0;
  int error_count = 0;
  int cycle = 0;

  function automatic void report_error(input string message);
    if (finished) begin
      return;
    end
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    error_count++;
    if (error_count >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  function automatic void report_progress(input string message);
    if (finished) begin
      return;
    end
    $display("[%0d] %s", cycle, message);
  endfunction

  // Expected entries and rename groups
  typedef struct {
    logic [6:0]               rob;
    logic [5:0]               banks;
    int                       kind;
    int                       port_class;
    logic [3:0]               nzcv;
    int                       latency;
    int                       dep [3];
    int                       fdep;
    logic [PAYLOAD_WIDTH-1:0] payload;
    logic [PAYLOAD_WIDTH-1:0] care;
    bit                       flags_writer;
    bit                       measure;
    int                       group;
    int                       write_cycle;
    int                       bank;
    int                       slot;
    int                       grant_cycle;
    int                       issue_cycle;
    logic [5:0]               issue_entry;
    int                       done_cycle;
    int                       flags_cycle;
    bit                       discarded;
  } record_t;

  typedef struct {
    logic [GROUP-1:0]            mask;
    logic [GROUP*SLOT_WIDTH-1:0] uop;
    int                          first;
    int                          count;
    int                          earliest;
    int                          taken_cycle;
    bit                          discarded;
  } group_t;

  record_t records [MAX_RECORDS];
  group_t  groups [MAX_GROUPS];
  int      record_count = 0;
  int      group_count = 0;
  int      offer_index = 0;
  int      oldest_open = 0;

  // Scheduler model
  int buffer [$];
  int slot_record [BANKS][ENTRIES];
  int grant_kind [BANKS][4];
  int port3_kind [4] = '{NONE, NONE, NONE, NONE};
  bit predicted_ready = 1'b1;
  int epoch_start = NEVER;
  bit pair_phase [3] = '{1'b1, 1'b1, 1'b1};
  bit throttle_enabled = 1'b1;
  bit sensor_enabled = 1'b1;
  int warn_from [$];
  int warn_until [$];
  int warn_count = 0;

  // Completions and flags results to send
  int event_due [$];
  int event_record [$];
  bit event_flags [$];
  int event_port [$];

  // Statistics
  int issued_total = 0;
  int issue_peak = 0;
  int taken_micro_ops = 0;
  int first_offer_cycle = NEVER;
  int last_take_cycle = 0;
  int last_issue_cycle = 0;
  int measured_latency = NONE;
  int popcount_history [64];

  // Core clock and reset pin
  int   core_high_edges = 0;
  bit   core_fell = 1'b0;
  bit   core_reset_seen = 1'b0;
  bit   core_accepting = 1'b0;
  real  core_edge_time = 0.0;
  real  core_reset_time = 0.0;
  event cycle_done;

  // Stimulus of the dispatch and result ports
  int         offered_group = NONE;
  bit         offered_junk = 1'b0;
  int         bubble_left = 0;
  bit         junk_in_reset = 1'b0;
  bit         offer_at_release = 1'b0;
  int         duplicate_cycle = NEVER;
  logic [3:0] duplicate_ports = '0;
  logic [8:0] duplicate_value = '0;
  int         droop_from = NEVER;
  int         droop_until = NEVER;

  // Fill bus expectation
  logic [255:0] fill_sent_data = '0;
  logic [23:0]  fill_sent_ctrl = '0;
  logic [23:0]  fill_sent_ctrl_prev = '0;
  logic [255:0] fill_pending_data = '0;
  bit           fill_pending = 1'b0;
  logic [255:0] fill_expected_data = '0;
  bit           fill_data_known = 1'b0;

  // Issue port hold expectation
  logic [PAYLOAD_WIDTH-1:0] last_payload [BANKS];
  logic [5:0]               last_entry [BANKS];
  bit                       port_armed [BANKS] = '{BANKS{1'b0}};

  // Cycles before the sensor inputs are checked again
  int sensor_settle = 0;

  // Ring clock, reset pin and registers
  int          ring_cycle = 0;
  int          ring_high_edges = 0;
  bit          ring_fell = 1'b0;
  bit          ring_reset_seen = 1'b0;
  int          ring_edges_after_leave = NEVER;
  event        ring_edge_done;
  bit          ring_junk_in_reset = 1'b0;
  int          ring_packets = 0;
  logic [31:0] control_value = CONTROL_RESET;
  logic [31:0] trim_value = TRIM_RESET;
  logic [31:0] temp_value = 32'h0;

  // Packet offered by the master
  bit          ring_send = 1'b0;
  bit          ring_any = 1'b0;
  logic        send_write = 1'b0;
  logic        send_ack = 1'b0;
  logic [11:0] send_addr = '0;
  logic [31:0] send_data = '0;
  bit          background_done = 1'b1;

  // Packet in flight and its return
  bit          ring_driving = 1'b0;
  bit          ring_outstanding = 1'b0;
  bit          ring_done = 1'b0;
  bit          ring_dropped = 1'b0;
  int          ring_sent_cycle = 0;
  real         flight_accept_time = 0.0;
  bit          flight_forward = 1'b0;
  logic        flight_write = 1'b0;
  logic        flight_ack = 1'b0;
  logic [11:0] flight_addr = '0;
  logic [31:0] flight_data = '0;
  bit          flight_core_side = 1'b0;
  bit          flight_core_hit = 1'b0;
  bit          flight_uncertain = 1'b0;
  bit          flight_in_reset = 1'b0;
  bit          flight_reset_during = 1'b0;
  bit          flight_any = 1'b0;
  logic        result_write = 1'b0;
  logic [31:0] result_data = '0;
  logic        ring_result_write = 1'b0;
  logic [31:0] ring_result_data = '0;

  // Generated traffic
  int         traffic_mix = MIX_OFF;
  int         traffic_left = 0;
  int         traffic_gap = 0;
  int         gen_rob = 0;
  int         next_tag = 0;
  int         tag_producer [256];
  int         flags_writer_of [32];
  logic [3:0] flags_value [32];
  int         recent [$];
  logic [7:0] idle_tags [$];
  int         burst_blocker = NONE;

  // Group built by a test
  logic [GROUP*SLOT_WIDTH-1:0] build_uop = '0;
  logic [GROUP-1:0]            build_mask = '0;
  int                          build_first = 0;

  function automatic int new_record();
    int r;
    if (record_count >= MAX_RECORDS) begin
      report_error("too many records for the bench");
      finish_run();
    end
    r = record_count;
    record_count++;
    records[r].rob = '0;
    records[r].banks = '0;
    records[r].kind = KIND_SINGLE;
    records[r].port_class = CLASS_ALU;
    records[r].nzcv = '0;
    records[r].latency = 0;
    records[r].dep[0] = NONE;
    records[r].dep[1] = NONE;
    records[r].dep[2] = NONE;
    records[r].fdep = NONE;
    records[r].payload = '0;
    records[r].care = '1;
    records[r].flags_writer = 1'b0;
    records[r].measure = 1'b0;
    records[r].group = NONE;
    records[r].write_cycle = NONE;
    records[r].bank = NONE;
    records[r].slot = NONE;
    records[r].grant_cycle = NONE;
    records[r].issue_cycle = NONE;
    records[r].issue_entry = '0;
    records[r].done_cycle = NONE;
    records[r].flags_cycle = NONE;
    records[r].discarded = 1'b0;
    return r;
  endfunction

  function automatic int new_group(input logic [GROUP-1:0] mask, input logic [GROUP*SLOT_WIDTH-1:0] uop,
                                   input int first, input int count, input int earliest);
    int g;
    if (group_count >= MAX_GROUPS) begin
      report_error("too many groups for the bench");
      finish_run();
    end
    g = group_count;
    group_count++;
    groups[g].mask = mask;
    groups[g].uop = uop;
    groups[g].first = first;
    groups[g].count = count;
    groups[g].earliest = earliest;
    groups[g].taken_cycle = NONE;
    groups[g].discarded = 1'b0;
    for (int r = first; r < first + count; r++) begin
      records[r].group = g;
    end
    return g;
  endfunction

  // Case file reader
  function automatic bit is_hex(input byte character);
    return (character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
           (character >= "A" && character <= "F");
  endfunction

  function automatic bit layout_ok(input string line, input int widths [11], input int fields);
    int position;
    position = 1;
    for (int i = 0; i < fields; i++) begin
      if (position >= line.len() || line[position] != " ") begin
        return 1'b0;
      end
      position++;
      for (int k = 0; k < widths[i]; k++) begin
        if (position >= line.len() || !is_hex(line[position])) begin
          return 1'b0;
        end
        position++;
      end
    end
    return position == line.len();
  endfunction

  task automatic read_cases(input string path);
    int fd;
    int line_number;
    int status;
    bit ended;
    string line;
    int group_widths [11];
    int entry_widths [11];
    logic [3:0] mask;
    logic [SLOT_WIDTH-1:0] slot [GROUP];
    logic [11:0] fields [10];
    logic [139:0] payload;
    int r;
    int pointer;
    int last;

    group_widths = '{1, 40, 40, 40, 40, 0, 0, 0, 0, 0, 0};
    entry_widths = '{3, 2, 2, 1, 1, 2, 3, 3, 3, 3, 35};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      report_error($sformatf("cannot open case file %s", path));
      finish_run();
    end
    report_progress($sformatf("reading %s", path));

    // Read the records
    line_number = 0;
    ended = 1'b0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      while (line.len() > 0 && (line[line.len()-1] == "\n" || line[line.len()-1] == "\r")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (ended) begin
        report_error($sformatf("%s:%0d: text after END", path, line_number));
        break;
      end
      if (line.len() == 0) begin
        report_error($sformatf("%s:%0d: empty line", path, line_number));
        continue;
      end
      if (line[0] == "#") begin
        continue;
      end
      if (line == "END") begin
        ended = 1'b1;
        continue;
      end
      if (line[0] == "G") begin
        if (!layout_ok(line, group_widths, 5)) begin
          report_error($sformatf("%s:%0d: malformed group record", path, line_number));
          continue;
        end
        status = $sscanf(line, "G %h %h %h %h %h", mask, slot[0], slot[1], slot[2], slot[3]);
        if (status != 5 || mask == '0) begin
          report_error($sformatf("%s:%0d: unreadable group record", path, line_number));
          continue;
        end
        void'(new_group(mask, {slot[3], slot[2], slot[1], slot[0]}, NONE, 0, 0));
      end else if (line[0] == "E") begin
        if (!layout_ok(line, entry_widths, 11)) begin
          report_error($sformatf("%s:%0d: malformed entry record", path, line_number));
          continue;
        end
        status = $sscanf(line, "E %h %h %h %h %h %h %h %h %h %h %h", fields[0], fields[1], fields[2],
                         fields[3], fields[4], fields[5], fields[6], fields[7], fields[8], fields[9], payload);
        if (status != 11) begin
          report_error($sformatf("%s:%0d: unreadable entry record", path, line_number));
          continue;
        end
        r = new_record();
        if (int'(fields[0]) != r) begin
          report_error($sformatf("%s:%0d: entry number %0d, expected %0d", path, line_number, fields[0], r));
        end
        records[r].rob = fields[1][6:0];
        records[r].banks = fields[2][5:0];
        records[r].kind = int'(fields[3]);
        records[r].nzcv = fields[4][3:0];
        records[r].latency = int'(fields[5]);
        for (int k = 0; k < 3; k++) begin
          records[r].dep[k] = (fields[6+k] == 12'hfff) ? NONE : int'(fields[6+k]);
        end
        records[r].fdep = (fields[9] == 12'hfff) ? NONE : int'(fields[9]);
        records[r].payload = payload[PAYLOAD_WIDTH-1:0];
        records[r].flags_writer = payload[127];
        records[r].port_class = class_of_banks(records[r].banks);

        // Check the fields against the format
        if (fields[1] > 12'h7f || payload[139:138] != 2'b00 || records[r].kind > KIND_LOAD ||
            !(fields[2] inside {12'h0f, 12'h01, 12'h08, 12'h30}) || fields[4] > 12'hf) begin
          report_error($sformatf("%s:%0d: field out of range", path, line_number));
        end
        if ((records[r].kind == KIND_LOAD && records[r].banks != BANKS_ADDRESS) ||
            (records[r].kind == KIND_MUL && records[r].banks != BANKS_MUL)) begin
          report_error($sformatf("%s:%0d: kind does not match the banks", path, line_number));
        end
        if ((records[r].kind == KIND_LOAD || records[r].flags_writer) &&
            (records[r].latency < 1 || records[r].latency > 15)) begin
          report_error($sformatf("%s:%0d: latency out of range", path, line_number));
        end
        for (int k = 0; k < 3; k++) begin
          if (records[r].dep[k] >= r) begin
            report_error($sformatf("%s:%0d: dependency on a younger entry", path, line_number));
          end
        end
        if (records[r].fdep != NONE && (records[r].fdep >= r || !records[records[r].fdep].flags_writer)) begin
          report_error($sformatf("%s:%0d: bad flags dependency", path, line_number));
        end
      end else begin
        report_error($sformatf("%s:%0d: unknown record '%s'", path, line_number, line.substr(0, 0)));
      end
    end
    $fclose(fd);
    if (!ended) begin
      report_error($sformatf("%s: no END record", path));
    end

    // Assign the entries to their groups by reorder index
    pointer = 0;
    for (int g = 0; g < group_count; g++) begin
      groups[g].first = pointer;
      last = NONE;
      for (int i = 0; i < GROUP; i++) begin
        logic [SLOT_WIDTH-1:0] s;
        if (!groups[g].mask[i]) begin
          continue;
        end
        s = groups[g].uop[SLOT_WIDTH*i +: SLOT_WIDTH];
        if (pointer < record_count && records[pointer].rob == s[82:76]) begin
          records[pointer].group = g;
          records[pointer].care[97:90] = s[98] ? 8'hff : 8'h00;
          last = pointer;
          pointer++;
        end else if (s[147] && last != NONE && records[last].payload[137] && s[82:76] == records[last].rob + 7'd1) begin
          records[last].care[97:90] = s[98] ? 8'hff : 8'h00;
        end else begin
          report_error($sformatf("%s: group %0d slot %0d matches no entry record", path, g, i));
          finish_run();
        end
      end
      groups[g].count = pointer - groups[g].first;
    end
    if (pointer != record_count) begin
      report_error($sformatf("%s: %0d entry records belong to no group", path, record_count - pointer));
    end
    report_progress($sformatf("%0d groups, %0d entries", group_count, record_count));
  endtask

  // Micro-ops built by the bench
  function automatic logic [PAYLOAD_WIDTH-1:0] payload_care(input uop_t u);
    logic [PAYLOAD_WIDTH-1:0] care;
    care = '1;
    if (!u.dst_valid) begin
      care[97:90] = '0;
    end
    return care;
  endfunction

  function automatic int kind_of_uop(input uop_t u);
    if (u.port_class == 2'(CLASS_MUL)) begin
      return KIND_MUL;
    end
    if (u.port_class == 2'(CLASS_ADDRESS) && u.dst_valid) begin
      return KIND_LOAD;
    end
    return KIND_SINGLE;
  endfunction

  function automatic int record_from_uop(input uop_t u, input logic [3:0] nzcv, input int latency,
                                         input int dep0, input int dep1, input int dep2, input int fdep);
    int r;
    r = new_record();
    records[r].rob = u.rob;
    records[r].port_class = int'(u.port_class);
    records[r].banks = banks_of_class(int'(u.port_class));
    records[r].kind = kind_of_uop(u);
    records[r].nzcv = nzcv;
    records[r].latency = latency;
    records[r].dep[0] = dep0;
    records[r].dep[1] = dep1;
    records[r].dep[2] = dep2;
    records[r].fdep = fdep;
    records[r].payload = single_payload(u);
    records[r].care = payload_care(u);
    records[r].flags_writer = u.flags_write;
    return r;
  endfunction

  function automatic int wake_cycle(input int r);
    if (r == NONE) begin
      return 0;
    end
    if (records[r].grant_cycle == NONE) begin
      return NEVER;
    end
    case (records[r].kind)
      KIND_MUL: return records[r].grant_cycle + 3;
      KIND_LOAD: return (records[r].done_cycle == NONE) ? NEVER : records[r].done_cycle + 1;
      default: return records[r].grant_cycle + 1;
    endcase
  endfunction

  function automatic bit slot_free(input int bank, input int slot, input int at);
    int r;
    r = slot_record[bank][slot];
    if (r == NONE || records[r].discarded) begin
      return 1'b1;
    end
    return wake_cycle(r) != NEVER && wake_cycle(r) + 1 <= at;
  endfunction

  function automatic bit record_ready(input int r, input int at);
    int f;
    if (records[r].write_cycle == NONE || records[r].write_cycle >= at || records[r].grant_cycle != NONE ||
        records[r].discarded) begin
      return 1'b0;
    end
    f = records[r].fdep;
    if (f != NONE && (records[f].flags_cycle == NONE || records[f].flags_cycle + 1 > at)) begin
      return 1'b0;
    end
    for (int k = 0; k < 3; k++) begin
      if (records[r].dep[k] != NONE && wake_cycle(records[r].dep[k]) > at) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int oldest_entry(input int bank, input int at);
    int best;
    int r;
    best = NONE;
    for (int i = 0; i < ENTRIES; i++) begin
      r = slot_record[bank][i];
      if (r == NONE || !record_ready(r, at)) begin
        continue;
      end
      if (best == NONE || records[r].write_cycle < records[best].write_cycle) begin
        best = r;
      end
    end
    return best;
  endfunction

  // Apply the bank 3 hold after the age order, so that a held oldest entry blocks every younger multiply
  function automatic int oldest_ready(input int bank, input int at);
    int best;
    best = oldest_entry(bank, at);
    if (best != NONE && multiply_hold(bank, at) && records[best].kind != KIND_MUL) begin
      return NONE;
    end
    return best;
  endfunction

  function automatic bit multiply_hold(input int bank, input int at);
    return bank == 3 && grant_kind[3][(at - 2) & 3] == KIND_MUL;
  endfunction

  function automatic bit warn_at(input int at);
    for (int i = 0; i < warn_from.size(); i++) begin
      if (at >= warn_from[i] && at <= warn_until[i]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit throttle_active(input int at);
    if (!throttle_enabled) begin
      return 1'b0;
    end
    for (int c = at - HOLD_CYCLES; c <= at; c++) begin
      if (warn_at(c)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Discard everything on a core reset
  function automatic void model_core_reset();
    for (int r = oldest_open; r < record_count; r++) begin
      if (records[r].issue_cycle == NONE) begin
        records[r].discarded = 1'b1;
      end
    end
    for (int g = offer_index; g < group_count; g++) begin
      groups[g].discarded = 1'b1;
    end
    offer_index = group_count;
    buffer.delete();
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        slot_record[b][i] = NONE;
      end
      for (int k = 0; k < 4; k++) begin
        grant_kind[b][k] = NONE;
      end
    end
    event_due.delete();
    event_record.delete();
    event_flags.delete();
    event_port.delete();
    predicted_ready = 1'b1;
    epoch_start = NEVER;
    pair_phase = '{1'b1, 1'b1, 1'b1};
    warn_from.delete();
    warn_until.delete();
    warn_count = 0;
    throttle_enabled = 1'b1;
    sensor_enabled = 1'b1;
    control_value = CONTROL_RESET;
    trim_value = TRIM_RESET;
    generator_reset();
  endfunction

  function automatic void schedule_event(input int due, input int r, input bit flags, input int port);
    event_due.push_back(due);
    event_record.push_back(r);
    event_flags.push_back(flags);
    event_port.push_back(port);
  endfunction

  function automatic int entry_index(input int r);
    return records[r].bank * ENTRIES + records[r].slot;
  endfunction

  // Check one issued micro-op against its entry record
  function automatic int match_record(input logic [6:0] rob);
    while (oldest_open < record_count &&
           (records[oldest_open].issue_cycle != NONE || records[oldest_open].discarded)) begin
      oldest_open++;
    end
    for (int r = oldest_open; r < record_count; r++) begin
      if (records[r].issue_cycle == NONE && !records[r].discarded && records[r].rob == rob) begin
        return r;
      end
    end
    return NONE;
  endfunction

  function automatic void scoreboard_check(input int port, input int r, input logic [PAYLOAD_WIDTH-1:0] payload);
    int d;
    int bound;
    int f;
    if (((payload ^ records[r].payload) & records[r].care) != '0) begin
      report_error($sformatf("port %0d entry %0d payload %h, expected %h", port, r, payload, records[r].payload));
    end
    if (!records[r].banks[port]) begin
      report_error($sformatf("entry %0d issued on port %0d, allowed banks %h", r, port, records[r].banks));
    end
    if (records[r].group == NONE || groups[records[r].group].taken_cycle == NONE) begin
      report_error($sformatf("entry %0d issued before its group was taken", r));
    end else if (cycle < groups[records[r].group].taken_cycle + 4) begin
      report_error($sformatf("entry %0d issued %0d cycles after dispatch", r,
                             cycle - groups[records[r].group].taken_cycle));
    end
    for (int k = 0; k < 3; k++) begin
      d = records[r].dep[k];
      if (d == NONE) begin
        continue;
      end
      if (records[d].issue_cycle == NONE) begin
        report_error($sformatf("entry %0d issued before its producer %0d", r, d));
        continue;
      end
      case (records[d].kind)
        KIND_MUL: bound = records[d].issue_cycle + 3;
        KIND_LOAD: bound = (records[d].done_cycle == NONE) ? NEVER : records[d].done_cycle + 3;
        default: bound = records[d].issue_cycle + 1;
      endcase
      if (cycle < bound) begin
        report_error($sformatf("entry %0d issued at %0d, its producer %0d allows %0d", r, cycle, d, bound));
      end
    end
    f = records[r].fdep;
    if (f != NONE) begin
      if (records[f].flags_cycle == NONE) begin
        report_error($sformatf("entry %0d issued before the flags result of %0d", r, f));
      end else if (cycle < records[f].flags_cycle + 3) begin
        report_error($sformatf("entry %0d issued at %0d, flags result of %0d in %0d", r, cycle, f,
                               records[f].flags_cycle));
      end
    end
  endfunction

  // Compare the grants of a cycle with the issue ports two cycles later
  function automatic void model_grants(input int at);
    int candidate [BANKS];
    bit expected;
    bit consistent;
    bit any_phase;
    int r;
    int m;
    int pair;
    bit active;
    logic [PAYLOAD_WIDTH-1:0] payload;
    logic [5:0] entry;
    string detail;

    for (int b = 0; b < BANKS; b++) begin
      candidate[b] = oldest_ready(b, at);
    end

    // Compare with the throttle limit applied
    active = throttle_active(at);
    if (active) begin
      any_phase = 1'b0;
      for (int phase = 0; phase < 3; phase++) begin
        if (!pair_phase[phase]) begin
          continue;
        end
        pair = (at + phase) % 3;
        consistent = 1'b1;
        for (int b = 0; b < BANKS; b++) begin
          expected = candidate[b] != NONE && (b / 2 == pair);
          if (iss_valid[b] != expected) begin
            consistent = 1'b0;
          end
        end
        pair_phase[phase] = consistent;
        any_phase |= consistent;
      end
      if (!any_phase) begin
        detail = "";
        for (int b = 0; b < BANKS; b++) begin
          detail = {detail, $sformatf(" %0d", candidate[b])};
        end
        report_error($sformatf("throttled grants of cycle %0d: iss_valid %b, ready entries per bank%s", at,
                               iss_valid, detail));
      end
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (iss_valid[b] && candidate[b] == NONE && oldest_entry(b, at) != NONE) begin
          report_error($sformatf("port %0d issues, its oldest ready entry %0d (rob %h) was held in cycle %0d", b,
                                 oldest_entry(b, at), records[oldest_entry(b, at)].rob, at));
        end else if (iss_valid[b] && candidate[b] == NONE) begin
          report_error($sformatf("port %0d issues, no entry of bank %0d was ready in cycle %0d", b, b, at));
        end else if (!iss_valid[b] && candidate[b] != NONE) begin
          report_error($sformatf("port %0d idle, entry %0d (rob %h) was ready in cycle %0d", b, candidate[b],
                                 records[candidate[b]].rob, at));
        end
      end
    end

    // Record what was issued
    for (int b = 0; b < BANKS; b++) begin
      grant_kind[b][at & 3] = NONE;
      if (!iss_valid[b]) begin
        continue;
      end
      payload = iss_payload[PAYLOAD_WIDTH*b +: PAYLOAD_WIDTH];
      entry = iss_entry[6*b +: 6];
      m = match_record(payload[82:76]);
      if (m == NONE) begin
        report_error($sformatf("port %0d issues rob %h, which no waiting entry has", b, payload[82:76]));
        continue;
      end
      scoreboard_check(b, m, payload);
      r = candidate[b];
      if (r != NONE && r != m) begin
        report_error($sformatf("port %0d issues entry %0d, the oldest ready of bank %0d is %0d", b, m, b, r));
      end
      r = m;
      if (trace) begin
        report_progress($sformatf("I: entry %0d (rob %h) on port %0d, iss_entry %0d, granted in %0d", r,
                                  records[r].rob, b, entry, at));
      end
      if (records[r].bank != b) begin
        report_error($sformatf("entry %0d was steered to bank %0d, issues on port %0d", r, records[r].bank, b));
      end else if (entry != 6'(entry_index(r))) begin
        report_error($sformatf("port %0d iss_entry %0d, entry %0d sits at %0d", b, entry, r, entry_index(r)));
      end
      records[r].grant_cycle = at;
      records[r].issue_cycle = cycle;
      records[r].issue_entry = entry;
      grant_kind[b][at & 3] = records[r].kind;
      issued_total++;
      last_issue_cycle = cycle;
      if (records[r].measure) begin
        int latency;
        latency = cycle - groups[records[r].group].taken_cycle;
        report_progress($sformatf("entry %0d on port %0d: %0d cycles from dispatch to issue", r, b, latency));
        if (latency > measured_latency) begin
          measured_latency = latency;
        end
      end

      // Schedule the completion or flags result
      if (records[r].latency > 0) begin
        int latency;
        latency = random_latency ? 1 + pick(15) : records[r].latency;
        if (records[r].kind == KIND_LOAD) begin
          schedule_event(cycle + latency, r, 1'b0, NONE);
        end
        if (records[r].flags_writer) begin
          schedule_event(cycle + latency, r, 1'b1, NONE);
        end
      end
    end

    // Check that results never meet on port 3
    port3_kind[cycle & 3] = iss_valid[3] ? grant_kind[3][at & 3] : NONE;
    if (iss_valid[3] && port3_kind[cycle & 3] != KIND_MUL && port3_kind[(cycle - 2) & 3] == KIND_MUL) begin
      report_error("a single-cycle result meets a multiply result on port 3");
    end
  endfunction

  // Steer the head group in the W stage
  function automatic void model_dispatch(input int at);
    int g;
    int waiting [$];
    int placed [$];
    bit bank_free [BANKS];
    int free_slot [BANKS];
    bit bank_taken [BANKS];
    int branch;
    int multiply;
    int alu_banks [$];
    int address_banks [$];
    int n;
    int r;
    bit all_written;

    if (buffer.size() == 0) begin
      return;
    end
    g = buffer[0];
    if (groups[g].taken_cycle >= at) begin
      return;
    end

    // Find free slots at the start of the cycle
    for (int b = 0; b < BANKS; b++) begin
      bank_free[b] = 1'b0;
      free_slot[b] = NONE;
      bank_taken[b] = 1'b0;
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (slot_free(b, i, at)) begin
          bank_free[b] = 1'b1;
          free_slot[b] = i;
        end
      end
    end

    // Collect waiting micro-ops in program order
    for (int k = 0; k < groups[g].count; k++) begin
      r = groups[g].first + k;
      if (records[r].write_cycle == NONE) begin
        waiting.push_back(r);
        placed.push_back(NONE);
      end
    end

    // Place branch and multiply first
    branch = NONE;
    multiply = NONE;
    for (int k = 0; k < waiting.size(); k++) begin
      if (records[waiting[k]].port_class == CLASS_BRANCH && branch == NONE) begin
        branch = k;
      end
      if (records[waiting[k]].port_class == CLASS_MUL && multiply == NONE) begin
        multiply = k;
      end
    end
    if (branch != NONE && bank_free[0]) begin
      placed[branch] = 0;
      bank_taken[0] = 1'b1;
    end
    if (multiply != NONE && bank_free[3]) begin
      placed[multiply] = 3;
      bank_taken[3] = 1'b1;
    end

    // Place ALU and address micro-ops in order
    for (int b = 0; b < 4; b++) begin
      if (bank_free[b] && !bank_taken[b]) begin
        alu_banks.push_back(b);
      end
    end
    for (int b = 4; b < BANKS; b++) begin
      if (bank_free[b]) begin
        address_banks.push_back(b);
      end
    end
    n = 0;
    for (int k = 0; k < waiting.size(); k++) begin
      if (records[waiting[k]].port_class == CLASS_ALU) begin
        if (n < alu_banks.size()) begin
          placed[k] = alu_banks[n];
        end
        n++;
      end
    end
    n = 0;
    for (int k = 0; k < waiting.size(); k++) begin
      if (records[waiting[k]].port_class == CLASS_ADDRESS) begin
        if (n < address_banks.size()) begin
          placed[k] = address_banks[n];
        end
        n++;
      end
    end

    // Write up to the first micro-op without a bank
    all_written = 1'b1;
    for (int k = 0; k < waiting.size(); k++) begin
      if (placed[k] == NONE) begin
        all_written = 1'b0;
        break;
      end
      r = waiting[k];
      records[r].write_cycle = at;
      records[r].bank = placed[k];
      records[r].slot = free_slot[placed[k]];
      slot_record[placed[k]][free_slot[placed[k]]] = r;
      if (trace) begin
        report_progress($sformatf("W: entry %0d (rob %h, class %0d) to bank %0d slot %0d", r, records[r].rob,
                                  records[r].port_class, placed[k], free_slot[placed[k]]));
      end
    end
    if (all_written) begin
      void'(buffer.pop_front());
    end
  endfunction

  // Entry indices that an extra completion may target
  function automatic bit junk_target_safe(input int entry, input int at);
    int bank;
    int slot;
    int r;
    int d;
    if (entry >= BANKS * ENTRIES) begin
      return 1'b1;
    end
    bank = entry / ENTRIES;
    slot = entry % ENTRIES;
    r = slot_record[bank][slot];
    if (r == NONE || records[r].discarded || slot_free(bank, slot, at - 1)) begin
      return 1'b1;
    end
    if (records[r].kind != KIND_LOAD) begin
      return 1'b1;
    end
    if (records[r].grant_cycle != NONE) begin
      return 1'b0;
    end

    // Accept a load that can't be granted before the completion acts
    for (int k = 0; k < 3; k++) begin
      d = records[r].dep[k];
      if (d == NONE) begin
        continue;
      end
      if (records[d].kind == KIND_LOAD && records[d].done_cycle == NONE) begin
        return 1'b1;
      end
    end
    d = records[r].fdep;
    if (d != NONE && records[d].flags_cycle == NONE) begin
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // Drive the core inputs of one cycle
  function automatic void drive_core();
    bit open;
    int used_completion [COMPLETION_PORTS];
    int used_flags [FLAG_PORTS];
    int port;
    int r;
    int keep_due [$];
    int keep_record [$];
    bit keep_flags [$];
    int keep_port [$];
    logic [8:0] value;

    open = core_rst_n && core_high_edges >= 2;
    offered_group = NONE;
    offered_junk = 1'b0;
    disp_valid = '0;
    disp_uop = random_slots();

    // Offer a rename group
    if (!open) begin
      if (junk_in_reset && chance(70)) begin
        disp_valid = 4'(1 + pick(15));
        offered_junk = 1'b1;
      end
    end else begin
      if (offer_index >= group_count) begin
        generate_traffic();
      end
      if (bubble_left > 0 && !offer_at_release) begin
        bubble_left--;
      end else if (random_mode && !offer_at_release && chance(6)) begin
        bubble_left = pick(4);
      end else if (offer_index < group_count && groups[offer_index].earliest <= cycle) begin
        disp_valid = groups[offer_index].mask;
        for (int i = 0; i < GROUP; i++) begin
          if (groups[offer_index].mask[i] || !random_mode) begin
            disp_uop[SLOT_WIDTH*i +: SLOT_WIDTH] = groups[offer_index].uop[SLOT_WIDTH*i +: SLOT_WIDTH];
          end
        end
        offered_group = offer_index;
        offer_at_release = 1'b0;
        if (first_offer_cycle == NEVER) begin
          first_offer_cycle = cycle;
        end
      end
      if (offered_group == NONE && random_mode && !disp_ready && chance(50)) begin
        disp_valid = 4'(1 + pick(15));
        offered_junk = 1'b1;
      end
    end

    // Send due completions and flags results
    ldc_valid = '0;
    ldc_entry = 12'(next_random());
    flag_valid = '0;
    flag_result = 36'({next_random(), next_random()});
    for (int p = 0; p < COMPLETION_PORTS; p++) begin
      used_completion[p] = NONE;
    end
    for (int p = 0; p < FLAG_PORTS; p++) begin
      used_flags[p] = NONE;
    end
    if (!open) begin
      if (junk_in_reset) begin
        ldc_valid = 2'(pick(4));
        flag_valid = 4'(pick(16));
        for (int p = 0; p < FLAG_PORTS; p++) begin
          flag_result[9*p +: 4] = 4'hf;
        end
      end
    end else begin
      for (int k = 0; k < event_due.size(); k++) begin
        bit sent;
        sent = 1'b0;
        r = event_record[k];
        if (event_due[k] <= cycle) begin
          if (event_flags[k]) begin
            port = event_port[k];
            if (port == NONE) begin
              port = random_mode ? pick(FLAG_PORTS) : 0;
              for (int p = 0; p < FLAG_PORTS && used_flags[port] != NONE; p++) begin
                port = (port + 1) % FLAG_PORTS;
              end
            end
            if (used_flags[port] == NONE) begin
              used_flags[port] = r;
              flag_valid[port] = 1'b1;
              flag_result[9*port +: 9] = {records[r].payload[126:122], records[r].nzcv};
              records[r].flags_cycle = cycle;
              sent = 1'b1;
            end
          end else begin
            port = random_mode ? pick(COMPLETION_PORTS) : 0;
            if (used_completion[port] != NONE) begin
              port = 1 - port;
            end
            if (used_completion[port] == NONE) begin
              used_completion[port] = r;
              ldc_valid[port] = 1'b1;
              ldc_entry[6*port +: 6] = records[r].issue_entry;
              records[r].done_cycle = cycle;
              sent = 1'b1;
            end
          end
        end
        if (!sent) begin
          keep_due.push_back(event_due[k]);
          keep_record.push_back(event_record[k]);
          keep_flags.push_back(event_flags[k]);
          keep_port.push_back(event_port[k]);
        end
      end
      event_due = keep_due;
      event_record = keep_record;
      event_flags = keep_flags;
      event_port = keep_port;

      // Add results that must change nothing
      for (int p = 0; p < FLAG_PORTS; p++) begin
        if (cycle == duplicate_cycle && duplicate_ports[p] && used_flags[p] == NONE) begin
          flag_valid[p] = 1'b1;
          flag_result[9*p +: 9] = duplicate_value;
        end
      end
      if (random_mode) begin
        for (int p = 0; p < COMPLETION_PORTS; p++) begin
          if (used_completion[p] != NONE) begin
            continue;
          end
          if (used_completion[1 - p] != NONE && chance(30)) begin
            ldc_valid[p] = 1'b1;
            ldc_entry[6*p +: 6] = ldc_entry[6*(1-p) +: 6];
          end else if (chance(25)) begin
            int target;
            target = pick(64);
            if (junk_target_safe(target, cycle)) begin
              ldc_valid[p] = 1'b1;
              ldc_entry[6*p +: 6] = 6'(target);
            end
          end
        end
        for (int p = 1; p < FLAG_PORTS; p++) begin
          if (used_flags[p] == NONE && used_flags[p-1] != NONE && chance(30)) begin
            value = flag_result[9*(p-1) +: 9];
            flag_valid[p] = 1'b1;
            flag_result[9*p +: 9] = {value[8:4], ~value[3:0]};
          end
        end
      end
    end

    // Drive a fill beat
    fill_in_ctrl = 24'(next_random());
    fill_in_data = {random64(), random64(), random64(), random64()};
    if (chance(40)) begin
      fill_in_ctrl[0] = 1'b0;
    end
    fill_sent_data = fill_in_data;
    fill_sent_ctrl = fill_in_ctrl;

    // Request the warning for the next cycle
    droop_request = (cycle + 1 >= droop_from) && (cycle + 1 <= droop_until);

    // Hold functional mode
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'(next_random());
  endfunction

  // Check the core outputs of one cycle
  function automatic void sample_core();
    bit accepting;
    int count;
    logic [PAYLOAD_WIDTH-1:0] payload;

    accepting = core_rst_n && core_high_edges >= 2 && !core_fell;
    if (!core_reset_seen) begin
      core_accepting = 1'b0;
      return;
    end

    // Check values every cycle
    if ($isunknown({disp_ready, iss_valid, fill_out_ctrl[0], ring_out_valid})) begin
      report_error("unknown value on a control output");
    end

    // Check that idle issue ports hold. A core reset may leave a micro-op granted before it in the issue
    // register, so the check starts again after each reset.
    for (int b = 0; b < BANKS; b++) begin
      payload = iss_payload[PAYLOAD_WIDTH*b +: PAYLOAD_WIDTH];
      if (!accepting) begin
        port_armed[b] = 1'b0;
      end else if (iss_valid[b] || !port_armed[b]) begin
        last_payload[b] = payload;
        last_entry[b] = iss_entry[6*b +: 6];
        port_armed[b] = 1'b1;
      end else if (payload != last_payload[b] || iss_entry[6*b +: 6] != last_entry[b]) begin
        report_error($sformatf("port %0d payload or entry changed while iss_valid is low", b));
        last_payload[b] = payload;
        last_entry[b] = iss_entry[6*b +: 6];
      end
    end

    // Check the fill bus one cycle later
    if (fill_out_ctrl != (core_accepting && accepting ? fill_sent_ctrl_prev : 24'h0)) begin
      report_error($sformatf("fill_out_ctrl %h, expected %h", fill_out_ctrl,
                             core_accepting && accepting ? fill_sent_ctrl_prev : 24'h0));
    end
    if (fill_data_known && fill_out_data != fill_expected_data) begin
      report_error("fill_out_data differs from the last valid beat");
    end
    if (accepting && fill_sent_ctrl[0]) begin
      fill_pending_data = fill_sent_data;
      fill_pending = 1'b1;
    end else begin
      fill_pending = 1'b0;
    end

    // Check that nothing moves in reset
    if (!accepting) begin
      if (disp_ready || iss_valid != '0) begin
        report_error($sformatf("disp_ready %b iss_valid %b in core reset", disp_ready, iss_valid));
      end
      core_accepting = 1'b0;
      return;
    end
    if (epoch_start == NEVER) begin
      epoch_start = cycle;
      report_progress("core out of reset");
    end

    // Check the grants of two cycles ago
    if (cycle - 2 >= epoch_start) begin
      model_grants(cycle - 2);
    end else if (iss_valid != '0) begin
      report_error($sformatf("iss_valid %b before any grant was possible", iss_valid));
    end
    count = 0;
    for (int b = 0; b < BANKS; b++) begin
      count += int'(iss_valid[b]);
    end
    if (count > issue_peak) begin
      issue_peak = count;
    end
    popcount_history[cycle & 63] = count;

    // Model the W stage, then the handshake
    model_dispatch(cycle);
    if (disp_ready != predicted_ready) begin
      report_error($sformatf("disp_ready %b, expected %b (%0d groups held)", disp_ready, predicted_ready,
                             buffer.size()));
    end
    if (disp_ready && disp_valid != '0) begin
      if (offered_junk) begin
        report_error("a group was taken that rename offered with disp_ready low");
      end else if (offered_group != NONE) begin
        groups[offered_group].taken_cycle = cycle;
        if (trace) begin
          report_progress($sformatf("D: group %0d, mask %b, entries %0d to %0d", offered_group,
                                    groups[offered_group].mask, groups[offered_group].first,
                                    groups[offered_group].first + groups[offered_group].count - 1));
        end
        buffer.push_back(offered_group);
        offer_index++;
        taken_micro_ops += count_ones({4'b0, groups[offered_group].mask});
        last_take_cycle = cycle;
      end
    end
    predicted_ready = buffer.size() < 2;
    core_accepting = 1'b1;
  endfunction

  // Core clock and the per-cycle work
  task automatic core_clock();
    core_clk = 1'b0;
    forever begin
      #(core_low_ns) core_clk = 1'b1;
      #(core_high_ns) core_clk = 1'b0;
    end
  endtask

  task automatic core_loop();
    forever begin
      @(posedge core_clk);
      core_edge_time = $realtime;
      if (core_rst_n && core_high_edges == 1) begin
        ring_edges_after_leave = 0;
      end
      core_high_edges = core_rst_n ? ((core_high_edges < 2) ? core_high_edges + 1 : 2) : 0;
      core_fell = !core_rst_n;
      if (fill_pending) begin
        fill_expected_data = fill_pending_data;
        fill_data_known = 1'b1;
      end
      fill_sent_ctrl_prev = fill_sent_ctrl;
      cycle++;
      #(drive_delay_ns);
      drive_core();
      #(sample_delay_ns);
      sample_core();
      check_sensor_inputs();
      -> cycle_done;
      if (cycle >= cycle_limit) begin
        report_error($sformatf("watchdog: run still going after %0d cycles", cycle_limit));
        finish_run();
      end
      if (record_count > oldest_open && cycle - last_issue_cycle > STALL_LIMIT && core_accepting &&
          pending_records() > 0) begin
        report_error($sformatf("watchdog: nothing issued for %0d cycles, %0d entries waiting", STALL_LIMIT,
                               pending_records()));
        finish_run();
      end
      if (cycle % 500 == 0) begin
        report_progress($sformatf("%0d groups taken, %0d of %0d entries issued, %0d ring packets",
                                  offer_index, issued_total, record_count, ring_packets));
      end
    end
  endtask

  function automatic int pending_records();
    int total;
    total = 0;
    for (int r = oldest_open; r < record_count; r++) begin
      if (records[r].issue_cycle == NONE && !records[r].discarded && records[r].group != NONE &&
          groups[records[r].group].taken_cycle != NONE) begin
        total++;
      end
    end
    return total;
  endfunction

  // The bench moves the reset pin only between driving and sampling, so that each edge sees a known level
  function automatic void check_reset_phase();
    real phase;
    phase = ($realtime - core_edge_time) / period_ns;
    if (core_reset_seen && (phase < 0.26 || phase > 0.97)) begin
      report_error($sformatf("bench moved core_rst_n at %.2f of a cycle", phase));
    end
  endfunction

  // Core reset pin, asserted at any phase
  task automatic core_reset_assert();
    check_reset_phase();
    core_rst_n = 1'b0;
    core_fell = 1'b1;
    core_high_edges = 0;
    ring_edges_after_leave = NEVER;
    sensor_settle = 4;
    if (core_reset_seen) begin
      model_core_reset();
      ring_core_reset_seen();
    end
    #0.01;
    if (core_reset_seen && (disp_ready || iss_valid != '0 || fill_out_ctrl != '0)) begin
      report_error($sformatf("outputs not cleared at once by core reset: disp_ready %b iss_valid %b fill_out_ctrl %h",
                             disp_ready, iss_valid, fill_out_ctrl));
    end
    core_reset_seen = 1'b1;
    core_reset_time = $realtime;
  endtask

  task automatic core_reset_release();
    check_reset_phase();
    core_rst_n = 1'b1;
    offer_at_release = 1'b1;
  endtask

  function automatic void check_sensor_inputs();
    if (!core_reset_seen) begin
      return;
    end
    if (sensor_settle > 0) begin
      sensor_settle--;
      return;
    end
    if (ring_outstanding && flight_write && flight_core_side && !flight_forward) begin
      return;
    end
    if (trim_applied !== trim_value[7:0]) begin
      report_error($sformatf("sensor trim %h, TRIM holds %h", trim_applied, trim_value[7:0]));
      sensor_settle = 1000;
    end
    if (enable_applied !== control_value[1]) begin
      report_error($sformatf("sensor enable %b, CONTROL holds %h", enable_applied, control_value));
      sensor_settle = 1000;
    end
  endfunction

  // Ring reset pin, asserted at any phase
  task automatic ring_reset_assert();
    ring_rst_n = 1'b0;
    ring_fell = 1'b1;
    ring_high_edges = 0;
    ring_junk_in_reset = 1'b1;
    #0.01;
    if (ring_out_valid) begin
      report_error("ring_out_valid not cleared at once by ring reset");
    end
  endtask

  task automatic ring_reset_release();
    ring_rst_n = 1'b1;
    ring_junk_in_reset = 1'b0;
  endtask

  // Register ring
  function automatic bit node_address(input logic [11:0] addr);
    return addr[11:8] == 4'h3;
  endfunction

  function automatic bit core_register(input logic [11:0] addr);
    return addr inside {REG_CONTROL, REG_TRIM, REG_TEMP, REG_WARN_COUNT};
  endfunction

  // Mark open core-side accesses as hit by a core reset
  function automatic void ring_core_reset_seen();
    if (ring_outstanding && flight_core_side && !flight_forward) begin
      flight_reset_during = 1'b1;
      if ($realtime - flight_accept_time < ring_period_ns) begin
        flight_core_hit = 1'b1;
      end else begin
        flight_uncertain = 1'b1;
      end
    end
  endfunction

  task automatic ring_clock();
    ring_clk = 1'b0;
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0) ring_clk = 1'b1;
      #(ring_period_ns / 2.0) ring_clk = 1'b0;
    end
  endtask

  task automatic ring_loop();
    forever begin
      @(posedge ring_clk);
      ring_high_edges = ring_rst_n ? ((ring_high_edges < 2) ? ring_high_edges + 1 : 2) : 0;
      if (ring_edges_after_leave < NEVER) begin
        ring_edges_after_leave++;
      end
      ring_fell = !ring_rst_n;
      ring_cycle++;
      -> ring_edge_done;
      #(ring_period_ns / 4.0);
      drive_ring();
      #(ring_period_ns * 0.75 - 0.05);
      sample_ring();
    end
  endtask

  function automatic void drive_ring();
    bit open;
    open = ring_rst_n && ring_high_edges >= 2;
    ring_in_valid = 1'b0;
    ring_in_write = 1'(next_random());
    ring_in_ack = 1'(next_random());
    ring_in_addr = 12'(next_random());
    ring_in_data = next_random();
    ring_driving = 1'b0;
    if (ring_send && open) begin
      assert (!ring_outstanding) else $error("ring master sent a packet with one outstanding");
      ring_in_valid = 1'b1;
      ring_in_write = send_write;
      ring_in_ack = send_ack;
      ring_in_addr = send_addr;
      ring_in_data = send_data;
      ring_send = 1'b0;
      ring_driving = 1'b1;
    end else if (!open && ring_junk_in_reset && chance(50)) begin
      ring_in_valid = 1'b1;
    end
  endfunction

  // Predict the response of this node
  function automatic void expect_response();
    flight_core_side = core_register(flight_addr);
    flight_core_hit = 1'b0;
    flight_reset_during = 1'b0;
    flight_in_reset = !core_rst_n || core_high_edges < 2 || ring_edges_after_leave + 1 <= 4;
    flight_uncertain = 1'b0;
    flight_any = ring_any;
    result_data = 32'h0;
    result_write = 1'b0;
    case (flight_addr)
      REG_ID: result_data = flight_write ? 32'h0 : ID_VALUE;
      REG_CONTROL: result_data = flight_write ? 32'h0 : control_value;
      REG_TRIM: result_data = flight_write ? 32'h0 : trim_value;
      REG_TEMP: result_data = flight_write ? 32'h0 : temp_value;
      REG_WARN_COUNT: result_data = flight_write ? 32'h0 : 32'(warn_count & 16'hffff);
      default: result_write = 1'b1;
    endcase
  endfunction

  function automatic void sample_ring();
    bit accepting;
    bit response_ok;
    accepting = ring_rst_n && ring_high_edges >= 2 && !ring_fell;
    if (!ring_reset_seen || !core_reset_seen) begin
      ring_driving = 1'b0;
      return;
    end

    // Check that nothing leaves in reset
    if (!accepting) begin
      if (ring_out_valid) begin
        report_error("ring_out_valid high in ring reset");
      end
      if (ring_driving || ring_outstanding) begin
        ring_outstanding = 1'b0;
        ring_dropped = 1'b1;
        ring_done = 1'b1;
      end
      ring_driving = 1'b0;
      return;
    end

    // Check a packet leaving this node
    if (ring_out_valid) begin
      ring_packets++;
      if (!ring_outstanding) begin
        report_error($sformatf("unexpected ring packet: ack %b write %b addr %h data %h", ring_out_ack,
                               ring_out_write, ring_out_addr, ring_out_data));
      end else if (flight_forward) begin
        ring_result_write = ring_out_write;
        ring_result_data = ring_out_data;
        if (ring_cycle != ring_sent_cycle + 1 || ring_out_write != flight_write || ring_out_ack != flight_ack ||
            ring_out_addr != flight_addr || ring_out_data != flight_data) begin
          report_error($sformatf("forwarded ack %b write %b addr %h data %h after %0d cycles, sent %b %b %h %h",
                                 ring_out_ack, ring_out_write, ring_out_addr, ring_out_data,
                                 ring_cycle - ring_sent_cycle, flight_ack, flight_write, flight_addr, flight_data));
        end
        ring_outstanding = 1'b0;
        ring_done = 1'b1;
      end else begin
        // Accept failure or correct data where the crossing allows both
        response_ok = ring_out_ack && ring_out_addr == flight_addr;
        if (flight_write && ring_out_data != 32'h0) begin
          response_ok = 1'b0;
        end
        if (flight_core_side && flight_uncertain) begin
          response_ok &= ring_out_write || flight_write || flight_reset_during || ring_out_data == result_data;
        end else if (flight_core_side && (flight_core_hit || flight_in_reset)) begin
          response_ok &= ring_out_write;
        end else begin
          response_ok &= ring_out_write == result_write;
          response_ok &= result_write || flight_write || flight_any || ring_out_data == result_data;
        end
        if (!response_ok) begin
          report_error($sformatf("response ack %b write %b addr %h data %h to %s %h, expected %s data %h",
                                 ring_out_ack, ring_out_write, ring_out_addr, ring_out_data,
                                 flight_write ? "write" : "read", flight_addr,
                                 (flight_core_side && (flight_core_hit || flight_in_reset)) || result_write ?
                                 "failure" : "success", result_data));
        end

        // Apply a write that succeeded
        if (!ring_out_write && flight_write && flight_core_side && !flight_reset_during) begin
          if (flight_addr == REG_CONTROL) begin
            control_value = flight_data & 32'h3;
            throttle_enabled = control_value[0];
            sensor_enabled = control_value[1];
          end
          if (flight_addr == REG_TRIM) begin
            trim_value = flight_data & 32'hff;
          end
          sensor_settle = 3;
        end
        ring_result_write = ring_out_write;
        ring_result_data = ring_out_data;
        ring_outstanding = 1'b0;
        ring_done = 1'b1;
      end
    end else if (ring_outstanding) begin
      if (flight_forward && ring_cycle >= ring_sent_cycle + 1) begin
        report_error($sformatf("packet to %h was not forwarded", flight_addr));
        ring_outstanding = 1'b0;
        ring_done = 1'b1;
      end else if (ring_cycle > ring_sent_cycle + ring_timeout) begin
        report_error($sformatf("no response to the %s of %h", flight_write ? "write" : "read", flight_addr));
        ring_outstanding = 1'b0;
        ring_done = 1'b1;
      end
    end

    // Track the packet sent in this cycle
    if (ring_driving) begin
      ring_outstanding = 1'b1;
      ring_sent_cycle = ring_cycle;
      flight_accept_time = $realtime + 0.05;
      flight_write = send_write;
      flight_ack = send_ack;
      flight_addr = send_addr;
      flight_data = send_data;
      flight_forward = send_ack || !node_address(send_addr);
      if (!flight_forward) begin
        expect_response();
      end
    end
    ring_driving = 1'b0;
  endfunction

  // Send one ring packet and wait for its return
  task automatic ring_packet(input logic write, input logic ack, input logic [11:0] addr, input logic [31:0] data);
    while (ring_send || ring_outstanding) begin
      @(posedge ring_clk);
    end
    send_write = write;
    send_ack = ack;
    send_addr = addr;
    send_data = data;
    ring_done = 1'b0;
    ring_dropped = 1'b0;
    ring_send = 1'b1;
    while (!ring_done) begin
      @(posedge ring_clk);
    end
    if (trace) begin
      report_progress($sformatf("ring: %s ack %b addr %h data %h, %s", write ? "write" : "read", ack, addr, data,
                                ring_dropped ? "dropped by reset" :
                                $sformatf("returned write %b data %h", ring_result_write, ring_result_data)));
    end
  endtask

  task automatic ring_read(input logic [11:0] addr);
    ring_packet(1'b0, 1'b0, addr, next_random());
  endtask

  task automatic ring_write(input logic [11:0] addr, input logic [31:0] data);
    ring_packet(1'b1, 1'b0, addr, data);
  endtask

  // Send packets for other nodes and responses from elsewhere
  task automatic ring_foreign(input int count);
    logic [11:0] addr;
    for (int i = 0; i < count; i++) begin
      if (chance(40)) begin
        ring_packet(1'(next_random()), 1'b1, 12'(next_random()), next_random());
      end else begin
        addr = 12'(next_random());
        if (addr[11:8] == 4'h3) begin
          addr[11] = 1'b1;
        end
        ring_packet(1'(next_random()), 1'b0, addr, next_random());
      end
    end
  endtask

  // Traffic generated by the bench
  function automatic void generator_reset();
    for (int t = 0; t < 256; t++) begin
      tag_producer[t] = NONE;
    end
    for (int f = 0; f < 32; f++) begin
      flags_writer_of[f] = NONE;
      flags_value[f] = 4'h0;
    end
    recent.delete();
    idle_tags.delete();
  endfunction

  function automatic bit tag_busy(input int tag);
    int p;
    p = tag_producer[tag];
    return p != NONE && !records[p].discarded && wake_cycle(p) > cycle;
  endfunction

  function automatic logic [7:0] allocate_tag();
    for (int attempt = 0; attempt < 256; attempt++) begin
      next_tag = (next_tag + 1) % 256;
      if (!tag_busy(next_tag)) begin
        return 8'(next_tag);
      end
    end
    report_error("the bench ran out of free register tags");
    return 8'(next_tag);
  endfunction

  function automatic int allocate_flags_tag();
    int f;
    int w;
    for (int attempt = 0; attempt < 64; attempt++) begin
      f = pick(flags_tags());
      w = flags_writer_of[f];
      if (w == NONE || records[w].discarded || records[w].flags_cycle != NONE) begin
        return f;
      end
    end
    return NONE;
  endfunction

  // Pick a recent producer or a pending load
  function automatic int recent_producer(input bit pending_load);
    int p;
    for (int attempt = 0; attempt < 6 && recent.size() > 0; attempt++) begin
      p = recent[recent.size() - 1 - pick(recent.size() < 12 ? recent.size() : 12)];
      if (!records[p].discarded &&
          (!pending_load || (records[p].kind == KIND_LOAD && records[p].done_cycle == NONE))) begin
        return p;
      end
    end
    return NONE;
  endfunction

  // Pick a tag with no producer in flight. It is often one that a resident entry carries in an unused field.
  function automatic bit idle_tag(output logic [7:0] tag, input logic [7:0] avoid);
    for (int attempt = 0; attempt < 8; attempt++) begin
      tag = (idle_tags.size() > 0 && chance(60)) ? idle_tags[pick(idle_tags.size())] : 8'(next_random());
      if (!tag_busy(int'(tag)) && tag != avoid) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Choose a used source
  function automatic void choose_source(output logic [7:0] tag, output logic valid, output logic ready,
                                        output int producer, input int wait_percent, input logic [7:0] avoid,
                                        input bit pending_load);
    int p;
    valid = 1'b1;
    ready = 1'b0;
    producer = NONE;
    if (chance(wait_percent)) begin
      p = recent_producer(pending_load);
      if (p != NONE && records[p].payload[97:90] != avoid) begin
        tag = records[p].payload[97:90];
        producer = p;
        return;
      end
    end
    if (chance(25) && idle_tag(tag, avoid)) begin
      return;
    end

    // A ready source may carry the tag of a producer in flight
    ready = 1'b1;
    p = recent_producer(1'b0);
    if (p != NONE && records[p].payload[97:90] != avoid && chance(25)) begin
      tag = records[p].payload[97:90];
      return;
    end
    tag = 8'(next_random());
    while (tag == avoid) begin
      tag = 8'(next_random());
    end
  endfunction

  // Fill an unused source
  function automatic void unused_source(output logic [7:0] tag, output logic valid, output logic ready,
                                        input logic [7:0] avoid);
    int p;
    valid = 1'b0;
    ready = 1'(next_random());
    p = recent_producer(1'b0);
    tag = (p != NONE && chance(50)) ? records[p].payload[97:90] : 8'(next_random());
    if (tag == avoid) begin
      tag = ~avoid;
    end
  endfunction

  // Build one micro-op of a class and its expected entry
  function automatic int generate_uop(input int port_class, input bit select, input logic [7:0] avoid,
                                      output logic [SLOT_WIDTH-1:0] slot);
    uop_t u;
    int producer [3];
    int deps [3];
    int sources;
    int slow_side;
    bit deep;
    int predicate_percent;
    int fdep;
    int latency;
    logic [3:0] nzcv;
    bit live_a;
    int f;
    int r;

    u = '0;
    u.imm = random64();
    u.opcode = 12'(next_random());
    u.rob = 7'(gen_rob);
    gen_rob = (gen_rob + 1) % 128;
    u.lsq = 7'(next_random());
    u.port_class = 2'(port_class);
    u.select = select;
    u.cond = 4'(next_random());
    u.flags_source = 5'(next_random());
    u.flags_dest = 5'(next_random());
    producer = '{NONE, NONE, NONE};
    nzcv = 4'h0;
    latency = 0;

    // Choose sources. One side of a select often waits on a slow load.
    case (port_class)
      CLASS_ALU: sources = select ? 2 : pick(4);
      CLASS_BRANCH: sources = pick(3);
      CLASS_MUL: sources = 1 + pick(2);
      default: sources = 1 + pick(3);
    endcase
    deep = traffic_mix == MIX_PREDICATE;
    slow_side = ((select || deep) && chance(60)) ? pick(2) : NONE;
    unused_source(u.src1, u.src1_valid, u.src1_ready, avoid);
    unused_source(u.src2, u.src2_valid, u.src2_ready, avoid);
    unused_source(u.src3, u.src3_valid, u.src3_ready, avoid);
    if (sources >= 1) begin
      choose_source(u.src1, u.src1_valid, u.src1_ready, producer[0], slow_side == 0 ? 90 : 50, avoid,
                    slow_side == 0);
    end
    if (sources >= 2) begin
      choose_source(u.src2, u.src2_valid, u.src2_ready, producer[1], slow_side == 1 ? 90 : 40, avoid,
                    slow_side == 1);
    end
    if (sources >= 3) begin
      choose_source(u.src3, u.src3_valid, u.src3_ready, producer[2], 30, avoid, 1'b0);
    end

    // Choose the destination. An unused one carries a tag that later micro-ops may wait on.
    if (port_class == CLASS_MUL || (port_class == CLASS_ALU && (select || chance(85))) ||
        (port_class == CLASS_ADDRESS && chance(60))) begin
      u.dst_valid = 1'b1;
      u.dst = allocate_tag();
    end else if (chance(60) && idle_tag(u.dst, avoid)) begin
      idle_tags.push_back(u.dst);
      if (idle_tags.size() > 8) begin
        void'(idle_tags.pop_front());
      end
    end else begin
      u.dst = 8'(next_random());
    end
    if (u.port_class == 2'(CLASS_ADDRESS) && u.dst_valid) begin
      latency = deep ? 8 + pick(8) : 1 + pick(15);
    end

    // Write flags from some ALU micro-ops
    if (port_class == CLASS_ALU && !select && chance(deep ? 45 : 20)) begin
      f = allocate_flags_tag();
      if (f != NONE) begin
        u.flags_write = 1'b1;
        u.flags_dest = 5'(f);
        nzcv = 4'(next_random());
        latency = deep ? 6 + pick(10) : 1 + pick(15);
      end
    end

    // Read flags in selects, branches and a few others
    predicate_percent = deep ? 20 : 5;
    if (select || (port_class == CLASS_BRANCH && chance(80)) ||
        chance(port_class == CLASS_ADDRESS ? predicate_percent * 3 : predicate_percent)) begin
      u.flags_read = 1'b1;
      u.flags_source = 5'(pick(flags_tags()));
    end
    fdep = NONE;
    live_a = 1'b1;
    if (u.flags_read) begin
      fdep = flags_writer_of[u.flags_source];
      if (fdep != NONE && records[fdep].discarded) begin
        fdep = NONE;
      end
      live_a = condition_true(u.cond, flags_value[u.flags_source]);
    end

    // List the dependencies of the live side
    deps = '{NONE, NONE, NONE};
    if (select) begin
      deps[0] = live_a ? producer[0] : producer[1];
    end else begin
      deps = producer;
    end
    r = record_from_uop(u, nzcv, latency, deps[0], deps[1], deps[2], fdep);

    // Update the producer tables
    if (u.dst_valid) begin
      tag_producer[u.dst] = r;
      recent.push_back(r);
      if (recent.size() > 16) begin
        void'(recent.pop_front());
      end
    end
    if (u.flags_write) begin
      flags_writer_of[u.flags_dest] = r;
      flags_value[u.flags_dest] = nzcv;
    end
    slot = encode_slot(u);
    return r;
  endfunction

  // Use few flags tags in the predicate mix, so that readers meet writers in flight
  function automatic int flags_tags();
    return (traffic_mix == MIX_PREDICATE) ? 8 : 32;
  endfunction

  function automatic int random_class(output bit select);
    int choice;
    select = 1'b0;
    choice = pick(100);
    if (traffic_mix == MIX_PREDICATE) begin
      select = choice < 25;
      if (choice < 50) begin
        return CLASS_ALU;
      end
      if (choice < 65) begin
        return CLASS_BRANCH;
      end
      if (choice < 75) begin
        return CLASS_MUL;
      end
      return CLASS_ADDRESS;
    end
    if (choice < 36) begin
      return CLASS_ALU;
    end
    if (choice < 46) begin
      select = 1'b1;
      return CLASS_ALU;
    end
    if (choice < 56) begin
      return CLASS_BRANCH;
    end
    if (choice < 66) begin
      return CLASS_MUL;
    end
    return CLASS_ADDRESS;
  endfunction

  // Generate the next rename group
  function automatic void generate_traffic();
    logic [GROUP-1:0] mask;
    logic [GROUP*SLOT_WIDTH-1:0] uop;
    logic [SLOT_WIDTH-1:0] slot;
    logic [7:0] avoid;
    int first;
    int port_class;
    bit select;
    int r;

    if (traffic_mix == MIX_OFF || traffic_left <= 0) begin
      return;
    end
    if (traffic_gap > 0 && chance(traffic_gap)) begin
      return;
    end
    traffic_left--;
    mask = chance(80) ? 4'hf : 4'(1 + pick(15));
    uop = random_slots();
    first = record_count;
    avoid = 8'(next_random());
    for (int i = 0; i < GROUP; i++) begin
      if (!mask[i]) begin
        continue;
      end
      port_class = random_class(select);
      r = generate_uop(port_class, select, avoid, slot);
      uop[SLOT_WIDTH*i +: SLOT_WIDTH] = slot;
      avoid = records[r].payload[97:90];
    end
    void'(new_group(mask, uop, first, record_count - first, 0));
  endfunction

  // Groups built by a test
  function automatic void build_start();
    build_uop = random_slots();
    build_mask = '0;
    build_first = record_count;
  endfunction

  function automatic int build_add(input int position, input uop_t u, input logic [3:0] nzcv, input int latency,
                                   input int dep0, input int dep1, input int fdep);
    int r;
    u.rob = 7'(gen_rob);
    gen_rob = (gen_rob + 1) % 128;
    r = record_from_uop(u, nzcv, latency, dep0, dep1, NONE, fdep);
    build_uop[SLOT_WIDTH*position +: SLOT_WIDTH] = encode_slot(u);
    build_mask[position] = 1'b1;
    if (u.dst_valid) begin
      tag_producer[u.dst] = r;
    end
    if (u.flags_write) begin
      flags_writer_of[u.flags_dest] = r;
      flags_value[u.flags_dest] = nzcv;
    end
    return r;
  endfunction

  function automatic int build_finish(input int earliest);
    return new_group(build_mask, build_uop, build_first, record_count - build_first, earliest);
  endfunction

  function automatic uop_t plain_uop(input int port_class);
    uop_t u;
    u = '0;
    u.imm = random64();
    u.opcode = 12'(next_random());
    u.lsq = 7'(next_random());
    u.port_class = 2'(port_class);
    u.src1 = 8'(next_random());
    u.src2 = 8'(next_random());
    u.src3 = 8'(next_random());
    u.flags_dest = 5'(next_random());
    u.flags_source = 5'(next_random());
    u.cond = 4'(next_random());
    u.dst = 8'(next_random());
    if (port_class != CLASS_BRANCH && !(port_class == CLASS_ADDRESS && chance(50))) begin
      u.dst_valid = 1'b1;
      u.dst = allocate_tag();
    end
    return u;
  endfunction

  // Common tasks of the test programs
  task automatic wait_background();
    while (!background_done) begin
      @(posedge ring_clk);
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic wait_issued(input int r);
    while (records[r].issue_cycle == NONE) begin
      @(cycle_done);
    end
  endtask

  function automatic bit core_idle();
    if (offer_index < group_count || buffer.size() != 0 || event_due.size() != 0 || pending_records() != 0) begin
      return 1'b0;
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (!slot_free(b, i, cycle)) begin
          return 1'b0;
        end
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_idle();
    while (!core_idle()) begin
      @(cycle_done);
    end
    wait_cycles(4);
  endtask

  task automatic start_core();
    core_reset_assert();
    ring_rst_n = 1'b0;
    ring_reset_seen = 1'b1;
    #(period_ns * 6.3);
    core_reset_release();
    #(ring_period_ns * 2.6);
    ring_rst_n = 1'b1;
    while (!core_accepting) begin
      @(cycle_done);
    end
  endtask

  // Plan a droop warning from first_cycle to last_cycle
  function automatic void plan_warning(input int first_cycle, input int last_cycle);
    droop_from = first_cycle;
    droop_until = last_cycle;
    if (sensor_enabled) begin
      warn_from.push_back(first_cycle);
      warn_until.push_back(last_cycle);
      warn_count++;
    end
  endfunction

  // Test programs
  task automatic test_cases(input string name);
    string path;
    path = {"tests/cases/", name, ".txt"};
    void'($value$plusargs("cases=%s", path));
    read_cases(path);
    if (error_count != 0) begin
      finish_run();
    end
    start_core();
    while (offer_index < group_count) begin
      @(cycle_done);
    end
    wait_idle();
    wait_cycles(20);
  endtask

  task automatic test_latency();
    uop_t u;
    int r;
    int shapes [7][4];
    int widths [7];
    bit seen [BANKS];

    // Group shapes as classes in slot order
    shapes[0] = '{CLASS_ALU, 0, 0, 0};
    widths[0] = 1;
    shapes[1] = '{CLASS_ALU, CLASS_ALU, CLASS_ALU, CLASS_ALU};
    widths[1] = 4;
    shapes[2] = '{CLASS_BRANCH, CLASS_MUL, CLASS_ADDRESS, CLASS_ADDRESS};
    widths[2] = 4;
    shapes[3] = '{CLASS_ALU, CLASS_ALU, CLASS_ALU, CLASS_MUL};
    widths[3] = 4;
    shapes[4] = '{CLASS_ALU, CLASS_BRANCH, CLASS_ADDRESS, CLASS_ALU};
    widths[4] = 4;
    shapes[5] = '{CLASS_ADDRESS, 0, 0, 0};
    widths[5] = 1;
    shapes[6] = '{CLASS_MUL, CLASS_ALU, CLASS_ALU, CLASS_ALU};
    widths[6] = 4;
    for (int b = 0; b < BANKS; b++) begin
      seen[b] = 1'b0;
    end
    start_core();
    for (int s = 0; s < 7; s++) begin
      wait_idle();
      build_start();
      for (int i = 0; i < widths[s]; i++) begin
        u = plain_uop(shapes[s][i]);
        r = build_add(i, u, 4'h0, (u.port_class == 2'(CLASS_ADDRESS) && u.dst_valid) ? 2 : 0, NONE, NONE, NONE);
        records[r].measure = 1'b1;
      end
      void'(build_finish(cycle + 2));
      wait_idle();
      for (int k = build_first; k < record_count; k++) begin
        check_latency(k, 4);
        seen[records[k].bank] = 1'b1;
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (!seen[b]) begin
        report_error($sformatf("no ready micro-op was measured on bank %0d", b));
      end
    end

    // Put multiply groups at these offsets from the group of four ALU micro-ops
    latency_behind_multiplies('{-2}, 5);
    latency_behind_multiplies('{-2, -1}, 6);
    latency_behind_multiplies('{-1}, 4);
    latency_behind_multiplies('{-3, -2, -1, 1, 2, 3}, 6);
    $display("FIGURE dispatch_to_issue_cycles %0d", measured_latency);
  endtask

  function automatic void check_latency(input int r, input int expected);
    int latency;
    if (records[r].issue_cycle == NONE) begin
      report_error($sformatf("entry %0d was never issued", r));
      return;
    end
    latency = records[r].issue_cycle - groups[records[r].group].taken_cycle;
    if (latency != expected) begin
      report_error($sformatf("entry %0d on bank %0d: %0d cycles from dispatch to issue, specified %0d", r,
                             records[r].bank, latency, expected));
    end
  endfunction

  // Measure the ALU entry of bank 3 with multiply groups taken before and after its group. The multiplies
  // taken after it wait behind an older ready entry, so they are not measured.
  task automatic latency_behind_multiplies(input int offsets [$], input int expected);
    uop_t u;
    int r;
    int first;
    int base;
    int target;
    int alu_group;
    int multiply_groups [$];
    string detail;

    wait_idle();
    first = record_count;
    base = cycle + 6;
    alu_group = NONE;
    target = NONE;
    detail = "";

    // Build the groups in program order
    for (int i = 0; i <= offsets.size(); i++) begin
      if (alu_group == NONE && (i == offsets.size() || offsets[i] > 0)) begin
        build_start();
        for (int k = 0; k < GROUP; k++) begin
          target = build_add(k, plain_uop(CLASS_ALU), 4'h0, 0, NONE, NONE, NONE);
          records[target].measure = 1'b1;
        end
        alu_group = build_finish(base);
      end
      if (i < offsets.size()) begin
        build_start();
        u = plain_uop(CLASS_MUL);
        u.src1_valid = 1'b1;
        u.src1_ready = 1'b1;
        r = build_add(0, u, 4'h0, 0, NONE, NONE, NONE);
        records[r].measure = offsets[i] < 0;
        multiply_groups.push_back(build_finish(base + offsets[i]));
        detail = {detail, $sformatf(" %0d", offsets[i])};
      end
    end
    wait_idle();

    // Check that the bench built the shape it wanted
    for (int i = 0; i < offsets.size(); i++) begin
      if (groups[multiply_groups[i]].taken_cycle - groups[alu_group].taken_cycle != offsets[i]) begin
        report_error($sformatf("bench took a multiply group %0d cycles from the ALU group, wanted %0d",
                               groups[multiply_groups[i]].taken_cycle - groups[alu_group].taken_cycle, offsets[i]));
      end
    end
    if (records[target].bank != 3) begin
      report_error($sformatf("bench placed the last ALU micro-op on bank %0d, wanted bank 3", records[target].bank));
    end
    for (int k = first; k < record_count; k++) begin
      if (records[k].measure) begin
        check_latency(k, (k == target) ? expected : 4);
      end
    end
    report_progress($sformatf("multiply groups at%s cycles: ALU entry %0d on bank 3 issued %0d cycles after dispatch, specified %0d",
                              detail, target, records[target].issue_cycle - groups[alu_group].taken_cycle, expected));
  endtask

  // An ALU entry of bank 3 that becomes ready behind one ready multiply per cycle
  // Run after the latency program, on the running core
  task automatic test_multiply_stream();
    int lengths [4];
    lengths = '{8, 16, 32, 64};
    foreach (lengths[i]) begin
      multiply_stream(lengths[i]);
    end
  endtask

  task automatic multiply_stream(input int length);
    uop_t u;
    int r;
    int load;
    int target;
    int base;
    int first_multiply;
    int ready_cycle;
    int delay;
    bit held;

    wait_idle();
    base = cycle + 4;

    // Send a load and keep its completion back
    build_start();
    u = plain_uop(CLASS_ADDRESS);
    u.dst_valid = 1'b1;
    u.dst = allocate_tag();
    load = build_add(0, u, 4'h0, NONE, NONE, NONE, NONE);
    void'(build_finish(base));

    // Send four ALU micro-ops, the last waiting for the load on bank 3
    build_start();
    for (int i = 0; i < GROUP; i++) begin
      u = plain_uop(CLASS_ALU);
      if (i == GROUP - 1) begin
        u.src1 = records[load].payload[97:90];
        u.src1_valid = 1'b1;
        u.src1_ready = 1'b0;
      end
      r = build_add(i, u, 4'h0, 0, (i == GROUP - 1) ? load : NONE, NONE, NONE);
    end
    target = r;
    void'(build_finish(base + 1));

    // Send one ready multiply per cycle
    first_multiply = record_count;
    for (int k = 0; k < length; k++) begin
      build_start();
      u = plain_uop(CLASS_MUL);
      u.src1_valid = 1'b1;
      u.src1_ready = 1'b1;
      void'(build_add(0, u, 4'h0, 0, NONE, NONE, NONE));
      void'(build_finish(base + 2 + k));
    end
    report_progress($sformatf("stream of %0d multiplies behind ALU entry %0d", length, target));

    // Complete the load halfway through the stream
    wait_issued(load);
    while (groups[records[first_multiply + length / 2].group].taken_cycle == NONE) begin
      @(cycle_done);
    end
    schedule_event(cycle + 1, load, 1'b0, NONE);
    wait_idle();

    // Measure from the load's wakeup
    if (records[target].bank != 3) begin
      report_error($sformatf("bench placed the waiting ALU micro-op on bank %0d, wanted bank 3",
                             records[target].bank));
    end
    if (records[load].done_cycle == NONE || records[target].grant_cycle == NONE) begin
      report_error($sformatf("stream of %0d: the load or the ALU entry %0d never issued", length, target));
      return;
    end
    ready_cycle = records[load].done_cycle + 1;
    if (records[target].write_cycle >= ready_cycle) begin
      ready_cycle = records[target].write_cycle + 1;
    end
    held = 1'b0;
    for (int k = first_multiply; k < first_multiply + length; k++) begin
      held |= records[k].grant_cycle == ready_cycle - 2;
    end
    if (!held) begin
      report_error($sformatf("stream of %0d: no multiply was granted two cycles before cycle %0d, so nothing held the ALU entry",
                             length, ready_cycle));
    end
    delay = records[target].grant_cycle - ready_cycle;
    report_progress($sformatf("stream of %0d: ALU entry %0d ready in cycle %0d, granted %0d cycles later", length,
                              target, ready_cycle, delay));
    if (delay > 2) begin
      report_error($sformatf("stream of %0d: ALU entry %0d granted %0d cycles after it became ready, at most 2 allowed",
                             length, target, delay));
    end
  endtask

  // Choose a condition that the new flags decide one way and the old ones the other
  function automatic void choose_condition(input logic [3:0] old_value, input bit outcome, input bit odd,
                                           output logic [3:0] cond, output logic [3:0] new_value);
    cond = {3'(pick(7)), odd};
    for (int attempt = 0; attempt < 16 && condition_true(cond, old_value) == outcome; attempt++) begin
      cond = {3'(pick(7)), odd};
    end
    if (condition_true(cond, old_value) == outcome) begin
      cond[0] = !cond[0];
    end
    do begin
      new_value = 4'(next_random());
    end while (condition_true(cond, new_value) != outcome);
  endfunction

  // Flags reader placed at each distance from its writer's result
  task automatic test_flags_timing();
    uop_t u;
    int writer;
    int reader;
    int load;
    int leading;
    bit with_branch;
    bit live_a;
    int tag;
    int h;
    int c;
    logic [3:0] old_value;
    logic [3:0] new_value;
    logic [3:0] cond;
    logic [7:0] load_tag;

    start_core();
    tag = 5;
    for (int port = 0; port < FLAG_PORTS; port++) begin
      for (int offset = -1; offset <= 2; offset++) begin
        for (int variant = 0; variant < 2; variant++) begin
          wait_idle();
          old_value = flags_value[tag];
          choose_condition(old_value, variant == 1, variant == 0, cond, new_value);
          leading = (port + offset + 1 + variant) % 4;
          with_branch = port % 2 == 1 && leading < 3;

          // Send a writer and a slow load in one group
          build_start();
          u = plain_uop(CLASS_ALU);
          u.dst_valid = 1'b0;
          u.flags_write = 1'b1;
          u.flags_dest = 5'(tag);
          writer = build_add(0, u, new_value, NONE, NONE, NONE, NONE);
          u = plain_uop(CLASS_ADDRESS);
          u.dst_valid = 1'b1;
          u.dst = allocate_tag();
          load_tag = u.dst;
          load = build_add(1, u, 4'h0, 15, NONE, NONE, NONE);
          void'(build_finish(0));
          wait_issued(writer);

          // Take the reader group at h and return the result at c, so the reader is in W at c + offset
          h = cycle + 4;
          c = h + 1 - offset;
          schedule_event(c, writer, 1'b1, port);
          build_start();
          for (int i = 0; i < leading; i++) begin
            // A third source keeps these from fusing with the reader
            u = plain_uop(CLASS_ALU);
            u.src3_valid = 1'b1;
            u.src3_ready = 1'b1;
            void'(build_add(i, u, 4'h0, 0, NONE, NONE, NONE));
          end
          u = plain_uop(CLASS_ALU);
          u.select = 1'b1;
          u.flags_read = 1'b1;
          u.flags_source = 5'(tag);
          u.cond = cond;
          u.src1_valid = 1'b1;
          u.src1_ready = 1'b1;
          u.src2 = load_tag;
          u.src2_valid = 1'b1;
          u.src2_ready = 1'b0;
          reader = build_add(leading, u, 4'h0, 0, condition_true(cond, new_value) ? NONE : load, NONE, writer);
          if (with_branch) begin
            u = plain_uop(CLASS_BRANCH);
            u.flags_read = 1'b1;
            u.flags_source = 5'(tag);
            u.cond = 4'(next_random());
            void'(build_add(leading + 1, u, 4'h0, 0, NONE, NONE, writer));
          end
          void'(build_finish(h));

          // Send stale results for the tag on every higher port
          duplicate_cycle = c;
          duplicate_ports = 4'b1110 << port;
          duplicate_value = {5'(tag), old_value};
          wait_idle();
          if (records[reader].write_cycle - c != offset) begin
            report_error($sformatf("bench placed the reader %0d cycles from the result, wanted %0d",
                                   records[reader].write_cycle - c, offset));
          end
          report_progress($sformatf("port %0d, reader in W at result %0d on bank %0d: issued %0d cycles after it",
                                    port, offset, records[reader].bank, records[reader].issue_cycle - c));
        end
      end
    end

    // Put a writer and a reader in one group in each slot order
    for (int first = 0; first < GROUP; first++) begin
      for (int second = 0; second < GROUP; second++) begin
        if (first == second) begin
          continue;
        end
        wait_idle();
        build_start();
        u = plain_uop(CLASS_ADDRESS);
        u.dst_valid = 1'b1;
        u.dst = allocate_tag();
        load_tag = u.dst;
        load = build_add(0, u, 4'h0, 12, NONE, NONE, NONE);
        void'(build_finish(0));
        old_value = flags_value[tag];
        choose_condition(old_value, pick(2) == 0, pick(2) == 0, cond, new_value);

        // Fill every empty slot with a writer of the tag
        build_start();
        for (int i = 0; i < GROUP; i++) begin
          uop_t junk;
          junk = plain_uop(CLASS_ALU);
          junk.flags_write = 1'b1;
          junk.flags_dest = 5'(tag);
          build_uop[SLOT_WIDTH*i +: SLOT_WIDTH] = encode_slot(junk);
        end
        for (int position = 0; position < GROUP; position++) begin
          if (position == first) begin
            u = plain_uop(CLASS_ALU);
            u.dst_valid = 1'b0;
            u.flags_write = 1'b1;
            u.flags_dest = 5'(tag);
            writer = build_add(position, u, new_value, 2, NONE, NONE, NONE);
          end
          if (position == second) begin
            u = plain_uop(CLASS_ALU);
            u.select = 1'b1;
            u.flags_read = 1'b1;
            u.flags_source = 5'(tag);
            u.cond = cond;
            u.src1_valid = 1'b1;
            u.src1_ready = 1'b1;
            u.src2 = load_tag;
            u.src2_valid = 1'b1;
            u.src2_ready = 1'b0;
            live_a = condition_true(cond, (second < first) ? old_value : new_value);
            reader = build_add(position, u, 4'h0, 0, live_a ? NONE : load, NONE, flags_writer_of[tag]);
          end
        end
        void'(build_finish(0));
        wait_issued(reader);
        report_progress($sformatf("writer in slot %0d, reader in slot %0d: reader issued %0d cycles after dispatch",
                                  first, second, records[reader].issue_cycle -
                                  groups[records[reader].group].taken_cycle));
      end
    end

    // Resolve predicates of address micro-ops in each slot of banks 4 and 5 on each port
    for (int depth = 0; depth < ENTRIES - 1; depth++) begin
      for (int port = 0; port < FLAG_PORTS; port++) begin
        wait_idle();
        build_start();
        u = plain_uop(CLASS_ADDRESS);
        u.dst_valid = 1'b1;
        u.dst = allocate_tag();
        burst_blocker = build_add(0, u, 4'h0, NONE, NONE, NONE, NONE);
        void'(build_finish(0));
        wait_issued(burst_blocker);
        for (int i = 0; i < depth; i++) begin
          burst_group(CLASS_ADDRESS, 2);
        end
        build_start();
        u = plain_uop(CLASS_ALU);
        u.dst_valid = 1'b0;
        u.flags_write = 1'b1;
        u.flags_dest = 5'(tag);
        writer = build_add(0, u, 4'(next_random()), NONE, NONE, NONE, NONE);
        for (int i = 1; i <= 2; i++) begin
          u = plain_uop(CLASS_ADDRESS);
          u.flags_read = 1'b1;
          u.flags_source = 5'(tag);
          reader = build_add(i, u, 4'h0, u.dst_valid ? 1 + pick(15) : 0, NONE, NONE, writer);
        end
        void'(build_finish(0));
        wait_issued(writer);
        wait_cycles(4);
        schedule_event(cycle + 1, writer, 1'b1, port);
        wait_issued(reader);
        report_progress($sformatf("address readers in slot %0d and %0d, result on port %0d: issued %0d cycles after it",
                                  records[reader - 1].slot, records[reader].slot, port,
                                  records[reader].issue_cycle - records[writer].flags_cycle));
        schedule_event(cycle + 1, burst_blocker, 1'b0, NONE);
      end
    end
    wait_idle();
  endtask

  // Fill every bank with entries behind one load, then release them together
  task automatic droop_burst(input int warn_length, input int offset, output int figure);
    uop_t u;
    int c;
    int w;
    int address_free [2];

    wait_idle();
    build_start();
    u = plain_uop(CLASS_ADDRESS);
    u.dst_valid = 1'b1;
    u.dst = allocate_tag();
    burst_blocker = build_add(0, u, 4'h0, NONE, NONE, NONE, NONE);
    void'(build_finish(0));
    wait_issued(burst_blocker);

    // Fill the address banks, then the ALU banks
    address_free[0] = ENTRIES - int'(records[burst_blocker].bank == 4);
    address_free[1] = ENTRIES - int'(records[burst_blocker].bank == 5);
    while (address_free[0] > 0 || address_free[1] > 0) begin
      burst_group(CLASS_ADDRESS, int'(address_free[0] > 0) + int'(address_free[1] > 0));
      for (int k = 0; k < 2; k++) begin
        address_free[k] = (address_free[k] > 0) ? address_free[k] - 1 : 0;
      end
    end
    for (int i = 0; i < ENTRIES; i++) begin
      burst_group(CLASS_ALU, 4);
    end
    while (offer_index < group_count || buffer.size() != 0) begin
      @(cycle_done);
    end
    wait_cycles(3);

    // Complete the blocker and raise the warning
    c = cycle + 3;
    w = c + offset;
    schedule_event(c, burst_blocker, 1'b0, NONE);
    plan_warning(w, w + warn_length - 1);
    while (cycle < w + warn_length + 14) begin
      @(cycle_done);
    end
    figure = NONE;
    for (int t = w; t < w + 12; t++) begin
      if (popcount_history[t & 63] <= 2) begin
        figure = t - w;
        break;
      end
    end
    report_progress($sformatf("warning in cycle %0d for %0d cycles: issue counts %0d %0d %0d %0d %0d", w, warn_length,
                              popcount_history[w & 63], popcount_history[(w + 1) & 63], popcount_history[(w + 2) & 63],
                              popcount_history[(w + 3) & 63], popcount_history[(w + 4) & 63]));
    if (popcount_history[w & 63] != BANKS || popcount_history[(w + 1) & 63] != BANKS) begin
      report_error("not every bank was issuing when the warning rose");
    end
    wait_idle();
  endtask

  // Build a group that waits on the blocker
  function automatic void burst_group(input int port_class, input int width);
    uop_t u;
    build_start();
    for (int i = 0; i < width; i++) begin
      u = plain_uop(port_class);
      u.src1 = records[burst_blocker].payload[97:90];
      u.src1_valid = 1'b1;
      u.src1_ready = 1'b0;
      void'(build_add(i, u, 4'h0, (port_class == CLASS_ADDRESS && u.dst_valid) ? 1 + pick(15) : 0,
                      burst_blocker, NONE, NONE));
    end
    void'(build_finish(0));
  endfunction

  task automatic test_droop();
    int figure;
    int worst;
    start_core();
    droop_burst(1, 4, figure);
    worst = figure;
    droop_burst(5, 3, figure);
    if (figure > worst) begin
      worst = figure;
    end
    ring_read(REG_WARN_COUNT);

    // Disable the throttle over the ring
    ring_write(REG_CONTROL, 32'h2);
    droop_burst(3, 4, figure);
    if (popcount_history[(droop_from + 2) & 63] != BANKS) begin
      report_error("issue was limited with the throttle disabled");
    end
    ring_write(REG_CONTROL, 32'h3);
    droop_burst(2, 5, figure);
    if (figure > worst) begin
      worst = figure;
    end
    if (worst == NONE) begin
      report_error("iss_valid never fell to two after a warning");
    end
    $display("FIGURE throttle_cycles %0d", worst);
  endtask

  task automatic test_ring();
    start_core();
    traffic_mix = MIX_GENERAL;
    traffic_left = 600;
    traffic_gap = 40;
    ring_registers();
    traffic_left = 0;
    wait_idle();
  endtask

  // Register accesses and forwarded packets
  task automatic ring_registers();

    // Read identity and reset values
    report_progress("ring: identity and reset values");
    ring_read(REG_ID);
    ring_write(REG_ID, 32'hffff_ffff);
    ring_read(REG_ID);
    ring_read(REG_CONTROL);
    ring_read(REG_TRIM);
    ring_read(REG_TEMP);
    ring_read(REG_WARN_COUNT);

    // Read and write registers
    report_progress("ring: CONTROL and TRIM");
    ring_write(REG_TRIM, 32'h5a);
    ring_read(REG_TRIM);
    ring_write(REG_TRIM, 32'hffff_ff3c);
    ring_read(REG_TRIM);
    ring_write(REG_CONTROL, 32'h1);
    ring_read(REG_CONTROL);
    ring_write(REG_CONTROL, 32'hffff_fffe);
    ring_read(REG_CONTROL);
    ring_write(REG_CONTROL, 32'h3);
    ring_read(REG_CONTROL);

    // Read temperature codes
    report_progress("ring: temperature codes");
    temperature = 10'h2a5;
    temp_period = 16;
    wait_cycles(60);
    temp_value = 32'h0001_02a5;
    ring_read(REG_TEMP);
    temperature = 10'h13c;
    wait_cycles(60);
    temp_value = 32'h0001_013c;
    ring_read(REG_TEMP);
    ring_write(REG_CONTROL, 32'h1);
    temperature = 10'h3ff;
    wait_cycles(80);
    ring_read(REG_TEMP);
    ring_write(REG_CONTROL, 32'h3);
    wait_cycles(60);
    temp_value = 32'h0001_03ff;
    ring_read(REG_TEMP);

    // Write read-only registers
    report_progress("ring: writes to read-only registers");
    ring_write(REG_TEMP, 32'h0000_1234);
    ring_read(REG_TEMP);
    ring_write(REG_WARN_COUNT, 32'h0000_0077);
    ring_read(REG_WARN_COUNT);

    // Count warnings
    report_progress("ring: warning count");
    for (int i = 0; i < 3; i++) begin
      plan_warning(cycle + 4, cycle + 4 + i);
      wait_cycles(30);
    end
    ring_read(REG_WARN_COUNT);

    // Access offsets without a register
    report_progress("ring: offsets without a register");
    ring_read(12'h314);
    ring_write(12'h314, 32'h1);
    ring_read(12'h3fc);
    ring_write(12'h380, 32'h5);
    ring_read(12'h302);
    ring_write(12'h305, 32'h0);
    ring_read(REG_CONTROL);

    // Forward packets for other nodes
    report_progress("ring: packets for other nodes");
    ring_foreign(40);
    ring_packet(1'b0, 1'b1, REG_CONTROL, 32'hdead_beef);
    ring_packet(1'b1, 1'b1, REG_ID, 32'h0);
    for (int i = 0; i < 30; i++) begin
      case (pick(4))
        0: ring_read(REG_ID);
        1: ring_read(REG_TRIM);
        2: ring_foreign(1);
        default: ring_write(REG_TRIM, next_random());
      endcase
    end
  endtask

  // Core reset in mid-traffic at several phases
  task automatic test_core_reset();
    real phases [4];
    int lengths [4];
    int reader;
    int load;
    uop_t u;
    logic [7:0] load_tag;

    phases = '{0.35, 0.55, 0.72, 0.9};
    lengths = '{5, 90, 12, 140};
    start_core();
    for (int round = 0; round < 4; round++) begin
      traffic_mix = MIX_GENERAL;
      traffic_left = 1000;
      traffic_gap = 15;
      wait_cycles(150);
      ring_write(REG_TRIM, 32'h10 + round);
      ring_write(REG_CONTROL, 32'h3);

      // Assert reset in the first ring cycle of a TRIM read
      background_done = 1'b0;
      fork
        begin
          ring_read(REG_TRIM);
          background_done = 1'b1;
        end
      join_none
      while (!ring_outstanding) begin
        @(posedge core_clk);
      end
      @(posedge core_clk);
      #(period_ns * phases[round]);
      report_progress($sformatf("core reset at %.2f of the cycle for %0d cycles, %0d entries waiting", phases[round],
                                lengths[round], pending_records()));
      junk_in_reset = 1'b1;
      core_reset_assert();
      traffic_left = 0;

      // Use the ring during the reset
      if (lengths[round] > 60) begin
        ring_foreign(2);
        ring_read(REG_ID);
        ring_read(REG_CONTROL);
        ring_write(REG_TRIM, 32'h44);
      end
      do begin
        @(posedge core_clk);
      end while (cycle < $rtoi(core_reset_time / period_ns) + lengths[round]);
      #(period_ns * phases[3 - round]);
      core_reset_release();
      junk_in_reset = 1'b0;

      // Offer readers of the reset flags in the first cycle after release
      build_start();
      u = plain_uop(CLASS_ALU);
      u.select = 1'b1;
      u.flags_read = 1'b1;
      u.flags_source = 5'(pick(32));
      u.cond = 4'(next_random());
      u.src1_valid = 1'b1;
      u.src2_valid = 1'b1;
      u.src1_ready = 1'b1;
      u.src2_ready = 1'b1;
      reader = build_add(0, u, 4'h0, 0, NONE, NONE, NONE);
      u = plain_uop(CLASS_ADDRESS);
      u.dst_valid = 1'b1;
      u.dst = allocate_tag();
      load_tag = u.dst;
      load = build_add(1, u, 4'h0, 14, NONE, NONE, NONE);
      u = plain_uop(CLASS_ALU);
      u.select = 1'b1;
      u.flags_read = 1'b1;
      u.flags_source = 5'(pick(32));
      u.cond = 4'd0;
      u.src1_valid = 1'b1;
      u.src1_ready = 1'b1;
      u.src2 = load_tag;
      u.src2_valid = 1'b1;
      u.src2_ready = 1'b0;
      void'(build_add(2, u, 4'h0, 0, load, NONE, NONE));
      void'(build_finish(0));
      while (!core_accepting) begin
        @(cycle_done);
      end
      wait_cycles(1);
      if (groups[records[reader].group].taken_cycle != epoch_start) begin
        report_error($sformatf("first group after release taken in cycle %0d, core accepting from %0d",
                               groups[records[reader].group].taken_cycle, epoch_start));
      end
      wait_background();
      wait_issued(reader);
      wait_cycles(60);
      ring_read(REG_TRIM);
      ring_read(REG_CONTROL);
    end

    // Pulse the core reset between two ring edges
    traffic_mix = MIX_GENERAL;
    traffic_left = 200;
    traffic_gap = 30;
    ring_write(REG_TRIM, 32'h21);
    ring_write(REG_CONTROL, 32'h1);
    background_done = 1'b0;
    fork
      begin
        ring_read(REG_TRIM);
        background_done = 1'b1;
      end
    join_none
    while (!ring_outstanding) begin
      @(posedge core_clk);
    end
    #(period_ns * 1.4);
    report_progress("short core reset between two ring edges");
    core_reset_assert();
    traffic_left = 0;
    #(period_ns * 2.2);
    core_reset_release();
    wait_background();
    wait_cycles(60);
    ring_read(REG_TRIM);
    ring_read(REG_CONTROL);

    // Read TRIM at each ring edge after the core leaves reset
    for (int edge_count = 2; edge_count <= 6; edge_count++) begin
      traffic_mix = MIX_GENERAL;
      traffic_left = 20;
      wait_cycles(30);
      @(posedge core_clk);
      #(period_ns * 0.6);
      core_reset_assert();
      #(period_ns * 12.25);
      core_reset_release();
      do begin
        @(ring_edge_done);
      end while (ring_edges_after_leave == NEVER || ring_edges_after_leave < edge_count - 1);
      ring_read(REG_TRIM);
      report_progress($sformatf("TRIM read taken at ring edge %0d after the core left reset: %0s", edge_count,
                                ring_result_write ? "failed" : "succeeded"));
    end
    traffic_mix = MIX_GENERAL;
    traffic_left = 100;
    wait_cycles(200);
    traffic_left = 0;
    wait_idle();
  endtask

  // Many flags readers and writers on a few flags tags
  task automatic test_predicates();
    start_core();
    traffic_mix = MIX_PREDICATE;
    traffic_left = 700;
    traffic_gap = 10;
    while (traffic_left > 0) begin
      @(cycle_done);
    end
    wait_idle();
  endtask

  // Ring reset in mid-access while the core keeps scheduling
  task automatic test_ring_reset();
    start_core();
    traffic_mix = MIX_GENERAL;
    traffic_left = 2000;
    traffic_gap = 20;
    ring_reset_rounds();
    traffic_left = 0;
    wait_idle();
  endtask

  // Register accesses and ring resets in mid-access with core_clk slower than ring_clk
  task automatic test_ring_slow();
    if (period_ns <= ring_period_ns) begin
      report_error($sformatf("ring_slow needs core_clk slower than ring_clk, got %.3f ns", period_ns));
    end
    start_core();
    traffic_mix = MIX_GENERAL;
    traffic_left = 300;
    traffic_gap = 20;
    ring_registers();
    ring_reset_rounds();
    traffic_left = 0;
    wait_idle();
  endtask

  // Ring resets at five points of a CONTROL write, then accesses from the first cycle after each
  task automatic ring_reset_rounds();
    real delays [5];
    real lengths [5];
    real stretch;
    logic [31:0] previous;
    logic [31:0] written;
    logic outcome;
    delays = '{0.3, 4.1, 11.7, 23.0, 36.5};
    lengths = '{1.3, 0.2, 2.3, 3.3, 5.3};

    // Stretch the reset points over the longer access of a slow core_clk
    stretch = 1.0;
    if (period_ns > 1.111) begin
      stretch = (10.0 * ring_period_ns + 8.0 * period_ns) / (10.0 * ring_period_ns + 8.0 * 1.111);
    end
    for (int round = 0; round < 5; round++) begin
      wait_cycles(40);
      previous = control_value;
      written = (round % 2 == 0) ? 32'h1 : 32'h3;
      background_done = 1'b0;
      fork
        begin
          ring_write(REG_CONTROL, written);
          background_done = 1'b1;
        end
      join_none
      while (!ring_outstanding) begin
        @(posedge ring_clk);
      end
      #(delays[round] * stretch);
      report_progress($sformatf("ring reset %.1f ns into a CONTROL write, for %.1f ring cycles", delays[round] * stretch,
                                lengths[round]));
      sensor_settle = NEVER;
      ring_reset_assert();

      // Take the sensor enable that the reset left, seen by the sensor one core_clk edge later
      fork
        begin
          @(posedge core_clk);
          #(drive_delay_ns);
          outcome = enable_applied;
        end
      join_none
      wait_background();
      if (!ring_dropped) begin
        report_progress("the write was answered before the reset");
      end
      #(ring_period_ns * lengths[round]);
      ring_reset_release();

      // Send a packet at release, then reach the core side
      @(posedge ring_clk);
      #(ring_period_ns * 0.1);
      case (round % 3)
        0: ring_read(REG_ID);
        1: ring_foreign(1);
        default: ring_read(REG_TRIM);
      endcase
      ring_read_control(previous, written);
      if (control_value[1] !== outcome || enable_applied !== outcome) begin
        report_error($sformatf("CONTROL %h and sensor enable %b after the ring reset, but the enable was %b at the reset",
                               control_value, enable_applied, outcome));
      end
      ring_write(REG_CONTROL, 32'h3);
      ring_read(REG_CONTROL);
    end
  endtask

  // Read CONTROL when it may hold either of two values
  task automatic ring_read_control(input logic [31:0] first_value, input logic [31:0] second_value);
    ring_any = 1'b1;
    ring_read(REG_CONTROL);
    ring_any = 1'b0;
    if (!ring_result_write && (ring_result_data == first_value || ring_result_data == second_value)) begin
      control_value = ring_result_data;
      throttle_enabled = control_value[0];
      sensor_enabled = control_value[1];
    end else begin
      report_error($sformatf("CONTROL reads %h (write %b) after the ring reset, expected %h or %h", ring_result_data,
                             ring_result_write, first_value, second_value));
      control_value = first_value;
    end
    sensor_settle = 2;
  endtask

  // Run
  function automatic void finish_run();
    int waiting;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    waiting = 0;
    for (int r = 0; r < record_count; r++) begin
      if (records[r].issue_cycle == NONE && !records[r].discarded) begin
        waiting++;
      end
    end
    $display("summary: test %s, %0d cycles, %0d groups taken, %0d of %0d entries issued, %0d discarded by reset",
             test_name, cycle, offer_index, issued_total, record_count, discarded_count());
    $display("summary: issue peak %0d, %0d ring packets returned, %0d errors", issue_peak, ring_packets, error_count);
    if (waiting != 0) begin
      $display("BENCH FAIL cycle %0d: %0d entries never issued", cycle, waiting);
      error_count++;
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic int discarded_count();
    int total;
    total = 0;
    for (int r = 0; r < record_count; r++) begin
      total += int'(records[r].discarded);
    end
    return total;
  endfunction

  initial begin
    real ratio;

    // Read the settings
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (random_state == 0) begin
      random_state = 32'h1;
    end
    core_high_ns = $itor($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    core_low_ns = period_ns - core_high_ns;
    drive_delay_ns = period_ns / 4.0;
    sample_delay_ns = period_ns * 0.75 - 0.02;
    if (test_name inside {"ring", "core_reset", "ring_reset", "ring_slow"}) begin
      ring_period_ns = 10.037;
      ring_phase_ns = 1.0 + 0.71 * $itor(seed % 7);
    end

    // Allow a ring response 10 ring_clk cycles plus 12 core_clk cycles, and never less than RING_TIMEOUT
    ring_timeout = 10 + $rtoi($ceil(12.0 * period_ns / ring_period_ns));
    if (ring_timeout < RING_TIMEOUT) begin
      ring_timeout = RING_TIMEOUT;
    end
    random_mode = test_name inside {"random", "random2", "core_reset", "ring_reset", "ring", "ring_slow", "predicates"};
    random_latency = test_name inside {"random", "random2"};

    // Hold inputs quiet before reset
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    disp_valid = '0;
    disp_uop = '0;
    flag_valid = '0;
    flag_result = '0;
    ldc_valid = '0;
    ldc_entry = '0;
    fill_in_data = '0;
    fill_in_ctrl = '0;
    ring_in_valid = 1'b0;
    ring_in_write = 1'b0;
    ring_in_ack = 1'b0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    droop_request = 1'b0;
    temperature = 10'h190;
    temp_period = 32'h00ff_ffff;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        slot_record[b][i] = NONE;
      end
      for (int k = 0; k < 4; k++) begin
        grant_kind[b][k] = NONE;
      end
      last_payload[b] = '0;
      last_entry[b] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      popcount_history[i] = 0;
    end
    generator_reset();
    report_progress($sformatf("test %s, seed %0d, core clock %.3f ns, ring clock %.3f ns", test_name, seed, period_ns,
                              ring_period_ns));

    fork
      core_clock();
      ring_clock();
      core_loop();
      ring_loop();
    join_none

    // Start the watchdog
    fork
      begin
        #(period_ns * (cycle_limit + 100));
        report_error("watchdog: simulated time limit");
        finish_run();
      end
    join_none

    case (test_name)
      "workload", "directed", "random", "random2": test_cases(test_name);
      "latency": begin
        test_latency();
        test_multiply_stream();
      end
      "flags_timing": test_flags_timing();
      "droop": test_droop();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "ring_slow": test_ring_slow();
      "predicates": test_predicates();
      default: begin
        report_error($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    if (test_name == "workload") begin
      ratio = $itor(taken_micro_ops) / $itor(last_take_cycle - first_offer_cycle + 1);
      report_progress($sformatf("%0d micro-ops taken in cycles %0d to %0d", taken_micro_ops, first_offer_cycle,
                                last_take_cycle));
      $display("FIGURE dispatch_per_cycle %.3f", $floor(ratio * 1000.0) / 1000.0);
      $display("FIGURE issue_peak %0d", issue_peak);
    end
    finish_run();
  end

endmodule
