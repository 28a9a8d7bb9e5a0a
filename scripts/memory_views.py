#!/usr/bin/env python3
"""Write a memory's Liberty view without its power, for the sign-off command.

The specification counts each memory at a fixed power, which the command adds
as [power.macro_mw]. The kit's views carry a clock-edge energy and a leakage
of their own, so the memory would count twice. The copy keeps every timing
group and drops each internal_power group and the cell's leakage.
"""

import argparse
import re
import sys
from pathlib import Path


def strip_power(text):
    out = []
    position = 0
    removed = 0
    for match in re.finditer(r"^[ \t]*internal_power\s*\(\s*\)\s*\{", text, re.M):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if index >= len(text):
                raise SystemExit("unbalanced braces after internal_power")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        end = text.find("\n", index)
        end = len(text) if end < 0 else end + 1
        out.append(text[position:match.start()])
        position = end
        removed += 1
    out.append(text[position:])
    text = "".join(out)
    text, leakage = re.subn(r"^[ \t]*cell_leakage_power\s*:[^;]*;[ \t]*\n", "", text, flags=re.M)
    return text, removed, leakage


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    args = parser.parse_args()

    text = args.source.read_text()
    stripped, removed, leakage = strip_power(text)
    if removed == 0 or leakage != 1:
        sys.exit(f"{args.source.name}: expected internal_power groups and one cell leakage, found {removed} and {leakage}")
    timing_before = len(re.findall(r"\btiming\s*\(", text))
    timing_after = len(re.findall(r"\btiming\s*\(", stripped))
    if timing_before != timing_after or "internal_power" in stripped:
        sys.exit(f"{args.source.name}: timing groups {timing_before} became {timing_after}")
    if stripped.count("{") != stripped.count("}"):
        sys.exit(f"{args.source.name}: braces unbalanced after stripping")

    args.target.parent.mkdir(parents=True, exist_ok=True)
    args.target.write_text(stripped)
    print(f"{args.target.name}: {removed} internal_power groups and the cell leakage taken out, {timing_after} timing groups kept")


if __name__ == "__main__":
    main()
