#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--name", required=True)
parser.add_argument("--route-log", required=True, help="the detailed router's log")
parser.add_argument("--timing", help="the flow's timing report after routing")
parser.add_argument("--pending", default="signoff/pending")
args = parser.parse_args()

# PENDING ROWS
pending = []
if Path(args.pending).exists():
    for line in Path(args.pending).read_text().splitlines():
        if line.strip() and not line.lstrip().startswith("#"):
            pending.append(line.split()[0])


def listed(check):
    return any(fnmatch.fnmatchcase(f"{args.name}:{check}", key) or
               fnmatch.fnmatchcase(f"{args.name}:{check}:x", key) for key in pending)


failures = []

# ROUTER VIOLATIONS
counts = re.findall(r"Number of violations = (\d+)", Path(args.route_log).read_text())
if not counts:
    sys.exit(f"route check: no violation count in {args.route_log}")
violations = int(counts[-1])
print(f"{args.name}: {violations} router violations at the end of detailed routing")
if violations and not listed("routing"):
    failures.append(f"{violations} router violations, not pending")

# SLACK
if args.timing:
    text = Path(args.timing).read_text()
    slacks = {}
    for kind in ("max", "min"):
        found = re.findall(rf"^worst slack {kind} (-?[\d.]+)$", text, re.M)
        if not found:
            sys.exit(f"route check: no worst {kind} slack in {args.timing}")
        slacks[kind] = float(found[-1])
    print(f"{args.name}: setup slack {slacks['max']:.2f} ps, hold slack {slacks['min']:.2f} ps after routing")
    for kind, label in (("max", "setup"), ("min", "hold")):
        if slacks[kind] < 0 and not listed("slack"):
            failures.append(f"negative {label} slack, not pending")

for failure in failures:
    print(f"FAIL: {failure}")
sys.exit(1 if failures else 0)
