// TX framer

module tx_framer
  import terrapin_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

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

  // Idle control word held in the lane flops during reset, reporting channel 0 with every field zero
  localparam logic [WORD_WIDTH-1:0] IDLE_FIELDS = '0;
  localparam logic [23:0] IDLE_CRC = crc24_step(CRC_INIT, {CTL_CONTROL, IDLE_FIELDS});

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
  logic [23:0]              crc;
  logic [CHANNELS-1:0][7:0] sent_total;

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
  logic [23:0]              word_crc;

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
  assign head_chan = queue_chan[queue_read];
  assign head_data = queue_data[queue_read];

  // Choose the next word: second half, first half within the burst, else a control word
  always_comb begin
    force_control = (burst_count != '0) && (xoff || xoff_sent);
    send_first = !second_half && head_valid && burst_open && head_chan == burst_chan
                 && burst_count != BURST_WIDTH'(MAX_TX_BURST) && !force_control;
    send_control = !second_half && !send_first;
    open_burst = send_control && head_valid;
  end

  // Build the word
  always_comb begin
    if (second_half) begin
      word_ctl = CTL_DATA;
      word_data = head_data[RESULT_WIDTH-1:WORD_WIDTH];
    end else if (send_first) begin
      word_ctl = CTL_DATA;
      word_data = head_data[WORD_WIDTH-1:0];
    end else begin
      word_ctl = CTL_CONTROL;
      word_data = {open_burst,
                   open_burst ? head_chan : 3'b000,
                   xoff,
                   report_chan,
                   credit_limit[report_chan],
                   sent_total[report_chan],
                   open_burst ? sent_total[head_chan] : 8'h00,
                   credit_reset_flag,
                   24'h000000};
    end
    word_crc = crc24_step(crc, {word_ctl, word_data});
  end

  // Drive the lane straight from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_ctl <= CTL_CONTROL;
      tx_data <= {IDLE_FIELDS[WORD_WIDTH-1:24], IDLE_CRC};
    end else begin
      tx_ctl <= word_ctl;
      tx_data <= send_control ? {word_data[WORD_WIDTH-1:24], word_crc} : word_data;
    end
  end

  // Follow the reset directly: the idle word above is valid in the first cycle after it
  assign tx_valid = rst_n;

  // Advance the burst, report and CRC state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_half <= 1'b0;
      burst_open <= 1'b0;
      burst_chan <= '0;
      burst_count <= '0;
      report_chan <= 3'd1;
      xoff_sent <= 1'b0;
      crc <= CRC_INIT;
    end else if (send_control) begin
      burst_open <= open_burst;
      burst_chan <= head_chan;
      burst_count <= '0;
      report_chan <= report_chan + 1'b1;
      xoff_sent <= xoff;
      crc <= CRC_INIT;
    end else begin
      second_half <= !second_half;
      crc <= word_crc;
      if (second_half) begin
        burst_count <= burst_count + 1'b1;
      end
    end
  end

  // Count responses sent per channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_total <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (chan_restart[c]) begin
          sent_total[c] <= '0;
        end else if (second_half && head_chan == 3'(c)) begin
          sent_total[c] <= sent_total[c] + 1'b1;
        end
      end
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
