--- a/tb/terrapin_lar_tb.sv
+++ b/tb/terrapin_lar_tb.sv
@@ -284,6 +284,7 @@
   bit doomed [MAX_COMMANDS];
   bit sent_once [MAX_COMMANDS];
   bit measured [MAX_COMMANDS];
+  bit answered [MAX_COMMANDS];
   int executions [MAX_COMMANDS];
   logic [9:0] command_tag [MAX_COMMANDS];
   int release_cycle [MAX_COMMANDS];
@@ -291,6 +292,9 @@
   real close_time [MAX_COMMANDS];
   int command_count = 0;
 
+  // Command of each result, found by the result's low word
+  int result_owner [logic [63:0]];
+
   // Channel configuration as last written over the ring
   int cfg_base [CHANNELS] = '{default: 0};
   int cfg_size [CHANNELS] = '{default: 0};
@@ -419,6 +423,9 @@
   int stall_percent = 0;
   int latency_min = 4;
   int latency_max = 40;
+  int late_tag = -1;
+  int late_cycles = 0;
+  int late_overtaken = 0;
   bit res_busy [ENGINES] = '{default: 0};
   int res_id [ENGINES] = '{default: 0};
   bit stale_pending [ENGINES] = '{default: 0};
@@ -500,6 +507,7 @@
   function automatic int new_command(int p, int g);
     int id;
     command_t command;
+    logic [127:0] result;
     id = command_count;
     if (id >= MAX_COMMANDS) begin
       fail("command table full");
@@ -520,6 +528,8 @@
     command.key[63:0] = {32'(id), 32'(random64())};
     command.key[127:64] = command.two_keys ? random64() : 64'd0;
     commands[id] = command;
+    result = result_of(command.key, command.profile);
+    result_owner[result[63:0]] = id;
     if (budget[p] > 0) begin
       budget[p]--;
     end
@@ -831,19 +841,44 @@
     end
   endfunction
 
+  // Find the command that a result belongs to, or -1
+  function automatic int owner_of(logic [127:0] result);
+    int id;
+    if (!result_owner.exists(result[63:0])) begin
+      return -1;
+    end
+    id = result_owner[result[63:0]];
+    return result_of(commands[id].key, commands[id].profile) === result ? id : -1;
+  endfunction
+
   // Match one response to the oldest waiting command of its channel
   function automatic void take_response(int p, int g, logic [127:0] result);
     int id;
+    int owner;
     logic [127:0] expected;
+
+    // Count a repeated response as sent but leave the waiting commands in place, so the responses
+    // after it are still matched to their own commands
+    owner = owner_of(result);
+    if (owner >= 0 && answered[owner]) begin
+      fail($sformatf("channel %0d: command %0d answered twice", g, owner));
+      accounted[g]++;
+      last_progress[g] = core_cycle;
+      return;
+    end
+
     if (pending[g].size() == 0) begin
       fail($sformatf("channel %0d: response %h with no command waiting", g, result));
       return;
     end
     id = pending[g].pop_front();
     expected = result_of(commands[id].key, commands[id].profile);
-    if (result !== expected) begin
+    if (result !== expected && owner >= 0) begin
+      fail($sformatf("channel %0d: command %0d answered with the result of command %0d", g, id, owner));
+    end else if (result !== expected) begin
       fail($sformatf("channel %0d: command %0d answered with %h, expected %h", g, id, result, expected));
     end
+    answered[id] = 1'b1;
     if (executions[id] == 0) begin
       fail($sformatf("channel %0d: response for command %0d, which no engine received", g, id));
     end else begin
@@ -1075,6 +1110,23 @@
   always @(txa_data or txa_ctl or txa_valid) tx_edge_check(0);
   always @(txb_data or txb_ctl or txb_valid) tx_edge_check(1);
 
+  // Tell whether the result of the command after this one on its channel is already in the block
+  function automatic bit successor_done(int id);
+    int g;
+    int next;
+    g = commands[id].channel;
+    foreach (pending[g][i]) begin
+      if (pending[g][i] == id) begin
+        if (i + 1 >= pending[g].size()) begin
+          return 1'b0;
+        end
+        next = pending[g][i + 1];
+        return executions[next] > 0 && tag_owner[command_tag[next]] != next;
+      end
+    end
+    return 1'b0;
+  endfunction
+
   // Engine accepts a command
   function automatic void engine_accept(int e);
     logic [127:0] key;
@@ -1123,6 +1175,9 @@
     tag_owner[tag] = id;
     release_cycle[id] = hold_results || hold_channel[command.channel] ? NEVER
                                                                       : core_cycle + random_range(latency_min, latency_max);
+    if (tag == late_tag && release_cycle[id] != NEVER) begin
+      release_cycle[id] += late_cycles;
+    end
     engine_queue[e].push_back(id);
   endfunction
 
@@ -1206,6 +1261,9 @@
             end
           end
           tag_owner[command_tag[id]] = -1;
+          if (int'(command_tag[id]) == late_tag && successor_done(id)) begin
+            late_overtaken++;
+          end
 
           // Send a second result for the same tag now and then, which the block must drop
           if (chance(duplicate_percent)) begin
@@ -2587,11 +2645,224 @@
     channel_on[g] = 1'b1;
   endtask
 
+  // Wait until a channel has answered a number of commands since a count taken before
+  task automatic wait_responses(int g, int start, int count, int limit);
+    for (int waited = 0; waited < limit && responses_on[g] - start < count; waited++) begin
+      @(posedge core_clk);
+    end
+    if (responses_on[g] - start < count) begin
+      fail($sformatf("channel %0d: %0d responses in %0d cycles, expected %0d", g, responses_on[g] - start, limit,
+                     count));
+    end
+  endtask
+
+  // Give a channel a ring of another size at the same base, with the steps that the host must take
+  task automatic resize_ring(int g, int size);
+    int epoch;
+    int start;
+    $display("[%0.3f ns] channel %0d: ring of %0d tags to %0d", $realtime, g, cfg_size[g], size);
+
+    // Stop, drain and disable
+    channel_on[g] = 1'b0;
+    wait_channel_idle(g, 4000);
+    config_disable(g, 0, 0, 0);
+
+    // Load the new ring and wait for the credit reset
+    epoch = epochs[g];
+    config_write(g, cfg_base[g], size, 1'b1);
+    wait_epoch(g, epoch, 4000);
+
+    // Turn the new ring twice
+    start = responses_on[g];
+    channel_on[g] = 1'b1;
+    wait_responses(g, start, 2 * size + 8, 6000);
+  endtask
+
+  // Rings of one, two and three tags on every channel under traffic with no gaps, then one channel
+  // of each port from one tag to more and back. Channel 15 takes tag 1023 alone, so its head steps
+  // from the last tag to the base.
+  task automatic small_rings();
+    int ring_base [CHANNELS] = '{0, 65, 130, 195, 260, 325, 390, 455, 514, 579, 644, 709, 774, 839, 904, 1023};
+    int ring_size [CHANNELS] = '{1, 2, 3, 1, 3, 2, 1, 3, 2, 1, 3, 1, 2, 3, 1, 1};
+    int epoch [CHANNELS];
+    int start [CHANNELS];
+    bit turned;
+    int waited;
+    logic [31:0] value;
+    $display("[%0.3f ns] rings of one, two and three tags", $realtime);
+
+    // Disable the drained channels, then load the small rings
+    for (int g = 0; g < CHANNELS; g++) begin
+      config_disable(g, 0, 0, 0);
+    end
+    for (int g = 0; g < CHANNELS; g++) begin
+      epoch[g] = epochs[g];
+      config_write(g, ring_base[g], ring_size[g], 1'b1);
+    end
+    for (int g = 0; g < CHANNELS; g++) begin
+      wait_epoch(g, epoch[g], 4000);
+    end
+
+    // Run every ring until it has answered 24 commands
+    latency_min = 1;
+    latency_max = 12;
+    for (int g = 0; g < CHANNELS; g++) begin
+      channel_on[g] = 1'b1;
+      start[g] = responses_on[g];
+    end
+    traffic(0, 1'b0, 8, 2, 0);
+    traffic(1, 1'b0, 8, 2, 0);
+    turned = 1'b0;
+    for (waited = 0; waited < 20000 && !turned; waited += 100) begin
+      wait_cycles(100);
+      turned = 1'b1;
+      for (int g = 0; g < CHANNELS; g++) begin
+        turned &= responses_on[g] - start[g] >= 24;
+      end
+    end
+    for (int g = 0; g < CHANNELS; g++) begin
+      if (responses_on[g] - start[g] < 24) begin
+        fail($sformatf("channel %0d: %0d responses in %0d cycles on its ring of %0d", g, responses_on[g] - start[g],
+                       waited, cfg_size[g]));
+      end
+    end
+    $display("[%0.3f ns] every small ring answered 24 commands in %0d cycles", $realtime, waited);
+
+    // Channels 3 and 11 from one tag to more and back, while the other rings carry on
+    fork
+      begin
+        resize_ring(3, 5);
+        resize_ring(3, 1);
+      end
+      begin
+        resize_ring(11, 64);
+        resize_ring(11, 1);
+      end
+    join
+
+    // Every tag free and every channel ready after the drain
+    drain(6000);
+    latency_min = 4;
+    latency_max = 40;
+    check_counters(0, 0, 0, 0);
+    for (int g = 0; g < CHANNELS; g++) begin
+      ring_read(REG_CHAN_STATUS + 8'(g), value);
+      if (value != 32'h0003_0000) begin
+        fail($sformatf("channel %0d: status %h after the small rings, expected READY with no tag in use", g, value));
+      end
+    end
+  endtask
+
+  // Give one channel a ring of 513 tags and run it until its head has wrapped twice. At the wrap from
+  // base + 512 to base the two tags differ in bit 9 alone. The last tag's result is held back 100
+  // cycles on every turn, so the base is done before the head wraps and only the refresh after the
+  // grant can make the head ready.
+  task automatic long_ring_wrap(input int g, input int base, output bit stalled);
+    int saved_base [CHANNELS];
+    int saved_size [CHANNELS];
+    bit moved [CHANNELS];
+    int epoch [CHANNELS];
+    int start;
+    int count;
+    int waited;
+    $display("[%0.3f ns] channel %0d: ring of 513 tags from %0d", $realtime, g, base);
+
+    // Disable the channel and every ring that the new one overlaps
+    for (int h = 0; h < CHANNELS; h++) begin
+      saved_base[h] = cfg_base[h];
+      saved_size[h] = cfg_size[h];
+      moved[h] = h == g || (cfg_enabled[h] && cfg_base[h] < base + 513 && base < cfg_base[h] + cfg_size[h]);
+      if (moved[h]) begin
+        config_disable(h, 0, 0, 0);
+      end
+    end
+
+    // Load the long ring and wait for the credit reset
+    epoch[g] = epochs[g];
+    config_write(g, base, 513, 1'b1);
+    wait_epoch(g, epoch[g], 4000);
+
+    // Run it, with the other port on its small rings, until 1040 responses or a stall of 1000 cycles
+    late_tag = base + 512;
+    late_cycles = 100;
+    late_overtaken = 0;
+    start = responses_on[g];
+    channel_on[g] = 1'b1;
+    traffic(0, 1'b0, 8, 2, 0);
+    traffic(1, 1'b0, 8, 2, 0);
+    for (waited = 0; waited < 8000 && responses_on[g] - start < 1040 && core_cycle - last_progress[g] < 1000;
+         waited++) begin
+      @(posedge core_clk);
+    end
+    count = responses_on[g] - start;
+    late_tag = -1;
+
+    // Give up on a ring that stopped, since the restore below needs it drained
+    stalled = count < 1040;
+    if (stalled) begin
+      if (core_cycle - last_progress[g] >= 1000) begin
+        fail($sformatf("channel %0d: no response for 1000 cycles after %0d on its ring of 513 tags", g, count));
+      end else begin
+        fail($sformatf("channel %0d: %0d responses in %0d cycles on its ring of 513 tags, expected 1040", g, count,
+                       waited));
+      end
+      drain(2000);
+      return;
+    end
+    $display("[%0.3f ns] channel %0d: 1040 responses in %0d cycles, base done at %0d of the wraps", $realtime, g,
+             waited, late_overtaken);
+    if (late_overtaken < 2) begin
+      fail($sformatf("channel %0d: base done before the wrap only %0d times, expected 2", g, late_overtaken));
+    end
+
+    // Drain, then load the rings that were there before
+    drain(6000);
+    config_disable(g, 0, 0, 0);
+    for (int h = 0; h < CHANNELS; h++) begin
+      if (moved[h]) begin
+        epoch[h] = epochs[h];
+        config_write(h, saved_base[h], saved_size[h], 1'b1);
+      end
+    end
+    for (int h = 0; h < CHANNELS; h++) begin
+      if (moved[h]) begin
+        wait_epoch(h, epoch[h], 4000);
+        channel_on[h] = 1'b1;
+      end
+    end
+  endtask
+
+  // One ring of 513 tags on each port. Channel 5's ring stays below the small rings of port B, and
+  // channel 14's ends at tag 1023, just above those of port A.
+  task automatic long_rings();
+    logic [31:0] value;
+    bit stalled;
+    long_ring_wrap(5, 1, stalled);
+    if (!stalled) begin
+      long_ring_wrap(14, 511, stalled);
+    end
+
+    // End the run at a stalled ring, or check that every tag is free and every channel ready
+    if (stalled) begin
+      $display("BENCH FAIL");
+      $finish;
+    end else begin
+      drain(6000);
+      check_counters(0, 0, 0, 0);
+      for (int g = 0; g < CHANNELS; g++) begin
+        ring_read(REG_CHAN_STATUS + 8'(g), value);
+        if (value != 32'h0003_0000) begin
+          fail($sformatf("channel %0d: status %h after the long rings, expected READY with no tag in use", g, value));
+        end
+      end
+    end
+  endtask
+
   task automatic test_ring();
     logic [31:0] value;
     int epoch;
     bit first_after;
-    watchdog_us = 60.0;
+    watchdog_us = 150.0;
     start_up();
     for (int p = 0; p < 2; p++) begin
       traffic(p, 1'b0, 8, 2, 2);
@@ -2638,9 +2909,12 @@
     echo_hold[13] = 1'b1;
     epoch = epochs[13];
     ring_write(REG_CHAN_CFG + 8'd13, {1'b1, 4'd0, 11'd64, 6'd0, 10'd832});
-    while (!host_flag[13]) begin
+    for (int waited = 0; waited < 1500 && !host_flag[13]; waited++) begin
       @(posedge core_clk);
     end
+    if (!host_flag[13]) begin
+      fail("channel 13: no credit-reset flag after the first enable");
+    end
     ring_write(REG_CHAN_CFG + 8'd13, 32'd0);
     ring_write(REG_CHAN_CFG + 8'd13, {1'b1, 4'd0, 11'd64, 6'd0, 10'd832});
     echo_hold[13] = 1'b0;
@@ -2726,6 +3000,8 @@
     if (value[17:16] != 2'd3 || value[10:0] != 11'd0) begin
       fail($sformatf("channel 3 status %h at the end", value));
     end
+    small_rings();
+    long_rings();
   endtask
 
   task automatic test_tx_loss();
@@ -3174,7 +3450,7 @@
     int id;
     int held [CHANNELS];
     int layout_base [CHANNELS] = '{768, 612, 63, 130, 289, 512, 384, 960, 832, 0, 640, 717, 128, 448, 835, 256};
-    int layout_size [CHANNELS] = '{64, 28, 65, 126, 95, 100, 64, 64, 3, 63, 77, 51, 2, 64, 125, 33};
+    int layout_size [CHANNELS] = '{64, 28, 65, 126, 95, 100, 64, 64, 3, 63, 77, 51, 1, 64, 125, 33};
     watchdog_us = 300.0;
     start_up();
     for (int g = 0; g < CHANNELS; g++) begin
@@ -3301,7 +3577,7 @@
       end
     end
 
-    // Enable them on a new layout, with sizes from 2 to 126, odd bases and the two ports' rings
+    // Enable them on a new layout, with sizes from 1 to 126, odd bases and the two ports' rings
     // interleaved, so every channel's ring registers change
     for (int g = 0; g < CHANNELS; g++) begin
       if (g != 14) begin
@@ -3407,6 +3683,7 @@
       doomed[i] = 0;
       sent_once[i] = 0;
       measured[i] = 0;
+      answered[i] = 0;
       executions[i] = 0;
       command_tag[i] = '0;
       command_burst[i] = 0;
