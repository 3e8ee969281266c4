import fnmatch
import re
import shlex
import subprocess
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def instance_spans(text):
    """Yield (name, start, end) of each cell instance in a flat netlist."""
    for match in INSTANCE.finditer(text):
        if match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        end = text.find(");", match.end())
        if end < 0:
            raise ValueError(f"instance {match.group(2)} has no end")
        yield match.group(2).lstrip("\\"), match.start(), end + 2


def tie_pins(text, rules):
    """Connect each (instance pattern, pin, value) rule's pins to the value."""
    edits = []
    for name, start, end in instance_spans(text):
        for pattern, pin, value in rules:
            if fnmatch.fnmatchcase(name, pattern):
                edits.append((start, end, pin, value, name))
    if not edits:
        raise ValueError("no instance matches the patch")
    tied = []
    for start, end, pin, value, name in sorted(edits, reverse=True):
        block = text[start:end]
        new_block, count = re.subn(r"\.%s\s*\([^()]*\)" % re.escape(pin), f".{pin}({value})", block)
        if count != 1:
            raise ValueError(f"{name} has no pin {pin}")
        text = text[:start] + new_block + text[end:]
        tied.append(f"{name}.{pin}")
    return text, tied


def read_rules(path):
    rules = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 3:
            raise ValueError(f"{path}: expected 'instance pin value': {line}")
        rules.append(tuple(fields))
    if not rules:
        raise ValueError(f"{path}: no rule")
    return rules


def simulate(template, files, top, plusargs, folder, seconds=1800):
    """Run the simulator on a file list and return its exit code and output lines."""
    folder.mkdir(parents=True, exist_ok=True)
    file_list = folder / "files.f"
    file_list.write_text("".join(f"{name}\n" for name in files))
    command = shlex.split(template.format(files=file_list, top=top)) + list(plusargs)
    (folder / "command.txt").write_text(shlex.join(command) + "\n")
    with open(folder / "simulation.log", "w") as log:
        try:
            result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                    timeout=seconds)
        except subprocess.TimeoutExpired as expired:
            log.write(expired.stdout or "")
            return None, []
        log.write(result.stdout)
    return result.returncode, result.stdout.splitlines()
