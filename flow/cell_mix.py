#!/usr/bin/env python3
"""Count the cells of a netlist or DEF by threshold voltage and by unit."""

import argparse
import re
import sys
from collections import Counter

VT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
VT_NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
# taps, fill and decaps carry no logic and are left out of every share
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF)")
UNITS = ["u_in", "u_iro", "u_fft", "u_cmul", "u_ifft", "u_hist", "u_td",
         "u_sum", "u_oro", "u_cfg", "u_ctrl"]

# the limits of the Vt mix (Requirements, Targets)
SLVT_MAX = 0.35
RVT_MIN = 0.30


def verilog_cells(text):
    body = re.sub(r"//[^\n]*", "", text)
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
    for master, name in pattern.findall(body):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        yield master, name.lstrip("\\")


def def_cells(text):
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise SystemExit("no COMPONENTS section")
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(1), re.M):
        yield master, name.replace("\\", "")


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    for unit in UNITS:
        if head == unit or head.startswith(unit + "_"):
            return unit
    return "rest"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="netlist (.v) or DEF (.def)")
    parser.add_argument("--units", action="store_true", help="also count cells by unit")
    parser.add_argument("--check", action="store_true", help="exit 1 if the Vt mix misses its limits")
    args = parser.parse_args()

    with open(args.design) as handle:
        text = handle.read()
    cells = list(def_cells(text) if args.design.endswith(".def") else verilog_cells(text))
    if not cells:
        raise SystemExit(f"{args.design}: no cells found")

    by_vt = Counter()
    flops_by_vt = Counter()
    by_unit = Counter()
    other = Counter()
    for master, name in cells:
        if PHYSICAL.match(master):
            continue
        match = VT_SUFFIX.search(master)
        if not match:
            other[master] += 1
            continue
        by_vt[VT_NAMES[match.group(1)]] += 1
        if FLOP.match(master):
            flops_by_vt[VT_NAMES[match.group(1)]] += 1
        by_unit[unit_of(name)] += 1

    total = sum(by_vt.values())
    print(f"{args.design}: {total} standard cells, taps and fill left out")
    for vt in ("RVT", "LVT", "SLVT"):
        print(f"  {vt:5s} {by_vt[vt]:7d}  {100.0 * by_vt[vt] / total:5.1f} %")
    for master, count in sorted(other.items()):
        print(f"  other {count:7d}  {master}")
    flops = sum(flops_by_vt.values())
    print(f"  flops {flops}: " + ", ".join(f"{vt} {flops_by_vt[vt]}" for vt in ("RVT", "LVT", "SLVT")))
    slvt = by_vt["SLVT"] / total
    rvt = by_vt["RVT"] / total
    met = slvt <= SLVT_MAX and rvt >= RVT_MIN
    print(f"  Vt mix: SLVT {100 * slvt:.1f} % (at most {100 * SLVT_MAX:.0f}), "
          f"RVT {100 * rvt:.1f} % (at least {100 * RVT_MIN:.0f}): {'met' if met else 'MISSED'}")

    if args.units:
        print("cells by unit")
        for unit in UNITS + ["rest"]:
            print(f"  {unit:7s} {by_unit[unit]:7d}")
    if args.check and not met:
        sys.exit(1)


if __name__ == "__main__":
    main()
