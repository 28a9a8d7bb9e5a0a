#!/usr/bin/env python3

import argparse
import collections
import datetime
import functools
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

DESIGN = "glasgow_qe"
PAIR = "qe_pair"
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
VIEW_FILES = (f"{DESIGN}.gds", f"{DESIGN}.lef", f"{DESIGN}_ss.lib", f"{DESIGN}_tt.lib", f"{DESIGN}_ff.lib",
              f"{DESIGN}.v", f"{DESIGN}.spef", f"{DESIGN}_func.sdc", f"{DESIGN}_shift.sdc", f"{DESIGN}_arrival.tcl")
SINK_CLASSES = ("port registers", "other registers", "macro clock pins")
SCAN_CHAINS = 8

# Slacks in the timing reports are printed to 0.1 ps, those in report.json to
# 1 fs; a wider gap means the two come from different runs.
SLACK_TOLERANCE_NS = 0.00006


class Missing(Exception):
    pass


# FILES
@functools.cache
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def read_text(path):
    if not path.is_file():
        raise Missing(f"{path} is missing")
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise Missing(f"{path} cannot be read: {error}")
    if not text.strip():
        raise Missing(f"{path} is empty")
    return text


def read_json(path):
    try:
        return json.loads(read_text(path))
    except json.JSONDecodeError as error:
        raise Missing(f"{path} is not JSON: {error}")


def read_toml(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise Missing(f"{path} is not TOML: {error}")


def one(pattern, text, source, flags=re.M):
    found = re.findall(pattern, text, flags)
    if len(found) != 1:
        raise Missing(f"{source}: expected one line matching '{pattern}', found {len(found)}")
    return found[0]


def project_path(name, build, root):
    if name.startswith("build/"):
        return build / name[len("build/"):]
    return Path(name) if name.startswith("/") else root / name


def local(text):
    # Reports name files by the machine's absolute paths; the package names
    # them from the project's root.
    return re.sub(r"/(?:[^\s/'\"]+/)*build/", "build/", text)


# TEXT LAYOUT
def heading(text, mark="="):
    return [text, mark * len(text), ""]


def table(headers, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(cell) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("-" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [line(headers), rule, *(line(row) for row in rows), ""]


def ps(value_ns):
    return f"{value_ns * 1000:.1f}"


def signed_ps(value_ns):
    return f"{value_ns * 1000:+.1f}"


# RECORDS OF INPUTS
# Staleness is judged by content. Make writes the checksums of a report
# folder's inputs just before it makes the reports, and every input must still
# match them. The required files tie the reports to the package's layout and
# views.
def check_record(folder, build, root, required, problems):
    record = folder / "inputs.sha256"
    entries = {}
    for line in read_text(record).splitlines():
        found = re.match(r"^([0-9a-f]{64})  (.+)$", line)
        if not found:
            raise Missing(f"{record}: unparsed line '{line}'")
        entries[found.group(2)] = found.group(1)
    listed = set()
    for name, digest in sorted(entries.items()):
        path = project_path(name, build, root)
        listed.add(path.resolve())
        if not path.is_file():
            problems.append(f"{name} is missing, and the reports in {folder} were made from it")
        elif sha256(path) != digest:
            problems.append(f"{name} differs from the file that the reports in {folder} were made from")
    for path in required:
        if path.resolve() not in listed:
            problems.append(f"{record} does not list {path}, so the reports in {folder} were not made from it")


# SIGN-OFF REPORTS
def signoff_report(build, level, problems):
    path = build / "signoff" / level / "report.json"
    report = read_json(path)
    for key in ("verdict", "checks", "not_run", "inputs", "figures"):
        if key not in report:
            raise Missing(f"{path}: no '{key}'")
    if not report["checks"]:
        raise Missing(f"{path}: no checks")
    if report["not_run"]:
        problems.append(f"{path}: a partial run, {len(report['not_run'])} checks not run")
    return report


def check_inputs(report, level, build, root, problems):
    for name, digest in sorted(report["inputs"].items()):
        path = project_path(name, build, root)
        if not path.is_file():
            problems.append(f"{level}: sign-off input {name} is missing")
        elif sha256(path) != digest:
            problems.append(f"{level}: {name} differs from the file that the sign-off run read")


def check_entry(report, level, check):
    if check not in report["checks"]:
        raise Missing(f"{level}: the sign-off report has no check '{check}'")
    return report["checks"][check]


def check_item(report, level, check, item):
    for entry in check_entry(report, level, check)["items"]:
        if entry["name"] == item:
            return entry
    raise Missing(f"{level}: check '{check}' has no item '{item}'")


def count_statuses(report):
    counts = collections.Counter(check["status"] for check in report["checks"].values())
    labels = {"pass": "passed", "fail": "failed", "open": "open", "n/a": "not applicable"}
    order = [status for status in labels if status in counts] + sorted(set(counts) - set(labels))
    return ", ".join(f"{counts[status]} {labels.get(status, status)}" for status in order)


def signoff_section(reports):
    lines = heading("Sign-off")
    lines += ["Verdicts of the sign-off command's whole runs, one for each level, with",
              "every check. The pair is signed off with the block's LEF, GDS and Liberty",
              "views, the ones in this package.", ""]
    for level, report in reports.items():
        lines += heading(f"{level}: SIGNOFF {report['verdict']}", "-")
        lines += [f"Checks: {count_statuses(report)}.", ""]
        rows = []
        for name, check in report["checks"].items():
            items = check["items"]
            passed = sum(1 for item in items if item["status"] == "pass")
            rows.append([name, check["status"].upper(), f"{passed} of {len(items)}" if items else "none"])
        lines += table(["check", "status", "items passed"], rows)
        for name, check in report["checks"].items():
            notes = [local(note) for note in check["notes"]]
            failed = [item for item in check["items"] if item["status"] != "pass"]
            if not notes and not failed:
                continue
            lines.append(f"{name}:")
            for item in failed:
                lines.append(f"  {item['status']} {item['name']}: {local(item['text'])}")
                if "pending" in item:
                    lines.append(f"    pending: {item['pending']}")
            lines += [f"  note: {note}" for note in notes]
        lines.append("")
    return lines


# TIMING PATHS
def path_points(block, source):
    points = []
    for line in block.splitlines():
        if not line.strip() or line.startswith("-") or re.match(r"^(Startpoint|Endpoint|Path|Fanout)\b|^\s+\(", line):
            continue
        description = line[46:].strip()
        try:
            delay = float(line[26:36]) if line[26:36].strip() else None
            time = float(line[36:46])
        except ValueError:
            raise Missing(f"{source}: unparsed line '{line.strip()}'")
        fanout = line[0:6].strip()
        pin = re.match(r"^[\^v] (\S+) \((.+)\)$", description)
        points.append({"delay": delay, "time": time, "description": description,
                       "pin": pin.group(1) if pin else None, "driver": bool(fanout)})
    return points


def split_at(points, label, source):
    for index, point in enumerate(points):
        if point["description"] == label:
            return points[:index], point["time"], points[index + 1:]
    raise Missing(f"{source}: no '{label}'")


def parse_path(block, source):
    start = one(r"^Startpoint: (\S+)", block, source)
    end = one(r"^Endpoint: (\S+)", block, source)
    from_port = bool(re.search(r"^Startpoint: \S+ \(input port", block, re.M))
    points = path_points(block, source)
    arrival_points, arrival, rest = split_at(points, "data arrival time", source)
    required_points, required, rest = split_at(rest, "data required time", source)
    slack_lines = [point for point in rest if re.match(r"slack \((MET|VIOLATED)\)", point["description"])]
    if len(slack_lines) != 1:
        raise Missing(f"{source}: no slack for {start} to {end}")
    slack = slack_lines[0]["time"]

    # Launch
    pins = [index for index, point in enumerate(arrival_points) if point["pin"]]
    if from_port:
        external = [index for index, point in enumerate(arrival_points) if point["description"].endswith("input external delay")]
        port = [index for index in pins if arrival_points[index]["pin"] == start]
        if len(external) != 1 or len(port) != 1:
            raise Missing(f"{source}: no input delay for {start}")
        launch = arrival_points[external[0] - 1]["time"] if external[0] else 0.0
        data_from = port[0]
        to_data = arrival_points[data_from]["time"] - launch
        launch_label = "input delay"
    else:
        own = [index for index in pins if arrival_points[index]["pin"].startswith(start + "/")]
        if len(own) < 2:
            raise Missing(f"{source}: no clock and output pin of {start}")
        launch = arrival_points[own[0]]["time"]
        data_from = own[1]
        to_data = arrival_points[data_from]["delay"]
        launch_label = "clock to output"
    end_pin = arrival_points[pins[-1]]
    stages = sum(1 for point in arrival_points[data_from + 1:pins[-1]] if point["driver"])
    data = end_pin["time"] - arrival_points[data_from]["time"]
    if abs(end_pin["time"] - arrival) > 1e-4:
        raise Missing(f"{source}: the arrival of {start} to {end} does not add up")

    # Capture
    edges = [point for point in required_points if point["description"].startswith("clock ") and point["description"].endswith("edge)")]
    if not edges:
        raise Missing(f"{source}: no capture edge for {start} to {end}")
    edge = edges[0]["time"]
    capture_pins = [point for point in required_points if point["pin"]]
    capture = capture_pins[-1]["time"] - edge if capture_pins else 0.0
    terms = {}
    for label in ("clock uncertainty", "clock reconvergence pessimism", "library setup time", "library hold time",
                  "output external delay"):
        for point in required_points:
            if point["description"].endswith(label):
                terms[label] = terms.get(label, 0.0) + point["delay"]
    if abs(edge + capture + sum(terms.values()) - required) > 2e-4:
        raise Missing(f"{source}: the required time of {start} to {end} does not add up")
    return {"start": start, "end": end_pin["pin"], "slack": slack, "stages": stages, "launch": launch,
            "launch_label": launch_label, "to_data": to_data, "data": data, "last_wire": end_pin["delay"], "arrival": arrival, "edge": edge,
            "capture": capture, "terms": terms, "required": required}


def parse_paths(path):
    text = read_text(path)
    blocks = [block for block in re.split(r"^(?=Startpoint: )", text, flags=re.M) if block.startswith("Startpoint:")]
    if not blocks:
        raise Missing(f"{path}: no paths")
    return [parse_path(block, path) for block in blocks]


def describe_path(path, check):
    terms = path["terms"]
    parts = [f"launch clock {ps(path['launch'])}", f"{path['launch_label']} {ps(path['to_data'])}",
             f"{path['stages']} stages {ps(path['data'])} (last wire {ps(path['last_wire'])})",
             f"arrival {ps(path['arrival'])}"]
    capture = [f"capture clock {ps(path['capture'])}"]
    for label, name in (("clock uncertainty", "uncertainty"), ("clock reconvergence pessimism", "pessimism removed"),
                        (f"library {check} time", check), ("output external delay", "output delay")):
        if label in terms:
            capture.append(f"{name} {signed_ps(terms[label])}")
    capture.append(f"required {ps(path['required'])}")
    return [f"  {signed_ps(path['slack']):>7}  {path['start']} -> {path['end']}",
            f"           {', '.join(parts)}",
            f"           edge {ps(path['edge'])}, {', '.join(capture)}"]


def timing_section(build, report, problems):
    lines = heading("Timing")
    lines += ["Setup and hold slack of the block by mode and corner, from its whole",
              "sign-off run on extracted parasitics, in ps. Each mode's worst paths follow",
              "as the run's timer reported them. A path's times count from the clock",
              "edge at the block's clk pin: the clock's arrival at the launching pin, the",
              "launch (clock to output, or the input delay and the port's own delay),",
              "the data path with its cell stages (wires included), and the capture side",
              "with the capture clock's arrival, uncertainty, the clock reconvergence",
              "pessimism removed and the library's setup or hold time.", ""]
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            row = [mode, corner]
            for check in ("setup", "hold", "output_setup", "output_hold"):
                item = check_item(report, DESIGN, "slack", f"{check}/{mode}/{corner}")
                slack = re.match(r"(-?[\d.]+) ns", item["text"])
                if not slack:
                    raise Missing(f"{DESIGN}: unparsed slack item {item['name']}: {item['text']}")
                row.append(f"{signed_ps(float(slack.group(1)))} {item['status']}")
            rows.append(row)
    lines += table(["mode", "corner", "setup", "hold", "output setup", "output hold"], rows)
    lines += [f"note: {local(note)}" for note in check_entry(report, DESIGN, "slack")["notes"]] + [""]

    for mode in MODES:
        for corner in CORNERS:
            for check in ("setup", "hold"):
                source = build / "signoff" / DESIGN / "timing" / mode / corner / f"{check}.rpt"
                paths = parse_paths(source)
                worst = min(float(re.match(r"(-?[\d.]+)", check_item(report, DESIGN, "slack", f"{kind}/{mode}/{corner}")["text"]).group(1))
                            for kind in (check, f"output_{check}"))
                if abs(paths[0]["slack"] - worst) > SLACK_TOLERANCE_NS:
                    problems.append(f"{source}: worst slack {paths[0]['slack']} ns against {worst} ns in report.json")
                lines += heading(f"{check.capitalize()}, mode {mode}, {corner}: {len(paths)} worst paths", "-")
                for path in paths:
                    lines += describe_path(path, check)
                lines.append("")
    return lines


# CLOCK TREE
def clock_section(build, views, report, problems):
    lines = heading("Clock")
    lines += ["Insertion delay from the block's clk pin to every clock sink, by class, at",
              "SS on the extracted parasitics of the final layout, from the project's",
              "clock tree check of each mode (make checks), in ps. The derated column",
              "gives the earliest arrival with the early derate and the latest with the",
              "late one.", ""]
    for mode in MODES:
        source = build / DESIGN / "checks" / f"clock_tree_{mode}.log"
        text = read_text(source)
        setting = one(r"^mode (\S+), (\S+), (.+?), parasitics (\w+)", text, source)
        if setting[0] != mode or setting[3] != "extracted":
            problems.append(f"{source}: mode {setting[0]} with {setting[3]} parasitics, not {mode} with extracted ones")
        rows = []
        for sink in SINK_CLASSES:
            found = one(rf"^{sink} +(\d+) +([\d.]+) +([\d.]+) +([\d.]+) +([\d.]+), ([\d.]+)$", text, source)
            rows.append([sink, *found[:4], f"{found[4]} to {found[5]}"])
        failures = int(one(r"^(\d+) failures$", text, source))
        verdicts = re.findall(r"^(pass|FAIL): (.*)$", text, re.M)
        if failures or any(verdict == "FAIL" for verdict, _ in verdicts):
            problems.append(f"{source}: {failures} failures")
        lines += heading(f"Mode {mode}, {setting[2]}", "-")
        lines += table(["sinks", "count", "min", "max", "spread", "derated"], rows)
        lines += [f"{verdict} {text}" for verdict, text in verdicts if re.search(r"insertion|skew", text)]
        lines.append(f"{failures} failures")
        lines.append("")

    arrival = read_text(views / f"{DESIGN}_arrival.tcl")
    rows = []
    for corner in CORNERS:
        figure = one(rf"^set block_clock_arrival\({corner.lower()}\) ([\d.]+)$", arrival, f"{DESIGN}_arrival.tcl")
        rows.append([corner, figure])
    lines += heading("Mean clock arrival handed off", "-")
    lines += ["The mean arrival at the block's registers that the Liberty models and the",
              f"pair's constraints count from ({DESIGN}_arrival.tcl), in ps, measured",
              "with the clock pin transition that the pair's tap gives.", ""]
    lines += table(["corner", "arrival"], rows)

    lines += heading("Sign-off clock check", "-")
    for item in check_entry(report, DESIGN, "clocks")["items"]:
        lines.append(f"{item['status']} {item['name']}: {local(item['text'])}")
    lines.append("")
    return lines


# LAYOUT
def lef_twins(path):
    text = read_text(path)
    width = float(one(r"SIZE\s+([\d.]+)\s+BY", text, path))
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, flags=re.S | re.M):
        layer = re.search(r"LAYER\s+(\S+)\s*;", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if layer and rect:
            pins[name] = (layer.group(1), *(float(number) for number in rect.groups()))
    if not pins:
        raise Missing(f"{path}: no pins")
    pairs = collections.Counter()
    faults = []
    for name, (layer, x0, y0, x1, y1) in pins.items():
        if x0 > 0 or not re.match(r"(cmd|res)_in_|scan_in\[", name):
            continue
        twin = name.replace("_in_", "_out_", 1).replace("scan_in[", "scan_out[")
        other = pins.get(twin)
        if not other or other[3] < width or other[0] != layer or (other[2], other[4]) != (y0, y1):
            faults.append(f"{name} and {twin}")
        else:
            pairs[layer] += 1
    return pairs, faults


def grid_summary(points):
    layers = sorted({point[0] for point in points})
    summary = [f"{len(points)} points on {', '.join(layers)}"]
    for axis, index in (("x", 1), ("y", 2)):
        positions = sorted({round(point[index], 3) for point in points})
        steps = sorted({round(b - a, 3) for a, b in zip(positions, positions[1:])})
        step_text = f", steps {' and '.join(f'{step:g}' for step in steps)} um" if steps else ""
        summary.append(f"{len(positions)} {axis} positions from {positions[0]:g} to {positions[-1]:g} um{step_text}")
    return "; ".join(summary)


def drop_rows(level, report, sources):
    rows = []
    note = " ".join(check_entry(report, level, "ir")["notes"])
    for rail in ("VDD", "VSS"):
        item = check_item(report, level, "ir", f"drop/{rail}")
        counted = re.search(rf"{rail} at the (\d+) points", note)
        points = sources.get(rail)
        if not points:
            raise Missing(f"{level}: no {rail} sources")
        if not counted or int(counted.group(1)) != len(points):
            raise Missing(f"{level}: the sign-off run fed {rail} at {counted.group(1) if counted else 'no stated'} points, "
                          f"the sources list {len(points)}")
        rows.append((rail, item, points))
    return rows


def layout_section(build, root, views, reports, problems):
    lines = heading("Layout")
    floorplan_log = build / DESIGN / "checks" / "floorplan.log"
    text = read_text(floorplan_log)
    failures = int(one(r"^(\d+) failures$", text, floorplan_log))
    if failures:
        problems.append(f"{floorplan_log}: {failures} failures")
    placement = {name: figure["value"] for name, figure in check_entry(reports[DESIGN], DESIGN, "placement")["figures"].items()}

    def line(pattern):
        return " ".join(one(rf"^((?:pass|FAIL|open): {pattern}.*)$", text, floorplan_log).split())

    lines += heading("Area and cells", "-")
    lines += [f"Die {placement['die_width_um']:g} x {placement['die_height_um']:g} um, core "
              f"{placement['core_width_um']:g} x {placement['core_height_um']:g} um, "
              f"{placement['placed_cells']} placed cells (sign-off run).",
              f"Utilization {placement['utilisation_pct']:.1f}% (sign-off run's placement check).", "",
              "From the project's floorplan check of the final layout (make checks):", "",
              line("utilization"), line("core aspect"), line("die width"), line("SLVT cells"), "",
              f"{failures} failures in that check.", ""]

    lines += heading("Pins and abutment", "-")
    pairs, faults = lef_twins(views / f"{DESIGN}.lef")
    if faults:
        problems.append(f"{DESIGN}.lef: {len(faults)} west pins without their east twin level on the same layer, such as {faults[0]}")
    lines += [line("chain, credit and scan pins on their edges"), line("M4 takes"), line("pins span"),
              line("clk on the south edge"), line("rst on the south edge"), line("scan_en on the south edge"), "",
              "Twin pairs in the abstract of this package (west pin, east pin at the same",
              "layer and height): " + ", ".join(f"{count} on {layer}" for layer, count in sorted(pairs.items()))
              + f"; {len(faults)} pins without a level twin.", ""]
    abstract_log = build / DESIGN / "checks" / "abstract.log"
    abstract = one(r"^(ABSTRACT (?:PASS|FAIL).*)$", read_text(abstract_log), abstract_log)
    if not abstract.startswith("ABSTRACT PASS"):
        problems.append(f"{abstract_log}: {abstract}")
    lines += ["The outline, pins and obstructions against release 1.0's abstract", "(make checks):", "",
              local(abstract), ""]

    lines += heading("Static IR drop", "-")
    lines += ["The sign-off command's static drop check at each level, with ideal supplies",
              "at the points below. The block is fed where the chip grid's M8 straps cross",
              "its M7 straps; the pair is fed at the chip's bumps on its M9 straps.", ""]
    grid = dict(re.findall(r"^export (GRID_\w+|TAP_STRIP_HEIGHT) = (\S+)", read_text(root / "flow/pair/config.mk"), re.M))
    for key in ("GRID_M8_PITCH", "GRID_M8_OFFSET", "GRID_M9_PITCH", "GRID_M9_OFFSET", "GRID_STRAP_WIDTH"):
        if key not in grid:
            raise Missing(f"flow/pair/config.mk: no {key}")
    block_sources = read_toml(root / f"signoff/{DESIGN}.sources.toml").get("power", {}).get("sources", {})
    pair_sources = read_toml(root / f"signoff/{PAIR}.toml").get("power", {}).get("sources", {})
    rows = []
    for level, sources in ((DESIGN, block_sources), (PAIR, pair_sources)):
        for rail, item, points in drop_rows(level, reports[level], sources):
            rows.append([level, rail, item["status"].upper(), local(item["text"])])
            rows.append(["", "", "", f"fed at {grid_summary(points)}"])
            if "pending" in item:
                rows.append(["", "", "", f"pending: {item['pending']}"])
    lines += table(["level", "rail", "status", "drop and feed"], rows)
    lines += [f"Chip grid of the pair's model: {grid['GRID_STRAP_WIDTH']} um straps, M8 every {grid['GRID_M8_PITCH']} um "
              f"per rail from y = {grid['GRID_M8_OFFSET']} um, M9 every {grid['GRID_M9_PITCH']} um per rail from "
              f"x = {grid['GRID_M9_OFFSET']} um (flow/pair/config.mk). The block's feed points follow the same M8 "
              "straps.", ""]
    for level in (DESIGN, PAIR):
        lines += [f"note ({level}): {local(note)}" for note in check_entry(reports[level], level, "ir")["notes"]]
    lines.append("")

    lines += heading("DRC, LVS and antenna", "-")
    rows = []
    for level in (DESIGN, PAIR):
        for check in ("drc", "lvs", "antenna"):
            entry = check_entry(reports[level], level, check)
            passed = sum(1 for item in entry["items"] if item["status"] == "pass")
            rows.append([level, check, entry["status"].upper(), f"{passed} of {len(entry['items'])} items"])
    lines += table(["level", "check", "status", "items passed"], rows)
    for level in (DESIGN, PAIR):
        for check in ("drc", "lvs", "antenna"):
            entry = reports[level]["checks"][check]
            for item in entry["items"]:
                lines.append(f"{level} {check}: {item['status']} {item['name']}: {local(item['text'])}")
            lines += [f"{level} {check}: note: {local(note)}" for note in entry["notes"]]
    lines.append("")
    return lines


# SCAN
def scan_section(build, views, floorplan_text, problems):
    scan = build / "scansim"
    lines = heading("Scan")
    netlist = scan / "final.v"
    if not netlist.is_file():
        raise Missing(f"{netlist} is missing (make scan-sim)")
    if sha256(netlist) != sha256(views / f"{DESIGN}.v"):
        problems.append(f"{netlist} is not the netlist of this package")
    traced = re.findall(r"\+length(\d+)=(\d+) \+invert\1=([01])", read_text(scan / "chains.args"))
    log_path = scan / "scan.log"
    log = read_text(log_path)
    shifted = {int(chain): (int(length), kind, int(bits))
               for chain, length, kind, bits in re.findall(r"^chain (\d+): (\d+) flops, (inverting|not inverting), (\d+) bits checked$", log, re.M)}
    wrong = re.findall(r"^chain (\d+): (\d+) of (\d+) bits wrong and (\d+) unknown.*$", log, re.M)
    verdict = re.findall(r"SCAN (PASS|FAIL)", log)
    if len(traced) != SCAN_CHAINS:
        raise Missing(f"{scan / 'chains.args'}: {len(traced)} chains traced, not {SCAN_CHAINS}")
    if len(verdict) != 1:
        raise Missing(f"{log_path}: no single SCAN PASS or SCAN FAIL line")
    if len(shifted) + len(wrong) != SCAN_CHAINS:
        raise Missing(f"{log_path}: {len(shifted) + len(wrong)} chain lines, not {SCAN_CHAINS}")
    if verdict[0] != "PASS" or wrong:
        problems.append(f"{log_path}: SCAN {verdict[0]}, {len(wrong)} chains wrong")
    balanced = one(r"^(?:pass|FAIL): chains balanced within one register \(([\d ]+)\)$", floorplan_text, "floorplan.log").split()

    rows = []
    for chain, length, invert in traced:
        chain, length = int(chain), int(length)
        if chain not in shifted:
            rows.append([chain, length, "", "wrong"])
            continue
        if shifted[chain][0] != length:
            problems.append(f"chain {chain}: traced with {length} flops, simulated with {shifted[chain][0]}")
        rows.append([chain, length, shifted[chain][1], f"{shifted[chain][2]} bits, none wrong"])
    if sorted(balanced) != sorted(str(row[1]) for row in rows):
        problems.append(f"chain lengths of the floorplan check ({' '.join(balanced)}) differ from the trace")
    lines += ["Eight chains from scan_in on the west edge to scan_out on the east edge,",
              "traced through the hand-off netlist, and the shift simulation of that",
              "netlist (make scan-sim) at 10 ns, a stream of pseudo-random bits through",
              "every chain at once with scan_en high.", ""]
    lines += table(["chain", "flops", "polarity", "shift simulation"], rows)
    lines += [f"SCAN {verdict[0]}", ""]
    lines += [" ".join(one(rf"^((?:pass|FAIL|open): {pattern}.*)$", floorplan_text, "floorplan.log").split())
              for pattern in ("eight chains", r"\d+ of \d+ scan flops")]
    lines.append("")
    return lines


# PAIR FLAT TIMING
def pair_flat_section(build, problems):
    source = build / PAIR / "flat" / "compare.log"
    text = read_text(source)
    verdict = one(r"^PAIR FLAT (PASS|FAIL)$", text, source)
    if verdict != "PASS":
        problems.append(f"{source}: PAIR FLAT {verdict}")
    lines = heading("Pair: models against flat timing")
    lines += ["make pair-flat times the pair twice at each corner: with the block's",
              "Liberty model in both instances, and flat, with the block's final netlist",
              "and SPEF under each. Every path that crosses an instance's boundary is",
              "compared: between the instances (seam), from the pair's inputs, to its",
              "outputs, and from the tap strip. Slacks and differences (flat less model)",
              "in ps; a path fails over 10 ps of difference.", ""]
    sections = re.split(r"^(?=(?:setup|hold) at (?:SS|FF)$)", text, flags=re.M)
    found = 0
    for section in sections:
        title = re.match(r"^(setup|hold) at (SS|FF)$", section, re.M)
        if not title:
            continue
        found += 1
        rows = re.findall(r"^\s+(seam|input|output|tap)\s+(\d+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(\d+)$", section, re.M)
        if {row[0] for row in rows} != {"seam", "input", "output", "tap"}:
            raise Missing(f"{source}: the {title.group(0)} section lacks a category")
        lines += heading(f"{title.group(1).capitalize()} at {title.group(2)}", "-")
        lines += [line.strip() for line in section.splitlines()[1:3]] + [""]
        lines += table(["paths", "count", "worst model", "worst flat", "largest difference", "over the limit"], rows)
        section_lines = section.splitlines()
        for part in ("worst paths", "largest differences"):
            if f"  {part}" not in section_lines:
                raise Missing(f"{source}: the {title.group(0)} section has no {part}")
            listed = []
            for line in section_lines[section_lines.index(f"  {part}") + 1:]:
                if not line.strip() or line.strip() in ("worst paths", "largest differences"):
                    break
                listed.append(line.rstrip()[2:])
            if len(listed) < 2:
                raise Missing(f"{source}: the {title.group(0)} section lists no {part}")
            lines += [f"{part.capitalize()}:", *listed, ""]
    if found != 2:
        raise Missing(f"{source}: {found} corner sections, not 2")
    lines += [f"PAIR FLAT {verdict}", ""]
    return lines


# MANIFEST
def git(root, *command):
    result = subprocess.run(["git", *command], cwd=root, capture_output=True, text=True)
    if result.returncode:
        raise Missing(f"git {' '.join(command)}: {result.stderr.strip()}")
    return result.stdout.strip()


def manifest(out, root, run, reports, inputs, written):
    describe = git(root, "describe", "--always", "--dirty", "--tags")
    commit = git(root, "rev-parse", "HEAD")
    changed = [line for line in git(root, "status", "--porcelain").splitlines() if line.strip()]
    design_inputs = reports[DESIGN]["inputs"]
    lines = heading(f"{DESIGN} hand-off")
    lines += [f"written      {written} by make handoff (scripts/handoff.py)",
              f"commit       {describe} ({commit})",
              f"tree         {'clean' if not changed else f'{len(changed)} files changed or untracked against the commit'}",
              f"layout run   {run or 'not named (LAYOUT_RUN)'}",
              f"final GDS    sha256 {design_inputs.get(f'build/{DESIGN}/final/{DESIGN}.gds')}",
              f"final DEF    sha256 {design_inputs.get(f'build/{DESIGN}/final/{DESIGN}.def')}",
              *(f"sign-off     {level} {report['verdict']}, {count_statuses(report)}" for level, report in reports.items()),
              ""]
    if changed:
        lines += ["Changes in the tree:", *(f"  {line}" for line in changed), ""]
    lines += ["The GDS and DEF are those that the block's sign-off run read; the", "package's GDS is that GDS.", ""]
    files = sorted(path for path in out.rglob("*") if path.is_file())
    lines += heading("Files", "-")
    lines += table(["sha256", "bytes", "file"], [[sha256(path), path.stat().st_size, path.relative_to(out)] for path in files])
    lines += heading("Reports read", "-")
    lines += table(["sha256", "bytes", "file"], [[sha256(path), path.stat().st_size, path] for _, path in sorted(inputs.items())])
    return lines


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Packs the block's views and measured reports for the chip's team.")
    parser.add_argument("--build", default="build", help="build folder that the runs left")
    parser.add_argument("--out", default="build/handoff")
    parser.add_argument("--run", default="", help="name of the layout run, for the manifest")
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    build = Path(arguments.build)
    out = Path(arguments.out)
    partial = out.with_name(out.name + ".partial")
    for folder in (out, partial):
        shutil.rmtree(folder, ignore_errors=True)
    (partial / "reports").mkdir(parents=True)
    views = build / DESIGN / "views"
    problems = []
    reports = {}

    # Views
    for name in VIEW_FILES:
        source = views / name
        if not source.is_file() or not source.stat().st_size:
            problems.append(f"{source} is missing or empty (make views)")
            continue
        try:
            os.link(source, partial / name)
        except OSError:
            shutil.copy2(source, partial / name)

    # Sign-off runs
    for level in (DESIGN, PAIR):
        try:
            reports[level] = signoff_report(build, level, problems)
            check_inputs(reports[level], level, build, root, problems)
        except (Missing, OSError) as error:
            problems.append(str(error))
    if DESIGN in reports:
        if reports[DESIGN]["verdict"] != "PASS":
            problems.append(f"{DESIGN}: sign-off verdict {reports[DESIGN]['verdict']}, not PASS")
        for kind in ("def", "gds"):
            if f"build/{DESIGN}/final/{DESIGN}.{kind}" not in reports[DESIGN]["inputs"]:
                problems.append(f"{DESIGN}: the sign-off run read no final {kind.upper()}")
        gds = reports[DESIGN]["inputs"].get(f"build/{DESIGN}/final/{DESIGN}.gds")
        if (views / f"{DESIGN}.gds").is_file() and sha256(views / f"{DESIGN}.gds") != gds:
            problems.append(f"{DESIGN}.gds of the views is not the GDS that the block's sign-off run read")
    if PAIR in reports:
        for name in (f"{DESIGN}.lef", f"{DESIGN}.gds", f"{DESIGN}_ss.lib", f"{DESIGN}_tt.lib", f"{DESIGN}_ff.lib"):
            if f"build/{DESIGN}/views/{name}" not in reports[PAIR]["inputs"]:
                problems.append(f"{PAIR}: the sign-off run did not read {name} from the views")

    # Inputs of the project's reports
    records = {
        build / DESIGN / "checks": [build / DESIGN / "final" / f"{DESIGN}.def", views / f"{DESIGN}.lef"],
        build / "scansim": [build / "scansim" / "final.v"],
        build / PAIR / "flat": [build / PAIR / "final" / f"{PAIR}.odb",
                                *(views / name for name in (f"{DESIGN}.v", f"{DESIGN}.spef", f"{DESIGN}_ss.lib", f"{DESIGN}_ff.lib"))],
    }
    for folder, required in records.items():
        try:
            check_record(folder, build, root, required, problems)
        except (Missing, OSError) as error:
            problems.append(str(error))

    # Reports
    floorplan_text = ""
    sections = [
        ("signoff.txt", lambda: signoff_section(reports), (DESIGN, PAIR)),
        ("timing.txt", lambda: timing_section(build, reports[DESIGN], problems), (DESIGN,)),
        ("clock.txt", lambda: clock_section(build, views, reports[DESIGN], problems), (DESIGN,)),
        ("layout.txt", lambda: layout_section(build, root, views, reports, problems), (DESIGN, PAIR)),
        ("scan.txt", lambda: scan_section(build, views, floorplan_text, problems), ()),
        ("pair_flat.txt", lambda: pair_flat_section(build, problems), ()),
    ]
    try:
        floorplan_text = read_text(build / DESIGN / "checks" / "floorplan.log")
    except Missing as error:
        problems.append(str(error))
    for name, write, levels in sections:
        missing = [level for level in levels if level not in reports]
        try:
            if missing:
                raise Missing(f"no sign-off report of {', '.join(missing)}")
            if name == "scan.txt" and not floorplan_text:
                raise Missing("no floorplan check log")
            lines = write()
        except KeyError as error:
            problems.append(f"{name}: no {error} in a report that it reads")
            lines = [f"Not written: no {error} in a report that it reads"]
        except (Missing, OSError, ValueError, TypeError) as error:
            problems.append(f"{name}: {error}")
            lines = [f"Not written: {error}"]
        (partial / "reports" / name).write_text("\n".join(lines).rstrip() + "\n")

    if problems:
        (partial / "FAILED.txt").write_text("".join(f"{problem}\n" for problem in problems))
        for problem in problems:
            print(f"FAIL {problem}")
        print(f"HANDOFF FAIL: {len(problems)} problem{'s' if len(problems) > 1 else ''}; the incomplete package is in {partial}")
        return 1

    inputs = {f"signoff/{level}/report.json": build / "signoff" / level / "report.json" for level in reports}
    inputs |= {f"{DESIGN}/checks/{path.name}": path for path in sorted((build / DESIGN / "checks").glob("*.log"))}
    inputs |= {f"signoff/{DESIGN}/timing/{mode}/{corner}/{check}.rpt": build / "signoff" / DESIGN / "timing" / mode / corner / f"{check}.rpt"
               for mode in MODES for corner in CORNERS for check in ("setup", "hold")}
    inputs |= {f"scansim/{name}": build / "scansim" / name for name in ("chains.args", "scan.log")}
    inputs[f"{PAIR}/flat/compare.log"] = build / PAIR / "flat" / "compare.log"
    inputs |= {f"{folder.relative_to(build)}/inputs.sha256": folder / "inputs.sha256" for folder in records}
    written = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    try:
        text = manifest(partial, root, arguments.run, reports, inputs, written)
    except Missing as error:
        print(f"HANDOFF FAIL: {error}")
        return 1
    (partial / "MANIFEST.txt").write_text("\n".join(text).rstrip() + "\n")
    partial.rename(out)
    print(f"HANDOFF PASS: {len(VIEW_FILES)} views and 6 reports in {out}, listed in {out / 'MANIFEST.txt'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
