--- a/rtl/tpf_bond_ctrl.sv
+++ b/rtl/tpf_bond_ctrl.sv
@@ -67,8 +67,9 @@
   logic        link_up;
   logic        all_ready;
   logic        marker_due;
+  logic        ready_dropped;  // a phy_ready low seen in training or running
 
-  assign link_up = link_enable_q & (&phy_ready_q);
+  assign link_up = link_enable_q & (&phy_ready_q) & ~ready_dropped;
   assign all_ready = &stripe_ready_q;
   assign marker_due = markers & since_marker[12];
 
@@ -157,6 +158,18 @@
     end
   end
 
+  // READY DROP
+  // A drop in a slot that decides nothing is held here until the next slot that tests the
+  // link takes the link down. Down is never left while a phy_ready is low, so the flag is
+  // clear in down without a term of its own.
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      ready_dropped <= 1'b0;
+    end else begin
+      ready_dropped <= (next_state != LINK_DOWN) & (ready_dropped | ~(&phy_ready_q));
+    end
+  end
+
   assign link_state = state;
 
 endmodule
