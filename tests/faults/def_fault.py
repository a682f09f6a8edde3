#!/usr/bin/env python3
# deliberate test fault: damages a DEF in place, so that one of the project's own checks must fail on it

import argparse
import re
import sys


def double_rows(lines):
    # every row twice as long: the core doubles and utilization halves
    changed = 0
    for index, line in enumerate(lines):
        match = re.match(r"^(ROW \S+ \S+ \d+ \d+ \S+ DO )(\d+)( BY \d+.*)$", line)
        if match:
            lines[index] = f"{match.group(1)}{2 * int(match.group(2))}{match.group(3)}\n"
            changed += 1
    return changed


def pin_north(lines, pin):
    # the pin keeps its shape and moves to the middle of the north edge
    die = None
    for line in lines:
        match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
        if match:
            die = [int(value) for value in match.groups()]
            break
    if die is None:
        sys.exit("no DIEAREA")
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside and re.match(rf"^\s*- {re.escape(pin)} ", line):
            inside = "found"
        if inside == "found" and re.search(r"(PLACED|FIXED) \(", line):
            x_middle = (die[0] + die[2]) // 2
            lines[index] = re.sub(r"(PLACED|FIXED) \( -?\d+ -?\d+ \) \S+", rf"\1 ( {x_middle} {die[3]} ) S", line)
            return 1
    return 0


def slvt_everywhere(lines):
    # every RVT cell renamed to its SLVT twin
    changed = 0
    for index, line in enumerate(lines):
        if "_ASAP7_75t_R " in line and line.lstrip().startswith("- "):
            lines[index] = line.replace("_ASAP7_75t_R ", "_ASAP7_75t_SL ")
            changed += 1
    return changed


def cut_chain(lines, skip):
    # one scan input taken off its net: the chain stops there
    inside = False
    seen = 0
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = re.search(r" \( \S+ SI \)", line)
            if match:
                seen += 1
                if seen > skip:
                    lines[index] = line[:match.start()] + line[match.end():]
                    return 1
    return 0


def wire_on_m8(lines):
    # the first routed signal wire on M7 moves up to M8, a power layer
    inside = False
    for index, line in enumerate(lines):
        if line.startswith("NETS "):
            inside = True
        elif line.startswith("END NETS"):
            break
        elif inside:
            match = re.search(r"\b(ROUTED|NEW) M7 ", line)
            if match:
                lines[index] = line[:match.start()] + f"{match.group(1)} M8 " + line[match.end():]
                return 1
    return 0


def main():
    parser = argparse.ArgumentParser(description="deliberate test fault in a DEF, written in place")
    parser.add_argument("fault", choices=["rows", "pin-north", "slvt", "cut-chain", "wire-m8"])
    parser.add_argument("def_file")
    parser.add_argument("--pin", default="cfg_ack")
    parser.add_argument("--skip", type=int, default=1000, help="scan inputs left alone before the cut one")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        lines = handle.readlines()
    if args.fault == "rows":
        changed = double_rows(lines)
    elif args.fault == "pin-north":
        changed = pin_north(lines, args.pin)
    elif args.fault == "slvt":
        changed = slvt_everywhere(lines)
    elif args.fault == "wire-m8":
        changed = wire_on_m8(lines)
    else:
        changed = cut_chain(lines, args.skip)
    if not changed:
        sys.exit(f"{args.fault}: nothing to change in {args.def_file}")
    with open(args.def_file, "w") as handle:
        handle.writelines(lines)
    print(f"{args.fault}: {changed} lines changed in {args.def_file}")


if __name__ == "__main__":
    main()
