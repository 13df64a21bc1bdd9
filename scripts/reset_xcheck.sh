#!/usr/bin/env bash
# ==========================================================================
# reset_xcheck.sh: four-state simulation of the outputs after reset
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

ROOT=$(pwd)
OUT=$ROOT/build/reset_xcheck
KIT=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
CELLS=$KIT/sg13g2_stdcell/verilog
SRAM=$KIT/sg13g2_sram/verilog
SRAM_NAME=RM_IHPSG13_2P_1024x32_c2_bm_bist

# ==========================================================================
# Arguments and tools
# ==========================================================================

selftest=0
netlist=""
for argument in "$@"; do
    case "$argument" in
        --selftest) selftest=1 ;;
        -*)         echo "usage: $0 [--selftest] [NETLIST]" >&2; exit 2 ;;
        *)          netlist=$argument ;;
    esac
done

for tool in iverilog vvp python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "XCHECK FAIL: $tool is not installed"
        exit 1
    fi
done
for file in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" "$SRAM/$SRAM_NAME.v" \
            "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    if [ ! -f "$file" ]; then
        echo "XCHECK FAIL: kit file $file is missing"
        exit 1
    fi
done

mkdir -p "$OUT"

# ==========================================================================
# Cell models
# ==========================================================================

# Zero-delay clock buffers let a flop behind a deeper clock tree see the new
# value of a flop behind a shallower one in the same time step, so a copy of
# the kit's models gives every flop and latch output 100 ps of delay.
sed -e 's/^\(\s*\)buf (Q, /\1buf #(0.1) (Q, /' \
    -e 's/^\(\s*\)buf (Q_N, /\1buf #(0.1) (Q_N, /' \
    "$CELLS/sg13g2_stdcell.v" > "$OUT/sg13g2_stdcell_delayed.v"
if [ "$(grep -c 'buf #(0.1) (Q' "$OUT/sg13g2_stdcell_delayed.v")" -lt 20 ]; then
    echo "XCHECK FAIL: the flop outputs of $CELLS/sg13g2_stdcell.v were not found"
    exit 1
fi

# ==========================================================================
# Design sources
# ==========================================================================

rtl_files() {
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1/design.json"
}

# Simulates one design; prints the verdict line and returns its status
run_check() {
    local name=$1
    shift
    local folder=$OUT/$name
    mkdir -p "$folder"

    if ! iverilog -g2012 -DFUNCTIONAL -o "$folder/sim.vvp" -s reset_xcheck_tb \
            "$@" \
            "$OUT/sg13g2_stdcell_delayed.v" "$CELLS/sg13g2_udp.v" \
            "$SRAM/$SRAM_NAME.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$ROOT/tests/reset_xcheck_tb.sv" > "$folder/compile.log" 2>&1; then
        grep -v 'sorry:' "$folder/compile.log" | head -20 || true
        echo "XCHECK FAIL: $name does not compile (see $folder/compile.log)"
        return 1
    fi

    if ! timeout 1200 vvp -n "$folder/sim.vvp" > "$folder/sim.log" 2>&1; then
        tail -20 "$folder/sim.log"
        echo "XCHECK FAIL: $name simulation did not finish (see $folder/sim.log)"
        return 1
    fi

    grep -E '^XCHECK FAIL at|checked' "$folder/sim.log" || true
    if [ "$(grep -c '^XCHECK PASS$' "$folder/sim.log")" -ne 1 ] || grep -q '^XCHECK FAIL' "$folder/sim.log"; then
        echo "XCHECK FAIL: $name has unknown outputs after reset (see $folder/sim.log)"
        return 1
    fi
    echo "XCHECK PASS: $name"
}

# ==========================================================================
# Self-test: RTL copy without the reset of the east partial-sum register
# ==========================================================================

if [ "$selftest" -eq 1 ]; then
    copy=$OUT/selftest_rtl
    rm -rf "$copy"
    mkdir -p "$copy"
    cp "$ROOT/design.json" "$copy/"
    mkdir -p "$copy/rtl"
    cp "$ROOT"/rtl/*.sv "$copy/rtl/"
    sed -i "/^\s*east <= '0;$/d" "$copy/rtl/column_sum.sv"
    if cmp -s "$ROOT/rtl/column_sum.sv" "$copy/rtl/column_sum.sv"; then
        echo "XCHECK FAIL: self-test could not remove the reset of the east register"
        exit 1
    fi

    files=()
    while read -r file; do
        files+=("$copy/$file")
    done < <(rtl_files "$copy")
    if run_check selftest "${files[@]}"; then
        echo "XCHECK FAIL: self-test passed on RTL without the reset of the east register"
        exit 1
    fi
    echo "XCHECK SELFTEST PASS: the check fails on RTL without the reset of the east register"
    exit 0
fi

# ==========================================================================
# RTL or netlist
# ==========================================================================

if [ -n "$netlist" ]; then
    if [ ! -f "$netlist" ]; then
        echo "XCHECK FAIL: no netlist $netlist"
        exit 1
    fi
    run_check netlist "$netlist"
else
    files=()
    while read -r file; do
        files+=("$ROOT/$file")
    done < <(rtl_files "$ROOT")
    run_check rtl "${files[@]}"
fi
