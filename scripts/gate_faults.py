#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--free", nargs="*", default=[], help="patterns of gates whose flops load on the gated clock alone")
args = parser.parse_args()

# A register behind one of the power plan's gates keeps its own load
# condition, so a gate stuck open changes nothing that scan can capture:
# stuck-at-1 on the gate's enable (GATE) and test enable (SCE) is redundant.
gates = re.findall(r"^\s*sg13g2_slgcp_\w+\s+\\?(\S+)\.u_cell\s", Path(args.netlist).read_text(), re.M)
if not gates:
    print("GATE_FAULTS FAIL: no clock gate in", args.netlist)
    sys.exit(1)
unused = [pattern for pattern in args.free if not any(fnmatch.fnmatchcase(gate, pattern) for gate in gates)]
if unused:
    print("GATE_FAULTS FAIL: no gate matches", " ".join(unused))
    sys.exit(1)
counted = sorted(gate for gate in gates if not any(fnmatch.fnmatchcase(gate, pattern) for pattern in args.free))
for gate in counted:
    print(f"  {gate}.u_cell/GATE stuck-at-1, {gate}.u_cell/SCE stuck-at-1")
print(f"GATE_FAULTS {2 * len(counted)} redundant faults at {len(counted)} of {len(gates)} clock gates")
