#!/usr/bin/env python3
"""Mutants of release 2.1's new RTL lines (ERR_SAT), each run through release 2.1's bench."""

# The sign-off's own mutants are drawn over the whole design and seldom land on the few lines that release
# 2.1 adds. Here each new line gets its mutants: operators, constants, inverted conditions and stuck-at
# values of each new signal. All of them are built into one copy of the patched RTL, each behind a select
# that +mutant=N sets, so the bench is compiled once. Mutant 0 is the design as patched, and every run must
# pass on it. A mutant is killed when a run fails, or hangs past the time-out; a survivor fails the script,
# unless it is listed as equivalent with the reason why no input can tell it apart.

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


class Mutant:
    def __init__(self, file, line, old, new, what, occurrence=0, equivalent=None):
        self.file = file
        self.line = line
        self.occurrence = occurrence
        self.old = old
        self.new = new
        self.what = what
        self.equivalent = equivalent
        self.number = 0


M = Mutant
MUTANTS = [
    # u_sum: a kept sample's saturation, gathered over the block
    M("cde_sum.sv", "word_sat = 1'b0;", "1'b0", "1'b1", "word_sat stuck at 1"),
    M("cde_sum.sv", "word_sat = 1'b1;", "1'b1", "1'b0", "no flag above 127", occurrence=0),
    M("cde_sum.sv", "word_sat = 1'b1;", "1'b1", "1'b0", "no flag below -128", occurrence=1),
    M("cde_sum.sv", "block_sat <= word_sat | (block_sat & ~add_first);", "word_sat | (block_sat & ~add_first)",
      "word_sat | block_sat", "block_sat never restarts at a block's first word"),
    M("cde_sum.sv", "block_sat <= word_sat | (block_sat & ~add_first);", "word_sat | (block_sat & ~add_first)",
      "word_sat | (block_sat & add_first)", "block_sat restart condition inverted"),
    M("cde_sum.sv", "block_sat <= word_sat | (block_sat & ~add_first);", "word_sat | (block_sat & ~add_first)",
      "word_sat & (block_sat & ~add_first)", "block_sat: | for &"),
    M("cde_sum.sv", "block_sat <= word_sat | (block_sat & ~add_first);", "word_sat | (block_sat & ~add_first)",
      "block_sat & ~add_first", "block_sat takes no word"),
    M("cde_sum.sv", "block_sat <= word_sat | (block_sat & ~add_first);", "word_sat | (block_sat & ~add_first)",
      "1'b0", "block_sat stuck at 0"),
    M("cde_sum.sv", "block_sat <= word_sat | (block_sat & ~add_first);", "word_sat | (block_sat & ~add_first)",
      "1'b1", "block_sat stuck at 1"),
    M("cde_sum.sv", "assign o_block_sat = word_sat | block_sat;", "word_sat | block_sat", "block_sat",
      "o_block_sat without the last word"),
    M("cde_sum.sv", "assign o_block_sat = word_sat | block_sat;", "word_sat | block_sat", "word_sat",
      "o_block_sat of the last word alone"),
    M("cde_sum.sv", "assign o_block_sat = word_sat | block_sat;", "word_sat | block_sat", "word_sat & block_sat",
      "o_block_sat: & for |"),
    M("cde_sum.sv", "assign o_block_sat = word_sat | block_sat;", "word_sat | block_sat", "1'b0",
      "o_block_sat stuck at 0"),
    M("cde_sum.sv", "assign o_block_sat = word_sat | block_sat;", "word_sat | block_sat", "1'b1",
      "o_block_sat stuck at 1"),

    # u_oro: the flag with the block's read, and the event at its last beat
    M("cde_oro.sv", "if (sample & ~i_dropped) begin", "sample & ~i_dropped", "sample",
      "pend_sat also taken from a dropped block's record", occurrence=1,
      equivalent="a dropped block sets no pend_valid, so no read starts with its flag; the read of the valid "
                 "block before it starts at the latest in the cycle of the dropped block's sample "
                 "(pend_count = WAIT_MAX - wait), and takes pend_sat's value from before that edge"),
    M("cde_oro.sv", "if (sample & ~i_dropped) begin", "sample & ~i_dropped", "sample & i_dropped",
      "pend_sat taken from dropped blocks only", occurrence=1),
    M("cde_oro.sv", "pend_sat <= i_block_sat;", "i_block_sat", "1'b0", "pend_sat stuck at 0"),
    M("cde_oro.sv", "pend_sat <= i_block_sat;", "i_block_sat", "1'b1", "pend_sat stuck at 1"),
    M("cde_oro.sv", "if (start) begin", "start", "~start", "read_sat loaded outside the read's start",
      occurrence=1),
    M("cde_oro.sv", "read_sat <= pend_sat;", "pend_sat", "i_block_sat", "read_sat from u_sum's flag at once"),
    M("cde_oro.sv", "read_sat <= pend_sat;", "pend_sat", "1'b0", "read_sat stuck at 0"),
    M("cde_oro.sv", "read_sat <= pend_sat;", "pend_sat", "1'b1", "read_sat stuck at 1"),
    M("cde_oro.sv", "assign o_sat_event = out_valid & ~send & read_sat;", "out_valid & ~send & read_sat",
      "out_valid & send & read_sat", "event at every beat but the last"),
    M("cde_oro.sv", "assign o_sat_event = out_valid & ~send & read_sat;", "out_valid & ~send & read_sat",
      "~send & read_sat", "event without out_valid"),
    M("cde_oro.sv", "assign o_sat_event = out_valid & ~send & read_sat;", "out_valid & ~send & read_sat",
      "out_valid & read_sat", "event at every beat"),
    M("cde_oro.sv", "assign o_sat_event = out_valid & ~send & read_sat;", "out_valid & ~send & read_sat",
      "out_valid & ~send", "event for every block"),
    M("cde_oro.sv", "assign o_sat_event = out_valid & ~send & read_sat;", "out_valid & ~send & read_sat",
      "(out_valid | ~send) & read_sat", "event: | for & of out_valid and ~send"),
    M("cde_oro.sv", "assign o_sat_event = out_valid & ~send & read_sat;", "out_valid & ~send & read_sat",
      "send & read_sat", "event one cycle early, at the last beat's send"),
    M("cde_oro.sv", "assign o_sat_event = out_valid & ~send & read_sat;", "out_valid & ~send & read_sat",
      "1'b0", "o_sat_event stuck at 0"),
    M("cde_oro.sv", "assign o_sat_event = out_valid & ~send & read_sat;", "out_valid & ~send & read_sat",
      "1'b1", "o_sat_event stuck at 1"),

    # u_ctrl: the sticky bit and its clear
    M("cde_ctrl.sv", "assign events = {ev_sat, ev_stray, ev_abort};", "{ev_sat, ev_stray, ev_abort}",
      "{1'b0, ev_stray, ev_abort}", "ev_sat stuck at 0"),
    M("cde_ctrl.sv", "assign events = {ev_sat, ev_stray, ev_abort};", "{ev_sat, ev_stray, ev_abort}",
      "{1'b1, ev_stray, ev_abort}", "ev_sat stuck at 1"),
    M("cde_ctrl.sv", "assign events = {ev_sat, ev_stray, ev_abort};", "{ev_sat, ev_stray, ev_abort}",
      "{ev_stray, ev_sat, ev_abort}", "ev_sat and ev_stray swapped"),
    M("cde_ctrl.sv", "assign clear_bits = clear_rise ? err_clr_mask : 3'b000;",
      "clear_rise ? err_clr_mask : 3'b000", "clear_rise ? (err_clr_mask & 3'b011) : 3'b000",
      "clear mask bit 2 stuck at 0"),
    M("cde_ctrl.sv", "assign clear_bits = clear_rise ? err_clr_mask : 3'b000;",
      "clear_rise ? err_clr_mask : 3'b000", "clear_rise ? (err_clr_mask | 3'b100) : 3'b000",
      "clear mask bit 2 stuck at 1"),
    M("cde_ctrl.sv", "assign clear_bits = clear_rise ? err_clr_mask : 3'b000;",
      "clear_rise ? err_clr_mask : 3'b000", "clear_rise ? err_clr_mask : 3'b100",
      "bit 2 cleared in every cycle without a clear"),
    M("cde_ctrl.sv", "core_err <= (core_err & ~clear_bits) | events;", "(core_err & ~clear_bits) | events",
      "(core_err | events) & ~clear_bits", "the clear wins over an event in its cycle"),
    M("cde_ctrl.sv", "core_err <= (core_err & ~clear_bits) | events;", "(core_err & ~clear_bits) | events",
      "((core_err & ~clear_bits) | events) & 3'b011", "core_err[2] stuck at 0"),
    M("cde_ctrl.sv", "core_err <= (core_err & ~clear_bits) | events;", "(core_err & ~clear_bits) | events",
      "((core_err & ~clear_bits) | events) | 3'b100", "core_err[2] stuck at 1"),
    M("cde_ctrl.sv", "core_err <= (core_err & ~clear_bits) | events;", "(core_err & ~clear_bits) | events",
      "(core_err & ~clear_bits) | events | {core_err[1], 2'b00}", "core_err[2] also set by ERR_STRAY"),

    # u_cfg: the crossing, the clear handshake and the register map
    M("cde_cfg.sv", "assign clear_core = clear_write & (|{cfg_wdata[8], cfg_wdata[5:4]});",
      "|{cfg_wdata[8], cfg_wdata[5:4]}", "|cfg_wdata[5:4]", "ERR_CLEAR bit 8 alone starts no clear"),
    M("cde_cfg.sv", "assign clear_core = clear_write & (|{cfg_wdata[8], cfg_wdata[5:4]});",
      "|{cfg_wdata[8], cfg_wdata[5:4]}", "|{cfg_wdata[7], cfg_wdata[5:4]}", "clear started by bit 7 for bit 8"),
    M("cde_cfg.sv", "assign clear_core = clear_write & (|{cfg_wdata[8], cfg_wdata[5:4]});",
      "|{cfg_wdata[8], cfg_wdata[5:4]}", "&{cfg_wdata[8], cfg_wdata[5:4]}", "clear_core: & for |"),
    M("cde_cfg.sv", "err_clr_mask <= {cfg_wdata[8], cfg_wdata[5:4]};", "{cfg_wdata[8], cfg_wdata[5:4]}",
      "{1'b0, cfg_wdata[5:4]}", "err_clr_mask[2] stuck at 0"),
    M("cde_cfg.sv", "err_clr_mask <= {cfg_wdata[8], cfg_wdata[5:4]};", "{cfg_wdata[8], cfg_wdata[5:4]}",
      "{1'b1, cfg_wdata[5:4]}", "err_clr_mask[2] stuck at 1"),
    M("cde_cfg.sv", "err_clr_mask <= {cfg_wdata[8], cfg_wdata[5:4]};", "{cfg_wdata[8], cfg_wdata[5:4]}",
      "{cfg_wdata[4], cfg_wdata[5], cfg_wdata[8]}", "err_clr_mask bits reversed"),
    M("cde_cfg.sv", "assign status_word = {7'h00, core_err_seen[2], err_swap, err_write, core_err_seen[1:0], restore_shown, swap_pending,",
      "core_err_seen[2]", "1'b0", "STATUS bit 8 stuck at 0"),
    M("cde_cfg.sv", "assign status_word = {7'h00, core_err_seen[2], err_swap, err_write, core_err_seen[1:0], restore_shown, swap_pending,",
      "core_err_seen[2]", "1'b1", "STATUS bit 8 stuck at 1"),
    M("cde_cfg.sv", "assign status_word = {7'h00, core_err_seen[2], err_swap, err_write, core_err_seen[1:0], restore_shown, swap_pending,",
      "core_err_seen[2]", "core_err[2]", "STATUS bit 8 read without its synchronizer"),
    M("cde_cfg.sv", "assign status_word = {7'h00, core_err_seen[2], err_swap, err_write, core_err_seen[1:0], restore_shown, swap_pending,",
      "core_err_seen[2]", "core_err_seen[1]", "STATUS bit 8 shows ERR_STRAY"),
    M("cde_cfg.sv", "read_value = ID_WORD;", "ID_WORD", "ID_WORD ^ 16'h0030", "ID revision 1 for 2"),
]

# the simulator's optimization, as in tests/eco2/run_bench.sh
OPTIMIZE = "-O0"


def apply_mutants(source, target):
    """Copies the patched RTL with every mutant behind its select; fails where a line is not found once."""
    target.mkdir(parents=True, exist_ok=True)
    by_file = {}
    for mutant in MUTANTS:
        by_file.setdefault(mutant.file, []).append(mutant)
    for path in sorted(source.glob("*.sv")):
        lines = path.read_text().splitlines(keepends=True)
        for mutant in by_file.get(path.name, []):
            places = [index for index, line in enumerate(lines) if line.strip() == mutant.line.strip()
                      or line.rstrip("\n").strip().startswith(mutant.line.strip())]
            if len(places) <= mutant.occurrence:
                sys.exit(f"mutant {mutant.number}: line '{mutant.line}' not found {mutant.occurrence + 1} times in {path}")
            index = places[mutant.occurrence]
            if lines[index].count(mutant.old) < 1:
                sys.exit(f"mutant {mutant.number}: '{mutant.old}' not in line {index + 1} of {path}")
            mutant.place = f"{path.name}:{index + 1}"
        # every mutant of a line replaces the same expression, so they nest into one chain of selects
        for index in range(len(lines)):
            here = [mutant for mutant in by_file.get(path.name, []) if getattr(mutant, "place", "") == f"{path.name}:{index + 1}"]
            if not here:
                continue
            olds = {mutant.old for mutant in here}
            if len(olds) != 1:
                sys.exit(f"{path.name}:{index + 1}: mutants of one line must replace the same expression")
            old = olds.pop()
            text = f"({old})"
            for mutant in here:
                text = f"(({SELECT} == {mutant.number}) ? ({mutant.new}) : {text})"
            lines[index] = lines[index].replace(old, text, 1)
        text = "".join(lines)
        if path.name == "cde_slice.sv":
            text = re.sub(r"\nendmodule\s*$", f'\n  initial void\'($value$plusargs("mutant=%d", {SELECT}));\n\nendmodule\n', text)
        (target / path.name).write_text(text)
    (target / "cde_mutant_pkg.sv").write_text("package cde_mutant_pkg;\n  int active = 0;\nendpackage\n")


def build(rtl, bench, out, taps, jobs):
    files = [rtl / "cde_mutant_pkg.sv", rtl / "cde_pkg.sv"]
    files += [path for path in sorted(rtl.glob("cde_*.sv")) if path.name not in ("cde_pkg.sv", "cde_mutant_pkg.sv")]
    files += sorted((ROOT / "sim").glob("fakeregfile_*.sv"))
    files += [ROOT / "tests/models/ICGx1_ASAP7_75t_R.sv", bench]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "--x-assign", "unique",
               "--x-initial", "unique", "--top-module", "cde_slice_tb", "--Mdir", str(out / "obj"), "-j", str(jobs),
               "-MAKEFLAGS", f"OPT_FAST={OPTIMIZE} OPT_SLOW={OPTIMIZE} OPT_GLOBAL={OPTIMIZE}"]
    if taps:
        command.append(f"-DCDE_EDGE_TAPS={taps}")
    command += [str(path) for path in files]
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"FAIL build: verilator failed, see {out / 'build.log'}")


def run_once(binary, out, number, plusargs, period_ns, seed, timeout):
    name = plusargs.replace("+", "").replace("test=", "").replace(" ", ",")
    log = out / f"m{number:02d}_{name}.log"
    command = [str(binary), "+verilator+rand+reset+2", f"+verilator+seed+{seed}", f"+mutant={number}"]
    command += plusargs.split() + [f"+period_ns={period_ns}"]
    start = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        status = result.returncode
    except subprocess.TimeoutExpired:
        return name, False, f"hung past {timeout} s", time.time() - start
    lines = [line for line in log.read_text().splitlines() if not line.startswith("- ")]
    passed = (status == 0 and lines and lines[-1] == "BENCH PASS"
              and not any("BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line for line in lines))
    first_error = next((line for line in lines if line.startswith("ERROR") or "%Error" in line), "")
    detail = "" if passed else (first_error or (lines[-1] if lines else f"exit status {status}"))
    return name, passed, detail, time.time() - start


def judge(binary, out, mutant, runs, period_ns, seed, timeout):
    for plusargs in runs:
        name, passed, detail, _ = run_once(binary, out, mutant.number, plusargs, period_ns, seed, timeout)
        if not passed:
            return f"killed by {name}: {detail[:150]}"
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--source", default=os.environ.get("ECO2_SRC", "build/cde_slice_1g25_eco2/src"),
                        help="the patched copy that make eco2-src builds (rtl/ and tb/)")
    parser.add_argument("--out", default="build/mut_eco2")
    parser.add_argument("--taps", type=int, choices=(2, 4), default=None, help="EDGE_TAPS; the package's 4 if not given")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--period-ns", default="0.8")
    parser.add_argument("--seed", default="7")
    parser.add_argument("--runs", nargs="*", help="runs to use, by test name; all of eco/eco2/design.json if not given")
    parser.add_argument("--only", nargs="*", type=int, help="mutant numbers to run")
    args = parser.parse_args()

    source = (ROOT / args.source).resolve()
    out = (ROOT / args.out).resolve()
    for number, mutant in enumerate(MUTANTS, start=1):
        mutant.number = number
    runs = json.loads((ROOT / "eco/eco2/design.json").read_text())["bench"]["plusargs"]
    if args.runs:
        runs = [plusargs for plusargs in runs if plusargs.replace("+test=", "") in args.runs]
        if len(runs) != len(args.runs):
            sys.exit(f"runs {args.runs} not all in eco/eco2/design.json")
    # the run made for ERR_SAT first, since it kills most mutants soonest
    runs.sort(key=lambda plusargs: plusargs != "+test=err_sat")

    started = time.time()
    apply_mutants(source / "rtl", out / "rtl")
    build(out / "rtl", source / "tb" / "cde_slice_tb.sv", out, args.taps, args.jobs)
    binary = out / "obj" / "Vcde_slice_tb"
    print(f"built {len(MUTANTS)} mutants of release 2.1's new lines in {time.time() - started:.0f} s")

    # mutant 0, the design as patched: every run passes, and sets the time-out
    slowest = 0.0
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda plusargs: run_once(binary, out, 0, plusargs, args.period_ns, args.seed, 600), runs))
    for name, passed, detail, seconds in results:
        slowest = max(slowest, seconds)
        if not passed:
            print(f"FAIL the unmutated design fails run {name}: {detail}")
            print("0 mutants judged")
            return 1
    timeout = int(3 * slowest) + 30
    print(f"the unmutated design passes all {len(runs)} runs (slowest {slowest:.1f} s; time-out {timeout} s)")

    chosen = [mutant for mutant in MUTANTS if not args.only or mutant.number in args.only]
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        verdicts = list(pool.map(lambda mutant: judge(binary, out, mutant, runs, args.period_ns, args.seed, timeout), chosen))

    killed = survived = equivalent = wrong = 0
    for mutant, verdict in zip(chosen, verdicts):
        where = f"m{mutant.number:02d} {mutant.place:<16} {mutant.what}"
        if verdict and mutant.equivalent:
            wrong += 1
            print(f"KILLED    {where}: {verdict}; listed as equivalent, so the listed reason is wrong")
        elif verdict:
            killed += 1
            print(f"KILLED    {where}: {verdict}")
        elif mutant.equivalent:
            equivalent += 1
            print(f"EQUIVAL   {where}: survives; equivalent: {mutant.equivalent}")
        else:
            survived += 1
            print(f"SURVIVED  {where}: '{mutant.old}' -> '{mutant.new}' passes every run")
    print(f"{killed} killed, {survived} survived, {equivalent} equivalent, {wrong} listed as equivalent but killed; "
          f"{len(runs)} runs a mutant at most; {time.time() - started:.0f} s")
    return 1 if survived or wrong else 0


if __name__ == "__main__":
    sys.exit(main())
