#!/bin/sh
# Build and run the dispatch unit testbench in Verilator

set -eu
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-$root/build/dispatch/unit}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
cd "$root"

echo "building in $build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP -Wno-TIMESCALEMOD \
  -j 2 --threads 1 --top-module dispatch_tb --Mdir "$build/obj" -o dispatch_tb \
  rtl/terrapin_pkg.sv rtl/clock_gate.sv "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  rtl/tag_allocator.sv rtl/command_queue.sv rtl/engine_crossbar.sv rtl/dispatch.sv \
  tests/unit/dispatch_tb.sv > "$build/build.log" 2>&1 || { grep -m 5 '%Error' "$build/build.log"; exit 1; }

echo "running"
"$build/obj/dispatch_tb" | tee "$build/run.log"
tail -n 20 "$build/run.log" | grep -q '^BENCH PASS'
