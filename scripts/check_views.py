import argparse
import re
import sys

CORNERS = ("ss", "tt", "ff")

# The fast corner's clock-to-output must come in at least this much below the
# slow corner's. A model written with both corners loaded gives the same figure.
FAST_SHARE_LIMIT = 0.9


# LIBERTY
def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[{}();:,]|[^\s{}();:,"]+', text)
    root = {"type": "root", "args": [], "attrs": {}, "groups": []}
    stack = [root]
    i = 0
    while i < len(tokens):
        token = tokens[i]
        if token == "}":
            stack.pop()
            i += 1
            continue
        if token == ";":
            i += 1
            continue
        name = token
        if i + 1 < len(tokens) and tokens[i + 1] == ":":
            value = []
            i += 2
            while tokens[i] != ";":
                value.append(tokens[i].strip('"'))
                i += 1
            stack[-1]["attrs"][name] = " ".join(value)
            i += 1
            continue
        if i + 1 < len(tokens) and tokens[i + 1] == "(":
            args = []
            i += 2
            while tokens[i] != ")":
                if tokens[i] != ",":
                    args.append(tokens[i].strip('"'))
                i += 1
            i += 1
            if i < len(tokens) and tokens[i] == "{":
                group = {"type": name, "args": args, "attrs": {}, "groups": []}
                stack[-1]["groups"].append(group)
                stack.append(group)
                i += 1
            else:
                stack[-1]["attrs"].setdefault(name, []).append(args)
            continue
        raise ValueError(f"{path}: cannot read the Liberty near '{' '.join(tokens[i:i + 8])}'")
    if len(stack) != 1:
        raise ValueError(f"{path}: unbalanced braces")
    return root


def children(group, kind):
    return [child for child in group["groups"] if child["type"] == kind]


def table_values(table):
    values = []
    for row in table["attrs"].get("values", []):
        for entry in row:
            values.extend(float(number) for number in entry.split(","))
    return values


def first_value(timing, kinds):
    """The table entry at the smallest slew and load, the larger over rise and fall."""
    found = [table_values(table)[0] for table in timing["groups"] if table["type"] in kinds]
    return max(found) if found else None


def read_model(path):
    library = parse_liberty(path)["groups"]
    if len(library) != 1 or library[0]["type"] != "library":
        raise ValueError(f"{path}: expected one library")
    cells = children(library[0], "cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: expected one cell, found {len(cells)}")
    pins = {}
    for group in cells[0]["groups"]:
        members = [group] if group["type"] == "pin" else children(group, "pin") if group["type"] == "bus" else []
        for pin in members:
            arcs = {}
            for timing in children(pin, "timing"):
                kind = timing["attrs"].get("timing_type", "combinational")
                if kind in ("rising_edge", "falling_edge", "combinational"):
                    side = "early" if "sdf_cond" in timing["attrs"] else "late"
                    figure = first_value(timing, ("cell_rise", "cell_fall"))
                else:
                    side = ""
                    figure = first_value(timing, ("rise_constraint", "fall_constraint"))
                arcs[(timing["attrs"].get("related_pin", ""), kind, side)] = figure
            pins[pin["args"][0]] = {"direction": pin["attrs"].get("direction"), "arcs": arcs}
    voltage = float(library[0]["attrs"].get("nom_voltage", "nan"))
    return library[0]["args"][0], cells[0]["args"][0], voltage, pins


def check_models(paths, samples):
    failures = []
    models = {}
    voltages = {}
    for corner, path in zip(CORNERS, paths):
        library, cell, voltages[corner], pins = read_model(path)
        if library != f"{cell}_{corner}":
            failures.append(f"{path}: library {library} is not named for cell {cell} at {corner}")
        models[corner] = pins
    if not voltages["ss"] < voltages["tt"] < voltages["ff"]:
        failures.append(f"supply voltages not ordered ss < tt < ff: {voltages}")

    names = set(models["ss"])
    for corner in CORNERS[1:]:
        if set(models[corner]) != names:
            failures.append(f"pins differ between ss and {corner}: {sorted(names ^ set(models[corner]))[:8]}")
    names &= set(models["tt"]) & set(models["ff"])

    outputs = sorted(name for name in names if models["ss"][name]["direction"] == "output")
    if not outputs:
        failures.append("the models have no output pins")
    compared = 0
    for name in outputs:
        for corner in CORNERS:
            edges = [key for key in models[corner][name]["arcs"] if key[1] == "rising_edge"]
            if not edges:
                failures.append(f"{name}: no clock-to-output arc at {corner}")
        for key, slow in models["ss"][name]["arcs"].items():
            if key[1] != "rising_edge":
                continue
            typical = models["tt"][name]["arcs"].get(key)
            fast = models["ff"][name]["arcs"].get(key)
            if typical is None or fast is None:
                failures.append(f"{name}: {key[2]} clock-to-output missing at tt or ff")
                continue
            compared += 1
            if not fast < typical < slow:
                failures.append(f"{name}: {key[2]} clock-to-output not ordered ff < tt < ss ({fast}, {typical}, {slow})")
            elif fast > FAST_SHARE_LIMIT * slow:
                failures.append(f"{name}: {key[2]} clock-to-output at ff is {fast / slow:.2f} of ss")

    # A session with a slower corner loaded gives the fast model the slow
    # minimum period, even where the arcs are right.
    periods = [models[corner].get("clk", {"arcs": {}})["arcs"].get(("clk", "minimum_period", "")) for corner in CORNERS]
    if None in periods:
        failures.append("the clock pin has no minimum period at some corner")
    elif not periods[2] < periods[1] < periods[0]:
        failures.append(f"minimum period not ordered ff < tt < ss: {periods[2]}, {periods[1]}, {periods[0]}")
    else:
        print(f"minimum period: ss {periods[0]:.1f}  tt {periods[1]:.1f}  ff {periods[2]:.1f}")

    for name in sorted(names):
        if models["ss"][name]["direction"] != "input" or not re.match(r"(cmd|res)_|rst$", name):
            continue
        for corner in CORNERS:
            kinds = {key[1] for key in models[corner][name]["arcs"]}
            if not {"setup_rising", "hold_rising"} <= kinds:
                failures.append(f"{name}: no setup and hold arcs at {corner}")

    for name in samples:
        if name not in names:
            failures.append(f"sample pin {name} is not in the models")
            continue
        for key in sorted(models["ss"][name]["arcs"]):
            figures = [models[corner][name]["arcs"].get(key) for corner in CORNERS]
            text = "  ".join(f"{corner} {figure:8.1f}" if figure is not None else f"{corner}      n/a"
                             for corner, figure in zip(CORNERS, figures))
            print(f"{name:18s} {key[1]:12s} {key[2]:5s} {text}")
    print(f"clock-to-output arcs compared: {compared} on {len(outputs)} outputs")
    return failures


# LEF
def check_lef(path):
    failures = []
    text = open(path).read()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        return [f"{path}: no SIZE"]
    width, height = float(size.group(1)), float(size.group(2))

    pin_layers = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
        use = re.search(r"USE\s+(\w+)", body)
        pin_layers[name] = (use.group(1) if use else "SIGNAL", set(re.findall(r"LAYER\s+(\S+)\s*;", body)))
    if not pin_layers:
        failures.append(f"{path}: no pins")
    for name, (use, layers) in pin_layers.items():
        allowed = {"M7"} if use in ("POWER", "GROUND") else {"M4", "M5", "M6"}
        if not layers or not layers <= allowed:
            failures.append(f"{path}: pin {name} ({use}) on {sorted(layers)}")
    for supply in ("VDD", "VSS"):
        if supply not in pin_layers:
            failures.append(f"{path}: no supply pin {supply}")

    blocked = re.search(r"^\s*OBS\b(.*?)^\s*END\s*$", text, flags=re.S | re.M)
    covered = set()
    if blocked:
        for layer, rects in re.findall(r"LAYER\s+(\S+)\s*;((?:\s*RECT[^;]*;)*)", blocked.group(1)):
            for rect in re.findall(r"RECT\s+([\d.\s-]+);", rects):
                x0, y0, x1, y1 = (float(number) for number in rect.split())
                if x0 <= 0 and y0 <= 0 and x1 >= width and y1 >= height:
                    covered.add(layer)
    for layer in (f"M{index}" for index in range(1, 8)):
        if layer not in covered:
            failures.append(f"{path}: {layer} is not blocked over the whole block")
    for layer in ("M8", "M9"):
        if layer in covered or re.search(rf"LAYER\s+{layer}\s*;", text):
            failures.append(f"{path}: {layer} is used, though it belongs to the chip grid")
    signals = sum(1 for use, _ in pin_layers.values() if use == "SIGNAL")
    print(f"abstract: {width} x {height} um, {signals} signal pins, blocked {sorted(covered)}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Compares the block's Liberty models by corner, and checks its LEF abstract.")
    parser.add_argument("models", nargs=3, metavar="LIB", help="models at ss, tt and ff, in that order")
    parser.add_argument("--lef", help="LEF abstract to check as well")
    parser.add_argument("--sample", action="append", default=[], help="pin whose arcs are printed")
    arguments = parser.parse_args()

    try:
        failures = check_models(arguments.models, arguments.sample)
        if arguments.lef:
            failures += check_lef(arguments.lef)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"VIEWS FAIL: {error}")
        return 1
    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        print(f"VIEWS FAIL: {len(failures)} problems")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
