import csv
import re
from pathlib import Path

from layout_files import Design, read_lef

SIDES = ("west", "south", "north", "east")
ROWS = {"IO_WEST": "west", "IO_SOUTH": "south", "IO_NORTH": "north", "IO_EAST": "east"}
SUPPLY = {"sg13g2_IOPadVdd": "supply", "sg13g2_IOPadVss": "ground",
          "sg13g2_IOPadIOVdd": "supply", "sg13g2_IOPadIOVss": "ground"}


class Pad:
    def __init__(self, side, position, name, inst, cell):
        self.side = side
        self.position = position
        self.name = name
        self.inst = inst
        self.cell = cell
        self.direction = ""
        self.centre = None
        self.bond = ""
        self.bond_centre = None
        self.net = ""

    @property
    def drive(self):
        match = re.search(r"Out(\d+)mA$", self.cell)
        return f"{match.group(1)} mA" if match else "n/a"


def read_pinout(path):
    """Rows of the pinout file by side and position: (pad, cell, function)."""
    rows = {side: {} for side in SIDES}
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.DictReader(handle), 2):
            try:
                side, position = row["edge"], int(row["position"])
                entry = (row["pad"], row["cell"], row["function"])
            except (KeyError, TypeError, ValueError):
                raise ValueError(f"{path}:{number} unparsed")
            if side not in rows or not entry[0] or not entry[1]:
                raise ValueError(f"{path}:{number} unparsed")
            rows[side][position] = entry
    return rows


def read_ring_settings(path):
    """The pad order of each side and the plain values of the floorplan settings."""
    text = Path(path).read_text()
    order = {}
    for row, names in re.findall(r"^set pads\((IO_\w+)\)\s*\{(.*?)\}", text, re.S | re.M):
        if row not in ROWS:
            raise ValueError(f"{path}: unknown pad row {row}")
        order[ROWS[row]] = names.split()
    values = {}
    for name, value in re.findall(r"^set (\w+)\s+(\{[^}]*\}|\S+)", text, re.M):
        values[name] = value.strip("{}").split()
    if sorted(order) != sorted(SIDES):
        raise ValueError(f"{path}: pad rows {' '.join(sorted(order))}")
    return order, values


def centre(box):
    x0, y0, x1, y1 = box
    return ((x0 + x1) / 2.0, (y0 + y1) / 2.0)


def read_pad_ring(def_file, lef_files, bond_pad):
    """Every pad of the DEF with its side, place along the side, centres and direction.

    A signal pad is named by the port on its pad pin and a supply pad by its
    instance. Its side is the nearest edge of the die. West and east count
    from south to north, south and north from west to east.
    """
    design = Design(def_file, nets=True)
    macros, _ = read_lef(lef_files)
    pads = {name: master for name, (master, location) in design.components.items()
            if master.startswith("sg13g2_IOPad")}
    if not pads:
        raise ValueError(f"{def_file}: no pads")
    for name, master in pads.items():
        if master not in macros:
            raise ValueError(f"{master} is in no LEF")
        if design.components[name][1] is None:
            raise ValueError(f"{name} is not placed")
    if bond_pad not in macros:
        raise ValueError(f"{bond_pad} is in no LEF")

    port_of = {}
    for net, connections in design.nets.items():
        if ("PIN", net) not in connections:
            continue
        for inst, pin in connections:
            if inst in pads and pin == "pad":
                port_of[inst] = net

    bonds = {name: centre(design.box(name, macros)) for name, (master, location) in design.components.items()
             if master == bond_pad and location is not None}
    net_of = {connection: net for net, connections in design.nets.items() for connection in connections}
    west, south, east, north = design.die
    by_side = {side: [] for side in SIDES}
    for inst, master in pads.items():
        x, y = centre(design.box(inst, macros))
        distance = {"west": x - west, "south": y - south, "east": east - x, "north": north - y}
        side = min(distance, key=distance.get)
        pad = Pad(side, 0, port_of.get(inst, inst), inst, master)
        pad.centre = (x, y)
        if inst in port_of:
            pad.direction = design.pins.get(port_of[inst], ("", ""))[1].lower()
        else:
            pad.direction = SUPPLY.get(master, "")
        if bonds:
            pad.bond = min(bonds, key=lambda name: (bonds[name][0] - x) ** 2 + (bonds[name][1] - y) ** 2)
            pad.bond_centre = bonds[pad.bond]
            pad.net = net_of.get((pad.bond, "pad"), "")
        by_side[side].append(pad)
    for side, members in by_side.items():
        along = 1 if side in ("west", "east") else 0
        members.sort(key=lambda pad: pad.centre[along])
        for position, pad in enumerate(members, 1):
            pad.position = position
    return design, by_side


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".") if value != int(value) else f"{value:.1f}"


def point(pair):
    return "" if pair is None else f"{um(pair[0])}, {um(pair[1])}"
