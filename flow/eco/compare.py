#!/usr/bin/env python3
"""Cells added, removed, moved and resized, and nets rerouted, between an ECO's start DEF and its end DEF."""

import argparse
import hashlib
import re
import sys

KINDS = (("filler", re.compile(r"^FILLER")), ("tap", re.compile(r"^TAPCELL")),
         ("register", re.compile(r"^(SDF|DFF)")), ("clock gate", re.compile(r"^ICG")),
         ("tie", re.compile(r"^TIE")), ("macro", re.compile(r"^fakeregfile")), ("logic", re.compile(r".")))
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def kind_of(master):
    return next(name for name, pattern in KINDS if pattern.match(master))


def statements(lines, section):
    # the statements of one DEF section, each from '-' to ';'
    text = []
    for line in lines:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            return
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise SystemExit(f"the DEF ends inside {section}")


def read_def(path):
    cells = {}
    nets = {}
    with open(path) as lines:
        for line in lines:
            if line.startswith("COMPONENTS "):
                for statement in statements(lines, "COMPONENTS"):
                    words = statement.split()
                    place = PLACE.search(statement)
                    cells[words[1]] = (words[2], place.groups()[1:] if place else None)
            elif line.startswith("NETS "):
                for statement in statements(lines, "NETS"):
                    head, _, wiring = statement.partition("+ ROUTED")
                    words = head.split()
                    pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
                    nets[words[1]] = (pins, hashlib.sha1(wiring.encode()).hexdigest() if wiring else "")
    if not cells or not nets:
        raise SystemExit(f"{path}: no COMPONENTS or no NETS section")
    return cells, nets


def count_kinds(names, cells):
    counts = {}
    for name in names:
        kind = kind_of(cells[name][0])
        counts[kind] = counts.get(kind, 0) + 1
    return ", ".join(f"{kind} {count}" for kind, count in sorted(counts.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the start's DEF")
    parser.add_argument("--end", required=True, help="the ECO's DEF")
    parser.add_argument("--changes", help="file for the names of the start cells removed and the registers added")
    args = parser.parse_args()
    start_cells, start_nets = read_def(args.start)
    end_cells, end_nets = read_def(args.end)

    added = sorted(set(end_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(end_cells))
    kept = set(start_cells) & set(end_cells)
    moved = sorted(name for name in kept if start_cells[name][1] != end_cells[name][1])
    resized = sorted(name for name in kept if start_cells[name][0] != end_cells[name][0])
    print(f"cells at the start {len(start_cells)}, at the end {len(end_cells)}")
    print(f"cells added {len(added)}: {count_kinds(added, end_cells)}")
    print(f"cells removed {len(removed)}: {count_kinds(removed, start_cells)}")
    print(f"start cells moved {len(moved)}: {count_kinds(moved, start_cells)}")
    print(f"start cells resized {len(resized)}: {count_kinds(resized, start_cells)}")
    for name in moved + resized:
        print(f"  {name}: {start_cells[name][0]} at {start_cells[name][1]} to {end_cells[name][0]} at {end_cells[name][1]}")

    if args.changes:
        lines = [f"removed {name} {start_cells[name][0]}" for name in removed if kind_of(start_cells[name][0]) != "filler"]
        lines += [f"added {name} {end_cells[name][0]}" for name in added if kind_of(end_cells[name][0]) == "register"]
        open(args.changes, "w").write("\n".join(lines) + "\n")

    kept_nets = set(start_nets) & set(end_nets)
    new_pins = [name for name in kept_nets if start_nets[name][0] != end_nets[name][0]]
    rerouted = [name for name in kept_nets if start_nets[name][1] != end_nets[name][1]]
    print(f"nets at the start {len(start_nets)}, at the end {len(end_nets)}: "
          f"{len(set(end_nets) - set(start_nets))} added, {len(set(start_nets) - set(end_nets))} removed")
    print(f"start nets with other pins {len(new_pins)}, start nets rerouted {len(rerouted)} "
          f"({len(set(rerouted) - set(new_pins))} of them with the same pins)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
