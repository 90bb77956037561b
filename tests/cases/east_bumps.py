#!/usr/bin/env python3
"""Keeps the bumps at or east of one x in a bump list of the fabric's pdn stage."""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--from-x", type=float, required=True)
args = parser.parse_args()

kept = dropped = 0
lines = []
for line in open(args.source):
    match = re.match(r"^(sources\.\w+) = \[(.*)\]$", line.rstrip("\n"))
    if match:
        points = re.findall(r'\["M9", ([0-9.]+), ([0-9.]+)\]', match.group(2))
        east = [(x, y) for x, y in points if float(x) >= args.from_x]
        kept += len(east)
        dropped += len(points) - len(east)
        line = match.group(1) + " = [" + ", ".join(f'["M9", {x}, {y}]' for x, y in east) + "]\n"
    lines.append(line)
if kept == 0 or dropped == 0:
    raise SystemExit(f"east_bumps: kept {kept} and dropped {dropped} bumps, so the list is unchanged or empty")
open(args.target, "w").writelines(lines)
print(f"east_bumps: kept {kept} bumps, dropped {dropped}")
