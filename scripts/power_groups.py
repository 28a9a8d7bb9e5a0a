#!/usr/bin/env python3
"""Power of a sign-off run by cell class, from the power check's per-instance report."""

import argparse
import csv
import sys
import tomllib
from collections import defaultdict

ORDER = ["memories", "flops_every_cycle", "flops_enable_mux", "flops_gated", "clock_gates",
         "clock_tree", "other_logic", "hold_buffers", "fill"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("classes", help="cell classes written by scripts/clock_classes.tcl")
    parser.add_argument("--limits", required=True, help="limits file whose [power.macro_mw] the run added")
    parser.add_argument("--memories-at-limits", action="store_true",
                        help="fail unless every memory counts at its [power.macro_mw] figure alone")
    args = parser.parse_args()

    classes = {}
    with open(args.classes) as handle:
        for line in handle:
            name, cls = line.rstrip("\n").split("\t")
            classes[name] = cls
    with open(args.limits, "rb") as handle:
        added = tomllib.load(handle).get("power", {}).get("macro_mw", {})
    if not added:
        sys.exit(f"{args.limits} gives no [power.macro_mw]")

    count = defaultdict(int)
    power = defaultdict(float)
    missing = []
    memory_own = []
    with open(args.instances) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        for row in rows:
            name = row["instance"].replace("\\", "")
            cls = classes.get(name)
            if cls is None:
                missing.append(name)
                continue
            count[cls] += 1
            # A memory's own power is its internal and leakage power; the
            # switching power of its output nets is the wires' and stays in.
            own = float(row["internal_w"]) + float(row["leakage_w"])
            if cls == "memories" and own != 0.0:
                memory_own.append((name, own * 1e3))
            power[cls] += float(row["total_w"]) * 1e3 + added.get(row["cell"], 0.0)
    if missing:
        sys.exit(f"{len(missing)} instances of the power report have no class, such as {missing[:3]}")
    if not count:
        sys.exit("the power report holds no instances")

    if args.memories_at_limits and memory_own:
        sys.exit(f"{len(memory_own)} memories draw power of their own on top of [power.macro_mw], "
                 f"such as {memory_own[0][0]} at {memory_own[0][1]:.3f} mW")

    print("group\tcells\tmW")
    for cls in ORDER:
        if cls in count:
            print(f"{cls}\t{count[cls]}\t{power[cls]:.2f}")
    print(f"total\t{sum(count.values())}\t{sum(power.values()):.2f}")


if __name__ == "__main__":
    main()
