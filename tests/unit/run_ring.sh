#!/bin/sh
# Build and run the ring node unit testbench
set -e
cd "$(dirname "$0")/../.."

out=build/ring/unit
mkdir -p build/ring

echo "building ring_config_tb in $out"
verilator --binary --timing -j 2 --top-module ring_config_tb -Mdir $out -Wno-fatal \
  rtl/terrapin_pkg.sv rtl/sync_bit.sv rtl/reset_sync.sv rtl/ring_node.sv rtl/config_regs.sv \
  tests/unit/ring_config_tb.sv > build/ring/unit_build.log 2>&1 \
  || { tail -20 build/ring/unit_build.log; exit 1; }

echo "running ring_config_tb"
$out/Vring_config_tb | tee build/ring/unit_run.log
! grep -q "BENCH FAIL" build/ring/unit_run.log
grep -q "^BENCH PASS" build/ring/unit_run.log
