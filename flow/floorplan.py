#!/usr/bin/env python3
"""Core size from the synthesis statistics."""

import argparse
import math
import os
import re
import sys

UTILIZATION = 0.52
SCAN_TWIN = {
    "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1",
    "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2",
    "sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1",
    "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
}

# Band heights of the floorplan, north to south, that the core must hold (um)
MACRO_HEIGHT = 219.77
BANDS = [MACRO_HEIGHT, 300.0, MACRO_HEIGHT, 40.0, MACRO_HEIGHT, 400.0, MACRO_HEIGHT, MACRO_HEIGHT + 80.0]


def liberty_areas(path):
    areas, cell = {}, None
    with open(path) as text:
        for line in text:
            found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if found:
                cell = found[1]
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and cell and cell not in areas:
                areas[cell] = float(found[1])
    return areas


def top_counts(path):
    """Cell counts of the flattened design: the last table in yosys's stat report."""
    tables, current = [], None
    with open(path) as text:
        for line in text:
            if re.match(r"\s*\d+\s+[\d.E+]+\s+cells\s*$", line) or re.match(r"\s*\d+\s+cells\s*$", line):
                current = {}
                tables.append(current)
                continue
            found = re.match(r"\s*(\d+)\s+(?:[\d.E+]+\s+)?(sg13g2_\w+|RM_IHPSG13_\w+)\s*$", line)
            if found and current is not None:
                current[found[2]] = current.get(found[2], 0) + int(found[1])
    return tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth-report", required=True)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        "platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib"))
    parser.add_argument("--sram-lef-dir", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_sram/lef"))
    parser.add_argument("--core-side", type=float)
    options = parser.parse_args()

    print(f"floorplan: reading {options.synth_report}")
    areas = liberty_areas(options.liberty)
    tables = top_counts(options.synth_report)
    if not tables:
        sys.exit(f"floorplan: no cell table in {options.synth_report}")

    counts = tables[-1]

    macros = {cell: count for cell, count in counts.items() if cell.startswith("RM_IHPSG13")}
    pads = sum(count for cell, count in counts.items() if cell.startswith("sg13g2_IOPad"))
    buffers = sum(count for cell, count in counts.items() if re.match(r"sg13g2_buf_\d+$", cell))
    logic = {cell: count for cell, count in counts.items()
             if cell.startswith("sg13g2_") and not cell.startswith("sg13g2_IOPad") and not re.match(r"sg13g2_buf_\d+$", cell)}
    missing = sorted(cell for cell in logic if cell not in areas)
    if missing:
        sys.exit(f"floorplan: no Liberty area for {missing}")

    logic_cells = sum(logic.values())
    logic_area = sum(areas[cell] * count for cell, count in logic.items())
    flops = sum(count for cell, count in logic.items() if cell in SCAN_TWIN)
    scan_area = sum((areas[SCAN_TWIN[cell]] - areas[cell]) * count for cell, count in logic.items() if cell in SCAN_TWIN)

    macro_area = 0.0
    for cell, count in macros.items():
        with open(os.path.join(options.sram_lef_dir, cell + ".lef")) as lef:
            width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read()).groups())
        macro_area += width * height * count

    placed_area = logic_area + scan_area + macro_area
    side = math.sqrt(placed_area / UTILIZATION)
    # the nearest whole number of 30.24 um steps, which hold whole sites and whole rows
    step = 30.24
    side = round(side / step) * step
    bands = sum(BANDS)

    print(f"logic cells {logic_cells} (without {buffers} buffers, {pads} pads, {sum(macros.values())} macros)")
    print(f"logic area {logic_area:.0f} um2, {flops} flops, scan adds {scan_area:.0f} um2")
    print(f"macro area {macro_area:.0f} um2")
    print(f"core side at {UTILIZATION:.0%} utilization: {side:.2f} um (floorplan bands need {bands:.0f} um)")
    if options.core_side:
        print(f"utilization at the configured CORE_SIDE {options.core_side:.2f} um: {placed_area / options.core_side ** 2:.3f}")


if __name__ == "__main__":
    main()
