#!/usr/bin/env python3
"""Scan chain order by placement."""

import argparse
import itertools
import re
import sys

CHAINS = 8
MAX_LANES = 7
TREE_RANK = {"rx_clk": 0, "clk": 1, "tx_div": 2}
END_FLOP = re.compile(r"u_core/u_tx_link/tx_data\\?\[(\d)\\?\]\S*")
NARROWEST_PASSAGE = 10.0


class Unit:
    """Flops that stay together on a chain: a synchronizer's stages, or one flop."""

    def __init__(self, flops):
        self.flops = flops
        self.x = flops[0]["x"]
        self.y = flops[0]["y"]
        self.tree = flops[0]["tree"]
        self.region = 0


def read_flops(path):
    core, strips, scan_in, scan_out, flops = None, [], {}, {}, []
    with open(path) as text:
        for line in text:
            field = line.split()
            if not field:
                continue
            if field[0] == "core":
                core = [float(value) for value in field[1:5]]
            elif field[0] == "strip":
                values = [float(value) for value in field[2:]]
                macros = sorted(zip(values[2::2], values[3::2]))
                strips.append({"kind": field[1], "y_min": values[0], "y_max": values[1], "macros": macros})
            elif field[0] in ("scan_in", "scan_out"):
                target = scan_in if field[0] == "scan_in" else scan_out
                target[int(field[1])] = (float(field[2]), float(field[3]))
            elif field[0] == "flop":
                flops.append({"name": field[1], "x": float(field[2]), "y": float(field[3]),
                              "tree": field[4], "edge": field[5], "unit": field[6], "stage": int(field[7])})
    return core, strips, scan_in, scan_out, flops


def passages(core, strip):
    """North-south openings of a row of macros: the gaps between them and the ring outside the core."""
    openings = [(-1e9, core[0])]
    west = core[0]
    for low, high in strip["macros"]:
        if low - west >= NARROWEST_PASSAGE:
            openings.append((west, low))
        west = max(west, high)
    if core[2] - west >= NARROWEST_PASSAGE:
        openings.append((west, core[2]))
    openings.append((core[2], 1e9))
    return openings


def through(x1, x2, low, high):
    """Horizontal travel from x1 to x2 by way of the interval low..high."""
    left, right = min(x1, x2), max(x1, x2)
    if right >= low and left <= high:
        return right - left
    edge = low if right < low else high
    return abs(x1 - edge) + abs(x2 - edge)


def hop(point, other, strips):
    """Manhattan length of one scan connection, with the detour that each crossed strip forces."""
    (x1, y1), (x2, y2) = point, other
    length = abs(x1 - x2) + abs(y1 - y2)
    for strip in strips:
        middle = (strip["y_min"] + strip["y_max"]) / 2
        if min(y1, y2) < middle < max(y1, y2):
            detour = min(through(x1, x2, low, high) for low, high in strip["openings"])
            length += detour - abs(x1 - x2)
    return length


def serpentine(units, lanes, eastward):
    """Lanes of equal count from south to north, each run west to east or back in turn."""
    ordered = sorted(units, key=lambda unit: (unit.y, unit.x))
    result = []
    for lane in range(lanes):
        part = ordered[lane * len(ordered) // lanes:(lane + 1) * len(ordered) // lanes]
        forward = eastward if lane % 2 == 0 else not eastward
        result.extend(sorted(part, key=lambda unit: unit.x if forward else -unit.x))
    return result


def length_of(order, start, end, strips):
    points = [start] + [(unit.x, unit.y) for unit in order] + [end]
    return sum(hop(points[i], points[i + 1], strips) for i in range(len(points) - 1))


def best_order(units, start, end, strips, last):
    """Try each region order, lane count and direction, and keep the shortest chain that ends on last."""
    regions = sorted({unit.region for unit in units})
    parts = [[unit for unit in units if unit.region == region] for region in regions]
    choices = [(lanes, eastward) for lanes in range(1, MAX_LANES + 1) for eastward in (True, False)]
    best, best_length = None, None
    for part_order in (parts, parts[::-1]):
        for choice in itertools.product(choices, repeat=len(part_order)):
            order = []
            for part, (lanes, eastward) in zip(part_order, choice):
                order.extend(serpentine(part, min(lanes, len(part)), eastward))
            # Group by clock tree: receive flops first, transmit flops last, to need few lockups.
            order.sort(key=lambda unit: TREE_RANK[unit.tree])
            order.append(last)
            length = length_of(order, start, end, strips)
            if best_length is None or length < best_length:
                best, best_length = order, length
    return best, best_length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("flops", help="flop list written by stitch.tcl")
    parser.add_argument("order", help="chain order to write")
    arguments = parser.parse_args()

    core, strips, scan_in, scan_out, flops = read_flops(arguments.flops)
    if len(scan_in) != CHAINS or len(scan_out) != CHAINS:
        sys.exit(f"order: {len(scan_in)} scan inputs and {len(scan_out)} scan outputs, not {CHAINS}")
    for strip in strips:
        strip["openings"] = passages(core, strip)
    strips.sort(key=lambda strip: strip["y_min"])

    # Keep each synchronizer's stages together and in order.
    groups = {}
    units = []
    for flop in flops:
        if flop["unit"] == "-":
            units.append(Unit([flop]))
        else:
            groups.setdefault(flop["unit"], []).append(flop)
    for members in groups.values():
        units.append(Unit(sorted(members, key=lambda flop: flop["stage"])))

    # Number the regions between the bank strips from south to north.
    banks = [strip for strip in strips if strip["kind"] == "bank"]
    for unit in units:
        unit.region = sum(1 for strip in banks if unit.y > (strip["y_min"] + strip["y_max"]) / 2)

    # Cut the units, by region and then from south to north, into chains of equal length.
    units.sort(key=lambda unit: (unit.region, unit.y, unit.x))
    total = sum(len(unit.flops) for unit in units)
    chains = [[] for _ in range(CHAINS)]
    placed = 0
    for unit in units:
        chain = min(CHAINS - 1, placed * CHAINS // total)
        chains[chain].append(unit)
        placed += len(unit.flops)

    # End chain k on the flop of tx_data[k], so that its scan output shows the functional tx_data until
    # the first shift.
    ends = {}
    for members in chains:
        for unit in list(members):
            match = END_FLOP.fullmatch(unit.flops[0]["name"])
            if match and len(unit.flops) == 1:
                ends[int(match.group(1))] = unit
                members.remove(unit)
    if sorted(ends) != list(range(CHAINS)):
        sys.exit(f"order: transmit data flops found for chains {sorted(ends)}, not 0 to {CHAINS - 1}")

    # Order each chain from its scan input to its scan output.
    with open(arguments.order, "w") as output:
        for chain, members in enumerate(chains):
            order, length = best_order(members, scan_in[chain], scan_out[chain], strips, ends[chain])
            count = sum(len(unit.flops) for unit in order)
            regions = sorted({unit.region for unit in order})
            print(f"order: chain {chain} {count} flops in regions {regions}, {length / 1000:.1f} mm of scan wire")
            for unit in order:
                for flop in unit.flops:
                    output.write(f"{chain} {flop['name']}\n")


if __name__ == "__main__":
    main()
