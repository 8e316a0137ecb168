#!/bin/bash
# Usage: scripts/flat_timing.sh --corner NAME --libs "LIBERTY..." --top NETLIST --top-spef SPEF
#          --block NETLIST --block-spef SPEF --instances "INSTANCE..." --sdc SDC --block-sdc SDC --log LOG
# The constraints applied to the flat design are listed beside the log (LOG less .log, .constraints).
# A SPEF given as "none" leaves the wires untimed, for netlists that are not routed yet.
set -uo pipefail

design=qsr_top
threads=${THREADS:-2}
while [ $# -gt 0 ]; do
  case $1 in
    --corner) corner=$2 ;;
    --libs) libs=$2 ;;
    --top) top=$2 ;;
    --top-spef) top_spef=$2 ;;
    --block) block=$2 ;;
    --block-spef) block_spef=$2 ;;
    --instances) instances=$2 ;;
    --sdc) sdc=$2 ;;
    --block-sdc) block_sdc=$2 ;;
    --design) design=$2 ;;
    --threads) threads=$2 ;;
    --log) log=$2 ;;
    *) echo "flat_timing: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2 || { echo "flat_timing: $1 needs a value" >&2; exit 2; }
done
for name in corner libs top top_spef block block_spef instances sdc block_sdc log; do
  if [ -z "${!name:-}" ]; then
    echo "flat_timing: --${name//_/-} is missing" >&2
    exit 2
  fi
done

mkdir -p "$(dirname "$log")"
FLAT_CORNER=$corner FLAT_LIBS=$libs FLAT_TOP=$top FLAT_TOP_SPEF=$top_spef FLAT_BLOCK=$block \
FLAT_BLOCK_SPEF=$block_spef FLAT_INSTANCES=$instances FLAT_SDC=$sdc FLAT_BLOCK_SDC=$block_sdc \
FLAT_RECORD=${log%.log}.constraints FLAT_DESIGN=$design \
  sta -no_splash -threads "$threads" -exit "$(dirname "$0")/flat_timing.tcl" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# A crash ends the log without a verdict
if [ "$status" -eq 0 ] && ! grep -q "^flat timing $corner: PASS" "$log"; then
  echo "flat_timing: no verdict in $log" >&2
  status=1
fi
exit "$status"
