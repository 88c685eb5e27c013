#!/bin/sh
# Build and run one Murphi model

set -u
build=$1
name=$2
model=$3
expect=$4
shift 4

mkdir -p "$build"
source="$build/$name.m"
cp "$model" "$source"

# Set the constants of this run
for setting in "$@"; do
  constant=${setting%%=*}
  value=${setting#*=}
  if ! grep -q "^  $constant : " "$source"; then
    echo "$name: no constant $constant in $model"
    exit 1
  fi
  sed -i "s/^  $constant : [0-9]*;/  $constant : $value;/" "$source"
done

# The retire model repeats its state when idle, so its deadlock check is off and its liveness property covers progress
deadlock=stuck
case $model in
  *retire.m) deadlock=off ;;
esac

echo "$name: $model $* (expected to $expect)"
rumur --quiet --deadlock-detection $deadlock --threads 1 --colour off --output "$build/$name.c" "$source" || exit 1
cc -std=c11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || exit 1

start=$(date +%s)
"$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o "[0-9]* states, [0-9]* rules fired" "$build/$name.log" | tail -1)
problem=$(grep -m1 -o 'liveness property "[^"]*" violated' "$build/$name.log")
if [ -z "$problem" ]; then
  problem=$(grep -A2 "error trace for the error:" "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//')
fi

if [ $status -eq 0 ]; then
  echo "$name: no error, $states, ${seconds} s"
  [ "$expect" = pass ] && exit 0
  echo "$name: FAILED, a counterexample was expected"
  exit 1
fi
echo "$name: counterexample, $problem (${seconds} s, trace in $build/$name.log)"
[ "$expect" = fail ] && exit 0
echo "$name: FAILED"
exit 1
