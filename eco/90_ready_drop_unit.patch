ECO 2 (release 2.2): the register unit test drives ready_low and checks LINK_STATUS bit 2 against
its own reference, with directed cases after the random traffic. The run script takes the cell
models and the bad inputs from folders that make names, so that it also runs in the patched copy.

--- a/tests/unit/top/run_top.sh
+++ b/tests/unit/top/run_top.sh
@@ -4,7 +4,15 @@
 root=$(cd "$(dirname "$0")/../../.." && pwd)
 build=${BUILD_DIR:-$root/build/rtl_top/unit}
 rtl=${RTL_DIR:-$root/rtl}
+models=${MODEL_DIR:-$root/models}
+cases=${CASES_DIR:-$root/tests/cases}
+# REGS_ONLY=1 builds and runs the register bench alone, for a broken copy of the registers
+regs_only=${REGS_ONLY:-0}
 mkdir -p "$build"
+build=$(cd "$build" && pwd)
+rtl=$(cd "$rtl" && pwd)
+models=$(cd "$models" && pwd)
+cases=$(cd "$cases" && pwd)
 cd "$root"
 
 # BUILD
@@ -19,8 +27,6 @@
 failed_builds=0
 build_bench tb_regs "$rtl/tpf_regs.sv" "$rtl/tpf_regs_crossing.sv" "$rtl/tpf_regs_counter.sv" \
   "$rtl/tpf_reset_sync.sv" "$rtl/tpf_sync.sv" || { echo "BUILD FAIL tb_regs"; failed_builds=1; }
-build_bench tb_stripe_bus "$rtl/tpf_stripe_bus.sv" "$rtl/tpf_clock_gate.sv" models/asap7_icg.v \
-  || { echo "BUILD FAIL tb_stripe_bus"; failed_builds=1; }
 
 # Counter wraps, on the design and on each broken counter copy
 build_counter_wrap() {
@@ -32,12 +38,16 @@
     "$rtl/tpf_reset_sync.sv" "$rtl/tpf_sync.sv" > "$dir.log" 2>&1
 }
 
-build_counter_wrap "$build/tb_counter_wrap" "$rtl/tpf_regs_counter.sv" \
-  || { echo "BUILD FAIL tb_counter_wrap"; failed_builds=1; }
-
-# The top-level smoke test needs every module of the design
 top_built=1
-build_bench tb_top "$rtl"/*.sv models/*.v || { echo "BUILD FAIL tb_top"; top_built=0; }
+if [ "$regs_only" != 1 ]; then
+  build_bench tb_stripe_bus "$rtl/tpf_stripe_bus.sv" "$rtl/tpf_clock_gate.sv" "$models/asap7_icg.v" \
+    || { echo "BUILD FAIL tb_stripe_bus"; failed_builds=1; }
+  build_counter_wrap "$build/tb_counter_wrap" "$rtl/tpf_regs_counter.sv" \
+    || { echo "BUILD FAIL tb_counter_wrap"; failed_builds=1; }
+
+  # The top-level smoke test needs every module of the design
+  build_bench tb_top "$rtl"/*.sv "$models"/*.v || { echo "BUILD FAIL tb_top"; top_built=0; }
+fi
 
 # RUNS
 passed=0
@@ -61,8 +71,10 @@
 }
 
 if [ "$failed_builds" -eq 0 ]; then
-  run_bench stripe_bus_seed1 tb_stripe_bus +verilator+seed+1
-  run_bench stripe_bus_seed2 tb_stripe_bus +verilator+seed+2
+  if [ "$regs_only" != 1 ]; then
+    run_bench stripe_bus_seed1 tb_stripe_bus +verilator+seed+1
+    run_bench stripe_bus_seed2 tb_stripe_bus +verilator+seed+2
+  fi
 
   # Clock periods in ps: core, phy, reg
   run_bench regs_nominal tb_regs +verilator+seed+11 +core_ps=1000 +phy_ps=1000 +reg_ps=10000
@@ -70,11 +82,20 @@
   run_bench regs_near tb_regs +verilator+seed+13 +core_ps=1000 +phy_ps=1003 +reg_ps=10000
   run_bench regs_slow_phy tb_regs +verilator+seed+14 +core_ps=800 +phy_ps=1300 +reg_ps=7300
   run_bench regs_slow_reg tb_regs +verilator+seed+15 +core_ps=1250 +phy_ps=950 +reg_ps=13100
-  run_bench counter_wrap tb_counter_wrap +verilator+seed+16
+  run_bench regs_grade tb_regs +verilator+seed+17 +core_ps=833 +phy_ps=833 +reg_ps=10000
+  if [ "$regs_only" != 1 ]; then
+    run_bench counter_wrap tb_counter_wrap +verilator+seed+16
+  fi
 else
   failed=$((failed + 1))
 fi
 
+if [ "$regs_only" = 1 ]; then
+  echo "$passed passed, $failed failed"
+  [ "$failed" -eq 0 ]
+  exit
+fi
+
 if [ "$top_built" -eq 1 ]; then
   run_bench top_smoke tb_top +verilator+seed+21
 else
@@ -88,7 +109,7 @@
   rm -rf "$dir"
   mkdir -p "$dir/rtl"
   cp "$rtl/tpf_regs_counter.sv" "$dir/rtl/"
-  if ! patch -s -f -d "$dir" -p1 < "tests/cases/wrap/$name.patch"; then
+  if ! patch -s -f -d "$dir" -p1 < "$cases/wrap/$name.patch"; then
     failed=$((failed + 1))
     echo "FAIL broken counter $name: the patch does not apply"
     continue
--- a/tests/unit/top/tb_counter_wrap.sv
+++ b/tests/unit/top/tb_counter_wrap.sv
@@ -85,7 +85,8 @@
     .link_enable_valid (link_enable_valid),
     .link_state        (2'd0),
     .phy_ready_seen    (8'd0),
-    .stripe_started    (stripe_started)
+    .stripe_started    (stripe_started),
+    .ready_low         (1'b0)
   );
 
   // ERRORS
--- a/tests/unit/top/tb_regs.sv
+++ b/tests/unit/top/tb_regs.sv
@@ -87,6 +87,7 @@
   logic [1:0]  link_state = '0;
   logic [7:0]  phy_ready_seen = '0;
   logic        stripe_started = 1'b0;
+  logic        ready_low = 1'b0;
 
   tpf_regs dut (
     .clk_reg           (clk_reg),
@@ -108,7 +109,8 @@
     .link_enable_valid (link_enable_valid),
     .link_state        (link_state),
     .phy_ready_seen    (phy_ready_seen),
-    .stripe_started    (stripe_started)
+    .stripe_started    (stripe_started),
+    .ready_low         (ready_low)
   );
 
   // ERRORS
@@ -202,6 +204,26 @@
     frame_closed <= ($urandom_range(0, 99) < 15);
   end
 
+  // Low cycles come in short runs with an occasional long one, sparse enough that many
+  // LINK_STATUS reads find none. The controller drives no low cycle while it is in reset.
+  bit drop_traffic = 1'b0;
+  int low_left = 0;
+  int low_request = 0;
+
+  always @(posedge clk_phy) begin
+    if (started)
+      record_low();
+    if (low_request > 0) begin
+      low_left = low_request;
+      low_request = 0;
+    end else if (low_left == 0 && drop_traffic && $urandom_range(0, 699) == 0) begin
+      low_left = ($urandom_range(0, 7) == 0) ? $urandom_range(20, 200) : $urandom_range(1, 3);
+    end
+    ready_low <= phy_rst_n && low_left > 0;
+    if (low_left > 0)
+      low_left--;
+  end
+
   always @(posedge clk_phy) begin
     if (!phy_rst_n)
       stripe_count_model = 0;
@@ -216,6 +238,85 @@
       phy_ready_seen <= 8'($urandom);
   end
 
+  // READY_DROP REFERENCE
+  // Low cycles are kept in order with the clk_phy edge that sampled them. Reads return them in
+  // order, so one boundary stays open: every low cycle up to drop_done has been returned and
+  // none from drop_open on. A low cycle at one of the first three clk_phy edges after the
+  // register reset ends may go unreported, and one before or during the reset must not be.
+  realtime drop_time[$];
+  bit      drop_optional[$];
+  realtime drop_done = -1.0;
+  realtime drop_open = -1.0;
+  int      edges_since_release = 0;
+  int      lows = 0;
+  int      first_round_lows = 0;
+  int      drop_reads [2];
+
+  task automatic record_low();
+    if (!reg_rst_n) begin
+      edges_since_release = 0;
+      return;
+    end
+    if (edges_since_release < 100)
+      edges_since_release++;
+    if (!ready_low)
+      return;
+    lows++;
+    if (edges_since_release == 4)
+      first_round_lows++;
+    drop_time.push_back($realtime);
+    drop_optional.push_back(edges_since_release <= 3);
+  endtask
+
+  task automatic clear_drops();
+    drop_time.delete();
+    drop_optional.delete();
+    drop_done = $realtime;
+    drop_open = $realtime;
+  endtask
+
+  // served: the clk_reg edge at which the read was served, one cycle before it completed
+  task automatic check_ready_drop(input bit value, input realtime served);
+    realtime first;
+    realtime latest;
+    bit      found;
+    drop_reads[value]++;
+    found = 1'b0;
+    if (!value) begin
+      foreach (drop_time[i]) begin
+        if (drop_optional[i] || drop_time[i] <= drop_done || drop_time[i] > served - bound)
+          continue;
+        if (drop_time[i] >= drop_open && !found)
+          fail($sformatf("READY_DROP read 0, low cycle at %0.3f ns never returned", drop_time[i]));
+        found = 1'b1;
+        latest = drop_time[i];
+      end
+      if (found && latest > drop_done)
+        drop_done = latest;
+    end else begin
+      foreach (drop_time[i]) begin
+        if (drop_time[i] > drop_done && drop_time[i] < served) begin
+          found = 1'b1;
+          first = drop_time[i];
+          break;
+        end
+      end
+      if (!found) begin
+        fail("READY_DROP read 1 with no low cycle left to return");
+      end else begin
+        if (first > drop_done)
+          drop_done = first;
+        if (served - bound > drop_done)
+          drop_done = served - bound;
+        drop_open = served;
+      end
+    end
+    while (drop_time.size() > 0 && drop_time[0] <= drop_done) begin
+      void'(drop_time.pop_front());
+      void'(drop_optional.pop_front());
+    end
+  endtask
+
   // REGISTER MODEL AND REQUESTER
   logic        control_model;
   logic [15:0] idle_close_model;
@@ -256,8 +357,12 @@
     requests++;
   endtask
 
+  int completions = 0;
+  bit status_last;
+
   task automatic check_completion();
     logic [31:0] expected;
+    completions++;
     if (reg_write) begin
       writes_per_address[reg_addr]++;
       if (reg_rdata != 32'd0)
@@ -291,10 +396,12 @@
           fail($sformatf("IDLE_CLOSE read %08h, expected %08h", reg_rdata, expected));
       end
       4'h2: begin
-        if (reg_rdata[31:16] != 16'd0 || reg_rdata[7:2] != 6'd0)
+        status_last = reg_rdata[2];
+        if (reg_rdata[31:16] != 16'd0 || reg_rdata[7:3] != 5'd0)
           fail($sformatf("LINK_STATUS read %08h has bits set outside its fields", reg_rdata));
-        else if (!link_status_history.held(longint'(reg_rdata), $realtime - bound))
+        else if (!link_status_history.held(longint'(reg_rdata & ~32'h4), $realtime - bound))
           fail($sformatf("LINK_STATUS read %08h, not current within 12 cycles", reg_rdata));
+        check_ready_drop(reg_rdata[2], $realtime - reg_period);
       end
       4'h3: begin
         if (!frame_count_history.held(longint'(reg_rdata), $realtime - bound))
@@ -367,6 +474,7 @@
     if (!reg_rst_n) begin
       control_model = 1'b1;
       idle_close_model = 16'h0080;
+      clear_drops();
     end
 
     ack_before = reg_ack;
@@ -535,7 +643,7 @@
   logic [15:0] idle_close_hold;
   logic        link_enable_hold;
   logic [31:0] frame_count_hold;
-  logic [41:0] phy_status_hold;
+  logic [42:0] phy_status_hold;
 
   // Hold registers are sampled just after their source edges
   always @(posedge clk_reg) begin
@@ -576,6 +684,225 @@
   always @(posedge clk_reg) check_capture(2, dut.u_frame_count_crossing.capture, reg_period);
   always @(posedge clk_reg) check_capture(3, dut.u_phy_status_crossing.capture, reg_period);
 
+  // READY_DROP CAPTURES
+  // The oldest low cycle waiting in the pending flop and in the hold bit. Each must reach the
+  // sticky bit before a read served 12 clk_reg cycles after it.
+  realtime pending_low = -1.0;
+  realtime launched_low = -1.0;
+  realtime longest_take = 0.0;
+  int      takes = 0;
+  int      capture_reads [2];
+
+  always @(posedge clk_phy) begin
+    if (!dut.phy_handshake_rst_n) begin
+      pending_low = -1.0;
+    end else begin
+      if (dut.phy_status_launch) begin
+        launched_low = pending_low;
+        pending_low = -1.0;
+      end
+      if (ready_low && pending_low < 0.0)
+        pending_low = $realtime;
+    end
+  end
+
+  always @(posedge clk_reg) begin
+    if (!reg_rst_n)
+      launched_low = -1.0;
+    if (reg_rst_n && dut.phy_status_capture && launched_low >= 0.0) begin
+      takes++;
+      if ($realtime - launched_low > longest_take)
+        longest_take = $realtime - launched_low;
+      if ($realtime - launched_low >= bound)
+        fail($sformatf("READY_DROP low cycle at %0.3f ns reached the sticky bit %0.3f ns later",
+                       launched_low, $realtime - launched_low));
+      launched_low = -1.0;
+    end
+    if (reg_rst_n && dut.link_status_read && dut.phy_status_capture && dut.phy_status_hold[42])
+      capture_reads[dut.ready_drop_q]++;
+  end
+
+  // DIRECTED READY_DROP CASES
+  int directed_checks = 0;
+
+  task automatic request(input bit write, input logic [3:0] address, input logic [31:0] data);
+    int previous;
+    wait (!reg_req);
+    @(posedge clk_reg);
+    previous = completions;
+    reg_req <= 1'b1;
+    reg_write <= write;
+    reg_addr <= address;
+    reg_wdata <= data;
+    wait (completions != previous);
+  endtask
+
+  task automatic expect_drop(input bit expected, input string after);
+    request(1'b0, 4'h2, $urandom);
+    directed_checks++;
+    if (status_last != expected)
+      fail($sformatf("READY_DROP read %0d after %s, expected %0d", status_last, after, expected));
+  endtask
+
+  // A run of low cycles, the last one sampled before the task returns
+  task automatic pulse_low(input int cycles);
+    @(posedge clk_phy);
+    #0.01;
+    low_request = cycles;
+    repeat (cycles + 1) @(posedge clk_phy);
+    #0.01;
+  endtask
+
+  task automatic wait_reg(input int cycles);
+    repeat (cycles) @(posedge clk_reg);
+  endtask
+
+  // The read is presented one edge ahead of the capture that takes the hold bit. The request
+  // synchroniser's first flop already holds the request then, and the acknowledge is low.
+  task automatic read_at_capture();
+    int previous;
+    bit found;
+    wait (!reg_req);
+    found = 1'b0;
+    for (int cycle = 0; cycle < 40 && !found; cycle++) begin
+      @(posedge clk_reg);
+      found = dut.u_phy_status_crossing.u_req_sync.capture && !dut.u_phy_status_crossing.u_req_sync.settled
+              && dut.u_phy_status_crossing.hold_q[42];
+    end
+    if (!found) begin
+      fail("no capture of the hold bit within 40 clk_reg cycles of a low cycle");
+      return;
+    end
+    previous = completions;
+    reg_req <= 1'b1;
+    reg_write <= 1'b0;
+    reg_addr <= 4'h2;
+    reg_wdata <= $urandom;
+    wait (completions != previous);
+  endtask
+
+  // After a register reset, one low cycle sampled at the given clk_phy edge after its end
+  task automatic low_after_reset(input int edge_number);
+    pulse_reg_reset();
+    if (edge_number == 2) begin
+      @(posedge reg_rst_n);
+    end else begin
+      wait (reg_rst_n === 1'b1);
+      wait (edges_since_release == edge_number - 2);
+    end
+    #0.01;
+    low_request = 1;
+  endtask
+
+  int shown_lag = -1;
+  int hidden_lag = -1;
+  logic [3:0] other_addresses [6] = '{4'h0, 4'h1, 4'h3, 4'h4, 4'h5, 4'hF};
+
+  task automatic ready_drop_cases();
+    bit first;
+
+    // Backlog of the random traffic
+    request(1'b0, 4'h2, 32'd0);
+    wait_reg(13);
+    request(1'b0, 4'h2, 32'd0);
+
+    // Isolated low cycles read at every lag up to the bound
+    for (int lag = 0; lag <= 14; lag++) begin
+      pulse_low(1 + lag % 3);
+      wait_reg(lag);
+      request(1'b0, 4'h2, 32'd0);
+      first = status_last;
+      if (first && (shown_lag < 0 || lag < shown_lag))
+        shown_lag = lag;
+      if (!first && lag > hidden_lag)
+        hidden_lag = lag;
+      wait_reg(12);
+      expect_drop(!first, first ? "a read that returned the low cycle" : "a read too early for it");
+    end
+
+    // Two runs of low cycles between reads
+    repeat (4) begin
+      pulse_low(1);
+      wait_reg($urandom_range(0, 20));
+      pulse_low($urandom_range(1, 30));
+      wait_reg(12);
+      expect_drop(1'b1, "two runs of low cycles");
+      expect_drop(1'b0, "the read that returned two runs");
+    end
+
+    // Writes to LINK_STATUS and reads of other registers
+    pulse_low(1);
+    wait_reg(12);
+    request(1'b1, 4'h2, 32'hFFFF_FFFF);
+    request(1'b1, 4'h2, 32'h0000_0000);
+    foreach (other_addresses[i])
+      request(1'b0, other_addresses[i], 32'd0);
+    expect_drop(1'b1, "LINK_STATUS writes and reads of other registers");
+    expect_drop(1'b0, "the read that returned it");
+
+    // A read served at the capture that takes the hold bit, with the sticky bit clear
+    repeat (12) begin
+      pulse_low(1);
+      read_at_capture();
+      wait_reg(12);
+      expect_drop(1'b1, "a capture in the cycle of a read");
+      expect_drop(1'b0, "the read after it");
+    end
+
+    // The same with the sticky bit set by an earlier low cycle
+    repeat (6) begin
+      pulse_low(1);
+      wait_reg(12);
+      pulse_low(1);
+      read_at_capture();
+      expect_drop(1'b1, "a capture in the cycle of a read that returned 1");
+      expect_drop(1'b0, "the read after it");
+    end
+
+    // Data-path resets after a taken low cycle and straight after one
+    pulse_low(2);
+    wait_reg(12);
+    pulse_data_reset();
+    expect_drop(1'b1, "a data-path reset");
+    expect_drop(1'b0, "the read after it");
+    pulse_low(1);
+    pulse_data_reset();
+    wait_reg(12);
+    expect_drop(1'b1, "a low cycle straight before a data-path reset");
+    expect_drop(1'b0, "the read after it");
+
+    // Register reset with low cycles before and during it
+    pulse_low(1);
+    wait_reg(12);
+    fork
+      pulse_reg_reset();
+      begin
+        wait (!reg_rst_n);
+        pulse_low(3);
+      end
+    join
+    wait (reg_rst_n === 1'b1);
+    expect_drop(1'b0, "a register reset");
+    wait_reg(12);
+    expect_drop(1'b0, "a register reset, 12 cycles on");
+
+    // A low cycle at the fourth clk_phy edge after the reset ends goes with the first snapshot
+    // round. The first three edges may lose theirs, and the reference lets them.
+    repeat (3) begin
+      low_after_reset(4);
+      wait_reg(14);
+      expect_drop(1'b1, "a low cycle in the first snapshot round after a register reset");
+      expect_drop(1'b0, "the read after it");
+    end
+    for (int edge_number = 2; edge_number <= 3; edge_number++) begin
+      low_after_reset(edge_number);
+      wait_reg(14);
+      request(1'b0, 4'h2, 32'd0);
+      wait_reg(12);
+      expect_drop(1'b0, "a low cycle in the reset's first clk_phy edges, read twice");
+    end
+  endtask
+
   // MAIN SEQUENCE
   int attempts;
 
@@ -587,6 +914,7 @@
     rst_reg_n = 1'b1;
     #(100.0);
     traffic = 1'b1;
+    drop_traffic = 1'b1;
     #(3000.0);
 
     attempts = 0;
@@ -614,8 +942,11 @@
     join
     #(3000.0);
     traffic = 1'b0;
+    drop_traffic = 1'b0;
     wait (!reg_req);
     #(200.0);
+    ready_drop_cases();
+    #(200.0);
 
     // REPORT AND COVERAGE
     $display("requests %0d, back-to-back %0d, clamped writes %0d, reset attempts %0d",
@@ -624,6 +955,14 @@
              idle_close_checked, link_enable_checked);
     $display("captures checked for stable data: %0d %0d %0d %0d", captures[0], captures[1],
              captures[2], captures[3]);
+    $display("READY_DROP: %0d low cycles, reads returning 0 %0d and 1 %0d, %0d directed checks",
+             lows, drop_reads[0], drop_reads[1], directed_checks);
+    $display("READY_DROP: reads served at a capture of the hold bit with the sticky bit clear %0d, set %0d",
+             capture_reads[0], capture_reads[1]);
+    $display("READY_DROP: isolated low cycle returned from lag %0d, not yet at lag %0d clk_reg cycles",
+             shown_lag, hidden_lag);
+    $display("READY_DROP: longest low cycle to sticky bit %0.3f ns (%0.2f clk_reg cycles) over %0d captures",
+             longest_take, longest_take / reg_period, takes);
     for (int c = 0; c < 4; c++)
       for (int s = 0; s < 2; s++)
         $display("crossing %0d side %0s: resets in phases {req,ack} 00 %0d, 01 %0d, 10 %0d, 11 %0d",
@@ -641,6 +980,12 @@
       fail("too few back-to-back requests");
     if (idle_close_checked < 1000 || link_enable_checked < 1000)
       fail("settings were too rarely checked after settling");
+    if (drop_reads[0] < 50 || drop_reads[1] < 50)
+      fail("too few READY_DROP reads returning 0 or 1");
+    if (capture_reads[0] < 10 || capture_reads[1] < 5)
+      fail("too few reads served at a capture of the hold bit");
+    if (first_round_lows < 3)
+      fail("too few low cycles in the first snapshot round after a register reset");
     if (errors == 0)
       $display("TEST PASS tb_regs");
     else
