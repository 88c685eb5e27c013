#!/bin/sh
# Release 1.2 mask mutants
#
# Each tests/cases/eco2_mask_*.patch changes the refresh mask of the release 1.2 retire arbiter. The
# release 1.2 bench must pass test=ring on the unchanged RTL and fail it on every mutant. Exits 0
# only when it does.

set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
sources=${ECO2_SOURCES:-$root/build/eco2/src}
build=${ECO2_MUTANT_DIR:-$root/build/eco2/mask_mutants}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cd "$root"
test -f "$sources/tb/terrapin_lar_tb.sv" || { echo "eco2_mask_mutants: no release 1.2 sources in $sources, run make eco2-sources"; exit 1; }
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
rm -rf "$build"
mkdir -p "$build"

# Build the bench on a copy of the RTL with one patch, or none, and run test=ring
run_ring() {
  name=$1
  patch_file=$2
  folder=$build/$name
  mkdir -p "$folder"
  cp -r "$sources/rtl" "$folder/rtl"
  if [ -n "$patch_file" ]; then
    patch --quiet --fuzz=0 --no-backup-if-mismatch -p1 -d "$folder" < "$patch_file" \
      || { echo "eco2_mask_mutants: $patch_file does not apply"; exit 1; }
  fi
  grep -v -E '^[[:space:]]*(#|//|$)' "$folder/rtl/files.f" | sed "s#^rtl/#$folder/rtl/#" > "$folder/files.f"
  { echo tb/fakeram_256x64_model.sv; echo "$sources/tb/terrapin_lar_tb.sv";
    echo "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"; echo "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"; } >> "$folder/files.f"
  # Build without C++ optimization, which takes a fraction of the time for a run of a few seconds
  echo "eco2_mask_mutants: $name: building"
  verilator --binary --timing --timescale 1ns/1fs -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j 4 --threads 1 -CFLAGS -O0 \
    --top-module terrapin_lar_tb --Mdir "$folder/obj" -o bench -f "$folder/files.f" > "$folder/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$folder/build.log"; exit 1; }
  "$folder/obj/bench" +test=ring +seed=7 +period_ns="$period" > "$folder/ring.log" 2>&1 || true
}

# Tell whether a run passed: BENCH PASS and no BENCH FAIL
passed() {
  grep -q '^BENCH PASS' "$1" && ! grep -q '^BENCH FAIL' "$1"
}

# The unchanged RTL must pass, or a failure below shows nothing
run_ring unchanged ""
if ! passed "$build/unchanged/ring.log"; then
  echo "eco2_mask_mutants: FAIL, test=ring does not pass on the unchanged release 1.2 RTL"
  exit 1
fi
echo "eco2_mask_mutants: unchanged: BENCH PASS"

# Every mutant must fail
survivors=""
count=0
for patch_file in tests/cases/eco2_mask_*.patch; do
  test -f "$patch_file" || { echo "eco2_mask_mutants: FAIL, no mutant in tests/cases"; exit 1; }
  name=$(basename "$patch_file" .patch)
  count=$((count + 1))
  run_ring "$name" "$patch_file"
  if ! passed "$build/$name/ring.log"; then
    echo "eco2_mask_mutants: $name: caught, $(grep -m 1 'FAIL' "$build/$name/ring.log" || echo 'no BENCH PASS')"
  else
    echo "eco2_mask_mutants: $name: survived"
    survivors="$survivors $name"
  fi
done
if [ -n "$survivors" ]; then
  echo "eco2_mask_mutants: FAIL, $count mutants, survivors:$survivors"
  exit 1
fi
echo "eco2_mask_mutants: PASS, test=ring catches all $count mutants of the refresh mask"
