#!/usr/bin/env python3
# deliberate test fault: one net of a SPEF gets far more wire resistance, written in place

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="deliberate test fault: scale the resistances of one net in a SPEF")
    parser.add_argument("spef")
    parser.add_argument("net")
    parser.add_argument("--factor", type=float, default=400.0)
    args = parser.parse_args()

    with open(args.spef) as handle:
        lines = handle.readlines()
    key = args.net
    for line in lines:
        match = re.match(r"^(\*\d+) (\S+)$", line.strip())
        if match and match.group(2) == args.net:
            key = match.group(1)
            break
        if line.startswith("*PORTS") or line.startswith("*D_NET"):
            break

    inside = False
    section = None
    changed = 0
    for index, line in enumerate(lines):
        if line.startswith("*D_NET "):
            inside = line.split()[1] == key
            section = None
        elif not inside:
            continue
        elif line.startswith("*RES"):
            section = "res"
        elif line.startswith("*END"):
            break
        elif line.startswith("*"):
            section = None
        elif section == "res":
            words = line.split()
            if len(words) == 4:
                words[3] = f"{float(words[3]) * args.factor:g}"
                lines[index] = " ".join(words) + "\n"
                changed += 1
    if not changed:
        sys.exit(f"no resistance of {args.net} in {args.spef}")
    with open(args.spef, "w") as handle:
        handle.writelines(lines)
    print(f"{args.net}: {changed} resistances scaled by {args.factor:g}")


if __name__ == "__main__":
    main()
