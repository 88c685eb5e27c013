--- a/tb/terrapin_lar_tb.sv
+++ b/tb/terrapin_lar_tb.sv
@@ -346,6 +346,8 @@
   int control_words [2] = '{default: 0};
   int cleared_word [CHANNELS] = '{default: 0};
   bit hold_channel [CHANNELS] = '{default: 0};
+  bit restart_watch [CHANNELS] = '{default: 0};
+  int restart_reports [CHANNELS] = '{default: 0};
 
   // Host lane state, by port
   typedef struct packed {
@@ -381,6 +383,9 @@
   real key_capture [2] = '{default: 0.0};
   int xoff_words [2] = '{default: 0};
   int expected_discards [2] = '{default: 0};
+  // Channel and commands that took tags of the last faulty burst of each port
+  int fault_channel [2] = '{default: -1};
+  int fault_accepted [2] = '{default: 0};
   int expected_drops [2] = '{default: 0};
   bit drops_known [2] = '{default: 1'b1};
   bit drop_window [CHANNELS] = '{default: 0};
@@ -423,6 +428,8 @@
   int stall_percent = 0;
   int latency_min = 4;
   int latency_max = 40;
+  bit fast_engines = 1'b0;
+  int early_offers = 0;
   int late_tag = -1;
   int late_cycles = 0;
   int late_overtaken = 0;
@@ -431,6 +438,8 @@
   bit stale_pending [ENGINES] = '{default: 0};
   logic [9:0] stale_tag [ENGINES] = '{default: '0};
   int stale_accepted = 0;
+  bit stale_replay [ENGINES] = '{default: 0};
+  logic [127:0] stale_result [ENGINES] = '{default: '0};
   int duplicate_percent = 0;
   bit repeat_allowed [CHANNELS] = '{default: 0};
   int disabled_since [CHANNELS] = '{default: 0};
@@ -725,6 +734,13 @@
     // After a word with control bits 110, the closing word's good CRC covers that word too, and the
     // empty burst that this word opens is not counted.
     if (fault != FAULT_NONE) begin
+      fault_channel[p] = chosen;
+      fault_accepted[p] = 0;
+      foreach (ids[i]) begin
+        if (!drop_window[g] && reaches_allocator(fault, i, i == ids.size() - 1)) begin
+          fault_accepted[p]++;
+        end
+      end
       push_control(p, fault == FAULT_ILLEGAL_REOPEN, chosen, fault == FAULT_CRC_CLOSE);
       if (fault == FAULT_ILLEGAL_REOPEN) begin
         push_control(p, 1'b0, 0, 1'b0);
@@ -988,6 +1004,13 @@
     end
     report = data[58:56];
     g = 8 * p + report;
+    if (restart_watch[g] && host_ready[g] && !flags[report]) begin
+      restart_reports[g]++;
+      if (data[47:40] != accounted[g]) begin
+        fail($sformatf("channel %0d: responses-sent total %0d reported with its flag clear after a restart, expected %0d",
+                       g, data[47:40], accounted[g]));
+      end
+    end
     if (flags[report] && data[55:48] != 8'd0) begin
       fail($sformatf("port %0d: credit limit %0d reported for channel %0d while its flag is set", p, data[55:48],
                      report));
@@ -1252,6 +1275,7 @@
         if (res_id[e] < 0) begin
           stale_accepted++;
           stale_pending[e] = 1'b0;
+          stale_replay[e] = 1'b0;
         end else begin
           id = res_id[e];
           for (int i = 0; i < engine_queue[e].size(); i++) begin
@@ -1276,6 +1300,13 @@
     previous_edge = now;
   endfunction
 
+  // Tell whether the command on an engine port is one that the engine has not taken yet
+  function automatic bit shown_untaken(int e);
+    int id;
+    id = int'(eng_key[128 * e + 32 +: 32]);
+    return id >= 0 && id < command_count && sent_once[id] && executions[id] == 0;
+  endfunction
+
   // Drive engine ready and results on each falling edge
   function automatic void core_drive();
     int pick;
@@ -1287,7 +1318,16 @@
           res_busy[e] = 1'b1;
           res_id[e] = -1;
           res_tag[10 * e +: 10] = stale_tag[e];
-          res_data[128 * e +: 128] = {random64(), random64()};
+          res_data[128 * e +: 128] = stale_replay[e] ? stale_result[e] : {random64(), random64()};
+        end else if (fast_engines && core_rst_n === 1'b1 && eng_valid[e] === 1'b1 && eng_ready[e]
+                     && shown_untaken(e)) begin
+          // Offer the result of the command on eng_valid in the cycle that takes it. It can then reach
+          // its bank before its tag is issued.
+          res_busy[e] = 1'b1;
+          res_id[e] = int'(eng_key[128 * e + 32 +: 32]);
+          res_tag[10 * e +: 10] = eng_tag[10 * e +: 10];
+          res_data[128 * e +: 128] = result_of(eng_key[128 * e +: 128], eng_profile[22 * e +: 22]);
+          early_offers++;
         end else if (core_rst_n === 1'b1) begin
           for (int i = 0; i < engine_queue[e].size(); i++) begin
             if (release_cycle[engine_queue[e][i]] <= core_cycle) begin
@@ -1478,6 +1518,7 @@
       shown_id[e] = -1;
       res_busy[e] = 1'b0;
       stale_pending[e] = 1'b0;
+      stale_replay[e] = 1'b0;
       held_valid[e] = 1'b0;
       last_order[0][e] = 0;
       last_order[1][e] = 0;
@@ -3659,6 +3700,628 @@
     check_counter(REG_CFG_REJECTS, "CFG_REJECTS", expected_rejects, 0);
   endtask
 
+  // Wait until a port's lane is between bursts with nothing queued
+  task automatic wait_lane_idle(int p);
+    int waited;
+    for (waited = 0; waited < 1000 && (rx_queue[p].size() > 0 || burst_open[p]); waited++) begin
+      @(posedge core_clk);
+    end
+    if (rx_queue[p].size() > 0 || burst_open[p]) begin
+      fail($sformatf("port %0d: lane still busy after 1000 cycles", p));
+    end
+  endtask
+
+  // Queue a burst with idle cycles before each command and before the closing word, so that it stays
+  // open for a while, and return its first command. Its commands follow in order.
+  function automatic int push_slow_burst(int p, int c, int count, int gaps, int tail_gaps, bit bad_crc);
+    int g;
+    int id;
+    int first;
+    g = 8 * p + c;
+    first = command_count;
+    burst_count[p]++;
+    push_control(p, 1'b1, c, 1'b0);
+    for (int i = 0; i < count; i++) begin
+      id = new_command(p, g);
+      for (int k = 0; k < gaps; k++) begin
+        push_gap(p);
+      end
+      push_command(p, id, 1'b0, 1'b0);
+      command_burst[id] = burst_count[p];
+      sent_total[g]++;
+      pending[g].push_back(id);
+      doomed[id] = bad_crc;
+    end
+    for (int k = 0; k < tail_gaps; k++) begin
+      push_gap(p);
+    end
+    push_control(p, 1'b0, 0, bad_crc);
+    if (bad_crc) begin
+      open_drop_window(p);
+    end
+    $display("[%0.3f ns] port %0d channel %0d: slow burst of commands %0d to %0d queued%s", $realtime, p, c, first,
+             first + count - 1, bad_crc ? ", closed with a bad CRC" : "");
+    return first;
+  endfunction
+
+  // Send an empty burst closed by a control word that fails its CRC
+  task automatic bad_empty_burst(int p, int c);
+    wait_lane_idle(p);
+    push_control(p, 1'b1, c, 1'b0);
+    push_control(p, 1'b0, 0, 1'b1);
+    open_drop_window(p);
+    $display("[%0.3f ns] port %0d channel %0d: empty burst closed with a bad CRC", $realtime, p, c);
+  endtask
+
+  // Wait until the host has seen a channel's credit-reset flag at a level
+  task automatic wait_flag(int g, bit level, int limit);
+    int waited;
+    for (waited = 0; waited < limit && host_flag[g] != level; waited++) begin
+      @(posedge core_clk);
+    end
+    if (host_flag[g] != level) begin
+      fail($sformatf("channel %0d: credit-reset flag not %s within %0d cycles", g, level ? "set" : "clear", limit));
+    end
+  endtask
+
+  // Send commands on one channel alone until its responses-sent total reaches a value below 256
+  task automatic raise_response_total(int g, int total);
+    int p;
+    int waited;
+    p = g / 8;
+    $display("[%0.3f ns] channel %0d: %0d commands to bring its responses-sent total to %0d", $realtime, g,
+             total - int'(accounted[g]), total);
+    for (int c = 0; c < 8; c++) begin
+      channel_on[8 * p + c] = 8 * p + c == g;
+    end
+    traffic(p, 1'b0, 8, 2, 0);
+    budget[p] = total - int'(accounted[g]);
+    for (waited = 0; waited < 6000 && (int'(accounted[g]) < total || waiting(g) > 0); waited++) begin
+      @(posedge core_clk);
+    end
+    traffic_on[p] = 1'b0;
+    for (int c = 0; c < 8; c++) begin
+      channel_on[8 * p + c] = 1'b1;
+    end
+    if (int'(accounted[g]) != total || waiting(g) != 0) begin
+      fail($sformatf("channel %0d: responses-sent total %0d with %0d commands waiting, expected %0d and none", g,
+                     accounted[g], waiting(g), total));
+    end
+  endtask
+
+  // Hold back the echo of a channel until it sits in FLAG, then end the flag without an echo, by a
+  // second discard on its port or by a disable. Every report of the channel from the word that shows
+  // its flag clear until the flag returns must carry the restarted total, which is 0.
+  task automatic flag_exit_case(int g, int total, bit by_disable);
+    int p;
+    int epoch [8];
+    p = g / 8;
+    raise_response_total(g, total);
+
+    // Discard a burst and wait for the flag, with the echo held back
+    echo_hold[g] = 1'b1;
+    for (int c = 0; c < 8; c++) begin
+      epoch[c] = epochs[8 * p + c];
+    end
+    bad_empty_burst(p, g % 8);
+    wait_flag(g, 1'b1, 3000);
+    for (int c = 0; c < 8; c++) begin
+      if (8 * p + c != g) begin
+        wait_epoch(8 * p + c, epoch[c], 3000);
+      end
+    end
+    wait_cycles(50);
+    $display("[%0.3f ns] channel %0d: flag seen, echo held back, host restarted its counts", $realtime, g);
+
+    // End the flag without an echo
+    restart_reports[g] = 0;
+    restart_watch[g] = 1'b1;
+    if (by_disable) begin
+      $display("[%0.3f ns] channel %0d: disabled while in FLAG", $realtime, g);
+      channel_on[g] = 1'b0;
+      cfg_enabled[g] = 1'b0;
+      disabled_since[g] = core_cycle;
+      ring_write(REG_CHAN_CFG + 8'(g), config_word(1'b0, 0, 0));
+    end else begin
+      $display("[%0.3f ns] channel %0d: second discard on its port while in FLAG", $realtime, g);
+      bad_empty_burst(p, 0);
+    end
+    wait_flag(g, 1'b0, 2000);
+    for (int waited = 0; waited < 400 && restart_reports[g] < 3; waited++) begin
+      @(posedge core_clk);
+    end
+    restart_watch[g] = 1'b0;
+    $display("[%0.3f ns] channel %0d: %0d reports checked after its flag cleared", $realtime, g, restart_reports[g]);
+    if (restart_reports[g] < 3) begin
+      fail($sformatf("channel %0d: %0d reports seen after its flag cleared, expected 3", g, restart_reports[g]));
+    end
+    echo_hold[g] = 1'b0;
+
+    // Restart the channel, and its port after a second discard
+    if (by_disable) begin
+      reconfigure(g, cfg_base[g], cfg_size[g]);
+      channel_on[g] = 1'b1;
+    end else begin
+      epoch[g % 8] = epochs[g];
+      for (int c = 0; c < 8; c++) begin
+        wait_epoch(8 * p + c, epoch[c], 3000);
+      end
+    end
+    wait_cycles(50);
+  endtask
+
+  task automatic test_flag_exit();
+    watchdog_us = 30.0;
+    start_up();
+    flag_exit_phase();
+  endtask
+
+  // Also run at the end of a longer test, since the bench holds at most twelve runs
+  task automatic flag_exit_phase();
+    watchdog_us = $realtime / 1000.0 + 40.0;
+    wait_ready(16'hFFFF, 4000);
+    $display("[%0.3f ns] phase: flags that end without READY", $realtime);
+    $display("[%0.3f ns] channel 1: flag ended by a second discard", $realtime);
+    flag_exit_case(1, 231, 1'b0);
+    $display("[%0.3f ns] channel 1: flag ended by a disable", $realtime);
+    flag_exit_case(1, 148, 1'b1);
+
+    // Count again from the restart
+    raise_response_total(1, 20);
+    check_expected_counters();
+  endtask
+
+  // Reset the core and offer a result on port 6 from just after the second core_clk edge after the
+  // pin rises. The third edge starts the first cycle after the reset, where every port must take a
+  // result. The tag was never issued after the reset, so the result is stale and counted.
+  task automatic result_after_core_reset(int cycles, bit during_transfer);
+    logic [7:0] ready [3];
+    int port;
+    port = 6;
+    core_reset(cycles, during_transfer);
+    stale_accepted = 0;
+
+    // Sample res_ready at the first three edges and offer the result after the second
+    for (int i = 0; i < 3; i++) begin
+      @(posedge core_clk);
+      ready[i] = res_ready;
+      if (i == 1) begin
+        stale_tag[port] = 10'(random_range(0, TAGS - 1));
+        stale_pending[port] = 1'b1;
+      end
+    end
+    @(negedge core_clk);
+    $display("[%0.3f ns] res_ready %h, %h and %h at the three edges after core_rst_n rose", $realtime, ready[0],
+             ready[1], ready[2]);
+    if (ready[0] !== 8'h00) begin
+      fail($sformatf("res_ready %h at the first edge after core_rst_n rose, while the core is still in reset", ready[0]));
+    end
+    if (ready[2] !== 8'hFF) begin
+      fail($sformatf("res_ready %h at the third edge after core_rst_n rose, the first cycle after the reset, expected ff",
+                     ready[2]));
+    end
+    if (stale_pending[port] || stale_accepted != 1) begin
+      fail($sformatf("result port %0d: result offered after the second edge not taken at the third", port));
+    end
+    check_counter(REG_STALE_RESULTS, "STALE_RESULTS", 1, 0);
+  endtask
+
+  task automatic test_reset_ready();
+    watchdog_us = 30.0;
+    start_up();
+    reset_ready_phase();
+  endtask
+
+  // Also run at the end of a longer test, since the bench holds at most twelve runs
+  task automatic reset_ready_phase();
+    watchdog_us = $realtime / 1000.0 + 40.0;
+    wait_ready(16'hFFFF, 4000);
+    $display("[%0.3f ns] phase: results in the first cycle after a core reset", $realtime);
+    for (int p = 0; p < 2; p++) begin
+      traffic(p, 1'b0, 8, 2, 2);
+    end
+    wait_cycles(400);
+
+    // Reset during a result transfer, then twice more with the channels still quiet
+    result_after_core_reset(3, 1'b1);
+    result_after_core_reset(1, 1'b0);
+    result_after_core_reset(12, 1'b0);
+
+    // Traffic again after the last reset
+    wait_ready(16'hFFFF, 3000);
+    wait_cycles(600);
+    drain(4000);
+    check_expected_counters();
+  endtask
+
+  // Offer a result for a tag of a burst that is still open, and check that the burst stays open
+  // for a while after the block took it, so the bank write comes before the closing word
+  task automatic offer_in_open_burst(int p, int port, int tag, int after_id);
+    int waited;
+    for (waited = 0; waited < 2000 && !sent_once[after_id]; waited++) begin
+      @(posedge core_clk);
+    end
+    wait_cycles(15);
+    stale_tag[port] = 10'(tag);
+    stale_pending[port] = 1'b1;
+    for (waited = 0; waited < 100 && stale_pending[port]; waited++) begin
+      @(posedge core_clk);
+    end
+    if (stale_pending[port]) begin
+      fail($sformatf("result port %0d: result for tag %0d not taken", port, tag));
+    end
+    wait_cycles(20);
+    $display("[%0.3f ns] result port %0d: result for tag %0d taken while its burst is open", $realtime, port, tag);
+    if (rx_queue[p].size() == 0) begin
+      fail($sformatf("port %0d: burst closed within 20 cycles of the result for tag %0d, too soon to test", p, tag));
+    end
+  endtask
+
+  // Result for the head tag of a burst still open on channel 7
+  task automatic result_in_open_burst();
+    int g;
+    int first;
+    int tag;
+    int start;
+    g = 7;
+    tag = next_tag[g];
+    $display("[%0.3f ns] channel %0d: result for tag %0d while its burst is open", $realtime, g, tag);
+    key_mode[0] = 0;
+    wait_lane_idle(0);
+    start = responses_on[g];
+    first = push_slow_burst(0, g % 8, 8, 10, 10, 1'b0);
+    offer_in_open_burst(0, 5, tag, first + 3);
+
+    // No response until the burst closes, then each command with its own result
+    while (rx_queue[0].size() > 0) begin
+      @(posedge core_clk);
+    end
+    if (responses_on[g] != start) begin
+      fail($sformatf("channel %0d: %0d responses sent while its burst was open", g, responses_on[g] - start));
+    end
+    wait_channel_idle(g, 2000);
+    check_counter(REG_STALE_RESULTS, "STALE_RESULTS", stale_accepted, 0);
+  endtask
+
+  // Result for a tag of a burst that is later discarded, while the channel's oldest command waits
+  // at a held engine
+  task automatic result_in_discarded_burst();
+    int g;
+    int oldest;
+    int first;
+    int head;
+    int waited;
+    int epoch [8];
+    g = 15;
+    head = next_tag[g];
+    $display("[%0.3f ns] channel %0d: result for tag %0d of a burst that is then discarded", $realtime, g,
+             ring_next(g, head));
+    key_mode[1] = 0;
+
+    // Hold the oldest command at engine 2
+    engine_hold[2] = 1'b1;
+    engine_plan[1] = {2};
+    wait_lane_idle(1);
+    oldest = push_slow_burst(1, g % 8, 1, 0, 0, 1'b0);
+    for (waited = 0; waited < 200 && shown_id[2] != oldest; waited++) begin
+      @(posedge core_clk);
+    end
+    if (shown_id[2] != oldest) begin
+      fail($sformatf("engine 2: command %0d not shown", oldest));
+    end
+
+    // Open the next burst with four commands and offer a result for its first tag
+    engine_plan[1] = {3, 4, 5, 6};
+    for (int c = 0; c < 8; c++) begin
+      epoch[c] = epochs[8 + c];
+    end
+    wait_lane_idle(1);
+    first = push_slow_burst(1, g % 8, 4, 2, 60, 1'b1);
+    offer_in_open_burst(1, 6, ring_next(g, head), first + 3);
+
+    // Let the engine take the oldest command once the burst is discarded
+    while (rx_queue[1].size() > 0) begin
+      @(posedge core_clk);
+    end
+    wait_cycles(30);
+    engine_hold[2] = 1'b0;
+    for (int c = 0; c < 8; c++) begin
+      wait_epoch(8 + c, epoch[c], 3000);
+    end
+    wait_channel_idle(g, 2000);
+    check_counter(REG_STALE_RESULTS, "STALE_RESULTS", stale_accepted, 0);
+  endtask
+
+  // Old result returned again after a whole turn of channel 6's ring, while its tag belongs to a
+  // command of a burst still open
+  task automatic replayed_result();
+    int g;
+    int first;
+    int newer;
+    int tag;
+    int start;
+    int waited;
+    g = 6;
+    tag = next_tag[g];
+    $display("[%0.3f ns] channel %0d: one turn of its ring of %0d tags", $realtime, g, cfg_size[g]);
+    for (int c = 0; c < 8; c++) begin
+      channel_on[c] = c == g;
+    end
+    first = command_count;
+    start = responses_on[g];
+    traffic(0, 1'b0, 8, 0, 0);
+    budget[0] = cfg_size[g];
+    for (waited = 0; waited < 4000 && responses_on[g] - start < cfg_size[g]; waited++) begin
+      @(posedge core_clk);
+    end
+    traffic_on[0] = 1'b0;
+    for (int c = 0; c < 8; c++) begin
+      channel_on[c] = 1'b1;
+    end
+    if (responses_on[g] - start != cfg_size[g] || int'(command_tag[first]) != tag || next_tag[g] != tag) begin
+      fail($sformatf("channel %0d: ring did not turn once from tag %0d", g, tag));
+    end
+
+    // Replay the first command's result for its tag, now held by the first command of an open burst
+    $display("[%0.3f ns] channel %0d: result of command %0d replayed while tag %0d is in an open burst", $realtime, g,
+             first, tag);
+    stale_result[commands[first].engine] = result_of(commands[first].key, commands[first].profile);
+    stale_replay[commands[first].engine] = 1'b1;
+    wait_lane_idle(0);
+    start = responses_on[g];
+    newer = push_slow_burst(0, g % 8, 4, 10, 10, 1'b0);
+    offer_in_open_burst(0, commands[first].engine, tag, newer + 1);
+    while (rx_queue[0].size() > 0) begin
+      @(posedge core_clk);
+    end
+    if (responses_on[g] != start) begin
+      fail($sformatf("channel %0d: %0d responses sent while its burst was open", g, responses_on[g] - start));
+    end
+    wait_channel_idle(g, 2000);
+    check_counter(REG_STALE_RESULTS, "STALE_RESULTS", stale_accepted, 0);
+  endtask
+
+  task automatic test_open_result();
+    watchdog_us = 30.0;
+    start_up();
+    open_result_phase();
+  endtask
+
+  // Also run at the end of a longer test, since the bench holds at most twelve runs
+  task automatic open_result_phase();
+    watchdog_us = $realtime / 1000.0 + 40.0;
+    wait_ready(16'hFFFF, 4000);
+    $display("[%0.3f ns] phase: results for tags of open and discarded bursts", $realtime);
+    result_in_open_burst();
+    result_in_discarded_burst();
+    replayed_result();
+    check_expected_counters();
+  endtask
+
+  // A discarded burst that holds commands with tags, on every channel of each port
+  // The discard rewinds the channel's tail to the burst's first tag. A tail that did not rewind would
+  // leave tags ahead of the head that no command holds, and the channel's later commands would wait
+  // for ever, so each channel takes one such burst and the traffic after it must drain.
+  task automatic rewind_phase();
+    watchdog_us = $realtime / 1000.0 + 80.0;
+    wait_ready(16'hFFFF, 4000);
+    $display("[%0.3f ns] phase: a discarded burst with tags on every channel", $realtime);
+    for (int p = 0; p < 2; p++) begin
+      traffic(p, 1'b0, 8, 2, 5);
+      wait_cycles(300);
+      for (int c = 0; c < 8; c++) begin
+        int tries;
+        for (tries = 0; tries < 4; tries++) begin
+          channel_rotation[p] = c;
+          fault_and_recover(p, FAULT_CRC_CLOSE);
+          if (fault_channel[p] == c && fault_accepted[p] > 0) begin
+            break;
+          end
+        end
+        if (tries == 4) begin
+          fail($sformatf("channel %0d: no discarded burst with tags in four tries", 8 * p + c));
+        end
+      end
+      drain(6000);
+      check_expected_counters();
+    end
+  endtask
+
+  // Send two reads to the node without waiting. From then on every 7 ring cycles send again the
+  // oldest frame that came back not done, and return the data and the tries of each read.
+  task automatic ring_read_pair(input logic [7:0] first_register, input logic [7:0] second_register,
+                                output logic [31:0] values [2], output int tries [2], output bit done [2]);
+    logic [47:0] frames [2];
+    logic [47:0] returned;
+    int retry [$];
+    int in_flight [$];
+    int sent_cycle [$];
+    int count;
+    int next;
+    frames[0] = {32'd0, first_register, 1'b0, 1'b0, NODE_ADDR};
+    frames[1] = {32'd0, second_register, 1'b0, 1'b0, NODE_ADDR};
+    for (int k = 0; k < 2; k++) begin
+      values[k] = 32'd0;
+      tries[k] = 0;
+      done[k] = 1'b0;
+    end
+
+    // Take the ring
+    while (ring_busy) begin
+      @(negedge ring_clk);
+    end
+    ring_busy = 1'b1;
+    count = ring_frame_count;
+    @(negedge ring_clk);
+
+    // One frame or an idle slot every 7 ring cycles, then wait for the last frames to come back
+    for (int slot = 0; slot < 26 && (!(done[0] && done[1]) || in_flight.size() > 0); slot++) begin
+      next = -1;
+      if (slot < 2) begin
+        next = slot;
+      end else if (retry.size() > 0 && slot < 24) begin
+        next = retry.pop_front();
+      end
+      if (next >= 0) begin
+        tries[next]++;
+        in_flight.push_back(next);
+      end
+      for (int i = 0; i < RING_DELAY; i++) begin
+        ring_in_valid = 1'b0;
+        ring_in_data = 8'h00;
+        if (next >= 0 && i < 6) begin
+          ring_in_valid = 1'b1;
+          ring_in_data = frames[next][8 * i +: 8];
+        end
+        @(negedge ring_clk);
+        if (next >= 0 && i == 0) begin
+          sent_cycle.push_back(ring_cycle);
+        end
+
+        // Match each frame that comes back to the oldest one in flight
+        if (ring_frame_count != count && in_flight.size() > 0) begin
+          int k;
+          int cycle;
+          count = ring_frame_count;
+          returned = ring_frame;
+          k = in_flight.pop_front();
+          cycle = sent_cycle.pop_front();
+          if (ring_frame_cycle - cycle != RING_DELAY) begin
+            fail($sformatf("ring frame came back after %0d cycles", ring_frame_cycle - cycle));
+          end
+          if (returned[15:8] != frames[k][15:8] || returned[7] || returned[5:0] != NODE_ADDR) begin
+            fail($sformatf("ring frame %h came back as %h", frames[k], returned));
+          end
+          if (returned[6]) begin
+            done[k] = 1'b1;
+            values[k] = returned[47:16];
+          end else begin
+            retry.push_back(k);
+          end
+        end
+      end
+    end
+    ring_in_valid = 1'b0;
+    ring_busy = 1'b0;
+  endtask
+
+  // Two reads in flight. The first try of the first read launches it, so its first retry must be
+  // answered, and neither read may take more than 10 tries.
+  task automatic read_pair_check(logic [7:0] first_register, logic [31:0] first_value, logic [7:0] second_register,
+                                 logic [31:0] second_value);
+    logic [31:0] values [2];
+    int tries [2];
+    bit done [2];
+    logic [7:0] registers [2];
+    logic [31:0] expected [2];
+    registers = '{first_register, second_register};
+    expected = '{first_value, second_value};
+    $display("[%0.3f ns] reads of %h and %h in flight together", $realtime, first_register, second_register);
+    ring_read_pair(first_register, second_register, values, tries, done);
+    for (int k = 0; k < 2; k++) begin
+      if (!done[k] || tries[k] > 10) begin
+        fail($sformatf("read of %h not answered in %0d tries", registers[k], tries[k]));
+      end else if (values[k] != expected[k]) begin
+        fail($sformatf("read of %h returned %h, expected %h", registers[k], values[k], expected[k]));
+      end else begin
+        $display("[%0.3f ns] read of %h returned %h on try %0d", $realtime, registers[k], values[k], tries[k]);
+      end
+    end
+    if (done[0] && tries[0] != 2) begin
+      fail($sformatf("read of %h answered on try %0d, expected on its first retry", first_register, tries[0]));
+    end
+
+    // Stop at a failed pair, since a read left behind in the node disturbs the next pair
+    if (failures > 0) begin
+      $display("reads in flight failed, stopping");
+      $display("BENCH FAIL");
+      $finish;
+    end
+  endtask
+
+  task automatic test_ring_reads();
+    watchdog_us = 30.0;
+    start_up();
+    ring_reads_phase();
+  endtask
+
+  // Also run at the end of a longer test, since the bench holds at most twelve runs
+  task automatic ring_reads_phase();
+    watchdog_us = $realtime / 1000.0 + 40.0;
+    wait_ready(16'hFFFF, 4000);
+    $display("[%0.3f ns] phase: two ring reads in flight", $realtime);
+    for (int p = 0; p < 2; p++) begin
+      traffic(p, 1'b0, 8, 2, 2);
+    end
+    wait_cycles(300);
+    drain(3000);
+
+    // Pairs of registers with different values, with the traffic idle
+    read_pair_check(REG_CHAN_CFG, config_word(1'b1, cfg_base[0], cfg_size[0]), REG_CHAN_CFG + 8'd1,
+                    config_word(1'b1, cfg_base[1], cfg_size[1]));
+    read_pair_check(REG_CHAN_CFG + 8'd1, config_word(1'b1, cfg_base[1], cfg_size[1]), REG_CHAN_CFG,
+                    config_word(1'b1, cfg_base[0], cfg_size[0]));
+    read_pair_check(REG_CHAN_CFG + 8'd15, config_word(1'b1, cfg_base[15], cfg_size[15]), REG_CHAN_CFG + 8'd8,
+                    config_word(1'b1, cfg_base[8], cfg_size[8]));
+    read_pair_check(REG_CHAN_STATUS + 8'd2, 32'h0003_0000, REG_CHAN_CFG + 8'd12,
+                    config_word(1'b1, cfg_base[12], cfg_size[12]));
+
+    // A single read still works after the pairs
+    check_counters(0, 0, 0, 0);
+  endtask
+
+  // Engines that answer as early as the interface allows, with full bursts to every engine on both
+  // ports. Results then reach their banks before their tags are issued, so each bank must check them
+  // again. Every command must be answered with its own result, and none may be counted stale.
+  task automatic fast_engines_phase();
+    logic [31:0] stale_before;
+    logic [31:0] stale_after;
+    int first;
+    int sent;
+    int answered_before;
+    int lost_before;
+    watchdog_us = $realtime / 1000.0 + 20.0;
+    wait_ready(16'hFFFF, 4000);
+    $display("[%0.3f ns] phase: engines that answer in the cycle they take a command", $realtime);
+    ring_read(REG_STALE_RESULTS, stale_before);
+    first = command_count;
+    answered_before = answered_count;
+    lost_before = lost_count;
+    early_offers = 0;
+
+    // Full bursts of one-word keys at full rate, each command to a random engine
+    latency_min = 0;
+    latency_max = 0;
+    fast_engines = 1'b1;
+    for (int p = 0; p < 2; p++) begin
+      traffic(p, 1'b1, 8, 0, 0);
+    end
+    wait_cycles(1200);
+    drain(2000);
+    fast_engines = 1'b0;
+
+    // Every command answered once, none counted stale
+    sent = command_count - first;
+    $display("[%0.3f ns] fast engines: %0d commands, %0d answered, %0d results offered before their command was taken",
+             $realtime, sent, answered_count - answered_before, early_offers);
+    if (answered_count - answered_before != sent) begin
+      fail($sformatf("fast engines: %0d of %0d commands answered", answered_count - answered_before, sent));
+    end
+    if (lost_count != lost_before) begin
+      fail($sformatf("fast engines: %0d responses lost on the link", lost_count - lost_before));
+    end
+    if (early_offers < sent / 2) begin
+      fail($sformatf("fast engines: only %0d of %0d results offered before their command was taken", early_offers,
+                     sent));
+    end
+    ring_read(REG_STALE_RESULTS, stale_after);
+    $display("[%0.3f ns] STALE_RESULTS = %0d before the phase, %0d after", $realtime, stale_before, stale_after);
+    if (stale_after != stale_before) begin
+      fail($sformatf("fast engines: STALE_RESULTS went from %0d to %0d, so early results of issued tags were dropped",
+                     stale_before, stale_after));
+    end
+  endtask
+
   // Run
   initial begin : main
     real nominal;
@@ -3736,16 +4399,34 @@
 
     case (test_name)
       "workload": test_workload();
-      "latency": test_latency();
-      "errors": test_errors();
+      "latency": begin
+        test_latency();
+        fast_engines_phase();
+      end
+      "errors": begin
+        test_errors();
+        flag_exit_phase();
+        open_result_phase();
+        rewind_phase();
+      end
       "stall": test_stall();
       "rx_reset": test_rx_reset();
-      "core_reset": test_core_reset();
-      "ring": test_ring();
+      "core_reset": begin
+        test_core_reset();
+        reset_ready_phase();
+      end
+      "ring": begin
+        test_ring();
+        ring_reads_phase();
+      end
       "tx_loss": test_tx_loss();
       "ppm": test_ppm();
       "retire": test_retire();
       "ring_check": test_ring_check();
+      "flag_exit": test_flag_exit();
+      "reset_ready": test_reset_ready();
+      "open_result": test_open_result();
+      "ring_reads": test_ring_reads();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     check_idle_credit();
