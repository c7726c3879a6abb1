#!/usr/bin/env python3
"""Scan shift simulation of the stitched netlist."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

from netlist import Netlist, apply_edits, output_pins

HERE = os.path.dirname(os.path.abspath(__file__))
CHAINS = 8
BROKEN_CHAIN = 3
PASS_THROUGH = re.compile(r"sg13g2_(buf|dlygate|dlyb)")
INVERTER = re.compile(r"sg13g2_inv")


def say(message):
    print(f"run_shift: {message}", flush=True)


def run(command, log, **options):
    say(" ".join(command))
    with open(log, "w") as output:
        result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, **options)
    return result.returncode


def read_chain_files(folder):
    """Return the header and the elements of each chain file that the flow wrote."""
    chains = []
    for chain in range(CHAINS):
        header = {}
        elements = []
        path = os.path.join(folder, f"chain_{chain}.txt")
        if not os.path.isfile(path):
            sys.exit(f"run_shift: no chain order file {path}")
        with open(path) as text:
            for line in text:
                found = re.match(r"# (\w+) (\S+)$", line.strip())
                if found:
                    header[found[1]] = found[2]
                elif line.strip() and not line.startswith("#"):
                    position, name, cell, tree, edge, *mark = line.split()
                    elements.append({"kind": "lockup" if position == "-" else "flop", "name": name, "cell": cell,
                                     "tree": tree, "edge": edge, "inverted": int(mark == ["inverted"])})
        chains.append({"header": header, "elements": elements})
    return chains


class Tracer:
    """Follow scan connections and clocks through the netlist's buffers, hold cells and inverters."""

    def __init__(self, netlist):
        self.netlist = netlist
        self.pad_of = {}
        for name, cell in netlist.cell.items():
            if cell.startswith("sg13g2_IOPad") and "pad" in netlist.pins[name]:
                self.pad_of[netlist.pins[name]["pad"]] = name

    def pad(self, port):
        if port not in self.pad_of:
            sys.exit(f"run_shift: no pad on port {port}")
        return self.pad_of[port]

    def source(self, net):
        """Return the instance that drives a net and whether the path inverts."""
        inverted = 0
        while True:
            if net not in self.netlist.driver:
                return None, inverted
            name = self.netlist.driver[net][0]
            cell = self.netlist.cell[name]
            if PASS_THROUGH.match(cell):
                net = self.netlist.pins[name]["A"]
            elif INVERTER.match(cell):
                inverted ^= 1
                net = self.netlist.pins[name]["A"]
            else:
                return name, inverted

    def clock(self, name, pin):
        """Return the clock tree and active edge of a clock pin, as the flow's chain files name them."""
        net = self.netlist.pins[name].get(pin)
        inverted = 0
        while True:
            driver, flip = self.source(net)
            inverted ^= flip
            if driver is None:
                sys.exit(f"run_shift: clock of {name} has no driver")
            edge = "fall" if inverted else "rise"
            cell = self.netlist.cell[driver]
            if "/u_rx_clock_mux/" in driver:
                return "rx_clk", edge
            if "/u_tx_clock_mux/" in driver:
                return "tx_div", edge
            if cell.startswith("sg13g2_IOPad"):
                return self.netlist.pins[driver]["pad"], edge
            if cell.startswith("sg13g2_slgcp"):
                net = self.netlist.pins[driver]["CLK"]
                continue
            sys.exit(f"run_shift: clock of {name} comes from {driver} ({cell})")

    def scan_sinks(self, net, inverted, scan_muxes):
        """Return the scan pins that a net reaches, with the polarity on the way."""
        found = []
        for name, pin in self.netlist.loads.get(net, []):
            cell = self.netlist.cell[name]
            if PASS_THROUGH.match(cell) or INVERTER.match(cell):
                flip = inverted ^ 1 if INVERTER.match(cell) else inverted
                found += self.scan_sinks(self.netlist.output_net(name), flip, scan_muxes)
            elif ((cell.startswith("sg13g2_sdf") and pin == "SCD") or (cell.startswith("sg13g2_dllrq") and pin == "D")
                  or (name in scan_muxes and pin == "A1")):
                found.append((name, inverted))
        return found

    def tied_low(self, name, pin):
        driver, inverted = self.source(self.netlist.pins[name].get(pin))
        return driver is not None and self.netlist.cell[driver] == "sg13g2_tielo" and not inverted


def trace_chains(tracer):
    """Trace every chain from its rx_data pad to the mux in front of its tx_data pad."""
    netlist = tracer.netlist
    failures = []
    scan_mux = {}
    for chain in range(CHAINS):
        pad = tracer.pad(f"tx_data[{chain}]")
        mux, inverted = tracer.source(netlist.pins[pad]["c2p"])
        if mux is None or not netlist.cell[mux].startswith("sg13g2_mux2") or inverted:
            failures.append(f"tx_data[{chain}] has no scan output mux in front of its pad")
        scan_mux[chain] = mux
    scan_muxes = set(scan_mux.values())

    chains = []
    on_chain = {}
    for chain in range(CHAINS):
        elements = []
        net = netlist.pins[tracer.pad(f"rx_data[{chain}]")]["p2c"]
        inverted = 0
        while True:
            sinks = tracer.scan_sinks(net, inverted, scan_muxes)
            if len(sinks) != 1:
                last = elements[-1]["name"] if elements else f"rx_data[{chain}]"
                failures.append(f"chain {chain}: {len(sinks)} scan pins follow {last}")
                break
            name, inverted = sinks[0]
            cell = netlist.cell[name]
            if name in scan_muxes:
                if name != scan_mux[chain]:
                    failures.append(f"chain {chain} ends on {name}")
                break
            if name in on_chain:
                failures.append(f"chain {chain}: {name} is met twice")
                break
            if cell.startswith("sg13g2_dllrq"):
                tree, edge = tracer.clock(name, "GATE_N")
                edge = "low" if edge == "rise" else "high"
                kind = "lockup"
            else:
                tree, edge = tracer.clock(name, "CLK")
                kind = "flop"
            elements.append({"kind": kind, "name": name, "cell": cell, "tree": tree, "edge": edge,
                             "inverted": inverted})
            on_chain[name] = chain
            net = netlist.pins[name]["Q"]
        chains.append({"elements": elements, "scan_out_inverted": inverted})

    # Count the shift cycles as the flow does. A lockup latch adds none, and a falling-edge flop right
    # behind a rising-edge one takes the same bit in the same cycle.
    for chain in chains:
        cycles = 0
        previous = None
        between = 0
        for element in chain["elements"]:
            if element["kind"] == "lockup":
                between += 1
                continue
            cycles += 1
            launch_edge = previous["edge"] if previous else "rise"
            if element["edge"] == "fall" and launch_edge == "rise" and not between:
                cycles -= 1
            previous = element
            between = 0
        chain["flops"] = sum(element["kind"] == "flop" for element in chain["elements"])
        chain["lockups"] = len(chain["elements"]) - chain["flops"]
        chain["cycles"] = cycles

    # Every scan flop off the chains must have its scan pins tied low.
    off_chain = 0
    for name, cell in netlist.cell.items():
        if not cell.startswith("sg13g2_sdf") or name in on_chain:
            continue
        off_chain += 1
        if not (tracer.tied_low(name, "SCE") and tracer.tied_low(name, "SCD")):
            failures.append(f"scan flop {name} is on no chain and its scan pins are not tied low")
    return chains, off_chain, failures


def compare_chains(traced, flow_chains):
    """Return the differences between the traced chains and the flow's chain files, and the resized cells."""
    differences = []
    resized = 0
    for chain, (mine, theirs) in enumerate(zip(traced, flow_chains)):
        header = theirs["header"]
        expected = {"scan_in": f"rx_data[{chain}]", "scan_out": f"tx_data[{chain}]", "flops": str(mine["flops"]),
                    "lockups": str(mine["lockups"]), "shift_cycles": str(mine["cycles"]),
                    "scan_out_inverted": str(mine["scan_out_inverted"])}
        for key, value in expected.items():
            if header.get(key) != value:
                differences.append(f"chain {chain}: {key} is {header.get(key)} in chain_{chain}.txt, "
                                   f"{value} in the netlist")
        for position, (element, listed) in enumerate(zip(mine["elements"], theirs["elements"])):
            fields = ("kind", "name", "tree", "edge", "inverted")
            if any(element[field] != listed[field] for field in fields):
                differences.append(f"chain {chain}: element {position + 1} is "
                                   f"{' '.join(str(listed[field]) for field in fields)} in chain_{chain}.txt, "
                                   f"{' '.join(str(element[field]) for field in fields)} in the netlist")
                break
            resized += element["cell"] != listed["cell"]
        else:
            if len(mine["elements"]) != len(theirs["elements"]):
                differences.append(f"chain {chain}: {len(theirs['elements'])} elements in chain_{chain}.txt, "
                                   f"{len(mine['elements'])} in the netlist")
    return differences, resized


def lockup_places(chain):
    """Return each lockup latch of a chain with the flop positions on either side."""
    places = []
    position = 0
    for element in chain["elements"]:
        if element["kind"] == "flop":
            position += 1
        else:
            places.append((element, position))
    return places


def write_chain_views(chains, source, table_path, order_path):
    """Write the chain table with its lockup latches, and the order of every chain from scan in."""
    with open(table_path, "w") as table:
        table.write(f"# Portolan-PRC scan chains, traced from {source}\n")
        table.write("# Shift with TEST_MODE set through SCAN_SETUP and scan_en high. A lockup latch adds no cycle.\n")
        table.write(f"# {'chain':<5}  {'scan_in':<11}  {'scan_out':<11}  {'flops':>5}  {'lockups':>7}  "
                    f"{'shift_cycles':>12}  {'inverted':>8}\n")
        for index, chain in enumerate(chains):
            table.write(f"  {index:<5}  {f'rx_data[{index}]':<11}  {f'tx_data[{index}]':<11}  {chain['flops']:>5}  "
                        f"{chain['lockups']:>7}  {chain['cycles']:>12}  {chain['scan_out_inverted']:>8}\n")
        table.write("# lockup latches: chain, instance, clock tree of GATE_N, the flop positions before and after\n")
        for index, chain in enumerate(chains):
            for element, position in lockup_places(chain):
                table.write(f"  {index:<5}  {element['name']:<20}  {element['tree']:<7}  {position:>4}  "
                            f"{position + 1:>4}\n")
    with open(order_path, "w") as order:
        order.write(f"# Portolan-PRC scan chain order, traced from {source}\n")
        order.write("# chain position instance cell clock edge, from scan in; a lockup latch has position -\n")
        for index, chain in enumerate(chains):
            position = 0
            for element in chain["elements"]:
                if element["kind"] == "flop":
                    position += 1
                mark = " inverted" if element["inverted"] else ""
                place = position if element["kind"] == "flop" else "-"
                order.write(f"{index} {place} {element['name']} {element['cell']} {element['tree']} "
                            f"{element['edge']}{mark}\n")


def cut_chain(netlist, broken, flop):
    """Tie the scan input of one flop low, as an open scan connection would leave it."""
    with open(netlist) as text:
        source = text.read()
    start = source.find("\\" + flop + " ")
    if start < 0:
        sys.exit(f"run_shift: {flop} is not in {netlist}")
    end = source.find(";", start)
    instance, count = re.subn(r"\.SCD\([^)]*\)", ".SCD(1'b0)", source[start:end])
    if count != 1:
        sys.exit(f"run_shift: {flop} has {count} SCD connections")
    with open(broken, "w") as text:
        text.write(source[:start] + instance + source[end:])


def simulate(name, netlist, models, spec, folder, seed, threads):
    """Build the bench on one netlist and run it; return whether it passed."""
    build = os.path.join(folder, name)
    shutil.rmtree(build, ignore_errors=True)
    os.makedirs(build)
    started = time.time()
    verilator = ["verilator", "--cc", "--exe", "--build", "-j", threads, "--top-module", "prc_chip",
                 "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
                 "--x-assign", "unique", "--x-initial", "unique", "-CFLAGS", "-O1",
                 "--Mdir", build, "-o", "shift_bench",
                 models, netlist, os.path.join(HERE, "shift_bench.cpp")]
    if run(verilator, os.path.join(build, "verilator.log")) != 0:
        say(f"{name}: Verilator failed, see {build}/verilator.log")
        return False
    say(f"{name}: built in {time.time() - started:.0f} s")
    started = time.time()
    bench = [os.path.join(build, "shift_bench"), spec, str(seed),
             f"+verilator+seed+{seed}", "+verilator+rand+reset+2"]
    say(" ".join(bench))
    result = subprocess.run(bench, capture_output=True, text=True)
    with open(os.path.join(build, "shift.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    for line in result.stdout.splitlines():
        say(f"{name}: {line}")
    say(f"{name}: ran in {time.time() - started:.1f} s, exit {result.returncode}")
    return result.returncode == 0 and "shift: PASSED" in result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="stitched database")
    source.add_argument("--netlist", help="stitched netlist, such as the flow's final one")
    parser.add_argument("--chains", required=True, help="folder of the flow's chain order files")
    parser.add_argument("--build", required=True, help="folder for the netlist and the simulation")
    parser.add_argument("--case", help="netlist edit from tests/cases to apply to a copy first")
    parser.add_argument("--only", choices=["stitched", "broken"], help="run one case and return its result")
    parser.add_argument("--table", help="chain table to write, scan_chains.txt in the build folder by default")
    parser.add_argument("--order", help="chain order to write, scan_order.txt in the build folder by default")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", default="4", help="threads for OpenROAD and the Verilator build")
    arguments = parser.parse_args()
    os.makedirs(arguments.build, exist_ok=True)

    # Write the netlist from the database unless one is given.
    if arguments.netlist:
        netlist = arguments.netlist
        if not os.path.isfile(netlist):
            sys.exit(f"run_shift: no netlist {netlist}")
        say(f"netlist {netlist}")
    else:
        netlist = os.path.join(arguments.build, "stitched.v")
        environment = dict(os.environ, SCAN_ODB=arguments.odb, SCAN_NETLIST=netlist)
        command = ["openroad", "-threads", arguments.threads, "-no_splash", "-exit",
                   os.path.join(HERE, "write_netlist.tcl")]
        if run(command, os.path.join(arguments.build, "write_netlist.log"), env=environment) != 0:
            sys.exit("run_shift: write_verilog failed")
    source_name = os.path.basename(netlist)

    # Apply the bad input to a copy.
    if arguments.case:
        edited = os.path.join(arguments.build, "case.v")
        apply_edits(netlist, arguments.case, edited, say)
        netlist = edited

    # Write the cell models, which also give the pin directions for the trace.
    models = os.path.join(arguments.build, "models.v")
    if subprocess.run([sys.executable, os.path.join(HERE, "cell_models.py"), netlist, models]).returncode != 0:
        sys.exit("run_shift: no cell models")

    # Trace the chains in the netlist and hold them to the flow's chain files.
    started = time.time()
    tracer = Tracer(Netlist(netlist, output_pins(models)))
    chains, off_chain, failures = trace_chains(tracer)
    differences, resized = compare_chains(chains, read_chain_files(arguments.chains))
    for index, chain in enumerate(chains):
        latches = ", ".join(f"{element['name']} after flop {position}" for element, position in lockup_places(chain))
        say(f"trace: chain {index} rx_data[{index}] to tx_data[{index}]: {chain['flops']} flops, "
            f"{chain['lockups']} lockup{'' if chain['lockups'] == 1 else 's'} ({latches or 'none'}), "
            f"{chain['cycles']} shift cycles")
    flops = [chain["flops"] for chain in chains]
    say(f"trace: {sum(flops)} flops on {CHAINS} chains, {min(flops)} to {max(flops)} a chain, "
        f"{sum(chain['lockups'] for chain in chains)} lockups, {off_chain} scan flops off the chains")
    if resized:
        say(f"trace: {resized} chain elements have another cell in the netlist than in {arguments.chains}")
    for finding in failures + differences:
        say(f"trace: {finding}")
    say(f"trace: {time.time() - started:.0f} s")
    if failures or differences:
        say(f"trace: FAILED, {len(failures)} findings in the netlist, {len(differences)} differences from "
            f"{arguments.chains}")
        sys.exit(1)
    say(f"trace: the netlist gives the order of {arguments.chains}")

    table = arguments.table or os.path.join(arguments.build, "scan_chains.txt")
    order = arguments.order or os.path.join(arguments.build, "scan_order.txt")
    write_chain_views(chains, source_name, table, order)
    say(f"trace: wrote {table} and {order}")

    # List each chain's shift cycles and polarity for the bench.
    spec = os.path.join(arguments.build, "chains.txt")
    with open(spec, "w") as text:
        for index, chain in enumerate(chains):
            text.write(f"{index} {chain['cycles']} {chain['scan_out_inverted']}\n")

    results = {}
    if arguments.only in (None, "stitched"):
        results["stitched"] = simulate("stitched", netlist, models, spec, arguments.build, arguments.seed,
                                       arguments.threads)

    # Cut one chain in the middle, which the simulation must report.
    if arguments.only in (None, "broken"):
        middle = [element for element in chains[BROKEN_CHAIN]["elements"] if element["kind"] == "flop"]
        flop = middle[len(middle) // 2]["name"]
        broken = os.path.join(arguments.build, "broken.v")
        cut_chain(netlist, broken, flop)
        say(f"broken: scan input of {flop} on chain {BROKEN_CHAIN} tied low")
        results["broken"] = simulate("broken", broken, models, spec, arguments.build, arguments.seed,
                                     arguments.threads)

    if arguments.only:
        sys.exit(0 if results[arguments.only] else 1)
    say(f"stitched netlist {'passes' if results['stitched'] else 'FAILS'}, "
        f"broken netlist {'FAILS as it must' if not results['broken'] else 'passes, so the check is blind'}")
    sys.exit(0 if results["stitched"] and not results["broken"] else 1)


if __name__ == "__main__":
    main()
