--- a/model/murphi/bond_cycle.m
+++ b/model/murphi/bond_cycle.m
@@ -49,7 +49,8 @@
 
   -- CONTROLLER
   seen_ready: array [lane_t] of boolean;
-  seen_up: boolean;
+  seen_phy: boolean;            -- every lane's phy_ready
+  ready_dropped: boolean;
   command: command_t;
   link: link_t;
   slot: 0..PAUSE_PERIOD-1;
@@ -59,6 +60,7 @@
   stripe_left: 0..WORDS+1;
 
   waited: 0..GRANT_BOUND;
+  drop_pending: boolean;        -- phy_ready drop seen since the last TRAIN
 
 -- LANE FUNCTIONS
 
@@ -254,7 +256,7 @@
 
 function link_up(): boolean;
 begin
-  return seen_up;
+  return seen_phy & !ready_dropped;
 end;
 
 function all_ready(): boolean;
@@ -348,9 +350,11 @@
 
 -- Inputs of one cycle: a word becomes readable in each lane, the oldest
 -- hidden descriptor becomes readable in every lane, the packer closes a frame (lane 0's word count, and lane 1 one word
--- short or not), and the link's status (LINK_ENABLE with every phy_ready).
+-- short or not), and every lane's phy_ready. LINK_ENABLE stays at 1. A cleared
+-- LINK_ENABLE is tested in the same slots as a phy_ready low without the hold, so
+-- it gives no command sequence that a drop in those slots does not.
 ruleset word0: boolean; word1: boolean; described: boolean;
-        close: 0..WORDS; short: boolean; up: boolean do
+        close: 0..WORDS; short: boolean; phy: boolean do
   rule "clk_phy edge"
     (word0 -> lane[0].readable < words_before(0, lane[0].frames)) &
     (word1 -> lane[1].readable < words_before(1, lane[1].frames)) &
@@ -363,15 +367,31 @@
   var
     arriving: command_t;
     can_grant: boolean;
+    previous_link: link_t;
+    live: boolean;
+    dropped: boolean;
+    free: boolean;
   begin
     -- grant bound
-    can_grant := link = RUNNING & stripe_left = 0 & seen_up & up;
+    can_grant := link = RUNNING & stripe_left = 0 & link_up() & phy;
     for i: lane_t do
       if complete(i) <= lane[i].granted then
         can_grant := false;
       end;
     end;
 
+    -- slot of the decision
+    previous_link := link;
+    live := seen_phy;
+    dropped := link != DOWN & !seen_phy;
+    free := slot != PAUSE_PERIOD-1 & !(markers & since_marker = MARKER_PERIOD);
+    cover "one-cycle drop in a PAUSE slot" dropped & phy & slot = PAUSE_PERIOD-1;
+    cover "one-cycle drop in an AM slot" dropped & phy & slot != PAUSE_PERIOD-1 & !free;
+    cover "one-cycle drop where a TRAIN is due" dropped & phy & free & link = TRAINING & train_left > 0;
+    cover "one-cycle drop inside a stripe" dropped & phy & free & stripe_left > 0;
+    cover "one-cycle drop on an idle link" dropped & phy & free & link = RUNNING & stripe_left = 0;
+    cover "held drop takes the link down" ready_dropped & seen_phy & free & link = RUNNING & stripe_left = 0;
+
     -- controller input registers and command flop
     arriving := command;
     controller_edge();
@@ -381,7 +401,21 @@
     for i: lane_t do
       seen_ready[i] := lane[i].flag;
     end;
-    seen_up := up;
+    ready_dropped := link != DOWN & (ready_dropped | !seen_phy);
+    seen_phy := phy;
+
+    -- Down has no AM slot, so every other slot in down tests the link.
+    if previous_link = DOWN & free & live then
+      assert link = TRAINING "down not left on a live link";
+    end;
+
+    -- With one TRAIN block the next TRAIN starts a whole training.
+    if command = TRAIN then
+      drop_pending := false;
+    end;
+    if dropped then
+      drop_pending := true;
+    end;
 
     if can_grant then
       if isundefined(waited) then
@@ -438,7 +472,8 @@
     undefine lane[i].sent_words;
     seen_ready[i] := false;
   end;
-  seen_up := false;
+  seen_phy := false;
+  ready_dropped := false;
   command := PAUSE;
   link := DOWN;
   slot := 0;
@@ -447,6 +482,7 @@
   undefine since_marker;
   stripe_left := 0;
   undefine waited;
+  drop_pending := false;
 end;
 
 -- PROPERTIES
@@ -461,3 +497,6 @@
     lane[i].fetched <= lane[i].readable
   endforall;
 
+invariant "no HEADER from a phy_ready drop to the next TRAIN"
+  command = HEADER -> !drop_pending;
+
