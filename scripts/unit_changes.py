#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LABEL = "CHECK unit_changes"
UNCHANGED = "unchanged"
INVENTORY_COLUMNS = ["Unit", "Change", "Class", "Step", "Result"]

MODULE = re.compile(r"^[ \t]*module\s+([A-Za-z_]\w*)\b.*?^[ \t]*endmodule\b", re.M | re.S)


class CannotRun(Exception):
    pass


# MODULE TEXT
def read_modules(folder):
    folder = Path(folder)
    files = sorted(folder.glob("*.sv"))
    if not files:
        raise CannotRun(f"no .sv file in {folder}")
    modules = {}
    for path in files:
        found = False
        for match in MODULE.finditer(path.read_text()):
            name = match.group(1)
            if name in modules:
                raise CannotRun(f"module {name} is defined twice in {folder}")
            modules[name] = (path, match.group(0))
            found = True
        if not found:
            raise CannotRun(f"{path} holds no module")
    return modules


# RESTRUCTUREDTEXT TABLES
def simple_tables(text, source):
    """Every simple table of the text, as a list of rows of cells."""
    lines = text.splitlines()
    border = re.compile(r"^ *=+( +=+)+ *$")
    tables = []
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [(m.start(), m.end()) for m in re.finditer(r"=+", lines[index])]
        rows = []
        borders = 1
        index += 1
        while index < len(lines) and borders < 3:
            line = lines[index]
            if border.match(line):
                borders += 1
            elif line.strip():
                if line[:spans[0][0]].strip():
                    raise CannotRun(f"{source}:{index + 1}: a table line starts left of its first column")
                cells = []
                for number, (start, end) in enumerate(spans):
                    stop = spans[number + 1][0] if number + 1 < len(spans) else len(line)
                    cells.append(line[start:stop].strip())
                for number in range(1, len(spans)):
                    edge = spans[number][0] - 1
                    if edge < len(line) and line[edge] != " ":
                        raise CannotRun(f"{source}:{index + 1}: a cell runs over its column")
                if not cells[0]:
                    raise CannotRun(f"{source}:{index + 1}: a row continues on a second line, which is not read")
                rows.append(cells)
            else:
                raise CannotRun(f"{source}:{index + 1}: a blank line inside a table")
            index += 1
        if borders < 3:
            raise CannotRun(f"{source}: a table is not closed")
        tables.append(rows)
    return tables


def find_table(path, columns):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"{path} is missing")
    for rows in simple_tables(path.read_text(), path):
        if rows and rows[0] == columns:
            return rows[1:]
    raise CannotRun(f"{path} has no table with the columns {', '.join(columns)}")


def inventory(path):
    rows = find_table(path, INVENTORY_COLUMNS)
    units = {}
    for unit, change, kind, step, result in rows:
        name = unit.strip("`")
        if name in units:
            raise CannotRun(f"{path}: {name} is listed twice")
        if not change or not kind or not step:
            raise CannotRun(f"{path}: the row of {name} has an empty cell")
        units[name] = {"change": change, "class": kind, "step": step, "result": result}
    if not units:
        raise CannotRun(f"{path}: the inventory table has no row")
    return units


# CHECK
def check(old, new, units, steps):
    failures = []
    names = sorted(set(old) | set(new))
    changed = 0
    for name in names:
        row = units.get(name)
        if name not in old or name not in new:
            where = "3.0 only" if name not in old else "2.0 only"
            failures.append(f"{name} is in {where}, which the chain does not cover")
            continue
        differs = old[name][1] != new[name][1]
        changed += differs
        if row is None:
            state = "changed" if differs else "unchanged"
            failures.append(f"{name} is {state} and has no row in the inventory")
        elif differs and row["class"] == UNCHANGED:
            failures.append(f"{name} is listed as unchanged, but its text differs from 2.0's")
        elif not differs and row["class"] != UNCHANGED:
            failures.append(f"{name} is listed as {row['class']} (step {row['step']}), but its text equals 2.0's")
        elif differs and steps and row["step"] not in steps:
            failures.append(f"{name} is changed and its step {row['step']} is none of the chain's steps")
    for name in sorted(set(units) - set(names)):
        failures.append(f"{name} has a row in the inventory and is no module of either release")
    return names, changed, failures


def main():
    parser = argparse.ArgumentParser(description="Hold the unit inventory of the proof chain to the two RTL trees.")
    parser.add_argument("--old", required=True, help="the RTL folder of release 2.0")
    parser.add_argument("--new", required=True, help="the RTL folder under proof")
    parser.add_argument("--inventory", required=True, help="the document that holds the inventory table")
    parser.add_argument("--steps", nargs="*", default=[], help="the steps of the chain, which a changed unit must name")
    args = parser.parse_args()

    old = read_modules(args.old)
    new = read_modules(args.new)
    units = inventory(args.inventory)
    names, changed, failures = check(old, new, units, args.steps)

    for name in names:
        row = units.get(name)
        if row and name in old and name in new:
            print(f"{LABEL} {name}: {row['class']}, step {row['step']}")
    for text in failures:
        print(f"{LABEL} FAIL: {text}")
    if failures:
        print(f"{LABEL} FAIL: {len(failures)} of {len(names)} modules disagree with {args.inventory}")
        return 1
    print(f"{LABEL} PASS: {len(names)} modules, {changed} changed and listed with a step, "
          f"{len(names) - changed} unchanged")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as problem:
        print(f"{LABEL} FAIL: cannot run: {problem}")
        sys.exit(1)
    # A fault of the script itself must read as a check that could not run,
    # never as a failure that a bad case expects.
    except Exception as problem:
        print(f"{LABEL} FAIL: cannot run: {type(problem).__name__}: {problem}")
        sys.exit(1)
