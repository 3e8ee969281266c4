#!/usr/bin/env python3
import argparse
import csv
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--current", nargs="*", default=[], help="NET.current.csv files of the IR check")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--share", type=float, default=0.70, help="of the DC limit")
args = parser.parse_args()

# Column names are matched without case; the first alias found is used.
COLUMNS = {"layer": ("layer",), "current": ("current_a", "current", "i_a", "i"),
           "width": ("width_um", "width"), "cuts": ("cuts", "cut_count", "vias")}


def verdict(ok, text):
    print(f"CURRENT_DENSITY {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


files = [Path(name) for name in args.current]
if not files:
    verdict(False, "cannot run: no current file; a whole sign-off run writes ir/NET.current.csv")
missing = [str(name) for name in files + [Path(args.tech_lef)] if not name.is_file()]
if missing:
    verdict(False, f"cannot run: missing {' '.join(missing)}")

# DC LIMITS
# DCCURRENTDENSITY AVERAGE is in mA per um of width on a routing layer and in
# mA per cut on a cut layer.
limits = {}
kinds = {}
layer = None
for line in Path(args.tech_lef).read_text().splitlines():
    fields = line.split("#", 1)[0].replace(";", " ").split()
    if fields[:1] == ["LAYER"] and len(fields) == 2:
        layer = fields[1]
    elif fields[:1] == ["TYPE"] and layer:
        kinds[layer] = fields[1]
    elif fields[:2] == ["DCCURRENTDENSITY", "AVERAGE"] and layer:
        if len(fields) != 3:
            verdict(False, f"cannot run: {layer} has a table of DC limits, which this script does not read")
        limits[layer] = float(fields[2])
    elif fields[:1] == ["END"] and fields[1:] == [layer]:
        layer = None
if not limits:
    verdict(False, f"cannot run: no DCCURRENTDENSITY in {args.tech_lef}")

# SEGMENTS AND VIAS
checked = 0
worst = (0.0, "")
over = []
for path in files:
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        header = {name.strip().lower(): name for name in reader.fieldnames or []}
        column = {key: next((header[alias] for alias in aliases if alias in header), None)
                  for key, aliases in COLUMNS.items()}
        if column["layer"] is None or column["current"] is None:
            verdict(False, f"cannot run: {path} has no layer or current column ({', '.join(header)})")
        rows = 0
        for number, row in enumerate(reader, 2):
            rows += 1
            name = row[column["layer"]].strip()
            if name not in kinds:
                verdict(False, f"cannot run: {path}:{number} layer {name} is not in the technology LEF")
            if name not in limits:
                continue
            try:
                amperes = abs(float(row[column["current"]]))
                if kinds[name] == "CUT":
                    size = float(row[column["cuts"]]) if column["cuts"] else None
                else:
                    size = float(row[column["width"]]) if column["width"] else None
            except (TypeError, ValueError):
                verdict(False, f"cannot run: {path}:{number} unparsed")
            if size is None or size <= 0:
                verdict(False, f"cannot run: {path}:{number} gives no {'cuts' if kinds[name] == 'CUT' else 'width'}")
            limit_ma = limits[name] * size
            ratio = 1000.0 * amperes / limit_ma
            place = f"{path.name}:{number} {name}"
            if ratio > worst[0]:
                worst = (ratio, place)
            if ratio > args.share:
                over.append(place)
            checked += 1
        if rows == 0:
            verdict(False, f"cannot run: {path} is empty")

if checked == 0:
    verdict(False, "cannot run: no segment or via on a layer with a DC limit")
summary = (f"{checked} segments and vias in {len(files)} files, worst {100 * worst[0]:.1f}% of the DC limit "
           f"at {worst[1]}, against {100 * args.share:.0f}%")
if over:
    verdict(False, f"{len(over)} over: {summary}")
verdict(True, summary)
