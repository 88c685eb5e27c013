// RX lane capture

module lane_capture
  import terrapin_pkg::*;
(
  input  logic                  clk,
  input  logic                  rx_valid,
  input  logic [CTL_WIDTH-1:0]  rx_ctl,
  input  logic [WORD_WIDTH-1:0] rx_data,
  output logic                  capture_valid,
  output logic [CTL_WIDTH-1:0]  capture_ctl,
  output logic [WORD_WIDTH-1:0] capture_data
);

  // Take the pins straight into flops. No reset and no enable go in front of them, so the
  // layout can place each flop at its pin and hold the lane's skew. The FIFO ignores
  // capture_valid while its write half is held, which covers the power-up value.
  always_ff @(posedge clk) begin
    capture_valid <= rx_valid;
    capture_ctl <= rx_ctl;
    capture_data <= rx_data;
  end

endmodule
