#!/usr/bin/env python3
"""A small GDS with M2 and M3 gaps under 18 nm at short edges, and an 18 nm M1 gap that is legal."""

import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("output")
args = parser.parse_args()

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("short_edge_gaps")
m1 = layout.layer(19, 0)
m2 = layout.layer(20, 0)
m3 = layout.layer(30, 0)

# M1: two long wires exactly 18 nm apart
top.shapes(m1).insert(db.Box(0, 0, 1000, 18))
top.shapes(m1).insert(db.Box(0, 36, 1000, 54))

# M2: a 30 nm wide stub 15 nm above a long wire, so one edge of the pair is short
top.shapes(m2).insert(db.Box(0, 200, 1000, 218))
top.shapes(m2).insert(db.Box(400, 233, 430, 251))

# M3: a 33 nm tall stub 17 nm beside a long wire
top.shapes(m3).insert(db.Box(2000, 0, 2018, 1000))
top.shapes(m3).insert(db.Box(2035, 500, 2053, 533))

layout.write(args.output)
print(f"short_edge_gaps: M2 gap of 15 nm at (0.400, 0.218), M3 gap of 17 nm at (2.018, 0.500), in {args.output}")
