// Two-flop synchronizer

module sync_bit #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic sync_stage1_reg;
  logic sync_stage2_reg;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_stage1_reg <= RESET_VALUE;
      sync_stage2_reg <= RESET_VALUE;
    end else begin
      sync_stage1_reg <= d;
      sync_stage2_reg <= sync_stage1_reg;
    end
  end

  assign q = sync_stage2_reg;

endmodule
