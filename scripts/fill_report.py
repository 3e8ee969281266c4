#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--rules", required=True, help="the kit's rule values (JSON with drc_rules)")
parser.add_argument("--step", type=float, help="um; window step, half the window unless given")
parser.add_argument("--out", help="the figures are also written here")
args = parser.parse_args()

for name in (args.gds, args.rules):
    if not Path(name).is_file():
        sys.exit(f"fill_report: missing {name}")
rules = json.loads(Path(args.rules).read_text())["drc_rules"]

# LAYERS
# Each layer is counted as the kit's density deck counts it: drawing and
# filler together, less the slits. Activ and the metals have window rules;
# GatPoly and the top metals have global rules only and are shown on the
# metal window for comparison.
LAYERS = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], None, "AFil_g_w"),
    ("GatPoly", [(5, 0), (5, 22)], None, "MFil_h_w"),
    ("Metal1", [(8, 0), (8, 22)], (8, 24), "MFil_h_w"),
    ("Metal2", [(10, 0), (10, 22)], (10, 24), "MFil_h_w"),
    ("Metal3", [(30, 0), (30, 22)], (30, 24), "MFil_h_w"),
    ("Metal4", [(50, 0), (50, 22)], (50, 24), "MFil_h_w"),
    ("Metal5", [(67, 0), (67, 22)], (67, 24), "MFil_h_w"),
    ("TopMetal1", [(126, 0), (126, 22)], (126, 24), "MFil_h_w"),
    ("TopMetal2", [(134, 0), (134, 22)], (134, 24), "MFil_h_w"),
]

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
dbu = layout.dbu


def shapes(number, datatype, box=None):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    if box is None:
        return db.Region(db.RecursiveShapeIterator(layout, top, index))
    return db.Region(db.RecursiveShapeIterator(layout, top, index, box, False)) & db.Region(box)


# CHIP AREA
# The deck's order: prBoundary, then EdgeSeal's boundary, then the extent.
chip = shapes(189, 0)
if chip.is_empty():
    chip = shapes(39, 4)
if chip.is_empty():
    chip = db.Region(top.bbox())
chip.merge()
chip_box = chip.bbox()
chip_area = chip.area()


# WINDOWS
# A regular grid from the chip's lower left, plus a last row and column that
# end on the chip's upper and right edges, as the deck places them.
def starts(low, length, size, step):
    count = max(1 + int((length - size) // step), 1)
    positions = [low + index * step for index in range(count)]
    if length > size + (count - 1) * step:
        positions.append(low + max(length - size, 0))
    return positions


lines = [f"chip {chip_box.left * dbu:.1f} {chip_box.bottom * dbu:.1f} {chip_box.right * dbu:.1f} "
         f"{chip_box.top * dbu:.1f} area {chip_area * dbu * dbu:.0f} um2"]
lines.append(f"{'layer':10s} {'global':>7s} {'windows':>7s} {'lowest':>7s} {'at':>18s} {'highest':>7s} {'at':>18s}")
print("\n".join(lines), flush=True)
for name, drawn, slit, window_rule in LAYERS:
    size = int(round(rules[window_rule] / dbu))
    step = int(round((args.step if args.step else rules[window_rule] / 2) / dbu))
    xs = starts(chip_box.left, chip_box.width(), size, step)
    ys = starts(chip_box.bottom, chip_box.height(), size, step)

    # Areas are summed over the cells between window edges, so each shape is
    # read about once.
    x_edges = sorted({x for x in xs} | {x + size for x in xs})
    y_edges = sorted({y for y in ys} | {y + size for y in ys})
    cell_area = {}
    total = 0
    for x0, x1 in zip(x_edges, x_edges[1:]):
        for y0, y1 in zip(y_edges, y_edges[1:]):
            box = db.Box(x0, y0, x1, y1)
            region = db.Region()
            for number, datatype in drawn:
                region += shapes(number, datatype, box)
            if slit:
                region -= shapes(*slit, box)
            region &= chip
            cell_area[(x0, y0)] = region.area()
            total += cell_area[(x0, y0)]

    windows = []
    for x in xs:
        for y in ys:
            box = db.Box(x, y, x + size, y + size)
            area = sum(value for (x0, y0), value in cell_area.items()
                       if x <= x0 < x + size and y <= y0 < y + size)
            inside = (chip & db.Region(box)).area()
            if inside > 0:
                windows.append((area / inside * 100.0, x * dbu, y * dbu))
    low = min(windows)
    high = max(windows)
    lines.append(f"{name:10s} {total / chip_area * 100.0:6.2f}% {len(windows):7d} {low[0]:6.2f}% "
                 f"{f'({low[1]:.1f},{low[2]:.1f})':>18s} {high[0]:6.2f}% {f'({high[1]:.1f},{high[2]:.1f})':>18s}")
    print(lines[-1], flush=True)

if args.out:
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
