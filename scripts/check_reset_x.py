#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from simulation import read_rules, simulate, tie_pins

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
parser.add_argument("--label", required=True)
parser.add_argument("--design", nargs="+", required=True, help="RTL files or one netlist")
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--bench", default="tb/reset_x_tb.sv")
parser.add_argument("--patch", help="rules that tie netlist pins, for the bad case")
parser.add_argument("--out", default="build/checks/reset_x")
args = parser.parse_args()


def verdict(ok, text):
    print(f"RESET_X {args.label} {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


folder = Path(args.out) / args.label
design = args.design
missing = [name for name in design + args.models + [args.bench] if not Path(name).is_file()]
if missing:
    verdict(False, f"cannot run: missing {' '.join(missing)}")

# PATCHED COPY
if args.patch:
    if len(design) != 1:
        verdict(False, "cannot run: a patch applies to one netlist")
    try:
        text, tied = tie_pins(Path(design[0]).read_text(), read_rules(args.patch))
    except ValueError as error:
        verdict(False, f"cannot run: patch not applied: {error}")
    folder.mkdir(parents=True, exist_ok=True)
    patched = folder / "patched.v"
    patched.write_text(text)
    design = [str(patched)]
    print(f"tied {len(tied)} pins: {' '.join(tied[:4])}{' ...' if len(tied) > 4 else ''}")

# SIMULATION
code, lines = simulate(args.simulator, [args.bench] + design + args.models, "reset_x_tb", [], folder)
log = folder / "simulation.log"
if code is None:
    verdict(False, f"cannot run: the simulation timed out, see {log}")
groups = []
final = None
for line in lines:
    if line.startswith("RESET_X group "):
        groups.append(line)
        print(line)
    elif re.match(r"RESET_X (PASS|FAIL)", line):
        final = line
if final is None or not groups:
    verdict(False, f"cannot run: the testbench gave no verdict (exit {code}), see {log}")
failed = [line.split()[2] for line in groups if not line.endswith("PASS")]
ok = code == 0 and final.startswith("RESET_X PASS") and not failed
detail = f"{len(groups)} output groups known within their bounds" if ok else \
    f"unknown past the bound: {' '.join(failed) or 'none'}, simulator exit {code}"
verdict(ok, f"{detail} ({final[8:]})")
