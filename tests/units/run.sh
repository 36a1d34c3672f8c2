#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/datapath/units}
SEED=${SEED:-1}
ANGLE_PAIRS=${ANGLE_PAIRS:-20000}
ANGLE_FULL_PAIRS=${ANGLE_FULL_PAIRS:-5000}
ROTATOR_OPERATIONS=${ROTATOR_OPERATIONS:-24000}
mkdir -p "$BUILD"

# LINT
verilator --quiet --lint-only -Wall tests/units/datapath.vlt rtl/qru_pkg.sv rtl/qru_angle.sv --top-module qru_angle -Irtl
verilator --quiet --lint-only -Wall tests/units/datapath.vlt rtl/qru_pkg.sv rtl/qru_rotator.sv --top-module qru_rotator

# VECTORS
PYTHONPATH=model python3 -m qru_model.vectors angle "$ANGLE_PAIRS" "$SEED" > "$BUILD/angle.hex"
# Full-range angle pairs, every part uniform over 16 bits
PYTHONPATH=model python3 - "$ANGLE_FULL_PAIRS" "$SEED" >> "$BUILD/angle.hex" <<'PYTHON'
import random
import sys

from qru_model import vectors

rng = random.Random(int(sys.argv[2]))
for _ in range(int(sys.argv[1])):
    a = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    b = (rng.randint(-32768, 32767), rng.randint(-32768, 32767))
    print(vectors.angle_line(a, b))
PYTHON
PYTHONPATH=model python3 -m qru_model.vectors rotator "$ROTATOR_OPERATIONS" "$SEED" > "$BUILD/rotator.hex"

# BENCHES
run_bench() {
    local unit=$1
    shift
    verilator --quiet --binary --timing --assert -j 4 --timescale 1ns/1ps -Irtl \
        --top-module "${unit}_tb" --Mdir "$BUILD/$unit" -o "$unit" \
        rtl/qru_pkg.sv "rtl/$unit.sv" "tests/units/${unit}_tb.sv" > "$BUILD/$unit.build.log" 2>&1 \
        || { cat "$BUILD/$unit.build.log"; exit 1; }
    "$BUILD/$unit/$unit" "$@" +verilator+quiet > "$BUILD/$unit.log"
    grep -v "^- " "$BUILD/$unit.log"
    grep -q "^PASS $unit" "$BUILD/$unit.log" || { echo "FAIL $unit"; exit 1; }
}

run_bench qru_angle "+vectors=$BUILD/angle.hex" "+seed=$SEED"
run_bench qru_rotator "+vectors=$BUILD/rotator.hex" "+seed=$SEED"
