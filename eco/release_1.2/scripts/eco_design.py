#!/usr/bin/env python3
"""Release 1.2 design description"""

import argparse
import json
import sys

# The bench takes at most twelve runs, so a release 1.1 run carries the release 1.2 sequences after
# its own. tx_reset_sweep is the shortest run with no planted SRAM fault.
CARRIERS = {"+test=tx_reset_sweep": "+test=tx_reset_sweep +then=revision"}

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
design["model"] = f"{source}/{design['model']}"

# Replace each carrier's run, in its place
plusargs = list(bench["plusargs"])
for run, carrier in CARRIERS.items():
    if run not in plusargs:
        sys.exit(f"eco_design: FAIL: {arguments.design} has no bench run {run} to carry the release 1.2 sequences")
    plusargs[plusargs.index(run)] = carrier
bench["plusargs"] = plusargs

for path in design["files"] + bench["files"] + [design["model"]]:
    if "*" not in path:
        try:
            open(path).close()
        except OSError as error:
            sys.exit(f"eco_design: FAIL: {error}")

with open(arguments.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
print(f"eco_design: wrote {arguments.output} with {len(bench['plusargs'])} bench runs, "
      f"{', '.join(CARRIERS.values())} among them")
