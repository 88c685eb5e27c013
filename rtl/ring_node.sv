// Register-ring node

module ring_node
  import terrapin_pkg::*;
#(
  parameter logic [5:0] NODE_ADDRESS = RING_NODE_ADDR
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  // Handshake to the configuration registers
  output logic        request,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic        response_ok,
  input  logic [31:0] read_data
);

  logic [RING_DELAY:1]      stage_valid;
  logic [RING_DELAY-1:1]    stage_first;
  logic [RING_DELAY:1][7:0] stage_data;

  logic acknowledge_sync;
  logic core_running;
  logic result_valid;
  logic input_idle;
  logic accept;

  logic frame_here;
  logic frame_write;
  logic busy;
  logic launch;
  logic answer;
  logic [7:0] byte_zero;

  // Synchronize the acknowledge and the core reset
  // Neither chain is reset, so no reset gates a first stage. Both have refilled with the core's
  // state by the time a frame that arrived after a ring reset can launch a request.
  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  sync_bit #(
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Find a whole frame for this node
  // Byte 0 sits in stage 6 and byte 5 in stage 1 in the last cycle before byte 0 leaves.
  assign frame_here = (&stage_valid[RING_DELAY-1:1])
                    && stage_first[RING_DELAY-1]
                    && !(|stage_first[RING_DELAY-2:1])
                    && (stage_data[6][5:0] == NODE_ADDRESS)
                    && !stage_data[6][6];
  assign frame_write = stage_data[6][7];

  // Decide what the frame does
  assign busy = request || acknowledge_sync || !core_running;
  assign answer = frame_here && !busy && !frame_write && result_valid && (request_address == stage_data[5]);
  assign launch = frame_here && !busy && !answer;

  always_comb begin
    byte_zero = stage_data[6];
    if (answer || (launch && frame_write)) begin
      byte_zero[6] = 1'b1;
    end
  end

  // Take a frame only from its first byte
  // After a ring reset the rest of a frame that was arriving is dropped, so no part of it
  // leaves the node.
  always_ff @(posedge clk) begin
    input_idle <= !ring_in_valid;
  end

  assign accept = ring_in_valid && (input_idle || stage_valid[1]);

  // Shift the frame through the seven stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[RING_DELAY-1:1], accept};
      stage_first <= {stage_first[RING_DELAY-2:1], ring_in_valid && input_idle};
    end
  end

  // Put the stored read data in place of data bytes 0 to 3 of an answered read
  always_ff @(posedge clk) begin
    stage_data[1] <= ring_in_data;
    if (answer) begin
      stage_data[2] <= read_data[31:24];
      stage_data[3] <= read_data[23:16];
      stage_data[4] <= read_data[15:8];
      stage_data[5] <= read_data[7:0];
    end else begin
      stage_data[2] <= stage_data[1];
      stage_data[3] <= stage_data[2];
      stage_data[4] <= stage_data[3];
      stage_data[5] <= stage_data[4];
    end
    stage_data[6] <= stage_data[5];
    stage_data[7] <= stage_valid[6] ? byte_zero : 8'h00;
  end

  assign ring_out_valid = stage_valid[RING_DELAY] && rst_n;
  assign ring_out_data = stage_data[RING_DELAY];

  // Launch a request and hold its fields until the next launch
  always_ff @(posedge clk) begin
    if (launch) begin
      request_write <= frame_write;
      request_address <= stage_data[5];
      request_data <= {stage_data[1], stage_data[2], stage_data[3], stage_data[4]};
    end
  end

  // Run the request half of the handshake
  // The request falls in the cycle after the acknowledge is seen, so that cycle samples the
  // core's response flag, which stays put until the next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end

      if (launch || answer || !core_running) begin
        result_valid <= 1'b0;
      end else if (request && acknowledge_sync) begin
        result_valid <= !request_write && response_ok;
      end
    end
  end

endmodule
