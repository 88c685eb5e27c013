--- a/rtl/dispatch.sv
+++ b/rtl/dispatch.sv
@@ -70,6 +70,8 @@
   logic [PORTS-1:0][PROFILE_WIDTH-1:0] load_profile;
   logic [PORTS-1:0][TAG_WIDTH-1:0] load_tag;
   logic [PORTS-1:0] load_committed;
+  logic [PORTS-1:0] dispatch_valid;
+  logic [PORTS-1:0][TAG_WIDTH-1:0] dispatch_tag;
 
   for (genvar p = 0; p < PORTS; p++) begin : g_port
     tag_allocator #(
@@ -98,6 +100,8 @@
       .cmd_tag(cmd_tag[p]),
       .burst_commit(burst_commit[p]),
       .burst_discard(burst_discard[p]),
+      .dispatch_valid(dispatch_valid[p]),
+      .dispatch_tag(dispatch_tag[p]),
       .issue_valid(issue_valid[p]),
       .issue_tag(issue_tag[p]),
       .credit_limit(credit_limit[p*CHANNELS +: CHANNELS]),
@@ -156,7 +160,9 @@
     .eng_ready(eng_ready),
     .eng_key(eng_key),
     .eng_profile(eng_profile),
-    .eng_tag(eng_tag)
+    .eng_tag(eng_tag),
+    .dispatch_valid(dispatch_valid),
+    .dispatch_tag(dispatch_tag)
   );
 
 endmodule
--- a/rtl/engine_crossbar.sv
+++ b/rtl/engine_crossbar.sv
@@ -23,7 +23,11 @@
   input  logic [ENGINES-1:0] eng_ready,
   output logic [ENGINES-1:0][KEY_WIDTH-1:0] eng_key,
   output logic [ENGINES-1:0][PROFILE_WIDTH-1:0] eng_profile,
-  output logic [ENGINES-1:0][TAG_WIDTH-1:0] eng_tag
+  output logic [ENGINES-1:0][TAG_WIDTH-1:0] eng_tag,
+
+  // Tags of dispatched commands, one lane per group of engines
+  output logic [PORTS-1:0] dispatch_valid,
+  output logic [PORTS-1:0][TAG_WIDTH-1:0] dispatch_tag
 );
 
   localparam int PAYLOAD_WIDTH = TAG_WIDTH + PROFILE_WIDTH + KEY_WIDTH;
@@ -34,6 +38,24 @@
     assign load_payload[p] = {load_tag[p], load_profile[p], load_key[p]};
   end
 
+  // Lanes that send the tags of loaded commands to the scoreboard
+  // Each lane serves its four engines in a fixed rotation, one tag a cycle.
+  localparam int LANE_ENGINES = ENGINES / PORTS;
+  localparam int TURN_WIDTH = $clog2(LANE_ENGINES);
+
+  logic [TURN_WIDTH-1:0] turn_q;
+  logic [ENGINES-1:0] issue_waiting;
+  logic [ENGINES-1:0] issue_turn;
+  logic [ENGINES-1:0][TAG_WIDTH-1:0] out_tag;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      turn_q <= '0;
+    end else begin
+      turn_q <= turn_q + 1'b1;
+    end
+  end
+
   for (genvar e = 0; e < ENGINES; e++) begin : g_engine
     logic [PORTS-1:0] slot_valid_q;
     logic [PORTS-1:0] slot_committed_q;
@@ -44,6 +66,10 @@
     logic pick;
     logic last_q;
     logic out_valid_q;
+    logic out_full_q;
+    logic issue_wait_q;
+    logic issue_wait_next;
+    logic show_next;
     logic [PAYLOAD_WIDTH-1:0] out_payload_q;
     logic out_free;
     logic out_load;
@@ -90,15 +116,29 @@
 
     // Alternate between the ports when both are ready
     assign pick = candidate[1] & (~candidate[0] | ~last_q);
-    assign out_free = ~out_valid_q | eng_ready[e];
-    assign out_load = out_free & (|candidate);
+    assign out_free = ~out_full_q | (out_valid_q & eng_ready[e]);
+    assign out_load = out_free & (|candidate) & ~issue_wait_q;
+
+    // Hold a loaded command in the output register until its tag has gone to the scoreboard,
+    // and show it to the engine no earlier than the cycle before its lane's turn
+    // A tag reaches the issued state three cycles after its turn, and the engine's result reaches
+    // its bank four cycles after the command is first shown at the earliest, so no result of a
+    // dispatched command ever finds its tag not yet issued. A command waits at most two cycles.
+    assign issue_wait_next = out_load | (issue_wait_q & ~issue_turn[e]);
+    assign show_next = ~issue_wait_next
+                     || turn_q + TURN_WIDTH'(1) == TURN_WIDTH'(e % LANE_ENGINES)
+                     || turn_q + TURN_WIDTH'(2) == TURN_WIDTH'(e % LANE_ENGINES);
 
     always_ff @(posedge clk) begin
       if (!rst_n) begin
+        out_full_q <= 1'b0;
         out_valid_q <= 1'b0;
+        issue_wait_q <= 1'b0;
         last_q <= 1'b0;
       end else begin
-        out_valid_q <= ~out_free | (|candidate);
+        out_full_q <= ~out_free | out_load;
+        out_valid_q <= (~out_free | out_load) & show_next;
+        issue_wait_q <= issue_wait_next;
         if (out_load) begin
           last_q <= pick;
         end
@@ -120,6 +160,22 @@
     // Drop eng_valid as soon as reset asserts
     assign eng_valid[e] = out_valid_q & rst_n;
     assign {eng_tag[e], eng_profile[e], eng_key[e]} = out_payload_q;
+    assign issue_waiting[e] = issue_wait_q;
+    assign out_tag[e] = out_payload_q[PAYLOAD_WIDTH-1 -: TAG_WIDTH];
+  end
+
+  for (genvar l = 0; l < PORTS; l++) begin : g_lane
+    logic [LANE_ENGINES-1:0] lane_waiting;
+    logic [LANE_ENGINES-1:0][TAG_WIDTH-1:0] lane_tag;
+
+    assign lane_waiting = issue_waiting[l * LANE_ENGINES +: LANE_ENGINES];
+    assign lane_tag = out_tag[l * LANE_ENGINES +: LANE_ENGINES];
+    assign dispatch_valid[l] = lane_waiting[turn_q];
+    assign dispatch_tag[l] = lane_tag[turn_q];
+
+    for (genvar i = 0; i < LANE_ENGINES; i++) begin : g_turn
+      assign issue_turn[l * LANE_ENGINES + i] = lane_waiting[i] && turn_q == TURN_WIDTH'(i);
+    end
   end
 
 endmodule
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
@@ -39,6 +39,10 @@
   output logic burst_commit,
   output logic burst_discard,
 
+  // Tags of commands dispatched to the engines
+  input  logic dispatch_valid,
+  input  logic [TAG_WIDTH-1:0] dispatch_tag,
+
   // Back end and configuration registers
   output logic issue_valid,
   output logic [TAG_WIDTH-1:0] issue_tag,
@@ -335,13 +339,15 @@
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
@@ -370,6 +376,8 @@
   end
 
   // Register the scoreboard issue and the counter pulses
+  // A tag is issued when its command is dispatched, so the tags of an open or discarded burst are
+  // never issued, and a result for one is stale.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       issue_valid_q <= 1'b0;
@@ -377,8 +385,8 @@
       discard_pulse_q <= 1'b0;
       drop_pulse_q <= 1'b0;
     end else begin
-      issue_valid_q <= cmd_accept;
-      issue_tag_q <= cmd_tag;
+      issue_valid_q <= dispatch_valid;
+      issue_tag_q <= dispatch_tag;
       discard_pulse_q <= burst_discard;
       drop_pulse_q <= cmd_drop;
     end
