#!/usr/bin/env bash
# ==========================================================================
# run.sh: scripts/antenna_strict.sh on three small layouts and a missing one
# ==========================================================================
# A gate on a Metal1 plate at a ratio of 500 must fail with no diode and
# with a diode that only Metal2 joins (which the kit's own deck passes), and
# pass with a diode joined on Metal1; a missing GDS must be an error.
set -uo pipefail
cd "$(dirname "$0")/../.."

python=${PYTHON_EXE:-/opt/eda/bin/python3}
work=build/tests/antenna_strict
mkdir -p $work
failed=0

check() {
    local name=$1 status=$2 expected=$3 gds=$work/$1.gds output rc
    if [ "$name" != missing ]; then
        $python tests/antenna_strict/make_layout.py $name $gds || { echo "ANTENNA_STRICT_TEST FAIL: no layout $name"; failed=1; return; }
    fi
    output=$(bash scripts/antenna_strict.sh $gds antenna_case $work/$name 1)
    rc=$?
    if [ "$rc" -ne "$status" ] || ! grep -qxF "$expected" <<< "$output"; then
        echo "ANTENNA_STRICT_TEST FAIL: $name gave status $rc and:"
        echo "$output"
        failed=1
    else
        echo "antenna_strict: $name as expected (status $rc): $expected"
    fi
}

check bare    1 "ANTENNA Ant.b_Metal1 ratio 500 gate at (0.90, 0.00)-(1.10, 1.00)"
check late    1 "ANTENNA_STRICT FAIL: 7 violations at 1 gates"
check diode   0 "ANTENNA_STRICT PASS: 0 violations in 31 rule categories"
check missing 2 "ANTENNA_STRICT ERROR: no GDS $work/missing.gds"

if [ "$failed" -ne 0 ]; then
    exit 1
fi
echo "ANTENNA_STRICT_TEST PASS"
