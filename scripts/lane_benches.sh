#!/bin/bash
# Usage: scripts/lane_benches.sh OUT_DIR
set -euo pipefail
out=$1
mkdir -p "$out"
threads=${THREADS:-2}

design_files() {
  python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + (d["bench"]["files"] if sys.argv[2] == "bench" else [])))' "$1" "$2"
}

# The kit's clock-gate model is built from primitives that Verilator does not read, so the
# project's own behavioural model stands in for it
flags=(--binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j "$threads" -Itb -Irtl)

run_bench() {
  local name=$1
  shift
  "$out/$name/bench" "$@" > "$out/$name.log" 2>&1 || true
  grep -E '^(note|bench|BENCH|lane)' "$out/$name.log" | grep -v '^bench cycle .*: trace' || true
  grep -q '^BENCH PASS' "$out/$name.log" && ! grep -q 'BENCH FAIL' "$out/$name.log"
}

# SLICE ALONE
# Stray halves driven at the slice's restore-lane ports
verilator "${flags[@]}" --Mdir "$out/slice" --top-module qsr_lane_tb -o bench \
  tb/qsr_icg_model.sv rtl/models/*.sv $(design_files designs/qsr_slice.json rtl) tb/qsr_tb_pkg.sv tb/qsr_lane_tb.sv \
  > "$out/slice_build.log" 2>&1 || { tail -20 "$out/slice_build.log"; exit 1; }
status=0
run_bench slice +seed=7 || status=1

# TOP WITH FORCED HALVES
# The top bench's function run, with stray halves forced onto slice 0's save and restore lanes
verilator "${flags[@]}" --Mdir "$out/top" --top-module qsr_lane_top_tb -o bench \
  tb/qsr_icg_model.sv rtl/models/*.sv $(design_files designs/qsr_top.json bench) tb/qsr_lane_top_tb.sv \
  > "$out/top_build.log" 2>&1 || { tail -20 "$out/top_build.log"; exit 1; }
run_bench top +test=function +seed=1 +period_ns=1 || status=1

exit $status
