#!/usr/bin/env bash
# Self-test of the views' own checks (scripts/check_lef.py and
# scripts/check_liberty.py): each bad copy of a view built by `make views`
# must fail the section that it breaks. Run after `make views`; about 20
# minutes, one check at a time.
set -u -o pipefail

root=$(cd "$(dirname "${BASH_SOURCE[0]}")/../.." && pwd)
views=${1:-$root/build/flow/views}
odb=${2:-$root/build/flow/6_final.odb}
work=$root/build/checks_views/selftest
python=${PYTHON_EXE:-python3}
export TMPDIR=/tmp

rm -rf "$work"
mkdir -p "$work"
for input in "$views/qru.lef" "$views/reserved_tracks.txt" "$views/qru_slow.lib" "$views/qru.v" \
    "$views/qru_slow.spef" "$views/qru_func.sdc" "$odb"; do
    if [[ ! -f $input ]]; then
        echo "FAIL selftest: $input is missing"
        exit 1
    fi
done

# BAD COPIES
# tracks_short: a 0.2 x 0.2 um Metal4 obstruction 0.30 um from the first
#   reserved span's centre, 0.20 um from its wire (the kit asks 0.21).
# tracks_long: a 0.4 x 2 um one 0.32 um from the centre, 0.22 um from the
#   wire over a run of 2 um (the kit asks 0.24 beside a shape over 0.39 um
#   wide).
# cover: the Metal1 obstruction left out, so no Metal1 shape is covered.
# liberty: the first setup figure of the slow model 0.05 ns later.
"$python" - "$views" "$work" <<'EOF'
import re
import sys

views, work = sys.argv[1:3]
lef = open(f"{views}/qru.lef").read()
span = next(row.split() for row in open(f"{views}/reserved_tracks.txt") if row.strip() and not row.startswith("#"))
x, low, high = (float(value) for value in span)
y = (low + high) / 2
obs = re.search(r"\n  OBS\n(.*?)\n  END\n", lef, re.S)
metal4 = obs.group(1).index("LAYER Metal4 ;") + obs.start(1)
line_end = lef.index("\n", metal4) + 1


def with_rect(left, bottom, right, top):
    return lef[:line_end] + f"      RECT {left:.3f} {bottom:.3f} {right:.3f} {top:.3f} ;\n" + lef[line_end:]


open(f"{work}/tracks_short.lef", "w").write(with_rect(x + 0.30, y, x + 0.50, y + 0.2))
open(f"{work}/tracks_long.lef", "w").write(with_rect(x + 0.32, y, x + 0.72, y + 2.0))
cover, count = re.subn(r"(\n    LAYER Metal1 ;\n)      RECT [^\n]*\n", r"\1", lef, count=1)
assert count == 1, "no Metal1 obstruction to leave out"
open(f"{work}/cover.lef", "w").write(cover)
lib = open(f"{views}/qru_slow.lib").read()
setup = re.search(r"timing_type : setup_rising;.*?values\(\"(-?[0-9.]+)\"\)", lib, re.S)
value = float(setup.group(1)) + 0.05
lib = lib[:setup.start(1)] + f"{value:.5f}" + lib[setup.end(1):]
open(f"{work}/liberty_slow.lib", "w").write(lib)
EOF
[[ $? -eq 0 ]] || { echo "FAIL selftest: the bad copies could not be made"; exit 1; }

status=0
expect_fail() {
    local name=$1 section=$2
    shift 2
    "$@" >"$work/$name.log" 2>&1
    local rc=$?
    local verdict
    verdict=$(tail -n 1 "$work/$name.txt" 2>/dev/null)
    if [[ $rc -ne 0 && $verdict == FAIL* && $verdict == *"$section FAIL"* ]]; then
        echo "ok   $name: fails its $section section"
    else
        echo "MISS $name: rc $rc, last line: $verdict"
        status=1
    fi
}
for name in tracks_short tracks_long cover; do
    section=${name%%_*}
    expect_fail "$name" "$section" "$python" "$root/scripts/check_lef.py" --lef "$work/$name.lef" --odb "$odb" \
        --reserved "$views/reserved_tracks.txt" --clearance 0.24 --short-clearance 0.21 --short-run 1.0 \
        --report "$work/$name.txt"
done
"$python" "$root/scripts/check_liberty.py" --corner slow --liberty "$work/liberty_slow.lib" --netlist "$views/qru.v" \
    --spef "$views/qru_slow.spef" --sdc "$views/qru_func.sdc" --tolerance 0.01 --report "$work/liberty.txt" \
    >"$work/liberty.log" 2>&1
rc=$?
verdict=$(tail -n 1 "$work/liberty.txt" 2>/dev/null)
if [[ $rc -ne 0 && $verdict == FAIL* ]]; then
    echo "ok   liberty: $verdict"
else
    echo "MISS liberty: rc $rc, last line: $verdict"
    status=1
fi
if [[ $status -eq 0 ]]; then
    echo "PASS selftest_views: every bad view failed its check"
else
    echo "FAIL selftest_views"
fi
exit $status
