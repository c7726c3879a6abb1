#!/usr/bin/env python3
# TAP register map

import argparse
import csv
import difflib
import io
import re
import sys
import textwrap
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SOURCE = ROOT / "doc" / "tap_registers.toml"
DOC = ROOT / "doc" / "interface.rst"
RTL = ROOT / "rtl"
MARKER = ".. tap_map"
TEXT_WIDTH = 60


def fail(message):
    print(f"tap_map: {message}", file=sys.stderr)
    sys.exit(1)


def bit_range(bits):
    parts = [int(part) for part in bits.split(":")]
    return parts[0], parts[-1]


def register_length(register):
    return max(bit_range(field["bits"])[0] for field in register["fields"]) + 1


def plain(text):
    return text.replace("``", "")


def hex_code(code):
    return f"0x{code:X}"


def code_list(codes):
    # Write runs of three or more codes as a range.
    groups = []
    for code in sorted(codes):
        if groups and code == groups[-1][-1] + 1:
            groups[-1].append(code)
        else:
            groups.append([code])
    words = []
    for group in groups:
        if len(group) >= 3:
            words.append(f"{hex_code(group[0])} to {hex_code(group[-1])}")
        else:
            words.extend(hex_code(code) for code in group)
    return ", ".join(words)


def load(path):
    with open(path, "rb") as handle:
        source = tomllib.load(handle)
    registers = {register["name"]: register for register in source["register"]}

    # check the source against itself
    codes = [instruction["code"] for instruction in source["instruction"]]
    if len(set(codes)) != len(codes):
        fail(f"{path}: an instruction code is used twice")
    if sum(1 for instruction in source["instruction"] if instruction.get("unassigned")) != 1:
        fail(f"{path}: exactly one instruction must take the unassigned codes")
    for instruction in source["instruction"]:
        if instruction["name"] not in registers:
            fail(f"{path}: instruction {instruction['name']} has no register")
    for register in source["register"]:
        covered = []
        for field in register["fields"]:
            msb, lsb = bit_range(field["bits"])
            if msb < lsb:
                fail(f"{path}: {register['name']}.{field['name']} has bits {field['bits']}")
            covered.extend(range(lsb, msb + 1))
        if sorted(covered) != list(range(register_length(register))):
            fail(f"{path}: the fields of {register['name']} overlap or leave a gap")
    bist_length = register_length(registers["MBIST_STATUS"])
    if bist_length != 2 + 5 + source["tap"]["angles"]:
        fail(f"{path}: MBIST_STATUS has {bist_length} bits, not 2 + 5 + {source['tap']['angles']}")

    source["registers"] = registers
    ir_codes = range(1 << source["tap"]["ir_length"])
    source["unassigned"] = [code for code in ir_codes if code not in codes]
    return source


def simple_table(header, rows, limits):
    # Wrap long cells onto continuation lines, whose first column stays empty as the format requires.
    wrapped = []
    for row in [header] + rows:
        cells = [textwrap.wrap(cell, limit) if limit else [cell] for cell, limit in zip(row, limits)]
        wrapped.append(cells)
    widths = [max(len(line) for cells in wrapped for line in cells[column]) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)

    lines = [border]
    for index, cells in enumerate(wrapped):
        height = max(len(cell) for cell in cells)
        for line_index in range(height):
            parts = [(cell[line_index] if line_index < len(cell) else "").ljust(width)
                     for cell, width in zip(cells, widths)]
            lines.append("  ".join(parts).rstrip())
        if index == 0:
            lines.append(border)
    lines.append(border)
    return lines


def instruction_table(source):
    rows = []
    for instruction in source["instruction"]:
        code = hex_code(instruction["code"])
        if instruction.get("unassigned"):
            code = f"{code}, {code_list(source['unassigned'])}"
        length = register_length(source["registers"][instruction["name"]])
        rows.append([f"``{instruction['name']}``", code, str(length), instruction["capture"],
                     instruction["update"]])
    header = ["instruction", "code", "bits", "Capture-DR loads", "Update-DR writes"]
    return simple_table(header, rows, [0, 10, 0, 44, 0])


def field_table(source):
    rows = []
    for register in source["register"]:
        for field in register["fields"]:
            rows.append([f"``{register['name']}``", field["bits"], f"``{field['name']}``", field["reset"],
                         field["access"], field["meaning"]])
    header = ["register", "bits", "field", "reset", "access", "meaning"]
    return simple_table(header, rows, [0, 0, 0, 0, 0, TEXT_WIDTH])


TABLES = {"instructions": instruction_table, "fields": field_table}


def render_doc(text, source):
    lines = text.splitlines()
    output = []
    found = set()
    index = 0
    while index < len(lines):
        line = lines[index]
        output.append(line)
        index += 1
        match = re.match(re.escape(MARKER) + r" (\w+):", line)
        if not match:
            continue
        name = match.group(1)
        if name not in TABLES:
            fail(f"unknown table {name} in the document")
        end = index
        while end < len(lines) and lines[end].strip() != f"{MARKER} end":
            end += 1
        if end == len(lines):
            fail(f"table {name} has no end line in the document")
        output.append("")
        output.extend(TABLES[name](source))
        output.append("")
        output.append(lines[end])
        found.add(name)
        index = end + 1
    missing = set(TABLES) - found
    if missing:
        fail(f"the document has no place for the table(s) {', '.join(sorted(missing))}")
    return "\n".join(output) + "\n"


def check_rtl(source, rtl):
    errors = []
    tap = (rtl / "prc_tap.sv").read_text()
    core = (rtl / "prc_core.sv").read_text()

    # compare codes, IDCODE, IR capture and angles
    opcodes = {name: int(value, 16) for name, value in
               re.findall(r"localparam logic \[3:0\] OPCODE_(\w+)\s*=\s*4'h([0-9A-Fa-f]);", tap)}
    for instruction in source["instruction"]:
        name = instruction["name"]
        if instruction.get("unassigned"):
            if name in opcodes:
                errors.append(f"{name} has its own code in the RTL")
        elif opcodes.get(name) != instruction["code"]:
            errors.append(f"{name} is {opcodes.get(name)} in the RTL, {instruction['code']} in the source")
    extra = set(opcodes) - {instruction["name"] for instruction in source["instruction"]}
    if extra:
        errors.append(f"the RTL decodes {', '.join(sorted(extra))}, which the source lacks")

    idcode = re.search(r"parameter logic \[31:0\] IDCODE = 32'h([0-9A-Fa-f_]+)", tap)
    value = 0
    for field in source["registers"]["IDCODE"]["fields"]:
        value |= int(field["reset"], 0) << bit_range(field["bits"])[1]
    if not idcode or int(idcode.group(1).replace("_", ""), 16) != value:
        errors.append(f"IDCODE in the RTL differs from 0x{value:08X}")

    captures = set(re.findall(r"ir_shift <= 4'b([01]{4});", tap))
    if captures != {f"{source['tap']['ir_capture']:04b}"}:
        errors.append(f"the RTL captures {sorted(captures)} in the instruction register")

    angles = re.search(r"parameter int ANGLES = (\d+)", core)
    if not angles or int(angles.group(1)) != source["tap"]["angles"]:
        errors.append("ANGLES in prc_core differs from the source")
    return errors


def write_csv(source, path):
    buffer = io.StringIO()
    buffer.write("# Portolan-PRC TAP register map\n")
    buffer.write("# Generated by scripts/tap_map.py from doc/tap_registers.toml. Do not edit.\n")
    buffer.write(f"# Instruction register {source['tap']['ir_length']} bits, captures "
                 f"0b{source['tap']['ir_capture']:04b}. Every register shifts LSB first. "
                 f"MBIST_STATUS is given for {source['tap']['angles']} angles.\n")
    writer = csv.writer(buffer, lineterminator="\n")
    writer.writerow(["instruction", "code", "length", "field", "msb", "lsb", "reset", "access", "capture",
                     "update", "meaning"])

    # write every field, then the codes that select BYPASS too
    rows = 0
    for instruction in source["instruction"]:
        codes = [instruction["code"]]
        if instruction.get("unassigned"):
            codes += source["unassigned"]
        register = source["registers"][instruction["name"]]
        for code in codes:
            for field in register["fields"]:
                msb, lsb = bit_range(field["bits"])
                writer.writerow([instruction["name"], hex_code(code), register_length(register), field["name"],
                                 msb, lsb, field["reset"], field["access"], plain(instruction["capture"]),
                                 instruction["update"], plain(field["meaning"])])
                rows += 1
    Path(path).write_text(buffer.getvalue())
    print(f"tap_map: wrote {rows} rows to {path}")


def main():
    parser = argparse.ArgumentParser(description="TAP register tables and register map from one source")
    parser.add_argument("mode", choices=["doc", "check", "csv"])
    parser.add_argument("output", nargs="?", help="register map file (csv mode)")
    parser.add_argument("--source", default=SOURCE, type=Path)
    parser.add_argument("--doc", default=DOC, type=Path)
    parser.add_argument("--rtl", default=RTL, type=Path)
    arguments = parser.parse_args()

    print(f"tap_map: reading {arguments.source}")
    source = load(arguments.source)

    if arguments.mode == "csv":
        if not arguments.output:
            fail("csv mode needs an output file")
        write_csv(source, arguments.output)
        return

    current = arguments.doc.read_text()
    expected = render_doc(current, source)

    if arguments.mode == "doc":
        if expected == current:
            print(f"tap_map: {arguments.doc} is up to date")
        else:
            arguments.doc.write_text(expected)
            print(f"tap_map: rewrote the tables in {arguments.doc}")
        return

    # check the document and the RTL against the source
    print(f"tap_map: comparing the tables in {arguments.doc}")
    status = 0
    if expected != current:
        diff = difflib.unified_diff(current.splitlines(), expected.splitlines(), str(arguments.doc),
                                    "from the source", lineterm="")
        print("\n".join(diff))
        print("tap_map: the document's tables differ from the source")
        status = 1
    print(f"tap_map: comparing codes, IDCODE, IR capture and ANGLES in {arguments.rtl}")
    for error in check_rtl(source, arguments.rtl):
        print(f"tap_map: {error}")
        status = 1
    print("tap_map: check FAILED" if status else "tap_map: check passed")
    sys.exit(status)


if __name__ == "__main__":
    main()
