#!/bin/sh
# Build and run the retire path unit testbench
set -e
cd "$(dirname "$0")/../.."

platform=${PLATFORM:-$FLOW_HOME/platforms/asap7}
out=build/retire/unit
mkdir -p build/retire

echo "building retire_tb in $out"
verilator --binary --timing -j 2 --top-module retire_tb -Mdir $out -Wno-fatal \
  rtl/terrapin_pkg.sv rtl/sram_256x64.sv rtl/clock_gate.sv tb/fakeram_256x64_model.sv \
  $platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
  rtl/tag_scoreboard.sv rtl/reorder_bank.sv rtl/result_crossbar.sv rtl/retire_arbiter.sv \
  rtl/tx_framer.sv rtl/backend.sv tests/unit/retire_tb.sv > build/retire/unit_build.log 2>&1 \
  || { tail -20 build/retire/unit_build.log; exit 1; }

echo "running retire_tb"
$out/Vretire_tb | tee build/retire/unit_run.log
! grep -q "BENCH FAIL" build/retire/unit_run.log
grep -q "^BENCH PASS" build/retire/unit_run.log
