#!/usr/bin/env python3

import argparse
import collections
import re
import sys

# The chip routes to these pins: the south pins, and the chain and scan pins
# at a row's two ends. Credits run against their chain.
CLASSES = (
    ("clk", r"clk$"),
    ("rst", r"rst$"),
    ("scan_en", r"scan_en$"),
    ("scan_in", r"scan_in\["),
    ("scan_out", r"scan_out\["),
    ("west chain inputs", r"(cmd|res)_in_(valid|header|payload)"),
    ("west credit outputs", r"(cmd|res)_in_credit$"),
    ("east chain outputs", r"(cmd|res)_out_(valid|header|payload)"),
    ("east credit inputs", r"(cmd|res)_out_credit$"),
)


# DEF
def read_def(path):
    pins, masters, nets = {}, {}, {}
    section = None
    net = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END":
                section = None
                net = None
                continue
            if section == "PINS" and words[0] == "-":
                found = re.search(r"\+ NET (\S+)", line)
                pins[words[1]] = found.group(1) if found else words[1]
            elif section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif net is not None and words[0].startswith("("):
                    text = line
                else:
                    net = None
                    continue
                nets[net] += re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split(" + ")[0])
                if "+" in words or ";" in line:
                    net = None
    return pins, masters, nets


# LEF AND CDL
def read_lef(paths):
    figures = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, flags=re.S | re.M):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, flags=re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                gate = re.findall(r"ANTENNAGATEAREA\s+([\d.]+)", pin_body)
                diffusion = re.findall(r"ANTENNADIFFAREA\s+([\d.]+)", pin_body)
                figures[(macro, pin)] = {
                    "direction": direction.group(1) if direction else "INPUT",
                    "gate": sum(map(float, gate)) if gate else None,
                    "diffusion": sum(map(float, diffusion)) if diffusion else None,
                }
    return figures


def size(text):
    number, unit = re.match(r"([\d.eE+-]+)([munp]?)", text).groups()
    return float(number) * {"": 1e6, "m": 1e3, "u": 1.0, "n": 1e-3, "p": 1e-6}[unit]


def read_cdl(paths):
    # Drawn gate area (W x L) of the devices whose gate is each pin, in um2.
    gates = collections.defaultdict(float)
    for path in paths:
        cell = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0].upper() == ".SUBCKT":
                cell = words[1]
            elif words[0].upper() == ".ENDS":
                cell = None
            elif cell and words[0][0] in "Mm" and len(words) >= 6:
                settings = dict(word.split("=", 1) for word in words[6:] if "=" in word)
                if "w" in settings and "l" in settings:
                    gates[(cell, words[2])] += size(settings["w"]) * size(settings["l"])
    return gates


def spread(values, found, missing):
    if not found:
        return "none on the nets"
    if missing:
        return "not given"
    return f"{min(values):.5f}-{max(values):.5f}"


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Gate and diffusion area on the block's pins, by pin class.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's cell and memory LEFs")
    parser.add_argument("--cdl", nargs="*", default=[], help="the kit's cell netlists, for drawn gate area")
    arguments = parser.parse_args()

    pins, masters, nets = read_def(arguments.def_file)
    figures = read_lef(arguments.lef)
    drawn = read_cdl(arguments.cdl)
    rows = []
    missing = collections.Counter()
    connected = 0
    for label, pattern in CLASSES:
        members = sorted(pin for pin in pins if re.match(pattern, pin))
        if not members:
            sys.exit(f"pin antenna: no pins of class {label}")
        gates, diffusions, drawn_gates, cells = [], [], [], collections.Counter()
        class_missing = collections.Counter()
        class_found = collections.Counter()
        for pin in members:
            gate = diffusion = drawn_gate = 0.0
            cell_pins = [(instance, terminal) for instance, terminal in nets.get(pins[pin], []) if instance != "PIN"]
            if not cell_pins:
                sys.exit(f"pin antenna: pin {pin} meets no cell pin")
            for instance, terminal in cell_pins:
                master = masters.get(instance)
                entry = figures.get((master, terminal))
                if entry is None:
                    sys.exit(f"pin antenna: {instance} ({master}) pin {terminal} is in no LEF")
                connected += 1
                cells[f"{master}/{terminal}"] += 1
                kind = "gate" if entry["direction"] == "INPUT" else "diffusion"
                class_found[kind] += 1
                if entry[kind] is None:
                    missing[kind] += 1
                    class_missing[kind] += 1
                elif kind == "gate":
                    gate += entry["gate"]
                else:
                    diffusion += entry["diffusion"]
                if kind == "gate" and (master, terminal) in drawn:
                    drawn_gate += drawn[(master, terminal)]
                elif kind == "gate":
                    class_missing["drawn"] += 1
            gates.append(gate)
            diffusions.append(diffusion)
            drawn_gates.append(drawn_gate)
        common = ", ".join(f"{name} x{count}" for name, count in cells.most_common(3))
        rows.append((label, len(members), spread(gates, class_found["gate"], class_missing["gate"]),
                     spread(diffusions, class_found["diffusion"], class_missing["diffusion"]),
                     spread(drawn_gates, class_found["gate"], class_missing["drawn"]), common))
    unclassed = [pin for pin in pins if not any(re.match(pattern, pin) for _, pattern in CLASSES)
                 and pin not in ("VDD", "VSS")]

    print("Area on the nets of each pin in um2, least and most over the pins of a class")
    print(f"{'class':20s} {'pins':>5s}  {'LEF gate':>18s}  {'LEF diffusion':>18s}  {'drawn gate (CDL)':>18s}  cell pins on the nets")
    for label, count, gate, diffusion, drawn_gate, common in rows:
        print(f"{label:20s} {count:5d}  {gate:>18s}  {diffusion:>18s}  {drawn_gate:>18s}  {common}")
    if unclassed:
        print(f"pins in no class: {', '.join(sorted(unclassed)[:8])}")
    if arguments.cdl and not drawn:
        print("pin antenna: the cell netlists gave no devices")
        return 1
    if missing:
        print(f"ANTENNA AREAS MISSING: the LEFs give no ANTENNAGATEAREA on {missing['gate']} and no ANTENNADIFFAREA "
              f"on {missing['diffusion']} of the {connected} cell pins on these nets")
        return 1
    print("ANTENNA AREAS COMPLETE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
