#!/usr/bin/env python3
import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy

from layout_files import Design, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--spares", required=True, help="the group list that the spare stage wrote")
parser.add_argument("--reach", type=float, default=150.0)
parser.add_argument("--step", type=float, default=10.0)
parser.add_argument("--listed-miss", default="RM_IHPSG13_2P_1024x32_c2_bm_bist",
                    help="macros whose interior is a listed miss")
parser.add_argument("--used", help="spare cells that an ECO connected, one name per line")
parser.add_argument("--out", default="build/checks/spares")
args = parser.parse_args()

KINDS = {"NAND": "sg13g2_nand2_", "NOR": "sg13g2_nor2_", "inverter": "sg13g2_inv_", "mux": "sg13g2_mux2_",
         "scan flop": "sg13g2_sdfrbpq_"}


def verdict(ok, text):
    print(f"SPARES {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


missing = [name for name in [args.def_file, args.spares] + args.lef + ([args.used] if args.used else [])
           if not Path(name).is_file()]
if missing:
    verdict(False, f"cannot run: missing {' '.join(missing)}")
try:
    macros, sites = read_lef(args.lef)
    design = Design(args.def_file, nets=True)
    rows = design.row_boxes(sites)
except (ValueError, IndexError) as error:
    verdict(False, f"cannot run: {error}")
if not rows:
    verdict(False, "cannot run: the DEF has no rows")

# SPARE GROUPS
# Each line of the list is a group: index, x, y and its cell names.
problems = []
groups = []
for number, line in enumerate(Path(args.spares).read_text().splitlines(), 1):
    fields = line.split()
    if not fields:
        continue
    if len(fields) < 4 or not fields[0].isdigit():
        verdict(False, f"cannot run: {args.spares}:{number} unparsed")
    groups.append((int(fields[0]), fields[3:]))
if not groups:
    verdict(False, f"cannot run: {args.spares} lists no group")

used = set()
if args.used:
    used = {line.strip() for line in Path(args.used).read_text().splitlines() if line.strip()}
    listed = {name for _, names in groups for name in names}
    if not used or used - listed:
        verdict(False, f"cannot run: {args.used} names no spare or a cell outside the groups "
                       f"({' '.join(sorted(used - listed)[:3])})")

cells = []
for index, names in groups:
    kinds = set()
    for name in names:
        if name not in design.components or design.components[name][1] is None:
            problems.append(f"{name} is not placed")
            continue
        master = design.components[name][0]
        kind = next((kind for kind, prefix in KINDS.items() if master.startswith(prefix)), None)
        if kind is None:
            continue
        kinds.add(kind)
        x0, y0, x1, y1 = design.box(name, macros)
        cells.append((index, kind, name, master, (x0 + x1) / 2, (y0 + y1) / 2))
    if kinds != set(KINDS):
        problems.append(f"group {index} lacks {', '.join(sorted(set(KINDS) - kinds))}")

# TIED INPUTS
# Every signal input of a free spare is on a net driven by a tie cell; the
# flop's clock pin may take a clock. A spare that an ECO used must have left
# its tie on every input.
spare_names = {cell[2] for cell in cells}
net_of = {}
for net, connections in design.nets.items():
    for inst, pin in connections:
        if inst in spare_names:
            net_of[(inst, pin)] = net
untied = []
still_tied = []
for index, kind, name, master, x, y in cells:
    for pin, (direction, use) in macros[master].pins.items():
        if direction != "INPUT" or use not in ("SIGNAL", "CLOCK"):
            continue
        net = net_of.get((name, pin))
        if (use == "CLOCK" or pin == "CLK") and net is not None:
            continue
        drivers = [design.components.get(inst, ("",))[0] for inst, _ in design.nets.get(net, [])]
        tied = net is not None and any(driver.startswith("sg13g2_tie") for driver in drivers)
        if name in used and tied and pin not in ("SCD", "SCE"):
            still_tied.append(f"{name}/{pin}")
        elif name not in used and not tied:
            untied.append(f"{name}/{pin}")
if untied:
    problems.append(f"{len(untied)} spare inputs not tied ({' '.join(untied[:3])})")
if still_tied:
    problems.append(f"{len(still_tied)} inputs of used spares still tied ({' '.join(still_tied[:3])})")

# Reach counts the free spares only.
free_cells = [cell for cell in cells if cell[2] not in used]

# COVERAGE
# Points of a grid over the core are classed as rows, listed macros or other
# core area; a point's distance is to the farthest of the five kinds' nearest
# cells, so that every kind is within reach.
core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
xs = numpy.arange(core[0] + args.step / 2, core[2], args.step)
ys = numpy.arange(core[1] + args.step / 2, core[3], args.step)
grid_x, grid_y = numpy.meshgrid(xs, ys)
on_rows = numpy.zeros(grid_x.shape, bool)
for x0, y0, x1, y1 in rows:
    on_rows |= (grid_x >= x0) & (grid_x < x1) & (grid_y >= y0) & (grid_y < y1)
in_listed = numpy.zeros(grid_x.shape, bool)
in_macro = numpy.zeros(grid_x.shape, bool)
for name, (master, location) in design.components.items():
    if master in macros and macros[master].kind.startswith("BLOCK") and location is not None:
        x0, y0, x1, y1 = design.box(name, macros)
        inside = (grid_x >= x0) & (grid_x < x1) & (grid_y >= y0) & (grid_y < y1)
        in_macro |= inside
        if master == args.listed_miss:
            in_listed |= inside
distance = numpy.zeros(grid_x.shape)
for kind in KINDS:
    points = numpy.array([(cell[4], cell[5]) for cell in free_cells if cell[1] == kind])
    if len(points) == 0:
        verdict(False, f"no placed spare {kind}")
    nearest = numpy.full(grid_x.shape, numpy.inf)
    for px, py in points:
        nearest = numpy.minimum(nearest, numpy.hypot(grid_x - px, grid_y - py))
    distance = numpy.maximum(distance, nearest)

classes = {"rows": on_rows & ~in_macro, "listed macros": in_listed, "other macros": in_macro & ~in_listed,
           "other core": ~on_rows & ~in_macro}
figures = {}
for label, mask in classes.items():
    worst = float(distance[mask].max()) if mask.any() else 0.0
    beyond = float((distance[mask] > args.reach).sum()) * args.step * args.step
    figures[label] = (worst, beyond, int(mask.sum()))
    print(f"spares {label}: {figures[label][2]} points, worst {worst:.1f} um, beyond {args.reach:g} um "
          f"{beyond:.0f} um2")

# MAP AND LIST
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
with open(out / "spare_cells.txt", "w") as handle:
    handle.write("group kind instance master x_um y_um state\n")
    for index, kind, name, master, x, y in sorted(cells):
        state = "used" if name in used else "free"
        handle.write(f"{index} {kind.replace(' ', '_')} {name} {master} {x:.2f} {y:.2f} {state}\n")
image = numpy.full(grid_x.shape + (3,), 255, numpy.uint8)
image[on_rows] = (200, 230, 200)
image[in_macro] = (190, 190, 190)
image[on_rows & (distance > args.reach)] = (230, 40, 40)
image[in_macro & (distance > args.reach)] = (240, 160, 60)
for index, kind, name, master, x, y in cells:
    column = min(int((x - core[0]) / args.step), image.shape[1] - 1)
    row = min(int((y - core[1]) / args.step), image.shape[0] - 1)
    colour = (200, 0, 200) if name in used else (30, 60, 200)
    image[max(row - 1, 0):row + 2, max(column - 1, 0):column + 2] = colour
image = numpy.repeat(numpy.repeat(image[::-1], 4, axis=0), 4, axis=1)
raw = b"".join(b"\x00" + line.tobytes() for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", image.shape[1], image.shape[0], 8, 2, 0, 0, 0))
png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
(out / "spare_map.png").write_bytes(png)

# VERDICT
# The interior of the listed macros is the known miss; the rows and the rest
# of the core must be covered.
for label in ("rows", "other macros", "other core"):
    if figures[label][1] > 0:
        problems.append(f"{label}: {figures[label][1]:.0f} um2 beyond {args.reach:g} um, worst {figures[label][0]:.1f} um")
listed = figures["listed macros"]
summary = (f"{len(groups)} groups, {len(used)} spare cells used; free spares' worst on the rows {figures['rows'][0]:.1f} um, in other macros "
           f"{figures['other macros'][0]:.1f} um, elsewhere in the core {figures['other core'][0]:.1f} um; listed miss inside the 1024x32 memories {listed[1]:.0f} um2 "
           f"beyond {args.reach:g} um, worst {listed[0]:.1f} um; map in {out}")
if problems:
    verdict(False, f"{'; '.join(problems[:4])}; {summary}")
verdict(True, summary)
