// Tag allocator and channel states

module tag_allocator
  import terrapin_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst_n,

  // Commands and burst close from the parser
  input  logic cmd_valid,
  input  logic [2:0] cmd_chan,
  input  logic cmd_space,
  input  logic close_valid,
  input  logic close_commit,

  // Credit fields of a good control word
  input  logic report_valid,
  input  logic [2:0] report_chan,
  input  logic [7:0] report_sent,
  input  logic [7:0] report_grant,
  input  logic [CHANNELS-1:0] report_echo,

  // Retired tags
  input  logic retire_valid,
  input  logic [2:0] retire_chan,

  // CHAN_CFG write
  input  logic cfg_write_valid,
  input  logic [3:0] cfg_write_chan,
  input  logic [TAG_WIDTH-1:0] cfg_write_base,
  input  logic [TAG_WIDTH:0] cfg_write_size,
  input  logic cfg_write_enable,

  // Command queue
  output logic cmd_accept,
  output logic [TAG_WIDTH-1:0] cmd_tag,
  output logic burst_commit,
  output logic burst_discard,

  // Back end and configuration registers
  output logic issue_valid,
  output logic [TAG_WIDTH-1:0] issue_tag,
  output logic [CHANNELS-1:0][7:0] credit_limit,
  output logic [CHANNELS-1:0] credit_reset_flag,
  output logic [CHANNELS-1:0][7:0] grant_total,
  output logic [CHANNELS-1:0] chan_restart,
  output logic [CHANNELS-1:0] chan_head_init,
  output logic [CHANNELS-1:0][TAG_WIDTH-1:0] cfg_base,
  output logic [CHANNELS-1:0][TAG_WIDTH:0] cfg_size,
  output logic [CHANNELS-1:0][1:0] chan_state,
  output logic [CHANNELS-1:0][TAG_WIDTH:0] tags_in_use,
  output logic [CHANNELS-1:0] chan_draining,
  output logic discard_count_pulse,
  output logic drop_count_pulse
);

  localparam int QUIET_WIDTH = $clog2(QUIET_CYCLES);
  localparam int COUNT_WIDTH = $clog2(MAX_BURST_COMMANDS + 1);
  localparam int SIZE_WIDTH = TAG_WIDTH + 1;
  localparam logic [SIZE_WIDTH-1:0] DEFAULT_SIZE = SIZE_WIDTH'(TAGS / GLOBAL_CHANNELS);
  localparam logic [6:0] WINDOW_MAX = 7'd127;

  // Channel registers
  logic [CHANNELS-1:0][1:0] state_q;
  logic [CHANNELS-1:0][QUIET_WIDTH-1:0] quiet_count_q;
  logic [CHANNELS-1:0][TAG_WIDTH-1:0] base_q;
  logic [CHANNELS-1:0][SIZE_WIDTH-1:0] size_q;
  logic [CHANNELS-1:0][TAG_WIDTH-1:0] last_q;
  logic [CHANNELS-1:0][TAG_WIDTH-1:0] tail_q;
  logic [CHANNELS-1:0][SIZE_WIDTH-1:0] free_q;
  logic [CHANNELS-1:0] draining_q;
  logic [CHANNELS-1:0][7:0] credit_q;
  logic [CHANNELS-1:0][7:0] grant_q;
  logic [CHANNELS-1:0][7:0] sent_q;
  logic [CHANNELS-1:0] refill_q;
  logic [CHANNELS-1:0] restart_q;
  logic [CHANNELS-1:0] head_init_q;
  logic [CHANNELS-1:0] flag_q;

  // Port registers
  logic resync_q;
  logic doomed_q;
  logic [COUNT_WIDTH-1:0] open_count_q;
  logic [2:0] open_chan_q;
  logic [TAG_WIDTH-1:0] start_tail_q;
  logic issue_valid_q;
  logic [TAG_WIDTH-1:0] issue_tag_q;
  logic discard_pulse_q;
  logic drop_pulse_q;

  // Look up the command's channel
  logic [CHANNELS-1:0] chan_ready;
  logic [CHANNELS-1:0] chan_has_tag;
  logic [CHANNELS-1:0] chan_drained;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      chan_ready[c] = state_q[c] == CHAN_READY;
      chan_has_tag[c] = free_q[c] != '0;
      chan_drained[c] = free_q[c] == size_q[c];
    end
  end

  logic cmd_ready;
  logic cmd_has_tag;
  logic burst_full;
  logic cmd_eligible;
  logic doom_now;
  logic cmd_drop;
  logic no_tag_drop;
  logic close_refused;

  assign cmd_ready = chan_ready[cmd_chan];
  assign cmd_has_tag = chan_has_tag[cmd_chan];
  assign burst_full = open_count_q == COUNT_WIDTH'(MAX_BURST_COMMANDS);
  assign cmd_eligible = cmd_valid & ~doomed_q & ~resync_q & cmd_ready & cmd_has_tag;
  assign close_refused = close_valid & ~close_commit;

  // Decide the command: take a tag, drop it, or doom its burst
  assign doom_now = cmd_eligible & (burst_full | ~cmd_space);
  assign cmd_accept = cmd_eligible & ~burst_full & cmd_space & ~close_refused;
  assign cmd_tag = tail_q[cmd_chan];
  assign cmd_drop = cmd_valid & ~doomed_q & (resync_q | ~cmd_ready | ~cmd_has_tag);
  assign no_tag_drop = cmd_valid & ~doomed_q & ~resync_q & cmd_ready & ~cmd_has_tag;

  // Close the burst
  // The parser never gives a command and a close in the same cycle, so a doom is always registered
  // by the time its burst closes.
  assign burst_commit = close_valid & close_commit & ~doomed_q;
  assign burst_discard = close_valid & ~burst_commit;

  // Check the parser's spacing of commands and closes
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(cmd_valid && close_valid));
    end
  end

  // Track the open burst for a rewind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      doomed_q <= 1'b0;
      open_count_q <= '0;
      open_chan_q <= '0;
      start_tail_q <= '0;
    end else if (close_valid) begin
      doomed_q <= 1'b0;
      open_count_q <= '0;
    end else begin
      if (doom_now) begin
        doomed_q <= 1'b1;
      end
      if (cmd_accept) begin
        open_count_q <= open_count_q + 1'b1;
      end
      if (cmd_accept && open_count_q == '0) begin
        open_chan_q <= cmd_chan;
        start_tail_q <= cmd_tag;
      end
    end
  end

  // Leave RESYNC once the port holds no tag
  logic resync_end;

  assign resync_end = resync_q & (&chan_drained);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resync_q <= 1'b0;
    end else if (burst_discard || no_tag_drop) begin
      resync_q <= 1'b1;
    end else if (resync_end) begin
      resync_q <= 1'b0;
    end
  end

  // Decode the configuration write
  logic [TAG_WIDTH:0] cfg_end;
  logic cfg_legal;

  assign cfg_end = {1'b0, cfg_write_base} + cfg_write_size;
  assign cfg_legal = cfg_write_size != '0 && cfg_end <= SIZE_WIDTH'(TAGS);

  // Update each channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    logic cfg_hit;
    logic cfg_disable;
    logic cfg_load;
    logic issue;
    logic retire;
    logic rewind;
    logic report;
    logic quiet_done;
    logic echo_seen;
    logic enter_quiet;
    logic [COUNT_WIDTH:0] freed;
    logic [SIZE_WIDTH-1:0] free_after_frees;
    logic [SIZE_WIDTH-1:0] free_next;
    logic [1:0] state_next;

    assign cfg_hit = cfg_write_valid && cfg_write_chan == 4'(PORT * CHANNELS + c);
    assign cfg_disable = cfg_hit & ~cfg_write_enable;
    assign cfg_load = cfg_hit & cfg_write_enable & cfg_legal & (state_q[c] == CHAN_DISABLED) & chan_drained[c];
    assign issue = cmd_accept && cmd_chan == 3'(c);
    assign retire = retire_valid && retire_chan == 3'(c);
    assign rewind = burst_discard && open_chan_q == 3'(c);
    assign report = report_valid && report_chan == 3'(c);
    assign quiet_done = state_q[c] == CHAN_QUIET && quiet_count_q[c] == QUIET_WIDTH'(QUIET_CYCLES - 1);
    assign echo_seen = state_q[c] == CHAN_FLAG && report_valid && report_echo[c];
    assign enter_quiet = cfg_load | (resync_end & (state_q[c] != CHAN_DISABLED));

    // Count freed tags, then apply the issue
    assign freed = (rewind ? (COUNT_WIDTH + 1)'(open_count_q) : '0) + (COUNT_WIDTH + 1)'(retire);
    assign free_after_frees = free_q[c] + SIZE_WIDTH'(freed);
    assign free_next = free_after_frees - SIZE_WIDTH'(issue);

    // Select the next state
    always_comb begin
      state_next = state_q[c];
      if (quiet_done) begin
        state_next = CHAN_FLAG;
      end
      if (echo_seen) begin
        state_next = CHAN_READY;
      end
      if (enter_quiet) begin
        state_next = CHAN_QUIET;
      end
      if (cfg_disable) begin
        state_next = CHAN_DISABLED;
      end
    end

    // Hold the ring, state and counters
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state_q[c] <= CHAN_QUIET;
        quiet_count_q[c] <= '0;
        base_q[c] <= TAG_WIDTH'(PORT * CHANNELS + c) * TAG_WIDTH'(DEFAULT_SIZE);
        size_q[c] <= DEFAULT_SIZE;
        last_q[c] <= TAG_WIDTH'(PORT * CHANNELS + c) * TAG_WIDTH'(DEFAULT_SIZE) + TAG_WIDTH'(DEFAULT_SIZE - 1);
        tail_q[c] <= TAG_WIDTH'(PORT * CHANNELS + c) * TAG_WIDTH'(DEFAULT_SIZE);
        free_q[c] <= DEFAULT_SIZE;
        draining_q[c] <= 1'b0;
      end else begin
        state_q[c] <= state_next;
        draining_q[c] <= (state_next == CHAN_DISABLED) && !cfg_load && (free_after_frees != size_q[c]);

        if (enter_quiet || state_q[c] != CHAN_QUIET) begin
          quiet_count_q[c] <= '0;
        end else begin
          quiet_count_q[c] <= quiet_count_q[c] + 1'b1;
        end

        if (cfg_load) begin
          base_q[c] <= cfg_write_base;
          size_q[c] <= cfg_write_size;
          last_q[c] <= cfg_write_base + TAG_WIDTH'(cfg_write_size - 1'b1);
          tail_q[c] <= cfg_write_base;
          free_q[c] <= cfg_write_size;
        end else begin
          free_q[c] <= free_next;
          if (rewind && open_count_q != '0) begin
            tail_q[c] <= start_tail_q;
          end else if (issue) begin
            tail_q[c] <= (tail_q[c] == last_q[c]) ? base_q[c] : tail_q[c] + 1'b1;
          end
        end
      end
    end

    // Cap the credit window at 127, the most that a signed 8-bit difference can show
    // A report or an echo only stores the host's total, and the limit is refilled from the free
    // tags in the next cycle. The refill then reads the registered free count, which keeps the
    // command accept path, through this cycle's issue, out of the credit adder.
    logic [6:0] free_capped;
    logic [7:0] refill_grown;
    logic [6:0] refill_window;
    logic [6:0] window;
    logic [7:0] window_grown;
    logic [6:0] window_next;

    assign free_capped = (free_q[c] > SIZE_WIDTH'(WINDOW_MAX)) ? WINDOW_MAX : free_q[c][6:0];
    assign refill_grown = {1'b0, free_capped} + 8'(freed);
    assign refill_window = refill_grown[7] ? WINDOW_MAX : refill_grown[6:0];
    assign window = 7'(credit_q[c] - sent_q[c]);
    assign window_grown = {1'b0, window} + 8'(freed);
    assign window_next = window_grown[7] ? WINDOW_MAX : window_grown[6:0];

    // Keep the credit limit, grant and reported totals
    // Outside READY the limit equals the last reported sent total, so a host that has not yet
    // restarted its counts sees no credit. In FLAG that total is zero, as the host restarts on the flag.
    // The branches follow the registered state, a cycle behind it, which keeps the drain compare
    // and the RESYNC end out of the credit adder. The limit still drops to zero in the last QUIET
    // cycle, because the framer takes it a cycle before the flag.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_q[c] <= '0;
        grant_q[c] <= '0;
        sent_q[c] <= '0;
        refill_q[c] <= 1'b0;
      end else if (echo_seen) begin
        grant_q[c] <= '0;
        sent_q[c] <= '0;
        refill_q[c] <= 1'b1;
      end else if (state_q[c] == CHAN_READY && report) begin
        grant_q[c] <= report_grant;
        sent_q[c] <= report_sent;
        refill_q[c] <= 1'b1;
      end else if (state_q[c] == CHAN_READY && refill_q[c]) begin
        credit_q[c] <= sent_q[c] + {1'b0, refill_window};
        refill_q[c] <= 1'b0;
      end else if (state_q[c] == CHAN_READY) begin
        credit_q[c] <= sent_q[c] + {1'b0, window_next};
      end else if (state_q[c] == CHAN_FLAG || quiet_done) begin
        credit_q[c] <= '0;
        grant_q[c] <= '0;
        sent_q[c] <= '0;
        refill_q[c] <= 1'b0;
      end else if (report) begin
        credit_q[c] <= report_sent;
        grant_q[c] <= '0;
        sent_q[c] <= report_sent;
        refill_q[c] <= 1'b0;
      end else begin
        credit_q[c] <= sent_q[c];
        grant_q[c] <= '0;
        refill_q[c] <= 1'b0;
      end
    end

    // Pulse on READY and on a ring reload
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        restart_q[c] <= 1'b0;
        head_init_q[c] <= 1'b1;
      end else begin
        restart_q[c] <= state_next == CHAN_READY && state_q[c] != CHAN_READY;
        head_init_q[c] <= cfg_load;
      end
    end

    // Show the flag a cycle after the state. The framer registers its report fields a cycle ahead
    // and the back end clears its response total on the restart pulse, so the first control word
    // without the flag must wait for both, or it reports the old total of responses sent.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        flag_q[c] <= 1'b0;
      end else begin
        flag_q[c] <= state_q[c] == CHAN_FLAG;
      end
    end

    assign credit_limit[c] = credit_q[c];
    assign credit_reset_flag[c] = flag_q[c];
    assign grant_total[c] = grant_q[c];
    assign chan_restart[c] = restart_q[c];
    assign chan_head_init[c] = head_init_q[c];
    assign cfg_base[c] = base_q[c];
    assign cfg_size[c] = size_q[c];
    assign chan_state[c] = state_q[c];
    assign tags_in_use[c] = size_q[c] - free_q[c];
    assign chan_draining[c] = draining_q[c];
  end

  // Register the scoreboard issue and the counter pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_tag_q <= '0;
      discard_pulse_q <= 1'b0;
      drop_pulse_q <= 1'b0;
    end else begin
      issue_valid_q <= cmd_accept;
      issue_tag_q <= cmd_tag;
      discard_pulse_q <= burst_discard;
      drop_pulse_q <= cmd_drop;
    end
  end

  assign issue_valid = issue_valid_q;
  assign issue_tag = issue_tag_q;
  assign discard_count_pulse = discard_pulse_q;
  assign drop_count_pulse = drop_pulse_q;

endmodule
