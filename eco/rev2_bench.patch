--- a/tb/hme_tb.sv
+++ b/tb/hme_tb.sv
@@ -21,7 +21,8 @@
   localparam logic [11:0] ADDR_ERR = 12'h00C;
   localparam logic [11:0] ADDR_CTUS = 12'h010;
 
-  localparam logic [31:0] ID_VALUE = 32'h484D0104;
+  // Revision 2
+  localparam logic [31:0] ID_VALUE = 32'h484D0204;
   localparam logic [31:0] CTRL_RESET = 32'h00000006;
 
   localparam int ERR_FRAME = 0;
@@ -157,6 +158,8 @@
   // Mismatch reporting
   int errors;
   longint cycle;
+  int settled_reads;
+  int judged_reads;
 
   function automatic void fail(string message);
     errors++;
@@ -166,6 +169,7 @@
   endfunction
 
   task automatic finish_run();
+    $display("settled snapshots: %0d STATUS reads with CORE_READY = 1 and BUSY = 0, %0d counter reads held to them", settled_reads, judged_reads);
     $display("end of test %s at clk cycle %0d", test_name, cycle);
     if (errors == 0) begin
       $display("BENCH PASS");
@@ -600,6 +604,7 @@
   bit bursty_responses;
   bit ins_stalled;
   bit req_stalled;
+  bit marked_held;
   longint mat_low_until;
   int rsp_first_hold;
 
@@ -742,7 +747,7 @@
     // Readies
     ins_ready = readies_on && !ins_stalled && (!backpressure || draw_pattern(0));
     req_ready = readies_on && !req_stalled && (!backpressure || draw_pattern(1));
-    mat_ready = readies_on && cycle >= mat_low_until && (!backpressure || draw_pattern(2));
+    mat_ready = readies_on && cycle >= mat_low_until && !(marked_held && mat_valid && mat_data[39]) && (!backpressure || draw_pattern(2));
   end
 
   // Handshakes and checks on the rising edge of clk
@@ -1075,6 +1080,107 @@
     end
   end
 
+  // Settled snapshots
+  // Once STATUS reads CORE_READY = 1 and BUSY = 0, a later read of CTUS,
+  // MATCHES or REQUESTS must count every CTU whose marked entry was taken
+  // before that STATUS read, counted from the core's last reset. A reset of
+  // either domain drops the check, since the counters then restart or read 0
+  // until the next refresh. INSERTS is not checked because it can lag while
+  // ins_ready is low.
+  int core_out_of_reset;
+  int core_epoch;
+  int fabric_epoch;
+  longint requests_seen;
+  longint matches_seen;
+  longint finished_ctus;
+  longint finished_matches;
+  longint finished_requests;
+  realtime clk_rise_time;
+
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+    if (!rst_n) begin
+      core_out_of_reset = 0;
+    end else if (core_out_of_reset < 8) begin
+      core_out_of_reset++;
+    end
+
+    // rst_n reaches the core through a synchronizer, so the counters can
+    // still be cleared up to five edges after it rises
+    if (core_out_of_reset <= 5) begin
+      core_epoch++;
+      requests_seen = 0;
+      matches_seen = 0;
+      finished_ctus = 0;
+      finished_matches = 0;
+      finished_requests = 0;
+    end else begin
+      if (req_valid && req_ready) begin
+        requests_seen++;
+      end
+      if (mat_valid && mat_ready) begin
+        if (!mat_data[40]) begin
+          matches_seen++;
+        end
+        if (mat_data[39]) begin
+          finished_ctus++;
+          finished_matches = matches_seen;
+          finished_requests = requests_seen;
+        end
+      end
+    end
+  end
+
+  bit read_pending;
+  logic [11:0] read_address;
+  bit settled_valid;
+  int settled_core_epoch;
+  int settled_fabric_epoch;
+  logic [31:0] settled_status;
+  longint settled_hcycle;
+  longint settled_count [0:5];
+
+  task automatic judge_read(logic [11:0] address, logic [31:0] value);
+    int index;
+    string names [0:5];
+    names = '{"CTUS", "INSERTS", "FLATS", "REQUESTS", "VERIFIED", "MATCHES"};
+
+    if (address == ADDR_STATUS && value[1] && !value[2]) begin
+      settled_valid = 1'b1;
+      settled_core_epoch = core_epoch;
+      settled_fabric_epoch = fabric_epoch;
+      settled_status = value;
+      settled_hcycle = hcycle;
+      settled_count[0] = finished_ctus;
+      settled_count[3] = finished_requests;
+      settled_count[5] = finished_matches;
+      settled_reads++;
+    end
+    if (address == ADDR_CTUS || address == ADDR_CTUS + 12'h00C || address == ADDR_CTUS + 12'h014) begin
+      index = (int'(address) - int'(ADDR_CTUS)) / 4;
+      if (settled_valid && settled_core_epoch == core_epoch && settled_fabric_epoch == fabric_epoch) begin
+        judged_reads++;
+        if (longint'(value) < settled_count[index]) begin
+          fail($sformatf("%s reads %0d after STATUS read %h (core ready, not busy) at hclk cycle %0d, when %0d had already been counted at the ports",
+            names[index], value, settled_status, settled_hcycle, settled_count[index]));
+        end
+      end
+    end
+  endtask
+
+  always @(posedge hclk) begin
+    if (!hresetn) begin
+      fabric_epoch++;
+      read_pending = 1'b0;
+    end else if (ahb_hready) begin
+      if (read_pending && !ahb_hresp) begin
+        judge_read(read_address, ahb_hrdata);
+      end
+      read_pending = ahb_hsel && ahb_htrans[1] && !ahb_hwrite;
+      read_address = ahb_haddr;
+    end
+  end
+
   // AHB-Lite manager
   semaphore ahb_lock = new(1);
 
@@ -1553,8 +1659,13 @@
     names = '{"CTUS", "INSERTS", "FLATS", "REQUESTS", "VERIFIED", "MATCHES"};
 
     // Quiet spell: nothing further may leave, and the register copies
-    // catch up (at most 64 hclk cycles behind).
+    // catch up (at most 64 hclk cycles behind). STATUS is read first, as a
+    // driver would before it reads the counters.
     repeat (400) @(posedge clk);
+    ahb_read(ADDR_STATUS, value);
+    if (value != 32'h2) begin
+      fail($sformatf("%s: STATUS reads %h when idle, expected 2 (core ready)", what, value));
+    end
     for (int index = 0; index < 6; index++) begin
       ahb_read(ADDR_CTUS + 12'(4 * index), value);
       if (value != expect_counter[index][31:0]) begin
@@ -1567,10 +1678,6 @@
         fail($sformatf("%s: ERR reads %h, expected %h", what, value, expect_err));
       end
     end
-    ahb_read(ADDR_STATUS, value);
-    if (value != 32'h2) begin
-      fail($sformatf("%s: STATUS reads %h when idle, expected 2 (core ready)", what, value));
-    end
   endtask
 
   task automatic clear_err();
@@ -1990,6 +2097,117 @@
       transfer, last_offset, 2 * (last_offset + 1), settle, last_offset + 1, errors - errors_before);
   endtask
 
+  // Snapshot race sweep
+  // The one snapshot capture edge that can show BUSY at 0 before CTUS counts
+  // a CTU is hit here by design. Each trial holds the marked entry of an
+  // isolated CTU, resets the fabric, and takes the entry a set number of clk
+  // edges after hresetn rises. Every reset starts at the same clk phase,
+  // which recurs because both clocks have whole-picosecond periods, so the
+  // snapshot handshake restarts at the same clk edge each time and the
+  // offsets step the release across one capture period.
+  task automatic sweep_snapshot_race();
+    logic [31:0] status;
+    logic [31:0] ctus;
+    logic [31:0] value;
+    string names [0:5];
+    realtime locked_phase;
+    realtime phase_error;
+    longint risen;
+    int ctu;
+    int start;
+    int span;
+    int polls;
+    int waited;
+    int errors_before;
+    int offset_errors;
+
+    names = '{"CTUS", "INSERTS", "FLATS", "REQUESTS", "VERIFIED", "MATCHES"};
+    ctu = -1;
+    for (int index = 0; index < case_ctus; index++) begin
+      if (ctu < 0 && nonempty_count[index] > 0) begin
+        ctu = index;
+      end
+    end
+    if (ctu < 0) begin
+      abort_run($sformatf("case %s has no CTU with a match for the snapshot race sweep", case_name));
+    end
+
+    // A round of the snapshot handshake takes at most eight hclk cycles
+    // (16 ns), and the first snapshot after a fabric reset has landed within
+    // 16 (32 ns).
+    span = int'($ceil(16.0 / clk_period));
+    start = int'($ceil(32.0 / clk_period));
+    errors_before = errors;
+
+    for (int offset = 0; offset < span; offset++) begin
+      offset_errors = errors;
+
+      // Isolated CTU, its marked entry held at the match port
+      marked_held = 1'b1;
+      queue_ctus(ctu, 1);
+      `WAIT_CLK(mat_valid && mat_data[39] && win_queue.size() == 0 && expect_ins.size() == 0 && expect_req.size() == 0 && rsp_queue.size() == 0, 20000, "the held marked entry of an isolated CTU")
+      control_hold = 1'b1;
+      wait (!control_busy);
+
+      // hresetn falls on the hclk edge after one at the locked phase
+      @(negedge hclk);
+      if (offset == 0) begin
+        locked_phase = $realtime - clk_rise_time;
+      end
+      waited = 0;
+      phase_error = $realtime - clk_rise_time - locked_phase;
+      while (phase_error > 0.0005 || phase_error < -0.0005) begin
+        @(negedge hclk);
+        phase_error = $realtime - clk_rise_time - locked_phase;
+        waited++;
+        if (waited > 2000) begin
+          abort_run($sformatf("snapshot race sweep, offset %0d: the clk phase of the first reset did not recur within 2,000 hclk cycles", offset));
+        end
+      end
+
+      fork
+        begin
+          @(posedge hresetn);
+          risen = cycle;
+          repeat (start + offset) @(posedge clk);
+          marked_held = 1'b0;
+        end
+      join_none
+      fabric_reset(1'b0, 32'h0);
+
+      // STATUS, then CTUS, until STATUS shows the core ready and idle
+      polls = 0;
+      do begin
+        ahb_then_read(1'b0, ADDR_STATUS, 32'h0, ADDR_CTUS, status, ctus);
+        polls++;
+        if (polls > 40) begin
+          abort_run($sformatf("snapshot race sweep, offset %0d: STATUS reads %h after %0d polls, BUSY does not clear", offset, status, polls));
+        end
+        if (status[1] && !status[2] && marked_held) begin
+          fail($sformatf("snapshot race sweep, offset %0d: STATUS reads %h while a marked entry is held", offset, status));
+        end
+      end while (!(status[1] && !status[2]));
+      `WAIT_CLK(expect_mat_count.size() == 0, 200, "the released marked entry")
+
+      // Final counts of every finished CTU, INSERTS aside
+      if (ctus != expect_counter[0][31:0]) begin
+        fail($sformatf("snapshot race sweep, offset %0d: CTUS reads %0d right after STATUS %h, expected %0d", offset, ctus, status, expect_counter[0]));
+      end
+      for (int index = 2; index < 6; index++) begin
+        ahb_read(ADDR_CTUS + 12'(4 * index), value);
+        if (value != expect_counter[index][31:0]) begin
+          fail($sformatf("snapshot race sweep, offset %0d: %s reads %0d after STATUS %h, expected %0d", offset, names[index], value, status, expect_counter[index]));
+        end
+      end
+      $display("snapshot race sweep, offset %0d: marked entry taken %0d clk cycles after hresetn rose, STATUS %h on poll %0d, CTUS %0d of %0d, %s",
+        offset, mark_cycle[mark_cycle.size() - 1] - risen, status, polls, ctus, expect_counter[0], errors == offset_errors ? "pass" : "FAIL");
+      control_hold = 1'b0;
+    end
+
+    $display("snapshot race sweep: CTU %0d of case %s, %0d offsets from %0d clk cycles after each fabric reset, phase %0.3f ns, %0d mismatches",
+      ctu, case_name, span, start, locked_phase, errors - errors_before);
+  endtask
+
   task automatic test_fabric_reset();
     logic [31:0] value;
     int held_ctu;
@@ -2049,6 +2267,9 @@
 
     sweep_control_resets();
     check_registers("fabric resets over a control transfer", 1'b1);
+
+    sweep_snapshot_race();
+    check_registers("snapshot race sweep", 1'b1);
   endtask
 
   task automatic test_ahb();
@@ -2596,6 +2817,20 @@
     edge_watch = 1'b0;
     edge_episode = 1'b0;
     hold_watch = 1'b0;
+    marked_held = 1'b0;
+    core_out_of_reset = 0;
+    core_epoch = 0;
+    fabric_epoch = 0;
+    requests_seen = 0;
+    matches_seen = 0;
+    finished_ctus = 0;
+    finished_matches = 0;
+    finished_requests = 0;
+    clk_rise_time = 0.0;
+    read_pending = 1'b0;
+    settled_valid = 1'b0;
+    settled_reads = 0;
+    judged_reads = 0;
     rsp_first_hold = 0;
     control_epoch = 0;
     rst_low_run = 0;
