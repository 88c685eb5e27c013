// Lane unit testbench: capture, crossing FIFO flush and burst parser

module lane_tb;
  import terrapin_pkg::*;

  typedef logic [155:0] command_t;

  localparam int EITHER = 2;
  localparam int COMMIT = 1;
  localparam int DISCARD = 0;

  // Clocks and resets
  logic rx_clk = 1'b0;
  logic core_clk = 1'b0;
  logic rx_rst_pin_n = 1'b0;
  logic core_rst_pin_n = 1'b0;
  logic rx_rst_n;
  logic core_rst_n;

  always #533.2 rx_clk = ~rx_clk;

  initial begin
    #217.3;
    forever #444.4445 core_clk = ~core_clk;
  end

  reset_sync u_rx_reset (.clk(rx_clk), .rst_n_in(rx_rst_pin_n), .rst_n_out(rx_rst_n));
  reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_pin_n), .rst_n_out(core_rst_n));

  // Lane under test
  logic                  rx_valid = 1'b0;
  logic [2:0]            rx_ctl = '0;
  logic [63:0]           rx_data = '0;
  logic                  capture_valid;
  logic [2:0]            capture_ctl;
  logic [63:0]           capture_data;
  logic                  word_valid;
  logic [2:0]            word_ctl;
  logic [63:0]           word_data;
  logic                  lane_flush;
  logic                  cmd_valid;
  logic [2:0]            cmd_chan;
  logic [2:0]            cmd_engine;
  logic [21:0]           cmd_profile;
  logic [127:0]          cmd_key;
  logic                  close_valid;
  logic                  close_commit;
  logic                  report_valid;
  logic [2:0]            report_chan;
  logic [7:0]            report_sent;
  logic [7:0]            report_grant;
  logic [7:0]            report_echo;

  lane_capture u_capture (
    .clk(rx_clk),
    .rx_valid(rx_valid),
    .rx_ctl(rx_ctl),
    .rx_data(rx_data),
    .capture_valid(capture_valid),
    .capture_ctl(capture_ctl),
    .capture_data(capture_data)
  );

  lane_fifo u_fifo (
    .wr_clk(rx_clk),
    .wr_rst_n(rx_rst_n),
    .wr_valid(capture_valid),
    .wr_ctl(capture_ctl),
    .wr_data(capture_data),
    .rd_clk(core_clk),
    .rd_rst_n(core_rst_n),
    .rd_valid(word_valid),
    .rd_ctl(word_ctl),
    .rd_data(word_data),
    .rd_flush(lane_flush)
  );

  burst_parser u_parser (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .word_valid(word_valid),
    .word_ctl(word_ctl),
    .word_data(word_data),
    .lane_flush(lane_flush),
    .cmd_valid(cmd_valid),
    .cmd_chan(cmd_chan),
    .cmd_engine(cmd_engine),
    .cmd_profile(cmd_profile),
    .cmd_key(cmd_key),
    .close_valid(close_valid),
    .close_commit(close_commit),
    .report_valid(report_valid),
    .report_chan(report_chan),
    .report_sent(report_sent),
    .report_grant(report_grant),
    .report_echo(report_echo)
  );

  int errors = 0;

  // CRC-24, written out bit by bit for the host
  function automatic logic [23:0] host_crc_step(input logic [23:0] crc, input logic [66:0] unit);
    logic [23:0] value;
    logic feedback;
    value = crc;
    for (int i = 66; i >= 0; i--) begin
      feedback = value[23] ^ unit[i];
      value = {value[22:0], 1'b0};
      if (feedback) begin
        value = value ^ 24'h328B63;
      end
    end
    return value;
  endfunction

  // Host: words on the pins, one per RX cycle
  logic [67:0] pin_queue[$];
  logic [23:0] host_crc = 24'hFFFFFF;
  int          word_sequence = 0;
  int          command_sequence = 1;
  int          burst_count = 0;
  int          burst_expect[int];
  int          burst_first[int];
  int          burst_length[int];
  int          burst_commits[int];
  int          command_burst[int];
  command_t    command_expect[int];
  logic [26:0] report_queue[$];
  int          reports_sent = 0;

  always @(negedge rx_clk) begin
    if (pin_queue.size() > 0) begin
      {rx_valid, rx_ctl, rx_data} <= pin_queue.pop_front();
    end else begin
      rx_valid <= 1'b0;
    end
  end

  task automatic push_word(input logic [2:0] ctl, input logic [63:0] data);
    pin_queue.push_back({1'b1, ctl, data});
    host_crc = host_crc_step(host_crc, {ctl, data});
    word_sequence++;
  endtask

  task automatic push_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      pin_queue.push_back({1'b0, 3'b000, 64'h0});
    end
  endtask

  task automatic push_control(input logic sop, input logic [2:0] channel, input logic corrupt);
    logic [63:0] data;
    logic [23:0] crc;
    data = '0;
    data[63] = sop;
    data[62:60] = channel;
    data[59:33] = 27'($urandom);
    data[32:24] = 9'(word_sequence);
    crc = host_crc_step(host_crc, {CTL_CONTROL, data});
    data[23:0] = corrupt ? crc ^ 24'h000400 : crc;
    pin_queue.push_back({1'b1, CTL_CONTROL, data});
    if (!corrupt) begin
      report_queue.push_back(data[59:33]);
      reports_sent++;
    end
    host_crc = 24'hFFFFFF;
    word_sequence++;
  endtask

  // Push one command and note what the parser must pass for it
  task automatic push_command(input int burst, input logic [2:0] channel, input logic two_keys);
    logic [2:0]   engine;
    logic [21:0]  profile;
    logic [127:0] key;
    engine = 3'($urandom);
    profile = 22'($urandom);
    push_word(CTL_HEADER, {engine, two_keys, profile, 38'(word_sequence)});
    key[63:0] = {32'(command_sequence), 32'(word_sequence)};
    push_word(CTL_DATA, key[63:0]);
    key[127:64] = '0;
    if (two_keys) begin
      key[127:64] = {~32'(command_sequence), 32'(word_sequence)};
      push_word(CTL_DATA, key[127:64]);
    end
    command_expect[command_sequence] = {channel, engine, profile, key};
    command_burst[command_sequence] = burst;
    command_sequence++;
  endtask

  // Push a well-formed burst of the given size
  task automatic push_burst(input int commands, input int expect_outcome, input logic corrupt_close);
    logic [2:0] channel;
    channel = 3'($urandom);
    burst_expect[burst_count] = expect_outcome;
    burst_first[burst_count] = command_sequence;
    burst_length[burst_count] = commands;
    burst_commits[burst_count] = 0;
    push_control(1'b1, channel, 1'b0);
    for (int i = 0; i < commands; i++) begin
      push_command(burst_count, channel, 1'($urandom));
      if ($urandom_range(0, 3) == 0) begin
        push_idle($urandom_range(1, 2));
      end
    end
    push_control(1'b0, 3'd0, corrupt_close);
    burst_count++;
  endtask

  // Start a burst record for a malformed burst written word by word
  task automatic begin_burst(input int expect_outcome, output logic [2:0] channel);
    channel = 3'($urandom);
    burst_expect[burst_count] = expect_outcome;
    burst_first[burst_count] = command_sequence;
    burst_length[burst_count] = 0;
    burst_commits[burst_count] = 0;
  endtask

  // FIFO check: words leave in order, none twice, and a word may go missing only across a flush
  logic [66:0] written_queue[$];
  bit          flush_seen = 1'b0;
  bit          checking = 1'b0;

  always @(posedge rx_clk) begin
    if (rx_valid) begin
      written_queue.push_back({rx_ctl, rx_data});
    end
  end

  always @(posedge core_clk) begin
    int found;
    if (checking && word_valid && lane_flush) begin
      $error("FIFO gave a word while flushing");
      errors++;
    end
    if (!checking) begin
      written_queue.delete();
    end else if (lane_flush) begin
      flush_seen = 1'b1;
    end
    if (checking && word_valid) begin
      found = -1;
      foreach (written_queue[i]) begin
        if (found < 0 && written_queue[i] == {word_ctl, word_data}) begin
          found = i;
        end
      end
      if (found < 0) begin
        $error("FIFO gave a word that was never written or was already read: %h", {word_ctl, word_data});
        errors++;
      end else begin
        if (found > 0 && !flush_seen) begin
          $error("FIFO lost %0d words without a flush", found);
          errors++;
        end
        for (int i = 0; i <= found; i++) begin
          void'(written_queue.pop_front());
        end
      end
      flush_seen = 1'b0;
    end
  end

  // Parser check
  command_t pending[$];
  int       discards = 0;
  int       commits = 0;
  int       reports_seen = 0;
  bit       core_reset_held = 1'b1;

  always @(posedge core_clk) begin
    int burst;
    int first;
    int found;
    if (!checking) begin
      pending.delete();
    end else if (!core_rst_n) begin
      if (core_reset_held && (cmd_valid || close_valid || report_valid)) begin
        $error("parser output valid during reset");
        errors++;
      end
      pending.delete();
    end else begin
      if (cmd_valid) begin
        pending.push_back({cmd_chan, cmd_engine, cmd_profile, cmd_key});
      end
      if (report_valid) begin
        found = -1;
        foreach (report_queue[i]) begin
          if (found < 0 && report_queue[i] == {report_chan, report_sent, report_grant, report_echo}) begin
            found = i;
          end
        end
        if (found < 0) begin
          $error("report with fields that no good control word carried");
          errors++;
        end else begin
          for (int i = 0; i <= found; i++) begin
            void'(report_queue.pop_front());
          end
        end
        reports_seen++;
      end
      if (close_valid && !close_commit) begin
        discards++;
        pending.delete();
      end
      if (close_valid && close_commit) begin
        commits++;
        if (pending.size() == 0) begin
          $error("commit of a burst with no command");
          errors++;
        end else begin
          first = int'(pending[0][63:32]);
          burst = command_burst.exists(first) ? command_burst[first] : -1;
          if (burst < 0 || burst_first[burst] != first) begin
            $error("commit that starts inside a burst, command %0d", first);
            errors++;
          end else if (burst_expect[burst] == DISCARD) begin
            $error("burst %0d committed, but it must be discarded", burst);
            errors++;
          end else if (burst_commits[burst] != 0) begin
            $error("burst %0d committed twice", burst);
            errors++;
          end else if (pending.size() != burst_length[burst]) begin
            $error("burst %0d committed with %0d commands, sent %0d", burst, pending.size(),
                   burst_length[burst]);
            errors++;
          end else begin
            foreach (pending[i]) begin
              if (pending[i] != command_expect[first + i]) begin
                $error("burst %0d command %0d differs: %h, expected %h", burst, i, pending[i],
                       command_expect[first + i]);
                errors++;
              end
            end
          end
          if (burst >= 0) begin
            burst_commits[burst]++;
          end
        end
        pending.delete();
      end
    end
    core_reset_held = !core_rst_n;
  end

  // Close check: exactly one core cycle from the closing control word in the read register
  logic control_in_register = 1'b0;
  always @(posedge core_clk) begin
    if (checking && close_valid && !lane_flush && core_rst_n && !control_in_register) begin
      $error("close_valid without a control word in the cycle discards_start");
      errors++;
    end
    control_in_register = word_valid && word_ctl == CTL_CONTROL;
  end

  // Control outputs must be known once both resets have acted. This only bites in a
  // four-state simulator, where the flops start unknown.
  always @(posedge core_clk) begin
    if (checking && core_rst_n && rx_rst_n) begin
      if ($isunknown({word_valid, lane_flush, cmd_valid, close_valid, report_valid})) begin
        $error("unknown control output: word_valid %b lane_flush %b cmd_valid %b close_valid %b report_valid %b",
               word_valid, lane_flush, cmd_valid, close_valid, report_valid);
        errors++;
      end else if (close_valid && $isunknown(close_commit)) begin
        $error("unknown close_commit");
        errors++;
      end
    end
  end

  task automatic drain();
    wait (pin_queue.size() == 0);
    repeat (40) @(posedge core_clk);
  endtask

  // Check a phase in which every outcome is known
  task automatic check_phase(input string name, input int first_burst, input int expected_discards,
                             input int discards_before, input int reports_start);
    drain();
    for (int b = first_burst; b < burst_count; b++) begin
      if (burst_expect[b] == COMMIT && burst_commits[b] != 1) begin
        $error("%s: burst %0d committed %0d times, expected once", name, b, burst_commits[b]);
        errors++;
      end
    end
    if (expected_discards >= 0 && discards - discards_before != expected_discards) begin
      $error("%s: %0d discards, expected %0d", name, discards - discards_before, expected_discards);
      errors++;
    end
    if (reports_start >= 0 && reports_seen - reports_start != reports_sent - reports_start) begin
      $error("%s: %0d reports, expected %0d", name, reports_seen - reports_start,
             reports_sent - reports_start);
      errors++;
    end
    $display("[%0t] %s: %0d bursts, %0d commits, %0d discards, %0d errors so far", $time, name,
             burst_count - first_burst, commits, discards - discards_before, errors);
  endtask

  // Keep bursts flowing while a reset is applied
  task automatic background_traffic(input int bursts);
    for (int i = 0; i < bursts; i++) begin
      push_burst($urandom_range(1, 8), EITHER, 1'b0);
      push_idle($urandom_range(0, 2));
    end
  endtask

  // Send good bursts after a reset has settled; each must be committed
  task automatic recovery(input string name);
    int first;
    int discards_start;
    repeat (60) @(posedge core_clk);
    pin_queue.delete();
    reports_sent = reports_seen;
    report_queue.delete();
    first = burst_count;
    discards_start = discards;
    push_control(1'b0, 3'd0, 1'b0);
    for (int i = 0; i < 6; i++) begin
      push_burst($urandom_range(1, 8), COMMIT, 1'b0);
    end
    check_phase(name, first, -1, discards_start, -1);
  endtask

  // Reset one or both sides in mid-traffic, then start a burst in the first cycle after.
  // The discards are counted from the reset to the end of the burst after it.
  task automatic reset_in_traffic(input string name, input bit reset_rx, input bit reset_core,
                                  input int hold_cycles, input int expected_discards);
    int discards_start;
    background_traffic(12);
    repeat ($urandom_range(20, 60)) @(posedge rx_clk);
    repeat ($urandom_range(0, 900)) #1;
    discards_start = discards;
    if (reset_rx) begin
      rx_rst_pin_n = 1'b0;
    end
    if (reset_core) begin
      core_rst_pin_n = 1'b0;
    end
    repeat (hold_cycles) @(posedge core_clk);
    rx_rst_pin_n = 1'b1;
    core_rst_pin_n = 1'b1;
    if (reset_rx) begin
      wait (rx_rst_n);
    end
    if (reset_core) begin
      wait (core_rst_n);
    end
    @(posedge rx_clk);
    pin_queue.delete();
    push_burst($urandom_range(1, 8), EITHER, 1'b0);
    background_traffic(4);
    drain();
    check_discards(name, discards_start, expected_discards);
    recovery(name);
  endtask

  task automatic check_discards(input string name, input int discards_start, input int expected);
    if (expected >= 0 && discards - discards_start != expected) begin
      $error("%s: %0d discards counted after the reset, expected %0d", name,
             discards - discards_start, expected);
      errors++;
    end
  endtask

  // Reset one side while the lane is idle or while a whole burst goes by. An RX reset
  // must count exactly one discard, open burst or not. A core reset must add none once
  // it has ended, because it already returns every channel to its default.
  task automatic reset_quiet(input string name, input bit reset_rx, input bit burst_in_reset,
                             input int expected_discards);
    int discards_start;
    int first;
    logic [2:0] channel;
    drain();
    repeat ($urandom_range(0, 900)) #1;
    discards_start = discards;
    first = burst_count;
    if (reset_rx) begin
      rx_rst_pin_n = 1'b0;
    end else begin
      core_rst_pin_n = 1'b0;
    end
    if (burst_in_reset) begin
      begin_burst(DISCARD, channel);
      push_control(1'b1, channel, 1'b0);
      push_command(burst_count, channel, 1'b0);
      push_control(1'b0, 3'd0, 1'b0);
      burst_count++;
      wait (pin_queue.size() == 0);
    end
    repeat ($urandom_range(2, 6)) @(posedge rx_clk);
    rx_rst_pin_n = 1'b1;
    core_rst_pin_n = 1'b1;
    wait (rx_rst_n && core_rst_n);
    repeat (40) @(posedge core_clk);
    reports_sent = reports_seen;
    report_queue.delete();
    push_burst($urandom_range(1, 8), COMMIT, 1'b0);
    check_phase(name, first, expected_discards, discards_start, -1);
  endtask

  // Watchdog
  initial begin
    #5ms;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int first;
    int discards_start;
    int reports_start;
    logic [2:0] channel;

    $display("lane_tb: power-up reset");
    repeat (8) @(posedge core_clk);
    checking = 1'b1;
    rx_rst_pin_n = 1'b1;
    core_rst_pin_n = 1'b1;
    repeat (30) @(posedge core_clk);

    // Traffic
    $display("lane_tb: good bursts at full rate");
    first = burst_count;
    discards_start = discards;
    reports_start = reports_sent;
    push_control(1'b0, 3'd0, 1'b0);
    for (int i = 0; i < 40; i++) begin
      push_burst($urandom_range(1, 8), COMMIT, 1'b0);
    end
    check_phase("traffic", first, 0, discards_start, reports_start);

    // Discard rules, each followed by a good burst
    $display("lane_tb: discard rules");
    first = burst_count;
    discards_start = discards;
    reports_start = reports_sent;

    push_burst(3, DISCARD, 1'b1);
    push_burst(2, COMMIT, 1'b0);

    begin_burst(DISCARD, channel);
    push_control(1'b1, channel, 1'b1);
    push_command(burst_count, channel, 1'b1);
    push_control(1'b0, 3'd0, 1'b0);
    burst_count++;
    push_burst(2, COMMIT, 1'b0);

    begin_burst(DISCARD, channel);
    push_control(1'b1, channel, 1'b0);
    for (int i = 0; i < 9; i++) begin
      push_command(burst_count, channel, 1'($urandom));
    end
    push_control(1'b0, 3'd0, 1'b0);
    burst_count++;
    push_burst(8, COMMIT, 1'b0);

    begin_burst(DISCARD, channel);
    push_control(1'b1, channel, 1'b0);
    push_command(burst_count, channel, 1'b0);
    push_word(CTL_HEADER, {3'd2, 1'b1, 22'h1234, 38'(word_sequence)});
    push_word(CTL_DATA, {32'hFFFF_0000, 32'(word_sequence)});
    push_control(1'b0, 3'd0, 1'b0);
    burst_count++;
    push_burst(1, COMMIT, 1'b0);

    begin_burst(DISCARD, channel);
    push_control(1'b1, channel, 1'b0);
    push_word(CTL_HEADER, {3'd1, 1'b0, 22'h2345, 38'(word_sequence)});
    push_control(1'b0, 3'd0, 1'b0);
    push_word(CTL_DATA, {32'hFFFF_0001, 32'(word_sequence)});
    push_control(1'b0, 3'd0, 1'b0);
    burst_count++;
    push_burst(4, COMMIT, 1'b0);

    begin_burst(DISCARD, channel);
    push_control(1'b1, channel, 1'b0);
    push_command(burst_count, channel, 1'b1);
    push_word(3'b111, {32'hFFFF_0002, 32'(word_sequence)});
    push_command(burst_count, channel, 1'b0);
    push_control(1'b0, 3'd0, 1'b0);
    burst_count++;
    push_burst(3, COMMIT, 1'b0);

    begin_burst(DISCARD, channel);
    push_control(1'b1, channel, 1'b0);
    push_word(CTL_DATA, {32'hFFFF_0003, 32'(word_sequence)});
    push_command(burst_count, channel, 1'b0);
    push_control(1'b0, 3'd0, 1'b0);
    burst_count++;
    push_burst(5, COMMIT, 1'b0);

    push_word(CTL_HEADER, {3'd3, 1'b0, 22'h3456, 38'(word_sequence)});
    push_word(CTL_DATA, {32'hFFFF_0004, 32'(word_sequence)});
    push_control(1'b0, 3'd0, 1'b0);
    push_burst(6, COMMIT, 1'b0);

    check_phase("discard rules", first, 9, discards_start, reports_start);

    // Resets
    $display("lane_tb: RX reset alone");
    reset_in_traffic("rx reset", 1'b1, 1'b0, 3, 1);
    $display("lane_tb: core reset alone");
    reset_in_traffic("core reset", 1'b0, 1'b1, 3, 0);
    $display("lane_tb: both resets");
    reset_in_traffic("both resets", 1'b1, 1'b1, 5, -1);
    $display("lane_tb: short resets at random phases");
    for (int i = 0; i < 12; i++) begin
      reset_in_traffic("rx pulse", 1'b1, 1'b0, 1, 1);
      reset_in_traffic("core pulse", 1'b0, 1'b1, 1, 0);
    end

    $display("lane_tb: resets of an idle lane");
    for (int i = 0; i < 4; i++) begin
      reset_quiet("rx reset, idle", 1'b1, 1'b0, 1);
      reset_quiet("rx reset over a whole burst", 1'b1, 1'b1, 1);
      reset_quiet("core reset, idle", 1'b0, 1'b0, 0);
      reset_quiet("core reset over a whole burst", 1'b0, 1'b1, 0);
    end

    $display("lane_tb: reset in the tail of a flush");
    for (int i = 0; i < 16; i++) begin
      background_traffic(8);
      repeat ($urandom_range(10, 30)) @(posedge rx_clk);
      core_rst_pin_n = 1'b0;
      @(posedge core_clk);
      core_rst_pin_n = 1'b1;
      repeat ($urandom_range(2, 14)) @(posedge core_clk);
      repeat ($urandom_range(0, 900)) #1;
      if (i % 2 == 0) begin
        core_rst_pin_n = 1'b0;
      end else begin
        rx_rst_pin_n = 1'b0;
      end
      @(posedge core_clk);
      core_rst_pin_n = 1'b1;
      rx_rst_pin_n = 1'b1;
      drain();
      recovery("back-to-back resets");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
