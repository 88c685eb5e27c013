--- a/rtl/backend.sv
+++ b/rtl/backend.sv
@@ -15,6 +15,7 @@
 
   input  logic [PORTS-1:0]                            issue_valid,
   input  logic [PORTS-1:0][TAG_WIDTH-1:0]             issue_tag,
+  input  logic                                        issue_pending,
   input  logic [GLOBAL_CHANNELS-1:0][7:0]             credit_limit,
   input  logic [GLOBAL_CHANNELS-1:0]                  credit_reset_flag,
   input  logic [PORTS-1:0]                            xoff,
@@ -42,7 +43,11 @@
   logic [BANKS-1:0][ROW_WIDTH-1:0]     write_row;
   logic [BANKS-1:0][RESULT_WIDTH-1:0]  write_data;
   logic [BANKS-1:0]                    write_take;
+  logic [BANKS-1:0]                    write_retry;
   logic [BANKS-1:0]                    write_issued;
+  logic [BANKS-1:0]                    check_valid;
+  logic [BANKS-1:0][ROW_WIDTH-1:0]     check_row;
+  logic [BANKS-1:0]                    check_defer;
 
   // Scoreboard to retire
   logic [BANKS-1:0]                    done_valid;
@@ -54,6 +59,7 @@
   logic [PORTS-1:0][TAG_WIDTH-1:0]     retire_tag;
   logic [PORTS-1:0]                    read_valid;
   logic [PORTS-1:0]                    slot_free;
+  logic                                issue_busy;
   logic [GLOBAL_CHANNELS-1:0]          chan_disabled;
 
   // Bank read returns
@@ -77,7 +83,8 @@
     .write_valid (write_valid),
     .write_row   (write_row),
     .write_data  (write_data),
-    .write_take  (write_take)
+    .write_take  (write_take),
+    .write_retry (write_retry)
   );
 
   tag_scoreboard u_scoreboard (
@@ -87,16 +94,27 @@
     .issue_tag          (issue_tag),
     .free_valid         (retire_valid),
     .free_tag           (retire_tag),
-    .check_valid        (write_take),
-    .check_row          (write_row),
+    .check_valid        (check_valid),
+    .check_defer        (check_defer),
+    .check_row          (check_row),
     .check_issued       (write_issued),
     .done_valid         (done_valid),
     .done_row           (done_row),
     .refresh_tag        (refresh_tag),
     .refresh_done       (refresh_done),
-    .stale_result_pulse (stale_result_pulse)
+    .stale_result_pulse (stale_result_pulse),
+    .issue_busy         (issue_busy)
   );
 
+  // Take the tags in flight a cycle late, since they come from the far engine crossbar
+  // A result reaches its bank at least four cycles after its command's load, so a tag that is still
+  // on its way at a check was on its way in the cycle before.
+  logic pending_q;
+
+  always_ff @(posedge clk) begin
+    pending_q <= issue_pending || issue_busy;
+  end
+
   for (genvar b = 0; b < BANKS; b++) begin : g_bank
     logic [PORTS-1:0]                 bank_read_valid;
     logic [PORTS-1:0][ROW_WIDTH-1:0]  bank_read_row;
@@ -114,7 +132,12 @@
       .write_row    (write_row[b]),
       .write_data   (write_data[b]),
       .write_issued (write_issued[b]),
+      .issue_pending (pending_q),
       .write_take   (write_take[b]),
+      .check_valid  (check_valid[b]),
+      .check_row    (check_row[b]),
+      .check_defer  (check_defer[b]),
+      .write_retry  (write_retry[b]),
       .read_valid   (bank_read_valid),
       .read_row     (bank_read_row),
       .read_chan    (retire_chan),
--- a/rtl/dispatch.sv
+++ b/rtl/dispatch.sv
@@ -41,6 +41,7 @@
 
   // Back end and configuration registers
   output logic [PORTS-1:0] issue_valid,
+  output logic issue_pending,
   output logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag,
   output logic [GLOBAL_CHANNELS-1:0][7:0] credit_limit,
   output logic [GLOBAL_CHANNELS-1:0] credit_reset_flag,
@@ -70,6 +71,9 @@
   logic [PORTS-1:0][PROFILE_WIDTH-1:0] load_profile;
   logic [PORTS-1:0][TAG_WIDTH-1:0] load_tag;
   logic [PORTS-1:0] load_committed;
+  logic [PORTS-1:0] dispatch_valid;
+  logic dispatch_waiting;
+  logic [PORTS-1:0][TAG_WIDTH-1:0] dispatch_tag;
 
   for (genvar p = 0; p < PORTS; p++) begin : g_port
     tag_allocator #(
@@ -98,6 +102,8 @@
       .cmd_tag(cmd_tag[p]),
       .burst_commit(burst_commit[p]),
       .burst_discard(burst_discard[p]),
+      .dispatch_valid(dispatch_valid[p]),
+      .dispatch_tag(dispatch_tag[p]),
       .issue_valid(issue_valid[p]),
       .issue_tag(issue_tag[p]),
       .credit_limit(credit_limit[p*CHANNELS +: CHANNELS]),
@@ -156,7 +162,13 @@
     .eng_ready(eng_ready),
     .eng_key(eng_key),
     .eng_profile(eng_profile),
-    .eng_tag(eng_tag)
+    .eng_tag(eng_tag),
+    .dispatch_valid(dispatch_valid),
+    .dispatch_tag(dispatch_tag),
+    .dispatch_waiting(dispatch_waiting)
   );
 
+  // Tags dispatched but not yet sent on to the scoreboard
+  assign issue_pending = dispatch_waiting || (|issue_valid);
+
 endmodule
--- a/rtl/engine_crossbar.sv
+++ b/rtl/engine_crossbar.sv
@@ -23,7 +23,12 @@
   input  logic [ENGINES-1:0] eng_ready,
   output logic [ENGINES-1:0][KEY_WIDTH-1:0] eng_key,
   output logic [ENGINES-1:0][PROFILE_WIDTH-1:0] eng_profile,
-  output logic [ENGINES-1:0][TAG_WIDTH-1:0] eng_tag
+  output logic [ENGINES-1:0][TAG_WIDTH-1:0] eng_tag,
+
+  // Tags of dispatched commands, one lane per group of engines
+  output logic [PORTS-1:0] dispatch_valid,
+  output logic [PORTS-1:0][TAG_WIDTH-1:0] dispatch_tag,
+  output logic dispatch_waiting
 );
 
   localparam int PAYLOAD_WIDTH = TAG_WIDTH + PROFILE_WIDTH + KEY_WIDTH;
@@ -34,6 +39,11 @@
     assign load_payload[p] = {load_tag[p], load_profile[p], load_key[p]};
   end
 
+  // Dispatched tags waiting for the scoreboard
+  logic [ENGINES-1:0] issue_waiting;
+  logic [ENGINES-1:0] issue_turn;
+  logic [ENGINES-1:0][TAG_WIDTH-1:0] out_tag;
+
   for (genvar e = 0; e < ENGINES; e++) begin : g_engine
     logic [PORTS-1:0] slot_valid_q;
     logic [PORTS-1:0] slot_committed_q;
@@ -44,6 +54,7 @@
     logic pick;
     logic last_q;
     logic out_valid_q;
+    logic issue_wait_q;
     logic [PAYLOAD_WIDTH-1:0] out_payload_q;
     logic out_free;
     logic out_load;
@@ -91,14 +102,14 @@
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
@@ -120,6 +131,54 @@
     // Drop eng_valid as soon as reset asserts
     assign eng_valid[e] = out_valid_q & rst_n;
     assign {eng_tag[e], eng_profile[e], eng_key[e]} = out_payload_q;
+
+    // Hold the output register until its tag has gone to the scoreboard
+    // The tag of a loaded command waits here for its lane's turn, and the register takes no other
+    // command meanwhile, so no tag is lost.
+    always_ff @(posedge clk) begin
+      if (!rst_n) begin
+        issue_wait_q <= 1'b0;
+      end else if (out_load) begin
+        issue_wait_q <= 1'b1;
+      end else if (issue_turn[e]) begin
+        issue_wait_q <= 1'b0;
+      end
+    end
+
+    assign issue_waiting[e] = issue_wait_q;
+    assign out_tag[e] = out_payload_q[PAYLOAD_WIDTH-1 -: TAG_WIDTH];
+  end
+
+  // Send the waiting tags to the scoreboard, one engine of each lane per cycle in turn
+  // Each lane serves its four engines in a fixed rotation, so a tag waits at most three cycles and
+  // reaches the scoreboard's issued state at most six cycles after its command is loaded. A reorder
+  // bank checks a result for a tag not yet issued twice more, in the next two cycles, to cover that.
+  localparam int LANE_ENGINES = ENGINES / PORTS;
+
+  logic [$clog2(LANE_ENGINES)-1:0] turn_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      turn_q <= '0;
+    end else begin
+      turn_q <= turn_q + 1'b1;
+    end
+  end
+
+  assign dispatch_waiting = |issue_waiting;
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
+      assign issue_turn[l * LANE_ENGINES + i] = lane_waiting[i] && turn_q == $clog2(LANE_ENGINES)'(i);
+    end
   end
 
 endmodule
--- a/rtl/reorder_bank.sv
+++ b/rtl/reorder_bank.sv
@@ -10,7 +10,12 @@
   input  logic [ROW_WIDTH-1:0]                write_row,
   input  logic [RESULT_WIDTH-1:0]             write_data,
   input  logic                                write_issued,
+  input  logic                                issue_pending,
   output logic                                write_take,
+  output logic                                check_valid,
+  output logic [ROW_WIDTH-1:0]                check_row,
+  output logic                                check_defer,
+  output logic                                write_retry,
 
   input  logic [PORTS-1:0]                    read_valid,
   input  logic [PORTS-1:0][ROW_WIDTH-1:0]     read_row,
@@ -86,23 +91,64 @@
   end
 
   // Write when no read wants the bank
-  assign write_take = write_valid && !read_now;
+  // A result whose tag is not yet issued while a dispatched tag is still on its way to the
+  // scoreboard may be the first result for that tag. The bank checks it again, up to twice, before
+  // it is dropped as stale, and takes no other write meanwhile. Every tag is issued within two
+  // cycles of the earliest result for it, so a result that is checked again is written once its
+  // tag is issued. The retry is a register, since its row select and the stage's take would
+  // otherwise follow the issued read.
+  logic                 retry_q;
+  logic                 retry_again_q;
+  logic [ROW_WIDTH-1:0] retry_row_q;
+  logic                 retry_check;
+  logic                 accept_now;
+
+  assign write_take = write_valid && !read_now && !retry_q;
+  assign write_retry = retry_q;
+  assign retry_check = retry_q && !read_now;
+  assign check_valid = write_take || retry_check;
+  // Every reader of the row, the scoreboard and the macro address alike, takes the row being checked
+  assign check_row = retry_q ? retry_row_q : write_row;
+  assign accept_now = check_valid && write_issued;
+  // A failed check is not yet stale where it will be tried again
+  assign check_defer = issue_pending && (write_take || !retry_again_q);
+
+  // Try again after a deferred check, and wait through a read
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      retry_q <= 1'b0;
+      retry_again_q <= 1'b0;
+    end else begin
+      retry_q <= (check_valid && check_defer && !write_issued) || (retry_q && read_now);
+      if (write_take) begin
+        retry_again_q <= 1'b0;
+      end else if (retry_check) begin
+        retry_again_q <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (write_take) begin
+      retry_row_q <= write_row;
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       mem_ce <= 1'b0;
       mem_we <= 1'b0;
     end else begin
-      mem_ce <= read_now || (write_take && write_issued);
-      mem_we <= !read_now && write_take && write_issued;
+      mem_ce <= read_now || accept_now;
+      mem_we <= !read_now && accept_now;
     end
   end
 
   always_ff @(posedge clk) begin
     if (read_now) begin
       mem_addr <= read_addr;
-    end else if (write_take) begin
-      mem_addr <= write_row;
+    end else if (check_valid) begin
+      mem_addr <= check_row;
     end
   end
 
--- a/rtl/result_crossbar.sv
+++ b/rtl/result_crossbar.sv
@@ -15,7 +15,8 @@
   output logic [BANKS-1:0]                      write_valid,
   output logic [BANKS-1:0][ROW_WIDTH-1:0]       write_row,
   output logic [BANKS-1:0][RESULT_WIDTH-1:0]    write_data,
-  input  logic [BANKS-1:0]                      write_take
+  input  logic [BANKS-1:0]                      write_take,
+  input  logic [BANKS-1:0]                      write_retry
 );
 
   localparam int ENTRY_WIDTH = RESULT_WIDTH + ROW_WIDTH;
@@ -104,10 +105,11 @@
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
@@ -170,8 +172,9 @@
   // A queue already picked needs a second entry, because its head leaves only when the stage loads.
   always_comb begin
     for (int b = 0; b < BANKS; b++) begin
-      stage_load[b] = pick_valid[b] && (!write_valid[b] || write_take[b]);
-      pick_open[b] = !pick_valid[b] || stage_load[b];
+      // Neither load the stage nor pick while the bank checks a result again, which is rare and short
+      stage_load[b] = pick_valid[b] && (!write_valid[b] || write_take[b]) && !write_retry[b];
+      pick_open[b] = (!pick_valid[b] || stage_load[b]) && !write_retry[b];
       for (int p = 0; p < RESULT_PORTS; p++) begin
         pick_request[b][p] = pick_select[b][p] ? (count[p][b] > COUNT_WIDTH'(1)) : (count[p][b] != '0);
         pop[p][b] = stage_load[b] && pick_select[b][p];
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
@@ -370,20 +376,25 @@
   end
 
   // Register the scoreboard issue and the counter pulses
+  // A tag is issued when its command is dispatched, so the tags of an open or discarded burst are
+  // never issued, and a result for one is stale.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       issue_valid_q <= 1'b0;
-      issue_tag_q <= '0;
       discard_pulse_q <= 1'b0;
       drop_pulse_q <= 1'b0;
     end else begin
-      issue_valid_q <= cmd_accept;
-      issue_tag_q <= cmd_tag;
+      issue_valid_q <= dispatch_valid;
       discard_pulse_q <= burst_discard;
       drop_pulse_q <= cmd_drop;
     end
   end
 
+  // The tag counts only with its valid, and comes from the engine crossbar, so it takes no reset
+  always_ff @(posedge clk) begin
+    issue_tag_q <= dispatch_tag;
+  end
+
   assign issue_valid = issue_valid_q;
   assign issue_tag = issue_tag_q;
   assign discard_count_pulse = discard_pulse_q;
--- a/rtl/tag_scoreboard.sv
+++ b/rtl/tag_scoreboard.sv
@@ -12,6 +12,7 @@
   input  logic [PORTS-1:0][TAG_WIDTH-1:0]     free_tag,
 
   input  logic [BANKS-1:0]                    check_valid,
+  input  logic [BANKS-1:0]                    check_defer,
   input  logic [BANKS-1:0][ROW_WIDTH-1:0]     check_row,
   output logic [BANKS-1:0]                    check_issued,
   output logic [BANKS-1:0]                    done_valid,
@@ -20,7 +21,8 @@
   input  logic [PORTS-1:0][TAG_WIDTH-1:0]     refresh_tag,
   output logic [PORTS-1:0]                    refresh_done,
 
-  output logic                                stale_result_pulse
+  output logic                                stale_result_pulse,
+  output logic                                issue_busy
 );
 
   // State per tag: FREE 00, ISSUED 01, DONE 10
@@ -64,7 +66,7 @@
     for (int b = 0; b < BANKS; b++) begin
       check_issued[b] = issued[{check_row[b], 2'(b)}];
       accept[b] = check_valid[b] && check_issued[b];
-      stale[b] = check_valid[b] && !check_issued[b];
+      stale[b] = check_valid[b] && !check_issued[b] && !check_defer[b];
     end
   end
 
@@ -147,5 +149,6 @@
   end
 
   assign stale_result_pulse = stale_backlog != '0;
+  assign issue_busy = |issue_valid_q;
 
 endmodule
--- a/rtl/terrapin_lar.sv
+++ b/rtl/terrapin_lar.sv
@@ -90,6 +90,7 @@
 
   logic [PORTS-1:0] issue_valid;
   logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag;
+  logic issue_pending;
   logic [GLOBAL_CHANNELS-1:0][7:0] credit_limit;
   logic [GLOBAL_CHANNELS-1:0] credit_reset_flag;
   logic [PORTS-1:0] xoff;
@@ -283,6 +284,7 @@
     .eng_tag             (eng_tag),
     .issue_valid         (issue_valid),
     .issue_tag           (issue_tag),
+    .issue_pending       (issue_pending),
     .credit_limit        (credit_limit),
     .credit_reset_flag   (credit_reset_flag),
     .xoff                (xoff),
@@ -311,6 +313,7 @@
     .res_tag            (res_tag),
     .issue_valid        (issue_valid),
     .issue_tag          (issue_tag),
+    .issue_pending      (issue_pending),
     .credit_limit       (credit_limit),
     .credit_reset_flag  (credit_reset_flag),
     .xoff               (xoff),
