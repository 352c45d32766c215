Register ring at any ratio of core_clk and ring_clk (release 1.1)

Fixes the ring unit bench run tb_ring +seed=6,+core_ps=23000 (core_clk at
23 ns), which failed on Verilator and Icarus in release 1.0: after a ring
reset a stale access completed after a new request and a read returned 0.
sensor_control now holds off its side of the handshake through a capture
of the ring reset. The unit bench runs at core_clk of 1.111, 5, 10, 23 and
100 ns, and the top bench gains ring_slow.

diff --git a/design.json b/design.json
index 58c1184..baa63dc 100644
--- a/design.json
+++ b/design.json
@@ -45,7 +45,8 @@
       "+test=ring +seed=3",
       "+test=core_reset +seed=4",
       "+test=ring_reset +seed=5",
-      "+test=predicates +seed=6"
+      "+test=predicates +seed=6",
+      "+test=ring_slow +seed=7 +period_ns=23"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/rtl/issue_scheduler.sv b/rtl/issue_scheduler.sv
index 015b625..4016fa0 100644
--- a/rtl/issue_scheduler.sv
+++ b/rtl/issue_scheduler.sv
@@ -268,6 +268,7 @@ module issue_scheduler
   sensor_control u_sensor_control (
     .clk             (core_clk),
     .rst_n           (core_reset_n),
+    .ring_reset_n    (ring_reset_n),
     .req             (ring_req),
     .req_write       (ring_req_write),
     .req_addr        (ring_req_addr),
diff --git a/rtl/sensor_control.sv b/rtl/sensor_control.sv
index a708841..cad8c98 100644
--- a/rtl/sensor_control.sv
+++ b/rtl/sensor_control.sv
@@ -3,6 +3,7 @@
 module sensor_control (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        ring_reset_n,
   input  logic        req,
   input  logic        req_write,
   input  logic [5:0]  req_addr,
@@ -24,6 +25,7 @@ module sensor_control (
   localparam logic [5:0] WORD_WARN_COUNT = 6'h04;
 
   logic        req_seen;
+  logic        ring_held_n;
   logic        armed_q;
   logic        ack_q;
   logic        access;
@@ -34,6 +36,17 @@ module sensor_control (
   logic [9:0]  temp_q;
   logic        temp_seen_q;
 
+  // Capture the ring reset
+  // The core side stops at once when the ring resets and resumes only after
+  // u_req_sync has refilled, so that a slow core_clk never performs the old
+  // request with the held registers of a new one.
+  reset_sync u_ring_reset_capture (
+    .clk       (clk),
+    .rst_in_n  (ring_reset_n),
+    .test_mode (1'b0),
+    .rst_out_n (ring_held_n)
+  );
+
   // Synchronize the request
   // The synchronizer is not reset, so that after a reset it shows the true level of req.
   synchronizer u_req_sync (
@@ -53,7 +66,7 @@ module sensor_control (
   end
 
   // Perform each request once
-  assign access = armed_q & req_seen & ~ack_q;
+  assign access = armed_q & req_seen & ~ack_q & ring_held_n;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
diff --git a/tb/tb_issue_scheduler.sv b/tb/tb_issue_scheduler.sv
index 2313e5b..df66c2d 100644
--- a/tb/tb_issue_scheduler.sv
+++ b/tb/tb_issue_scheduler.sv
@@ -65,6 +65,7 @@ module tb_issue_scheduler;
   bit    random_latency = 1'b0;
   bit    trace = 1'b0;
   int    cycle_limit = 20000;
+  int    ring_timeout = RING_TIMEOUT;
 
   // Draw random numbers here, not with $urandom, which gate runs reseed
   logic [31:0] random_state = 32'h2545_f491;
@@ -1609,7 +1610,7 @@ module tb_issue_scheduler;
         report_error($sformatf("packet to %h was not forwarded", flight_addr));
         ring_outstanding = 1'b0;
         ring_done = 1'b1;
-      end else if (ring_cycle > ring_sent_cycle + RING_TIMEOUT) begin
+      end else if (ring_cycle > ring_sent_cycle + ring_timeout) begin
         report_error($sformatf("no response to the %s of %h", flight_write ? "write" : "read", flight_addr));
         ring_outstanding = 1'b0;
         ring_done = 1'b1;
@@ -2475,6 +2476,13 @@ module tb_issue_scheduler;
     traffic_mix = MIX_GENERAL;
     traffic_left = 600;
     traffic_gap = 40;
+    ring_registers();
+    traffic_left = 0;
+    wait_idle();
+  endtask
+
+  // Register accesses and forwarded packets
+  task automatic ring_registers();
 
     // Read identity and reset values
     report_progress("ring: identity and reset values");
@@ -2557,8 +2565,6 @@ module tb_issue_scheduler;
         default: ring_write(REG_TRIM, next_random());
       endcase
     end
-    traffic_left = 0;
-    wait_idle();
   endtask
 
   // Core reset in mid-traffic at several phases
@@ -2723,16 +2729,46 @@ module tb_issue_scheduler;
 
   // Ring reset in mid-access while the core keeps scheduling
   task automatic test_ring_reset();
+    start_core();
+    traffic_mix = MIX_GENERAL;
+    traffic_left = 2000;
+    traffic_gap = 20;
+    ring_reset_rounds();
+    traffic_left = 0;
+    wait_idle();
+  endtask
+
+  // Register accesses and ring resets in mid-access with core_clk slower than ring_clk
+  task automatic test_ring_slow();
+    if (period_ns <= ring_period_ns) begin
+      report_error($sformatf("ring_slow needs core_clk slower than ring_clk, got %.3f ns", period_ns));
+    end
+    start_core();
+    traffic_mix = MIX_GENERAL;
+    traffic_left = 300;
+    traffic_gap = 20;
+    ring_registers();
+    ring_reset_rounds();
+    traffic_left = 0;
+    wait_idle();
+  endtask
+
+  // Ring resets at five points of a CONTROL write, then accesses from the first cycle after each
+  task automatic ring_reset_rounds();
     real delays [5];
     real lengths [5];
+    real stretch;
     logic [31:0] previous;
     logic [31:0] written;
+    logic outcome;
     delays = '{0.3, 4.1, 11.7, 23.0, 36.5};
     lengths = '{1.3, 0.2, 2.3, 3.3, 5.3};
-    start_core();
-    traffic_mix = MIX_GENERAL;
-    traffic_left = 2000;
-    traffic_gap = 20;
+
+    // Stretch the reset points over the longer access of a slow core_clk
+    stretch = 1.0;
+    if (period_ns > 1.111) begin
+      stretch = (10.0 * ring_period_ns + 8.0 * period_ns) / (10.0 * ring_period_ns + 8.0 * 1.111);
+    end
     for (int round = 0; round < 5; round++) begin
       wait_cycles(40);
       previous = control_value;
@@ -2747,11 +2783,20 @@ module tb_issue_scheduler;
       while (!ring_outstanding) begin
         @(posedge ring_clk);
       end
-      #(delays[round]);
-      report_progress($sformatf("ring reset %.1f ns into a CONTROL write, for %.1f ring cycles", delays[round],
+      #(delays[round] * stretch);
+      report_progress($sformatf("ring reset %.1f ns into a CONTROL write, for %.1f ring cycles", delays[round] * stretch,
                                 lengths[round]));
       sensor_settle = NEVER;
       ring_reset_assert();
+
+      // Take the sensor enable that the reset left, seen by the sensor one core_clk edge later
+      fork
+        begin
+          @(posedge core_clk);
+          #(drive_delay_ns);
+          outcome = enable_applied;
+        end
+      join_none
       wait_background();
       if (!ring_dropped) begin
         report_progress("the write was answered before the reset");
@@ -2768,11 +2813,13 @@ module tb_issue_scheduler;
         default: ring_read(REG_TRIM);
       endcase
       ring_read_control(previous, written);
+      if (control_value[1] !== outcome || enable_applied !== outcome) begin
+        report_error($sformatf("CONTROL %h and sensor enable %b after the ring reset, but the enable was %b at the reset",
+                               control_value, enable_applied, outcome));
+      end
       ring_write(REG_CONTROL, 32'h3);
       ring_read(REG_CONTROL);
     end
-    traffic_left = 0;
-    wait_idle();
   endtask
 
   // Read CONTROL when it may hold either of two values
@@ -2845,11 +2892,17 @@ module tb_issue_scheduler;
     core_low_ns = period_ns - core_high_ns;
     drive_delay_ns = period_ns / 4.0;
     sample_delay_ns = period_ns * 0.75 - 0.02;
-    if (test_name inside {"ring", "core_reset", "ring_reset"}) begin
+    if (test_name inside {"ring", "core_reset", "ring_reset", "ring_slow"}) begin
       ring_period_ns = 10.037;
       ring_phase_ns = 1.0 + 0.71 * $itor(seed % 7);
     end
-    random_mode = test_name inside {"random", "random2", "core_reset", "ring_reset", "ring", "predicates"};
+
+    // Allow a ring response 10 ring_clk cycles plus 12 core_clk cycles, and never less than RING_TIMEOUT
+    ring_timeout = 10 + $rtoi($ceil(12.0 * period_ns / ring_period_ns));
+    if (ring_timeout < RING_TIMEOUT) begin
+      ring_timeout = RING_TIMEOUT;
+    end
+    random_mode = test_name inside {"random", "random2", "core_reset", "ring_reset", "ring", "ring_slow", "predicates"};
     random_latency = test_name inside {"random", "random2"};
 
     // Hold inputs quiet before reset
@@ -2915,6 +2968,7 @@ module tb_issue_scheduler;
       "ring": test_ring();
       "core_reset": test_core_reset();
       "ring_reset": test_ring_reset();
+      "ring_slow": test_ring_slow();
       "predicates": test_predicates();
       default: begin
         report_error($sformatf("unknown test %s", test_name));
diff --git a/tests/unit/pending b/tests/unit/pending
index 253ed55..e69de29 100644
--- a/tests/unit/pending
+++ b/tests/unit/pending
@@ -1,2 +0,0 @@
-tb_ring +seed=6,+core_ps=23000 verilator  core_clk at 23 ns, slower than ring_clk: after a ring reset a stale access completes after a new request and a read returns 0; the interface requires core_clk at least as fast as ring_clk, which both modes meet
-tb_ring +seed=6,+core_ps=23000 icarus  the same run on Icarus
diff --git a/tests/unit/run.sh b/tests/unit/run.sh
index 4a4ca74..7a2dfc7 100755
--- a/tests/unit/run.sh
+++ b/tests/unit/run.sh
@@ -28,12 +28,14 @@ seeds_of() {
   case $1 in
     tb_fill_stage) echo "+seed=1 +seed=2" ;;
     tb_throttle) echo "+seed=1 +seed=2 +seed=3" ;;
-    tb_ring) echo "+seed=1 +seed=2 +seed=3 +seed=4 +seed=5,+core_ps=5000 +seed=6,+core_ps=23000" ;;
+    tb_ring) echo "+seed=1 +seed=2 +seed=3 +seed=4 +seed=5,+core_ps=5000 +seed=6,+core_ps=23000" \
+                  "+seed=7,+core_ps=10000 +seed=9,+core_ps=10000 +seed=8,+core_ps=100000" ;;
     *) echo "+seed=1" ;;
   esac
 }
 
-# One planted fault for each bench: file, text, replacement
+# Planted faults of a bench, one a line: file, text, replacement, and the run that must catch it
+# (the bench's first run if empty)
 fault_of() {
   case $1 in
     tb_reset_sync) echo "rtl/reset_sync.sv|.SETN   (rst_in_n),|.SETN   (1'b1)," ;;
@@ -41,7 +43,9 @@ fault_of() {
     tb_throttle) echo "rtl/throttle.sv|HOLD_CYCLES = 8;|HOLD_CYCLES = 7;" ;;
     tb_payload_ram) echo "views/fakeregfile_32x46.v|(mem\[waddr_in\] \& ~wmask_in)|mem[waddr_in]" ;;
     tb_droop_sensor) echo "views/droop_sensor_model.sv|cycle_count + 1 >= temp_period|cycle_count >= temp_period" ;;
-    tb_ring) echo "rtl/ring_node.sv|\& core_running \& core_held_n;|\& core_running;" ;;
+    tb_ring)
+      echo "rtl/ring_node.sv|\& core_running \& core_held_n;|\& core_running;|"
+      echo "rtl/sensor_control.sv|~ack_q \& ring_held_n;|~ack_q;|+seed=8,+core_ps=100000" ;;
   esac
 }
 
@@ -82,40 +86,43 @@ is_listed() {
   grep -q "^$1 $2 $3 " "$unit/pending" 2>/dev/null
 }
 
-# With --broken, run each bench once on a copy that holds its planted fault, which the bench must catch
+# With --broken, run each planted fault once on a copy of the tree, and the bench must catch it
 if [ "${1:-}" = "--broken" ]; then
   for bench in $benches; do
-    folder="$build/broken/$bench"
-    rm -rf "$folder"
-    mkdir -p "$folder"
-    cp -r "$root/rtl" "$root/views" "$root/tb" "$folder/"
+    number=0
+    while IFS='|' read -r file text replacement args <&3; do
+      number=$((number + 1))
+      folder="$build/broken/$bench.$number"
+      rm -rf "$folder"
+      mkdir -p "$folder"
+      cp -r "$root/rtl" "$root/views" "$root/tb" "$folder/"
 
-    # Plant the fault and make sure that it landed
-    IFS='|' read -r file text replacement <<< "$(fault_of "$bench")"
-    sed -i "s/$text/$replacement/" "$folder/$file"
-    if cmp -s "$root/$file" "$folder/$file"; then
-      echo "FAIL $bench: fault not planted in $file"
-      failed=$((failed + 1))
-      missed+=("$bench fault")
-      continue
-    fi
+      # Plant the fault and make sure that it landed
+      sed -i "s/$text/$replacement/" "$folder/$file"
+      if cmp -s "$root/$file" "$folder/$file"; then
+        echo "FAIL $bench: fault $number not planted in $file"
+        failed=$((failed + 1))
+        missed+=("$bench fault $number")
+        continue
+      fi
 
-    echo "building $bench with a fault in $file"
-    if ! build_bench verilator "$bench" "$folder" "$(sources_of "$bench" "$folder")"; then
-      echo "FAIL $bench: faulty copy does not build, see $folder/build.log"
-      failed=$((failed + 1))
-      missed+=("$bench fault")
-      continue
-    fi
-    args=$(seeds_of "$bench" | cut -d' ' -f1)
-    if run_seed verilator "$folder" "$bench" "$args" "$folder/run.log"; then
-      echo "FAIL $bench: passed with the fault"
-      failed=$((failed + 1))
-      missed+=("$bench fault")
-    else
-      echo "pass $bench: caught the fault ($(grep -m1 FAIL "$folder/run.log"))"
-      passed=$((passed + 1))
-    fi
+      echo "building $bench with fault $number in $file"
+      if ! build_bench verilator "$bench" "$folder" "$(sources_of "$bench" "$folder")"; then
+        echo "FAIL $bench: copy with fault $number does not build, see $folder/build.log"
+        failed=$((failed + 1))
+        missed+=("$bench fault $number")
+        continue
+      fi
+      [ -n "$args" ] || args=$(seeds_of "$bench" | cut -d' ' -f1)
+      if run_seed verilator "$folder" "$bench" "$args" "$folder/run.log"; then
+        echo "FAIL $bench $args: passed with fault $number"
+        failed=$((failed + 1))
+        missed+=("$bench fault $number")
+      else
+        echo "pass $bench $args: caught fault $number ($(grep -m1 FAIL "$folder/run.log"))"
+        passed=$((passed + 1))
+      fi
+    done 3<<< "$(fault_of "$bench")"
   done
   echo "$passed passed, $failed failed"
   for miss in "${missed[@]}"; do
diff --git a/tests/unit/tb_ring.sv b/tests/unit/tb_ring.sv
index bf85fba..b286ab1 100644
--- a/tests/unit/tb_ring.sv
+++ b/tests/unit/tb_ring.sv
@@ -5,7 +5,6 @@
 module tb_ring;
 
   localparam logic [31:0] NODE_ID = 32'h1550_0001;
-  localparam int TIMEOUT_CYCLES = 40;
 
   // Clocks and resets
   logic        core_clk = 1'b0;
@@ -16,6 +15,8 @@ module tb_ring;
   logic        ring_reset_n;
   realtime     ring_half = 5.0;
   realtime     ring_phase = 0.0;
+  realtime     core_high = 0.555;
+  realtime     core_low = 0.556;
 
   // Ring ports
   logic        ring_in_valid = 1'b0;
@@ -52,6 +53,7 @@ module tb_ring;
   int          accesses = 0;
   int          in_flight = 0;
   logic        abandon = 1'b0;
+  logic        send_at_once = 1'b0;
 
   reset_sync u_core_reset_sync (
     .clk       (core_clk),
@@ -94,6 +96,7 @@ module tb_ring;
   sensor_control u_sensor_control (
     .clk             (core_clk),
     .rst_n           (core_reset_n),
+    .ring_reset_n    (ring_reset_n),
     .req             (req),
     .req_write       (req_write),
     .req_addr        (req_addr),
@@ -109,10 +112,7 @@ module tb_ring;
     .throttle_enable (throttle_enable)
   );
 
-  // Core clock, 900 MHz unless a run asks for a slow one to test the handshake at another ratio
-  realtime     core_high = 0.555;
-  realtime     core_low = 0.556;
-
+  // Core clock, 900 MHz unless a run sets another period
   always begin
     #(core_high) core_clk = 1'b1;
     #(core_low) core_clk = 1'b0;
@@ -127,35 +127,47 @@ module tb_ring;
     end
   end
 
-  // Ring edges since the core domain left reset, and the edge at which the last packet was sampled
-  int          edges_since_core_release = 0;
-  int          sampled_edge = 0;
+  // Response bounds
+  function automatic realtime core_bound();
+    return 20 * ring_half + 8 * (core_high + core_low);
+  endfunction
 
-  always @(posedge ring_clk) begin
-    edges_since_core_release++;
-  end
+  // A core-side access taken before the core side resumes after a ring reset may take 4 more core cycles.
+  function automatic realtime resume_bound();
+    return core_bound() + 4 * (core_high + core_low);
+  endfunction
+
+  function automatic realtime ring_bound();
+    return 2 * ring_half;
+  endfunction
+
+  // Ring edges, in all and since the core domain left reset
+  int          ring_edge = 0;
+  int          edges_since_core_release = 0;
 
   always @(posedge core_reset_n) begin
     edges_since_core_release = 0;
   end
 
   always @(negedge core_reset_n) begin
-    edges_since_core_release = -1000;
+    edges_since_core_release = -1000000;
   end
 
   // Received packets
-  logic        seen_valid;
   logic        seen_write;
   logic        seen_ack;
   logic [11:0] seen_addr;
   logic [31:0] seen_data;
   int          seen_count = 0;
-
+  int          seen_edge = 0;
   realtime     seen_time;
 
   always @(posedge ring_clk) begin
+    ring_edge++;
+    edges_since_core_release++;
     if (ring_out_valid === 1'b1) begin
       seen_time = $realtime;
+      seen_edge = ring_edge;
       seen_write = ring_out_write;
       seen_ack = ring_out_ack;
       seen_addr = ring_out_addr;
@@ -163,13 +175,50 @@ module tb_ring;
       seen_count++;
       in_flight--;
       if (in_flight < 0) begin
-        $display("FAIL %0t: packet %h out with none in flight", $time, ring_out_addr);
+        $display("FAIL %0t: packet ack %b write %b addr %h data %h out with none in flight", $time,
+                 ring_out_ack, ring_out_write, ring_out_addr, ring_out_data);
         errors++;
         in_flight = 0;
       end
     end
   end
 
+  // Phase of the open access, seen at the crossing
+  int          access_phase;
+  logic        req_raised = 1'b0;
+
+  always @(posedge req) begin
+    req_raised = 1'b1;
+  end
+
+  always @* begin
+    if (in_flight == 0) begin
+      access_phase = 0;
+    end else if (req !== 1'b1 && ack !== 1'b1) begin
+      access_phase = req_raised ? 5 : 1;
+    end else if (req === 1'b1 && ack !== 1'b1) begin
+      access_phase = 2;
+    end else if (req === 1'b1) begin
+      access_phase = 3;
+    end else begin
+      access_phase = 4;
+    end
+  end
+
+  function automatic string phase_name(input int phase);
+    case (phase)
+      0: return "idle";
+      1: return "taken";
+      2: return "requested";
+      3: return "acknowledged";
+      4: return "released";
+      default: return "replying";
+    endcase
+  endfunction
+
+  // Phases hit by core resets, ring resets and both together
+  int          phase_hits [3][6];
+
   // Reference registers
   logic [1:0]  model_control = 2'b11;
   logic [7:0]  model_trim = 8'h80;
@@ -181,49 +230,105 @@ module tb_ring;
     model_temp = '0;
   endfunction
 
-  // Send one packet and wait for the packet that comes back
+  // Registers that must keep their values until the next write
+  logic        holding = 1'b0;
+  logic [7:0]  held_trim;
+  logic [1:0]  held_control;
+  string       held_since;
+
+  task automatic hold(input logic [7:0] trim, input logic [1:0] control, input string where);
+    held_trim = trim;
+    held_control = control;
+    held_since = where;
+    holding = 1'b1;
+    if (sensor_trim !== trim || {sensor_enable, throttle_enable} !== control) begin
+      $display("FAIL %0t: %s: trim %h control %b, expected %h %b", $time, where,
+               sensor_trim, {sensor_enable, throttle_enable}, trim, control);
+      errors++;
+    end
+  endtask
+
+  always @(sensor_trim or sensor_enable or throttle_enable) begin
+    if (holding && (sensor_trim !== held_trim || {sensor_enable, throttle_enable} !== held_control)) begin
+      $display("FAIL %0t: trim %h control %b changed without a write %s, expected %h %b", $time,
+               sensor_trim, {sensor_enable, throttle_enable}, held_since, held_trim, held_control);
+      errors++;
+      holding = 1'b0;
+    end
+  end
+
+  always @(negedge core_rst_n) begin
+    holding = 1'b0;
+  end
+
+  // Last request taken
+  realtime     taken_time;
+  int          taken_edge;
+  int          sampled_edge;
+
+  // Send one packet and wait up to limit ns after it was taken for the packet that comes back
   task automatic transfer(input logic write, input logic ack_bit, input logic [11:0] addr, input logic [31:0] data,
-                          output logic got, output logic got_write, output logic got_ack,
+                          input realtime limit, output logic got, output logic got_write, output logic got_ack,
                           output logic [11:0] got_addr, output logic [31:0] got_data, output int cycles);
     int count_before;
-    @(negedge ring_clk);
+    if (!(send_at_once && ring_clk === 1'b0)) begin
+      @(negedge ring_clk);
+    end
+    send_at_once = 1'b0;
     if (in_flight != 0) begin
       $display("FAIL %0t: master sends while a packet is in flight", $time);
       errors++;
     end
+    if (write && !ack_bit && addr[11:8] == 4'h3) begin
+      holding = 1'b0;
+    end
     ring_in_valid = 1'b1;
     ring_in_write = write;
     ring_in_ack = ack_bit;
     ring_in_addr = addr;
     ring_in_data = data;
+    req_raised = 1'b0;
     in_flight = 1;
     count_before = seen_count;
     @(posedge ring_clk);
     #0.01;
+    taken_time = $realtime - 0.01;
+    taken_edge = ring_edge;
     sampled_edge = edges_since_core_release;
+
     @(negedge ring_clk);
     ring_in_valid = 1'b0;
     ring_in_write = 1'($urandom);
     ring_in_ack = 1'($urandom);
     ring_in_addr = 12'($urandom);
     ring_in_data = $urandom;
-    cycles = 0;
-    while (seen_count == count_before && cycles < TIMEOUT_CYCLES && !abandon) begin
+    while (seen_count == count_before && !abandon && $realtime < taken_time + limit) begin
       @(negedge ring_clk);
-      cycles++;
     end
+
     got = seen_count != count_before;
     got_write = seen_write;
     got_ack = seen_ack;
     got_addr = seen_addr;
     got_data = seen_data;
+    cycles = got ? seen_edge - taken_edge : 0;
     if (!got) begin
       in_flight = 0;
     end
+    if (!got && !abandon) begin
+      $display("FAIL %0t: timeout, no response to %0s %h within %.1f ns", $time,
+               write ? "write" : "read", addr, limit);
+      errors++;
+    end else if (got && seen_time - taken_time > limit + 0.002) begin
+      $display("FAIL %0t: response to %0s %h left %.1f ns after the request, bound %.1f ns", $time,
+               write ? "write" : "read", addr, seen_time - taken_time, limit);
+      errors++;
+    end
   endtask
 
-  // Access a register of this node and check the response against the model
-  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data);
+  // Access a register of this node within a bound and check the response against the model
+  task automatic access_within(input logic write, input logic [11:0] addr, input logic [31:0] data,
+                               input realtime limit);
     logic got;
     logic got_write;
     logic got_ack;
@@ -246,17 +351,18 @@ module tb_ring;
         default: expected_error = 1'b1;
       endcase
     end
-    transfer(write, 1'b0, addr, data, got, got_write, got_ack, got_addr, got_data, cycles);
+    transfer(write, 1'b0, addr, data, limit, got, got_write, got_ack, got_addr, got_data, cycles);
     accesses++;
-    if (!got) begin
-      $display("FAIL %0t: no response to %s %h", $time, write ? "write" : "read", addr);
-      errors++;
-    end else if (got_ack !== 1'b1 || got_addr !== addr || got_write !== expected_error
-                 || got_data !== (expected_error ? 32'h0 : expected_data)) begin
-      $display("FAIL %0t: %s %h answered ack %b error %b addr %h data %h, expected error %b data %h", $time,
+    if (got && (got_ack !== 1'b1 || got_addr !== addr || got_write !== expected_error
+                || got_data !== (expected_error ? 32'h0 : expected_data))) begin
+      $display("FAIL %0t: %0s %h answered ack %b error %b addr %h data %h, expected error %b data %h", $time,
                write ? "write" : "read", addr, got_ack, got_write, got_addr, got_data, expected_error, expected_data);
       errors++;
     end
+    if (got && addr == 12'h300 && cycles != 1) begin
+      $display("FAIL %0t: ID answered after %0d ring cycles, expected 1", $time, cycles);
+      errors++;
+    end
     if (write && !expected_error) begin
       case (addr[7:2])
         6'h01: model_control = data[1:0];
@@ -266,6 +372,10 @@ module tb_ring;
     end
   endtask
 
+  task automatic access(input logic write, input logic [11:0] addr, input logic [31:0] data);
+    access_within(write, addr, data, core_bound());
+  endtask
+
   // Forward a packet that is not for this node
   task automatic pass_through(input logic write, input logic ack_bit, input logic [11:0] addr, input logic [31:0] data);
     logic got;
@@ -274,7 +384,7 @@ module tb_ring;
     logic [11:0] got_addr;
     logic [31:0] got_data;
     int cycles;
-    transfer(write, ack_bit, addr, data, got, got_write, got_ack, got_addr, got_data, cycles);
+    transfer(write, ack_bit, addr, data, ring_bound(), got, got_write, got_ack, got_addr, got_data, cycles);
     if (!got || cycles != 1 || got_write !== write || got_ack !== ack_bit || got_addr !== addr || got_data !== data) begin
       $display("FAIL %0t: packet %b %b %h %h not forwarded in one cycle (got %b after %0d)", $time,
                write, ack_bit, addr, data, got, cycles);
@@ -307,23 +417,41 @@ module tb_ring;
     core_rst_n = 1'b0;
     ring_rst_n = 1'b0;
     repeat (4) @(posedge ring_clk);
+    repeat (2) @(posedge core_clk);
     #0.3 core_rst_n = 1'b1;
     #2.1 ring_rst_n = 1'b1;
     model_reset();
-    repeat (3) @(posedge ring_clk);
+    wait (core_reset_n === 1'b1 && ring_reset_n === 1'b1);
+    repeat (5) @(posedge ring_clk);
   endtask
 
-  // Handshake phase names for coverage
-  function automatic int ring_phase_now();
-    if (!u_ring_node.busy_q) return 0;
-    if (!u_ring_node.req_q && !u_ring_node.done_q) return 1;
-    if (u_ring_node.req_q && !ack) return 2;
-    if (u_ring_node.req_q && ack) return 3;
-    return 4;
-  endfunction
+  // Wait for a phase of the open access, or for a random time into it
+  task automatic reach_phase(input int target, input realtime span);
+    realtime deadline;
+    if (target == 0) begin
+      #($urandom_range(0, int'(span * 1000.0)) / 1000.0);
+    end else begin
+      deadline = $realtime + span;
+      while (access_phase != target && $realtime < deadline) begin
+        @(posedge ring_clk or posedge core_clk);
+        #0.01;
+      end
+      #($urandom_range(10, int'(ring_half * 1000.0)) / 1000.0);
+    end
+  endtask
 
-  int core_phase_hits [5];
-  int ring_phase_hits [5];
+  // Fail unless every phase of an access was hit
+  task automatic check_phases(input int kind, input string what);
+    $display("  %s fell in phase idle %0d, taken %0d, requested %0d, acknowledged %0d, released %0d, replying %0d",
+             what, phase_hits[kind][0], phase_hits[kind][1], phase_hits[kind][2], phase_hits[kind][3],
+             phase_hits[kind][4], phase_hits[kind][5]);
+    for (int phase = 1; phase < 6; phase++) begin
+      if (phase_hits[kind][phase] == 0) begin
+        $display("FAIL %0t: no %s fell while the access was %s", $time, what, phase_name(phase));
+        errors++;
+      end
+    end
+  endtask
 
   // Directed register accesses
   task automatic registers();
@@ -396,7 +524,7 @@ module tb_ring;
     end
   endtask
 
-  // Core reset alone in mid-access; short pulses fall between ring edges
+  // Core reset alone in mid-access
   task automatic core_reset_trials(input int count);
     logic got;
     logic got_write;
@@ -407,14 +535,10 @@ module tb_ring;
     logic write;
     logic [7:0] old_trim;
     logic [7:0] value;
-    realtime delay;
     realtime width;
-    realtime sent;
-    realtime fall;
+    int fall_edge;
     int failed_count;
     int passed_count;
-    realtime latest_success;
-    latest_success = 0.0;
     failed_count = 0;
     passed_count = 0;
     $display("core reset alone in mid-access: %0d trials", count);
@@ -423,60 +547,60 @@ module tb_ring;
       access(1'b1, 12'h308, 32'(old_trim));
       write = 1'($urandom);
       value = 8'($urandom_range(129, 255));
-      delay = $urandom_range(0, 70000) / 1000.0;
+
+      // Short pulses fall between ring edges
       width = ($urandom_range(0, 1) == 0) ? $urandom_range(50, 3000) / 1000.0 : $urandom_range(3000, 60000) / 1000.0;
+
       fork
         begin
-          @(negedge ring_clk);
-          sent = $realtime + ring_half * 2;
-          transfer(write, 1'b0, 12'h308, 32'(value), got, got_write, got_ack, got_addr, got_data, cycles);
+          transfer(write, 1'b0, 12'h308, 32'(value), core_bound(), got, got_write, got_ack, got_addr, got_data, cycles);
         end
         begin
           @(negedge ring_clk);
-          #(ring_half * 2 + delay);
-          fall = $realtime;
-          core_phase_hits[ring_phase_now()]++;
+          #(ring_half);
+          reach_phase(i % 6, core_bound());
+          fall_edge = ring_edge;
+          phase_hits[0][access_phase]++;
           core_rst_n = 1'b0;
           #(width);
           core_rst_n = 1'b1;
+          wait (core_reset_n === 1'b1);
+          hold(8'h80, 2'b11, "after a core reset");
         end
       join
-      wait (core_reset_n === 1'b1);
-      repeat (8) @(posedge ring_clk);
       model_reset();
-      if (!got) begin
-        $display("FAIL %0t: no response after a core reset", $time);
-        errors++;
-      end else if (got_write === 1'b1) begin
+
+      // Check the one response
+      if (got && got_write === 1'b1) begin
         failed_count++;
         if (got_data !== 32'h0 || got_ack !== 1'b1 || got_addr !== 12'h308) begin
-          $display("FAIL %0t: error response with data %h", $time, got_data);
+          $display("FAIL %0t: error response ack %b addr %h data %h", $time, got_ack, got_addr, got_data);
           errors++;
         end
-      end else begin
+      end else if (got) begin
         passed_count++;
-        if (seen_time - fall > latest_success) begin
-          latest_success = seen_time - fall;
-        end
-        if (fall < sent + ring_half - 0.1) begin
-          $display("FAIL %0t: access sent during a core reset succeeded", $time);
+        if (seen_edge > fall_edge + 3) begin
+          $display("FAIL %0t: access open at a core reset succeeded at ring edge %0d after the reset fell",
+                   $time, seen_edge - fall_edge);
           errors++;
         end
-        if (got_data !== (write ? 32'h0 : 32'(old_trim))) begin
-          $display("FAIL %0t: successful %s during a core reset gave data %h, trim was %h", $time,
-                   write ? "write" : "read", got_data, old_trim);
+        if (got_ack !== 1'b1 || got_addr !== 12'h308 || got_data !== (write ? 32'h0 : 32'(old_trim))) begin
+          $display("FAIL %0t: successful %0s across a core reset answered ack %b addr %h data %h, trim was %h", $time,
+                   write ? "write" : "read", got_ack, got_addr, got_data, old_trim);
           errors++;
         end
       end
-      check_outputs("after a core reset");
+
+      repeat (8) @(posedge ring_clk);
       access(1'b0, 12'h308, 32'h0);
       access(1'b0, 12'h304, 32'h0);
+      check_outputs("after a core reset");
     end
-    $display("  %0d failed, %0d succeeded; the latest core reset before a success fell %.1f ns before its response",
-             failed_count, passed_count, latest_success);
+    $display("  %0d failed, %0d succeeded", failed_count, passed_count);
+    check_phases(0, "core reset");
   endtask
 
-  // Accesses during a long core reset: ring keeps running, core side fails
+  // Accesses during a long core reset and in the first ring cycles after it
   task automatic during_core_reset();
     logic got;
     logic got_write;
@@ -484,19 +608,19 @@ module tb_ring;
     logic [11:0] got_addr;
     logic [31:0] got_data;
     int cycles;
-    int first_success;
-    int last_failure;
-    $display("accesses during and after a long core reset");
-    first_success = 1000;
-    last_failure = -1;
-    for (int start = 0; start < 3; start++) begin
+    int successes;
+    int tries;
+    int edge_hits [7];
+    $display("accesses during a long core reset and from the first ring cycle after it");
+    for (int start = 0; start < 8; start++) begin
       core_rst_n = 1'b0;
       repeat (6) @(posedge ring_clk);
       access(1'b0, 12'h300, 32'h0);
       pass_through(1'b0, 1'b0, 12'h200, 32'h1111_2222);
       for (int offset = 4; offset <= 16; offset += 4) begin
-        transfer(offset[2], 1'b0, 12'h300 + 12'(offset), 32'h77, got, got_write, got_ack, got_addr, got_data, cycles);
-        if (!got || got_write !== 1'b1 || got_data !== 32'h0) begin
+        transfer(offset[2], 1'b0, 12'h300 + 12'(offset), 32'h77, core_bound(), got, got_write, got_ack, got_addr,
+                 got_data, cycles);
+        if (!got || got_write !== 1'b1 || got_data !== 32'h0 || got_ack !== 1'b1 || got_addr !== 12'h300 + 12'(offset)) begin
           $display("FAIL %0t: access to %h during a core reset did not fail", $time, 12'h300 + 12'(offset));
           errors++;
         end
@@ -504,28 +628,69 @@ module tb_ring;
       model_reset();
       check_outputs("in core reset");
 
-      // Access in the first ring cycles after the core reset ends, from three starting edges
+      // Release, then read CONTROL back to back, from the pin or from a ring edge after the domain left reset
       @(negedge core_clk);
       core_rst_n = 1'b1;
-      repeat (start) @(negedge ring_clk);
-      for (int k = 0; k < 8; k++) begin
-        transfer(1'b0, 1'b0, 12'h304, 32'h0, got, got_write, got_ack, got_addr, got_data, cycles);
-        if (!got || (got_write !== 1'b1 && got_data !== 32'h3)) begin
-          $display("FAIL %0t: access %0d after a core reset: got %b error %b data %h", $time, k, got, got_write, got_data);
-          errors++;
+      if (start >= 2) begin
+        wait (core_reset_n === 1'b1);
+        repeat (start - 2) @(posedge ring_clk);
+        send_at_once = 1'b1;
+      end
+      successes = 0;
+      tries = 0;
+      while (successes < 2 && tries < 40) begin
+        transfer(1'b0, 1'b0, 12'h304, 32'h0, core_bound(), got, got_write, got_ack, got_addr, got_data, cycles);
+        tries++;
+        if (sampled_edge >= 1 && sampled_edge <= 6) begin
+          edge_hits[sampled_edge]++;
         end
-        if (got_write === 1'b0 && sampled_edge < first_success) begin
-          first_success = sampled_edge;
+        if (!got) begin
+          continue;
+        end else if (got_ack !== 1'b1 || got_addr !== 12'h304) begin
+          $display("FAIL %0t: read of 304 answered ack %b addr %h", $time, got_ack, got_addr);
+          errors++;
+        end else if (sampled_edge <= 4 && (got_write !== 1'b1 || got_data !== 32'h0)) begin
+          $display("FAIL %0t: read taken at ring edge %0d after the core reset answered error %b data %h, expected a failure",
+                   $time, sampled_edge, got_write, got_data);
+          errors++;
+        end else if (sampled_edge > 4 && (got_write !== 1'b0 || got_data !== 32'h3)) begin
+          $display("FAIL %0t: read taken at ring edge %0d after the core reset answered error %b data %h, expected data 3",
+                   $time, sampled_edge, got_write, got_data);
+          errors++;
         end
-        if (got_write === 1'b1 && sampled_edge > last_failure) begin
-          last_failure = sampled_edge;
+        if (got_write === 1'b0) begin
+          successes++;
         end
       end
+      if (successes < 2) begin
+        $display("FAIL %0t: CONTROL still fails %0d accesses after a core reset", $time, tries);
+        errors++;
+      end
     end
-    $display("  after core_reset_n rose: last failure sampled at ring edge %0d, first success at %0d",
-             last_failure, first_success);
-    if (last_failure > 4 || first_success < 5 || first_success > 7) begin
-      $display("FAIL %0t: core side available from edge %0d, expected edge 5", $time, first_success);
+    $display("  reads taken at ring edges 1 to 6 after the core domain left reset: %0d %0d %0d %0d %0d %0d",
+             edge_hits[1], edge_hits[2], edge_hits[3], edge_hits[4], edge_hits[5], edge_hits[6]);
+    for (int k = 1; k <= 5; k++) begin
+      if (edge_hits[k] == 0) begin
+        $display("FAIL %0t: no read taken at ring edge %0d after a core reset", $time, k);
+        errors++;
+      end
+    end
+  endtask
+
+  // First access after a ring reset, in its first ring cycle
+  task automatic first_access(input int kind, input int release_edge);
+    wait (ring_reset_n === 1'b1);
+    send_at_once = 1'b1;
+    case (kind)
+      0: access_within(1'b0, 12'h308, 32'h0, resume_bound());
+      1: access_within(1'b1, 12'h308, 32'($urandom_range(0, 255)), resume_bound());
+      2: access_within(1'b0, 12'h304, 32'h0, resume_bound());
+      3: access_within(1'b1, 12'h304, $urandom, resume_bound());
+      default: access_within(1'b0, 12'h300, 32'h0, resume_bound());
+    endcase
+    if (taken_edge != release_edge + 3) begin
+      $display("FAIL %0t: first access taken at ring edge %0d after the ring reset pin rose, expected 3", $time,
+               taken_edge - release_edge);
       errors++;
     end
   endtask
@@ -537,83 +702,194 @@ module tb_ring;
     logic got_ack;
     logic [11:0] got_addr;
     logic [31:0] got_data;
-    logic read_write;
-    logic read_ack;
-    logic [11:0] read_addr;
-    logic [31:0] read_data;
     int cycles;
     logic [7:0] old_trim;
     logic [7:0] value;
-    logic [7:0] settled;
-    realtime delay;
+    logic [7:0] effect;
     realtime width;
+    realtime fall_time;
+    int release_edge;
     int lost;
     int landed;
     lost = 0;
     landed = 0;
-    $display("ring reset alone in mid-access, then a read at once: %0d trials", count);
+    $display("ring reset alone in mid-access, then an access in the first ring cycle after it: %0d trials", count);
     for (int i = 0; i < count; i++) begin
-      old_trim = 8'($urandom_range(0, 127));
+      old_trim = 8'($urandom_range(1, 127));
       access(1'b1, 12'h308, 32'(old_trim));
       value = 8'($urandom_range(128, 255));
-      delay = $urandom_range(0, 80000) / 1000.0;
       width = ($urandom_range(0, 1) == 0) ? $urandom_range(50, 3000) / 1000.0 : $urandom_range(3000, 40000) / 1000.0;
       fork
         begin
-          transfer(1'b1, 1'b0, 12'h308, 32'(value), got, got_write, got_ack, got_addr, got_data, cycles);
+          transfer(1'b1, 1'b0, 12'h308, 32'(value), core_bound(), got, got_write, got_ack, got_addr, got_data, cycles);
         end
         begin
           @(negedge ring_clk);
-          #(ring_half * 2 + delay);
-          ring_phase_hits[ring_phase_now()]++;
+          #(ring_half);
+          reach_phase(i % 6, core_bound());
+          phase_hits[1][access_phase]++;
+          fall_time = $realtime;
           ring_rst_n = 1'b0;
+          abandon = 1'b1;
           #0.01;
           if (ring_out_valid !== 1'b0) begin
             $display("FAIL %0t: ring_out_valid high in ring reset", $time);
             errors++;
           end
+
+          // Take the outcome as the ring reset falls, which nothing may change later
+          effect = sensor_trim;
+          if (effect !== old_trim && effect !== value) begin
+            $display("FAIL %0t: trim %h at a ring reset, expected %h or %h", $time, effect, old_trim, value);
+            errors++;
+          end
+          hold(effect, model_control, "after a ring reset");
           #(width);
           ring_rst_n = 1'b1;
+          release_edge = ring_edge;
           wait (ring_reset_n === 1'b1);
-          abandon = 1'b1;
         end
       join
       abandon = 1'b0;
+      in_flight = 0;
+
+      // A response must have left before the reset, and then the write took effect
       if (got) begin
         landed++;
-        if (got_write !== 1'b0) begin
-          $display("FAIL %0t: response before the ring reset reports an error", $time);
+        if (seen_time > fall_time) begin
+          $display("FAIL %0t: response left %.1f ns after the ring reset fell", $time, seen_time - fall_time);
+          errors++;
+        end
+        if (got_write !== 1'b0 || got_ack !== 1'b1 || got_addr !== 12'h308 || got_data !== 32'h0) begin
+          $display("FAIL %0t: write answered ack %b error %b addr %h data %h before the ring reset", $time,
+                   got_ack, got_write, got_addr, got_data);
+          errors++;
+        end
+        if (effect !== value) begin
+          $display("FAIL %0t: write answered before the ring reset left trim %h, expected %h", $time, effect, value);
           errors++;
         end
       end else begin
         lost++;
       end
-      in_flight = 0;
+      model_trim = effect;
 
-      // Read at once; the core side may still be finishing the write, and the read must see its outcome
-      transfer(1'b0, 1'b0, 12'h308, 32'h0, got, read_write, read_ack, read_addr, read_data, cycles);
-      repeat (4) @(posedge ring_clk);
-      repeat (6) @(posedge core_clk);
-      settled = sensor_trim;
-      if (settled !== old_trim && settled !== value) begin
-        $display("FAIL %0t: trim %h after a ring reset, expected %h or %h", $time, settled, old_trim, value);
+      first_access(i % 5, release_edge);
+      access(1'b0, 12'h308, 32'h0);
+      access(1'b0, 12'h304, 32'h0);
+      check_outputs("after a ring reset");
+    end
+    $display("  %0d responses lost to the reset, %0d left before it", lost, landed);
+    check_phases(1, "ring reset");
+  endtask
+
+  // Both resets together in mid-access
+  task automatic both_resets(input int count);
+    logic got;
+    logic got_write;
+    logic got_ack;
+    logic [11:0] got_addr;
+    logic [31:0] got_data;
+    int cycles;
+    logic [7:0] value;
+    realtime core_width;
+    realtime ring_width;
+    realtime fall_time;
+    int release_edge;
+    int successes;
+    int tries;
+    $display("both resets together in mid-access, released in either order: %0d trials", count);
+    for (int i = 0; i < count; i++) begin
+      access(1'b1, 12'h308, 32'($urandom_range(1, 127)));
+      value = 8'($urandom_range(128, 255));
+      core_width = $urandom_range(50, 60000) / 1000.0;
+      ring_width = $urandom_range(50, 60000) / 1000.0;
+      fork
+        begin
+          transfer(1'b1, 1'b0, 12'h308, 32'(value), core_bound(), got, got_write, got_ack, got_addr, got_data, cycles);
+        end
+        begin
+          @(negedge ring_clk);
+          #(ring_half);
+          reach_phase(i % 6, core_bound());
+          phase_hits[2][access_phase]++;
+          fall_time = $realtime;
+          core_rst_n = 1'b0;
+          ring_rst_n = 1'b0;
+          abandon = 1'b1;
+          fork
+            begin
+              #(core_width);
+              core_rst_n = 1'b1;
+              wait (core_reset_n === 1'b1);
+              hold(8'h80, 2'b11, "after both resets");
+            end
+          join_none
+          #(ring_width);
+          ring_rst_n = 1'b1;
+          release_edge = ring_edge;
+          wait (ring_reset_n === 1'b1);
+        end
+      join
+      abandon = 1'b0;
+      in_flight = 0;
+      model_reset();
+      if (got && seen_time > fall_time) begin
+        $display("FAIL %0t: response left %.1f ns after both resets fell", $time, seen_time - fall_time);
         errors++;
       end
-      if (!got || read_write !== 1'b0 || read_data !== 32'(settled)) begin
-        $display("FAIL %0t: read after a ring reset answered %b %b %h, trim is %h", $time, got, read_write, read_data, settled);
+
+      // ID from the first cycle, and TRIM until the core side has resumed
+      if (i % 2 == 0) begin
+        first_access(4, release_edge);
+      end
+      successes = 0;
+      tries = 0;
+      wait (ring_reset_n === 1'b1);
+      send_at_once = 1'b1;
+      while (successes == 0 && tries < 40) begin
+        transfer(1'b0, 1'b0, 12'h308, 32'h0, resume_bound(), got, got_write, got_ack, got_addr, got_data, cycles);
+        if (tries == 0 && i % 2 == 1 && taken_edge != release_edge + 3) begin
+          $display("FAIL %0t: first read taken at ring edge %0d after the ring reset pin rose, expected 3", $time,
+                   taken_edge - release_edge);
+          errors++;
+        end
+        tries++;
+        if (!got) begin
+          continue;
+        end else if (got_ack !== 1'b1 || got_addr !== 12'h308) begin
+          $display("FAIL %0t: read of 308 answered ack %b addr %h", $time, got_ack, got_addr);
+          errors++;
+        end else if (sampled_edge <= 4 && (got_write !== 1'b1 || got_data !== 32'h0)) begin
+          $display("FAIL %0t: TRIM read at ring edge %0d after the core reset answered error %b data %h, expected a failure",
+                   $time, sampled_edge, got_write, got_data);
+          errors++;
+        end else if (sampled_edge > 4 && (got_write !== 1'b0 || got_data !== 32'h80)) begin
+          $display("FAIL %0t: TRIM read at ring edge %0d after the core reset answered error %b data %h, expected 80",
+                   $time, sampled_edge, got_write, got_data);
+          errors++;
+        end
+        if (got_write === 1'b0) begin
+          successes++;
+        end
+      end
+      if (successes == 0) begin
+        $display("FAIL %0t: TRIM still fails %0d accesses after both resets", $time, tries);
         errors++;
       end
-      model_trim = settled;
-      access(1'b0, 12'h308, 32'h0);
+      wait (core_reset_n === 1'b1);
+      access(1'b0, 12'h304, 32'h0);
+      check_outputs("after both resets");
     end
-    $display("  %0d responses lost to the reset, %0d before it", lost, landed);
+    check_phases(2, "pair of resets");
   endtask
 
-  // Access in the first cycle after a ring reset ends
+  // Idle ring reset, then an access in its first cycle
   task automatic first_after_ring_reset();
     int count_in_reset;
+    int release_edge;
     $display("packets in a ring reset, and an access in the first cycle after it");
-    for (int i = 0; i < 4; i++) begin
+    for (int i = 0; i < 5; i++) begin
       @(negedge ring_clk);
       ring_rst_n = 1'b0;
 
@@ -632,34 +908,16 @@ module tb_ring;
         errors++;
       end
       ring_rst_n = 1'b1;
-      // The first cycle that accepts a packet begins at the second rising edge after release
-      @(posedge ring_clk);
-      @(posedge ring_clk);
-      #0.1;
-      if (ring_reset_n !== 1'b1) begin
-        $display("FAIL %0t: ring domain still in reset at the second edge", $time);
-        errors++;
-      end
-      ring_in_valid = 1'b1;
-      ring_in_write = 1'b0;
-      ring_in_ack = 1'b0;
-      ring_in_addr = (i % 2) ? 12'h304 : 12'h300;
-      ring_in_data = '0;
-      in_flight = 1;
-      @(posedge ring_clk);
-      #0.1;
-      ring_in_valid = 1'b0;
-      wait (in_flight == 0);
-      if (seen_write !== 1'b0 || seen_data !== ((i % 2) ? 32'(model_control) : NODE_ID)) begin
-        $display("FAIL %0t: first access after the ring reset answered %b %h", $time, seen_write, seen_data);
-        errors++;
-      end
+      release_edge = ring_edge;
+      first_access(i, release_edge);
+      check_outputs("after an idle ring reset");
     end
   endtask
 
   // Watchdog
   initial begin
-    #2ms;
+    #1;
+    #(40000 * core_bound());
     $display("BENCH FAIL: watchdog");
     $finish;
   end
@@ -670,10 +928,11 @@ module tb_ring;
     if (!$value$plusargs("seed=%d", seed)) begin
       seed = 1;
     end
+
     // Seed from a copy, since some simulators write the argument back
     seed_state = seed;
     void'($urandom(seed_state));
-    ring_ps = 10000 + ((seed % 4) - 1) * 23;
+    ring_ps = 10000 + ((seed % 4) - 1) * 24;
     ring_half = ring_ps / 2000.0;
     ring_phase = $urandom_range(0, 9999) / 1000.0;
     if ($value$plusargs("core_ps=%d", core_ps)) begin
@@ -682,22 +941,21 @@ module tb_ring;
     end
     $display("ring_node and sensor_control: seed %0d, ring period %0d ps, phase %.3f ns, core period %.3f ns",
              seed, ring_ps, ring_phase, core_high + core_low);
+    $display("response bounds: core side %.1f ns, after a ring reset %.1f ns, ring side %.1f ns",
+             core_bound(), resume_bound(), ring_bound());
 
     power_up();
     registers();
     forwarding();
     random_traffic(300);
-    core_reset_trials(200);
+    core_reset_trials(120);
     during_core_reset();
-    ring_reset_trials(200);
+    ring_reset_trials(120);
+    both_resets(60);
     first_after_ring_reset();
     random_traffic(100);
 
-    $display("core reset phases hit (idle, held, request, acknowledged, done): %0d %0d %0d %0d %0d",
-             core_phase_hits[0], core_phase_hits[1], core_phase_hits[2], core_phase_hits[3], core_phase_hits[4]);
-    $display("ring reset phases hit (idle, held, request, acknowledged, done): %0d %0d %0d %0d %0d",
-             ring_phase_hits[0], ring_phase_hits[1], ring_phase_hits[2], ring_phase_hits[3], ring_phase_hits[4]);
-    $display("%0d accesses", accesses);
+    $display("%0d accesses in %.1f us", accesses, $realtime / 1000.0);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
