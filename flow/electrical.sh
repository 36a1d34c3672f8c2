#!/bin/bash
# ELECTRICAL CLOSURE ON A ROUTED DATABASE
# Usage: electrical.sh STAGE SPEF
# STAGE names the routed database build/flow/STAGE.odb that a stage has
# just written; SPEF is the slow corner's extraction that the next stage
# reads. Each round extracts the database's routed wires at the three
# corners' capacitance scales (slow 1.12, typical 1.0, fast 0.88 times the
# kit's rules), checks every pin against the Liberty's and the SDC's slew,
# capacitance and fanout limits at each corner in each mode
# (electrical_check.tcl), and, if any pin is over, repairs those pins
# (eco.tcl's step electrical), routes the changed nets (eco_route.tcl) and
# checks again. The stage fails if a pin is still over after
# ELECTRICAL_ROUNDS repair rounds. Settings come from flow/Makefile.
set -euo pipefail
stage=$1
spef=$2
flow=$(cd "$(dirname "$0")" && pwd)
: "${BUILD:?}" "${REPORTS:?}" "${ELECTRICAL_ROUNDS:?}" "${ELECTRICAL_THREADS:?}"
openroad=${OPENROAD:-openroad}
summary=$REPORTS/${stage}_electrical.txt
: > "$summary"
declare -A scale=([slow]=1.12 [typ]=1.0 [fast]=0.88)

# Runs the given commands side by side and fails if any of them failed.
parallel() {
    local pids=() status=0
    for command in "$@"; do
        bash -c "$command" &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do
        wait "$pid" || status=1
    done
    return $status
}

round=0
while true; do
    extractions=()
    for corner in slow typ fast; do
        extractions+=("THREADS=$ELECTRICAL_THREADS EXTRACT_SOURCE=$stage.odb \
EXTRACT_SPEF=${stage}_electrical_$corner.spef EXTRACT_CAP_SCALE=${scale[$corner]} \
$openroad -no_init -exit $flow/extract.tcl > $REPORTS/${stage}_electrical_extract_$corner.log 2>&1")
    done
    parallel "${extractions[@]}" || { echo "electrical: extraction of $stage failed (logs in $REPORTS)"; exit 1; }

    checks=()
    views=()
    for corner in slow typ fast; do
        for mode in func shift; do
            tsv=${stage}_electrical_${corner}_$mode.tsv
            rm -f "$BUILD/$tsv"
            views+=("$tsv")
            checks+=("THREADS=$ELECTRICAL_THREADS CHECK_SOURCE=$stage.odb CHECK_SPEF=${stage}_electrical_$corner.spef \
CHECK_CORNER=$corner CHECK_MODE=$mode CHECK_TSV=$tsv \
$openroad -no_init -exit $flow/electrical_check.tcl > $REPORTS/${stage}_electrical_check_${corner}_$mode.log 2>&1")
        done
    done
    parallel "${checks[@]}" || { echo "electrical: a check of $stage failed (logs in $REPORTS)"; exit 1; }

    over=0
    for tsv in "${views[@]}"; do
        test -s "$BUILD/$tsv" || { echo "electrical: $tsv was not written"; exit 1; }
        log=$REPORTS/${tsv/_electrical_/_electrical_check_}
        grep -h "FLW-0122" "${log%.tsv}.log" | sed "s/^/round $round: /" >> "$summary"
        over=$((over + $(tail -n +2 "$BUILD/$tsv" | wc -l)))
    done
    echo "round $round: $over pin limits over at the corners and modes checked" | tee -a "$summary"
    if [ "$over" -eq 0 ]; then
        break
    fi
    if [ "$round" -ge "$ELECTRICAL_ROUNDS" ]; then
        echo "electrical: $stage still has $over pin limits over after $round repair rounds:"
        cat "${views[@]/#/$BUILD/}" | grep -v "^corner" | head -20
        exit 1
    fi
    round=$((round + 1))
    settings="ECO_STEP=electrical ECO_PASSES=1 ECO_CORNERS=slow ECO_CAP_SCALE=1.12 ECO_TAG=${stage}_electrical_$round \
ECO_SOURCE=$stage.odb ECO_SOURCE_SPEF=${stage}_electrical_slow.spef ECO_TARGET=$stage.odb \
ECO_ELECTRICAL_VIEWS='${views[*]}'"
    for script in eco.tcl eco_route.tcl; do
        bash -c "$settings $openroad -no_init -exit $flow/$script" 2>&1 \
            | tee "$REPORTS/${stage}_electrical_${round}_${script%.tcl}.log"
    done
done

# The next stage reads the slow corner's wires of the repaired database.
if [ "$round" -gt 0 ]; then
    cp "$BUILD/${stage}_electrical_slow.spef" "$BUILD/$spef"
fi
echo "electrical: $stage has no pin over a limit after $round repair rounds" | tee -a "$summary"
