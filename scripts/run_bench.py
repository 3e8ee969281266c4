#!/usr/bin/env python3
import argparse
import json
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--simulator", required=True, help="command with {files} and {top}")
parser.add_argument("--test", required=True, help="run name, given to the bench as +test=NAME")
parser.add_argument("--source", default=".", help="folder with rtl/, tb/ and model/")
parser.add_argument("--patch", action="append", default=[], help="applied with patch -p1 to a copy of the source")
parser.add_argument("--models", nargs="*", default=[], help="macro models")
parser.add_argument("--design", default="design.json")
parser.add_argument("--out", default="build/eco1/bench")
parser.add_argument("--seconds", type=int, default=300)
parser.add_argument("--extra", action="append", default=[], help="a further bench file, such as a bound monitor")
parser.add_argument("--plusarg", action="append", default=[], help="a further plusarg, without its +")
parser.add_argument("--expect-fail", action="store_true", help="pass only when the run ends with its own failure")
parser.add_argument("--expect-message", action="append", default=[],
                    help="a text that some BENCH FAIL line must hold; implies --expect-fail")
args = parser.parse_args()
if args.expect_message:
    args.expect_fail = True

LISTED = 60


def verdict(ok, text):
    label = f"{args.test}, which must fail," if args.expect_fail else args.test
    print(f"BENCH {label} {'PASS' if ok else 'FAIL'}: {text}")
    sys.exit(0 if ok else 1)


def cannot_run(text):
    print(f"BENCH {args.test} FAIL: cannot run: {text}")
    sys.exit(1)


out = Path(args.out)
source = Path(args.source)
for name in [args.design] + args.patch + args.models:
    if not Path(name).is_file():
        cannot_run(f"missing {name}")
for folder in ("rtl", "tb", "model"):
    if not (source / folder).is_dir():
        cannot_run(f"missing {source / folder}")
design = json.loads(Path(args.design).read_text())
bench = design["bench"]

# PATCHED COPY
if args.patch:
    copy = out / "src"
    shutil.rmtree(copy, ignore_errors=True)
    copy.mkdir(parents=True)
    for folder in ("rtl", "tb", "model"):
        shutil.copytree(source / folder, copy / folder)
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(copy), "-i", str(Path(patch).resolve())],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            cannot_run(f"{patch} does not apply: {result.stdout.strip().splitlines()[-1:]}")
        print(f"applied {patch}")
    source = copy
source = source.resolve()

# FILE LIST
# The bench's own models of the kit cells come from the same tree as the bench.
cells = source / "tb" / "kit_cell_models.sv"
files = [str(source / name) for name in design["files"] + bench["files"]] + [str(cells)]
files += [str(Path(name).resolve()) for name in args.models + args.extra]
missing = [name for name in files if not Path(name).is_file()]
if missing:
    cannot_run(f"missing {' '.join(missing)}")
files += [f"+incdir+{source / folder}" for folder in bench["inc"]]
plusargs = [f"+test={args.test}", f"+period_ns={design['clocks'][0]['period_ns']}"] + [f"+{arg}" for arg in args.plusarg]

# SIMULATION
out.mkdir(parents=True, exist_ok=True)
file_list = out / "files.f"
file_list.write_text("".join(f"{name}\n" for name in files))
command = shlex.split(args.simulator.format(files=file_list, top=bench["top"])) + plusargs
(out / "command.txt").write_text(shlex.join(command) + "\n")
log = out / "simulation.log"
start = time.monotonic()
try:
    result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=args.seconds)
except subprocess.TimeoutExpired:
    cannot_run(f"the simulation passed {args.seconds} s")
except OSError as error:
    cannot_run(f"the simulator did not start: {error}")
seconds = time.monotonic() - start
log.write_text(result.stdout)
code = result.returncode
lines = result.stdout.splitlines()

# VERDICT
# A run passes when its last line is BENCH PASS, with no BENCH FAIL line and
# a zero exit from the simulator, which an error or a failed assertion makes
# non-zero. A run that prints neither end line did not finish.
printed = [line for line in lines if line.strip()]
failures = [line for line in printed if line.startswith("BENCH FAIL")]
summary = next((line for line in reversed(printed) if line.startswith(f"run {args.test}:")), None)
ended = printed and (printed[-1] == "BENCH PASS" or printed[-1].startswith(f"BENCH FAIL {args.test}:"))
if not ended or summary is None:
    cannot_run(f"no end line (exit {code}), see {log}")
passed = code == 0 and printed[-1] == "BENCH PASS" and not failures
detail = f"{summary[len(f'run {args.test}: '):]}, simulator exit {code}, {seconds:.1f} s"
if passed:
    verdict(not args.expect_fail, f"{detail}{', the run passed' if args.expect_fail else ''}")
shown = failures or [line for line in printed if "error" in line.lower()]
for line in shown[:LISTED]:
    print(f"  {line}")
if len(shown) > LISTED:
    print(f"  ... {len(shown) - LISTED} more in {log}")

# A bad design must be caught by the bench itself, not by the simulator alone,
# and where a message is given, by the check that prints it.
if args.expect_fail and not failures:
    verdict(False, f"{detail}, failed without a BENCH FAIL line, see {log}")
missing = [text for text in args.expect_message if not any(text in line for line in failures)]
if missing:
    verdict(False, f"{detail}, failed without the message{'s' if len(missing) > 1 else ''} "
                   f"{', '.join(repr(text) for text in missing)}, see {log}")
verdict(args.expect_fail, f"{detail}{', the run failed' if args.expect_fail else f', see {log}'}")
