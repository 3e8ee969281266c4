#!/usr/bin/env python3
"""Write the design description of an ECO: the released one, with the sources
taken from the ECO's patched copy and the ECO's own bench runs added."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("--src", required=True, help="folder of the patched copy of rtl/, tb/ and model/")
parser.add_argument("--run", action="append", default=[], help="plusargs of an added bench run")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    if path.split("/")[0] in ("rtl", "tb", "model"):
        return f"{args.src}/{path}"
    return path


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]
for run in args.run:
    if run in bench["plusargs"]:
        raise SystemExit(f"eco_design: {run} is already a bench run")
    bench["plusargs"].append(run)

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
