#!/usr/bin/env python3
import argparse
import re
import shlex
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--build", required=True, help="build command with {files}, {top} and {folder}")
parser.add_argument("--run", required=True, help="run command with {folder} and {seed}")
parser.add_argument("--models", nargs="*", default=[])
parser.add_argument("--rtl", default="rtl")
parser.add_argument("--bench", default="tests/units/ctrl_direction_tb.sv")
parser.add_argument("--seeds", nargs="+", type=int, default=[3, 7])
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--out", default="build/units/ctrl_direction")
args = parser.parse_args()

UNIT_FILES = ["rnc_ctrl_direction.sv", "rnc_ctrl_tx.sv", "rnc_ctrl_rx.sv", "rnc_ctrl_crc16.sv", "rnc_sram_1p_256x32.sv",
              "rnc_clock_gate.sv"]
HOSTS = {0: "free", 1: "held off"}

# What the bench must say for each design and host mode. Mutant 92 reads
# past the last word and passes, mutant 99 breaks the queue order only
# where a second entry fills, which needs a host request close to a send.
DESIGNS = [
    ("original", None, {0: "PASS", 1: "PASS"}),
    ("mutant 92", "tests/units/mutant_92.patch", {0: "PASS", 1: "PASS"}),
    ("mutant 99", "tests/units/mutant_99.patch", {0: "FAIL", 1: "PASS"}),
]


def verdict(ok, text):
    print(f"UNIT_CTRL_DIRECTION {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


sources = [Path(args.rtl) / name for name in UNIT_FILES]
missing = [str(name) for name in sources + [Path(args.bench)] + [Path(model) for model in args.models]
           if not name.is_file()]
missing += [patch for _, patch, _ in DESIGNS if patch and not Path(patch).is_file()]
if missing:
    verdict(False, f"cannot run: missing {' '.join(missing)}")

# DESIGN COPIES AND BUILDS
out = Path(args.out)
builds = {}
for label, patch, _ in DESIGNS:
    folder = out / label.replace(" ", "_")
    if folder.exists():
        shutil.rmtree(folder)
    (folder / "rtl").mkdir(parents=True)
    for source in sources:
        shutil.copy(source, folder / "rtl" / source.name)
    if patch:
        result = subprocess.run(["patch", "-p1", "--quiet", "--no-backup-if-mismatch", "-d", str(folder),
                                 "-i", str(Path(patch).resolve())], stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            verdict(False, f"cannot run: {patch} does not apply: {result.stdout.strip()}")
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{name}\n" for name in
                                 [args.bench] + [folder / "rtl" / name for name in UNIT_FILES] + args.models))
    command = shlex.split(args.build.format(files=file_list, top="ctrl_direction_tb", folder=folder / "build"))
    with open(folder / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        verdict(False, f"cannot run: the build of {label} failed, see {folder / 'build.log'}")
    builds[label] = folder

# RUNS
FIGURES = re.compile(r"UNIT mode (\d): second entry (\d+) clocks, longest host request (\d+) clocks, "
                     r"reads past the last word (\d+), queue order errors (\d+)")
COUNTS = re.compile(r"UNIT mode (\d): (\d+) clocks, (\d+) sends, (\d+) messages sent, (\d+) host accesses, "
                    r"(\d+) forced grants, (\d+) stores")


def run(job):
    label, mode, seed = job
    folder = builds[label]
    command = shlex.split(args.run.format(folder=folder / "build", seed=seed)) + [f"+mode={mode}"]
    log = folder / f"run_mode{mode}_seed{seed}.log"
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=1800)
    except subprocess.TimeoutExpired:
        return job, None, log
    log.write_text(result.stdout)
    figures = counts = final = None
    for line in result.stdout.splitlines():
        figures = FIGURES.match(line) or figures
        counts = COUNTS.match(line) or counts
        if re.match(r"UNIT (PASS|FAIL) mode", line):
            final = line
    if figures is None or counts is None or final is None:
        return job, None, log
    return job, (figures, counts, final, result.returncode), log


jobs = [(label, mode, seed) for label, _, _ in DESIGNS for mode in HOSTS for seed in args.seeds]
with ThreadPoolExecutor(max_workers=args.jobs) as pool:
    results = list(pool.map(run, jobs))

# TABLE
expected = {label: outcome for label, _, outcome in DESIGNS}
print(f"{'design':<10} {'host':<9} {'seed':>4} {'second entry':>12} {'longest host':>12} {'reads past':>10} "
      f"{'order errors':>12} {'forced':>7} {'bench':>5} {'expected':>8}")
misses = []
for (label, mode, seed), result, log in results:
    if result is None:
        print(f"{label:<10} {HOSTS[mode]:<9} {seed:>4} no result, see {log}")
        misses.append(f"{label} mode {mode} seed {seed} gave no result")
        continue
    figures, counts, final, code = result
    outcome = "PASS" if final.startswith("UNIT PASS") and code == 0 else "FAIL"
    print(f"{label:<10} {HOSTS[mode]:<9} {seed:>4} {figures.group(2):>12} {figures.group(3):>12} "
          f"{figures.group(4):>10} {figures.group(5):>12} {counts.group(6):>7} {outcome:>5} {expected[label][mode]:>8}")
    if outcome == "FAIL":
        print(f"  {final}")
    if outcome != expected[label][mode]:
        misses.append(f"{label} with the host {HOSTS[mode]}, seed {seed}: {outcome}, expected {expected[label][mode]}")

if misses:
    verdict(False, "; ".join(misses))
verdict(True, f"{len(jobs)} runs of {len(args.seeds)} seeds as expected: the original passes, mutant 92 passes "
              f"with reads past the last word, mutant 99 fails only with the host free")
