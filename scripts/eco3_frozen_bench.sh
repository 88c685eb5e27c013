#!/bin/sh
# Release 1.3 port tests on the release 1.2 RTL
#
# Builds the release 1.2 RTL with the release 1.3 bench and runs each run that holds a release 1.3
# phase. Each must pass up to its phase and then fail in it on the fault of release 1.2 that the phase
# covers. Exits 0 only when every phase fails there.

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)

# Take another RTL folder, bench or build folder from the environment, to try the script on them
rtl=${ECO3_RTL:-$root/build/eco2/src/rtl}
bench=${ECO3_BENCH:-$root/build/eco3/src/tb/terrapin_lar_tb.sv}
build=${ECO3_FROZEN_DIR:-$root/build/eco3/frozen_bench}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"
cd "$root"

# List the release 1.2 design, the memory model and the release 1.3 bench
test -f "$rtl/files.f" || { echo "eco3_frozen_bench: no release 1.2 RTL in $rtl, run make eco2-sources"; exit 1; }
test -f "$bench" || { echo "eco3_frozen_bench: no release 1.3 bench at $bench, run make eco3-sources"; exit 1; }
grep -v -E '^[[:space:]]*(#|//|$)' "$rtl/files.f" | sed "s#^rtl/#$rtl/#" > "$build/files.f"
{ echo tb/fakeram_256x64_model.sv; echo "$bench";
  echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"; } >> "$build/files.f"

# Build the bench once
# The C++ is built without optimization, which takes under a minute in place of about ten, for runs
# of some seconds.
echo "eco3_frozen_bench: building $rtl with $bench in $build"
verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 --threads 1 -CFLAGS -O0 \
  --top-module terrapin_lar_tb --Mdir "$build/obj" -o bench -f "$build/files.f" > "$build/build.log" 2>&1 \
  || { grep -m 5 '%Error' "$build/build.log"; exit 1; }
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# Run one run of the bench once
run() {
  name=$(echo "$1" | tr -d '+' | tr ' =' '_-')
  log="$build/$name.log"
  echo "eco3_frozen_bench: running $1, log in $log"
  # shellcheck disable=SC2086
  "$build/obj/bench" $1 +period_ns="$period" > "$log" 2>&1 || true
}

# Require a run to pass up to its first release 1.3 phase, and a phase to fail on its own fault
# $1 the run's plusargs, $2 the phase's title, $3 the failure that the fault gives
failed=0
phase() {
  name=$(echo "$1" | tr -d '+' | tr ' =' '_-')
  log="$build/$name.log"
  first_phase=$(grep -n -m 1 '] phase: ' "$log" | cut -d: -f1)
  first_fail=$(grep -n -m 1 'FAIL' "$log" | cut -d: -f1)
  if ! grep -q '^BENCH FAIL' "$log"; then
    echo "eco3_frozen_bench: FAIL, $1 did not fail on release 1.2"; failed=1; return
  fi
  if [ -z "$first_phase" ] || [ -z "$first_fail" ] || [ "$first_fail" -lt "$first_phase" ]; then
    echo "eco3_frozen_bench: FAIL, $1 failed before its release 1.3 phases"; failed=1; return
  fi
  message=$(awk -v title="] phase: $2" 'index($0, title) { inside = 1; next }
    inside && /\] phase: / { exit } inside && /FAIL/ { print; exit }' "$log")
  case "$message" in
    *"$3"*) echo "eco3_frozen_bench: phase '$2' fails on release 1.2: ${message#*FAIL }" ;;
    "") echo "eco3_frozen_bench: FAIL, phase '$2' of $1 did not fail"; failed=1 ;;
    *) echo "eco3_frozen_bench: FAIL, phase '$2' failed on another fault: ${message#*FAIL }"; failed=1 ;;
  esac
}

run "+test=errors +seed=3"
phase "+test=errors +seed=3" "flags that end without READY" "reported with its flag clear after a restart"
phase "+test=errors +seed=3" "results for tags of open and discarded bursts" "channel 7"
run "+test=core_reset +seed=6"
phase "+test=core_reset +seed=6" "results in the first cycle after a core reset" "the first cycle after the reset"
run "+test=ring +seed=7"
phase "+test=ring +seed=7" "two ring reads in flight" "not answered"


if [ "$failed" -ne 0 ]; then
  echo "eco3_frozen_bench: FAIL"
  exit 1
fi
echo "eco3_frozen_bench: PASS, every release 1.3 phase fails on release 1.2 on its own fault"
