--- a/tests/unit/dispatch_tb.sv
+++ b/tests/unit/dispatch_tb.sv
@@ -34,6 +34,7 @@
   logic [ENGINES*TAG_WIDTH-1:0] eng_tag;
 
   logic [PORTS-1:0] issue_valid;
+  logic issue_pending;
   logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag;
   logic [GLOBAL_CHANNELS-1:0][7:0] credit_limit;
   logic [GLOBAL_CHANNELS-1:0] credit_reset_flag;
@@ -46,6 +47,7 @@
   logic [GLOBAL_CHANNELS-1:0][1:0] chan_state;
   logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] tags_in_use;
   logic [GLOBAL_CHANNELS-1:0] chan_draining;
+  logic [GLOBAL_CHANNELS-1:0] chan_drained;
   logic [PORTS-1:0] discard_count_pulse;
   logic [PORTS-1:0] drop_count_pulse;
 
@@ -98,6 +100,92 @@
     end
   end
 
+  // Follow each dispatch until its tag is issued
+  // A command counts as dispatched in the first cycle that eng_valid shows it. The lane's rotation
+  // of four engines and the allocator's issue register put its tag on issue_valid at most four
+  // cycles later. The scoreboard's steps up to the sixth cycle lie outside this unit.
+  localparam int ISSUE_LIMIT = 4;
+
+  typedef struct {
+    int tag;
+    int engine;
+    int cycle;
+    bit late;
+  } dispatch_record_t;
+
+  dispatch_record_t waiting_issue [$];
+  int issued_cycle [int];
+  bit barred_tag [int];
+  logic [ENGINES-1:0] valid_before = '0;
+  logic [ENGINES-1:0] taken_before = '0;
+  int dispatch_count = 0;
+  int issue_count = 0;
+  int pending_cycles = 0;
+  int slowest_issue = 0;
+
+  always @(posedge clk) begin
+    if (rst_n) begin
+      // Record new loads of the output registers
+      for (int e = 0; e < ENGINES; e++) begin
+        if (eng_valid[e] && (!valid_before[e] || taken_before[e])) begin
+          dispatch_record_t record;
+          record.tag = int'(eng_tag[e*TAG_WIDTH +: TAG_WIDTH]);
+          record.engine = e;
+          record.cycle = cycle;
+          record.late = 1'b0;
+          waiting_issue.push_back(record);
+          dispatch_count++;
+        end
+      end
+
+      // Match each issue to one waiting dispatch
+      for (int p = 0; p < PORTS; p++) begin
+        if (issue_valid[p]) begin
+          int tag;
+          int found [$];
+          tag = int'(issue_tag[p]);
+          issue_count++;
+          if (barred_tag.exists(tag)) fail($sformatf("port %0d issued tag %0d of an open or discarded burst", p, tag));
+          found = waiting_issue.find_first_index(item) with (item.tag == tag);
+          if (found.size() == 0 && issued_cycle.exists(tag)) begin
+            fail($sformatf("port %0d issued tag %0d with no dispatch waiting, last issued at cycle %0d", p, tag, issued_cycle[tag]));
+          end else if (found.size() == 0) begin
+            fail($sformatf("port %0d issued tag %0d with no dispatch waiting", p, tag));
+          end else begin
+            if (cycle - waiting_issue[found[0]].cycle > slowest_issue) slowest_issue = cycle - waiting_issue[found[0]].cycle;
+            waiting_issue.delete(found[0]);
+          end
+          issued_cycle[tag] = cycle;
+        end
+      end
+
+      // Require issue_pending while a dispatched tag is not yet issued
+      // A tag already reported late is left out, so that one lost issue does not fail every cycle.
+      begin
+        int on_way [$];
+        on_way = waiting_issue.find_first_index(item) with (!item.late);
+        if (on_way.size() > 0) begin
+          pending_cycles++;
+          if (!issue_pending) begin
+            fail($sformatf("issue_pending low while tag %0d from cycle %0d is not issued",
+                           waiting_issue[on_way[0]].tag, waiting_issue[on_way[0]].cycle));
+          end
+        end
+      end
+
+      // Report each dispatch past the bound once
+      foreach (waiting_issue[i]) begin
+        if (!waiting_issue[i].late && cycle - waiting_issue[i].cycle >= ISSUE_LIMIT) begin
+          waiting_issue[i].late = 1'b1;
+          fail($sformatf("tag %0d dispatched to engine %0d at cycle %0d not issued within %0d cycles",
+                         waiting_issue[i].tag, waiting_issue[i].engine, waiting_issue[i].cycle, ISSUE_LIMIT));
+        end
+      end
+    end
+    valid_before <= eng_valid;
+    taken_before <= eng_valid & eng_ready;
+  end
+
   // Check the flag against the values that the framer and the retire arbiter see a cycle ahead
   // The first control word without the flag reports the restarted totals only if the restart
   // pulse came in the flag's last cycle, and a word with the flag reports a limit of zero.
@@ -211,6 +299,21 @@
     repeat (n) @(negedge clk);
   endtask
 
+  // Wait until an engine has taken a count of commands, within a bound
+  task automatic wait_for_count(int e, int count, int limit);
+    int waited = 0;
+    while (sent_tag[e].size() < count && waited < limit) begin
+      @(negedge clk);
+      waited++;
+    end
+    $display("  engine %0d took %0d of %0d commands in %0d cycles", e, sent_tag[e].size(), count, waited);
+  endtask
+
+  // Bar the tags of an open or discarded burst
+  task automatic bar_tags(int first, int count);
+    for (int t = first; t < first + count; t++) barred_tag[t] = 1'b1;
+  endtask
+
   task automatic expect_state(int g, logic [1:0] state, string what);
     if (chan_state[g] != state) begin
       fail($sformatf("%s: channel %0d state %0d, expected %0d", what, g, chan_state[g], state));
@@ -309,10 +412,12 @@
     $display("latency with a repeated engine");
     clear_records();
     engines = '{0, 0, 1, 2, 3, 4, 5, 6};
+    bar_tags(0, 8);
     for (int i = 0; i < 7; i++) send_cmd(0, 0, engines[i], n++);
     if (eng_valid != 0) fail("uncommitted command presented");
     send_last_cmd(0, 0, engines[7], n++);
     close_after_last(0, close_cycle);
+    barred_tag.delete();
     wait_cycles(6);
     for (int e = 0; e <= 6; e++) begin
       if (sent_cycle[e].size() == 0) fail($sformatf("engine %0d got nothing", e));
@@ -383,7 +488,8 @@
     join
     wait_cycles(2);
     eng_ready[5] = 1'b1;
-    wait_cycles(16);
+    wait_for_count(5, 6, 64);
+    wait_cycles(4);
     expected = '{512, 128, 513, 129, 514, 130};
     expect_tags(5, expected, "alternating ports");
 
@@ -391,6 +497,7 @@
     $display("discard and rewind");
     clear_records();
     mark = discards[0];
+    bar_tags(192, 5);
     for (int i = 0; i < 5; i++) send_cmd(0, 3, (i < 3) ? i : 2, n++);
     @(negedge clk);
     if (tags_in_use[3] != 5) fail("tags in use before discard");
@@ -406,6 +513,7 @@
     if (drops[0] != mark + 1) fail("command during RESYNC not dropped");
     while (chan_state[0] != CHAN_QUIET) @(negedge clk);
     handshake(0);
+    barred_tag.delete();
     for (int i = 0; i < 2; i++) send_cmd(0, 3, 7, n++);
     close_burst(0, 1'b1, close_cycle);
     wait_cycles(6);
@@ -418,6 +526,7 @@
     clear_records();
     eng_ready[3] = 1'b0;
     mark = discards[1];
+    bar_tags(608, 8);
     for (int b = 0; b < 5; b++) begin
       for (int i = 0; i < 8; i++) send_cmd(1, 1, 3, n++);
       close_burst(1, 1'b1, close_cycle);
@@ -433,13 +542,18 @@
     @(negedge clk);
     if (drops[1] != mark + 1) fail("command during RESYNC not dropped");
     eng_ready[3] = 1'b1;
-    wait_cycles(120);
+
+    // Drain at one command per four cycles at best, because the output register holds each
+    // command until its tag has gone out on the lane's turn
+    wait_for_count(3, 32, 320);
+    wait_cycles(4);
     if (xoff[1]) fail("XOFF still raised after the drain");
     expected.delete();
     for (int i = 0; i < 32; i++) expected.push_back(576 + i);
     expect_tags(3, expected, "engine 3 order");
     while (chan_state[8] != CHAN_QUIET) @(negedge clk);
     handshake(1);
+    barred_tag.delete();
     send_cmd(1, 1, 4, n++);
     close_burst(1, 1'b1, close_cycle);
     wait_cycles(4);
@@ -573,6 +687,12 @@
     wait_cycles(4);
     $display("%0d flag drops checked against the restart pulse", flag_drops);
     if (flag_drops < 2 * GLOBAL_CHANNELS) fail("too few flag drops checked");
+    $display("%0d dispatches, %0d issues, slowest issue %0d cycles after dispatch, issue_pending checked in %0d cycles",
+             dispatch_count, issue_count, slowest_issue, pending_cycles);
+    foreach (waiting_issue[i]) begin
+      fail($sformatf("tag %0d dispatched to engine %0d at cycle %0d never issued", waiting_issue[i].tag, waiting_issue[i].engine, waiting_issue[i].cycle));
+    end
+    if (dispatch_count == 0) fail("no dispatch seen");
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
