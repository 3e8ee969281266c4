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
flops = [cell for cell in netlist.cells.values() if cell.kind == "state"]
if not flops:
    fail(f"cannot run: no flop in {args.netlist}")


def driver_cell(net):
    name = netlist.drivers.get(net, (None, None))[0]
    return netlist.cells[name] if name is not None else None


# RESET PINS BEHIND A TEST-MODE MUX
# Each reset or set pin is followed back through the layout's buffers and
# inverters. A mux whose select follows the test-mode port passes A1
# through shift and capture (A0 if the select is inverted), and its other
# input counts when a flop drives it.
muxes = {}
pins = 0
for flop in flops:
    for pin in ("RESET_B", "SET_B"):
        if pin not in flop.pins:
            continue
        pins += 1
        mux = driver_cell(netlist.source(flop.pins[pin], invert=True)[0])
        if mux is None or mux.kind != "logic" or mux.base != "mux2":
            continue
        select, inverted = netlist.source(mux.pins["S"], invert=True)
        if select != args.select:
            continue
        branch = "A1" if inverted else "A0"
        source = driver_cell(netlist.source(mux.pins[branch], invert=True)[0])
        if source is None or source.kind != "state":
            continue
        entry = muxes.setdefault(mux.name, {"branch": branch, "stuck": 0 if inverted else 1, "pins": 0})
        entry["pins"] += 1

# UNTESTABLE FAULTS
# Both faults at the unselected input and the select stuck at its test-mode
# value, then both faults at each pin of a buffer or inverter that feeds
# only this branch. The flop, its D logic and its Q stem stay testable
# through the chain.
print(f"RESET_MUX_FAULTS {pins} reset and set pins of {len(flops)} flops traced in {args.netlist}")
total = 0
for name in sorted(muxes):
    entry = muxes[name]
    mux = netlist.cells[name]
    branch = entry["branch"]
    faults = [f"{name}/{branch} stuck-at-0", f"{name}/{branch} stuck-at-1", f"{name}/S stuck-at-{entry['stuck']}"]
    net = mux.pins[branch]
    while True:
        cell = driver_cell(net)
        if cell is None or cell.kind != "logic" or cell.base not in BUFFERS + ("inv",):
            break
        if len(netlist.loads.get(net, [])) != 1:
            break
        output = netlist.drivers[net][1]
        faults += [f"{cell.name}/{output} stuck-at-0", f"{cell.name}/{output} stuck-at-1",
                   f"{cell.name}/A stuck-at-0", f"{cell.name}/A stuck-at-1"]
        net = cell.pins["A"]
    source = driver_cell(net)
    print(f"RESET_MUX_FAULTS {name}: {branch} from {source.name} (stem with {len(netlist.loads.get(net, []))} loads), "
          f"{entry['pins']} reset pin{'s' if entry['pins'] != 1 else ''}, {len(faults)} untestable faults")
    for fault in faults:
        print(f"  {fault}")
    total += len(faults)
if not muxes:
    print(f"RESET_MUX_FAULTS no reset or set pin comes through a mux on {args.select} fed by a flop")
print(f"RESET_MUX_FAULTS total {total} untestable faults at {len(muxes)} muxes")
