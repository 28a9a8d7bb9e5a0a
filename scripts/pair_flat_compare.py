import argparse
import sys

CATEGORIES = ("seam", "input", "output", "tap")


# SESSION FILES
def read_session(path):
    session = {"path": path, "paths": {}, "excluded": {}, "unannotated": [], "finished": False}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        session["error"] = f"cannot read {path}: {error.strerror}"
        return session
    for line in lines:
        fields = line.split("\t")
        kind = fields[0]
        if kind == "session":
            session["name"], session["corner"], session["check"] = fields[1:4]
        elif kind == "reference":
            session["reference"] = fields[1]
        elif kind == "cells":
            session["cells"] = int(fields[1])
        elif kind == "unannotated":
            session["unannotated"].append(fields[1])
        elif kind == "path":
            category, start, end, slack = fields[1:5]
            session["paths"][(start, end)] = (category, None if slack == "untimed" else float(slack))
        elif kind == "excluded":
            session["excluded"][(fields[2], fields[3])] = fields[4]
        elif kind == "end":
            session["finished"] = True
    if not session["finished"]:
        session["error"] = f"{path} is incomplete: its session did not finish"
    elif not session["paths"]:
        session["error"] = f"{path} holds no boundary path"
    return session


def show(value):
    return "-" if value is None else f"{value:.2f}"


def table(rows, title):
    print(title)
    print(f"  {'category':8} {'from':34} {'to':34} {'model':>9} {'flat':>9} {'diff':>8}")
    for category, (start, end), model, flat, diff in rows:
        print(f"  {category:8} {start:34} {end:34} {show(model):>9} {show(flat):>9} {show(diff):>8}")


# COMPARISON OF ONE CORNER
def compare(model, flat, limit, count):
    failures = []
    for session in (model, flat):
        if "error" in session:
            failures.append(("session", session["error"]))
    if failures:
        return failures

    if (model["name"], flat["name"]) != ("model", "flat"):
        return [("session", f"{model['path']} and {flat['path']} are not a model and a flat session")]
    if (model["corner"], model["check"]) != (flat["corner"], flat["check"]):
        return [("session", f"{model['path']} and {flat['path']} time different corners or checks")]
    check = model["check"]
    print(f"{check} at {model['corner'].upper()}")
    print(f"  model: {model['cells']} leaf cells, port budgets from {model['reference']}")
    print(f"  flat:  {flat['cells']} leaf cells, port budgets from {flat['reference']}")

    for session in (model, flat):
        for name in session["unannotated"]:
            failures.append(("parasitics", f"{session['name']}: driver {name} has no parasitics"))

    for key in sorted(set(model["excluded"]) | set(flat["excluded"])):
        reasons = (model["excluded"].get(key), flat["excluded"].get(key))
        if reasons[0] != reasons[1]:
            failures.append(("excluded", f"{key[0]} -> {key[1]} is excluded as {reasons[0]} in the model session, {reasons[1]} flat"))
        else:
            print(f"  not a data path: {key[0]} -> {key[1]} ({reasons[0]})")

    rows = []
    for key in sorted(set(model["paths"]) | set(flat["paths"])):
        start, end = key
        model_path = model["paths"].get(key)
        flat_path = flat["paths"].get(key)
        category = (model_path or flat_path)[0]
        model_slack = model_path[1] if model_path else None
        flat_slack = flat_path[1] if flat_path else None
        for name, path, slack in (("model", model_path, model_slack), ("flat", flat_path, flat_slack)):
            if path is None:
                failures.append(("missing", f"{start} -> {end} is missing from the {name} session"))
            elif slack is None:
                failures.append(("untimed", f"{start} -> {end} is not timed in the {name} session"))
            elif slack < 0:
                failures.append(("negative", f"{start} -> {end}: {check} slack {slack:.2f} ps in the {name} session"))
        diff = None
        if model_slack is not None and flat_slack is not None:
            diff = flat_slack - model_slack
            if abs(diff) > limit:
                failures.append(("difference", f"{start} -> {end}: flat slack {flat_slack:.2f} ps, model {model_slack:.2f} ps"))
        rows.append((category, key, model_slack, flat_slack, diff))

    # Summary by category
    print(f"  {'category':8} {'paths':>6} {'worst model':>12} {'worst flat':>11} {'largest diff':>13} {'over limit':>11}")
    for category in CATEGORIES:
        members = [row for row in rows if row[0] == category]
        if not members:
            continue
        model_values = [row[2] for row in members if row[2] is not None]
        flat_values = [row[3] for row in members if row[3] is not None]
        diffs = [row[4] for row in members if row[4] is not None]
        largest = max(diffs, key=abs) if diffs else None
        over = sum(1 for diff in diffs if abs(diff) > limit)
        print(f"  {category:8} {len(members):>6} {show(min(model_values, default=None)):>12} "
              f"{show(min(flat_values, default=None)):>11} {show(largest):>13} {over:>11}")

    def lower(row):
        values = [value for value in row[2:4] if value is not None]
        return min(values) if values else float("-inf")

    table(sorted(rows, key=lower)[:count], "  worst paths")
    table(sorted(rows, key=lambda row: -abs(row[4]) if row[4] is not None else float("-inf"))[:count],
          "  largest differences")
    return failures


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Compare the pair's boundary slacks from the block's models with flat timing.")
    parser.add_argument("--corner", nargs=2, action="append", metavar=("MODEL", "FLAT"), required=True,
                        help="the model and the flat session's results of one corner")
    parser.add_argument("--limit", type=float, default=10.0, help="largest allowed difference in ps")
    parser.add_argument("--rows", type=int, default=10, help="rows in each table")
    parser.add_argument("--listed", type=int, default=20, help="failures listed in full")
    args = parser.parse_args()

    failures = []
    for model_path, flat_path in args.corner:
        failures += compare(read_session(model_path), read_session(flat_path), args.limit, args.rows)
        print()

    order = ("session", "parasitics", "excluded", "missing", "untimed", "difference", "negative")
    failures.sort(key=lambda failure: order.index(failure[0]))
    for kind, text in failures[:args.listed]:
        print(f"FAIL {kind}: {text}")
    if len(failures) > args.listed:
        print(f"FAIL and {len(failures) - args.listed} more")
    if failures:
        kinds = {}
        for kind, _ in failures:
            kinds[kind] = kinds.get(kind, 0) + 1
        counts = ", ".join(f"{number} {kind}" for kind, number in kinds.items())
        print(f"PAIR FLAT FAIL: {len(failures)} failures ({counts})")
        return 1
    print("PAIR FLAT PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
