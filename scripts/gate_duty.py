#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import re
import subprocess
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--bench", required=True, help="the bench runner's command, without --test, --out and extras")
parser.add_argument("--netlist", required=True, help="synthesized netlist of the same RTL")
parser.add_argument("--test", default="workload")
parser.add_argument("--flop-uw", type=float, required=True, help="power of a flop whose clock runs, at the workload")
parser.add_argument("--stopped-uw", type=float, required=True, help="power of a flop behind a shut gate")
parser.add_argument("--leaf-uw", type=float, required=True, help="clock tree leaf power per flop")
parser.add_argument("--gate-uw", type=float, required=True, help="power of an open gate")
parser.add_argument("--existing", nargs="*", default=[], help="patterns of the gates that release 1.2 already has")
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def fail(text):
    print(f"GATE_DUTY FAIL: {text}")
    sys.exit(1)


def bench(label, extra):
    command = f"{args.bench} --test {args.test} --out {out / label} {extra}"
    result = subprocess.run(command, shell=True, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        fail(f"the {label} run failed")
    return (out / label / "simulation.log").read_text()


# WINDOW
log = bench("window", "")
figures = dict(re.findall(r"^FIGURE (workload_\w+_ns) (\d+)$", log, re.M))
if "workload_start_ns" not in figures or "workload_end_ns" not in figures:
    fail("the run printed no workload window")
start, end = int(figures["workload_start_ns"]), int(figures["workload_end_ns"])

# ENABLES
log = bench("duty", f"--extra tests/power/gate_duty.sv --plusarg duty_from_ns={start} --plusarg duty_to_ns={end}")
duty = {}
for path, high, total in re.findall(r"^GATE_DUTY (\S+) (\d+) (\d+)$", log, re.M):
    match = re.search(r"\.(u_core\..*)\.u_duty$", path)
    if not match or int(total) == 0:
        fail(f"cannot read the line for {path}")
    duty[match.group(1)] = int(high) / int(total)
if not duty:
    fail("no gate printed its enable")

# FLOPS BEHIND EACH GATE
text = Path(args.netlist).read_text()
gclk = {}
clock_loads = {}
for cell, name, body in re.findall(r"^\s*(sg13g2_\w+)\s+\\?(\S+)\s*\((.*?)\);", text, re.S | re.M):
    pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)}
    if cell.startswith("sg13g2_slgcp") and name.endswith(".u_cell"):
        gclk[name[: -len(".u_cell")]] = pins.get("GCLK")
    elif re.match(r"sg13g2_s?dfrbpq?_", cell):
        clock_loads.setdefault(pins.get("CLK"), []).append(name)

existing = {gate for gate in duty if any(fnmatch.fnmatchcase(gate, pattern) for pattern in args.existing)}
for pattern in args.existing:
    if not any(fnmatch.fnmatchcase(gate, pattern) for gate in duty):
        fail(f"no gate matches {pattern}")

rows = []
for gate, share in sorted(duty.items()):
    if gate not in gclk:
        fail(f"{gate} is not in the netlist")
    flops = len(clock_loads.get(gclk[gate], []))
    saving = flops * (args.flop_uw - args.stopped_uw + args.leaf_uw) * (1 - share) - args.gate_uw
    rows.append((gate, flops, share, saving, gate in existing))

with open(out / "gate_duty.csv", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["gate", "flops", "enable_duty", "saving_uw", "in_baseline"])
    for gate, flops, share, saving, old in rows:
        writer.writerow([gate, flops, f"{share:.4f}", f"{saving:.1f}", int(old)])

print(f"GATE_DUTY window {start} to {end} ns, {len(rows)} gates")
for gate, flops, share, saving, old in rows:
    if not old:
        print(f"GATE_DUTY {gate} flops {flops} enable {share:.4f} saving {saving / 1000:.3f} mW")
new = [row for row in rows if not row[4]]
old = [row for row in rows if row[4]]
print(f"GATE_DUTY baseline gates {len(old)} over {sum(row[1] for row in old)} flops, not counted")
print(f"GATE_DUTY new gates {len(new)}, estimated saving {sum(row[3] for row in new) / 1000:.3f} mW over {sum(row[1] for row in new)} flops")
