#!/bin/bash
# Builds one Murphi model with rumur, runs it and checks the outcome.
set -euo pipefail

build=$1
model=$2
switch=${3:-}
source_dir=$(dirname "$0")
time_limit=300

mkdir -p "$build"

# BROKEN VARIANT, which must fail
if [ -n "$switch" ]; then
  name="$model-$switch"
  sed "s/^  $switch: true;/  $switch: false;/" "$source_dir/$model.m" > "$build/$name.m"
  if ! grep -q "^  $switch: false;" "$build/$name.m"; then
    echo "$name: switch $switch not found in $model.m"
    exit 1
  fi
  source="$build/$name.m"
else
  name="$model"
  source="$source_dir/$model.m"
fi

# BUILD
rumur --threads 4 --deadlock-detection stuck --output "$build/$name.c" "$source"
cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread

# RUN
start=$(date +%s)
status=0
timeout "$time_limit" "$build/$name" > "$build/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -h "states, .* rules fired" "$build/$name.log" | tail -1 | sed 's/^[[:space:]]*//' || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, no result within $time_limit s"
  exit 1
fi

# A crash or a build of the verifier that prints no summary is never a result
if ! grep -q "error(s) found\|No error found" "$build/$name.log"; then
  echo "$name: FAIL, verifier ended with status $status and no summary"
  exit 1
fi

# OUTCOME
if [ -z "$switch" ]; then
  if [ "$status" -ne 0 ] || ! grep -q "No error found" "$build/$name.log"; then
    grep -h -A2 "error trace for\|violated" "$build/$name.log" | head -8 || true
    echo "$name: FAIL ($states)"
    exit 1
  fi
  echo "$name: pass, $states ($seconds s)"
else
  if [ "$status" -eq 0 ] || grep -q "No error found" "$build/$name.log"; then
    echo "$name: FAIL, the broken variant was not caught ($states)"
    exit 1
  fi
  found=$(grep -h -A2 "error trace for" "$build/$name.log" | sed -n 3p | sed 's/^[[:space:]]*//; s/^.*\.m:[0-9.-]*: //' || true)
  if [ -z "$found" ]; then
    found=$(grep -h "violated" "$build/$name.log" | head -1 | sed 's/^[[:space:]]*//; s/:$//' || true)
  fi
  echo "$name: caught as expected, $found ($seconds s)"
fi
