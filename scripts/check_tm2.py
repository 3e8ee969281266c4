#!/usr/bin/env python3
import argparse
import os
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("layout", help="a DEF (with --lef) or a GDS")
parser.add_argument("--lef", nargs="*", default=[])
parser.add_argument("--wide", type=float, default=5.0, help="um; a line wider than this is wide")
parser.add_argument("--space", type=float, default=5.0, help="um; least space beside a wide line")
parser.add_argument("--run", type=float, default=50.0, help="um; parallel run beyond which the rule holds")
parser.add_argument("--report", default="build/checks/tm2/violations.txt")
args = parser.parse_args()

GDS_LAYER = (134, 0)   # TopMetal2 drawing in the IHP layer table


def verdict(ok, text):
    print(f"TM2_SPACING {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


missing = [name for name in [args.layout] + args.lef if not Path(name).is_file()]
if missing:
    verdict(False, f"cannot run: missing {' '.join(missing)}")

# TOPMETAL2 SHAPES
# A DEF gives the wires and vias of every net; pins and the cells' own
# metal wait for the GDS.
layout = db.Layout()
options = db.LoadLayoutOptions()
if args.layout.lower().endswith(".def"):
    if not args.lef:
        verdict(False, "cannot run: a DEF needs the technology LEF")
    config = options.lefdef_config
    config.lef_files = [str(Path(name).resolve()) for name in args.lef]
    config.read_lef_with_def = False
    for setting in ("cell_outlines", "placement_blockages", "regions", "pins", "lef_pins", "obstructions",
                    "blockages", "labels"):
        setattr(config, f"produce_{setting}", False)
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_via_geometry = True
# The reader prints a warning for every layer purpose left out, so its
# output is dropped while it reads.
sys.stdout.flush()
saved = os.dup(1)
os.dup2(os.open(os.devnull, os.O_WRONLY), 1)
try:
    layout.read(args.layout, options)
    error = None
except RuntimeError as problem:
    error = problem
os.dup2(saved, 1)
if error:
    verdict(False, f"cannot run: {error}")
layers = [index for index in layout.layer_indexes()
          if layout.get_info(index).name == "TopMetal2"
          or (layout.get_info(index).layer, layout.get_info(index).datatype) == GDS_LAYER]
if not layers or layout.top_cell() is None:
    verdict(False, "cannot run: no TopMetal2 layer in the layout")
metal = db.Region()
for index in layers:
    metal.insert(db.Region(layout.top_cell().begin_shapes_rec(index)))
metal.merge()
if metal.is_empty():
    verdict(False, "cannot run: no TopMetal2 shapes")

# WIDE PARTS
# Shrinking by half the width and growing back leaves the parts of the metal
# wider than it.
unit = layout.dbu
half = int(round(args.wide / 2 / unit))
wide = metal.sized(-half).sized(half) & metal

# SPACE BESIDE WIDE PARTS
# Every pair of facing edges closer than the space and projecting over the run
# onto each other is found; a pair counts when one of its edges bounds a wide
# part. Pairs up to four times the space give the closest figure.
reach = int(round(4 * args.space / unit))
pairs = metal.space_check(reach, False, db.Region.Projection, None, int(round(args.run / unit)) + 1, None)
probe = db.Region()
found = []
for pair in pairs.each():
    boxes = []
    for edge in (pair.first, pair.second):
        middle = db.Point((edge.p1.x + edge.p2.x) // 2, (edge.p1.y + edge.p2.y) // 2)
        boxes.append(db.Box(middle.x - 2, middle.y - 2, middle.x + 2, middle.y + 2))
    found.append((pair, boxes))
wide_near = []
for pair, boxes in found:
    if any(not (wide & db.Region(box)).is_empty() for box in boxes):
        wide_near.append((pair.distance() * unit, pair))
wide_near.sort(key=lambda item: item[0])
violations = [(distance, pair) for distance, pair in wide_near if distance < args.space]

report = Path(args.report)
report.parent.mkdir(parents=True, exist_ok=True)
with open(report, "w") as handle:
    for distance, pair in violations:
        box = pair.bbox()
        handle.write(f"{distance:.3f} um at ({box.left * unit:.2f} {box.bottom * unit:.2f}) "
                     f"({box.right * unit:.2f} {box.top * unit:.2f})\n")
wide_count = wide.count()
closest = f"closest {wide_near[0][0]:.2f} um" if wide_near else f"none within {4 * args.space:g} um"
summary = (f"{len(violations)} runs over {args.run:g} um closer than {args.space:g} um beside {wide_count} wide "
           f"parts of {metal.count()} TopMetal2 shapes, {closest}")
if violations:
    first = violations[0][1].bbox()
    verdict(False, f"{summary}; first at ({first.left * unit:.1f}, {first.bottom * unit:.1f}), list in {report}")
verdict(True, summary)
