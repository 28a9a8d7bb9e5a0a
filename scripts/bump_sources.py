#!/usr/bin/env python3

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
parser.add_argument("--pitch", type=float, required=True, help="bump pitch of one rail, um")
parser.add_argument("--vdd", type=float, nargs=2, required=True, metavar=("X", "Y"), help="first VDD bump, um")
parser.add_argument("--vss", type=float, nargs=2, required=True, metavar=("X", "Y"), help="first VSS bump, um")
parser.add_argument("--pad", type=float, default=16.0, help="pad length along the M9 strap, um")
parser.add_argument("--points", type=int, default=5, help="feed points along each pad")
args = parser.parse_args()

# BUMPS
# Each bump feeds its M9 strap at points spread evenly along its pad.
step = args.pad / (args.points - 1)
for net, (first_x, first_y) in (("VDD", args.vdd), ("VSS", args.vss)):
    points = []
    x = first_x
    while x < args.die[0]:
        y = first_y
        while y < args.die[1]:
            for k in range(args.points):
                points.append(f'["M9", {x:g}, {y - args.pad / 2 + k * step:g}]')
            y += args.pitch
        x += args.pitch
    print(f"sources.{net} = [{', '.join(points)}]")
