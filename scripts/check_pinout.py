#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import Design

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--pinout", default="doc/pinout.csv")
args = parser.parse_args()

EDGES = {"west": 25, "south": 24, "north": 21, "east": 20}
TRANSMIT = {"us_txd": "us_tx_clk", "ds_txd": "ds_tx_clk"}
IO_PAIR = {"sg13g2_IOPadIOVdd", "sg13g2_IOPadIOVss"}


def verdict(ok, text):
    print(f"PINOUT {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


missing = [name for name in [args.def_file, args.pinout] if not Path(name).is_file()]
if missing:
    verdict(False, f"cannot run: missing {' '.join(missing)}")

# PINOUT FILE
# West and east count from south to north, south and north from west to east.
expected = defaultdict(dict)
with open(args.pinout, newline="") as handle:
    for number, row in enumerate(csv.DictReader(handle), 2):
        try:
            edge, position = row["edge"], int(row["position"])
            expected[edge][position] = (row["pad"], row["cell"])
        except (KeyError, TypeError, ValueError):
            verdict(False, f"cannot run: {args.pinout}:{number} unparsed")
        if edge not in EDGES or not row["pad"] or not row["cell"]:
            verdict(False, f"cannot run: {args.pinout}:{number} unparsed")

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

# PADS IN THE DEF
# A signal pad is named by the port on its pad pin, a supply pad by its
# instance. Its edge is the nearest side of the die.
try:
    design = Design(args.def_file, nets=True)
except ValueError as error:
    verdict(False, f"cannot run: {error}")
pads = {name: (master, location) for name, (master, location) in design.components.items()
        if master.startswith("sg13g2_IOPad")}
if not pads:
    verdict(False, "cannot run: the DEF has no pads")
port_of = {}
for net, connections in design.nets.items():
    if ("PIN", net) not in connections:
        continue
    for inst, pin in connections:
        if inst in pads and pin == "pad":
            port_of[inst] = net
west, south, east, north = design.die
placed = defaultdict(list)
for inst, (master, location) in pads.items():
    if location is None:
        problems.append(f"{inst} is not placed")
        continue
    x, y, orient = location
    distance = {"west": x - west, "south": y - south, "east": east - x, "north": north - y}
    edge = min(distance, key=distance.get)
    along = y if edge in ("west", "east") else x
    placed[edge].append((along, port_of.get(inst, inst), master))

# COMPARISON
for edge, count in EDGES.items():
    found = [(name, master) for along, name, master in sorted(placed[edge])]
    wanted = [expected[edge][position] for position in sorted(expected[edge])]
    if len(found) != count:
        problems.append(f"{edge} has {len(found)} pads against {count}")
    for position, (have, want) in enumerate(zip(found, wanted), 1):
        if have != want:
            problems.append(f"{edge} {position} is {have[0]} ({have[1]}) against {want[0]} ({want[1]})")
if problems:
    shown = "; ".join(problems[:6])
    verdict(False, f"{len(problems)} differences between the DEF and the pinout: {shown}")
verdict(True, f"90 pads on their edges in the pinout's order (west 25, south 24, north 21, east 20), ring_clk "
              f"next to the southwest corner, each transmit byte around its clock beside an IO supply pair")
