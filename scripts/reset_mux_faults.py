#!/usr/bin/env python3
import argparse
import sys

from netlist import BUFFERS, Netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--select", default="test_mode", help="the port held high through shift and capture")
args = parser.parse_args()


def fail(text):
    print(f"RESET_MUX_FAULTS FAIL: {text}")
    sys.exit(1)


try:
    netlist = Netlist(args.netlist)
except (OSError, ValueError) as error:
    fail(f"cannot run: {error}")
if netlist.ports.get(args.select) != "input":
    fail(f"cannot run: no input port {args.select} in {args.netlist}")


def driver_cell(net):
    name = netlist.drivers.get(net, (None, None))[0]
    return netlist.cells[name] if name is not None else None


# MUXES ON THE TEST-MODE PORT
# A mux whose select follows the test-mode port through buffers, inverters
# and its input pad passes A1 through shift and capture (A0 if the select is
# inverted), whatever drives the other input and whatever the output feeds.
muxes = {}
for cell in netlist.cells.values():
    if cell.kind != "logic" or cell.base != "mux2":
        continue
    select, inverted = netlist.source(cell.pins["S"], invert=True)
    if select == args.select:
        muxes[cell.name] = ("A1", 0) if inverted else ("A0", 1)


def cone(mux, branch):
    """The cells and pads whose every path leads to the unselected input."""
    inside = set()
    blind = {(mux.name, branch)}
    stack = [mux.pins[branch]]
    while stack:
        net = stack.pop()
        cell = driver_cell(net)
        if cell is None or cell.name in inside or cell.kind not in ("logic", "pad"):
            continue
        if any(load not in blind for load in netlist.loads.get(net, [])):
            continue
        inside.add(cell.name)
        if cell.kind == "pad":
            continue
        for pin, input_net in cell.pins.items():
            if pin not in cell.outputs:
                blind.add((cell.name, pin))
                stack.append(input_net)
        # Look again at every input net: with reconvergent fanout, a net
        # turned away before this cell joined may now lead only inside.
        stack.extend(netlist.cells[name].pins[pin] for name, pin in blind if name != mux.name)
    return inside


def feeds(net):
    """What the mux output reaches through buffers and inverters."""
    kinds = {}
    for branch in netlist.fanout(net):
        for name, pin in netlist.loads.get(branch, []):
            cell = netlist.cells[name] if name is not None else None
            if cell is not None and cell.kind == "logic" and cell.base in BUFFERS + ("inv",):
                continue
            if cell is None:
                kind = "output ports"
            elif cell.kind == "pad":
                kind = "output pads"
            elif cell.kind == "state" and pin in ("RESET_B", "SET_B"):
                kind = "reset pins"
            elif pin == cell.clock_pin or (cell.kind == "clock_gate" and pin == "CLK"):
                kind = "clock pins"
            else:
                kind = "other pins"
            kinds[kind] = kinds.get(kind, 0) + 1
    return ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "no load"


# UNTESTABLE FAULTS
# Pin faults, uncollapsed: both stuck-at faults at the unselected input and
# the select stuck at its test-mode value, then both stuck-at faults at every
# pin of each cell in the cone that feeds only that input, and at the
# core-side pin of an input pad there. The cone stops at a net with another
# load, which scan or an output observes. Flops, their D logic and their Q
# stems stay testable through the chains.
print(f"RESET_MUX_FAULTS {len(muxes)} muxes with the select on {args.select} in {args.netlist}")
total = 0
for name in sorted(muxes):
    mux = netlist.cells[name]
    branch, stuck = muxes[name]
    faults = [f"{name}/{branch} stuck-at-0", f"{name}/{branch} stuck-at-1", f"{name}/S stuck-at-{stuck}"]
    inside = cone(mux, branch)
    for cell_name in sorted(inside):
        cell = netlist.cells[cell_name]
        pins = sorted(cell.outputs) if cell.kind == "pad" else sorted(cell.pins)
        faults += [f"{cell_name}/{pin} stuck-at-{value}" for pin in pins for value in (0, 1)]
    pads = sum(1 for cell_name in inside if netlist.cells[cell_name].kind == "pad")
    cells = len(inside) - pads
    print(f"RESET_MUX_FAULTS {name}: {branch} SA0, {branch} SA1, S SA{stuck}, plus {len(faults) - 3} faults of "
          f"{cells} cell{'s' if cells != 1 else ''} and {pads} pad{'s' if pads != 1 else ''} that feed only {branch}; "
          f"{len(faults)} untestable faults; output to {feeds(mux.pins['X'])}")
    for fault in faults:
        print(f"  {fault}")
    total += len(faults)
if not muxes:
    print(f"RESET_MUX_FAULTS no mux has its select on {args.select}")
print(f"RESET_MUX_FAULTS total {total} untestable faults at {len(muxes)} muxes")
