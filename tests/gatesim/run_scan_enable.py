#!/usr/bin/env python3
"""Functional simulation of the gate-level netlist with scan_en at 0 and at 1 while TEST_MODE is 0."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
from netlist import Netlist, apply_edits, output_pins  # noqa: E402

SRAM_MODELS = [os.path.join(ROOT, "tb", "models", f"RM_IHPSG13_2P_512x{width}_c2_bm_bist.v") for width in (16, 32)]
BENCH = os.path.join(HERE, "scan_enable_bench.cpp")
STIMULUS = os.path.join(ROOT, "tests", "cases", "traffic.mem")
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|dlyb|inv)_")
OUTPUTS = ["tx_clk", "tx_valid", "tx_mark", "tx_fault", *(f"tx_data[{bit}]" for bit in range(8)), "tdo"]
WRITE_LIMIT = 600
BUILD_LIMIT = 1200
RUN_LIMIT = 600

# case file ops, as the chip testbench plays them
OP_END = 0x00
OP_IDLE = 0x01
OP_BYTE = 0x02
OP_REPEAT = 0x03
OP_NOISE = 0x04
OP_SEED = 0x05
OP_PACKET = 0x10
OP_MARKER = 0x11
PACKET_BYTES = 10
MARKER_COUNTS = {0x5: "errors", 0x6: "skipped", 0x7: "closed"}


def say(message):
    print(f"run_scan_enable: {message}", flush=True)


def run(command, log, limit, **options):
    say(" ".join(command))
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit, **options)
        except subprocess.TimeoutExpired:
            say(f"{command[0]} ran over {limit} s, see {log}")
            return None
    return result.returncode


def expand_case(path):
    """Return the receive cycles of a case file (a byte or None), its expected packets and its end counts."""
    words = []
    with open(path) as text:
        for line in text:
            line = line.split("//")[0].strip()
            if line:
                words.append(int(line, 16))
    cycles = []
    packets = []
    counts = {}
    noise = 0
    index = 0
    while index < len(words) and words[index] >> 24 != OP_END:
        op, operand = words[index] >> 24, words[index] & 0xFFFFFF
        if op == OP_IDLE:
            cycles += [None] * operand
        elif op == OP_BYTE:
            cycles.append(operand & 0xFF)
        elif op == OP_REPEAT:
            cycles += [operand & 0xFF] * (operand >> 12)
        elif op == OP_NOISE:
            for _ in range(operand >> 12):
                noise = (noise * 1103515245 + 12345) & 0xFFFFFFFF
                cycles.append(min(255, max(0, (operand & 0xFF) + ((noise >> 16) & 15) - 8)))
        elif op == OP_SEED:
            noise = operand
        elif op == OP_PACKET:
            if operand & 0xFF != PACKET_BYTES:
                sys.exit(f"run_scan_enable: {path} word {index}: packet of {operand & 0xFF} bytes")
            packets.append("".join(f"{word & 0xFF:02x}" for word in words[index + 1:index + 1 + PACKET_BYTES]))
            index += PACKET_BYTES
        elif op == OP_MARKER and operand >> 20 in MARKER_COUNTS:
            counts[MARKER_COUNTS[operand >> 20]] = operand & 0xFFFFF
        index += 1
    cycles.append(None)
    return cycles, packets, counts


def check_output_pads(netlist):
    """Return the output pins whose pad has an undriven input, which would read Z in silicon."""
    pads = {pins.get("pad"): name for name, pins in netlist.pins.items()
            if netlist.cell[name].startswith("sg13g2_IOPad")}
    open_pins = []
    for pin in OUTPUTS:
        pad = pads.get(pin)
        net = netlist.pins[pad].get("c2p") if pad else None
        if net is None or net not in netlist.driver:
            open_pins.append(pin)
    return open_pins


def unqualified_enables(netlist):
    """Count the SCE pins, by cell, that the scan_en pad reaches through buffers and inverters alone."""
    pad = next((name for name, pins in netlist.pins.items() if pins.get("pad") == "scan_en"), None)
    if pad is None:
        sys.exit("run_scan_enable: no pad on scan_en")
    counts = {}
    nets = [netlist.pins[pad]["p2c"]]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cell[name]
            if PASS_THROUGH.match(cell):
                nets.append(netlist.output_net(name))
            elif pin == "SCE":
                counts[cell] = counts.get(cell, 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist of prc_chip")
    source.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--build", required=True, help="folder for the netlist copy, models and simulation")
    parser.add_argument("--case", help="netlist edit from tests/cases to apply to a copy first")
    parser.add_argument("--stimulus", default=STIMULUS, help="case file to play on the receive link")
    parser.add_argument("--both-low", action="store_true",
                        help="run the second simulation with scan_en at 0 as well and judge the simulation "
                             "alone, which must pass on any netlist")
    parser.add_argument("--seeds", default="1,2", help="random start values of the two runs")
    parser.add_argument("--threads", default="4", help="threads for OpenROAD and the Verilator build")
    arguments = parser.parse_args()
    started = time.time()
    os.makedirs(arguments.build, exist_ok=True)
    for stale in ("netlist.v", "case.v", "models.v", "stimulus.txt", "compare.log"):
        path = os.path.join(arguments.build, stale)
        if os.path.exists(path) and os.path.abspath(path) != os.path.abspath(arguments.netlist or ""):
            os.remove(path)

    # Write the netlist from the database if one is given.
    netlist = arguments.netlist
    if arguments.odb:
        if not os.path.isfile(arguments.odb):
            sys.exit(f"run_scan_enable: no database {arguments.odb}")
        netlist = os.path.join(arguments.build, "netlist.v")
        environment = dict(os.environ, SCAN_ODB=arguments.odb, SCAN_NETLIST=netlist)
        command = ["openroad", "-threads", arguments.threads, "-no_splash", "-exit",
                   os.path.join(ROOT, "tests", "scan", "write_netlist.tcl")]
        if run(command, os.path.join(arguments.build, "write_netlist.log"), WRITE_LIMIT, env=environment) != 0:
            sys.exit("run_scan_enable: write_verilog failed")
    if not os.path.isfile(netlist):
        sys.exit(f"run_scan_enable: no netlist {netlist}")
    say(f"netlist {netlist}")

    # Apply the bad input to a copy.
    if arguments.case:
        edited = os.path.join(arguments.build, "case.v")
        apply_edits(netlist, arguments.case, edited, say)
        netlist = edited

    # Write two-state cell models from the Liberty and leave the SRAMs to their own models.
    models = os.path.join(arguments.build, "models.v")
    command = [sys.executable, os.path.join(ROOT, "tests", "scan", "cell_models.py"), "--no-macros", netlist, models]
    if subprocess.run(command).returncode != 0:
        sys.exit("run_scan_enable: no cell models")

    # Check that every output pad has a driven input. Verilator has no Z, so an open one would read 0.
    pins = output_pins(models)
    for model in SRAM_MODELS:
        pins.update(output_pins(model))
    gates = Netlist(netlist, pins)
    open_pins = check_output_pads(gates)
    if open_pins:
        say(f"output pads with an undriven input, Z at the pin: {', '.join(open_pins)}")
        say("FAILED")
        sys.exit(1)
    say(f"every output pad of {', '.join(OUTPUTS)} has a driven input")

    # Look for scan enables taken from the pad without test_mode. A clock gate held open changes no
    # pin, because its registers keep their own enables, so only this trace finds an unqualified one.
    unqualified = unqualified_enables(gates)
    if unqualified:
        listed = ", ".join(f"{count} {cell}" for cell, count in sorted(unqualified.items()))
        say(f"trace: the scan_en pad reaches {sum(unqualified.values())} SCE pins through buffers alone: {listed}")
    else:
        say("trace: every SCE pin takes scan_en through logic, none from the pad through buffers alone")

    # Expand the case file into one entry a receive cycle, with the packets and counts it expects.
    if not os.path.isfile(arguments.stimulus):
        sys.exit(f"run_scan_enable: no stimulus {arguments.stimulus}")
    cycles, packets, counts = expand_case(arguments.stimulus)
    stimulus = os.path.join(arguments.build, "stimulus.txt")
    with open(stimulus, "w") as text:
        text.write(f"# {os.path.relpath(arguments.stimulus, ROOT)}, one receive cycle a line, -- for idle\n")
        for packet in packets:
            text.write(f"packet {packet}\n")
        for name, value in counts.items():
            text.write(f"{name} {value}\n")
        for value in cycles:
            text.write("--\n" if value is None else f"{value:02x}\n")
    say(f"stimulus {arguments.stimulus}: {len(cycles)} receive cycles, {sum(value is not None for value in cycles)} "
        f"bytes, {len(packets)} packets expected, counts {counts}")

    # Build the bench on the netlist.
    simulation = os.path.join(arguments.build, "obj")
    shutil.rmtree(simulation, ignore_errors=True)
    building = time.time()
    verilator = ["verilator", "--cc", "--exe", "--build", "-j", arguments.threads, "--top-module", "prc_chip",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                 "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
                 "--Mdir", simulation, "-o", "scan_enable_bench", models, *SRAM_MODELS, netlist, BENCH]
    if run(verilator, os.path.join(arguments.build, "verilator.log"), BUILD_LIMIT) != 0:
        sys.exit(f"run_scan_enable: Verilator failed, see {arguments.build}/verilator.log")
    say(f"built in {time.time() - building:.0f} s")

    # Run both chips side by side and compare their outputs.
    running = time.time()
    seeds = arguments.seeds.split(",")
    if len(seeds) != 2 or not all(seed.isdigit() and int(seed) > 0 for seed in seeds):
        sys.exit(f"run_scan_enable: --seeds takes two positive numbers, not {arguments.seeds}")
    second_scan_en = "0" if arguments.both_low else "1"
    say(f"second run with scan_en {second_scan_en}")
    log = os.path.join(arguments.build, "compare.log")
    command = [os.path.join(simulation, "scan_enable_bench"), stimulus, second_scan_en, *seeds]
    status = run(command, log, RUN_LIMIT)
    with open(log) as text:
        lines = text.read().splitlines()
    for line in lines:
        say(line)
    say(f"ran in {time.time() - running:.0f} s, exit {status}, {time.time() - started:.0f} s in all")
    simulated = status == 0 and "scan_enable: PASSED" in lines
    if not simulated and not any(line.startswith("scan_enable: FAILED") for line in lines):
        say("the testbench did not finish with a result")
    passed = simulated and (arguments.both_low or not unqualified)
    if unqualified and arguments.both_low:
        say("trace: not judged with --both-low, which checks the simulation alone")
    elif unqualified:
        say("trace: FAILED, scan_en reaches SCE pins unqualified")
    say("PASSED" if passed else "FAILED")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
