#!/bin/bash
# Usage: scripts/scan_shift.sh [--top-log LOG] [--slice-log LOG] [--chains TABLE] OUT_DIR TOP SLICE [plusargs]
# TOP and SLICE are netlists (.v) or databases (.odb), whose netlists are written first.
# --chains holds the netlists to the chain table of an earlier run instead of their own trace.
set -euo pipefail
trace_options=()
reference=
while [ $# -gt 0 ] && [[ $1 == --* ]]; do
  case $1 in
    --top-log|--slice-log) trace_options+=("$1" "$2"); shift 2 ;;
    --chains) reference=$2; shift 2 ;;
    *) echo "SCAN SHIFT FAIL: unknown option $1"; exit 1 ;;
  esac
done
if [ $# -lt 3 ]; then
  echo "SCAN SHIFT FAIL: usage: scripts/scan_shift.sh [--top-log LOG] [--slice-log LOG] [--chains TABLE] OUT_DIR TOP SLICE [plusargs]"
  exit 1
fi
out=$1
top=$2
slice=$3
shift 3
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
timeout_seconds=${SCAN_SHIFT_TIMEOUT:-3600}
mkdir -p "$out"
rm -f "$out/chains.txt" "$out/run.log" "$out/top_sim.v" "$out/slice_sim.v" "$out/scan.vvp"

# NETLISTS
for level in top slice; do
  source=${!level}
  if [ ! -s "$source" ]; then
    echo "SCAN SHIFT FAIL: no $level netlist or database $source"
    exit 1
  fi
  if [[ $source == *.odb ]]; then
    printf 'read_db %s\nwrite_verilog %s\n' "$source" "$out/$level.v" > "$out/write_$level.tcl"
    openroad -exit -no_init -threads 1 -log "$out/write_$level.log" "$out/write_$level.tcl" > /dev/null ||
      { echo "SCAN SHIFT FAIL: netlist of $source not written"; exit 1; }
    printf -v "$level" '%s' "$out/$level.v"
  fi
done

# CELL MODELS
# The kit has simulation models of its RVT cells only. The LVT and SLVT cells
# have the same function, so run-time copies are renamed for each flavour, and
# the shared primitives are kept in the RVT copy alone. Flop outputs get 50 ps
# of clock-to-output delay, because in a zero-delay run a flop behind a clock
# gate or a deeper clock buffer would see its neighbour's new value.
for flavour in R L SL; do
  for file in "$cells"/asap7sc7p5t_*.v; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" -e 's/buf \((QN?), (int_fwire_IQN?)\);/buf #0.05 (\1, \2);/' "$file"
  done > "$out/cells_$flavour.v"
  if [ "$flavour" != R ]; then
    python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); open(path, "w").write(re.sub(r"(?ms)^primitive .*?^endprimitive\s*", "", text))' "$out/cells_$flavour.v"
  fi
done
grep -c "buf #0.05" "$out/cells_R.v" > /dev/null || { echo "SCAN SHIFT FAIL: no flop output found to delay in the cell models"; exit 1; }

# Taps, fill and decaps have no function, so they get the kit's empty modules
cp "$cells/empty.v" "$out/cells_physical.v"

# CHAINS
python3 scripts/scan_shift.py "${trace_options[@]}" --top "$top" --slice "$slice" \
  --models "$cells/asap7sc7p5t_*.v" "$out/cells_physical.v" "rtl/models/*.sv" --out "$out/chains.txt" \
  --top-copy "$out/top_sim.v" --slice-copy "$out/slice_sim.v" | tee "$out/trace.log" || true
if [ -n "$reference" ]; then
  [ -s "$reference" ] || { echo "SCAN SHIFT FAIL: no chain table $reference"; exit 1; }
  table=$reference
else
  [ -s "$out/chains.txt" ] || exit 1
  table=$out/chains.txt
fi

# BUILD AND RUN
iverilog -g2012 -o "$out/scan.vvp" -s qsr_scan_tb \
  "$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v" "$out/cells_physical.v" rtl/models/*.sv \
  "$out/slice_sim.v" "$out/top_sim.v" tb/qsr_scan_tb.sv > "$out/build.log" 2>&1 ||
  { grep -v "sorry: ifnone" "$out/build.log" | head -20; echo "SCAN SHIFT FAIL: compile error"; exit 1; }
status=0
timeout "$timeout_seconds" vvp -n "$out/scan.vvp" +chains="$table" "$@" > "$out/run.log" 2>&1 || status=$?
tail -40 "$out/run.log"
if [ "$status" -eq 124 ]; then
  echo "SCAN SHIFT FAIL: no result within $timeout_seconds s"
  exit 1
elif [ "$status" -ne 0 ]; then
  echo "SCAN SHIFT FAIL: simulator exited with status $status"
  exit 1
fi
grep -q "^SCAN SHIFT PASS" "$out/run.log" && ! grep -q "SCAN SHIFT FAIL" "$out/run.log" "$out/trace.log"
