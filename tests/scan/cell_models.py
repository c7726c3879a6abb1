#!/usr/bin/env python3
"""Cell models for the gate-level simulations, from the kit's Liberty."""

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

# In four states the gate keeps its enable only while CLK is known, and the clock path has no delay.
CLOCK_GATE_FOUR_STATE = """
module sg13g2_slgcp_1 (CLK, GATE, SCE, GCLK);
  input CLK;
  input GATE;
  input SCE;
  output GCLK;
  reg enable_latched;
  always @*
    if (CLK === 1'b0) enable_latched = GATE | SCE;
    else if (CLK !== 1'b1 && enable_latched !== (GATE | SCE)) enable_latched = 1'bx;
  assign GCLK = CLK & enable_latched;
endmodule
"""
FOUR_STATE_TIMESCALE = "`timescale 1ns/1ps\n"
SEQUENTIAL = re.compile(r"always @(\*|\([^)]*\))\n((?:    .*\n)+)")
BRANCH = re.compile(r"(?:else )?(?:if \((\w+)\) )?(\w+) <?= ([^;]+);$")


def latch_block(block):
    body = block[1]
    targets = set(re.findall(r"(\w+) = ", body))
    names = re.sub(r"\d+'[bdho][0-9a-fA-FxzXZ_]+", "", body)
    inputs = sorted(set(re.findall(r"\b[A-Za-z_]\w*\b", names)) - targets - {"if", "else"})
    edges = " or ".join(f"posedge {name} or negedge {name}" for name in inputs)
    return f"always @({edges})\n" + body.replace(" = ", " <= ")


def merge(target, value):
    return f"{target} === {value} ? {target} : 1'bx"


def four_state_block(block):
    """Rewrite a flop or latch so that an unknown clock, enable or reset gives X, and Q has 1 ns of delay."""
    sensitivity, body = block[1], block[2]
    branches = []
    for line in body.splitlines():
        found = BRANCH.match(line.strip())
        if not found:
            sys.exit(f"cell_models: cannot read the sequential line '{line.strip()}'")
        branches.append(found.groups())
    target = branches[0][1]

    # List the tests in order of priority, each with the value it assigns.
    choices = []
    if sensitivity == "*":
        for index, (condition, _, value) in enumerate(branches):
            unknown = merge(target, value) if index == len(branches) - 1 else "1'bx"
            choices += [(f"{condition} === 1'b1", value), (f"{condition} !== 1'b0", unknown)]
    else:
        conditions = [condition for condition, _, _ in branches if condition]
        edges = re.findall(r"(posedge|negedge) (\w+)", sensitivity)
        clocks = [(edge, name) for edge, name in edges if name not in conditions]
        if len(clocks) != 1 or branches[-1][0]:
            sys.exit(f"cell_models: cannot find the clock of 'always @{sensitivity}'")
        edge, clock = clocks[0]
        for condition, _, value in branches[:-1]:
            choices += [(f"{condition} === 1'b1", value), (f"{condition} !== 1'b0", "1'bx")]
        value = branches[-1][2]
        settled = "1'b1" if edge == "posedge" else "1'b0"
        choices += [(f"{clock} !== {settled}", merge(target, value)), (None, value)]

    lines = [f"always @{sensitivity}\n"]
    for index, (test, value) in enumerate(choices):
        keyword = "if" if index == 0 else "else if" if test else "else"
        condition = f" ({test})" if test else ""
        lines.append(f"    {keyword}{condition} {target} <= #1 {value};\n")
    return "".join(lines)


def four_state_mux(module):
    """Write a two-input mux as a conditional, so a select at X with equal inputs gives that input."""
    name = module[1]
    ports = module[2]
    body = re.sub(r"\n  (wire _\d+_;|assign .*;)", "", module[3])
    return f"module {name}({ports});{body}\n  assign X = S ? A1 : A0;\nendmodule"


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
    parser.add_argument("--four-state", action="store_true",
                        help="models for Icarus: X on unknown clocks, enables and resets, 1 ns on Q, "
                             "and no macros, whose simulation models come from the testbench")
    parser.add_argument("--no-macros", action="store_true",
                        help="two-state models without the macros, for a testbench that brings their models")
    arguments = parser.parse_args()

    cells = cells_in(arguments.netlist)
    macros = sorted(cell for cell in cells if cell.startswith("RM_IHPSG13"))
    wanted = sorted(cells - WRITTEN_HERE)
    macros_left_out = arguments.four_state or arguments.no_macros
    macro_note = "left to the testbench" if macros_left_out else "as ports only"
    print(f"cell_models: {len(cells)} cell types, {len(macros)} macros {macro_note}")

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

    with open(arguments.models) as text:
        mapped = text.read()
    if arguments.four_state:
        # Rewrite the flops, latches and muxes for four states
        mapped = SEQUENTIAL.sub(four_state_block, mapped)
        mapped = re.sub(r"module (sg13g2_mux2_\d+)\(([^)]*)\);(.*?)\nendmodule", four_state_mux, mapped,
                        flags=re.DOTALL)
    else:
        # Give the latches non-blocking assignments on any edge of their inputs. A latch that opens on
        # the edge where a flop behind it samples then passes the new bit after that flop took the old
        # one, as the hold check of shift mode guarantees in silicon. Verilator would run a plain
        # always @* block before the flop samples, whatever its assignments.
        mapped = re.sub(r"always @\*\n((?:    .*\n)+)", latch_block, mapped)
        if not arguments.no_macros:
            with open(ports_only) as text:
                mapped += text.read()
    os.remove(ports_only)

    # Check that every cell has a model.
    written = set(re.findall(r"^module (\w+)", mapped, re.MULTILINE))
    missing = sorted(set(wanted) - written - (set(macros) if macros_left_out else set()))
    if missing:
        sys.exit(f"cell_models: no model for {', '.join(missing)}")
    with open(arguments.models, "w") as text:
        if arguments.four_state:
            text.write(FOUR_STATE_TIMESCALE + mapped + CLOCK_GATE_FOUR_STATE)
        else:
            text.write(mapped + CLOCK_GATE)
    print(f"cell_models: wrote {arguments.models}")


if __name__ == "__main__":
    main()
