// Forwarded clock buffer

module clock_forward (
  input  logic clk,
  output logic clk_out
);

  // Keep a named kit buffer, so the layout can place it on the TX flops' clock leaf
  BUFx4_ASAP7_75t_R forward_buffer (
    .A (clk),
    .Y (clk_out)
  );

endmodule
