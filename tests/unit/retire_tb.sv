// Retire path unit testbench

`timescale 1ps / 1ps

module retire_tb;
  import terrapin_pkg::*;

  localparam int G = GLOBAL_CHANNELS;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #444 clk = !clk;

  // Design ports
  logic [RESULT_PORTS-1:0]                res_valid = '0;
  logic [RESULT_PORTS-1:0]                res_ready;
  logic [RESULT_PORTS*RESULT_WIDTH-1:0]   res_data = '0;
  logic [RESULT_PORTS*TAG_WIDTH-1:0]      res_tag = '0;
  logic [PORTS-1:0]                       issue_valid = '0;
  logic [PORTS-1:0][TAG_WIDTH-1:0]        issue_tag = '0;
  logic [G-1:0][7:0]                      credit_limit;
  logic [G-1:0]                           credit_reset_flag;
  logic [PORTS-1:0]                       xoff = '0;
  logic [G-1:0][7:0]                      grant_total = '0;
  logic [G-1:0]                           chan_restart = '0;
  logic [G-1:0]                           chan_head_init = '0;
  logic [G-1:0][TAG_WIDTH-1:0]            cfg_base;
  logic [G-1:0][TAG_WIDTH:0]              cfg_size;
  logic [G-1:0][1:0]                      chan_state = {G{CHAN_READY}};
  logic [G-1:0]                           chan_draining = '0;
  logic [G-1:0]                           draining_next = '0;

  always @(posedge clk) chan_draining <= draining_next;
  logic [PORTS-1:0]                       retire_valid;
  logic [PORTS-1:0][2:0]                  retire_chan;
  logic                                   stale_result_pulse;
  logic [PORTS-1:0][WORD_WIDTH-1:0]       tx_data;
  logic [PORTS-1:0][CTL_WIDTH-1:0]        tx_ctl;
  logic [PORTS-1:0]                       tx_valid;

  backend dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .tx_rst_n           ({PORTS{rst_n}}),
    .scan_en            (1'b0),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .res_tag            (res_tag),
    .issue_valid        (issue_valid),
    .issue_tag          (issue_tag),
    .credit_limit       (credit_limit),
    .credit_reset_flag  (credit_reset_flag),
    .xoff               (xoff),
    .grant_total        (grant_total),
    .chan_restart       (chan_restart),
    .chan_head_init     (chan_head_init),
    .chan_state         (chan_state),
    .chan_draining      (chan_draining),
    .cfg_base           (cfg_base),
    .cfg_size           (cfg_size),
    .retire_valid       (retire_valid),
    .retire_chan        (retire_chan),
    .stale_result_pulse (stale_result_pulse),
    .txa_data           (tx_data[0]),
    .txa_ctl            (tx_ctl[0]),
    .txa_valid          (tx_valid[0]),
    .txb_data           (tx_data[1]),
    .txb_ctl            (tx_ctl[1]),
    .txb_valid          (tx_valid[1])
  );

  // Host and engine model state
  int unsigned           cycle = 0;
  int unsigned           errors = 0;
  logic [RESULT_WIDTH-1:0] result_of [TAGS];
  int unsigned           order [G][$];
  logic [RESULT_WIDTH-1:0] expected [G][$];
  int unsigned           restart_cycle [G];
  int unsigned           reset_cycle = 0;
  int unsigned           tail [G];
  int unsigned           in_use [G];
  int unsigned           received [G];
  int unsigned           restart_base [G];
  int unsigned           retired [G];
  int unsigned           stale_seen = 0;
  int unsigned           total_received = 0;
  int unsigned           dropped = 0;
  bit                    auto_credit = 1'b1;
  int unsigned           credit_lead = 32;

  typedef struct {
    int unsigned due;
    int unsigned tag;
  } pending_t;

  pending_t              engine [$];
  int unsigned           port_queue [RESULT_PORTS][$];

  // TX monitor state per port
  logic [23:0]           crc [PORTS];
  bit                    in_burst [PORTS];
  int unsigned           burst_chan [PORTS];
  int unsigned           burst_count [PORTS];
  bit                    half [PORTS];
  logic [63:0]           low_word [PORTS];
  int unsigned           responses_since_control [PORTS];
  int unsigned           report_next [PORTS];
  bit                    xoff_field [PORTS];
  int unsigned           xoff_stale [PORTS];
  int unsigned           xoff_words = 0;
  int unsigned           xoff_responses = 0;

  // R7 window coverage
  int unsigned           window_grant = 0;
  int unsigned           window_refresh = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [RESULT_WIDTH-1:0] random_result();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Take the next tag of a channel and schedule its result
  task automatic issue_next(input int unsigned g, input int unsigned latency);
    int unsigned t;
    int unsigned p;
    t = tail[g];
    p = g / CHANNELS;
    tail[g] = (tail[g] == cfg_base[g] + cfg_size[g] - 1) ? int'(cfg_base[g]) : tail[g] + 1;
    in_use[g]++;
    order[g].push_back(t);
    result_of[t] = random_result();
    expected[g].push_back(result_of[t]);
    issue_valid[p] = 1'b1;
    issue_tag[p] = TAG_WIDTH'(t);
    if (latency != 0) begin
      engine.push_back('{due: cycle + latency, tag: t});
    end
  endtask

  task automatic send_result(input int unsigned t);
    port_queue[$urandom_range(RESULT_PORTS - 1)].push_back(t);
  endtask

  // Check one TX word
  task automatic monitor_port(input int p);
    logic [66:0] unit;
    if (!tx_valid[p]) begin
      fail($sformatf("port %0d: tx_valid low outside reset", p));
      return;
    end
    unit = {tx_ctl[p], tx_data[p]};
    if (tx_ctl[p] == CTL_CONTROL) begin
      logic [23:0] expected;
      logic [2:0] report;
      expected = crc24_step(crc[p], {unit[66:24], 24'h0});
      if (expected != tx_data[p][23:0]) begin
        fail($sformatf("port %0d: control CRC %06h, expected %06h", p, tx_data[p][23:0], expected));
      end
      if (half[p]) begin
        fail($sformatf("port %0d: control word inside a response", p));
      end
      if (in_burst[p] && burst_count[p] == 0) begin
        fail($sformatf("port %0d: empty TX burst", p));
      end
      report = tx_data[p][58:56];
      if (report != 3'(report_next[p])) begin
        fail($sformatf("port %0d: report channel %0d, expected %0d", p, report, report_next[p]));
      end
      report_next[p] = (report_next[p] + 1) % CHANNELS;
      if (cycle > reset_cycle + 2 && tx_data[p][55:48] != credit_limit[8 * p + report]) begin
        fail($sformatf("port %0d: credit limit field wrong", p));
      end
      if (cycle > restart_cycle[8 * p + report] + 4
          && tx_data[p][47:40] != 8'(received[8 * p + report] - restart_base[8 * p + report])) begin
        fail($sformatf("port %0d: resp_sent_total %0d of channel %0d, expected %0d",
                       p, tx_data[p][47:40], report, (received[8 * p + report] - restart_base[8 * p + report]) % 256));
      end
      if (cycle > reset_cycle + 1 && tx_data[p][31:24] != credit_reset_flag[8 * p +: 8]) begin
        fail($sformatf("port %0d: credit reset flags wrong", p));
      end
      xoff_field[p] = tx_data[p][59];
      if (xoff_field[p]) begin
        xoff_words++;
      end
      in_burst[p] = tx_data[p][63];
      burst_chan[p] = 8 * p + int'(tx_data[p][62:60]);
      burst_count[p] = 0;
      responses_since_control[p] = 0;
      if (in_burst[p] && tx_data[p][39:32] != 8'(received[burst_chan[p]] - restart_base[burst_chan[p]])) begin
        fail($sformatf("port %0d: burst base %0d, expected %0d", p, tx_data[p][39:32],
                       (received[burst_chan[p]] - restart_base[burst_chan[p]]) % 256));
      end
      crc[p] = CRC_INIT;
    end else if (tx_ctl[p] == CTL_DATA) begin
      crc[p] = crc24_step(crc[p], unit);
      if (!in_burst[p]) begin
        fail($sformatf("port %0d: data word outside a burst", p));
      end else if (!half[p]) begin
        half[p] = 1'b1;
        low_word[p] = tx_data[p];
      end else begin
        int unsigned g;
        int unsigned t;
        half[p] = 1'b0;
        g = burst_chan[p];
        burst_count[p]++;
        responses_since_control[p]++;
        if (burst_count[p] > MAX_TX_BURST) begin
          fail($sformatf("port %0d: burst longer than %0d", p, MAX_TX_BURST));
        end
        if (xoff_field[p]) begin
          xoff_responses++;
        end
        if (xoff_field[p] && responses_since_control[p] > 1) begin
          fail($sformatf("port %0d: two responses without a control word under xoff", p));
        end
        if (order[g].size() == 0) begin
          fail($sformatf("port %0d: response on channel %0d with nothing outstanding", p, g));
        end else begin
          t = order[g].pop_front();
          if ({tx_data[p], low_word[p]} != expected[g].pop_front()) begin
            fail($sformatf("port %0d: channel %0d tag %0d data mismatch", p, g, t));
          end
        end
        received[g]++;
        total_received++;
        if (chan_state[g] == CHAN_DISABLED) begin
          fail($sformatf("port %0d: response on disabled channel %0d", p, g));
        end
      end
    end else begin
      fail($sformatf("port %0d: illegal ctl %b", p, tx_ctl[p]));
    end
  endtask

  // Drive inputs and check outputs between clock edges
  always @(negedge clk) begin
    if (rst_n) begin
      cycle++;

      // Check the lanes and retirements
      for (int p = 0; p < PORTS; p++) begin
        monitor_port(p);
        if (retire_valid[p]) begin
          int unsigned g;
          g = 8 * p + retire_chan[p];
          if (in_use[g] == 0) begin
            fail($sformatf("retire on idle channel %0d", g));
          end else begin
            in_use[g]--;
          end
          retired[g]++;
          if (chan_state[g] == CHAN_DISABLED) begin
            void'(order[g].pop_front());
            void'(expected[g].pop_front());
            dropped++;
          end
        end
      end
      if (stale_result_pulse) begin
        stale_seen++;
      end

      // Mark disabled channels that still hold tags, as the tag allocator does
      for (int g = 0; g < G; g++) begin
        draining_next[g] = chan_state[g] == CHAN_DISABLED && in_use[g] != 0;
      end

      // Bound the time until a changed xoff is sent
      for (int p = 0; p < PORTS; p++) begin
        xoff_stale[p] = (xoff_field[p] != xoff[p]) ? xoff_stale[p] + 1 : 0;
        if (xoff_stale[p] == 5) begin
          fail($sformatf("port %0d: xoff change not sent within 4 cycles", p));
        end
      end

      // Release results whose engine latency has passed
      for (int i = engine.size() - 1; i >= 0; i--) begin
        if (engine[i].due <= cycle) begin
          send_result(engine[i].tag);
          engine.delete(i);
        end
      end

      // Present one result per port
      for (int r = 0; r < RESULT_PORTS; r++) begin
        if (port_queue[r].size() != 0) begin
          res_valid[r] = 1'b1;
          res_tag[TAG_WIDTH * r +: TAG_WIDTH] = TAG_WIDTH'(port_queue[r][0]);
          res_data[RESULT_WIDTH * r +: RESULT_WIDTH] = result_of[port_queue[r][0]];
          if (res_ready[r]) begin
            void'(port_queue[r].pop_front());
          end
        end else begin
          res_valid[r] = 1'b0;
        end
      end

      // Keep response credit ahead of what was received
      if (auto_credit) begin
        for (int g = 0; g < G; g++) begin
          grant_total[g] = 8'(received[g] - restart_base[g] + ((chan_state[g] == CHAN_READY) ? credit_lead : 0));
        end
      end
    end
  end

  // Hold every valid and ready output low in reset
  always @(negedge clk) begin
    if (!rst_n && cycle != 0 && (res_ready != '0 || tx_valid != '0)) begin
      fail("res_ready or tx_valid high during reset");
    end
  end

  // Count hits of the R7 window: a write to the new head accepted in the grant or refresh cycle
  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PORTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          if (dut.u_scoreboard.accept[b] && dut.g_port[0].u_arbiter.grant_any && p == 0
              && {dut.u_scoreboard.check_row[b], 2'(b)} == dut.g_port[0].u_arbiter.head_next[dut.g_port[0].u_arbiter.grant_chan]) begin
            window_grant++;
          end
          if (dut.u_scoreboard.accept[b] && dut.g_port[0].u_arbiter.refresh_valid && p == 0
              && {dut.u_scoreboard.check_row[b], 2'(b)} == dut.g_port[0].u_arbiter.refresh_tag) begin
            window_refresh++;
          end
        end
      end
    end
  end

  task automatic step(input int n = 1);
    repeat (n) begin
      @(negedge clk);
      #1;
      issue_valid = '0;
    end
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while (waited < limit) begin
      bit busy;
      busy = engine.size() != 0;
      for (int r = 0; r < RESULT_PORTS; r++) begin
        busy = busy || port_queue[r].size() != 0;
      end
      for (int g = 0; g < G; g++) begin
        busy = busy || order[g].size() != 0;
      end
      if (!busy) begin
        return;
      end
      step();
      waited++;
    end
    fail("responses still outstanding after the time limit");
  endtask

  // R7: the next head's result is accepted around the retire of the current head
  task automatic test_r7();
    int unsigned first;
    int unsigned second;
    $display("test r7: result for the next head near the retire, offsets -8 to +8");
    auto_credit = 1'b0;
    for (int offset = -8; offset <= 8; offset++) begin
      for (int g = 0; g < G; g++) begin
        grant_total[g] = 8'(received[g] - restart_base[g]);
      end
      first = tail[0];
      issue_next(0, 0);
      step();
      second = tail[0];
      issue_next(0, 0);
      step();
      send_result(first);
      step(20);
      if (offset < 0) begin
        send_result(second);
        step(-offset);
      end
      grant_total[0] = 8'(received[0] - restart_base[0] + 2);
      if (offset >= 0) begin
        step(offset);
        send_result(second);
      end
      for (int wait_cycles = 0; wait_cycles < 60 && order[0].size() != 0; wait_cycles++) begin
        step();
      end
      if (order[0].size() != 0) begin
        fail($sformatf("r7 offset %0d: channel 0 stopped retiring", offset));
        order[0].delete();
        expected[0].delete();
      end
    end
    auto_credit = 1'b1;
    $display("test r7: window hits, grant cycle %0d, refresh cycle %0d", window_grant, window_refresh);
    if (window_grant == 0 || window_refresh == 0) begin
      fail("r7 window not reached");
    end
  endtask

  // Issue on every channel as fast as tags allow and measure the retire rate
  task automatic test_throughput(input int unsigned cycles, input int unsigned max_latency);
    int unsigned start_count;
    int unsigned start_cycle;
    int unsigned next_chan [PORTS];
    int unsigned start_per_chan [G];
    int unsigned least;
    int unsigned most;
    $display("test throughput: %0d cycles, engine latency up to %0d", cycles, max_latency);
    next_chan = '{0, 0};
    start_count = total_received;
    start_cycle = cycle;
    for (int g = 0; g < G; g++) begin
      start_per_chan[g] = received[g];
    end
    repeat (cycles) begin
      for (int p = 0; p < PORTS; p++) begin
        int unsigned g;
        g = 8 * p + next_chan[p];
        next_chan[p] = (next_chan[p] + 1) % CHANNELS;
        if (in_use[g] < 24) begin
          issue_next(g, 4 + $urandom_range(max_latency));
        end
      end
      step();
    end
    $display("test throughput: %0d responses in %0d cycles, %0.3f per cycle",
             total_received - start_count, cycle - start_cycle,
             real'(total_received - start_count) / real'(cycle - start_cycle));
    if (real'(total_received - start_count) / real'(cycle - start_cycle) < 0.78) begin
      fail("retire rate below 0.78 responses per cycle");
    end
    least = '1;
    most = 0;
    for (int g = 0; g < G; g++) begin
      least = (received[g] - start_per_chan[g] < least) ? received[g] - start_per_chan[g] : least;
      most = (received[g] - start_per_chan[g] > most) ? received[g] - start_per_chan[g] : most;
    end
    $display("test throughput: responses per channel from %0d to %0d", least, most);
    if (least * 4 < most * 3) begin
      fail("channels of a port are not served evenly");
    end
    wait_drained(2000);
  endtask

  // Port B under xoff: a control word after every response
  task automatic test_xoff();
    $display("test xoff: port B with xoff raised and lowered under traffic");
    for (int k = 0; k < 400; k++) begin
      if (k == 100) begin
        xoff[1] = 1'b1;
      end
      if (k == 300) begin
        xoff[1] = 1'b0;
      end
      if (k % 2 == 0 && in_use[8 + k % 8] < 16) begin
        issue_next(8 + k % 8, 4 + $urandom_range(20));
      end
      step();
    end
    wait_drained(2000);
    $display("test xoff: %0d control words and %0d responses with xoff set", xoff_words, xoff_responses);
    if (xoff_responses < 20) begin
      fail("too few responses under xoff");
    end
  endtask

  // A result for a tag that is not issued is dropped and counted
  // The second result for a done tag carries other data, and the channel's credit is held back
  // until it has been dropped, so a write of it would show in the response.
  task automatic test_stale();
    int unsigned stale_before;
    int unsigned t;
    $display("test stale: results for a free tag and for a done tag");
    stale_before = stale_seen;
    auto_credit = 1'b0;
    for (int g = 0; g < G; g++) begin
      grant_total[g] = 8'(received[g] - restart_base[g]);
    end
    port_queue[3].push_back(64 * 5 + 40);
    result_of[64 * 5 + 40] = random_result();
    issue_next(2, 0);
    t = order[2][0];
    send_result(t);
    step(20);
    result_of[t] = random_result();
    port_queue[6].push_back(t);
    step(20);
    auto_credit = 1'b1;
    wait_drained(200);
    step(20);
    if (stale_seen - stale_before != 2) begin
      fail($sformatf("stale results counted %0d, expected 2", stale_seen - stale_before));
    end
  endtask

  // A disabled channel frees its tags in order without grants or responses
  task automatic test_disabled();
    $display("test disabled: channel 5 frees ten tags with no credit");
    chan_state[5] = CHAN_DISABLED;
    for (int k = 0; k < 10; k++) begin
      issue_next(5, 4 + $urandom_range(30));
      step();
    end
    wait_drained(500);
    if (dropped != 10) begin
      fail($sformatf("disabled channel freed %0d tags, expected 10", dropped));
    end
  endtask

  // A drained channel moved to a short ring wraps its head at the ring's end
  task automatic test_ring();
    int unsigned answered;
    $display("test ring: channel 9 moved to tags 600 to 609, thirty commands");
    cfg_base[9] = 10'd600;
    cfg_size[9] = 11'd10;
    chan_head_init[9] = 1'b1;
    step();
    chan_head_init[9] = 1'b0;
    chan_restart[9] = 1'b1;
    restart_base[9] = received[9];
    restart_cycle[9] = cycle;
    step();
    chan_restart[9] = 1'b0;
    tail[9] = 600;
    answered = received[9];
    for (int k = 0; k < 30; k++) begin
      while (in_use[9] >= 10) begin
        step();
      end
      issue_next(9, 4 + $urandom_range(30));
      step();
    end
    wait_drained(500);
    if (received[9] - answered != 30) begin
      fail($sformatf("channel 9 answered %0d of 30", received[9] - answered));
    end
  endtask

  // A core reset in mid-traffic drops all work, then a command right after it is answered
  task automatic test_reset();
    $display("test reset: core reset under traffic, then a command in the first cycle after it");
    for (int k = 0; k < 60; k++) begin
      issue_next(8 * (k % 2) + k % 8, 4 + $urandom_range(30));
      step();
    end
    #300;
    rst_n = 1'b0;
    #10;
    if (res_ready != '0 || tx_valid != '0) begin
      fail("res_ready or tx_valid still high after reset asserted");
    end
    step(4);
    engine.delete();
    for (int r = 0; r < RESULT_PORTS; r++) begin
      port_queue[r].delete();
    end
    for (int g = 0; g < G; g++) begin
      order[g].delete();
      expected[g].delete();
      tail[g] = 64 * g;
      in_use[g] = 0;
      retired[g] = received[g];
      restart_base[g] = received[g];
      cfg_base[g] = TAG_WIDTH'(64 * g);
      cfg_size[g] = 11'd64;
      chan_state[g] = CHAN_READY;
    end
    for (int p = 0; p < PORTS; p++) begin
      crc[p] = CRC_INIT;
      in_burst[p] = 1'b0;
      half[p] = 1'b0;
      report_next[p] = 0;
      xoff_field[p] = 1'b0;
    end
    dropped = 0;
    restart_cycle = '{default: cycle + 2};
    reset_cycle = cycle;
    @(negedge clk);
    rst_n = 1'b1;
    issue_next(3, 6);
    step();
    for (int k = 0; k < 40; k++) begin
      issue_next(8 + k % 8, 4 + $urandom_range(30));
      step();
    end
    wait_drained(1000);
  endtask

  initial begin
    for (int g = 0; g < G; g++) begin
      cfg_base[g] = TAG_WIDTH'(64 * g);
      cfg_size[g] = 11'd64;
      credit_limit[g] = 8'(17 * g + 3);
      credit_reset_flag[g] = g[0];
      tail[g] = 64 * g;
      in_use[g] = 0;
      received[g] = 0;
      restart_base[g] = 0;
      restart_cycle[g] = 0;
      retired[g] = 0;
    end
    for (int p = 0; p < PORTS; p++) begin
      crc[p] = CRC_INIT;
      in_burst[p] = 1'b0;
      half[p] = 1'b0;
      report_next[p] = 0;
      xoff_field[p] = 1'b0;
      xoff_stale[p] = 0;
    end

    $display("reset");
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    chan_head_init = '1;
    step();
    chan_head_init = '0;
    step(5);

    test_r7();
    test_stale();
    test_throughput(3000, 30);
    test_xoff();
    test_disabled();
    test_ring();
    test_reset();

    for (int g = 0; g < G; g++) begin
      if (retired[g] != received[g] + (chan_state[g] == CHAN_DISABLED ? dropped : 0)) begin
        fail($sformatf("channel %0d: %0d retired, %0d received", g, retired[g], received[g]));
      end
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #20000000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
