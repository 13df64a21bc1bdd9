#!/usr/bin/env python3
# ==========================================================================
# sort_timing.py: fixed order of the timing groups in a Liberty view
# ==========================================================================

# write_timing_model emits the timing groups of a pin that has arcs to both
# clocks in an order that changes from run to run, so each run of groups is
# sorted by related pin and timing type to keep the views comparable.

import re
import sys

GROUP = re.compile(r"^(\s*)timing\(\)\s*\{\s*$")


def group_end(lines, start, indent):
    for index in range(start + 1, len(lines)):
        if lines[index] == indent + "}":
            return index
    sys.exit(f"SORT FAIL: timing group at line {start + 1} has no end")


def group_key(block):
    text = "\n".join(block)
    pin = re.search(r'related_pin\s*:\s*"([^"]*)"', text)
    kind = re.search(r"timing_type\s*:\s*(\w+)", text)
    return (pin.group(1) if pin else "", kind.group(1) if kind else "", text)


def main():
    if len(sys.argv) != 2:
        sys.exit("SORT FAIL: usage: sort_timing.py LIBERTY")
    path = sys.argv[1]
    lines = open(path).read().split("\n")
    output = []
    index = 0
    sorted_runs = 0
    while index < len(lines):
        match = GROUP.match(lines[index])
        if not match:
            output.append(lines[index])
            index += 1
            continue
        indent = match.group(1)
        blocks = []
        while index < len(lines) and GROUP.match(lines[index]) and GROUP.match(lines[index]).group(1) == indent:
            end = group_end(lines, index, indent)
            blocks.append(lines[index:end + 1])
            index = end + 1
        if len(blocks) > 1:
            sorted_runs += 1
        for block in sorted(blocks, key=group_key):
            output.extend(block)
    open(path, "w").write("\n".join(output))
    print(f"SORT {path}: {sorted_runs} runs of timing groups sorted")


if __name__ == "__main__":
    main()
