#!/usr/bin/env python3

import argparse
import re

import design_db

# the pluggable module's power budget at high case temperature (Requirements, Targets)
SLVT_MAX = 35.0
RVT_MIN = 30.0

KIT_CELL = re.compile(r"^\S+_ASAP7_75t_(R|L|SL|SRAM)$")
MACROS = re.compile(r"^fakeregfile_")
# taps, fill and decap are not logic and carry no threshold choice
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}

# a cell instance in a netlist: master, instance name, open parenthesis
VERILOG_CELL = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def masters_of_netlist(path):
    # cell masters of every instance; instances of modules that the file defines are hierarchy, not cells
    masters = []
    modules = set()
    ended = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and words[0] == "module":
                modules.add(words[1].split("(")[0])
            elif words and words[0] == "endmodule":
                ended = True
            match = VERILOG_CELL.match(line)
            if match and match.group(1) not in VERILOG_KEYWORDS:
                masters.append(match.group(1))
    if not modules or not ended:
        raise design_db.ParseError(f"{path} holds no whole module")
    return [master for master in masters if master not in modules]


def main():
    parser = argparse.ArgumentParser(description="threshold-voltage shares of the standard cells in a netlist or a DEF")
    parser.add_argument("design", help="a gate netlist (.v) or a DEF (.def)")
    args = parser.parse_args()

    if args.design.endswith(".def"):
        masters = [component.master for component in design_db.read_def(args.design).components.values()]
    elif args.design.endswith(".v"):
        masters = masters_of_netlist(args.design)
    else:
        raise design_db.ParseError("give a .v netlist or a .def")

    counts = {vt: 0 for vt in VT_NAMES}
    skipped = 0
    unknown = set()
    for master in masters:
        if MACROS.match(master) or PHYSICAL.match(master):
            skipped += 1
            continue
        match = KIT_CELL.match(master)
        if not match:
            unknown.add(master)
            continue
        counts[match.group(1)] += 1

    failures = []
    if unknown:
        failures.append(f"{len(unknown)} masters are no kit cell or macro: {', '.join(sorted(unknown)[:5])}")
    total = sum(counts.values())
    if total == 0:
        failures.append("no standard cell found")
        design_db.finish("vt_mix", failures)
    print(f"standard cells {total} (macros, taps, fill and decap left out: {skipped})")
    shares = {}
    for vt, name in VT_NAMES.items():
        shares[vt] = 100.0 * counts[vt] / total
        print(f"{name:5} {counts[vt]:7d} {shares[vt]:6.2f} %")
    if shares["SL"] > SLVT_MAX:
        failures.append(f"SLVT {shares['SL']:.2f} % is over {SLVT_MAX:.0f} %")
    if shares["R"] < RVT_MIN:
        failures.append(f"RVT {shares['R']:.2f} % is under {RVT_MIN:.0f} %")
    design_db.finish("vt_mix", failures)


if __name__ == "__main__":
    design_db.run("vt_mix", main)
