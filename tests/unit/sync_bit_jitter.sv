// Synchronizer model with random capture delay, for crossing tests

module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage;
  logic delayed;

  // Take a changed input at this edge or the next, as a metastable first stage may
  always @(posedge clk) begin
    if (!rst_n) begin
      stage <= RESET_VALUE;
      delayed <= 1'b0;
      q <= RESET_VALUE;
    end else begin
      if (d != stage && !delayed && $urandom_range(0, 1) == 1) begin
        delayed <= 1'b1;
      end else begin
        stage <= d;
        delayed <= 1'b0;
      end
      q <= stage;
    end
  end

endmodule
