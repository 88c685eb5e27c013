// RX lane crossing FIFO

module lane_fifo
  import terrapin_pkg::*;
(
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_valid,
  input  logic [CTL_WIDTH-1:0]  wr_ctl,
  input  logic [WORD_WIDTH-1:0] wr_data,
  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  output logic [CTL_WIDTH-1:0]  rd_ctl,
  output logic [WORD_WIDTH-1:0] rd_data,
  output logic                  rd_flush
);

  // The read half takes a word in every cycle that it sees one, so the FIFO never holds more
  // than about five words at the full RX rate. The pointers therefore carry no wrap bit, and no
  // read pointer crosses back for a full flag.
  localparam int DEPTH = 8;
  localparam int ADDRESS_WIDTH = 3;
  localparam int UNIT_WIDTH = CTL_WIDTH + WORD_WIDTH;

  logic [UNIT_WIDTH-1:0] memory [DEPTH];

  logic                     write_reset;
  logic                     write_hold;
  logic                     write_enable;
  logic                     write_clear;
  logic                     write_zero;
  logic                     write_request_done;
  logic                     write_pending;
  logic                     write_request;
  logic                     write_acknowledge;
  logic [ADDRESS_WIDTH-1:0] write_address;
  logic [ADDRESS_WIDTH-1:0] write_address_next;
  logic [ADDRESS_WIDTH-1:0] write_gray;
  logic                     read_request_sync;
  logic                     read_acknowledge_sync;

  logic                     read_reset;
  logic                     read_hold;
  logic                     read_enable;
  logic                     read_request_done;
  logic                     read_pending;
  logic                     read_request;
  logic                     read_acknowledge;
  logic [ADDRESS_WIDTH-1:0] read_address;
  logic [ADDRESS_WIDTH-1:0] read_gray;
  logic [ADDRESS_WIDTH-1:0] write_gray_sync;
  logic                     write_request_sync;
  logic                     write_acknowledge_sync;

  // Flush handshake
  //
  // Each half is held while its own reset, its own pending flush or the other half's request
  // stands. A request is a four-phase handshake: it rises only after the previous acknowledge
  // has fallen, so a late acknowledge is never taken for a new one. The write pointer jumps to
  // zero only while the read half is known to be held, and the write half's acknowledge and
  // the end of its request leave at least one RX cycle after that jump. That cycle is longer
  // than the crossing bound, so the read half sees the zero pointer settled when it is released.

  // Hold and clear the write half
  assign write_reset = !wr_rst_n;
  assign write_hold = write_reset | write_pending | read_request_sync;
  assign write_enable = wr_valid & !write_hold;
  assign write_zero = write_address == '0;
  assign write_clear = write_hold & (read_request_sync | (write_request & read_acknowledge_sync));
  assign write_request_done = write_request & read_acknowledge_sync & write_zero & !write_reset;

  // Advance the write pointer
  always_comb begin
    write_address_next = write_address;
    if (write_clear) begin
      write_address_next = '0;
    end else if (write_enable) begin
      write_address_next = write_address + 1'b1;
    end
  end

  // Write pointer and flush state. A reset never clears the request, because that could
  // release the read half before the pointer is zero. It clears the acknowledge instead,
  // which gives the loop a known state. A low acknowledge only makes the read half wait,
  // and one raised after the reset again means that the read request was seen here and
  // the pointer is zero. The request is written as a sum, so an unknown start value
  // settles as soon as the acknowledge copy is low.
  always_ff @(posedge wr_clk) begin
    write_address <= write_address_next;
    write_gray <= write_address_next ^ (write_address_next >> 1);
    write_pending <= write_reset | (write_pending & !write_request_done);
    write_request <= (write_request & !write_request_done)
                     | ((write_reset | write_pending) & !read_acknowledge_sync);
    write_acknowledge <= read_request_sync & write_zero & !write_reset;
  end

  // Write a word
  always_ff @(posedge wr_clk) begin
    if (write_enable) begin
      memory[write_address] <= {wr_ctl, wr_data};
    end
  end

  // Synchronizers into the write half. These and the ones below are kept out of reset.
  // Clearing a copy of an acknowledge would let a new request rise while the old
  // acknowledge is still up, and the old one would then be taken for the new.
  sync_bit u_read_request_sync (
    .clk(wr_clk),
    .rst_n(1'b1),
    .d(read_request),
    .q(read_request_sync)
  );

  sync_bit u_read_acknowledge_sync (
    .clk(wr_clk),
    .rst_n(1'b1),
    .d(read_acknowledge),
    .q(read_acknowledge_sync)
  );

  // Synchronizers into the read half
  for (genvar i = 0; i < ADDRESS_WIDTH; i++) begin : g_write_gray_sync
    sync_bit u_sync (
      .clk(rd_clk),
      .rst_n(1'b1),
      .d(write_gray[i]),
      .q(write_gray_sync[i])
    );
  end

  sync_bit u_write_request_sync (
    .clk(rd_clk),
    .rst_n(1'b1),
    .d(write_request),
    .q(write_request_sync)
  );

  sync_bit u_write_acknowledge_sync (
    .clk(rd_clk),
    .rst_n(1'b1),
    .d(write_acknowledge),
    .q(write_acknowledge_sync)
  );

  // Hold the read half
  assign read_reset = !rd_rst_n;
  assign read_hold = read_reset | read_pending | write_request_sync;
  assign read_gray = read_address ^ (read_address >> 1);
  assign read_enable = !read_hold & (read_gray != write_gray_sync);
  assign read_request_done = read_request & write_acknowledge_sync & !read_reset;

  // Read pointer and flush state
  always_ff @(posedge rd_clk) begin
    if (read_hold) begin
      read_address <= '0;
    end else if (read_enable) begin
      read_address <= read_address + 1'b1;
    end
    read_pending <= read_reset | (read_pending & !read_request_done);
    read_request <= (read_request & !read_request_done)
                    | ((read_reset | read_pending) & !write_acknowledge_sync);
    read_acknowledge <= write_request_sync & !read_reset;
  end

  // Load the read register. The memory reaches it through the read mux alone, because the
  // constraints bound this crossing to one core_clk period.
  always_ff @(posedge rd_clk) begin
    rd_valid <= read_enable;
    rd_flush <= read_hold;
    if (read_enable) begin
      {rd_ctl, rd_data} <= memory[read_address];
    end
  end

endmodule
