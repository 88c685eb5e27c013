--- a/tb/terrapin_lar_tb.sv
+++ b/tb/terrapin_lar_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [7:0] REG_DISCARDS_A = 8'h40;
   localparam logic [7:0] REG_DROPS_A = 8'h42;
   localparam logic [7:0] REG_STALE_RESULTS = 8'h44;
+  localparam logic [7:0] REG_CFG_REJECTS = 8'h45;
 
   // Burst faults
   localparam int FAULT_NONE = 0;
@@ -38,6 +39,7 @@
   localparam int FAULT_KEY_FIRST = 6;
   localparam int FAULT_OUTSIDE = 7;
   localparam int FAULT_TAIL = 8;
+  localparam int FAULT_ILLEGAL_REOPEN = 9;
 
   // Run settings
   string test_name = "workload";
@@ -293,6 +295,7 @@
   int cfg_base [CHANNELS] = '{default: 0};
   int cfg_size [CHANNELS] = '{default: 0};
   bit cfg_enabled [CHANNELS] = '{default: 0};
+  int expected_rejects = 0;
 
   function automatic void config_defaults();
     for (int g = 0; g < CHANNELS; g++) begin
@@ -331,6 +334,13 @@
   bit silent [CHANNELS] = '{default: 0};
   bit limit_fixed [CHANNELS] = '{default: 0};
   logic [7:0] fixed_limit [CHANNELS] = '{default: '0};
+  bit refill_armed [CHANNELS] = '{default: 0};
+  bit refill_due [CHANNELS] = '{default: 0};
+  int armed_events [CHANNELS] = '{default: 0};
+  int armed_discards [CHANNELS] = '{default: 0};
+  int flag_events [2] = '{default: 0};
+  int control_words [2] = '{default: 0};
+  int cleared_word [CHANNELS] = '{default: 0};
   bit hold_channel [CHANNELS] = '{default: 0};
 
   // Host lane state, by port
@@ -394,6 +404,7 @@
   int responses [2] = '{default: 0};
   int lost_count = 0;
   int answered_count = 0;
+  int responses_on [CHANNELS] = '{default: 0};
   bit window_open = 1'b0;
   int window_responses = 0;
 
@@ -515,12 +526,14 @@
     return id;
   endfunction
 
-  function automatic void push_command(int p, int id, bit short_key, bit illegal);
+  function automatic void push_command(int p, int id, bit short_key, bit illegal, bit illegal_high = 1'b0);
     command_t command;
     logic [2:0] key_ctl;
     command = commands[id];
     key_ctl = CTL_DATA;
-    if (illegal) begin
+    if (illegal_high) begin
+      key_ctl = 3'b110;
+    end else if (illegal) begin
       illegal_rotation = (illegal_rotation + 1) % 4;
       case (illegal_rotation)
         0: key_ctl = 3'b011;
@@ -557,7 +570,7 @@
   function automatic bit reaches_allocator(int fault, int index, bit last);
     case (fault)
       FAULT_CRC_OPEN, FAULT_KEY_FIRST: return 1'b0;
-      FAULT_SHORT_KEY, FAULT_ILLEGAL_CTL: return !last;
+      FAULT_SHORT_KEY, FAULT_ILLEGAL_CTL, FAULT_ILLEGAL_REOPEN: return !last;
       FAULT_TOO_MANY: return index < 8;
       default: return 1'b1;
     endcase
@@ -685,7 +698,8 @@
     foreach (ids[i]) begin
       bit last;
       last = i == ids.size() - 1;
-      push_command(p, ids[i], fault == FAULT_SHORT_KEY && last, fault == FAULT_ILLEGAL_CTL && last);
+      push_command(p, ids[i], fault == FAULT_SHORT_KEY && last, fault == FAULT_ILLEGAL_CTL && last,
+                   fault == FAULT_ILLEGAL_REOPEN && last);
       command_burst[ids[i]] = burst_count[p];
       if (drop_window[g] && reaches_allocator(fault, i, last)) begin
         expected_drops[p]++;
@@ -698,8 +712,13 @@
     end
 
     // Faulty bursts close at once
+    // After a word with control bits 110, the closing word's good CRC covers that word too, and the
+    // empty burst that this word opens is not counted.
     if (fault != FAULT_NONE) begin
-      push_control(p, 1'b0, 0, fault == FAULT_CRC_CLOSE);
+      push_control(p, fault == FAULT_ILLEGAL_REOPEN, chosen, fault == FAULT_CRC_CLOSE);
+      if (fault == FAULT_ILLEGAL_REOPEN) begin
+        push_control(p, 1'b0, 0, 1'b0);
+      end
       open_drop_window(p);
       $display("[%0.3f ns] port %0d channel %0d: burst of %0d commands sent with fault %0d", $realtime, p, chosen,
                ids.size(), fault);
@@ -769,6 +788,10 @@
       end
     end
     repeat_allowed[g] = 1'b0;
+    refill_armed[g] = 1'b1;
+    refill_due[g] = 1'b0;
+    armed_events[g] = flag_events[g / 8];
+    armed_discards[g] = expected_discards[g / 8];
     if (pending[g].size() > 0) begin
       $display("[%0.3f ns] channel %0d: credit reset, %0d commands to resend", $realtime, g, pending[g].size());
     end
@@ -835,6 +858,7 @@
       fail($sformatf("channel %0d: response beyond the granted total %0d", g, grant_sent[g]));
     end
     answered_count++;
+    responses_on[g]++;
     responses[p]++;
     if (window_open) begin
       window_responses++;
@@ -856,6 +880,7 @@
     int words;
     int report;
     int skipped;
+    int window;
 
     // Check the CRC and close the burst
     crc = crc_word(tx_crc[p], CTL_CONTROL, {data[63:24], 24'd0});
@@ -908,6 +933,7 @@
 
     // Credit-reset flags, then the rotating report
     flags = data[31:24];
+    control_words[p]++;
     for (int c = 0; c < 8; c++) begin
       g = 8 * p + c;
       if (flags[c] && !host_flag[g]) begin
@@ -919,6 +945,9 @@
         host_echo[g] = 1'b0;
         host_ready[g] = 1'b1;
         epochs[g]++;
+        refill_due[g] = refill_armed[g] && armed_events[g] == flag_events[p] && armed_discards[g] == expected_discards[p];
+        refill_armed[g] = 1'b0;
+        cleared_word[g] = control_words[p];
       end
       host_flag[g] = flags[c];
     end
@@ -928,6 +957,17 @@
       fail($sformatf("port %0d: credit limit %0d reported for channel %0d while its flag is set", p, data[55:48],
                      report));
     end
+
+    // After an echo the limit is refilled from the free tags, and only the word that clears the flag
+    // and the next one may still show 0. The channel holds no tag until the host sends on it.
+    if (refill_due[g] && !flags[report] && control_words[p] - cleared_word[g] >= 2) begin
+      refill_due[g] = 1'b0;
+      window = cfg_size[g] > 127 ? 127 : cfg_size[g];
+      if (host_ready[g] && cfg_enabled[g] && sent_total[g] == 8'd0 && data[55:48] != 8'(window)) begin
+        fail($sformatf("channel %0d: credit limit %0d reported %0d control words after its flag cleared, expected its %0d free tags",
+                       g, data[55:48], control_words[p] - cleared_word[g], window));
+      end
+    end
     if (limit_fixed[g] && host_ready[g] && !flags[report] && data[55:48] != fixed_limit[g]) begin
       fail($sformatf("channel %0d: credit limit %0d reported, expected exactly %0d", g, data[55:48], fixed_limit[g]));
     end
@@ -1025,6 +1065,11 @@
     end
   endtask
 
+  // Count the events that clear a credit-reset flag without an echo
+  always @(negedge core_rst_n) flag_events = '{flag_events[0] + 1, flag_events[1] + 1};
+  always @(negedge rxa_rst_n) flag_events[0]++;
+  always @(negedge rxb_rst_n) flag_events[1]++;
+
   always @(posedge txa_clk) tx_rise[0] = $realtime;
   always @(posedge txb_clk) tx_rise[1] = $realtime;
   always @(txa_data or txa_ctl or txa_valid) tx_edge_check(0);
@@ -1248,6 +1293,10 @@
     int count;
     int sent_cycle;
     count = ring_frame_count;
+    if (frame[7]) begin
+      flag_events[0]++;
+      flag_events[1]++;
+    end
     if (!at_once) begin
       @(negedge ring_clk);
     end
@@ -1268,6 +1317,10 @@
       end
     end
     returned = ring_frame;
+    if (frame[7]) begin
+      flag_events[0]++;
+      flag_events[1]++;
+    end
     if (arrived && ring_frame_cycle - sent_cycle != RING_DELAY) begin
       fail($sformatf("ring frame came back after %0d cycles", ring_frame_cycle - sent_cycle));
     end
@@ -1752,9 +1805,33 @@
         latency_burst(p, plan);
       end
     end
+
+    // Put every engine last in a burst once, after the queue has been used and emptied
+    // The closing word follows the last key word at once, so the parser passes that command just one
+    // cycle before the commit, which leaves it the least time to reach its slot.
+    for (int p = 0; p < 2; p++) begin
+      gap_percent[p] = 0;
+      $display("[%0.3f ns] port %0d: 24 commands through the queue to engine 0", $realtime, p);
+      for (int i = 0; i < 24; i++) begin
+        engine_plan[p].push_back(0);
+      end
+      key_mode[p] = 0;
+      budget[p] = 24;
+      traffic_on[p] = 1'b1;
+      wait_cycles(150);
+      drain(2000);
+      for (int last = 0; last < 8; last++) begin
+        for (int i = 0; i < 8; i++) begin
+          plan[i] = (last + 1 + i) % 8;
+        end
+        $display("[%0.3f ns] port %0d: burst to engines %p", $realtime, p, plan);
+        latency_burst(p, plan);
+      end
+    end
+
     $display("[%0.3f ns] %0d commands measured", $realtime, latency_samples);
-    if (latency_samples != 2 * (6 * 8 + 4 * 7)) begin
-      fail($sformatf("%0d commands measured, expected %0d", latency_samples, 2 * (6 * 8 + 4 * 7)));
+    if (latency_samples != 2 * (6 * 8 + 4 * 7 + 8 * 8)) begin
+      fail($sformatf("%0d commands measured, expected %0d", latency_samples, 2 * (6 * 8 + 4 * 7 + 8 * 8)));
     end
     $display("FIGURE dispatch_latency_slack_ps %0d", int'(worst_slack_ps));
     check_counters(0, 0, 0, 0);
@@ -1778,8 +1855,27 @@
     wait_cycles(200);
   endtask
 
+  // Each fault alone on one port, then illegal control bits twice more and once with the closing word
+  // opening an empty burst, and a burst of nine commands in RESYNC, with every counter checked after each
+  task automatic each_fault_alone(int p);
+    for (int step = 0; step < 10; step++) begin
+      int fault;
+      fault = step < 7 ? FAULT_CRC_CLOSE + step : step < 9 ? FAULT_ILLEGAL_CTL : FAULT_ILLEGAL_REOPEN;
+      $display("[%0.3f ns] port %s: fault %0d", $realtime, p == 0 ? "A" : "B", fault);
+      fault_and_recover(p, fault);
+      check_expected_counters();
+    end
+
+    // Send nine commands in one burst while the port is in RESYNC, where no command takes a tag
+    $display("[%0.3f ns] port %s: fault %0d, then fault %0d in RESYNC", $realtime, p == 0 ? "A" : "B",
+             FAULT_CRC_CLOSE, FAULT_TOO_MANY);
+    faults[p].push_back(FAULT_CRC_CLOSE);
+    fault_and_recover(p, FAULT_TOO_MANY);
+    check_expected_counters();
+  endtask
+
   task automatic test_errors();
-    watchdog_us = 60.0;
+    watchdog_us = 100.0;
     start_up();
     traffic(0, 1'b0, 8, 2, 5);
     traffic(1, 1'b0, 8, 2, 5);
@@ -1787,13 +1883,7 @@
 
     // Each fault alone on port A, with port B busy, then illegal control bits twice more, with every
     // counter checked after each
-    for (int step = 0; step < 9; step++) begin
-      int fault;
-      fault = step < 7 ? FAULT_CRC_CLOSE + step : FAULT_ILLEGAL_CTL;
-      $display("[%0.3f ns] port A: fault %0d", $realtime, fault);
-      fault_and_recover(0, fault);
-      check_expected_counters();
-    end
+    each_fault_alone(0);
 
     // Faults while traffic goes on, then eight bad bursts in a row and full rate
     $display("[%0.3f ns] faults under traffic on both ports", $realtime);
@@ -1829,6 +1919,9 @@
     wait_cycles(1500);
     drain(4000);
     check_expected_counters();
+
+    // Then each fault alone on port B
+    port_b_faults();
   endtask
 
   function automatic bit totals_between(int p, int low, int high);
@@ -1935,6 +2028,128 @@
     unanswered[p].delete();
   endfunction
 
+  // Fill a port's queue past what XOFF allows, with its XOFF words lost on the link and no result
+  // returned until the words arrive again. Engines 0 to 3 hold 8 commands, and 24 more wait for them
+  // while a command to engine 5 must pass them all. Engine 0 then takes two of its commands while four
+  // more arrive for the others, so new commands fill the queue around waiting ones. With every engine
+  // held, 48 commands fit (8 output registers, the port's 8 slots and 32 queue entries), and the next
+  // burst finds the queue full.
+  task automatic deep_queue(int p);
+    int epoch [8];
+    int first;
+    int id;
+    bit loss;
+    string name;
+    name = p == 0 ? "DISCARDS_A" : "DISCARDS_B";
+    loss = tx_loss[p];
+    full_bursts[p] = 1'b1;
+    random_bursts[p] = 1'b0;
+    burst_max[p] = 8;
+    key_mode[p] = 0;
+    gap_percent[p] = 0;
+
+    // Use the queue with every engine taking
+    $display("[%0.3f ns] port %0d: 24 commands through the queue to engine 0", $realtime, p);
+    for (int i = 0; i < 24; i++) begin
+      engine_plan[p].push_back(0);
+    end
+    budget[p] = 24;
+    traffic_on[p] = 1'b1;
+    wait_cycles(150);
+    drain(2000);
+
+    // Queue 24 commands behind engines 0 to 3
+    $display("[%0.3f ns] port %0d: 24 commands queued for engines 0 to 3, engines 4 to 7 free", $realtime, p);
+    hold_results = 1'b1;
+    tx_corrupt_xoff[p] = 1'b1;
+    for (int e = 0; e < 4; e++) begin
+      engine_hold[e] = 1'b1;
+    end
+    first = command_count;
+    for (int i = 0; i < 32; i++) begin
+      engine_plan[p].push_back(i % 4);
+    end
+    budget[p] = 32;
+    traffic_on[p] = 1'b1;
+    wait_cycles(200);
+    if (command_count != first + 32) begin
+      fail($sformatf("port %0d: %0d of 32 commands for engines 0 to 3 sent", p, command_count - first));
+    end
+
+    // Send one command to a free engine past them
+    id = command_count;
+    engine_plan[p].push_back(5);
+    budget[p] = 1;
+    wait_cycles(60);
+    if (command_count != id + 1 || executions[id] != 1) begin
+      fail($sformatf("port %0d: a command to engine 5 waited behind the commands queued for engines 0 to 3", p));
+    end
+
+    // Let engine 0 take two, then queue four more for the held engines while engine 0's others wait
+    engine_allow[0] = 2;
+    wait_cycles(20);
+    if (engine_allow[0] != 0) begin
+      fail($sformatf("port %0d: engine 0 took %0d of 2 commands", p, 2 - engine_allow[0]));
+    end
+    first = command_count;
+    for (int i = 0; i < 4; i++) begin
+      engine_plan[p].push_back(1 + i % 3);
+    end
+    budget[p] = 4;
+    wait_cycles(60);
+    if (command_count != first + 4) begin
+      fail($sformatf("port %0d: %0d of 4 commands sent behind the held engines", p, command_count - first));
+    end
+
+    // Release them and check that nothing was discarded
+    engine_hold = '{default: 1'b0};
+    tx_corrupt_xoff[p] = 1'b0;
+    wait_cycles(30);
+    release_held();
+    hold_results = 1'b0;
+    drain(3000);
+    tx_loss[p] = loss;
+    check_expected_counters();
+
+    // Fill the queue with every engine held
+    $display("[%0.3f ns] port %0d: 48 commands with every engine held", $realtime, p);
+    hold_results = 1'b1;
+    tx_corrupt_xoff[p] = 1'b1;
+    engine_hold = '{default: 1'b1};
+    first = command_count;
+    for (int i = 0; i < 56; i++) begin
+      engine_plan[p].push_back(i % 8);
+    end
+    budget[p] = 48;
+    traffic_on[p] = 1'b1;
+    wait_cycles(250);
+    if (command_count != first + 48) begin
+      fail($sformatf("port %0d: %0d of 48 commands sent", p, command_count - first));
+    end
+    check_counter(REG_DISCARDS_A + 8'(p), name, expected_discards[p], 0);
+
+    // Discard the next burst whole, which counts no drop, and recover through RESYNC
+    $display("[%0.3f ns] port %0d: one more burst with the queue full", $realtime, p);
+    for (int c = 0; c < 8; c++) begin
+      epoch[c] = epochs[8 * p + c];
+    end
+    expected_discards[p]++;
+    budget[p] = 8;
+    wait_cycles(60);
+    check_counter(REG_DISCARDS_A + 8'(p), name, expected_discards[p], 0);
+    engine_hold = '{default: 1'b0};
+    tx_corrupt_xoff[p] = 1'b0;
+    wait_cycles(30);
+    release_held();
+    hold_results = 1'b0;
+    for (int c = 0; c < 8; c++) begin
+      wait_epoch(8 * p + c, epoch[c], 4000);
+    end
+    drain(3000);
+    tx_loss[p] = loss;
+    check_expected_counters();
+  endtask
+
   task automatic test_stall();
     int epoch;
     watchdog_us = 60.0;
@@ -1943,6 +2158,9 @@
       xoff_timing(p);
     end
     for (int p = 0; p < 2; p++) begin
+      deep_queue(p);
+    end
+    for (int p = 0; p < 2; p++) begin
       traffic(p, 1'b1, 8, 0, 0);
       xoff_reaction[p] = 14;
     end
@@ -1976,7 +2194,7 @@
     if (xoff_words[0] == 0 || xoff_words[1] == 0) begin
       fail("XOFF never raised while the engines stalled");
     end
-    check_counters(0, 0, 0, 0);
+    check_expected_counters();
 
     // Lose port A's XOFF words while every engine stalls. Exactly one burst then finds the queue full
     // and is discarded, and RESYNC drops every later command until its channel's credit reset.
@@ -2329,6 +2547,46 @@
     end
   endtask
 
+  // Restart a channel with its first echo only in a control word that fails its CRC
+  // Such a word's echoes are not used, so the channel must stay in FLAG until a good word echoes. The
+  // port must be idle, since the word would close a burst in progress and discard it.
+  task automatic echo_in_bad_word(int g);
+    int epoch;
+    int waited;
+    $display("[%0.3f ns] channel %0d: first echo in a control word with a bad CRC", $realtime, g);
+    channel_on[g] = 1'b0;
+    wait_channel_idle(g, 4000);
+    ring_write(REG_CHAN_CFG + 8'(g), 32'd0);
+    echo_hold[g] = 1'b1;
+    epoch = epochs[g];
+    ring_write(REG_CHAN_CFG + 8'(g), {1'b1, 4'd0, 11'(cfg_size[g]), 6'd0, 10'(cfg_base[g])});
+    next_tag[g] = cfg_base[g];
+    for (waited = 0; waited < 1500 && !host_flag[g]; waited++) begin
+      @(posedge core_clk);
+    end
+    if (!host_flag[g]) begin
+      fail($sformatf("channel %0d: no credit-reset flag after the enable", g));
+    end
+
+    // Echo once with a bad CRC between bursts, then check that the flag stays set
+    for (waited = 0; waited < 1000 && (rx_queue[g / 8].size() > 0 || burst_open[g / 8]); waited++) begin
+      @(posedge core_clk);
+    end
+    if (rx_queue[g / 8].size() > 0 || burst_open[g / 8]) begin
+      fail($sformatf("channel %0d: port still busy after 1000 cycles", g));
+    end
+    echo_force[g] = 1'b1;
+    push_control(g / 8, 1'b0, 0, 1'b1);
+    echo_force[g] = 1'b0;
+    wait_cycles(100);
+    if (!host_flag[g] || epochs[g] != epoch) begin
+      fail($sformatf("channel %0d: flag cleared after an echo in a control word that failed its CRC", g));
+    end
+    echo_hold[g] = 1'b0;
+    wait_epoch(g, epoch, 4000);
+    channel_on[g] = 1'b1;
+  endtask
+
   task automatic test_ring();
     logic [31:0] value;
     int epoch;
@@ -2460,6 +2718,9 @@
     disable_under_load();
     wait_cycles(1500);
     drain(6000);
+    for (int p = 0; p < 2; p++) begin
+      echo_in_bad_word(8 * p);
+    end
     check_counters(0, 0, 0, 0);
     ring_read(REG_CHAN_STATUS + 8'd3, value);
     if (value[17:16] != 2'd3 || value[10:0] != 11'd0) begin
@@ -2604,6 +2865,524 @@
     check_counters(0, 0, 0, 0);
   endtask
 
+  // Channel registers as the bench expects them
+  function automatic logic [31:0] config_word(bit enable, int base, int size);
+    return {enable, 4'd0, 11'(size), 6'd0, 10'(base)};
+  endfunction
+
+  // Read back a channel's status and configuration, then CFG_REJECTS. A state of -1 stands for any
+  // state but DISABLED, and tags of -1 for any count.
+  task automatic check_channel(int g, int state, int tags);
+    logic [31:0] value;
+    string expected;
+    ring_read(REG_CHAN_STATUS + 8'(g), value);
+    if ((state >= 0 && value[17:16] != 2'(state)) || (state < 0 && value[17:16] == 2'd0)
+        || (tags >= 0 && value[10:0] != 11'(tags)) || value[31:18] != 14'd0 || value[15:11] != 5'd0) begin
+      expected = state < 0 ? "enabled" : $sformatf("state %0d", state);
+      if (tags >= 0) begin
+        expected = $sformatf("%s with %0d tags in use", expected, tags);
+      end
+      fail($sformatf("channel %0d: status %h, expected %s", g, value, expected));
+    end
+    ring_read(REG_CHAN_CFG + 8'(g), value);
+    if (value != config_word(state != 0, cfg_base[g], cfg_size[g])) begin
+      fail($sformatf("channel %0d: CHAN_CFG reads %h, expected %h", g, value,
+                     config_word(state != 0, cfg_base[g], cfg_size[g])));
+    end
+    check_counter(REG_CFG_REJECTS, "CFG_REJECTS", expected_rejects, 0);
+  endtask
+
+  // Write enable 1 with a ring, and check that it was loaded or ignored as expected
+  task automatic config_write(int g, int base, int size, bit loaded);
+    string outcome;
+    outcome = loaded ? "loaded" : "ignored";
+    $display("[%0.3f ns] channel %0d: base %0d size %0d, expected to be %s", $realtime, g, base, size, outcome);
+    ring_write(REG_CHAN_CFG + 8'(g), config_word(1'b1, base, size));
+    if (loaded) begin
+      cfg_base[g] = base;
+      cfg_size[g] = size;
+      cfg_enabled[g] = 1'b1;
+      next_tag[g] = base;
+      check_channel(g, 1, 0);
+    end else begin
+      expected_rejects++;
+      check_channel(g, cfg_enabled[g] ? -1 : 0, -1);
+    end
+  endtask
+
+  // Write enable 0, with base and size fields that must be ignored
+  task automatic config_disable(int g, int base, int size, int tags);
+    channel_on[g] = 1'b0;
+    ring_write(REG_CHAN_CFG + 8'(g), config_word(1'b0, base, size));
+    cfg_enabled[g] = 1'b0;
+    disabled_since[g] = core_cycle;
+    check_channel(g, 0, tags);
+  endtask
+
+  // Send one command on a channel and keep its result back, so the channel holds one tag
+  task automatic hold_one_command(int g, output int id);
+    int p;
+    p = g / 8;
+    hold_channel[g] = 1'b1;
+    for (int c = 0; c < 8; c++) begin
+      channel_on[8 * p + c] = 8 * p + c == g;
+    end
+    random_bursts[p] = 1'b0;
+    full_bursts[p] = 1'b0;
+    burst_max[p] = 1;
+    key_mode[p] = 0;
+    budget[p] = 1;
+    traffic_on[p] = 1'b1;
+    for (int waited = 0; waited < 400 && (pending[g].size() == 0 || executions[pending[g][0]] == 0); waited++) begin
+      @(posedge core_clk);
+    end
+    traffic_on[p] = 1'b0;
+    for (int c = 0; c < 8; c++) begin
+      channel_on[8 * p + c] = 1'b0;
+    end
+    id = pending[g].size() > 0 ? pending[g][0] : 0;
+    if (pending[g].size() != 1 || executions[id] == 0) begin
+      fail($sformatf("channel %0d: the command that holds a tag did not reach its engine", g));
+    end
+  endtask
+
+  // Send one write frame and call back at the rising ring edge that samples its last byte
+  event last_byte_sampled;
+  real last_byte_time = 0.0;
+  localparam int RACES = 8;
+
+  task automatic timed_write(input logic [7:0] register, input logic [31:0] value, output bit launched);
+    logic [47:0] frame;
+    logic [47:0] returned;
+    bit arrived;
+    frame = {value[31:24], value[23:16], value[15:8], value[7:0], register, 1'b1, 1'b0, NODE_ADDR};
+    fork
+      ring_exchange(frame, returned, arrived);
+      begin
+        wait (ring_in_valid === 1'b1);
+        repeat (6) @(posedge ring_clk);
+        last_byte_time = $realtime;
+        -> last_byte_sampled;
+      end
+    join
+    launched = arrived && returned[6];
+    $display("[%0.3f ns] ring write %h = %h %s", $realtime, register, value, launched ? "launched" : "not launched");
+  endtask
+
+  // Drain race: a disabled channel gives up its last tag around the check of a ring over its own.
+  // Releases long before the check must load and long after it must be ignored, and in between
+  // either outcome is allowed, as long as CFG_REJECTS agrees with it.
+  task automatic drain_race();
+    int holders [RACES] = '{1, 2, 3, 4, 6, 7, 8, 9};
+    int release_delay [RACES] = '{0, 62, 66, 70, 74, 78, 82, 200};
+    int ids [RACES];
+    int loaded_count;
+    int writer;
+    logic [31:0] value;
+    writer = 14;
+    loaded_count = 0;
+    $display("[%0.3f ns] drain race on channels %p", $realtime, holders);
+    foreach (holders[i]) begin
+      hold_one_command(holders[i], ids[i]);
+      repeat_allowed[holders[i]] = 1'b1;
+      config_disable(holders[i], 0, 0, 1);
+    end
+
+    foreach (holders[i]) begin
+      int h;
+      bit launched;
+      int base;
+      h = holders[i];
+      base = 64 * h + 8 * i;
+      wait_cycles(20);
+      fork
+        timed_write(REG_CHAN_CFG + 8'(writer), config_word(1'b1, base, 8), launched);
+        begin
+          wait (ring_in_valid === 1'b1);
+          release_cycle[ids[i]] = core_cycle + release_delay[i];
+        end
+      join
+      if (!launched) begin
+        fail($sformatf("drain race %0d: the write was not launched", i));
+      end
+      hold_channel[h] = 1'b0;
+      ring_read(REG_CHAN_STATUS + 8'(writer), value);
+      if (value[17:16] != 2'd0) begin
+        loaded_count++;
+        cfg_base[writer] = base;
+        cfg_size[writer] = 8;
+        cfg_enabled[writer] = 1'b1;
+        $display("[%0.3f ns] drain race %0d: result released %0d cycles after the frame, write loaded", $realtime, i,
+                 release_delay[i]);
+        if (i == RACES - 1) begin
+          fail("drain race: a write loaded although the tag was released long after its check");
+        end
+      end else begin
+        expected_rejects++;
+        $display("[%0.3f ns] drain race %0d: result released %0d cycles after the frame, write ignored", $realtime, i,
+                 release_delay[i]);
+        if (i == 0) begin
+          fail("drain race: a write ignored although the tag was released long before its check");
+        end
+      end
+      check_channel(writer, cfg_enabled[writer] ? -1 : 0, 0);
+      ring_read(REG_CHAN_STATUS + 8'(h), value);
+      if (value != 32'd0) begin
+        fail($sformatf("drain race %0d: channel %0d status %h, expected DISABLED and drained", i, h, value));
+      end
+      if (cfg_enabled[writer]) begin
+        config_disable(writer, 0, 0, 0);
+      end
+    end
+    $display("[%0.3f ns] drain race: %0d of %0d writes loaded", $realtime, loaded_count, RACES);
+  endtask
+
+  // Ring reset while the core checks a write that passes. The core still applies it, the frame
+  // is lost, and the master's retry in the first cycle after the reset is ignored and counted.
+  task automatic ring_reset_during_check(int g, int base, int size);
+    logic [47:0] frame;
+    logic [47:0] returned;
+    bit arrived;
+    int count;
+    frame = {config_word(1'b1, base, size), REG_CHAN_CFG + 8'(g), 1'b1, 1'b0, NODE_ADDR};
+    $display("[%0.3f ns] channel %0d: ring reset during the check of base %0d size %0d", $realtime, g, base, size);
+    count = ring_frame_count;
+    fork
+      begin
+        for (int i = 0; i < 6; i++) begin
+          @(negedge ring_clk);
+          ring_in_valid = 1'b1;
+          ring_in_data = frame[8 * i +: 8];
+        end
+        @(negedge ring_clk);
+        ring_in_valid = 1'b0;
+      end
+      begin
+        // Reset 15 ns after the last byte is sampled, when the check runs whether the node
+        // launched on that edge or on the next one
+        wait (ring_in_valid === 1'b1);
+        repeat (6) @(posedge ring_clk);
+        #15.0;
+        ring_rst_n = 1'b0;
+        repeat (3) @(negedge ring_clk);
+        ring_rst_n = 1'b1;
+        repeat (2) @(negedge ring_clk);
+        if (ring_frame_count != count) begin
+          fail("a frame came back across the ring reset");
+        end
+        ring_exchange(frame, returned, arrived, 1'b1);
+      end
+    join
+    if (!arrived || !returned[6]) begin
+      fail($sformatf("the retry in the first cycle after the ring reset came back as %h", returned));
+    end
+    cfg_base[g] = base;
+    cfg_size[g] = size;
+    cfg_enabled[g] = 1'b1;
+    next_tag[g] = base;
+    expected_rejects++;
+    check_channel(g, 1, 0);
+  endtask
+
+  // Core reset at a sweep of times across the check. The check starts about 2 ns after the node
+  // launches the write, on the edge that samples the last byte or the one after, so the sweep covers
+  // both. Legal and illegal writes alternate, and none may leave a trace after the reset.
+  task automatic core_reset_during_check();
+    logic [31:0] value;
+    real reset_time;
+    for (int step = 0; step < 9; step++) begin
+      int g;
+      bit legal;
+      bit launched;
+      g = 2 + step;
+      legal = step % 2 == 0;
+      ring_write(REG_CHAN_CFG + 8'(g), config_word(1'b0, 0, 0));
+      cfg_enabled[g] = 1'b0;
+      fork
+        timed_write(REG_CHAN_CFG + 8'(g), config_word(1'b1, 64 * g, legal ? 64 : 0), launched);
+        begin
+          @(last_byte_sampled);
+          #(3.0 * (step + 1));
+          // Hold the reset until the write frame is back, so the next frame meets the reset's end
+          core_reset(100, 1'b0);
+        end
+        begin
+          @(last_byte_sampled);
+          wait (core_rst_n === 1'b0);
+          reset_time = $realtime;
+        end
+      join
+      $display("[%0.3f ns] core reset came %0.2f ns after the last byte of a write of size %0d", $realtime,
+               reset_time - last_byte_time, legal ? 64 : 0);
+
+      // First access after the reset, in one of three kinds. Every channel is QUIET for 512 cycles
+      // from here, so the third kind also checks a ring over a QUIET channel.
+      expected_rejects = 0;
+      case (step % 3)
+        0: begin
+          ring_read(REG_CHAN_STATUS + 8'(g), value);
+          if (value != 32'h0001_0000) begin
+            fail($sformatf("channel %0d: status %h in the first access after a core reset", g, value));
+          end
+        end
+        1: check_counter(REG_CFG_REJECTS, "CFG_REJECTS", 0, 0);
+        default: begin
+          ring_write(REG_CHAN_CFG + 8'd15, config_word(1'b1, 960, 64));
+          channel_on[14] = 1'b0;
+          ring_write(REG_CHAN_CFG + 8'd14, config_word(1'b0, 0, 0));
+          cfg_enabled[14] = 1'b0;
+          ring_write(REG_CHAN_CFG + 8'd14, config_word(1'b1, 1000, 4));
+          expected_rejects += 2;
+        end
+      endcase
+
+      // Neither the write nor its count survives
+      ring_read(REG_CHAN_STATUS + 8'(g), value);
+      if (value[17:16] == 2'd0 || value[10:0] != 11'd0) begin
+        fail($sformatf("channel %0d: status %h after a core reset during its check", g, value));
+      end
+      ring_read(REG_CHAN_CFG + 8'(g), value);
+      if (value != config_word(1'b1, 64 * g, 64)) begin
+        fail($sformatf("channel %0d: CHAN_CFG reads %h after a core reset during its check", g, value));
+      end
+      check_counter(REG_CFG_REJECTS, "CFG_REJECTS", expected_rejects, 0);
+    end
+  endtask
+
+  // Write a small ring inside the ring of every other channel in turn. Each write has exactly one
+  // conflicting channel, so each must be ignored and counted.
+  task automatic overlap_sweep(int writer);
+    for (int h = 0; h < CHANNELS; h++) begin
+      if (h != writer) begin
+        ring_write(REG_CHAN_CFG + 8'(writer), config_word(1'b1, cfg_base[h] + 16, 4));
+        expected_rejects++;
+      end
+    end
+    check_channel(writer, 0, 0);
+  endtask
+
+  // The rest of the run builds on a correct channel 0, so stop at the first fault
+  function automatic void stop_on_failure(string step);
+    if (failures > 0) begin
+      $display("%s not rejected, stopping", step);
+      $display("BENCH FAIL");
+      $finish;
+    end
+  endfunction
+
+  task automatic test_ring_check();
+    int id;
+    int held [CHANNELS];
+    int layout_base [CHANNELS] = '{768, 612, 63, 130, 289, 512, 384, 960, 832, 0, 640, 717, 128, 448, 835, 256};
+    int layout_size [CHANNELS] = '{64, 28, 65, 126, 95, 100, 64, 64, 3, 63, 77, 51, 2, 64, 125, 33};
+    watchdog_us = 300.0;
+    start_up();
+    for (int g = 0; g < CHANNELS; g++) begin
+      channel_on[g] = 1'b0;
+    end
+
+    // Wrapping ends first, since release 1.0 summed base and size in 11 bits and loaded both.
+    // Channel 15 is disabled as well, so only the end test can refuse the first write.
+    $display("[%0.3f ns] wrapping ends on the drained channel 0", $realtime);
+    config_disable(0, 0, 0, 0);
+    config_disable(15, 0, 0, 0);
+    config_write(0, 1023, 1025, 1'b0);
+    stop_on_failure("write of base 1023 size 1025");
+    config_write(0, 1, 2047, 1'b0);
+    stop_on_failure("write of base 1 size 2047");
+
+    // Sizes and ends
+    config_write(0, 0, 0, 1'b0);
+    config_write(0, 0, 1025, 1'b0);
+    config_write(0, 961, 64, 1'b0);
+    config_write(0, 1023, 2, 1'b0);
+    config_write(0, 1023, 1, 1'b1);
+    config_disable(0, 1023, 2047, 0);
+
+    // Channel 0 over the drained channel 15
+    config_write(0, 960, 64, 1'b1);
+
+    // Enable 1 to enabled channels, in QUIET and in READY
+    config_write(0, 960, 64, 1'b0);
+    config_write(3, 192, 64, 1'b0);
+
+    // Overlaps with enabled channels by one tag at each end, then rings that touch both
+    $display("[%0.3f ns] overlaps and touching rings", $realtime);
+    config_disable(13, 0, 0, 0);
+    config_disable(14, 0, 0, 0);
+    config_write(13, 831, 10, 1'b0);
+    config_write(13, 951, 10, 1'b0);
+    config_write(13, 832, 128, 1'b1);
+    config_write(14, 900, 4, 1'b0);
+    config_write(14, 700, 200, 1'b0);
+
+    // Channel 5 disabled while it holds tags
+    $display("[%0.3f ns] channel 5 disabled with tags in use", $realtime);
+    hold_one_command(5, id);
+    repeat_allowed[5] = 1'b1;
+    config_disable(5, 0, 0, 1);
+    config_write(14, 330, 4, 1'b0);
+    config_write(5, 320, 64, 1'b0);
+    release_cycle[id] = core_cycle + 5;
+    hold_channel[5] = 1'b0;
+    wait_cycles(100);
+    check_channel(5, 0, 0);
+    config_write(14, 330, 4, 1'b1);
+    config_disable(14, 0, 0, 0);
+    config_write(5, 320, 64, 1'b1);
+
+    // CFG_REJECTS is read-only
+    ring_write(REG_CFG_REJECTS, 32'd0);
+    check_counter(REG_CFG_REJECTS, "CFG_REJECTS", expected_rejects, 0);
+    ring_write(REG_CFG_REJECTS, 32'hFFFF_FFFF);
+    check_counter(REG_CFG_REJECTS, "CFG_REJECTS", expected_rejects, 0);
+
+    wait_ready(16'h3FFF, 4000);
+    drain_race();
+
+    // Ring reset, then channel 1 to the tags that channel 0 left
+    ring_reset_during_check(14, 64, 64);
+    config_write(1, 0, 64, 1'b1);
+    for (int g = 2; g < 10; g++) begin
+      if (!cfg_enabled[g]) begin
+        config_write(g, cfg_base[g], cfg_size[g], 1'b1);
+      end
+    end
+    wait_ready(16'h7FFF, 4000);
+
+    // Traffic on the new rings
+    $display("[%0.3f ns] traffic on the new rings", $realtime);
+    for (int g = 0; g < CHANNELS; g++) begin
+      channel_on[g] = cfg_enabled[g];
+    end
+    traffic(0, 1'b0, 8, 2, 2);
+    traffic(1, 1'b0, 8, 2, 2);
+    wait_cycles(2000);
+    drain(4000);
+    check_counters(0, 0, 0, 0);
+
+    // Core resets during the check, then the block as after any core reset
+    core_reset_during_check();
+    wait_ready(16'hFFFF, 4000);
+    config_write(0, 0, 64, 1'b0);
+
+    // Every channel alone against channel 14, first enabled, then disabled with one tag held
+    $display("[%0.3f ns] channel 14 over each enabled channel", $realtime);
+    config_disable(14, 0, 0, 0);
+    overlap_sweep(14);
+    $display("[%0.3f ns] channel 14 over each disabled channel that holds a tag", $realtime);
+    for (int g = 0; g < CHANNELS; g++) begin
+      if (g != 14) begin
+        hold_one_command(g, held[g]);
+        repeat_allowed[g] = 1'b1;
+        ring_write(REG_CHAN_CFG + 8'(g), config_word(1'b0, 0, 0));
+        cfg_enabled[g] = 1'b0;
+        disabled_since[g] = core_cycle;
+      end
+    end
+    overlap_sweep(14);
+
+    // Release the tags and wait for each channel to drain
+    for (int g = 0; g < CHANNELS; g++) begin
+      if (g != 14) begin
+        hold_channel[g] = 1'b0;
+        release_cycle[held[g]] = core_cycle + random_range(1, 60);
+      end
+    end
+    wait_cycles(100);
+    for (int g = 0; g < CHANNELS; g++) begin
+      logic [31:0] value;
+      value = 32'd1;
+      for (int i = 0; i < 20 && value != 32'd0; i++) begin
+        ring_read(REG_CHAN_STATUS + 8'(g), value);
+      end
+      if (value != 32'd0) begin
+        fail($sformatf("channel %0d: status %h, expected DISABLED and drained", g, value));
+      end
+    end
+
+    // Enable them on a new layout, with sizes from 2 to 126, odd bases and the two ports' rings
+    // interleaved, so every channel's ring registers change
+    for (int g = 0; g < CHANNELS; g++) begin
+      if (g != 14) begin
+        ring_write(REG_CHAN_CFG + 8'(g), config_word(1'b1, layout_base[g], layout_size[g]));
+        cfg_base[g] = layout_base[g];
+        cfg_size[g] = layout_size[g];
+        cfg_enabled[g] = 1'b1;
+        next_tag[g] = layout_base[g];
+      end
+    end
+    config_write(14, layout_base[14], layout_size[14], 1'b1);
+    wait_ready(16'hFFFF, 4000);
+    for (int g = 0; g < CHANNELS; g++) begin
+      channel_on[g] = 1'b1;
+    end
+    traffic(0, 1'b0, 8, 2, 2);
+    traffic(1, 1'b0, 8, 2, 2);
+    wait_cycles(1500);
+    drain(4000);
+    check_expected_counters();
+    check_counter(REG_CFG_REJECTS, "CFG_REJECTS", expected_rejects, 0);
+
+    // Then rings of odd sizes on every channel
+    odd_rings();
+  endtask
+
+  // Each fault alone on port B, with port A busy, with every counter checked after each
+  // The first part of test=errors gives each fault alone to port A only, and port B three drawn at
+  // random besides eight bad CRCs, so a fault check of port B's parser alone could go unseen there.
+  task automatic port_b_faults();
+    traffic(0, 1'b0, 8, 2, 5);
+    traffic(1, 1'b0, 8, 2, 5);
+    wait_cycles(800);
+    each_fault_alone(1);
+    drain(6000);
+    check_expected_counters();
+    check_counter(REG_STALE_RESULTS, "STALE_RESULTS", 0, 0);
+  endtask
+
+  // Rings of odd sizes on every channel, each turned at least three times
+  // A ring's last tag is its base + size - 1. With an even size, an error in the low bit of
+  // size - 1 leaves that tag unchanged, so every channel here takes an odd size, at an odd base on
+  // every other channel, and traffic runs until each ring has answered three times its size.
+  task automatic odd_rings();
+    int start [CHANNELS];
+    bit turned;
+    int waited;
+    for (int g = 0; g < CHANNELS; g++) begin
+      config_disable(g, 0, 0, 0);
+    end
+    for (int g = 0; g < CHANNELS; g++) begin
+      config_write(g, 64 * g + g % 2, 63 - 2 * (g % 4), 1'b1);
+    end
+    wait_ready(16'hFFFF, 4000);
+    $display("[%0.3f ns] traffic on rings of 57 to 63 tags", $realtime);
+    for (int g = 0; g < CHANNELS; g++) begin
+      channel_on[g] = 1'b1;
+      start[g] = responses_on[g];
+    end
+    traffic(0, 1'b0, 8, 2, 2);
+    traffic(1, 1'b0, 8, 2, 2);
+    turned = 1'b0;
+    for (waited = 0; waited < 40000 && !turned; waited += 100) begin
+      wait_cycles(100);
+      turned = 1'b1;
+      for (int g = 0; g < CHANNELS; g++) begin
+        turned &= responses_on[g] - start[g] >= 3 * cfg_size[g];
+      end
+    end
+    for (int g = 0; g < CHANNELS; g++) begin
+      if (responses_on[g] - start[g] < 3 * cfg_size[g]) begin
+        fail($sformatf("channel %0d: %0d responses in %0d cycles, fewer than three turns of its ring of %0d", g,
+                       responses_on[g] - start[g], waited, cfg_size[g]));
+      end
+    end
+    $display("[%0.3f ns] every ring turned three times in %0d cycles", $realtime, waited);
+    drain(4000);
+    check_expected_counters();
+    check_counter(REG_CFG_REJECTS, "CFG_REJECTS", expected_rejects, 0);
+  endtask
+
   // Run
   initial begin : main
     real nominal;
@@ -2689,6 +3468,7 @@
       "tx_loss": test_tx_loss();
       "ppm": test_ppm();
       "retire": test_retire();
+      "ring_check": test_ring_check();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     check_idle_credit();
