#!/bin/bash
# Runs every own check on the final layout and fails if any of them failed.
set -uo pipefail
ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
FLOW=build/flow
mkdir -p build/checks
SUMMARY=build/checks/summary.txt
: > "$SUMMARY"
status=0

check() {
    local name=$1
    shift
    if "$@"; then
        echo "$name PASS" >> "$SUMMARY"
    else
        echo "$name FAIL" >> "$SUMMARY"
        status=1
    fi
}

# SIMULATION
check scan_shift bash scripts/scan_shift.sh "$FLOW/6_final.v"
check reset_sim bash scripts/reset_sim.sh "$FLOW/6_final.v"
check loop_cycles bash scripts/loop_cycles.sh "$FLOW/6_final.v"

# LAYOUT
check skew bash scripts/check_skew.sh --odb "$FLOW/6_final.odb" --spef "$FLOW/6_final_%.spef"
check utilisation python3 scripts/check_utilisation.py --odb "$FLOW/6_final.odb"
check rules python3 scripts/check_rules.py --odb "$FLOW/6_final.odb"
check topmetal2 python3 scripts/check_topmetal2.py --gds "$FLOW/6_final.gds"

cat "$SUMMARY"
exit $status
