#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--current", nargs="*", default=[], help="NET.current.csv files of the IR check")
parser.add_argument("--def", dest="layout", required=True, help="routed DEF with the power grid")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--lef", nargs="*", default=[], help="cell, pad and macro LEFs for the supply pins")
parser.add_argument("--share", type=float, default=0.70, help="of the DC limit")
args = parser.parse_args()

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET = 5.0    # um, side of a spatial index cell
SLACK = 0.0005  # um, half a database unit on the node coordinates


def verdict(ok, text):
    print(f"CURRENT_DENSITY {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


files = [Path(name) for name in args.current]
if not files:
    verdict(False, "cannot run: no current file; a whole sign-off run writes ir/NET.current.csv")
missing = [str(name) for name in files + [Path(args.tech_lef), Path(args.layout)] + [Path(name) for name in args.lef]
           if not name.is_file()]
if missing:
    verdict(False, f"cannot run: missing {' '.join(missing)}")
nets = {path: path.name.split(".")[0] for path in files}

# DC LIMITS AND LAYER ORDER
# DCCURRENTDENSITY AVERAGE is taken as mA per um of width on a routing layer
# and as mA per cut on a cut layer, which is how the kit states its via limits.
limits = {}
kinds = {}
order = []
lef_vias = {}
block = None
for line in Path(args.tech_lef).read_text().splitlines():
    fields = line.split("#", 1)[0].replace(";", " ").split()
    if not fields:
        continue
    fields[0] = fields[0].upper()
    if block is None:
        if fields[0] in ("LAYER", "VIA") and len(fields) >= 2:
            block = (fields[0], fields[1])
            if fields[0] == "VIA":
                lef_vias[fields[1]] = defaultdict(list)
        elif fields[0] in ("PROPERTYDEFINITIONS", "UNITS"):
            block = ("OTHER", fields[0])
        elif fields[0] in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE", "SPACING") and len(fields) >= 2:
            block = ("OTHER", fields[1] if fields[0] != "SPACING" else "SPACING")
    elif fields[0] == "END" and fields[1:2] == [block[1]]:
        block = None
    elif block[0] == "LAYER" and fields[0] == "TYPE":
        kinds[block[1]] = fields[1]
        if fields[1] in ("ROUTING", "CUT"):
            order.append(block[1])
    elif block[0] == "LAYER" and fields[:2] == ["DCCURRENTDENSITY", "AVERAGE"]:
        if len(fields) != 3:
            verdict(False, f"cannot run: {block[1]} has a table of DC limits, which this script does not read")
        limits[block[1]] = float(fields[2])
    elif block[0] == "VIA" and fields[0] == "LAYER":
        via_layer = fields[1]
    elif block[0] == "VIA" and fields[0] == "RECT":
        lef_vias[block[1]][via_layer].append([float(value) for value in fields[1:5]])
if not limits:
    verdict(False, f"cannot run: no DCCURRENTDENSITY in {args.tech_lef}")
level = {name: index for index, name in enumerate(order)}


def cut_between(lower, upper):
    if lower not in level or upper not in level or level[upper] - level[lower] != 2:
        return None
    return order[level[lower] + 1]


# DEF SECTIONS
text = Path(args.layout).read_text()


def section(name):
    match = re.search(rf"^{name}\b.*?^END {name}\b", text, re.M | re.S)
    return match.group(0) if match else ""


units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
if not units:
    verdict(False, f"cannot run: no UNITS DISTANCE in {args.layout}")
scale = 1.0 / int(units.group(1))


# VIA DEFINITIONS
# Each via becomes its cut count and one rectangle on each metal, relative to
# its origin, in um.
def fixed_via(name, rects):
    cuts = [layer for layer in rects if kinds.get(layer) == "CUT"]
    metals = sorted((layer for layer in rects if kinds.get(layer) == "ROUTING"), key=level.get)
    if len(cuts) != 1 or len(metals) != 2:
        verdict(False, f"cannot run: via {name} has no single cut layer between two metals")
    boxes = {}
    for metal in metals:
        edges = list(zip(*rects[metal]))
        boxes[metal] = [min(edges[0]), min(edges[1]), max(edges[2]), max(edges[3])]
    return {"cut": cuts[0], "cuts": len(rects[cuts[0]]), "bottom": metals[0], "top": metals[1], "metals": boxes}


definitions = {}
for name, body in re.findall(r"^\s*-\s+(\S+)(.*?);", section("VIAS"), re.M | re.S):
    tokens = body.replace("(", " ").replace(")", " ").split()
    fields = {}
    rects = defaultdict(list)
    index = 0
    while index < len(tokens):
        if tokens[index] != "+":
            verdict(False, f"cannot run: via {name} has an unparsed field near {tokens[index]}")
        key = tokens[index + 1]
        if key == "VIARULE":
            fields[key] = tokens[index + 2]
            index += 3
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            fields[key] = [int(value) for value in tokens[index + 2:index + 4]]
            index += 4
        elif key in ("ENCLOSURE", "OFFSET"):
            fields[key] = [int(value) for value in tokens[index + 2:index + 6]]
            index += 6
        elif key == "LAYERS":
            fields[key] = tokens[index + 2:index + 5]
            index += 5
        elif key == "RECT":
            rects[tokens[index + 2]].append([int(value) for value in tokens[index + 3:index + 7]])
            index += 7
        else:
            verdict(False, f"cannot run: via {name} has {key}, which this script does not read")
    if "VIARULE" in fields:
        bottom, cut, top = fields["LAYERS"]
        rows, columns = fields.get("ROWCOL", [1, 1])
        cut_x, cut_y = fields["CUTSIZE"]
        space_x, space_y = fields["CUTSPACING"]
        origin_x, origin_y = fields.get("ORIGIN", [0, 0])
        offsets = fields.get("OFFSET", [0, 0, 0, 0])
        half_x = (columns * cut_x + (columns - 1) * space_x) / 2
        half_y = (rows * cut_y + (rows - 1) * space_y) / 2
        enclosure = fields["ENCLOSURE"]
        metals = {}
        for metal, (enclose_x, enclose_y), (shift_x, shift_y) in (
                (bottom, enclosure[0:2], offsets[0:2]), (top, enclosure[2:4], offsets[2:4])):
            x = origin_x + shift_x
            y = origin_y + shift_y
            metals[metal] = [x - half_x - enclose_x, y - half_y - enclose_y,
                             x + half_x + enclose_x, y + half_y + enclose_y]
        definitions[name] = {"cut": cut, "cuts": rows * columns, "bottom": bottom, "top": top,
                             "metals": {metal: [value * scale for value in box] for metal, box in metals.items()}}
    else:
        definitions[name] = fixed_via(name, {layer: [[value * scale for value in box] for box in boxes]
                                             for layer, boxes in rects.items()})
for name, rects in lef_vias.items():
    if name not in definitions and any(kinds.get(layer) == "CUT" for layer in rects):
        definitions[name] = fixed_via(name, rects)

# POWER-GRID SHAPES
# Wires, via metal and pin rectangles per net and layer, as (x0, y0, x1, y1)
# in um; vias as placed arrays with their cut count.
wires = defaultdict(list)
placed = defaultdict(list)
ORIENT = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
          "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}


def turned(box, orient, x, y):
    if orient == "N":
        return (x + box[0], y + box[1], x + box[2], y + box[3])
    a, b, c, d = ORIENT[orient]
    corners = [(a * px + b * py, c * px + d * py) for px in (box[0], box[2]) for py in (box[1], box[3])]
    xs = [corner[0] for corner in corners]
    ys = [corner[1] for corner in corners]
    return (x + min(xs), y + min(ys), x + max(xs), y + max(ys))


def place_via(net, name, x, y, orient, where):
    if name not in definitions:
        verdict(False, f"cannot run: {where} places via {name}, which neither the DEF nor the LEF defines")
    definition = definitions[name]
    boxes = {metal: turned(box, orient, x, y) for metal, box in definition["metals"].items()}
    for metal, box in boxes.items():
        wires[(net, metal)].append(box)
    placed[(net, definition["cut"])].append((boxes[definition["bottom"]], boxes[definition["top"]],
                                             definition["cuts"], f"{name} at ({x:.3f}, {y:.3f})"))


wanted = set(nets.values())
statement = re.compile(r"(?:\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|NEW)\s+(\S+)\s+(\d+)(.*?)"
                       r"(?=\bNEW\b|\+\s*(?:ROUTED|FIXED|COVER|SHIELD|USE|SOURCE|WEIGHT|PROPERTY)\b|;\s*$)", re.S)
point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\d+))?\s*\)")
found = set()
connections = defaultdict(list)
for body in re.findall(r"^\s*-\s+(.*?;)\s*$", section("SPECIALNETS"), re.M | re.S):
    net = body.split(None, 1)[0]
    if net not in wanted:
        continue
    found.add(net)
    connections[net] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+", 1)[0])
    if re.search(r"\+\s*(POLYGON|RECT)\b", body):
        verdict(False, f"cannot run: net {net} has RECT or POLYGON shapes, which this script does not read")
    for layer, width, rest in statement.findall(body):
        # Special wires end flush at their points unless a point gives an
        # extension, which is how the layout database reads them.
        half = int(width) * scale / 2
        rest = re.sub(r"\+\s*(SHAPE|STYLE|MASK)\s+\S+", " ", rest)
        last = None
        position = 0
        while position < len(rest):
            chunk = rest[position:].lstrip()
            if not chunk:
                break
            position = len(rest) - len(chunk)
            match = point.match(chunk)
            if match:
                x = last[0] if match.group(1) == "*" else int(match.group(1)) * scale
                y = last[1] if match.group(2) == "*" else int(match.group(2)) * scale
                extension = int(match.group(3)) * scale if match.group(3) else 0.0
                if last is not None:
                    (x0, y0, start), (x1, y1, end) = sorted([last, (x, y, extension)])
                    if x0 != x1 and y0 != y1:
                        verdict(False, f"cannot run: net {net} has a diagonal wire on {layer}")
                    if y0 == y1:
                        box = (x0 - start, y0 - half, x1 + end, y1 + half)
                    else:
                        box = (x0 - half, y0 - start, x1 + half, y1 + end)
                    wires[(net, layer)].append(box)
                last = (x, y, extension)
                position += match.end()
                continue
            match = re.match(r"(\S+)(?:\s+(N|S|E|W|FN|FS|FE|FW)\b)?"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+))?", chunk)
            if last is None:
                verdict(False, f"cannot run: net {net} has a via with no point on {layer}")
            name, orient = match.group(1), match.group(2) or "N"
            columns, rows = int(match.group(3) or 1), int(match.group(4) or 1)
            step_x, step_y = int(match.group(5) or 0) * scale, int(match.group(6) or 0) * scale
            for column in range(columns):
                for row in range(rows):
                    place_via(net, name, last[0] + column * step_x, last[1] + row * step_y, orient, f"net {net}")
            position += match.end()
missing = sorted(wanted - found)
if missing:
    verdict(False, f"cannot run: no special net {' '.join(missing)} in {args.layout}")

# Pins are part of the grid, since the IR check feeds each net there.
for body in re.findall(r"^\s*-\s+(.*?;)\s*$", section("PINS"), re.M | re.S):
    net = re.search(r"\+\s*NET\s+(\S+)", body)
    if not net or net.group(1) not in wanted:
        continue
    for port in re.split(r"\+\s*PORT\b", body):
        shapes = re.findall(r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+|\s+SPACING\s+\d+|\s+DESIGNRULEWIDTH\s+\d+)?"
                            r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port)
        spot = re.search(r"\+\s*(?:FIXED|PLACED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", port)
        if re.search(r"\+\s*(POLYGON|VIA)\b", port):
            verdict(False, f"cannot run: pin of net {net.group(1)} has a POLYGON or VIA, "
                           "which this script does not read")
        if shapes and not spot:
            verdict(False, f"cannot run: pin of net {net.group(1)} is not placed")
        for layer, *corners in shapes:
            box = [int(value) * scale for value in corners]
            box = [min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3])]
            wires[(net.group(1), layer)].append(
                turned(box, spot.group(3), int(spot.group(1)) * scale, int(spot.group(2)) * scale))

# SUPPLY PINS OF CELLS, PADS AND MACROS
# The IR check also solves over the supply pins of every instance on the net,
# so their shapes count as grid shapes too.
macros = {}
for path in args.lef:
    macro = pin = layer = None
    for line in Path(path).read_text().splitlines():
        fields = line.split("#", 1)[0].replace(";", " ").split()
        if not fields:
            continue
        keyword = fields[0].upper()
        if keyword == "MACRO":
            macro = macros[fields[1]] = {"size": (0.0, 0.0), "origin": (0.0, 0.0), "pins": defaultdict(list)}
        elif macro is None:
            continue
        elif keyword == "SIZE" and pin is None:
            macro["size"] = (float(fields[1]), float(fields[3]))
        elif keyword == "ORIGIN" and pin is None:
            macro["origin"] = (float(fields[1]), float(fields[2]))
        elif keyword == "PIN":
            pin = fields[1]
        elif keyword == "OBS":
            pin = "OBS"
        elif keyword == "LAYER" and pin:
            layer = fields[1]
        elif keyword == "RECT" and pin and pin != "OBS":
            values = [float(value) for value in fields[1:] if value.upper() != "MASK"][-4:]
            macro["pins"][pin].append((layer, values))
        elif keyword in ("POLYGON", "VIA") and pin and pin != "OBS":
            verdict(False, f"cannot run: {path} pin {pin} has a {keyword}, which this script does not read")
        elif keyword == "END" and fields[1:2] == [pin]:
            pin = None
        elif keyword == "END" and pin == "OBS" and len(fields) == 1:
            pin = None

pin_shapes = 0
if any(connections[net] for net in wanted):
    members = defaultdict(list)
    for net in wanted:
        for instance, pin in connections[net]:
            if instance != "PIN":
                members[instance].append((net, pin))
    every = {pin: net for net in wanted for instance, pin in connections[net] if instance == "*"}
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)([^;]*);", re.M)
    spot = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    for instance, master, rest in placement.findall(section("COMPONENTS")):
        tied = [(every[pin], pin) for pin in macros.get(master, {"pins": {}})["pins"] if pin in every]
        tied += members.get(instance.replace("\\", ""), []) + members.get(instance, [])
        if not tied:
            continue
        if master not in macros:
            verdict(False, f"cannot run: {instance} is a {master}, which no --lef file defines")
        location = spot.search(rest)
        if not location:
            continue
        macro = macros[master]
        width, height = macro["size"]
        frame = turned((0.0, 0.0, width, height), location.group(3), 0.0, 0.0)
        x = int(location.group(1)) * scale - frame[0]
        y = int(location.group(2)) * scale - frame[1]
        for net, pin in set(tied):
            for layer, box in macro["pins"].get(pin, []):
                shifted = (box[0] + macro["origin"][0], box[1] + macro["origin"][1],
                           box[2] + macro["origin"][0], box[3] + macro["origin"][1])
                wires[(net, layer)].append(turned(shifted, location.group(3), x, y))
                pin_shapes += 1


# SPATIAL INDEX
def index(boxes):
    grid = defaultdict(list)
    for number, box in enumerate(boxes):
        for i in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for j in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                grid[(i, j)].append(number)
    return grid


def inside(box, x, y):
    return box[0] - SLACK <= x <= box[2] + SLACK and box[1] - SLACK <= y <= box[3] + SLACK


def nearby(grid, x0, y0, x1, y1):
    found = set()
    for i in range(int(min(x0, x1) // BUCKET), int(max(x0, x1) // BUCKET) + 1):
        for j in range(int(min(y0, y1) // BUCKET), int(max(y0, y1) // BUCKET) + 1):
            found.update(grid.get((i, j), ()))
    return found


# Part of the segment from (x0, y0) to (x1, y1) inside a box, as a range of
# the segment parameter from 0 to 1, or None.
def clip(box, x0, y0, x1, y1):
    low, high = 0.0, 1.0
    for start, step, edge_low, edge_high in ((x0, x1 - x0, box[0], box[2]), (y0, y1 - y0, box[1], box[3])):
        edge_low -= SLACK
        edge_high += SLACK
        if step == 0:
            if not edge_low <= start <= edge_high:
                return None
            continue
        enter, leave = sorted(((edge_low - start) / step, (edge_high - start) / step))
        low, high = max(low, enter), min(high, leave)
        if low > high:
            return None
    return low, high


# A segment takes the narrow side of the widest shape that holds it, since
# the metal there is at least that wide, whatever way the solver's resistor
# runs. A segment that runs from one shape into another takes, at each point,
# the widest shape there, and then the narrowest of those along its length.
def segment_width(boxes, grid, x0, y0, x1, y1):
    width = 0.0
    for candidate in grid.get((int((x0 + x1) / 2 // BUCKET), int((y0 + y1) / 2 // BUCKET)), ()):
        box = boxes[candidate]
        if inside(box, x0, y0) and inside(box, x1, y1):
            width = max(width, min(box[2] - box[0], box[3] - box[1]))
    if width > 0:
        return width, False
    pieces = []
    for candidate in nearby(grid, x0, y0, x1, y1):
        box = boxes[candidate]
        part = clip(box, x0, y0, x1, y1)
        if part:
            pieces.append((part[0], part[1], min(box[2] - box[0], box[3] - box[1])))
    marks = sorted({0.0, 1.0} | {value for piece in pieces for value in piece[:2]})
    width = None
    for low, high in zip(marks, marks[1:]):
        here = max((piece[2] for piece in pieces if piece[0] <= low and piece[1] >= high), default=0.0)
        width = here if width is None else min(width, here)
    return width or 0.0, True


# Abutting shapes of the same span, such as the supply bands of the pad ring
# cells, are joined into one, or each cell's band would count as only as wide
# as the cell.
def joined(boxes):
    boxes = set(boxes)
    for along in (0, 1):
        across = 1 - along
        rows = defaultdict(list)
        for box in boxes:
            rows[(box[across], box[across + 2])].append(box)
        for row in rows.values():
            row.sort(key=lambda box: box[along])
            run = list(row[0])
            for box in row[1:]:
                if box[along] <= run[along + 2] + SLACK:
                    run[along + 2] = max(run[along + 2], box[along + 2])
                    continue
                boxes.add(tuple(run))
                run = list(box)
            boxes.add(tuple(run))
    return list(boxes)


wires = {key: joined(boxes) for key, boxes in wires.items()}
wire_index = {key: index(boxes) for key, boxes in wires.items()}
footprints = {key: [(min(bottom[0], top[0]), min(bottom[1], top[1]), max(bottom[2], top[2]), max(bottom[3], top[3]))
                    for bottom, top, cuts, name in arrays] for key, arrays in placed.items()}
via_index = {key: index(boxes) for key, boxes in footprints.items()}

# SEGMENTS AND VIAS
# The solver may join a via to nodes a little outside the array, so a via
# resistor belongs to the array on its cut layer that the line between its two
# nodes crosses, the nearest one if there are several. An array then carries
# the sum of the currents of its resistors.
worst = {}
over = []
unmatched = []
counts = defaultdict(int)
spanning = 0
via_current = defaultdict(float)
for path in files:
    net = nets[path]
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header is None or [name.strip() for name in header] != HEADER:
            verdict(False, f"cannot run: {path} header is not {','.join(HEADER)}")
        rows = 0
        for number, row in enumerate(reader, 2):
            rows += 1
            try:
                first, second = row[0].strip(), row[3].strip()
                x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
                amperes = abs(float(row[6]))
            except (IndexError, ValueError):
                verdict(False, f"cannot run: {path}:{number} unparsed")
            if first == second:
                layer = first
                if layer not in limits:
                    verdict(False, f"cannot run: {path.name}:{number} layer {layer} has no DC limit "
                                   "in the technology LEF")
                width, across = segment_width(wires.get((net, layer), []), wire_index.get((net, layer), {}),
                                              x0, y0, x1, y1)
                if width <= 0:
                    unmatched.append(f"{path.name}:{number} {layer} segment ({x0}, {y0})-({x1}, {y1})")
                    continue
                counts[("segment", layer)] += 1
                spanning += across
                ratio = 1000.0 * amperes / (limits[layer] * width)
                if ratio > args.share or ratio > worst.get(("segment", layer), (-1,))[0]:
                    place = (f"{path.name}:{number} ({x0}, {y0})-({x1}, {y1}) width {width:.2f} um, "
                             f"{1000 * amperes:.3f} mA")
                    if ratio > worst.get(("segment", layer), (-1,))[0]:
                        worst[("segment", layer)] = (ratio, place)
                    if ratio > args.share:
                        over.append(f"{layer} {place}")
            else:
                if level.get(first, -1) > level.get(second, -1):
                    first, second, x0, y0, x1, y1 = second, first, x1, y1, x0, y0
                cut = cut_between(first, second)
                if cut is None:
                    verdict(False, f"cannot run: {path.name}:{number} joins {first} and {second}, "
                                   "which are not adjacent metals")
                if cut not in limits:
                    verdict(False, f"cannot run: {path.name}:{number} cut layer {cut} has no DC limit "
                                   "in the technology LEF")
                boxes = footprints.get((net, cut), [])
                middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                match = None
                distance = None
                for candidate in nearby(via_index.get((net, cut), {}), x0, y0, x1, y1):
                    box = boxes[candidate]
                    if clip(box, x0, y0, x1, y1) is None:
                        continue
                    gap = abs((box[0] + box[2]) / 2 - middle[0]) + abs((box[1] + box[3]) / 2 - middle[1])
                    if distance is None or gap < distance:
                        match, distance = candidate, gap
                if match is None:
                    unmatched.append(f"{path.name}:{number} {cut} via ({x0}, {y0})-({x1}, {y1})")
                    continue
                counts[("via", cut)] += 1
                via_current[(net, cut, match)] += amperes
        if rows == 0:
            verdict(False, f"cannot run: {path} is empty")

arrays = defaultdict(int)
for (net, cut, match), amperes in via_current.items():
    bottom, top, cuts, name = placed[(net, cut)][match]
    arrays[cut] += 1
    ratio = 1000.0 * amperes / (limits[cut] * cuts)
    place = f"{net} {name}, {cuts} cuts, {1000 * amperes:.3f} mA"
    if ratio > worst.get(("via", cut), (-1,))[0]:
        worst[("via", cut)] = (ratio, place)
    if ratio > args.share:
        over.append(f"{cut} {place}")

# REPORT
print(f"{'kind':8} {'layer':10} {'matched':>8} {'arrays':>7} {'worst %':>8}  where")
for kind, layer in sorted(worst, key=lambda key: (key[0], level[key[1]])):
    ratio, place = worst[(kind, layer)]
    print(f"{kind:8} {layer:10} {counts[(kind, layer)]:8} {arrays[layer] if kind == 'via' else '':>7} "
          f"{100 * ratio:8.1f}  {place}")
for line in over[:10]:
    print(f"over: {line}")
for line in unmatched[:10]:
    print(f"unmatched: {line}")
segments = sum(value for (kind, layer), value in counts.items() if kind == "segment")
vias = sum(value for (kind, layer), value in counts.items() if kind == "via")
matched = (f"{segments} segments matched to a shape ({spanning} across two or more), "
           f"{vias} via resistors matched to {len(via_current)} via arrays, {len(unmatched)} unmatched, "
           f"{pin_shapes} supply pin shapes, {len(files)} files")
if unmatched:
    verdict(False, f"cannot run: {matched}")
if not worst:
    verdict(False, "cannot run: no segment or via found")
peak = max(value[0] for value in worst.values())
summary = f"{matched}, worst {100 * peak:.1f}% of the DC limit against {100 * args.share:.0f}%"
if over:
    verdict(False, f"{len(over)} over: {summary}")
verdict(True, summary)
