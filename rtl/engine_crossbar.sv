// Engine crossbar

module engine_crossbar
  import terrapin_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Slot loads from each port's command queue
  input  logic [PORTS-1:0] load_valid,
  input  logic [PORTS-1:0][2:0] load_engine,
  input  logic [PORTS-1:0][KEY_WIDTH-1:0] load_key,
  input  logic [PORTS-1:0][PROFILE_WIDTH-1:0] load_profile,
  input  logic [PORTS-1:0][TAG_WIDTH-1:0] load_tag,
  input  logic [PORTS-1:0] load_committed,
  input  logic [PORTS-1:0] burst_commit,
  input  logic [PORTS-1:0] burst_discard,
  output logic [PORTS-1:0][ENGINES-1:0] slot_busy,

  // Engine ports
  output logic [ENGINES-1:0] eng_valid,
  input  logic [ENGINES-1:0] eng_ready,
  output logic [ENGINES-1:0][KEY_WIDTH-1:0] eng_key,
  output logic [ENGINES-1:0][PROFILE_WIDTH-1:0] eng_profile,
  output logic [ENGINES-1:0][TAG_WIDTH-1:0] eng_tag
);

  localparam int PAYLOAD_WIDTH = TAG_WIDTH + PROFILE_WIDTH + KEY_WIDTH;

  logic [PORTS-1:0][PAYLOAD_WIDTH-1:0] load_payload;

  for (genvar p = 0; p < PORTS; p++) begin : g_load
    assign load_payload[p] = {load_tag[p], load_profile[p], load_key[p]};
  end

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    logic [PORTS-1:0] slot_valid_q;
    logic [PORTS-1:0] slot_committed_q;
    logic [PORTS-1:0][PAYLOAD_WIDTH-1:0] slot_payload_q;
    logic [PORTS-1:0] slot_load;
    logic [PORTS-1:0] candidate;
    logic [PORTS-1:0] take;
    logic pick;
    logic last_q;
    logic out_valid_q;
    logic [PAYLOAD_WIDTH-1:0] out_payload_q;
    logic out_free;
    logic out_load;
    logic out_clk;

    // Offer committed slots, counting a commit in this cycle
    for (genvar p = 0; p < PORTS; p++) begin : g_slot
      logic slot_clk;

      assign slot_load[p] = load_valid[p] && load_engine[p] == 3'(e);
      assign candidate[p] = slot_valid_q[p] & (slot_committed_q[p] | burst_commit[p]);
      assign take[p] = out_load && pick == 1'(p);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          slot_valid_q[p] <= 1'b0;
          slot_committed_q[p] <= 1'b0;
        end else if (slot_load[p]) begin
          slot_valid_q[p] <= 1'b1;
          slot_committed_q[p] <= load_committed[p];
        end else begin
          slot_valid_q[p] <= slot_valid_q[p] & ~take[p] & ~(burst_discard[p] & ~slot_committed_q[p]);
          slot_committed_q[p] <= slot_committed_q[p] | burst_commit[p];
        end
      end

      clock_gate u_slot_gate (
        .clk(clk),
        .enable(slot_load[p]),
        .test_enable(scan_en),
        .gated_clk(slot_clk)
      );

      logic [PAYLOAD_WIDTH-1:0] stored_q;

      always_ff @(posedge slot_clk) begin
        stored_q <= load_payload[p];
      end

      assign slot_payload_q[p] = stored_q;

      assign slot_busy[p][e] = slot_valid_q[p];
    end

    // Alternate between the ports when both are ready
    assign pick = candidate[1] & (~candidate[0] | ~last_q);
    assign out_free = ~out_valid_q | eng_ready[e];
    assign out_load = out_free & (|candidate);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid_q <= 1'b0;
        last_q <= 1'b0;
      end else begin
        out_valid_q <= ~out_free | (|candidate);
        if (out_load) begin
          last_q <= pick;
        end
      end
    end

    // Load the output register through its own clock gate to keep eng_ready off the data enables
    clock_gate u_out_gate (
      .clk(clk),
      .enable(out_load),
      .test_enable(scan_en),
      .gated_clk(out_clk)
    );

    always_ff @(posedge out_clk) begin
      out_payload_q <= slot_payload_q[pick];
    end

    // Drop eng_valid as soon as reset asserts
    assign eng_valid[e] = out_valid_q & rst_n;
    assign {eng_tag[e], eng_profile[e], eng_key[e]} = out_payload_q;
  end

endmodule
