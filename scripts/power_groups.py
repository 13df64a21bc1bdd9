#!/usr/bin/env python3
# ==========================================================================
# power_groups.py: sign-off power by group, unit and clock cell
# ==========================================================================

import collections
import re
import sys


# The tree builder names its cells after the nets they drive, which can
# hold a hierarchy separator
def unit_of(instance):
    if re.match(r"(clkbuf|delaybuf|clkload)", instance):
        return "(clock tree)"
    if "/" in instance:
        unit = instance.split("/", 1)[0]
    elif re.match(r"[ug]_", instance):
        unit = re.split(r"\.(?=[a-z])", instance, 1)[0]
    else:
        return "(top level)"
    return re.sub(r"\[\d+\]", "[*]", unit)


def kind_of(instance):
    for pattern, kind in (("clkbuf_leaf", "leaf"), (r"clkbuf_\d+_\d+__f", "leaf of a gated net"),
                          ("clkbuf_", "trunk"), ("delaybuf", "delay"), ("clkload", "dummy load"),
                          ("split", "split copy")):
        if re.match(pattern, instance) or re.search("/" + pattern, instance):
            return kind
    return "other"


def main():
    if len(sys.argv) != 2:
        print("usage: power_groups.py SIGNOFF_POWER_FOLDER")
        return 1
    folder = sys.argv[1]
    groups = {}
    with open(folder + "/clocks.log") as handle:
        for line in handle:
            if line.startswith("GROUP "):
                _, group, instance = line.rstrip("\n").split(" ", 2)
                groups.setdefault(instance, group)
    if not groups:
        print("POWER FAIL: no GROUP lines in %s/clocks.log" % folder)
        return 1

    total = collections.Counter()
    parts = collections.Counter()
    units = collections.defaultdict(collections.Counter)
    cells = collections.Counter()
    cell_power = collections.Counter()
    kinds = collections.Counter()
    kind_power = collections.Counter()
    with open(folder + "/instances.tsv") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            print("POWER FAIL: unexpected header %s" % header)
            return 1
        for line in handle:
            instance, cell, internal, switching, leakage, power = line.rstrip("\n").split("\t")
            internal, switching, leakage, power = map(float, (internal, switching, leakage, power))
            if cell.startswith("RM_"):
                group = "macro"
            else:
                group = groups.get(instance, "combinational")
            total[group] += power
            parts[(group, "internal")] += internal
            parts[(group, "switching")] += switching
            parts[(group, "leakage")] += leakage
            units[unit_of(instance)][group] += power
            if group == "clock":
                cells[cell] += 1
                cell_power[cell] += power
                kind = kind_of(instance)
                kinds[(kind, cell)] += 1
                kind_power[(kind, cell)] += power

    order = ("clock", "sequential", "combinational", "macro")
    print("%-14s %9s %9s %9s %9s" % ("group", "mW", "internal", "switching", "leakage"))
    for group in order:
        print("%-14s %9.2f %9.2f %9.2f %9.3f" % (group, total[group] * 1e3, parts[(group, "internal")] * 1e3,
                                               parts[(group, "switching")] * 1e3, parts[(group, "leakage")] * 1e3))
    print("%-14s %9.2f" % ("total", sum(total.values()) * 1e3))
    print()
    print("%-32s %9s %9s %9s %9s %9s" % ("unit", "mW", *order))
    for unit, counter in sorted(units.items(), key=lambda item: -sum(item[1].values())):
        print("%-32s %9.2f %9.2f %9.2f %9.2f %9.2f" % (unit, sum(counter.values()) * 1e3,
                                                       *(counter[group] * 1e3 for group in order)))
    print()
    print("%-22s %-20s %7s %9s %9s" % ("clock cells", "cell", "count", "mW", "uW each"))
    for (kind, cell), count in sorted(kinds.items(), key=lambda item: -kind_power[item[0]]):
        print("%-22s %-20s %7d %9.2f %9.2f" % (kind, cell, count, kind_power[(kind, cell)] * 1e3,
                                              kind_power[(kind, cell)] * 1e6 / count))
    return 0


if __name__ == "__main__":
    sys.exit(main())
