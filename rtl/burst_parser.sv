// RX burst parser

module burst_parser
  import terrapin_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     word_valid,
  input  logic [CTL_WIDTH-1:0]     word_ctl,
  input  logic [WORD_WIDTH-1:0]    word_data,
  input  logic                     lane_flush,
  output logic                     cmd_valid,
  output logic [2:0]               cmd_chan,
  output logic [2:0]               cmd_engine,
  output logic [PROFILE_WIDTH-1:0] cmd_profile,
  output logic [KEY_WIDTH-1:0]     cmd_key,
  output logic                     close_valid,
  output logic                     close_commit,
  output logic                     report_valid,
  output logic [2:0]               report_chan,
  output logic [7:0]               report_sent,
  output logic [7:0]               report_grant,
  output logic [7:0]               report_echo
);

  localparam logic [1:0] EXPECT_HEADER = 2'd0;
  localparam logic [1:0] EXPECT_KEY_LOW = 2'd1;
  localparam logic [1:0] EXPECT_KEY_HIGH = 2'd2;
  localparam int UNIT_WIDTH = CTL_WIDTH + WORD_WIDTH;
  localparam int CRC_WIDTH = 24;

  logic                  is_control;
  logic                  is_header;
  logic                  is_data;
  logic [UNIT_WIDTH-1:0] crc_unit;
  logic [UNIT_WIDTH-1:0] check_unit;
  logic [CRC_WIDTH-1:0]  crc_next;
  logic [CRC_WIDTH-1:0]  crc_syndrome;
  logic                  crc_ok;
  logic                  control_taken;
  logic                  stray_word;
  logic                  burst_word;
  logic                  header_taken;
  logic                  key_low_taken;
  logic                  key_high_taken;
  logic                  command_done;
  logic                  format_error;

  logic                  flush_start;

  logic [CRC_WIDTH-1:0]  crc;
  logic                  flush_seen;
  logic                  resync;
  logic                  burst_open;
  logic                  burst_doomed;
  logic [1:0]            expected;
  logic [3:0]            command_count;
  logic                  two_keys;
  logic [WORD_WIDTH-1:0] key_low;
  logic [WORD_WIDTH-1:0] key_high;

  // Decode the word
  assign is_control = word_ctl == CTL_CONTROL;
  assign is_header = word_ctl == CTL_HEADER;
  assign is_data = word_ctl == CTL_DATA;

  // Check and advance the CRC. The check takes the control word with its CRC field as zero
  // through a network of its own, so the compare does not wait for the word type decode.
  assign crc_unit = {word_ctl, word_data};
  assign check_unit = {word_ctl, word_data[WORD_WIDTH-1:CRC_WIDTH], {CRC_WIDTH{1'b0}}};
  assign crc_next = crc24_step(crc, crc_unit);
  assign crc_syndrome = crc24_step(crc, check_unit) ^ word_data[CRC_WIDTH-1:0];
  assign crc_ok = crc_syndrome == '0;

  // Take a control word, unless a flush left the lane waiting for one with a good CRC
  assign control_taken = word_valid & is_control & (!resync | crc_ok);

  // Sort the other words
  assign stray_word = word_valid & !is_control & !resync & !burst_open;
  assign burst_word = word_valid & !is_control & burst_open & !burst_doomed;
  assign header_taken = burst_word & is_header & expected == EXPECT_HEADER
                        & command_count != 4'(MAX_BURST_COMMANDS);
  assign key_low_taken = burst_word & is_data & expected == EXPECT_KEY_LOW;
  assign key_high_taken = burst_word & is_data & expected == EXPECT_KEY_HIGH;
  assign command_done = key_high_taken | (key_low_taken & !two_keys);
  assign format_error = burst_word & !header_taken & !key_low_taken & !key_high_taken;

  // Find the start of a flush. A flush that is already on when the parser leaves reset
  // comes from that same reset, and the reset has already returned every channel to its
  // default, so only a flush that starts later counts as a discard.
  assign flush_start = lane_flush & !flush_seen;

  always_ff @(posedge clk) begin
    flush_seen <= !rst_n | lane_flush;
  end

  // Restart the CRC after every control word
  always_ff @(posedge clk) begin
    if (!rst_n || lane_flush) begin
      crc <= CRC_INIT;
    end else if (word_valid && is_control) begin
      crc <= CRC_INIT;
    end else if (word_valid) begin
      crc <= crc_next;
    end
  end

  // Track the burst. A stray word outside a burst opens a doomed one, so that the next
  // control word discards it.
  always_ff @(posedge clk) begin
    if (!rst_n || lane_flush) begin
      resync <= 1'b1;
      burst_open <= 1'b0;
      burst_doomed <= 1'b0;
    end else if (control_taken) begin
      resync <= 1'b0;
      burst_open <= word_data[63];
      burst_doomed <= !crc_ok;
    end else if (stray_word) begin
      burst_open <= 1'b1;
      burst_doomed <= 1'b1;
    end else if (format_error) begin
      burst_doomed <= 1'b1;
    end
  end

  // Step through the commands of a burst
  always_ff @(posedge clk) begin
    if (!rst_n || lane_flush || control_taken) begin
      expected <= EXPECT_HEADER;
    end else if (header_taken) begin
      expected <= EXPECT_KEY_LOW;
    end else if (key_low_taken && two_keys) begin
      expected <= EXPECT_KEY_HIGH;
    end else if (command_done) begin
      expected <= EXPECT_HEADER;
    end
  end

  // Count the commands of a burst
  always_ff @(posedge clk) begin
    if (!rst_n || control_taken) begin
      command_count <= '0;
    end else if (header_taken) begin
      command_count <= command_count + 1'b1;
    end
  end

  // Pass commands, closes and reports
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      close_valid <= 1'b0;
      report_valid <= 1'b0;
    end else begin
      cmd_valid <= command_done;
      close_valid <= flush_start | (burst_open & control_taken);
      report_valid <= word_valid & is_control & crc_ok;
    end
  end

  // Judge the closed burst. Every flush that starts out of reset closes with a discard,
  // open burst or not, because the RX words lost in it may have held a whole burst.
  always_ff @(posedge clk) begin
    close_commit <= !lane_flush & crc_ok & !burst_doomed & expected == EXPECT_HEADER;
  end

  // Hold the burst channel and the command fields
  always_ff @(posedge clk) begin
    if (control_taken && word_data[63]) begin
      cmd_chan <= word_data[62:60];
    end
    if (header_taken) begin
      cmd_engine <= word_data[63:61];
      two_keys <= word_data[60];
      cmd_profile <= word_data[59:38];
    end
    if (key_low_taken) begin
      key_low <= word_data;
    end
    if (key_low_taken && !two_keys) begin
      key_high <= '0;
    end else if (key_high_taken) begin
      key_high <= word_data;
    end
  end

  assign cmd_key = {key_high, key_low};

  // Keep the credit fields of every control word. They are read only with report_valid,
  // so the load leaves the CRC compare out of its enable, which is the parser's longest path.
  always_ff @(posedge clk) begin
    if (word_valid & is_control) begin
      report_chan <= word_data[59:57];
      report_sent <= word_data[56:49];
      report_grant <= word_data[48:41];
      report_echo <= word_data[40:33];
    end
  end

endmodule
