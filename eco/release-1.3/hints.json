{
  "generated_by": "eco/release-1.3/hints.py",
  "define": {
    "read_now0": "reg('u_backend.g_bank[0].u_bank.waiting_valid') | (reg('u_backend.g_port[0].u_arbiter.read_valid') & (full ^ reg('u_backend.g_port[0].u_arbiter.retire_tag[1]')) & (full ^ reg('u_backend.g_port[0].u_arbiter.retire_tag[0]'))) | (reg('u_backend.g_port[1].u_arbiter.read_valid') & (full ^ reg('u_backend.g_port[1].u_arbiter.retire_tag[1]')) & (full ^ reg('u_backend.g_port[1].u_arbiter.retire_tag[0]')))",
    "take0": "reg('u_backend.u_crossbar.write_valid[0]') & (full ^ read_now0)",
    "take_new0": "take0 & (full ^ reg('u_backend.g_bank[0].u_bank.retry_q'))",
    "check0": "(reg('u_backend.u_crossbar.write_valid[0]') | reg('u_backend.g_bank[0].u_bank.retry_q')) & (full ^ read_now0)",
    "row0_0": "(reg('u_backend.g_bank[0].u_bank.retry_q') & reg('u_backend.g_bank[0].u_bank.retry_row_q[0]')) | ((full ^ reg('u_backend.g_bank[0].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[0]'))",
    "row0_1": "(reg('u_backend.g_bank[0].u_bank.retry_q') & reg('u_backend.g_bank[0].u_bank.retry_row_q[1]')) | ((full ^ reg('u_backend.g_bank[0].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[1]'))",
    "row0_2": "(reg('u_backend.g_bank[0].u_bank.retry_q') & reg('u_backend.g_bank[0].u_bank.retry_row_q[2]')) | ((full ^ reg('u_backend.g_bank[0].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[2]'))",
    "row0_3": "(reg('u_backend.g_bank[0].u_bank.retry_q') & reg('u_backend.g_bank[0].u_bank.retry_row_q[3]')) | ((full ^ reg('u_backend.g_bank[0].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[3]'))",
    "row0_4": "(reg('u_backend.g_bank[0].u_bank.retry_q') & reg('u_backend.g_bank[0].u_bank.retry_row_q[4]')) | ((full ^ reg('u_backend.g_bank[0].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[4]'))",
    "row0_5": "(reg('u_backend.g_bank[0].u_bank.retry_q') & reg('u_backend.g_bank[0].u_bank.retry_row_q[5]')) | ((full ^ reg('u_backend.g_bank[0].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[5]'))",
    "row0_6": "(reg('u_backend.g_bank[0].u_bank.retry_q') & reg('u_backend.g_bank[0].u_bank.retry_row_q[6]')) | ((full ^ reg('u_backend.g_bank[0].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[6]'))",
    "row0_7": "(reg('u_backend.g_bank[0].u_bank.retry_q') & reg('u_backend.g_bank[0].u_bank.retry_row_q[7]')) | ((full ^ reg('u_backend.g_bank[0].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[7]'))",
    "issued0": "array(['u_backend.u_scoreboard.issued[%d]' % (row * 4 + 0) for row in range(256)], ['u_backend.u_crossbar.write_row[0]', 'u_backend.u_crossbar.write_row[1]', 'u_backend.u_crossbar.write_row[2]', 'u_backend.u_crossbar.write_row[3]', 'u_backend.u_crossbar.write_row[4]', 'u_backend.u_crossbar.write_row[5]', 'u_backend.u_crossbar.write_row[6]', 'u_backend.u_crossbar.write_row[7]'])",
    "issued_new0": "array(['u_backend.u_scoreboard.issued[%d]' % (row * 4 + 0) for row in range(256)], [row0_0, row0_1, row0_2, row0_3, row0_4, row0_5, row0_6, row0_7])",
    "read_now1": "reg('u_backend.g_bank[1].u_bank.waiting_valid') | (reg('u_backend.g_port[0].u_arbiter.read_valid') & (full ^ reg('u_backend.g_port[0].u_arbiter.retire_tag[1]')) & reg('u_backend.g_port[0].u_arbiter.retire_tag[0]')) | (reg('u_backend.g_port[1].u_arbiter.read_valid') & (full ^ reg('u_backend.g_port[1].u_arbiter.retire_tag[1]')) & reg('u_backend.g_port[1].u_arbiter.retire_tag[0]'))",
    "take1": "reg('u_backend.u_crossbar.write_valid[1]') & (full ^ read_now1)",
    "take_new1": "take1 & (full ^ reg('u_backend.g_bank[1].u_bank.retry_q'))",
    "check1": "(reg('u_backend.u_crossbar.write_valid[1]') | reg('u_backend.g_bank[1].u_bank.retry_q')) & (full ^ read_now1)",
    "row1_0": "(reg('u_backend.g_bank[1].u_bank.retry_q') & reg('u_backend.g_bank[1].u_bank.retry_row_q[0]')) | ((full ^ reg('u_backend.g_bank[1].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[8]'))",
    "row1_1": "(reg('u_backend.g_bank[1].u_bank.retry_q') & reg('u_backend.g_bank[1].u_bank.retry_row_q[1]')) | ((full ^ reg('u_backend.g_bank[1].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[9]'))",
    "row1_2": "(reg('u_backend.g_bank[1].u_bank.retry_q') & reg('u_backend.g_bank[1].u_bank.retry_row_q[2]')) | ((full ^ reg('u_backend.g_bank[1].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[10]'))",
    "row1_3": "(reg('u_backend.g_bank[1].u_bank.retry_q') & reg('u_backend.g_bank[1].u_bank.retry_row_q[3]')) | ((full ^ reg('u_backend.g_bank[1].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[11]'))",
    "row1_4": "(reg('u_backend.g_bank[1].u_bank.retry_q') & reg('u_backend.g_bank[1].u_bank.retry_row_q[4]')) | ((full ^ reg('u_backend.g_bank[1].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[12]'))",
    "row1_5": "(reg('u_backend.g_bank[1].u_bank.retry_q') & reg('u_backend.g_bank[1].u_bank.retry_row_q[5]')) | ((full ^ reg('u_backend.g_bank[1].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[13]'))",
    "row1_6": "(reg('u_backend.g_bank[1].u_bank.retry_q') & reg('u_backend.g_bank[1].u_bank.retry_row_q[6]')) | ((full ^ reg('u_backend.g_bank[1].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[14]'))",
    "row1_7": "(reg('u_backend.g_bank[1].u_bank.retry_q') & reg('u_backend.g_bank[1].u_bank.retry_row_q[7]')) | ((full ^ reg('u_backend.g_bank[1].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[15]'))",
    "issued1": "array(['u_backend.u_scoreboard.issued[%d]' % (row * 4 + 1) for row in range(256)], ['u_backend.u_crossbar.write_row[8]', 'u_backend.u_crossbar.write_row[9]', 'u_backend.u_crossbar.write_row[10]', 'u_backend.u_crossbar.write_row[11]', 'u_backend.u_crossbar.write_row[12]', 'u_backend.u_crossbar.write_row[13]', 'u_backend.u_crossbar.write_row[14]', 'u_backend.u_crossbar.write_row[15]'])",
    "issued_new1": "array(['u_backend.u_scoreboard.issued[%d]' % (row * 4 + 1) for row in range(256)], [row1_0, row1_1, row1_2, row1_3, row1_4, row1_5, row1_6, row1_7])",
    "read_now2": "reg('u_backend.g_bank[2].u_bank.waiting_valid') | (reg('u_backend.g_port[0].u_arbiter.read_valid') & reg('u_backend.g_port[0].u_arbiter.retire_tag[1]') & (full ^ reg('u_backend.g_port[0].u_arbiter.retire_tag[0]'))) | (reg('u_backend.g_port[1].u_arbiter.read_valid') & reg('u_backend.g_port[1].u_arbiter.retire_tag[1]') & (full ^ reg('u_backend.g_port[1].u_arbiter.retire_tag[0]')))",
    "take2": "reg('u_backend.u_crossbar.write_valid[2]') & (full ^ read_now2)",
    "take_new2": "take2 & (full ^ reg('u_backend.g_bank[2].u_bank.retry_q'))",
    "check2": "(reg('u_backend.u_crossbar.write_valid[2]') | reg('u_backend.g_bank[2].u_bank.retry_q')) & (full ^ read_now2)",
    "row2_0": "(reg('u_backend.g_bank[2].u_bank.retry_q') & reg('u_backend.g_bank[2].u_bank.retry_row_q[0]')) | ((full ^ reg('u_backend.g_bank[2].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[16]'))",
    "row2_1": "(reg('u_backend.g_bank[2].u_bank.retry_q') & reg('u_backend.g_bank[2].u_bank.retry_row_q[1]')) | ((full ^ reg('u_backend.g_bank[2].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[17]'))",
    "row2_2": "(reg('u_backend.g_bank[2].u_bank.retry_q') & reg('u_backend.g_bank[2].u_bank.retry_row_q[2]')) | ((full ^ reg('u_backend.g_bank[2].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[18]'))",
    "row2_3": "(reg('u_backend.g_bank[2].u_bank.retry_q') & reg('u_backend.g_bank[2].u_bank.retry_row_q[3]')) | ((full ^ reg('u_backend.g_bank[2].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[19]'))",
    "row2_4": "(reg('u_backend.g_bank[2].u_bank.retry_q') & reg('u_backend.g_bank[2].u_bank.retry_row_q[4]')) | ((full ^ reg('u_backend.g_bank[2].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[20]'))",
    "row2_5": "(reg('u_backend.g_bank[2].u_bank.retry_q') & reg('u_backend.g_bank[2].u_bank.retry_row_q[5]')) | ((full ^ reg('u_backend.g_bank[2].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[21]'))",
    "row2_6": "(reg('u_backend.g_bank[2].u_bank.retry_q') & reg('u_backend.g_bank[2].u_bank.retry_row_q[6]')) | ((full ^ reg('u_backend.g_bank[2].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[22]'))",
    "row2_7": "(reg('u_backend.g_bank[2].u_bank.retry_q') & reg('u_backend.g_bank[2].u_bank.retry_row_q[7]')) | ((full ^ reg('u_backend.g_bank[2].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[23]'))",
    "issued2": "array(['u_backend.u_scoreboard.issued[%d]' % (row * 4 + 2) for row in range(256)], ['u_backend.u_crossbar.write_row[16]', 'u_backend.u_crossbar.write_row[17]', 'u_backend.u_crossbar.write_row[18]', 'u_backend.u_crossbar.write_row[19]', 'u_backend.u_crossbar.write_row[20]', 'u_backend.u_crossbar.write_row[21]', 'u_backend.u_crossbar.write_row[22]', 'u_backend.u_crossbar.write_row[23]'])",
    "issued_new2": "array(['u_backend.u_scoreboard.issued[%d]' % (row * 4 + 2) for row in range(256)], [row2_0, row2_1, row2_2, row2_3, row2_4, row2_5, row2_6, row2_7])",
    "read_now3": "reg('u_backend.g_bank[3].u_bank.waiting_valid') | (reg('u_backend.g_port[0].u_arbiter.read_valid') & reg('u_backend.g_port[0].u_arbiter.retire_tag[1]') & reg('u_backend.g_port[0].u_arbiter.retire_tag[0]')) | (reg('u_backend.g_port[1].u_arbiter.read_valid') & reg('u_backend.g_port[1].u_arbiter.retire_tag[1]') & reg('u_backend.g_port[1].u_arbiter.retire_tag[0]'))",
    "take3": "reg('u_backend.u_crossbar.write_valid[3]') & (full ^ read_now3)",
    "take_new3": "take3 & (full ^ reg('u_backend.g_bank[3].u_bank.retry_q'))",
    "check3": "(reg('u_backend.u_crossbar.write_valid[3]') | reg('u_backend.g_bank[3].u_bank.retry_q')) & (full ^ read_now3)",
    "row3_0": "(reg('u_backend.g_bank[3].u_bank.retry_q') & reg('u_backend.g_bank[3].u_bank.retry_row_q[0]')) | ((full ^ reg('u_backend.g_bank[3].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[24]'))",
    "row3_1": "(reg('u_backend.g_bank[3].u_bank.retry_q') & reg('u_backend.g_bank[3].u_bank.retry_row_q[1]')) | ((full ^ reg('u_backend.g_bank[3].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[25]'))",
    "row3_2": "(reg('u_backend.g_bank[3].u_bank.retry_q') & reg('u_backend.g_bank[3].u_bank.retry_row_q[2]')) | ((full ^ reg('u_backend.g_bank[3].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[26]'))",
    "row3_3": "(reg('u_backend.g_bank[3].u_bank.retry_q') & reg('u_backend.g_bank[3].u_bank.retry_row_q[3]')) | ((full ^ reg('u_backend.g_bank[3].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[27]'))",
    "row3_4": "(reg('u_backend.g_bank[3].u_bank.retry_q') & reg('u_backend.g_bank[3].u_bank.retry_row_q[4]')) | ((full ^ reg('u_backend.g_bank[3].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[28]'))",
    "row3_5": "(reg('u_backend.g_bank[3].u_bank.retry_q') & reg('u_backend.g_bank[3].u_bank.retry_row_q[5]')) | ((full ^ reg('u_backend.g_bank[3].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[29]'))",
    "row3_6": "(reg('u_backend.g_bank[3].u_bank.retry_q') & reg('u_backend.g_bank[3].u_bank.retry_row_q[6]')) | ((full ^ reg('u_backend.g_bank[3].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[30]'))",
    "row3_7": "(reg('u_backend.g_bank[3].u_bank.retry_q') & reg('u_backend.g_bank[3].u_bank.retry_row_q[7]')) | ((full ^ reg('u_backend.g_bank[3].u_bank.retry_q')) & reg('u_backend.u_crossbar.write_row[31]'))",
    "issued3": "array(['u_backend.u_scoreboard.issued[%d]' % (row * 4 + 3) for row in range(256)], ['u_backend.u_crossbar.write_row[24]', 'u_backend.u_crossbar.write_row[25]', 'u_backend.u_crossbar.write_row[26]', 'u_backend.u_crossbar.write_row[27]', 'u_backend.u_crossbar.write_row[28]', 'u_backend.u_crossbar.write_row[29]', 'u_backend.u_crossbar.write_row[30]', 'u_backend.u_crossbar.write_row[31]'])",
    "issued_new3": "array(['u_backend.u_scoreboard.issued[%d]' % (row * 4 + 3) for row in range(256)], [row3_0, row3_1, row3_2, row3_3, row3_4, row3_5, row3_6, row3_7])"
  },
  "substitutes": [
    {
      "name": "bank 0 write take, to the crossbar and the data register",
      "reach": [
        "u_backend.u_crossbar.*",
        "u_backend.g_bank[[]0[]].u_bank.mem_wdata*"
      ],
      "released": "take0",
      "patched": "take_new0"
    },
    {
      "name": "bank 0 write take, to the check",
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]0[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]0[]].u_bank.mem_we*",
        "u_backend.g_bank[[]0[]].u_bank.mem_addr*"
      ],
      "released": "take0",
      "patched": "check0"
    },
    {
      "name": "bank 0 stage load",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[0].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[0]') & (full ^ reg('u_backend.u_crossbar.write_valid[0]') | take0)"
    },
    {
      "name": "bank 0 pick open",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[0].u_bank.retry_q')",
      "released": "full ^ reg('u_backend.u_crossbar.pick_valid[0]') | full ^ reg('u_backend.u_crossbar.write_valid[0]') | take0"
    },
    {
      "name": "bank 0 pop of result port 0",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[0].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[0]') & (full ^ reg('u_backend.u_crossbar.write_valid[0]') | take0) & reg('u_backend.u_crossbar.pick_select[0]')"
    },
    {
      "name": "bank 0 pop of result port 1",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[0].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[0]') & (full ^ reg('u_backend.u_crossbar.write_valid[0]') | take0) & reg('u_backend.u_crossbar.pick_select[1]')"
    },
    {
      "name": "bank 0 pop of result port 2",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[0].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[0]') & (full ^ reg('u_backend.u_crossbar.write_valid[0]') | take0) & reg('u_backend.u_crossbar.pick_select[2]')"
    },
    {
      "name": "bank 0 pop of result port 3",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[0].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[0]') & (full ^ reg('u_backend.u_crossbar.write_valid[0]') | take0) & reg('u_backend.u_crossbar.pick_select[3]')"
    },
    {
      "name": "bank 0 pop of result port 4",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[0].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[0]') & (full ^ reg('u_backend.u_crossbar.write_valid[0]') | take0) & reg('u_backend.u_crossbar.pick_select[4]')"
    },
    {
      "name": "bank 0 pop of result port 5",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[0].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[0]') & (full ^ reg('u_backend.u_crossbar.write_valid[0]') | take0) & reg('u_backend.u_crossbar.pick_select[5]')"
    },
    {
      "name": "bank 0 pop of result port 6",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[0].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[0]') & (full ^ reg('u_backend.u_crossbar.write_valid[0]') | take0) & reg('u_backend.u_crossbar.pick_select[6]')"
    },
    {
      "name": "bank 0 pop of result port 7",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[0].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[0]') & (full ^ reg('u_backend.u_crossbar.write_valid[0]') | take0) & reg('u_backend.u_crossbar.pick_select[7]')"
    },
    {
      "name": "bank 0 address load",
      "optional": true,
      "reach": [
        "u_backend.g_bank[[]0[]].u_bank.mem_addr*"
      ],
      "released": "read_now0 | reg('u_backend.u_crossbar.write_valid[0]')",
      "patched": "read_now0 | reg('u_backend.u_crossbar.write_valid[0]') | reg('u_backend.g_bank[0].u_bank.retry_q')"
    },
    {
      "name": "bank 0 row bit 0, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]0[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]0[]].u_bank.mem_we*",
        "u_backend.g_bank[[]0[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[0]')",
      "patched": "row0_0"
    },
    {
      "name": "bank 0 row bit 1, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]0[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]0[]].u_bank.mem_we*",
        "u_backend.g_bank[[]0[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[1]')",
      "patched": "row0_1"
    },
    {
      "name": "bank 0 row bit 2, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]0[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]0[]].u_bank.mem_we*",
        "u_backend.g_bank[[]0[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[2]')",
      "patched": "row0_2"
    },
    {
      "name": "bank 0 row bit 3, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]0[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]0[]].u_bank.mem_we*",
        "u_backend.g_bank[[]0[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[3]')",
      "patched": "row0_3"
    },
    {
      "name": "bank 0 row bit 4, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]0[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]0[]].u_bank.mem_we*",
        "u_backend.g_bank[[]0[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[4]')",
      "patched": "row0_4"
    },
    {
      "name": "bank 0 row bit 5, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]0[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]0[]].u_bank.mem_we*",
        "u_backend.g_bank[[]0[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[5]')",
      "patched": "row0_5"
    },
    {
      "name": "bank 0 row bit 6, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]0[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]0[]].u_bank.mem_we*",
        "u_backend.g_bank[[]0[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[6]')",
      "patched": "row0_6"
    },
    {
      "name": "bank 0 row bit 7, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]0[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]0[]].u_bank.mem_we*",
        "u_backend.g_bank[[]0[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[7]')",
      "patched": "row0_7"
    },
    {
      "name": "bank 1 write take, to the crossbar and the data register",
      "reach": [
        "u_backend.u_crossbar.*",
        "u_backend.g_bank[[]1[]].u_bank.mem_wdata*"
      ],
      "released": "take1",
      "patched": "take_new1"
    },
    {
      "name": "bank 1 write take, to the check",
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]1[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]1[]].u_bank.mem_we*",
        "u_backend.g_bank[[]1[]].u_bank.mem_addr*"
      ],
      "released": "take1",
      "patched": "check1"
    },
    {
      "name": "bank 1 stage load",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[1].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[1]') & (full ^ reg('u_backend.u_crossbar.write_valid[1]') | take1)"
    },
    {
      "name": "bank 1 pick open",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[1].u_bank.retry_q')",
      "released": "full ^ reg('u_backend.u_crossbar.pick_valid[1]') | full ^ reg('u_backend.u_crossbar.write_valid[1]') | take1"
    },
    {
      "name": "bank 1 pop of result port 0",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[1].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[1]') & (full ^ reg('u_backend.u_crossbar.write_valid[1]') | take1) & reg('u_backend.u_crossbar.pick_select[8]')"
    },
    {
      "name": "bank 1 pop of result port 1",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[1].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[1]') & (full ^ reg('u_backend.u_crossbar.write_valid[1]') | take1) & reg('u_backend.u_crossbar.pick_select[9]')"
    },
    {
      "name": "bank 1 pop of result port 2",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[1].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[1]') & (full ^ reg('u_backend.u_crossbar.write_valid[1]') | take1) & reg('u_backend.u_crossbar.pick_select[10]')"
    },
    {
      "name": "bank 1 pop of result port 3",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[1].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[1]') & (full ^ reg('u_backend.u_crossbar.write_valid[1]') | take1) & reg('u_backend.u_crossbar.pick_select[11]')"
    },
    {
      "name": "bank 1 pop of result port 4",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[1].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[1]') & (full ^ reg('u_backend.u_crossbar.write_valid[1]') | take1) & reg('u_backend.u_crossbar.pick_select[12]')"
    },
    {
      "name": "bank 1 pop of result port 5",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[1].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[1]') & (full ^ reg('u_backend.u_crossbar.write_valid[1]') | take1) & reg('u_backend.u_crossbar.pick_select[13]')"
    },
    {
      "name": "bank 1 pop of result port 6",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[1].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[1]') & (full ^ reg('u_backend.u_crossbar.write_valid[1]') | take1) & reg('u_backend.u_crossbar.pick_select[14]')"
    },
    {
      "name": "bank 1 pop of result port 7",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[1].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[1]') & (full ^ reg('u_backend.u_crossbar.write_valid[1]') | take1) & reg('u_backend.u_crossbar.pick_select[15]')"
    },
    {
      "name": "bank 1 address load",
      "optional": true,
      "reach": [
        "u_backend.g_bank[[]1[]].u_bank.mem_addr*"
      ],
      "released": "read_now1 | reg('u_backend.u_crossbar.write_valid[1]')",
      "patched": "read_now1 | reg('u_backend.u_crossbar.write_valid[1]') | reg('u_backend.g_bank[1].u_bank.retry_q')"
    },
    {
      "name": "bank 1 row bit 0, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]1[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]1[]].u_bank.mem_we*",
        "u_backend.g_bank[[]1[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[8]')",
      "patched": "row1_0"
    },
    {
      "name": "bank 1 row bit 1, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]1[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]1[]].u_bank.mem_we*",
        "u_backend.g_bank[[]1[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[9]')",
      "patched": "row1_1"
    },
    {
      "name": "bank 1 row bit 2, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]1[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]1[]].u_bank.mem_we*",
        "u_backend.g_bank[[]1[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[10]')",
      "patched": "row1_2"
    },
    {
      "name": "bank 1 row bit 3, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]1[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]1[]].u_bank.mem_we*",
        "u_backend.g_bank[[]1[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[11]')",
      "patched": "row1_3"
    },
    {
      "name": "bank 1 row bit 4, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]1[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]1[]].u_bank.mem_we*",
        "u_backend.g_bank[[]1[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[12]')",
      "patched": "row1_4"
    },
    {
      "name": "bank 1 row bit 5, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]1[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]1[]].u_bank.mem_we*",
        "u_backend.g_bank[[]1[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[13]')",
      "patched": "row1_5"
    },
    {
      "name": "bank 1 row bit 6, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]1[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]1[]].u_bank.mem_we*",
        "u_backend.g_bank[[]1[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[14]')",
      "patched": "row1_6"
    },
    {
      "name": "bank 1 row bit 7, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]1[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]1[]].u_bank.mem_we*",
        "u_backend.g_bank[[]1[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[15]')",
      "patched": "row1_7"
    },
    {
      "name": "bank 2 write take, to the crossbar and the data register",
      "reach": [
        "u_backend.u_crossbar.*",
        "u_backend.g_bank[[]2[]].u_bank.mem_wdata*"
      ],
      "released": "take2",
      "patched": "take_new2"
    },
    {
      "name": "bank 2 write take, to the check",
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]2[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]2[]].u_bank.mem_we*",
        "u_backend.g_bank[[]2[]].u_bank.mem_addr*"
      ],
      "released": "take2",
      "patched": "check2"
    },
    {
      "name": "bank 2 stage load",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[2].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[2]') & (full ^ reg('u_backend.u_crossbar.write_valid[2]') | take2)"
    },
    {
      "name": "bank 2 pick open",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[2].u_bank.retry_q')",
      "released": "full ^ reg('u_backend.u_crossbar.pick_valid[2]') | full ^ reg('u_backend.u_crossbar.write_valid[2]') | take2"
    },
    {
      "name": "bank 2 pop of result port 0",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[2].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[2]') & (full ^ reg('u_backend.u_crossbar.write_valid[2]') | take2) & reg('u_backend.u_crossbar.pick_select[16]')"
    },
    {
      "name": "bank 2 pop of result port 1",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[2].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[2]') & (full ^ reg('u_backend.u_crossbar.write_valid[2]') | take2) & reg('u_backend.u_crossbar.pick_select[17]')"
    },
    {
      "name": "bank 2 pop of result port 2",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[2].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[2]') & (full ^ reg('u_backend.u_crossbar.write_valid[2]') | take2) & reg('u_backend.u_crossbar.pick_select[18]')"
    },
    {
      "name": "bank 2 pop of result port 3",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[2].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[2]') & (full ^ reg('u_backend.u_crossbar.write_valid[2]') | take2) & reg('u_backend.u_crossbar.pick_select[19]')"
    },
    {
      "name": "bank 2 pop of result port 4",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[2].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[2]') & (full ^ reg('u_backend.u_crossbar.write_valid[2]') | take2) & reg('u_backend.u_crossbar.pick_select[20]')"
    },
    {
      "name": "bank 2 pop of result port 5",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[2].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[2]') & (full ^ reg('u_backend.u_crossbar.write_valid[2]') | take2) & reg('u_backend.u_crossbar.pick_select[21]')"
    },
    {
      "name": "bank 2 pop of result port 6",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[2].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[2]') & (full ^ reg('u_backend.u_crossbar.write_valid[2]') | take2) & reg('u_backend.u_crossbar.pick_select[22]')"
    },
    {
      "name": "bank 2 pop of result port 7",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[2].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[2]') & (full ^ reg('u_backend.u_crossbar.write_valid[2]') | take2) & reg('u_backend.u_crossbar.pick_select[23]')"
    },
    {
      "name": "bank 2 address load",
      "optional": true,
      "reach": [
        "u_backend.g_bank[[]2[]].u_bank.mem_addr*"
      ],
      "released": "read_now2 | reg('u_backend.u_crossbar.write_valid[2]')",
      "patched": "read_now2 | reg('u_backend.u_crossbar.write_valid[2]') | reg('u_backend.g_bank[2].u_bank.retry_q')"
    },
    {
      "name": "bank 2 row bit 0, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]2[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]2[]].u_bank.mem_we*",
        "u_backend.g_bank[[]2[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[16]')",
      "patched": "row2_0"
    },
    {
      "name": "bank 2 row bit 1, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]2[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]2[]].u_bank.mem_we*",
        "u_backend.g_bank[[]2[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[17]')",
      "patched": "row2_1"
    },
    {
      "name": "bank 2 row bit 2, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]2[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]2[]].u_bank.mem_we*",
        "u_backend.g_bank[[]2[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[18]')",
      "patched": "row2_2"
    },
    {
      "name": "bank 2 row bit 3, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]2[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]2[]].u_bank.mem_we*",
        "u_backend.g_bank[[]2[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[19]')",
      "patched": "row2_3"
    },
    {
      "name": "bank 2 row bit 4, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]2[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]2[]].u_bank.mem_we*",
        "u_backend.g_bank[[]2[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[20]')",
      "patched": "row2_4"
    },
    {
      "name": "bank 2 row bit 5, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]2[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]2[]].u_bank.mem_we*",
        "u_backend.g_bank[[]2[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[21]')",
      "patched": "row2_5"
    },
    {
      "name": "bank 2 row bit 6, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]2[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]2[]].u_bank.mem_we*",
        "u_backend.g_bank[[]2[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[22]')",
      "patched": "row2_6"
    },
    {
      "name": "bank 2 row bit 7, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]2[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]2[]].u_bank.mem_we*",
        "u_backend.g_bank[[]2[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[23]')",
      "patched": "row2_7"
    },
    {
      "name": "bank 3 write take, to the crossbar and the data register",
      "reach": [
        "u_backend.u_crossbar.*",
        "u_backend.g_bank[[]3[]].u_bank.mem_wdata*"
      ],
      "released": "take3",
      "patched": "take_new3"
    },
    {
      "name": "bank 3 write take, to the check",
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]3[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]3[]].u_bank.mem_we*",
        "u_backend.g_bank[[]3[]].u_bank.mem_addr*"
      ],
      "released": "take3",
      "patched": "check3"
    },
    {
      "name": "bank 3 stage load",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[3].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[3]') & (full ^ reg('u_backend.u_crossbar.write_valid[3]') | take3)"
    },
    {
      "name": "bank 3 pick open",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[3].u_bank.retry_q')",
      "released": "full ^ reg('u_backend.u_crossbar.pick_valid[3]') | full ^ reg('u_backend.u_crossbar.write_valid[3]') | take3"
    },
    {
      "name": "bank 3 pop of result port 0",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[3].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[3]') & (full ^ reg('u_backend.u_crossbar.write_valid[3]') | take3) & reg('u_backend.u_crossbar.pick_select[24]')"
    },
    {
      "name": "bank 3 pop of result port 1",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[3].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[3]') & (full ^ reg('u_backend.u_crossbar.write_valid[3]') | take3) & reg('u_backend.u_crossbar.pick_select[25]')"
    },
    {
      "name": "bank 3 pop of result port 2",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[3].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[3]') & (full ^ reg('u_backend.u_crossbar.write_valid[3]') | take3) & reg('u_backend.u_crossbar.pick_select[26]')"
    },
    {
      "name": "bank 3 pop of result port 3",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[3].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[3]') & (full ^ reg('u_backend.u_crossbar.write_valid[3]') | take3) & reg('u_backend.u_crossbar.pick_select[27]')"
    },
    {
      "name": "bank 3 pop of result port 4",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[3].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[3]') & (full ^ reg('u_backend.u_crossbar.write_valid[3]') | take3) & reg('u_backend.u_crossbar.pick_select[28]')"
    },
    {
      "name": "bank 3 pop of result port 5",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[3].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[3]') & (full ^ reg('u_backend.u_crossbar.write_valid[3]') | take3) & reg('u_backend.u_crossbar.pick_select[29]')"
    },
    {
      "name": "bank 3 pop of result port 6",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[3].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[3]') & (full ^ reg('u_backend.u_crossbar.write_valid[3]') | take3) & reg('u_backend.u_crossbar.pick_select[30]')"
    },
    {
      "name": "bank 3 pop of result port 7",
      "optional": true,
      "and_with": "full ^ reg('u_backend.g_bank[3].u_bank.retry_q')",
      "released": "reg('u_backend.u_crossbar.pick_valid[3]') & (full ^ reg('u_backend.u_crossbar.write_valid[3]') | take3) & reg('u_backend.u_crossbar.pick_select[31]')"
    },
    {
      "name": "bank 3 address load",
      "optional": true,
      "reach": [
        "u_backend.g_bank[[]3[]].u_bank.mem_addr*"
      ],
      "released": "read_now3 | reg('u_backend.u_crossbar.write_valid[3]')",
      "patched": "read_now3 | reg('u_backend.u_crossbar.write_valid[3]') | reg('u_backend.g_bank[3].u_bank.retry_q')"
    },
    {
      "name": "bank 3 row bit 0, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]3[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]3[]].u_bank.mem_we*",
        "u_backend.g_bank[[]3[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[24]')",
      "patched": "row3_0"
    },
    {
      "name": "bank 3 row bit 1, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]3[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]3[]].u_bank.mem_we*",
        "u_backend.g_bank[[]3[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[25]')",
      "patched": "row3_1"
    },
    {
      "name": "bank 3 row bit 2, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]3[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]3[]].u_bank.mem_we*",
        "u_backend.g_bank[[]3[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[26]')",
      "patched": "row3_2"
    },
    {
      "name": "bank 3 row bit 3, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]3[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]3[]].u_bank.mem_we*",
        "u_backend.g_bank[[]3[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[27]')",
      "patched": "row3_3"
    },
    {
      "name": "bank 3 row bit 4, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]3[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]3[]].u_bank.mem_we*",
        "u_backend.g_bank[[]3[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[28]')",
      "patched": "row3_4"
    },
    {
      "name": "bank 3 row bit 5, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]3[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]3[]].u_bank.mem_we*",
        "u_backend.g_bank[[]3[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[29]')",
      "patched": "row3_5"
    },
    {
      "name": "bank 3 row bit 6, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]3[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]3[]].u_bank.mem_we*",
        "u_backend.g_bank[[]3[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[30]')",
      "patched": "row3_6"
    },
    {
      "name": "bank 3 row bit 7, to the check",
      "optional": true,
      "reach": [
        "u_backend.u_scoreboard.*",
        "u_backend.g_bank[[]3[]].u_bank.mem_ce*",
        "u_backend.g_bank[[]3[]].u_bank.mem_we*",
        "u_backend.g_bank[[]3[]].u_bank.mem_addr*"
      ],
      "released": "reg('u_backend.u_crossbar.write_row[31]')",
      "patched": "row3_7"
    },
    {
      "name": "result port 0 ready",
      "register": "u_backend.u_crossbar.ready_q[0]",
      "or_with": "full ^ reg('u_core_reset.reset_stage2_reg')"
    },
    {
      "name": "result port 1 ready",
      "register": "u_backend.u_crossbar.ready_q[1]",
      "or_with": "full ^ reg('u_core_reset.reset_stage2_reg')"
    },
    {
      "name": "result port 2 ready",
      "register": "u_backend.u_crossbar.ready_q[2]",
      "or_with": "full ^ reg('u_core_reset.reset_stage2_reg')"
    },
    {
      "name": "result port 3 ready",
      "register": "u_backend.u_crossbar.ready_q[3]",
      "or_with": "full ^ reg('u_core_reset.reset_stage2_reg')"
    },
    {
      "name": "result port 4 ready",
      "register": "u_backend.u_crossbar.ready_q[4]",
      "or_with": "full ^ reg('u_core_reset.reset_stage2_reg')"
    },
    {
      "name": "result port 5 ready",
      "register": "u_backend.u_crossbar.ready_q[5]",
      "or_with": "full ^ reg('u_core_reset.reset_stage2_reg')"
    },
    {
      "name": "result port 6 ready",
      "register": "u_backend.u_crossbar.ready_q[6]",
      "or_with": "full ^ reg('u_core_reset.reset_stage2_reg')"
    },
    {
      "name": "result port 7 ready",
      "register": "u_backend.u_crossbar.ready_q[7]",
      "or_with": "full ^ reg('u_core_reset.reset_stage2_reg')"
    },
    {
      "name": "bank 0 issued read",
      "kept": true,
      "optional": true,
      "released": "issued0",
      "patched": "issued_new0"
    },
    {
      "name": "bank 1 issued read",
      "kept": true,
      "optional": true,
      "released": "issued1",
      "patched": "issued_new1"
    },
    {
      "name": "bank 2 issued read",
      "kept": true,
      "optional": true,
      "released": "issued2",
      "patched": "issued_new2"
    },
    {
      "name": "bank 3 issued read",
      "kept": true,
      "optional": true,
      "released": "issued3",
      "patched": "issued_new3"
    }
  ]
}
