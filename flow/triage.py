#!/usr/bin/env python3
"""Worst setup paths of the placed design, grouped by unit."""

import collections
import sys


def unit_of(name):
    parts = name.split("/")
    if len(parts) == 1:
        return "port"
    if parts[0] == "u_core" and len(parts) > 3:
        return parts[1]
    return "buffers" if parts[0] == "u_core" else parts[0]


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: triage.py PATHS")
    print(f"triage: reading {sys.argv[1]}")
    paths = []
    with open(sys.argv[1]) as text:
        for line in text:
            slack, start, end, launch, capture = line.rstrip("\n").split("\t")
            paths.append((float(slack), start, end, launch, capture))
    if not paths:
        print("triage: no endpoint within 1 ns of failing")
        return

    by_unit = collections.defaultdict(list)
    for path in paths:
        by_unit[unit_of(path[2])].append(path)

    print(f"{'unit':<16} {'failing':>7} {'near':>6} {'worst ns':>9} {'TNS ns':>9}  worst path")
    ranked = sorted(by_unit.items(), key=lambda item: min(path[0] for path in item[1]))
    for unit, group in ranked:
        failing = [path for path in group if path[0] < 0]
        worst = min(group)
        tns = sum(path[0] for path in failing)
        print(f"{unit:<16} {len(failing):>7} {len(group) - len(failing):>6} {worst[0]:>9.3f} {tns:>9.3f}  "
              f"{worst[1]} -> {worst[2]} ({worst[3]} to {worst[4]})")

    forwarded = [path for path in paths if path[0] < 0 and path[4] == "tx_clk"]
    if forwarded:
        print(f"note: {len(forwarded)} transmit outputs are timed against the forwarded clock as an ideal clock, which "
              "leaves out the clock's own path through its register and output pad until the tree is built")

    crossings = collections.Counter((unit_of(path[1]), unit_of(path[2])) for path in paths if path[0] < 0)
    if crossings:
        print("failing endpoints by start and end unit:")
        for (start, end), count in crossings.most_common(12):
            print(f"  {start:>16} -> {end:<16} {count}")


if __name__ == "__main__":
    main()
