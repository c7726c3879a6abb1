#!/usr/bin/env python3
"""Release 1.2 bench runs, unit benches, mutants and coverage"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELLS = ROOT / "tests" / "eco" / "cell_models.sv"
CORE_BENCH = ROOT / "tests" / "eco" / "flat_fault_core_tb.sv"
MUTANTS = ROOT / "tests" / "cases"
PERIOD_NS = "8.333"
JOBS = 4
BUILD_LIMIT = 1200
RUN_LIMIT = 300

# Verilator settings of the sign-off bench check, with the kit cells modelled in tests/eco
VERILATOR = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
             "--x-initial", "unique", "--x-assign", "unique", "--output-split", "30000",
             "--output-split-cfuncs", "1000", "--top-module", "prc_tb", "-o", "bench"]
NO_PCH = ["VK_PCH_I_FAST=", "VK_PCH_I_SLOW="]

# The bench's release 1.2 sequences, which +then=revision runs after a release 1.1 run
SEQUENCES = ["flat_fault", "control_timing", "reset_in_packet", "idcode_version"]

# Patched unit benches of tests/unit/run.sh, then the core bench of tests/eco, with their tops
UNITS = {"config": "config_tb", "tx_link": "tx_link_tb", "tap": "tap_tb", "core": "flat_fault_core_tb"}
CORE_SEEDS = [3, 11]


def say(message):
    print(f"eco_bench: {message}", flush=True)


def revised_runs(design, base):
    """Bench runs of the revision's design description that release 1.1's does not have."""
    with open(design) as handle:
        revision = json.load(handle)["bench"]["plusargs"]
    with open(base) as handle:
        release = set(json.load(handle)["bench"]["plusargs"])
    runs = [run for run in revision if run not in release]
    if not runs:
        sys.exit(f"eco_bench: FAIL: {design} changes no bench run")
    return runs


def sequence_runs(runs):
    """The release 1.2 sequences that the given runs carry, each as a run of its own."""
    sequences = []
    for run in runs:
        found = re.search(r"\+then=(\S+)", run)
        if not found:
            sequences.append(run)
        elif found.group(1) == "revision":
            sequences += [f"+test={name}" for name in SEQUENCES]
        else:
            sequences.append(f"+test={found.group(1)}")
    return sequences


def build(source, folder, coverage=False, jobs=JOBS):
    """Verilate and compile the chip bench on source/rtl and source/tb; return the binary."""
    source = Path(source)
    folder = Path(folder)
    objects = folder / "obj"
    shutil.rmtree(objects, ignore_errors=True)
    objects.mkdir(parents=True)
    log = folder / "build.log"
    command = VERILATOR + ["--Mdir", str(objects), f"-I{source / 'tb'}", f"-I{source / 'rtl'}"]
    if coverage:
        command += ["--coverage-line", "--coverage-toggle", "--coverage-expr"]
    command += [str(CELLS)] + sorted(str(path) for path in (source / "tb" / "models").glob("*.v"))
    command += sorted(str(path) for path in (source / "rtl").glob("*.sv")) + [str(source / "tb" / "prc_tb.sv")]
    began = time.time()
    with open(log, "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT).returncode:
            return None

        # Compile the largest file, which holds the bench's runs, without optimization and beside the
        # others: it takes most of the compile time and little of the run time.
        largest = max(objects.glob("Vprc_tb___024root__*.cpp"), key=lambda path: path.stat().st_size)
        classes = (objects / "Vprc_tb_classes.mk").read_text()
        names = re.findall(r"^  (\S+) \\$", classes, re.MULTILINE)
        others = [f"{name}.o" for name in names if name != largest.stem]
        make = ["make", "-s", "-f", "Vprc_tb.mk"] + NO_PCH
        alone = subprocess.Popen(make + ["OPT_FAST=-O0", f"{largest.stem}.o"], cwd=objects, stdout=output,
                                 stderr=subprocess.STDOUT)
        rest = subprocess.run(make + [f"-j{max(1, jobs - 1)}", "OPT_FAST=-O1", "OPT_SLOW=-O0"] + others, cwd=objects,
                              stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT)
        if alone.wait(timeout=BUILD_LIMIT) or rest.returncode:
            return None
        if subprocess.run(make + ["OPT_FAST=-O1", "bench"], cwd=objects, stdout=output, stderr=subprocess.STDOUT,
                          timeout=BUILD_LIMIT).returncode:
            return None
    say(f"built {folder} in {time.time() - began:.0f} s")
    return objects / "bench"


def run_test(binary, plusargs, folder, coverage_file=None):
    """One bench run; returns (passed, seconds, last error line)."""
    name = plusargs.lstrip("+").replace(" +", ",").replace("/", "_")
    log = Path(folder) / f"run.{name}.log"
    command = [str(binary), "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={PERIOD_NS}"]
    if coverage_file:
        command.append(f"+verilator+coverage+file+{coverage_file}")
    began = time.time()
    with open(log, "w") as output:
        try:
            code = subprocess.run(command, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT,
                                  timeout=RUN_LIMIT).returncode
        except subprocess.TimeoutExpired:
            return False, time.time() - began, f"ran over {RUN_LIMIT} s"
    seconds = time.time() - began
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if "ERROR" in line or "BENCH FAIL" in line or "%Error" in line]
    passed = code == 0 and "BENCH PASS" in text and not errors
    reason = errors[0] if errors else ("" if passed else f"exit {code} without BENCH PASS")
    return passed, seconds, reason


def run_tests(binary, runs, folder, coverage_folder=None, jobs=JOBS):
    """All runs, jobs at a time, in the order given."""
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {}
        for number, plusargs in enumerate(runs):
            coverage_file = None
            if coverage_folder:
                coverage_file = str(Path(coverage_folder) / f"coverage_{number}.dat")
            futures[plusargs] = pool.submit(run_test, binary, plusargs, folder, coverage_file)
        for plusargs in runs:
            results[plusargs] = futures[plusargs].result()
    return results


def report_runs(results):
    for plusargs, (passed, seconds, reason) in results.items():
        print(f"  {'pass' if passed else 'FAIL':4}  {seconds:6.1f} s  {plusargs}  {reason}", flush=True)


def command_run(arguments):
    runs = arguments.runs or revised_runs(arguments.design, arguments.base)
    folder = Path(arguments.build)
    binary = build(arguments.source, folder)
    if binary is None:
        sys.exit(f"eco_bench: FAIL: build failed, see {folder / 'build.log'}")
    results = run_tests(binary, runs, folder)
    report_runs(results)
    failed = [plusargs for plusargs, result in results.items() if not result[0]]
    if failed:
        sys.exit(f"eco_bench: FAIL: {len(failed)} of {len(runs)} runs failed on {arguments.source}")
    say(f"PASS: {len(runs)} runs on {arguments.source}")


# Unit benches

def first_failure(text):
    lines = [line for line in text.splitlines()
             if line.startswith("FAIL") or "UNIT FAIL" in line or "%Error" in line or "Assertion failed" in line]
    return lines[0].strip() if lines else ""


def build_core(source, folder, jobs):
    """Verilate the core bench on source/rtl with the kit cells and macro models; return the binary."""
    source = Path(source)
    folder.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "-Wno-MODDUP", "--x-initial", "unique", "--x-assign", "unique", "-j", str(jobs), "--top-module",
               UNITS["core"], "--Mdir", str(folder), f"-I{source / 'rtl'}", str(CELLS)]
    command += sorted(str(path) for path in (source / "tb" / "models").glob("*.v"))
    command += sorted(str(path) for path in (source / "rtl").glob("*.sv")) + [str(CORE_BENCH)]
    with open(folder / "verilator.log", "w") as output:
        output.write(" ".join(command) + "\n")
        output.flush()
        if subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=BUILD_LIMIT).returncode:
            return None
    return folder / f"V{UNITS['core']}"


def run_unit(source, folder, unit, jobs=1):
    """Build and run one unit bench on source; returns (passed, seconds, first failure)."""
    folder = Path(folder).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / f"{unit}.log"
    began = time.time()
    try:
        if unit == "core":
            binary = build_core(source, folder / unit, jobs)
            if binary is None:
                return False, time.time() - began, f"does not build, see {folder / unit / 'verilator.log'}"
            text = ""
            code = 0
            for seed in CORE_SEEDS:
                result = subprocess.run([str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}"],
                                        cwd=ROOT, capture_output=True, text=True, timeout=RUN_LIMIT)
                text += f"core: seed {seed}\n{result.stdout}{result.stderr}"
                passes = [line for line in result.stdout.splitlines() if line.startswith("UNIT PASS")]
                code = code or result.returncode or (0 if passes else 1)
        else:
            result = subprocess.run(["bash", str(Path(source) / "tests" / "unit" / "run.sh"), unit], cwd=ROOT,
                                    env=dict(os.environ, BUILD_DIR=str(folder)), capture_output=True, text=True,
                                    timeout=BUILD_LIMIT)
            text = result.stdout + result.stderr
            code = result.returncode
    except subprocess.TimeoutExpired:
        return False, time.time() - began, "ran over its time limit"
    log.write_text(text)
    if not (folder / unit / f"V{UNITS[unit]}").is_file():
        return False, time.time() - began, f"does not build, see {log}"
    passed = code == 0 and "UNIT PASS" in text and "UNIT FAIL" not in text
    reason = "" if passed else (first_failure(text) or f"exit {code} without UNIT PASS")
    return passed, time.time() - began, reason


def unit_reads(folder, unit):
    """Names of the RTL files that a unit's build read, from Verilator's dependency list."""
    listing = Path(folder) / unit / f"V{UNITS[unit]}__ver.d"
    if not listing.is_file():
        sys.exit(f"eco_bench: FAIL: no dependency list {listing}")
    return {Path(name).name for name in listing.read_text().split() if "/rtl/" in name}


def command_unit(arguments):
    folder = Path(arguments.build)
    shutil.rmtree(folder, ignore_errors=True)
    say(f"unit benches {', '.join(UNITS)} on {arguments.source}")

    # Three at a time, because run.sh builds the TAP bench on two threads
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS - 1) as pool:
        futures = {unit: pool.submit(run_unit, arguments.source, folder, unit) for unit in UNITS}
        results = {unit: future.result() for unit, future in futures.items()}
    for unit, (passed, seconds, reason) in results.items():
        print(f"  {'pass' if passed else 'FAIL':4}  {seconds:6.1f} s  {unit}  {reason}", flush=True)
    failed = [unit for unit, result in results.items() if not result[0]]
    if failed:
        sys.exit(f"eco_bench: FAIL: unit benches {', '.join(failed)} failed on {arguments.source}, logs in {folder}")
    say(f"PASS: {len(UNITS)} unit benches on {arguments.source}")


# Mutants

def mutant_header(path):
    """Title, the reason why no pin shows the mutant, and the reason why it survives every bench."""
    fields = {"Mutant": "", "Equivalent": "", "Survives": ""}
    current = None
    for line in path.read_text().splitlines():
        if line.startswith("diff ") or line.startswith("--- "):
            break
        name = line.split(":", 1)[0]
        if name in fields and ":" in line:
            current = name
            fields[name] = line.split(":", 1)[1].strip()
        elif current and line.strip():
            fields[current] += " " + line.strip()
    return fields["Mutant"], fields["Equivalent"], fields["Survives"]


def patched_files(path):
    return {Path(line[4:].split("\t")[0]).name for line in path.read_text().splitlines() if line.startswith("+++ ")}


def mutant_verdict(bench_killers, unit_killers, equivalent, survives):
    """Verdict of one mutant and whether it is a problem. A line Equivalent says that no pin can show
    the mutant, so the bench must miss it and a unit bench must catch it. A line Survives gives the
    reason why no bench can catch it."""
    if survives:
        if bench_killers or unit_killers:
            return "killed, listed as surviving", True
        return "survives (listed)", False
    if bench_killers:
        if equivalent:
            return "killed at the pins, listed as equivalent there", True
        return "killed", False
    if unit_killers:
        if equivalent:
            return "killed by a unit bench", False
        return "missed at the pins, not listed as equivalent", True
    return "SURVIVED", True


def command_mutants(arguments):
    runs = arguments.runs or sequence_runs(revised_runs(arguments.design, arguments.base))
    folder = Path(arguments.build).resolve()
    source = Path(arguments.source).resolve()
    patches = sorted(Path(arguments.cases).glob("eco_mutant_*.patch"))
    if not patches:
        sys.exit(f"eco_bench: FAIL: no mutant patch in {arguments.cases}")
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    began = time.time()

    # the revision as it stands must pass every run and every unit bench
    say(f"unmutated RTL, {len(runs)} bench runs and the unit benches {', '.join(UNITS)}")
    binary = build(source, folder / "unmutated")
    if binary is None:
        sys.exit("eco_bench: FAIL: the unmutated bench does not build")
    results = run_tests(binary, runs, folder / "unmutated")
    report_runs(results)
    if not all(result[0] for result in results.values()):
        sys.exit("eco_bench: FAIL: a bench run fails without a mutant")
    units = folder / "unmutated" / "unit"
    with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS - 1) as pool:
        futures = {unit: pool.submit(run_unit, source, units, unit) for unit in UNITS}
        unit_results = {unit: future.result() for unit, future in futures.items()}
    for unit, (passed, seconds, reason) in unit_results.items():
        print(f"  {'pass' if passed else 'FAIL':4}  {seconds:6.1f} s  {unit}  {reason}", flush=True)
    if not all(result[0] for result in unit_results.values()):
        sys.exit("eco_bench: FAIL: a unit bench fails without a mutant")
    reads = {unit: unit_reads(units, unit) for unit in UNITS}

    # Two mutants at a time, each with two of the four threads. A unit bench whose build reads no file
    # of the mutant would be built from the same sources as the unmutated one, so its pass stands.
    def judge(path):
        name = path.stem.replace("eco_mutant_", "")
        title, equivalent, survives = mutant_header(path)
        work = folder / name
        shutil.copytree(source / "rtl", work / "rtl")
        (work / "tb").symlink_to(source / "tb")
        (work / "tests").symlink_to(source / "tests")
        applied = subprocess.run(["patch", "-p1", "-s", "--no-backup-if-mismatch", "-d", str(work), "-i",
                                  str(path.resolve())], capture_output=True, text=True)
        if applied.returncode:
            say(f"mutant {name}: patch does not apply: {applied.stdout}{applied.stderr}")
            return name, title, "does not apply", "", "", True, survives
        say(f"mutant {name}: {title}")
        binary = build(work, work, jobs=JOBS // 2)
        if binary is None:
            return name, title, "does not build", "", "", True, survives
        results = run_tests(binary, runs, work, jobs=JOBS // 2)
        shutil.rmtree(work / "obj", ignore_errors=True)
        bench_killers = [plusargs.replace("+test=", "") for plusargs, result in results.items() if not result[0]]
        first = next((results[plusargs][2] for plusargs in runs if not results[plusargs][0]), "")

        # The TAP bench builds on two threads, so it runs alone; the others two at a time
        changed = patched_files(path)
        affected = [unit for unit in UNITS if changed & reads[unit]]
        unit_results = {}
        if "tap" in affected:
            unit_results["tap"] = run_unit(work, work / "unit", "tap")
        with concurrent.futures.ThreadPoolExecutor(max_workers=JOBS // 2) as units_pool:
            futures = {unit: units_pool.submit(run_unit, work, work / "unit", unit)
                       for unit in sorted(affected, key=lambda name: name != "core") if unit != "tap"}
            unit_results.update({unit: future.result() for unit, future in futures.items()})
        for unit in affected:
            shutil.rmtree(work / "unit" / unit, ignore_errors=True)
        broken = [unit for unit, result in unit_results.items() if result[2].startswith("does not build")]
        if broken:
            say(f"mutant {name}: unit benches {', '.join(broken)} do not build")
            return name, title, "unit bench does not build", ", ".join(bench_killers), ", ".join(broken), True, survives
        unit_killers = [unit for unit in UNITS if unit in unit_results and not unit_results[unit][0]]
        if unit_killers and not first:
            first = unit_results[unit_killers[0]][2]
        verdict, problem = mutant_verdict(bench_killers, unit_killers, equivalent, survives)
        say(f"mutant {name}: {verdict}; bench {', '.join(bench_killers) or '-'}; units "
            f"{', '.join(unit_killers) or '-'}{': ' + first if first else ''}")
        return name, title, verdict, ", ".join(bench_killers), ", ".join(unit_killers), problem, survives

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        rows = list(pool.map(judge, patches))
    problems = sum(1 for row in rows if row[5])

    print(f"\n{'mutant':24} {'verdict':46} {'bench runs':42} {'unit benches':16} change", flush=True)
    for name, title, verdict, bench_killers, unit_killers, _, _ in rows:
        print(f"{name:24} {verdict:46} {bench_killers or '-':42} {unit_killers or '-':16} {title}", flush=True)
    for name, _, verdict, _, _, _, survives in rows:
        if survives and verdict == "survives (listed)":
            print(f"{name} survives: {survives}", flush=True)
    killed = sum(1 for row in rows if row[2] == "killed")
    by_unit = sum(1 for row in rows if row[2] == "killed by a unit bench")
    listed = sum(1 for row in rows if row[2] == "survives (listed)")
    say(f"{killed} killed at the pins, {by_unit} killed by a unit bench alone, {listed} listed as surviving, "
        f"{problems} problems, of {len(rows)} mutants, in {time.time() - began:.0f} s")
    if problems:
        sys.exit("eco_bench: FAIL: a mutant survived, was wrongly listed, or did not build")
    say("PASS")


# Coverage

def added_lines(patch):
    """New-file line numbers of the lines that a patch adds, by file name."""
    lines = {}
    current = None
    number = 0
    for text in Path(patch).read_text().splitlines():
        if text.startswith("+++ "):
            current = Path(text[4:].split("\t")[0]).name
            lines[current] = []
        elif text.startswith("@@"):
            number = int(re.match(r"@@ -\d+(?:,\d+)? \+(\d+)", text).group(1))
        elif current and text.startswith("+"):
            lines[current].append(number)
            number += 1
        elif current and not text.startswith("-") and not text.startswith("\\"):
            number += 1
    return lines


def command_coverage(arguments):
    runs = arguments.runs or sequence_runs(revised_runs(arguments.design, arguments.base))
    folder = Path(arguments.build)
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    binary = build(arguments.source, folder, coverage=True)
    if binary is None:
        sys.exit(f"eco_bench: FAIL: coverage build failed, see {folder / 'build.log'}")
    data = folder / "data"
    data.mkdir()
    results = run_tests(binary, runs, folder, coverage_folder=data)
    report_runs(results)
    if not all(result[0] for result in results.values()):
        sys.exit("eco_bench: FAIL: a run fails in the coverage build")

    # Annotate the sources with each kind of point and read back the lines that the patch adds. A point
    # needs two hits, so that a one-bit register is seen to rise and to fall. A line with a point below
    # that is marked with a percent sign, or a tilde when only some of its bits are below it.
    files = sorted(str(path) for path in data.glob("*.dat"))
    kinds = {}
    for kind in ("line", "branch", "toggle", "expr"):
        kinds[kind] = folder / f"annotated_{kind}"
        merge = ["verilator_coverage", "--annotate", str(kinds[kind]), "--annotate-min", "2", "--annotate-all",
                 "--filter-type", kind] + files
        with open(folder / f"annotate_{kind}.log", "w") as output:
            if subprocess.run(merge, stdout=output, stderr=subprocess.STDOUT).returncode:
                sys.exit(f"eco_bench: FAIL: verilator_coverage failed, see {folder / f'annotate_{kind}.log'}")
        total = (folder / f"annotate_{kind}.log").read_text().strip().splitlines()[0]
        say(f"{kind} points of the chip and bench: {total}")

    # List expression points beside the others, without judging them
    report = []
    uncovered = 0
    points = 0
    for name, numbers in added_lines(arguments.patch).items():
        if not any((annotated / name).is_file() for annotated in kinds.values()):
            sys.exit(f"eco_bench: FAIL: no annotated copy of {name}")
        for number in numbers:
            marks = []
            source = ""
            for kind, annotated in kinds.items():
                path = annotated / name
                if not path.is_file():
                    continue
                text = path.read_text().splitlines()
                offset = 1 if text and "verilator_coverage annotation" in text[0] else 0
                line = text[number - 1 + offset]
                source = line[8:].strip()
                counts = re.match(r"^([ %~+-]?)(\d{6})\s", line)
                if counts:
                    covered = counts.group(1) not in ("%", "~")
                    marks.append((kind, int(counts.group(2)), covered))
            checked = [mark for mark in marks if mark[0] != "expr"]
            text = ", ".join(f"{kind} {count}{'' if covered else ' NOT COVERED'}" for kind, count, covered in marks)
            report.append(f"  {name}:{number}  {text or 'no point'}  |  {source}")
            if checked:
                points += 1
                if not all(covered for _, _, covered in checked):
                    uncovered += 1
    print("\n".join(report), flush=True)
    say(f"{points - uncovered} of {points} added lines with line, branch or toggle points covered, "
        f"see {folder}/annotated_*")
    if points == 0:
        sys.exit("eco_bench: FAIL: no coverage point on the added lines")
    if uncovered:
        sys.exit(f"eco_bench: FAIL: {uncovered} added lines not covered")
    say("PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["run", "unit", "mutants", "coverage"])
    parser.add_argument("runs", nargs="*", help="plusargs of the runs (default: the runs that the revision changes, "
                                                "or for mutants and coverage the sequences that they carry)")
    parser.add_argument("--source", required=True, help="folder with rtl/, tb/ and tests/unit/")
    parser.add_argument("--build", required=True, help="folder for the builds and logs")
    parser.add_argument("--design", default="build/eco1/design.json")
    parser.add_argument("--base", default="design.json")
    parser.add_argument("--patch", default="eco/rtl.patch", help="RTL patch whose added lines are covered")
    parser.add_argument("--cases", default=str(MUTANTS), help="folder of the eco_mutant_*.patch files")
    arguments = parser.parse_args()
    os.chdir(ROOT)
    arguments.runs = [run if run.startswith("+") else f"+test={run}" for run in arguments.runs]
    commands = {"run": command_run, "unit": command_unit, "mutants": command_mutants, "coverage": command_coverage}
    commands[arguments.command](arguments)


if __name__ == "__main__":
    main()
