#!/usr/bin/env python3
"""Writes run-time copies of the kit's sequential Liberty whose clock gates pass the clock with the test enable held.

In each clock gate (ICG*), CLK reaches GCLK through a default arc that rises and falls and through two fall
arcs with a `when`. OpenSTA turns a default arc off wherever the `when` of another arc between the same pins
is true, and the first fall arc's, (ENA) + (!ENA * SE), is true once case analysis holds SE at 1, as shift
mode does: no rising edge then passes, and the registers behind the gate have no clock. Each copy drops that
one `when` (OpenSTA reads no sdf_cond for this, so it stays), which leaves the default arc on. Each copy is
written into a build folder and never committed; every clock gate in the netlist must be one that was changed.
"""

import argparse
import gzip
import pathlib
import re
import sys

CONDITION = '"(ENA) + (!ENA * SE)"'
TOKEN = re.compile(r'/\*|\*/|(\w+)\s*\(\s*"?([^")]*)"?[^)]*\)\s*\{|\}')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*(.*?)\s*;\s*$')


def fail(message):
    sys.exit(f"icg_liberty: {message}")


def lines_of(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        return handle.readlines()


def changed_copy(lines):
    """The lines without the condition, and the clock gates with the count of conditions dropped from each."""
    stack, dropped, gates, in_comment, timing = [], set(), {}, False, None
    for number, line in enumerate(lines):
        for match in TOKEN.finditer(line):
            token = match.group(0)
            if token == "/*" or token == "*/":
                in_comment = token == "/*"
            elif in_comment:
                continue
            elif token == "}":
                if not stack:
                    fail(f"unbalanced brace at line {number + 1}")
                group = stack.pop()
                if group == ("timing", "") and timing is not None:
                    if timing.get("related_pin") == '"CLK"' and timing.get("timing_type") == "combinational_fall" \
                            and timing.get("when", (None,))[0] == CONDITION:
                        dropped.add(timing["when"][1])
                        gates[stack[1][1]] += 1
                    timing = None
            else:
                stack.append((match.group(1), match.group(2)))
                if len(stack) == 2 and stack[1][0] == "cell" and stack[1][1].startswith("ICG"):
                    gates[stack[1][1]] = 0
                in_gate = len(stack) == 4 and stack[1][1] in gates and stack[2] == ("pin", "GCLK")
                if in_gate and stack[3] == ("timing", ""):
                    timing = {}
        attribute = ATTRIBUTE.match(line)
        if attribute and timing is not None and len(stack) == 4 and not in_comment:
            name, value = attribute.groups()
            timing[name] = (value, number) if name == "when" else value
    if stack:
        fail("unclosed groups at the end of the file")
    return [line for number, line in enumerate(lines) if number not in dropped], gates


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="the build folder for the copies")
    parser.add_argument("--netlist", required=True, help="netlist whose clock gates must all be changed")
    parser.add_argument("liberty", nargs="+", help="the kit's sequential Liberty files")
    args = parser.parse_args()

    netlist = pathlib.Path(args.netlist)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    used = set(re.findall(r"^\s*(ICG\w+)\s", netlist.read_text(), re.M))
    if not used:
        fail(f"{netlist} has no clock gate, so nothing would be checked")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    changed = set()
    for name in args.liberty:
        source = pathlib.Path(name)
        if not source.is_file():
            fail(f"no Liberty file {source}")
        lines, gates = changed_copy(lines_of(source))
        if not gates:
            fail(f"{source} has no clock gate (ICG*)")
        wrong = sorted(gate for gate, count in gates.items() if count != 1)
        if wrong:
            fail(f"{source}: the condition {CONDITION} is not on exactly one CLK to GCLK fall arc of {' '.join(wrong)}")
        target = out / source.name.removesuffix(".gz")
        note = f"/* run-time copy written by flow/icg_liberty.py from {source}: the clock gates' {CONDITION} removed */\n"
        partial = out / (target.name + ".new")
        partial.write_text(note + "".join(lines))
        partial.replace(target)
        changed |= set(gates)
        print(f"icg_liberty: {target}: condition removed from {len(gates)} clock gates")
    missing = sorted(used - changed)
    if missing:
        fail(f"clock gates of {netlist} in no given file: {' '.join(missing)}")
    print(f"icg_liberty: the netlist's {len(used)} clock gate cells are all changed: {' '.join(sorted(used))}")


if __name__ == "__main__":
    main()
