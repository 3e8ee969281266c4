#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from pad_ring import SIDES, read_pad_ring, read_pinout

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--pinout", default="doc/pinout.csv")
parser.add_argument("--page", default="doc/pinout.rst")
parser.add_argument("--page-edit", help="changes to the page as read, for the bad cases")
parser.add_argument("--bond-pad", default="bondpad_70x70")
args = parser.parse_args()

EDGES = {"west": 25, "south": 24, "north": 21, "east": 20}
TRANSMIT = {"us_txd": "us_tx_clk", "ds_txd": "ds_tx_clk"}
IO_PAIR = {"sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}
PAGE_HEADER = ["Side", "No.", "Port", "Cell", "Direction", "Drive", "Pad centre (um)", "Bond pad centre (um)",
               "Function"]
TOLERANCE = 0.0005


def verdict(ok, text):
    print(f"PINOUT {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


inputs = [args.def_file, args.pinout, args.page] + args.lef + ([args.page_edit] if args.page_edit else [])
missing = [name for name in inputs if not Path(name).is_file()]
if missing:
    verdict(False, f"cannot run: missing {' '.join(missing)}")

# PINOUT FILE
try:
    pinout = read_pinout(args.pinout)
except ValueError as error:
    verdict(False, f"cannot run: {error}")
expected = {side: {position: (pad, cell) for position, (pad, cell, function) in rows.items()}
            for side, rows in pinout.items()}

problems = []
for edge, count in EDGES.items():
    if sorted(expected[edge]) != list(range(1, count + 1)):
        problems.append(f"the pinout gives {edge} {len(expected[edge])} pads, not positions 1 to {count}")
order = {edge: [expected[edge][p][0] for p in sorted(expected[edge])] for edge in EDGES}
if order["west"][:1] != ["ring_clk"]:
    problems.append("ring_clk is not the west pad next to the southwest corner")

# Each transmit byte is contiguous with its forwarded clock inside it, and an
# IO supply pair stands beside the group.
cells = {name: cell for edge in EDGES for name, cell in expected[edge].values()}
for data, clock in TRANSMIT.items():
    group = [f"{data}[{bit}]" for bit in range(8)] + [clock]
    edges = [edge for edge in EDGES if clock in order[edge]]
    if len(edges) != 1:
        problems.append(f"{clock} is not on one edge of the pinout")
        continue
    names = order[edges[0]]
    places = sorted(names.index(name) for name in group if name in names)
    if len(places) != 9 or places[-1] - places[0] != 8 or names.index(clock) in (places[0], places[-1]):
        problems.append(f"{data} is not one group around {clock}")
        continue
    before = {cells[name] for name in names[max(places[0] - 2, 0):places[0]]}
    after = {cells[name] for name in names[places[-1] + 1:places[-1] + 3]}
    if IO_PAIR not in (before, after):
        problems.append(f"{data} has no IO supply pair beside it")
if problems:
    verdict(False, f"the pinout file breaks the plan: {'; '.join(problems)}")

# PINOUT PAGE
# The pad table is an RST simple table; its columns are cut where the border
# line leaves gaps.
def cut(row, spans):
    return [row[start:end if number < len(spans) - 1 else None].strip() for number, (start, end) in enumerate(spans)]


text = Path(args.page).read_text().splitlines()
page = {}
for index, line in enumerate(text):
    if not re.fullmatch(r"=+( +=+)*", line) or index + 2 >= len(text):
        continue
    spans = [match.span() for match in re.finditer(r"=+", line)]
    if cut(text[index + 1], spans) != PAGE_HEADER or text[index + 2] != line:
        continue
    for number, row in enumerate(text[index + 3:], index + 4):
        if row == line:
            break
        fields = cut(row, spans)
        try:
            side, position = fields[0], int(fields[1])
            centres = [tuple(float(value) for value in field.split(",")) for field in fields[6:8]]
        except ValueError:
            verdict(False, f"cannot run: {args.page}:{number} unparsed")
        if side not in EDGES or any(len(pair) != 2 for pair in centres) or (side, position) in page:
            verdict(False, f"cannot run: {args.page}:{number} unparsed")
        page[(side, position)] = {"name": fields[2], "cell": fields[3], "direction": fields[4],
                                  "centre": centres[0], "bond_centre": centres[1]}
    break
if len(page) != sum(EDGES.values()):
    verdict(False, f"cannot run: {args.page} gives {len(page)} pads in its pad table")

# A bad case swaps two pads of the page or moves one.
if args.page_edit:
    where = {row["name"]: place for place, row in page.items()}
    for number, line in enumerate(Path(args.page_edit).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        try:
            if fields[0] == "swap":
                first, second = where[fields[1]], where[fields[2]]
                page[first], page[second] = page[second], page[first]
            elif fields[0] == "move":
                row = page[where[fields[1]]]
                dx, dy = float(fields[2]), float(fields[3])
                row["centre"] = (row["centre"][0] + dx, row["centre"][1] + dy)
                row["bond_centre"] = (row["bond_centre"][0] + dx, row["bond_centre"][1] + dy)
            else:
                raise KeyError(fields[0])
        except (KeyError, IndexError, ValueError):
            verdict(False, f"cannot run: {args.page_edit}:{number} unparsed")

# PADS IN THE DEF
try:
    design, ring = read_pad_ring(args.def_file, args.lef, args.bond_pad)
except (OSError, ValueError) as error:
    verdict(False, f"cannot run: {error}")


def same(a, b):
    return a is not None and b is not None and all(abs(p - q) <= TOLERANCE for p, q in zip(a, b))


# COMPARISON
for edge, count in EDGES.items():
    found = [(pad.name, pad.cell) for pad in ring[edge]]
    wanted = [expected[edge][position] for position in sorted(expected[edge])]
    if len(found) != count:
        problems.append(f"{edge} has {len(found)} pads against {count}")
    for position, (have, want) in enumerate(zip(found, wanted), 1):
        if have != want:
            problems.append(f"{edge} {position} is {have[0]} ({have[1]}) against {want[0]} ({want[1]}) in the "
                            f"pinout file")
for edge in SIDES:
    for pad in ring[edge]:
        row = page.get((edge, pad.position))
        if row is None:
            problems.append(f"{edge} {pad.position} ({pad.name}) is not on the page")
            continue
        for key, have, want in [("port", pad.name, row["name"]), ("cell", pad.cell, row["cell"]),
                                ("direction", pad.direction, row["direction"])]:
            if have != want:
                problems.append(f"{edge} {pad.position} {key} is {have} against {want} on the page")
        for key, have, want in [("centre", pad.centre, row["centre"]),
                                ("bond pad centre", pad.bond_centre, row["bond_centre"])]:
            if not same(have, want):
                shown = "none" if have is None else f"({have[0]:.3f}, {have[1]:.3f})"
                problems.append(f"{edge} {pad.position} ({pad.name}) {key} is {shown} against "
                                f"({want[0]:.3f}, {want[1]:.3f}) on the page")
if problems:
    shown = "; ".join(problems[:8])
    verdict(False, f"{len(problems)} differences between the DEF and the pinout: {shown}")
verdict(True, f"90 pads on their edges in the pinout's order (west 25, south 24, north 21, east 20), ring_clk "
              f"next to the southwest corner, each transmit byte around its clock beside an IO supply pair; side, "
              f"order, port, cell, direction and both centres of every pad as on {args.page}")
