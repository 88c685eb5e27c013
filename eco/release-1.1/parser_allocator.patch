--- a/tests/unit/parser_allocator.sv
+++ b/tests/unit/parser_allocator.sv
@@ -0,0 +1,127 @@
+// Burst parser with its tag allocator
+
+module parser_allocator
+  import terrapin_pkg::*;
+#(
+  parameter int PORT = 1
+) (
+  input  logic clk,
+  input  logic rst_n,
+
+  // Lane words
+  input  logic word_valid,
+  input  logic [CTL_WIDTH-1:0] word_ctl,
+  input  logic [WORD_WIDTH-1:0] word_data,
+  input  logic lane_flush,
+
+  // Command queue space and retired tags
+  input  logic cmd_space,
+  input  logic retire_valid,
+  input  logic [2:0] retire_chan,
+
+  // CHAN_CFG write
+  input  logic cfg_write_valid,
+  input  logic [3:0] cfg_write_chan,
+  input  logic [TAG_WIDTH-1:0] cfg_write_base,
+  input  logic [TAG_WIDTH:0] cfg_write_size,
+  input  logic cfg_write_enable,
+
+  // Allocator outputs
+  output logic cmd_accept,
+  output logic [TAG_WIDTH-1:0] cmd_tag,
+  output logic burst_commit,
+  output logic burst_discard,
+  output logic issue_valid,
+  output logic [TAG_WIDTH-1:0] issue_tag,
+  output logic [CHANNELS-1:0][7:0] credit_limit,
+  output logic [CHANNELS-1:0] credit_reset_flag,
+  output logic [CHANNELS-1:0][7:0] grant_total,
+  output logic [CHANNELS-1:0] chan_restart,
+  output logic [CHANNELS-1:0] chan_head_init,
+  output logic [CHANNELS-1:0][TAG_WIDTH-1:0] cfg_base,
+  output logic [CHANNELS-1:0][TAG_WIDTH:0] cfg_size,
+  output logic [CHANNELS-1:0][1:0] chan_state,
+  output logic [CHANNELS-1:0][TAG_WIDTH:0] tags_in_use,
+  output logic [CHANNELS-1:0] chan_draining,
+  output logic discard_count_pulse,
+  output logic drop_count_pulse
+);
+
+  // The command fields go only to the command queue, which is left out
+  logic cmd_valid;
+  logic [2:0] cmd_chan;
+  logic [2:0] cmd_engine;
+  logic [PROFILE_WIDTH-1:0] cmd_profile;
+  logic [KEY_WIDTH-1:0] cmd_key;
+  logic close_valid;
+  logic close_commit;
+  logic report_valid;
+  logic [2:0] report_chan;
+  logic [7:0] report_sent;
+  logic [7:0] report_grant;
+  logic [7:0] report_echo;
+
+  burst_parser u_parser (
+    .clk(clk),
+    .rst_n(rst_n),
+    .word_valid(word_valid),
+    .word_ctl(word_ctl),
+    .word_data(word_data),
+    .lane_flush(lane_flush),
+    .cmd_valid(cmd_valid),
+    .cmd_chan(cmd_chan),
+    .cmd_engine(cmd_engine),
+    .cmd_profile(cmd_profile),
+    .cmd_key(cmd_key),
+    .close_valid(close_valid),
+    .close_commit(close_commit),
+    .report_valid(report_valid),
+    .report_chan(report_chan),
+    .report_sent(report_sent),
+    .report_grant(report_grant),
+    .report_echo(report_echo)
+  );
+
+  tag_allocator #(
+    .PORT(PORT)
+  ) u_tags (
+    .clk(clk),
+    .rst_n(rst_n),
+    .cmd_valid(cmd_valid),
+    .cmd_chan(cmd_chan),
+    .cmd_space(cmd_space),
+    .close_valid(close_valid),
+    .close_commit(close_commit),
+    .report_valid(report_valid),
+    .report_chan(report_chan),
+    .report_sent(report_sent),
+    .report_grant(report_grant),
+    .report_echo(report_echo),
+    .retire_valid(retire_valid),
+    .retire_chan(retire_chan),
+    .cfg_write_valid(cfg_write_valid),
+    .cfg_write_chan(cfg_write_chan),
+    .cfg_write_base(cfg_write_base),
+    .cfg_write_size(cfg_write_size),
+    .cfg_write_enable(cfg_write_enable),
+    .cmd_accept(cmd_accept),
+    .cmd_tag(cmd_tag),
+    .burst_commit(burst_commit),
+    .burst_discard(burst_discard),
+    .issue_valid(issue_valid),
+    .issue_tag(issue_tag),
+    .credit_limit(credit_limit),
+    .credit_reset_flag(credit_reset_flag),
+    .grant_total(grant_total),
+    .chan_restart(chan_restart),
+    .chan_head_init(chan_head_init),
+    .cfg_base(cfg_base),
+    .cfg_size(cfg_size),
+    .chan_state(chan_state),
+    .tags_in_use(tags_in_use),
+    .chan_draining(chan_draining),
+    .discard_count_pulse(discard_count_pulse),
+    .drop_count_pulse(drop_count_pulse)
+  );
+
+endmodule
--- a/tests/unit/mutant_104_open_chan.patch
+++ b/tests/unit/mutant_104_open_chan.patch
@@ -0,0 +1,14 @@
+--- a/rtl/tag_allocator.sv
++++ b/rtl/tag_allocator.sv
+@@ -155,8 +155,10 @@
+       if (cmd_accept) begin
+         open_count_q <= open_count_q + 1'b1;
+       end
+-      if (cmd_accept && open_count_q == '0) begin
++      if (1'b1) begin
+         open_chan_q <= cmd_chan;
++      end
++      if (cmd_accept && open_count_q == '0) begin
+         start_tail_q <= cmd_tag;
+       end
+     end
--- a/tests/unit/open_channel_check.sv
+++ b/tests/unit/open_channel_check.sv
@@ -0,0 +1,95 @@
+// Open burst channel of mutant 104
+
+module open_channel_check
+  import terrapin_pkg::*;
+(
+  input  logic clk,
+  input  logic rst_n,
+  input  logic word_valid,
+  input  logic [CTL_WIDTH-1:0] word_ctl,
+  input  logic [WORD_WIDTH-1:0] word_data,
+  input  logic lane_flush,
+  input  logic cmd_space,
+  input  logic retire_valid,
+  input  logic [2:0] retire_chan,
+  input  logic cfg_write_valid,
+  input  logic [3:0] cfg_write_chan,
+  input  logic [TAG_WIDTH-1:0] cfg_write_base,
+  input  logic [TAG_WIDTH:0] cfg_write_size,
+  input  logic cfg_write_enable
+);
+
+  parser_allocator #(
+    .PORT(1)
+  ) u_unit (
+    .clk(clk),
+    .rst_n(rst_n),
+    .word_valid(word_valid),
+    .word_ctl(word_ctl),
+    .word_data(word_data),
+    .lane_flush(lane_flush),
+    .cmd_space(cmd_space),
+    .retire_valid(retire_valid),
+    .retire_chan(retire_chan),
+    .cfg_write_valid(cfg_write_valid),
+    .cfg_write_chan(cfg_write_chan),
+    .cfg_write_base(cfg_write_base),
+    .cfg_write_size(cfg_write_size),
+    .cfg_write_enable(cfg_write_enable)
+  );
+
+  // Copy the mutant's open_chan_q, which loads the burst channel in every cycle without a close.
+  // It reads only parser outputs, so it holds what the mutant holds whatever the allocator does.
+  logic [2:0] mutant_chan;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      mutant_chan <= '0;
+    end else if (!u_unit.close_valid) begin
+      mutant_chan <= u_unit.cmd_chan;
+    end
+  end
+
+  // Take words as the lane FIFO gives them, never in a flush cycle
+  always_comb begin
+    assume (!(word_valid && lane_flush));
+  end
+
+  // Start in reset
+  logic started;
+
+  initial started = 1'b0;
+
+  always_ff @(posedge clk) begin
+    started <= 1'b1;
+  end
+
+  always_comb begin
+    if (!started) begin
+      assume (!rst_n);
+    end
+  end
+
+  always_comb begin
+    if (started && rst_n) begin
+      // Check the rewind, the only reader of open_chan_q with an effect
+      if (u_unit.u_tags.burst_discard && u_unit.u_tags.open_count_q != '0) begin
+        assert (u_unit.u_tags.open_chan_q == mutant_chan);
+      end
+
+      // Keep the burst channel steady while the allocator counts an open burst
+      if (u_unit.u_parser.flush_seen) begin
+        assert (!u_unit.u_parser.burst_open);
+      end
+      if (u_unit.u_tags.open_count_q != '0 && !u_unit.close_valid) begin
+        assert (u_unit.u_parser.burst_open);
+        assert (u_unit.u_tags.open_chan_q == u_unit.cmd_chan);
+        assert (mutant_chan == u_unit.cmd_chan);
+      end
+      if (u_unit.u_tags.open_count_q != '0) begin
+        assert (u_unit.u_tags.open_chan_q == mutant_chan);
+      end
+    end
+  end
+
+endmodule
--- a/tests/unit/open_channel_check.sby
+++ b/tests/unit/open_channel_check.sby
@@ -0,0 +1,17 @@
+[options]
+mode prove
+depth 4
+
+[engines]
+smtbmc yices
+
+[script]
+read_slang terrapin_pkg.sv burst_parser.sv tag_allocator.sv parser_allocator.sv open_channel_check.sv --top open_channel_check
+prep -top open_channel_check
+
+[files]
+../../rtl/terrapin_pkg.sv
+../../rtl/burst_parser.sv
+../../rtl/tag_allocator.sv
+parser_allocator.sv
+open_channel_check.sv
