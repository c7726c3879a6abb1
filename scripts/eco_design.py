#!/usr/bin/env python3
"""Release 1.2 design description"""

import argparse
import json
import sys

# Bench runs of release 1.2 that release 1.1 does not have
ECO_TESTS = ["+test=flat_fault", "+test=control_timing", "+test=reset_in_packet", "+test=idcode_version"]

parser = argparse.ArgumentParser()
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

with open(arguments.design) as handle:
    design = json.load(handle)

# Point the RTL, bench and model at the patched copies
source = arguments.source.rstrip("/")
design["files"] = [f"{source}/{path}" for path in design["files"]]
bench = design["bench"]
bench["files"] = [f"{source}/{path}" for path in bench["files"]]
bench["inc"] = [f"{source}/{path}" for path in bench["inc"]]
bench["plusargs"] = bench["plusargs"] + ECO_TESTS
design["model"] = f"{source}/{design['model']}"

for path in design["files"] + bench["files"] + [design["model"]]:
    if "*" not in path:
        try:
            open(path).close()
        except OSError as error:
            sys.exit(f"eco_design: FAIL: {error}")

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: wrote {arguments.output} with {len(bench['plusargs'])} bench runs")
