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

  localparam int INDEX_WIDTH = $clog2(DEPTH);
  localparam int PAYLOAD_WIDTH = TAG_WIDTH + PROFILE_WIDTH + KEY_WIDTH;

  // Entries in age order, oldest at 0, each pointing at its payload
  logic [DEPTH-1:0] valid_q;
  logic [DEPTH-1:0] committed_q;
  logic [DEPTH-1:0][2:0] engine_q;
  logic [DEPTH-1:0][INDEX_WIDTH-1:0] index_q;

  // Payload array, written once and never moved
  logic [DEPTH-1:0] used_q;
  logic [DEPTH-1:0] used_committed_q;
  logic [DEPTH-1:0][PAYLOAD_WIDTH-1:0] payload_q;

  // Move register between the queue and the slot
  logic move_valid_q;
  logic move_committed_q;
  logic [2:0] move_engine_q;
  logic [INDEX_WIDTH-1:0] move_index_q;
  logic xoff_q;

  // Reserve the engine of the move in flight as if its slot were full
  logic [ENGINES-1:0] engine_taken;

  always_comb begin
    engine_taken = slot_busy;
    if (move_valid_q) begin
      engine_taken[move_engine_q] = 1'b1;
    end
  end

  // Find entries whose slot is free
  logic [DEPTH-1:0] eligible;
  logic [ENGINES-1:0] queued_for;

  always_comb begin
    queued_for = '0;
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = valid_q[i] & ~engine_taken[engine_q[i]];
      if (valid_q[i]) begin
        queued_for[engine_q[i]] = 1'b1;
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

  logic [INDEX_WIDTH-1:0] selected_index;
  logic [2:0] selected_engine;
  logic selected_committed;

  always_comb begin
    selected_index = '0;
    selected_engine = '0;
    selected_committed = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      selected_index = selected_index | (index_q[i] & {INDEX_WIDTH{select[i]}});
      selected_engine = selected_engine | (engine_q[i] & {3{select[i]}});
      selected_committed = selected_committed | (select[i] & committed_q[i]);
    end
  end

  // Send a new command straight to a free slot when nothing older waits for that engine
  // The bypass owns the load bus, so a move in flight waits for the next cycle.
  logic bypass;
  logic bypass_claim;
  logic append;
  logic move_go;
  logic move_dropped;
  logic move_free;
  logic remove;

  assign bypass = ~engine_taken[cmd_engine] & ~queued_for[cmd_engine];
  assign bypass_claim = cmd_valid & bypass;
  assign append = cmd_accept & ~bypass_claim;

  assign move_go = move_valid_q & ~bypass_claim;
  assign move_dropped = move_valid_q & ~move_committed_q & burst_discard;
  assign move_free = ~move_valid_q | move_go | move_dropped;
  assign remove = any_eligible & move_free;

  // Register the move
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_valid_q <= 1'b0;
      move_committed_q <= 1'b0;
    end else if (move_free) begin
      move_valid_q <= remove & (selected_committed | ~burst_discard);
      move_committed_q <= selected_committed | burst_commit;
    end else begin
      move_committed_q <= move_committed_q | burst_commit;
    end
  end

  always_ff @(posedge clk) begin
    if (move_free) begin
      move_engine_q <= selected_engine;
      move_index_q <= selected_index;
    end
  end

  // Drive the slot load from the bypass or from the move
  logic [PAYLOAD_WIDTH-1:0] new_payload;

  assign new_payload = {cmd_tag, cmd_profile, cmd_key};

  always_comb begin
    if (bypass_claim) begin
      slot_load_valid = cmd_accept;
      slot_load_committed = burst_commit;
      slot_load_engine = cmd_engine;
      {slot_load_tag, slot_load_profile, slot_load_key} = new_payload;
    end else begin
      slot_load_valid = move_valid_q & ~move_dropped;
      slot_load_committed = move_committed_q | burst_commit;
      slot_load_engine = move_engine_q;
      {slot_load_tag, slot_load_profile, slot_load_key} = payload_q[move_index_q];
    end
  end

  // Pick the lowest free payload entry for an append
  // The entry of the move in flight counts as free: if the move waits behind a bypass, nothing is
  // appended in that cycle, and otherwise its payload is read before the append lands.
  logic [DEPTH-1:0] move_entry;
  logic [DEPTH-1:0] available;
  logic [DEPTH-1:0] free_entry;
  logic [INDEX_WIDTH-1:0] free_index;

  always_comb begin
    logic seen;
    for (int k = 0; k < DEPTH; k++) begin
      move_entry[k] = move_index_q == INDEX_WIDTH'(k);
    end
    available = ~used_q | (move_valid_q ? move_entry : '0);
    seen = 1'b0;
    free_index = '0;
    for (int k = 0; k < DEPTH; k++) begin
      free_entry[k] = available[k] & ~seen;
      seen = seen | available[k];
      free_index = free_index | (INDEX_WIDTH'(k) & {INDEX_WIDTH{free_entry[k]}});
    end
  end

  // Ask for a free entry even where the command will bypass: a full queue then dooms its burst,
  // and the queue search stays out of the tag accept and the credit counters behind it.
  assign cmd_space = |available;

  // Collapse over the removed entry, drop or commit the open burst, then append
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] shifted_valid;
  logic [DEPTH-1:0] shifted_committed;
  logic [DEPTH-1:0] kept_valid;
  logic [DEPTH-1:0] kept_committed;
  logic [DEPTH-1:0] write_new;
  logic [DEPTH-1:0][2:0] engine_next;
  logic [DEPTH-1:0][INDEX_WIDTH-1:0] index_next;

  logic [DEPTH:0] valid_up;
  logic [DEPTH:0] committed_up;
  logic [DEPTH:0][2:0] engine_up;
  logic [DEPTH:0][INDEX_WIDTH-1:0] index_up;

  assign valid_up = {1'b0, valid_q};
  assign committed_up = {1'b0, committed_q};
  assign engine_up = {3'b000, engine_q};
  assign index_up = {INDEX_WIDTH'(0), index_q};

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
      if (write_new[i]) begin
        engine_next[i] = cmd_engine;
        index_next[i] = free_index;
      end else if (shift[i]) begin
        engine_next[i] = engine_up[i+1];
        index_next[i] = index_up[i+1];
      end else begin
        engine_next[i] = engine_q[i];
        index_next[i] = index_q[i];
      end
    end
  end

  // Free the payload of the move once it has left, and of a discarded burst
  logic [DEPTH-1:0] released;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0] used_next;

  always_comb begin
    released = (move_go | move_dropped) ? move_entry : '0;
    written = append ? free_entry : '0;
    used_next = used_q & ~released;
    if (burst_discard) begin
      used_next = used_next & used_committed_q;
    end
    used_next = used_next | written;
  end

  // Hold the entry flags, the payload map and XOFF
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      committed_q <= '0;
      used_q <= '0;
      used_committed_q <= '0;
      xoff_q <= 1'b0;
    end else begin
      valid_q <= kept_valid | write_new;
      committed_q <= kept_committed | (write_new & {DEPTH{burst_commit}});
      used_q <= used_next;
      used_committed_q <= burst_commit ? used_next : (used_committed_q & used_next & ~written);
      xoff_q <= valid_q[XOFF_ON-1] | (xoff_q & valid_q[XOFF_OFF-1]);
    end
  end

  always_ff @(posedge clk) begin
    engine_q <= engine_next;
    index_q <= index_next;
  end

  assign xoff = xoff_q;

  // Write each payload entry through its own clock gate, straight from the command
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk(clk),
      .enable(written[k]),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    logic [PAYLOAD_WIDTH-1:0] stored_q;

    always_ff @(posedge entry_clk) begin
      stored_q <= new_payload;
    end

    assign payload_q[k] = stored_q;
  end

endmodule
