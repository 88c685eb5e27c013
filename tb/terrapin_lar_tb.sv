// Terrapin-LAR top-level testbench

`timescale 1ns/1fs

module terrapin_lar_tb;

  // Sizes
  localparam int CHANNELS = 16;
  localparam int ENGINES = 8;
  localparam int TAGS = 1024;
  localparam int MAX_COMMANDS = 65536;
  localparam int MAX_FAILURES = 20;
  localparam int NEVER = 32'h7fffffff;

  // Lane words and CRC-24
  localparam logic [2:0] CTL_CONTROL = 3'b100;
  localparam logic [2:0] CTL_HEADER = 3'b001;
  localparam logic [2:0] CTL_DATA = 3'b010;
  localparam logic [23:0] CRC_INIT = 24'hFFFFFF;
  localparam logic [23:0] CRC_POLY = 24'h328B63;

  // Ring node and registers
  localparam logic [5:0] NODE_ADDR = 6'h21;
  localparam int RING_DELAY = 7;
  localparam logic [7:0] REG_CHAN_CFG = 8'h00;
  localparam logic [7:0] REG_CHAN_STATUS = 8'h20;
  localparam logic [7:0] REG_DISCARDS_A = 8'h40;
  localparam logic [7:0] REG_DROPS_A = 8'h42;
  localparam logic [7:0] REG_STALE_RESULTS = 8'h44;

  // Burst faults
  localparam int FAULT_NONE = 0;
  localparam int FAULT_CRC_CLOSE = 1;
  localparam int FAULT_CRC_OPEN = 2;
  localparam int FAULT_TOO_MANY = 3;
  localparam int FAULT_SHORT_KEY = 4;
  localparam int FAULT_ILLEGAL_CTL = 5;
  localparam int FAULT_KEY_FIRST = 6;
  localparam int FAULT_OUTSIDE = 7;
  localparam int FAULT_TAIL = 8;

  // Run settings
  string test_name = "workload";
  int seed = 1;
  real core_period = 0.8889;
  real rx_period [2] = '{default: 0.0};
  real ring_period = 10.0;
  int ppm [2] = '{default: 0};
  real watchdog_us = 60.0;

  // Design ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;
  logic rxa_rst_n = 1'b1;
  logic rxb_rst_n = 1'b1;
  logic [63:0] rxa_data = '0;
  logic [63:0] rxb_data = '0;
  logic [2:0] rxa_ctl = '0;
  logic [2:0] rxb_ctl = '0;
  logic rxa_valid = 1'b0;
  logic rxb_valid = 1'b0;
  wire txa_clk;
  wire txb_clk;
  wire [63:0] txa_data;
  wire [63:0] txb_data;
  wire [2:0] txa_ctl;
  wire [2:0] txb_ctl;
  wire txa_valid;
  wire txb_valid;
  wire [7:0] eng_valid;
  logic [7:0] eng_ready = '0;
  wire [1023:0] eng_key;
  wire [175:0] eng_profile;
  wire [79:0] eng_tag;
  logic [7:0] res_valid = '0;
  wire [7:0] res_ready;
  logic [1023:0] res_data = '0;
  logic [79:0] res_tag = '0;
  logic ring_clk = 1'b0;
  logic ring_rst_n = 1'b1;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;

  terrapin_lar dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rxa_clk        (rxa_clk),
    .rxa_rst_n      (rxa_rst_n),
    .rxa_data       (rxa_data),
    .rxa_ctl        (rxa_ctl),
    .rxa_valid      (rxa_valid),
    .rxb_clk        (rxb_clk),
    .rxb_rst_n      (rxb_rst_n),
    .rxb_data       (rxb_data),
    .rxb_ctl        (rxb_ctl),
    .rxb_valid      (rxb_valid),
    .txa_clk        (txa_clk),
    .txa_data       (txa_data),
    .txa_ctl        (txa_ctl),
    .txa_valid      (txa_valid),
    .txb_clk        (txb_clk),
    .txb_data       (txb_data),
    .txb_ctl        (txb_ctl),
    .txb_valid      (txb_valid),
    .eng_valid      (eng_valid),
    .eng_ready      (eng_ready),
    .eng_key        (eng_key),
    .eng_profile    (eng_profile),
    .eng_tag        (eng_tag),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data),
    .res_tag        (res_tag),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Failures and random numbers
  int failures = 0;
  longint unsigned random_state = 64'h2545F4914F6CDD1D;

  function automatic void fail(string message);
    failures++;
    $display("[%0.3f ns] FAIL %s", $realtime, message);
    if (failures >= MAX_FAILURES) begin
      $display("too many failures, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic longint unsigned random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    longint unsigned span;
    span = longint'(high - low + 1);
    return low + int'(random64() % span);
  endfunction

  function automatic bit chance(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic int signed8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  // Reference functions
  function automatic logic [23:0] crc_word(logic [23:0] crc, logic [2:0] ctl, logic [63:0] data);
    logic [66:0] unit;
    logic feedback;
    unit = {ctl, data};
    for (int i = 66; i >= 0; i--) begin
      feedback = crc[23] ^ unit[i];
      crc = {crc[22:0], 1'b0};
      if (feedback) begin
        crc = crc ^ CRC_POLY;
      end
    end
    return crc;
  endfunction

  function automatic logic [127:0] result_of(logic [127:0] key, logic [21:0] profile);
    logic [63:0] low;
    logic [63:0] high;
    low = (key[63:0] ^ {42'd0, profile}) * 64'h9E3779B97F4A7C15;
    high = (key[127:64] ^ {low[31:0], low[63:32]}) * 64'hC2B2AE3D27D4EB4F + {42'd0, profile};
    return {high, low ^ key[127:64]};
  endfunction

  // Check the CRC function against the interface's worked example
  function automatic void crc_self_check();
    logic [23:0] crc;
    crc = crc_word(CRC_INIT, CTL_CONTROL, 64'hA4204000_00000000);
    if (crc != 24'hFB78AD) begin
      fail($sformatf("CRC of the example's opening word is %h", crc));
    end
    crc = crc_word(CRC_INIT, CTL_HEADER, 64'hA048D140_00000000);
    if (crc != 24'h6BD5B4) begin
      fail($sformatf("CRC after the example's header is %h", crc));
    end
    crc = crc_word(crc, CTL_DATA, 64'h01234567_89ABCDEF);
    if (crc != 24'hEF10BF) begin
      fail($sformatf("CRC after the example's key word is %h", crc));
    end
    crc = crc_word(crc, CTL_CONTROL, 64'h04224000_00000000);
    if (crc != 24'h742A6D) begin
      fail($sformatf("CRC of the example's closing word is %h", crc));
    end
  endfunction

  // Reference model's CRC vectors
  localparam int MAX_VECTORS = 1024;
  string crc_vector_file = "tests/cases/crc_vectors.hex";
  logic [91:0] crc_vectors [MAX_VECTORS];

  task automatic crc_vector_check();
    logic [23:0] crc;
    logic [2:0] ctl;
    logic [63:0] data;
    int handle;
    int count;
    int misses;

    // Read the file, which must exist and hold at least one vector
    void'($value$plusargs("crc_vectors=%s", crc_vector_file));
    handle = $fopen(crc_vector_file, "r");
    if (handle == 0) begin
      fail($sformatf("CRC vector file %s cannot be read", crc_vector_file));
      return;
    end
    $fclose(handle);

    // Preset every entry to all ones, which no line can hold (its top bit is 0), to find the end
    foreach (crc_vectors[i]) begin
      crc_vectors[i] = '1;
    end
    $readmemh(crc_vector_file, crc_vectors);

    // Step the register through the stream. After a control word it must equal the word's own CRC
    // field, and it restarts.
    crc = CRC_INIT;
    count = 0;
    misses = 0;
    for (int i = 0; i < MAX_VECTORS && crc_vectors[i][91] === 1'b0; i++) begin
      ctl = crc_vectors[i][90:88];
      data = crc_vectors[i][87:24];
      if (ctl == CTL_CONTROL) begin
        crc = crc_word(crc, ctl, {data[63:24], 24'd0});
        if (crc != data[23:0]) begin
          misses++;
          fail($sformatf("CRC vector %0d: control word %h carries %h, the CRC gives %h", i, data, data[23:0], crc));
        end
      end else begin
        crc = crc_word(crc, ctl, data);
      end
      if (crc != crc_vectors[i][23:0]) begin
        misses++;
        fail($sformatf("CRC vector %0d: register %h after word %b %h, the vector says %h", i, crc, ctl, data,
                       crc_vectors[i][23:0]));
      end
      if (ctl == CTL_CONTROL) begin
        crc = CRC_INIT;
      end
      count++;
    end
    if (count == 0) begin
      fail($sformatf("no CRC vector in %s", crc_vector_file));
    end
    $display("%0d CRC vectors from %s checked, %0d disagree", count, crc_vector_file, misses);
  endtask

  // Commands
  typedef struct packed {
    logic [127:0] key;
    logic [21:0] profile;
    logic [2:0] engine;
    logic two_keys;
    logic [3:0] channel;
  } command_t;

  command_t commands [MAX_COMMANDS];
  bit doomed [MAX_COMMANDS];
  bit sent_once [MAX_COMMANDS];
  bit measured [MAX_COMMANDS];
  int executions [MAX_COMMANDS];
  logic [9:0] command_tag [MAX_COMMANDS];
  int release_cycle [MAX_COMMANDS];
  int send_order [MAX_COMMANDS];
  real close_time [MAX_COMMANDS];
  int command_count = 0;

  // Channel configuration as last written over the ring
  int cfg_base [CHANNELS] = '{default: 0};
  int cfg_size [CHANNELS] = '{default: 0};
  bit cfg_enabled [CHANNELS] = '{default: 0};

  function automatic void config_defaults();
    for (int g = 0; g < CHANNELS; g++) begin
      cfg_base[g] = 64 * g;
      cfg_size[g] = 64;
      cfg_enabled[g] = 1'b1;
    end
  endfunction

  function automatic bit tag_in_ring(int g, int tag);
    return tag >= cfg_base[g] && tag < cfg_base[g] + cfg_size[g];
  endfunction

  function automatic int ring_next(int g, int tag);
    return (tag + 1 == cfg_base[g] + cfg_size[g]) ? cfg_base[g] : tag + 1;
  endfunction

  // Host channel state, by global channel
  bit host_ready [CHANNELS] = '{default: 0};
  bit host_flag [CHANNELS] = '{default: 0};
  bit host_echo [CHANNELS] = '{default: 0};
  bit echo_hold [CHANNELS] = '{default: 0};
  bit echo_force [CHANNELS] = '{default: 0};
  bit channel_on [CHANNELS] = '{default: 0};
  logic [7:0] sent_total [CHANNELS] = '{default: '0};
  logic [7:0] credit_limit [CHANNELS] = '{default: '0};
  logic [7:0] accounted [CHANNELS] = '{default: '0};
  logic [7:0] reported_sent [CHANNELS] = '{default: '0};
  logic [7:0] grant_sent [CHANNELS] = '{default: '0};
  int grant_window [CHANNELS] = '{default: 0};
  int epochs [CHANNELS] = '{default: 0};
  int next_tag [CHANNELS] = '{default: 0};
  int last_progress [CHANNELS] = '{default: 0};
  int pending [CHANNELS][$];
  int resend [CHANNELS][$];
  bit silent [CHANNELS] = '{default: 0};
  bit limit_fixed [CHANNELS] = '{default: 0};
  logic [7:0] fixed_limit [CHANNELS] = '{default: '0};
  bit hold_channel [CHANNELS] = '{default: 0};

  // Host lane state, by port
  typedef struct packed {
    logic valid;
    logic [2:0] ctl;
    logic [63:0] data;
    int id;
  } lane_word_t;

  lane_word_t rx_queue [2][$];
  int burst_ids [2][$];
  int engine_plan [2][$];
  int faults [2][$];
  logic [23:0] rx_crc [2] = '{default: '0};
  bit traffic_on [2] = '{default: 0};
  int budget [2] = '{default: 0};
  bit full_bursts [2] = '{default: 0};
  bit random_bursts [2] = '{default: 0};
  int burst_max [2] = '{default: 0};
  int key_mode [2] = '{default: 0};
  int gap_percent [2] = '{default: 0};
  int engine_run [2] = '{default: 0};
  int created [2] = '{default: 0};
  bit hold_bursts [2] = '{default: 0};
  bit burst_open [2] = '{default: 0};
  bit stream_in_reset [2] = '{default: 0};
  bit lane_manual [2] = '{default: 0};
  int xoff_reaction [2] = '{default: 0};
  bit xoff_seen [2] = '{default: 0};
  real xoff_since [2] = '{default: 0.0};
  real xoff_rise_pins [2] = '{default: 0.0};
  real xoff_fall_pins [2] = '{default: 0.0};
  real key_capture [2] = '{default: 0.0};
  int xoff_words [2] = '{default: 0};
  int expected_discards [2] = '{default: 0};
  int expected_drops [2] = '{default: 0};
  bit drops_known [2] = '{default: 1'b1};
  bit drop_window [CHANNELS] = '{default: 0};
  int burst_count [2] = '{default: 0};
  int command_burst [MAX_COMMANDS];
  bit collect_unanswered [2] = '{default: 0};
  int unanswered [2][$];
  int report_rotation [2] = '{default: 0};
  int channel_rotation [2] = '{default: 0};
  int illegal_rotation = 0;
  int stall_cycles [2] = '{default: 0};
  bit count_stalls = 1'b0;
  int rx_cycle [2] = '{default: 0};

  // Host TX receiver state, by port
  logic [23:0] tx_crc [2] = '{default: '0};
  logic [63:0] tx_buffer [2][$];
  int tx_channel [2] = '{default: 0};
  bit tx_dirty [2] = '{default: 0};
  bit tx_xoff_burst [2] = '{default: 0};
  int tx_corrupt_permille [2] = '{default: 0};
  bit tx_corrupt_xoff [2] = '{default: 0};
  bit tx_loss [2] = '{default: 0};
  int tx_dropped_bursts [2] = '{default: 0};
  int responses [2] = '{default: 0};
  int lost_count = 0;
  int answered_count = 0;
  bit window_open = 1'b0;
  int window_responses = 0;

  // Engines and result ports
  int engine_queue [ENGINES][$];
  int tag_owner [TAGS];
  int shown_id [ENGINES] = '{default: 0};
  bit engine_hold [ENGINES] = '{default: 0};
  int engine_allow [ENGINES] = '{default: 0};
  real take_time [ENGINES] = '{default: 0.0};
  bit hold_results = 1'b0;
  int stall_percent = 0;
  int latency_min = 4;
  int latency_max = 40;
  bit res_busy [ENGINES] = '{default: 0};
  int res_id [ENGINES] = '{default: 0};
  bit stale_pending [ENGINES] = '{default: 0};
  logic [9:0] stale_tag [ENGINES] = '{default: '0};
  int stale_accepted = 0;
  int duplicate_percent = 0;
  bit repeat_allowed [CHANNELS] = '{default: 0};
  int disabled_since [CHANNELS] = '{default: 0};
  real tx_rise [2] = '{default: 0.0};
  int last_order [2][ENGINES] = '{default: '{default: 0}};
  bit held_valid [ENGINES] = '{default: 0};
  logic [159:0] held_command [ENGINES] = '{default: '0};
  int sent_words [2] = '{default: 0};

  // Cycle bookkeeping
  int core_cycle = 0;
  int cycles_out_of_reset = 0;
  real previous_edge = 0.0;
  real worst_slack_ps = 1.0e9;
  int latency_samples = 0;

  // Lane words
  function automatic void push_word(int p, logic [2:0] ctl, logic [63:0] data, int id);
    lane_word_t word;
    word.valid = 1'b1;
    word.ctl = ctl;
    word.data = data;
    word.id = id;
    rx_queue[p].push_back(word);
    if (ctl != CTL_CONTROL) begin
      rx_crc[p] = crc_word(rx_crc[p], ctl, data);
    end
  endfunction

  function automatic void push_gap(int p);
    lane_word_t word;
    word = '0;
    word.id = -1;
    rx_queue[p].push_back(word);
  endfunction

  function automatic logic [7:0] grant_for(int g);
    logic [7:0] base;
    base = accounted[g];
    if (signed8(reported_sent[g] - base) > 0) begin
      base = reported_sent[g];
    end
    return base + 8'(grant_window[g]);
  endfunction

  function automatic void push_control(int p, bit sop, int channel, bit bad_crc);
    logic [63:0] data;
    logic [7:0] echo;
    logic [7:0] grant;
    logic [23:0] crc;
    int report;
    int g;
    report = report_rotation[p];
    report_rotation[p] = (report + 1) % 8;
    g = 8 * p + report;
    grant = grant_for(g);
    if (signed8(grant - grant_sent[g]) > 0) begin
      grant_sent[g] = grant;
    end
    for (int c = 0; c < 8; c++) begin
      echo[c] = (host_echo[8 * p + c] && !echo_hold[8 * p + c]) || echo_force[8 * p + c];
    end
    data = {sop, 3'(channel), 3'(report), sent_total[g], grant, echo, 9'd0, 24'd0};
    crc = crc_word(rx_crc[p], CTL_CONTROL, data);
    if (bad_crc) begin
      crc = crc ^ (24'd1 << random_range(0, 23));
    end
    data[23:0] = crc;
    rx_crc[p] = CRC_INIT;
    burst_open[p] = sop;
    push_word(p, CTL_CONTROL, data, -1);
  endfunction

  function automatic int new_command(int p, int g);
    int id;
    command_t command;
    id = command_count;
    if (id >= MAX_COMMANDS) begin
      fail("command table full");
      return 0;
    end
    command_count++;
    command.channel = 4'(g);
    if (engine_plan[p].size() > 0) begin
      command.engine = 3'(engine_plan[p].pop_front());
    end else if (engine_run[p] > 0) begin
      command.engine = 3'((created[p] / engine_run[p]) % 8);
    end else begin
      command.engine = 3'(random_range(0, 7));
    end
    created[p]++;
    command.two_keys = key_mode[p] == 2 ? 1'(random_range(0, 1)) : 1'(key_mode[p]);
    command.profile = 22'(random64());
    command.key[63:0] = {32'(id), 32'(random64())};
    command.key[127:64] = command.two_keys ? random64() : 64'd0;
    commands[id] = command;
    if (budget[p] > 0) begin
      budget[p]--;
    end
    return id;
  endfunction

  function automatic void push_command(int p, int id, bit short_key, bit illegal);
    command_t command;
    logic [2:0] key_ctl;
    command = commands[id];
    key_ctl = CTL_DATA;
    if (illegal) begin
      illegal_rotation = (illegal_rotation + 1) % 4;
      case (illegal_rotation)
        0: key_ctl = 3'b011;
        1: key_ctl = 3'b000;
        2: key_ctl = 3'b111;
        default: key_ctl = 3'b101;
      endcase
    end
    push_word(p, CTL_HEADER, {command.engine, command.two_keys || short_key, command.profile, 38'd0}, id);
    push_word(p, key_ctl, command.key[63:0], -1);
    if (command.two_keys && !short_key) begin
      push_word(p, CTL_DATA, command.key[127:64], -1);
    end
  endfunction

  function automatic bit has_work(int p, int g);
    return resend[g].size() > 0 || (traffic_on[p] && channel_on[g] && budget[p] != 0);
  endfunction

  function automatic bit xoff_active(int p);
    return xoff_seen[p] && ($realtime - xoff_since[p]) >= xoff_reaction[p] * core_period;
  endfunction

  // Count a discard and start RESYNC. Every command of the port that reaches the tag allocator
  // from here until its channel's credit reset is dropped and counted.
  function automatic void open_drop_window(int p);
    expected_discards[p]++;
    for (int c = 0; c < 8; c++) begin
      drop_window[8 * p + c] = 1'b1;
    end
  endfunction

  // Tell whether a command of a faulty burst is complete and in a burst not yet doomed by the parser
  function automatic bit reaches_allocator(int fault, int index, bit last);
    case (fault)
      FAULT_CRC_OPEN, FAULT_KEY_FIRST: return 1'b0;
      FAULT_SHORT_KEY, FAULT_ILLEGAL_CTL: return !last;
      FAULT_TOO_MANY: return index < 8;
      default: return 1'b1;
    endcase
  endfunction

  // Build the next burst, or an idle word, once the lane has sent everything queued
  function automatic void compose(int p);
    int chosen;
    int credit;
    int need;
    int count;
    int fault;
    int g;
    int id;
    bit wants;
    int ids [$];

    chosen = -1;
    credit = 0;
    wants = 1'b0;

    // Send a lone header outside any burst
    if (faults[p].size() > 0 && faults[p][0] == FAULT_OUTSIDE) begin
      void'(faults[p].pop_front());
      id = new_command(p, 8 * p);
      doomed[id] = 1'b1;
      push_control(p, 1'b0, 0, 1'b0);
      push_word(p, CTL_HEADER, {commands[id].engine, 1'b0, commands[id].profile, 38'd0}, id);
      push_control(p, 1'b0, 0, 1'b0);
      open_drop_window(p);
      $display("[%0.3f ns] port %0d: header of command %0d sent outside a burst", $realtime, p, id);
      return;
    end

    // Send two commands without an opening control word, closed by a word whose CRC covers just them.
    // This follows a lane flush, so the parser ignores the words and nothing is counted.
    if (faults[p].size() > 0 && faults[p][0] == FAULT_TAIL) begin
      void'(faults[p].pop_front());
      rx_crc[p] = CRC_INIT;
      for (int i = 0; i < 2; i++) begin
        id = new_command(p, 8 * p);
        doomed[id] = 1'b1;
        push_command(p, id, 1'b0, 1'b0);
      end
      push_control(p, 1'b0, 0, 1'b0);
      $display("[%0.3f ns] port %0d: two commands sent with no opening control word", $realtime, p);
      return;
    end

    // Pick the next channel with work and credit
    for (int k = 0; k < 8; k++) begin
      int c;
      c = (channel_rotation[p] + k) % 8;
      g = 8 * p + c;
      if (!host_ready[g] || !has_work(p, g)) begin
        continue;
      end
      wants = 1'b1;
      if (hold_bursts[p] || xoff_active(p)) begin
        break;
      end
      credit = signed8(credit_limit[g] - sent_total[g]);
      need = full_bursts[p] ? 8 : 1;
      if (credit < need) begin
        continue;
      end
      chosen = c;
      break;
    end

    if (chosen < 0) begin
      if (wants && count_stalls) begin
        stall_cycles[p]++;
      end

      // Close an open burst soon, even on a lane that mostly idles with valid low
      if (burst_open[p] ? chance(gap_percent[p] > 50 ? 50 : gap_percent[p]) : chance(gap_percent[p])) begin
        push_gap(p);
      end else begin
        push_control(p, 1'b0, 0, 1'b0);
      end
      return;
    end

    channel_rotation[p] = (chosen + 1) % 8;
    burst_count[p]++;
    g = 8 * p + chosen;
    count = random_bursts[p] ? random_range(1, burst_max[p]) : burst_max[p];
    if (count > credit) begin
      count = credit;
    end
    fault = FAULT_NONE;
    if (faults[p].size() > 0) begin
      fault = faults[p].pop_front();
      if (fault == FAULT_TOO_MANY) begin
        count = 9;
      end
    end

    // Collect resends first, then new commands
    while (ids.size() < count && resend[g].size() > 0) begin
      ids.push_back(resend[g].pop_front());
    end
    while (ids.size() < count && traffic_on[p] && channel_on[g] && budget[p] != 0) begin
      ids.push_back(new_command(p, g));
    end
    if (fault == FAULT_TOO_MANY) begin
      while (ids.size() < 9) begin
        ids.push_back(new_command(p, g));
      end
    end

    // Opening control word
    if (fault == FAULT_CRC_OPEN) begin
      push_control(p, 1'b0, 0, 1'b0);
      push_control(p, 1'b1, chosen, 1'b1);
    end else begin
      push_control(p, 1'b1, chosen, 1'b0);
    end
    if (fault == FAULT_KEY_FIRST) begin
      push_word(p, CTL_DATA, random64(), -1);
    end

    // Commands
    foreach (ids[i]) begin
      bit last;
      last = i == ids.size() - 1;
      push_command(p, ids[i], fault == FAULT_SHORT_KEY && last, fault == FAULT_ILLEGAL_CTL && last);
      command_burst[ids[i]] = burst_count[p];
      if (drop_window[g] && reaches_allocator(fault, i, last)) begin
        expected_drops[p]++;
      end
      sent_total[g]++;
      pending[g].push_back(ids[i]);
      if (fault != FAULT_NONE) begin
        doomed[ids[i]] = 1'b1;
      end
    end

    // Faulty bursts close at once
    if (fault != FAULT_NONE) begin
      push_control(p, 1'b0, 0, fault == FAULT_CRC_CLOSE);
      open_drop_window(p);
      $display("[%0.3f ns] port %0d channel %0d: burst of %0d commands sent with fault %0d", $realtime, p, chosen,
               ids.size(), fault);
    end
  endfunction

  // Drive one RX word on each falling edge of the lane clock
  function automatic void rx_drive(int p);
    lane_word_t word;
    logic reset_n;
    rx_cycle[p]++;
    if (lane_manual[p]) begin
      return;
    end
    reset_n = p == 0 ? rxa_rst_n : rxb_rst_n;
    if (reset_n !== 1'b1 && !stream_in_reset[p]) begin
      word = '0;
    end else begin
      if (rx_queue[p].size() == 0) begin
        compose(p);
      end
      word = rx_queue[p].pop_front();
      if (word.valid && word.ctl == CTL_CONTROL) begin
        for (int i = 0; i < burst_ids[p].size(); i++) begin
          close_time[burst_ids[p][i]] = $realtime + rx_period[p] / 2.0;
        end
        burst_ids[p].delete();
      end
      if (word.valid && word.ctl == CTL_DATA) begin
        key_capture[p] = $realtime + rx_period[p] / 2.0;
      end
      if (word.valid && word.ctl == CTL_HEADER && word.id >= 0) begin
        sent_once[word.id] = 1'b1;
        sent_words[p]++;
        send_order[word.id] = sent_words[p];
        burst_ids[p].push_back(word.id);
      end
    end
    if (p == 0) begin
      rxa_valid = word.valid;
      rxa_ctl = word.ctl;
      rxa_data = word.data;
    end else begin
      rxb_valid = word.valid;
      rxb_ctl = word.ctl;
      rxb_data = word.data;
    end
  endfunction

  always @(negedge rxa_clk) rx_drive(0);
  always @(negedge rxb_clk) rx_drive(1);

  // Host credit-reset handshake
  function automatic void restart_channel(int g);
    int lost;
    int queue [$];
    lost = signed8(reported_sent[g] - accounted[g]);
    if (lost > 0 && tx_loss[g / 8]) begin
      lose_responses(g, lost);
    end
    queue = resend[g];
    for (int i = 0; i < pending[g].size(); i++) begin
      queue.push_back(pending[g][i]);
      doomed[pending[g][i]] = 1'b0;
      if (repeat_allowed[g]) begin
        executions[pending[g][i]] = 0;
      end
    end
    repeat_allowed[g] = 1'b0;
    if (pending[g].size() > 0) begin
      $display("[%0.3f ns] channel %0d: credit reset, %0d commands to resend", $realtime, g, pending[g].size());
    end
    if (collect_unanswered[g / 8]) begin
      for (int i = 0; i < pending[g].size(); i++) begin
        unanswered[g / 8].push_back(pending[g][i]);
      end
    end
    pending[g].delete();
    resend[g] = queue;
    sent_total[g] = 8'd0;
    accounted[g] = 8'd0;
    reported_sent[g] = 8'd0;
    credit_limit[g] = 8'd0;
    grant_sent[g] = 8'd0;
    host_ready[g] = 1'b0;
    host_echo[g] = 1'b1;
    drop_window[g] = 1'b0;
  endfunction

  function automatic void lose_responses(int g, int count);
    int id;
    for (int i = 0; i < count; i++) begin
      if (pending[g].size() == 0) begin
        fail($sformatf("channel %0d: block reports more responses sent than commands waiting", g));
        return;
      end
      id = pending[g].pop_front();
      if (executions[id] == 0) begin
        fail($sformatf("channel %0d: command %0d counted as answered but never reached an engine", g, id));
      end else begin
        next_tag[g] = ring_next(g, command_tag[id]);
      end
      accounted[g]++;
      lost_count++;
      last_progress[g] = core_cycle;
    end
  endfunction

  // Match one response to the oldest waiting command of its channel
  function automatic void take_response(int p, int g, logic [127:0] result);
    int id;
    logic [127:0] expected;
    if (pending[g].size() == 0) begin
      fail($sformatf("channel %0d: response %h with no command waiting", g, result));
      return;
    end
    id = pending[g].pop_front();
    expected = result_of(commands[id].key, commands[id].profile);
    if (result !== expected) begin
      fail($sformatf("channel %0d: command %0d answered with %h, expected %h", g, id, result, expected));
    end
    if (executions[id] == 0) begin
      fail($sformatf("channel %0d: response for command %0d, which no engine received", g, id));
    end else begin
      if (next_tag[g] >= 0 && int'(command_tag[id]) != next_tag[g]) begin
        fail($sformatf("channel %0d: command %0d ran with tag %0d, the ring's next tag is %0d", g, id,
                       command_tag[id], next_tag[g]));
      end
      next_tag[g] = ring_next(g, command_tag[id]);
    end
    accounted[g]++;
    if (signed8(grant_sent[g] - accounted[g]) < 0) begin
      fail($sformatf("channel %0d: response beyond the granted total %0d", g, grant_sent[g]));
    end
    answered_count++;
    responses[p]++;
    if (window_open) begin
      window_responses++;
    end
    last_progress[g] = core_cycle;
  endfunction

  function automatic void tx_abort(int p);
    tx_crc[p] = CRC_INIT;
    tx_buffer[p].delete();
    tx_channel[p] = -1;
    tx_dirty[p] = 1'b0;
  endfunction

  function automatic void tx_control(int p, logic [63:0] data);
    logic [23:0] crc;
    logic [7:0] flags;
    int g;
    int words;
    int report;
    int skipped;

    // Check the CRC and close the burst
    crc = crc_word(tx_crc[p], CTL_CONTROL, {data[63:24], 24'd0});
    tx_crc[p] = CRC_INIT;
    words = tx_buffer[p].size();
    if (crc != data[23:0]) begin
      if (!tx_dirty[p]) begin
        fail($sformatf("port %0d: TX control word %h fails its CRC", p, data));
      end
      if (words > 0 || tx_channel[p] != -1) begin
        tx_dropped_bursts[p]++;
      end
      tx_buffer[p].delete();
      tx_channel[p] = -2;
      tx_dirty[p] = 1'b0;
      return;
    end
    tx_dirty[p] = 1'b0;
    if (tx_channel[p] >= 0) begin
      if (words == 0 || words % 2 != 0 || words > 16) begin
        fail($sformatf("port %0d: TX burst of %0d words", p, words));
      end
      if (tx_xoff_burst[p] && words > 2) begin
        fail($sformatf("port %0d: TX burst of %0d responses opened with xoff set", p, words / 2));
      end
      for (int i = 0; i + 1 < words; i += 2) begin
        take_response(p, 8 * p + tx_channel[p], {tx_buffer[p][i + 1], tx_buffer[p][i]});
      end
    end else if (tx_channel[p] == -2) begin
      if (words > 0) begin
        tx_dropped_bursts[p]++;
      end
    end else if (words > 0) begin
      fail($sformatf("port %0d: %0d response words outside a TX burst", p, words));
    end
    tx_buffer[p].delete();

    // XOFF
    if (data[59] && !xoff_seen[p]) begin
      xoff_since[p] = $realtime;
      xoff_rise_pins[p] = $realtime - core_period / 2.0;
    end
    if (!data[59] && xoff_seen[p]) begin
      xoff_fall_pins[p] = $realtime - core_period / 2.0;
    end
    xoff_seen[p] = data[59];
    if (data[59]) begin
      xoff_words[p]++;
    end

    // Credit-reset flags, then the rotating report
    flags = data[31:24];
    for (int c = 0; c < 8; c++) begin
      g = 8 * p + c;
      if (flags[c] && !host_flag[g]) begin
        if (!cfg_enabled[g]) begin
          fail($sformatf("channel %0d: credit-reset flag while disabled", g));
        end
        restart_channel(g);
      end else if (!flags[c] && host_flag[g]) begin
        host_echo[g] = 1'b0;
        host_ready[g] = 1'b1;
        epochs[g]++;
      end
      host_flag[g] = flags[c];
    end
    report = data[58:56];
    g = 8 * p + report;
    if (flags[report] && data[55:48] != 8'd0) begin
      fail($sformatf("port %0d: credit limit %0d reported for channel %0d while its flag is set", p, data[55:48],
                     report));
    end
    if (limit_fixed[g] && host_ready[g] && !flags[report] && data[55:48] != fixed_limit[g]) begin
      fail($sformatf("channel %0d: credit limit %0d reported, expected exactly %0d", g, data[55:48], fixed_limit[g]));
    end
    if (host_ready[g]) begin
      credit_limit[g] = data[55:48];
      if (signed8(data[47:40] - reported_sent[g]) > 0) begin
        reported_sent[g] = data[47:40];
      end
    end

    // Opening of the next burst
    tx_xoff_burst[p] = data[59];
    if (data[63]) begin
      tx_channel[p] = data[62:60];
      g = 8 * p + tx_channel[p];
      if (!host_ready[g]) begin
        fail($sformatf("port %0d: TX burst for channel %0d before its credit reset completed", p, g));
      end
      if (silent[g]) begin
        fail($sformatf("port %0d: TX burst for channel %0d, which is disabled and must drain without responses", p, g));
      end
      if (!cfg_enabled[g] && core_cycle - disabled_since[g] > 30) begin
        fail($sformatf("port %0d: TX burst for channel %0d, disabled %0d cycles ago", p, g,
                       core_cycle - disabled_since[g]));
      end
      skipped = signed8(data[39:32] - accounted[g]);
      if (skipped < 0) begin
        fail($sformatf("channel %0d: burst base %0d behind the %0d responses received", g, data[39:32], accounted[g]));
      end else if (skipped > 0) begin
        if (!tx_loss[p]) begin
          fail($sformatf("channel %0d: burst base %0d skips responses (%0d received)", g, data[39:32], accounted[g]));
        end
        lose_responses(g, skipped);
      end
    end else begin
      tx_channel[p] = -1;
      if (data[39:32] != 8'd0) begin
        fail($sformatf("port %0d: burst base %0d in a control word that opens nothing", p, data[39:32]));
      end
    end
  endfunction

  // Receive one TX word on each falling edge of the forwarded clock
  function automatic void tx_sample(int p, logic valid, logic [2:0] ctl, logic [63:0] data);
    if (valid !== 1'b1) begin
      if (core_rst_n === 1'b1 && cycles_out_of_reset > 8) begin
        fail($sformatf("port %0d: tx_valid is %b outside reset", p, valid));
      end
      tx_abort(p);
      return;
    end
    if ($isunknown({ctl, data})) begin
      fail($sformatf("port %0d: TX word unknown", p));
      return;
    end
    if (tx_corrupt_permille[p] > 0 && random_range(0, 999) < tx_corrupt_permille[p]) begin
      int bit_index;
      bit_index = random_range(0, 63);
      data[bit_index] = ~data[bit_index];
      tx_dirty[p] = 1'b1;
      tx_loss[p] = 1'b1;
    end
    if (tx_corrupt_xoff[p] && ctl == CTL_CONTROL && data[59]) begin
      data[40] ^= 1'b1;
      tx_dirty[p] = 1'b1;
      tx_loss[p] = 1'b1;
    end
    if (ctl == CTL_CONTROL) begin
      tx_control(p, data);
    end else if (ctl == CTL_DATA) begin
      tx_crc[p] = crc_word(tx_crc[p], ctl, data);
      if (tx_channel[p] == -1) begin
        fail($sformatf("port %0d: response word outside a TX burst", p));
      end
      tx_buffer[p].push_back(data);
      if (tx_buffer[p].size() > 16) begin
        fail($sformatf("port %0d: TX burst longer than eight responses", p));
        tx_buffer[p].delete();
      end
    end else begin
      fail($sformatf("port %0d: TX word with control bits %b", p, ctl));
    end
  endfunction

  always @(negedge txa_clk) tx_sample(0, txa_valid, txa_ctl, txa_data);
  always @(negedge txb_clk) tx_sample(1, txb_valid, txb_ctl, txb_data);

  // Check that TX outputs move only on a rising edge of their forwarded clock
  task automatic tx_edge_check(int p);
    real changed;
    changed = $realtime;
    #0.001;
    if (core_rst_n === 1'b1 && cycles_out_of_reset > 2 && tx_rise[p] != changed) begin
      fail($sformatf("port %0d: TX outputs changed away from a rising edge of the forwarded clock", p));
    end
  endtask

  always @(posedge txa_clk) tx_rise[0] = $realtime;
  always @(posedge txb_clk) tx_rise[1] = $realtime;
  always @(txa_data or txa_ctl or txa_valid) tx_edge_check(0);
  always @(txb_data or txb_ctl or txb_valid) tx_edge_check(1);

  // Engine accepts a command
  function automatic void engine_accept(int e);
    logic [127:0] key;
    logic [21:0] profile;
    int tag;
    int id;
    command_t command;
    key = eng_key[128 * e +: 128];
    profile = eng_profile[22 * e +: 22];
    tag = int'(eng_tag[10 * e +: 10]);
    id = int'(key[63:32]);
    if (id < 0 || id >= command_count || !sent_once[id]) begin
      fail($sformatf("engine %0d: command with key %h was never sent", e, key));
      return;
    end
    command = commands[id];
    if (command.key !== key || command.profile !== profile || int'(command.engine) != e) begin
      fail($sformatf("engine %0d: command %0d arrived as key %h profile %h, sent as key %h profile %h engine %0d", e,
                     id, key, profile, command.key, command.profile, command.engine));
    end
    if (doomed[id]) begin
      fail($sformatf("engine %0d: command %0d of a discarded burst was executed", e, id));
    end
    if (executions[id] > 0) begin
      fail($sformatf("engine %0d: command %0d executed twice", e, id));
    end
    if (!tag_in_ring(command.channel, tag)) begin
      fail($sformatf("engine %0d: command %0d of channel %0d carries tag %0d outside its ring", e, id,
                     command.channel, tag));
    end
    if (tag_owner[tag] >= 0) begin
      fail($sformatf("engine %0d: tag %0d issued to command %0d while command %0d holds it", e, tag, id,
                     tag_owner[tag]));
    end
    if (send_order[id] <= last_order[command.channel / 8][e]) begin
      fail($sformatf("engine %0d: command %0d of port %0d overtook an earlier command to the same engine", e, id,
                     command.channel / 8));
    end
    last_order[command.channel / 8][e] = send_order[id];
    if (engine_allow[e] > 0) begin
      engine_allow[e]--;
    end
    take_time[e] = $realtime;
    executions[id]++;
    command_tag[id] = 10'(tag);
    tag_owner[tag] = id;
    release_cycle[id] = hold_results || hold_channel[command.channel] ? NEVER
                                                                      : core_cycle + random_range(latency_min, latency_max);
    engine_queue[e].push_back(id);
  endfunction

  // Sample the core-side outputs on each rising edge
  function automatic void core_edge();
    int id;
    real latency;
    real slack;
    real stages;
    real now;
    now = $realtime;
    core_cycle++;
    if (core_rst_n !== 1'b1) begin
      cycles_out_of_reset = 0;
      if (eng_valid !== 8'h00 || res_ready !== 8'h00 || txa_valid !== 1'b0 || txb_valid !== 1'b0) begin
        fail($sformatf("outputs during core reset: eng_valid %b res_ready %b tx_valid %b%b", eng_valid, res_ready,
                       txa_valid, txb_valid));
      end
      previous_edge = now;
      return;
    end
    cycles_out_of_reset++;
    if (cycles_out_of_reset > 3 && $isunknown({eng_valid, res_ready, txa_valid, txb_valid})) begin
      fail($sformatf("unknown control output after reset: eng_valid %b res_ready %b", eng_valid, res_ready));
    end

    // Commands at the engine ports, which must hold until taken
    for (int e = 0; e < ENGINES; e++) begin
      if (held_valid[e] && (eng_valid[e] !== 1'b1
                            || {eng_key[128 * e +: 128], eng_profile[22 * e +: 22], eng_tag[10 * e +: 10]} !== held_command[e])) begin
        fail($sformatf("engine %0d: command withdrawn or changed before eng_ready", e));
      end
      held_valid[e] = eng_valid[e] === 1'b1 && !eng_ready[e];
      held_command[e] = {eng_key[128 * e +: 128], eng_profile[22 * e +: 22], eng_tag[10 * e +: 10]};
      if (eng_valid[e] === 1'b1) begin
        id = int'(eng_key[128 * e + 32 +: 32]);
        if (id != shown_id[e] && id >= 0 && id < command_count) begin
          shown_id[e] = id;
          if (measured[id]) begin
            latency = previous_edge - close_time[id];
            slack = (2.0 * rx_period[commands[id].channel / 8] + 9.0 * core_period - latency) * 1000.0;
            latency_samples++;
            if (slack < worst_slack_ps) begin
              worst_slack_ps = slack;
            end
            $display("[%0.3f ns] command %0d at engine %0d after %0.1f ps, slack %0.1f ps", now, id, e,
                     latency * 1000.0, slack);
            if (slack < 0.0) begin
              fail($sformatf("command %0d reached engine %0d %0.1f ps after its burst closed", id, e,
                             latency * 1000.0));
            end

            // Count the stages of the latency table: FIFO write one RX cycle after the capture, then the
            // first synchronizer edge and four more core edges, also for a burst's last command
            stages = (latency - rx_period[commands[id].channel / 8]) / core_period;
            if (stages < 4.001 || stages > 5.001) begin
              fail($sformatf("command %0d reached engine %0d %0.2f core cycles after the FIFO write of its closing word",
                             id, e, stages));
            end
          end
        end
        if (eng_ready[e]) begin
          engine_accept(e);
        end
      end
    end

    // Results taken by the block
    for (int e = 0; e < ENGINES; e++) begin
      if (res_busy[e] && res_ready[e] === 1'b1) begin
        res_busy[e] = 1'b0;
        if (res_id[e] < 0) begin
          stale_accepted++;
          stale_pending[e] = 1'b0;
        end else begin
          id = res_id[e];
          for (int i = 0; i < engine_queue[e].size(); i++) begin
            if (engine_queue[e][i] == id) begin
              engine_queue[e].delete(i);
              break;
            end
          end
          tag_owner[command_tag[id]] = -1;

          // Send a second result for the same tag now and then, which the block must drop
          if (chance(duplicate_percent)) begin
            stale_tag[e] = command_tag[id];
            stale_pending[e] = 1'b1;
          end
        end
      end
    end
    previous_edge = now;
  endfunction

  // Drive engine ready and results on each falling edge
  function automatic void core_drive();
    int pick;
    for (int e = 0; e < ENGINES; e++) begin
      eng_ready[e] = (!engine_hold[e] && !chance(stall_percent)) || engine_allow[e] > 0;
      if (!res_busy[e]) begin
        pick = -1;
        if (stale_pending[e]) begin
          res_busy[e] = 1'b1;
          res_id[e] = -1;
          res_tag[10 * e +: 10] = stale_tag[e];
          res_data[128 * e +: 128] = {random64(), random64()};
        end else if (core_rst_n === 1'b1) begin
          for (int i = 0; i < engine_queue[e].size(); i++) begin
            if (release_cycle[engine_queue[e][i]] <= core_cycle) begin
              pick = i;
              if (chance(50)) begin
                break;
              end
            end
          end
          if (pick >= 0) begin
            res_busy[e] = 1'b1;
            res_id[e] = engine_queue[e][pick];
            res_tag[10 * e +: 10] = command_tag[res_id[e]];
            res_data[128 * e +: 128] = result_of(commands[res_id[e]].key, commands[res_id[e]].profile);
          end
        end
      end
      res_valid[e] = res_busy[e];
    end
  endfunction

  always @(posedge core_clk) core_edge();
  always @(negedge core_clk) core_drive();

  // Ring master
  logic [7:0] ring_bytes [$];
  int ring_first_cycle = 0;
  int ring_cycle = 0;
  int ring_frame_count = 0;
  logic [47:0] ring_frame = '0;
  int ring_frame_cycle = 0;
  bit ring_busy = 1'b0;

  always @(posedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n !== 1'b1) begin
      if (ring_out_valid !== 1'b0) begin
        fail("ring_out_valid high during ring reset");
      end
      ring_bytes.delete();
    end else if (ring_out_valid === 1'b1) begin
      if (ring_bytes.size() == 0) begin
        ring_first_cycle = ring_cycle;
      end
      ring_bytes.push_back(ring_out_data);
      if (ring_bytes.size() == 6) begin
        ring_frame = {ring_bytes[5], ring_bytes[4], ring_bytes[3], ring_bytes[2], ring_bytes[1], ring_bytes[0]};
        ring_frame_cycle = ring_first_cycle;
        ring_frame_count++;
        ring_bytes.delete();
      end
    end else if (ring_bytes.size() != 0) begin
      fail($sformatf("ring frame of %0d bytes", ring_bytes.size()));
      ring_bytes.delete();
    end
  end

  // Send one frame and wait for it to come round
  task automatic ring_exchange(input logic [47:0] frame, output logic [47:0] returned, output bit arrived,
                               input bit at_once = 1'b0);
    int count;
    int sent_cycle;
    count = ring_frame_count;
    if (!at_once) begin
      @(negedge ring_clk);
    end
    for (int i = 0; i < 6; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = frame[8 * i +: 8];
      @(negedge ring_clk);
      if (i == 0) begin
        sent_cycle = ring_cycle;
      end
    end
    ring_in_valid = 1'b0;
    arrived = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 24 && !arrived; wait_cycles++) begin
      @(negedge ring_clk);
      if (ring_frame_count != count) begin
        arrived = 1'b1;
      end
    end
    returned = ring_frame;
    if (arrived && ring_frame_cycle - sent_cycle != RING_DELAY) begin
      fail($sformatf("ring frame came back after %0d cycles", ring_frame_cycle - sent_cycle));
    end
  endtask

  task automatic ring_access(input bit write, input logic [7:0] register, input logic [31:0] value,
                             output logic [31:0] data);
    logic [47:0] frame;
    logic [47:0] returned;
    bit arrived;
    frame = {value[31:24], value[23:16], value[15:8], value[7:0], register, write, 1'b0, NODE_ADDR};

    // Take the ring, one master process at a time
    while (ring_busy) begin
      @(negedge ring_clk);
    end
    ring_busy = 1'b1;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_exchange(frame, returned, arrived);
      if (!arrived) begin
        continue;
      end
      if (returned[7] != write || returned[5:0] != NODE_ADDR || returned[15:8] != register) begin
        fail($sformatf("ring frame %h came back as %h", frame, returned));
      end
      if (returned[6]) begin
        if (write && returned[47:16] != value) begin
          fail($sformatf("ring write frame %h came back as %h", frame, returned));
        end
        data = returned[47:16];
        ring_busy = 1'b0;
        return;
      end
    end
    fail($sformatf("ring access to register %h never completed", register));
    data = 32'd0;
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [31:0] value);
    logic [31:0] ignored;
    ring_access(1'b1, register, value, ignored);
    $display("[%0.3f ns] ring write %h = %h", $realtime, register, value);
  endtask

  task automatic ring_read(input logic [7:0] register, output logic [31:0] data);
    ring_access(1'b0, register, 32'd0, data);
  endtask

  // Frames for other nodes and finished frames pass unchanged
  task automatic ring_pass_check();
    logic [47:0] frame;
    logic [47:0] returned;
    bit arrived;
    for (int i = 0; i < 3; i++) begin
      frame = {32'(random64()), 8'(random64()), 1'(i), 1'b0, 6'h05 + 6'(i)};
      if (i == 2) begin
        frame[6] = 1'b1;
        frame[5:0] = NODE_ADDR;
      end
      ring_exchange(frame, returned, arrived);
      if (!arrived || returned != frame) begin
        fail($sformatf("ring frame %h for another node came back as %h", frame, returned));
      end
    end
  endtask

  // Reset controls
  task automatic core_reset(int cycles, bit during_transfer);
    bit found;
    found = 1'b0;
    if (during_transfer) begin
      for (int i = 0; i < 400 && !found; i++) begin
        @(negedge core_clk);
        #(0.05 * core_period);
        for (int e = 0; e < ENGINES; e++) begin
          if (res_busy[e] && res_ready[e] === 1'b1) begin
            found = 1'b1;
          end
        end
      end
      if (!found) begin
        $display("[%0.3f ns] no result transfer in progress, resetting anyway", $realtime);
      end
      #(0.1 * core_period);
    end else begin
      @(posedge core_clk);
      #(0.3 * core_period);
    end
    $display("[%0.3f ns] core reset for %0d cycles", $realtime, cycles);
    core_rst_n = 1'b0;
    cycles_out_of_reset = 0;

    // Engines drop their work, and the block forgets every tag and setting
    for (int e = 0; e < ENGINES; e++) begin
      engine_queue[e].delete();
      shown_id[e] = -1;
      res_busy[e] = 1'b0;
      stale_pending[e] = 1'b0;
      held_valid[e] = 1'b0;
      last_order[0][e] = 0;
      last_order[1][e] = 0;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_owner[t] = -1;
    end
    config_defaults();
    expected_discards = '{default: 0};
    expected_drops = '{default: 0};
    drops_known = '{default: 1'b0};
    for (int g = 0; g < CHANNELS; g++) begin
      for (int i = 0; i < pending[g].size(); i++) begin
        executions[pending[g][i]] = 0;
      end
      next_tag[g] = cfg_base[g];
    end
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic rx_reset(int p, int cycles, int fault_after);
    #(random_range(1, 9) * 0.1 * rx_period[p]);
    $display("[%0.3f ns] RX reset of port %0d for %0d cycles", $realtime, p, cycles);
    open_drop_window(p);
    drops_known[p] = 1'b0;
    if (p == 0) begin
      rxa_rst_n = 1'b0;
      repeat (cycles) @(negedge rxa_clk);
    end else begin
      rxb_rst_n = 1'b0;
      repeat (cycles) @(negedge rxb_clk);
    end

    // Release just before the host's next word, so that word is the first access
    if (fault_after != FAULT_NONE) begin
      rx_queue[p].delete();
      faults[p].push_front(fault_after);
    end
    if (p == 0) begin
      rxa_rst_n = 1'b1;
    end else begin
      rxb_rst_n = 1'b1;
    end
  endtask

  // Waits
  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  function automatic bit channels_ready(logic [15:0] mask);
    for (int g = 0; g < CHANNELS; g++) begin
      if (mask[g] && (!host_ready[g] || host_flag[g])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_ready(logic [15:0] mask, int limit);
    int waited;
    waited = 0;
    while (!channels_ready(mask) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (!channels_ready(mask)) begin
      fail($sformatf("channels %h not ready after %0d cycles", mask, limit));
    end else begin
      $display("[%0.3f ns] channels %h ready", $realtime, mask);
    end
  endtask

  task automatic wait_epoch(int g, int epoch, int limit);
    int waited;
    waited = 0;
    while (epochs[g] <= epoch && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (epochs[g] <= epoch) begin
      fail($sformatf("channel %0d: no credit reset within %0d cycles", g, limit));
    end
  endtask

  function automatic int waiting(int g);
    return pending[g].size() + resend[g].size();
  endfunction

  function automatic int waiting_total();
    int total;
    total = 0;
    for (int g = 0; g < CHANNELS; g++) begin
      total += waiting(g);
    end
    return total;
  endfunction

  task automatic wait_channel_idle(int g, int limit);
    int waited;
    waited = 0;
    while (waiting(g) > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waiting(g) > 0) begin
      fail($sformatf("channel %0d: %0d commands still waiting", g, waiting(g)));
    end
  endtask

  // Stop new traffic and wait until every command is answered
  task automatic drain(int limit);
    int waited;
    int quiet;
    int last_answered;
    traffic_on[0] = 1'b0;
    traffic_on[1] = 1'b0;
    waited = 0;
    quiet = 0;
    last_answered = answered_count + lost_count;
    while (waiting_total() > 0 && waited < limit) begin
      @(posedge core_clk);
      waited++;
      quiet = answered_count + lost_count == last_answered ? quiet + 1 : 0;
      last_answered = answered_count + lost_count;

      // Settle responses lost on the link from the final sent totals
      if (quiet == 300) begin
        for (int g = 0; g < CHANNELS; g++) begin
          int lost;
          lost = signed8(reported_sent[g] - accounted[g]);
          if (lost > 0 && tx_loss[g / 8] && host_ready[g]) begin
            $display("[%0.3f ns] channel %0d: %0d responses lost on the link", $realtime, g, lost);
            lose_responses(g, lost);
          end
        end
      end
    end
    if (waiting_total() > 0) begin
      fail($sformatf("%0d commands unanswered after draining for %0d cycles", waiting_total(), limit));
      for (int g = 0; g < CHANNELS; g++) begin
        if (waiting(g) > 0) begin
          logic [31:0] status;
          ring_read(REG_CHAN_STATUS + 8'(g), status);
          $display("[%0.3f ns] channel %0d: %0d commands unanswered, block reports state %0d with %0d tags in use",
                   $realtime, g, waiting(g), status[17:16], status[10:0]);
          $display("  host: %0d received, block reports %0d sent, %0d granted, next tag %0d", accounted[g],
                   reported_sent[g], grant_sent[g], next_tag[g]);
          for (int i = 0; i < pending[g].size() && i < 4; i++) begin
            $display("  command %0d: executed %0d times, tag %0d, engine %0d, result returned %0d", pending[g][i],
                     executions[pending[g][i]], command_tag[pending[g][i]], commands[pending[g][i]].engine,
                     tag_owner[command_tag[pending[g][i]]] != pending[g][i]);
          end
        end
      end
    end else begin
      $display("[%0.3f ns] drained after %0d cycles", $realtime, waited);
    end
  endtask

  // Counter checks over the ring (expected -1 means any value)
  task automatic check_counter(logic [7:0] register, string name, int expected, int at_least);
    logic [31:0] value;
    ring_read(register, value);
    $display("[%0.3f ns] %s = %0d", $realtime, name, value);
    if (expected >= 0 && value != 32'(expected)) begin
      fail($sformatf("%s is %0d, expected %0d", name, value, expected));
    end
    if (int'(value) < at_least) begin
      fail($sformatf("%s is %0d, expected at least %0d", name, value, at_least));
    end
  endtask

  // Check every counter against the host's own count. Drops after a lane flush are left out, because
  // the words that a flush loses depend on when its handshake ends.
  task automatic check_expected_counters();
    for (int p = 0; p < 2; p++) begin
      while (faults[p].size() > 0) begin
        @(posedge core_clk);
      end
    end
    check_counters(expected_discards[0], expected_discards[1], drops_known[0] ? expected_drops[0] : -1,
                   drops_known[1] ? expected_drops[1] : -1);
  endtask

  task automatic check_counters(int discards_a, int discards_b, int drops_a, int drops_b);
    check_counter(REG_DISCARDS_A, "DISCARDS_A", discards_a, 0);
    check_counter(REG_DISCARDS_A + 8'd1, "DISCARDS_B", discards_b, 0);
    check_counter(REG_DROPS_A, "DROPS_A", drops_a, 0);
    check_counter(REG_DROPS_A + 8'd1, "DROPS_B", drops_b, 0);
    check_counter(REG_STALE_RESULTS, "STALE_RESULTS", stale_accepted, 0);
  endtask

  // With nothing in flight, every ready channel's window is its free tags, at most 127
  task automatic check_idle_credit();
    int expected;
    gap_percent[0] = 0;
    gap_percent[1] = 0;
    wait_cycles(100);
    for (int g = 0; g < CHANNELS; g++) begin
      expected = cfg_size[g] > 127 ? 127 : cfg_size[g];
      if (cfg_enabled[g] && host_ready[g] && !host_flag[g] && waiting(g) == 0
          && signed8(credit_limit[g] - sent_total[g]) != expected) begin
        fail($sformatf("channel %0d: idle credit window %0d, expected %0d", g, signed8(credit_limit[g] - sent_total[g]),
                       expected));
      end
    end
  endtask

  // Progress report and stuck-channel watch
  int progress_limit = 6000;

  always @(posedge core_clk) begin
    if (core_cycle % 2000 == 0 && core_cycle > 0) begin
      $display("[%0.3f ns] cycle %0d: %0d commands, %0d answered, %0d lost on the link, %0d waiting", $realtime,
               core_cycle, command_count, answered_count, lost_count, waiting_total());
    end
    for (int g = 0; g < CHANNELS; g++) begin
      if (pending[g].size() == 0 || !cfg_enabled[g] || repeat_allowed[g]) begin
        last_progress[g] = core_cycle;
      end else if (core_cycle - last_progress[g] > progress_limit) begin
        fail($sformatf("channel %0d stopped: %0d commands waiting, no response for %0d cycles", g,
                       pending[g].size(), progress_limit));
        last_progress[g] = core_cycle;
      end
    end
  end

  // Clocks
  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  endtask

  task automatic run_rx_clock(int p);
    #(random_range(0, 99) * 0.01 * rx_period[p]);
    forever begin
      #(rx_period[p] / 2.0);
      if (p == 0) begin
        rxa_clk = ~rxa_clk;
      end else begin
        rxb_clk = ~rxb_clk;
      end
    end
  endtask

  task automatic run_ring_clock();
    #(random_range(0, 99) * 0.01 * ring_period);
    forever begin
      #(ring_period / 2.0);
      ring_clk = ~ring_clk;
    end
  endtask

  task automatic run_watchdog();
    while ($realtime < watchdog_us * 1000.0) begin
      #100;
    end
    fail($sformatf("watchdog: %s still running after %0.1f us", test_name, watchdog_us));
    $display("BENCH FAIL");
    $finish;
  endtask

  // Traffic settings
  task automatic traffic(int p, bit full, int max_commands, int keys, int gaps);
    traffic_on[p] = 1'b1;
    budget[p] = -1;
    full_bursts[p] = full;
    random_bursts[p] = !full;
    burst_max[p] = max_commands;
    key_mode[p] = keys;
    gap_percent[p] = gaps;
  endtask

  // Reset everything, release the domains one by one, and wait for every channel
  task automatic start_up(bit wait_for_channels = 1'b1);
    repeat (20) @(posedge core_clk);
    for (int step = 0; step < 4; step++) begin
      repeat (random_range(1, 6)) @(negedge core_clk);
      case ((step + seed) % 4)
        0: ring_rst_n = 1'b1;
        1: rxa_rst_n = 1'b1;
        2: rxb_rst_n = 1'b1;
        default: core_rst_n = 1'b1;
      endcase
    end
    $display("[%0.3f ns] resets released", $realtime);
    if (wait_for_channels) begin
      wait_ready(16'hFFFF, 2000);
    end
  endtask

  // Tests
  task automatic test_workload();
    int start_cycle;
    real start_time;
    int window;
    watchdog_us = 20.0;
    start_up();
    for (int p = 0; p < 2; p++) begin
      traffic(p, 1'b1, 8, 0, 0);
    end
    $display("[%0.3f ns] full-rate traffic on both ports", $realtime);
    wait_cycles(1500);
    window = 5000;
    start_cycle = core_cycle;
    start_time = $realtime;
    window_responses = 0;
    stall_cycles[0] = 0;
    stall_cycles[1] = 0;
    window_open = 1'b1;
    count_stalls = 1'b1;
    wait_cycles(window);
    window_open = 1'b0;
    count_stalls = 1'b0;
    $display("[%0.3f ns] window of %0d cycles: %0d responses, XOFF words %0d/%0d", $realtime, window, window_responses,
             xoff_words[0], xoff_words[1]);
    $display("FIGURE responses_per_kcycle %0d", window_responses * 1000 / (core_cycle - start_cycle));
    $display("FIGURE rx_stall_cycles %0d", stall_cycles[0] + stall_cycles[1]);
    $display("FIGURE window_start_ns %0d", int'(start_time));
    $display("FIGURE window_end_ns %0d", int'($realtime));
    drain(4000);
    check_counters(0, 0, 0, 0);
  endtask

  task automatic latency_burst(int p, int plan [8]);
    int first;
    bit seen [8] = '{default: 0};
    wait_cycles(random_range(10, 40));
    first = command_count;
    for (int i = 0; i < 8; i++) begin
      engine_plan[p].push_back(plan[i]);
    end
    for (int i = 0; i < 8; i++) begin
      measured[first + i] = !seen[plan[i]];
      seen[plan[i]] = 1'b1;
    end
    key_mode[p] = random_range(0, 2);
    budget[p] = 8;
    traffic_on[p] = 1'b1;
    wait_cycles(40);
    if (command_count != first + 8) begin
      fail($sformatf("port %0d: the latency burst was not sent", p));
    end
    drain(2000);
  endtask

  task automatic test_latency();
    int plan [8];
    watchdog_us = 40.0;
    latency_min = 1;
    latency_max = 3;
    start_up();

    // Idle with valid low, so a word left in a lane FIFO would wait for the next burst
    gap_percent[0] = 100;
    gap_percent[1] = 100;
    for (int p = 0; p < 2; p++) begin
      full_bursts[p] = 1'b1;
      random_bursts[p] = 1'b0;
      burst_max[p] = 8;
      for (int trial = 0; trial < 6; trial++) begin
        for (int i = 0; i < 8; i++) begin
          plan[i] = i;
        end
        for (int i = 7; i > 0 && trial > 0; i--) begin
          int j;
          int swap;
          j = random_range(0, i);
          swap = plan[i];
          plan[i] = plan[j];
          plan[j] = swap;
        end
        $display("[%0.3f ns] port %0d: burst to engines %p", $realtime, p, plan);
        latency_burst(p, plan);
      end
      for (int trial = 0; trial < 4; trial++) begin
        plan = '{0, 0, 1, 2, 3, 4, 5, 6};
        $display("[%0.3f ns] port %0d: burst to engines %p", $realtime, p, plan);
        latency_burst(p, plan);
      end
    end
    $display("[%0.3f ns] %0d commands measured", $realtime, latency_samples);
    if (latency_samples != 2 * (6 * 8 + 4 * 7)) begin
      fail($sformatf("%0d commands measured, expected %0d", latency_samples, 2 * (6 * 8 + 4 * 7)));
    end
    $display("FIGURE dispatch_latency_slack_ps %0d", int'(worst_slack_ps));
    check_counters(0, 0, 0, 0);
  endtask

  // One fault, then wait for the port's credit reset before the next
  task automatic fault_and_recover(int p, int fault);
    int epoch [8];
    for (int c = 0; c < 8; c++) begin
      epoch[c] = epochs[8 * p + c];
    end
    faults[p].push_back(fault);
    while (faults[p].size() > 0) begin
      @(posedge core_clk);
    end
    hold_bursts[p] = 1'b1;
    for (int c = 0; c < 8; c++) begin
      wait_epoch(8 * p + c, epoch[c], 4000);
    end
    hold_bursts[p] = 1'b0;
    wait_cycles(200);
  endtask

  task automatic test_errors();
    watchdog_us = 60.0;
    start_up();
    traffic(0, 1'b0, 8, 2, 5);
    traffic(1, 1'b0, 8, 2, 5);
    wait_cycles(800);

    // Each fault alone on port A, with port B busy, then illegal control bits twice more, with every
    // counter checked after each
    for (int step = 0; step < 9; step++) begin
      int fault;
      fault = step < 7 ? FAULT_CRC_CLOSE + step : FAULT_ILLEGAL_CTL;
      $display("[%0.3f ns] port A: fault %0d", $realtime, fault);
      fault_and_recover(0, fault);
      check_expected_counters();
    end

    // Faults while traffic goes on, then eight bad bursts in a row and full rate
    $display("[%0.3f ns] faults under traffic on both ports", $realtime);
    for (int i = 0; i < 6; i++) begin
      faults[i % 2].push_back(random_range(FAULT_CRC_CLOSE, FAULT_KEY_FIRST));
      wait_cycles(random_range(100, 900));
    end
    wait_ready(16'hFFFF, 4000);
    $display("[%0.3f ns] port B: eight bursts with bad CRC", $realtime);
    for (int c = 0; c < 8; c++) begin
      faults[1].push_back(FAULT_CRC_CLOSE);
    end
    wait_cycles(1500);
    wait_ready(16'hFFFF, 4000);
    check_expected_counters();
    traffic(0, 1'b1, 8, 0, 0);
    traffic(1, 1'b1, 8, 0, 0);
    $display("[%0.3f ns] full rate after the faults", $realtime);
    wait_cycles(2000);
    drain(6000);
    check_counter(REG_STALE_RESULTS, "STALE_RESULTS", 0, 0);

    // Restart port A while every channel's response total stands between 64 and 191
    traffic(0, 1'b1, 8, 0, 0);
    for (int waited = 0; waited < 8000 && !totals_between(0, 64, 191); waited++) begin
      @(posedge core_clk);
    end
    if (!totals_between(0, 64, 191)) begin
      fail("port A response totals did not reach 64 to 191");
    end
    $display("[%0.3f ns] port A: fault with large response totals", $realtime);
    fault_and_recover(0, FAULT_CRC_CLOSE);
    wait_cycles(1500);
    drain(4000);
    check_expected_counters();
  endtask

  function automatic bit totals_between(int p, int low, int high);
    for (int c = 0; c < 8; c++) begin
      if (int'(accounted[8 * p + c]) < low || int'(accounted[8 * p + c]) > high) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Queue commands behind one held engine, then let it take them one at a time, and time XOFF at the
  // TX pins against the queue. Engine 0 keeps one command in its output register and one in the
  // port's slot, so ten commands leave eight in the queue.
  task automatic xoff_timing(int p);
    int first;
    real raised;
    real cleared;
    int words;
    $display("[%0.3f ns] port %0d: XOFF against a queue behind engine 0", $realtime, p);
    engine_hold[0] = 1'b1;
    first = command_count;
    for (int i = 0; i < 10; i++) begin
      engine_plan[p].push_back(0);
    end
    full_bursts[p] = 1'b0;
    random_bursts[p] = 1'b0;
    burst_max[p] = 8;
    key_mode[p] = 0;
    budget[p] = 9;
    traffic_on[p] = 1'b1;
    words = xoff_words[p];
    wait_cycles(150);
    if (command_count != first + 9 || xoff_words[p] != words) begin
      fail($sformatf("port %0d: XOFF raised with seven commands queued", p));
    end

    // The tenth makes eight: XOFF at the pins 8 cycles at most after the parser writes it
    budget[p] = 1;
    wait_cycles(100);
    traffic_on[p] = 1'b0;
    // The queue write follows the FIFO write of the last key word by more than 4 and at most 5 core cycles
    raised = (xoff_rise_pins[p] - key_capture[p] - rx_period[p]) / core_period;
    $display("[%0.3f ns] port %0d: XOFF at the pins %0.2f core cycles after the FIFO write of the tenth command",
             $realtime, p, raised);
    if (command_count != first + 10 || !xoff_seen[p] || raised <= 4.0 || raised > 13.0) begin
      fail($sformatf("port %0d: XOFF at the pins %0.2f cycles after the FIFO write of the eighth queued command, expected 4 to 13",
                     p, raised));
    end

    // Four takes leave four queued and XOFF stands, the fifth leaves three and clears it
    for (int take = 1; take <= 10; take++) begin
      engine_allow[0] = 1;
      while (engine_allow[0] > 0) begin
        @(posedge core_clk);
      end
      wait_cycles(25);
      if (take < 5 && !xoff_seen[p]) begin
        fail($sformatf("port %0d: XOFF cleared with %0d commands queued", p, 8 - take));
      end
      // Bound the clear from the specification. The take at edge t moves the port's slot into the
      // output register, and at t + 1 the queue moves its oldest entry toward the freed slot, which
      // leaves three, below XOFF_OFF = 4. From that edge the framer has the 8 cycles that it has for
      // a raise (xoff register, at most one two-word response, then the control word at the pins),
      // so the clear leaves by t + 9. The host's reaction, the RX path and the queue depth of 32 only
      // bound when the host resumes, up to 24 cycles later.
      if (take == 5) begin
        cleared = (xoff_fall_pins[p] - take_time[0]) / core_period;
        $display("[%0.3f ns] port %0d: XOFF cleared at the pins %0.2f core cycles after the fifth take", $realtime, p,
                 cleared);
        if (xoff_seen[p] || cleared <= 0.0 || cleared > 9.001) begin
          fail($sformatf("port %0d: XOFF cleared %0.2f cycles after the take that left three queued, expected 1 + 8", p,
                         cleared));
        end
      end
    end
    engine_hold[0] = 1'b0;
    drain(2000);
  endtask

  // Find the discarded burst as the oldest one left unanswered at the credit resets. Every command
  // of a later burst that was sent before its channel's credit reset was dropped.
  function automatic void count_late_drops(int p);
    int discarded;
    int drops;
    discarded = NEVER;
    for (int i = 0; i < unanswered[p].size(); i++) begin
      if (command_burst[unanswered[p][i]] < discarded) begin
        discarded = command_burst[unanswered[p][i]];
      end
    end
    drops = 0;
    for (int i = 0; i < unanswered[p].size(); i++) begin
      if (command_burst[unanswered[p][i]] > discarded) begin
        drops++;
      end
    end
    $display("[%0.3f ns] port %0d: burst %0d found the queue full, %0d later commands dropped", $realtime, p,
             discarded, drops);
    if (unanswered[p].size() == 0) begin
      fail($sformatf("port %0d: no command was left unanswered, so no burst found the queue full", p));
    end
    expected_drops[p] += drops;
    unanswered[p].delete();
  endfunction

  task automatic test_stall();
    int epoch;
    watchdog_us = 60.0;
    start_up();
    for (int p = 0; p < 2; p++) begin
      xoff_timing(p);
    end
    for (int p = 0; p < 2; p++) begin
      traffic(p, 1'b1, 8, 0, 0);
      xoff_reaction[p] = 14;
    end
    wait_cycles(600);

    // Long stalls with XOFF obeyed
    $display("[%0.3f ns] engine 2 stalls", $realtime);
    engine_hold[2] = 1'b1;
    wait_cycles(1500);
    engine_hold[2] = 1'b0;
    wait_cycles(300);
    $display("[%0.3f ns] every engine stalls", $realtime);
    engine_hold = '{default: 1'b1};
    wait_cycles(600);
    engine_hold = '{default: 1'b0};
    $display("[%0.3f ns] random stalls", $realtime);
    stall_percent = 40;
    wait_cycles(1200);

    // Runs of eight commands to one engine, so commands wait in the queue while their slot frees at random
    $display("[%0.3f ns] runs of commands to one engine", $realtime);
    engine_run[0] = 8;
    engine_run[1] = 5;
    stall_percent = 50;
    wait_cycles(1500);
    engine_run[0] = 0;
    engine_run[1] = 0;
    stall_percent = 0;
    wait_cycles(400);
    $display("[%0.3f ns] XOFF words seen: %0d on A, %0d on B", $realtime, xoff_words[0], xoff_words[1]);
    if (xoff_words[0] == 0 || xoff_words[1] == 0) begin
      fail("XOFF never raised while the engines stalled");
    end
    check_counters(0, 0, 0, 0);

    // Lose port A's XOFF words while every engine stalls. Exactly one burst then finds the queue full
    // and is discarded, and RESYNC drops every later command until its channel's credit reset.
    $display("[%0.3f ns] every engine stalls and port A loses its XOFF words", $realtime);
    expected_discards[0]++;
    collect_unanswered[0] = 1'b1;
    epoch = epochs[0];
    tx_corrupt_xoff[0] = 1'b1;
    engine_hold = '{default: 1'b1};
    wait_cycles(800);
    tx_corrupt_xoff[0] = 1'b0;
    engine_hold = '{default: 1'b0};
    wait_epoch(0, epoch, 6000);
    wait_ready(16'hFFFF, 4000);
    collect_unanswered[0] = 1'b0;
    count_late_drops(0);
    wait_cycles(1000);
    drain(8000);
    check_expected_counters();
  endtask

  // Drive one word straight onto a lane
  function automatic void lane_put(int p, logic valid, logic [2:0] ctl, logic [63:0] data);
    if (p == 0) begin
      rxa_valid = valid;
      rxa_ctl = ctl;
      rxa_data = data;
    end else begin
      rxb_valid = valid;
      rxb_ctl = ctl;
      rxb_data = data;
    end
  endfunction

  function automatic logic [63:0] report_word(int p, int c, logic [7:0] sent);
    logic [63:0] data;
    data = {1'b0, 3'd0, 3'(c), sent, grant_sent[8 * p + c], 8'd0, 9'd0, 24'd0};
    data[23:0] = crc_word(CRC_INIT, CTL_CONTROL, data);
    return data;
  endfunction

  task automatic lane_edge(int p);
    if (p == 0) begin
      @(negedge rxa_clk);
    end else begin
      @(negedge rxb_clk);
    end
  endtask

  // Reset one lane and offer a report in each of the first three cycles after the pin rises. The
  // two before the end of the reset must be dropped and the third must be served. One command
  // with its result held keeps the port in RESYNC, so its channels stay READY and show the reports.
  task automatic rx_reset_edges(int p);
    int keeper;
    int early;
    int first;
    logic [63:0] early_word;
    logic [63:0] first_word;
    int epoch [8];
    keeper = 8 * p;
    early = 8 * p + 1;
    first = 8 * p + 2;
    $display("[%0.3f ns] port %0d: reports around the end of a lane reset", $realtime, p);

    // Leave one command of the keeper channel in flight
    hold_channel[keeper] = 1'b1;
    for (int c = 0; c < 8; c++) begin
      channel_on[8 * p + c] = 8 * p + c == keeper;
    end
    budget[p] = 1;
    traffic_on[p] = 1'b1;
    for (int waited = 0; waited < 400 && (pending[keeper].size() == 0 || executions[pending[keeper][0]] == 0);
         waited++) begin
      @(posedge core_clk);
    end
    traffic_on[p] = 1'b0;
    for (int c = 0; c < 8; c++) begin
      channel_on[8 * p + c] = 1'b1;
    end
    if (pending[keeper].size() != 1 || executions[pending[keeper][0]] == 0) begin
      fail($sformatf("port %0d: the command that keeps the port busy did not reach its engine", p));
    end
    wait_cycles(100);
    for (int g = early; g <= first; g++) begin
      if (signed8(credit_limit[g] - sent_total[g]) != 64 || waiting(g) != 0) begin
        fail($sformatf("channel %0d: credit window %0d before the lane reset, expected 64", g,
                       signed8(credit_limit[g] - sent_total[g])));
      end
    end
    early_word = report_word(p, 1, sent_total[early] + 8'd100);
    first_word = report_word(p, 2, sent_total[first] - 8'd20);

    // Hold the early channel's limit, take the lane over and reset it for ten cycles
    limit_fixed[early] = 1'b1;
    fixed_limit[early] = credit_limit[early];
    lane_edge(p);
    lane_manual[p] = 1'b1;
    lane_put(p, 1'b0, 3'b000, 64'd0);
    lane_edge(p);
    if (p == 0) begin
      rxa_rst_n = 1'b0;
    end else begin
      rxb_rst_n = 1'b0;
    end
    open_drop_window(p);
    drops_known[p] = 1'b0;
    repeat (10) lane_edge(p);

    // Release the pin half a cycle before the first edge
    if (p == 0) begin
      rxa_rst_n = 1'b1;
    end else begin
      rxb_rst_n = 1'b1;
    end
    lane_put(p, 1'b1, CTL_CONTROL, early_word);
    lane_edge(p);
    lane_put(p, 1'b1, CTL_CONTROL, early_word);
    lane_edge(p);
    lane_put(p, 1'b1, CTL_CONTROL, first_word);
    lane_edge(p);
    lane_put(p, 1'b0, 3'b000, 64'd0);

    // The third word alone moves the first channel's limit
    wait_cycles(40);
    limit_fixed[first] = 1'b1;
    fixed_limit[first] = sent_total[first] + 8'd44;
    wait_cycles(150);
    limit_fixed[early] = 1'b0;
    limit_fixed[first] = 1'b0;
    rx_crc[p] = CRC_INIT;
    lane_manual[p] = 1'b0;

    // Return the held result, which ends RESYNC and restarts the port
    for (int c = 0; c < 8; c++) begin
      epoch[c] = epochs[8 * p + c];
    end
    hold_channel[keeper] = 1'b0;
    release_cycle[pending[keeper][0]] = core_cycle + 5;
    for (int c = 0; c < 8; c++) begin
      wait_epoch(8 * p + c, epoch[c], 4000);
    end
  endtask

  task automatic test_rx_reset();
    watchdog_us = 60.0;
    start_up();
    for (int p = 0; p < 2; p++) begin
      traffic(p, 1'b1, 8, 2, 0);
      stream_in_reset[p] = 1'b1;
    end
    wait_cycles(800);

    // Each lane reset alone, in mid-burst, with the host streaming throughout
    for (int i = 0; i < 12; i++) begin
      int p;
      p = i % 2;
      rx_reset(p, i < 4 ? 1 : random_range(1, 12), FAULT_NONE);
      wait_cycles(200);
      wait_ready(16'hFFFF, 4000);
      wait_cycles(random_range(20, 400));
    end

    // After a flush, a burst opened by a bad control word must be dropped
    $display("[%0.3f ns] port A: lane reset, then a burst opened with a bad CRC", $realtime);
    hold_bursts[0] = 1'b1;
    wait_cycles(60);
    faults[0].push_back(FAULT_CRC_OPEN);
    rx_reset(0, 4, FAULT_TAIL);
    hold_bursts[0] = 1'b0;
    wait_cycles(200);
    wait_ready(16'hFFFF, 4000);
    wait_cycles(800);
    drain(6000);

    // A report at each edge around the end of a lane reset
    stream_in_reset = '{default: 1'b0};
    for (int p = 0; p < 2; p++) begin
      rx_reset_edges(p);
    end
    check_expected_counters();
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int epoch;
    watchdog_us = 60.0;
    start_up(1'b0);

    // Two core resets within one link round trip, just as the host starts to echo its flags
    while (!host_flag[0]) begin
      @(posedge core_clk);
    end
    $display("[%0.3f ns] flags seen, resetting twice", $realtime);
    core_reset(4, 1'b0);
    wait_cycles(12);
    core_reset(2, 1'b0);
    wait_ready(16'hFFFF, 3000);
    for (int p = 0; p < 2; p++) begin
      traffic(p, 1'b0, 8, 2, 2);
    end
    wait_cycles(300);

    // The same under traffic
    core_reset(1, 1'b0);
    wait_cycles(30);
    core_reset(3, 1'b0);
    wait_ready(16'hFFFF, 3000);
    wait_cycles(600);

    // Reset during a result transfer with the engines holding work, then a stale result and ring accesses
    latency_min = 30;
    latency_max = 120;
    wait_cycles(400);
    $display("[%0.3f ns] core reset during a result transfer", $realtime);
    fork
      begin
        core_reset(6, 1'b1);
      end
      begin
        wait (core_rst_n === 1'b0);
        #(core_period);
        stale_tag[3] = 10'(random_range(0, TAGS - 1));
        stale_pending[3] = 1'b1;
        channel_on[15] = 1'b0;
        ring_write(REG_CHAN_CFG + 8'd15, 32'd0);
      end
      begin
        wait (core_rst_n === 1'b0);
        wait (core_rst_n === 1'b1);
        #(0.6 * ring_period);
        ring_read(REG_CHAN_STATUS, value);
        $display("[%0.3f ns] status of channel 0 just after reset: %h", $realtime, value);
      end
    join
    cfg_enabled[15] = 1'b0;
    latency_min = 4;
    latency_max = 40;
    wait_ready(16'h7FFF, 3000);
    wait_cycles(300);
    ring_read(REG_CHAN_STATUS + 8'd15, value);
    if (value[17:16] != 2'd0) begin
      fail($sformatf("channel 15 state %0d after a disable written during core reset", value[17:16]));
    end
    epoch = epochs[15];
    ring_write(REG_CHAN_CFG + 8'd15, {1'b1, 4'd0, 11'd64, 6'd0, 10'd960});
    cfg_enabled[15] = 1'b1;
    next_tag[15] = 960;
    wait_epoch(15, epoch, 3000);
    channel_on[15] = 1'b1;
    wait_cycles(1500);
    drain(6000);
    check_expected_counters();
    check_counter(REG_STALE_RESULTS, "STALE_RESULTS", stale_accepted, 1);
  endtask

  task automatic reconfigure(int g, int base, int size);
    int epoch;
    epoch = epochs[g];
    ring_write(REG_CHAN_CFG + 8'(g), {1'b1, 4'd0, 11'(size), 6'd0, 10'(base)});
    cfg_base[g] = base;
    cfg_size[g] = size;
    cfg_enabled[g] = 1'b1;
    next_tag[g] = base;
    wait_epoch(g, epoch, 4000);
  endtask

  // Release every result that the engines hold
  function automatic void release_held();
    for (int e = 0; e < ENGINES; e++) begin
      foreach (engine_queue[e][i]) begin
        if (release_cycle[engine_queue[e][i]] == NEVER) begin
          release_cycle[engine_queue[e][i]] = core_cycle + random_range(1, 60);
        end
      end
    end
  endfunction

  // Disable every enabled channel while the engines hold its results, check each one drains without
  // a response once its results come back, and enable it again
  task automatic disable_under_load();
    logic [31:0] value;
    int epoch [CHANNELS];
    bit touched [CHANNELS];
    int holding [2];
    $display("[%0.3f ns] every channel disabled with its results held", $realtime);
    hold_results = 1'b1;
    wait_cycles(300);
    for (int g = 0; g < CHANNELS; g++) begin
      touched[g] = cfg_enabled[g];
      if (!touched[g]) begin
        continue;
      end
      channel_on[g] = 1'b0;
      repeat_allowed[g] = 1'b1;
      ring_write(REG_CHAN_CFG + 8'(g), 32'd0);
      cfg_enabled[g] = 1'b0;
      disabled_since[g] = core_cycle;
    end

    // Read back each state, and from then on allow the channel no response
    holding = '{default: 0};
    for (int g = 0; g < CHANNELS; g++) begin
      if (!touched[g]) begin
        continue;
      end
      ring_read(REG_CHAN_STATUS + 8'(g), value);
      if (value[17:16] != 2'd0) begin
        fail($sformatf("channel %0d: state %0d after its disable", g, value[17:16]));
      end
      if (value[10:0] != 11'd0) begin
        holding[g / 8]++;
      end
      silent[g] = 1'b1;
    end
    $display("[%0.3f ns] channels disabled with tags in flight: %0d on A, %0d on B", $realtime, holding[0], holding[1]);
    if (holding[0] < 4 || holding[1] < 4) begin
      fail("too few disabled channels hold tags, so the drain proves little");
    end
    hold_results = 1'b0;
    release_held();

    // Wait for each to drain, then enable them all with their old rings
    for (int g = 0; g < CHANNELS; g++) begin
      if (!touched[g]) begin
        continue;
      end
      value = 32'd1;
      for (int i = 0; i < 20 && (value[10:0] != 11'd0 || value[17:16] != 2'd0); i++) begin
        ring_read(REG_CHAN_STATUS + 8'(g), value);
      end
      if (value[10:0] != 11'd0 || value[17:16] != 2'd0) begin
        fail($sformatf("disabled channel %0d did not drain: status %h", g, value));
      end
    end
    for (int g = 0; g < CHANNELS; g++) begin
      if (!touched[g]) begin
        continue;
      end
      silent[g] = 1'b0;
      epoch[g] = epochs[g];
      ring_write(REG_CHAN_CFG + 8'(g), {1'b1, 4'd0, 11'(cfg_size[g]), 6'd0, 10'(cfg_base[g])});
      cfg_enabled[g] = 1'b1;
      next_tag[g] = cfg_base[g];
    end
    for (int g = 0; g < CHANNELS; g++) begin
      if (touched[g]) begin
        wait_epoch(g, epoch[g], 4000);
        channel_on[g] = 1'b1;
      end
    end
  endtask

  task automatic test_ring();
    logic [31:0] value;
    int epoch;
    bit first_after;
    watchdog_us = 60.0;
    start_up();
    for (int p = 0; p < 2; p++) begin
      traffic(p, 1'b0, 8, 2, 2);
    end
    wait_cycles(600);
    $display("[%0.3f ns] frames for other nodes", $realtime);
    ring_pass_check();

    // Shrink channel 3 to five tags at an odd base
    $display("[%0.3f ns] channel 3 to five tags", $realtime);
    channel_on[3] = 1'b0;
    wait_channel_idle(3, 4000);
    ring_write(REG_CHAN_CFG + 8'd3, 32'd0);
    cfg_enabled[3] = 1'b0;
    ring_read(REG_CHAN_STATUS + 8'd3, value);
    if (value[17:16] != 2'd0 || value[10:0] != 11'd0) begin
      fail($sformatf("channel 3 status %h after disable", value));
    end
    reconfigure(3, 193, 5);
    ring_read(REG_CHAN_CFG + 8'd3, value);
    if (value != {1'b1, 4'd0, 11'd5, 6'd0, 10'd193}) begin
      fail($sformatf("channel 3 configuration reads %h", value));
    end
    channel_on[3] = 1'b1;

    // Grow channel 6 over channel 7's tags
    $display("[%0.3f ns] channel 6 to 128 tags, channel 7 off", $realtime);
    channel_on[6] = 1'b0;
    channel_on[7] = 1'b0;
    wait_channel_idle(6, 4000);
    wait_channel_idle(7, 4000);
    ring_write(REG_CHAN_CFG + 8'd6, 32'd0);
    ring_write(REG_CHAN_CFG + 8'd7, 32'd0);
    cfg_enabled[6] = 1'b0;
    cfg_enabled[7] = 1'b0;
    reconfigure(6, 384, 128);
    channel_on[6] = 1'b1;

    // Disable and enable channel 13 twice while the host holds back its echo
    $display("[%0.3f ns] channel 13 toggled twice", $realtime);
    channel_on[13] = 1'b0;
    wait_channel_idle(13, 4000);
    ring_write(REG_CHAN_CFG + 8'd13, 32'd0);
    echo_hold[13] = 1'b1;
    epoch = epochs[13];
    ring_write(REG_CHAN_CFG + 8'd13, {1'b1, 4'd0, 11'd64, 6'd0, 10'd832});
    while (!host_flag[13]) begin
      @(posedge core_clk);
    end
    ring_write(REG_CHAN_CFG + 8'd13, 32'd0);
    ring_write(REG_CHAN_CFG + 8'd13, {1'b1, 4'd0, 11'd64, 6'd0, 10'd832});
    echo_hold[13] = 1'b0;
    next_tag[13] = 832;

    // Echo in QUIET, which must be ignored, so the flag must still rise
    echo_force[13] = 1'b1;
    wait_cycles(200);
    echo_force[13] = 1'b0;
    for (int waited = 0; waited < 1500 && !host_flag[13]; waited++) begin
      @(posedge core_clk);
    end
    if (!host_flag[13]) begin
      fail("channel 13: no credit-reset flag after the second enable");
    end
    wait_epoch(13, epochs[13], 4000);
    wait_ready(16'hFF7F, 4000);
    channel_on[13] = 1'b1;

    // Disable channel 2 with commands in flight, wait for its tags to drain, and enable it again
    latency_min = 20;
    latency_max = 80;
    wait_cycles(100);
    channel_on[2] = 1'b0;
    repeat_allowed[2] = 1'b1;
    ring_write(REG_CHAN_CFG + 8'd2, 32'd0);
    $display("[%0.3f ns] channel 2 disabled with %0d commands waiting", $realtime, waiting(2));
    latency_min = 4;
    latency_max = 40;
    value = 32'd1;
    for (int i = 0; i < 20 && value[10:0] != 11'd0; i++) begin
      ring_read(REG_CHAN_STATUS + 8'd2, value);
    end
    if (value[10:0] != 11'd0 || value[17:16] != 2'd0) begin
      fail($sformatf("disabled channel 2 did not drain: status %h", value));
    end
    reconfigure(2, 128, 64);
    channel_on[2] = 1'b1;

    // Ring reset in mid-frame, then an access in the first cycle after it ends
    $display("[%0.3f ns] ring reset during a frame", $realtime);
    fork
      begin
        logic [47:0] frame;
        frame = {32'd0, REG_CHAN_CFG + 8'd6, 1'b0, 1'b0, NODE_ADDR};
        for (int i = 0; i < 6; i++) begin
          @(negedge ring_clk);
          ring_in_valid = 1'b1;
          ring_in_data = frame[8 * i +: 8];
        end
        @(negedge ring_clk);
        ring_in_valid = 1'b0;
      end
      begin
        logic [47:0] returned;
        repeat (3) @(negedge ring_clk);
        #(0.3 * ring_period);
        ring_rst_n = 1'b0;
        repeat (4) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        // Offer the frame in the first cycle after the reset ends, two ring_clk edges after the pin
        repeat (2) @(negedge ring_clk);
        ring_exchange({32'd0, REG_CHAN_CFG + 8'd6, 1'b0, 1'b0, NODE_ADDR}, returned, first_after, 1'b1);
        ring_read(REG_CHAN_CFG + 8'd6, value);
      end
    join
    if (!first_after) begin
      fail("the first frame after the ring reset did not come round");
    end
    if (value != {1'b1, 4'd0, 11'd128, 6'd0, 10'd384}) begin
      fail($sformatf("channel 6 configuration reads %h after the ring reset", value));
    end
    ring_pass_check();
    wait_cycles(1000);
    disable_under_load();
    wait_cycles(1500);
    drain(6000);
    check_counters(0, 0, 0, 0);
    ring_read(REG_CHAN_STATUS + 8'd3, value);
    if (value[17:16] != 2'd3 || value[10:0] != 11'd0) begin
      fail($sformatf("channel 3 status %h at the end", value));
    end
  endtask

  task automatic test_tx_loss();
    watchdog_us = 40.0;
    start_up();
    for (int p = 0; p < 2; p++) begin
      traffic(p, 1'b0, 8, 2, 0);
      tx_corrupt_permille[p] = 4;
    end
    for (int g = 0; g < CHANNELS; g++) begin
      grant_window[g] = 16;
    end
    wait_cycles(7000);
    for (int p = 0; p < 2; p++) begin
      tx_corrupt_permille[p] = 0;
    end
    $display("[%0.3f ns] TX bursts dropped: %0d on A, %0d on B; responses lost %0d", $realtime,
             tx_dropped_bursts[0], tx_dropped_bursts[1], lost_count);
    drain(6000);
    if (tx_dropped_bursts[0] + tx_dropped_bursts[1] == 0 || lost_count == 0) begin
      fail("no TX burst was lost, so the test proved nothing");
    end
    check_counters(0, 0, 0, 0);
  endtask

  task automatic test_ppm();
    watchdog_us = 40.0;
    latency_min = 1;
    latency_max = 60;
    start_up();
    for (int p = 0; p < 2; p++) begin
      traffic(p, 1'b0, 8, 2, 8);
      xoff_reaction[p] = random_range(0, 14);
    end
    for (int g = 0; g < CHANNELS; g++) begin
      case (random_range(0, 4))
        0: grant_window[g] = 1;
        1: grant_window[g] = 2;
        2: grant_window[g] = 3;
        3: grant_window[g] = 9;
        default: grant_window[g] = 64;
      endcase
    end
    stall_percent = 5;
    wait_cycles(7000);
    stall_percent = 0;
    drain(6000);
    check_counters(0, 0, 0, 0);
  endtask

  // Sweep the gap between the results of consecutive commands of one channel
  task automatic test_retire();
    watchdog_us = 40.0;
    start_up();
    hold_results = 1'b1;
    for (int spacing = 0; spacing < 16; spacing++) begin
      for (int p = 0; p < 2; p++) begin
        engine_plan[p] = {1 + p, 3 + p, 5 + p};
        burst_max[p] = 3;
        random_bursts[p] = 1'b0;
        full_bursts[p] = 1'b0;
        key_mode[p] = 0;
        budget[p] = 3;
        traffic_on[p] = 1'b1;
        for (int g = 8 * p + 1; g < 8 * p + 8; g++) begin
          channel_on[g] = 1'b0;
        end
      end
      wait_cycles(40);
      for (int p = 0; p < 2; p++) begin
        if (pending[8 * p].size() != 3 || executions[pending[8 * p][0]] == 0 || executions[pending[8 * p][1]] == 0
            || executions[pending[8 * p][2]] == 0) begin
          fail($sformatf("port %0d: commands for the retire sweep did not reach their engines", p));
        end else begin
          for (int i = 0; i < 3; i++) begin
            release_cycle[pending[8 * p][i]] = core_cycle + 2 + p + i * spacing;
          end
        end
      end
      drain(400);
    end

    // Give channel 14 a ring of 128 tags over channel 15's, one more than a credit window shows
    $display("[%0.3f ns] channel 14 to 128 tags, channel 15 off", $realtime);
    channel_on[14] = 1'b0;
    channel_on[15] = 1'b0;
    ring_write(REG_CHAN_CFG + 8'd14, 32'd0);
    ring_write(REG_CHAN_CFG + 8'd15, 32'd0);
    cfg_enabled[14] = 1'b0;
    cfg_enabled[15] = 1'b0;
    reconfigure(14, 896, 128);
    wait_cycles(100);

    // Fill every ring to its last tag. No result returns meanwhile, so a limit within one window
    // must stay exactly where it stood, whatever the host sends.
    $display("[%0.3f ns] filling every ring", $realtime);
    for (int g = 0; g < CHANNELS; g++) begin
      channel_on[g] = cfg_enabled[g];
      limit_fixed[g] = cfg_enabled[g] && cfg_size[g] <= 127;
      fixed_limit[g] = accounted[g] + 8'(cfg_size[g]);
    end
    for (int p = 0; p < 2; p++) begin
      burst_max[p] = 8;
      random_bursts[p] = 1'b1;
      budget[p] = 8 * 64 + 8;
      traffic_on[p] = 1'b1;
    end
    wait_cycles(2500);
    for (int g = 0; g < CHANNELS; g++) begin
      if (!cfg_enabled[g]) begin
        continue;
      end
      if (pending[g].size() != cfg_size[g] || credit_limit[g] != sent_total[g]) begin
        fail($sformatf("channel %0d: %0d commands taken while its ring of %0d was filled, credit window %0d", g,
                       pending[g].size(), cfg_size[g], signed8(credit_limit[g] - sent_total[g])));
      end
      limit_fixed[g] = 1'b0;
      for (int i = 0; i < pending[g].size(); i++) begin
        release_cycle[pending[g][i]] = core_cycle + random_range(1, 60);
      end
    end
    drain(4000);
    hold_results = 1'b0;
    $display("[%0.3f ns] retire sweep done, now random traffic with duplicate results", $realtime);
    duplicate_percent = 5;
    for (int g = 0; g < CHANNELS; g++) begin
      channel_on[g] = cfg_enabled[g];
    end
    latency_min = 1;
    latency_max = 6;
    traffic(0, 1'b0, 8, 2, 0);
    traffic(1, 1'b0, 8, 2, 0);
    wait_cycles(3000);
    duplicate_percent = 0;
    drain(4000);
    $display("[%0.3f ns] %0d duplicate results sent", $realtime, stale_accepted);
    check_counters(0, 0, 0, 0);
  endtask

  // Run
  initial begin : main
    real nominal;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    ppm[0] = 0;
    ppm[1] = 0;
    void'($value$plusargs("ppm_a=%d", ppm[0]));
    void'($value$plusargs("ppm_b=%d", ppm[1]));
    random_state = random_state ^ (longint'(seed) * 64'h9E3779B97F4A7C15);
    nominal = 1.0 / 0.9375;
    for (int p = 0; p < 2; p++) begin
      rx_period[p] = nominal / (1.0 + ppm[p] * 1.0e-6);
    end
    $display("test %s seed %0d: core period %0.4f ns, RX periods %0.6f and %0.6f ns", test_name, seed, core_period,
             rx_period[0], rx_period[1]);

    // Host and engine defaults
    for (int i = 0; i < MAX_COMMANDS; i++) begin
      commands[i] = '0;
      doomed[i] = 0;
      sent_once[i] = 0;
      measured[i] = 0;
      executions[i] = 0;
      command_tag[i] = '0;
      command_burst[i] = 0;
      release_cycle[i] = 0;
      send_order[i] = 0;
      close_time[i] = 0.0;
    end
    crc_self_check();
    crc_vector_check();
    config_defaults();
    for (int g = 0; g < CHANNELS; g++) begin
      sent_total[g] = 8'd0;
      credit_limit[g] = 8'd0;
      accounted[g] = 8'd0;
      reported_sent[g] = 8'd0;
      grant_sent[g] = 8'd0;
      channel_on[g] = 1'b1;
      grant_window[g] = 64;
      next_tag[g] = cfg_base[g];
      host_ready[g] = 1'b0;
    end
    for (int p = 0; p < 2; p++) begin
      rx_crc[p] = CRC_INIT;
      tx_abort(p);
      budget[p] = 0;
      burst_max[p] = 8;
      xoff_reaction[p] = random_range(0, 10);
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_owner[t] = -1;
    end
    for (int e = 0; e < ENGINES; e++) begin
      shown_id[e] = -1;
      res_id[e] = -1;
    end

    // Assert every reset with an edge, so asynchronous resets act before the first clock
    #0.01;
    core_rst_n = 1'b0;
    rxa_rst_n = 1'b0;
    rxb_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    fork
      run_core_clock();
      run_rx_clock(0);
      run_rx_clock(1);
      run_ring_clock();
    join_none

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "errors": test_errors();
      "stall": test_stall();
      "rx_reset": test_rx_reset();
      "core_reset": test_core_reset();
      "ring": test_ring();
      "tx_loss": test_tx_loss();
      "ppm": test_ppm();
      "retire": test_retire();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_idle_credit();

    if (answered_count == 0) begin
      fail("no command was answered");
    end
    $display("[%0.3f ns] %0d commands, %0d answered, %0d lost on the link, %0d failures", $realtime, command_count,
             answered_count, lost_count, failures);
    $display("FIGURE cycles %0d", core_cycle);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin : watchdog
    #1;
    run_watchdog();
  end

endmodule
