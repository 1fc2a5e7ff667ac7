#!/bin/sh
# usage: run_model.sh NAME MODEL EXPECT [SWITCH ...]
# EXPECT is pass, or the text of the error that the run must stop on; a
# SWITCH sets a boolean constant of the model true, or false with a leading !

set -u

name=$1
source=$2
expect=$3
shift 3

build=${BUILD:-../build/model}
threads=${THREADS:-2}
limit=${LIMIT:-300}

mkdir -p "$build"
model=$build/$name.m
cp "$source" "$model"

for switch in "$@"; do
  case $switch in
    !*) key=${switch#!}; from=true; to=false ;;
    *) key=$switch; from=false; to=true ;;
  esac
  sed -i "s/^  $key : $from;/  $key : $to;/" "$model"
  if ! grep -q "^  $key : $to;" "$model"; then
    echo "$name: FAIL, no switch $key in $source"
    exit 1
  fi
done

if ! rumur --threads "$threads" --output "$build/$name.c" "$model" > "$build/$name.rumur.log" 2>&1; then
  echo "$name: FAIL, rumur could not build the verifier (see $build/$name.rumur.log)"
  exit 1
fi

if ! cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread > "$build/$name.cc.log" 2>&1; then
  echo "$name: FAIL, the verifier did not compile (see $build/$name.cc.log)"
  exit 1
fi

start=$(date +%s)
timeout "$limit" "$build/$name" > "$build/$name.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

states=$(sed -n 's/^[[:space:]]*\([0-9][0-9]*\) states, .*/\1/p' "$build/$name.log" | tail -n 1)
error=$(grep -m 1 -E 'failed|violated|deadlock' "$build/$name.log" | sed 's/^[[:space:]]*//')

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, ran past the limit of $limit s"
  exit 1
fi

if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q "No error found" "$build/$name.log" && [ "${states:-0}" -gt 0 ]; then
    echo "$name: pass, $states states in $seconds s"
    exit 0
  fi
  echo "$name: FAIL, status $status: ${error:-no result line} (see $build/$name.log)"
  exit 1
fi

if [ "$status" -eq 1 ] && grep -qF "$expect" "$build/$name.log"; then
  echo "$name: fails as it must, after $states states in $seconds s: $error"
  exit 0
fi
echo "$name: FAIL, status $status, expected \"$expect\", saw: ${error:-no error} (see $build/$name.log)"
exit 1
