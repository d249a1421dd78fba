diff -ruN a/rtl/dab_drain.sv b/rtl/dab_drain.sv
--- a/rtl/dab_drain.sv
+++ b/rtl/dab_drain.sv
@@ -12,6 +12,7 @@
 
   output logic         read_done,
   output logic         busy,
+  output logic         draining,
 
   output logic         s_drn_valid,
   output logic [127:0] s_drn_data,
@@ -132,6 +133,16 @@
     end
   end
 
+  // drain in progress until its last beat is accepted, beats in the buffer and
+  // the output register included, registered so that it can cross
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      draining <= 1'b0;
+    end else begin
+      draining <= busy | s_drn_valid;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       count_drains <= 32'd0;
diff -ruN a/rtl/dab_engine.sv b/rtl/dab_engine.sv
--- a/rtl/dab_engine.sv
+++ b/rtl/dab_engine.sv
@@ -89,6 +89,7 @@
   logic [3:0]  lane_retired;
   logic        drain_read_done;
   logic        drain_busy;
+  logic        drain_draining;
   logic        window_swap;
   logic        window_active;
   logic        active_buffer;
@@ -325,6 +326,7 @@
     .drain_data(drain_data),
     .read_done(drain_read_done),
     .busy(drain_busy),
+    .draining(drain_draining),
     .s_drn_valid(s_drn_valid),
     .s_drn_data(s_drn_data),
     .s_drn_last(s_drn_last),
@@ -595,6 +597,7 @@
     .prdata(apb_prdata),
     .pslverr(apb_pslverr),
     .core_busy(core_busy),
+    .core_draining(drain_draining),
     .commit_ack(commit_ack),
     .count_ack(count_ack),
     .count_snapshot(count_snapshot),
diff -ruN a/rtl/dab_regs.sv b/rtl/dab_regs.sv
--- a/rtl/dab_regs.sv
+++ b/rtl/dab_regs.sv
@@ -13,6 +13,7 @@
   output logic        pslverr,
 
   input  logic        core_busy,
+  input  logic        core_draining,
   input  logic        commit_ack,
   input  logic        count_ack,
   input  logic [31:0] count_snapshot,
@@ -30,13 +31,14 @@
   output logic [27:0] next_base
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h0DAB0002;
+  localparam logic [31:0] BLOCK_ID = 32'h0DAB0003;
 
   // Signals from the core are not reset here, so that they still follow the
   // core through an APB reset and no stale acknowledge is seen afterwards.
   logic busy_seen;
   logic commit_ack_seen;
   logic count_ack_seen;
+  logic draining_seen;
 
   dab_sync u_busy_sync (
     .clk(clk),
@@ -59,6 +61,13 @@
     .q(count_ack_seen)
   );
 
+  dab_sync u_drain_sync (
+    .clk(clk),
+    .rst(1'b0),
+    .d(core_draining),
+    .q(draining_seen)
+  );
+
   // geometry registers
   logic [13:0] shape_w [4];
   logic [13:0] shape_h [4];
@@ -137,7 +146,7 @@
     if (is_id) begin
       read_value = BLOCK_ID;
     end else if (is_status) begin
-      read_value = {commits, 13'd0, recommit, busy_seen, slot_full};
+      read_value = {commits, 12'd0, draining_seen, recommit, busy_seen, slot_full};
     end else if (is_geometry) begin
       case (field)
         2'd0: read_value = shape_image;
