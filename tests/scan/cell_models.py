#!/usr/bin/env python3
"""Cell models for the scan shift simulation, from the kit's Liberty."""

import argparse
import os
import re
import subprocess
import sys

KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
LIBERTY = [
    f"{KIT}/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib",
    f"{KIT}/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib",
]
MACRO_LIBERTY = f"{KIT}/sg13g2_sram/lib/{{}}_typ_1p20V_25C.lib"

# Yosys reads no statetable, so the clock gate is written here from its Liberty statetable:
# the enable is latched while CLK is low and gates the next high phase.
CLOCK_GATE = """
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable_latched;
  always @*
    if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
"""
WRITTEN_HERE = {"sg13g2_slgcp_1"}


def latch_block(block):
    body = block[1]
    targets = set(re.findall(r"(\w+) = ", body))
    names = re.sub(r"\d+'[bdho][0-9a-fA-FxzXZ_]+", "", body)
    inputs = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", names)) - targets - {"if", "else"})
    edges = " or ".join(f"posedge {name} or negedge {name}" for name in inputs)
    return f"always @({edges})\n" + body.replace(" = ", " <= ")


def cells_in(netlist):
    cells = set()
    with open(netlist) as text:
        for line in text:
            found = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\(", line)
            if found and found[1] not in ("module", "input", "output", "wire", "assign"):
                cells.add(found[1])
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="netlist whose cells need models")
    parser.add_argument("models", help="Verilog models to write")
    arguments = parser.parse_args()

    cells = cells_in(arguments.netlist)
    macros = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13"))
    wanted = sorted(cells - WRITTEN_HERE)
    print(f"cell_models: {len(cells)} cell types, {len(macros)} macros as ports only")

    # Map the Liberty functions, flip-flops and latches to Verilog, and give the macros their ports only.
    ports_only = arguments.models + ".macros"
    runs = [
        [f"read_liberty -ignore_miss_func {path}" for path in LIBERTY]
        + [f"select {' '.join(cell for cell in wanted if cell not in macros)}",
           f"write_verilog -noattr -selected {arguments.models}"],
        [f"read_liberty -lib {MACRO_LIBERTY.format(macro)}" for macro in macros]
        + [f"write_verilog -noattr -blackboxes {ports_only}"],
    ]
    for commands in runs:
        result = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], capture_output=True, text=True)
        if result.returncode != 0:
            sys.exit(f"cell_models: yosys failed\n{result.stdout}{result.stderr}")

    # Give the latches non-blocking assignments on any edge of their inputs. A latch that opens on the
    # edge where a flop behind it samples then passes the new bit after that flop took the old one, as
    # the hold check of shift mode guarantees in silicon. Verilator would run a plain always @* block
    # before the flop samples, whatever its assignments.
    with open(arguments.models) as text:
        mapped = text.read()
    mapped = re.sub(r"always @\*\n((?:    .*\n)+)", latch_block, mapped)
    with open(ports_only) as text:
        mapped += text.read()
    os.remove(ports_only)

    # Check that every cell has a model.
    missing = sorted(set(wanted) - set(re.findall(r"^module (\w+)", mapped, re.MULTILINE)))
    if missing:
        sys.exit(f"cell_models: no model for {', '.join(missing)}")
    with open(arguments.models, "w") as text:
        text.write(mapped + CLOCK_GATE)
    print(f"cell_models: wrote {arguments.models}")


if __name__ == "__main__":
    main()
