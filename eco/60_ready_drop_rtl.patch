ECO 2 (release 2.2): LINK_STATUS bit 2 READY_DROP. The controller's set term, the pending
flip-flop and the 43rd bit of the status snapshot in clk_phy, the sticky bit and its read in clk_reg.

--- a/rtl/bobbin_tpf.sv
+++ b/rtl/bobbin_tpf.sv
@@ -181,6 +181,7 @@
   logic [1:0] link_state;
   logic [7:0] phy_ready_seen;
   logic       stripe_started;
+  logic       ready_low;
 
   tpf_bond_ctrl u_bond_ctrl (
     .clk            (clk_phy),
@@ -192,7 +193,8 @@
     .cmd            (bond_cmd),
     .link_state     (link_state),
     .phy_ready_seen (phy_ready_seen),
-    .stripe_started (stripe_started)
+    .stripe_started (stripe_started),
+    .ready_low      (ready_low)
   );
 
   // REGISTERS
@@ -216,7 +218,8 @@
     .link_enable_valid (link_enable_valid),
     .link_state        (link_state),
     .phy_ready_seen    (phy_ready_seen),
-    .stripe_started    (stripe_started)
+    .stripe_started    (stripe_started),
+    .ready_low         (ready_low)
   );
 
   // LANES
--- a/rtl/tpf_bond_ctrl.sv
+++ b/rtl/tpf_bond_ctrl.sv
@@ -9,7 +9,8 @@
   output logic [2:0] cmd,
   output logic [1:0] link_state,
   output logic [7:0] phy_ready_seen,
-  output logic       stripe_started
+  output logic       stripe_started,
+  output logic       ready_low
 );
 
   localparam logic [2:0] CMD_PAUSE    = 3'd0;
@@ -170,6 +171,12 @@
     end
   end
 
+  // READY_DROP SET TERM
+  // Every cycle of training or running in which a registered phy_ready copy is low, whether
+  // or not the held drop flag takes it: a drop in a slot that tests the link takes the link
+  // down at once and never sets the flag.
+  assign ready_low = (state != LINK_DOWN) & ~(&phy_ready_q);
+
   assign link_state = state;
 
 endmodule
--- a/rtl/tpf_regs.sv
+++ b/rtl/tpf_regs.sv
@@ -19,7 +19,8 @@
   output        link_enable_valid,
   input  [1:0]  link_state,
   input  [7:0]  phy_ready_seen,
-  input         stripe_started
+  input         stripe_started,
+  input         ready_low
 );
 
   localparam logic [3:0] ADDR_CONTROL = 4'h0;
@@ -35,8 +36,14 @@
   logic [15:0] idle_close_q;
   logic [15:0] idle_close_write;
 
-  logic [41:0] phy_status;
-  logic [41:0] phy_status_copy;
+  logic [42:0] phy_status;
+  logic [42:0] phy_status_copy;
+  logic [42:0] phy_status_hold;
+  logic        phy_status_capture;
+  logic        phy_status_launch;
+  logic        drop_pending_q;
+  logic        ready_drop_q;
+  logic        link_status_read;
   logic        phy_status_valid;
   logic [31:0] frame_count;
   logic [31:0] frame_count_copy;
@@ -66,7 +73,7 @@
     case (reg_addr)
       ADDR_CONTROL: read_value = {31'd0, link_enable_q};
       ADDR_IDLE_CLOSE: read_value = {16'd0, idle_close_q};
-      ADDR_LINK_STATUS: read_value = {16'd0, phy_status_copy[9:2], 6'd0, phy_status_copy[1:0]};
+      ADDR_LINK_STATUS: read_value = {16'd0, phy_status_copy[9:2], 5'd0, ready_drop_q, phy_status_copy[1:0]};
       ADDR_FRAME_COUNT: read_value = frame_count_copy;
       ADDR_STRIPE_COUNT: read_value = phy_status_copy[41:10];
       default: read_value = '0;
@@ -74,6 +81,7 @@
   end
 
   assign serve = reg_req && !ack_q && (reg_write || read_ready);
+  assign link_status_read = serve && !reg_write && (reg_addr == ADDR_LINK_STATUS);
   assign write_done = reg_req && ack_q && reg_write;
 
   always_ff @(posedge clk_reg) begin
@@ -113,7 +121,10 @@
     .dst_clk   (clk_core),
     .dst_rst_n (core_rst_n),
     .dst_data  (idle_close),
-    .dst_valid (idle_close_valid)
+    .dst_valid (idle_close_valid),
+    .dst_hold    (),
+    .dst_capture (),
+    .src_launch  ()
   );
 
   tpf_regs_crossing #(
@@ -125,7 +136,10 @@
     .dst_clk   (clk_phy),
     .dst_rst_n (phy_rst_n),
     .dst_data  (link_enable),
-    .dst_valid (link_enable_valid)
+    .dst_valid (link_enable_valid),
+    .dst_hold    (),
+    .dst_capture (),
+    .src_launch  ()
   );
 
   // STATUS HANDSHAKE RESETS
@@ -164,7 +178,10 @@
     .dst_clk   (clk_reg),
     .dst_rst_n (rst_reg_n),
     .dst_data  (frame_count_copy),
-    .dst_valid (frame_count_valid)
+    .dst_valid (frame_count_valid),
+    .dst_hold    (),
+    .dst_capture (),
+    .src_launch  ()
   );
 
   // PHY STATUS
@@ -175,18 +192,42 @@
     .count (stripe_count)
   );
 
-  assign phy_status = {stripe_count, phy_ready_seen, link_state};
+  // READY_DROP
+  // The pending flop collects every low cycle of training or running and hands it to the
+  // snapshot's 43rd bit at launch; a set in the launch cycle stays pending for the next one.
+  // It takes the register reset in clk_phy, like the handshake, so the first capture after a
+  // register reset carries a bit loaded after it.
+  always_ff @(posedge clk_phy) begin
+    if (!phy_handshake_rst_n)
+      drop_pending_q <= 1'b0;
+    else
+      drop_pending_q <= ready_low | (drop_pending_q & !phy_status_launch);
+  end
+
+  assign phy_status = {drop_pending_q, stripe_count, phy_ready_seen, link_state};
 
   tpf_regs_crossing #(
-    .WIDTH (42)
+    .WIDTH (43)
   ) u_phy_status_crossing (
-    .src_clk   (clk_phy),
-    .src_rst_n (phy_handshake_rst_n),
-    .src_data  (phy_status),
-    .dst_clk   (clk_reg),
-    .dst_rst_n (rst_reg_n),
-    .dst_data  (phy_status_copy),
-    .dst_valid (phy_status_valid)
+    .src_clk     (clk_phy),
+    .src_rst_n   (phy_handshake_rst_n),
+    .src_data    (phy_status),
+    .dst_clk     (clk_reg),
+    .dst_rst_n   (rst_reg_n),
+    .dst_data    (phy_status_copy),
+    .dst_valid   (phy_status_valid),
+    .dst_hold    (phy_status_hold),
+    .dst_capture (phy_status_capture),
+    .src_launch  (phy_status_launch)
   );
 
+  // The sticky bit takes every capture, the first after a register reset too, and a
+  // LINK_STATUS read clears it unless a capture sets it in the same cycle.
+  always_ff @(posedge clk_reg) begin
+    if (!rst_reg_n)
+      ready_drop_q <= 1'b0;
+    else
+      ready_drop_q <= (phy_status_capture && phy_status_hold[42]) || (ready_drop_q && !link_status_read);
+  end
+
 endmodule
--- a/rtl/tpf_regs_crossing.sv
+++ b/rtl/tpf_regs_crossing.sv
@@ -8,7 +8,12 @@
   input              dst_clk,
   input              dst_rst_n,
   output [WIDTH-1:0] dst_data,
-  output             dst_valid
+  output             dst_valid,
+  // The hold register and the destination's capture, for a bit that the parent takes at
+  // every capture itself: held data, read only at dst_capture.
+  output [WIDTH-1:0] dst_hold,
+  output             dst_capture,
+  output             src_launch
 );
 
   logic             req_q;
@@ -91,5 +96,8 @@
 
   assign dst_data = copy_q;
   assign dst_valid = valid_q;
+  assign dst_hold = hold_q;
+  assign dst_capture = capture;
+  assign src_launch = src_rst_n && launch;
 
 endmodule
