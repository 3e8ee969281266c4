#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--mux", default=r"u_out_rst_mux\.u_cell$", help="pattern of the reset-pin muxes")
args = parser.parse_args()

# In test mode each output clear mux passes the datapath reset (A1), so the
# branch from the retiming flop to A0 is never observed. Its pins' stuck-at
# faults are untestable by scan, and so is S stuck at 1, since test_mode is
# held at 1 there. The flop itself, its D logic and its Q stem stay testable
# through the chain and its own hold path.
cells = {}
drivers = {}
loads = {}
text = Path(args.netlist).read_text()
for cell, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.S | re.M):
    pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        if pin in ("X", "Y", "Q"):
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

muxes = [name for name in cells if re.search(args.mux, name)]
if not muxes:
    print("RESET_MUX_FAULTS FAIL: no mux matches", args.mux)
    sys.exit(1)

total = 0
for mux in sorted(muxes):
    cell, pins = cells[mux]
    faults = [f"{mux}/A0 stuck-at-0", f"{mux}/A0 stuck-at-1", f"{mux}/S stuck-at-1"]
    net = pins["A0"]
    while net in drivers:
        name, pin = drivers[net]
        kind = cells[name][0]
        if not kind.startswith(("sg13g2_buf", "sg13g2_dlygate")) or len(loads.get(net, [])) != 1:
            break
        faults += [f"{name}/X stuck-at-0", f"{name}/X stuck-at-1", f"{name}/A stuck-at-0", f"{name}/A stuck-at-1"]
        net = cells[name][1]["A"]
    source = drivers.get(net, ("an input", ""))[0]
    branch = len(loads.get(net, []))
    print(f"RESET_MUX_FAULTS {mux}: A0 from {source} (stem with {branch} loads), {len(faults)} untestable faults")
    for fault in faults:
        print(f"  {fault}")
    total += len(faults)
print(f"RESET_MUX_FAULTS total {total} untestable faults at {len(muxes)} muxes")
