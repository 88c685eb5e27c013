// Reset output check bench
`timescale 1ns / 1ps

module reset_outputs_tb;

  localparam realtime CORE_HALF = 0.4444;
  localparam realtime RX_HALF = 0.5332;
  localparam realtime RING_HALF = 5.0;

  logic core_clk = 1'b0;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rxa_rst_n = 1'b1;
  logic rxb_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  logic [63:0] rxa_data = '0;
  logic [2:0] rxa_ctl = '0;
  logic rxa_valid = 1'b0;
  logic [63:0] rxb_data = '0;
  logic [2:0] rxb_ctl = '0;
  logic rxb_valid = 1'b0;
  logic [7:0] eng_ready = '1;
  logic [7:0] res_valid = '0;
  logic [1023:0] res_data = '0;
  logic [79:0] res_tag = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;
  logic scan_en = 1'b0;
  logic [19:0] scan_in = '0;

  wire txa_clk;
  wire [63:0] txa_data;
  wire [2:0] txa_ctl;
  wire txa_valid;
  wire txb_clk;
  wire [63:0] txb_data;
  wire [2:0] txb_ctl;
  wire txb_valid;
  wire [7:0] eng_valid;
  wire [1023:0] eng_key;
  wire [175:0] eng_profile;
  wire [79:0] eng_tag;
  wire [7:0] res_ready;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [19:0] scan_out;

  terrapin_lar dut (.*);

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(RX_HALF) rxa_clk = ~rxa_clk;
  always #(RX_HALF * 1.0003) rxb_clk = ~rxb_clk;
  always #(RING_HALF) ring_clk = ~ring_clk;

  // Watch the control outputs once each domain has seen a reset
  bit core_armed = 1'b0;
  bit ring_armed = 1'b0;
  int unsigned core_samples = 0;
  int unsigned ring_samples = 0;
  int unsigned unknown_core = 0;
  int unsigned unknown_ring = 0;
  string phase = "reset asserted";

  always @(negedge core_clk) begin
    if (core_armed) begin
      core_samples++;
      if ($isunknown({eng_valid, res_ready, txa_valid, txa_ctl, txb_valid, txb_ctl})) begin
        unknown_core++;
        if (unknown_core <= 20) begin
          $error("unknown core output at %0.3f ns (%s): eng_valid=%b res_ready=%b txa_valid=%b txa_ctl=%b txb_valid=%b txb_ctl=%b",
                 $realtime, phase, eng_valid, res_ready, txa_valid, txa_ctl, txb_valid, txb_ctl);
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_armed) begin
      ring_samples++;
      if ($isunknown(ring_out_valid)) begin
        unknown_ring++;
        if (unknown_ring <= 20) begin
          $error("unknown ring_out_valid at %0.3f ns (%s)", $realtime, phase);
        end
      end
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    // Assert every reset from an unknown start
    #(1.3);
    core_rst_n = 1'b0;
    rxa_rst_n = 1'b0;
    rxb_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(0.2);
    core_armed = 1'b1;
    ring_armed = 1'b1;
    $display("reset check: every reset asserted at %0.3f ns", $realtime);
    repeat (4) @(posedge ring_clk);

    // Release them in turn and run past the credit-reset quiet time
    phase = "after power-on reset";
    #(0.3) ring_rst_n = 1'b1;
    core_cycles(3);
    #(0.1) rxa_rst_n = 1'b1;
    core_cycles(3);
    #(0.2) rxb_rst_n = 1'b1;
    core_cycles(3);
    #(0.1) core_rst_n = 1'b1;
    core_cycles(1200);
    $display("reset check: power-on reset done at %0.3f ns, %0d core samples", $realtime, core_samples);

    // Reset each domain alone
    phase = "rxa reset";
    #(0.17) rxa_rst_n = 1'b0;
    repeat (16) @(posedge rxa_clk);
    #(0.1) rxa_rst_n = 1'b1;
    core_cycles(300);

    phase = "rxb reset";
    #(0.23) rxb_rst_n = 1'b0;
    repeat (16) @(posedge rxb_clk);
    #(0.1) rxb_rst_n = 1'b1;
    core_cycles(300);

    phase = "ring reset";
    #(0.31) ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #(0.1) ring_rst_n = 1'b1;
    core_cycles(300);

    phase = "core reset";
    #(0.11) core_rst_n = 1'b0;
    core_cycles(16);
    #(0.1) core_rst_n = 1'b1;
    core_cycles(1200);

    $display("reset check: %0d core samples, %0d ring samples, %0d unknown core, %0d unknown ring",
             core_samples, ring_samples, unknown_core, unknown_ring);
    $display("RESULT unknown_control_outputs %0d", unknown_core + unknown_ring);
    $display("RESULT core_samples %0d", core_samples);
    $display("RESULT ring_samples %0d", ring_samples);
    $finish;
  end

endmodule
