// TX framer

module tx_framer
  import terrapin_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                lane_rst_n,

  input  logic                                reserve,
  output logic                                slot_free,

  input  logic [BANKS-1:0]                    return_valid,
  input  logic [BANKS-1:0][2:0]               return_chan,
  input  logic [BANKS-1:0][RESULT_WIDTH-1:0]  return_data,

  input  logic                                xoff,
  input  logic [CHANNELS-1:0][7:0]            credit_limit,
  input  logic [CHANNELS-1:0]                 credit_reset_flag,
  input  logic [CHANNELS-1:0]                 chan_restart,

  output logic [WORD_WIDTH-1:0]               tx_data,
  output logic [CTL_WIDTH-1:0]                tx_ctl,
  output logic                                tx_valid
);

  localparam int QUEUE_DEPTH = 4;
  localparam int BURST_WIDTH = $clog2(MAX_TX_BURST + 1);

  localparam int UNIT_WIDTH = CTL_WIDTH + WORD_WIDTH;

  // Idle control word held in the lane flops during reset, reporting channel 0 with every field zero
  localparam logic [WORD_WIDTH-1:0] IDLE_FIELDS = '0;
  localparam logic [23:0] IDLE_CRC = crc24_step(CRC_INIT, {CTL_CONTROL, IDLE_FIELDS});

  // CRC steps as parity masks
  // The CRC is linear, so each result bit is the parity of the input bits that its mask selects.
  // Written this way, synthesis builds balanced XOR trees instead of the serial chain of the bit loop.
  typedef logic [23:0][23 + UNIT_WIDTH:0] step_masks_t;
  typedef logic [23:0][UNIT_WIDTH-1:0] unit_masks_t;

  function automatic step_masks_t single_step_masks();
    step_masks_t masks;
    for (int k = 0; k < 24 + UNIT_WIDTH; k++) begin
      logic [23 + UNIT_WIDTH:0] probe;
      logic [23:0] result;
      probe = (24 + UNIT_WIDTH)'(1) << k;
      result = crc24_step(probe[23 + UNIT_WIDTH:UNIT_WIDTH], probe[UNIT_WIDTH-1:0]);
      for (int i = 0; i < 24; i++) begin
        masks[i][k] = result[i];
      end
    end
    return masks;
  endfunction

  function automatic step_masks_t double_step_masks();
    step_masks_t masks;
    for (int k = 0; k < 24 + UNIT_WIDTH; k++) begin
      logic [23 + UNIT_WIDTH:0] probe;
      logic [23:0] result;
      probe = (24 + UNIT_WIDTH)'(1) << k;
      result = crc24_step(crc24_step(probe[23 + UNIT_WIDTH:UNIT_WIDTH], probe[UNIT_WIDTH-1:0]), '0);
      for (int i = 0; i < 24; i++) begin
        masks[i][k] = result[i];
      end
    end
    return masks;
  endfunction

  function automatic unit_masks_t unit_step_masks();
    unit_masks_t masks;
    for (int k = 0; k < UNIT_WIDTH; k++) begin
      logic [23:0] result;
      result = crc24_step('0, UNIT_WIDTH'(1) << k);
      for (int i = 0; i < 24; i++) begin
        masks[i][k] = result[i];
      end
    end
    return masks;
  endfunction

  localparam step_masks_t SINGLE_STEP = single_step_masks();
  localparam step_masks_t DOUBLE_STEP = double_step_masks();
  localparam unit_masks_t UNIT_STEP = unit_step_masks();
  localparam logic [23:0] INIT_STEP = crc24_step(CRC_INIT, '0);

  // Response queue, reserved at the grant
  logic [QUEUE_DEPTH-1:0][2:0]             queue_chan;
  logic [QUEUE_DEPTH-1:0][RESULT_WIDTH-1:0] queue_data;
  logic [1:0]                              queue_write;
  logic [1:0]                              queue_read;
  logic [2:0]                              queue_count;
  logic [2:0]                              pending;
  logic [2:0]                              pending_next;

  logic                     incoming_valid;
  logic [2:0]               incoming_chan;
  logic [RESULT_WIDTH-1:0]  incoming_data;

  // Burst and report state
  logic                     second_half;
  logic                     burst_open;
  logic [2:0]               burst_chan;
  logic [BURST_WIDTH-1:0]   burst_count;
  logic [2:0]               report_chan;
  logic                     xoff_sent;
  logic [23:0]              crc_lag;
  logic                     last_control;
  logic [23:0]              crc_before;
  logic [23:0]              crc_carry;
  logic [23:0]              crc_fields;
  logic [CHANNELS-1:0][7:0] sent_total;
  logic [CHANNELS-1:0][7:0] sent_total_next;
  logic [2:0]               report_chan_next;
  logic [2:0]               head_chan_next;
  logic [7:0]               report_limit;
  logic [7:0]               report_sent;
  logic [7:0]               head_sent;

  // Word choice
  logic                     head_valid;
  logic [2:0]               head_chan;
  logic [RESULT_WIDTH-1:0]  head_data;
  logic                     force_control;
  logic                     send_first;
  logic                     send_control;
  logic                     open_burst;
  logic [CTL_WIDTH-1:0]     word_ctl;
  logic [WORD_WIDTH-1:0]    word_data;
  logic [WORD_WIDTH-1:0]    control_data;

  // Collect bank read data for this port
  always_comb begin
    incoming_valid = |return_valid;
    incoming_chan = '0;
    incoming_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      incoming_chan = incoming_chan | (return_chan[b] & {3{return_valid[b]}});
      incoming_data = incoming_data | (return_data[b] & {RESULT_WIDTH{return_valid[b]}});
    end
  end

  always_ff @(posedge clk) begin
    if (incoming_valid) begin
      queue_chan[queue_write] <= incoming_chan;
      queue_data[queue_write] <= incoming_data;
    end
  end

  assign head_valid = queue_count != '0;
  assign head_data = queue_data[queue_read];

  // Register the head's channel and the report fields a cycle ahead, from next-state values
  always_comb begin
    logic [1:0] read_next;
    read_next = queue_read + 2'(second_half);
    if (incoming_valid && queue_write == read_next) begin
      head_chan_next = incoming_chan;
    end else begin
      head_chan_next = queue_chan[read_next];
    end
    report_chan_next = send_control ? report_chan + 1'b1 : report_chan;
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan_restart[c]) begin
        sent_total_next[c] = '0;
      end else if (second_half && head_chan == 3'(c)) begin
        sent_total_next[c] = sent_total[c] + 1'b1;
      end else begin
        sent_total_next[c] = sent_total[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_chan <= '0;
      report_limit <= '0;
      report_sent <= '0;
      head_sent <= '0;
    end else begin
      head_chan <= head_chan_next;
      report_limit <= credit_limit[report_chan_next];
      report_sent <= sent_total_next[report_chan_next];
      head_sent <= sent_total_next[head_chan_next];
    end
  end

  // Choose the next word: second half, first half within the burst, else a control word
  always_comb begin
    force_control = (burst_count != '0) && (xoff || xoff_sent);
    send_first = !second_half && head_valid && burst_open && head_chan == burst_chan
                 && burst_count != BURST_WIDTH'(MAX_TX_BURST) && !force_control;
    send_control = !second_half && !send_first;
    open_burst = send_control && head_valid;
  end

  // Build the control word, which opens a burst whenever a response waits
  // Its fields depend on the queue head alone, not on the word choice, to keep them short of the CRC.
  always_comb begin
    control_data = {head_valid,
                    head_valid ? head_chan : 3'b000,
                    xoff,
                    report_chan,
                    report_limit,
                    report_sent,
                    head_valid ? head_sent : 8'h00,
                    credit_reset_flag,
                    24'h000000};
  end

  // Pick the word
  always_comb begin
    if (second_half) begin
      word_ctl = CTL_DATA;
      word_data = head_data[RESULT_WIDTH-1:WORD_WIDTH];
    end else if (send_first) begin
      word_ctl = CTL_DATA;
      word_data = head_data[WORD_WIDTH-1:0];
    end else begin
      word_ctl = CTL_CONTROL;
      word_data = control_data;
    end
  end

  // Fold the word on the lane into the CRC a cycle late, which keeps the word choice out of the XOR trees
  // crc_lag covers the words after the last control word up to, but not including, the one on the lane.
  // A control word's CRC is then the lane word's and its own step applied to crc_lag, and the two
  // steps are one linear map of crc_lag and the lane word.
  always_comb begin
    last_control = tx_ctl == CTL_CONTROL;
    for (int i = 0; i < 24; i++) begin
      crc_before[i] = ^(SINGLE_STEP[i] & {crc_lag, tx_ctl, tx_data});
      crc_carry[i] = ^(DOUBLE_STEP[i] & {crc_lag, tx_ctl, tx_data});
      crc_fields[i] = ^(UNIT_STEP[i] & {CTL_CONTROL, control_data});
    end
    if (last_control) begin
      crc_before = CRC_INIT;
      crc_carry = INIT_STEP;
    end
  end

  // Drive the lane straight from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ctl <= CTL_CONTROL;
      tx_data <= {IDLE_FIELDS[WORD_WIDTH-1:24], IDLE_CRC};
    end else begin
      tx_ctl <= word_ctl;
      tx_data <= send_control ? {word_data[WORD_WIDTH-1:24], crc_carry ^ crc_fields} : word_data;
    end
  end

  // Follow the lane's own reset synchronizer, which stands on the lane's clock leaf beside the TX
  // flops, so that the valid bit meets the same window at the pins as the data. It may release a
  // cycle before or after the core reset, and the idle word above is valid in either case.
  assign tx_valid = lane_rst_n;

  // Advance the burst, report and CRC state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      burst_open <= 1'b0;
      burst_chan <= '0;
      burst_count <= '0;
      report_chan <= 3'd1;
      xoff_sent <= 1'b0;
    end else if (send_control) begin
      burst_open <= open_burst;
      burst_chan <= head_chan;
      burst_count <= '0;
      report_chan <= report_chan_next;
      xoff_sent <= xoff;
    end else begin
      second_half <= !second_half;
      if (second_half) begin
        burst_count <= burst_count + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_lag <= CRC_INIT;
    end else begin
      crc_lag <= crc_before;
    end
  end

  // Count responses sent per channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_total <= '0;
    end else begin
      sent_total <= sent_total_next;
    end
  end

  // Queue pointers and reservations
  always_comb begin
    pending_next = pending + 3'(reserve) - 3'(second_half);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      pending <= '0;
      slot_free <= 1'b0;
    end else begin
      queue_write <= queue_write + 2'(incoming_valid);
      queue_read <= queue_read + 2'(second_half);
      queue_count <= queue_count + 3'(incoming_valid) - 3'(second_half);
      pending <= pending_next;
      slot_free <= pending_next != 3'(QUEUE_DEPTH);
    end
  end

endmodule
