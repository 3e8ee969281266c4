#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# KNOWN MISSES OF 7578652
# The own checks that fail in that commit's make signoff, by configuration
# and make target, each with the rows of its signoff/pending that explain
# it. A failing target is judged on its own output, the lines just above its
# make error: every part must have printed its verdict, and each FAIL line
# must match a cause. A cause without a row is a summary line, which needs
# a row from another line of the same target.
SYNC_PIN = r"\S+/(SCD|RESET_B) is no data input and is checked against its own clock ring_clk"
SPARE_REACH = r"(rows|other macros|other core): \d+ um2 beyond 150 um, worst [\d.]+ um"
MULTICYCLE = {
    "file": "tests/multicycle.mk",
    "output": r"^(PORT_PHASE|PORT_PATHS|PORT_SETTINGS|PROBE|SYNC_HOLD|CHECK (multicycle_ports|port_timing|sync_hold)) |^  \S+: bench ",
    "parts": [r"^CHECK multicycle_ports rtl (PASS|FAIL)\b", r"^CHECK multicycle_ports routed (PASS|FAIL)\b"]
    + [rf"^CHECK {check} {corner} (PASS|FAIL)\b" for check in ("port_timing", "sync_hold")
       for corner in ("slow_1p08V_125C", "fast_1p32V_m40C")],
    "causes": [
        (r"^CHECK port_timing \S+ mii_outputs FAIL: hold slack -[\d.]+ ns against mii_rx_clk at its pin, [\d.]+ ns as constrained$",
         "mii_rx_hold"),
        (r"^CHECK port_timing \S+ FAIL: see the interfaces above$", None),
        (rf"^CHECK sync_hold \S+ FAIL: {SYNC_PIN}(; {SYNC_PIN})*$", "sync_hold_scope"),
    ],
}
SPARES = {
    "file": "scripts/checks.mk",
    "output": r"^(spares|SPARES) ",
    "parts": [r"^SPARES (PASS|FAIL)\b"],
    "causes": [(rf"^SPARES FAIL: {SPARE_REACH}(; {SPARE_REACH})*; \d+ groups, \d+ spare cells used; ", "spare_reach")],
}

# RELEASE COMMITS
# Each commit's configurations in the order its make signoff runs them, its
# known misses, the sub-makes that run a configuration's own checks, whose
# failures name the checks one level down, and the commits whose RTL its
# make signoff reads from the repository. Releases 2.0, 3.0, 3.1 and 3.2
# failed no own check in runs 040, 045, 054 and 060, so any failure of their
# rebuilds is unlisted.
RELEASES = {
    "7578652": {
        "configurations": ("easelo_rnc", "easelo_rnc_eco1", "easelo_rnc_eco2"),
        "misses": {
            ("easelo_rnc", "check-multicycle"): MULTICYCLE,
            ("easelo_rnc_eco1", "check-spares"): SPARES,
            ("easelo_rnc_eco2", "check-spares"): SPARES,
        },
        "groups": {"eco1-own-checks": "easelo_rnc_eco1", "eco2-own-checks": "easelo_rnc_eco2"},
        "reads": (),
    },
    "25d3e41": {
        "configurations": ("easelo_rnc",),
        "misses": {},
        "groups": {},
        "reads": (),
    },
    "b7e61d6": {
        "configurations": ("easelo_rnc",),
        "misses": {},
        "groups": {},
        "reads": (),
    },
    "185ea65": {
        "configurations": ("easelo_rnc",),
        "misses": {},
        "groups": {},
        "reads": ("25d3e41",),
    },
    "d408a97": {
        "configurations": ("easelo_rnc",),
        "misses": {},
        "groups": {},
        "reads": ("25d3e41",),
    },
}
COUNTS = {1: "one", 2: "two", 3: "three"}

HEADER = re.compile(r"^signoff \S+: (\S+) \(")
VERDICT = re.compile(r"^SIGNOFF (PASS|FAIL|OPEN|PARTIAL|ERROR) ([\w.-]+)(.*)$")
LOCK = re.compile(r"^(PASS|FAIL|N/A)\s+lock\s+(.*)$")
MAKE_ERROR = re.compile(r"^make(?:\[(\d+)\])?: \*\*\* \[(.+?):(\d+): (\S+)\] Error (\d+)$")
MAKE_NOT_REMADE = re.compile(r"^make(?:\[(\d+)\])?: Target '(\S+)' not remade because of errors\.$")
MAKE_LINE = re.compile(r"^make(\[\d+\])?: ")
EXIT = re.compile(r"^released: make signoff exited (\d+) after (\d+) s$")
STATUS = re.compile(r"\b(PASS|FAIL|SKIP)\b")

problems = []


def fail(text):
    problems.append(text)
    print(f"RELEASED FAIL: {text}")


def report(text):
    print(f"RELEASED {text}")


# SIGN-OFF VERDICTS
# The sign-off logs come first, in the commit's order, each from its header
# to its verdict. The lock lies nowhere beside the rebuilt folder, so its
# check must be reported as not applicable.
def judge_verdicts(lines, configurations):
    position = 0
    for name in configurations:
        header = next((index for index in range(position, len(lines))
                       if (match := HEADER.match(lines[index])) and match.group(1) == name), None)
        if header is None:
            fail(f"no sign-off log of {name}")
            return None
        verdict = next((index for index in range(header + 1, len(lines)) if lines[index].startswith("SIGNOFF")), None)
        match = VERDICT.match(lines[verdict]) if verdict is not None else None
        if not match or match.group(2).rstrip(":") != name:
            fail(f"no verdict line for {name} after its sign-off log")
            return None
        status, rest = match.group(1), match.group(3).lstrip(":").strip()
        report(f"verdict {name}: SIGNOFF {status} {rest}")
        if status != "PASS":
            fail(f"{name} is not signed off: SIGNOFF {status}")
        locks = [LOCK.match(line) for line in lines[header:verdict] if LOCK.match(line)]
        if len(locks) != 1:
            fail(f"{name}: {len(locks)} lock lines in its sign-off log, not one")
        else:
            report(f"lock {name}: {locks[0].group(1)} {locks[0].group(2)}")
            if locks[0].group(1) != "N/A":
                fail(f"{name}: the lock check is {locks[0].group(1)}, not N/A, in a folder with no lock beside it")
        position = verdict + 1

    passes = [VERDICT.match(line).group(2).rstrip(":") for line in lines
              if VERDICT.match(line) and VERDICT.match(line).group(1) == "PASS"]
    if sorted(passes) != sorted(configurations):
        fail(f"{len(passes)} SIGNOFF PASS lines ({' '.join(passes)}), not one for each of {' '.join(configurations)}")
    for line in lines:
        if line.startswith("SIGNOFF") and not VERDICT.match(line):
            fail(f"unparsed verdict line: {line[:120]}")
    return position


# OWN-CHECK FAILURES
def judge_block(lines, end, known, rows):
    block = []
    index = end - 1
    while index >= 0 and re.search(known["output"], lines[index]):
        block.insert(0, lines[index])
        index -= 1
    for part in known["parts"]:
        if not any(re.search(part, line) for line in block):
            return [], [f"no line /{part}/ in its output"]
    found = {}
    summaries = 0
    unexplained = []
    for line in block:
        status = STATUS.search(line)
        if not status or status.group(1) != "FAIL":
            continue
        cause = next((row for pattern, row in known["causes"] if re.search(pattern, line)), "")
        if cause == "":
            unexplained.append(f"unlisted: {line[:160]}")
        elif cause is None:
            summaries += 1
        else:
            found[cause] = found.get(cause, 0) + 1
    if not found:
        unexplained.append("no FAIL line that a row explains")
    for row in found:
        if row not in rows:
            unexplained.append(f"{row} is no row of signoff/pending")
    return sorted(found.items()), unexplained


def judge_own_checks(lines, start, rows, release):
    configurations, misses, groups = release["configurations"], release["misses"], release["groups"]
    failures = []
    nested = []
    final = None
    for index, line in enumerate(lines):
        if not MAKE_LINE.match(line):
            continue
        error = MAKE_ERROR.match(line)
        if MAKE_NOT_REMADE.match(line):
            continue
        if not error:
            fail(f"unparsed make line {index + 1}: {line[:120]}")
            continue
        level, makefile, target = int(error.group(1) or 0), error.group(2), error.group(4)
        if index < start:
            fail(f"make stopped before the sign-off verdicts, line {index + 1}: {line}")
        elif level == 0:
            if target != "signoff" or final is not None:
                fail(f"unexpected top-level make error, line {index + 1}: {line}")
            final = index
        elif level > 1:
            nested.append((index, makefile, target))
        elif target in groups:
            if not nested:
                fail(f"{target} failed with no check named below it, line {index + 1}")
            failures += [(groups[target], *item) for item in nested]
            nested = []
        else:
            if nested:
                fail(f"sub-make failures before line {index + 1} belong to no configuration's own checks")
                nested = []
            group = ("easelo_rnc_eco1" if target.startswith("eco1-") else
                     "easelo_rnc_eco2" if target.startswith("eco2-") or "multicycle-eco2" in target else "easelo_rnc")
            if group not in configurations:
                group = configurations[0]
            failures.append((group, index, makefile, target))
    if nested:
        fail("sub-make failures at the end of the log belong to no configuration's own checks")
    if failures and final is None:
        fail("own checks failed, but make signoff reports no error")

    for group, index, makefile, target in failures:
        known = misses.get((group, target))
        if not known:
            fail(f"own check {group} {target} failed and is no listed miss of the release commit (line {index + 1})")
            continue
        if makefile != known["file"]:
            fail(f"own check {group} {target} failed in {makefile}, not {known['file']}")
        found, unexplained = judge_block(lines, index, known, rows)
        for text in unexplained:
            fail(f"own check {group} {target}: {text}")
        if found and not unexplained:
            listed = ", ".join(f"{row} ({count} line{'s' if count > 1 else ''})" for row, count in found)
            report(f"own check {group} {target} FAIL, listed in signoff/pending: {listed}")
    if not failures:
        report("own checks: no failure")
    return final


# REPOSITORY
# Git is kept from searching above the folder, so that only the folder's own
# repository counts. An extracted folder under a checkout would otherwise
# pass on that checkout's repository.
def judge_repository(folder, commit, reads):
    environment = dict(os.environ, GIT_CEILING_DIRECTORIES=str(folder.resolve().parent))

    def git(*words):
        return subprocess.run(["git", *words], cwd=folder, env=environment, capture_output=True, text=True)

    if not folder.is_dir() or git("rev-parse", "--git-dir").returncode != 0:
        fail(f"{folder} is no git worktree, so the sign-off of {commit} cannot read the RTL of {' '.join(reads)}")
        return
    head = git("rev-parse", "--verify", "HEAD").stdout.strip()
    expected = git("rev-parse", "--verify", f"{commit}^{{commit}}").stdout.strip()
    if not head or head != expected:
        fail(f"{folder} holds {head[:7] or 'no commit'}, not {commit}")
    missing = [read for read in reads if git("cat-file", "-e", f"{read}:rtl").returncode != 0]
    for read in missing:
        fail(f"the repository of {folder} has no rtl folder at {read}")
    if head == expected and not missing:
        report(f"repository {commit}: a worktree at {commit} that reads the RTL of {' '.join(reads)}")


# SUMS AND DIGESTS
def read_sums(path):
    entries = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields or line.startswith("#"):
            continue
        if fields[0] == "def" and len(fields) == 3:
            entries[("def", fields[1], "")] = fields[2]
        elif fields[0] == "gds" and len(fields) == 5:
            entries[("gds", fields[1], fields[2])] = f"{fields[3]} {fields[4]}"
        else:
            fail(f"{path}:{number} unparsed")
    return entries


def judge_sums(recorded_path, rebuilt_path, configurations):
    recorded = read_sums(recorded_path)
    rebuilt = read_sums(rebuilt_path)
    for name in configurations:
        key = ("def", name, "")
        if key not in recorded or key not in rebuilt:
            fail(f"def {name} has no {'recorded' if key not in recorded else 'rebuilt'} sum")
        elif recorded[key] != rebuilt[key]:
            fail(f"def {name} differs from the recorded sum: {rebuilt[key][:16]} against {recorded[key][:16]}")
        else:
            report(f"def {name} equal: {rebuilt[key]}")

        layers = sorted(key[2] for key in recorded if key[:2] == ("gds", name))
        built = sorted(key[2] for key in rebuilt if key[:2] == ("gds", name))
        if not layers or not built:
            fail(f"gds {name} has no {'recorded' if not layers else 'rebuilt'} digest")
            continue
        missing = sorted(set(layers) ^ set(built))
        differing = [layer for layer in layers if layer in built
                     and recorded[("gds", name, layer)] != rebuilt[("gds", name, layer)]]
        for layer in missing:
            fail(f"gds {name} {layer} is only in the {'recorded' if layer in layers else 'rebuilt'} digests")
        for layer in differing:
            fail(f"gds {name} {layer} differs: {rebuilt[('gds', name, layer)][:24]} against "
                 f"{recorded[('gds', name, layer)][:24]}")
        if not missing and not differing:
            count = len([layer for layer in layers if "/" in layer])
            report(f"gds {name} equal: {count} layers, the placements and the cell list")


def main():
    parser = argparse.ArgumentParser(description="Judge a rebuild of the released layouts")
    parser.add_argument("--commit", required=True, choices=sorted(RELEASES), help="the release commit")
    parser.add_argument("--folder", required=True, help="the folder that the release commit was rebuilt in")
    parser.add_argument("--recorded", required=True)
    parser.add_argument("--log", help="default: FOLDER/released.log")
    parser.add_argument("--rebuilt", help="default: FOLDER/released.sums")
    parser.add_argument("--pending", help="default: FOLDER/signoff/pending")
    args = parser.parse_args()
    folder = Path(args.folder)
    log = Path(args.log or folder / "released.log")
    rebuilt = Path(args.rebuilt or folder / "released.sums")
    pending = Path(args.pending or folder / "signoff" / "pending")
    release = RELEASES[args.commit]
    configurations = release["configurations"]
    count = COUNTS[len(configurations)]
    report(f"commit {args.commit} in {folder}: {' '.join(configurations)}")

    for path in (log, rebuilt, pending, Path(args.recorded)):
        if not path.is_file():
            fail(f"cannot judge: no {path}")
    if problems:
        return 1
    if release["reads"]:
        judge_repository(folder, args.commit, release["reads"])

    lines = log.read_text(errors="replace").splitlines()
    rows = {line.split()[0] for line in pending.read_text().splitlines() if line.strip()}
    ends = [EXIT.match(line) for line in lines if EXIT.match(line)]
    if len(ends) != 1:
        fail(f"{log} has {len(ends)} end lines of make signoff, not one: the run did not finish")
    else:
        report(f"make signoff exited {ends[0].group(1)} after {int(ends[0].group(2)) // 60} min")

    start = judge_verdicts(lines, configurations)
    if start is None:
        missing = f"the {count} sign-off logs were not found in order" if len(configurations) > 1 else "the sign-off log was not found"
        fail(f"own checks not judged, since {missing}")
    elif judge_own_checks(lines, start, rows, release) is None and ends and int(ends[0].group(1)) != 0:
        fail("make signoff exited non-zero, but the log names no failing target")
    judge_sums(args.recorded, rebuilt, configurations)

    if problems:
        print(f"RELEASED FAIL: {len(problems)} problems")
        return 1
    print(f"RELEASED PASS: {count} SIGNOFF PASS line{'s' if len(configurations) > 1 else ''}, "
          "DEF sums and GDS digests as recorded, every own-check failure a row of signoff/pending")
    return 0


if __name__ == "__main__":
    sys.exit(main())
