#!/bin/bash
# Usage: POWER_LIBS='typical cell and macro Liberty files' scripts/idle_power.sh OUT_DIR TOP_NETLIST SLICE_NETLIST
set -Eeuo pipefail
trap 'echo "IDLE POWER FAIL: $BASH_COMMAND exited with $? (line $LINENO)"; exit 1' ERR

fail() {
  echo "IDLE POWER FAIL: $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/idle_power.sh OUT_DIR TOP_NETLIST SLICE_NETLIST"
for file in "$2" "$3"; do
  [ -r "$file" ] || fail "cannot read $file"
done
mkdir -p "$1"
out=$(realpath "$1")
top_netlist=$(realpath "$2")
slice_netlist=$(realpath "$3")
cd "$(dirname "$0")/.."
threads=${POWER_THREADS:-3}
[ -n "${POWER_LIBS:-}" ] || fail "POWER_LIBS must list the typical cell and macro Liberty files"
for file in $POWER_LIBS; do
  [ -r "$file" ] || fail "cannot read $file"
done
for tool in yosys verilator sta; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$out/cells" "$out/sim" "$out/activity"

# CELL MODELS
# Functions come from the typical Liberty files, as the power figures do.
# Yosys writes no model of a clock gating cell, so each ICG gets a latch
# model here. A cell without any model (tap, fill) gets an empty module, and
# the build then fails if the netlist connects a pin of it.
cell_libs=()
for library in $POWER_LIBS; do
  name=$(basename "$library" .gz)
  case $name in
    asap7sc7p5t_*) ;;
    *) continue ;;
  esac
  gzip -dcf "$library" > "$out/cells/$name"
  cell_libs+=("$out/cells/$name")
done
[ ${#cell_libs[@]} -gt 0 ] || fail "POWER_LIBS holds no standard-cell library"
yosys -q -l "$out/cells/yosys.log" \
  -p "read_liberty -ignore_miss_func -ignore_miss_dir ${cell_libs[*]}; write_verilog -noattr $out/cells/liberty_cells.v"

models=$out/cells/models.v
{
  echo '/* verilator tracing_off */'
  cat "$out/cells/liberty_cells.v"
  for gate in $(grep -ho 'cell *( *"\?ICG[A-Za-z0-9_]*' "${cell_libs[@]}" | sed 's/.*( *"\?//' | sort -u); do
    cat <<EOF
module $gate (output GCLK, input CLK, input ENA, input SE);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
EOF
  done
  for model in "$PWD"/rtl/models/*.sv; do
    echo "\`include \"$model\""
  done
} > "$models"

known=$(grep -ho '^module [A-Za-z0-9_]*' "$models" "$top_netlist" "$slice_netlist" rtl/models/*.sv | cut -d' ' -f2 | sort -u)
used=$(grep -hoE '^ +[A-Za-z_][A-Za-z0-9_]* +(\\[^ ]+|[A-Za-z_][A-Za-z0-9_$]*) *\(' "$top_netlist" "$slice_netlist" | awk '{print $1}' | sort -u)
for cell in $(comm -13 <(echo "$known") <(echo "$used")); do
  printf 'module %s;\nendmodule\n' "$cell" >> "$models"
done

# GATE-LEVEL BENCH
# Verilator's SAIF writer counts from time zero and cannot be reopened, so
# each run writes the activity from zero to one window edge, and a window is
# the difference of two such files.
cat > "$out/sim/harness.cpp" <<'EOF'
#include <cstdio>
#include <memory>
#include <string>
#include "verilated.h"
#include "verilated_saif_c.h"
#include "Vqsr_tb.h"

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);

  // The match comes back in one static buffer, so each one is copied at once
  std::string file = context->commandArgsPlusMatch("activity_file=");
  std::string end = context->commandArgsPlusMatch("activity_end_ns=");
  if (!file.empty()) file = file.substr(15);
  uint64_t end_ps = end.empty() ? 0 : std::stoull(end.substr(17)) * 1000;

  auto top = std::make_unique<Vqsr_tb>(context.get(), "");
  auto trace = std::make_unique<VerilatedSaifC>();
  top->trace(trace.get(), 99);
  if (!file.empty()) trace->open(file.c_str());

  bool closed = false;
  while (!context->gotFinish()) {
    top->eval();
    uint64_t now = context->time();
    if (trace->isOpen()) {
      trace->dump(now);
      if (now >= end_ps) {
        trace->close();
        closed = true;
        std::printf("ACTIVITY from 0 to %llu ps in %s\n", (unsigned long long)now, file.c_str());
      }
    }
    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }
  top->final();

  if (!file.empty() && !closed) {
    std::printf("ACTIVITY %s not closed, the run ended at %llu ps\n", file.c_str(), (unsigned long long)context->time());
    return 1;
  }
  return 0;
}
EOF

# Verilator refuses an instance that has the name of a net, which the flow's
# buffers can have (scan_enable_leaf_N). Such instances are renamed in a
# copy for the simulation only, since activity is matched by net name.
rename_clashes() {
  awk '
    FNR == 1 { pass++; module = 0 }
    /^ *module / { module++ }
    pass == 1 {
      if ($0 ~ /^ *(wire|input|output|inout) /) {
        line = $0
        sub(/;.*$/, "", line)
        count = split(line, words, " ")
        declared[module, words[count]] = 1
      }
      next
    }
    /^ *[A-Za-z_][A-Za-z0-9_]* +[^ (]+ *\(/ {
      split($0, words, " ")
      if (words[1] != "module" && (module, words[2]) in declared) {
        start = index($0, words[1]) + length(words[1])
        offset = index(substr($0, start), words[2])
        $0 = substr($0, 1, start + offset - 2) words[2] "_cell" substr($0, start + offset - 1 + length(words[2]))
        renamed++
      }
    }
    { print }
    END { if (renamed) print "renamed " renamed " instances that share a net name in " FILENAME > "/dev/stderr" }
  ' "$1" "$1"
}
rename_clashes "$slice_netlist" > "$out/sim/qsr_slice.v"
rename_clashes "$top_netlist" > "$out/sim/qsr_top.v"

sources=("$models" "$out/sim/qsr_slice.v" "$out/sim/qsr_top.v" "$PWD/tb/qsr_tb_pkg.sv" "$PWD/tb/qsr_tb.sv")
stamp=$(cat "${sources[@]}" "$out/sim/harness.cpp" | sha256sum | cut -d' ' -f1)
if [ ! -x "$out/sim/obj/gate" ] || [ "$(cat "$out/sim/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -rf "$out/sim/obj" "$out/sim/stamp"
  echo "building the gate-level bench (about 20 minutes on 3 threads)"
  verilator --cc --exe --build --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTIDRIVEN \
    --top-module qsr_tb --Mdir "$out/sim/obj" -o gate -j "$threads" --output-split 20000 \
    "${sources[@]}" "$out/sim/harness.cpp" > "$out/sim/build.log" 2>&1 || { tail -20 "$out/sim/build.log"; fail "the gate-level bench does not build"; }
  echo "$stamp" > "$out/sim/stamp"
fi

# WINDOWS
# The workload run marks an idle window (every function stopped, no context
# traffic, no save or restore) and a device save at full rate.
bench_run() {
  local log=$1
  shift
  "$out/sim/obj/gate" +verilator+seed+1 +test=workload +period_ns=1 "$@" > "$log" 2>&1 || true
  grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log" || fail "gate-level workload failed, see $log"
}

bench_run "$out/sim/workload.log"
figures=$(grep '^FIGURE' "$out/sim/workload.log")
figure() {
  echo "$figures" | awk -v name="$1" '$2 == name {print $3}'
}
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)
save_start=$(figure save_start_ns)
save_end=$(figure save_end_ns)
for value in "$idle_start" "$idle_end" "$save_start" "$save_end"; do
  [[ $value =~ ^[0-9]+$ ]] || fail "the workload run gives no power windows"
done
[ "$idle_end" -gt "$idle_start" ] && [ "$save_end" -gt "$save_start" ] || fail "empty power window"
echo "idle window $idle_start to $idle_end ns, save window $save_start to $save_end ns, $(figure device_image_cycles) cycles for the device image"

edges=("$idle_start" "$idle_end" "$save_start" "$save_end")
pids=()
for edge in "${edges[@]}"; do
  while [ $(jobs -rp | wc -l) -ge "$threads" ]; do
    sleep 1
  done
  ( bench_run "$out/activity/to_$edge.log" +activity_file="$out/activity/to_$edge.saif" +activity_end_ns="$edge"
    [ "$(grep '^FIGURE' "$out/activity/to_$edge.log")" == "$figures" ] || fail "the run to $edge ns differs from the workload run" ) &
  pids+=($!)
done
for pid in "${pids[@]}"; do
  wait "$pid" || fail "an activity run failed, see $out/activity"
done

# Difference of two cumulative files, flattened to net path, time high and
# toggle count below the design instance
window() {
  awk -v first="$1" -v scope=qsr_tb/dut '
    function field(text, key,    rest) {
      rest = substr(text, index(text, "(" key " ") + length(key) + 2)
      return substr(rest, 1, index(rest, ")") - 1) + 0
    }
    {
      if ((getline before < first) <= 0) { print "window: " first " ends early" > "/dev/stderr"; bad = 1; exit 1 }
      if ($0 ~ /\(T0 /) {
        if (substr($0, 1, index($0, " (T0 ")) != substr(before, 1, index(before, " (T0 "))) { print "window: files out of step at line " NR > "/dev/stderr"; bad = 1; exit 1 }
      } else if ($0 !~ /^\(DURATION / && $0 != before) { print "window: files differ at line " NR > "/dev/stderr"; bad = 1; exit 1 }
    }
    /^\(DURATION / {
      duration = field($0, "DURATION") - field(before, "DURATION")
      print "duration " duration
      next
    }
    /^ *\(INSTANCE / { depth++; name[depth] = $2; next }
    /^ *\(NET$/ { in_net = 1; next }
    /^ *\)$/ { if (in_net) in_net = 0; else depth--; next }
    /\(T0 / {
      path = ""
      for (level = 1; level <= depth; level++) path = path name[level] "/"
      if (index(path, scope "/") != 1) next
      net = substr($0, 1, index($0, " (T0 ") - 1)
      sub(/^ *\(/, "", net)
      gsub(/\\/, "", net)
      high = field($0, "T1") - field(before, "T1")
      toggles = field($0, "TC") - field(before, "TC")
      if (high < 0 || toggles < 0) { print "window: " net " runs backwards" > "/dev/stderr"; bad = 1; exit 1 }
      print substr(path, length(scope) + 2) net, high, toggles
      nets++
    }
    END {
      if (bad) exit 1
      if ((getline before < first) > 0) { print "window: " first " is longer" > "/dev/stderr"; exit 1 }
      if (duration <= 0 || nets == 0) { print "window: no activity" > "/dev/stderr"; exit 1 }
    }' "$2"
}
window "$out/activity/to_$idle_start.saif" "$out/activity/to_$idle_end.saif" > "$out/activity/idle.activity"
window "$out/activity/to_$save_start.saif" "$out/activity/to_$save_end.saif" > "$out/activity/save.activity"

# POWER
POWER_TOP_NETLIST=$top_netlist POWER_SLICE_NETLIST=$slice_netlist POWER_SDC=$PWD/constraints/qsr_top.func.sdc \
  POWER_IDLE=$out/activity/idle.activity POWER_SAVE=$out/activity/save.activity POWER_OUT=$out \
  sta -no_init -no_splash -threads "$threads" -exit scripts/idle_power.tcl > "$out/power.log" 2>&1 || true
grep -v -E '^Warning 1212|^$' "$out/power.log" | grep -v 'timing group from output port' || true
grep -q '^IDLE POWER PASS' "$out/power.log" || { grep -q '^IDLE POWER FAIL' "$out/power.log" || echo "IDLE POWER FAIL: the power run stopped, see $out/power.log"; exit 1; }
