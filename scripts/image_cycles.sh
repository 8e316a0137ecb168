#!/bin/bash
# Usage: scripts/image_cycles.sh OUT_DIR [LIMIT]
set -euo pipefail
out=$1
limit=${2:-499}
threads=${THREADS:-2}
mkdir -p "$out"

# Every file of the top and its bench but the package, which each depth takes from its own copy
files=$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(f for f in d["files"] + d["bench"]["files"] if f != "rtl/qsr_pkg.sv"))' designs/qsr_top.json)

flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$threads" -Itb -Irtl)

status=0
for depth in 16 32 48; do
  dir=$out/depth$depth
  rm -rf "$dir"
  mkdir -p "$dir"

  # SHADOW_DEPTH is a package parameter, which Verilator cannot override from the command line
  sed "s/parameter int SHADOW_DEPTH = [0-9]*;/parameter int SHADOW_DEPTH = $depth;/" rtl/qsr_pkg.sv > "$dir/qsr_pkg.sv"
  if ! grep -q "parameter int SHADOW_DEPTH = $depth;" "$dir/qsr_pkg.sv"; then
    echo "depth $depth: no SHADOW_DEPTH parameter in rtl/qsr_pkg.sv"
    exit 1
  fi

  # BUILD AND WORKLOAD RUN
  if ! verilator "${flags[@]}" --Mdir "$dir/obj" --top-module qsr_tb -o bench \
      tb/qsr_icg_model.sv rtl/models/*.sv "$dir/qsr_pkg.sv" $files > "$dir/build.log" 2>&1; then
    tail -20 "$dir/build.log"
    echo "depth $depth: the bench did not build"
    status=1
    continue
  fi
  "$dir/obj/bench" +test=workload +period_ns=1 > "$dir/workload.log" 2>&1 || true

  # FIGURE
  cycles=$(awk '$1 == "FIGURE" && $2 == "device_image_cycles" { value = $3 } END { print value }' "$dir/workload.log")
  if ! grep -q '^BENCH PASS' "$dir/workload.log" || grep -q 'BENCH FAIL' "$dir/workload.log"; then
    grep -m 5 'BENCH FAIL' "$dir/workload.log" || true
    echo "depth $depth: the workload run failed ($dir/workload.log)"
    status=1
  fi
  if [[ ! "$cycles" =~ ^[0-9]+$ ]]; then
    echo "depth $depth: no device_image_cycles figure"
    status=1
    continue
  fi
  if (( cycles > limit )); then
    echo "depth $depth: device_image_cycles $cycles, above the limit of $limit"
    status=1
  else
    echo "depth $depth: device_image_cycles $cycles, limit $limit"
  fi
done
exit $status
