import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("ports", nargs="+")
args = parser.parse_args()

with open(args.netlist) as source:
    text = source.read()

# PORT LIST
header = re.search(r"^module\s+\S+\s*\((.*?)\);", text, re.S | re.M)
if not header:
    sys.exit(f"{args.netlist}: no module header")
names = [name.strip() for name in header.group(1).split(",")]
missing = [port for port in args.ports if port not in names]
if missing:
    sys.exit(f"{args.netlist}: no port {' '.join(missing)}")
kept = ",\n    ".join(name for name in names if name not in args.ports)
text = text[:header.start(1)] + kept + text[header.end(1):]

# DECLARATIONS
# A dropped port stays as a wire, since its driver remains in the netlist.
for port in args.ports:
    text, count = re.subn(rf"^(\s*)(?:input|output|inout)(\s+(?:\[[^\]]*\]\s*)?{re.escape(port)}\s*;)",
                          r"\1wire\2", text, count=1, flags=re.M)
    if count != 1:
        sys.exit(f"{args.netlist}: no declaration of {port}")

with open(args.output, "w") as result:
    result.write(text)
