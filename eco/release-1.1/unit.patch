--- a/tests/unit/ring_config_tb.sv
+++ b/tests/unit/ring_config_tb.sv
@@ -7,6 +7,34 @@
 
   localparam logic [5:0] OTHER_NODE = 6'h05;
 
+  // The bench keeps its own copy of the CFG_REJECTS address, so that it also builds on the
+  // release 1.0 package.
+  localparam logic [7:0] CFG_REJECTS = 8'h45;
+
+  // Handshake times in core cycles from the synchronized request to the acknowledge
+  localparam int ACCESS_CYCLES = 2;
+  localparam int CHECK_CYCLES = 18;
+
+  // New rings against the ring [400, 500) of another channel
+  localparam int RELATIONS = 14;
+  localparam string RELATION_NAME [RELATIONS] = '{
+    "below it", "touching its start", "ending one tag before it", "across its start", "on its first tag",
+    "inside it", "equal to it", "containing it", "on its last tag", "across its end", "touching its end",
+    "starting one tag after it", "above it", "over the whole tag space"};
+  localparam int RELATION_BASE [RELATIONS] = '{100, 350, 399, 350, 400, 420, 400, 300, 499, 499, 500, 500, 600, 0};
+  localparam int RELATION_SIZE [RELATIONS] = '{100, 50, 1, 51, 1, 60, 100, 300, 1, 51, 50, 1, 100, 1024};
+  localparam int RELATION_OVERLAP [RELATIONS] = '{0, 0, 0, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0, 1};
+
+  // Base and size with no other ring in use
+  // Base 512 with size 1,536 and base 1,023 with size 2,047 end at 0 and 1,022 in 11 bits.
+  localparam int SIZE_CASES = 12;
+  localparam int SIZE_BASE [SIZE_CASES] = '{0, 512, 0, 1023, 0, 1, 1000, 1001, 0, 0, 512, 1023};
+  localparam int SIZE_SIZE [SIZE_CASES] = '{0, 0, 1, 1, 1024, 1024, 24, 24, 1025, 2047, 1536, 2047};
+  localparam int SIZE_LOADS [SIZE_CASES] = '{0, 0, 1, 1, 1, 0, 1, 0, 0, 0, 0, 0};
+
+  // Core cycles after the synchronized request at which a core reset cuts the check
+  localparam int RESET_DELAY [3] = '{1, 8, 16};
+
   logic ring_clk = 1'b0;
   logic core_clk = 1'b0;
   logic ring_rst_n = 1'b0;
@@ -37,6 +65,7 @@
   logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] cfg_size;
   logic [GLOBAL_CHANNELS-1:0][1:0] chan_state;
   logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] tags_in_use;
+  logic [GLOBAL_CHANNELS-1:0] chan_drained;
   logic [PORTS-1:0] discard_count_pulse = '0;
   logic [PORTS-1:0] drop_count_pulse = '0;
   logic stale_result_pulse = 1'b0;
@@ -107,13 +136,51 @@
     .cfg_size            (cfg_size),
     .chan_state          (chan_state),
     .tags_in_use         (tags_in_use),
+    .chan_drained        (chan_drained),
     .discard_count_pulse (discard_count_pulse),
     .drop_count_pulse    (drop_count_pulse),
     .stale_result_pulse  (stale_result_pulse)
   );
 
-  // Stand in for the tag allocators
-  always_ff @(posedge core_clk) begin
+  // Channel settings and a drain from the bench
+  logic set_valid = 1'b0;
+  logic [3:0] set_chan;
+  logic [TAG_WIDTH-1:0] set_base;
+  logic [TAG_WIDTH:0] set_size;
+  logic [1:0] set_state;
+  logic [TAG_WIDTH:0] set_tags;
+  int drain_next = -1;
+  int drain_chan = -1;
+  int drain_delay = 0;
+
+  // Handshake times, taken once after each arm_timing
+  int core_cycle = 0;
+  int request_at = -1;
+  int acknowledge_at = -1;
+  int pulse_at = -1;
+  int accesses = 0;
+
+  // Time the handshake and stand in for the tag allocators
+  // The drain releases a channel's tags at the edge drain_delay core cycles after the
+  // synchronized request is first seen, so the check sees them released from the next cycle on.
+  always @(posedge core_clk) begin
+    core_cycle++;
+    if (u_config_regs.request_sync && request_at < 0) begin
+      request_at = core_cycle;
+    end
+    if (acknowledge && request_at >= 0 && acknowledge_at < 0) begin
+      acknowledge_at = core_cycle;
+    end
+    if (cfg_write_valid && pulse_at < 0) begin
+      pulse_at = core_cycle;
+    end
+    if (u_config_regs.access) begin
+      accesses++;
+    end
+    if (cfg_write_valid) begin
+      write_pulses++;
+    end
+
     if (!core_reset_n) begin
       for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
         cfg_base[g] <= TAG_WIDTH'(64 * g);
@@ -121,21 +188,34 @@
         chan_state[g] <= CHAN_QUIET;
         tags_in_use[g] <= 11'(3 * g + 1);
       end
-    end else if (cfg_write_valid) begin
-      if (!cfg_write_enable) begin
-        chan_state[cfg_write_chan] <= CHAN_DISABLED;
-        tags_in_use[cfg_write_chan] <= '0;
-      end else if (chan_state[cfg_write_chan] == CHAN_DISABLED) begin
-        cfg_base[cfg_write_chan] <= cfg_write_base;
-        cfg_size[cfg_write_chan] <= cfg_write_size;
-        chan_state[cfg_write_chan] <= CHAN_QUIET;
+    end else begin
+      if (cfg_write_valid) begin
+        if (!cfg_write_enable) begin
+          chan_state[cfg_write_chan] <= CHAN_DISABLED;
+          tags_in_use[cfg_write_chan] <= '0;
+        end else if (chan_state[cfg_write_chan] == CHAN_DISABLED) begin
+          cfg_base[cfg_write_chan] <= cfg_write_base;
+          cfg_size[cfg_write_chan] <= cfg_write_size;
+          chan_state[cfg_write_chan] <= CHAN_QUIET;
+        end
+      end
+      if (set_valid) begin
+        cfg_base[set_chan] <= set_base;
+        cfg_size[set_chan] <= set_size;
+        chan_state[set_chan] <= set_state;
+        tags_in_use[set_chan] <= set_tags;
+      end
+      if (drain_chan >= 0 && request_at >= 0 && core_cycle == request_at + drain_delay) begin
+        tags_in_use[drain_chan] <= '0;
+        drain_chan = -1;
       end
     end
   end
 
-  always @(posedge core_clk) begin
-    if (cfg_write_valid) begin
-      write_pulses++;
+  // Derive each channel's drained flag from its tags in use, as the allocator does
+  always_comb begin
+    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
+      chan_drained[g] = tags_in_use[g] == '0;
     end
   end
 
@@ -148,6 +228,7 @@
     in_history[ring_cycle] = {ring_in_valid, ring_in_data};
     if (ring_cycle > check_from_cycle + RING_DELAY && in_history.exists(ring_cycle - RING_DELAY)) begin
       expected = in_history[ring_cycle - RING_DELAY];
+      in_history.delete(ring_cycle - RING_DELAY);
       if (ring_out_valid !== expected[8]) begin
         $display("ERROR cycle %0d: ring_out_valid %b, expected %b", ring_cycle, ring_out_valid, expected[8]);
         errors++;
@@ -284,9 +365,138 @@
     stale_result_pulse = 1'b0;
   endtask
 
+  // Set one channel of the stand-in
+  task automatic place(input int g, input int base, input int size, input logic [1:0] state, input int tags);
+    @(posedge core_clk);
+    #0.1;
+    set_valid = 1'b1;
+    set_chan = 4'(g);
+    set_base = TAG_WIDTH'(base);
+    set_size = 11'(size);
+    set_state = state;
+    set_tags = 11'(tags);
+    @(posedge core_clk);
+    #0.1;
+    set_valid = 1'b0;
+  endtask
+
+  // Disable every channel with no tag in use, each over the whole tag space
+  task automatic clear_channels();
+    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
+      place(g, 0, TAGS, CHAN_DISABLED, 0);
+    end
+  endtask
+
+  task automatic wait_idle();
+    do begin
+      @(posedge core_clk);
+    end while (request !== 1'b0 || acknowledge !== 1'b0 || u_config_regs.request_sync !== 1'b0);
+  endtask
+
+  task automatic arm_timing();
+    request_at = -1;
+    acknowledge_at = -1;
+    pulse_at = -1;
+    accesses = 0;
+    drain_chan = drain_next;
+    drain_next = -1;
+  endtask
+
+  function automatic logic [31:0] enable_value(input int base, input int size);
+    return {1'b1, 4'd0, 11'(size), 6'd0, 10'(base)};
+  endfunction
+
+  // Expected CFG_REJECTS, cleared with every core reset
+  int rejects_expected = 0;
+
+  task automatic expect_number(input string what, input int actual, input int wanted);
+    if (actual != wanted) begin
+      $display("ERROR: %s is %0d, expected %0d", what, actual, wanted);
+      errors++;
+    end
+  endtask
+
+  // Read CFG_REJECTS against the expected count
+  // After a mismatch the expected count follows the register, so each wrong count is reported once.
+  task automatic expect_rejects(input string label);
+    logic [31:0] count;
+    int tries;
+    ring_read(CFG_REJECTS, count, tries);
+    if (count !== 32'(rejects_expected % 65536)) begin
+      $display("ERROR: %s: CFG_REJECTS is %0d, expected %0d", label, count, rejects_expected % 65536);
+      errors++;
+      rejects_expected = int'(count);
+    end
+  endtask
+
+  // Write CHAN_CFG[g] with enable 1 and check its outcome, handshake time and count
+  // An outcome of 2 takes either result, for a drain during the check.
+  task automatic try_value(input string label, input int g, input logic [31:0] value, input int outcome,
+                           output logic loaded);
+    int pulses_before;
+    int tries;
+    wait_idle();
+    arm_timing();
+    pulses_before = write_pulses;
+    ring_write(8'(g), value, tries);
+    wait_idle();
+    loaded = write_pulses != pulses_before;
+    if (outcome != 2 || write_pulses - pulses_before > 1) begin
+      expect_number({label, ": write pulses"}, write_pulses - pulses_before, outcome);
+    end
+    expect_number({label, ": accesses"}, accesses, 1);
+    expect_number({label, ": acknowledge time"}, acknowledge_at - request_at, ACCESS_CYCLES + CHECK_CYCLES);
+    if (loaded) begin
+      expect_number({label, ": write pulse against acknowledge"}, pulse_at - acknowledge_at, 0);
+      expect_value({label, ": loaded base"}, 32'(cfg_base[g]), 32'(value[9:0]));
+      expect_value({label, ": loaded size"}, 32'(cfg_size[g]), 32'(value[26:16]));
+    end
+    if (outcome == 0 || (outcome == 2 && !loaded)) begin
+      rejects_expected++;
+    end
+    expect_rejects(label);
+  endtask
+
+  task automatic try_enable(input string label, input int g, input int base, input int size, input int outcome);
+    logic loaded;
+    try_value(label, g, enable_value(base, size), outcome, loaded);
+  endtask
+
+  // Time an access other than an enable-1 write, and count its write pulses
+  task automatic time_access(input string label, input logic write, input logic [7:0] address,
+                             input logic [31:0] value, input int pulses);
+    logic [31:0] data;
+    int pulses_before;
+    int tries;
+    wait_idle();
+    arm_timing();
+    pulses_before = write_pulses;
+    if (write) begin
+      ring_write(address, value, tries);
+    end else begin
+      ring_read(address, data, tries);
+    end
+    wait_idle();
+    expect_number({label, ": write pulses"}, write_pulses - pulses_before, pulses);
+    expect_number({label, ": acknowledge time"}, acknowledge_at - request_at, ACCESS_CYCLES);
+    if (pulses != 0) begin
+      expect_number({label, ": write pulse against acknowledge"}, pulse_at - acknowledge_at, 0);
+    end
+    expect_rejects(label);
+  endtask
+
+  task automatic reset_core();
+    @(posedge core_clk);
+    core_rst_n = 1'b0;
+    repeat (3) @(posedge ring_clk);
+    core_rst_n = 1'b1;
+    repeat (10) @(posedge ring_clk);
+    rejects_expected = 0;
+  endtask
+
   // Watchdog
   initial begin
-    #200000;
+    #60000000;
     $display("BENCH FAIL: watchdog");
     $finish;
   end
@@ -308,15 +518,15 @@
     expect_value("tries of a write", tries, 1);
     repeat (4) @(posedge ring_clk);
     expect_value("state after disable", 32'(chan_state[3]), 32'(CHAN_DISABLED));
-    ring_write(8'h03, {1'b1, 4'd0, 11'd20, 6'd0, 10'd100}, tries);
+    ring_write(8'h03, {1'b1, 4'd0, 11'd20, 6'd0, 10'd200}, tries);
     repeat (4) @(posedge ring_clk);
-    expect_value("base after enable", 32'(cfg_base[3]), 32'd100);
+    expect_value("base after enable", 32'(cfg_base[3]), 32'd200);
     expect_value("size after enable", 32'(cfg_size[3]), 32'd20);
     expect_value("write pulses", write_pulses, 2);
 
     $display("test: read with retry");
     ring_read(8'h03, value, tries);
-    expect_value("CHAN_CFG[3]", value, {1'b1, 4'd0, 11'd20, 6'd0, 10'd100});
+    expect_value("CHAN_CFG[3]", value, {1'b1, 4'd0, 11'd20, 6'd0, 10'd200});
     expect_value("tries of a read", tries, 2);
     ring_read(8'h25, value, tries);
     expect_value("CHAN_STATUS[5]", value, {14'd0, CHAN_QUIET, 5'd0, 11'd16});
@@ -560,6 +770,192 @@
     send_frame(1'b1, 1'b1, OTHER_NODE, 8'h01, 32'h1234_5678, done_out, value);
     expect_value("fragments", fragments, 0);
 
+    $display("test: CFG_REJECTS and handshake times");
+    reset_core();
+    ring_read(CFG_REJECTS, value, tries);
+    expect_value("CFG_REJECTS after core reset", value, 32'd0);
+    time_access("read of CHAN_STATUS[5]", 1'b0, 8'h25, 32'h0, 0);
+    time_access("read of CFG_REJECTS", 1'b0, CFG_REJECTS, 32'h0, 0);
+    time_access("write to CFG_REJECTS", 1'b1, CFG_REJECTS, 32'hFFFF_FFFF, 0);
+    time_access("enable-0 write", 1'b1, 8'h06, 32'h0, 1);
+    $display("  read or enable-0 write: acknowledge %0d core cycles after the synchronized request",
+             acknowledge_at - request_at);
+    try_enable("enable-1 write that loads", 6, 384, 64, 1);
+    $display("  enable-1 write that loads: acknowledge after %0d cycles, write pulse after %0d",
+             acknowledge_at - request_at, pulse_at - request_at);
+    try_enable("enable-1 write that is rejected", 6, 384, 64, 0);
+    $display("  enable-1 write that is rejected: acknowledge after %0d cycles", acknowledge_at - request_at);
+
+    $display("test: own channel in each state, with and without tags");
+    clear_channels();
+    for (int state = 0; state < 4; state++) begin
+      for (int tags = 0; tags <= 7; tags += 7) begin
+        place(3, 0, 64, 2'(state), tags);
+        try_enable($sformatf("enable of channel 3 in state %0d with %0d tags", state, tags), 3, 192, 64,
+                   (state == 0 && tags == 0) ? 1 : 0);
+        place(3, 0, 64, 2'(state), tags);
+        time_access($sformatf("disable of channel 3 in state %0d with %0d tags", state, tags), 1'b1, 8'h03,
+                    32'h0, 1);
+        expect_value("state after an enable-0 write", 32'(chan_state[3]), 32'(CHAN_DISABLED));
+      end
+    end
+    place(3, 0, TAGS, CHAN_DISABLED, 0);
+
+    $display("test: own channel at each step of the walk");
+    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
+      place(g, 0, 64, CHAN_READY, 0);
+      try_enable($sformatf("enable of READY channel %0d", g), g, 0, 64, 0);
+      place(g, 0, 64, CHAN_DISABLED, 1);
+      try_enable($sformatf("enable of disabled channel %0d with a tag in use", g), g, 0, 64, 0);
+      place(g, 0, 64, CHAN_DISABLED, 0);
+      try_enable($sformatf("enable of drained channel %0d", g), g, 0, 64, 1);
+      place(g, 0, TAGS, CHAN_DISABLED, 0);
+    end
+
+    $display("test: ring in use at each step of the walk");
+    for (int h = 0; h < GLOBAL_CHANNELS; h++) begin
+      if (h != 7) begin
+        place(h, 400, 100, CHAN_QUIET, 0);
+        try_enable($sformatf("ring inside the QUIET ring of channel %0d", h), 7, 420, 60, 0);
+        place(h, 0, TAGS, CHAN_DISABLED, 0);
+      end
+    end
+
+    $display("test: each overlap relation against a ring in each state");
+    for (int state = 0; state < 4; state++) begin
+      for (int tags = 0; tags <= 5; tags += 5) begin
+        place(5, 400, 100, 2'(state), tags);
+        for (int r = 0; r < RELATIONS; r++) begin
+          try_enable($sformatf("ring %s, channel 5 in state %0d with %0d tags", RELATION_NAME[r], state, tags),
+                     0, RELATION_BASE[r], RELATION_SIZE[r],
+                     ((state != 0 || tags != 0) && RELATION_OVERLAP[r] != 0) ? 0 : 1);
+          place(0, 0, TAGS, CHAN_DISABLED, 0);
+        end
+      end
+    end
+    place(5, 0, TAGS, CHAN_DISABLED, 0);
+
+    $display("test: size and end");
+    for (int i = 0; i < SIZE_CASES; i++) begin
+      try_enable($sformatf("base %0d with size %0d", SIZE_BASE[i], SIZE_SIZE[i]), 0, SIZE_BASE[i], SIZE_SIZE[i],
+                 SIZE_LOADS[i]);
+      place(0, 0, TAGS, CHAN_DISABLED, 0);
+    end
+
+    $display("test: E1 writes on a drained disabled channel 0");
+    begin
+      logic loaded;
+      try_value("E1 with every other channel drained, CHAN_CFG[0] = 0x8401_03FF", 0, 32'h8401_03FF, 0, loaded);
+      place(0, 0, TAGS, CHAN_DISABLED, 0);
+      try_value("E1 with every other channel drained, CHAN_CFG[0] = 0x87FF_0001", 0, 32'h87FF_0001, 0, loaded);
+      reset_core();
+      time_access("disable of channel 0", 1'b1, 8'h00, 32'h0, 1);
+      try_value("E1 in the reset layout, CHAN_CFG[0] = 0x8401_03FF", 0, 32'h8401_03FF, 0, loaded);
+      time_access("disable of channel 0", 1'b1, 8'h00, 32'h0, 1);
+      try_value("E1 in the reset layout, CHAN_CFG[0] = 0x87FF_0001", 0, 32'h87FF_0001, 0, loaded);
+    end
+
+    $display("test: drain during the check");
+    begin
+      logic loaded;
+      string outcomes;
+      for (int target = 0; target < 2; target++) begin
+        outcomes = "";
+        for (int delay = 0; delay <= 20; delay++) begin
+          clear_channels();
+          if (target == 0) begin
+            place(9, 400, 100, CHAN_DISABLED, 1);
+            drain_next = 9;
+          end else begin
+            place(12, 400, 100, CHAN_DISABLED, 1);
+            drain_next = 12;
+          end
+          drain_delay = delay;
+          try_value($sformatf("drain of channel %0d after %0d cycles", drain_next, delay),
+                    target == 0 ? 2 : 12, enable_value(420, 60), 2, loaded);
+          outcomes = {outcomes, loaded ? "L" : "R"};
+        end
+        $display("  drain of %s channel, delay 0 to 20: %s (L loaded, R rejected)",
+                 target == 0 ? "another" : "the own", outcomes);
+      end
+    end
+
+    $display("test: core reset during the check");
+    for (int i = 0; i < 3; i++) begin
+      for (int rejected = 0; rejected < 2; rejected++) begin
+        reset_core();
+        place(6, 384, 64, rejected != 0 ? CHAN_QUIET : CHAN_DISABLED, 0);
+        wait_idle();
+        arm_timing();
+        pulses_before = write_pulses;
+        fork
+          ring_write(8'h06, enable_value(384, 64), tries);
+          begin
+            wait (request_at >= 0);
+            repeat (RESET_DELAY[i]) @(posedge core_clk);
+            #0.1;
+            core_rst_n = 1'b0;
+            repeat (3) @(posedge ring_clk);
+            core_rst_n = 1'b1;
+          end
+        join
+        repeat (10) @(posedge ring_clk);
+        wait_idle();
+        rejects_expected = 0;
+        expect_number($sformatf("write pulses of a check cut after %0d cycles", RESET_DELAY[i]),
+                      write_pulses - pulses_before, 0);
+        ring_read(CFG_REJECTS, value, tries);
+        expect_value($sformatf("CFG_REJECTS after a check cut after %0d cycles", RESET_DELAY[i]), value, 0);
+      end
+    end
+    place(6, 384, 64, CHAN_DISABLED, 0);
+    try_enable("enable-1 write after a cut check", 6, 384, 64, 1);
+
+    $display("test: enable-1 write in the first cycle after core reset");
+    core_rst_n = 1'b0;
+    repeat (10) @(posedge ring_clk);
+    rejects_expected = 0;
+    arm_timing();
+    pulses_before = write_pulses;
+    fork
+      begin
+        @(posedge core_clk);
+        core_rst_n = 1'b1;
+      end
+      ring_write(8'h02, enable_value(128, 64), tries);
+    join
+    wait_idle();
+    expect_number("write pulses of the first write after core reset", write_pulses - pulses_before, 0);
+    expect_number("acknowledge time of the first write after core reset", acknowledge_at - request_at,
+                  ACCESS_CYCLES + CHECK_CYCLES);
+    ring_read(CFG_REJECTS, value, tries);
+    expect_value("CFG_REJECTS after the first write after core reset", value, 32'd1);
+
+    $display("test: CFG_REJECTS wraps");
+    reset_core();
+    pulses_before = write_pulses;
+    for (int i = 1; i <= 65535; i++) begin
+      ring_write(8'h01, enable_value(64, 64), tries);
+      if (i % 16384 == 0) begin
+        $display("  %0d rejected writes", i);
+      end
+    end
+    wait_idle();
+    expect_number("write pulses of 65,535 rejected writes", write_pulses - pulses_before, 0);
+    ring_read(CFG_REJECTS, value, tries);
+    expect_value("CFG_REJECTS after 65,535 rejects", value, 32'h0000_FFFF);
+    ring_write(8'h01, enable_value(64, 64), tries);
+    wait_idle();
+    ring_read(CFG_REJECTS, value, tries);
+    expect_value("CFG_REJECTS after 65,536 rejects", value, 32'd0);
+    ring_write(8'h01, enable_value(64, 64), tries);
+    wait_idle();
+    ring_read(CFG_REJECTS, value, tries);
+    expect_value("CFG_REJECTS after 65,537 rejects", value, 32'd1);
+    reset_core();
+    ring_read(CFG_REJECTS, value, tries);
+    expect_value("CFG_REJECTS after a core reset", value, 32'd0);
+
     repeat (10) @(posedge ring_clk);
     if (errors == 0) begin
       $display("BENCH PASS");
