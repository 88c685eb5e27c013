diff -ruN a/rtl/config_regs.sv c/rtl/config_regs.sv
--- a/rtl/config_regs.sv
+++ b/rtl/config_regs.sv
@@ -29,6 +29,7 @@
   input  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0]   cfg_size,
   input  logic [GLOBAL_CHANNELS-1:0][1:0]           chan_state,
   input  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0]   tags_in_use,
+  input  logic [GLOBAL_CHANNELS-1:0]                chan_drained,
 
   // Events to count
   input  logic [PORTS-1:0] discard_count_pulse,
@@ -41,6 +42,25 @@
   logic access_write;
   logic [7:0] access_address;
   logic capture;
+  logic config_access;
+  logic check_start;
+  logic read_load;
+  logic [31:0] read_value;
+
+  logic checking;
+  logic walk_valid;
+  logic walk_own;
+  logic walk_drained;
+  logic walk_last;
+  logic check_fail;
+  logic check_done;
+  logic [TAG_WIDTH+1:0] write_end;
+  logic write_legal;
+  logic [TAG_WIDTH:0] other_end;
+  logic other_held;
+  logic other_overlap;
+  logic conflict;
+  logic [15:0] rejects;
 
   logic [PORTS-1:0] discard_event;
   logic [PORTS-1:0] drop_event;
@@ -67,7 +87,7 @@
   );
 
   // Capture the request fields, then access in the next cycle
-  assign capture = request_sync && !acknowledge && !access;
+  assign capture = request_sync && !acknowledge && !access && !checking && !walk_valid && !check_done;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -77,10 +97,15 @@
     end
   end
 
+  // Step the channel field of the address through the walk
   always_ff @(posedge clk) begin
     if (capture) begin
       access_write <= request_write;
       access_address <= request_address;
+    end else if (check_start) begin
+      access_address[3:0] <= 4'd0;
+    end else if (checking) begin
+      access_address[3:0] <= access_address[3:0] + 4'd1;
     end
   end
 
@@ -94,12 +119,16 @@
     end
   end
 
+  // Hold back the acknowledge of an enable-1 CHAN_CFG write until its check is done
+  assign config_access = access && access_write && (access_address[7:4] == REG_CHAN_CFG[7:4]);
+  assign check_start = config_access && cfg_write_enable;
+
   // Run the acknowledge half of the handshake
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       acknowledge <= request_sync;
       response_ok <= 1'b0;
-    end else if (access) begin
+    end else if ((access && !check_start) || check_done) begin
       acknowledge <= 1'b1;
       response_ok <= 1'b1;
     end else if (!request_sync) begin
@@ -141,18 +170,79 @@
     end
   end
 
+  // Load the read data on a read, and each channel's CHAN_CFG through the walk
+  // A write's handshake never returns read data, so the walk can use the read multiplexer and
+  // this register instead of a multiplexer of its own.
+  assign read_load = (access && !access_write) || checking;
+  assign read_value = (access_address == REG_CFG_REJECTS) ? {16'b0, rejects} : selected;
+
+  always_ff @(posedge clk) begin
+    if (read_load) begin
+      read_data <= read_value;
+    end
+  end
+
+  // Walk the 16 channels, one a cycle
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      checking <= 1'b0;
+      walk_valid <= 1'b0;
+      check_done <= 1'b0;
+    end else begin
+      if (check_start) begin
+        checking <= 1'b1;
+      end else if (checking && access_address[3:0] == 4'd15) begin
+        checking <= 1'b0;
+      end
+      walk_valid <= checking;
+      check_done <= walk_valid && walk_last;
+    end
+  end
+
+  // Register the walked channel's own-channel match, drained state and place in the walk
+  always_ff @(posedge clk) begin
+    walk_own <= access_address[3:0] == cfg_write_chan;
+    walk_drained <= chan_drained[access_address[3:0]];
+    walk_last <= access_address[3:0] == 4'd15;
+  end
+
+  // Check the new ring against the walked channel in read_data
+  // Size and end are checked once. A channel can only move towards passing while the walk goes
+  // on, because enables come through this same path, so a write that passes is still safe when
+  // it is applied.
+  assign write_end = {2'b0, cfg_write_base} + {1'b0, cfg_write_size};
+  assign write_legal = cfg_write_size != '0 && write_end <= (TAG_WIDTH + 2)'(TAGS);
+
+  assign other_end = {1'b0, read_data[TAG_WIDTH-1:0]} + read_data[16 +: TAG_WIDTH + 1];
+  assign other_held = read_data[31] || !walk_drained;
+  assign other_overlap = {2'b0, cfg_write_base} < {1'b0, other_end}
+                      && {2'b0, read_data[TAG_WIDTH-1:0]} < write_end;
+  assign conflict = other_held && (walk_own || other_overlap);
+
   always_ff @(posedge clk) begin
-    if (access && !access_write) begin
-      read_data <= selected;
+    if (check_start) begin
+      check_fail <= !write_legal;
+    end else if (walk_valid && conflict) begin
+      check_fail <= 1'b1;
     end
   end
 
   // Pulse a CHAN_CFG write for one cycle
+  // An enable-0 write goes at once, and an enable-1 write only once its check has passed.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       cfg_write_valid <= 1'b0;
     end else begin
-      cfg_write_valid <= access && access_write && (access_address[7:4] == REG_CHAN_CFG[7:4]);
+      cfg_write_valid <= (config_access && !cfg_write_enable) || (check_done && !check_fail);
+    end
+  end
+
+  // Count the rejected enable-1 writes
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      rejects <= '0;
+    end else if (check_done && check_fail) begin
+      rejects <= rejects + 16'd1;
     end
   end
 
diff -ruN a/rtl/dispatch.sv c/rtl/dispatch.sv
--- a/rtl/dispatch.sv
+++ b/rtl/dispatch.sv
@@ -53,6 +53,7 @@
   output logic [GLOBAL_CHANNELS-1:0][1:0] chan_state,
   output logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] tags_in_use,
   output logic [GLOBAL_CHANNELS-1:0] chan_draining,
+  output logic [GLOBAL_CHANNELS-1:0] chan_drained,
   output logic [PORTS-1:0] discard_count_pulse,
   output logic [PORTS-1:0] drop_count_pulse
 );
@@ -109,6 +110,7 @@
       .chan_state(chan_state[p*CHANNELS +: CHANNELS]),
       .tags_in_use(tags_in_use[p*CHANNELS +: CHANNELS]),
       .chan_draining(chan_draining[p*CHANNELS +: CHANNELS]),
+      .chan_drained(chan_drained[p*CHANNELS +: CHANNELS]),
       .discard_count_pulse(discard_count_pulse[p]),
       .drop_count_pulse(drop_count_pulse[p])
     );
diff -ruN a/rtl/tag_allocator.sv c/rtl/tag_allocator.sv
--- a/rtl/tag_allocator.sv
+++ b/rtl/tag_allocator.sv
@@ -52,6 +52,7 @@
   output logic [CHANNELS-1:0][1:0] chan_state,
   output logic [CHANNELS-1:0][TAG_WIDTH:0] tags_in_use,
   output logic [CHANNELS-1:0] chan_draining,
+  output logic [CHANNELS-1:0] chan_drained,
   output logic discard_count_pulse,
   output logic drop_count_pulse
 );
@@ -93,7 +94,6 @@
   // Look up the command's channel
   logic [CHANNELS-1:0] chan_ready;
   logic [CHANNELS-1:0] chan_has_tag;
-  logic [CHANNELS-1:0] chan_drained;
 
   always_comb begin
     for (int c = 0; c < CHANNELS; c++) begin
@@ -178,11 +178,14 @@
   end
 
   // Decode the configuration write
+  // The end is summed in 12 bits, because a size of up to 2,047 on a base of up to 1,023 wraps
+  // 11 bits to an end that passes the compare. The carry is tested apart from the 11-bit compare.
   logic [TAG_WIDTH:0] cfg_end;
+  logic cfg_end_carry;
   logic cfg_legal;
 
-  assign cfg_end = {1'b0, cfg_write_base} + cfg_write_size;
-  assign cfg_legal = cfg_write_size != '0 && cfg_end <= SIZE_WIDTH'(TAGS);
+  assign {cfg_end_carry, cfg_end} = {2'b0, cfg_write_base} + {1'b0, cfg_write_size};
+  assign cfg_legal = cfg_write_size != '0 && cfg_end <= SIZE_WIDTH'(TAGS) && !cfg_end_carry;
 
   // Update each channel
   for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
diff -ruN a/rtl/terrapin_lar.sv c/rtl/terrapin_lar.sv
--- a/rtl/terrapin_lar.sv
+++ b/rtl/terrapin_lar.sv
@@ -101,6 +101,7 @@
   logic [GLOBAL_CHANNELS-1:0][1:0] chan_state;
   logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] tags_in_use;
   logic [GLOBAL_CHANNELS-1:0] chan_draining;
+  logic [GLOBAL_CHANNELS-1:0] chan_drained;
   logic [PORTS-1:0] discard_count_pulse;
   logic [PORTS-1:0] drop_count_pulse;
   logic [PORTS-1:0] retire_valid;
@@ -293,6 +294,7 @@
     .chan_state          (chan_state),
     .tags_in_use         (tags_in_use),
     .chan_draining       (chan_draining),
+    .chan_drained        (chan_drained),
     .discard_count_pulse (discard_count_pulse),
     .drop_count_pulse    (drop_count_pulse)
   );
@@ -378,6 +380,7 @@
     .cfg_size            (cfg_size),
     .chan_state          (chan_state),
     .tags_in_use         (tags_in_use),
+    .chan_drained        (chan_drained),
     .discard_count_pulse (discard_count_pulse),
     .drop_count_pulse    (drop_count_pulse),
     .stale_result_pulse  (stale_result_pulse)
diff -ruN a/rtl/terrapin_pkg.sv c/rtl/terrapin_pkg.sv
--- a/rtl/terrapin_pkg.sv
+++ b/rtl/terrapin_pkg.sv
@@ -60,6 +60,7 @@
   localparam logic [7:0] REG_DROPS_A = 8'h42;
   localparam logic [7:0] REG_DROPS_B = 8'h43;
   localparam logic [7:0] REG_STALE_RESULTS = 8'h44;
+  localparam logic [7:0] REG_CFG_REJECTS = 8'h45;
 
   // Advance a CRC-24 over one 67-bit lane unit, MSB first
   function automatic logic [23:0] crc24_step(input logic [23:0] crc, input logic [66:0] unit);
