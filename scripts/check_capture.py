#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from simulation import read_rules, simulate, tie_pins

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
parser.add_argument("--label", required=True)
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="the chain list that stitching wrote")
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--bench", default="tests/capture/capture_tb.sv")
parser.add_argument("--captures", type=int, default=64)
parser.add_argument("--patch", help="rules that tie netlist pins, for a bad netlist")
parser.add_argument("--second-pulse", type=float, default=0.0, help="ns after the capture edge, for a bad stimulus")
parser.add_argument("--out", default="build/checks/capture")
args = parser.parse_args()


def verdict(ok, text):
    print(f"CAPTURE_OUTPUTS {args.label} {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


missing = [name for name in [args.netlist, args.chains, args.bench] + args.models if not Path(name).is_file()]
if missing:
    verdict(False, f"cannot run: missing {' '.join(missing)}")

# CHAIN LENGTHS
lengths = []
for number, line in enumerate(Path(args.chains).read_text().splitlines(), 1):
    fields = line.split()
    if fields and fields[0] == "chain":
        if len(fields) != 5 or not fields[4].isdigit():
            verdict(False, f"cannot run: {args.chains}:{number} is no chain header")
        lengths.append(int(fields[4]))
if len(lengths) != 8:
    verdict(False, f"cannot run: {args.chains} lists {len(lengths)} chains, not 8")

# PATCHED COPY
folder = Path(args.out) / args.label
netlist = args.netlist
if args.patch:
    try:
        text, tied = tie_pins(Path(netlist).read_text(), read_rules(args.patch))
    except ValueError as error:
        verdict(False, f"cannot run: patch not applied: {error}")
    folder.mkdir(parents=True, exist_ok=True)
    netlist = folder / "patched.v"
    netlist.write_text(text)
    print(f"patched {' '.join(tied)}")

# CAPTURES
shift_clocks = max(lengths) + 2
plusargs = [f"+captures={args.captures}", f"+shift_clocks={shift_clocks}"]
if args.second_pulse:
    plusargs.append(f"+second_pulse_ns={args.second_pulse}")
    print(f"second ring_clk pulse {args.second_pulse} ns after each capture edge")
code, lines = simulate(args.simulator, [args.bench, netlist] + args.models, "capture_tb", plusargs, folder)
log = folder / "simulation.log"
if code is None:
    verdict(False, f"cannot run: the simulation timed out, see {log}")

counts = {}
final = None
for line in lines:
    if line.startswith("CAPTURE miss") or re.match(r"CAPTURE (outputs|changes) ", line):
        print(line)
    match = re.match(r"CAPTURE outputs changed at a capture edge: (\d+) bit changes, (\d+) of", line)
    if match:
        counts["changed"] = int(match.group(1))
        counts["outputs"] = int(match.group(2))
    match = re.match(r"CAPTURE changes away from a rising edge: (\d+), (\d+) of", line)
    if match:
        counts["off_edge"] = int(match.group(1))
        counts["window"] = int(match.group(2))
    match = re.match(r"CAPTURE outputs that differ .*: (\d+)$", line)
    if match:
        counts["held"] = int(match.group(1))
    if re.match(r"CAPTURE (PASS|FAIL) ", line):
        final = line
if final is None or len(counts) != 5:
    verdict(False, f"cannot run: the testbench gave no full result (exit {code}), see {log}")

failed = []
if counts["off_edge"]:
    failed.append(f"{counts['off_edge']} output changes away from a rising edge, {counts['window']} inside a capture window")
if counts["held"]:
    failed.append(f"{counts['held']} outputs differ from the capture edge's value at the first shift strobe")
if not counts["changed"]:
    failed.append("no output changed at a capture edge")
if failed or code != 0 or not final.startswith("CAPTURE PASS"):
    verdict(False, "; ".join(failed) or f"simulator exit {code}")
verdict(True, f"{args.captures} captures, {counts['changed']} output changes on {counts['outputs']} outputs, "
              f"all at the capture edge and held to the first shift strobe")
