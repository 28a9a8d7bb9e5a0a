#!/usr/bin/env python3

import argparse

parser = argparse.ArgumentParser()
parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
parser.add_argument("--pitch", type=float, nargs=2, required=True, metavar=("X", "Y"), help="bump pitch of one rail, um")
parser.add_argument("--vdd", type=float, nargs=2, required=True, metavar=("X", "Y"), help="first VDD bump, um")
parser.add_argument("--vss", type=float, nargs=2, required=True, metavar=("X", "Y"), help="first VSS bump, um")
parser.add_argument("--m9", type=float, nargs=3, required=True, metavar=("PITCH", "VSS", "VDD"),
                    help="M9 strap pitch of one rail and the first strap of each rail, um")
parser.add_argument("--width", type=float, default=2.0, help="M9 strap width, um")
parser.add_argument("--pad", type=float, default=16.0, help="side of the square bump pad, um")
parser.add_argument("--length", type=float, help="fed length along each strap, um; the pad's side unless given")
parser.add_argument("--points", type=int, default=5, help="feed points along each strap under a pad")
args = parser.parse_args()
width, height = args.die
m9_pitch, *m9_first = args.m9


def positions(first, pitch, end):
    while first - pitch > -args.pad / 2:
        first -= pitch
    values = []
    while first < end + args.pad / 2:
        values.append(round(first, 4))
        first += pitch
    return values


# BUMPS
# A bump's pad lands on every M9 strap of its rail that lies under it, so it
# feeds each such strap at points spread evenly along the pad. A pad on the
# die's edge is shared with the neighbor, and only its part inside is fed.
length = args.length or args.pad
step = length / (args.points - 1)
reach = (args.pad - args.width) / 2
for net, (first_x, first_y), strap in (("VDD", args.vdd, m9_first[1]), ("VSS", args.vss, m9_first[0])):
    straps = [x for x in positions(strap, m9_pitch, width) if args.width / 2 <= x <= width - args.width / 2]
    points = []
    for bump_x in positions(first_x, args.pitch[0], width):
        for bump_y in positions(first_y, args.pitch[1], height):
            for x in straps:
                if abs(x - bump_x) > reach + 1e-6:
                    continue
                for k in range(args.points):
                    y = bump_y - length / 2 + k * step
                    if args.width / 2 <= y <= height - args.width / 2:
                        points.append(f'["M9", {x:g}, {y:g}]')
    print(f"sources.{net} = [{', '.join(points)}]")
