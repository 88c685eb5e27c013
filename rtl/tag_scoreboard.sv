// Tag scoreboard

module tag_scoreboard
  import terrapin_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [PORTS-1:0]                    issue_valid,
  input  logic [PORTS-1:0][TAG_WIDTH-1:0]     issue_tag,
  input  logic [PORTS-1:0]                    free_valid,
  input  logic [PORTS-1:0][TAG_WIDTH-1:0]     free_tag,

  input  logic [BANKS-1:0]                    check_valid,
  input  logic [BANKS-1:0][ROW_WIDTH-1:0]     check_row,
  output logic [BANKS-1:0]                    check_issued,
  output logic [BANKS-1:0]                    done_valid,
  output logic [BANKS-1:0][ROW_WIDTH-1:0]     done_row,

  input  logic [PORTS-1:0][TAG_WIDTH-1:0]     refresh_tag,
  output logic [PORTS-1:0]                    refresh_done,

  output logic                                stale_result_pulse
);

  // State per tag: FREE 00, ISSUED 01, DONE 10
  logic [TAGS-1:0] issued;
  logic [TAGS-1:0] done;

  logic [TAGS-1:0] hit_issue;
  logic [TAGS-1:0] hit_free;
  logic [TAGS-1:0] hit_done;

  logic [PORTS-1:0]                issue_valid_q;
  logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag_q;
  logic [PORTS-1:0]                free_valid_q;
  logic [PORTS-1:0][TAG_WIDTH-1:0] free_tag_q;

  logic [BANKS-1:0] accept;
  logic [BANKS-1:0] stale;
  logic [BANKS-1:0] stale_q;
  logic [2:0]       stale_count;
  logic [7:0]       stale_backlog;
  logic [8:0]       stale_sum;

  // Register issue and free requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid_q <= '0;
      free_valid_q <= '0;
    end else begin
      issue_valid_q <= issue_valid;
      free_valid_q <= free_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_tag_q <= issue_tag;
    free_tag_q <= free_tag;
  end

  // Check bank writes against the issued state
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      check_issued[b] = issued[{check_row[b], 2'(b)}];
      accept[b] = check_valid[b] && check_issued[b];
      stale[b] = check_valid[b] && !check_issued[b];
    end
  end

  // Read the done state of each port's new head
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      refresh_done[p] = done[refresh_tag[p]];
    end
  end

  // Decode the writes of this cycle
  always_comb begin
    hit_issue = '0;
    hit_free = '0;
    hit_done = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (issue_valid_q[p]) begin
        hit_issue = hit_issue | (TAGS'(1) << issue_tag_q[p]);
      end
      if (free_valid_q[p]) begin
        hit_free = hit_free | (TAGS'(1) << free_tag_q[p]);
      end
    end
    for (int b = 0; b < BANKS; b++) begin
      if (accept[b]) begin
        hit_done = hit_done | (TAGS'(1) << {check_row[b], 2'(b)});
      end
    end
  end

  // Update every entry: issue, then free, then done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued <= '0;
      done <= '0;
    end else begin
      issued <= hit_issue | (issued & ~hit_free & ~hit_done);
      done <= ~hit_issue & ~hit_free & (done | hit_done);
    end
  end

  // Announce accepted writes to the retire arbiters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_valid <= '0;
    end else begin
      done_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    done_row <= check_row;
  end

  // Serialize stale drops into single pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_q <= '0;
    end else begin
      stale_q <= stale;
    end
  end

  always_comb begin
    stale_count = '0;
    for (int b = 0; b < BANKS; b++) begin
      stale_count = stale_count + 3'(stale_q[b]);
    end
    stale_sum = 9'(stale_backlog) + 9'(stale_count) - 9'(stale_result_pulse);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_backlog <= '0;
    end else if (stale_sum[8]) begin
      stale_backlog <= '1;
    end else begin
      stale_backlog <= stale_sum[7:0];
    end
  end

  assign stale_result_pulse = stale_backlog != '0;

endmodule
