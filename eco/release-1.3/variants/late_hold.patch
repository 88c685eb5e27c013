--- a/rtl/backend.sv
+++ b/rtl/backend.sv
@@ -15,6 +15,8 @@
 
   input  logic [PORTS-1:0]                            issue_valid,
   input  logic [PORTS-1:0][TAG_WIDTH-1:0]             issue_tag,
+  input  logic [PORTS-1:0]                            issue_late,
+  input  logic                                        issue_pending,
   input  logic [GLOBAL_CHANNELS-1:0][7:0]             credit_limit,
   input  logic [GLOBAL_CHANNELS-1:0]                  credit_reset_flag,
   input  logic [PORTS-1:0]                            xoff,
@@ -54,6 +56,7 @@
   logic [PORTS-1:0][TAG_WIDTH-1:0]     retire_tag;
   logic [PORTS-1:0]                    read_valid;
   logic [PORTS-1:0]                    slot_free;
+  logic                                issue_busy;
   logic [GLOBAL_CHANNELS-1:0]          chan_disabled;
 
   // Bank read returns
@@ -85,6 +88,7 @@
     .rst_n              (rst_n),
     .issue_valid        (issue_valid),
     .issue_tag          (issue_tag),
+    .issue_late         (issue_late),
     .free_valid         (retire_valid),
     .free_tag           (retire_tag),
     .check_valid        (write_take),
@@ -94,7 +98,8 @@
     .done_row           (done_row),
     .refresh_tag        (refresh_tag),
     .refresh_done       (refresh_done),
-    .stale_result_pulse (stale_result_pulse)
+    .stale_result_pulse (stale_result_pulse),
+    .issue_busy         (issue_busy)
   );
 
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
@@ -114,6 +119,7 @@
       .write_row    (write_row[b]),
       .write_data   (write_data[b]),
       .write_issued (write_issued[b]),
+      .issue_pending (issue_pending || issue_busy),
       .write_take   (write_take[b]),
       .read_valid   (bank_read_valid),
       .read_row     (bank_read_row),
--- a/rtl/dispatch.sv
+++ b/rtl/dispatch.sv
@@ -41,6 +41,8 @@
 
   // Back end and configuration registers
   output logic [PORTS-1:0] issue_valid,
+  output logic [PORTS-1:0] issue_late_out,
+  output logic issue_pending,
   output logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag,
   output logic [GLOBAL_CHANNELS-1:0][7:0] credit_limit,
   output logic [GLOBAL_CHANNELS-1:0] credit_reset_flag,
@@ -70,6 +72,11 @@
   logic [PORTS-1:0][PROFILE_WIDTH-1:0] load_profile;
   logic [PORTS-1:0][TAG_WIDTH-1:0] load_tag;
   logic [PORTS-1:0] load_committed;
+  logic [PORTS-1:0] dispatch_valid;
+  logic [PORTS-1:0] dispatch_late;
+  logic late_waiting;
+  logic [PORTS-1:0] issue_late;
+  logic [PORTS-1:0][TAG_WIDTH-1:0] dispatch_tag;
 
   for (genvar p = 0; p < PORTS; p++) begin : g_port
     tag_allocator #(
@@ -98,8 +105,12 @@
       .cmd_tag(cmd_tag[p]),
       .burst_commit(burst_commit[p]),
       .burst_discard(burst_discard[p]),
+      .dispatch_valid(dispatch_valid[p]),
+      .dispatch_tag(dispatch_tag[p]),
+      .dispatch_late(dispatch_late[p]),
       .issue_valid(issue_valid[p]),
       .issue_tag(issue_tag[p]),
+      .issue_late(issue_late[p]),
       .credit_limit(credit_limit[p*CHANNELS +: CHANNELS]),
       .credit_reset_flag(credit_reset_flag[p*CHANNELS +: CHANNELS]),
       .grant_total(grant_total[p*CHANNELS +: CHANNELS]),
@@ -156,7 +167,15 @@
     .eng_ready(eng_ready),
     .eng_key(eng_key),
     .eng_profile(eng_profile),
-    .eng_tag(eng_tag)
+    .eng_tag(eng_tag),
+    .dispatch_valid(dispatch_valid),
+    .dispatch_tag(dispatch_tag),
+    .dispatch_late(dispatch_late),
+    .late_waiting(late_waiting)
   );
 
+  // Late tags not yet sent on to the scoreboard
+  assign issue_pending = late_waiting || (|issue_late);
+  assign issue_late_out = issue_late;
+
 endmodule
--- a/rtl/engine_crossbar.sv
+++ b/rtl/engine_crossbar.sv
@@ -23,7 +23,13 @@
   input  logic [ENGINES-1:0] eng_ready,
   output logic [ENGINES-1:0][KEY_WIDTH-1:0] eng_key,
   output logic [ENGINES-1:0][PROFILE_WIDTH-1:0] eng_profile,
-  output logic [ENGINES-1:0][TAG_WIDTH-1:0] eng_tag
+  output logic [ENGINES-1:0][TAG_WIDTH-1:0] eng_tag,
+
+  // Tags of dispatched commands, one lane per group of engines
+  output logic [PORTS-1:0] dispatch_valid,
+  output logic [PORTS-1:0][TAG_WIDTH-1:0] dispatch_tag,
+  output logic [PORTS-1:0] dispatch_late,
+  output logic late_waiting
 );
 
   localparam int PAYLOAD_WIDTH = TAG_WIDTH + PROFILE_WIDTH + KEY_WIDTH;
@@ -34,6 +40,12 @@
     assign load_payload[p] = {load_tag[p], load_profile[p], load_key[p]};
   end
 
+  // Dispatched tags waiting for the scoreboard
+  logic [ENGINES-1:0] issue_waiting;
+  logic [ENGINES-1:0] issue_turn;
+  logic [ENGINES-1:0] issue_late;
+  logic [ENGINES-1:0][TAG_WIDTH-1:0] out_tag;
+
   for (genvar e = 0; e < ENGINES; e++) begin : g_engine
     logic [PORTS-1:0] slot_valid_q;
     logic [PORTS-1:0] slot_committed_q;
@@ -44,6 +56,8 @@
     logic pick;
     logic last_q;
     logic out_valid_q;
+    logic issue_wait_q;
+    logic [1:0] wait_age_q;
     logic [PAYLOAD_WIDTH-1:0] out_payload_q;
     logic out_free;
     logic out_load;
@@ -91,14 +105,14 @@
     // Alternate between the ports when both are ready
     assign pick = candidate[1] & (~candidate[0] | ~last_q);
     assign out_free = ~out_valid_q | eng_ready[e];
-    assign out_load = out_free & (|candidate);
+    assign out_load = out_free & (|candidate) & ~issue_wait_q;
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         out_valid_q <= 1'b0;
         last_q <= 1'b0;
       end else begin
-        out_valid_q <= ~out_free | (|candidate);
+        out_valid_q <= ~out_free | ((|candidate) & ~issue_wait_q);
         if (out_load) begin
           last_q <= pick;
         end
@@ -120,6 +134,80 @@
     // Drop eng_valid as soon as reset asserts
     assign eng_valid[e] = out_valid_q & rst_n;
     assign {eng_tag[e], eng_profile[e], eng_key[e]} = out_payload_q;
+
+    // Hold the output register until its tag has gone to the scoreboard, and count its wait
+    // The register takes no other command meanwhile, so no tag is lost.
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        issue_wait_q <= 1'b0;
+        wait_age_q <= '0;
+      end else if (out_load) begin
+        issue_wait_q <= 1'b1;
+        wait_age_q <= '0;
+      end else if (issue_turn[e]) begin
+        issue_wait_q <= 1'b0;
+      end else if (issue_wait_q && wait_age_q != 2'd3) begin
+        wait_age_q <= wait_age_q + 1'b1;
+      end
+    end
+
+    assign issue_waiting[e] = issue_wait_q;
+    assign issue_late[e] = issue_wait_q && wait_age_q >= 2'd2;
+    assign out_tag[e] = out_payload_q[PAYLOAD_WIDTH-1 -: TAG_WIDTH];
+  end
+
+  // Send the waiting tags to the scoreboard, one engine of each lane per cycle, in rotation
+  // A tag that waits two cycles or more is late: its issued state can come after the earliest
+  // result for it, so the reorder banks hold their writes while a late tag is on its way.
+  localparam int LANE_ENGINES = ENGINES / PORTS;
+
+  assign late_waiting = |issue_late;
+
+  for (genvar l = 0; l < PORTS; l++) begin : g_lane
+    logic [LANE_ENGINES-1:0] lane_waiting;
+    logic [LANE_ENGINES-1:0][TAG_WIDTH-1:0] lane_tag;
+    logic [LANE_ENGINES-1:0] lane_late;
+    logic [LANE_ENGINES-1:0] lane_pick;
+    logic [$clog2(LANE_ENGINES)-1:0] last_q;
+
+    assign lane_waiting = issue_waiting[l * LANE_ENGINES +: LANE_ENGINES];
+    assign lane_tag = out_tag[l * LANE_ENGINES +: LANE_ENGINES];
+    assign lane_late = issue_late[l * LANE_ENGINES +: LANE_ENGINES];
+
+    // Pick the first waiting engine after the last one picked
+    always_comb begin
+      lane_pick = '0;
+      for (int k = LANE_ENGINES; k >= 1; k--) begin
+        if (lane_waiting[$clog2(LANE_ENGINES)'(last_q + $clog2(LANE_ENGINES)'(k))]) begin
+          lane_pick = '0;
+          lane_pick[$clog2(LANE_ENGINES)'(last_q + $clog2(LANE_ENGINES)'(k))] = 1'b1;
+        end
+      end
+    end
+
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        last_q <= '0;
+      end else begin
+        for (int i = 0; i < LANE_ENGINES; i++) begin
+          if (lane_pick[i]) begin
+            last_q <= $clog2(LANE_ENGINES)'(i);
+          end
+        end
+      end
+    end
+
+    always_comb begin
+      dispatch_valid[l] = |lane_pick;
+      dispatch_tag[l] = '0;
+      dispatch_late[l] = 1'b0;
+      for (int i = 0; i < LANE_ENGINES; i++) begin
+        dispatch_tag[l] = dispatch_tag[l] | (lane_tag[i] & {TAG_WIDTH{lane_pick[i]}});
+        dispatch_late[l] = dispatch_late[l] | (lane_late[i] & lane_pick[i]);
+      end
+    end
+
+    assign issue_turn[l * LANE_ENGINES +: LANE_ENGINES] = lane_pick;
   end
 
 endmodule
--- a/rtl/reorder_bank.sv
+++ b/rtl/reorder_bank.sv
@@ -10,6 +10,7 @@
   input  logic [ROW_WIDTH-1:0]                write_row,
   input  logic [RESULT_WIDTH-1:0]             write_data,
   input  logic                                write_issued,
+  input  logic                                issue_pending,
   output logic                                write_take,
 
   input  logic [PORTS-1:0]                    read_valid,
@@ -86,7 +87,29 @@
   end
 
   // Write when no read wants the bank
-  assign write_take = write_valid && !read_now;
+  // While a late tag is on its way to the scoreboard, its result can reach the bank first, so a
+  // write then waits for its tag's issued state, read a cycle earlier to keep the issued read off
+  // the take. It waits at most three cycles and is then taken, and dropped as stale if its tag is
+  // still not issued, since every tag is issued within two cycles of the earliest result for it.
+  logic [1:0] write_wait_q;
+  logic       write_issued_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_wait_q <= '0;
+      write_issued_q <= 1'b0;
+    end else begin
+      write_issued_q <= write_issued;
+      if (!write_valid || write_take) begin
+        write_wait_q <= '0;
+      end else if (write_wait_q != 2'd3) begin
+        write_wait_q <= write_wait_q + 1'b1;
+      end
+    end
+  end
+
+  assign write_take = write_valid && !read_now
+                    && (!issue_pending || (write_wait_q != '0 && write_issued_q) || write_wait_q == 2'd3);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/result_crossbar.sv
+++ b/rtl/result_crossbar.sv
@@ -104,10 +104,11 @@
     end
   end
 
+  // Start ready, since the queues are empty after a reset. rst_n holds res_ready low meanwhile.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_valid <= '0;
-      ready_q <= '0;
+      ready_q <= '1;
     end else begin
       in_valid <= in_valid_next;
       ready_q <= ready_next;
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -73,9 +73,11 @@
   assign frame_write = stage_data[6][7];
 
   // Decide what the frame does
+  // A read of another address is not launched while a read result waits to be sent, so that reads
+  // in flight are launched one at a time and none discards another's result. A write still goes.
   assign busy = request || acknowledge_sync || !core_running;
   assign answer = frame_here && !busy && !frame_write && result_valid && (request_address == stage_data[5]);
-  assign launch = frame_here && !busy && !answer;
+  assign launch = frame_here && !busy && !answer && (frame_write || !result_valid);
 
   always_comb begin
     byte_zero = stage_data[6];
--- a/rtl/tag_allocator.sv
+++ b/rtl/tag_allocator.sv
@@ -39,9 +39,15 @@
   output logic burst_commit,
   output logic burst_discard,
 
+  // Tags of commands dispatched to the engines
+  input  logic dispatch_valid,
+  input  logic [TAG_WIDTH-1:0] dispatch_tag,
+  input  logic dispatch_late,
+
   // Back end and configuration registers
   output logic issue_valid,
   output logic [TAG_WIDTH-1:0] issue_tag,
+  output logic issue_late,
   output logic [CHANNELS-1:0][7:0] credit_limit,
   output logic [CHANNELS-1:0] credit_reset_flag,
   output logic [CHANNELS-1:0][7:0] grant_total,
@@ -87,6 +93,7 @@
   logic [2:0] open_chan_q;
   logic [TAG_WIDTH-1:0] start_tail_q;
   logic issue_valid_q;
+  logic issue_late_q;
   logic [TAG_WIDTH-1:0] issue_tag_q;
   logic discard_pulse_q;
   logic drop_pulse_q;
@@ -335,13 +342,15 @@
       end
     end
 
-    // Pulse on READY and on a ring reload
+    // Pulse on leaving FLAG and on a ring reload
+    // The host restarts its counts on the flag, so the totals restart however the flag ends: on the
+    // echo, at the end of a RESYNC or on a disable.
     always_ff @(posedge clk) begin
       if (!rst_n) begin
         restart_q[c] <= 1'b0;
         head_init_q[c] <= 1'b1;
       end else begin
-        restart_q[c] <= state_next == CHAN_READY && state_q[c] != CHAN_READY;
+        restart_q[c] <= state_q[c] == CHAN_FLAG && state_next != CHAN_FLAG;
         head_init_q[c] <= cfg_load;
       end
     end
@@ -370,15 +379,19 @@
   end
 
   // Register the scoreboard issue and the counter pulses
+  // A tag is issued when its command is dispatched, so the tags of an open or discarded burst are
+  // never issued, and a result for one is stale.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       issue_valid_q <= 1'b0;
+      issue_late_q <= 1'b0;
       issue_tag_q <= '0;
       discard_pulse_q <= 1'b0;
       drop_pulse_q <= 1'b0;
     end else begin
-      issue_valid_q <= cmd_accept;
-      issue_tag_q <= cmd_tag;
+      issue_valid_q <= dispatch_valid;
+      issue_late_q <= dispatch_valid && dispatch_late;
+      issue_tag_q <= dispatch_tag;
       discard_pulse_q <= burst_discard;
       drop_pulse_q <= cmd_drop;
     end
@@ -386,6 +399,7 @@
 
   assign issue_valid = issue_valid_q;
   assign issue_tag = issue_tag_q;
+  assign issue_late = issue_late_q;
   assign discard_count_pulse = discard_pulse_q;
   assign drop_count_pulse = drop_pulse_q;
 
--- a/rtl/tag_scoreboard.sv
+++ b/rtl/tag_scoreboard.sv
@@ -8,6 +8,7 @@
 
   input  logic [PORTS-1:0]                    issue_valid,
   input  logic [PORTS-1:0][TAG_WIDTH-1:0]     issue_tag,
+  input  logic [PORTS-1:0]                    issue_late,
   input  logic [PORTS-1:0]                    free_valid,
   input  logic [PORTS-1:0][TAG_WIDTH-1:0]     free_tag,
 
@@ -20,7 +21,8 @@
   input  logic [PORTS-1:0][TAG_WIDTH-1:0]     refresh_tag,
   output logic [PORTS-1:0]                    refresh_done,
 
-  output logic                                stale_result_pulse
+  output logic                                stale_result_pulse,
+  output logic                                issue_busy
 );
 
   // State per tag: FREE 00, ISSUED 01, DONE 10
@@ -32,6 +34,7 @@
   logic [TAGS-1:0] hit_done;
 
   logic [PORTS-1:0]                issue_valid_q;
+  logic [PORTS-1:0]                issue_late_q;
   logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag_q;
   logic [PORTS-1:0]                free_valid_q;
   logic [PORTS-1:0][TAG_WIDTH-1:0] free_tag_q;
@@ -47,9 +50,11 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       issue_valid_q <= '0;
+      issue_late_q <= '0;
       free_valid_q <= '0;
     end else begin
       issue_valid_q <= issue_valid;
+      issue_late_q <= issue_valid & issue_late;
       free_valid_q <= free_valid;
     end
   end
@@ -147,5 +152,6 @@
   end
 
   assign stale_result_pulse = stale_backlog != '0;
+  assign issue_busy = |issue_late_q;
 
 endmodule
--- a/rtl/terrapin_lar.sv
+++ b/rtl/terrapin_lar.sv
@@ -90,6 +90,8 @@
 
   logic [PORTS-1:0] issue_valid;
   logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag;
+  logic issue_pending;
+  logic [PORTS-1:0] issue_late;
   logic [GLOBAL_CHANNELS-1:0][7:0] credit_limit;
   logic [GLOBAL_CHANNELS-1:0] credit_reset_flag;
   logic [PORTS-1:0] xoff;
@@ -283,6 +285,8 @@
     .eng_tag             (eng_tag),
     .issue_valid         (issue_valid),
     .issue_tag           (issue_tag),
+    .issue_late_out      (issue_late),
+    .issue_pending       (issue_pending),
     .credit_limit        (credit_limit),
     .credit_reset_flag   (credit_reset_flag),
     .xoff                (xoff),
@@ -311,6 +315,8 @@
     .res_tag            (res_tag),
     .issue_valid        (issue_valid),
     .issue_tag          (issue_tag),
+    .issue_late         (issue_late),
+    .issue_pending      (issue_pending),
     .credit_limit       (credit_limit),
     .credit_reset_flag  (credit_reset_flag),
     .xoff               (xoff),
