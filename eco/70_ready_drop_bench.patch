Release 2.2 top bench: LINK_STATUS bit 2 READY_DROP in the bench model, checked at every
LINK_STATUS read, and the ready_drop test with the directed drop, read and reset cases
followed by the drops of lane_drop.

--- a/tb/bobbin_tpf_tb.sv
+++ b/tb/bobbin_tpf_tb.sv
@@ -97,6 +97,8 @@
   bit reg_reset_port = 0;
   realtime reg_assert_t = 0.0;
   realtime reg_release_t = 0.0;
+  int reg_up_edges = 0;     // clk_reg edges until the register domain leaves reset
+  bit reg_up_stopped = 0;
   bit check_after_release = 0;
   bit tready_up = 0;
 
@@ -121,6 +123,7 @@
   realtime reg_start_t = 0.0;
   longint write_sample = 0;
   bit [7:0] ready_wanted = '0;
+  bit ready_drop_reads[$];  // READY_DROP of every LINK_STATUS read, in order
 
   // stimulus
   typedef struct {
@@ -510,10 +513,14 @@
       reg_assert_t = t;
       env.link_enable.hold_open(t);
       env.idle_close.hold_open(t);
+      reg_up_edges = 0;
+      model.drops.register_reset(t, phy_stopped);
     end
     else if (reg_n && reg_reset_port) begin
       reg_reset_port = 0;
       reg_release_t = t;
+      reg_up_edges = REG_RESET_EDGES;
+      reg_up_stopped = phy_stopped;
       control_value = CONTROL_RESET;
       idle_close_value = IDLE_CLOSE_RESET;
       env.link_enable.release_held(t + setting_window_ns());
@@ -576,6 +583,15 @@
     set_resets(1, 1, 1);
   endtask
 
+  // END OF A REGISTER RESET
+  always @(posedge clk_reg) begin : reg_reset_end
+    if (reg_up_edges > 0) begin
+      reg_up_edges--;
+      if (reg_up_edges == 0)
+        model.drops.register_up($realtime, reg_up_stopped || phy_stopped);
+    end
+  end
+
   // REGISTER PORT
   // Requests queue up and go out from the clk_reg process, so a request
   // that follows a completion keeps reg_req high.
@@ -730,8 +746,11 @@
         if (result != idle_close_value)
           fail($sformatf("IDLE_CLOSE reads %08h, expected %08h", result, idle_close_value));
       ADDR_LINK_STATUS: begin
-        if (result[31:16] != 0 || result[7:2] != 0 || result[1:0] == 3)
+        if (result[31:16] != 0 || result[7:3] != 0 || result[1:0] == 3)
           fail($sformatf("LINK_STATUS reads %08h", result));
+        ready_drop_reads.push_back(result[2]);
+        if (!hunt)
+          model.drops.read(result[2], t - reg_period_ns);
         if (!hunt && !recent_data_reset(t)) begin
           if (!link.status_seen(result[1:0], t - window - link_lag_ns(), t + link_lag_ns())
               && !(result[1:0] == 0 && env.disturbed_since(link.am_first_t - link_lag_ns(), t)))
@@ -1022,13 +1041,17 @@
     phy_stop_backlog();
   endtask
 
-  // one lane's phy_ready drops in the middle of a stripe
   task automatic test_lane_drop();
+    power_on();
+    lane_drops();
+  endtask
+
+  // one lane's phy_ready drops in the middle of a stripe
+  task automatic lane_drops();
     int lengths[8] = '{1, 3, 20, 60, 150, 400, 7, 100};
     int lane;
     int trained_before;
     int cycles;
-    power_on();
     wait_running("power-on");
     stream(100, KEEP_FULL, 10);
     for (int round = 0; round < 8; round++) begin
@@ -1432,6 +1455,261 @@
     reset_drop_case("idle link, data-path reset with the flag set");
   endtask
 
+  // READY_DROP
+  task automatic ready_drop_check(string name, bit expected);
+    logic [31:0] status;
+    reg_read_task(ADDR_LINK_STATUS, status);
+    if (status[2] !== expected)
+      fail($sformatf("%s: READY_DROP reads %0d, expected %0d", name, status[2], expected));
+  endtask
+
+  // a read served 12 clk_reg cycles or more after the drop, then the next one
+  task automatic read_back(string name, bit expected = 1);
+    repeat (DROP_READ_CYCLES + 1) @(posedge clk_reg);
+    ready_drop_check(name, expected);
+    ready_drop_check({name, ", next read"}, 0);
+  endtask
+
+  // a one-cycle drop driven at the next clk_phy edge
+  function automatic void drop_now(bit [7:0] lanes);
+    drop_seen_at(phy_sample + DROP_SEEN_SAMPLES + 2, lanes);
+  endfunction
+
+  // ONE-CYCLE DROPS IN EACH KIND OF SLOT
+  // The drops in a free slot and in a TRAIN slot take the link down at once and never
+  // set release 1.1's held flag, and READY_DROP must record them all the same.
+  task automatic slot_drops();
+    longint header;
+    longint at;
+    int trainings;
+    int cycles;
+
+    // FREE SLOT
+    drop_case("free slot", link.block_sample(link.slot + 20), 8'h04, "IDLE", 0);
+    wait_running("a drop");
+    read_back("free slot");
+
+    // TRAIN SLOT
+    // The training comes from LINK_ENABLE, so the drop is the only one to report.
+    reg_write_task(ADDR_CONTROL, 0);
+    core_cycles(300);
+    trainings = link.trainings;
+    reg_write_task(ADDR_CONTROL, 1);
+    cycles = 0;
+    while (link.trainings == trainings) begin
+      @(negedge clk_phy);
+      if (++cycles > 4000) begin
+        fail("no training within 4000 clk_phy cycles after LINK_ENABLE set");
+        return;
+      end
+    end
+    drop_case("TRAIN slot", link.block_sample(link.slot + 28), 8'h10, "training", 0);
+    wait_running("a drop");
+    read_back("TRAIN slot");
+
+    // PAUSE SLOT
+    drop_case("PAUSE slot", link.next_pause(phy_sample + DROP_SEEN_SAMPLES + 1), 8'h20, "PAUSE", 0);
+    wait_running("a drop");
+    read_back("PAUSE slot");
+
+    // AM SLOT
+    wait_marker(at);
+    drop_case("AM slot", at, 8'h08, "AM", 0);
+    wait_running("a drop");
+    read_back("AM slot");
+
+    // INSIDE A STRIPE
+    add_bytes(FRAME_BYTES);
+    run_script();
+    wait_header(header);
+    drop_case("DATA slot", link.block_sample(link.stripe_index(header, 16)), 8'h01, "DATA", 1);
+    wait_running("a drop");
+    read_back("DATA slot");
+  endtask
+
+  // TWO DROPS, THEN WRITES AND OTHER READS
+  task automatic drops_between_reads();
+    drop_case("first of two drops", link.block_sample(link.slot + 20), 8'h02, "IDLE", 0);
+    wait_running("a drop");
+    drop_case("second of two drops", link.next_pause(phy_sample + DROP_SEEN_SAMPLES + 1), 8'h40, "PAUSE", 0);
+    wait_running("a drop");
+    read_back("two drops");
+
+    drop_case("drop before other accesses", link.block_sample(link.slot + 20), 8'h80, "IDLE", 0);
+    wait_running("a drop");
+    repeat (DROP_READ_CYCLES + 1) @(posedge clk_reg);
+    reg_write_task(ADDR_LINK_STATUS, 32'hFFFF_FFFF);
+    reg_write_task(ADDR_LINK_STATUS, 32'h0000_0000, 1);
+    for (int addr = 0; addr < 16; addr++)
+      if (addr != ADDR_LINK_STATUS)
+        reg_read_check(addr, addr % 2);
+    reg_write_task(ADDR_CONTROL, 1);
+    ready_drop_check("writes to LINK_STATUS and reads of other addresses", 1);
+    ready_drop_check("writes to LINK_STATUS and reads of other addresses, next read", 0);
+  endtask
+
+  // READS BACK TO BACK
+  // A read is served every second clk_reg cycle from shortly before each drop, so in
+  // some trials the drop reaches READY_DROP at an edge that serves a read. The next read
+  // must return it then, and every trial returns exactly one 1.
+  task automatic back_to_back_drops(int trials);
+    int start;
+    int ticket;
+    int ones;
+    for (int trial = 0; trial < trials; trial++) begin
+      wait_running("a drop");
+      core_cycles(40 + 13 * trial);
+      start = ready_drop_reads.size();
+      for (int i = 0; i < 16; i++)
+        ticket = reg_post(0, ADDR_LINK_STATUS, 0);
+      repeat (2 + trial % 4) @(posedge clk_reg);
+      drop_seen_at(phy_sample + DROP_SEEN_SAMPLES + 2 + trial % 7, 8'h01 << (trial % 8));
+      reg_wait(ticket);
+      ones = 0;
+      for (int i = start; i < ready_drop_reads.size(); i++)
+        ones += ready_drop_reads[i];
+      if (ones != 1)
+        fail($sformatf("back-to-back reads, trial %0d: %0d of 16 reads return READY_DROP 1, expected one", trial, ones));
+    end
+    wait_running("a drop");
+  endtask
+
+  // LOWS WHILE THE LINK IS DOWN
+  // Only the cycles before the link goes down are low cycles, so a lane held low and a
+  // drop with LINK_ENABLE 0 report nothing after the first read.
+  task automatic down_drops();
+    int mark;
+    core_cycles(100);
+    mark = link.first_markers;
+    ready_wanted = 8'hEF;
+    repeat (DROP_READ_CYCLES + 1) @(posedge clk_reg);
+    ready_drop_check("lane 4 held low", 1);
+    repeat (DROP_READ_CYCLES + 1) @(posedge clk_reg);
+    ready_drop_check("lane 4 held low with the link down", 0);
+    ready_wanted = 8'hFF;
+    wait_trained(mark, "lane 4 returned");
+    read_back("lane 4 returned", 0);
+
+    reg_write_task(ADDR_CONTROL, 0);
+    core_cycles(300);
+    drop_now(8'h01);
+    read_back("drop with LINK_ENABLE 0", 0);
+    mark = link.first_markers;
+    reg_write_task(ADDR_CONTROL, 1);
+    wait_trained(mark, "LINK_ENABLE set after a drop");
+    read_back("LINK_ENABLE set after a drop", 0);
+  endtask
+
+  // REGISTER RESETS
+  // A drop before a register reset, already in READY_DROP or still on its way, and one
+  // during the reset are not reported.
+  task automatic register_reset_drops();
+    wait_running("a drop");
+    core_cycles(100);
+    drop_now(8'h80);
+    repeat (DROP_READ_CYCLES + 1) @(posedge clk_reg);
+    pulse_resets(0, 0, 1, 0.0, REG_RESET_MIN_NS);
+    wait_running("a drop before a register reset");
+    read_back("drop taken before a register reset", 0);
+
+    core_cycles(100);
+    drop_now(8'h08);
+    repeat (2) @(posedge clk_reg);
+    pulse_resets(0, 0, 1, 0.0, REG_RESET_MIN_NS);
+    wait_running("a drop before a register reset");
+    read_back("drop just before a register reset", 0);
+
+    core_cycles(100);
+    fork
+      pulse_resets(0, 0, 1, 0.0, REG_RESET_MIN_NS);
+      begin
+        repeat (4) @(posedge clk_reg);
+        drop_now(8'h20);
+      end
+    join
+    wait_running("a drop during a register reset");
+    read_back("drop during a register reset", 0);
+
+    for (int offset = -3; offset <= 2; offset++)
+      reset_end_drop(offset);
+  endtask
+
+  // A drop aimed at the end of a register reset. Its low cycle ends offset+4 clk_phy
+  // edges after the register domain leaves reset. From the fourth edge on it must be
+  // reported, and at the fourth it goes with the first snapshot after the reset.
+  task automatic reset_end_drop(int offset);
+    realtime up_t;
+    longint up_sample;
+    logic [31:0] status;
+    string name;
+    name = $sformatf("drop ending %0d clk_phy edges after a register reset", offset + 4);
+    wait_running("a drop");
+    core_cycles(100);
+
+    // The reset ends just after a clk_reg edge, so the register domain leaves it two
+    // edges later. The drop is driven offset+1 edges after that.
+    @(posedge clk_reg);
+    #(1.0);
+    set_resets(1, 1, 0);
+    #(REG_RESET_MIN_NS);
+    set_resets(1, 1, 1);
+    @(posedge clk_reg);
+    up_t = $realtime + reg_period_ns;
+    up_sample = phy_sample + longint'($floor((up_t - phy_edge_t) / phy_period_ns + 1.0e-6));
+    drop_edges.push_back(up_sample + 1 + offset);
+    drop_lanes.push_back(8'h02);
+
+    wait_running(name);
+    repeat (DROP_READ_CYCLES + 1) @(posedge clk_reg);
+    reg_read_task(ADDR_LINK_STATUS, status);
+    note($sformatf("%s: READY_DROP %0d", name, status[2]));
+    if (offset >= 0 && status[2] !== 1'b1)
+      fail($sformatf("%s: READY_DROP reads 0", name));
+    if (offset < -2 && status[2] !== 1'b0)
+      fail($sformatf("%s: READY_DROP reads 1", name));
+    ready_drop_check({name, ", next read"}, 0);
+  endtask
+
+  // DATA-PATH RESETS
+  // A drop taken before a data-path reset is reported after it, whether it was still on
+  // its way to READY_DROP or already there.
+  task automatic data_reset_drops();
+    int mark;
+    wait_running("a drop");
+    core_cycles(100);
+    drop_now(8'h04);
+    repeat (30) @(posedge clk_phy);
+    mark = link.first_markers;
+    pulse_resets(0, 1, 0, DATA_RESET_MIN_NS, 0.0);
+    wait_trained(mark, "rst_phy_n after a drop");
+    read_back("drop, then rst_phy_n");
+
+    core_cycles(200);
+    drop_now(8'h40);
+    repeat (DROP_READ_CYCLES + 1) @(posedge clk_reg);
+    mark = link.first_markers;
+    pulse_resets(1, 0, 0, DATA_RESET_MIN_NS, 0.0);
+    wait_trained(mark, "rst_core_n after a drop");
+    ready_drop_check("drop, then rst_core_n", 1);
+    ready_drop_check("drop, then rst_core_n, next read", 0);
+  endtask
+
+  // The cases of release 2.2, then the drops of lane_drop
+  task automatic test_ready_drop();
+    power_on();
+    wait_running("power-on");
+    core_cycles(100);
+    ready_drop_check("after power-on", 0);
+    slot_drops();
+    drops_between_reads();
+    back_to_back_drops(12);
+    down_drops();
+    register_reset_drops();
+    data_reset_drops();
+    lane_drops();
+    read_back("the drops of lane_drop");
+  endtask
+
   // the IDLE_CLOSE value in force, probed with gaps of value-1 and value
   task automatic probe_idle_close(int value);
     add_bytes(200);
@@ -2104,6 +2382,8 @@
         phy_ppm = -900;
         limit = 150000.0;
       end
+      "ready_drop":
+        limit = 100000.0;
       default: ;
     endcase
 
@@ -2148,6 +2428,8 @@
         test_link_hold();
       "lane_drop":
         test_lane_drop();
+      "ready_drop":
+        test_ready_drop();
       "registers":
         test_registers();
       "resets":
@@ -2165,6 +2447,16 @@
     endcase
 
     core_cycles(50);
+
+    // Every low cycle so far must be returned once.
+    if (!hunt) begin
+      repeat (DROP_READ_CYCLES + 1) @(posedge clk_reg);
+      reg_read_check(ADDR_LINK_STATUS);
+      reg_read_check(ADDR_LINK_STATUS);
+      core_cycles(50);
+      model.drops.finish();
+      note(model.drops.summary());
+    end
     $display("frames %0d, stripes %0d, trainings %0d, markers %0d, beats %0d, bytes %0d",
              model.current.frames, link.stripes, link.trainings, link.markers, accepted, model.current.bytes_out);
     if (!hunt)
--- a/tb/tpf_tb_pkg.sv
+++ b/tb/tpf_tb_pkg.sv
@@ -37,6 +37,18 @@
   // 7 edges) and is sampled at k+11.
   localparam int DROP_SEEN_SAMPLES = 11;
 
+  // READY_DROP
+  // The controller's low cycle from sample k ends at clk_phy edge k+2, where the pending
+  // flop takes it. A read served 12 clk_reg cycles after that edge must return it.
+  localparam int LOW_END_SAMPLES = 2;
+  localparam int DROP_READ_CYCLES = 12;
+  // The register domain leaves reset at the second clk_reg edge after rst_reg_n rises. A
+  // low cycle that ends at the first clk_phy edge after that is lost, one that ends at the
+  // second or third may be, and every later one is reported.
+  localparam int REG_RESET_EDGES = 2;
+  localparam int REG_UP_LOST_EDGES = 1;
+  localparam int REG_UP_LOOSE_EDGES = 3;
+
   // GRANT TIMING
   // Edges from a frame's close to the first slot that can bring its HEADER
   localparam int PUBLISH_CORE_EDGES = 7;   // clk_core, up to the lanes' write pointers
@@ -274,6 +286,15 @@
       return wanted >= low && wanted <= high;
     endfunction
 
+    // a change to this value may take effect in [a, b]
+    function bit may_change_to(int wanted, realtime a, realtime b);
+      foreach (changes[i])
+        if (changes[i].new_value == wanted && changes[i].old_value != wanted
+            && changes[i].from_t <= b && changes[i].to_t >= a)
+          return 1;
+      return 0;
+    endfunction
+
     // start of the time since which the value has surely been wanted
     function realtime surely_since(int wanted, realtime now);
       realtime since;
--- a/tb/tpf_tb_model_pkg.sv
+++ b/tb/tpf_tb_model_pkg.sv
@@ -346,16 +346,235 @@
     endfunction
   endclass
 
+  // READY_DROP RECORD
+  // Low cycles are kept in the order of the clk_phy edges that end them. One that the
+  // bench cannot place for sure, near a reset or a change of LINK_ENABLE, is optional.
+  // Each read of LINK_STATUS cuts the list at a point between 12 clk_reg cycles before
+  // its serving edge and that edge, and returns 1 when a low cycle lies between the
+  // previous cut and its own. Cuts never go back, so the bench keeps the range of cut
+  // points that agrees with every read so far. A low cycle returned twice or never
+  // leaves that range empty.
+  class drop_record;
+    typedef struct {
+      realtime t;
+      bit optional;
+    } low_t;
+
+    typedef struct {
+      realtime t;     // serving edge of a read, or assertion of a register reset
+      bit is_read;
+      bit value;
+    } step_t;
+
+    typedef struct {
+      realtime from_t;
+      realtime up_t;  // edge at which the register domain left the reset
+      bit loose;      // clk_phy stopped, so the clk_phy side kept its state
+    } reset_t;
+
+    low_t lows[$];
+    longint first = 0;      // number of lows[0]
+    longint cut_low = 0;
+    longint cut_high = 0;
+    step_t steps[$];
+    reset_t resets[$];
+    realtime known_t = 0.0; // every low cycle that ended by then is in the list
+    int recorded = 0;
+    int optional_count = 0;
+    int reads = 0;
+    int ones = 0;
+
+    // a low cycle that ended at edge t, certain when the controller surely trained or ran
+    function void low_cycle(realtime t, bit certain);
+      low_t entry;
+      entry.t = t;
+      entry.optional = !certain;
+      foreach (resets[i]) begin
+        if (t >= resets[i].from_t && t <= resets[i].up_t + REG_UP_LOST_EDGES * phy_period_ns)
+          return;
+        if (t > resets[i].from_t && t <= resets[i].up_t + REG_UP_LOOSE_EDGES * phy_period_ns)
+          entry.optional = 1;
+      end
+      lows.push_back(entry);
+      recorded++;
+      if (entry.optional)
+        optional_count++;
+    endfunction
+
+    function void add_step(step_t step);
+      int place;
+      place = steps.size();
+      while (place > 0 && steps[place - 1].t > step.t)
+        place--;
+      steps.insert(place, step);
+    endfunction
+
+    function void read(bit value, realtime served);
+      step_t step;
+      step.t = served;
+      step.is_read = 1;
+      step.value = value;
+      add_step(step);
+    endfunction
+
+    function void register_reset(realtime t, bit phy_stopped);
+      reset_t entry;
+      step_t step;
+      entry.from_t = t;
+      entry.up_t = 1.0e15;
+      entry.loose = phy_stopped;
+      resets.push_back(entry);
+      while (resets.size() > 8)
+        void'(resets.pop_front());
+      step.t = t;
+      step.is_read = 0;
+      step.value = 0;
+      add_step(step);
+    endfunction
+
+    function void register_up(realtime t, bit phy_stopped);
+      if (resets.size() == 0)
+        return;
+      resets[$].up_t = t;
+      if (phy_stopped)
+        resets[$].loose = 1;
+    endfunction
+
+    function int reset_at(realtime t);
+      foreach (resets[i])
+        if (resets[i].from_t == t)
+          return i;
+      return -1;
+    endfunction
+
+    function bit in_reset(realtime t);
+      foreach (resets[i])
+        if (t >= resets[i].from_t && t <= resets[i].up_t)
+          return 1;
+      return 0;
+    endfunction
+
+    // number of low cycles that ended before t, or by t
+    function longint ended_before(realtime t, bit inclusive);
+      longint count;
+      count = first;
+      foreach (lows[i]) begin
+        if (lows[i].t < t || (inclusive && lows[i].t == t))
+          count++;
+        else
+          break;
+      end
+      return count;
+    endfunction
+
+    function longint next_certain(longint from);
+      for (longint n = from; n < first + lows.size(); n++)
+        if (!lows[n - first].optional)
+          return n;
+      return first + lows.size();
+    endfunction
+
+    // Steps wait two clk_reg cycles, so that a read served before a reset is taken first.
+    function void advance(realtime t);
+      int which;
+      if (t > known_t)
+        known_t = t;
+      while (steps.size() > 0 && steps[0].t + 2.0 * reg_period_ns <= known_t) begin
+        if (!steps[0].is_read) begin
+          which = reset_at(steps[0].t);
+          if (which >= 0 && resets[which].up_t > 1.0e14)
+            break;
+        end
+        take(steps.pop_front());
+      end
+    endfunction
+
+    function void finish();
+      while (steps.size() > 0)
+        take(steps.pop_front());
+    endfunction
+
+    function void take(step_t step);
+      longint must;
+      longint may;
+      longint low;
+      longint high;
+      longint missed;
+      int which;
+
+      // REGISTER RESET
+      if (!step.is_read) begin
+        which = reset_at(step.t);
+        if (which >= 0 && resets[which].loose) begin
+          for (longint n = cut_low; n < first + lows.size(); n++)
+            lows[n - first].optional = 1;
+          cut_high = cut_low;
+        end
+        else begin
+          cut_low = ended_before(step.t, 0);
+          cut_high = cut_low;
+        end
+        prune();
+        return;
+      end
+
+      // READ
+      if (in_reset(step.t))
+        return;
+      reads++;
+      if (step.value)
+        ones++;
+      must = ended_before(step.t - DROP_READ_CYCLES * reg_period_ns, 1);
+      may = ended_before(step.t, 0);
+      if (step.value) begin
+        low = cut_low + 1 > must ? cut_low + 1 : must;
+        high = may;
+        if (low > high) begin
+          fail($sformatf("LINK_STATUS read served at %0.3f ns returns READY_DROP 1, but no low cycle before it is left to report",
+                         step.t));
+          low = cut_low > must ? cut_low : must;
+        end
+      end
+      else begin
+        low = cut_low > must ? cut_low : must;
+        missed = next_certain(cut_high);
+        high = may < missed ? may : missed;
+        if (low > high) begin
+          fail($sformatf("LINK_STATUS read served at %0.3f ns returns READY_DROP 0, but the low cycle that ended at %0.3f ns was never returned",
+                         step.t, lows[missed - first].t));
+          high = low;
+        end
+      end
+      cut_low = low;
+      cut_high = high;
+      prune();
+    endfunction
+
+    function void prune();
+      while (lows.size() > 0 && first < cut_low) begin
+        void'(lows.pop_front());
+        first++;
+      end
+    endfunction
+
+    function string summary();
+      return $sformatf("READY_DROP: %0d low cycles recorded (%0d optional), %0d reads of LINK_STATUS judged, %0d returned 1",
+                       recorded, optional_count, reads, ones);
+    endfunction
+  endclass
+
   // ALL EPOCHS
   class trace_model;
     link_env env;
     epoch current;
     epoch previous;
+    drop_record drops;
     int epochs = 0;
 
     function new(link_env env);
       this.env = env;
       current = new(env, 0);
+      drops = new();
       epochs = 1;
     endfunction
 
--- a/tb/tpf_tb_rx_pkg.sv
+++ b/tb/tpf_tb_rx_pkg.sv
@@ -465,6 +465,16 @@
     longint training_sample = 0;
     longint stopped_sample = 0;
 
+    // controller states for READY_DROP at the decision of the latest sample: down, or
+    // training or running with the held drop flag clear or set
+    bit ctrl_down = 1;
+    bit ctrl_clear = 0;
+    bit ctrl_flag = 0;
+    realtime enable_seen_t = -1.0;  // a slot that tested the link passed with LINK_ENABLE 1
+    longint reset_sample = 0;       // the last clk_phy sample before a data-path reset
+    longint lows_judged = 0;        // phy_ready samples judged for READY_DROP
+    realtime edge_times[64];
+
     function new(trace_model model, link_env env, bit hunt);
       this.model = model;
       this.env = env;
@@ -508,6 +518,7 @@
     function void reset_assert(realtime t);
       reset_active = 1;
       reset_t = t;
+      reset_sample = phy_sample;
       late_reported = 0;
       if (phase != PH_STREAM)
         model.stream_cut();
@@ -524,6 +535,7 @@
     endfunction
 
     function void cut(realtime t);
+      close_lows();
       phase = PH_ZERO;
       episode = 0;
       far_side.clear();
@@ -550,6 +562,7 @@
       data_count = 0;
       late_frame = 0;
       set_status(0, t);
+      controller_down();
     endfunction
 
     // PHY READY AND THE FAR END
@@ -557,6 +570,13 @@
     function void far_sample(logic [511:0] data, bit [7:0] ready);
       int last;
       ready_at[phy_sample % 64] = ready;
+      edge_times[phy_sample % 64] = $realtime;
+      if (phase != PH_STREAM) begin
+        // in reset, or down after it before the first block
+        if (phy_sample > lows_judged)
+          lows_judged = phy_sample;
+        model.drops.advance($realtime);
+      end
       if (ready != 8'hFF) begin
         last = low_last.size() - 1;
         if (last >= 0 && low_last[last] == phy_sample - 1)
@@ -654,6 +674,7 @@
       longint at;
       bit enabled;
       at = phy_sample;
+      controller_step(pause, kind, first, t);
       if (!episode) begin
         if (seen_ready(at) || at <= train_at)
           return;
@@ -739,6 +760,136 @@
       episodes++;
     endfunction
 
+    // CONTROLLER STATE FOR READY_DROP
+    // A sample's block was decided with the phy_ready copy of sample at-11, which is a
+    // low cycle if the controller was training or running. The bench follows the states
+    // that the controller may be in from the blocks, phy_ready and LINK_ENABLE.
+    function void controller_down();
+      ctrl_down = 1;
+      ctrl_clear = 0;
+      ctrl_flag = 0;
+    endfunction
+
+    function bit low_at(longint k);
+      return k >= 0 && ready_at[k % 64] != 8'hFF;
+    endfunction
+
+    function realtime low_end(longint k);
+      longint sample;
+      sample = k + LOW_END_SAMPLES;
+      if (sample <= phy_sample)
+        return edge_times[sample % 64];
+      return edge_times[phy_sample % 64] + (sample - phy_sample) * phy_period_ns;
+    endfunction
+
+    function void judge_low(longint k);
+      if (low_at(k) && (ctrl_clear || ctrl_flag))
+        model.drops.low_cycle(low_end(k), !ctrl_down);
+    endfunction
+
+    // states at the next decision, from a slot that tests the link, one that does not, or either
+    function void controller_next(bit pause, bit may_test, bit may_skip, bit low, realtime t);
+      bit enable_0;
+      bit enable_1;
+      bit unsettled;
+      bit next_down;
+      bit next_clear;
+      bit next_flag;
+
+      // Once a slot has passed, only a later change to 0 can take LINK_ENABLE away.
+      enable_0 = env.link_enable.may_be(0, t - 2.0 * DROP_SEEN_SAMPLES * phy_period_ns, t);
+      enable_1 = env.link_enable.may_be(1, t - 2.0 * DROP_SEEN_SAMPLES * phy_period_ns, t);
+      if (enable_seen_t >= 0.0 && !env.link_enable.may_change_to(0, enable_seen_t, t)) begin
+        enable_0 = 0;
+        enable_1 = 1;
+      end
+      unsettled = t - stream_start_t < setting_window_ns() + link_lag_ns();
+
+      next_down = 0;
+      next_clear = 0;
+      next_flag = 0;
+      if (ctrl_down) begin
+        if (pause || low || enable_0 || unsettled)
+          next_down = 1;
+        if (!pause && !low && enable_1)
+          next_clear = 1;
+      end
+      if (ctrl_clear || ctrl_flag) begin
+        if (may_test) begin
+          if (low || ctrl_flag || enable_0)
+            next_down = 1;
+          if (!low && ctrl_clear && enable_1)
+            next_clear = 1;
+        end
+        if (may_skip) begin
+          if (low || ctrl_flag)
+            next_flag = 1;
+          if (!low && ctrl_clear)
+            next_clear = 1;
+        end
+      end
+      ctrl_down = next_down;
+      ctrl_clear = next_clear;
+      ctrl_flag = next_flag;
+    endfunction
+
+    function void controller_step(bit pause, kind_t kind, bit first, realtime t);
+      longint k;
+      bit passed;
+      bit testing;
+      k = phy_sample - DROP_SEEN_SAMPLES;
+
+      // A TRAIN, a HEADER or the first AM passed a test of the link. Any other block
+      // but an IDLE is sent only in training or running.
+      passed = !pause && (kind == BK_TRAIN || kind == BK_HEADER || (kind == BK_AM && first));
+      if (passed) begin
+        ctrl_down = 0;
+        ctrl_clear = 1;
+        ctrl_flag = 0;
+        enable_seen_t = t - DROP_SEEN_SAMPLES * phy_period_ns;
+      end
+      else if (!pause && kind != BK_IDLE) begin
+        ctrl_down = 0;
+        if (!ctrl_flag)
+          ctrl_clear = 1;
+      end
+
+      // Samples without a judged block of their own are judged with this one.
+      while (lows_judged < k) begin
+        lows_judged++;
+        judge_low(lows_judged);
+      end
+      model.drops.advance(low_end(k));
+
+      testing = !pause && (kind == BK_IDLE || passed);
+      controller_next(pause, testing, !testing, low_at(k), t);
+    endfunction
+
+    // DATA-PATH RESET
+    // The lanes fall silent before the blocks of the last decisions come out. Those
+    // decisions are followed blind up to the clk_phy edge at which the reset may take
+    // the controller down, and a low cycle that ends one edge later is optional.
+    function void close_lows();
+      longint last;
+      longint sample;
+      bit pause;
+      last = reset_sample + RESET_PHY_EDGES;
+      while (lows_judged < phy_sample) begin
+        lows_judged++;
+        sample = lows_judged + LOW_END_SAMPLES;
+        if (sample < last) begin
+          judge_low(lows_judged);
+          pause = pause_sample(lows_judged + DROP_SEEN_SAMPLES);
+          controller_next(pause, !pause, 1, low_at(lows_judged), $realtime);
+        end
+        else if (sample == last && low_at(lows_judged) && (ctrl_clear || ctrl_flag))
+          model.drops.low_cycle(low_end(lows_judged), 0);
+      end
+      controller_down();
+      enable_seen_t = -1.0;
+      model.drops.advance($realtime);
+    endfunction
+
     // the block slot before the first TRAIN of the latest training, where down was left
     function longint leave_sample();
       longint at;
