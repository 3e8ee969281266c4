#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

from simulation import read_rules, simulate, tie_pins

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
parser.add_argument("--label", required=True)
parser.add_argument("--netlist", help="a routed netlist in place of the RTL")
parser.add_argument("--models", nargs="*", default=[], help="macro models for the RTL, every kit model for a netlist")
parser.add_argument("--tests", nargs="+", required=True, help="runs of the chip testbench")
parser.add_argument("--patch", help="applied with patch -p1 to a copy of the design's rtl/, for a bad design")
parser.add_argument("--tie", help="rules that tie netlist pins, for a bad netlist")
parser.add_argument("--probe", help="a further bench file that forces an event into the design")
parser.add_argument("--probe-phase", type=int, choices=range(4), help="ring clock of an MII period at which the probe acts")
parser.add_argument("--mii-rx-lead", type=int, choices=(0, 1), default=0,
                    help="ring clocks by which mii_rx_clk leads mii_tx_clk: 0 in releases 1.0 and 1.1, 1 from 1.2 on")
parser.add_argument("--mii-output-lines", default="mii_ports.sdc:21,23", help="the MII output exceptions, for the report")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", default="build/checks/multicycle")
parser.add_argument("--seconds", type=int, default=300)
args = parser.parse_args()

GROUPS = {
    "mii_inputs": "mii_ports.sdc:9,11",
    "mii_outputs": args.mii_output_lines,
    "tdm_inputs": "tdm_ports.sdc:9,11",
    "tdm_outputs": "tdm_ports.sdc:21,23",
}


def verdict(ok, text):
    print(f"CHECK multicycle_ports {args.label} {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


def cannot_run(text):
    verdict(False, f"cannot run: {text}")


# SOURCES
folder = Path(args.out) / args.label
shutil.rmtree(folder, ignore_errors=True)
folder.mkdir(parents=True)
design = json.loads(Path(args.design).read_text())
bench = design["bench"]
monitor = ["tests/multicycle/port_monitor.sv"] + ([args.probe] if args.probe else [])
for name in [args.design] + args.models + monitor + [args.patch or "", args.tie or "", args.netlist or ""]:
    if name and not Path(name).is_file():
        cannot_run(f"missing {name}")
if args.patch and args.netlist:
    cannot_run("a patch applies to the RTL, not to a netlist")
if args.tie and not args.netlist:
    cannot_run("tie rules apply to a netlist")
if args.probe_phase is not None and not args.probe:
    cannot_run("a probe phase needs a probe")

if args.netlist:
    netlist = Path(args.netlist)
    if args.tie:
        try:
            text, tied = tie_pins(netlist.read_text(), read_rules(args.tie))
        except ValueError as error:
            cannot_run(f"tie rules not applied: {error}")
        netlist = folder / "tied.v"
        netlist.write_text(text)
        print(f"tied {' '.join(tied)}")
    design_files = [str(netlist.resolve())]
    binding = "tests/multicycle/bind_netlist.sv"
else:
    # The design's own RTL folder: rtl/, or an ECO's patched copy
    rtl = Path(design["files"][0]).parent
    if args.patch:
        shutil.copytree(rtl, folder / "rtl")
        rtl = folder / "rtl"
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder), "-i", str(Path(args.patch).resolve())],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            cannot_run(f"{args.patch} does not apply: {result.stdout.strip().splitlines()[-1:]}")
        print(f"applied {args.patch}")
    design_files = [str((rtl / Path(name).name).resolve()) for name in design["files"]]
    design_files.append(str((Path(bench["inc"][0]) / "kit_cell_models.sv").resolve()))
    binding = "tests/multicycle/bind_rtl.sv"
files = [str(Path(name).resolve()) for name in args.models] + design_files
files += [str(Path(name).resolve()) for name in bench["files"] + monitor + [binding]]
files += [f"+incdir+{Path(name).resolve()}" for name in bench["inc"]]

# RUNS
# Every run must end with the bench's own end line and the monitor's five
# summary lines; the monitor's counts add up over the runs.
SUMMARY = re.compile(r"MULTICYCLE (clocks|mii_inputs|mii_outputs|tdm_inputs|tdm_outputs): (.*), (\d+) misses$")
PROBE_SET = re.compile(r"MULTICYCLE probe: datapath reset set at .*, MII outputs ([01x]+), TDM outputs ([01x]+)$")
PROBE_CLEAR = re.compile(r"MULTICYCLE probe: released at .*; MII outputs low from edge (-?\d+), TDM outputs from edge (-?\d+) ")
totals = {}
misses = {}
bench_results = []
probe_met = {"MII": [], "TDM": []}
for test in args.tests:
    start = time.monotonic()
    plusargs = [f"+test={test}", f"+period_ns={design['clocks'][0]['period_ns']}", f"+mii_rx_lead={args.mii_rx_lead}"]
    if args.probe_phase is not None:
        plusargs.append(f"+dp_reset_phase={args.probe_phase}")
    code, lines = simulate(args.simulator, files, bench["top"], plusargs, folder / test, args.seconds)
    log = folder / test / "simulation.log"
    if code is None:
        cannot_run(f"{test} passed {args.seconds} s, see {log}")
    found = {}
    for line in lines:
        if line.startswith("MULTICYCLE miss"):
            print(f"  {test}: {line}")
        match = SUMMARY.match(line)
        if match:
            found[match.group(1)] = (match.group(2), int(match.group(3)))
    ends = [line for line in lines if line == "BENCH PASS" or line.startswith("BENCH FAIL")]
    if len(found) != 5 or not ends:
        cannot_run(f"{test} gave no full result (exit {code}), see {log}")
    bench_results.append(f"{test} {'PASS' if ends[-1] == 'BENCH PASS' and code == 0 else 'FAIL'}")

    # Where the probe's reset met an output group high, the group must have
    # gone low while the reset was held.
    if args.probe:
        set_lines = [PROBE_SET.match(line) for line in lines if PROBE_SET.match(line)]
        clear_lines = [PROBE_CLEAR.match(line) for line in lines if PROBE_CLEAR.match(line)]
        if len(set_lines) != 1 or len(clear_lines) != 1:
            cannot_run(f"{test}: the probe did not report its reset, see {log}")
        for name, value, low in (("MII", set_lines[0].group(1), clear_lines[0].group(1)),
                                 ("TDM", set_lines[0].group(2), clear_lines[0].group(2))):
            if "1" in value:
                probe_met[name].append((test, value, int(low)))
    for group, (text, count) in found.items():
        misses[group] = misses.get(group, 0) + count
        if group.endswith("inputs"):
            head = [int(value) for value in re.findall(r"\d+", text.split(",")[0] + "," + text.split(",")[1])]
            held = [int(value) for value in re.findall(r"\d+", text.split(":")[-1])]
            values = head + held
        else:
            values = [int(value) for value in re.findall(r"\d+", text)]
        old = totals.get(group, [0] * len(values))
        totals[group] = [a + b for a, b in zip(old, values)]
    print(f"  {test}: bench {bench_results[-1].split()[-1]}, {sum(found[g][1] for g in found)} misses, "
          f"{time.monotonic() - start:.1f} s")

# VERDICT
# Each group passes with no miss and with its claim exercised: loads of a new
# value and holds against a changed pin for the inputs, changes for the outputs.
ok = True
clock = totals["clocks"]
line = (f"{clock[0]} edges, {clock[1]} mii_tx_clk, {clock[3]} mii_rx_clk and {clock[2]} tdm_bclk rises, "
        f"mii_rx_clk {args.mii_rx_lead} ring clocks ahead, {misses['clocks']} misses")
clock_ok = misses["clocks"] == 0 and clock[1] > 0 and clock[2] > 0 and clock[3] > 0
print(f"PORT_PHASE clocks {args.label} {'PASS' if clock_ok else 'FAIL'}: {line}")
ok &= clock_ok
for group, lines_named in GROUPS.items():
    values = totals[group]
    if group.endswith("inputs"):
        held = values[2:]
        text = (f"{values[0]} bit loads at the rising edge, {values[1]} of a new value; holds against a changed pin "
                f"at edges 1 to {len(held)} after it: {'/'.join(str(value) for value in held)}")
        exercised = values[1] > 0 and sum(held) > 0
    else:
        text = f"{values[0]} changes"
        exercised = values[0] > 0
    group_ok = misses[group] == 0 and exercised
    if not exercised:
        text += ", not exercised"
    print(f"PORT_PHASE {group} ({lines_named}) {args.label} {'PASS' if group_ok else 'FAIL'}: {text}, {misses[group]} misses")
    ok &= group_ok
benches = "bench " + ", ".join(bench_results)

# A forced reset is outside the bench's model, whose checks then fail; with a
# probe the monitor decides, once the reset has met each output group high.
if args.probe:
    phase = args.probe_phase if args.probe_phase is not None else 1
    benches += " (not judged after the forced reset)"
    for name, met in probe_met.items():
        cleared = [f"{test} at {value}, low from edge {low}" for test, value, low in met if low > 0]
        probe_ok = len(cleared) > 0 and len(cleared) == len(met)
        text = "; ".join(cleared) if cleared else "never met high"
        if len(cleared) != len(met):
            text += "; not cleared in " + " ".join(test for test, value, low in met if low <= 0)
        print(f"PROBE {name.lower()}_outputs {args.label} {'PASS' if probe_ok else 'FAIL'}: reset set {phase} ring clocks "
              f"after a rising mii_tx_clk edge; {text}")
        ok &= probe_ok
elif any(result.endswith("FAIL") for result in bench_results):
    ok = False
failed = [group for group in ["clocks"] + list(GROUPS) if misses[group]]
verdict(ok, f"{len(args.tests)} runs; {benches}" + (f"; misses in {' '.join(failed)}" if failed else ""))
