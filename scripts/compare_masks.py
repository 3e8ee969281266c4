#!/usr/bin/env python3
"""Masks that differ between two merged GDS files, and a failure when one lies
outside the allowed list. Run with KLayout's Python (klayout -b -r)."""
import hashlib
import sys

import pya

start_file = globals().get("start")
final_file = globals().get("final")
allowed = set(globals().get("allowed", "").split())
layer_map = globals().get("layer_map")
report = globals().get("report")


def verdict(ok, text):
    line = f"MASKS {'PASS' if ok else 'FAIL'}: {text}"
    print(line)
    if report:
        with open(report, "a") as handle:
            handle.write(line + "\n")
    sys.exit(0 if ok else 1)


if not start_file or not final_file or not layer_map:
    verdict(False, "cannot run: start, final and layer_map are required")

# LAYER NAMES
# The kit's map gives each GDS number and datatype a name; drawing, pin and
# fill datatypes of one layer count as that layer's mask.
names = {}
try:
    with open(layer_map) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) >= 4 and not line.startswith("#") and fields[2].isdigit() and fields[3].isdigit():
                names[int(fields[2])] = fields[0]
except OSError as error:
    verdict(False, f"cannot run: {error}")
names.update({8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5", 126: "TopMetal1",
              134: "TopMetal2", 19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4", 125: "TopVia1", 133: "TopVia2"})


def read(path):
    layout = pya.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        verdict(False, f"cannot run: {error}")
    if len(layout.top_cells()) != 1:
        verdict(False, f"cannot run: {path} has {len(layout.top_cells())} top cells")
    return layout


start_layout = read(start_file)
final_layout = read(final_file)
start_top = start_layout.top_cell()
final_top = final_layout.top_cell()
if start_top.name != final_top.name:
    verdict(False, f"top cells differ: {start_top.name} and {final_top.name}")


def mask_of(layout, index):
    info = layout.get_info(index)
    return names.get(info.layer, f"layer {info.layer}")


# CELLS
# Every cell below the top must be the same in both, shape for shape, and the
# top must place the same cells in the same places.
def cell_digest(layout, cell):
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        shapes = sorted(str(shape) for shape in cell.shapes(index).each())
        if shapes:
            digest.update(f"{layout.get_info(index)}:{';'.join(shapes)}".encode())
    for instance in sorted(str(instance.cell.name) + str(instance.trans) for instance in cell.each_inst()):
        digest.update(instance.encode())
    return digest.hexdigest()


changed_cells = []
for cell in start_layout.each_cell():
    if cell.cell_index() == start_top.cell_index():
        continue
    other = final_layout.cell(cell.name)
    if other is None or cell_digest(start_layout, cell) != cell_digest(final_layout, other):
        changed_cells.append(cell.name)
for cell in final_layout.each_cell():
    if start_layout.cell(cell.name) is None:
        changed_cells.append(cell.name)


def placements(cell):
    found = []
    for instance in cell.each_inst():
        array = instance.cell_inst
        found.append(f"{instance.cell.name} {array.trans} {array.na} {array.nb} {array.a} {array.b}")
    return sorted(found)


# A via is a small cell of cuts and their metals that the router places; a
# via placed or removed changes the masks it is drawn on. Any other
# placement that differs is a moved, added or removed cell.
ROUTING_LAYERS = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133}


def via_masks(layout, name):
    cell = layout.cell(name)
    if cell is None or cell.child_cells() > 0:
        return None
    found = {layout.get_info(index).layer for index in layout.layer_indexes() if not cell.shapes(index).is_empty()}
    if not found or not found <= ROUTING_LAYERS:
        return None
    return found


moved = []
via_changes = {}
for text in set(placements(start_top)) ^ set(placements(final_top)):
    name = text.split()[0]
    found = via_masks(start_layout, name) or via_masks(final_layout, name)
    if found is None:
        moved.append(text)
        continue
    for number in found:
        mask = names.get(number, f"layer {number}")
        via_changes[mask] = via_changes.get(mask, 0) + 1

# TOP-CELL SHAPES
# Wires, vias, fill and pins of the top cell, layer by layer, by XOR.
changed = {}
layers = {}
for layout, cell in ((start_layout, start_top), (final_layout, final_top)):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.setdefault((info.layer, info.datatype), None)
for number, datatype in sorted(layers):
    regions = []
    for layout, cell in ((start_layout, start_top), (final_layout, final_top)):
        index = layout.find_layer(number, datatype)
        regions.append(pya.Region(cell.shapes(index)) if index is not None else pya.Region())
    difference = regions[0] ^ regions[1]
    if not difference.is_empty():
        mask = names.get(number, f"layer {number}")
        area = difference.area() / 1e6
        changed[mask] = changed.get(mask, 0.0) + area
        print(f"mask {mask} ({number}/{datatype}): {area:.2f} um2 differ")

for mask, count in sorted(via_changes.items()):
    print(f"mask {mask}: {count} vias placed or removed")
    changed.setdefault(mask, 0.0)
for mask in sorted(changed):
    print(f"changed mask {mask}: {changed[mask]:.2f} um2 of shapes, {via_changes.get(mask, 0)} vias")
problems = []
if changed_cells:
    problems.append(f"{len(changed_cells)} cells differ ({' '.join(sorted(changed_cells)[:3])})")
if moved:
    problems.append(f"{len(moved)} cell placements differ ({' '.join(sorted(moved)[:2])})")
outside = sorted(set(changed) - allowed)
if outside:
    problems.append(f"masks outside the allowed list changed: {' '.join(outside)}")
summary = f"changed masks {' '.join(sorted(changed)) or 'none'}; allowed {' '.join(sorted(allowed)) or 'none'}"
if problems:
    verdict(False, f"{'; '.join(problems)}; {summary}")
verdict(True, summary)
