// Result and retire back end

module backend
  import terrapin_pkg::*;
(
  input  logic                                        clk,
  input  logic                                        rst_n,
  input  logic [PORTS-1:0]                            tx_rst_n,
  input  logic                                        scan_en,

  input  logic [RESULT_PORTS-1:0]                     res_valid,
  output logic [RESULT_PORTS-1:0]                     res_ready,
  input  logic [RESULT_PORTS*RESULT_WIDTH-1:0]        res_data,
  input  logic [RESULT_PORTS*TAG_WIDTH-1:0]           res_tag,

  input  logic [PORTS-1:0]                            issue_valid,
  input  logic [PORTS-1:0][TAG_WIDTH-1:0]             issue_tag,
  input  logic [GLOBAL_CHANNELS-1:0][7:0]             credit_limit,
  input  logic [GLOBAL_CHANNELS-1:0]                  credit_reset_flag,
  input  logic [PORTS-1:0]                            xoff,
  input  logic [GLOBAL_CHANNELS-1:0][7:0]             grant_total,
  input  logic [GLOBAL_CHANNELS-1:0]                  chan_restart,
  input  logic [GLOBAL_CHANNELS-1:0]                  chan_head_init,
  input  logic [GLOBAL_CHANNELS-1:0][1:0]             chan_state,
  input  logic [GLOBAL_CHANNELS-1:0]                  chan_draining,
  input  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH-1:0]   cfg_base,
  input  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0]     cfg_size,
  output logic [PORTS-1:0]                            retire_valid,
  output logic [PORTS-1:0][2:0]                       retire_chan,
  output logic                                        stale_result_pulse,

  output logic [WORD_WIDTH-1:0]                       txa_data,
  output logic [CTL_WIDTH-1:0]                        txa_ctl,
  output logic                                        txa_valid,
  output logic [WORD_WIDTH-1:0]                       txb_data,
  output logic [CTL_WIDTH-1:0]                        txb_ctl,
  output logic                                        txb_valid
);

  // Bank write candidates
  logic [BANKS-1:0]                    write_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0]     write_row;
  logic [BANKS-1:0][RESULT_WIDTH-1:0]  write_data;
  logic [BANKS-1:0]                    write_take;
  logic [BANKS-1:0]                    write_issued;

  // Scoreboard to retire
  logic [BANKS-1:0]                    done_valid;
  logic [BANKS-1:0][ROW_WIDTH-1:0]     done_row;
  logic [PORTS-1:0][TAG_WIDTH-1:0]     refresh_tag;
  logic [PORTS-1:0]                    refresh_done;

  // Retire to scoreboard, banks and framers
  logic [PORTS-1:0][TAG_WIDTH-1:0]     retire_tag;
  logic [PORTS-1:0]                    read_valid;
  logic [PORTS-1:0]                    slot_free;
  logic [GLOBAL_CHANNELS-1:0]          chan_disabled;

  // Bank read returns
  logic [BANKS-1:0][PORTS-1:0]         return_valid;
  logic [BANKS-1:0][2:0]               return_chan;
  logic [BANKS-1:0][RESULT_WIDTH-1:0]  return_data;

  // TX words per port
  logic [PORTS-1:0][WORD_WIDTH-1:0]    tx_data;
  logic [PORTS-1:0][CTL_WIDTH-1:0]     tx_ctl;
  logic [PORTS-1:0]                    tx_valid;

  result_crossbar u_crossbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_data    (res_data),
    .res_tag     (res_tag),
    .write_valid (write_valid),
    .write_row   (write_row),
    .write_data  (write_data),
    .write_take  (write_take)
  );

  tag_scoreboard u_scoreboard (
    .clk                (clk),
    .rst_n              (rst_n),
    .issue_valid        (issue_valid),
    .issue_tag          (issue_tag),
    .free_valid         (retire_valid),
    .free_tag           (retire_tag),
    .check_valid        (write_take),
    .check_row          (write_row),
    .check_issued       (write_issued),
    .done_valid         (done_valid),
    .done_row           (done_row),
    .refresh_tag        (refresh_tag),
    .refresh_done       (refresh_done),
    .stale_result_pulse (stale_result_pulse)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [PORTS-1:0]                 bank_read_valid;
    logic [PORTS-1:0][ROW_WIDTH-1:0]  bank_read_row;

    // Route each port's read to the bank of its tag
    for (genvar p = 0; p < PORTS; p++) begin : g_port
      assign bank_read_valid[p] = read_valid[p] && (retire_tag[p][1:0] == 2'(b));
      assign bank_read_row[p] = retire_tag[p][TAG_WIDTH-1:2];
    end

    reorder_bank u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .write_valid  (write_valid[b]),
      .write_row    (write_row[b]),
      .write_data   (write_data[b]),
      .write_issued (write_issued[b]),
      .write_take   (write_take[b]),
      .read_valid   (bank_read_valid),
      .read_row     (bank_read_row),
      .read_chan    (retire_chan),
      .return_valid (return_valid[b]),
      .return_chan  (return_chan[b]),
      .return_data  (return_data[b])
    );
  end

  for (genvar g = 0; g < GLOBAL_CHANNELS; g++) begin : g_chan
    assign chan_disabled[g] = chan_state[g] == CHAN_DISABLED;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    logic [BANKS-1:0] port_return_valid;

    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assign port_return_valid[b] = return_valid[b][p];
    end

    retire_arbiter #(.PORT(p)) u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .slot_free      (slot_free[p]),
      .grant_total    (grant_total[8*p+7:8*p]),
      .chan_restart   (chan_restart[8*p+7:8*p]),
      .chan_head_init (chan_head_init[8*p+7:8*p]),
      .chan_disabled  (chan_disabled[8*p+7:8*p]),
      .chan_draining  (chan_draining[8*p+7:8*p]),
      .cfg_base       (cfg_base[8*p+7:8*p]),
      .cfg_size       (cfg_size[8*p+7:8*p]),
      .done_valid     (done_valid),
      .done_row       (done_row),
      .refresh_tag    (refresh_tag[p]),
      .refresh_done   (refresh_done[p]),
      .retire_valid   (retire_valid[p]),
      .retire_tag     (retire_tag[p]),
      .retire_chan    (retire_chan[p]),
      .read_valid     (read_valid[p])
    );

    tx_framer u_framer (
      .clk               (clk),
      .rst_n             (rst_n),
      .lane_rst_n        (tx_rst_n[p]),
      .reserve           (read_valid[p]),
      .slot_free         (slot_free[p]),
      .return_valid      (port_return_valid),
      .return_chan       (return_chan),
      .return_data       (return_data),
      .xoff              (xoff[p]),
      .credit_limit      (credit_limit[8*p+7:8*p]),
      .credit_reset_flag (credit_reset_flag[8*p+7:8*p]),
      .chan_restart      (chan_restart[8*p+7:8*p]),
      .tx_data           (tx_data[p]),
      .tx_ctl            (tx_ctl[p]),
      .tx_valid          (tx_valid[p])
    );
  end

  assign txa_data = tx_data[0];
  assign txa_ctl = tx_ctl[0];
  assign txa_valid = tx_valid[0];
  assign txb_data = tx_data[1];
  assign txb_ctl = tx_ctl[1];
  assign txb_valid = tx_valid[1];

endmodule
