#!/usr/bin/env python3
# ==========================================================================
# stage_slack.py: flow slack by stage beside sign-off's
# ==========================================================================

import json
import re
import sys
from pathlib import Path

STAGES = [
    ("cts", "base", "after the tree and repair"),
    ("grt", "base", "global route"),
    ("route", "eco", "detailed route"),
    ("eco", "eco", "after the ECO"),
    ("final", "eco", "final"),
    ("final_func", "eco", "final, scan_en low"),
]

LINE = re.compile(r"^STAGE\s+(\S+)\s+setup_slow\s+([-+]?\d+\.\d+)\s+hold_fast\s+([-+]?\d+\.\d+)\s+parasitics\s+(\S+)\s*$")
SETUP = "setup_slack_func_slow_1p08V_125C_ns"
HOLD = "hold_slack_func_fast_1p32V_m40C_ns"

def fail(message):
    print(f"STAGE_SLACK FAIL: {message}")
    sys.exit(1)

def signed(value):
    text = f"{value:+.3f}"
    return "0.000" if text in ("+0.000", "-0.000") else text

def stage_figures(reports, stage, variant):
    path = reports / variant / f"slack_{stage}.txt"
    if not path.is_file():
        fail(f"no file {path}")
    lines = path.read_text().splitlines()
    match = LINE.match(lines[0]) if len(lines) == 1 else None
    if not match or match.group(1) != stage:
        fail(f"{path} cannot be read")
    return float(match.group(2)), float(match.group(3)), match.group(4)

def main():
    if len(sys.argv) != 3:
        fail("usage: stage_slack.py FLOW_REPORTS SIGNOFF_REPORT_JSON")
    reports = Path(sys.argv[1])
    try:
        figures = json.loads(Path(sys.argv[2]).read_text())["figures"]
        signoff = (float(figures[SETUP]), float(figures[HOLD]))
    except (OSError, ValueError, KeyError) as error:
        fail(f"sign-off figures cannot be read from {sys.argv[2]}: {error}")

    rows = []
    for stage, variant, label in STAGES:
        setup, hold, parasitics = stage_figures(reports, stage, variant)
        rows.append((label, parasitics.replace("_", " "), signed(setup), signed(hold),
                     signed(setup - signoff[0]), signed(hold - signoff[1])))
    rows.append(("sign-off", "extracted", signed(signoff[0]), signed(signoff[1]), "", ""))

    header = ("stage", "parasitics", "setup slow", "hold fast", "setup - sign-off", "hold - sign-off")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "   " + " ".join("=" * width for width in widths)
    print(".. table:: Slack by stage, ns")
    print()
    print(rule)
    print("   " + " ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("   " + " ".join((text or "\\-").ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)

if __name__ == "__main__":
    main()
