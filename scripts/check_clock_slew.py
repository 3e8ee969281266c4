#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("sdc", nargs="+")
args = parser.parse_args()

missing = [name for name in args.sdc if not Path(name).is_file()]
if missing:
    print(f"CLOCK_SLEW FAIL: cannot run: missing {' '.join(missing)}")
    sys.exit(1)

# A limit on clock paths is a set_max_transition with -clock_path; a plain
# one is the sign-off timing's to judge.
limits = []
for name in args.sdc:
    for number, line in enumerate(Path(name).read_text().splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.search(r"\bset_max_transition\b", code) and "-clock_path" in code:
            limits.append(f"{name}:{number}")

if not limits:
    print(f"CLOCK_SLEW SKIP: none of the {len(args.sdc)} constraint files sets set_max_transition -clock_path, "
          f"so there is no clock-path slew limit of our own to measure")
    sys.exit(0)

# The measurement at every clock-tree pin, corner and mode needs the final
# layout and its parasitics, which this script does not read yet.
print(f"CLOCK_SLEW FAIL: cannot run: a clock-path slew limit is set ({' '.join(limits)}) but its measurement "
      f"on the final layout is not written")
sys.exit(1)
