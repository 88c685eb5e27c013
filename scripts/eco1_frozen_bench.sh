#!/bin/sh
# Release 1.1 ring check on the release 1.0 RTL
#
# Builds the frozen RTL with the patched testbench and runs test=ring_check, which must fail on the
# first write whose end wraps in 11 bits. Exits 0 only when it fails there.

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
sources=$root/build/eco1/src
build=$root/build/eco1/frozen_bench
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
cd "$root"

# List the frozen design, the memory model and the patched bench
test -f "$sources/tb/terrapin_lar_tb.sv" || { echo "eco1_frozen_bench: no patched bench, run make eco-sources"; exit 1; }
grep -v -E '^[[:space:]]*(#|//|$)' rtl/files.f > "$build/files.f"
{ echo tb/fakeram_256x64_model.sv; echo "$sources/tb/terrapin_lar_tb.sv";
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"; } >> "$build/files.f"

# Build and run the ring check
echo "eco1_frozen_bench: building the release 1.0 RTL with the release 1.1 bench in $build"
verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 --threads 1 \
  --top-module terrapin_lar_tb --Mdir "$build/obj" -o bench -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$build/build.log"; exit 1; }
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
"$build/obj/bench" +test=ring_check +seed=12 +period_ns="$period" > "$build/ring_check.log" 2>&1 || true
grep -E 'FAIL|not rejected|BENCH' "$build/ring_check.log" | head -n 8

# Require the failure at the first wrapping write
if grep -q '^BENCH FAIL' "$build/ring_check.log" && grep -q 'size 1025 not rejected' "$build/ring_check.log"; then
  echo "eco1_frozen_bench: PASS, release 1.0 loads CHAN_CFG[0] = 0x8401_03FF and the ring check fails on it"
  exit 0
fi
echo "eco1_frozen_bench: FAIL, the ring check did not fail on the release 1.0 fault"
exit 1
