diff -ruN a/rtl/dab_engine.sv b/rtl/dab_engine.sv
--- a/rtl/dab_engine.sv
+++ b/rtl/dab_engine.sv
@@ -62,19 +62,22 @@
   // resets
   logic core_rst;
   logic apb_rst;
+  logic apb_rst_next;
 
   dab_reset_sync u_core_reset (
     .clk(core_clk),
     .rst_n_pin(core_rst_n),
     .test_mode(test_mode),
-    .rst(core_rst)
+    .rst(core_rst),
+    .rst_next()
   );
 
   dab_reset_sync u_apb_reset (
     .clk(apb_clk),
     .rst_n_pin(apb_rst_n),
     .test_mode(test_mode),
-    .rst(apb_rst)
+    .rst(apb_rst),
+    .rst_next(apb_rst_next)
   );
 
   // window control
@@ -587,6 +590,7 @@
   dab_regs u_regs (
     .clk(apb_clk),
     .rst(apb_rst),
+    .rst_next(apb_rst_next),
     .psel(apb_psel),
     .penable(apb_penable),
     .pwrite(apb_pwrite),
diff -ruN a/rtl/dab_regs.sv b/rtl/dab_regs.sv
--- a/rtl/dab_regs.sv
+++ b/rtl/dab_regs.sv
@@ -1,6 +1,7 @@
 module dab_regs (
   input  logic        clk,
   input  logic        rst,
+  input  logic        rst_next,
 
   input  logic        psel,
   input  logic        penable,
@@ -167,9 +168,11 @@
   logic recommit_clear;
 
   // An access whose setup phase fell in reset starts in its access phase
-  // instead, so that it ends rather than hangs.
+  // instead, so that it ends rather than hangs. No access starts on the edge
+  // at which the domain enters reset: its transfer cannot complete, since
+  // apb_pready is held low from that edge, so it must have no effect.
   assign complete = psel & penable & pready_reg;
-  assign start_access = psel & ~pready_reg & ~waiting;
+  assign start_access = psel & ~pready_reg & ~waiting & ~rst_next;
   assign write_access = start_access & pwrite & ~error;
   assign commit_accept = write_access & is_commit & pstrb[0] & pwdata[0];
   assign recommit_clear = write_access & is_status & pstrb[0] & pwdata[2];
diff -ruN a/rtl/dab_reset_sync.sv b/rtl/dab_reset_sync.sv
--- a/rtl/dab_reset_sync.sv
+++ b/rtl/dab_reset_sync.sv
@@ -2,7 +2,8 @@
   input  logic clk,
   input  logic rst_n_pin,
   input  logic test_mode,
-  output logic rst
+  output logic rst,
+  output logic rst_next
 );
 
   logic clear;
@@ -33,4 +34,8 @@
     rst <= hold;
   end
 
+  // the reset that the next edge applies, for logic that must not begin an
+  // action on the edge at which its domain enters reset
+  assign rst_next = hold;
+
 endmodule
diff -ruN a/tb/dab_tb.sv b/tb/dab_tb.sv
--- a/tb/dab_tb.sv
+++ b/tb/dab_tb.sv
@@ -1344,6 +1344,240 @@
     expect_commits(1);
   endtask
 
+  // a COMMIT with the APB reset pin falling 1 ps before edge E0. with early set the setup phase is
+  // sampled at E0 and the transfer completes at E1; otherwise it is sampled at E1, the edge at which
+  // the domain enters reset, and the master drops the transfer after one access cycle with
+  // apb_pready at 0. the bench's access task waits for apb_pready, so the signals are driven here
+  task automatic commit_across_reset(input bit early, output bit ready_seen);
+    while (apb_busy)
+      @(negedge apb_clk);
+    apb_busy = 1'b1;
+    ready_seen = 1'b0;
+
+    // setup phase before E0 or E1
+    @(negedge apb_clk);
+    if (early)
+      drive_commit_setup();
+    #(apb_half_ns - 0.001);
+    apb_rst_n = 1'b0;
+    @(negedge apb_clk);
+    if (early) begin
+      apb_penable = 1'b1;
+      ready_seen = apb_pready === 1'b1;
+      if (ready_seen && apb_pslverr !== 1'b0)
+        fail("completed COMMIT ended with pslverr");
+    end else begin
+      drive_commit_setup();
+    end
+
+    // access phase, then the transfer ends or is dropped
+    @(negedge apb_clk);
+    if (!early) begin
+      apb_penable = 1'b1;
+      ready_seen = apb_pready === 1'b1;
+      @(negedge apb_clk);
+      ready_seen |= apb_pready === 1'b1;
+    end
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_pstrb = 4'h0;
+    if (early)
+      @(negedge apb_clk);
+    apb_rst_n = 1'b1;
+    apb_busy = 1'b0;
+  endtask
+
+  task automatic drive_commit_setup();
+    apb_psel = 1'b1;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b1;
+    apb_paddr = ADDR_COMMIT;
+    apb_pwdata = 32'h1;
+    apb_pstrb = 4'hF;
+    apb_pprot = 3'h0;
+  endtask
+
+  // the first window's load in the shadow buffer, with its queries held back
+  task automatic load_first_window();
+    point_outputs(0);
+    point_inputs(0, info(0, 28));
+    query_hold = query_next;
+    while (load_next < load_hold)
+      @(negedge core_clk);
+  endtask
+
+  // a COMMIT across an APB reset, with everything else ready for the swap: refused when its setup
+  // phase meets the edge at which the domain enters reset, taken when it completes one edge earlier.
+  // the windows of the test data then run to the end
+  task automatic run_commit_reset();
+    logic [31:0] status;
+    logic [31:0] windows;
+    bit ready_seen;
+    bit swapped;
+    bit watching;
+    int base;
+    int commits_taken;
+
+    base = info(0, 1);
+    count_value_reads();
+    load_first_window();
+    write_geometry(base);
+    read_status(status);
+    if (status[0] !== 1'b0 || n_qry_ready !== 1'b0)
+      fail($sformatf("STATUS %h and n_qry_ready %b before the first COMMIT, expected an empty slot and no window",
+                     status, n_qry_ready));
+
+    // refused
+    $display("%0.1f ns COMMIT with its setup phase on the edge at which the APB domain enters reset", $realtime);
+    swapped = 1'b0;
+    watching = 1'b1;
+    fork
+      while (watching) begin
+        @(negedge core_clk);
+        swapped |= n_qry_ready === 1'b1;
+      end
+      begin
+        commit_across_reset(1'b0, ready_seen);
+        read_status(status);
+        wait_core(200);
+        apb_read(ADDR_COUNTER + 12'h8, windows);
+        watching = 1'b0;
+      end
+    join
+    if (ready_seen)
+      fail("refused COMMIT saw apb_pready at 1 in its access phase");
+    if (swapped)
+      fail("refused COMMIT swapped a window in: n_qry_ready rose");
+    if (windows !== 32'd0)
+      fail($sformatf("refused COMMIT swapped a window in: WINDOWS is %0d, expected 0", windows));
+    if (status[2:0] !== 3'b000 || status[31:16] !== 16'd0)
+      fail($sformatf("refused COMMIT left STATUS %h after the APB reset, expected the slot empty and no commits",
+                     status));
+
+    // a window taken anyway is thrown away with a core reset
+    if (swapped || windows !== 32'd0) begin
+      core_reset_assert();
+      wait_status(32'h2, 32'h2, 2000.0, "CORE_RESET at 1");
+      core_reset_release();
+      wait_core_out_of_reset();
+      load_first_window();
+    end
+
+    // committed again, the window runs while the next one loads
+    commit(base);
+    wait_query_ready();
+    wait_slot_free();
+    expect_commits(1);
+    hold_queries(info(0, 36));
+    hold_loads(info(0, 29));
+    while (!(drain_next >= drain_start + 1024 && load_next >= info(0, 29)))
+      @(negedge core_clk);
+    write_geometry(base + 1);
+    read_status(status);
+    if (status[0] !== 1'b0 || n_qry_ready !== 1'b0)
+      fail($sformatf("STATUS %h and n_qry_ready %b before the second COMMIT, expected an empty slot and no window",
+                     status, n_qry_ready));
+
+    // completed
+    $display("%0.1f ns COMMIT completing one edge before the APB domain enters reset", $realtime);
+    swapped = 1'b0;
+    watching = 1'b1;
+    fork
+      while (watching) begin
+        @(negedge core_clk);
+        swapped |= n_qry_ready === 1'b1;
+      end
+      begin
+        commit_across_reset(1'b1, ready_seen);
+        wait_core(200);
+        read_status(status);
+        apb_read(ADDR_COUNTER + 12'h8, windows);
+        watching = 1'b0;
+      end
+    join
+    commits_taken = 0;
+    if (!ready_seen)
+      fail("completed COMMIT did not see apb_pready at 1 in its access phase");
+    if (!swapped)
+      fail("completed COMMIT swapped no window in: n_qry_ready stayed 0");
+    if (windows !== 32'd2)
+      fail($sformatf("completed COMMIT: WINDOWS is %0d, expected 2", windows));
+    if (status[2:0] !== 3'b000)
+      fail($sformatf("completed COMMIT left STATUS %h after the APB reset, expected the slot empty", status));
+    if (!swapped) begin
+      commit(base + 1);
+      commits_taken++;
+    end
+
+    // the remaining windows
+    hold_queries(query_end);
+    hold_loads(load_end);
+    for (int window = 2; window < info(0, 0); window++) begin
+      wait_slot_free();
+      commit(base + window);
+      commits_taken++;
+    end
+    wait_until_done(0, watchdog_us * 0.9);
+    check_counters(0, "end of run");
+    check_value_reads(0);
+    expect_commits(commits_taken);
+  endtask
+
+  // both resets as at the start of a run, with the streams and the apb master back at rest. the
+  // resets fall on a core edge just after an apb falling edge, so that neither pin moves on a rising
+  // apb edge
+  task automatic restart_run();
+    @(negedge apb_clk);
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    apb_rst_n = 1'b0;
+
+    // stream positions and traffic patterns
+    input_segment = 0;
+    load_next = 0;
+    load_end = 0;
+    load_hold = 0;
+    query_next = 0;
+    query_end = 0;
+    query_hold = 0;
+    result_next = 0;
+    result_end = 0;
+    drain_next = 0;
+    drain_end = 0;
+    drain_start = 0;
+    load_gap_mode = 0;
+    query_gap_mode = 0;
+    result_mode = 0;
+    drain_mode = 0;
+    sample_spacing = 0;
+    junk_loads = 0;
+    junk_queries = 0;
+    drain_hold_last = 1'b0;
+    drain_hold_beat = 1023;
+
+    // apb master
+    apb_busy = 1'b0;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = '0;
+    apb_pwdata = '0;
+    apb_pstrb = '0;
+    apb_pprot = '0;
+    apb_half_ns = 5.0;
+
+    // release
+    #60;
+    apb_rst_n = 1'b1;
+    @(negedge core_clk);
+    core_rst_n = 1'b1;
+    release_cycle = cycle;
+    #440;
+    wait_core_out_of_reset();
+    count_value_reads();
+  endtask
+
   // read-and-clear: the values taken from each counter, and how many accesses met its events
   longint cleared_sum [8];
   int clears [8];
@@ -2075,7 +2309,11 @@
       "edge", "protocol": run_stream();
       "pacing": run_pacing();
       "backpressure": run_backpressure();
-      "commits": run_commits();
+      "commits": begin
+        run_commits();
+        restart_run();
+        run_commit_reset();
+      end
       "reset_core": run_reset_core();
       "reset_apb": run_reset_apb();
       "registers": run_registers();
