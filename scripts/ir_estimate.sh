#!/bin/bash
# Usage: IR_LIBS='typical cell and macro Liberty files' IR_ACTIVITY=activity.tcl scripts/ir_estimate.sh OUT_DIR DATABASE [CONFIG]
set -Eeuo pipefail
trap 'echo "IR ESTIMATE FAIL: $BASH_COMMAND exited with $? (line $LINENO)"; exit 1' ERR

fail() {
  echo "IR ESTIMATE FAIL: $*"
  exit 1
}

[ $# -ge 2 ] && [ $# -le 3 ] || fail "usage: scripts/ir_estimate.sh OUT_DIR DATABASE [CONFIG]"
[ -r "$2" ] || fail "cannot read $2"
mkdir -p "$1"
out=$(realpath "$1")
database=$(realpath "$2")
cd "$(dirname "$0")/.."
config=${3:-signoff/qsr_top.toml}
[ -r "$config" ] || fail "cannot read $config"
[ -n "${IR_LIBS:-}" ] || fail "IR_LIBS must list the typical cell and macro Liberty files"
# OpenSTA's default activity put 112 mW into the top's cells, against about
# 10 mW on the workload, so the estimate needs the workload's activity
[ -r "${IR_ACTIVITY:-}" ] || fail "IR_ACTIVITY must name a readable activity file of the sign-off's power check"
command -v openroad > /dev/null || fail "openroad is not installed"
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# SOURCES
python3 scripts/ir_estimate.py sources "$config" "$out"

# DROP
# One session a net, both at once, one thread each
pids=()
for net in VDD VSS; do
  IR_DATABASE=$database IR_DIR=$out IR_NET=$net IR_LIBS=$IR_LIBS \
    openroad -no_splash -threads 1 -exit scripts/ir_estimate.tcl > "$out/$net.log" 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for net in VDD VSS; do
  grep -q "IR ESTIMATE DONE $net" "$out/$net.log" || fail "the $net session did not finish ($out/$net.log)"
  grep -q "Percentage drop" "$out/$net.log" || fail "$out/$net.log has no IR report"
done
[ $status -eq 0 ] || fail "an OpenROAD session exited with an error"

# REPORT
for net in VDD VSS; do
  sed -n '/########## IR report/,/^######################################$/p' "$out/$net.log"
  python3 scripts/ir_estimate.py report "$out" $net
done
