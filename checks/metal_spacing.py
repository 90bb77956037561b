#!/usr/bin/env python3
"""Gaps under the kit's smallest M1, M2 and M3 spacing, over a whole GDS."""

import argparse
import os
import sys
import time

# The kit's design rules give each of these layers 18 nm as its smallest
# spacing (M1.S.1, M2.S.1 and M3.S.1). Every other spacing rule on them asks
# for more, at short edges and corners alike, so any gap under 18 nm breaks a
# rule whatever the length of its edges. We measure every edge pair, since
# sign-off's deck leaves out gaps whose marker touches a short edge.
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0)}
SPACING_NM = 18
LISTED_MARKERS = 20


def fail(name, reason):
    print(f"metal_spacing: {reason}")
    print(f"CHECK metal_spacing_{name} - 0 FAIL {reason}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--name", required=True, help="design name in the CHECK lines")
    parser.add_argument("--top", help="top cell, by default the GDS's only top cell")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    try:
        import klayout.db as db
        import klayout.rdb as rdb
    except ImportError as error:
        fail(args.name, f"no klayout module ({error})")

    if not os.path.isfile(args.gds):
        fail(args.name, f"no GDS at {args.gds}")
    os.makedirs(args.out, exist_ok=True)

    start = time.time()
    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        fail(args.name, f"cannot read {args.gds} ({error})")
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            fail(args.name, f"no cell {args.top} in {args.gds}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            fail(args.name, f"{len(tops)} top cells in {args.gds}, name one with --top")
        top = tops[0]
    box = top.dbbox()
    print(f"metal_spacing: {args.gds}, top cell {top.name}, "
          f"{box.width():.3f} x {box.height():.3f} um from ({box.left:.3f}, {box.bottom:.3f}), read in {time.time() - start:.0f} s")

    # Deep mode keeps the cells' own shapes once per cell rather than once per instance
    store = db.DeepShapeStore()
    store.threads = args.threads
    report = rdb.ReportDatabase("metal_spacing")
    report.top_cell_name = top.name
    report_cell = report.create_cell(top.name)
    markers_file = os.path.join(args.out, f"{args.name}_markers.txt")
    status = 0
    with open(markers_file, "w") as markers:
        for layer_name, (layer, datatype) in LAYERS.items():
            index = layout.find_layer(layer, datatype)
            if index is None:
                print(f"CHECK metal_spacing_{layer_name}_{args.name} - 0 FAIL no {layer_name} layer ({layer}/{datatype}) in the GDS")
                status = 1
                continue
            region = db.Region(top.begin_shapes_rec(index), store)
            region.merged_semantics = True
            shapes = region.count()
            if shapes == 0:
                print(f"CHECK metal_spacing_{layer_name}_{args.name} - 0 FAIL no {layer_name} shape under {top.name}")
                status = 1
                continue
            pairs = region.space_check(int(round(SPACING_NM / (layout.dbu * 1000))), False, db.Metrics.Euclidian)
            pairs.flatten()
            found = []
            for pair in pairs.each():
                first, second = pair.first, pair.second
                found.append((pair.distance() * layout.dbu * 1000,
                               first.p1.x * layout.dbu, first.p1.y * layout.dbu,
                               first.p2.x * layout.dbu, first.p2.y * layout.dbu,
                               second.p1.x * layout.dbu, second.p1.y * layout.dbu,
                               second.p2.x * layout.dbu, second.p2.y * layout.dbu,
                               first.length() * layout.dbu * 1000, second.length() * layout.dbu * 1000))
            found.sort(key=lambda item: (item[1], item[2]))
            category = report.create_category(f"{layer_name}.S.1")
            category.description = f"{layer_name} gap under {SPACING_NM} nm, edges of any length"
            for item in found:
                line = (f"{layer_name} gap {item[0]:.1f} nm between edge ({item[1]:.3f}, {item[2]:.3f})-({item[3]:.3f}, {item[4]:.3f}) "
                        f"of {item[9]:.0f} nm and edge ({item[5]:.3f}, {item[6]:.3f})-({item[7]:.3f}, {item[8]:.3f}) of {item[10]:.0f} nm")
                markers.write(line + "\n")
                item_box = db.DBox(min(item[1], item[3], item[5], item[7]), min(item[2], item[4], item[6], item[8]),
                                   max(item[1], item[3], item[5], item[7]), max(item[2], item[4], item[6], item[8]))
                report.create_item(report_cell.rdb_id(), category.rdb_id()).add_value(item_box)
            for item in found[:LISTED_MARKERS]:
                print(f"metal_spacing: {layer_name} gap {item[0]:.1f} nm at ({item[1]:.3f}, {item[2]:.3f})-({item[3]:.3f}, {item[4]:.3f}), "
                      f"marker edges of {item[9]:.0f} and {item[10]:.0f} nm")
            if len(found) > LISTED_MARKERS:
                print(f"metal_spacing: {len(found) - LISTED_MARKERS} more {layer_name} gaps in {markers_file}")
            verdict = "PASS" if not found else "FAIL"
            if found:
                status = 1
            print(f"metal_spacing: {layer_name} {shapes} merged shapes checked")
            print(f"CHECK metal_spacing_{layer_name}_{args.name} {len(found)} 0 {verdict}")
    report.save(os.path.join(args.out, f"{args.name}.lyrdb"))
    print(f"metal_spacing: done in {time.time() - start:.0f} s, markers in {markers_file}")
    return status


if __name__ == "__main__":
    sys.exit(main())
