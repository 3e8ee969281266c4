#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from simulation import simulate, tie_pins

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
parser.add_argument("--label", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the chain list that stitching wrote")
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--bench", default="tb/scan_shift_tb.sv")
parser.add_argument("--cut", help="a file naming the link that the bad case cuts")
parser.add_argument("--out", default="build/checks/scan_shift")
args = parser.parse_args()


def verdict(ok, text):
    print(f"SCAN_SHIFT {args.label} {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


missing = [name for name in [args.netlist, args.chains, args.bench] + args.models if not Path(name).is_file()]
if missing:
    verdict(False, f"cannot run: missing {' '.join(missing)}")

# CHAIN LIST
# A header line per chain (chain N scan-in scan-out length) is followed by
# its flops, from scan-in to scan-out.
chains = {}
members = {}
current = None
for number, line in enumerate(Path(args.chains).read_text().splitlines(), 1):
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "chain":
        if len(fields) != 5 or not fields[1].isdigit() or not fields[4].isdigit():
            verdict(False, f"cannot run: {args.chains}:{number} is no chain header")
        current = int(fields[1])
        chains[current] = int(fields[4])
        members[current] = []
    elif current is None or len(fields) != 1:
        verdict(False, f"cannot run: {args.chains}:{number} unparsed")
    else:
        members[current].append(fields[0].replace("\\", ""))
if sorted(chains) != list(range(8)):
    verdict(False, f"cannot run: {args.chains} lists chains {sorted(chains)}, not 0 to 7")
for chain, length in chains.items():
    if len(members[chain]) != length:
        verdict(False, f"cannot run: chain {chain} lists {len(members[chain])} flops against its length {length}")

# CUT CHAIN
# The bad case ties the scan input of one flop low in a copy of the netlist.
folder = Path(args.out) / args.label
netlist = args.netlist
if args.cut:
    fields = " ".join(line.split("#", 1)[0] for line in Path(args.cut).read_text().splitlines()).split()
    if len(fields) != 4 or fields[0] != "chain" or fields[2] != "flop":
        verdict(False, f"cannot run: {args.cut} is not 'chain N flop K'")
    chain, index = int(fields[1]), int(fields[3])
    if chain not in members or not 0 <= index < len(members[chain]):
        verdict(False, f"cannot run: chain {chain} has no flop {index}")
    exact = re.sub(r"([][*?])", r"[\1]", members[chain][index])
    try:
        text, tied = tie_pins(Path(netlist).read_text(), [(exact, "SCD", "1'b0")])
    except ValueError as error:
        verdict(False, f"cannot run: cut not applied: {error}")
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "cut.v"
    netlist.write_text(text)
    print(f"cut chain {chain} at flop {index}: {tied[0]}")

# SHIFT
clocks = 2 * max(chains.values()) + 64
code, lines = simulate(args.simulator, [args.bench, netlist] + args.models, "scan_shift_tb",
                       [f"+shift_clocks={clocks}"], folder)
log = folder / "simulation.log"
if code is None:
    verdict(False, f"cannot run: the simulation timed out, see {log}")
measured = {}
final = None
for line in lines:
    match = re.match(r"SCAN chain (\d+) (length (\d+)|FAIL)", line)
    if match:
        print(line)
        measured[int(match.group(1))] = int(match.group(3)) if match.group(3) else None
    elif re.match(r"SCAN (PASS|FAIL)", line):
        final = line
if final is None or sorted(measured) != sorted(chains):
    verdict(False, f"cannot run: the testbench gave no verdict for every chain (exit {code}), see {log}")

failed = []
for chain in sorted(chains):
    if measured[chain] != chains[chain]:
        failed.append(f"chain {chain} shifts {measured[chain] if measured[chain] else 'nothing'} against {chains[chain]}")
lengths = sorted(set(chains.values()))
if failed or code != 0:
    verdict(False, "; ".join(failed) or f"simulator exit {code}")
verdict(True, f"8 chains of {lengths[0]} to {lengths[-1]} flops shift a pattern in {clocks} clocks at 50 ns")
