#!/usr/bin/env python3
"""Mutants of release 2.2's register-file clock gates, each run through the clock-gating check."""

# Release 2.2 adds a clock gate in front of each port of the five register files. The macro still takes wen
# and ren, so a gate whose enable is wrong but open leaves the bench's outputs as they were: only the
# clock-gating check (tests/gating, built with CDE_GATING_RF) sees it. Each of the ten gates gets four
# mutants: its enable stuck at 1, stuck at 0 and inverted, and its SE input tied low. All of them are built
# into one copy of the patched RTL, each behind a select that +mutant=N sets, so the bench and the checker
# are compiled once. The wrappers are shared by several register files, so each instance gets a parameter
# that names it, and a mutant's select holds only for its own instance. Mutant 0 is the design as patched,
# and every run must pass on it. A mutant is killed when a run fails as tests/gating/run.sh judges it, or
# hangs past the time-out; a survivor fails the script.

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent.parent
SELECT = "cde_mutant_pkg::active"
PARAMETER = "MUTANT_FILE"

# the register files, their wrappers, and the number that their instance's parameter takes
FILES = [
    ("u_iro_ram", "cde_rf64x64"),
    ("u_coef_ram", "cde_rf64x64"),
    ("u_hist0_ram", "cde_rf128x64"),
    ("u_hist1_ram", "cde_rf128x64"),
    ("u_oro_ram", "cde_rf64x64"),
]
PORTS = [("u_wclk_icg", "wen", "write"), ("u_rclk_icg", "ren", "read")]
GATES = 31
PINS = 2 * len(FILES)


class Mutant:
    def __init__(self, file, port, pin, old, new, what):
        self.file = file
        self.port = port
        self.pin = pin
        self.old = old
        self.new = new
        self.what = what
        self.number = 0


def mutants():
    found = []
    for index, (instance, wrapper) in enumerate(FILES):
        for gate, enable, side in PORTS:
            name = f"{instance}.{gate}"
            found.append(Mutant(index, gate, "en", enable, "1'b1", f"{name}: {side} enable stuck at 1"))
            found.append(Mutant(index, gate, "en", enable, "1'b0", f"{name}: {side} enable stuck at 0"))
            found.append(Mutant(index, gate, "en", enable, f"~{enable}", f"{name}: {side} enable inverted"))
            found.append(Mutant(index, gate, "scan_en", "scan_en", "1'b0", f"{name}: SE tied low"))
    for number, mutant in enumerate(found, start=1):
        mutant.number = number
    return found


MUTANTS = mutants()

# the simulator's optimization, as in tests/gating/run.sh
OPTIMIZE = "-O0"


def replace_once(text, pattern, replacement, where):
    result, count = re.subn(pattern, replacement, text, count=1)
    if count != 1:
        sys.exit(f"FAIL build: pattern {pattern!r} not found in {where}")
    return result


def apply_mutants(source, target):
    """Copies the patched RTL with every mutant behind its select; fails where a line is not found once."""
    target.mkdir(parents=True, exist_ok=True)
    needed = {wrapper for _, wrapper in FILES} | {"cde_slice"}
    missing = sorted(name for name in needed if not (source / f"{name}.sv").is_file())
    if missing:
        sys.exit(f"FAIL build: {', '.join(missing)} not in {source} (make lp-src builds the patched copy)")
    for path in sorted(source.glob("*.sv")):
        text = path.read_text()
        wrapper = path.stem
        if wrapper in {wrapper_name for _, wrapper_name in FILES}:
            text = replace_once(text, rf"module {wrapper} \(", f"module {wrapper} #(\n  parameter int {PARAMETER} = -1\n) (",
                                path.name)
            for gate, enable, _ in PORTS:
                # the gate's instance, from its name to the closing parenthesis of its port list
                match = re.search(rf"cde_icg {gate} \((.*?)\n  \);", text, re.S)
                if not match:
                    sys.exit(f"FAIL build: gate {gate} not found in {path}")
                body = match.group(1)
                for pin, old in (("en", enable), ("scan_en", "scan_en")):
                    chosen = [mutant for mutant in MUTANTS if mutant.port == gate and mutant.pin == pin
                              and FILES[mutant.file][1] == wrapper]
                    expression = old
                    for mutant in chosen:
                        expression = (f"(({SELECT} == {mutant.number} && {PARAMETER} == {mutant.file}) ? "
                                      f"({mutant.new}) : {expression})")
                    body = replace_once(body, rf"\.{pin}\s*\({re.escape(old)}\)", f".{pin}({expression})",
                                        f"{path.name} {gate}")
                text = text[:match.start(1)] + body + text[match.end(1):]
        if path.name == "cde_slice.sv":
            for index, (instance, wrapper_name) in enumerate(FILES):
                text = replace_once(text, rf"\b{wrapper_name} {instance} \(",
                                    f"{wrapper_name} #(.{PARAMETER}({index})) {instance} (", path.name)
            text = re.sub(r"\nendmodule\s*$", f'\n  initial void\'($value$plusargs("mutant=%d", {SELECT}));\n\nendmodule\n',
                          text)
        (target / path.name).write_text(text)
    (target / "cde_mutant_pkg.sv").write_text("package cde_mutant_pkg;\n  int active = 0;\nendpackage\n")


def build(rtl, bench, out, taps, jobs):
    files = [rtl / "cde_mutant_pkg.sv", rtl / "cde_pkg.sv"]
    files += [path for path in sorted(rtl.glob("cde_*.sv")) if path.name not in ("cde_pkg.sv", "cde_mutant_pkg.sv")]
    files += sorted((ROOT / "sim").glob("fakeregfile_*.sv"))
    files += [ROOT / "tests/models/ICGx1_ASAP7_75t_R.sv", ROOT / "tests/gating/cde_gating.sv", bench]
    for path in files:
        if not path.is_file():
            sys.exit(f"FAIL build: missing {path}")
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "--x-assign", "unique",
               "--x-initial", "unique", f"-DCDE_EDGE_TAPS={taps}", "-DCDE_GATING_RF", "--top-module", "cde_slice_tb",
               "--Mdir", str(out / "obj"), "-j", str(jobs),
               "--MAKEFLAGS", f"OPT_FAST={OPTIMIZE} OPT_SLOW={OPTIMIZE} OPT_GLOBAL={OPTIMIZE}"]
    command += [str(path) for path in files]
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL build: verilator failed, see {out / 'build.log'}")


def verdict(log_text, status):
    """A run's verdict as tests/gating/run.sh gives it: None for a pass, else the reason."""
    lines = log_text.splitlines()
    if status != 0:
        return f"exit status {status}"
    if "BENCH PASS" not in lines:
        return "no BENCH PASS"
    if "GATE CHECK PASS" not in lines:
        return "no GATE CHECK PASS"
    if any(line.startswith("ERROR") or "FAIL" in line or "%Error" in line or "Assertion failed" in line
           for line in lines):
        return "failure message in the log"
    if not any(line.startswith(f"GATES {GATES} of {GATES} ") for line in lines):
        return "no gate summary"
    if not any(re.match(rf"RF GATES {PINS} of {PINS} .* 0 wrong; RDATA 5 of 5 files, ", line) for line in lines):
        return "no register-file summary"
    return None


def run_once(binary, out, number, run, period_ns, seed, timeout):
    log = out / f"m{number:02d}_{run}.log"
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+mutant={number}",
               f"+test={run}", f"+period_ns={period_ns}"]
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        return run, False, f"hung past {timeout} s", time.time() - start
    text = log.read_text()
    problem = verdict(text, status)
    first_error = next((line for line in text.splitlines() if line.startswith("ERROR") or "%Error" in line), "")
    detail = "" if problem is None else f"{problem}; {first_error}"
    return run, problem is None, detail, time.time() - start


def judge(binary, out, mutant, runs, period_ns, seed, timeout):
    for run in runs:
        name, passed, detail, _ = run_once(binary, out, mutant.number, run, period_ns, seed, timeout)
        if not passed:
            return f"killed by {name}: {detail[:160]}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", default=os.environ.get("LP_SRC", "build/cde_slice_1g25_lp/src"),
                        help="the patched copy that make lp-src builds (rtl/ and tb/)")
    parser.add_argument("--design", default="rev/2.2/design.json", help="the design.json whose bench runs are run")
    parser.add_argument("--out", default="build/mut_lp")
    parser.add_argument("--taps", type=int, choices=(2, 4), default=4, help="EDGE_TAPS, the package's 4 by default")
    parser.add_argument("--jobs", type=int, default=4, help="threads of the build, and runs at once")
    parser.add_argument("--period-ns", default="0.8")
    parser.add_argument("--seed", default="7")
    parser.add_argument("--runs", nargs="*", help="runs to use, by test name; all of the design.json if not given")
    parser.add_argument("--only", nargs="*", type=int, help="mutant numbers to run")
    args = parser.parse_args()

    source = (ROOT / args.source).resolve()
    out = (ROOT / args.out).resolve()
    design = ROOT / args.design
    if not design.is_file():
        sys.exit(f"FAIL build: missing {design}")
    runs = []
    for entry in json.loads(design.read_text())["bench"]["plusargs"]:
        match = re.fullmatch(r"\+test=(\w+)", entry)
        if not match:
            sys.exit(f"FAIL build: unparsed bench entry {entry!r} in {design}")
        runs.append(match.group(1))
    if not runs:
        sys.exit(f"FAIL build: no bench runs in {design}")
    if args.runs:
        missing = [run for run in args.runs if run not in runs]
        if missing:
            sys.exit(f"FAIL build: runs {missing} not in {design}")
        runs = [run for run in runs if run in args.runs]

    started = time.time()
    apply_mutants(source / "rtl", out / "rtl")
    build(out / "rtl", source / "tb" / "cde_slice_tb.sv", out, args.taps, args.jobs)
    binary = out / "obj" / "Vcde_slice_tb"
    print(f"built {len(MUTANTS)} mutants of release 2.2's register-file clock gates in {time.time() - started:.0f} s")

    # mutant 0, the design as patched: every run passes, and sets the time-out and the order of the runs
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda run: run_once(binary, out, 0, run, args.period_ns, args.seed, 600), runs))
    slowest = 0.0
    for name, passed, detail, seconds in results:
        slowest = max(slowest, seconds)
        if not passed:
            print(f"FAIL the unmutated design fails run {name}: {detail}")
            print("0 mutants judged")
            return 1
    timeout = int(3 * slowest) + 30
    # the shortest run first, since every run reaches every gate
    runs = [name for name, _, _, _ in sorted(results, key=lambda result: result[3])]
    print(f"the unmutated design passes all {len(runs)} runs (slowest {slowest:.1f} s; time-out {timeout} s)")

    chosen = [mutant for mutant in MUTANTS if not args.only or mutant.number in args.only]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        verdicts = list(pool.map(lambda mutant: judge(binary, out, mutant, runs, args.period_ns, args.seed, timeout),
                                 chosen))

    killed = survived = 0
    for mutant, result in zip(chosen, verdicts):
        where = f"m{mutant.number:02d} {mutant.what}"
        if result:
            killed += 1
            print(f"KILLED    {where}: {result}")
        else:
            survived += 1
            print(f"SURVIVED  {where}: '{mutant.old}' -> '{mutant.new}' passes every run")
    print(f"{killed} killed, {survived} survived of {len(chosen)} mutants; {len(runs)} runs a mutant at most; "
          f"{time.time() - started:.0f} s")
    if not chosen:
        print("FAIL no mutant judged")
        return 1
    return 1 if survived else 0


if __name__ == "__main__":
    sys.exit(main())
