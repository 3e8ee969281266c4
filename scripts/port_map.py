#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from unit_changes import CannotRun, find_table, read_modules

LABEL = "port_map"
MAP_COLUMNS = ["Unit", "2.0 pin", "3.0 drives it with", "Reason"]


# MODULE HEADER
def balanced(text, start):
    """The text inside the parentheses that open at start, and the index after them."""
    if text[start] != "(":
        raise CannotRun(f"expected '(' at '{text[start:start + 20]}'")
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return text[start + 1:index], index + 1
    raise CannotRun("unbalanced parentheses in a module header")


def header(name, text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.match(r"\s*module\s+" + name + r"\s*", text)
    if not match:
        raise CannotRun(f"cannot read the header of {name}")
    index = match.end()
    parameters = ""
    if text[index] == "#":
        index = text.index("(", index)
        parameters, index = balanced(text, index)
        index = len(text) - len(text[index:].lstrip())
    ports, index = balanced(text, index)
    names = []
    for declaration in ports.split(","):
        words = re.findall(r"[A-Za-z_]\w*", re.sub(r"\[[^\]]*\]", " ", declaration))
        if not words:
            raise CannotRun(f"cannot read a port of {name}: '{declaration.strip()}'")
        names.append(words[-1])
    parameter_names = [re.findall(r"[A-Za-z_]\w*", item.split("=")[0])[-1]
                       for item in parameters.split(",") if item.strip()]
    return parameters.strip(), ports.strip(), names, parameter_names


def declaration(name, parameters, ports, body=""):
    head = f"module {name} #(\n  {parameters}\n) (" if parameters else f"module {name} ("
    return f"{head}\n  {ports}\n);\n{body}\nendmodule\n"


def instance(module, name, parameter_names, connections):
    assigned = ", ".join(f".{item}({item})" for item in parameter_names)
    lines = ["    .*"] + [f"    .{pin} ({value})" for pin, value in connections]
    head = f"  {module} #({assigned}) {name} (" if parameter_names else f"  {module} {name} ("
    return head + "\n" + ",\n".join(lines) + "\n  );\n"


# PORT MAP
def port_map(path):
    ties = {}
    for unit, pin, value, reason in find_table(path, MAP_COLUMNS):
        ties.setdefault(unit.strip("`"), []).append((pin.strip("`"), value.strip("`")))
    return ties


def main():
    parser = argparse.ArgumentParser(description="Write the port-map wrappers of the proof chain.")
    parser.add_argument("--old", required=True, help="the RTL folder of release 2.0")
    parser.add_argument("--new", required=True, help="the RTL folder of release 3.0")
    parser.add_argument("--map", required=True, help="the document that holds the port-map table")
    parser.add_argument("--unit", help="write chain_UNIT: 3.0's ports around 2.0's unit, with the map's pins driven")
    parser.add_argument("--boxes", nargs="*", default=[],
                        help="write each of these units for a design that compares it as a block")
    parser.add_argument("--side", choices=["old", "new"], help="the release of --boxes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    old = read_modules(args.old)
    new = read_modules(args.new)
    ties = port_map(args.map)
    for unit in ties:
        if unit not in old or unit not in new:
            raise CannotRun(f"{args.map}: {unit} is not a module of both releases")
    texts = []

    # Unit step: the golden top has 3.0's ports and feeds 2.0's unit.
    if args.unit:
        if args.unit not in ties:
            raise CannotRun(f"{args.unit} has no row in the port map of {args.map}")
        parameters, ports, names, parameter_names = header(args.unit, new[args.unit][1])
        body = instance(args.unit, "u_unit", parameter_names, ties[args.unit])
        texts.append(declaration(f"chain_{args.unit}", parameters, ports, body))

    # Compared blocks: each side keeps its own ports and feeds a block with
    # 2.0's ports, which both designs then hold as the same black box.
    if args.boxes and not args.side:
        raise CannotRun("--boxes needs --side")
    for unit in args.boxes:
        if unit not in ties:
            raise CannotRun(f"{unit} has no row in the port map of {args.map}")
        parameters, ports, names, parameter_names = header(unit, (old if args.side == "old" else new)[unit][1])
        box_parameters, box_ports, box_names, _ = header(unit, old[unit][1])
        connections = ties[unit] if args.side == "new" else []
        for pin, value in connections:
            if pin not in box_names:
                raise CannotRun(f"{args.map}: {pin} is no port of 2.0's {unit}")
        missing = [pin for pin in box_names if pin not in names and pin not in dict(connections)]
        if missing:
            raise CannotRun(f"2.0's {unit} has pins that {args.side}'s lacks and the map leaves open: {', '.join(missing)}")
        body = instance(f"box_{unit}", "u_unit", parameter_names, connections)
        texts.append(declaration(unit, parameters, ports, body))
        texts.append(declaration(f"box_{unit}", box_parameters, box_ports))

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("// Written by scripts/port_map.py from the port map of the proof chain.\n\n"
                              + "\n".join(texts))
    print(f"{LABEL}: {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"{LABEL}: cannot run: {problem}")
        sys.exit(1)
