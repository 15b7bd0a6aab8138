#!/bin/sh
set -e

model_dir=$(cd "$(dirname "$0")" && pwd)
build_dir=$model_dir/../build/model
mkdir -p "$build_dir"

status=0
for name in l1d_messages l1d_subbank; do
  rumur --threads 4 --output "$build_dir/$name.c" "$model_dir/$name.m"
  cc -std=c11 -O2 -mcx16 -o "$build_dir/$name" "$build_dir/$name.c" -lpthread
  if timeout 300 "$build_dir/$name" > "$build_dir/$name.log" 2>&1 && grep -q 'No error found' "$build_dir/$name.log"; then
    echo "$name: pass"
  else
    echo "$name: FAIL (see $build_dir/$name.log)"
    status=1
  fi
  grep -A2 'State Space Explored' "$build_dir/$name.log" | tail -1
done
exit $status
