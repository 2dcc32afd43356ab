#!/usr/bin/env python3
import json
import sys

MARGIN_NS = 0.010
FIGURES = ["hold_slack_func_FF_ns", "hold_slack_shift_FF_ns"]

report_path = sys.argv[1]
try:
    with open(report_path) as file:
        figures = json.load(file)["figures"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"hold margin: cannot read the sign-off figures from {report_path}: {error}")

failed = False
for name in FIGURES:
    if name not in figures:
        print(f"hold margin: {report_path} has no figure {name}")
        failed = True
        continue
    slack = figures[name]
    verdict = "meets" if slack >= MARGIN_NS else "misses"
    print(f"hold margin: {name} {slack * 1000:+.1f} ps {verdict} the margin of {MARGIN_NS * 1000:.0f} ps")
    failed |= slack < MARGIN_NS
sys.exit(1 if failed else 0)
