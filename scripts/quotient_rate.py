#!/usr/bin/env python3
import argparse
import re
import sys

LANE_PRODUCTS = 408  # three multiplies of 136 word products per coefficient

parser = argparse.ArgumentParser(description="Steady quotient rate of a one-group workload run of the testbench.")
parser.add_argument("log")
arguments = parser.parse_args()

chunk_free = {}
lanes = None
figure = None
polynomials = None
for line in open(arguments.log):
    match = re.match(r"NOTE quotient chunk (\d+) sent against the HALF_FREE of cycle (\d+)$", line.strip())
    if match:
        chunk_free[int(match.group(1))] = int(match.group(2))
        continue
    match = re.match(r"FIGURE lanes (\d+)$", line.strip())
    if match:
        lanes = int(match.group(1))
        continue
    match = re.match(r"FIGURE cycles_per_coefficient ([0-9.]+)$", line.strip())
    if match:
        figure = float(match.group(1))
        continue
    match = re.match(r"CASE workload: P (\d+),", line.strip())
    if match:
        polynomials = int(match.group(1))

chunks = len(chunk_free)
if lanes is None or figure is None or polynomials is None or sorted(chunk_free) != list(range(chunks)):
    print(f"QUOTIENT RATE FAIL: {arguments.log} lacks the lanes, the figure, P or a chunk line")
    sys.exit(1)
if polynomials > 4 or chunks < 6:
    print(f"QUOTIENT RATE FAIL: the run has P = {polynomials} and {chunks} chunks, the check needs one group and six chunks")
    sys.exit(1)

# Chunk k is sent against the HALF_FREE of chunk k-2. The bench's figure
# starts at the first chunk's report; that chunk had no chunk of its group
# ahead of it, so it ends early, and the window here starts one chunk later.
coefficients = 64 * polynomials * (chunks - 4)
rate = (chunk_free[chunks - 1] - chunk_free[3]) / coefficients
limit = LANE_PRODUCTS / lanes
verdict = "PASS" if rate <= limit else "FAIL"
print(f"QUOTIENT RATE {verdict}: {rate:.2f} cycles per coefficient over chunks 2 to {chunks - 3} "
      f"(limit {limit:.2f} with {lanes} lanes); the bench's figure from chunk 1 on is {figure:.2f}")
sys.exit(0 if verdict == "PASS" else 1)
