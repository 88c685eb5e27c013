// Reorder bank

module reorder_bank
  import terrapin_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                write_valid,
  input  logic [ROW_WIDTH-1:0]                write_row,
  input  logic [RESULT_WIDTH-1:0]             write_data,
  input  logic                                write_issued,
  output logic                                write_take,

  input  logic [PORTS-1:0]                    read_valid,
  input  logic [PORTS-1:0][ROW_WIDTH-1:0]     read_row,
  input  logic [PORTS-1:0][2:0]               read_chan,

  output logic [PORTS-1:0]                    return_valid,
  output logic [2:0]                          return_chan,
  output logic [RESULT_WIDTH-1:0]             return_data
);

  // Read held back one cycle by the other port
  logic                  waiting_valid;
  logic                  waiting_port;
  logic [ROW_WIDTH-1:0]  waiting_row;
  logic [2:0]            waiting_chan;
  logic                  priority_port;

  logic                  read_now;
  logic                  read_port;
  logic [ROW_WIDTH-1:0]  read_addr;
  logic [2:0]            read_channel;
  logic                  conflict;

  // Macro inputs
  logic                     mem_ce;
  logic                     mem_we;
  logic [ROW_WIDTH-1:0]     mem_addr;
  logic [RESULT_WIDTH-1:0]  mem_wdata;
  logic [RESULT_WIDTH-1:0]  mem_rdata;

  // Read return pipeline
  logic [PORTS-1:0]  access_valid;
  logic [2:0]        access_chan;
  logic [PORTS-1:0]  output_valid;
  logic [2:0]        output_chan;

  // Pick the read of this cycle
  // A held read goes first and no new read can meet it, because each arbiter grants at most
  // every other cycle, so the wait is never longer than one cycle.
  always_comb begin
    conflict = read_valid[0] && read_valid[1];
    read_now = waiting_valid || (|read_valid);
    if (waiting_valid) begin
      read_port = waiting_port;
    end else if (conflict) begin
      read_port = priority_port;
    end else begin
      read_port = read_valid[1];
    end
    read_addr = waiting_valid ? waiting_row : read_row[read_port];
    read_channel = waiting_valid ? waiting_chan : read_chan[read_port];
  end

  // Hold the losing port and alternate priority
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
      priority_port <= 1'b0;
    end else begin
      waiting_valid <= !waiting_valid && conflict;
      if (!waiting_valid && conflict) begin
        priority_port <= !priority_port;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!waiting_valid && conflict) begin
      waiting_port <= !priority_port;
      waiting_row <= read_row[!priority_port];
      waiting_chan <= read_chan[!priority_port];
    end
  end

  // Write when no read wants the bank
  assign write_take = write_valid && !read_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ce <= 1'b0;
      mem_we <= 1'b0;
    end else begin
      mem_ce <= read_now || (write_take && write_issued);
      mem_we <= !read_now && write_take && write_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) begin
      mem_addr <= read_addr;
    end else if (write_take) begin
      mem_addr <= write_row;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      mem_wdata <= write_data;
    end
  end

  sram_256x64 u_low (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[WORD_WIDTH-1:0]),
    .rdata (mem_rdata[WORD_WIDTH-1:0])
  );

  sram_256x64 u_high (
    .clk   (clk),
    .ce    (mem_ce),
    .we    (mem_we),
    .addr  (mem_addr),
    .wdata (mem_wdata[RESULT_WIDTH-1:WORD_WIDTH]),
    .rdata (mem_rdata[RESULT_WIDTH-1:WORD_WIDTH])
  );

  // Track the read through the macro access
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= '0;
      output_valid <= '0;
      return_valid <= '0;
    end else begin
      access_valid <= read_now ? (PORTS'(1) << read_port) : '0;
      output_valid <= access_valid;
      return_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    access_chan <= read_channel;
    output_chan <= access_chan;
  end

  // Register the read data, which settles well after the clock edge
  always_ff @(posedge clk) begin
    if (|output_valid) begin
      return_chan <= output_chan;
      return_data <= mem_rdata;
    end
  end

endmodule
