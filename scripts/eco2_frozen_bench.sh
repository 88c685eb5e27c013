#!/bin/sh
# Release 1.2 ring test on the release 1.1 RTL
#
# Builds the release 1.1 RTL with the release 1.2 bench and runs test=ring, which must fail in its
# phase of one-, two- and three-tag rings, on a response answered twice or a result for the wrong
# command. Exits 0 only when it fails there.

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

# Take another RTL folder, bench or build folder from the environment, to try the script on them
rtl=${ECO2_RTL:-$root/build/eco1/src/rtl}
bench=${ECO2_BENCH:-$root/build/eco2/src/tb/terrapin_lar_tb.sv}
build=${ECO2_FROZEN_DIR:-$root/build/eco2/frozen_bench}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
cd "$root"

# List the release 1.1 design, the memory model and the release 1.2 bench
test -f "$rtl/files.f" || { echo "eco2_frozen_bench: no release 1.1 RTL in $rtl, run make eco-sources"; exit 1; }
test -f "$bench" || { echo "eco2_frozen_bench: no release 1.2 bench at $bench, run make eco2-sources"; exit 1; }
grep -v -E '^[[:space:]]*(#|//|$)' "$rtl/files.f" | sed "s#^rtl/#$rtl/#" > "$build/files.f"
{ echo tb/fakeram_256x64_model.sv; echo "$bench";
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"; } >> "$build/files.f"

# Build and run the ring test
# The C++ is built without optimization, which takes under a minute in place of about ten, for a run
# of some seconds.
echo "eco2_frozen_bench: building $rtl with $bench in $build"
verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 --threads 1 -CFLAGS -O0 \
  --top-module terrapin_lar_tb --Mdir "$build/obj" -o bench -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$build/build.log"; exit 1; }
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
echo "eco2_frozen_bench: running test=ring, log in $build/ring.log"
"$build/obj/bench" +test=ring +seed=7 +period_ns="$period" > "$build/ring.log" 2>&1 || true

# Show the phase and its first failures
phase=$(grep -n -m 1 'rings of one, two and three tags' "$build/ring.log" | cut -d: -f1)
grep -E 'rings of one, two and three tags|FAIL|BENCH' "$build/ring.log" | head -n 8
first=$(grep -n -m 1 'FAIL' "$build/ring.log" | cut -d: -f1)
message=$(grep -m 1 'FAIL' "$build/ring.log" || true)

# Require a pass up to the phase, then a failure in it on a repeated or misplaced response
if ! grep -q '^BENCH FAIL' "$build/ring.log"; then
  echo "eco2_frozen_bench: FAIL, test=ring did not fail on the release 1.1 fault"
  exit 1
fi
if [ -z "$phase" ] || [ -z "$first" ] || [ "$first" -lt "$phase" ]; then
  echo "eco2_frozen_bench: FAIL, test=ring failed before its phase of small rings"
  exit 1
fi
case "$message" in
  *"answered twice"*|*"answered with the result of command"*)
    echo "eco2_frozen_bench: PASS, the release 1.1 RTL fails on a ring of one tag: ${message#*FAIL }"
    exit 0
    ;;
esac
echo "eco2_frozen_bench: FAIL, the phase of small rings failed on another fault"
exit 1
