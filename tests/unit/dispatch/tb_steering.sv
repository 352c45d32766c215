// Steering unit bench

module tb_steering;
  import iq_pkg::*;
  import unit_dispatch_pkg::*;

  candidate_t [GROUP-1:0]           cand;
  logic [GROUP-1:0]                 absorbed;
  logic [BANKS-1:0]                 bank_free;
  logic [BANKS-1:0][GROUP-1:0]      bank_sel;
  logic [GROUP-2:0][BANKS-1:0]      cand_bank;
  logic [GROUP-1:0]                 dispatched;

  int placed_total;

  steering dut (
    .cand       (cand),
    .absorbed   (absorbed),
    .bank_free  (bank_free),
    .bank_sel   (bank_sel),
    .cand_bank  (cand_bank),
    .dispatched (dispatched)
  );

  // Set up a group from four classes, with none absorbed
  task automatic group(input logic [1:0] c0, input logic [1:0] c1, input logic [1:0] c2, input logic [1:0] c3);
    cand[0] = class_candidate(c0);
    cand[1] = class_candidate(c1);
    cand[2] = class_candidate(c2);
    cand[3] = class_candidate(c3);
    absorbed = '0;
  endtask

  // Reference placement, one candidate after another
  task automatic compare_reference(input string name);
    int bank_of[GROUP];
    bit branch_seen;
    bit mul_seen;
    bit any_branch;
    bit any_mul;
    int alu_banks[$];
    int addr_banks[$];
    int alu_count;
    int addr_count;
    bit stopped;
    logic [GROUP-1:0] written;
    logic [GROUP-1:0] dispatched_ref;
    logic [BANKS-1:0][GROUP-1:0] sel_ref;

    any_branch = 0;
    any_mul = 0;
    for (int k = 0; k < GROUP; k++) begin
      bank_of[k] = -1;
      if (cand[k].valid && cand[k].port_class == CLASS_BRANCH) any_branch = 1;
      if (cand[k].valid && cand[k].port_class == CLASS_MUL) any_mul = 1;
    end

    // Branch and multiply first
    branch_seen = 0;
    mul_seen = 0;
    for (int k = 0; k < GROUP; k++) begin
      if (!cand[k].valid) continue;
      if (cand[k].port_class == CLASS_BRANCH && !branch_seen) begin
        branch_seen = 1;
        if (bank_free[0]) bank_of[k] = 0;
      end
      if (cand[k].port_class == CLASS_MUL && !mul_seen) begin
        mul_seen = 1;
        if (bank_free[3]) bank_of[k] = 3;
      end
    end

    // ALU and address micro-ops in order on the banks left
    for (int b = 0; b < 4; b++) begin
      if (!bank_free[b]) continue;
      if (b == 0 && any_branch) continue;
      if (b == 3 && any_mul) continue;
      alu_banks.push_back(b);
    end
    for (int b = 4; b < 6; b++) begin
      if (bank_free[b]) addr_banks.push_back(b);
    end
    alu_count = 0;
    addr_count = 0;
    for (int k = 0; k < GROUP; k++) begin
      if (!cand[k].valid) continue;
      if (cand[k].port_class == CLASS_ALU) begin
        if (alu_count < alu_banks.size()) bank_of[k] = alu_banks[alu_count];
        alu_count++;
      end
      if (cand[k].port_class == CLASS_ADDR) begin
        if (addr_count < addr_banks.size()) bank_of[k] = addr_banks[addr_count];
        addr_count++;
      end
    end

    // Written prefix
    stopped = 0;
    written = '0;
    sel_ref = '0;
    for (int k = 0; k < GROUP; k++) begin
      if (!cand[k].valid) continue;
      if (bank_of[k] < 0) stopped = 1;
      if (!stopped) begin
        written[k] = 1'b1;
        sel_ref[bank_of[k]][k] = 1'b1;
      end
    end
    dispatched_ref = written;
    for (int k = 1; k < GROUP; k++) begin
      if (absorbed[k] && written[k-1]) dispatched_ref[k] = 1'b1;
    end

    check(bank_sel === sel_ref, $sformatf("%s: bank_sel %h, expected %h", name, bank_sel, sel_ref));
    check(dispatched === dispatched_ref, $sformatf("%s: dispatched %b, expected %b", name, dispatched, dispatched_ref));
    for (int k = 0; k < GROUP - 1; k++) begin
      if (written[k]) begin
        check(cand_bank[k] === BANKS'(1) << bank_of[k], $sformatf("%s: cand %0d bank %b, expected bank %0d", name, k, cand_bank[k], bank_of[k]));
      end
    end
    placed_total += $countones(written);
  endtask

  // Check which bank takes each candidate, -1 for none
  task automatic expect_banks(input string name, input int b0, input int b1, input int b2, input int b3);
    int want[GROUP];
    want = '{b0, b1, b2, b3};
    for (int k = 0; k < GROUP; k++) begin
      for (int b = 0; b < BANKS; b++) begin
        check(bank_sel[b][k] === (want[k] == b), $sformatf("%s: candidate %0d on bank %0d is %b", name, k, b, bank_sel[b][k]));
      end
    end
    compare_reference(name);
  endtask

  initial begin
    placed_total = 0;
    bank_free = '1;

    $display("steering: directed cases");

    // Alternating branch and multiply groups all place
    for (int n = 0; n < 4; n++) begin
      group(CLASS_ALU, CLASS_ALU, CLASS_ALU, CLASS_BRANCH);
      #1;
      expect_banks("ALU ALU ALU BR", 1, 2, 3, 0);
      check(dispatched === 4'b1111, "ALU ALU ALU BR: all dispatched");
      group(CLASS_ALU, CLASS_ALU, CLASS_ALU, CLASS_MUL);
      #1;
      expect_banks("ALU ALU ALU MUL", 0, 1, 2, 3);
      check(dispatched === 4'b1111, "ALU ALU ALU MUL: all dispatched");
    end

    // Bank of each older candidate
    group(CLASS_ALU, CLASS_ALU, CLASS_ALU, CLASS_BRANCH);
    #1;
    check(cand_bank[0] === 6'b000010 && cand_bank[1] === 6'b000100 && cand_bank[2] === 6'b001000,
          $sformatf("bank one-hot of each candidate: %b %b %b", cand_bank[0], cand_bank[1], cand_bank[2]));

    // Two branches: the second and younger wait
    group(CLASS_BRANCH, CLASS_ALU, CLASS_BRANCH, CLASS_ALU);
    #1;
    expect_banks("BR ALU BR ALU", 0, 1, -1, -1);
    check(dispatched === 4'b0011, "two branches: second branch and younger wait");

    // Two multiplies
    group(CLASS_MUL, CLASS_MUL, CLASS_ALU, CLASS_ALU);
    #1;
    expect_banks("MUL MUL ALU ALU", 3, -1, -1, -1);

    // Full bank
    group(CLASS_ALU, CLASS_ALU, CLASS_ALU, CLASS_ALU);
    bank_free = 6'b111101;
    #1;
    expect_banks("bank 1 full", 0, 2, 3, -1);
    check(dispatched === 4'b0111, "bank 1 full: fourth ALU waits");

    // Branch bank full holds the group
    group(CLASS_BRANCH, CLASS_ALU, CLASS_ALU, CLASS_ALU);
    bank_free = 6'b111110;
    #1;
    expect_banks("bank 0 full", -1, -1, -1, -1);
    check(dispatched === 4'b0000, "bank 0 full: nothing dispatched");

    // Address banks
    bank_free = '1;
    group(CLASS_ADDR, CLASS_ADDR, CLASS_ADDR, CLASS_ALU);
    #1;
    expect_banks("three address", 4, 5, -1, -1);
    bank_free = 6'b101111;
    group(CLASS_ALU, CLASS_ADDR, CLASS_ADDR, CLASS_ALU);
    #1;
    expect_banks("bank 4 full", 0, 5, -1, -1);

    // No bank free
    bank_free = '0;
    group(CLASS_ALU, CLASS_BRANCH, CLASS_MUL, CLASS_ADDR);
    #1;
    expect_banks("no bank free", -1, -1, -1, -1);

    // Slots that are not waiting do not block
    bank_free = '1;
    group(CLASS_ALU, CLASS_BRANCH, CLASS_ALU, CLASS_ALU);
    cand[0].valid = 1'b0;
    cand[2].valid = 1'b0;
    #1;
    expect_banks("gaps", -1, 0, -1, 1);
    check(dispatched === 4'b1010, "gaps: only waiting slots dispatched");

    // Absorbed half leaves with its producer
    group(CLASS_ALU, CLASS_ALU, CLASS_BRANCH, CLASS_ALU);
    cand[1].valid = 1'b0;
    absorbed = 4'b0010;
    #1;
    expect_banks("fused pair", 1, -1, 0, 2);
    check(dispatched === 4'b1111, "fused pair: absorbed slot dispatched");
    bank_free = 6'b110000;
    #1;
    compare_reference("fused pair, no ALU bank");
    check(dispatched === 4'b0000, "fused pair without a bank: absorbed slot waits");

    $display("steering: random groups against the reference");
    for (int n = 0; n < 20000; n++) begin
      for (int k = 0; k < GROUP; k++) begin
        cand[k] = class_candidate(2'($urandom_range(0, 3)));
        cand[k].valid = ($urandom_range(0, 4) != 0);
      end
      absorbed = '0;
      for (int k = 1; k < GROUP; k++) begin
        if (!cand[k].valid && cand[k-1].valid && cand[k-1].port_class == CLASS_ALU && !absorbed[k-1] && $urandom_range(0, 1) == 1) begin
          absorbed[k] = 1'b1;
        end
      end
      bank_free = 6'($urandom_range(0, 63)) | 6'($urandom_range(0, 63));
      #1;
      compare_reference($sformatf("random %0d", n));
      if (failures > 20) break;
    end
    $display("steering: %0d candidates written", placed_total);

    finish("steering");
    $finish;
  end

endmodule
