// Ring node and configuration register bench

`timescale 1ns/1ps

module ring_config_tb;
  import terrapin_pkg::*;

  localparam logic [5:0] OTHER_NODE = 6'h05;

  logic ring_clk = 1'b0;
  logic core_clk = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_reset_n;
  logic core_reset_n;

  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  logic ring_out_valid;
  logic [7:0] ring_out_data;

  logic request;
  logic request_write;
  logic [7:0] request_address;
  logic [31:0] request_data;
  logic acknowledge;
  logic response_ok;
  logic [31:0] read_data;

  logic cfg_write_valid;
  logic [3:0] cfg_write_chan;
  logic [TAG_WIDTH-1:0] cfg_write_base;
  logic [TAG_WIDTH:0] cfg_write_size;
  logic cfg_write_enable;

  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH-1:0] cfg_base;
  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] cfg_size;
  logic [GLOBAL_CHANNELS-1:0][1:0] chan_state;
  logic [GLOBAL_CHANNELS-1:0][TAG_WIDTH:0] tags_in_use;
  logic [PORTS-1:0] discard_count_pulse = '0;
  logic [PORTS-1:0] drop_count_pulse = '0;
  logic stale_result_pulse = 1'b0;

  int errors = 0;
  int write_pulses = 0;
  int ring_cycle = 0;
  int check_from_cycle = 0;

  logic core_clock_run = 1'b1;

  // Run the clocks; the core clock can be stopped to hold a handshake open
  always #5 ring_clk = ~ring_clk;

  always begin
    #0.4445;
    if (core_clock_run) begin
      core_clk = ~core_clk;
    end
  end

  // Design under test
  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .rst_n_out (ring_reset_n)
  );

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_n)
  );

  ring_node u_ring_node (
    .clk             (ring_clk),
    .rst_n           (ring_reset_n),
    .core_rst_n      (core_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_ok     (response_ok),
    .read_data       (read_data)
  );

  config_regs u_config_regs (
    .clk                 (core_clk),
    .rst_n               (core_reset_n),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .response_ok         (response_ok),
    .read_data           (read_data),
    .cfg_write_valid     (cfg_write_valid),
    .cfg_write_chan      (cfg_write_chan),
    .cfg_write_base      (cfg_write_base),
    .cfg_write_size      (cfg_write_size),
    .cfg_write_enable    (cfg_write_enable),
    .cfg_base            (cfg_base),
    .cfg_size            (cfg_size),
    .chan_state          (chan_state),
    .tags_in_use         (tags_in_use),
    .discard_count_pulse (discard_count_pulse),
    .drop_count_pulse    (drop_count_pulse),
    .stale_result_pulse  (stale_result_pulse)
  );

  // Stand in for the tag allocators
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      for (int g = 0; g < GLOBAL_CHANNELS; g++) begin
        cfg_base[g] <= TAG_WIDTH'(64 * g);
        cfg_size[g] <= 11'd64;
        chan_state[g] <= CHAN_QUIET;
        tags_in_use[g] <= 11'(3 * g + 1);
      end
    end else if (cfg_write_valid) begin
      if (!cfg_write_enable) begin
        chan_state[cfg_write_chan] <= CHAN_DISABLED;
        tags_in_use[cfg_write_chan] <= '0;
      end else if (chan_state[cfg_write_chan] == CHAN_DISABLED) begin
        cfg_base[cfg_write_chan] <= cfg_write_base;
        cfg_size[cfg_write_chan] <= cfg_write_size;
        chan_state[cfg_write_chan] <= CHAN_QUIET;
      end
    end
  end

  always @(posedge core_clk) begin
    if (cfg_write_valid) begin
      write_pulses++;
    end
  end

  // Check the pass-through against the input seven cycles earlier
  logic [8:0] in_history [int];
  logic [8:0] expected;

  always @(posedge ring_clk) begin
    ring_cycle++;
    in_history[ring_cycle] = {ring_in_valid, ring_in_data};
    if (ring_cycle > check_from_cycle + RING_DELAY && in_history.exists(ring_cycle - RING_DELAY)) begin
      expected = in_history[ring_cycle - RING_DELAY];
      if (ring_out_valid !== expected[8]) begin
        $display("ERROR cycle %0d: ring_out_valid %b, expected %b", ring_cycle, ring_out_valid, expected[8]);
        errors++;
      end
    end
  end

  // Collect the frames that leave the node
  typedef logic [5:0][7:0] frame_t;
  frame_t out_frame;
  frame_t returned [$];
  int out_count = 0;
  int fragments = 0;

  always @(posedge ring_clk) begin
    if (ring_out_valid) begin
      if (out_count < 6) begin
        out_frame[out_count] = ring_out_data;
      end
      out_count++;
    end else if (out_count != 0) begin
      if (out_count == 6) begin
        returned.push_back(out_frame);
      end else begin
        fragments++;
      end
      out_count = 0;
    end
  end

  // Ring master
  function automatic frame_t make_frame(input logic write, input logic done, input logic [5:0] node,
                                        input logic [7:0] address, input logic [31:0] data);
    return {data, address, write, done, node};
  endfunction

  task automatic send_bytes(input frame_t frame);
    for (int i = 0; i < 6; i++) begin
      @(posedge ring_clk);
      #1;
      ring_in_valid = 1'b1;
      ring_in_data = frame[i];
    end
    @(posedge ring_clk);
    #1;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  endtask

  task automatic take_frame(input frame_t sent, output logic done_out, output logic [31:0] data_out);
    frame_t frame;
    for (int i = 0; i < 20 && returned.size() == 0; i++) begin
      @(posedge ring_clk);
    end
    if (returned.size() == 0) begin
      $display("ERROR: frame %h did not come back", sent);
      errors++;
      done_out = 1'b0;
      data_out = '0;
    end else begin
      frame = returned.pop_front();
      done_out = frame[0][6];
      data_out = frame[5:2];
      if (frame[1:0] !== (sent[1:0] | 16'h0040) && frame[1:0] !== sent[1:0]) begin
        $display("ERROR: frame header changed from %h to %h", sent[1:0], frame[1:0]);
        errors++;
      end
      if (frame[0][6] && !sent[0][6] && sent[0][5:0] != RING_NODE_ADDR) begin
        $display("ERROR: another node's frame was marked done");
        errors++;
      end
      if ((sent[0][7] || sent[0][6] || sent[0][5:0] != RING_NODE_ADDR || !done_out) && data_out !== sent[5:2]) begin
        $display("ERROR: frame data changed from %h to %h", sent[5:2], data_out);
        errors++;
      end
    end
  endtask

  task automatic send_frame(input logic write, input logic done, input logic [5:0] node,
                            input logic [7:0] address, input logic [31:0] data,
                            output logic done_out, output logic [31:0] data_out);
    frame_t frame;
    frame = make_frame(write, done, node, address, data);
    send_bytes(frame);
    take_frame(frame, done_out, data_out);
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] data, output int tries);
    logic done_out;
    logic [31:0] data_out;
    tries = 0;
    do begin
      tries++;
      send_frame(1'b1, 1'b0, RING_NODE_ADDR, address, data, done_out, data_out);
    end while (!done_out && tries < 20);
    if (!done_out) begin
      $display("ERROR: write to %h never done", address);
      errors++;
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data, output int tries);
    logic done_out;
    tries = 0;
    do begin
      tries++;
      send_frame(1'b0, 1'b0, RING_NODE_ADDR, address, 32'h0, done_out, data);
    end while (!done_out && tries < 20);
    if (!done_out) begin
      $display("ERROR: read of %h never done", address);
      errors++;
    end
  endtask

  task automatic expect_value(input string what, input logic [31:0] actual, input logic [31:0] wanted);
    if (actual !== wanted) begin
      $display("ERROR: %s is %h, expected %h", what, actual, wanted);
      errors++;
    end
  endtask

  task automatic pulse_events(input int discards_a, input int drops_b, input int stale);
    for (int i = 0; i < 8; i++) begin
      @(posedge core_clk);
      #0.1;
      discard_count_pulse[0] = i < discards_a;
      drop_count_pulse[1] = i < drops_b;
      stale_result_pulse = i < stale;
    end
    @(posedge core_clk);
    #0.1;
    discard_count_pulse = '0;
    drop_count_pulse = '0;
    stale_result_pulse = 1'b0;
  endtask

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    logic [31:0] value;
    logic done_out;
    int tries;
    int pulses_before;

    // Release both resets
    #100;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);

    $display("test: write CHAN_CFG");
    ring_write(8'h03, 32'h0000_0000, tries);
    expect_value("tries of a write", tries, 1);
    repeat (4) @(posedge ring_clk);
    expect_value("state after disable", 32'(chan_state[3]), 32'(CHAN_DISABLED));
    ring_write(8'h03, {1'b1, 4'd0, 11'd20, 6'd0, 10'd100}, tries);
    repeat (4) @(posedge ring_clk);
    expect_value("base after enable", 32'(cfg_base[3]), 32'd100);
    expect_value("size after enable", 32'(cfg_size[3]), 32'd20);
    expect_value("write pulses", write_pulses, 2);

    $display("test: read with retry");
    ring_read(8'h03, value, tries);
    expect_value("CHAN_CFG[3]", value, {1'b1, 4'd0, 11'd20, 6'd0, 10'd100});
    expect_value("tries of a read", tries, 2);
    ring_read(8'h25, value, tries);
    expect_value("CHAN_STATUS[5]", value, {14'd0, CHAN_QUIET, 5'd0, 11'd16});
    ring_read(8'h0F, value, tries);
    expect_value("CHAN_CFG[15]", value, {1'b1, 4'd0, 11'd64, 6'd0, 10'd960});
    ring_read(8'h77, value, tries);
    expect_value("unmapped register", value, 32'd0);
    pulses_before = write_pulses;
    ring_write(8'h55, 32'hFFFF_FFFF, tries);
    repeat (4) @(posedge ring_clk);
    expect_value("pulses after an unmapped write", write_pulses, pulses_before);

    $display("test: counters");
    pulse_events(5, 3, 7);
    ring_read(REG_DISCARDS_A, value, tries);
    expect_value("DISCARDS_A", value, 32'd5);
    ring_read(REG_DISCARDS_B, value, tries);
    expect_value("DISCARDS_B", value, 32'd0);
    ring_read(REG_DROPS_A, value, tries);
    expect_value("DROPS_A", value, 32'd0);
    ring_read(REG_DROPS_B, value, tries);
    expect_value("DROPS_B", value, 32'd3);
    ring_read(REG_STALE_RESULTS, value, tries);
    expect_value("STALE_RESULTS", value, 32'd7);

    $display("test: frames for other nodes and done frames");
    pulses_before = write_pulses;
    send_frame(1'b1, 1'b0, OTHER_NODE, 8'h03, 32'h8000_0000, done_out, value);
    expect_value("done of another node's frame", 32'(done_out), 32'd0);
    send_frame(1'b1, 1'b1, RING_NODE_ADDR, 8'h03, 32'h0000_0000, done_out, value);
    expect_value("done of a done frame", 32'(done_out), 32'd1);
    repeat (4) @(posedge ring_clk);
    expect_value("pulses after passed frames", write_pulses, pulses_before);

    $display("test: access while a handshake is pending");
    wait (core_clk == 1'b0);
    core_clock_run = 1'b0;
    pulses_before = write_pulses;
    send_frame(1'b0, 1'b0, RING_NODE_ADDR, 8'h25, 32'h0, done_out, value);
    expect_value("done of a launched read", 32'(done_out), 32'd0);
    send_frame(1'b1, 1'b0, RING_NODE_ADDR, 8'h04, 32'h0000_0000, done_out, value);
    expect_value("done of a write behind a pending read", 32'(done_out), 32'd0);
    core_clock_run = 1'b1;
    repeat (10) @(posedge ring_clk);
    ring_read(8'h25, value, tries);
    expect_value("CHAN_STATUS[5] after a pending read", value, {14'd0, CHAN_QUIET, 5'd0, 11'd16});
    expect_value("tries of a stored read", tries, 1);
    expect_value("pulses behind a pending read", write_pulses, pulses_before);
    ring_write(8'h04, 32'h0000_0000, tries);
    repeat (4) @(posedge ring_clk);
    expect_value("pulses after the retried write", write_pulses, pulses_before + 1);

    $display("test: access during core reset");
    ring_write(8'h07, 32'h0000_0000, tries);
    ring_read(8'h07, value, tries);
    expect_value("CHAN_CFG[7] enable", 32'(value[31]), 32'd0);
    pulse_events(2, 0, 0);
    @(posedge core_clk);
    core_rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    pulses_before = write_pulses;
    send_frame(1'b1, 1'b0, RING_NODE_ADDR, 8'h07, {1'b1, 4'd0, 11'd8, 6'd0, 10'd8}, done_out, value);
    expect_value("done of a write during core reset", 32'(done_out), 32'd0);
    send_frame(1'b0, 1'b0, RING_NODE_ADDR, 8'h07, 32'h0, done_out, value);
    expect_value("done of a read during core reset", 32'(done_out), 32'd0);
    repeat (3) @(posedge ring_clk);
    core_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    expect_value("pulses after core reset", write_pulses, pulses_before);
    ring_read(REG_DISCARDS_A, value, tries);
    expect_value("DISCARDS_A after core reset", value, 32'd0);
    ring_read(8'h07, value, tries);
    expect_value("CHAN_CFG[7] after core reset", value, {1'b1, 4'd0, 11'd64, 6'd0, 10'd448});

    $display("test: core reset cancels a pending read");
    pulse_events(0, 4, 0);
    wait (core_clk == 1'b0);
    core_clock_run = 1'b0;
    send_frame(1'b0, 1'b0, RING_NODE_ADDR, REG_DROPS_B, 32'h0, done_out, value);
    expect_value("done of a launched read", 32'(done_out), 32'd0);
    core_rst_n = 1'b0;
    core_clock_run = 1'b1;
    repeat (2) @(posedge ring_clk);
    core_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    ring_read(REG_DROPS_B, value, tries);
    expect_value("DROPS_B after a cancelled read", value, 32'd0);
    expect_value("tries after a cancelled read", tries, 2);

    $display("test: core reset too short for the ring to see");
    pulse_events(0, 2, 0);
    wait (core_clk == 1'b0);
    core_clock_run = 1'b0;
    send_frame(1'b0, 1'b0, RING_NODE_ADDR, REG_DROPS_B, 32'h0, done_out, value);
    @(posedge ring_clk);
    #1;
    core_rst_n = 1'b0;
    core_clock_run = 1'b1;
    #3;
    core_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    ring_read(REG_DROPS_B, value, tries);
    expect_value("DROPS_B after a short core reset", value, 32'd0);
    expect_value("tries after a short core reset", tries, 2);

    $display("test: write in the first cycle after core reset");
    core_rst_n = 1'b0;
    repeat (10) @(posedge ring_clk);
    pulses_before = write_pulses;
    fork
      begin
        @(posedge core_clk);
        core_rst_n = 1'b1;
      end
      ring_write(8'h02, 32'h0000_0000, tries);
    join
    repeat (4) @(posedge ring_clk);
    expect_value("pulses of the first write after core reset", write_pulses, pulses_before + 1);
    expect_value("state after the first write", 32'(chan_state[2]), 32'(CHAN_DISABLED));

    $display("test: ring reset mid-frame");
    pulses_before = write_pulses;
    check_from_cycle = 1 << 30;
    fork
      send_bytes(make_frame(1'b1, 1'b0, RING_NODE_ADDR, 8'h01, 32'h0000_0000));
      begin
        repeat (4) @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge ring_clk);
    expect_value("frames after a lost frame", returned.size(), 0);
    expect_value("pulses after a lost frame", write_pulses, pulses_before);
    fragments = 0;

    $display("test: ring reset while a frame leaves");
    fork
      send_bytes(make_frame(1'b1, 1'b1, OTHER_NODE, 8'h01, 32'h1234_5678));
      begin
        wait (ring_out_valid === 1'b1);
        #2;
        ring_rst_n = 1'b0;
        #0.01;
        if (ring_out_valid !== 1'b0) begin
          $display("ERROR: ring_out_valid stays up in ring reset");
          errors++;
        end
        repeat (3) @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge ring_clk);
    expect_value("frames after a cut frame", returned.size(), 0);
    expect_value("fragments of a cut frame", fragments, 0);

    $display("test: ring reset with a request up");
    wait (core_clk == 1'b0);
    core_clock_run = 1'b0;
    send_frame(1'b1, 1'b0, RING_NODE_ADDR, 8'h01, 32'h0000_0000, done_out, value);
    expect_value("done of a write with the core clock stopped", 32'(done_out), 32'd1);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    core_clock_run = 1'b1;
    repeat (20) @(posedge ring_clk);
    expect_value("pulses of a cut handshake", write_pulses, pulses_before);

    $display("test: ring reset just after a request rises");
    fork
      send_bytes(make_frame(1'b1, 1'b0, RING_NODE_ADDR, 8'h01, 32'h0000_0000));
      begin
        wait (request === 1'b1);
        #1;
        ring_rst_n = 1'b0;
        repeat (2) @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b1;
      end
    join
    repeat (20) @(posedge ring_clk);
    expect_value("pulses of a handshake cut after the core took it", write_pulses, pulses_before + 1);
    expect_value("frames after a reset with a request up", returned.size(), 0);
    check_from_cycle = ring_cycle;

    $display("test: ring reset while the core still acknowledges");
    pulses_before = write_pulses;
    check_from_cycle = 1 << 30;
    fork
      send_bytes(make_frame(1'b1, 1'b0, RING_NODE_ADDR, 8'h01, 32'h0000_0000));
      begin
        wait (acknowledge === 1'b1);
        core_clock_run = 1'b0;
        @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #1;
        ring_rst_n = 1'b1;
      end
    join
    repeat (2) @(posedge ring_clk);
    fragments = 0;
    check_from_cycle = ring_cycle;
    send_frame(1'b0, 1'b0, RING_NODE_ADDR, 8'h05, 32'h0, done_out, value);
    expect_value("done of a read while the core acknowledges", 32'(done_out), 32'd0);
    core_clock_run = 1'b1;
    ring_read(8'h05, value, tries);
    expect_value("CHAN_CFG[5] after a held acknowledge", value, {1'b1, 4'd0, 11'd64, 6'd0, 10'd320});
    expect_value("pulses of a held acknowledge", write_pulses, pulses_before + 1);

    // The node leaves reset on the second ring_clk edge after the pin rises
    $display("test: frame in the first cycle after ring reset");
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    check_from_cycle = 1 << 30;
    send_bytes(make_frame(1'b0, 1'b0, RING_NODE_ADDR, 8'h01, 32'h0));
    repeat (20) @(posedge ring_clk);
    expect_value("frames taken in the node's reset", returned.size(), 0);
    expect_value("fragments after ring reset", fragments, 0);
    check_from_cycle = ring_cycle;
    ring_read(8'h01, value, tries);
    expect_value("CHAN_CFG[1] after ring reset", value, {1'b0, 4'd0, 11'd64, 6'd0, 10'd64});
    expect_value("tries after ring reset", tries, 2);

    $display("test: frame on the first edge out of ring reset");
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    #1;
    ring_rst_n = 1'b1;
    @(posedge ring_clk);
    check_from_cycle = ring_cycle + 1;
    send_frame(1'b1, 1'b1, OTHER_NODE, 8'h01, 32'h1234_5678, done_out, value);
    expect_value("fragments", fragments, 0);

    repeat (10) @(posedge ring_clk);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
