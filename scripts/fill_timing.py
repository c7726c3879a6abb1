# Slack with and without metal fill
import argparse
import re
import statistics
import sys

parser = argparse.ArgumentParser(description="Compares the extractions and the slack of every mode without and with the fill.")
parser.add_argument("--dir", required=True, help="folder of the fill-timing run")
parser.add_argument("--modes", required=True, help="modes, such as 'func shift'")
args = parser.parse_args()
corners = ["slow", "fast"]
failures = []


def fail(text):
    print(f"fill_timing: FAIL: {text}", flush=True)
    failures.append(text)


def net_capacitance(path):
    """Total capacitance of each net in a SPEF, in pF, by net name."""
    names, nets = {}, {}
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                in_map = False
            if in_map and line[1:2].isdigit():
                index, name = line.split()
                names[index] = name
            elif line.startswith("*D_NET"):
                _, net, total = line.split()
                nets[names.get(net, net)] = float(total)
    if not nets:
        raise ValueError(f"{path} holds no net")
    return nets


def compare(first, second, what):
    """Prints how the nets of the second extraction differ from the first. Returns the change of the total."""
    common = first.keys() & second.keys()
    if len(common) != len(first) or len(common) != len(second):
        fail(f"{what}: the extractions hold {len(first)} and {len(second)} nets, {len(common)} in common")
    before = sum(first[net] for net in common)
    after = sum(second[net] for net in common)
    changed = [net for net in common if abs(second[net] - first[net]) > 1e-6]
    line = f"fill_timing: {what}: total {before:.3f} pF and {after:.3f} pF ({100 * (after - before) / before:+.2f}%), " \
           f"{len(changed)} of {len(common)} nets differ"
    growth = [100 * (second[net] - first[net]) / first[net] for net in changed if first[net] > 0]
    if growth:
        largest = max(changed, key=lambda net: second[net] - first[net])
        line += f", median {statistics.median(growth):+.1f}%, largest {largest} " \
                f"{1000 * first[largest]:.1f} fF to {1000 * second[largest]:.1f} fF"
    print(line, flush=True)
    return after - before


# Compare the extractions at the slow corner
try:
    final = net_capacitance(f"{args.dir}/final_slow.spef")
    bare = net_capacitance(f"{args.dir}/bare_slow.spef")
    filled = net_capacitance(f"{args.dir}/filled_slow.spef")
except (OSError, ValueError) as error:
    print(f"fill_timing: FAIL: {error}", flush=True)
    sys.exit(1)
compare(bare, final, "routed database without and with its own dbFill")
if compare(bare, filled, "without fill and with the GDS fill as grounded wires") <= 0:
    fail("the extraction with the GDS fill has no more capacitance than the one without, so the fill was not extracted")

# Read the slack of every mode and corner
figure = re.compile(r"^eco: (\S+) +(\S+) +(\S+) +setup +(\S+) +tns +(\S+) +hold +(\S+) .* core slew +(\d+) +core cap +(\d+)$")
slack = {}
for label in ["bare", "filled"]:
    for mode in args.modes.split():
        for corner in corners:
            path = f"{args.dir}/{label}_{mode}_{corner}.log"
            try:
                with open(path) as log:
                    found = [figure.match(line) for line in log]
            except OSError as error:
                fail(f"cannot read {path}: {error}")
                continue
            found = [match for match in found if match and match.group(1, 2, 3) == (label, mode, corner)]
            if len(found) != 1:
                fail(f"{path} holds {len(found)} figure lines for {label} {mode} {corner}, not one")
                continue
            try:
                setup, hold = float(found[0].group(4)), float(found[0].group(6))
            except ValueError:
                fail(f"{path}: cannot read the slack in '{found[0].group(0)}'")
                continue
            slack[label, mode, corner] = {"setup": setup, "hold": hold, "core slew": int(found[0].group(7)),
                                          "core cap": int(found[0].group(8))}

# Print the table
print(f"{'mode':8} {'corner':6} {'check':6} {'no fill':>9} {'fill':>9} {'change':>9}")
for mode in args.modes.split():
    for corner in corners:
        if ("bare", mode, corner) not in slack or ("filled", mode, corner) not in slack:
            continue
        for check in ["setup", "hold"]:
            without = slack["bare", mode, corner][check]
            with_fill = slack["filled", mode, corner][check]
            print(f"{mode:8} {corner:6} {check:6} {without:+9.3f} {with_fill:+9.3f} {with_fill - without:+9.3f}")
            if with_fill < 0:
                fail(f"{mode} {corner} {check} slack with the fill is {with_fill:+.3f} ns")

# Check the core pins against their slew and capacitance limits
# The output pads face the board's 10 pF, which no fill changes, so only core pins count.
for mode in args.modes.split():
    for corner in corners:
        if ("bare", mode, corner) not in slack or ("filled", mode, corner) not in slack:
            continue
        for check, limit in [("core slew", "slew"), ("core cap", "capacitance")]:
            without = slack["bare", mode, corner][check]
            with_fill = slack["filled", mode, corner][check]
            print(f"fill_timing: {mode} {corner}: {without} core pins over their {limit} limit without the fill, "
                  f"{with_fill} with it", flush=True)
            if with_fill > 0:
                fail(f"{mode} {corner}: {with_fill} core pins over their {limit} limit with the fill "
                     f"(filled_{mode}_{corner}.rpt)")

if failures:
    print(f"fill_timing: FAIL: {len(failures)} problem{'s' if len(failures) > 1 else ''}", flush=True)
    sys.exit(1)
print("fill_timing: every mode meets setup, hold and the core slew and capacitance limits at both corners with the fill", flush=True)
