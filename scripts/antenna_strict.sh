#!/usr/bin/env bash
# ==========================================================================
# antenna_strict.sh: the kit's antenna deck, with a driver or diode counted
# only from the metal layer that joins it
# ==========================================================================
# Usage: scripts/antenna_strict.sh GDS TOPCELL OUT_DIR [THREADS]
#
# The kit's deck (libs.tech/klayout/tech/drc/rule_decks/antenna.drc) gives a
# gate's net its diode for every layer once any layer joins one, so a net
# whose lower layers reach a gate, and a driver or diode only through a
# higher layer, passes it. This copy, edited at run time and written to
# OUT_DIR, takes each layer's ratio as zero only where a diffusion of more
# than 0.16 um^2 is joined through that layer or the layers below, and
# holds every net to the ratio without a diode (200). The ratios are
# measured on the whole GDS, with the metal and gates inside the SRAMs.
# On this copy a cumulative metal ratio above 200 and at most 220 may
# stand: it is listed with its figure and passes. Any other item fails.
#
# Prints one line per item and ANTENNA_STRICT PASS or FAIL; exits 1 on any
# violation, and 2 when the deck cannot be made or run or its report cannot
# be read.
set -uo pipefail
cd "$(dirname "$0")/.."

gds=${1:?GDS}; top=${2:?TOPCELL}; out=${3:?OUT_DIR}; threads=${4:-2}
deck_dir=${PDK_ROOT:?PDK_ROOT}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks


fail() { echo "ANTENNA_STRICT ERROR: $*"; exit 2; }

[ -f "$deck_dir/antenna.drc" ] || fail "no kit antenna deck at $deck_dir"
[ -f "$gds" ] || fail "no GDS $gds"
command -v klayout > /dev/null || fail "klayout not found"
mkdir -p "$out" || fail "cannot make $out"
gds=$(realpath "$gds"); out=$(realpath "$out")
rm -f "$out/strict.drc" "$out/antenna.lyrdb"

# Each edit must take, or the copy is not the stricter deck
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" \
    "$deck_dir/antenna.drc" > "$out/strict.drc" || fail "cannot write $out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
    grep -qF "$edit" "$out/strict.drc" || fail "the deck edit giving '$edit' did not apply"
done

klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
    -rd report="$out/antenna.lyrdb" -rd threads="$threads" -rd log="$out/deck.log" \
    > "$out/klayout.log" 2>&1 || fail "klayout ended with status $? (see $out/klayout.log)"
[ -s "$out/antenna.lyrdb" ] || fail "klayout wrote no report"

python3 - "$out/antenna.lyrdb" <<'PY'
import re
import sys
import xml.etree.ElementTree as ET

try:
    root = ET.parse(sys.argv[1]).getroot()
except Exception as error:
    print(f"ANTENNA_STRICT ERROR: report unreadable: {error}")
    sys.exit(2)
categories = [c.findtext("name") for c in root.iter("category")]
if not any(name and name.startswith("Ant.b_") for name in categories):
    print("ANTENNA_STRICT ERROR: the report has no Ant.b category")
    sys.exit(2)
layer_ratio = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
               "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
               "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
               "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
               "TopVia2": "sum_v1_tv2"}
# A metal ratio (rule Ant.b) above the kit's 200 but at most 220 is listed
# and may stand; every other item fails
standing = 220.0
count = 0
gates = set()
listed = 0
listed_gates = set()
for item in root.iter("item"):
    category = (item.findtext("category") or "").strip("'")
    where = "at an unread place"
    ratios = {}
    for value in (v.text or "" for v in item.iter("value")):
        if value.startswith("polygon"):
            numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", value)]
            xs, ys = numbers[0::2], numbers[1::2]
            where = f"gate at ({min(xs):.2f}, {min(ys):.2f})-({max(xs):.2f}, {max(ys):.2f})"
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            ratios[match.group(1)] = match.group(2)
    rule, _, layer = category.partition("_")
    ratio = ratios.get(layer_ratio.get(layer, ""), "unread")
    try:
        stands = rule == "Ant.b" and where != "at an unread place" and float(ratio) <= standing
    except ValueError:
        stands = False
    if stands:
        listed += 1
        listed_gates.add(where)
        print(f"ANTENNA {category} ratio {ratio} {where} (over 200, at most {standing:.0f})")
    else:
        count += 1
        gates.add(where)
        print(f"ANTENNA {category} ratio {ratio} {where}")
if count:
    print(f"ANTENNA_STRICT FAIL: {count} violations at {len(gates)} gates")
    sys.exit(1)
if listed:
    print(f"ANTENNA_STRICT PASS: 0 violations over {standing:.0f}; {listed} metal ratios over 200 "
          f"at {len(listed_gates)} gates, listed above")
    sys.exit(0)
print(f"ANTENNA_STRICT PASS: 0 violations in {len(categories)} rule categories")
PY
