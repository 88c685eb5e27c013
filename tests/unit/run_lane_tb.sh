#!/bin/sh
# Build and run the lane unit testbench, once with the synchronizer wrapper and
# once with the random-delay synchronizer model from random and all-ones starts.
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:-$root/build/lane}
mkdir -p "$work"
rtl="$root/rtl/terrapin_pkg.sv $root/rtl/reset_sync.sv $root/rtl/lane_capture.sv $root/rtl/lane_fifo.sv $root/rtl/burst_parser.sv"
options="--binary --timing -j 2 --timescale 1ps/1fs --top-module lane_tb -Wno-UNUSEDPARAM"

echo "lane unit: lint"
verilator --lint-only -Wall -Wno-UNUSEDPARAM $root/rtl/terrapin_pkg.sv $root/rtl/sync_bit.sv \
  $root/rtl/lane_capture.sv $root/rtl/lane_fifo.sv $root/rtl/burst_parser.sv --top-module lane_fifo
verilator --lint-only -Wall -Wno-UNUSEDPARAM $root/rtl/terrapin_pkg.sv $root/rtl/burst_parser.sv
verilator --lint-only -Wall -Wno-UNUSEDPARAM $root/rtl/terrapin_pkg.sv $root/rtl/lane_capture.sv

echo "lane unit: build with the synchronizer wrapper"
verilator $options -Mdir "$work/plain" $rtl $root/rtl/sync_bit.sv $root/tests/unit/lane_tb.sv -o lane_tb > "$work/plain.log"
"$work/plain/lane_tb" | tee "$work/plain_run.log" | grep -E "lane_tb|BENCH|Error"
grep -q "BENCH PASS" "$work/plain_run.log"

echo "lane unit: build with the random-delay synchronizer"
verilator $options --x-initial unique --x-assign unique -Mdir "$work/jitter" $rtl \
  $root/tests/unit/sync_bit_jitter.sv $root/tests/unit/lane_tb.sv -o lane_tb > "$work/jitter.log"
for seed in 1 2 3 4 5 6 7 8; do
  "$work/jitter/lane_tb" +verilator+rand+reset+2 +verilator+seed+$seed > "$work/jitter_$seed.log"
  if grep -q "BENCH PASS" "$work/jitter_$seed.log"; then
    echo "seed $seed: pass"
  else
    echo "seed $seed: FAIL"
    exit 1
  fi
done

echo "lane unit: random-delay synchronizer from all ones"
"$work/jitter/lane_tb" +verilator+rand+reset+1 +verilator+seed+9 > "$work/jitter_ones.log"
if grep -q "BENCH PASS" "$work/jitter_ones.log"; then
  echo "all ones: pass"
else
  echo "all ones: FAIL"
  exit 1
fi
echo "lane unit: all runs passed"
