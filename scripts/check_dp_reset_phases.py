#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, help="simulation log of a bench run with the phase monitor bound")
parser.add_argument("--phases", type=int, default=8, help="ring clocks in a TDM bit")
args = parser.parse_args()


def verdict(ok, text):
    print(f"CHECK dp_reset_phases {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


log = Path(args.log)
if not log.is_file():
    verdict(False, f"cannot run: missing {log}")
lines = [line.strip() for line in log.read_text().splitlines() if line.strip()]
if not lines or lines[-1] != "BENCH PASS":
    verdict(False, f"cannot run: the bench run did not pass, see {log}")

# PHASES
found = {}
for line in lines:
    match = re.match(r"DATAPATH RESET at (\S+ \S+|\S+): div_cnt (\d+)$", line)
    if match:
        found.setdefault(int(match.group(2)), []).append(match.group(1))
    elif line.startswith("DATAPATH RESET"):
        verdict(False, f"cannot run: unread line '{line}'")
for phase in sorted(found):
    print(f"div_cnt {phase}: {len(found[phase])} resets, first at {found[phase][0]}")
missing = [phase for phase in range(args.phases) if phase not in found]
mii = sorted({phase % 4 for phase in found})
print(f"MII phases reached: {mii}")
if missing:
    verdict(False, f"{args.phases - len(missing)} of {args.phases} ring clocks of a TDM bit reached, none at div_cnt {missing}")
verdict(True, f"every ring clock of a TDM bit and of an MII period reached by {sum(len(v) for v in found.values())} datapath resets")
