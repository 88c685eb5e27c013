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
  logic [CHANNELS-1:0]                 head_ready;
  logic [CHANNELS-1:0][7:0]            resp_sent;
  logic [CHANNELS-1:0]                 credit_ok;
  logic [CHANNELS-1:0]                 match;

  // Grant state
  logic                    hold_valid;
  logic [2:0]              hold_chan;
  logic [BURST_WIDTH-1:0]  hold_count;
  logic [2:0]              last_chan;
  logic                    refresh_valid;
  logic [2:0]              refresh_chan;

  logic [CHANNELS-1:0]     eligible;
  logic                    may_grant;
  logic                    hold_go;
  logic                    rotate_found;
  logic [2:0]              rotate_chan;
  logic                    grant_any;
  logic [2:0]              grant_chan;
  logic [CHANNELS-1:0]     grant;

  // Step each head within its ring
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [TAG_WIDTH-1:0] last;
      last = cfg_base[c] + TAG_WIDTH'(cfg_size[c] - 1'b1);
      head_next[c] = (head[c] == last) ? cfg_base[c] : head[c] + 1'b1;
    end
  end

  // Match each head against the last cycle's bank writes
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      match[c] = done_valid[head[c][1:0]] && (done_row[head[c][1:0]] == head[c][TAG_WIDTH-1:2]);
    end
  end

  // Pick the held channel, else the next ready one in turn
  // A disabled channel retires its heads without credit and sends no response.
  always_comb begin
    eligible = head_ready & (credit_ok | chan_disabled) & ~chan_head_init;
    may_grant = slot_free && !retire_valid;
    hold_go = hold_valid && eligible[hold_chan] && (hold_count != BURST_WIDTH'(MAX_TX_BURST));
    rotate_found = 1'b0;
    rotate_chan = '0;
    for (int step = 1; step <= CHANNELS; step++) begin
      logic [2:0] candidate;
      candidate = last_chan + 3'(step);
      if (!rotate_found && eligible[candidate]) begin
        rotate_found = 1'b1;
        rotate_chan = candidate;
      end
    end
    grant_any = may_grant && (hold_go || rotate_found);
    grant_chan = hold_go ? hold_chan : rotate_chan;
    grant = grant_any ? (CHANNELS'(1) << grant_chan) : '0;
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
      read_valid <= grant_any && !chan_disabled[grant_chan];
      refresh_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    if (grant_any) begin
      retire_tag <= head[grant_chan];
      retire_chan <= grant_chan;
      refresh_tag <= head_next[grant_chan];
      refresh_chan <= grant_chan;
    end
  end

  // Hold a channel for up to one TX burst
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      hold_chan <= '0;
      hold_count <= '0;
      last_chan <= 3'(CHANNELS - 1);
    end else if (may_grant) begin
      hold_valid <= grant_any;
      if (grant_any) begin
        hold_chan <= grant_chan;
        hold_count <= hold_go ? hold_count + 1'b1 : BURST_WIDTH'(1);
        last_chan <= grant_chan;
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
        end else if (refresh_valid && refresh_chan == 3'(c)) begin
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
        end else if (grant[c] && !chan_disabled[c]) begin
          resp_sent[c] <= resp_sent[c] + 1'b1;
          credit_ok[c] <= !left_after[7] && left_after != '0;
        end else begin
          credit_ok[c] <= !left[7] && left != '0;
        end
      end
    end
  end

endmodule
