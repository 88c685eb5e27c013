// An engine valid output from a flop without reset

module terrapin_lar(core_clk, core_rst_n, rxa_clk, rxa_rst_n, rxa_data, rxa_ctl, rxa_valid, txa_clk,
    txa_data, txa_ctl, txa_valid, rxb_clk, rxb_rst_n, rxb_data, rxb_ctl, rxb_valid,
    txb_clk, txb_data, txb_ctl, txb_valid, eng_valid, eng_ready, eng_key, eng_profile,
    eng_tag, res_valid, res_ready, res_data, res_tag, ring_clk, ring_rst_n, ring_in_valid,
    ring_in_data, ring_out_valid, ring_out_data, scan_en, scan_in, scan_out);
  input core_clk;
  input core_rst_n;
  input rxa_clk;
  input rxa_rst_n;
  input [63:0] rxa_data;
  input [2:0] rxa_ctl;
  input rxa_valid;
  output txa_clk;
  output [63:0] txa_data;
  output [2:0] txa_ctl;
  output txa_valid;
  input rxb_clk;
  input rxb_rst_n;
  input [63:0] rxb_data;
  input [2:0] rxb_ctl;
  input rxb_valid;
  output txb_clk;
  output [63:0] txb_data;
  output [2:0] txb_ctl;
  output txb_valid;
  output [7:0] eng_valid;
  input [7:0] eng_ready;
  output [1023:0] eng_key;
  output [175:0] eng_profile;
  output [79:0] eng_tag;
  input [7:0] res_valid;
  output [7:0] res_ready;
  input [1023:0] res_data;
  input [79:0] res_tag;
  input ring_clk;
  input ring_rst_n;
  input ring_in_valid;
  input [7:0] ring_in_data;
  output ring_out_valid;
  output [7:0] ring_out_data;
  input scan_en;
  input [19:0] scan_in;
  output [19:0] scan_out;

  wire tie_low;
  wire held;
  TIELOx1_ASAP7_75t_R tie (.L(tie_low));
  DFFHQNx1_ASAP7_75t_R valid_reg (.QN(held), .D(held), .CLK(core_clk));
  BUFx4_ASAP7_75t_R valid_out (.A(held), .Y(eng_valid[0]));
  assign eng_valid[1] = tie_low;
  assign eng_valid[2] = tie_low;
  assign eng_valid[3] = tie_low;
  assign eng_valid[4] = tie_low;
  assign eng_valid[5] = tie_low;
  assign eng_valid[6] = tie_low;
  assign eng_valid[7] = tie_low;
  assign res_ready[0] = tie_low;
  assign res_ready[1] = tie_low;
  assign res_ready[2] = tie_low;
  assign res_ready[3] = tie_low;
  assign res_ready[4] = tie_low;
  assign res_ready[5] = tie_low;
  assign res_ready[6] = tie_low;
  assign res_ready[7] = tie_low;
  assign txa_ctl[0] = tie_low;
  assign txa_ctl[1] = tie_low;
  assign txa_ctl[2] = tie_low;
  assign txb_ctl[0] = tie_low;
  assign txb_ctl[1] = tie_low;
  assign txb_ctl[2] = tie_low;
  assign txa_valid = tie_low;
  assign txb_valid = tie_low;
  assign ring_out_valid = tie_low;
  assign txa_clk = tie_low;
  assign txb_clk = tie_low;
endmodule
