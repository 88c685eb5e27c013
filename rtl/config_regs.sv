// Configuration registers and counters

module config_regs
  import terrapin_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // Handshake from the ring node
  input  logic        request,
  input  logic        request_write,
  input  logic [7:0]  request_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] request_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        acknowledge,
  output logic        response_ok,
  output logic [31:0] read_data,

  // CHAN_CFG write to the tag allocators
  output logic                 cfg_write_valid,
  output logic [3:0]           cfg_write_chan,
  output logic [TAG_WIDTH-1:0] cfg_write_base,
  output logic [TAG_WIDTH:0]   cfg_write_size,
  output logic                 cfg_write_enable,

  // Channel readback
  input  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH-1:0] cfg_base,
  input  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0]   cfg_size,
  input  logic [GLOBAL_CHANNELS-1:0][1:0]           chan_state,
  input  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0]   tags_in_use,

  // Events to count
  input  logic [PORTS-1:0] discard_count_pulse,
  input  logic [PORTS-1:0] drop_count_pulse,
  input  logic             stale_result_pulse
);

  logic request_sync;
  logic access;
  logic access_write;
  logic [7:0] access_address;
  logic capture;

  logic [PORTS-1:0] discard_event;
  logic [PORTS-1:0] drop_event;
  logic stale_event;
  logic [PORTS-1:0][31:0] discards;
  logic [PORTS-1:0][31:0] drops;
  logic [31:0] stale_results;

  logic [3:0] channel;
  logic [31:0] channel_config;
  logic [31:0] channel_status;
  logic [31:0] selected;

  // Synchronize the request
  // The chain has no reset, so a request that is up during a core reset is seen there and
  // acknowledged as cancelled instead of being carried out when the reset ends.
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  // Capture the request fields, then access in the next cycle
  assign capture = request_sync && !acknowledge && !access;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= capture;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      access_write <= request_write;
      access_address <= request_address;
    end
  end

  // Hold the write fields from the capture on, and pulse the write after the access
  always_ff @(posedge clk) begin
    if (capture && request_write) begin
      cfg_write_chan <= request_address[3:0];
      cfg_write_base <= request_data[TAG_WIDTH-1:0];
      cfg_write_size <= request_data[16 +: TAG_WIDTH + 1];
      cfg_write_enable <= request_data[31];
    end
  end

  // Run the acknowledge half of the handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= request_sync;
      response_ok <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
      response_ok <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Select the read value
  assign channel = access_address[3:0];

  always_comb begin
    channel_config = '0;
    channel_config[TAG_WIDTH-1:0] = cfg_base[channel];
    channel_config[16 +: TAG_WIDTH + 1] = cfg_size[channel];
    channel_config[31] = chan_state[channel] != CHAN_DISABLED;
  end

  always_comb begin
    channel_status = '0;
    channel_status[TAG_WIDTH:0] = tags_in_use[channel];
    channel_status[17:16] = chan_state[channel];
  end

  always_comb begin
    selected = '0;
    if (access_address[7:4] == REG_CHAN_CFG[7:4]) begin
      selected = channel_config;
    end else if (access_address[7:4] == REG_CHAN_STATUS[7:4]) begin
      selected = channel_status;
    end else begin
      case (access_address)
        REG_DISCARDS_A: selected = discards[0];
        REG_DISCARDS_B: selected = discards[1];
        REG_DROPS_A: selected = drops[0];
        REG_DROPS_B: selected = drops[1];
        REG_STALE_RESULTS: selected = stale_results;
        default: selected = '0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (access && !access_write) begin
      read_data <= selected;
    end
  end

  // Pulse a CHAN_CFG write for one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_write_valid <= 1'b0;
    end else begin
      cfg_write_valid <= access && access_write && (access_address[7:4] == REG_CHAN_CFG[7:4]);
    end
  end

  // Register the events, then count them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discard_event <= '0;
      drop_event <= '0;
      stale_event <= 1'b0;
    end else begin
      discard_event <= discard_count_pulse;
      drop_event <= drop_count_pulse;
      stale_event <= stale_result_pulse;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      discards <= '0;
      drops <= '0;
      stale_results <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (discard_event[p]) begin
          discards[p] <= discards[p] + 32'd1;
        end
        if (drop_event[p]) begin
          drops[p] <= drops[p] + 32'd1;
        end
      end
      if (stale_event) begin
        stale_results <= stale_results + 32'd1;
      end
    end
  end

endmodule
