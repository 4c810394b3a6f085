#!/usr/bin/env python3
# =============================================================================
# eco_design.py
# Design description of the patched sources
# =============================================================================

import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="folder of the patched copy, relative to the project root")
parser.add_argument("--output", required=True)
args = parser.parse_args()

source = pathlib.PurePosixPath(args.source)
try:
    design = json.load(open(source / "design.json"))
except (OSError, ValueError) as error:
    sys.exit(f"eco_design: FAIL {error}")

# Sources, bench, specification and model come from the copy; the flow's
# constraints and configuration are those of release 1.0.
def moved(name):
    path = source / name
    if not pathlib.Path(path).is_file():
        sys.exit(f"eco_design: FAIL {path} is missing")
    return str(path)

design["files"] = [moved(name) for name in design["files"]]
design["bench"]["files"] = [moved(name) for name in design["bench"]["files"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
for key in ("inc",):
    design[key] = [str(source / name) for name in design[key]]
design["bench"]["inc"] = [str(source / name) for name in design["bench"]["inc"]]

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
print(f"eco_design: {args.output} from {source}")
