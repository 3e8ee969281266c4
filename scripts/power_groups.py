#!/usr/bin/env python3

import argparse
import collections
import csv
import re
import sys

PAD = re.compile(r"sg13g2_IOPad|sg13g2_Corner|bondpad_")
SRAM = re.compile(r"RM_IHPSG13_")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_")
REPAIR = re.compile(r"^(hold|rebuffer|fanout|load|max_length|max_cap|remap|split|wire)")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}
COMPONENTS = ("internal", "switching", "leakage")


def read_table(path):
    with open(path) as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def unit_of_name(name):
    if name.startswith("u_core."):
        parts = name.split(".")
        if len(parts) > 2 and re.match(r"(u|g)_", parts[2]):
            return parts[1], parts[1] + "." + parts[2].split("[")[0]
        return parts[1], parts[1]
    if name.startswith("u_pad_") or ".u_pad" in name:
        return "pads", "pads"
    if name.startswith("spare_"):
        return "spares", "spares"
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="folder with instances.tsv, pins.tsv and clock_pins.tsv")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--reference-mw", type=float)
    parser.add_argument("--tolerance-pct", type=float, default=0.1)
    parser.add_argument("--slow-pct", type=float, default=1.0,
                        help="a register whose output toggles below this share of its clock counts as rarely changing")
    args = parser.parse_args()

    instances = {row["instance"]: row for row in read_table(f"{args.run}/instances.tsv")}
    for row in instances.values():
        for part in COMPONENTS:
            row[part] = float(row[f"{part}_w"]) * 1e3
    clock_pin_mw = {row["instance"]: float(row["clock_pin_internal_w"]) * 1e3
                    for row in read_table(f"{args.run}/clock_pins.tsv")}

    # CONNECTIVITY
    drivers = {}
    sinks = collections.defaultdict(list)
    pins = collections.defaultdict(dict)
    for row in read_table(f"{args.run}/pins.tsv"):
        pins[row["instance"]][row["pin"]] = row
        if row["direction"] == "output":
            drivers[row["net"]] = row["instance"]
        else:
            sinks[row["net"]].append((row["instance"], row["pin"]))

    def density(inst, pin):
        return float(pins[inst][pin]["density"]) if pin in pins[inst] else 0.0

    def duty(inst, pin):
        return float(pins[inst][pin]["duty"])

    cell = {name: row["cell"] for name, row in instances.items()}
    registers = set(clock_pin_mw)

    # CLOCK NETWORK
    # Traced back from every register, clock gate and SRAM clock pin through
    # buffers, inverters and gates up to a pad or a register (a divider).
    level = {}
    clock_cells = set()
    frontier = [(inst, pin) for inst in pins for pin in pins[inst]
                if pin in CLOCK_PINS and (inst in registers or SRAM.search(cell[inst]) or CLOCK_GATE.search(cell[inst]))]
    paths = collections.defaultdict(set)
    while frontier:
        inst, pin = frontier.pop()
        source = drivers.get(pins[inst][pin]["net"])
        if source is None or source in registers or PAD.search(cell[source]) or SRAM.search(cell[source]):
            continue
        paths[inst].add(source)
        if source in clock_cells:
            continue
        clock_cells.add(source)
        if CLOCK_GATE.search(cell[source]):
            inputs = ["CLK"]
        elif "mux" in cell[source]:
            inputs = [p for p in pins[source] if p in ("A0", "A1")]
        else:
            inputs = [p for p, row in pins[source].items() if row["direction"] == "input"]
        frontier.extend((source, p) for p in inputs)

    def depth(inst, seen=()):
        if inst in level:
            return level[inst]
        up = [depth(parent, seen + (inst,)) for parent in paths.get(inst, ()) if parent not in seen]
        level[inst] = 1 + max(up, default=0)
        return level[inst]

    for inst in clock_cells:
        depth(inst)
    gated = set()
    for inst in registers:
        stack, seen = [inst], set()
        while stack:
            here = stack.pop()
            for parent in paths.get(here, ()):
                if parent in seen:
                    continue
                seen.add(parent)
                if CLOCK_GATE.search(cell[parent]):
                    gated.add(inst)
                    stack = []
                    break
                stack.append(parent)

    # UNITS
    # Unnamed cells take the most common unit among the cells they drive,
    # repeated until nothing changes; what is left takes its drivers' unit.
    unit, block = {}, {}
    for name in instances:
        unit[name], block[name] = unit_of_name(name)
    fanout = collections.defaultdict(list)
    fanin = collections.defaultdict(list)
    for net, source in drivers.items():
        for inst, _ in sinks.get(net, ()):
            fanout[source].append(inst)
            fanin[inst].append(source)
    for links in (fanout, fanin):
        changed = True
        while changed:
            changed = False
            for name in instances:
                if unit[name] is not None:
                    continue
                votes = collections.Counter(block[other] for other in links.get(name, ()) if block[other])
                if votes:
                    block[name] = votes.most_common(1)[0][0]
                    unit[name] = block[name].split(".")[0]
                    changed = True
    for name in instances:
        if unit[name] is None:
            unit[name] = block[name] = "top"

    # GROUPS
    rows = collections.defaultdict(lambda: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})

    def add(group, where, internal, switching, leakage, count=1):
        row = rows[(group, where)]
        row["cells"] += count
        row["internal"] += internal
        row["switching"] += switching
        row["leakage"] += leakage

    for name, row in instances.items():
        kind = cell[name]
        figures = (row["internal"], row["switching"], row["leakage"])
        if PAD.search(kind):
            add("pads", "pads", *figures)
        elif SRAM.search(kind):
            add("sram " + name, unit[name], *figures)
        elif name in registers:
            add("register clock pins", unit[name], clock_pin_mw[name], 0.0, 0.0)
            add("registers", unit[name], row["internal"] - clock_pin_mw[name], row["switching"], row["leakage"])
        elif CLOCK_GATE.search(kind):
            add("clock gates", unit[name], *figures)
        elif name in clock_cells:
            add("clock tree", unit[name], *figures)
        elif sum(figures) != 0.0 or not kind.startswith("sg13g2_fill"):
            add("logic", unit[name], *figures)

    total = {part: sum(row[part] for row in rows.values()) for part in COMPONENTS}
    total_mw = sum(total.values())

    with open(args.csv, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["group", "unit", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw"])
        for (group, where), row in sorted(rows.items()):
            writer.writerow([group, where, row["cells"]] + [f"{row[part]:.4f}" for part in COMPONENTS]
                            + [f"{sum(row[part] for part in COMPONENTS):.4f}"])

    lines = []

    def table(title, keyed):
        lines.append("")
        lines.append(title)
        lines.append(f"{'':34s} {'cells':>7s} {'internal':>9s} {'switching':>9s} {'leakage':>8s} {'total':>8s} {'share':>6s}")
        for key, row in sorted(keyed.items(), key=lambda item: -sum(item[1][p] for p in COMPONENTS)):
            value = sum(row[part] for part in COMPONENTS)
            lines.append(f"{key:34s} {row['cells']:7d} {row['internal']:9.4f} {row['switching']:9.4f} "
                         f"{row['leakage']:8.4f} {value:8.4f} {100 * value / total_mw:5.1f}%")

    def merged(key_of):
        result = collections.defaultdict(lambda: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0})
        for key, row in rows.items():
            target = result[key_of(key)]
            for part in ("cells",) + COMPONENTS:
                target[part] += row[part]
        return result

    lines.append(f"POWER total {total_mw:.4f} mW internal {total['internal']:.4f} switching {total['switching']:.4f} "
                 f"leakage {total['leakage']:.4f}")
    failed = False
    if args.reference_mw is not None:
        error = 100 * (total_mw - args.reference_mw) / args.reference_mw
        failed = abs(error) > args.tolerance_pct
        lines.append(f"POWER reference {args.reference_mw:.4f} mW difference {error:+.3f}% "
                     f"tolerance {args.tolerance_pct}% {'FAIL' if failed else 'PASS'}")
    table("BY GROUP (mW)", merged(lambda key: "sram" if key[0].startswith("sram ") else key[0]))
    table("SRAMS (mW)", {key[0][5:]: row for key, row in rows.items() if key[0].startswith("sram ")})
    table("BY UNIT (mW)", merged(lambda key: key[1]))
    for group in ("clock tree", "clock gates", "register clock pins", "registers", "logic"):
        table(f"{group.upper()} BY UNIT (mW)", {key[1]: row for key, row in rows.items() if key[0] == group})

    lines.append("")
    lines.append("HIGHEST INSTANCES (mW)")
    ranked = sorted(instances.items(), key=lambda item: -sum(item[1][p] for p in COMPONENTS))[:10]
    for name, row in ranked:
        lines.append(f"{name:44s} {cell[name]:34s} {sum(row[p] for p in COMPONENTS):8.4f}")

    # REGISTERS THAT RARELY CHANGE
    lines.append("")
    lines.append(f"REGISTERS BY BLOCK (output below {args.slow_pct}% of clock toggles counts as rare; mW)")
    lines.append(f"{'':40s} {'flops':>6s} {'gated':>6s} {'rare':>6s} {'rare clk pin':>12s} {'all clk pin':>11s}")
    blocks = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0])
    for name in registers:
        entry = blocks[block[name]]
        clock = density(name, "CLK")
        output = density(name, "Q")
        entry[0] += 1
        entry[1] += name in gated
        entry[4] += clock_pin_mw[name]
        if clock > 0 and output < clock * args.slow_pct / 100:
            entry[2] += 1
            entry[3] += clock_pin_mw[name]
    for key, entry in sorted(blocks.items(), key=lambda item: -item[1][4]):
        lines.append(f"{key:40s} {entry[0]:6d} {entry[1]:6d} {entry[2]:6d} {entry[3]:12.4f} {entry[4]:11.4f}")
    everything = [sum(entry[i] for entry in blocks.values()) for i in range(5)]
    lines.append(f"{'all':40s} {everything[0]:6d} {everything[1]:6d} {everything[2]:6d} {everything[3]:12.4f} {everything[4]:11.4f}")

    # SRAM PORTS
    lines.append("")
    lines.append("SRAM PORTS (duty of enables, clock toggles per second, internal mW)")
    for name in sorted(n for n in instances if SRAM.search(cell[n])):
        for port in ("A", "B"):
            if f"{port}_CLK" not in pins[name]:
                continue
            figures = " ".join(f"{pin[2:]}={duty(name, pin):.3f}" for pin in (f"{port}_MEN", f"{port}_REN", f"{port}_WEN")
                               if pin in pins[name])
            lines.append(f"{name:32s} {port} clk={density(name, port + '_CLK'):.3g} {figures}")
        lines.append(f"{name:32s} internal {instances[name]['internal']:.4f}")

    # REPAIR CELLS
    lines.append("")
    lines.append("REPAIR CELLS BY NAME (mW)")
    repair = collections.defaultdict(lambda: [0, 0.0])
    for name, row in instances.items():
        match = REPAIR.match(name)
        if match and name not in clock_cells:
            repair[match.group(1)][0] += 1
            repair[match.group(1)][1] += sum(row[p] for p in COMPONENTS)
    for key, (count, value) in sorted(repair.items()):
        lines.append(f"{key:16s} {count:6d} {value:8.4f}")

    # CLOCK TREE LEVELS
    lines.append("")
    lines.append("CLOCK NETWORK BY LEVEL (buffers, inverters and gates from the root; mW)")
    levels = collections.defaultdict(lambda: [0, 0, 0.0])
    for name in clock_cells:
        entry = levels[level[name]]
        entry[0] += 1
        entry[1] += bool(CLOCK_GATE.search(cell[name]))
        entry[2] += sum(instances[name][p] for p in COMPONENTS)
    for key, (count, gates, value) in sorted(levels.items()):
        lines.append(f"level {key:2d} {count:6d} cells {gates:4d} gates {value:8.4f}")

    with open(args.report, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
