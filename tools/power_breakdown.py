#!/usr/bin/env python3
"""Power at the sign-off's corner by group, by unit, and by register file and clock pin.

usage: tools/power_breakdown.py --signoff build/signoff/NAME [--activity FILE]

It reads what a whole sign-off run left in its folder and builds nothing:
  report.json          the figures (power_mw and its groups)
  power/instances.tsv  each instance's internal, switching and leakage power
  power/clocks.log     the group of each clock and sequential instance (GROUP lines)
  power/macro*.lib     the register files' Liberty, for the energy of a clock edge
  activity/activity.tcl  the workload's toggle rate and share of time high of each pin
The register files' figures rest on their abstract Liberty models, which charge a fixed energy for
every clock edge: they are estimates. The sign-off adds each register file's drop-analysis power
([power] macro_mw) to the macro group on top of its Liberty power; that part is shown apart.
Any file, figure or line that cannot be read fails the script: nothing is left out silently.
"""

import argparse
import collections
import json
import pathlib
import re
import sys

# the sum of the instances and each sign-off figure must agree to this, in mW
TOLERANCE_MW = 0.01
MACRO_PREFIX = "fakeregfile_"
CLOCK_PINS = ("wclk", "rclk")
ENABLE_OF = {"wclk": "wen_in", "rclk": "ren_in"}
GROUPS = ("clock", "sequential", "combinational", "macro")


def fail(message):
    print(f"power_breakdown: FAIL: {message}")
    sys.exit(1)


def read_figures(folder):
    path = folder / "report.json"
    try:
        figures = json.loads(path.read_text())["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"{path}: {error}")
    wanted = ["power_mw", "leakage_power_mw"] + [f"{group}_power_mw" for group in GROUPS]
    missing = [name for name in wanted if name not in figures]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return {name: float(figures[name]) for name in wanted}


def read_groups(folder):
    """instance -> clock or sequential, as the sign-off's power run classed it; CLOCK periods"""
    path = folder / "power" / "clocks.log"
    groups = {}
    periods = {}
    finished = False
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            groups[fields[2].replace("\\", "")] = fields[1]
        elif fields[0] == "CLOCK" and len(fields) == 4:
            periods[fields[1]] = float(fields[2])
        elif line.strip() == "SCRIPT FINISHED":
            finished = True
        elif line.startswith("[WARNING") or line.startswith("Warning"):
            continue
        else:
            fail(f"{path}: unparsed line: {line}")
    if not finished or not groups:
        fail(f"{path}: incomplete")
    return groups, periods


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    rows = []
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        fail(f"{path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line")
        try:
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            fail(f"{path}:{number}: unparsed number")
        rows.append((fields[0], fields[1], *values))
    return rows


def edge_energy_pj(folder, macro):
    """pin -> (rise, fall) energy in pJ of the first table entry of each clock pin's internal power"""
    energies = {}
    for path in sorted((folder / "power").glob("macro*.lib")):
        text = path.read_text()
        if not re.search(r"\bcell\s*\(\s*\"?%s\"?\s*\)" % re.escape(macro), text):
            continue
        for pin in CLOCK_PINS:
            match = re.search(r"pin\s*\(\s*%s\s*\)\s*\{(.*?)\n    \}" % pin, text, re.S)
            if not match:
                fail(f"{path}: no pin {pin}")
            body = match.group(1)
            rise = re.search(r"rise_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([0-9.eE+-]+)", body, re.S)
            fall = re.search(r"fall_power\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([0-9.eE+-]+)", body, re.S)
            if not rise or not fall:
                fail(f"{path}: pin {pin} has no rise and fall power")
            energies[pin] = (float(rise.group(1)), float(fall.group(1)))
        return energies
    fail(f"no Liberty of {macro} under {folder / 'power'}")


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path, wanted):
    found = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"{path}: {error}")
    with handle:
        for line in handle:
            match = ACTIVITY.match(line.rstrip("\n"))
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            if name in wanted:
                found[name] = (float(match.group(2)), float(match.group(3)))
    missing = sorted(set(wanted) - set(found))
    if missing:
        fail(f"{path}: no activity for {', '.join(missing)}")
    return found


def unit_of(instance):
    return instance.split(".", 1)[0] if "." in instance and instance.startswith("u_") else "top"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--signoff", required=True, type=pathlib.Path, help="a sign-off run's folder")
    parser.add_argument("--activity", type=pathlib.Path, help="default: the run's activity/activity.tcl")
    args = parser.parse_args()
    folder = args.signoff
    activity_path = args.activity or folder / "activity" / "activity.tcl"

    figures = read_figures(folder)
    groups, periods = read_groups(folder)
    rows = read_instances(folder)
    if "clk_core" not in periods:
        fail("clocks.log gives no period of clk_core")

    # groups from the instances, checked against the sign-off's figures
    sums = collections.defaultdict(float)
    units = collections.defaultdict(lambda: collections.defaultdict(float))
    macros = []
    leakage = 0.0
    for instance, cell, internal, switching, leak, total in rows:
        if cell.startswith(MACRO_PREFIX):
            group = "macro"
            macros.append((instance, cell, total))
        else:
            group = groups.get(instance, "combinational")
        sums[group] += total
        leakage += leak
        unit = unit_of(instance)
        if unit == "top" and group == "clock":
            unit = "top: clock tree"
        units[unit][group] += total
    liberty_macro = sums["macro"]
    added_macro = figures["macro_power_mw"] - liberty_macro
    for group in ("clock", "sequential", "combinational"):
        if abs(sums[group] - figures[f"{group}_power_mw"]) > TOLERANCE_MW:
            fail(f"{group}: instances sum to {sums[group]:.3f} mW, the sign-off gives {figures[f'{group}_power_mw']:.3f} mW")
    total = sum(sums.values()) + added_macro
    if abs(total - figures["power_mw"]) > TOLERANCE_MW:
        fail(f"instances and drop power sum to {total:.3f} mW, the sign-off gives {figures['power_mw']:.3f} mW")
    if len(macros) != 5:
        fail(f"{len(macros)} register files found, 5 expected")
    standard = sums["clock"] + sums["sequential"] + sums["combinational"]

    print(f"Power at the sign-off's corner on the workload, from {folder} (instances.tsv, clocks.log, report.json)")
    print("The register files' figures rest on their abstract Liberty models: estimates.")
    print()
    print("group                                  mW")
    print(f"total (power_mw)                 {figures['power_mw']:8.3f}")
    print(f"  standard cells                 {standard:8.3f}")
    print(f"    clock                        {sums['clock']:8.3f}")
    print(f"    sequential                   {sums['sequential']:8.3f}")
    print(f"    combinational                {sums['combinational']:8.3f}")
    print(f"  register files                 {figures['macro_power_mw']:8.3f}")
    print(f"    Liberty (clock and data pins){liberty_macro:8.3f}")
    print(f"    drop-analysis power, fixed   {added_macro:8.3f}")
    print(f"  leakage, in the above          {leakage:8.3f}")
    print()
    print("unit                  clock  sequential  combinational  register file    total   (mW)")
    for unit in sorted(units, key=lambda name: -sum(units[name].values())):
        parts = units[unit]
        print(f"{unit:18s} {parts['clock']:8.3f} {parts['sequential']:11.3f} {parts['combinational']:14.3f}"
              f" {parts['macro']:14.3f} {sum(parts.values()):8.3f}")
    print()

    # each register file's clock pins on the workload
    wanted = []
    for instance, cell, _ in macros:
        for pin in CLOCK_PINS:
            wanted += [f"{instance}.{pin}", f"{instance}.{ENABLE_OF[pin]}"]
    activity = read_activity(activity_path, wanted)
    period = periods["clk_core"]
    print("register file and clock pin: edges a clk_core cycle, its enable's share of time high, the pin's")
    print("power (edges x the Liberty's energy an edge), and the file's Liberty power")
    print("instance               pin   edges/cycle  enable high  energy/edge pJ  pin mW   file mW")
    clock_pins_mw = 0.0
    for instance, cell, file_mw in sorted(macros):
        energies = edge_energy_pj(folder, cell)
        for pin in CLOCK_PINS:
            rate, _ = activity[f"{instance}.{pin}"]
            _, enable_high = activity[f"{instance}.{ENABLE_OF[pin]}"]
            rise, fall = energies[pin]
            pin_mw = rate / 2 * (rise + fall) * 1e-12 * 1e3
            clock_pins_mw += pin_mw
            print(f"{instance:22s} {pin:5s} {rate * period / 2:11.3f} {enable_high:12.3f}"
                  f" {(rise + fall) / 2:14.3f} {pin_mw:7.3f} {file_mw:9.3f}")
    print(f"clock pins together: {clock_pins_mw:.3f} mW of the register files' {liberty_macro:.3f} mW of Liberty power")


if __name__ == "__main__":
    main()
