#!/usr/bin/env python3
# deliberate test fault: copies the hand-off views with one of them damaged, so that checks/views.py must fail on them

import argparse
import os
import re
import shutil
import sys

TOP = "cde_slice"
VIEWS = [f"{TOP}.v", f"{TOP}_SS.lib", f"{TOP}_FF.lib", f"{TOP}.lef"]


def pin_north(lines, pin):
    # the pin keeps its layer, width and x and moves to the north edge
    height = None
    for line in lines:
        match = re.match(r"^\s*SIZE\s+\S+\s+BY\s+(\S+)\s*;", line)
        if match:
            height = float(match.group(1))
            break
    if height is None:
        sys.exit("the LEF has no SIZE")
    inside = False
    changed = 0
    for index, line in enumerate(lines):
        if re.match(rf"^\s*PIN\s+{re.escape(pin)}\s*$", line):
            inside = True
        elif inside and re.match(rf"^\s*END\s+{re.escape(pin)}\s*$", line):
            break
        elif inside:
            match = re.match(r"^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$", line, re.S)
            if match:
                depth = float(match.group(5)) - float(match.group(3))
                lines[index] = (f"{match.group(1)}{match.group(2)} {height - depth:.3f} "
                                f"{match.group(4)} {height:.3f}{match.group(6)}")
                changed += 1
    return changed


def arc_deleted(lines, pin, kind):
    # one timing group of the pin taken out, from its opening line to its closing brace
    inside = False
    start = None
    depth = 0
    for index, line in enumerate(lines):
        if re.match(rf'^\s*pin\s*\(\s*"?{re.escape(pin)}"?\s*\)\s*\{{', line):
            inside = True
            continue
        if not inside:
            continue
        if start is None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            start = index
            depth = 0
        if start is not None:
            depth += line.count("{") - line.count("}")
            if re.match(rf"^\s*timing_type\s*:\s*{kind}\s*;", line):
                inside = "found"
            if depth == 0:
                if inside == "found":
                    del lines[start:index + 1]
                    return 1
                start = None
        elif re.match(r"^\s*(pin|bus)\s*\(", line):
            return 0
    return 0


def main():
    parser = argparse.ArgumentParser(description="deliberate test fault: copies the views into a folder, one of them damaged")
    parser.add_argument("fault", choices=["pin-north", "arc-deleted"])
    parser.add_argument("views", help="folder of the views, such as build/cde_slice/views")
    parser.add_argument("out", help="folder for the copies; it may be the views' own folder in a copy of the build")
    parser.add_argument("--pin", default=None, help="pin-north: in_data[5]; arc-deleted: cfg_wdata[3]")
    parser.add_argument("--corner", default="SS", choices=["SS", "FF"], help="arc-deleted: the Liberty file")
    parser.add_argument("--kind", default="setup_rising", help="arc-deleted: the timing_type taken out")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for name in VIEWS:
        source = os.path.join(args.views, name)
        target = os.path.join(args.out, name)
        if not os.path.isfile(source):
            sys.exit(f"{source} does not exist")
        if not os.path.exists(target) or not os.path.samefile(source, target):
            shutil.copyfile(source, target)

    if args.fault == "pin-north":
        name, pin = f"{TOP}.lef", args.pin or "in_data[5]"
    else:
        name, pin = f"{TOP}_{args.corner}.lib", args.pin or "cfg_wdata[3]"
    path = os.path.join(args.out, name)
    with open(path) as handle:
        lines = handle.readlines()
    if args.fault == "pin-north":
        changed = pin_north(lines, pin)
    else:
        changed = arc_deleted(lines, pin, args.kind)
    if not changed:
        sys.exit(f"{args.fault}: {pin} has nothing to change in {path}")
    with open(path, "w") as handle:
        handle.writelines(lines)
    what = "moved to the north edge" if args.fault == "pin-north" else f"its {args.kind} group taken out"
    print(f"{args.fault}: {pin} in {path}, {what}")


if __name__ == "__main__":
    main()
