#!/usr/bin/env bash
# ==========================================================================
# scan_shift.sh: shift simulation through every scan chain of a netlist
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

ROOT=$(pwd)
OUT=$ROOT/build/scan_shift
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
        -*)         echo "usage: $0 [--selftest] NETLIST" >&2; exit 2 ;;
        *)          netlist=$argument ;;
    esac
done
if [ -z "$netlist" ]; then
    echo "usage: $0 [--selftest] NETLIST" >&2
    exit 2
fi
if [ ! -f "$netlist" ]; then
    echo "SCAN FAIL: no netlist $netlist"
    exit 1
fi
netlist=$(cd "$(dirname "$netlist")" && pwd)/$(basename "$netlist")

for tool in iverilog vvp python3; do
    if ! command -v "$tool" >/dev/null; then
        echo "SCAN FAIL: $tool is not installed"
        exit 1
    fi
done
for file in "$CELLS/sg13g2_stdcell.v" "$CELLS/sg13g2_udp.v" "$SRAM/$SRAM_NAME.v" \
            "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"; do
    if [ ! -f "$file" ]; then
        echo "SCAN FAIL: kit file $file is missing"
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
    echo "SCAN FAIL: the flop outputs of $CELLS/sg13g2_stdcell.v were not found"
    exit 1
fi

# ==========================================================================
# Chain tracer
# ==========================================================================

# Follows each chain from scan_in[k] through buffers, inverters and the SCD
# pins of scan flops to scan_out[k], and writes one line a chain: index,
# length, inversion and clock port
cat > "$OUT/scan_chains.py" <<'PYTHON'
import re
import sys

CHAIN_CLOCKS = ("clk", "clk", "clk", "hclk")


# Pin directions of the kit's cells
def cell_pins(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    pins = {}
    for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        directions = {}
        for declaration in re.finditer(r"\b(input|output|inout)\b([^;]*);", body):
            for pin in re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", "", declaration.group(2))):
                directions[pin] = declaration.group(1)
        pins[name] = directions
    return pins


# Netlist statements without comments and attributes
def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for token in re.finditer(r"\\\S+|[A-Za-z_$][\w$]*(?:\s*\[\s*\d+\s*\])?|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|[^\s]", text):
        word = token.group(0)
        if word == ";":
            yield current
            current = []
        else:
            current.append(word)
    if current:
        yield current


def net_name(word):
    if word.startswith("\\"):
        word = word[1:]
    return re.sub(r"\s+", "", word)


# Flat top module: ports, instances and assigned aliases
class Netlist:

    def __init__(self, path, pins, top):
        self.pins = pins
        self.ports = {}
        self.instances = {}
        self.alias = {}
        module = None
        for words in statements(open(path).read()):
            if not words:
                continue
            if words[0] == "module":
                module = net_name(words[1])
                continue
            if words[0] == "endmodule" or module != top:
                if words[0] == "endmodule":
                    module = None
                continue
            if words[0] in ("input", "output", "inout"):
                rest = [w for w in words[1:] if w not in ("wire", "reg")]
                width = 1
                low = 0
                if rest and rest[0] == "[":
                    msb, lsb = int(rest[1]), int(rest[3])
                    width, low = abs(msb - lsb) + 1, min(msb, lsb)
                    rest = rest[5:]
                for name in [net_name(w) for w in rest if w != ","]:
                    for bit in range(width):
                        key = "%s[%d]" % (name, low + bit) if width > 1 else name
                        self.ports[key] = words[0]
                continue
            if words[0] in ("wire", "supply0", "supply1", "tri"):
                continue
            if words[0] == "assign":
                text = [net_name(w) for w in words[1:]]
                if len(text) == 3 and text[1] == "=":
                    self.union(text[0], text[2])
                continue
            cell, instance = words[0], net_name(words[1])
            connections = {}
            index = 2
            while index < len(words):
                if words[index] == "." and index + 1 < len(words):
                    pin = words[index + 1]
                    depth = 0
                    value = []
                    index += 2
                    while index < len(words):
                        word = words[index]
                        if word == "(":
                            depth += 1
                            if depth == 1:
                                index += 1
                                continue
                        elif word == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        value.append(word)
                        index += 1
                    if len(value) == 1:
                        connections[pin] = net_name(value[0])
                index += 1
            self.instances[instance] = (cell, connections)

        self.loads = {}
        self.drivers = {}
        for instance, (cell, connections) in self.instances.items():
            directions = pins.get(cell, {})
            for pin, net in connections.items():
                net = self.find(net)
                if directions.get(pin) == "input":
                    self.loads.setdefault(net, []).append((instance, pin))
                elif directions.get(pin) == "output":
                    self.drivers[net] = (instance, pin)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.alias[left] = right

    def cell(self, instance):
        return self.instances[instance][0]

    def pin_net(self, instance, pin):
        net = self.instances[instance][1].get(pin)
        return None if net is None else self.find(net)


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate)", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_", cell) is not None


def is_scan_flop(netlist, instance):
    return "SCD" in netlist.pins.get(netlist.cell(instance), {})


def chain_successors(netlist, net, inverted, seen):
    """Scan flops and output ports reached from net through buffers and inverters."""
    found = []
    if net in seen:
        return found
    seen.add(net)
    for port, direction in netlist.ports.items():
        if direction == "output" and port.startswith("scan_out[") and netlist.find(port) == net:
            found.append(("port", port, inverted))
    for instance, pin in netlist.loads.get(net, []):
        cell = netlist.cell(instance)
        if is_buffer(cell) and pin == "A":
            found += chain_successors(netlist, netlist.pin_net(instance, "X"), inverted, seen)
        elif is_inverter(cell) and pin == "A":
            found += chain_successors(netlist, netlist.pin_net(instance, "Y"), not inverted, seen)
        elif pin == "SCD" and is_scan_flop(netlist, instance):
            found.append(("flop", instance, inverted))
    return found


# Clock port behind a flop, through buffers and clock gates
def clock_port(netlist, instance):
    net = netlist.pin_net(instance, "CLK")
    for _ in range(64):
        if net is None:
            return None
        if netlist.ports.get(net) == "input":
            return net
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        source, _ = driver
        cell = netlist.cell(source)
        if "GCLK" in netlist.pins.get(cell, {}):
            net = netlist.pin_net(source, "CLK")
        elif is_buffer(cell) or is_inverter(cell):
            net = netlist.pin_net(source, "A")
        else:
            return None
    return None


# Spare flops stay off the chains with open outputs and tied inputs
def tied(netlist, net):
    if net is None:
        return False
    if re.match(r"\d*'[bB][01]+$", net):
        return True
    driver = netlist.drivers.get(net)
    return driver is not None and re.match(r"sg13g2_tie(lo|hi)$", netlist.cell(driver[0])) is not None


def spare_faults(netlist, instance, outputs):
    faults = []
    for pin, direction in sorted(netlist.pins.get(netlist.cell(instance), {}).items()):
        net = netlist.pin_net(instance, pin)
        if direction == "output" and net is not None and (netlist.loads.get(net) or net in outputs):
            faults.append("drives logic from %s (net %s)" % (pin, net))
        elif direction == "input" and not tied(netlist, net):
            faults.append("has input %s not on a tie cell or constant" % pin)
    return faults


# Chains from scan_in[k] to scan_out[k], and the flops left over
def trace(netlist):
    problems = []
    chains = []
    placed = {}
    for index, clock in enumerate(CHAIN_CLOCKS):
        port = "scan_in[%d]" % index
        net = netlist.find(port)
        inverted = False
        length = 0
        wrong_clock = 0
        while True:
            successors = chain_successors(netlist, net, inverted, set())
            flops = [s for s in successors if s[0] == "flop"]
            outputs = [s for s in successors if s[0] == "port"]
            if len(flops) > 1:
                problems.append("chain %d forks after %d flops into %s" % (index, length, ", ".join(f[1] for f in flops[:3])))
                break
            if flops and outputs:
                problems.append("chain %d reaches %s and goes on after %d flops" % (index, outputs[0][1], length))
                break
            if outputs:
                if outputs[0][1] != "scan_out[%d]" % index or len(outputs) > 1:
                    problems.append("chain %d ends on %s" % (index, ", ".join(o[1] for o in outputs)))
                inverted = outputs[0][2]
                break
            if not flops:
                problems.append("chain %d is broken after %d flops" % (index, length))
                break
            _, instance, inverted = flops[0]
            if instance in placed:
                problems.append("chain %d loops back to %s of chain %d" % (index, instance, placed[instance]))
                break
            placed[instance] = index
            length += 1
            if clock_port(netlist, instance) != clock:
                wrong_clock += 1
            net = netlist.pin_net(instance, "Q")
            if net is None:
                problems.append("chain %d: flop %s has no Q net" % (index, instance))
                break
        if wrong_clock:
            problems.append("chain %d holds %d flops not clocked by %s" % (index, wrong_clock, clock))
        chains.append((index, length, int(inverted), clock))

    flops = [instance for instance in netlist.instances if is_scan_flop(netlist, instance)]
    plain = [instance for instance, (cell, _) in netlist.instances.items()
             if re.match(r"sg13g2_dfr|sg13g2_dll|sg13g2_dlh", cell)]
    leftover = [instance for instance in flops if instance not in placed]
    missing = [instance for instance in leftover if not instance.startswith("spare_")]
    outputs = {netlist.find(port) for port, direction in netlist.ports.items() if direction != "input"}
    spares = 0
    for instance in leftover:
        if not instance.startswith("spare_"):
            continue
        faults = spare_faults(netlist, instance, outputs)
        if faults:
            problems += ["spare flop %s %s" % (instance, fault) for fault in faults]
        else:
            spares += 1
    if missing:
        problems.append("%d scan flops are on no chain, for example %s" % (len(missing), missing[0]))
    if plain:
        problems.append("%d flops or latches without scan, for example %s" % (len(plain), plain[0]))
    return chains, len(flops), spares, problems


def main():
    cells, netlist_path, report = sys.argv[1], sys.argv[2], sys.argv[3]
    pins = cell_pins(cells)
    netlist = Netlist(netlist_path, pins, "rxbf_slice")
    if not netlist.instances:
        print("SCAN FAIL: no module rxbf_slice in %s" % netlist_path)
        return 1
    unknown = sorted({cell for cell, _ in netlist.instances.values() if cell not in pins})
    chains, total, spares, problems = trace(netlist)
    with open(report, "w") as handle:
        for index, length, inverted, clock in chains:
            handle.write("%d %d %d %s\n" % (index, length, inverted, clock))
    for index, length, inverted, clock in chains:
        print("chain %d: %d flops on %s%s" % (index, length, clock, ", inverted" if inverted else ""))
    print("%d scan flops in the netlist, %d on chains, %d spare flops with open outputs and tied inputs; "
          "cells without a model: %s" % (total, sum(c[1] for c in chains), spares, ", ".join(unknown) or "none"))
    for problem in problems:
        print("SCAN FAIL: %s" % problem)
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
PYTHON

# ==========================================================================
# Structure and shift of one netlist
# ==========================================================================

# Checks one netlist against the chain lengths in a report; prints the
# verdict line and returns its status
run_check() {
    local name=$1
    local design=$2
    local expected=$3
    local folder=$OUT/$name
    mkdir -p "$folder"

    local status=0
    python3 "$OUT/scan_chains.py" "$CELLS/sg13g2_stdcell.v" "$design" "$folder/chains.txt" || status=1
    if [ ! -s "$folder/chains.txt" ]; then
        echo "SCAN FAIL: $name has no chain report"
        return 1
    fi

    local parameters=()
    local index length inverted clock
    while read -r index length inverted clock; do
        parameters+=("-Pscan_shift_tb.LENGTH$index=$length" "-Pscan_shift_tb.INVERT$index=$inverted")
    done < "$expected"
    if [ ${#parameters[@]} -ne 8 ]; then
        echo "SCAN FAIL: $expected does not give four chains"
        return 1
    fi
    if ! cmp -s "$expected" "$folder/chains.txt"; then
        echo "SCAN FAIL: $name chains differ from $expected"
        status=1
    fi

    if ! iverilog -g2012 -DFUNCTIONAL -o "$folder/sim.vvp" -s scan_shift_tb "${parameters[@]}" \
            "$design" "$OUT/sg13g2_stdcell_delayed.v" "$CELLS/sg13g2_udp.v" \
            "$SRAM/$SRAM_NAME.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
            "$ROOT/tests/scan_shift_tb.sv" > "$folder/compile.log" 2>&1; then
        # head closes the pipe early, which pipefail would turn into an
        # exit without the verdict line
        grep -v 'sorry:' "$folder/compile.log" | head -20 || true
        echo "SCAN FAIL: $name does not compile (see $folder/compile.log)"
        return 1
    fi
    if ! timeout 3600 vvp -n "$folder/sim.vvp" > "$folder/sim.log" 2>&1; then
        tail -20 "$folder/sim.log"
        echo "SCAN FAIL: $name simulation did not finish (see $folder/sim.log)"
        return 1
    fi
    grep -E '^SCAN FAIL at|^chain' "$folder/sim.log" || true
    if [ "$(grep -c '^SCAN PASS$' "$folder/sim.log")" -ne 1 ] || grep -q '^SCAN FAIL' "$folder/sim.log"; then
        echo "SCAN FAIL: $name does not shift every chain unchanged (see $folder/sim.log)"
        status=1
    fi
    if [ "$status" -eq 0 ]; then
        echo "SCAN PASS: $name"
    else
        echo "SCAN FAIL: $name"
    fi
    return $status
}

# Chain lengths from the netlist itself
python3 "$OUT/scan_chains.py" "$CELLS/sg13g2_stdcell.v" "$netlist" "$OUT/chains.txt" > "$OUT/trace.log" || true
if [ ! -s "$OUT/chains.txt" ]; then
    cat "$OUT/trace.log"
    echo "SCAN FAIL: no chains traced in $netlist"
    exit 1
fi

# ==========================================================================
# Self-test: SCD connections of two flops of chain 0 swapped
# ==========================================================================

if [ "$selftest" -eq 1 ]; then
    copy=$OUT/selftest_netlist.v
    python3 - "$netlist" "$copy" "$OUT/chains.txt" "$CELLS/sg13g2_stdcell.v" <<'PYTHON'
import os
import re
import sys

source, target, report, cells = sys.argv[1:5]
length = int(open(report).readline().split()[1])
text = open(source).read()

# Chain 0 in order, from scan_in[0]
sys.path.insert(0, os.path.dirname(report))
import scan_chains
pins = scan_chains.cell_pins(cells)
netlist = scan_chains.Netlist(source, pins, "rxbf_slice")
order = []
net = netlist.find("scan_in[0]")
while True:
    flops = [s for s in scan_chains.chain_successors(netlist, net, False, set()) if s[0] == "flop"]
    if not flops:
        break
    order.append(flops[0][1])
    net = netlist.pin_net(flops[0][1], "Q")
if len(order) < 4:
    sys.exit("chain 0 is too short for the self-test")
first, second = order[len(order) // 3], order[2 * len(order) // 3]

# The SCD connection of each flop, found by its instance name
def scd_span(name):
    escaped = re.escape(name)
    match = re.search(r"(?:\\%s\s|\b%s\b)\s*\(" % (escaped, escaped), text)
    if match is None:
        sys.exit("instance %s not found" % name)
    end = text.index(");", match.end())
    pin = re.compile(r"\.SCD\s*\(\s*(\\\S+\s|[^\s)]+)\s*\)").search(text, match.end(), end)
    if pin is None:
        sys.exit("no SCD pin on %s" % name)
    return pin.start(1), pin.end(1)

spans = sorted([scd_span(first), scd_span(second)])
values = [text[start:end] for start, end in spans]
text = text[:spans[0][0]] + values[1] + text[spans[0][1]:spans[1][0]] + values[0] + text[spans[1][1]:]
open(target, "w").write(text)
print("self-test: SCD of %s and %s swapped (%d and %d of %d in chain 0)"
      % (first, second, len(order) // 3 + 1, 2 * len(order) // 3 + 1, length))
PYTHON
    if run_check selftest "$copy" "$OUT/chains.txt"; then
        echo "SCAN FAIL: self-test passed on a netlist with two scan inputs swapped"
        exit 1
    fi
    echo "SCAN SELFTEST PASS: the check fails on a netlist with two scan inputs swapped"
    exit 0
fi

# ==========================================================================
# Netlist
# ==========================================================================

run_check netlist "$netlist" "$OUT/chains.txt"
