#!/bin/bash
# Four-state Icarus run of the synthesised top with the slice netlist inside.
# Usage: scripts/xcheck.sh OUT_DIR TOP_NETLIST SLICE_NETLIST [plusargs]
set -euo pipefail
out=$1
top_netlist=$2
slice_netlist=$3
shift 3
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# CELL MODELS
# The kit has simulation models of its RVT cells only. The LVT and SLVT cells
# have the same function, so run-time copies are renamed for each flavour, and
# the shared primitives are kept in the RVT copy alone.
for flavour in R L SL; do
  for file in "$cells"/asap7sc7p5t_*.v; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "$file"
  done > "$out/cells_$flavour.v"
  if [ "$flavour" != R ]; then
    python3 -c 'import re, sys; path = sys.argv[1]; text = open(path).read(); open(path, "w").write(re.sub(r"(?ms)^primitive .*?^endprimitive\s*", "", text))' "$out/cells_$flavour.v"
  fi
done

# BUILD AND RUN
iverilog -g2012 -o "$out/xcheck.vvp" -s qsr_xcheck_tb \
  "$out/cells_R.v" "$out/cells_L.v" "$out/cells_SL.v" rtl/models/*.sv \
  "$slice_netlist" "$top_netlist" tb/qsr_xcheck_tb.sv > "$out/build.log" 2>&1 || { cat "$out/build.log"; exit 1; }
vvp -n "$out/xcheck.vvp" "$@" | tee "$out/run.log"
grep -q "^XCHECK PASS" "$out/run.log"
