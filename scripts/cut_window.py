# Cuts a window out of a merged GDS, with every cell below the top cut to
# it, so that the kit's decks can run on a part of the die in minutes:
#   klayout -b -r scripts/cut_window.py -rd input=GDS -rd box=X0,Y0,X1,Y1 -rd output=GDS
# The box is in um. Shapes that cross its edge are cut there, so markers
# within a few um of the edge come from the cut and not from the layout.
import sys

import pya


def fail(text):
    print(f"CUT_WINDOW FAIL: {text}")
    sys.exit(1)


try:
    x0, y0, x1, y1 = [float(value) for value in box.split(",")]
except (NameError, ValueError):
    fail("box must be X0,Y0,X1,Y1 in um")
if not (x1 > x0 and y1 > y0):
    fail(f"box {box} is empty")

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
window = pya.DBox(x0, y0, x1, y1)
if not window.overlaps(top.dbbox()):
    fail(f"box {box} lies outside the layout {top.dbbox()}")

cut = layout.cell(layout.clip(top.cell_index(), window.to_itype(layout.dbu)))
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(top.name).copy_tree(cut)
result.write(output)
print(f"CUT_WINDOW {top.name} {x0:g},{y0:g},{x1:g},{y1:g} um: {len(result.layer_indexes())} layers, "
      f"{result.cells()} cells, written to {output}")
