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
diff -ruN a/tb/dab_tb.sv b/tb/dab_tb.sv
--- a/tb/dab_tb.sv
+++ b/tb/dab_tb.sv
@@ -13,12 +13,13 @@
   localparam int INFO_DEPTH = 1024;
   localparam int SEGMENT_WORDS = 64;
   localparam logic [31:0] INFO_MAGIC = 32'hDAB0CA5E;
-  localparam logic [31:0] ID_VALUE = 32'h0DAB0001;
+  localparam logic [31:0] ID_VALUE = 32'h0DAB0002;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_COMMIT = 12'h008;
   localparam logic [11:0] ADDR_COUNTER = 12'h100;
+  localparam logic [11:0] ADDR_COUNTER_RC = 12'h180;
 
   // quiet edges after a core reset release: four to five edges, then the 256-cycle sweep
   localparam int SWEEP_QUIET = 258;
@@ -26,6 +27,7 @@
   localparam int DRAIN_CYCLES_LIMIT = 1023 + 16;
 
   string test_name = "workload";
+  string data_name;
   int unsigned seed = 1;
   real period_ns = 1.1494;
   real watchdog_us = 400.0;
@@ -247,23 +249,36 @@
   int input_segment = 0;
   int load_blocked_until = -1;
 
+  // one-beat loads, each rejected, offered while no load of the test data is due
+  int junk_loads = 0;
+  int junk_loads_taken = 0;
+  bit load_junk = 1'b0;
+
   // a loaded shadow buffer waits for the swap, which needs the previous drain read out
   always @(posedge core_clk) begin
     bit taken;
     bit offer;
+    bit junk;
     taken = s_val_valid && s_val_ready;
     if (!core_rst_n)
       load_blocked_until = -1;
     else if (load_blocked_until >= 0 && drain_next < load_blocked_until && s_val_ready === 1'b1)
       fail($sformatf("s_val_ready high after load beat %0d completed a load, before the swap", load_next - 1));
-    if (taken && core_rst_n) begin
+    if (taken && core_rst_n && load_junk) begin
+      junk_loads_taken++;
+      if (junk_loads > 0)
+        junk_loads--;
+    end else if (taken && core_rst_n) begin
       for (int k = 1; k < 8; k++)
         if (load_next + 1 == info(input_segment, 28 + k))
           load_blocked_until = info(input_segment, 8) + 1024 * (k - 1) + 512;
       load_next++;
     end
     offer = 1'b0;
-    if (load_next < load_end && load_next < load_hold) begin
+    junk = 1'b0;
+    if (load_junk && s_val_valid && !taken)
+      junk = 1'b1;
+    else if (load_next < load_end && load_next < load_hold) begin
       if (s_val_valid && !taken)
         offer = 1'b1;
       else if (load_gap_mode == 1)
@@ -272,9 +287,14 @@
         offer = !chance(load_gap);
       else
         offer = 1'b1;
-    end
-    s_val_valid <= offer;
-    if (offer) begin
+    end else if (junk_loads > 0)
+      junk = 1'b1;
+    s_val_valid <= offer || junk;
+    load_junk <= junk;
+    if (junk) begin
+      s_val_data <= {4{32'h5A17_0B0E}};
+      s_val_last <= 1'b1;
+    end else if (offer) begin
       s_val_data <= load_mem[load_next][127:0];
       s_val_last <= load_mem[load_next][128];
     end else begin
@@ -295,15 +315,25 @@
   longint last_sample_cycle = -1000;
   bit sample_beat [0:QUERY_DEPTH-1];
 
+  // single header beats with an unknown opcode, each dropped as malformed
+  int junk_queries = 0;
+  int junk_queries_taken = 0;
+  bit query_junk = 1'b0;
+
   always @(posedge core_clk) begin
     bit taken;
     bit offer;
+    bit junk;
     taken = n_qry_valid && n_qry_ready;
     if (!core_rst_n)
       query_blocked_until = -1;
     else if (query_blocked_until >= 0 && drain_next < query_blocked_until && n_qry_ready === 1'b1)
       fail($sformatf("n_qry_ready high after the window end at query beat %0d, before the swap", query_next - 1));
-    if (taken && core_rst_n) begin
+    if (taken && core_rst_n && query_junk) begin
+      junk_queries_taken++;
+      if (junk_queries > 0)
+        junk_queries--;
+    end else if (taken && core_rst_n) begin
       if (first_query_cycle < 0)
         first_query_cycle = cycle;
       for (int k = 0; k < 8; k++)
@@ -314,7 +344,10 @@
       query_next++;
     end
     offer = 1'b0;
-    if (query_next < query_end && query_next < query_hold) begin
+    junk = 1'b0;
+    if (query_junk && n_qry_valid && !taken)
+      junk = 1'b1;
+    else if (query_next < query_end && query_next < query_hold) begin
       if (n_qry_valid && !taken)
         offer = 1'b1;
       else if (sample_spacing > 0 && sample_beat[query_next] && cycle + 1 - last_sample_cycle < longint'(sample_spacing))
@@ -325,9 +358,14 @@
         offer = !chance(query_gap);
       else
         offer = 1'b1;
-    end
-    n_qry_valid <= offer;
-    if (offer) begin
+    end else if (junk_queries > 0)
+      junk = 1'b1;
+    n_qry_valid <= offer || junk;
+    query_junk <= junk;
+    if (junk) begin
+      n_qry_data <= {4'hE, 108'h0, 16'hBAD0};
+      n_qry_last <= 1'b1;
+    end else if (offer) begin
       n_qry_data <= query_mem[query_next][127:0];
       n_qry_last <= query_mem[query_next][128];
     end else begin
@@ -412,6 +450,7 @@
   int drain_stalled = 0;
   bit drain_burst_check = 1'b0;
   bit drain_burst_pending = 1'b0;
+  bit drain_hold_last = 1'b0;
   int drain_bursts = 0;
 
   always @(posedge core_clk) begin
@@ -459,13 +498,39 @@
     else if (s_drn_valid)
       drain_stalled++;
     drain_phase++;
-    s_drn_ready <= ready_pattern(drain_mode, s_drn_ready, drain_percent, drain_phase);
+    // the last beat of a drain can be held until the bench lets it go
+    s_drn_ready <= ready_pattern(drain_mode, s_drn_ready, drain_percent, drain_phase)
+                   && !(drain_hold_last && (drain_next - drain_start) % 1024 == 1023);
+  end
+
+  // counter events seen at the ports: a run of edges with an event, and a running total
+  int event_streak [8];
+  longint event_total [8];
+
+  always @(posedge core_clk) begin
+    bit seen [8];
+    seen = '{default: 1'b0};
+    seen[0] = n_sgr_valid === 1'b1 && n_sgr_ready === 1'b1 && core_rst_n;
+    seen[5] = load_junk && s_val_valid && s_val_ready === 1'b1 && core_rst_n;
+    seen[6] = query_junk && n_qry_valid && n_qry_ready === 1'b1 && core_rst_n;
+    foreach (seen[i]) begin
+      if (!seen[i])
+        event_streak[i] = 0;
+      else if (event_streak[i] < 1000000)
+        event_streak[i]++;
+      event_total[i] += seen[i];
+    end
   end
 
-  // apb master, driven and sampled on the falling edge
+  // apb master, driven and sampled on the falling edge; processes that share it take turns
+  bit apb_busy = 1'b0;
+
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                             output int waits);
+    while (apb_busy)
+      @(negedge apb_clk);
+    apb_busy = 1'b1;
     @(negedge apb_clk);
     apb_psel = 1'b1;
     apb_penable = 1'b0;
@@ -492,6 +557,7 @@
     apb_penable = 1'b0;
     apb_pwrite = 1'b0;
     apb_pstrb = 4'h0;
+    apb_busy = 1'b0;
   endtask
 
   task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 1'b0,
@@ -953,6 +1019,7 @@
       segment = 3 + phase;
       point_outputs(segment);
       point_inputs(segment);
+      // the stall rule of the last window end refers to drain beats of the old pointers
       query_blocked_until = -1;
       commit(info(segment, 1));
       while (drain_next < drain_start + 300 + phase)
@@ -1068,11 +1135,573 @@
     expect_commits(1);
   endtask
 
+  // read-and-clear: the values taken from each counter, and how many accesses met its events
+  longint cleared_sum [8];
+  int clears [8];
+  int clears_with_event [8];
+  int clears_covered [8];
+
+  // the apb edge ending a covered access, in eighths of the core period
+  bit clear_phases [8];
+
+  // an access is covered when the ports showed an event of the counter on every core edge from
+  // CLEAR_MARGIN edges before the access began until it ended. the counter follows its port event
+  // after a fixed delay below the margin, so the cycle in which the core clears, wherever it falls
+  // inside the access, holds an event of its own
+  localparam int CLEAR_MARGIN = 16;
+
+  task automatic read_clear(input int index, output logic [31:0] data, output bit error, output int waits);
+    longint start;
+    longint total_before;
+    start = cycle;
+    total_before = event_total[index];
+    apb_access(1'b0, ADDR_COUNTER_RC + 12'(4 * index), 32'h0, 4'h0, data, error, waits);
+    if (error) begin
+      if (data !== 32'h0)
+        fail($sformatf("COUNTER_RC[%0d] ended with pslverr and data %h", index, data));
+      return;
+    end
+    if ($isunknown(data))
+      fail($sformatf("COUNTER_RC[%0d] read %h", index, data));
+    cleared_sum[index] += data;
+    clears[index]++;
+    if (event_total[index] != total_before)
+      clears_with_event[index]++;
+    if (event_streak[index] >= cycle - start + CLEAR_MARGIN) begin
+      clears_covered[index]++;
+      clear_phases[int'(8.0 * ($realtime / period_ns - $floor($realtime / period_ns))) % 8] = 1'b1;
+    end
+  endtask
+
+  task automatic clear_expect(int index, logic [31:0] expected, string when);
+    logic [31:0] data;
+    bit error;
+    int waits;
+    read_clear(index, data, error, waits);
+    if (error || data !== expected)
+      fail($sformatf("%s: COUNTER_RC[%0d] pslverr %b data %0d, expected %0d", when, index, error, data, expected));
+  endtask
+
+  task automatic counter_expect(int index, longint expected, string when);
+    logic [31:0] data;
+    apb_read(ADDR_COUNTER + 12'(4 * index), data);
+    if (data !== 32'(expected))
+      fail($sformatf("%s: COUNTER[%0d] is %0d, expected %0d", when, index, data, expected));
+  endtask
+
+  // the values cleared plus what the counter still holds make every event since the core reset
+  task automatic check_conservation(int index, longint events, string when);
+    logic [31:0] data;
+    apb_read(ADDR_COUNTER + 12'(4 * index), data);
+    if (cleared_sum[index] + longint'(data) != events)
+      fail($sformatf("%s: COUNTER_RC[%0d] gave %0d in %0d reads and COUNTER[%0d] holds %0d, but %0d events came",
+                     when, index, cleared_sum[index], clears[index], index, data, events));
+  endtask
+
+  task automatic forget_clears();
+    cleared_sum = '{default: 0};
+  endtask
+
+  // rejected loads and malformed headers on demand
+  task automatic start_junk(bit loads, bit queries);
+    @(negedge core_clk);
+    if (loads)
+      junk_loads = 1000000000;
+    if (queries)
+      junk_queries = 1000000000;
+  endtask
+
+  task automatic settle_junk();
+    realtime start;
+    start = $realtime;
+    while (junk_loads > 0 || junk_queries > 0 || load_junk || query_junk) begin
+      @(negedge core_clk);
+      if ($realtime - start > 20000.0) begin
+        fail($sformatf("%0d rejected loads and %0d malformed headers never taken", junk_loads, junk_queries));
+        break;
+      end
+    end
+    wait_core(64);
+  endtask
+
+  task automatic stop_junk();
+    @(negedge core_clk);
+    junk_loads = 0;
+    junk_queries = 0;
+    settle_junk();
+  endtask
+
+  task automatic send_junk_loads(int count);
+    @(negedge core_clk);
+    junk_loads = count;
+    settle_junk();
+  endtask
+
+  task automatic send_junk_queries(int count);
+    @(negedge core_clk);
+    junk_queries = count;
+    settle_junk();
+  endtask
+
+  task automatic wait_dense(int index);
+    realtime start;
+    start = $realtime;
+    while (event_streak[index] < CLEAR_MARGIN) begin
+      @(negedge core_clk);
+      if ($realtime - start > 5000.0) begin
+        fail($sformatf("no run of %0d edges with an event of counter %0d", CLEAR_MARGIN, index));
+        break;
+      end
+    end
+  endtask
+
+  task automatic wait_query_ready();
+    realtime start;
+    start = $realtime;
+    while (n_qry_ready !== 1'b1) begin
+      @(negedge core_clk);
+      if ($realtime - start > 50000.0) begin
+        fail("n_qry_ready never rose for the committed window");
+        break;
+      end
+    end
+  endtask
+
+  task automatic hold_queries(int limit);
+    @(negedge core_clk);
+    query_hold = limit;
+  endtask
+
+  task automatic report_clears(string when);
+    int phases;
+    phases = 0;
+    foreach (clear_phases[i])
+      phases += int'(clear_phases[i]);
+    foreach (event_streak[i])
+      if (i == 0 || i == 5 || i == 6)
+        $display("%0.1f ns %s: COUNTER_RC[%0d] read %0d times, %0d with an event during the access, %0d with one on every edge",
+                 $realtime, when, i, clears[i], clears_with_event[i], clears_covered[i]);
+    $display("%0.1f ns %s: accesses with an event on every edge ended in %0d of 8 core clock phases", $realtime, when, phases);
+  endtask
+
+  // samples, loads and drains under the backpressure patterns, with every counter read and cleared
+  // in turn, SAMPLES every other access. before the windows run, rejected loads and then malformed
+  // headers arrive on every core edge while their counters are read and cleared back to back, so
+  // that every such clear falls in a cycle with an event
+  task automatic run_read_clear();
+    logic [31:0] data;
+    logic [31:0] plain;
+    bit error;
+    int waits;
+    longint start;
+    bit traffic_done;
+    int order [14] = '{0, 1, 0, 2, 0, 3, 0, 4, 0, 5, 0, 6, 0, 7};
+
+    count_value_reads();
+    point_outputs(0);
+    point_inputs(0, info(0, 2));
+    query_hold = query_next;
+
+    // dense load errors, with a plain read behind every third read-and-clear
+    start_junk(1'b1, 1'b0);
+    wait_dense(5);
+    for (int k = 0; k < 36; k++) begin
+      start = cycle;
+      read_clear(5, data, error, waits);
+      if (error)
+        fail("COUNTER_RC[5] refused in traffic");
+      if (k % 3 == 2) begin
+        apb_read(ADDR_COUNTER + 12'h14, plain);
+        if (plain == 0 || plain > cycle - start)
+          fail($sformatf("COUNTER[5] read %0d right after a read-and-clear %0d cycles before", plain, cycle - start));
+      end
+    end
+    stop_junk();
+    check_conservation(5, junk_loads_taken, "rejected loads on every edge");
+
+    // back to back on a quiet counter
+    apb_read(ADDR_COUNTER + 12'h14, plain);
+    clear_expect(5, plain, "read-and-clear after a plain read");
+    clear_expect(5, 0, "second read-and-clear in a row");
+    counter_expect(5, 0, "plain read after two read-and-clears");
+    send_junk_loads(37);
+    counter_expect(5, 37, "plain read before a read-and-clear");
+    clear_expect(5, 37, "read-and-clear after a plain read");
+    counter_expect(5, 0, "plain read right after a read-and-clear");
+
+    // writes are refused and clear nothing
+    send_junk_loads(11);
+    for (int i = 0; i < 8; i++) begin
+      apb_write(ADDR_COUNTER_RC + 12'(4 * i), 32'h0, 1'b1);
+      apb_write(ADDR_COUNTER_RC + 12'(4 * i), 32'hFFFF_FFFF, 1'b1, 4'b0001);
+    end
+    for (int i = 0; i < 8; i++)
+      counter_expect(i, i == 5 ? 11 : 0, "after writes to COUNTER_RC");
+    check_conservation(5, junk_loads_taken, "after writes to COUNTER_RC");
+
+    // dense load and query errors together in the first window, each counter cleared in turn
+    hold_loads(info(0, 28));
+    wait_slot_free();
+    commit(info(0, 1));
+    wait_query_ready();
+    start_junk(1'b1, 1'b1);
+    wait_dense(5);
+    wait_dense(6);
+    for (int k = 0; k < 24; k++) begin
+      read_clear(5 + k % 2, data, error, waits);
+      if (error)
+        fail("COUNTER_RC refused in traffic");
+    end
+    stop_junk();
+    check_conservation(5, junk_loads_taken, "rejected loads beside malformed headers");
+    check_conservation(6, junk_queries_taken, "malformed headers beside rejected loads");
+    for (int i = 0; i < 8; i++)
+      if (i != 5 && i != 6)
+        counter_expect(i, i == 2 ? 1 : 0, "beside the cleared counters");
+
+    // the test data's windows, read and cleared all along
+    hold_loads(load_end);
+    hold_queries(query_end);
+    traffic_done = 1'b0;
+    fork
+      for (int window = 1; window < info(0, 0); window++) begin
+        wait_slot_free();
+        commit(info(0, 1) + window);
+      end
+      for (int window = 0; window < info(0, 0); window++) begin
+        @(negedge core_clk);
+        if (seed == 1 && window == 0) begin
+          result_mode = 1;
+          drain_mode = 1;
+          load_gap_mode = 1;
+          query_gap_mode = 1;
+        end else if (seed == 1 && window == 1) begin
+          result_mode = 3;
+          drain_mode = 3;
+          load_gap_mode = 2;
+          query_gap_mode = 2;
+          load_gap = 30;
+          query_gap = 30;
+        end else begin
+          result_mode = 1 + next_random() % 3;
+          drain_mode = 1 + next_random() % 3;
+          result_percent = 20 + next_random() % 70;
+          drain_percent = 20 + next_random() % 70;
+          load_gap_mode = next_random() % 3;
+          query_gap_mode = next_random() % 3;
+          load_gap = next_random() % 80;
+          query_gap = next_random() % 80;
+        end
+        $display("%0.1f ns window %0d: result ready mode %0d, drain ready mode %0d, load gaps %0d, query gaps %0d",
+                 $realtime, window, result_mode, drain_mode, load_gap_mode, query_gap_mode);
+        while (drain_next < drain_start + 1024 * (window + 1) && $realtime < watchdog_us * 1000.0)
+          @(negedge core_clk);
+      end
+      begin
+        // SAMPLES back to back while the first window's sample gradient beats flow, then every
+        // counter in turn
+        while (result_next < info(0, 20) && !traffic_done) begin
+          read_clear(0, data, error, waits);
+          if (error)
+            fail("COUNTER_RC[0] refused in traffic");
+        end
+        for (int k = 0; !traffic_done; k++) begin
+          read_clear(order[k % 14], data, error, waits);
+          if (error)
+            fail($sformatf("COUNTER_RC[%0d] refused in traffic", order[k % 14]));
+        end
+      end
+      begin
+        wait_until_done(0, watchdog_us * 0.9);
+        traffic_done = 1'b1;
+      end
+    join
+    for (int i = 0; i < 8; i++)
+      check_conservation(i, info(0, 10 + i) + (i == 5 ? junk_loads_taken : 0) + (i == 6 ? junk_queries_taken : 0),
+                         "end of run");
+    check_value_reads(0);
+    expect_commits(info(0, 0));
+    report_clears("read_clear");
+    if (clears_covered[5] < 24 || clears_covered[6] < 8 || clears_with_event[0] < 24)
+      fail($sformatf("too few read-and-clears met an event: %0d LOAD_ERRORS, %0d QUERY_ERRORS on every edge, %0d SAMPLES",
+                     clears_covered[5], clears_covered[6], clears_with_event[0]));
+  endtask
+
+  // one window of the test data, with malformed headers ahead of its queries and rejected loads
+  // after it, leaving every counter known
+  task automatic window_with_errors(input int segment, input int headers, input int loads, output longint counts [8]);
+    point_outputs(segment);
+    point_inputs(segment);
+    query_hold = query_next;
+    wait_slot_free();
+    commit(info(segment, 1));
+    wait_query_ready();
+    send_junk_queries(headers);
+    hold_queries(query_end);
+    wait_until_done(segment, 100.0);
+    send_junk_loads(loads);
+    for (int i = 0; i < 8; i++)
+      counts[i] = info(segment, 10 + i) + (i == 5 ? loads : 0) + (i == 6 ? headers : 0);
+  endtask
+
+  // a read-and-clear cut short by an APB reset, the master reset with the block
+  task automatic abandon_read_clear(input int index, input int edges, output bit completed, output logic [31:0] data);
+    completed = 1'b0;
+    data = 32'h0;
+    @(negedge apb_clk);
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = ADDR_COUNTER_RC + 12'(4 * index);
+    @(negedge apb_clk);
+    apb_penable = 1'b1;
+    for (int k = 0; k < edges; k++) begin
+      if (apb_pready === 1'b1) begin
+        completed = 1'b1;
+        data = apb_prdata;
+        if (apb_pslverr !== 1'b0)
+          fail($sformatf("COUNTER_RC[%0d] ended with pslverr before the APB reset", index));
+        break;
+      end
+      @(negedge apb_clk);
+    end
+    apb_rst_n = 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    #100.0;
+    @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+  endtask
+
+  task automatic run_clear_edges();
+    logic [31:0] data;
+    bit error;
+    bit completed;
+    int waits;
+    int plain_waits;
+    int errors_seen;
+    int lost;
+    longint counts [8];
+    longint base;
+    logic [31:0] remaining;
+    int order [8] = '{5, 0, 3, 6, 5, 1, 7, 5};
+
+    // a fresh start, with the ready patterns back at 1
+    @(negedge core_clk);
+    result_mode = 0;
+    drain_mode = 0;
+    load_gap_mode = 0;
+    query_gap_mode = 0;
+    core_reset_assert();
+    wait_status(32'h2, 32'h2, 2000.0, "CORE_RESET at 1");
+    core_reset_release();
+    wait_core_out_of_reset();
+    forget_clears();
+
+    // every counter holds a count: writes change nothing
+    window_with_errors(1, 20, 30, counts);
+    for (int i = 0; i < 8; i++) begin
+      apb_write(ADDR_COUNTER_RC + 12'(4 * i), 32'hFFFF_FFFF, 1'b1);
+      apb_write(ADDR_COUNTER_RC + 12'(4 * i), 32'h0, 1'b1);
+    end
+    for (int i = 0; i < 8; i++)
+      counter_expect(i, counts[i], "after writes to COUNTER_RC");
+
+    // each counter read and cleared twice in a row, then read plain
+    for (int i = 0; i < 8; i++) begin
+      clear_expect(i, 32'(counts[i]), "first read-and-clear");
+      clear_expect(i, 0, "second read-and-clear in a row");
+      for (int j = 0; j < 8; j++)
+        counter_expect(j, j <= i ? 0 : counts[j], "after a read-and-clear");
+    end
+    send_junk_loads(13);
+    counter_expect(5, 13, "events after the clear");
+    clear_expect(5, 13, "events after the clear");
+
+    // plain and read-and-clear reads wait alike, give or take the crossing's one-cycle jitter
+    for (int k = 0; k < 16; k++) begin
+      apb_access(1'b0, ADDR_COUNTER + 12'h14, 32'h0, 4'h0, data, error, plain_waits);
+      read_clear(5, data, error, waits);
+      if (waits > plain_waits + 1 || plain_waits > waits + 1)
+        fail($sformatf("COUNTER[5] waited %0d cycles and COUNTER_RC[5] %0d", plain_waits, waits));
+    end
+
+    // during a core reset: an error at once with data 0, and the counter cleared by the reset
+    send_junk_loads(20);
+    core_reset_assert();
+    wait_status(32'h2, 32'h2, 2000.0, "CORE_RESET at 1");
+    for (int i = 0; i < 8; i++) begin
+      apb_access(1'b0, ADDR_COUNTER_RC + 12'(4 * i), 32'h0, 4'h0, data, error, waits);
+      if (!error || data !== 32'h0 || waits != 0)
+        fail($sformatf("COUNTER_RC[%0d] in core reset: pslverr %b data %h after %0d waits, expected an error at once",
+                       i, error, data, waits));
+      apb_write(ADDR_COUNTER_RC + 12'(4 * i), 32'h1, 1'b1);
+    end
+    core_reset_release();
+    wait_core_out_of_reset();
+    forget_clears();
+    check_counters_zero("after a read-and-clear in core reset");
+
+    // in flight as the core reset pin falls, at a range of delays
+    for (int delay = 0; delay < 6; delay++) begin
+      send_junk_loads(20 + delay);
+      fork
+        begin
+          apb_access(1'b0, ADDR_COUNTER_RC + 12'h14, 32'h0, 4'h0, data, error, waits);
+          if (error ? data !== 32'h0 : data !== 32'(20 + delay))
+            fail($sformatf("COUNTER_RC[5] across a core reset %0d ns in: pslverr %b data %0d, count %0d",
+                           7 * delay, error, data, 20 + delay));
+        end
+        begin
+          #(7.0 * delay + 2.0);
+          core_reset_assert();
+        end
+      join
+      wait_status(32'h2, 32'h2, 2000.0, "CORE_RESET at 1");
+      core_reset_release();
+      wait_core_out_of_reset();
+      check_counters_zero("after a read-and-clear across a core reset");
+    end
+
+    // back to back across the end of a core reset and its sweep, with rejected loads waiting for
+    // s_val_ready, so that events start in the first cycle that the core accepts a beat
+    errors_seen = 0;
+    for (int trial = 0; trial < 4; trial++) begin
+      core_reset_assert();
+      wait_status(32'h2, 32'h2, 2000.0, "CORE_RESET at 1");
+      start_junk(1'b1, 1'b0);
+      base = junk_loads_taken;
+      forget_clears();
+      core_reset_release();
+      #(2.9 * trial + 1.0);
+      while (junk_loads_taken - base < 300) begin
+        read_clear(5, data, error, waits);
+        errors_seen += int'(error);
+      end
+      stop_junk();
+      check_conservation(5, junk_loads_taken - base, "read-and-clears across the end of a core reset");
+    end
+    $display("%0.1f ns %0d read-and-clears ended with pslverr around the ends of the core resets", $realtime, errors_seen);
+
+    // an APB reset in the middle of a read-and-clear, at a range of edges into the access
+    for (int i = 0; i < 8; i++) begin
+      read_clear(i, data, error, waits);
+      counter_expect(i, 0, "cleared before the APB resets");
+    end
+    window_with_errors(2, 9, 17, counts);
+    lost = 0;
+    for (int k = 0; k < 8; k++) begin
+      abandon_read_clear(order[k], k, completed, data);
+      repeat (8) @(negedge apb_clk);
+      for (int i = 0; i < 8; i++)
+        if (i != order[k])
+          counter_expect(i, counts[i], $sformatf("beside COUNTER_RC[%0d] cut by an APB reset", order[k]));
+      apb_read(ADDR_COUNTER + 12'(4 * order[k]), remaining);
+      if (completed ? data !== 32'(counts[order[k]]) || remaining !== 32'h0 :
+                      remaining !== 32'(counts[order[k]]) && remaining !== 32'h0)
+        fail($sformatf("COUNTER_RC[%0d] cut by an APB reset %0d edges in: %s %0d, COUNTER reads %0d, count was %0d",
+                       order[k], k, completed ? "completed with" : "abandoned", data, remaining, counts[order[k]]));
+      if (!completed && remaining == 0 && counts[order[k]] != 0)
+        lost++;
+      $display("%0.1f ns COUNTER_RC[%0d] with an APB reset %0d edges into the access: %s, COUNTER reads %0d of %0d",
+               $realtime, order[k], k, completed ? "completed" : "abandoned", remaining, counts[order[k]]);
+      counts[order[k]] = remaining;
+      send_junk_loads(3);
+      counts[5] += 3;
+      counter_expect(5, counts[5], "events after an APB reset");
+    end
+    $display("%0.1f ns %0d counts lost to read-and-clears cut by an APB reset", $realtime, lost);
+
+    // the first access after an APB reset, started at a range of edges after the pin rises
+    for (int k = 0; k < 7; k++) begin
+      send_junk_loads(2 + k);
+      counts[5] += 2 + k;
+      apb_reset_pulse(100.0);
+      repeat (k) @(negedge apb_clk);
+      clear_expect(5, 32'(counts[5]), $sformatf("first access %0d edges after an APB reset", k + 1));
+      counts[5] = 0;
+      for (int i = 0; i < 8; i++)
+        counter_expect(i, counts[i], "after the first access after an APB reset");
+    end
+  endtask
+
+  // a drain's last beat released at a range of core edges after the APB edge that raises the
+  // request of a read-and-clear of COUNTER_RC[7]. the core clears a few edges later, so one release
+  // falls in the clearing cycle, where the drain must count 1 in the new count
+  task automatic run_drain_clear();
+    logic [31:0] data;
+    logic [31:0] remaining;
+    bit error;
+    int waits;
+    int segment;
+    int early;
+    int late;
+    int request_edge;
+    int offset;
+    realtime start;
+
+    read_clear(7, data, error, waits);
+    counter_expect(7, 0, "before the drains around a read-and-clear");
+    early = 0;
+    late = 0;
+    // the releases run from three core edges before the APB edge that raises the request to three
+    // after it, counted from the access's first edge, one APB cycle earlier, so that the range holds
+    // the clearing cycle at every core period: the release reaches the counter in about as many
+    // edges as the request takes to reach the core
+    request_edge = $rtoi(2.0 * apb_half_ns / period_ns + 0.5);
+    for (int step = 0; step < 7; step++) begin
+      offset = request_edge - 3 + step;
+      segment = 3 + step % 4;
+      drain_hold_last = 1'b1;
+      point_outputs(segment);
+      point_inputs(segment);
+      query_blocked_until = -1;
+      wait_slot_free();
+      commit(info(segment, 1));
+
+      start = $realtime;
+      while (!(drain_next - drain_start == 1023 && s_drn_valid === 1'b1)) begin
+        @(negedge core_clk);
+        if ($realtime - start > 50000.0) begin
+          fail($sformatf("the last beat of the drain of segment %0d never came", segment));
+          break;
+        end
+      end
+      wait_core(8);
+
+      fork
+        read_clear(7, data, error, waits);
+        begin
+          @(posedge apb_clk iff (apb_psel && !apb_penable));
+          repeat (offset) @(posedge core_clk);
+          @(negedge core_clk);
+          drain_hold_last = 1'b0;
+        end
+      join
+      wait_until_done(segment, 100.0);
+
+      apb_read(ADDR_COUNTER + 12'h1C, remaining);
+      if (error || longint'(data) + longint'(remaining) != 1)
+        fail($sformatf("drain released %0d core edges into a read-and-clear: COUNTER_RC[7] pslverr %b data %0d, then COUNTER[7] %0d, expected 1 in all",
+                       offset, error, data, remaining));
+      if (remaining == 0)
+        early++;
+      else
+        late++;
+      $display("%0.1f ns drain released %0d core edges into a read-and-clear: %0d in the value read, %0d after",
+               $realtime, offset, data, remaining);
+      clear_expect(7, remaining, "after a drain around a read-and-clear");
+    end
+    if (early == 0 || late == 0)
+      fail($sformatf("drain releases around a read-and-clear: %0d before the clear and %0d after, expected some of each",
+                     early, late));
+  endtask
+
   task automatic run_registers();
     logic [31:0] status;
     logic [31:0] data;
     logic [31:0] previous;
-    logic [11:0] unmapped [10];
+    logic [11:0] unmapped [12];
     int base;
 
     wait_core_out_of_reset();
@@ -1087,12 +1716,19 @@
     read_expect(ADDR_COUNTER + 12'hC, 32'h0);
 
     // unlisted addresses
-    unmapped = '{12'h00C, 12'h01C, 12'h02C, 12'h03C, 12'h04C, 12'h050, 12'h0FC, 12'h120, 12'h800, 12'hFFC};
+    unmapped = '{12'h00C, 12'h01C, 12'h02C, 12'h03C, 12'h04C, 12'h050, 12'h0FC, 12'h120, 12'h1A0, 12'h1FC, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       read_expect(unmapped[i], 32'h0, 1'b1);
       apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
     end
 
+    // read-and-clear counters answer, and refuse writes
+    for (int i = 0; i < 8; i++) begin
+      read_expect(ADDR_COUNTER_RC + 12'(4 * i) + 12'(i % 4), 32'h0);
+      apb_write(ADDR_COUNTER_RC + 12'(4 * i), 32'hFFFF_FFFF, 1'b1);
+      read_expect(ADDR_COUNTER + 12'(4 * i), 32'h0);
+    end
+
     // field masks, strobes and access time
     for (int word = 0; word < 12; word++) begin
       apb_write(geometry_address(word), 32'hFFFF_FFFF, 1'b0, 4'hF, 1'b1);
@@ -1191,20 +1827,25 @@
     random_state = 32'h2545F491 ^ (seed * 32'h9E3779B9);
     if (random_state == 0)
       random_state = 1;
-    $readmemh({"tests/cases/", test_name, "_load.hex"}, load_mem);
-    $readmemh({"tests/cases/", test_name, "_qry.hex"}, query_mem);
-    $readmemh({"tests/cases/", test_name, "_sgr.hex"}, result_mem);
-    $readmemh({"tests/cases/", test_name, "_drn.hex"}, drain_mem);
-    $readmemh({"tests/cases/", test_name, "_geo.hex"}, geometry_mem);
-    $readmemh({"tests/cases/", test_name, "_info.hex"}, info_mem);
+    // the read-and-clear run drives the traffic of the core reset run
+    if (test_name == "read_clear")
+      data_name = "reset_core";
+    else
+      data_name = test_name;
+    $readmemh({"tests/cases/", data_name, "_load.hex"}, load_mem);
+    $readmemh({"tests/cases/", data_name, "_qry.hex"}, query_mem);
+    $readmemh({"tests/cases/", data_name, "_sgr.hex"}, result_mem);
+    $readmemh({"tests/cases/", data_name, "_drn.hex"}, drain_mem);
+    $readmemh({"tests/cases/", data_name, "_geo.hex"}, geometry_mem);
+    $readmemh({"tests/cases/", data_name, "_info.hex"}, info_mem);
     if (info_mem[0] !== INFO_MAGIC) begin
-      $display("BENCH FAIL: no test data for %s in tests/cases", test_name);
+      $display("BENCH FAIL: no test data for %s in tests/cases", data_name);
       $fatal(1, "missing test data");
     end
     mark_sample_beats();
     if (test_name == "workload" || test_name == "single")
       watchdog_us = 120.0;
-    else if (test_name == "backpressure")
+    else if (test_name == "backpressure" || test_name == "read_clear")
       watchdog_us = 240.0;
     $display("run %s seed %0d, core clock %0.4f ns", test_name, seed, period_ns);
 
@@ -1229,6 +1870,11 @@
       "reset_core": run_reset_core();
       "reset_apb": run_reset_apb();
       "registers": run_registers();
+      "read_clear": begin
+        run_read_clear();
+        run_clear_edges();
+        run_drain_clear();
+      end
       default: fail("unknown test");
     endcase
     finish_bench();
