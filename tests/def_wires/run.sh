#!/usr/bin/env bash
# ==========================================================================
# run.sh: scripts/def_wires.py on a clean, a faulty and an unreadable DEF
# ==========================================================================
# Each case must give its expected report and exit status; the faulty and
# unreadable ones show that the wire reader fails on a bad input.
set -uo pipefail
cd "$(dirname "$0")/../.."

reader=scripts/def_wires.py
box="0 80 50 100"
layers=Metal1,Metal2,Metal3,Metal4,Metal5
failed=0

check() {
    local name=$1 status=$2 expected=$3 output rc
    output=$(python3 $reader tests/def_wires/$name.def $box $layers)
    rc=$?
    if [ "$rc" -ne "$status" ] || [ "$output" != "$expected" ]; then
        echo "DEF_WIRES FAIL: $name gave status $rc and:"
        echo "$output"
        failed=1
    else
        echo "def_wires: $name as expected (status $rc)"
    fi
}

check clean 0 "WIRES 2 6"
check notch 0 "NOTCH a
LAYER b TopMetal1
VIA c TopVia1EWNS
WIRES 3 3"
check broken 2 "PARSE net a: point '1000 abc' cannot be read"

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "DEF_WIRES PASS"
