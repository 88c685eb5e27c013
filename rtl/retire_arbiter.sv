// Retire arbiter

module retire_arbiter
  import terrapin_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                slot_free,
  input  logic [CHANNELS-1:0][7:0]            grant_total,
  input  logic [CHANNELS-1:0]                 chan_restart,
  input  logic [CHANNELS-1:0]                 chan_head_init,
  input  logic [CHANNELS-1:0]                 chan_disabled,
  input  logic [CHANNELS-1:0]                 chan_draining,
  input  logic [CHANNELS-1:0][TAG_WIDTH-1:0]  cfg_base,
  input  logic [CHANNELS-1:0][TAG_WIDTH:0]    cfg_size,

  input  logic [BANKS-1:0]                    done_valid,
  input  logic [BANKS-1:0][ROW_WIDTH-1:0]     done_row,
  output logic [TAG_WIDTH-1:0]                refresh_tag,
  input  logic                                refresh_done,

  output logic                                retire_valid,
  output logic [TAG_WIDTH-1:0]                retire_tag,
  output logic [2:0]                          retire_chan,
  output logic                                read_valid
);

  localparam int BURST_WIDTH = $clog2(MAX_TX_BURST + 1);

  // Channel state
  logic [CHANNELS-1:0][TAG_WIDTH-1:0]  head;
  logic [CHANNELS-1:0][TAG_WIDTH-1:0]  head_next;
  logic [CHANNELS-1:0][TAG_WIDTH-1:0]  ring_last;
  logic [CHANNELS-1:0]                 head_ready;
  logic [CHANNELS-1:0][7:0]            resp_sent;
  logic [CHANNELS-1:0]                 credit_ok;
  logic [CHANNELS-1:0]                 match;
  logic [CHANNELS-1:0]                 disabled;

  // Grant state
  logic                    hold_valid;
  logic [CHANNELS-1:0]     hold_select;
  logic [BURST_WIDTH-1:0]  hold_count;
  logic [CHANNELS-1:0]     rotate_mask;
  logic                    refresh_valid;
  logic [CHANNELS-1:0]     refresh_select;

  logic [CHANNELS-1:0]     eligible;
  logic                    may_grant;
  logic                    hold_go;
  logic [CHANNELS-1:0]     rotate_source;
  logic [CHANNELS-1:0]     rotate_select;
  logic [CHANNELS-1:0]     grant;
  logic                    grant_any;
  logic [2:0]              grant_chan;
  logic [TAG_WIDTH-1:0]    grant_head;
  logic [TAG_WIDTH-1:0]    grant_head_next;
  logic [CHANNELS-1:0]     above_grant;

  // Step each head within its ring, a cycle ahead
  // head_next lags a head change by one cycle, and ring_last a configuration change. That is safe
  // because a channel is never granted in the cycle after its grant or its head_init, since both
  // clear head_ready, and the configuration stands still while the channel is enabled.
  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      ring_last[c] <= cfg_base[c] + TAG_WIDTH'(cfg_size[c] - 1'b1);
      head_next[c] <= (head[c] == ring_last[c]) ? cfg_base[c] : head[c] + 1'b1;
    end
  end

  // Match each head against the last cycle's bank writes
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      match[c] = done_valid[head[c][1:0]] && (done_row[head[c][1:0]] == head[c][TAG_WIDTH-1:2]);
    end
  end

  // Take the disabled flags a cycle late, which keeps the state decode out of the grant loop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disabled <= '0;
    end else begin
      disabled <= chan_disabled;
    end
  end

  // Pick the held channel, else the next ready one after the last grant
  // A disabled channel retires its heads without credit and sends no response, and only while it
  // still holds tags: its head may point into a ring that another channel now owns. A head_init
  // needs no mask here, because it only comes to a drained channel, whose head is never ready.
  // No grant follows a grant directly. The banks rely on it to serve a held read in the next cycle.
  always_comb begin
    eligible = head_ready & ((credit_ok & ~disabled) | chan_draining);
    may_grant = slot_free && !retire_valid;
    hold_go = hold_valid && (|(eligible & hold_select)) && (hold_count != BURST_WIDTH'(MAX_TX_BURST));
    rotate_source = (|(eligible & rotate_mask)) ? (eligible & rotate_mask) : eligible;
    rotate_select = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (rotate_source[c]) begin
        rotate_select = CHANNELS'(1) << c;
      end
    end
    grant = !may_grant ? '0 : hold_go ? hold_select : rotate_select;
    grant_any = |grant;
  end

  // Encode and select by the one-hot grant
  always_comb begin
    grant_chan = '0;
    grant_head = '0;
    grant_head_next = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      grant_chan = grant_chan | (3'(c) & {3{grant[c]}});
      grant_head = grant_head | (head[c] & {TAG_WIDTH{grant[c]}});
      grant_head_next = grant_head_next | (head_next[c] & {TAG_WIDTH{grant[c]}});
    end
    above_grant = '0;
    for (int c = 1; c < CHANNELS; c++) begin
      above_grant[c] = above_grant[c-1] | grant[c-1];
    end
  end

  // Advance the granted head and free its tag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int c = 0; c < CHANNELS; c++) begin
        head[c] <= TAG_WIDTH'((PORT * CHANNELS + c) * 64);
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (chan_head_init[c]) begin
          head[c] <= cfg_base[c];
        end else if (grant[c]) begin
          head[c] <= head_next[c];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
      read_valid <= 1'b0;
      refresh_valid <= 1'b0;
    end else begin
      retire_valid <= grant_any;
      read_valid <= |(grant & ~disabled);
      refresh_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      retire_tag <= grant_head;
      retire_chan <= grant_chan;
      refresh_tag <= grant_head_next;
      refresh_select <= grant;
    end
  end

  // Hold a channel for up to one TX burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_select <= '0;
      hold_count <= '0;
      rotate_mask <= '1;
    end else if (may_grant) begin
      hold_valid <= grant_any;
      if (grant_any) begin
        hold_select <= grant;
        hold_count <= hold_go ? hold_count + 1'b1 : BURST_WIDTH'(1);
        rotate_mask <= above_grant;
      end
    end
  end

  // Keep head ready: cleared on a grant, loaded in the next cycle, then set by matches
  // The load needs no match term. The scoreboard marks a tag done one cycle before the match
  // reaches this arbiter, so its read already holds every write matched in the same cycle, and a
  // write accepted during the load is matched, and sets the bit, in the cycle after.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ready <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (chan_head_init[c] || grant[c]) begin
          head_ready[c] <= 1'b0;
        end else if (refresh_valid && refresh_select[c]) begin
          head_ready[c] <= refresh_done;
        end else if (match[c]) begin
          head_ready[c] <= 1'b1;
        end
      end
    end
  end

  // Spend a response credit per grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_sent <= '0;
      credit_ok <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        logic [7:0] left;
        logic [7:0] left_after;
        left = grant_total[c] - resp_sent[c];
        left_after = left - 1'b1;
        if (chan_restart[c] || chan_head_init[c]) begin
          resp_sent[c] <= '0;
          credit_ok[c] <= 1'b0;
        end else if (grant[c] && !disabled[c]) begin
          resp_sent[c] <= resp_sent[c] + 1'b1;
          credit_ok[c] <= !left_after[7] && left_after != '0;
        end else begin
          credit_ok[c] <= !left[7] && left != '0;
        end
      end
    end
  end

endmodule
