--- a/tb/bobbin_tpf_tb.sv
+++ b/tb/bobbin_tpf_tb.sv
@@ -119,6 +119,7 @@
   int reg_completed = 0;
   logic [31:0] reg_last_result = '0;
   realtime reg_start_t = 0.0;
+  longint write_sample = 0;
   bit [7:0] ready_wanted = '0;
 
   // stimulus
@@ -428,8 +429,8 @@
   endfunction
 
   // PHY PORT
-  always @(posedge clk_phy)
-    phy_ready <= ready_wanted;
+  longint drop_edges[$];
+  bit [7:0] drop_lanes[$];
 
   always @(posedge clk_phy) begin : phy_port
     realtime t;
@@ -437,10 +438,20 @@
     logic [63:0] delayed;
     t = $realtime;
     phy_edge_t = t;
+    phy_sample++;
+    if (drop_edges.size() > 0 && drop_edges[0] == phy_sample) begin
+      phy_ready <= ready_wanted & ~drop_lanes[0];
+      void'(drop_edges.pop_front());
+      void'(drop_lanes.pop_front());
+    end
+    else
+      phy_ready <= ready_wanted;
     env.ready_sample(phy_ready, t);
     model.current.phy_edge(t);
-    if (!hunt)
+    if (!hunt) begin
+      link.far_sample(phy_tx_data, phy_ready);
       link.sample(phy_tx_data, t);
+    end
     else begin
       for (int n = 0; n < LANES; n++) begin
         skew_line[n].push_back(phy_tx_data[64*n +: 64]);
@@ -685,6 +696,7 @@
       return;
     end
     if (write) begin
+      write_sample = phy_sample;
       if (result != 0)
         fail($sformatf("reg_rdata %08h after a write to address %0d", result, addr));
       if (addr == ADDR_CONTROL) begin
@@ -1027,19 +1039,391 @@
       ready_wanted[lane] = 1'b0;
       repeat (lengths[round]) @(posedge clk_phy);
       ready_wanted[lane] = 1'b1;
-      if (lengths[round] >= 20) begin
-        cycles = 0;
-        while (!(link.first_markers > trained_before && link.running())) begin
-          @(posedge clk_phy);
-          if (++cycles > 3000) begin
-            fail($sformatf("no training within 3000 clk_phy cycles after lane %0d returned", lane));
-            break;
-          end
+      cycles = 0;
+      while (!(link.first_markers > trained_before && link.running())) begin
+        @(posedge clk_phy);
+        if (++cycles > 3000) begin
+          fail($sformatf("no training within 3000 clk_phy cycles after lane %0d returned", lane));
+          break;
         end
       end
       core_cycles(400);
     end
+    busy_drops();
     drain("lane drops");
+    idle_drops();
+    drain("drops on an idle link");
+  endtask
+
+  // ONE-CYCLE DROPS
+  // Each drop is aimed at the slot in which the controller sees it, named by the
+  // sample that brings that slot's block, and is driven DROP_SEEN_SAMPLES + 1
+  // edges before it.
+  function automatic void drop_seen_at(longint at, bit [7:0] lanes);
+    drop_edges.push_back(at - DROP_SEEN_SAMPLES - 1);
+    drop_lanes.push_back(lanes);
+  endfunction
+
+  function automatic string seen_slot();
+    if (link.episode_pause)
+      return "PAUSE";
+    if (link.episode_before == LS_TRAIN || link.episode_before == LS_AM_FIRST)
+      return "training";
+    return kind_name(link.episode_kind);
+  endfunction
+
+  function automatic bit too_close(string name, longint at);
+    if (at - DROP_SEEN_SAMPLES - 1 > phy_sample)
+      return 0;
+    fail($sformatf("%s: sample %0d is too close to aim a drop at", name, at));
+    return 1;
+  endfunction
+
+  // A lost count of LOST_BY_WINDOW is taken from the stripes that the port sent
+  // around the dropped word.
+  localparam int LOST_BY_WINDOW = -2;
+
+  // a drop seen at sample at, up to the first TRAIN after it
+  task automatic drop_case(string name, longint at, bit [7:0] lanes, string slot, int lost,
+                           longint second = -1, bit [7:0] second_lanes = 8'h00, longint down = -1);
+    int episodes;
+    int lost_before;
+    int cycles;
+    if (too_close(name, at))
+      return;
+    episodes = link.episodes;
+    lost_before = link.far_lost;
+    drop_seen_at(at, lanes);
+    if (second >= 0)
+      drop_seen_at(second, second_lanes);
+    cycles = 0;
+    while (link.episodes == episodes) begin
+      @(negedge clk_phy);
+      if (++cycles > 3000) begin
+        fail($sformatf("%s: no TRAIN within 3000 clk_phy cycles of the drop", name));
+        return;
+      end
+    end
+    if (lost == LOST_BY_WINDOW)
+      lost = link.lost_to_drop(at - DROP_SEEN_SAMPLES);
+    note($sformatf("%s: seen at sample %0d, down at %0d, first TRAIN at %0d, %0d stripes lost",
+                   name, link.episode_start, link.down_at, link.train_at, link.far_lost - lost_before));
+    if (link.episode_start != at || (slot != "" && seen_slot() != slot))
+      fail($sformatf("%s: the controller saw the drop at sample %0d in a %s slot, not at %0d in a %s slot",
+                     name, link.episode_start, seen_slot(), at, slot));
+    if (down >= 0 && link.down_at != down)
+      fail($sformatf("%s: the link went down at sample %0d, not at %0d", name, link.down_at, down));
+    if (lost >= 0 && link.far_lost - lost_before != lost)
+      fail($sformatf("%s: %0d stripes lost at the far end, expected %0d", name, link.far_lost - lost_before, lost));
+  endtask
+
+  task automatic wait_header(output longint index);
+    int count;
+    int cycles;
+    count = link.stripes;
+    cycles = 0;
+    while (link.stripes == count) begin
+      @(negedge clk_phy);
+      if (++cycles > 5000) begin
+        fail("no stripe within 5000 clk_phy cycles");
+        break;
+      end
+    end
+    index = link.header_index;
+  endtask
+
+  // at least two frames whose HEADER is due, so stripes follow back to back
+  task automatic wait_backlog();
+    int cycles;
+    cycles = 0;
+    while (model.current.due_before($realtime) < model.current.headers + 2) begin
+      @(negedge clk_phy);
+      if (++cycles > 5000) begin
+        fail("no backlog of stripes under full-rate input");
+        break;
+      end
+    end
+  endtask
+
+  // sample by which the next frame's HEADER is due
+  task automatic wait_header_due(output longint due);
+    int cycles;
+    cycles = 0;
+    while (model.current.due_edges.size() == 0) begin
+      @(negedge clk_phy);
+      if (++cycles > 5000) begin
+        fail("no frame close reached the lanes");
+        break;
+      end
+    end
+    due = model.current.due_edges[0] + phy_sample - model.current.phy_edges;
+  endtask
+
+  task automatic wait_marker(output longint at);
+    longint index;
+    int cycles;
+    cycles = 0;
+    index = link.next_marker(link.slot);
+    while (link.slot < index - 32) begin
+      @(negedge clk_phy);
+      if (++cycles > 6000) begin
+        fail("no AM within 6000 clk_phy cycles");
+        break;
+      end
+    end
+    at = link.block_sample(index);
+  endtask
+
+  // a TRAIN of the training in progress, this many block slots after a PAUSE
+  function automatic longint train_slot(int position);
+    longint at;
+    for (longint index = link.slot; index < link.train_index + TRAIN_BLOCKS; index++) begin
+      at = link.block_sample(index);
+      if (at > phy_sample + DROP_SEEN_SAMPLES + 1 && (at - link.pause_at - 1) % (STRIPE_WORDS + 1) == position)
+        return at;
+    end
+    return -1;
+  endfunction
+
+  // A drop seen in a TRAIN slot 28 block slots after a PAUSE takes the link down
+  // there. The link leaves down in the next slot, and the new training's IDLE
+  // then falls in the last block slot before a PAUSE.
+  task automatic training_drops(string link_kind);
+    longint at;
+    drop_case({link_kind, ", TRAIN slot"}, train_slot(28), 8'h10, "training", 0);
+    at = link.block_sample(link.train_index + TRAIN_BLOCKS + 1) + 1;
+    if (!link.pause_sample(at))
+      fail("the training does not end in the last block slot before a PAUSE");
+    drop_case({link_kind, ", PAUSE after the IDLE that ends training"}, at, 8'h01, "PAUSE", 0);
+    drop_case({link_kind, ", PAUSE during training"}, link.next_pause(phy_sample + DROP_SEEN_SAMPLES + 1), 8'h80, "PAUSE", 0);
+    wait_running("a drop during training");
+  endtask
+
+  // a PAUSE inside the stripe that starts next
+  task automatic stripe_pause(output longint header, output longint at);
+    for (int tries = 0; tries < 20; tries++) begin
+      wait_header(header);
+      at = link.next_pause(phy_sample + DROP_SEEN_SAMPLES + 1);
+      if (at < link.block_sample(link.stripe_index(header, STRIPE_WORDS + 1)))
+        return;
+    end
+    fail("no PAUSE inside a stripe");
+  endtask
+
+  // LINK_ENABLE CLEARED WITH A DROP
+  // The delay from a write to the first slot that sees the new LINK_ENABLE depends
+  // on the point the continuous handshake has reached. It is first taken where the
+  // link leaves down on a write of 1. On an idle link a drop soon after a clear then
+  // starts a training that LINK_ENABLE 0 stops, which gives the clear's own delay,
+  // and two more clears are aimed 3 slots before it and at it. Every outcome must
+  // leave the link down until LINK_ENABLE returns.
+  task automatic clear_with_drop(string name, longint delay, output longint written, output longint at,
+                                 output longint stopped);
+    logic [31:0] status;
+    int mark;
+    int trainings;
+    int ticket;
+    wait_running(name);
+    core_cycles(100);
+    ticket = reg_post(1, ADDR_CONTROL, 0);
+    while (reg_completed < ticket)
+      @(negedge clk_phy);
+    written = write_sample;
+    at = written + delay;
+    if (at < phy_sample + DROP_SEEN_SAMPLES + 2)
+      at = phy_sample + DROP_SEEN_SAMPLES + 2;
+    trainings = link.trainings;
+    if (!too_close(name, at))
+      drop_seen_at(at, 8'h04);
+    core_cycles(400);
+    reg_read_task(ADDR_LINK_STATUS, status);
+    if (status[1:0] != 0)
+      fail($sformatf("%s: LINK_STATUS %08h after LINK_ENABLE 0 and a drop", name, status));
+    stopped = link.trainings == trainings ? -1 : link.stopped_sample;
+    if (stopped < 0)
+      note($sformatf("%s: drop seen %0d samples after the write, no TRAIN followed", name, at - written));
+    else
+      note($sformatf("%s: drop seen %0d samples after the write, LINK_ENABLE 0 stopped the training %0d samples after it",
+                     name, at - written, stopped - written));
+    mark = link.first_markers;
+    reg_write_task(ADDR_CONTROL, 1);
+    wait_trained(mark, name);
+    if (link.episode_start != at)
+      fail($sformatf("%s: no drop seen at sample %0d", name, at));
+  endtask
+
+  task automatic enable_drop_case(string name, bit idle);
+    int mark;
+    longint delay;
+    longint written;
+    longint at;
+    longint stopped;
+    reg_write_task(ADDR_CONTROL, 0);
+    core_cycles(300);
+    mark = link.first_markers;
+    reg_write_task(ADDR_CONTROL, 1);
+    written = write_sample;
+    wait_trained(mark, "LINK_ENABLE set");
+    delay = link.leave_sample() - written;
+    note($sformatf("%s: LINK_ENABLE 1 reached the controller %0d samples after its write", name, delay));
+    if (idle) begin
+      clear_with_drop({name, ", drop first"}, 0, written, at, stopped);
+      if (stopped > at)
+        delay = stopped - written;
+      clear_with_drop({name, ", drop 3 slots before"}, delay - 3, written, at, stopped);
+    end
+    clear_with_drop(name, delay, written, at, stopped);
+  endtask
+
+  // The controller sets its flag 9 samples before the slot that saw the drop
+  // comes out, and the reset is asserted in the next cycle, well inside the stripe.
+  task automatic reset_drop_case(string name);
+    longint header;
+    longint header_at;
+    longint at;
+    int mark;
+    wait_header(header);
+    header_at = link.header_sample;
+    at = link.block_sample(link.stripe_index(header, 14));
+    if (too_close(name, at))
+      return;
+    drop_seen_at(at, 8'h10);
+    while (phy_sample < at - DROP_SEEN_SAMPLES + 3)
+      @(negedge clk_phy);
+    mark = link.first_markers;
+    pulse_resets(0, 1, 0, DATA_RESET_MIN_NS, 0.0);
+    wait_trained(mark, name);
+    core_cycles(600);
+    if (link.first_markers != mark + 1)
+      fail($sformatf("%s: %0d trainings after the reset", name, link.first_markers - mark));
+    note($sformatf("%s: drop seen at sample %0d, in the stripe whose HEADER came at %0d", name, at, header_at));
+  endtask
+
+  task automatic busy_drops();
+    longint header;
+    longint next;
+    longint at;
+
+    // INSIDE A STRIPE
+    wait_backlog();
+    wait_header(header);
+    drop_case("busy link, DATA slot", link.block_sample(link.stripe_index(header, 16)), 8'h01, "DATA", 1);
+    wait_running("a drop");
+    wait_backlog();
+    wait_header(header);
+    drop_case("busy link, TRAILER slot", link.block_sample(link.stripe_index(header, STRIPE_WORDS + 1)), 8'h80, "TRAILER", 1);
+    wait_running("a drop");
+    stripe_pause(header, at);
+    drop_case("busy link, PAUSE inside a stripe", at, 8'h04, "PAUSE", 1);
+    wait_running("a drop");
+
+    // AROUND THE NEXT HEADER
+    // The HEADER at the controller's slot is withheld, one sample earlier it is lost.
+    wait_backlog();
+    wait_header(header);
+    next = link.block_sample(link.stripe_index(header, STRIPE_WORDS + 2));
+    drop_case("busy link, slot of the next HEADER", next, 8'h08, "IDLE", 1);
+    wait_running("a drop");
+    wait_backlog();
+    wait_header(header);
+    next = link.block_sample(link.stripe_index(header, STRIPE_WORDS + 2));
+    drop_case("busy link, HEADER decided one cycle before the drop reached the controller", next + 1, 8'h08, "", 2);
+    wait_running("a drop");
+    wait_backlog();
+    wait_header(header);
+    next = link.block_sample(link.stripe_index(header, STRIPE_WORDS + 2));
+    drop_case("busy link, HEADER on the wire", next + DROP_SEEN_SAMPLES, 8'h20, "", 1);
+    wait_running("a drop");
+    wait_backlog();
+    wait_header(header);
+    at = link.block_sample(link.stripe_index(header, STRIPE_WORDS + 1));
+    drop_case("busy link, TRAILER on the wire", at + DROP_SEEN_SAMPLES, 8'h20, "", 2);
+    wait_running("a drop");
+
+    // THE SLOT WHERE THE LINK GOES DOWN
+    wait_backlog();
+    stripe_pause(header, at);
+    next = link.block_sample(link.stripe_index(header, STRIPE_WORDS + 2));
+    drop_case("busy link, flag set in a PAUSE, second drop where the link goes down", at, 8'h02, "PAUSE", -1, next, 8'h40, next);
+
+    // TRAINING
+    training_drops("busy link");
+
+    // AN AM
+    wait_marker(at);
+    drop_case("busy link, AM slot", at, 8'h08, "AM", LOST_BY_WINDOW);
+    wait_running("a drop");
+
+    enable_drop_case("busy link, LINK_ENABLE cleared in the same slot", 0);
+    wait_backlog();
+    reset_drop_case("busy link, data-path reset with the flag set");
+  endtask
+
+  task automatic idle_drops();
+    longint header;
+    longint due;
+    longint at;
+    wait_running("lane drops");
+    core_cycles(100);
+
+    // FREE SLOTS AND TRAINING
+    drop_case("idle link, free slot", link.block_sample(link.slot + 20), 8'h04, "IDLE", 0);
+    training_drops("idle link");
+    drop_case("idle link, PAUSE slot", link.next_pause(phy_sample + DROP_SEEN_SAMPLES + 1), 8'h20, "PAUSE", 0);
+    wait_running("a drop");
+    at = link.next_pause(phy_sample + DROP_SEEN_SAMPLES + 1);
+    drop_case("idle link, flag set in a PAUSE, second drop where the link goes down", at, 8'h02, "PAUSE", 0, at + 1, 8'h40, at + 1);
+    wait_running("a drop");
+
+    // DOWN
+    // A second drop seen in the block slot after the link went down keeps it down one slot longer.
+    at = link.block_sample(link.slot + 20);
+    while (link.pause_sample(at) || link.pause_sample(at + 1) || link.pause_sample(at + 2) || link.pause_sample(at + 3))
+      at++;
+    drop_case("idle link, second drop seen where the link would leave down", at, 8'h08, "IDLE", 0, at + 1, 8'h01, at);
+    if (link.train_at != at + 3)
+      fail($sformatf("first TRAIN at sample %0d after drops seen at %0d and %0d", link.train_at, at, at + 1));
+    wait_running("a drop");
+    wait_marker(at);
+    drop_case("idle link, AM slot", at, 8'h08, "AM", 0);
+    wait_running("a drop");
+
+    // A LONE STRIPE
+    add_bytes(FRAME_BYTES);
+    run_script();
+    wait_header_due(due);
+    drop_case("idle link, HEADER decided before the drop reached the controller", due - 5 + DROP_SEEN_SAMPLES, 8'h04, "", 1);
+    if (link.header_sample <= due - 5 || link.header_sample > due + 5)
+      fail($sformatf("the HEADER came at sample %0d, %0d after the drop", link.header_sample, link.header_sample - due + 5));
+    wait_running("a drop");
+    add_bytes(FRAME_BYTES);
+    run_script();
+    wait_header_due(due);
+    drop_case("idle link, HEADER on the wire", due + DROP_SEEN_SAMPLES, 8'h04, "", 1);
+    if (link.header_sample < due - 1 || link.header_sample > due + 1)
+      fail($sformatf("the HEADER came at sample %0d, %0d after the drop", link.header_sample, link.header_sample - due));
+    wait_running("a drop");
+    add_bytes(FRAME_BYTES);
+    run_script();
+    wait_header(header);
+    drop_case("idle link, DATA slot", link.block_sample(link.stripe_index(header, 16)), 8'h01, "DATA", 1);
+    wait_running("a drop");
+    add_bytes(FRAME_BYTES);
+    run_script();
+    wait_header(header);
+    drop_case("idle link, TRAILER slot", link.block_sample(link.stripe_index(header, STRIPE_WORDS + 1)), 8'h80, "TRAILER", 1);
+    wait_running("a drop");
+    add_bytes(FRAME_BYTES);
+    run_script();
+    wait_header(header);
+    at = link.block_sample(link.stripe_index(header, STRIPE_WORDS + 1));
+    drop_case("idle link, TRAILER on the wire", at + DROP_SEEN_SAMPLES, 8'h01, "", 1);
+    wait_running("a drop");
+
+    enable_drop_case("idle link, LINK_ENABLE cleared in the same slot", 1);
+    add_bytes(FRAME_BYTES);
+    run_script();
+    reset_drop_case("idle link, data-path reset with the flag set");
   endtask
 
   // the IDLE_CLOSE value in force, probed with gaps of value-1 and value
@@ -1593,6 +1977,8 @@
     core_cycles(50);
     $display("frames %0d, stripes %0d, trainings %0d, markers %0d, beats %0d, bytes %0d",
              model.current.frames, link.stripes, link.trainings, link.markers, accepted, model.current.bytes_out);
+    if (!hunt)
+      $display("far end: %0d stripes whole, %0d lost in the windows of phy_ready drops", link.far_arrived, link.far_lost);
     finished = 1;
     if (error_count == 0)
       $display("BENCH PASS");
--- a/tb/tpf_tb_pkg.sv
+++ b/tb/tpf_tb_pkg.sv
@@ -29,6 +29,14 @@
   // clk_phy edges from phy_ready or a setting to the lane words that react to it
   localparam int LINK_LAG_EDGES = 48;
 
+  // PHY READY PATH
+  // Sample k takes the lane word registered at clk_phy edge k-1 with the phy_ready
+  // driven at that edge. The lane registers that phy_ready at edge k and the
+  // controller at k+1, so the command of edge k+2 is the first one decided from it.
+  // Its block completes in the word of edge k+10 (the lane's command register, then
+  // 7 edges) and is sampled at k+11.
+  localparam int DROP_SEEN_SAMPLES = 11;
+
   // GRANT TIMING
   // Edges from a frame's close to the first slot that can bring its HEADER
   localparam int PUBLISH_CORE_EDGES = 7;   // clk_core, up to the lanes' write pointers
@@ -42,6 +50,8 @@
   realtime phy_period_ns = 1.0;
   realtime reg_period_ns = 10.0;
 
+  longint phy_sample = 0;  // clk_phy edges, counted by the bench's PHY process
+
   function automatic realtime setting_window_ns();
     return 12.0 * reg_period_ns + 4.0 * core_period_ns;
   endfunction
@@ -106,6 +116,7 @@
     bit [7:0] bip_sent;
     bit [7:0] bip_sum;
     realtime t;
+    longint sample;
   } block_t;
 
   function automatic string kind_name(kind_t kind);
--- a/tb/tpf_tb_rx_pkg.sv
+++ b/tb/tpf_tb_rx_pkg.sv
@@ -107,6 +107,7 @@
       bit scrambled;
       raw = block[65:2];
       entry.t = t;
+      entry.sample = phy_sample;
       entry.far_ok = 1;
       entry.bip_checked = 0;
       entry.bip_sent = '0;
@@ -195,6 +196,194 @@
     endfunction
   endclass
 
+  // FAR END BEHIND THE PHY
+  // The PHY drops the word of every cycle in which its lane's phy_ready is low.
+  // The receiver then has no block lock, and it hunts for the lane's TRAIN
+  // block at every bit offset. Its descrambler is never reset.
+  class far_lane;
+    int lane = 0;
+    bit locked = 0;
+    logic [191:0] window = '0;
+    int window_words = 0;
+    logic [191:0] bits = '0;
+    int bit_count = 0;
+    logic [57:0] history = '0;
+    int scrambled_bits = 0;
+    bit in_stripe = 0;
+    int number = 0;
+    int data_count = 0;
+    bit [31:0] crc = '0;
+
+    // a stripe that ended in this sample
+    bit done = 0;
+    int done_number = 0;
+    logic [23:0] done_descriptor = '0;
+    bit done_whole = 0;
+
+    function new(int lane);
+      this.lane = lane;
+    endfunction
+
+    function logic [65:0] train_block();
+      return {48'h5555_5555_5555, 5'd0, lane[2:0], 8'h2D, 2'b01};
+    endfunction
+
+    function void lose();
+      locked = 0;
+      in_stripe = 0;
+      window_words = 0;
+    endfunction
+
+    function void push(logic [63:0] word, bit ready);
+      done = 0;
+      if (!ready) begin
+        lose();
+        return;
+      end
+      if (!locked) begin
+        hunt(word);
+        return;
+      end
+      bits[bit_count +: 64] = word;
+      bit_count += 64;
+      consume();
+    endfunction
+
+    function void consume();
+      logic [65:0] block;
+      while (locked && bit_count >= 66) begin
+        block = bits[65:0];
+        bits = bits >> 66;
+        bit_count -= 66;
+        decode(block);
+      end
+    endfunction
+
+    // A TRAIN block that starts in the oldest of three words lies wholly in the
+    // window. Its 48 alternating bits are looked for first, since that is cheap.
+    function void hunt(logic [63:0] word);
+      logic [127:0] run;
+      window = {word, window[191:64]};
+      if (window_words < 3)
+        window_words++;
+      if (window_words < 3)
+        return;
+      run = window[128:1] ^ window[127:0];
+      run = run & (run >> 1);
+      run = run & (run >> 2);
+      run = run & (run >> 4);
+      run = run & (run >> 8);
+      run = run & (run >> 16);
+      if (run == 0)
+        return;
+      for (int offset = 0; offset < 64; offset++)
+        if (window[offset +: 66] == train_block()) begin
+          locked = 1;
+          bits = window >> offset;
+          bit_count = 192 - offset;
+          scrambled_bits = 0;
+          in_stripe = 0;
+          consume();
+          return;
+        end
+    endfunction
+
+    function void decode(logic [65:0] block);
+      logic [63:0] raw;
+      logic [63:0] payload;
+      raw = block[65:2];
+      if (block[1:0] == 2'b01 && raw[7:0] == 8'h2D && raw[63:16] == 48'h5555_5555_5555) begin
+        in_stripe = 0;
+        return;
+      end
+      if (block[1:0] == 2'b01 && raw[7:0] == 8'h4B && raw[63:24] == 40'hC3_A596_F00F)
+        return;
+      if (block[1:0] != 2'b01 && block[1:0] != 2'b10) begin
+        lose();
+        return;
+      end
+      payload = descramble(raw, history);
+      if (scrambled_bits < 58) begin
+        scrambled_bits += 64;
+        in_stripe = 0;
+        return;
+      end
+
+      // STRIPE
+      if (block[1:0] == 2'b10) begin
+        if (in_stripe && data_count < STRIPE_WORDS) begin
+          crc = crc_word(crc, payload);
+          data_count++;
+        end
+        else
+          in_stripe = 0;
+      end
+      else if (payload[7:0] == 8'h78) begin
+        in_stripe = 1;
+        number = payload[31:16];
+        data_count = 0;
+        crc = 32'hFFFF_FFFF;
+      end
+      else if (payload[7:0] == 8'h87 && in_stripe && data_count == STRIPE_WORDS) begin
+        done = 1;
+        done_number = number;
+        done_descriptor = payload[31:8];
+        done_whole = payload[63:32] == ~crc;
+        in_stripe = 0;
+      end
+      else
+        in_stripe = 0;
+    endfunction
+  endclass
+
+  // A stripe arrives when all eight lanes end it whole in the same sample.
+  class far_end;
+    far_lane lanes[LANES];
+    int arrived[$];
+    logic [23:0] descriptors[$];
+
+    function new();
+      for (int n = 0; n < LANES; n++)
+        lanes[n] = new(n);
+    endfunction
+
+    function void sample(logic [511:0] data, bit [7:0] ready);
+      bit whole;
+      for (int n = 0; n < LANES; n++)
+        lanes[n].push(data[64*n +: 64], ready[n]);
+      whole = 1;
+      for (int n = 0; n < LANES; n++)
+        if (!lanes[n].done || !lanes[n].done_whole
+            || lanes[n].done_number != lanes[0].done_number
+            || lanes[n].done_descriptor != lanes[0].done_descriptor)
+          whole = 0;
+      if (whole) begin
+        arrived.push_back(lanes[0].done_number);
+        descriptors.push_back(lanes[0].done_descriptor);
+      end
+    endfunction
+
+    // the stripe that arrived in this sample, if it is this one
+    function bit take(int number, logic [23:0] descriptor);
+      if (arrived.size() == 0 || arrived[0] != number || descriptors[0] != descriptor)
+        return 0;
+      void'(arrived.pop_front());
+      void'(descriptors.pop_front());
+      return 1;
+    endfunction
+
+    function void clear();
+      arrived.delete();
+      descriptors.delete();
+    endfunction
+  endclass
+
+  typedef enum int {
+    EP_SEEK,
+    EP_DOWN,
+    EP_LEAVE
+  } episode_phase_t;
+
   typedef enum int {
     PH_WAIT,
     PH_ZERO,
@@ -245,10 +434,44 @@
     realtime status_times[$];
     int status_values[$];
 
+    // far end and the gearbox rhythm
+    far_end far_side;
+    bit [7:0] ready_at[64];
+    longint low_first[$];
+    longint low_last[$];
+    longint pause_at = -1;
+    longint block_at = -1;
+    longint header_index = 0;
+    longint header_sample = 0;
+    int header_number = 0;
+    int far_lost = 0;
+    int far_arrived = 0;
+    longint sent_headers[$];   // samples of the stripes sent whole at the port
+    longint sent_trailers[$];
+
+    // drop episode, from the slot where the controller sees a drop to the next TRAIN
+    bit episode = 0;
+    episode_phase_t episode_phase = EP_SEEK;
+    bit episode_loose = 0;
+    bit episode_flag = 0;
+    longint episode_start = 0;
+    bit episode_pause = 0;
+    kind_t episode_kind = BK_IDLE;
+    link_state_t episode_before = LS_DOWN;
+    longint down_at = 0;
+    longint train_at = -1;
+    longint train_index = 0;
+    int episodes = 0;
+    longint training_sample = 0;
+    longint stopped_sample = 0;
+
     function new(trace_model model, link_env env, bit hunt);
       this.model = model;
       this.env = env;
       this.hunt = hunt;
+      far_side = new();
+      for (int i = 0; i < 64; i++)
+        ready_at[i] = 8'hFF;
       for (int n = 0; n < LANES; n++)
         rx[n] = new(n, hunt);
       phase = PH_WAIT;
@@ -302,6 +525,8 @@
 
     function void cut(realtime t);
       phase = PH_ZERO;
+      episode = 0;
+      far_side.clear();
       for (int n = 0; n < LANES; n++)
         rx[n].stop();
       model.stream_cut();
@@ -312,6 +537,12 @@
     function void new_stream(realtime t);
       streams++;
       stream_start_t = t;
+      episode = 0;
+      train_at = -1;
+      pause_at = -1;
+      block_at = -1;
+      low_first.delete();
+      low_last.delete();
       state = LS_DOWN;
       slot = 0;
       anchor_valid = 0;
@@ -321,6 +552,202 @@
       set_status(0, t);
     endfunction
 
+    // PHY READY AND THE FAR END
+    // called every clk_phy edge before the lane words are decoded
+    function void far_sample(logic [511:0] data, bit [7:0] ready);
+      int last;
+      ready_at[phy_sample % 64] = ready;
+      if (ready != 8'hFF) begin
+        last = low_last.size() - 1;
+        if (last >= 0 && low_last[last] == phy_sample - 1)
+          low_last[last] = phy_sample;
+        else begin
+          low_first.push_back(phy_sample);
+          low_last.push_back(phy_sample);
+        end
+        while (low_first.size() > 64) begin
+          void'(low_first.pop_front());
+          void'(low_last.pop_front());
+        end
+      end
+      if (!$isunknown(data))
+        far_side.sample(data, ready);
+    endfunction
+
+    function bit seen_ready(longint at);
+      if (at < DROP_SEEN_SAMPLES)
+        return 1;
+      return ready_at[(at - DROP_SEEN_SAMPLES) % 64] == 8'hFF;
+    endfunction
+
+    // The far end loses the stripe on the wire when a phy_ready is low, and every
+    // stripe whose HEADER was decided before the controller saw that sample.
+    function bit in_loss_window(longint header, longint trailer);
+      foreach (low_first[i])
+        if (low_first[i] <= trailer && low_last[i] + DROP_SEEN_SAMPLES - 1 >= header)
+          return 1;
+      return 0;
+    endfunction
+
+    // The stripe on the wire in the dropped word is lost, and so is every stripe
+    // whose HEADER completes in the next DROP_SEEN_SAMPLES - 1 words.
+    function int lost_to_drop(longint dropped);
+      int count;
+      count = 0;
+      foreach (sent_headers[i]) begin
+        if (sent_headers[i] <= dropped && sent_trailers[i] >= dropped)
+          count++;
+        if (sent_headers[i] > dropped && sent_headers[i] < dropped + DROP_SEEN_SAMPLES)
+          count++;
+      end
+      return count;
+    endfunction
+
+    // PREDICTION OF SLOTS
+    function bit pause_sample(longint at);
+      return pause_at >= 0 && at >= pause_at && (at - pause_at) % (STRIPE_WORDS + 1) == 0;
+    endfunction
+
+    function longint next_pause(longint after);
+      longint at;
+      at = after + 1;
+      while (!pause_sample(at))
+        at++;
+      return at;
+    endfunction
+
+    // sample that will bring block number index of this stream
+    function longint block_sample(longint index);
+      longint at;
+      longint count;
+      at = block_at;
+      count = slot - 1;
+      while (count < index) begin
+        at++;
+        if (!pause_sample(at))
+          count++;
+      end
+      return at;
+    endfunction
+
+    // block number offset places after a HEADER, counting an AM that falls between
+    function longint stripe_index(longint header, int offset);
+      longint index;
+      index = header + offset;
+      if (anchor_valid && next_marker(header) <= index)
+        index++;
+      return index;
+    endfunction
+
+    function longint next_marker(longint after);
+      if (!anchor_valid)
+        return -1;
+      return anchor + ((after - anchor) / AM_SPACING + 1) * AM_SPACING;
+    endfunction
+
+    // DROP EPISODES
+    // A slot tests the link unless it is a PAUSE, an AM or part of a stripe. The first
+    // such slot from the one where the controller sees a drop takes the link down.
+    // Down is left in the first slot that sees every phy_ready high with LINK_ENABLE
+    // 1, and the first TRAIN follows in the next block slot.
+    function void drop_step(bit pause, kind_t kind, bit first, link_state_t prior, realtime t);
+      longint at;
+      bit enabled;
+      at = phy_sample;
+      if (!episode) begin
+        if (seen_ready(at) || at <= train_at)
+          return;
+        episode = 1;
+        episode_phase = EP_SEEK;
+        episode_start = at;
+        episode_pause = pause;
+        episode_kind = kind;
+        episode_before = prior;
+        episode_flag = 0;
+        episode_loose = env.link_enable.may_be(0, t - link_lag_ns(), t)
+                        || t - stream_start_t < setting_window_ns() + link_lag_ns();
+      end
+      enabled = !env.link_enable.may_be(0, t - 2.0 * DROP_SEEN_SAMPLES * phy_period_ns, t);
+
+      if (episode_phase == EP_SEEK) begin
+        if (pause || (kind == BK_AM && !first))
+          return;
+        if (prior == LS_STRIPE && (kind == BK_DATA || kind == BK_TRAILER))
+          return;
+        if (prior != LS_DOWN) begin
+          down_at = at;
+          episode_phase = EP_DOWN;
+          if (kind != BK_IDLE) begin
+            fail($sformatf("sample %0d: %s where the link goes down, %0d samples after the controller saw a phy_ready drop",
+                           at, kind_name(kind), at - episode_start));
+            episode = 0;
+          end
+          return;
+        end
+        down_at = at;
+        episode_phase = EP_DOWN;
+      end
+
+      if (episode_phase == EP_DOWN) begin
+        if (pause)
+          return;
+        if (kind == BK_TRAIN && episode_loose) begin
+          train_at = at;
+          train_index = slot - 1;
+          episode = 0;
+          episodes++;
+          return;
+        end
+        if (kind != BK_IDLE) begin
+          fail($sformatf("sample %0d: %s while the link is down after a phy_ready drop", at, kind_name(kind)));
+          episode = 0;
+          return;
+        end
+        if (!enabled)
+          episode_loose = 1;
+        if (!episode_loose && seen_ready(at)) begin
+          episode_phase = EP_LEAVE;
+          episode_flag = 0;
+        end
+        return;
+      end
+
+      // EP_LEAVE: training, with the first TRAIN due
+      if (!enabled) begin
+        episode_loose = 1;
+        episode_phase = EP_DOWN;
+        return;
+      end
+      if (pause) begin
+        if (!seen_ready(at))
+          episode_flag = 1;
+        return;
+      end
+      if (!seen_ready(at) || episode_flag) begin
+        if (kind != BK_IDLE)
+          fail($sformatf("sample %0d: %s where a phy_ready drop stops the training", at, kind_name(kind)));
+        episode_phase = EP_DOWN;
+        episode_flag = 0;
+        return;
+      end
+      if (kind != BK_TRAIN)
+        fail($sformatf("sample %0d: %s where the first TRAIN is due, %0d samples after the link went down",
+                       at, kind_name(kind), at - down_at));
+      train_at = at;
+      train_index = slot - 1;
+      episode = 0;
+      episodes++;
+    endfunction
+
+    // the block slot before the first TRAIN of the latest training, where down was left
+    function longint leave_sample();
+      longint at;
+      at = training_sample - 1;
+      if (pause_sample(at))
+        at--;
+      return at;
+    endfunction
+
     // EXACT START FROM THE PORTS
     function void sample(logic [511:0] data, realtime t);
       bit any_zero;
@@ -373,6 +800,8 @@
 
     function void collect_exact();
       block_t entries[LANES];
+      bit any_block;
+      any_block = rx[0].blocks.size() > 0;
       for (int n = 1; n < LANES; n++)
         if (rx[n].blocks.size() != rx[0].blocks.size()) begin
           fail($sformatf("lane %0d completes %0d blocks, lane 0 %0d: lanes are not in lockstep",
@@ -386,6 +815,16 @@
           entries[n] = rx[n].blocks.pop_front();
         slot_check(entries);
       end
+      if (!any_block && phase == PH_STREAM) begin
+        if (pause_at >= 0 && phy_sample - pause_at != STRIPE_WORDS + 1)
+          fail($sformatf("a gearbox pause %0d samples after the previous one", phy_sample - pause_at));
+        pause_at = phy_sample;
+        drop_step(1, BK_IDLE, 0, state, $realtime);
+      end
+      if (far_side.arrived.size() > 0) begin
+        fail($sformatf("the far end has stripe %0d, which the port did not send whole", far_side.arrived[0]));
+        far_side.clear();
+      end
     endfunction
 
     // SKEWED LANES, ALIGNED ON MARKERS
@@ -453,6 +892,7 @@
       t = entries[0].t;
       index = slot;
       slot++;
+      block_at = entries[0].sample;
       for (int n = 1; n < LANES; n++)
         if (entries[n].kind != kind) begin
           fail($sformatf("block %0d: lane %0d sends %s while lane 0 sends %s",
@@ -494,6 +934,9 @@
         if (!env.disturbed_since(am_first_t - link_lag_ns(), t))
           fail($sformatf("block %0d: %s where an AM is due", index, kind_name(kind)));
 
+      if (!hunt)
+        drop_step(0, kind, first, state, t);
+
       case (state)
         LS_DOWN:
           if (kind == BK_TRAIN)
@@ -520,6 +963,7 @@
           else if (kind == BK_IDLE) begin
             if (!env.disturbed_since(train_start_t - link_lag_ns(), t))
               fail($sformatf("block %0d: training stops after %0d TRAIN blocks without cause", index, train_count));
+            stopped_sample = phy_sample;
             state = LS_DOWN;
             set_status(0, t);
           end
@@ -586,6 +1030,7 @@
       state = LS_TRAIN;
       train_count = 1;
       train_start_t = t;
+      training_sample = phy_sample;
       trainings++;
       set_status(1, t);
     endfunction
@@ -623,6 +1068,9 @@
       stripes++;
       data_count = 0;
       state = LS_STRIPE;
+      header_index = index;
+      header_sample = entries[0].sample;
+      header_number = number;
     endfunction
 
     function void finish_stripe(block_t entries[LANES], realtime t);
@@ -658,6 +1106,31 @@
       for (int n = 0; n < LANES; n++)
         receiver.data_seen[n] -= STRIPE_WORDS - words_of(n, count);
       receiver.deliver(count, early, last_end, frame, t);
+      if (!hunt)
+        far_check(header_number, descriptor, entries[0].sample);
+    endfunction
+
+    function void far_check(int number, logic [23:0] descriptor, longint trailer);
+      bit lost;
+      bit arrived;
+      lost = in_loss_window(header_sample, trailer);
+      arrived = far_side.take(number, descriptor);
+      sent_headers.push_back(header_sample);
+      sent_trailers.push_back(trailer);
+      while (sent_headers.size() > 16) begin
+        void'(sent_headers.pop_front());
+        void'(sent_trailers.pop_front());
+      end
+      if (lost && arrived)
+        fail($sformatf("stripe %0d (HEADER at sample %0d, TRAILER at %0d) reached the far end inside the loss window of a phy_ready drop",
+                       number, header_sample, trailer));
+      else if (!lost && !arrived)
+        fail($sformatf("stripe %0d (HEADER at sample %0d, TRAILER at %0d) did not reach the far end whole",
+                       number, header_sample, trailer));
+      if (lost)
+        far_lost++;
+      if (arrived)
+        far_arrived++;
     endfunction
   endclass
 
