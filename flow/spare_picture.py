# Draws the spare groups over the final floorplan: rows, SRAMs, pads, each
# group with its number and its reach; a group with a used cell is green.
# klayout -zz -r flow/spare_picture.py -rd design_def=DEF -rd lefs="LEF..." -rd spares=CSV
#   -rd settings=flow/settings/spares.tcl -rd png=PNG
import csv
import math
import re

import pya

# VIEWS
sizes = {}
classes = {}
sites = {}
for path in lefs.split():
    text = open(path, errors="replace").read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        kind = re.search(r"CLASS\s+(\w+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))
        if kind:
            classes[name] = kind.group(1)
    for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\b", text, re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sites[name] = (float(size.group(1)), float(size.group(2)))

reach = float(re.search(r"^set spare_reach\s+([\d.]+)", open(settings).read(), re.M).group(1))

# FLOORPLAN
text = open(design_def).read()
header, components = text.split("\nCOMPONENTS", 1)
components = components.split("END COMPONENTS", 1)[0]
units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", header, re.M).group(1))
die = [int(value) / units for value in
       re.search(r"^DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", header, re.M).groups()]

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("spare_map")
layers = {name: layout.layer(number, 0) for number, name in
          enumerate(["die", "rows", "macros", "pads", "reach", "groups", "used", "labels"], 1)}


def box(x0, y0, x1, y1):
    return pya.DBox(x0, y0, x1, y1)


top.shapes(layers["die"]).insert(box(*die))

rows = pya.Region()
for site, x, y, count, step in re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1"
                                          r"\s+STEP\s+(\d+)", header, re.M):
    width, height = sites[site]
    x, y = int(x) / units, int(y) / units
    length = (int(count) - 1) * int(step) / units + width
    rows.insert(pya.Box.from_dbox(box(x, y, x + length, y + height).to_itype(layout.dbu)))
top.shapes(layers["rows"]).insert(rows.merged())

for name, master, x, y, orient in re.findall(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                             r"\s+(\S+)", components):
    kind = classes.get(master)
    if master not in sizes or not (kind == "BLOCK" or master.startswith("sg13g2_IOPad")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = int(x) / units, int(y) / units
    top.shapes(layers["macros" if kind == "BLOCK" else "pads"]).insert(box(x, y, x + width, y + height))

# SPARE GROUPS
groups = {}
used = set()
with open(spares, newline="") as handle:
    for row in csv.DictReader(handle):
        groups[int(row["group"])] = (float(row["group_x"]), float(row["group_y"]))
        if row["state"] == "used":
            used.add(int(row["group"]))
if not groups:
    raise RuntimeError(f"no spare groups in {spares}")
for group, (x, y) in sorted(groups.items()):
    circle = [pya.DPoint(x + reach * math.cos(step * math.pi / 36), y + reach * math.sin(step * math.pi / 36))
              for step in range(72)]
    top.shapes(layers["reach"]).insert(pya.DPolygon(circle))
    top.shapes(layers["used" if group in used else "groups"]).insert(box(x - 12, y - 12, x + 12, y + 12))
    top.shapes(layers["labels"]).insert(pya.DText(str(group), pya.DTrans(x + 14, y + 6)))

# PICTURE
view = pya.LayoutView()
view.show_layout(layout, False)
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "30")
view.set_config("text-font", "1")
styles = {"die": ("#000000", "#000000", 1), "rows": ("#e3e3e3", "#e3e3e3", 0),
          "macros": ("#8c8c8c", "#595959", 0), "pads": ("#c8c8c8", "#595959", 0),
          "reach": ("#4a90d9", "#4a90d9", 1), "groups": ("#d62728", "#d62728", 0),
          "used": ("#2ca02c", "#2ca02c", 0), "labels": ("#000000", "#000000", 1)}
for name, (fill, frame, dither) in styles.items():
    node = pya.LayerPropertiesNode()
    node.source = f"{layout.get_info(layers[name]).layer}/0@1"
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame[1:], 16)
    node.dither_pattern = dither
    node.width = 1
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()
view.save_image(png, 1400, 1400)
print(f"SPARE PICTURE {len(groups)} groups, {len(used)} with used cells, reach {reach} um, {png}")
