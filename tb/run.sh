#!/bin/sh
# Build the testbench in Verilator and run each of its plusargs entries

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build/tb/verilator}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
jobs=${JOBS:-4}
mkdir -p "$build"
cd "$root"

# List the design, the memory and cell models, and the bench
python3 - "$build/files.f" <<'PY'
import json, os, sys
design = json.load(open("design.json"))
bench = json.load(open("tb/bench.json"))
listed = [line.strip() for line in open("rtl/files.f") if line.strip()] if os.path.exists("rtl/files.f") else []
files = design["files"] + listed + ["tb/fakeram_256x64_model.sv"] + bench["files"]
with open(sys.argv[1], "w") as out:
    out.write("\n".join(dict.fromkeys(files)) + "\n")
with open(sys.argv[1].replace("files.f", "runs.txt"), "w") as out:
    out.write("\n".join(bench["plusargs"]) + "\n")
PY
echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> "$build/files.f"
echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" >> "$build/files.f"

# Build once
echo "building in $build"
verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$jobs" --threads 1 \
  --top-module terrapin_lar_tb --Mdir "$build/obj" \
  -o bench -f "$build/files.f" > "$build/build.log" 2>&1 || { grep -m 5 '%Error' "$build/build.log"; exit 1; }

# Run up to four at a time, each on one thread. FILL=2 starts every register and variable at random.
fill=${FILL:-0}
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
number=0
while read -r args; do
  [ -n "$args" ] || continue
  number=$((number + 1))
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  (
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/obj/bench" +verilator+rand+reset+"$fill" $args +period_ns="$period" > "$build/run$number.log" 2>&1 || true
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$build/run$number.log" | tail -n 1)
    figures=$(grep '^FIGURE' "$build/run$number.log" | sed 's/^FIGURE //' | tr '\n' ' ')
    printf '%-40s %-11s %6.1f s  %s\n' "$name" "${verdict:-NO VERDICT}" "$seconds" "$figures"
  ) &
  if [ $((number % jobs)) -eq 0 ]; then
    wait
  fi
done < "$build/runs.txt"
wait
echo "logs in $build"
