--- a/tb/terrapin_lar_mutants_tb.sv
+++ b/tb/terrapin_lar_mutants_tb.sv
@@ -0,0 +1,474 @@
+// Terrapin-LAR lane flush testbench
+
+`timescale 1ns/1fs
+
+module terrapin_lar_mutants_tb;
+
+  // Lane words and CRC-24
+  localparam logic [2:0] CTL_CONTROL = 3'b100;
+  localparam logic [2:0] CTL_HEADER = 3'b001;
+  localparam logic [2:0] CTL_DATA = 3'b010;
+  localparam logic [23:0] CRC_INIT = 24'hFFFFFF;
+  localparam logic [23:0] CRC_POLY = 24'h328B63;
+
+  // Ring node and registers
+  localparam logic [5:0] NODE_ADDR = 6'h21;
+  localparam int RING_DELAY = 7;
+  localparam logic [7:0] REG_DROPS_A = 8'h42;
+
+  // Flush sweep
+  localparam int PHASES = 6;
+  localparam int FIRST_OFFSET = 3;
+  localparam int LAST_OFFSET = 24;
+
+  // Run settings
+  string test_name = "lane_flush";
+  int seed = 1;
+  real core_period = 0.8889;
+  real rx_period = 1.06668;
+  real rx_offset = 0.0;
+  real ring_period = 10.0;
+  real watchdog_us = 100.0;
+
+  // Design ports
+  logic core_clk = 1'b0;
+  logic core_rst_n = 1'b1;
+  logic rxa_clk = 1'b0;
+  logic rxb_clk = 1'b0;
+  logic rxa_rst_n = 1'b1;
+  logic rxb_rst_n = 1'b1;
+  logic [63:0] rxa_data = '0;
+  logic [63:0] rxb_data = '0;
+  logic [2:0] rxa_ctl = '0;
+  logic [2:0] rxb_ctl = '0;
+  logic rxa_valid = 1'b0;
+  logic rxb_valid = 1'b0;
+  wire txa_clk;
+  wire txb_clk;
+  wire [63:0] txa_data;
+  wire [63:0] txb_data;
+  wire [2:0] txa_ctl;
+  wire [2:0] txb_ctl;
+  wire txa_valid;
+  wire txb_valid;
+  wire [7:0] eng_valid;
+  logic [7:0] eng_ready = '0;
+  wire [1023:0] eng_key;
+  wire [175:0] eng_profile;
+  wire [79:0] eng_tag;
+  logic [7:0] res_valid = '0;
+  wire [7:0] res_ready;
+  logic [1023:0] res_data = '0;
+  logic [79:0] res_tag = '0;
+  logic ring_clk = 1'b0;
+  logic ring_rst_n = 1'b1;
+  logic ring_in_valid = 1'b0;
+  logic [7:0] ring_in_data = '0;
+  wire ring_out_valid;
+  wire [7:0] ring_out_data;
+  logic scan_en = 1'b0;
+  logic [19:0] scan_in = '0;
+  wire [19:0] scan_out;
+
+  terrapin_lar dut (
+    .core_clk       (core_clk),
+    .core_rst_n     (core_rst_n),
+    .rxa_clk        (rxa_clk),
+    .rxa_rst_n      (rxa_rst_n),
+    .rxa_data       (rxa_data),
+    .rxa_ctl        (rxa_ctl),
+    .rxa_valid      (rxa_valid),
+    .rxb_clk        (rxb_clk),
+    .rxb_rst_n      (rxb_rst_n),
+    .rxb_data       (rxb_data),
+    .rxb_ctl        (rxb_ctl),
+    .rxb_valid      (rxb_valid),
+    .txa_clk        (txa_clk),
+    .txa_data       (txa_data),
+    .txa_ctl        (txa_ctl),
+    .txa_valid      (txa_valid),
+    .txb_clk        (txb_clk),
+    .txb_data       (txb_data),
+    .txb_ctl        (txb_ctl),
+    .txb_valid      (txb_valid),
+    .eng_valid      (eng_valid),
+    .eng_ready      (eng_ready),
+    .eng_key        (eng_key),
+    .eng_profile    (eng_profile),
+    .eng_tag        (eng_tag),
+    .res_valid      (res_valid),
+    .res_ready      (res_ready),
+    .res_data       (res_data),
+    .res_tag        (res_tag),
+    .ring_clk       (ring_clk),
+    .ring_rst_n     (ring_rst_n),
+    .ring_in_valid  (ring_in_valid),
+    .ring_in_data   (ring_in_data),
+    .ring_out_valid (ring_out_valid),
+    .ring_out_data  (ring_out_data),
+    .scan_en        (scan_en),
+    .scan_in        (scan_in),
+    .scan_out       (scan_out)
+  );
+
+  // Failures
+  int failures = 0;
+
+  function automatic void fail(string message);
+    failures++;
+    $display("[%0.3f ns] FAIL %s", $realtime, message);
+  endfunction
+
+  // Advance the CRC-24 over one lane word
+  function automatic logic [23:0] crc_word(logic [23:0] crc, logic [2:0] ctl, logic [63:0] data);
+    logic [66:0] unit;
+    logic feedback;
+    unit = {ctl, data};
+    for (int i = 66; i >= 0; i--) begin
+      feedback = crc[23] ^ unit[i];
+      crc = {crc[22:0], 1'b0};
+      if (feedback) begin
+        crc = crc ^ CRC_POLY;
+      end
+    end
+    return crc;
+  endfunction
+
+  // Check the CRC function against the interface's worked example
+  function automatic void crc_self_check();
+    logic [23:0] crc;
+    crc = crc_word(CRC_INIT, CTL_CONTROL, 64'hA4204000_00000000);
+    if (crc != 24'hFB78AD) begin
+      fail($sformatf("CRC of the example's opening word is %h", crc));
+    end
+  endfunction
+
+  // Clocks
+  int core_cycle = 0;
+
+  always @(posedge core_clk) core_cycle++;
+
+  task automatic run_core_clock();
+    forever begin
+      #(core_period / 2.0);
+      core_clk = ~core_clk;
+    end
+  endtask
+
+  task automatic run_rx_clocks();
+    #(rx_offset);
+    forever begin
+      #(rx_period / 2.0);
+      rxa_clk = ~rxa_clk;
+      rxb_clk = ~rxb_clk;
+    end
+  endtask
+
+  task automatic run_ring_clock();
+    #(0.37 * ring_period);
+    forever begin
+      #(ring_period / 2.0);
+      ring_clk = ~ring_clk;
+    end
+  endtask
+
+  task automatic run_watchdog();
+    while ($realtime < watchdog_us * 1000.0) begin
+      #100;
+    end
+    fail($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog_us));
+    $display("BENCH FAIL");
+    $finish;
+  endtask
+
+  // Ring master
+  logic [7:0] ring_bytes [$];
+  int ring_first_cycle = 0;
+  int ring_cycle = 0;
+  int ring_frame_count = 0;
+  logic [47:0] ring_frame = '0;
+  int ring_frame_cycle = 0;
+
+  always @(posedge ring_clk) begin
+    ring_cycle++;
+    if (ring_rst_n !== 1'b1) begin
+      ring_bytes.delete();
+    end else if (ring_out_valid === 1'b1) begin
+      if (ring_bytes.size() == 0) begin
+        ring_first_cycle = ring_cycle;
+      end
+      ring_bytes.push_back(ring_out_data);
+      if (ring_bytes.size() == 6) begin
+        ring_frame = {ring_bytes[5], ring_bytes[4], ring_bytes[3], ring_bytes[2], ring_bytes[1], ring_bytes[0]};
+        ring_frame_cycle = ring_first_cycle;
+        ring_frame_count++;
+        ring_bytes.delete();
+      end
+    end else if (ring_bytes.size() != 0) begin
+      fail($sformatf("ring frame of %0d bytes", ring_bytes.size()));
+      ring_bytes.delete();
+    end
+  end
+
+  // Send one frame and wait for it to come round
+  task automatic ring_exchange(input logic [47:0] frame, output logic [47:0] returned, output bit arrived);
+    int count;
+    int sent_cycle;
+    count = ring_frame_count;
+    @(negedge ring_clk);
+    for (int i = 0; i < 6; i++) begin
+      ring_in_valid = 1'b1;
+      ring_in_data = frame[8 * i +: 8];
+      @(negedge ring_clk);
+      if (i == 0) begin
+        sent_cycle = ring_cycle;
+      end
+    end
+    ring_in_valid = 1'b0;
+    arrived = 1'b0;
+    for (int wait_cycles = 0; wait_cycles < 24 && !arrived; wait_cycles++) begin
+      @(negedge ring_clk);
+      if (ring_frame_count != count) begin
+        arrived = 1'b1;
+      end
+    end
+    returned = ring_frame;
+    if (arrived && ring_frame_cycle - sent_cycle != RING_DELAY) begin
+      fail($sformatf("ring frame came back after %0d cycles", ring_frame_cycle - sent_cycle));
+    end
+  endtask
+
+  // Read one register, retrying until the frame comes back done
+  task automatic ring_read(input logic [7:0] register, output logic [31:0] data);
+    logic [47:0] frame;
+    logic [47:0] returned;
+    bit arrived;
+    frame = {32'd0, register, 1'b0, 1'b0, NODE_ADDR};
+    for (int attempt = 0; attempt < 400; attempt++) begin
+      ring_exchange(frame, returned, arrived);
+      if (!arrived) begin
+        continue;
+      end
+      if (returned[7] != 1'b0 || returned[5:0] != NODE_ADDR || returned[15:8] != register) begin
+        fail($sformatf("ring frame %h came back as %h", frame, returned));
+      end
+      if (returned[6]) begin
+        data = returned[47:16];
+        return;
+      end
+    end
+    fail($sformatf("ring read of register %h never completed", register));
+    data = 32'd0;
+  endtask
+
+  // Lane words
+  function automatic void lane_put(int p, logic valid, logic [2:0] ctl, logic [63:0] data);
+    if (p == 0) begin
+      rxa_valid = valid;
+      rxa_ctl = ctl;
+      rxa_data = data;
+    end else begin
+      rxb_valid = valid;
+      rxb_ctl = ctl;
+      rxb_data = data;
+    end
+  endfunction
+
+  function automatic void lanes_put(logic valid, logic [2:0] ctl, logic [63:0] data);
+    lane_put(0, valid, ctl, data);
+    lane_put(1, valid, ctl, data);
+  endfunction
+
+  function automatic logic [63:0] control_word(logic [23:0] crc, bit sop);
+    logic [63:0] data;
+    data = {sop, 3'd0, 3'd0, 8'd0, 8'd0, 8'd0, 9'd0, 24'd0};
+    data[23:0] = crc_word(crc, CTL_CONTROL, data);
+    return data;
+  endfunction
+
+  // Build the probe burst of an opening control word, one command of one key and a closing
+  // control word. After a core reset the parser waits for a control word with a good CRC, so the
+  // command reaches the allocator only if the lane took the opening word. Every channel is still
+  // QUIET then, and the command adds one to DROPS.
+  logic [2:0] probe_ctl [4];
+  logic [63:0] probe_data [4];
+
+  function automatic void make_probe();
+    logic [23:0] crc;
+    probe_ctl[0] = CTL_CONTROL;
+    probe_data[0] = control_word(CRC_INIT, 1'b1);
+    probe_ctl[1] = CTL_HEADER;
+    probe_data[1] = {3'd2, 1'b0, 22'h2A5A5, 38'd0};
+    probe_ctl[2] = CTL_DATA;
+    probe_data[2] = 64'h0123_4567_89AB_CDEF;
+    crc = crc_word(CRC_INIT, probe_ctl[1], probe_data[1]);
+    crc = crc_word(crc, probe_ctl[2], probe_data[2]);
+    probe_ctl[3] = CTL_CONTROL;
+    probe_data[3] = control_word(crc, 1'b0);
+  endfunction
+
+  // Clear the lane with a long core reset and wait until the lane takes words again
+  task automatic clean_reset();
+    @(negedge core_clk);
+    core_rst_n = 1'b0;
+    repeat (12) @(negedge core_clk);
+    core_rst_n = 1'b1;
+    repeat (40) @(negedge core_clk);
+  endtask
+
+  // Write one idle control word, so that the next flush must clear the write pointer
+  task automatic move_pointer();
+    @(negedge rxa_clk);
+    lanes_put(1'b1, CTL_CONTROL, control_word(CRC_INIT, 1'b0));
+    @(negedge rxa_clk);
+    lanes_put(1'b0, 3'b000, 64'd0);
+    repeat (30) @(negedge core_clk);
+  endtask
+
+  // Reset the core for one cycle in a given phase of the clock pattern, offer the probe a given
+  // number of RX cycles later, and tell for each lane whether it took the opening word
+  task automatic trial(int phase, bit moved, int offset, output bit taken [2]);
+    logic [31:0] drops;
+    clean_reset();
+    if (moved) begin
+      move_pointer();
+    end
+
+    // Reset the core for one cycle in the chosen phase
+    do begin
+      @(posedge core_clk);
+    end while (core_cycle % PHASES != phase);
+    #(0.25 * core_period);
+    core_rst_n = 1'b0;
+    #(core_period);
+    core_rst_n = 1'b1;
+
+    // Offer the probe from the chosen RX cycle on
+    repeat (offset) @(negedge rxa_clk);
+    for (int i = 0; i < 4; i++) begin
+      lanes_put(1'b1, probe_ctl[i], probe_data[i]);
+      @(negedge rxa_clk);
+    end
+    lanes_put(1'b0, 3'b000, 64'd0);
+    repeat (40) @(negedge core_clk);
+
+    for (int p = 0; p < 2; p++) begin
+      ring_read(REG_DROPS_A + 8'(p), drops);
+      if (drops > 1) begin
+        fail($sformatf("port %0d: DROPS = %0d after one probe command", p, drops));
+      end
+      taken[p] = drops == 1;
+    end
+  endtask
+
+  // Find the first RX cycle after the reset whose word each lane takes
+  task automatic first_taken(int phase, bit moved, output int first [2]);
+    bit taken [2];
+    first = '{default: -1};
+    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET && (first[0] < 0 || first[1] < 0); offset++) begin
+      trial(phase, moved, offset, taken);
+      for (int p = 0; p < 2; p++) begin
+        if (taken[p] && first[p] < 0) begin
+          first[p] = offset;
+        end else if (!taken[p] && first[p] >= 0) begin
+          fail($sformatf("port %0d: the lane took RX cycle %0d after a short core reset but not cycle %0d",
+                         p, first[p], offset));
+        end
+      end
+    end
+    for (int p = 0; p < 2; p++) begin
+      if (first[p] < 0) begin
+        fail($sformatf("port %0d: the lane took no word within %0d RX cycles of a short core reset", p,
+                       LAST_OFFSET));
+      end
+    end
+  endtask
+
+  // The write half acknowledges a flush one RX cycle after it has cleared its pointer, so the
+  // zero pointer has settled at the read half before that half is released. Seen at the pins, a
+  // flush that has to clear the pointer never ends earlier than one that finds it at zero, and
+  // it ends later in those phases where the synchronizers do not absorb that cycle.
+  task automatic test_lane_flush();
+    int cleared [2];
+    int moved [2];
+    int later [2];
+    later = '{default: 0};
+    for (int phase = 0; phase < PHASES; phase++) begin
+      first_taken(phase, 1'b0, cleared);
+      first_taken(phase, 1'b1, moved);
+      for (int p = 0; p < 2; p++) begin
+        $display("[%0.3f ns] phase %0d port %0d: first word taken %0d RX cycles after the reset, %0d with the pointer moved",
+                 $realtime, phase, p, cleared[p], moved[p]);
+        if (moved[p] < cleared[p]) begin
+          fail($sformatf("phase %0d port %0d: the flush that clears the write pointer ends earlier", phase, p));
+        end
+        if (moved[p] > cleared[p]) begin
+          later[p]++;
+        end
+      end
+    end
+    for (int p = 0; p < 2; p++) begin
+      $display("[%0.3f ns] port %0d: the moved pointer delays the end of the flush in %0d of %0d phases", $realtime, p,
+               later[p], PHASES);
+      if (later[p] == 0) begin
+        fail($sformatf("port %0d: the write half acknowledges a flush in the cycle that clears its pointer", p));
+      end
+    end
+  endtask
+
+  // Run
+  initial begin : main
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("period_ns=%f", core_period));
+
+    // Run the RX clocks at exactly 6/5 of the core period (937.5 MHz at 1.125 GHz), so the phase
+    // pattern repeats every six core cycles. Every edge then falls on a grid of a tenth of the
+    // core period, and the offset of half a step keeps the RX edges clear of the core edges.
+    rx_period = 1.2 * core_period;
+    rx_offset = 0.05 * core_period;
+    $display("test %s seed %0d: core period %0.4f ns, RX period %0.5f ns, RX offset %0.5f ns", test_name, seed,
+             core_period, rx_period, rx_offset);
+    crc_self_check();
+    make_probe();
+
+    // Assert every reset with an edge, so asynchronous resets act before the first clock
+    #0.01;
+    core_rst_n = 1'b0;
+    rxa_rst_n = 1'b0;
+    rxb_rst_n = 1'b0;
+    ring_rst_n = 1'b0;
+
+    fork
+      run_core_clock();
+      run_rx_clocks();
+      run_ring_clock();
+    join_none
+
+    repeat (20) @(negedge core_clk);
+    ring_rst_n = 1'b1;
+    rxa_rst_n = 1'b1;
+    rxb_rst_n = 1'b1;
+    core_rst_n = 1'b1;
+    $display("[%0.3f ns] resets released", $realtime);
+
+    case (test_name)
+      "lane_flush": test_lane_flush();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+
+    $display("[%0.3f ns] %0d failures", $realtime, failures);
+    if (failures == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL");
+    end
+    $finish;
+  end
+
+  initial begin : watchdog
+    #1;
+    run_watchdog();
+  end
+
+endmodule
