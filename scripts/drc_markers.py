#!/usr/bin/env python3
import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

parser = argparse.ArgumentParser(description="Compare a macro's DRC markers in the chip with those of the macro alone")
parser.add_argument("--macro", required=True, help="marker database of the macro's layout alone")
parser.add_argument("--chip", required=True, help="marker database of the chip")
parser.add_argument("--cell", required=True)
parser.add_argument("--category", required=True)
args = parser.parse_args()


def cannot_run(text):
    print(f"SRAM_DRC FAIL: cannot run: {text}")
    sys.exit(1)


# MARKERS
# Each item names its rule and the cell whose context it lies in; the deck
# runs hierarchically, so a marker inside a macro is reported once, in the
# macro's own coordinates, however often the macro is placed.
def read_markers(path):
    if not Path(path).is_file():
        cannot_run(f"no {path}")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        cannot_run(f"{path} unparsed: {error}")
    items = root.find("items")
    if items is None:
        cannot_run(f"{path} has no items section")
    markers = collections.defaultdict(list)
    for item in items:
        category, cell, values = item.find("category"), item.find("cell"), item.find("values")
        if category is None or cell is None or values is None:
            cannot_run(f"{path} has an item without category, cell or values")
        shapes = tuple(sorted(value.text or "" for value in values))
        markers[(category.text.strip("'"), cell.text)].append(shapes)
    return markers


macro = read_markers(args.macro)
chip = read_markers(args.chip)

for label, markers in (("macro", macro), ("chip", chip)):
    for (category, cell), shapes in sorted(markers.items()):
        print(f"SRAM_DRC {label}: {category} {len(shapes)} in {cell}")

# COMPARISON
problems = []
alone = collections.Counter(macro.get((args.category, args.cell), []))
placed = collections.Counter(chip.get((args.category, args.cell), []))
elsewhere = sum(len(shapes) for (category, cell), shapes in chip.items()
                if category == args.category and cell != args.cell)
if not alone:
    problems.append(f"the macro alone shows no {args.category} marker, so there is nothing to compare")
if elsewhere:
    problems.append(f"{elsewhere} {args.category} markers lie outside {args.cell}")
if placed != alone:
    only_chip = sum((placed - alone).values())
    only_macro = sum((alone - placed).values())
    problems.append(f"{only_chip} markers only in the chip and {only_macro} only in the macro alone")

if problems:
    print(f"SRAM_DRC FAIL: {'; '.join(problems)}")
    sys.exit(1)
print(f"SRAM_DRC PASS: the chip's {sum(placed.values())} {args.category} markers are those of {args.cell} "
      f"alone, at the same places in the macro")
