// Terrapin-LAR top

module terrapin_lar
  import terrapin_pkg::*;
(
  input  logic                               core_clk,
  input  logic                               core_rst_n,

  // Port A lanes
  input  logic                               rxa_clk,
  input  logic                               rxa_rst_n,
  input  logic [WORD_WIDTH-1:0]              rxa_data,
  input  logic [CTL_WIDTH-1:0]               rxa_ctl,
  input  logic                               rxa_valid,
  output logic                               txa_clk,
  output logic [WORD_WIDTH-1:0]              txa_data,
  output logic [CTL_WIDTH-1:0]               txa_ctl,
  output logic                               txa_valid,

  // Port B lanes
  input  logic                               rxb_clk,
  input  logic                               rxb_rst_n,
  input  logic [WORD_WIDTH-1:0]              rxb_data,
  input  logic [CTL_WIDTH-1:0]               rxb_ctl,
  input  logic                               rxb_valid,
  output logic                               txb_clk,
  output logic [WORD_WIDTH-1:0]              txb_data,
  output logic [CTL_WIDTH-1:0]               txb_ctl,
  output logic                               txb_valid,

  // Engine ports
  output logic [ENGINES-1:0]                 eng_valid,
  input  logic [ENGINES-1:0]                 eng_ready,
  output logic [ENGINES*KEY_WIDTH-1:0]       eng_key,
  output logic [ENGINES*PROFILE_WIDTH-1:0]   eng_profile,
  output logic [ENGINES*TAG_WIDTH-1:0]       eng_tag,

  // Result ports
  input  logic [RESULT_PORTS-1:0]            res_valid,
  output logic [RESULT_PORTS-1:0]            res_ready,
  input  logic [RESULT_PORTS*RESULT_WIDTH-1:0] res_data,
  input  logic [RESULT_PORTS*TAG_WIDTH-1:0]  res_tag,

  // Register ring
  input  logic                               ring_clk,
  input  logic                               ring_rst_n,
  input  logic                               ring_in_valid,
  input  logic [7:0]                         ring_in_data,
  output logic                               ring_out_valid,
  output logic [7:0]                         ring_out_data,

  // Scan
  input  logic                               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0]             scan_out
);

  logic core_reset_n;
  logic [1:0] tx_reset_n;
  logic rxa_reset_n;
  logic rxb_reset_n;
  logic ring_reset_n;

  logic capture_a_valid;
  logic [CTL_WIDTH-1:0] capture_a_ctl;
  logic [WORD_WIDTH-1:0] capture_a_data;
  logic capture_b_valid;
  logic [CTL_WIDTH-1:0] capture_b_ctl;
  logic [WORD_WIDTH-1:0] capture_b_data;

  logic [PORTS-1:0] word_valid;
  logic [PORTS-1:0][CTL_WIDTH-1:0] word_ctl;
  logic [PORTS-1:0][WORD_WIDTH-1:0] word_data;
  logic [PORTS-1:0] lane_flush;

  logic [PORTS-1:0] cmd_valid;
  logic [PORTS-1:0][2:0] cmd_chan;
  logic [PORTS-1:0][2:0] cmd_engine;
  logic [PORTS-1:0][PROFILE_WIDTH-1:0] cmd_profile;
  logic [PORTS-1:0][KEY_WIDTH-1:0] cmd_key;
  logic [PORTS-1:0] close_valid;
  logic [PORTS-1:0] close_commit;
  logic [PORTS-1:0] report_valid;
  logic [PORTS-1:0][2:0] report_chan;
  logic [PORTS-1:0][7:0] report_sent;
  logic [PORTS-1:0][7:0] report_grant;
  logic [PORTS-1:0][CHANNELS-1:0] report_echo;

  logic [PORTS-1:0] issue_valid;
  logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag;
  logic [GLOBAL_CHANNELS-1:0][7:0] credit_limit;
  logic [GLOBAL_CHANNELS-1:0] credit_reset_flag;
  logic [PORTS-1:0] xoff;
  logic [GLOBAL_CHANNELS-1:0][7:0] grant_total;
  logic [GLOBAL_CHANNELS-1:0] chan_restart;
  logic [GLOBAL_CHANNELS-1:0] chan_head_init;
  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH-1:0] cfg_base;
  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] cfg_size;
  logic [GLOBAL_CHANNELS-1:0][1:0] chan_state;
  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] tags_in_use;
  logic [GLOBAL_CHANNELS-1:0] chan_draining;
  logic [PORTS-1:0] discard_count_pulse;
  logic [PORTS-1:0] drop_count_pulse;
  logic [PORTS-1:0] retire_valid;
  logic [PORTS-1:0][2:0] retire_chan;
  logic stale_result_pulse;

  logic cfg_write_valid;
  logic [3:0] cfg_write_chan;
  logic [TAG_WIDTH-1:0] cfg_write_base;
  logic [TAG_WIDTH:0] cfg_write_size;
  logic cfg_write_enable;

  logic ring_request;
  logic ring_request_write;
  logic [7:0] ring_request_address;
  logic [31:0] ring_request_data;
  logic ring_acknowledge;
  logic ring_response_ok;
  logic [31:0] ring_read_data;

  // Reset synchronizers, one per domain
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  // Give each TX lane its own core reset synchronizer for its valid bit
  reset_sync u_txa_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (tx_reset_n[0])
  );

  reset_sync u_txb_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (tx_reset_n[1])
  );

  reset_sync u_rxa_reset (
    .clk       (rxa_clk),
    .rst_n_in  (rxa_rst_n),
    .rst_n_out (rxa_reset_n)
  );

  reset_sync u_rxb_reset (
    .clk       (rxb_clk),
    .rst_n_in  (rxb_rst_n),
    .rst_n_out (rxb_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  // Port A receive lane
  lane_capture u_lane_capture_a (
    .clk           (rxa_clk),
    .rx_valid      (rxa_valid),
    .rx_ctl        (rxa_ctl),
    .rx_data       (rxa_data),
    .capture_valid (capture_a_valid),
    .capture_ctl   (capture_a_ctl),
    .capture_data  (capture_a_data)
  );

  lane_fifo u_lane_fifo_a (
    .wr_clk   (rxa_clk),
    .wr_rst_n (rxa_reset_n),
    .wr_valid (capture_a_valid),
    .wr_ctl   (capture_a_ctl),
    .wr_data  (capture_a_data),
    .rd_clk   (core_clk),
    .rd_rst_n (core_reset_n),
    .rd_valid (word_valid[0]),
    .rd_ctl   (word_ctl[0]),
    .rd_data  (word_data[0]),
    .rd_flush (lane_flush[0])
  );

  burst_parser u_burst_parser_a (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .word_valid   (word_valid[0]),
    .word_ctl     (word_ctl[0]),
    .word_data    (word_data[0]),
    .lane_flush   (lane_flush[0]),
    .cmd_valid    (cmd_valid[0]),
    .cmd_chan     (cmd_chan[0]),
    .cmd_engine   (cmd_engine[0]),
    .cmd_profile  (cmd_profile[0]),
    .cmd_key      (cmd_key[0]),
    .close_valid  (close_valid[0]),
    .close_commit (close_commit[0]),
    .report_valid (report_valid[0]),
    .report_chan  (report_chan[0]),
    .report_sent  (report_sent[0]),
    .report_grant (report_grant[0]),
    .report_echo  (report_echo[0])
  );

  // Port B receive lane
  lane_capture u_lane_capture_b (
    .clk           (rxb_clk),
    .rx_valid      (rxb_valid),
    .rx_ctl        (rxb_ctl),
    .rx_data       (rxb_data),
    .capture_valid (capture_b_valid),
    .capture_ctl   (capture_b_ctl),
    .capture_data  (capture_b_data)
  );

  lane_fifo u_lane_fifo_b (
    .wr_clk   (rxb_clk),
    .wr_rst_n (rxb_reset_n),
    .wr_valid (capture_b_valid),
    .wr_ctl   (capture_b_ctl),
    .wr_data  (capture_b_data),
    .rd_clk   (core_clk),
    .rd_rst_n (core_reset_n),
    .rd_valid (word_valid[1]),
    .rd_ctl   (word_ctl[1]),
    .rd_data  (word_data[1]),
    .rd_flush (lane_flush[1])
  );

  burst_parser u_burst_parser_b (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .word_valid   (word_valid[1]),
    .word_ctl     (word_ctl[1]),
    .word_data    (word_data[1]),
    .lane_flush   (lane_flush[1]),
    .cmd_valid    (cmd_valid[1]),
    .cmd_chan     (cmd_chan[1]),
    .cmd_engine   (cmd_engine[1]),
    .cmd_profile  (cmd_profile[1]),
    .cmd_key      (cmd_key[1]),
    .close_valid  (close_valid[1]),
    .close_commit (close_commit[1]),
    .report_valid (report_valid[1]),
    .report_chan  (report_chan[1]),
    .report_sent  (report_sent[1]),
    .report_grant (report_grant[1]),
    .report_echo  (report_echo[1])
  );

  // Tags, command queues and engine ports
  dispatch u_dispatch (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .scan_en             (scan_en),
    .cmd_valid           (cmd_valid),
    .cmd_chan            (cmd_chan),
    .cmd_engine          (cmd_engine),
    .cmd_profile         (cmd_profile),
    .cmd_key             (cmd_key),
    .close_valid         (close_valid),
    .close_commit        (close_commit),
    .report_valid        (report_valid),
    .report_chan         (report_chan),
    .report_sent         (report_sent),
    .report_grant        (report_grant),
    .report_echo         (report_echo),
    .retire_valid        (retire_valid),
    .retire_chan         (retire_chan),
    .cfg_write_valid     (cfg_write_valid),
    .cfg_write_chan      (cfg_write_chan),
    .cfg_write_base      (cfg_write_base),
    .cfg_write_size      (cfg_write_size),
    .cfg_write_enable    (cfg_write_enable),
    .eng_valid           (eng_valid),
    .eng_ready           (eng_ready),
    .eng_key             (eng_key),
    .eng_profile         (eng_profile),
    .eng_tag             (eng_tag),
    .issue_valid         (issue_valid),
    .issue_tag           (issue_tag),
    .credit_limit        (credit_limit),
    .credit_reset_flag   (credit_reset_flag),
    .xoff                (xoff),
    .grant_total         (grant_total),
    .chan_restart        (chan_restart),
    .chan_head_init      (chan_head_init),
    .cfg_base            (cfg_base),
    .cfg_size            (cfg_size),
    .chan_state          (chan_state),
    .tags_in_use         (tags_in_use),
    .chan_draining       (chan_draining),
    .discard_count_pulse (discard_count_pulse),
    .drop_count_pulse    (drop_count_pulse)
  );

  // Result ports, reorder banks, retire and transmit lanes
  backend u_backend (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .tx_rst_n           (tx_reset_n),
    .scan_en            (scan_en),
    .res_valid          (res_valid),
    .res_ready          (res_ready),
    .res_data           (res_data),
    .res_tag            (res_tag),
    .issue_valid        (issue_valid),
    .issue_tag          (issue_tag),
    .credit_limit       (credit_limit),
    .credit_reset_flag  (credit_reset_flag),
    .xoff               (xoff),
    .grant_total        (grant_total),
    .chan_restart       (chan_restart),
    .chan_head_init     (chan_head_init),
    .chan_state         (chan_state),
    .chan_draining      (chan_draining),
    .cfg_base           (cfg_base),
    .cfg_size           (cfg_size),
    .retire_valid       (retire_valid),
    .retire_chan        (retire_chan),
    .stale_result_pulse (stale_result_pulse),
    .txa_data           (txa_data),
    .txa_ctl            (txa_ctl),
    .txa_valid          (txa_valid),
    .txb_data           (txb_data),
    .txb_ctl            (txb_ctl),
    .txb_valid          (txb_valid)
  );

  // Forwarded transmit clocks
  clock_forward u_txa_clock_forward (
    .clk     (core_clk),
    .clk_out (txa_clk)
  );

  clock_forward u_txb_clock_forward (
    .clk     (core_clk),
    .clk_out (txb_clk)
  );

  // Register ring and configuration registers
  ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_reset_n),
    .core_rst_n      (core_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (ring_request),
    .request_write   (ring_request_write),
    .request_address (ring_request_address),
    .request_data    (ring_request_data),
    .acknowledge     (ring_acknowledge),
    .response_ok     (ring_response_ok),
    .read_data       (ring_read_data)
  );

  config_regs u_config_regs (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .request             (ring_request),
    .request_write       (ring_request_write),
    .request_address     (ring_request_address),
    .request_data        (ring_request_data),
    .acknowledge         (ring_acknowledge),
    .response_ok         (ring_response_ok),
    .read_data           (ring_read_data),
    .cfg_write_valid     (cfg_write_valid),
    .cfg_write_chan      (cfg_write_chan),
    .cfg_write_base      (cfg_write_base),
    .cfg_write_size      (cfg_write_size),
    .cfg_write_enable    (cfg_write_enable),
    .cfg_base            (cfg_base),
    .cfg_size            (cfg_size),
    .chan_state          (chan_state),
    .tags_in_use         (tags_in_use),
    .discard_count_pulse (discard_count_pulse),
    .drop_count_pulse    (drop_count_pulse),
    .stale_result_pulse  (stale_result_pulse)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
