#!/usr/bin/env python3
import argparse
import json
import sys

FLOPS = {"$dff", "$adff", "$sdff", "$dffe", "$adffe", "$sdffe", "$sdffce", "$aldff"}
PROPERTIES = {"$check", "$assert", "$assume"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of the flattened top, clock gates as boxes")
    parser.add_argument("top")
    parser.add_argument("--gate", default="ICGx1_ASAP7_75t_L")
    parser.add_argument("--root", action="append", default=[],
                        help="start from this net instead of the properties")
    args = parser.parse_args()

    # A proof that passes the clock through its clock gate model holds only if
    # no register that a gate clocks reaches an assertion or an assumption.

    module = json.load(open(args.netlist))["modules"][args.top]
    cells = module["cells"]

    # buffers collapse to the net that drives them
    through = {}
    for cell in cells.values():
        if cell["type"] == "$buf":
            for a, y in zip(cell["connections"]["A"], cell["connections"]["Y"]):
                through[y] = a

    def source(bit):
        for _ in range(len(through) + 1):
            if bit not in through:
                return bit
            bit = through[bit]
        return bit

    gated_clocks = {source(bit) for cell in cells.values() if cell["type"] == args.gate
                    for bit in cell["connections"]["GCLK"]}
    flops = {name for name, cell in cells.items() if cell["type"] in FLOPS}
    gated = {name for name in flops if source(cells[name]["connections"]["CLK"][0]) in gated_clocks}

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driver[bit] = name

    # cone of the properties, through every input but a register's clock
    if args.root:
        queue = [driver[bit] for net in args.root for bit in module["netnames"][net]["bits"] if bit in driver]
    else:
        queue = [name for name, cell in cells.items() if cell["type"] in PROPERTIES]
    cone = set()
    while queue:
        name = queue.pop()
        if name in cone:
            continue
        cone.add(name)
        cell = cells[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input" or (name in flops and port == "CLK"):
                continue
            queue.extend(driver[bit] for bit in bits if isinstance(bit, int) and bit in driver)

    reached = sorted(cone & gated)
    print(f"{len(flops)} registers, {len(gated)} behind clock gates; {len(cone & flops)} in the cone, "
          f"{len(reached)} of them gated")
    for name in reached[:10]:
        print(f"  gated register in the cone: {name}")
    return 1 if reached or not cone & flops else 0


if __name__ == "__main__":
    sys.exit(main())
