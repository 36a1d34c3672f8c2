#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/periph/units}
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$BUILD"

SOURCES="rtl/qru_pkg.sv rtl/qru_sync.sv rtl/qru_clock_gate.sv rtl/qru_clock.sv rtl/qru_regfile.sv rtl/qru_input.sv rtl/qru_output.sv"
KIT="$CELLS/sg13g2_udp.v $CELLS/sg13g2_stdcell.v"

# LINT
for unit in qru_clock qru_regfile qru_input qru_output; do
    verilator --quiet --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps tests/units/periph_lint.vlt \
        $SOURCES $KIT --top-module $unit
done

# BENCHES
run_bench() {
    local name=$1
    verilator --quiet --binary --timing --assert -j 4 --output-split-cfuncs 0 -Wno-fatal -Wno-lint -Wno-style \
        -Wno-SPECIFYIGN --top-module "${name}_tb" --Mdir "$BUILD/$name" -o "$name" \
        $SOURCES "tests/units/$name/${name}_tb.sv" $KIT > "$BUILD/$name.build.log" 2>&1 \
        || { cat "$BUILD/$name.build.log"; exit 1; }
    "$BUILD/$name/$name" +verilator+quiet > "$BUILD/$name.log" || true
    grep -v "^- " "$BUILD/$name.log"
    grep -q "^PASS $name" "$BUILD/$name.log" || { echo "FAIL $name"; exit 1; }
}

for bench in ${*:-periph_clock periph_regfile periph_input periph_output}; do
    run_bench "$bench"
done
