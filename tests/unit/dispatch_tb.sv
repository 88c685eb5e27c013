// Dispatch unit testbench

module dispatch_tb;
  import terrapin_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  logic [PORTS-1:0] cmd_valid = '0;
  logic [PORTS-1:0][2:0] cmd_chan = '0;
  logic [PORTS-1:0][2:0] cmd_engine = '0;
  logic [PORTS-1:0][PROFILE_WIDTH-1:0] cmd_profile = '0;
  logic [PORTS-1:0][KEY_WIDTH-1:0] cmd_key = '0;
  logic [PORTS-1:0] close_valid = '0;
  logic [PORTS-1:0] close_commit = '0;
  logic [PORTS-1:0] report_valid = '0;
  logic [PORTS-1:0][2:0] report_chan = '0;
  logic [PORTS-1:0][7:0] report_sent = '0;
  logic [PORTS-1:0][7:0] report_grant = '0;
  logic [PORTS-1:0][CHANNELS-1:0] report_echo = '0;
  logic [PORTS-1:0] retire_valid = '0;
  logic [PORTS-1:0][2:0] retire_chan = '0;
  logic cfg_write_valid = 1'b0;
  logic [3:0] cfg_write_chan = '0;
  logic [TAG_WIDTH-1:0] cfg_write_base = '0;
  logic [TAG_WIDTH:0] cfg_write_size = '0;
  logic cfg_write_enable = 1'b0;

  logic [ENGINES-1:0] eng_valid;
  logic [ENGINES-1:0] eng_ready = '1;
  logic [ENGINES*KEY_WIDTH-1:0] eng_key;
  logic [ENGINES*PROFILE_WIDTH-1:0] eng_profile;
  logic [ENGINES*TAG_WIDTH-1:0] eng_tag;

  logic [PORTS-1:0] issue_valid;
  logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag;
  logic [GLOBAL_CHANNELS-1:0][7:0] credit_limit;
  logic [GLOBAL_CHANNELS-1:0] credit_reset_flag;
  logic [PORTS-1:0] xoff;
  logic [GLOBAL_CHANNELS-1:0][7:0] grant_total;
  logic [GLOBAL_CHANNELS-1:0] chan_restart;
  logic [GLOBAL_CHANNELS-1:0] chan_head_init;
  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH-1:0] cfg_base;
  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] cfg_size;
  logic [GLOBAL_CHANNELS-1:0][1:0] chan_state;
  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] tags_in_use;
  logic [GLOBAL_CHANNELS-1:0] chan_draining;
  logic [PORTS-1:0] discard_count_pulse;
  logic [PORTS-1:0] drop_count_pulse;

  dispatch dut (.*);

  always #5 clk = ~clk;

  // Count cycles, pulses and errors
  int cycle = 0;
  int errors = 0;
  int discards [PORTS];
  int drops [PORTS];
  int restarts [GLOBAL_CHANNELS];
  int head_inits [GLOBAL_CHANNELS];
  int xoff_seen [PORTS];

  task automatic fail(string what);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, what);
  endtask

  // Record every engine transfer
  int sent_tag [ENGINES][$];
  int sent_cycle [ENGINES][$];
  logic [KEY_WIDTH-1:0] sent_key [ENGINES][$];
  int retire_fifo [PORTS][$];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        if (discard_count_pulse[p]) discards[p]++;
        if (drop_count_pulse[p]) drops[p]++;
        if (xoff[p]) xoff_seen[p]++;
      end
      for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
        if (chan_restart[g]) restarts[g]++;
        if (chan_head_init[g]) head_inits[g]++;
      end
      for (int e = 0; e < ENGINES; e++) begin
        if (eng_valid[e] && eng_ready[e]) begin
          int tag;
          tag = int'(eng_tag[e*TAG_WIDTH +: TAG_WIDTH]);
          sent_tag[e].push_back(tag);
          sent_cycle[e].push_back(cycle);
          sent_key[e].push_back(eng_key[e*KEY_WIDTH +: KEY_WIDTH]);
          retire_fifo[tag / 512].push_back((tag / 64) % 8);
        end
      end
    end
  end

  // Check the flag against the values that the framer and the retire arbiter see a cycle ahead
  // The first control word without the flag reports the restarted totals only if the restart
  // pulse came in the flag's last cycle, and a word with the flag reports a limit of zero.
  logic [GLOBAL_CHANNELS-1:0] flag_before = '0;
  logic [GLOBAL_CHANNELS-1:0] restart_before = '0;
  logic [GLOBAL_CHANNELS-1:0][7:0] limit_before = '0;
  int flag_drops = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
        if (credit_reset_flag[g] && limit_before[g] != 0) begin
          fail($sformatf("channel %0d: credit limit %0d beside its flag", g, limit_before[g]));
        end
        if (flag_before[g] && !credit_reset_flag[g] && chan_state[g] == CHAN_READY) begin
          flag_drops++;
          if (!restart_before[g]) fail($sformatf("channel %0d: flag dropped before the restart pulse", g));
        end
        if (chan_restart[g] && !credit_reset_flag[g]) fail($sformatf("channel %0d: restart pulse without the flag", g));
      end
    end
    flag_before <= credit_reset_flag;
    restart_before <= chan_restart;
    limit_before <= credit_limit;
  end

  // Retire tags in engine-transfer order, one per port and cycle, when enabled
  logic retire_enable = 1'b1;

  always @(negedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      retire_valid[p] = 1'b0;
      if (retire_enable && retire_fifo[p].size() > 0) begin
        retire_valid[p] = 1'b1;
        retire_chan[p] = 3'(retire_fifo[p].pop_front());
      end
    end
  end

  // Stimulus helpers, driven at the falling edge
  function automatic logic [KEY_WIDTH-1:0] make_key(int p, int n);
    return {32'(p), 32'(n), 32'hC0DE_0000 + 32'(n), 32'(n * 7)};
  endfunction

  task automatic send_cmd(int p, int chan, int engine, int n);
    @(negedge clk);
    cmd_valid[p] = 1'b1;
    cmd_chan[p] = 3'(chan);
    cmd_engine[p] = 3'(engine);
    cmd_key[p] = make_key(p, n);
    cmd_profile[p] = PROFILE_WIDTH'(n);
    @(negedge clk);
    cmd_valid[p] = 1'b0;
  endtask

  // Send a command with no idle cycle after it, so that a close can follow at once
  task automatic send_last_cmd(int p, int chan, int engine, int n);
    @(negedge clk);
    cmd_valid[p] = 1'b1;
    cmd_chan[p] = 3'(chan);
    cmd_engine[p] = 3'(engine);
    cmd_key[p] = make_key(p, n);
    cmd_profile[p] = PROFILE_WIDTH'(n);
  endtask

  task automatic close_after_last(int p, output int close_cycle);
    @(negedge clk);
    cmd_valid[p] = 1'b0;
    close_valid[p] = 1'b1;
    close_commit[p] = 1'b1;
    close_cycle = cycle;
    @(negedge clk);
    close_valid[p] = 1'b0;
    close_commit[p] = 1'b0;
  endtask

  task automatic close_burst(int p, logic commit, output int close_cycle);
    @(negedge clk);
    close_valid[p] = 1'b1;
    close_commit[p] = commit;
    close_cycle = cycle;
    @(negedge clk);
    close_valid[p] = 1'b0;
    close_commit[p] = 1'b0;
  endtask

  task automatic send_report(int p, int chan, int sent, int grant, logic [7:0] echo);
    @(negedge clk);
    report_valid[p] = 1'b1;
    report_chan[p] = 3'(chan);
    report_sent[p] = 8'(sent);
    report_grant[p] = 8'(grant);
    report_echo[p] = echo;
    @(negedge clk);
    report_valid[p] = 1'b0;
    report_echo[p] = '0;
  endtask

  task automatic cfg_write(int g, int base, int size, logic enable);
    @(negedge clk);
    cfg_write_valid = 1'b1;
    cfg_write_chan = 4'(g);
    cfg_write_base = TAG_WIDTH'(base);
    cfg_write_size = (TAG_WIDTH + 1)'(size);
    cfg_write_enable = enable;
    @(negedge clk);
    cfg_write_valid = 1'b0;
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic expect_state(int g, logic [1:0] state, string what);
    if (chan_state[g] != state) begin
      fail($sformatf("%s: channel %0d state %0d, expected %0d", what, g, chan_state[g], state));
    end
  endtask

  // Bring both ports to READY through the credit-reset handshake
  task automatic handshake(int p);
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan_state[p*8+c] == CHAN_QUIET && credit_reset_flag[p*8+c]) fail("flag raised in QUIET");
    end
    send_report(p, 0, 0, 0, 8'hFF);
    for (int c = 0; c < CHANNELS; c++) expect_state(p*8+c, CHAN_QUIET, "echo in QUIET ignored");
    while (chan_state[p*8] == CHAN_QUIET) @(negedge clk);
    @(negedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_state(p*8+c, CHAN_FLAG, "after QUIET");
      if (!credit_reset_flag[p*8+c]) fail("no credit-reset flag in FLAG");
    end
    send_report(p, 0, 0, 9, 8'hFF);
    @(negedge clk);
    for (int c = 0; c < CHANNELS; c++) begin
      expect_state(p*8+c, CHAN_READY, "after echo");
      if (credit_reset_flag[p*8+c]) fail("flag still raised in READY");
      if (grant_total[p*8+c] != 0) fail("grant total not zero on READY");
    end
  endtask

  task automatic expect_tags(int e, int tags [$], string what);
    if (sent_tag[e].size() != tags.size()) begin
      fail($sformatf("%s: engine %0d got %0d commands, expected %0d", what, e, sent_tag[e].size(), tags.size()));
    end else begin
      for (int i = 0; i < tags.size(); i++) begin
        if (sent_tag[e][i] != tags[i]) fail($sformatf("%s: engine %0d command %0d tag %0d, expected %0d", what, e, i, sent_tag[e][i], tags[i]));
      end
    end
  endtask

  task automatic clear_records();
    for (int e = 0; e < ENGINES; e++) begin
      sent_tag[e].delete();
      sent_cycle[e].delete();
      sent_key[e].delete();
    end
  endtask

  int close_cycle;
  int n = 0;
  int mark_random_discards;

  initial begin
    int engines [8];
    int expected [$];
    int mark;

    for (int p = 0; p < PORTS; p++) begin
      discards[p] = 0;
      drops[p] = 0;
      xoff_seen[p] = 0;
    end
    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
      restarts[g] = 0;
      head_inits[g] = 0;
    end

    // Reset
    $display("reset");
    wait_cycles(4);
    rst_n = 1'b1;
    @(negedge clk);
    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
      expect_state(g, CHAN_QUIET, "after reset");
      if (cfg_base[g] != TAG_WIDTH'(64 * g) || cfg_size[g] != 64) fail("default ring");
      if (tags_in_use[g] != 0) fail("tags in use after reset");
    end
    if (eng_valid != 0) fail("eng_valid after reset");

    // Credit-reset handshake on both ports
    $display("credit-reset handshake");
    fork
      handshake(0);
      handshake(1);
    join
    @(negedge clk);
    for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
      if (restarts[g] != 1) fail($sformatf("channel %0d restart pulses %0d", g, restarts[g]));
      if (head_inits[g] != 1) fail($sformatf("channel %0d head-init pulses %0d", g, head_inits[g]));
      if (credit_limit[g] != 64) fail($sformatf("channel %0d credit %0d after READY", g, credit_limit[g]));
    end
    send_report(0, 1, 5, 20, 8'h00);
    @(negedge clk);
    if (credit_limit[1] != 69) fail($sformatf("credit after report %0d, expected 69", credit_limit[1]));
    if (grant_total[1] != 20) fail("grant total after report");

    // Latency: engines 0, 0, 1 to 6 from one burst, every free slot presented one cycle after the close
    $display("latency with a repeated engine");
    clear_records();
    engines = '{0, 0, 1, 2, 3, 4, 5, 6};
    for (int i = 0; i < 7; i++) send_cmd(0, 0, engines[i], n++);
    if (eng_valid != 0) fail("uncommitted command presented");
    send_last_cmd(0, 0, engines[7], n++);
    close_after_last(0, close_cycle);
    wait_cycles(6);
    for (int e = 0; e <= 6; e++) begin
      if (sent_cycle[e].size() == 0) fail($sformatf("engine %0d got nothing", e));
      else if (sent_cycle[e][0] != close_cycle + 1) fail($sformatf("engine %0d presented at close+%0d", e, sent_cycle[e][0] - close_cycle));
    end
    expected = '{0, 1};
    expect_tags(0, expected, "repeated engine");
    for (int e = 1; e <= 6; e++) begin
      expected = '{e + 1};
      expect_tags(e, expected, "latency burst");
    end
    if (sent_key[3].size() == 1 && sent_key[3][0] != make_key(0, 4)) fail("key mismatch");
    wait_cycles(4);
    if (credit_limit[0] != 72) fail($sformatf("credit %0d after eight retires, expected 72", credit_limit[0]));

    // Oldest free slot: engines 0 and 1 stalled, engine 2 passes, then each drains in order
    $display("oldest free slot");
    clear_records();
    eng_ready[0] = 1'b0;
    eng_ready[1] = 1'b0;
    engines = '{0, 1, 0, 1, 2, 0, 1, 2};
    for (int i = 0; i < 8; i++) send_cmd(0, 1, engines[i], n++);
    close_burst(0, 1'b1, close_cycle);
    wait_cycles(8);
    if (sent_cycle[2].size() < 1 || sent_cycle[2][0] != close_cycle + 1) fail("engine 2 waited behind stalled engines");
    expected = '{68, 71};
    expect_tags(2, expected, "engine 2");
    eng_ready[1] = 1'b1;
    wait_cycles(10);
    expected = '{65, 67, 70};
    expect_tags(1, expected, "engine 1 after release");
    if (sent_tag[0].size() != 0) fail("stalled engine 0 transferred");
    eng_ready[0] = 1'b1;
    wait_cycles(10);
    expected = '{64, 66, 69};
    expect_tags(0, expected, "engine 0 after release");

    // Order behind a queued command: a new command must not pass an older one for the same engine
    $display("order behind a queued command");
    clear_records();
    eng_ready[2] = 1'b0;
    for (int i = 0; i < 3; i++) send_cmd(0, 4, 2, n++);
    close_burst(0, 1'b1, close_cycle);
    wait_cycles(4);
    eng_ready[2] = 1'b1;
    @(negedge clk);
    eng_ready[2] = 1'b0;
    cmd_valid[0] = 1'b1;
    cmd_chan[0] = 3'd4;
    cmd_engine[0] = 3'd2;
    cmd_key[0] = make_key(0, n++);
    close_after_last(0, close_cycle);
    wait_cycles(2);
    eng_ready[2] = 1'b1;
    wait_cycles(12);
    expected = '{256, 257, 258, 259};
    expect_tags(2, expected, "order at one engine");

    // Round robin: both ports load engine 5 while it is stalled
    $display("round robin between ports");
    clear_records();
    eng_ready[5] = 1'b0;
    for (int i = 0; i < 3; i++) send_cmd(0, 2, 5, n++);
    for (int i = 0; i < 3; i++) send_cmd(1, 0, 5, n++);
    fork
      close_burst(0, 1'b1, close_cycle);
      close_burst(1, 1'b1, mark);
    join
    wait_cycles(2);
    eng_ready[5] = 1'b1;
    wait_cycles(16);
    expected = '{512, 128, 513, 129, 514, 130};
    expect_tags(5, expected, "alternating ports");

    // Discard with rewind, RESYNC and a second handshake on port 0
    $display("discard and rewind");
    clear_records();
    mark = discards[0];
    for (int i = 0; i < 5; i++) send_cmd(0, 3, (i < 3) ? i : 2, n++);
    @(negedge clk);
    if (tags_in_use[3] != 5) fail("tags in use before discard");
    close_burst(0, 1'b0, close_cycle);
    wait_cycles(4);
    if (eng_valid != 0) fail("discarded command presented");
    for (int e = 0; e < ENGINES; e++) if (sent_tag[e].size() != 0) fail("discarded command transferred");
    if (tags_in_use[3] != 0) fail("tags not freed by discard");
    if (discards[0] != mark + 1) fail("discard not counted");
    mark = drops[0];
    send_cmd(0, 4, 7, n++);
    @(negedge clk);
    if (drops[0] != mark + 1) fail("command during RESYNC not dropped");
    while (chan_state[0] != CHAN_QUIET) @(negedge clk);
    handshake(0);
    for (int i = 0; i < 2; i++) send_cmd(0, 3, 7, n++);
    close_burst(0, 1'b1, close_cycle);
    wait_cycles(6);
    expected = '{192, 193};
    expect_tags(7, expected, "tail rewound");
    if (sent_tag[2].size() != 0) fail("discarded queue entry reached its engine");

    // XOFF, a full queue that dooms its burst, and the rewind after it on port 1
    $display("engine stall, XOFF and full queue");
    clear_records();
    eng_ready[3] = 1'b0;
    mark = discards[1];
    for (int b = 0; b < 5; b++) begin
      for (int i = 0; i < 8; i++) send_cmd(1, 1, 3, n++);
      close_burst(1, 1'b1, close_cycle);
    end
    wait_cycles(2);
    if (xoff_seen[1] == 0) fail("XOFF never raised");
    if (!xoff[1]) fail("XOFF not standing with a full queue");
    if (discards[1] != mark + 1) fail("burst that met a full queue not discarded");
    if (tags_in_use[9] != 32) fail($sformatf("tags in use %0d after doomed burst, expected 32", tags_in_use[9]));
    expect_state(8, CHAN_READY, "RESYNC waits for the drain");
    mark = drops[1];
    send_cmd(1, 0, 0, n++);
    @(negedge clk);
    if (drops[1] != mark + 1) fail("command during RESYNC not dropped");
    eng_ready[3] = 1'b1;
    wait_cycles(120);
    if (xoff[1]) fail("XOFF still raised after the drain");
    expected.delete();
    for (int i = 0; i < 32; i++) expected.push_back(576 + i);
    expect_tags(3, expected, "engine 3 order");
    while (chan_state[8] != CHAN_QUIET) @(negedge clk);
    handshake(1);
    send_cmd(1, 1, 4, n++);
    close_burst(1, 1'b1, close_cycle);
    wait_cycles(4);
    expected = '{608};
    expect_tags(4, expected, "port 1 tail after doomed burst");

    // Ring configuration rules
    $display("channel configuration");
    cfg_write(2, 0, 64, 1'b1);
    @(negedge clk);
    expect_state(2, CHAN_READY, "enable of an enabled channel ignored");
    cfg_write(2, 0, 0, 1'b0);
    @(negedge clk);
    expect_state(2, CHAN_DISABLED, "disable");
    mark = drops[0];
    send_cmd(0, 2, 0, n++);
    @(negedge clk);
    if (drops[0] != mark + 1) fail("command to disabled channel not dropped");
    cfg_write(2, 1000, 30, 1'b1);
    @(negedge clk);
    expect_state(2, CHAN_DISABLED, "ring past 1024 refused");
    cfg_write(2, 960, 64, 1'b1);
    @(negedge clk);
    expect_state(2, CHAN_QUIET, "enable of a drained channel");
    if (cfg_base[2] != 960 || cfg_size[2] != 64) fail("ring not loaded");
    if (head_inits[2] != 2) fail("no head-init pulse");

    // Credit limit outside READY, the echoing word's report, and the window of a ring over 127 tags
    $display("credit limit outside READY and window cap");
    send_report(0, 4, 33, 12, 8'h00);
    @(negedge clk);
    if (credit_limit[4] != 8'd97) fail($sformatf("credit %0d after report, expected 97", credit_limit[4]));
    cfg_write(4, 0, 0, 1'b0);
    @(negedge clk);
    expect_state(4, CHAN_DISABLED, "disable");
    if (credit_limit[4] != 8'd33) fail($sformatf("disabled channel reports credit %0d, expected 33", credit_limit[4]));
    if (grant_total[4] != 0) fail("grant total kept after disable");
    send_report(0, 4, 40, 50, 8'h00);
    @(negedge clk);
    if (credit_limit[4] != 8'd40) fail($sformatf("disabled channel reports credit %0d, expected 40", credit_limit[4]));
    cfg_write(4, 256, 200, 1'b1);
    @(negedge clk);
    expect_state(4, CHAN_QUIET, "enable with 200 tags");
    if (credit_limit[4] != 8'd40) fail($sformatf("quiet channel reports credit %0d, expected 40", credit_limit[4]));
    while (chan_state[4] == CHAN_QUIET) @(negedge clk);
    @(negedge clk);
    if (!credit_reset_flag[4] || credit_limit[4] != 0) fail("flag or zero limit missing in FLAG");
    send_report(0, 4, 77, 5, 8'h10);
    @(negedge clk);
    expect_state(4, CHAN_READY, "echo");
    if (credit_limit[4] != 8'd127) fail($sformatf("credit %0d on READY with 200 free tags, expected 127", credit_limit[4]));
    if (grant_total[4] != 0) fail("echoing word's grant taken");
    send_report(0, 4, 10, 30, 8'h00);
    @(negedge clk);
    if (credit_limit[4] != 8'd137) fail($sformatf("credit %0d after report, expected 137", credit_limit[4]));
    if (grant_total[4] != 8'd30) fail("grant total after report");
    for (int i = 0; i < 3; i++) send_cmd(0, 4, 5, n++);
    close_burst(0, 1'b1, close_cycle);
    wait_cycles(10);
    if (tags_in_use[4] != 0) fail("commands on the large ring not retired");
    if (credit_limit[4] != 8'd137) fail($sformatf("credit %0d after retires, window past 127", credit_limit[4]));
    for (int i = 0; i < 4; i++) send_cmd(0, 4, 5, n++);
    close_burst(0, 1'b0, close_cycle);
    wait_cycles(4);
    expect_state(4, CHAN_QUIET, "RESYNC after a discard");
    if (credit_limit[4] != 8'd10) fail($sformatf("credit %0d after RESYNC, expected the reported 10", credit_limit[4]));

    // Random commands on port 1 with engines stalling at random, so that moves from the queue meet
    // bypasses and appends in every order; each engine must get its commands once, in order
    $display("random traffic with stalls");
    clear_records();
    mark_random_discards = discards[1];
    begin
      logic [KEY_WIDTH-1:0] wanted [ENGINES][$];
      int engine;
      int stall_seed;
      stall_seed = 11;
      fork
        begin : stall_engines
          forever begin
            @(negedge clk);
            for (int e = 0; e < ENGINES; e++) begin
              stall_seed = (stall_seed * 1103515245 + 12345) & 32'h7fffffff;
              eng_ready[e] = stall_seed[20:19] != 2'b00;
            end
          end
        end
      join_none
      for (int b = 0; b < 40; b++) begin
        while (xoff[1]) @(negedge clk);
        for (int i = 0; i < 1 + (b % 8); i++) begin
          engine = (b * 5 + i * 3 + i * i) % ENGINES;
          wanted[engine].push_back(make_key(1, n));
          @(negedge clk);
          cmd_valid[1] = 1'b1;
          cmd_chan[1] = 3'(b % 8);
          cmd_engine[1] = 3'(engine);
          cmd_key[1] = make_key(1, n);
          cmd_profile[1] = PROFILE_WIDTH'(n);
          n++;
          if ((b + i) % 3 == 0) begin
            @(negedge clk);
            cmd_valid[1] = 1'b0;
          end
        end
        @(negedge clk);
        cmd_valid[1] = 1'b0;
        close_valid[1] = 1'b1;
        close_commit[1] = 1'b1;
        @(negedge clk);
        close_valid[1] = 1'b0;
        close_commit[1] = 1'b0;
      end
      wait_cycles(100);
      disable fork;
      eng_ready = '1;
      wait_cycles(20);
      for (int e = 0; e < ENGINES; e++) begin
        if (sent_key[e].size() != wanted[e].size()) begin
          fail($sformatf("random traffic: engine %0d got %0d commands, expected %0d", e, sent_key[e].size(), wanted[e].size()));
        end else begin
          for (int i = 0; i < wanted[e].size(); i++) begin
            if (sent_key[e][i] != wanted[e][i]) fail($sformatf("random traffic: engine %0d command %0d out of order", e, i));
          end
        end
      end
      if (discards[1] != mark_random_discards) fail("random traffic discarded a burst");
    end

    // Finish
    wait_cycles(4);
    $display("%0d flag drops checked against the restart pulse", flag_drops);
    if (flag_drops < 2 * GLOBAL_CHANNELS) fail("too few flag drops checked");
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
