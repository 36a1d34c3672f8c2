#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/../.."

BUILD=${BUILD:-build/core/units}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$BUILD"

verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    -DFUNCTIONAL --top-module core_update_tb --Mdir "$BUILD/core_update" -o core_update \
    -Irtl rtl/qru_pkg.sv rtl/qru_sync.sv rtl/qru_clock_gate.sv rtl/qru_clock.sv \
    rtl/qru_input.sv rtl/qru_output.sv rtl/qru_regfile.sv rtl/qru_angle.sv rtl/qru_rotator.sv \
    rtl/qru_sram.sv rtl/qru_bank.sv rtl/qru_xbar.sv rtl/qru_sequencer.sv rtl/qru.sv \
    "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$CELLS/sg13g2_udp.v" "$CELLS/sg13g2_stdcell.v" \
    tests/units/core_update/core_update_tb.sv > "$BUILD/core_update.build.log" 2>&1 \
    || { cat "$BUILD/core_update.build.log"; exit 1; }

run_case() {
    local name=$1
    local case_arguments=$2
    local plusargs=${3:-}
    python3 tests/units/core_vectors.py "$BUILD/$name" $case_arguments
    "$BUILD/core_update/core_update" +folder="$BUILD/$name" $plusargs \
        | tee "$BUILD/$name.log" | grep -E "^(ERROR|FIGURE|PASS|FAIL|words)" | head -n 20
    grep -q "^PASS core_update" "$BUILD/$name.log" || { echo "FAIL $name"; exit 1; }
}

run_case core_check "check --seed 1"
run_case core_ready "check --seed 5" "+ready=40"
run_case core_saturate "saturate --seed 3"
run_case core_hold "check --seed 4" "+hold=6"
run_case core_workload "workload --seed 2 --updates 40"
