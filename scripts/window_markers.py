# Counts the markers of a KLayout report database that lie inside a cut
# window, away from its edge, where the cut itself leaves shapes narrow or
# open (scripts/cut_window.py):
#   klayout -b -r scripts/window_markers.py -rd report=LYRDB -rd box=X0,Y0,X1,Y1 -rd margin=UM
# Prints one line a rule with its count and first places, each with the
# cell that holds it, and the count left out near the edge. Fails on a
# report that cannot be read, that holds no rule or a marker without shape.
import sys

import pya


def fail(text):
    print(f"WINDOW_MARKERS FAIL: {text}")
    sys.exit(1)


try:
    x0, y0, x1, y1 = [float(value) for value in box.split(",")]
    edge = float(margin)
except (NameError, ValueError):
    fail("give report, box=X0,Y0,X1,Y1 and margin in um")
inner = pya.DBox(x0 + edge, y0 + edge, x1 - edge, y1 - edge)
if inner.empty():
    fail(f"a margin of {edge:g} um leaves nothing of {box}")

database = pya.ReportDatabase("markers")
try:
    database.load(report)
except RuntimeError as problem:
    fail(f"cannot read {report}: {problem}")
categories = list(database.each_category())
if not categories:
    fail(f"{report} holds no rule")


def extent(item):
    found = pya.DBox()
    for value in item.each_value():
        for kind, shape in (("is_polygon", "polygon"), ("is_edge_pair", "edge_pair"), ("is_edge", "edge"), ("is_box", "box")):
            if getattr(value, kind)():
                part = getattr(value, shape)()
                found += part if kind == "is_box" else part.bbox()
    return found


# A marker stands in its cell's coordinates, once for the cell, and is
# placed through the cell's references to the top. The kit's deck gives
# each cell one reference, so a marker in a cell placed many times counts
# once, at that place.
def places(cell_id, seen=()):
    cell = database.cell_by_id(cell_id)
    references = list(cell.each_reference())
    if not references:
        return [pya.DCplxTrans()]
    if cell_id in seen:
        fail(f"the cell {cell.name()} holds itself")
    return [parent * reference.trans for reference in references
            for parent in places(reference.parent_cell_id, seen + (cell_id,))]


inside, near_edge, unplaced, cells = {}, 0, 0, {}
for category in categories:
    for item in database.each_item_per_category(category.rdb_id()):
        place = extent(item)
        if place.empty():
            unplaced += 1
            continue
        cell = database.cell_by_id(item.cell_id()).name()
        for trans in cells.setdefault(item.cell_id(), places(item.cell_id())):
            centre = trans * place.center()
            if inner.contains(centre):
                inside.setdefault(category.name(), []).append((centre, cell))
            else:
                near_edge += 1
if unplaced:
    fail(f"{unplaced} markers carry no shape")
for rule, found in sorted(inside.items()):
    shown = ", ".join(f"({point.x:.2f}, {point.y:.2f}) in {cell}" for point, cell in found[:3])
    print(f"WINDOW_MARKERS {rule} {len(found)} at {shown}")
print(f"WINDOW_MARKERS {sum(map(len, inside.values()))} markers of {len(inside)} rules inside {inner}, "
      f"{near_edge} within {edge:g} um of the cut left out; {len(categories)} rules in the report")
