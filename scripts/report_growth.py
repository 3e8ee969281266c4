#!/usr/bin/env python3
"""Area that the clock tree, repair and hold fixing add between placement and the routed layout."""
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

from layout_files import Design, read_lef

parser = argparse.ArgumentParser()
parser.add_argument("--placed", required=True, help="DEF of the detailed placement")
parser.add_argument("--routed", required=True, help="DEF of the final layout")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--holds", help="file for one line per hold cell: name, master, area, source, sinks")
args = parser.parse_args()

for name in [args.placed, args.routed] + args.lef:
    if not Path(name).is_file():
        sys.exit(f"GROWTH cannot run: missing {name}")
macros, sites = read_lef(args.lef)
placed = Design(args.placed)
routed = Design(args.routed, nets=True)


def cell_area(master):
    macro = macros.get(master)
    if macro is None or not macro.kind.startswith("CORE") or macro.kind.startswith("CORE SPACER"):
        return 0.0
    return macro.width * macro.height


def added_class(name):
    if name.startswith("hold"):
        return "hold buffers"
    if name.startswith(("clkbuf", "clkload", "clock_trunk", "forward_")):
        return "clock tree and forwarded clocks"
    if name.startswith("ANTENNA"):
        return "antenna diodes"
    return "repair buffers"


# AREA BY KIND
growth = defaultdict(lambda: [0, 0.0])
for name, (master, location) in routed.components.items():
    if name not in placed.components and cell_area(master):
        entry = growth[added_class(name)]
        entry[0] += 1
        entry[1] += cell_area(master)
for name, (master, location) in placed.components.items():
    if not cell_area(master):
        continue
    if name not in routed.components:
        growth["removed by repair"][0] += 1
        growth["removed by repair"][1] -= cell_area(master)
    elif routed.components[name][0] != master:
        growth["resized"][0] += 1
        growth["resized"][1] += cell_area(routed.components[name][0]) - cell_area(master)
placed_area = sum(cell_area(master) for master, location in placed.components.values())
routed_area = sum(cell_area(master) for master, location in routed.components.values())

# HOLD CELLS BY WHAT THEY FEED
# A hold chain is followed forward to the pins it feeds and back to the pin
# or port that starts it.
drivers = {}
loads = defaultdict(list)
for net, connections in routed.nets.items():
    for inst, pin in connections:
        if inst == "PIN":
            continue
        master = routed.components.get(inst, ("",))[0]
        direction = macros[master].pins.get(pin, ("",))[0] if master in macros else ""
        if direction == "OUTPUT":
            drivers[net] = (inst, pin)
        elif direction == "INPUT":
            loads[net].append((inst, pin))
net_of = {}
for net, connections in routed.nets.items():
    for inst, pin in connections:
        net_of[(inst, pin)] = net
port_of_net = {net: port for port, (net, direction) in routed.pins.items()}


def is_hold(inst):
    return inst.startswith("hold")


def pins_of(inst, wanted):
    master = routed.components[inst][0]
    return [pin for pin, (direction, use) in macros[master].pins.items() if direction == wanted and use == "SIGNAL"]


def sinks(inst):
    found = []
    for pin in pins_of(inst, "OUTPUT"):
        net = net_of.get((inst, pin))
        for load, load_pin in loads.get(net, []):
            found.extend(sinks(load) if is_hold(load) else [(load, load_pin)])
    return found


def source(inst):
    for pin in pins_of(inst, "INPUT"):
        net = net_of.get((inst, pin))
        if net in drivers:
            driver = drivers[net][0]
            return source(driver) if is_hold(driver) else drivers[net]
        if net in port_of_net:
            return ("PORT", port_of_net[net])
    return ("", "")


def pad_port(pad):
    """The port whose net reaches a pad."""
    for pin in ("pad",):
        net = net_of.get((pad, pin))
        if net in port_of_net:
            return port_of_net[net]
    return pad


def hold_group(inst):
    start, start_pin = source(inst)
    ends = sinks(inst)
    start_master = routed.components.get(start, ("",))[0]
    if start_master.startswith("sg13g2_IOPad"):
        port = re.sub(r"\[\d+\]", "", pad_port(start))
        if port in ("us_rxd", "ds_rxd"):
            return "ring receive inputs, func"
        return f"inputs ({port}), func and capture"
    if any(re.match(r"u_core\.u_rx_(fwd|ret)\.rxd_q", end) for end, pin in ends):
        return "ring receive inputs, func"
    end_masters = [routed.components[end][0] for end, pin in ends]
    if any(macros[master].kind.startswith("BLOCK") for master in end_masters):
        return "SRAM pins, func"
    if any(pin == "SCD" for end, pin in ends):
        return "scan shift across the tree, shift"
    if any(master.startswith("sg13g2_IOPadOut") for master in end_masters):
        port = re.sub(r"\[\d+\]", "", pad_port(next(end for end, pin in ends if
                                                     routed.components[end][0].startswith("sg13g2_IOPadOut"))))
        return f"outputs ({port}), func"
    if any(end.startswith(("u_core.u_host.u_bridge.op_", "u_core.u_host.u_spi.")) for end, pin in ends):
        return "SPI to ring clock crossing, func"
    return "other registers, func"


holds = defaultdict(lambda: [0, 0.0])
hold_lines = []
for name, (master, location) in sorted(routed.components.items()):
    if is_hold(name) and name not in placed.components:
        group = hold_group(name)
        holds[group][0] += 1
        holds[group][1] += cell_area(master)
        hold_lines.append(f"{name} {master} {cell_area(master):.2f} {'/'.join(source(name))} "
                          f"{','.join(end + '/' + pin for end, pin in sinks(name))}")
if args.holds:
    Path(args.holds).write_text("\n".join(hold_lines) + "\n")

# REPORT
print(f"GROWTH placed {placed_area:.0f} um2, routed {routed_area:.0f} um2, added {routed_area - placed_area:.0f} um2")
for label, (count, area) in sorted(growth.items(), key=lambda item: -abs(item[1][1])):
    print(f"GROWTH {label:40s} {count:6d} cells {area:9.0f} um2")
for label, (count, area) in sorted(holds.items(), key=lambda item: -item[1][1]):
    print(f"HOLD   {label:40s} {count:6d} cells {area:9.0f} um2")
