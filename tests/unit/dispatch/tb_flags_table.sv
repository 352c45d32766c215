// Flags table unit bench

module tb_flags_table;
  import iq_pkg::*;
  import unit_dispatch_pkg::*;

  logic                                  clk;
  logic                                  rst_n;
  logic [FLAG_PORTS-1:0]                 flag_q_valid;
  logic [FLAG_PORTS-1:0][FTAG_BITS+3:0]  flag_q_result;
  candidate_t [GROUP-1:0]                cand;
  logic [GROUP-1:0]                      dispatched;
  logic [GROUP-1:0]                      cand_resolved;
  logic [GROUP-1:0]                      cand_live_b;

  logic [FTAGS-1:0]      model_resolved;
  logic [FTAGS-1:0][3:0] model_nzcv;
  int resolved_seen;
  int unresolved_seen;

  flags_table dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .flag_q_valid  (flag_q_valid),
    .flag_q_result (flag_q_result),
    .cand          (cand),
    .dispatched    (dispatched),
    .cand_resolved (cand_resolved),
    .cand_live_b   (cand_live_b)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Clear every input
  task automatic idle();
    flag_q_valid = '0;
    flag_q_result = '0;
    dispatched = '0;
    for (int k = 0; k < GROUP; k++) begin
      cand[k] = class_candidate(CLASS_ALU);
    end
  endtask

  // Make candidate k read a flags tag under a condition
  task automatic reader(input int k, input int tag, input logic [3:0] cond);
    cand[k].pred_read = 1'b1;
    cand[k].pred_tag = FTAG_BITS'(tag);
    cand[k].cond = cond;
  endtask

  // Make candidate k write a flags tag
  task automatic writer(input int k, input int tag);
    cand[k].fdst_write = 1'b1;
    cand[k].fdst = FTAG_BITS'(tag);
  endtask

  // Put a result on a registered flags port
  task automatic result(input int p, input int tag, input logic [3:0] nzcv);
    flag_q_valid[p] = 1'b1;
    flag_q_result[p] = {FTAG_BITS'(tag), nzcv};
  endtask

  // Advance to the next input phase, updating the model at the edge
  task automatic step();
    @(posedge clk);
    if (!rst_n) begin
      model_resolved = '1;
      model_nzcv = '0;
    end else begin
      for (int t = 0; t < FTAGS; t++) begin
        for (int p = FLAG_PORTS - 1; p >= 0; p--) begin
          if (flag_q_valid[p] && flag_q_result[p][8:4] == FTAG_BITS'(t)) begin
            model_resolved[t] = 1'b1;
            model_nzcv[t] = flag_q_result[p][3:0];
          end
        end
        for (int k = 0; k < GROUP; k++) begin
          if (dispatched[k] && cand[k].valid && cand[k].fdst_write && cand[k].fdst == FTAG_BITS'(t)) begin
            model_resolved[t] = 1'b0;
          end
        end
      end
    end
    @(negedge clk);
  endtask

  // Compare the lookups with the model
  task automatic compare_model(input string name);
    bit older;
    bit found;
    logic [3:0] nzcv;
    bit resolved;
    bit live_b;
    #1;
    for (int k = 0; k < GROUP; k++) begin
      older = 0;
      for (int m = 0; m < k; m++) begin
        if (cand[m].valid && cand[m].fdst_write && cand[m].fdst == cand[k].pred_tag) older = 1;
      end
      found = 0;
      nzcv = model_nzcv[cand[k].pred_tag];
      for (int p = 0; p < FLAG_PORTS && !found; p++) begin
        if (flag_q_valid[p] && flag_q_result[p][8:4] == cand[k].pred_tag) begin
          found = 1;
          nzcv = flag_q_result[p][3:0];
        end
      end
      if (!cand[k].pred_read) begin
        resolved = 1;
        live_b = 0;
      end else if (older) begin
        resolved = 0;
        live_b = 0;
      end else begin
        resolved = found | model_resolved[cand[k].pred_tag];
        live_b = resolved & ~cond_true(cand[k].cond, nzcv);
      end
      check(cand_resolved[k] === resolved, $sformatf("%s: cand %0d resolved %b, expected %b", name, k, cand_resolved[k], resolved));
      check(cand_live_b[k] === live_b, $sformatf("%s: cand %0d live_b %b, expected %b", name, k, cand_live_b[k], live_b));
      if (cand[k].pred_read) begin
        if (resolved) resolved_seen++;
        else unresolved_seen++;
      end
    end
  endtask

  initial begin
    resolved_seen = 0;
    unresolved_seen = 0;
    idle();
    rst_n = 1'b0;
    step();
    step();
    rst_n = 1'b1;

    $display("flags table: reset value");
    for (int t = 0; t < FTAGS; t += 2) begin
      idle();
      reader(0, t, 4'd0);
      reader(1, t, 4'd1);
      reader(2, t + 1, 4'd2);
      reader(3, t + 1, 4'd12);
      #1;
      check(cand_resolved === 4'b1111, $sformatf("reset: tags %0d and %0d resolved", t, t + 1));
      check(cand_live_b === 4'b0101, $sformatf("reset: tags %0d and %0d read NZCV 0000", t, t + 1));
    end
    compare_model("reset");

    $display("flags table: priority");

    // Registered result in the reader's cycle, then from the table
    idle();
    result(2, 5, 4'b0100);
    reader(1, 5, 4'd0);
    #1;
    check(cand_resolved[1] && !cand_live_b[1], "same cycle: EQ resolved true from port 2");
    compare_model("same cycle");
    step();
    idle();
    reader(3, 5, 4'd0);
    #1;
    check(cand_resolved[3] && !cand_live_b[3], "next cycle: EQ resolved true from the table");
    compare_model("next cycle");

    // Lowest port wins
    idle();
    result(3, 6, 4'b0100);
    result(1, 6, 4'b0000);
    reader(0, 6, 4'd0);
    #1;
    check(cand_resolved[0] && cand_live_b[0], "two ports: port 1 used");
    step();
    idle();
    reader(0, 6, 4'd0);
    #1;
    check(cand_resolved[0] && cand_live_b[0], "two ports: port 1 written to the table");

    // Older writer in the group wins over a result
    idle();
    writer(0, 5);
    reader(2, 5, 4'd1);
    writer(3, 7);
    reader(1, 7, 4'd1);
    result(0, 5, 4'b0000);
    #1;
    check(!cand_resolved[2], "older writer: reader unresolved despite a result");
    check(cand_resolved[1], "younger writer: older reader still resolved");
    compare_model("older writer");

    // Dispatched writer clears its tag, even against a result
    idle();
    writer(1, 8);
    dispatched = 4'b0010;
    result(0, 8, 4'b1000);
    step();
    idle();
    reader(0, 8, 4'd4);
    #1;
    check(!cand_resolved[0], "dispatched writer: tag unresolved afterwards");
    compare_model("dispatched writer");

    // A reader without pred_read ignores the tag
    idle();
    cand[0].pred_tag = 5'd8;
    #1;
    check(cand_resolved[0] && !cand_live_b[0], "no predicate: resolved, side A");

    // The result resolves the tag
    idle();
    result(3, 8, 4'b1000);
    step();
    idle();
    reader(0, 8, 4'd4);
    #1;
    check(cand_resolved[0] && !cand_live_b[0], "later result: MI resolved true");

    // Writers that were not written this cycle leave the table alone
    idle();
    writer(0, 9);
    writer(2, 10);
    cand[2].valid = 1'b0;
    dispatched = 4'b0100;
    step();
    idle();
    reader(0, 9, 4'd0);
    reader(1, 10, 4'd0);
    #1;
    check(cand_resolved[0] && cand_resolved[1], "writer not written, or not waiting: table unchanged");

    // Reset in mid-traffic
    idle();
    writer(0, 11);
    dispatched = 4'b0001;
    step();
    idle();
    result(0, 12, 4'b1111);
    rst_n = 1'b0;
    step();
    rst_n = 1'b1;
    idle();
    reader(0, 11, 4'd0);
    reader(1, 12, 4'd0);
    reader(2, 5, 4'd0);
    #1;
    check(cand_resolved === 4'b1111 && cand_live_b === 4'b0111, "reset: every tag resolved with NZCV 0000 again");
    compare_model("after reset");

    $display("flags table: random traffic against the model");
    for (int n = 0; n < 20000; n++) begin
      idle();
      for (int p = 0; p < FLAG_PORTS; p++) begin
        if ($urandom_range(0, 2) == 0) begin
          result(p, $urandom_range(0, 7), 4'($urandom()));
        end
      end
      for (int k = 0; k < GROUP; k++) begin
        cand[k].valid = ($urandom_range(0, 4) != 0);
        if ($urandom_range(0, 1) == 1) reader(k, $urandom_range(0, 7), 4'($urandom()));
        if ($urandom_range(0, 2) == 0) writer(k, $urandom_range(0, 7));
      end
      dispatched = 4'($urandom());
      rst_n = ($urandom_range(0, 999) != 0);
      compare_model($sformatf("random %0d", n));
      step();
      if (failures > 20) break;
    end
    rst_n = 1'b1;
    $display("flags table: %0d resolved and %0d unresolved lookups", resolved_seen, unresolved_seen);

    finish("flags table");
    $finish;
  end

endmodule
