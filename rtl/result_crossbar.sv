// Result crossbar and write queues

module result_crossbar
  import terrapin_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic [RESULT_PORTS-1:0]               res_valid,
  output logic [RESULT_PORTS-1:0]               res_ready,
  input  logic [RESULT_PORTS*RESULT_WIDTH-1:0]  res_data,
  input  logic [RESULT_PORTS*TAG_WIDTH-1:0]     res_tag,

  output logic [BANKS-1:0]                      write_valid,
  output logic [BANKS-1:0][ROW_WIDTH-1:0]       write_row,
  output logic [BANKS-1:0][RESULT_WIDTH-1:0]    write_data,
  input  logic [BANKS-1:0]                      write_take
);

  localparam int ENTRY_WIDTH = RESULT_WIDTH + ROW_WIDTH;
  localparam int POINTER_WIDTH = $clog2(WQ_DEPTH);
  localparam int COUNT_WIDTH = $clog2(WQ_DEPTH + 1);

  typedef logic [ENTRY_WIDTH-1:0] entry_t;

  // Input registers
  logic [RESULT_PORTS-1:0]                  ready_q;
  logic [RESULT_PORTS-1:0]                  accept;
  logic [RESULT_PORTS-1:0]                  in_valid;
  logic [RESULT_PORTS-1:0][RESULT_WIDTH-1:0] in_data;
  logic [RESULT_PORTS-1:0][TAG_WIDTH-1:0]   in_tag;
  logic [RESULT_PORTS-1:0]                  in_clk;
  logic [RESULT_PORTS-1:0]                  move;
  logic [RESULT_PORTS-1:0]                  in_valid_next;
  logic [RESULT_PORTS-1:0][1:0]             bank_next;
  logic [RESULT_PORTS-1:0]                  ready_next;

  // Write queues, one per result port and bank
  logic [RESULT_PORTS-1:0][BANKS-1:0][COUNT_WIDTH-1:0]   count;
  logic [RESULT_PORTS-1:0][BANKS-1:0][COUNT_WIDTH-1:0]   count_pushed;
  logic [RESULT_PORTS-1:0][BANKS-1:0][POINTER_WIDTH-1:0] write_pointer;
  logic [RESULT_PORTS-1:0][BANKS-1:0][POINTER_WIDTH-1:0] read_pointer;
  logic [RESULT_PORTS-1:0][BANKS-1:0]                    push;
  logic [RESULT_PORTS-1:0][BANKS-1:0]                    pop;
  entry_t [RESULT_PORTS-1:0][BANKS-1:0][WQ_DEPTH-1:0]    entry;
  entry_t [RESULT_PORTS-1:0][BANKS-1:0]                  head;

  // Bank picks
  logic [BANKS-1:0]                       pick_valid;
  logic [BANKS-1:0][RESULT_PORTS-1:0]     pick_select;
  logic [BANKS-1:0][RESULT_PORTS-1:0]     pick_mask;
  logic [BANKS-1:0][RESULT_PORTS-1:0]     pick_source;
  logic [BANKS-1:0][RESULT_PORTS-1:0]     pick_above;
  logic [BANKS-1:0]                       stage_load;
  logic [BANKS-1:0]                       pick_open;
  logic [BANKS-1:0][RESULT_PORTS-1:0]     pick_request;
  logic [BANKS-1:0][RESULT_PORTS-1:0]     pick_next;
  logic [BANKS-1:0]                       pick_found;
  entry_t [BANKS-1:0]                     stage_entry;

  // Accept results into the input registers
  assign res_ready = ready_q & {RESULT_PORTS{rst_n}};
  assign accept = res_valid & res_ready;

  for (genvar p = 0; p < RESULT_PORTS; p++) begin : g_input
    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept[p]),
      .test_enable (scan_en),
      .gated_clk   (in_clk[p])
    );

    logic [RESULT_WIDTH-1:0] data_q;
    logic [TAG_WIDTH-1:0]    tag_q;

    always_ff @(posedge in_clk[p]) begin
      data_q <= res_data[RESULT_WIDTH*p +: RESULT_WIDTH];
      tag_q <= res_tag[TAG_WIDTH*p +: TAG_WIDTH];
    end

    assign in_data[p] = data_q;
    assign in_tag[p] = tag_q;
  end

  // Move each input into the queue of its bank
  always_comb begin
    for (int p = 0; p < RESULT_PORTS; p++) begin
      move[p] = in_valid[p] && (count[p][in_tag[p][1:0]] != COUNT_WIDTH'(WQ_DEPTH));
      for (int b = 0; b < BANKS; b++) begin
        push[p][b] = move[p] && (in_tag[p][1:0] == 2'(b));
        count_pushed[p][b] = count[p][b] + COUNT_WIDTH'(push[p][b]);
      end
    end
  end

  // Raise ready only when the next cycle's move is certain
  // Pops are left out so that ready never depends on the bank side.
  always_comb begin
    for (int p = 0; p < RESULT_PORTS; p++) begin
      in_valid_next[p] = accept[p] || (in_valid[p] && !move[p]);
      bank_next[p] = accept[p] ? res_tag[TAG_WIDTH*p +: 2] : in_tag[p][1:0];
      ready_next[p] = !in_valid_next[p] || (count_pushed[p][bank_next[p]] != COUNT_WIDTH'(WQ_DEPTH));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
      ready_q <= '0;
    end else begin
      in_valid <= in_valid_next;
      ready_q <= ready_next;
    end
  end

  // Queue storage, each entry on its own gated clock
  for (genvar p = 0; p < RESULT_PORTS; p++) begin : g_port
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      for (genvar i = 0; i < WQ_DEPTH; i++) begin : g_entry
        logic   entry_clk;
        entry_t value;

        clock_gate u_gate (
          .clk         (clk),
          .enable      (push[p][b] && write_pointer[p][b] == POINTER_WIDTH'(i)),
          .test_enable (scan_en),
          .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
          value <= {in_tag[p][TAG_WIDTH-1:2], in_data[p]};
        end

        assign entry[p][b][i] = value;
      end

      // Select the head among the entries only, since a depth of 3 leaves one pointer code unused
      always_comb begin
        head[p][b] = '0;
        for (int i = 0; i < WQ_DEPTH; i++) begin
          head[p][b] = head[p][b] | (entry[p][b][i] & {ENTRY_WIDTH{read_pointer[p][b] == POINTER_WIDTH'(i)}});
        end
      end
    end
  end

  // Queue pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      for (int p = 0; p < RESULT_PORTS; p++) begin
        for (int b = 0; b < BANKS; b++) begin
          count[p][b] <= count[p][b] + COUNT_WIDTH'(push[p][b]) - COUNT_WIDTH'(pop[p][b]);
          if (push[p][b]) begin
            write_pointer[p][b] <= (write_pointer[p][b] == POINTER_WIDTH'(WQ_DEPTH - 1)) ? '0 : write_pointer[p][b] + 1'b1;
          end
          if (pop[p][b]) begin
            read_pointer[p][b] <= (read_pointer[p][b] == POINTER_WIDTH'(WQ_DEPTH - 1)) ? '0 : read_pointer[p][b] + 1'b1;
          end
        end
      end
    end
  end

  // Pick a queue per bank, round robin after the last pick
  // A queue already picked needs a second entry, because its head leaves only when the stage loads.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stage_load[b] = pick_valid[b] && (!write_valid[b] || write_take[b]);
      pick_open[b] = !pick_valid[b] || stage_load[b];
      for (int p = 0; p < RESULT_PORTS; p++) begin
        pick_request[b][p] = pick_select[b][p] ? (count[p][b] > COUNT_WIDTH'(1)) : (count[p][b] != '0);
        pop[p][b] = stage_load[b] && pick_select[b][p];
      end
      pick_source[b] = (|(pick_request[b] & pick_mask[b])) ? (pick_request[b] & pick_mask[b]) : pick_request[b];
      pick_next[b] = '0;
      for (int p = RESULT_PORTS - 1; p >= 0; p--) begin
        if (pick_source[b][p]) begin
          pick_next[b] = RESULT_PORTS'(1) << p;
        end
      end
      pick_found[b] = |pick_source[b];
      pick_above[b] = '0;
      for (int p = 1; p < RESULT_PORTS; p++) begin
        pick_above[b][p] = pick_above[b][p-1] | pick_next[b][p-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= '0;
      pick_select <= '0;
      pick_mask <= '1;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (pick_open[b]) begin
          pick_valid[b] <= pick_found[b];
          pick_select[b] <= pick_next[b];
          if (pick_found[b]) begin
            pick_mask[b] <= pick_above[b];
          end
        end
      end
    end
  end

  // Load the picked head into the bank's write stage
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stage_entry[b] = '0;
      for (int p = 0; p < RESULT_PORTS; p++) begin
        stage_entry[b] = stage_entry[b] | (head[p][b] & {ENTRY_WIDTH{pick_select[b][p]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (stage_load[b]) begin
          write_valid[b] <= 1'b1;
        end else if (write_take[b]) begin
          write_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (stage_load[b]) begin
        {write_row[b], write_data[b]} <= stage_entry[b];
      end
    end
  end

endmodule
