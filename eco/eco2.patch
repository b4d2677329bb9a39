--- a/rtl/bsc_ctrl_axi.sv
+++ b/rtl/bsc_ctrl_axi.sv
@@ -80,6 +80,18 @@
   assign in_window   = (access_addr[15:12] == 4'd1) || (access_addr[15:13] == 3'd1) || in_estimate;
   assign high_half   = access_addr[2];
 
+  // READ AND WRITE ORDER
+  // A write and a read that wait together are taken in turn, the write first
+  // after the control reset. The flag follows the readys, one cycle after the take.
+  logic last_write;
+  logic write_wins;
+  assign write_wins = awvalid && wvalid && !(arvalid && last_write);
+  always_ff @(posedge clk) begin
+    if (rst) last_write <= 1'b0;
+    else if (awready) last_write <= 1'b1;
+    else if (arready) last_write <= 1'b0;
+  end
+
   // WINDOW STAGE AND KEPT HALF
   // Cleared only by the control reset, so a core reset between the halves of
   // a word leaves them intact.
@@ -115,7 +127,7 @@
       case (state)
         S_IDLE: begin
           if (core_ready && !core_busy && !core_ack) begin
-            if (awvalid && wvalid) begin
+            if (write_wins) begin
               awready <= 1'b1;
               wready  <= 1'b1;
               state   <= S_WRITE;
--- a/rtl/bsc_regs.sv
+++ b/rtl/bsc_regs.sv
@@ -70,7 +70,7 @@
   input  logic [63:0]          est_win_rdata
 );
 
-  localparam logic [31:0] ID_VALUE      = {16'hB5C0, 8'h02, 8'(ENGINES)};
+  localparam logic [31:0] ID_VALUE      = {16'hB5C0, 8'h03, 8'(ENGINES)};
   localparam logic [31:0] SPACING_RESET = 32'(64000 / ENGINES);
 
   typedef enum logic [1:0] {
--- a/tb/bsc_tb.sv
+++ b/tb/bsc_tb.sv
@@ -175,6 +175,8 @@
   longint      axi_offer_cyc, axi_acc_cyc, axi_resp_cyc;
   int          r_hs_count;
   logic [7:0]  engines;
+  logic [31:0] hyst_m;               // HYST as the writes taken so far leave it
+  int          hyst_writes;
 
   // interrupt models
   logic        ctrl_rst_axi_m;       // the slave's registered reset
@@ -1664,7 +1666,7 @@
 
     // reset values
     rd_ok(A_ID, id);
-    if (id[31:8] !== 24'hB5C002 || !(id[7:0] inside {8'd1, 8'd2, 8'd4}))
+    if (id[31:8] !== 24'hB5C003 || !(id[7:0] inside {8'd1, 8'd2, 8'd4}))
       fail($sformatf("ID %h", id));
     rd_check(A_ID + 16'd3, id, OKAY);
     rd_check(A_STATUS, 32'h1, OKAY, 32'h1FF);
@@ -1848,7 +1850,7 @@
     axi_release();
     rd_check(W_TWIDDLE + 16'd60, 32'h0, SLVERR);
 
-    // write ahead of read, and both halves of a write needed
+    // reads and writes taken in turn, and both halves of a write needed
     axi_order_checks();
 
     // queue full
@@ -2218,11 +2220,9 @@
     irq_quiet = 1'b1;
   endtask
 
-  // Drive both channels by hand: a lone AW or W is never taken, and a waiting write goes before a read.
+  // Drive both channels by hand: a lone AW or W is never taken, and a write and a read that
+  // wait together are taken in turn.
   task automatic axi_order_checks();
-    logic [31:0] data;
-    bit got_b, got_r;
-    longint aw_edge, ar_edge;
     axi_acquire();
     for (int order = 0; order < 2; order++) begin
       ctrl_wait();
@@ -2246,28 +2246,214 @@
       do ctrl_wait(); while (!b_hs);
       if (b_resp !== OKAY) fail("split-offer write answered SLVERR");
     end
+    axi_release();
+    hyst_m = 32'h71;                   // the second split-offer write
+    order_check("windows, after a write", 1, 1, "RW");
+    order_lone(1'b0);
+    order_check("windows, after a read", 1, 1, "WR");
+  endtask
+
+  // CONTROL PORT ORDER
+  localparam int ORDER_STALL = 1000;   // control cycles without a handshake before a run is given up
+  localparam int BURST_WRITES = 8;
+
+  function automatic logic [31:0] next_hyst();
+    hyst_writes++;
+    return 32'h40 + 32'(hyst_writes % 64);
+  endfunction
+
+  task automatic order_lone(bit is_write);
+    if (is_write) begin
+      hyst_m = next_hyst();
+      wr_check(A_HYST, hyst_m, OKAY);
+    end else begin
+      rd_check(A_HYST, hyst_m, OKAY);
+    end
+  endtask
+
+  // WRITES writes and READS reads of HYST. Each channel offers its next access in the cycle after
+  // the response to its last one, so the slave meets both whenever both have accesses left. The
+  // read channel starts READ_DELAY control cycles after the write channel, and the first write's
+  // data follows its address by DATA_DELAY. TAKES gives the order of the handshakes (W or R), and
+  // BEHIND counts the writes taken while the first read waited. Every read must return what the
+  // writes taken before it left in HYST.
+  task automatic order_run(string what, int writes, int reads, int read_delay, int data_delay,
+                           output string takes, output int behind);
+    logic [31:0] expect_data;
+    int  writes_left, reads_left, delay, data_wait, stall;
+    bit  write_busy, read_busy, first_waiting;
+    takes = "";
+    behind = 0;
+    writes_left = writes;
+    reads_left = reads;
+    delay = read_delay;
+    data_wait = data_delay;
+    stall = 0;
+    write_busy = 1'b0;
+    read_busy = 1'b0;
+    first_waiting = 1'b0;
+    expect_data = hyst_m;
+
+    axi_acquire();
+    ctrl_bready = 1'b1;
+    ctrl_rready = 1'b1;
     ctrl_wait();
-    ctrl_awaddr = A_HYST;
-    ctrl_wdata = 32'h7E;
-    ctrl_wstrb = 4'hF;
-    ctrl_awvalid = 1'b1;
-    ctrl_wvalid = 1'b1;
-    ctrl_araddr = A_HYST;
-    ctrl_arvalid = 1'b1;
-    got_b = 1'b0;
-    got_r = 1'b0;
-    aw_edge = -1;
-    ar_edge = -1;
-    while (!(got_b && got_r)) begin
+    forever begin
+      if (!write_busy && writes_left > 0) begin
+        ctrl_awaddr = A_HYST;
+        ctrl_wdata = next_hyst();
+        ctrl_wstrb = 4'hF;
+        ctrl_awvalid = 1'b1;
+        write_busy = 1'b1;
+        writes_left--;
+      end
+      if (ctrl_awvalid && data_wait == 0) ctrl_wvalid = 1'b1;
+      if (!read_busy && reads_left > 0 && delay == 0) begin
+        ctrl_araddr = A_HYST;
+        ctrl_arvalid = 1'b1;
+        read_busy = 1'b1;
+        first_waiting = reads_left == reads;
+        reads_left--;
+      end
+      if (!write_busy && !read_busy) break;
+
       ctrl_wait();
-      if (aw_hs) begin aw_edge = ctrl_hs_cyc; ctrl_awvalid = 1'b0; ctrl_wvalid = 1'b0; end
-      if (ar_hs) begin ar_edge = ctrl_hs_cyc; ctrl_arvalid = 1'b0; end
-      if (b_hs) got_b = 1'b1;
-      if (r_hs) begin got_r = 1'b1; data = r_data; end
+      if (delay > 0) delay--;
+      if (data_wait > 0) data_wait--;
+      stall++;
+      if (aw_hs != w_hs) fail($sformatf("%s: write address and data taken in different cycles", what));
+      if (aw_hs) begin
+        takes = {takes, "W"};
+        hyst_m = ctrl_wdata;
+        ctrl_awvalid = 1'b0;
+        ctrl_wvalid = 1'b0;
+        if (first_waiting) behind++;
+      end
+      if (ar_hs) begin
+        takes = {takes, "R"};
+        expect_data = hyst_m;
+        ctrl_arvalid = 1'b0;
+        first_waiting = 1'b0;
+      end
+      if (b_hs) begin
+        if (b_resp !== OKAY) fail($sformatf("%s: write of HYST answered %0d", what, b_resp));
+        write_busy = 1'b0;
+      end
+      if (r_hs) begin
+        if (r_resp !== OKAY || r_data !== expect_data)
+          fail($sformatf("%s: read %0d of HYST gave %h (response %0d), the writes taken before it leave %h",
+                         what, reads - reads_left, r_data, r_resp, expect_data));
+        read_busy = 1'b0;
+      end
+      if (aw_hs || ar_hs || b_hs || r_hs) stall = 0;
+      if (stall > ORDER_STALL)
+        abort_bench($sformatf("%s: no handshake for %0d control cycles after the accesses %s", what, stall, takes));
     end
     axi_release();
-    if (aw_edge < 0 || ar_edge <= aw_edge) fail("a read waiting beside a write was taken first");
-    if (data !== 32'h7E) fail($sformatf("read behind a write of HYST gave %h", data));
+  endtask
+
+  task automatic order_check(string what, int writes, int reads, string expect_takes, int data_delay = 0);
+    string takes;
+    int behind;
+    order_run(what, writes, reads, 0, data_delay, takes, behind);
+    if (takes != expect_takes)
+      fail($sformatf("%s: accesses taken in the order %s, expected %s", what, takes, expect_takes));
+  endtask
+
+  task automatic order_ctrl_reset_pulse();
+    axi_acquire();
+    ctrl_wait();
+    ctrl_reset_pulse();
+    axi_release();
+  endtask
+
+  task automatic order_start();
+    watchdog_limit = cyc + 200000;
+    reset_both_start();
+    hyst_m = 32'h0;
+  endtask
+
+  // A read offered at each control cycle of the first writes of a back-to-back run goes ahead of
+  // the next write, so at most the one write taken while it was offered gets in front of it.
+  task automatic test_order_burst();
+    string takes;
+    int behind, seen [2];
+    order_start();
+    seen = '{0, 0};
+    for (int delay = 0; delay < 24; delay++) begin
+      order_lone(1'b1);
+      order_run("order_burst", BURST_WRITES, 1, delay, 0, takes, behind);
+      if (behind > 1)
+        fail($sformatf("order_burst: a read offered %0d control cycles into %0d back-to-back writes waited behind %0d of them (%s)",
+                       delay, BURST_WRITES, behind, takes));
+      else if (takes[takes.len() - 1] != "W")
+        fail($sformatf("order_burst: a read offered %0d control cycles into %0d back-to-back writes came after all of them (%s)",
+                       delay, BURST_WRITES, takes));
+      else
+        seen[behind]++;
+    end
+    $display("order_burst: the read went ahead of every write %0d times and behind one %0d times", seen[0], seen[1]);
+    if (seen[0] == 0 || seen[1] == 0) fail("order_burst: the sweep missed an outcome");
+  endtask
+
+  task automatic test_order_alternate();
+    order_start();
+    order_lone(1'b1);
+    order_check("order_alternate, after a write", 6, 6, "RWRWRWRWRWRW");
+    order_lone(1'b0);
+    order_check("order_alternate, after a read", 6, 6, "WRWRWRWRWRWR");
+    order_check("order_alternate, more writes than reads", 5, 2, "WRWRWWW");
+
+    // a write address alone does not meet the read
+    order_lone(1'b0);
+    order_check("order_alternate, write data held back after a read", 1, 1, "RW", 4);
+  endtask
+
+  // The second take of each run is the meeting of the waiting read with the next write.
+  task automatic test_order_ctrl_reset();
+    order_start();
+    order_check("order_ctrl_reset, after both resets", 2, 1, "WRW");
+    order_lone(1'b0);
+    order_ctrl_reset_pulse();
+    order_check("order_ctrl_reset, after a read and a control reset", 2, 1, "WRW");
+  endtask
+
+  task automatic test_order_reset_after_write();
+    order_start();
+    order_lone(1'b1);
+    order_ctrl_reset_pulse();
+    order_check("order_reset_after_write", 2, 1, "WRW");
+  endtask
+
+  // Each run is offered right after the release, so its first meeting comes when the readys rise
+  // at the end of the tracker clear.
+  task automatic test_order_core_reset();
+    order_start();
+    order_lone(1'b1);
+    core_reset_pulse();
+    hyst_m = 32'h0;
+    order_check("order_core_reset, after a write", 2, 2, "RWRW");
+    order_lone(1'b0);
+    core_reset_pulse();
+    hyst_m = 32'h0;
+    order_check("order_core_reset, after a read", 2, 1, "WRW");
+  endtask
+
+  task automatic test_id_version();
+    logic [31:0] data;
+    logic [1:0]  resp;
+    bit done;
+    order_start();
+    rd(A_ID, data, resp);
+    if (resp !== OKAY || data !== 32'hB5C0_0302)
+      fail($sformatf("id_version: ID reads %h (response %0d), expected B5C0_0302", data, resp));
+    axi_acquire();
+    axi_write_raw(A_ID, 32'hFFFF_FFFF, 4'hF, resp, done);
+    axi_release();
+    if (resp !== SLVERR) fail($sformatf("id_version: write to ID answered %0d, expected SLVERR", resp));
+    rd(A_ID, data, resp);
+    if (resp !== OKAY || data !== 32'hB5C0_0302)
+      fail($sformatf("id_version: ID reads %h (response %0d) after a write to it", data, resp));
   endtask
 
   // BEST BEAM CHANGES
@@ -2636,6 +2822,43 @@
     best_rescans();
   endtask
 
+  // TEST SELECTION
+  task automatic run_test(string name);
+    case (name)
+      "workload":                test_workload();
+      "combs":                   run_case("combs");
+      "close":                   run_case("close");
+      "rescan":                  run_case("rescan");
+      "fullscale":               run_case("fullscale");
+      "backpressure":            begin axi_throttle = 1'b1; run_case("backpressure"); end
+      "late":                    run_case("late");
+      "sweep":                   begin run_case("sweep"); far_start(); early_start(); end
+      "core_reset":              test_core_reset();
+      "ctrl_reset":              test_ctrl_reset();
+      "both_reset":              test_both_reset();
+      "windows":                 test_windows();
+      "best":                    test_best();
+      "order_burst":             test_order_burst();
+      "order_alternate":         test_order_alternate();
+      "order_ctrl_reset":        test_order_ctrl_reset();
+      "order_reset_after_write": test_order_reset_after_write();
+      "order_core_reset":        test_order_core_reset();
+      "id_version":              test_id_version();
+      default:                   fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // +then= gives more tests for the same run, separated by commas.
+  task automatic run_then(string names);
+    int first;
+    first = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        if (i > first) run_test(names.substr(first, i - 1));
+        first = i + 1;
+      end
+  endtask
+
   // MAIN
   initial begin
     cyc = 0;
@@ -2708,6 +2931,8 @@
     lag_hi = TIME_SLACK;
     axi_acc_cyc = 0; axi_resp_cyc = 0;
     engines = 0;
+    hyst_m = 32'h0;
+    hyst_writes = 0;
     opt_rpt_hold = 0;
     opt_stall = 0;
     switch_time = 32'h100;
@@ -2729,26 +2954,8 @@
     if (!$value$plusargs("cases=%s", cases_dir)) cases_dir = "tests/cases";
     if (!$value$plusargs("then=%s", then_name)) then_name = "";
 
-    case (test_name)
-      "workload":     test_workload();
-      "combs":        run_case("combs");
-      "close":        run_case("close");
-      "rescan":       run_case("rescan");
-      "fullscale":    run_case("fullscale");
-      "backpressure": begin axi_throttle = 1'b1; run_case("backpressure"); end
-      "late":         run_case("late");
-      "sweep":        begin run_case("sweep"); far_start(); early_start(); end
-      "core_reset":   test_core_reset();
-      "ctrl_reset":   test_ctrl_reset();
-      "both_reset":   test_both_reset();
-      "windows":      test_windows();
-      default:        fail($sformatf("unknown test %s", test_name));
-    endcase
-    case (then_name)
-      "":             ;
-      "best":         test_best();
-      default:        fail($sformatf("unknown test %s", then_name));
-    endcase
+    run_test(test_name);
+    run_then(then_name);
     finish_bench();
   end
 
--- a/model/bsc_model.py
+++ b/model/bsc_model.py
@@ -481,7 +481,7 @@
     def read(self, address):
         address &= 0xFFFC
         if address == REG_ID:
-            return 0xB5C00200 | self.engines
+            return 0xB5C00300 | self.engines
         if address == REG_IRQ_STATUS:
             return self.irq_status
         if address == REG_IRQ_ENABLE:
