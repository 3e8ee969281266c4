#!/usr/bin/env python3
import argparse
import sys
import textwrap

from pad_ring import SIDES, point, read_pad_ring, read_pinout, read_ring_settings, um

parser = argparse.ArgumentParser()
parser.add_argument("--pinout", default="doc/pinout.csv")
parser.add_argument("--settings", default="flow/settings/floorplan.tcl")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

COLUMNS = ["Side", "No.", "Port", "Cell", "Direction", "Drive", "Pad centre (um)", "Bond pad centre (um)",
           "Function"]


def stop(text):
    print(f"pinout page: {text}")
    sys.exit(1)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(border)
    return lines


# SOURCES
# The page is written only where the pinout file, the pad ring settings and
# the layout agree on every side and place.
try:
    pinout = read_pinout(args.pinout)
    order, settings = read_ring_settings(args.settings)
    design, ring = read_pad_ring(args.def_file, args.lef, settings["bond_pad"][0])
except (OSError, ValueError, KeyError) as error:
    stop(f"cannot read the sources: {error}")

problems = []
for side in SIDES:
    listed = [pinout[side][position][0] for position in sorted(pinout[side])]
    placed = [pad.name for pad in ring[side]]
    if listed != order[side]:
        problems.append(f"{side}: the pinout file and the pad ring settings differ")
    if placed != order[side]:
        problems.append(f"{side}: the layout and the pad ring settings differ")
    for pad in ring[side]:
        if pinout[side].get(pad.position, ("", ""))[1] != pad.cell:
            problems.append(f"{side} {pad.position}: {pad.name} is {pad.cell} in the layout")
        if not pad.direction or pad.bond_centre is None or not pad.net:
            problems.append(f"{side} {pad.position}: {pad.name} has no port, bond pad or net")
if problems:
    stop("; ".join(problems))

# FIGURES
pads = [pad for side in SIDES for pad in ring[side]]
supplies = [pad for pad in pads if pad.direction in ("supply", "ground")]
core_supplies = [pad for pad in supplies if pad.net in ("VDD", "VSS")]
width, height = design.die[2] - design.die[0], design.die[3] - design.die[1]
die = f"{um(width)} um square" if width == height else f"{um(width)} by {um(height)} um"
depth = float(settings["pad_depth"][0])
bond_offsets = {round(abs(pad.centre[0] - pad.bond_centre[0]) + abs(pad.centre[1] - pad.bond_centre[1]), 3)
                for pad in pads}


def pitch(members):
    along = 1 if members[0].side in ("west", "east") else 0
    steps = sorted({round(b.centre[along] - a.centre[along], 3) for a, b in zip(members, members[1:])})
    return um(steps[0]) if len(steps) == 1 else f"{um(steps[0])} to {um(steps[-1])}"


side_rows = []
for side in SIDES:
    members = ring[side]
    power = [pad for pad in members if pad.direction in ("supply", "ground")]
    side_rows.append([side, len(members), len(members) - len(power), len(power), pitch(members)])

pad_rows = []
for pad in pads:
    function = pinout[pad.side][pad.position][2]
    pad_rows.append([pad.side, pad.position, pad.name, pad.cell, pad.direction, pad.drive, point(pad.centre),
                     point(pad.bond_centre), function])

# Supply and ground pads pair up with their neighbour on the same side.
pair_rows = []
for side in SIDES:
    members = ring[side]
    for first, second in zip(members, members[1:]):
        if first.direction == "supply" and second.direction == "ground":
            kind = "core" if first.net == "VDD" else "IO"
            pair_rows.append([side, kind, f"{first.name} ({first.position})", f"{second.name} ({second.position})",
                              f"{first.net}, {second.net}"])
paired = 2 * len(pair_rows)
if paired != len(supplies):
    stop(f"{len(supplies) - paired} supply pads stand without a neighbour of the other rail")

# PAGE
def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 79) + [""]


def cells_of(direction):
    return " and ".join(f"``{cell}``" for cell in sorted({pad.cell for pad in pads if pad.direction == direction}))


corner_cell = settings["corner_cell"][0]
bond_pad = settings["bond_pad"][0]
offsets = " or ".join(um(offset) for offset in sorted(bond_offsets))
lines = ["Easelo-RNC pinout and pad ring", "==============================", ""]
lines += paragraph(f"""
    Easelo-RNC has {len(pads)} pads on a die of {die}: {len(pads) - len(supplies)} signal
    pads, {len(core_supplies) // 2} VDD and {len(core_supplies) // 2} VSS core supply pads, and one IOVDD and
    IOVSS pair on each side. Each pad cell is {um(depth)} um deep and stands in a row between the
    ``{corner_cell}`` cells, with its ``{bond_pad}`` bond pad outside it, toward the die edge. The
    centre of a bond pad lies {offsets} um from the centre of its pad cell on the same line.""")
lines += paragraph("""
    Coordinates are in um from the lower left corner of the die, as in the layout. West and east
    count from south to north, south and north from west to east.""")
lines += paragraph("""
    The tables are generated by ``scripts/pinout_page.py`` (``make pinout-page``) from the pinout
    file ``doc/pinout.csv``, the pad ring settings in ``flow/settings/floorplan.tcl`` and the pad
    placement of the final DEF, and must not be edited by hand. ``make check-pinout`` holds the
    released layout to this page.""")
lines += ["Sides", "-----", ""]
lines += table(["Side", "Pads", "Signal", "Supply", "Pitch (um)"], side_rows) + [""]
lines += ["Pads", "----", ""]
lines += paragraph(f"""
    Inputs use {cells_of("input")} and outputs {cells_of("output")}. The drive is the output pad's
    own rating. Signal pads are named by their port and supply pads by their instance.""")
lines += table(COLUMNS, pad_rows) + [""]
lines += ["Supplies", "--------", ""]
lines += paragraph("""
    Each supply pad stands beside the ground pad of its pair. The core pairs feed the core ring,
    and the IO pairs the pad ring's own supply rails, which the pads, fillers and corner cells
    join by abutment.""")
lines += table(["Side", "Pair", "Supply pad (No.)", "Ground pad (No.)", "Nets"], pair_rows)

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"pinout page: {args.out}, {len(pads)} pads, {len(pair_rows)} supply pairs")
