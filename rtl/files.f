rtl/terrapin_pkg.sv
rtl/sram_256x64.sv
rtl/clock_gate.sv
rtl/sync_bit.sv
rtl/reset_sync.sv
rtl/clock_forward.sv
