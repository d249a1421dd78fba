diff -ruN a/rtl/dab_cnt_sync.sv b/rtl/dab_cnt_sync.sv
--- a/rtl/dab_cnt_sync.sv
+++ b/rtl/dab_cnt_sync.sv
@@ -3,9 +3,11 @@
   input  logic         rst,
   input  logic         count_req,
   input  logic [2:0]   count_index,
+  input  logic         count_clear,
   input  logic [255:0] counters,
   output logic         count_ack,
-  output logic [31:0]  snapshot
+  output logic [31:0]  snapshot,
+  output logic [7:0]   counter_clear
 );
 
   logic request;
@@ -34,4 +36,7 @@
     end
   end
 
+  // read-and-clear: the counter restarts from the snapshot's cycle
+  assign counter_clear = (request && !count_ack && count_clear && !rst) ? 8'd1 << count_index : 8'd0;
+
 endmodule
diff -ruN a/rtl/dab_drain.sv b/rtl/dab_drain.sv
--- a/rtl/dab_drain.sv
+++ b/rtl/dab_drain.sv
@@ -18,7 +18,8 @@
   output logic         s_drn_last,
   input  logic         s_drn_ready,
 
-  output logic [31:0]  count_drains
+  output logic [31:0]  count_drains,
+  input  logic         counter_clear
 );
 
   localparam int POINTER = $clog2(DEPTH);
@@ -134,6 +135,8 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       count_drains <= 32'd0;
+    end else if (counter_clear) begin
+      count_drains <= {31'd0, s_drn_valid & s_drn_ready & s_drn_last};
     end else if (s_drn_valid && s_drn_ready && s_drn_last) begin
       count_drains <= count_drains + 32'd1;
     end
diff -ruN a/rtl/dab_engine.sv b/rtl/dab_engine.sv
--- a/rtl/dab_engine.sv
+++ b/rtl/dab_engine.sv
@@ -124,6 +124,7 @@
   logic [31:0] load_errors;
   logic [31:0] query_errors;
   logic [31:0] count_drains;
+  logic [7:0]  counter_clear;
 
   dab_window_ctl u_window_ctl (
     .clk(core_clk),
@@ -157,7 +158,8 @@
     .level_window_w(level_window_w),
     .level_window_h(level_window_h),
     .level_base(level_base),
-    .count_windows(count_windows)
+    .count_windows(count_windows),
+    .counter_clear(counter_clear[2])
   );
 
   // query intake
@@ -211,7 +213,8 @@
     .issue_release(issue_release),
     .bcast_valid(bcast_valid),
     .bcast_data(bcast_data),
-    .query_errors(query_errors)
+    .query_errors(query_errors),
+    .counter_clear(counter_clear[6])
   );
 
   // front end
@@ -300,7 +303,8 @@
     .load_data(load_data),
     .loaded(loaded),
     .load_busy(load_busy),
-    .load_errors(load_errors)
+    .load_errors(load_errors),
+    .counter_clear(counter_clear[5])
   );
 
   // drain
@@ -325,7 +329,8 @@
     .s_drn_data(s_drn_data),
     .s_drn_last(s_drn_last),
     .s_drn_ready(s_drn_ready),
-    .count_drains(count_drains)
+    .count_drains(count_drains),
+    .counter_clear(counter_clear[7])
   );
 
   // lanes, each behind its own input and output pipes
@@ -561,7 +566,8 @@
     .count_samples(count_samples),
     .count_queries(count_queries),
     .count_out_of_window(count_out_of_window),
-    .count_invalid(count_invalid)
+    .count_invalid(count_invalid),
+    .counter_clear({counter_clear[4:3], counter_clear[1:0]})
   );
 
   // register file and crossings
@@ -571,6 +577,7 @@
   logic        count_req;
   logic        count_ack;
   logic [2:0]  count_index;
+  logic        count_clear;
   logic [31:0] count_snapshot;
 
   assign apb_pready = pready_reg & ~apb_rst;
@@ -594,6 +601,7 @@
     .commit_req(commit_req),
     .count_req(count_req),
     .count_index(count_index),
+    .count_clear(count_clear),
     .next_width(next_width),
     .next_height(next_height),
     .next_origin_x(next_origin_x),
@@ -632,9 +640,11 @@
     .rst(core_rst),
     .count_req(count_req),
     .count_index(count_index),
+    .count_clear(count_clear),
     .counters({count_drains, query_errors, load_errors, count_invalid, count_out_of_window, count_windows, count_queries, count_samples}),
     .count_ack(count_ack),
-    .snapshot(count_snapshot)
+    .snapshot(count_snapshot),
+    .counter_clear(counter_clear)
   );
 
 endmodule
diff -ruN a/rtl/dab_query_in.sv b/rtl/dab_query_in.sv
--- a/rtl/dab_query_in.sv
+++ b/rtl/dab_query_in.sv
@@ -33,7 +33,8 @@
   output logic                             bcast_valid,
   output logic [16*CHANNELS_PER_CYCLE-1:0] bcast_data,
 
-  output logic [31:0]                      query_errors
+  output logic [31:0]                      query_errors,
+  input  logic                             counter_clear
 );
 
   localparam int SLOT_CYCLES = 32 / CHANNELS_PER_CYCLE;
@@ -289,6 +290,8 @@
   always_ff @(posedge clk) begin
     if (rst) begin
       query_errors <= 32'd0;
+    end else if (counter_clear) begin
+      query_errors <= {31'd0, parse_error};
     end else if (parse_error) begin
       query_errors <= query_errors + 32'd1;
     end
diff -ruN a/rtl/dab_regs.sv b/rtl/dab_regs.sv
--- a/rtl/dab_regs.sv
+++ b/rtl/dab_regs.sv
@@ -19,6 +19,7 @@
   output logic        commit_req,
   output logic        count_req,
   output logic [2:0]  count_index,
+  output logic        count_clear,
 
   output logic [55:0] next_width,
   output logic [55:0] next_height,
@@ -29,7 +30,7 @@
   output logic [27:0] next_base
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h0DAB0001;
+  localparam logic [31:0] BLOCK_ID = 32'h0DAB0002;
 
   // Signals from the core are not reset here, so that they still follow the
   // core through an APB reset and no stale acknowledge is seen afterwards.
@@ -86,6 +87,7 @@
   logic        is_commit;
   logic        is_geometry;
   logic        is_counter;
+  logic        is_counter_rc;
   logic        locked;
   logic        error;
 
@@ -101,7 +103,8 @@
   assign is_status = word == 10'd1;
   assign is_commit = word == 10'd2;
   assign is_geometry = (word >= 10'd4) & (word <= 10'd19) & (field != 2'd3);
-  assign is_counter = word[9:3] == 7'd8;
+  assign is_counter_rc = word[9:3] == 7'd12;
+  assign is_counter = (word[9:3] == 7'd8) || is_counter_rc;
   assign locked = slot_full | busy_seen | commit_ack_seen;
 
   always_comb begin
@@ -168,14 +171,12 @@
       pslverr <= 1'b0;
       prdata <= 32'd0;
       waiting <= 1'b0;
-      count_index <= 3'd0;
     end else if (complete) begin
       pready_reg <= 1'b0;
       pslverr <= 1'b0;
     end else if (start_access) begin
       if (!pwrite && is_counter && !busy_seen) begin
         waiting <= 1'b1;
-        count_index <= word[2:0];
       end else begin
         pready_reg <= 1'b1;
         pslverr <= error;
@@ -196,6 +197,15 @@
     end
   end
 
+  // The index and the clear flag are not reset, so that an APB reset during a
+  // read-and-clear cannot turn the core's clear onto another counter.
+  always_ff @(posedge clk) begin
+    if (!rst && start_access && !pwrite && is_counter && !busy_seen) begin
+      count_index <= word[2:0];
+      count_clear <= is_counter_rc;
+    end
+  end
+
   // counter snapshot request, raised only once the previous one has ended
   always_ff @(posedge clk) begin
     if (rst) begin
diff -ruN a/rtl/dab_sample_out.sv b/rtl/dab_sample_out.sv
--- a/rtl/dab_sample_out.sv
+++ b/rtl/dab_sample_out.sv
@@ -20,7 +20,8 @@
   output logic [31:0]  count_samples,
   output logic [31:0]  count_queries,
   output logic [31:0]  count_out_of_window,
-  output logic [31:0]  count_invalid
+  output logic [31:0]  count_invalid,
+  input  logic [3:0]   counter_clear
 );
 
   localparam int POINTER = $clog2(DEPTH);
@@ -109,11 +110,27 @@
       count_queries <= 32'd0;
       count_out_of_window <= 32'd0;
       count_invalid <= 32'd0;
-    end else if (sent) begin
-      count_samples <= count_samples + 32'd1;
-      count_queries <= count_queries + {31'd0, n_sgr_last};
-      count_out_of_window <= count_out_of_window + {31'd0, n_sgr_data[117]};
-      count_invalid <= count_invalid + {31'd0, n_sgr_data[116]};
+    end else begin
+      if (counter_clear[0]) begin
+        count_samples <= {31'd0, sent};
+      end else if (sent) begin
+        count_samples <= count_samples + 32'd1;
+      end
+      if (counter_clear[1]) begin
+        count_queries <= {31'd0, sent & n_sgr_last};
+      end else if (sent) begin
+        count_queries <= count_queries + {31'd0, n_sgr_last};
+      end
+      if (counter_clear[2]) begin
+        count_out_of_window <= {31'd0, sent & n_sgr_data[117]};
+      end else if (sent) begin
+        count_out_of_window <= count_out_of_window + {31'd0, n_sgr_data[117]};
+      end
+      if (counter_clear[3]) begin
+        count_invalid <= {31'd0, sent & n_sgr_data[116]};
+      end else if (sent) begin
+        count_invalid <= count_invalid + {31'd0, n_sgr_data[116]};
+      end
     end
   end
 
diff -ruN a/rtl/dab_value_load.sv b/rtl/dab_value_load.sv
--- a/rtl/dab_value_load.sv
+++ b/rtl/dab_value_load.sv
@@ -17,7 +17,8 @@
 
   output logic         loaded,
   output logic         load_busy,
-  output logic [31:0]  load_errors
+  output logic [31:0]  load_errors,
+  input  logic         counter_clear
 );
 
   // pin register
@@ -59,7 +60,9 @@
       load_errors <= 32'd0;
     end else begin
       beat_count <= beat_count_next;
-      if (reject) begin
+      if (counter_clear) begin
+        load_errors <= {31'd0, reject};
+      end else if (reject) begin
         load_errors <= load_errors + 32'd1;
       end
     end
diff -ruN a/rtl/dab_window_ctl.sv b/rtl/dab_window_ctl.sv
--- a/rtl/dab_window_ctl.sv
+++ b/rtl/dab_window_ctl.sv
@@ -36,7 +36,8 @@
   output logic [31:0] level_window_h,
   output logic [27:0] level_base,
 
-  output logic [31:0] count_windows
+  output logic [31:0] count_windows,
+  input  logic        counter_clear
 );
 
   // clear sweep, held from reset until 256 words are written
@@ -86,11 +87,15 @@
       if (window_swap) begin
         window_active <= 1'b1;
         active_buffer <= ~active_buffer;
-        count_windows <= count_windows + 32'd1;
       end else if (window_active && all_retired) begin
         window_active <= 1'b0;
         drain_start <= 1'b1;
       end
+      if (counter_clear) begin
+        count_windows <= {31'd0, window_swap};
+      end else if (window_swap) begin
+        count_windows <= count_windows + 32'd1;
+      end
       if (window_active && all_retired) begin
         retired <= 4'd0;
       end else begin
