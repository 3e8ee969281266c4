#!/usr/bin/env python3
import argparse
import random
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--log", required=True, help="synthesis log with the cell usage table")
parser.add_argument("--lib", required=True, help="standard-cell Liberty file")
parser.add_argument("--label", default="")
parser.add_argument("--reference", help="netlist whose gated flops are looked up here")
parser.add_argument("--samples", type=int, default=8192)
parser.add_argument("--least-low", type=int, default=64, help="draws with the enable low needed for a verdict")
args = parser.parse_args()


def fail(message):
    print(f"GATE_FIGURES FAIL: {message}")
    sys.exit(1)


# LIBERTY
# Combinational cells with their output functions; every other cell is a
# boundary whose outputs are drawn at random.
functions = {}
sequential = set()
text = Path(args.lib).read_text()
for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M):
    name = match.group(1)
    end = text.find("\n  cell (", match.end())
    body = text[match.end():end if end > 0 else len(text)]
    if re.search(r"\b(ff|latch|statetable)\s*\(|clock_gating_integrated_cell", body):
        sequential.add(name)
        continue
    outputs = {}
    for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S):
        if re.search(r"direction\s*:\s*\"?output", pin.group(2)):
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
            if function:
                outputs[pin.group(1)] = function.group(1)
    if outputs:
        functions[name] = outputs


def compile_function(expression):
    expression = expression.strip()
    if expression in ("0", "1"):
        return compile("0" if expression == "0" else "-1", "<lib>", "eval")
    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    return compile(expression, "<lib>", "eval")


compiled = {cell: {pin: compile_function(f) for pin, f in pins.items()} for cell, pins in functions.items()}

# NETLIST
def read_instances(path):
    netlist = Path(path).read_text()
    body = netlist[netlist.find(");", netlist.find("module")) + 2:]
    found = []
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);\s*$", body, re.M | re.S):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*([^(){}]*?)\s*\)", connections):
            pins[pin.group(1)] = pin.group(2).lstrip("\\").strip()
        found.append((cell, name.lstrip("\\"), pins))
    if not found:
        fail(f"no cell in {path}")
    return found


def gated_flops(found):
    clocks = {pins["GCLK"] for cell, name, pins in found if re.fullmatch(r"sg13g2_s?lgcp_\d+", cell)}
    return {name for cell, name, pins in found if cell in sequential and pins.get("CLK") in clocks}


instances = read_instances(args.netlist)

# GATES
# Gates placed by the RTL sit in a wrapper (u_cell); the forwarded transmit
# clocks drive pads, not flops.
gates = [(name, pins) for cell, name, pins in instances if re.fullmatch(r"sg13g2_s?lgcp_\d+", cell)]
forwarded = [name for name, pins in gates if "_tx_clk_gate" in name]
power_gates = {pins["GCLK"]: (name, pins) for name, pins in gates if "_tx_clk_gate" not in name}
placed = {net for net, (name, pins) in power_gates.items() if name.endswith(".u_cell")}
flops = [(cell, name, pins) for cell, name, pins in instances if cell in sequential and "D" in pins and "CLK" in pins]
gated = [(name, pins) for cell, name, pins in flops if pins["CLK"] in power_gates]
behind_placed = sum(1 for name, pins in gated if pins["CLK"] in placed)

# LOG
# The cell usage table gives every cell type with its count and area.
usage = {}
for match in re.finditer(r"^\s+(\d+)\s+([\d.]+)\s+(\w+)\s*$", Path(args.log).read_text(), re.M):
    if match.group(3) != "cells":
        usage[match.group(3)] = (int(match.group(1)), float(match.group(2)))
if not usage:
    fail(f"no cell usage table in {args.log}")
total_cells = sum(count for count, area in usage.values())
boundary = [cell for cell in usage if cell.startswith(("sg13g2_IOPad", "RM_IHPSG13"))]
logic_cells = total_cells - sum(usage[cell][0] for cell in boundary)
logic_area = sum(area for cell, (count, area) in usage.items() if cell not in boundary)
if total_cells != len(instances):
    fail(f"the log counts {total_cells} cells and the netlist holds {len(instances)}")

# HOLD PATHS
# A gated flop keeps a hold path if its data pin equals its own output in
# every random draw in which its gate's enable is low. Flop outputs, ports
# and macro outputs are drawn independently.
mask = (1 << args.samples) - 1
draw = random.Random(1)
driver = {}
for cell, name, pins in instances:
    for pin in compiled.get(cell, {}):
        if pin in pins:
            driver[pins[pin]] = (cell, pins)
values = {"1'b0": 0, "1'b1": mask}


def value(net):
    stack = [net]
    while stack:
        current = stack[-1]
        if current in values:
            stack.pop()
            continue
        if current not in driver:
            values[current] = draw.getrandbits(args.samples)
            stack.pop()
            continue
        cell, pins = driver[current]
        inputs = [pins[pin] for pin in pins if pin not in compiled[cell]]
        missing = [net for net in inputs if net not in values]
        if missing:
            stack.extend(missing)
            continue
        local = {pin: values[pins[pin]] for pin in pins if pin not in compiled[cell]}
        for pin, code in compiled[cell].items():
            if pin in pins:
                values[pins[pin]] = eval(code, {}, {"v": local}) & mask
        stack.pop()
    return values[net]


hold = 0
undecided = 0
for name, pins in gated:
    low = ~value(power_gates[pins["CLK"]][1]["GATE"]) & mask
    if bin(low).count("1") < args.least_low:
        undecided += 1
        continue
    if "Q" in pins:
        follows = value(pins["D"]) ^ value(pins["Q"])
    else:
        follows = ~(value(pins["D"]) ^ value(pins["Q_N"]))
    if follows & low == 0:
        hold += 1

# FIGURES
print(f"GATE_FIGURES {args.label}")
print(f"  cells                {total_cells} ({logic_cells} without pads and memories)")
print(f"  cell area            {logic_area:.0f} um2 without pads and memories")
print(f"  flops                {len(flops)}")
print(f"  clock gates          {len(power_gates) - len(placed)} inferred, {len(placed)} placed in the RTL, {len(forwarded)} forwarded")
print(f"  flops behind gates   {len(gated) - behind_placed} behind inferred, {behind_placed} behind placed")
if args.reference:
    here = {name for name, pins in gated}
    ungated = len(gated_flops(read_instances(args.reference)) - here)
    print(f"  flops gated in {Path(args.reference).name} with a free clock here  {ungated}")
print(f"  hold paths kept      {hold} of {len(gated)} gated flops (undecided {undecided})")
