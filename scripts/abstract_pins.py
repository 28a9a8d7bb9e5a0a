#!/usr/bin/env python3

import argparse
import collections
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PIN_HEADER = "pin\tdirection\tuse\tlayer\tx0\ty0\tx1\ty1"
OBSTRUCTION_HEADER = "obstruction\tlayer\tx0\ty0\tx1\ty1"


class Unreadable(Exception):
    pass


# LEF
def number(text, where):
    try:
        value = Decimal(text)
    except InvalidOperation:
        raise Unreadable(f"{where}: '{text}' is not a number")
    return format(value.normalize(), "f") if value else "0"


def rectangle(tokens, where):
    if len(tokens) != 6 or tokens[0] != "RECT" or tokens[5] != ";":
        raise Unreadable(f"{where}: not a plain rectangle")
    return [number(token, where) for token in tokens[1:5]]


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def read_abstract(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing (make views)")
    statements = []
    for line_number, line in enumerate(path.read_text().splitlines(), 1):
        tokens = line.split("#", 1)[0].split()
        if tokens:
            statements.append((tokens, f"{path.name} line {line_number}"))
    statements.reverse()
    outline = {}
    units = None
    ended = False
    macros = []
    pins = []
    obstructions = []

    def next_line():
        if not statements:
            raise Unreadable(f"{path.name}: ends inside a statement")
        return statements.pop()

    # Header and units
    while statements:
        tokens, where = next_line()
        if tokens[0] in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            continue
        if tokens == ["UNITS"]:
            tokens, where = next_line()
            if tokens[:2] != ["DATABASE", "MICRONS"] or len(tokens) != 4 or tokens[3] != ";":
                raise Unreadable(f"{where}: unexpected units '{' '.join(tokens)}'")
            units = tokens[2]
            if next_line()[0] != ["END", "UNITS"]:
                raise Unreadable(f"{where}: UNITS holds more than the database unit")
            continue
        if tokens == ["END", "LIBRARY"]:
            if statements:
                raise Unreadable(f"{statements[-1][1]}: text after END LIBRARY")
            ended = True
            break
        if tokens[0] != "MACRO" or len(tokens) != 2:
            raise Unreadable(f"{where}: unparsed line '{' '.join(tokens)}'")
        macro = tokens[1]
        macros.append(macro)

        # Macro
        while True:
            tokens, where = next_line()
            if tokens == ["END", macro]:
                break
            if tokens[0] == "PIN" and len(tokens) == 2:
                pins.extend(read_pin(tokens[1], next_line))
            elif tokens == ["OBS"]:
                obstructions.extend(read_obstruction(next_line))
            elif tokens[-1] == ";" and tokens[0] in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
                if tokens[0] in outline:
                    raise Unreadable(f"{where}: a second {tokens[0]}")
                outline[tokens[0]] = " ".join(tokens[1:-1])
            else:
                raise Unreadable(f"{where}: unparsed line '{' '.join(tokens)}'")

    if not ended:
        raise Unreadable(f"{path.name}: no END LIBRARY, so the file may be cut short")
    if len(macros) != 1:
        raise Unreadable(f"{path.name}: {len(macros)} macros, not one")
    for keyword in ("CLASS", "SIZE"):
        if keyword not in outline:
            raise Unreadable(f"{path.name}: no {keyword}")
    if units is None:
        raise Unreadable(f"{path.name}: no database unit")
    if not pins:
        raise Unreadable(f"{path.name}: no pins")

    # A LEF macro without ORIGIN has its origin at 0 0.
    outline.setdefault("ORIGIN", "0 0")
    rows = [f"MACRO\t{macros[0]}", f"UNITS\tDATABASE MICRONS {units}"]
    rows += [f"{keyword}\t{outline[keyword]}" for keyword in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE")
             if keyword in outline]
    pins.sort(key=lambda row: (natural(row[0]), row[1:4], [Decimal(value) for value in row[4:]]))
    obstructions.sort(key=lambda row: (row[0], [Decimal(value) for value in row[1:]]))
    return rows, ["\t".join(row) for row in pins], ["\t".join(row) for row in obstructions]


def read_pin(name, next_line):
    direction = use = "-"
    shapes = []
    while True:
        tokens, where = next_line()
        if tokens == ["END", name]:
            break
        if tokens[0] == "DIRECTION" and len(tokens) == 3 and tokens[2] == ";":
            direction = tokens[1]
        elif tokens[0] == "USE" and len(tokens) == 3 and tokens[2] == ";":
            use = tokens[1]
        elif tokens == ["PORT"]:
            layer = None
            while True:
                tokens, where = next_line()
                if tokens == ["END"]:
                    break
                if tokens[0] == "LAYER" and len(tokens) == 3 and tokens[2] == ";":
                    layer = tokens[1]
                elif tokens[0] == "RECT" and layer:
                    shapes.append([layer, *rectangle(tokens, where)])
                else:
                    raise Unreadable(f"{where}: unparsed port statement '{' '.join(tokens)}' of pin {name}")
        else:
            raise Unreadable(f"{where}: unparsed pin statement '{' '.join(tokens)}' of pin {name}")
    if not shapes:
        raise Unreadable(f"pin {name} has no rectangle")
    return [[name, direction, use, *shape] for shape in shapes]


def read_obstruction(next_line):
    shapes = []
    layer = None
    while True:
        tokens, where = next_line()
        if tokens == ["END"]:
            return shapes
        if tokens[0] == "LAYER" and len(tokens) == 3 and tokens[2] == ";":
            layer = tokens[1]
        elif tokens[0] == "RECT" and layer:
            shapes.append([layer, *rectangle(tokens, where)])
        else:
            raise Unreadable(f"{where}: unparsed obstruction statement '{' '.join(tokens)}'")


# TABLE
def table_text(outline, pins, obstructions, title):
    return "\n".join([title, *outline, "", PIN_HEADER, *pins, "", OBSTRUCTION_HEADER, *obstructions]) + "\n"


def read_table(path):
    if not path.is_file():
        raise Unreadable(f"{path} is missing")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("# Generated by scripts/abstract_pins.py"):
        raise Unreadable(f"{path}: no generator line")
    parts = "\n".join(lines[1:]).split("\n\n")
    if len(parts) != 3 or not parts[1].startswith(PIN_HEADER + "\n") or not parts[2].startswith(OBSTRUCTION_HEADER + "\n"):
        raise Unreadable(f"{path}: not an outline, a pin table and an obstruction table")
    return parts[0].splitlines(), parts[1].splitlines()[1:], parts[2].splitlines()[1:]


def compare(kind, committed, current):
    committed_rows = collections.Counter(committed)
    current_rows = collections.Counter(current)
    differing = [("1.0", row) for row in (committed_rows - current_rows).elements()]
    differing += [("now", row) for row in (current_rows - committed_rows).elements()]
    differing.sort(key=lambda entry: (natural(entry[1].split("\t")[0]), entry[0]))
    return [f"{kind} {label}: {row}" for label, row in differing]


def shown(path):
    # The title names the abstract from the project's root, never by the
    # machine's path.
    text = str(path)
    return re.sub(r"^(?:.*/)?(build/)", r"\1", text) if path.is_absolute() else text


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Tabulates a block abstract's outline, pins and obstructions, "
                                                 "or compares them with a committed table.")
    parser.add_argument("lef")
    parser.add_argument("--commit", help="commit that built the abstract, named in the table's first line")
    parser.add_argument("--out", help="table to write")
    parser.add_argument("--against", help="committed table to compare with")
    arguments = parser.parse_args()
    lef = Path(arguments.lef)

    if arguments.against:
        try:
            outline, pins, obstructions = read_abstract(lef)
            committed = read_table(Path(arguments.against))
        except (Unreadable, OSError) as error:
            print(f"ABSTRACT FAIL: {error}")
            return 1
        differing = (compare("outline", committed[0], outline) + compare("pin", committed[1], pins)
                     + compare("obstruction", committed[2], obstructions))
        for line in differing:
            print(line)
        if differing:
            print(f"ABSTRACT FAIL: {len(differing)} rows of {lef} differ from {arguments.against}")
            return 1
        names = {row.split("\t")[0] for row in pins}
        print(f"ABSTRACT PASS: the outline, {len(names)} pins in {len(pins)} shapes and {len(obstructions)} "
              f"obstructions equal {arguments.against}")
        return 0

    if not arguments.commit or not arguments.out:
        parser.error("a table needs --commit and --out")
    try:
        outline, pins, obstructions = read_abstract(lef)
    except (Unreadable, OSError) as error:
        print(f"ABSTRACT FAIL: {error}")
        return 1
    out = Path(arguments.out)
    try:
        out_name = out.resolve().relative_to(ROOT)
    except ValueError:
        out_name = out
    title = (f"# Generated by scripts/abstract_pins.py from the abstract that commit {arguments.commit} builds: "
             f"python3 scripts/abstract_pins.py {shown(lef)} --commit {arguments.commit} --out {out_name}")
    out.write_text(table_text(outline, pins, obstructions, title))
    print(f"{out_name}: {len(outline)} outline rows, {len(pins)} pin shapes, {len(obstructions)} obstructions")
    return 0


if __name__ == "__main__":
    sys.exit(main())
