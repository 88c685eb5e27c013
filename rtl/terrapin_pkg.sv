// Terrapin-LAR constants

package terrapin_pkg;

  // Sizes
  localparam int PORTS = 2;
  localparam int CHANNELS = 8;
  localparam int GLOBAL_CHANNELS = PORTS * CHANNELS;
  localparam int ENGINES = 8;
  localparam int RESULT_PORTS = 8;
  localparam int BANKS = 4;
  localparam int TAGS = 1024;
  localparam int TAG_WIDTH = 10;
  localparam int ROW_WIDTH = 8;
  localparam int KEY_WIDTH = 128;
  localparam int PROFILE_WIDTH = 22;
  localparam int RESULT_WIDTH = 128;
  localparam int WORD_WIDTH = 64;
  localparam int CTL_WIDTH = 3;
  localparam int SCAN_CHAINS = 20;

  // Queues
  localparam int WQ_DEPTH = 2;
  localparam int CQ_DEPTH = 32;
  localparam int XOFF_ON = 8;
  localparam int XOFF_OFF = 4;
  localparam int MAX_BURST_COMMANDS = 8;
  localparam int MAX_TX_BURST = 8;
  localparam int QUIET_CYCLES = 512;

  // Lane word types
  localparam logic [2:0] CTL_CONTROL = 3'b100;
  localparam logic [2:0] CTL_HEADER = 3'b001;
  localparam logic [2:0] CTL_DATA = 3'b010;

  // CRC-24
  localparam logic [23:0] CRC_POLY = 24'h328B63;
  localparam logic [23:0] CRC_INIT = 24'hFFFFFF;

  // Channel states
  localparam logic [1:0] CHAN_DISABLED = 2'd0;
  localparam logic [1:0] CHAN_QUIET = 2'd1;
  localparam logic [1:0] CHAN_FLAG = 2'd2;
  localparam logic [1:0] CHAN_READY = 2'd3;

  // Tag scoreboard states
  localparam logic [1:0] TAG_FREE = 2'd0;
  localparam logic [1:0] TAG_ISSUED = 2'd1;
  localparam logic [1:0] TAG_DONE = 2'd2;

  // Ring
  localparam logic [5:0] RING_NODE_ADDR = 6'h21;
  localparam int RING_DELAY = 7;

  // Register map
  localparam logic [7:0] REG_CHAN_CFG = 8'h00;
  localparam logic [7:0] REG_CHAN_STATUS = 8'h20;
  localparam logic [7:0] REG_DISCARDS_A = 8'h40;
  localparam logic [7:0] REG_DISCARDS_B = 8'h41;
  localparam logic [7:0] REG_DROPS_A = 8'h42;
  localparam logic [7:0] REG_DROPS_B = 8'h43;
  localparam logic [7:0] REG_STALE_RESULTS = 8'h44;

  // Advance a CRC-24 over one 67-bit lane unit, MSB first
  function automatic logic [23:0] crc24_step(input logic [23:0] crc, input logic [66:0] unit);
    logic [23:0] next;
    next = crc;
    for (int i = 66; i >= 0; i--) begin
      if (next[23] ^ unit[i]) begin
        next = {next[22:0], 1'b0} ^ CRC_POLY;
      end else begin
        next = {next[22:0], 1'b0};
      end
    end
    return next;
  endfunction

endpackage
