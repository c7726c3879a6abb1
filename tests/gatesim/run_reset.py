#!/usr/bin/env python3
"""Four-state reset simulation of the gate-level netlist in Icarus Verilog."""

import argparse
import os
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
from netlist import apply_edits  # noqa: E402

SRAM_MODELS = [os.path.join(ROOT, "tb", "models", f"RM_IHPSG13_2P_512x{width}_c2_bm_bist.v") for width in (16, 32)]
BENCH = os.path.join(HERE, "reset_bench.v")
COMPILE_LIMIT = 600
RUN_LIMIT = 600


def say(message):
    print(f"run_reset: {message}", flush=True)


def run(command, log, limit, **options):
    say(" ".join(command))
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=limit, **options)
        except subprocess.TimeoutExpired:
            say(f"{command[0]} ran over {limit} s, see {log}")
            return None
    return result.returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="gate-level netlist of prc_chip")
    source.add_argument("--odb", help="database to write the netlist from")
    parser.add_argument("--build", required=True, help="folder for the netlist copy, models and simulation")
    parser.add_argument("--case", help="netlist edit from tests/cases to apply to a copy first")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)
    for stale in ("netlist.v", "case.v", "models.v", "reset.vvp", "reset.log"):
        path = os.path.join(arguments.build, stale)
        if os.path.exists(path) and os.path.abspath(path) != os.path.abspath(arguments.netlist or ""):
            os.remove(path)

    # Write the netlist from the database if one is given.
    netlist = arguments.netlist
    if arguments.odb:
        netlist = os.path.join(arguments.build, "netlist.v")
        environment = dict(os.environ, SCAN_ODB=arguments.odb, SCAN_NETLIST=netlist)
        command = ["openroad", "-threads", "1", "-no_splash", "-exit",
                   os.path.join(ROOT, "tests", "scan", "write_netlist.tcl")]
        if run(command, os.path.join(arguments.build, "write_netlist.log"), COMPILE_LIMIT, env=environment) != 0:
            sys.exit("run_reset: write_verilog failed")
    if not os.path.isfile(netlist):
        sys.exit(f"run_reset: no netlist {netlist}")
    say(f"netlist {netlist}")

    # Apply the bad input to a copy.
    if arguments.case:
        edited = os.path.join(arguments.build, "case.v")
        apply_edits(netlist, arguments.case, edited, say)
        netlist = edited

    # Write four-state cell models from the Liberty.
    models = os.path.join(arguments.build, "models.v")
    command = [sys.executable, os.path.join(ROOT, "tests", "scan", "cell_models.py"), "--four-state", netlist, models]
    if subprocess.run(command).returncode != 0:
        sys.exit("run_reset: no cell models")

    # Compile and run the testbench.
    started = time.time()
    program = os.path.join(arguments.build, "reset.vvp")
    command = ["iverilog", "-g2005", "-s", "reset_bench", "-o", program, models, *SRAM_MODELS, netlist, BENCH]
    status = run(command, os.path.join(arguments.build, "iverilog.log"), COMPILE_LIMIT)
    if status != 0:
        sys.exit(f"run_reset: iverilog failed, see {arguments.build}/iverilog.log")
    say(f"compiled in {time.time() - started:.0f} s")
    started = time.time()
    log = os.path.join(arguments.build, "reset.log")
    status = run(["vvp", "-n", program], log, RUN_LIMIT)
    with open(log) as text:
        lines = text.read().splitlines()
    for line in lines:
        say(line)
    say(f"ran in {time.time() - started:.0f} s, exit {status}")
    passed = status == 0 and "reset: PASSED" in lines
    if not passed and not any(line.startswith("reset: FAILED") for line in lines):
        say("the testbench did not finish with a result")
    say("PASSED" if passed else "FAILED")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
