#!/bin/bash
# ==========================================================================
# run.sh: AHB wait states and service cycle of the slice, with the
# synchronizers as designed and with every synchronizer a cycle late
# ==========================================================================
# Prints one line per phase and transfer pattern, then the range over all.
# Used for the bounds of the interface document, sections 7.1 and 7.2.

set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
work=${TMPDIR:-/tmp}/ahb_wait.$$
mkdir -p "$work"
trap 'rm -rf "$work"' EXIT

rtl=$(python3 -c "import json,sys; print(' '.join('$root/' + f for f in json.load(open('$root/design.json'))['files']))")
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_1024x32_c2_bm_bist.v
        $kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
        $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
        $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"

iverilog -g2012 -gno-specify -o "$work/designed" -s ahb_wait_tb "$here/ahb_wait_tb.sv" $rtl $models 2> "$work/designed.log" ||
    { cat "$work/designed.log"; echo "AHB FAIL: compile"; exit 1; }
late_rtl=$(for f in $rtl; do [[ $f == */sync_2ff.sv ]] || echo "$f"; done)
iverilog -g2012 -gno-specify -o "$work/late" -s ahb_wait_tb "$here/ahb_wait_tb.sv" "$here/sync_late.sv" $late_rtl $models 2> "$work/late.log" ||
    { cat "$work/late.log"; echo "AHB FAIL: compile"; exit 1; }

for build in designed late; do
    : > "$work/$build.out"
    for hper in 20000 19970 20030; do
        for phase in 0 2500 5000 7500 10000 12500 15000 17500; do
            vvp -n "$work/$build" +phase=$phase +hper=$hper | grep '^AHB ' >> "$work/$build.out"
        done
    done
    [ "$(wc -l < "$work/$build.out")" -eq 48 ] || { echo "AHB FAIL: $build gave $(wc -l < "$work/$build.out") of 48 lines"; exit 1; }
    awk -v build=$build '{ if (min == "" || $8 < min) min = $8; if ($10 > max) max = $10;
                           if (gmin == "" || $12 < gmin) gmin = $12; if ($14 > gmax) gmax = $14; errors += $16 }
        END { printf "AHB %s: waits %d to %d, service end to completion %.1f to %.1f ns, error responses %d\n",
              build, min, max, gmin, gmax, errors }' "$work/$build.out"
done
