// Command dispatch for both ports

module dispatch
  import terrapin_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // Parsed commands, burst close and credit reports
  input  logic [PORTS-1:0] cmd_valid,
  input  logic [PORTS-1:0][2:0] cmd_chan,
  input  logic [PORTS-1:0][2:0] cmd_engine,
  input  logic [PORTS-1:0][PROFILE_WIDTH-1:0] cmd_profile,
  input  logic [PORTS-1:0][KEY_WIDTH-1:0] cmd_key,
  input  logic [PORTS-1:0] close_valid,
  input  logic [PORTS-1:0] close_commit,
  input  logic [PORTS-1:0] report_valid,
  input  logic [PORTS-1:0][2:0] report_chan,
  input  logic [PORTS-1:0][7:0] report_sent,
  input  logic [PORTS-1:0][7:0] report_grant,
  input  logic [PORTS-1:0][CHANNELS-1:0] report_echo,

  // Retired tags
  input  logic [PORTS-1:0] retire_valid,
  input  logic [PORTS-1:0][2:0] retire_chan,

  // CHAN_CFG write
  input  logic cfg_write_valid,
  input  logic [3:0] cfg_write_chan,
  input  logic [TAG_WIDTH-1:0] cfg_write_base,
  input  logic [TAG_WIDTH:0] cfg_write_size,
  input  logic cfg_write_enable,

  // Engine ports
  output logic [ENGINES-1:0] eng_valid,
  input  logic [ENGINES-1:0] eng_ready,
  output logic [ENGINES*KEY_WIDTH-1:0] eng_key,
  output logic [ENGINES*PROFILE_WIDTH-1:0] eng_profile,
  output logic [ENGINES*TAG_WIDTH-1:0] eng_tag,

  // Back end and configuration registers
  output logic [PORTS-1:0] issue_valid,
  output logic [PORTS-1:0][TAG_WIDTH-1:0] issue_tag,
  output logic [GLOBAL_CHANNELS-1:0][7:0] credit_limit,
  output logic [GLOBAL_CHANNELS-1:0] credit_reset_flag,
  output logic [PORTS-1:0] xoff,
  output logic [GLOBAL_CHANNELS-1:0][7:0] grant_total,
  output logic [GLOBAL_CHANNELS-1:0] chan_restart,
  output logic [GLOBAL_CHANNELS-1:0] chan_head_init,
  output logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH-1:0] cfg_base,
  output logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] cfg_size,
  output logic [GLOBAL_CHANNELS-1:0][1:0] chan_state,
  output logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] tags_in_use,
  output logic [GLOBAL_CHANNELS-1:0] chan_draining,
  output logic [PORTS-1:0] discard_count_pulse,
  output logic [PORTS-1:0] drop_count_pulse
);

  logic [PORTS-1:0] cmd_space;
  logic [PORTS-1:0] cmd_accept;
  logic [PORTS-1:0][TAG_WIDTH-1:0] cmd_tag;
  logic [PORTS-1:0] burst_commit;
  logic [PORTS-1:0] burst_discard;
  logic [PORTS-1:0][ENGINES-1:0] slot_busy;
  logic [PORTS-1:0] load_valid;
  logic [PORTS-1:0][2:0] load_engine;
  logic [PORTS-1:0][KEY_WIDTH-1:0] load_key;
  logic [PORTS-1:0][PROFILE_WIDTH-1:0] load_profile;
  logic [PORTS-1:0][TAG_WIDTH-1:0] load_tag;
  logic [PORTS-1:0] load_committed;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    tag_allocator #(
      .PORT(p)
    ) u_tags (
      .clk(clk),
      .rst_n(rst_n),
      .cmd_valid(cmd_valid[p]),
      .cmd_chan(cmd_chan[p]),
      .cmd_space(cmd_space[p]),
      .close_valid(close_valid[p]),
      .close_commit(close_commit[p]),
      .report_valid(report_valid[p]),
      .report_chan(report_chan[p]),
      .report_sent(report_sent[p]),
      .report_grant(report_grant[p]),
      .report_echo(report_echo[p]),
      .retire_valid(retire_valid[p]),
      .retire_chan(retire_chan[p]),
      .cfg_write_valid(cfg_write_valid),
      .cfg_write_chan(cfg_write_chan),
      .cfg_write_base(cfg_write_base),
      .cfg_write_size(cfg_write_size),
      .cfg_write_enable(cfg_write_enable),
      .cmd_accept(cmd_accept[p]),
      .cmd_tag(cmd_tag[p]),
      .burst_commit(burst_commit[p]),
      .burst_discard(burst_discard[p]),
      .issue_valid(issue_valid[p]),
      .issue_tag(issue_tag[p]),
      .credit_limit(credit_limit[p*CHANNELS +: CHANNELS]),
      .credit_reset_flag(credit_reset_flag[p*CHANNELS +: CHANNELS]),
      .grant_total(grant_total[p*CHANNELS +: CHANNELS]),
      .chan_restart(chan_restart[p*CHANNELS +: CHANNELS]),
      .chan_head_init(chan_head_init[p*CHANNELS +: CHANNELS]),
      .cfg_base(cfg_base[p*CHANNELS +: CHANNELS]),
      .cfg_size(cfg_size[p*CHANNELS +: CHANNELS]),
      .chan_state(chan_state[p*CHANNELS +: CHANNELS]),
      .tags_in_use(tags_in_use[p*CHANNELS +: CHANNELS]),
      .chan_draining(chan_draining[p*CHANNELS +: CHANNELS]),
      .discard_count_pulse(discard_count_pulse[p]),
      .drop_count_pulse(drop_count_pulse[p])
    );

    command_queue u_queue (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .cmd_valid(cmd_valid[p]),
      .cmd_engine(cmd_engine[p]),
      .cmd_profile(cmd_profile[p]),
      .cmd_key(cmd_key[p]),
      .cmd_accept(cmd_accept[p]),
      .cmd_tag(cmd_tag[p]),
      .burst_commit(burst_commit[p]),
      .burst_discard(burst_discard[p]),
      .slot_busy(slot_busy[p]),
      .slot_load_valid(load_valid[p]),
      .slot_load_engine(load_engine[p]),
      .slot_load_key(load_key[p]),
      .slot_load_profile(load_profile[p]),
      .slot_load_tag(load_tag[p]),
      .slot_load_committed(load_committed[p]),
      .cmd_space(cmd_space[p]),
      .xoff(xoff[p])
    );
  end

  engine_crossbar u_crossbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_engine(load_engine),
    .load_key(load_key),
    .load_profile(load_profile),
    .load_tag(load_tag),
    .load_committed(load_committed),
    .burst_commit(burst_commit),
    .burst_discard(burst_discard),
    .slot_busy(slot_busy),
    .eng_valid(eng_valid),
    .eng_ready(eng_ready),
    .eng_key(eng_key),
    .eng_profile(eng_profile),
    .eng_tag(eng_tag)
  );

endmodule
