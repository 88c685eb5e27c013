// Command queue

module command_queue
  import terrapin_pkg::*;
#(
  parameter int DEPTH = CQ_DEPTH
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Command from the parser, with its tag
  input  logic cmd_valid,
  input  logic [2:0] cmd_engine,
  input  logic [PROFILE_WIDTH-1:0] cmd_profile,
  input  logic [KEY_WIDTH-1:0] cmd_key,
  input  logic cmd_accept,
  input  logic [TAG_WIDTH-1:0] cmd_tag,
  input  logic burst_commit,
  input  logic burst_discard,

  // Engine slots of this port
  input  logic [ENGINES-1:0] slot_busy,
  output logic slot_load_valid,
  output logic [2:0] slot_load_engine,
  output logic [KEY_WIDTH-1:0] slot_load_key,
  output logic [PROFILE_WIDTH-1:0] slot_load_profile,
  output logic [TAG_WIDTH-1:0] slot_load_tag,
  output logic slot_load_committed,

  output logic cmd_space,
  output logic xoff
);

  localparam int PAYLOAD_WIDTH = 3 + TAG_WIDTH + PROFILE_WIDTH + KEY_WIDTH;

  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] committed_q;
  logic [DEPTH-1:0][PAYLOAD_WIDTH-1:0] payload_q;
  logic xoff_q;

  // Find entries whose slot is free
  logic [DEPTH-1:0][2:0] entry_engine;
  logic [DEPTH-1:0] eligible;
  logic [ENGINES-1:0] queued_for;

  always_comb begin
    queued_for = '0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_engine[i] = payload_q[i][PAYLOAD_WIDTH-1 -: 3];
      eligible[i] = valid_q[i] & ~slot_busy[entry_engine[i]];
      if (valid_q[i]) begin
        queued_for[entry_engine[i]] = 1'b1;
      end
    end
  end

  // Pick the oldest eligible entry
  logic [DEPTH-1:0] select;
  logic [DEPTH-1:0] at_or_above;
  logic any_eligible;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      select[i] = eligible[i] & ~seen;
      seen = seen | eligible[i];
      at_or_above[i] = seen;
    end
    any_eligible = seen;
  end

  // Send a new command straight to a free slot when nothing older waits for that engine
  logic bypass;
  logic bypass_claim;
  logic remove;
  logic append;

  assign bypass = ~slot_busy[cmd_engine] & ~queued_for[cmd_engine];
  assign bypass_claim = cmd_valid & bypass;
  assign remove = any_eligible & ~bypass_claim;
  assign append = cmd_accept & ~bypass_claim;
  assign cmd_space = bypass | ~valid_q[DEPTH-1] | any_eligible;

  // Drive the slot load
  logic [PAYLOAD_WIDTH-1:0] selected_payload;
  logic selected_committed;
  logic [PAYLOAD_WIDTH-1:0] new_payload;

  always_comb begin
    selected_payload = '0;
    selected_committed = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      selected_payload = selected_payload | (select[i] ? payload_q[i] : '0);
      selected_committed = selected_committed | (select[i] & committed_q[i]);
    end
  end

  assign new_payload = {cmd_engine, cmd_tag, cmd_profile, cmd_key};

  always_comb begin
    if (bypass_claim) begin
      slot_load_valid = cmd_accept;
      slot_load_committed = burst_commit;
      {slot_load_engine, slot_load_tag, slot_load_profile, slot_load_key} = new_payload;
    end else begin
      slot_load_valid = any_eligible & (selected_committed | ~burst_discard);
      slot_load_committed = selected_committed | burst_commit;
      {slot_load_engine, slot_load_tag, slot_load_profile, slot_load_key} = selected_payload;
    end
  end

  // Collapse over the removed entry, then drop or commit the open burst
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] shifted_committed;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] kept_committed;
  logic [DEPTH-1:0] write_new;
  logic [DEPTH-1:0] entry_enable;
  logic [DEPTH-1:0][PAYLOAD_WIDTH-1:0] entry_next;

  logic [DEPTH:0] valid_up;
  logic [DEPTH:0] committed_up;
  logic [DEPTH:0][PAYLOAD_WIDTH-1:0] payload_up;

  assign valid_up = {1'b0, valid_q};
  assign committed_up = {1'b0, committed_q};
  assign payload_up = {PAYLOAD_WIDTH'(0), payload_q};

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      shift[i] = remove & at_or_above[i];
      shifted_valid[i] = shift[i] ? valid_up[i+1] : valid_q[i];
      shifted_committed[i] = shift[i] ? committed_up[i+1] : committed_q[i];
    end

    kept_valid = burst_discard ? (shifted_valid & shifted_committed) : shifted_valid;
    kept_committed = burst_commit ? kept_valid : (shifted_committed & kept_valid);

    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        write_new[i] = append & ~kept_valid[i];
      end else begin
        write_new[i] = append & ~kept_valid[i] & kept_valid[i-1];
      end
      entry_enable[i] = shift[i] | write_new[i];
      entry_next[i] = write_new[i] ? new_payload : payload_up[i+1];
    end
  end

  // Hold the entry flags and XOFF
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      committed_q <= '0;
      xoff_q <= 1'b0;
    end else begin
      valid_q <= kept_valid | write_new;
      committed_q <= kept_committed | (write_new & {DEPTH{burst_commit}});
      xoff_q <= valid_q[XOFF_ON-1] | (xoff_q & valid_q[XOFF_OFF-1]);
    end
  end

  assign xoff = xoff_q;

  // Gate the clock of each entry's payload
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [PAYLOAD_WIDTH-1:0] stored_q;

    always_ff @(posedge entry_clk) begin
      stored_q <= entry_next[i];
    end

    assign payload_q[i] = stored_q;
  end

endmodule
