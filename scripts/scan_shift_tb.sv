// Scan shift bench
`timescale 1ns / 1ps

module scan_shift_tb;

  // Chain lengths, inversions and the cycle count come from the chain trace
  `include "chains.svh"

  logic core_clk = 1'b0;
  logic rxa_clk = 1'b0;
  logic rxb_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rxa_rst_n = 1'b1;
  logic rxb_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;

  logic [63:0] rxa_data = '0;
  logic [2:0] rxa_ctl = '0;
  logic rxa_valid = 1'b0;
  logic [63:0] rxb_data = '0;
  logic [2:0] rxb_ctl = '0;
  logic rxb_valid = 1'b0;
  logic [7:0] eng_ready = '0;
  logic [7:0] res_valid = '0;
  logic [1023:0] res_data = '0;
  logic [79:0] res_tag = '0;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = '0;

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
  wire [CHAINS-1:0] scan_out;

  terrapin_lar dut (.*);

  // Shift at 100 MHz, every clock pin in phase
  localparam realtime HALF = 5.0;

  // Pattern bits, one row per cycle
  logic [CHAINS-1:0] pattern [CYCLES];
  int unsigned mismatches [CHAINS];
  int unsigned unknowns [CHAINS];
  int unsigned compared [CHAINS];

  initial begin
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        // Open with 0011 repeated to show a stuck or doubled stage, then random bits
        if (cycle < 32) begin
          pattern[cycle][chain] = cycle[1];
        end else begin
          pattern[cycle][chain] = $urandom_range(1, 0);
        end
      end
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      compared[chain] = 0;
    end

    // Apply each bit at the falling edge, and compare just before the next falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      scan_in = pattern[cycle];
      #(HALF);
      core_clk = 1'b1;
      rxa_clk = 1'b1;
      rxb_clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF - 0.5);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= LENGTH[chain]) begin
          automatic logic expected = pattern[cycle + 1 - LENGTH[chain]][chain] ^ INVERTED[chain];
          compared[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknowns[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
          end
        end
      end
      #(0.5);
      core_clk = 1'b0;
      rxa_clk = 1'b0;
      rxb_clk = 1'b0;
      ring_clk = 1'b0;
      if (cycle % 500 == 0) begin
        $display("scan shift: cycle %0d of %0d", cycle, CYCLES);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("RESULT chain %0d length %0d compared %0d mismatches %0d unknown %0d",
               chain, LENGTH[chain], compared[chain], mismatches[chain], unknowns[chain]);
    end
    $display("RESULT done");
    $finish;
  end

endmodule
