rtl/terrapin_pkg.sv
rtl/sram_256x64.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_forward.sv
rtl/lane_capture.sv
rtl/lane_fifo.sv
rtl/burst_parser.sv
rtl/tag_allocator.sv
rtl/command_queue.sv
rtl/engine_crossbar.sv
rtl/dispatch.sv
rtl/result_crossbar.sv
rtl/tag_scoreboard.sv
rtl/reorder_bank.sv
rtl/retire_arbiter.sv
rtl/tx_framer.sv
rtl/backend.sv
rtl/ring_node.sv
rtl/config_regs.sv
rtl/terrapin_lar.sv
