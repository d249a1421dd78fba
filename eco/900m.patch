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
diff -ruN a/tb/dab_tb.sv b/tb/dab_tb.sv
--- a/tb/dab_tb.sv
+++ b/tb/dab_tb.sv
@@ -13,7 +13,7 @@
   localparam int INFO_DEPTH = 1024;
   localparam int SEGMENT_WORDS = 64;
   localparam logic [31:0] INFO_MAGIC = 32'hDAB0CA5E;
-  localparam logic [31:0] ID_VALUE = 32'h0DAB0002;
+  localparam logic [31:0] ID_VALUE = 32'h0DAB0003;
 
   localparam logic [11:0] ADDR_ID = 12'h000;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
@@ -451,6 +451,7 @@
   bit drain_burst_check = 1'b0;
   bit drain_burst_pending = 1'b0;
   bit drain_hold_last = 1'b0;
+  int drain_hold_beat = 1023;
   int drain_bursts = 0;
 
   always @(posedge core_clk) begin
@@ -498,9 +499,69 @@
     else if (s_drn_valid)
       drain_stalled++;
     drain_phase++;
-    // the last beat of a drain can be held until the bench lets it go
+    // the last beats of a drain can be held until the bench lets them go
     s_drn_ready <= ready_pattern(drain_mode, s_drn_ready, drain_percent, drain_phase)
-                   && !(drain_hold_last && (drain_next - drain_start) % 1024 == 1023);
+                   && !(drain_hold_last && (drain_next - drain_start) % 1024 >= drain_hold_beat);
+  end
+
+  // drain state seen at the ports, which STATUS.DRAINING must follow: idle, due from an accepted
+  // window end until a beat is offered, and running until the last beat is accepted. a window end
+  // can be taken while the previous drain's last beats wait, so it is due after them
+  typedef enum {DRAIN_IDLE, DRAIN_DUE, DRAIN_RUNNING} drain_state_t;
+  drain_state_t drain_state = DRAIN_IDLE;
+  int drains_due = 0;
+  int drain_changes = 0;
+  longint drain_change_edge = 0;
+  longint apb_edges = 0;
+  int drain_low_edges = 0;
+  int drain_high_edges = 8;
+  bit query_at_header = 1'b1;
+
+  always @(posedge apb_clk)
+    apb_edges++;
+
+  // the logic enters reset two to three edges after the pin falls, and after a one-edge reset in
+  // test mode two edges after the pin rises, so the first four edges on either side of the pin are
+  // taken as changes. beats in them are aborted with the rest
+  always @(posedge core_clk) begin
+    drain_state_t state;
+    bit reset_edge;
+    state = drain_state;
+    if (!core_rst_n) begin
+      reset_edge = drain_low_edges < 4;
+      drain_low_edges++;
+      drain_high_edges = 0;
+    end else begin
+      reset_edge = drain_high_edges < 4;
+      drain_low_edges = 0;
+      if (drain_high_edges < 8)
+        drain_high_edges++;
+    end
+    if (!core_rst_n || reset_edge) begin
+      state = DRAIN_IDLE;
+      drains_due = 0;
+      query_at_header = 1'b1;
+    end else begin
+      if (n_qry_valid === 1'b1 && n_qry_ready === 1'b1) begin
+        if (query_at_header && n_qry_last === 1'b1 && n_qry_data[127:124] == 4'h2)
+          drains_due++;
+        query_at_header = n_qry_last === 1'b1;
+      end
+      if (s_drn_valid === 1'b1 && state != DRAIN_RUNNING) begin
+        state = DRAIN_RUNNING;
+        if (drains_due > 0)
+          drains_due--;
+      end
+      if (s_drn_valid === 1'b1 && s_drn_ready === 1'b1 && s_drn_last === 1'b1)
+        state = DRAIN_IDLE;
+      if (state == DRAIN_IDLE && drains_due > 0)
+        state = DRAIN_DUE;
+    end
+    if (state != drain_state || reset_edge) begin
+      drain_changes++;
+      drain_change_edge = apb_edges;
+    end
+    drain_state = state;
   end
 
   // counter events seen at the ports: a run of edges with an event, and a running total
@@ -525,9 +586,20 @@
   // apb master, driven and sampled on the falling edge; processes that share it take turns
   bit apb_busy = 1'b0;
 
+  // a STATUS read is judged on DRAINING when the drain state held from four apb edges before the
+  // access began until it ended. that covers the core register's cycle and the synchronizer's two
+  // to three edges
+  int draining_judged [2];
+  bit draining_read = 1'b0;
+  int draining_rises = 0;
+  int draining_falls = 0;
+
   task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                             input logic [3:0] strobe, output logic [31:0] read_data, output bit error,
                             output int waits);
+    bit draining_known;
+    bit draining;
+    int changes;
     while (apb_busy)
       @(negedge apb_clk);
     apb_busy = 1'b1;
@@ -539,6 +611,9 @@
     apb_pwdata = write ? data : next_random();
     apb_pstrb = write ? strobe : 4'h0;
     apb_pprot = 3'(next_random() % 8);
+    draining_known = drain_state != DRAIN_DUE && apb_edges - drain_change_edge >= 4;
+    draining = drain_state == DRAIN_RUNNING;
+    changes = drain_changes;
     @(negedge apb_clk);
     apb_penable = 1'b1;
     waits = 0;
@@ -552,6 +627,16 @@
     end
     read_data = apb_prdata;
     error = apb_pslverr === 1'b1;
+    if (!write && address[11:2] == ADDR_STATUS[11:2] && !error) begin
+      if (draining_known && drain_changes == changes) begin
+        if (read_data[3] !== draining)
+          fail($sformatf("STATUS %h: DRAINING is %b, expected %b from the drain stream", read_data, read_data[3], draining));
+        draining_judged[draining]++;
+      end
+      draining_rises += int'(!draining_read && read_data[3] === 1'b1);
+      draining_falls += int'(draining_read && read_data[3] === 1'b0);
+      draining_read = read_data[3] === 1'b1;
+    end
     @(negedge apb_clk);
     apb_psel = 1'b0;
     apb_penable = 1'b0;
@@ -586,9 +671,12 @@
   task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input bit expect_error = 1'b0,
                              input logic [31:0] mask = 32'hFFFFFFFF, input bit quick = 1'b0);
     logic [31:0] data;
+    logic [31:0] compared;
+    // DRAINING is judged at every STATUS read
+    compared = address[11:2] == ADDR_STATUS[11:2] ? mask & ~32'h8 : mask;
     apb_read(address, data, expect_error, quick);
-    if (((data ^ expected) & mask) !== 32'h0)
-      fail($sformatf("read of %h: got %h expected %h (mask %h)", address, data, expected, mask));
+    if (((data ^ expected) & compared) !== 32'h0)
+      fail($sformatf("read of %h: got %h expected %h (mask %h)", address, data, expected, compared));
   endtask
 
   function automatic logic [31:0] geometry_mask(int word);
@@ -747,6 +835,61 @@
     wait_status(32'h2, 32'h0, 20000.0, "CORE_RESET at 0");
   endtask
 
+  // a drain beat offered and held there by s_drn_ready at 0
+  task automatic wait_held_beat(int beat);
+    realtime start;
+    start = $realtime;
+    while (!(drain_next == beat && s_drn_valid === 1'b1)) begin
+      @(negedge core_clk);
+      if ($realtime - start > 100000.0) begin
+        fail($sformatf("drain beat %0d never came", beat));
+        break;
+      end
+    end
+  endtask
+
+  task automatic check_held_drain(int drains, string when);
+    logic [31:0] status;
+    wait_core(48);
+
+    // writes leave DRAINING as it is
+    apb_write(ADDR_STATUS, 32'h0000_0008);
+    read_status(status);
+    if (status[3] !== 1'b1)
+      fail($sformatf("%s: STATUS %h with drain beats waiting, expected DRAINING", when, status));
+    counter_expect(7, drains, {when, ": DRAINS with drain beats waiting"});
+  endtask
+
+  // the last eight beats held back, then the last beat alone in the output register
+  task automatic hold_drain_tail(int last_beat, int drains, string when);
+    @(negedge core_clk);
+    drain_hold_beat = 1016;
+    drain_hold_last = 1'b1;
+    wait_held_beat(last_beat - 7);
+    check_held_drain(drains, {when, ", eight beats waiting"});
+    @(negedge core_clk);
+    drain_hold_beat = 1023;
+    wait_held_beat(last_beat);
+    check_held_drain(drains, when);
+  endtask
+
+  // once DRAINING reads 0, DRAINS must count the drain
+  task automatic release_held_beat(int drains, string when);
+    logic [31:0] status;
+    realtime start;
+    @(negedge core_clk);
+    drain_hold_last = 1'b0;
+    start = $realtime;
+    do begin
+      read_status(status);
+      if ($realtime - start > 2000.0) begin
+        fail($sformatf("%s: DRAINING still 1 after the last drain beat was accepted", when));
+        break;
+      end
+    end while (status[3] !== 1'b0);
+    counter_expect(7, drains, {when, ": DRAINS right after DRAINING fell"});
+  endtask
+
   // runs
   // the first load starts a fixed number of cycles after the reset release, so the figures do not
   // depend on how the APB clock falls against the core clock
@@ -807,9 +950,15 @@
 
   task automatic run_backpressure();
     int window;
+    bit polling;
+    int rises;
+    int falls;
     count_value_reads();
+    rises = draining_rises;
+    falls = draining_falls;
     point_inputs(0);
     point_outputs(0);
+    polling = 1'b1;
     fork
       commit_all(0);
       begin
@@ -842,11 +991,36 @@
           end
           $display("%0.1f ns window %0d: result ready mode %0d, drain ready mode %0d, load gaps %0d, query gaps %0d",
                    $realtime, window, result_mode, drain_mode, load_gap_mode, query_gap_mode);
-          while (drain_next < drain_start + 1024 * (window + 1) && $realtime < watchdog_us * 1000.0)
-            @(negedge core_clk);
+          if (window + 1 < info(0, 0)) begin
+            while (drain_next < drain_start + 1024 * (window + 1) && $realtime < watchdog_us * 1000.0)
+              @(negedge core_clk);
+          end else begin
+            hold_drain_tail(drain_start + 1024 * window + 1023, window, "last window under backpressure");
+            release_held_beat(window + 1, "last window under backpressure");
+          end
         end
+        polling = 1'b0;
+      end
+
+      // STATUS read every few apb cycles until the last drain has been seen to end. the pause lets
+      // the other processes take the apb master
+      begin
+        logic [31:0] status;
+        bit last_read;
+        read_status(status);
+        if (status[3] !== 1'b0)
+          fail($sformatf("STATUS %h before the first drain, expected DRAINING at 0", status));
+        do begin
+          last_read = !polling;
+          read_status(status);
+          repeat (2) @(negedge apb_clk);
+        end while (!last_read);
       end
     join
+    rises = draining_rises - rises;
+    falls = draining_falls - falls;
+    if (rises != info(0, 0) || falls != info(0, 0))
+      fail($sformatf("DRAINING rose %0d and fell %0d times in STATUS reads over %0d drains", rises, falls, info(0, 0)));
     wait_until_done(0, watchdog_us * 0.9);
     check_counters(0, "end of run");
     check_value_reads(0);
@@ -921,6 +1095,7 @@
     bit error;
     int waits;
     int geometry_before;
+    realtime start;
 
     // first segment: one window drains while the next is loaded in part
     point_outputs(0);
@@ -935,9 +1110,13 @@
     hold_loads(load_end);
     wait_core(3);
     geometry_before = info(0, 1) + 1;
+    read_status(status);
+    if (status[3] !== 1'b1)
+      fail($sformatf("STATUS %h in the middle of a drain, expected DRAINING", status));
 
     // reset with both input streams valid, and the neighbours restart from the next segment
     core_reset_assert();
+    start = $realtime;
     input_segment = 1;
     load_next = info(1, 2);
     load_end = info(1, 3);
@@ -947,6 +1126,23 @@
     query_hold = query_end;
     if (drain_next >= drain_start + 1024)
       fail("drain finished before the reset");
+
+    // DRAINING and CORE_RESET cross on their own synchronizers, so the read in which DRAINING falls
+    // may still show CORE_RESET at 0. the read three apb cycles later must show the reset
+    do begin
+      read_status(status);
+      if ($realtime - start > 2000.0) begin
+        fail($sformatf("STATUS %h: DRAINING still 1 after the core reset", status));
+        break;
+      end
+    end while (status[3] !== 1'b0);
+    $display("%0.1f ns DRAINING fell %0.1f ns after the core reset pin, with CORE_RESET at %b in that read",
+             $realtime, $realtime - start, status[1]);
+    repeat (3) @(negedge apb_clk);
+    read_status(status);
+    if (status[3] !== 1'b0 || status[1] !== 1'b1)
+      fail($sformatf("STATUS %h three apb cycles after DRAINING fell in a core reset, expected CORE_RESET and no DRAINING",
+                     status));
     wait_status(32'h2, 32'h2, 2000.0, "CORE_RESET at 1");
     read_status(status);
     if (status[2:0] !== 3'b110)
@@ -1105,6 +1301,19 @@
     join
     read_expect(geometry_address(4), 32'h0012_0034 & geometry_mask(4));
 
+    // the first drain held at its last beat over APB resets. DRAINING keeps following the core, and
+    // the access served in the first cycle after each reset already reads it
+    hold_drain_tail(drain_start + 1023, 0, "before the APB resets");
+    for (int k = 0; k < 4; k++) begin
+      apb_reset_pulse(60.0 + 20.0 * k);
+      repeat (k) @(negedge apb_clk);
+      read_status(status);
+      if (status !== 32'h8)
+        fail($sformatf("STATUS %h in the first access %0d edges after an APB reset over a held drain, expected DRAINING alone",
+                       status, k + 1));
+    end
+    release_held_beat(1, "after the APB resets");
+
     // the dropped geometry must not swap in
     while (!(drain_next >= drain_start + 1024 && load_next >= info(0, 29)))
       @(negedge core_clk);
@@ -1891,6 +2100,8 @@
   task automatic finish_bench();
     $display("%0.1f ns %s: %0d sample gradient beats and %0d drain beats checked, %0d errors", $realtime, test_name,
              result_next, drain_next, errors);
+    $display("%0.1f ns STATUS reads judged on DRAINING: %0d at 0, %0d at 1", $realtime, draining_judged[0],
+             draining_judged[1]);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
