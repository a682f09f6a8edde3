#!/usr/bin/env python3
"""Compare two flat netlists unit by unit, cell for cell.

A unit is the first part of a cell's hierarchical name (u_fft for u_fft.u_bfly1._12_);
cells with no such part belong to the top. Two units are identical when they hold the
same instance names, each with the same cell type, attributes and connections, net names
taken exactly as written. The check fails if a unit that --changed does not name differs,
if the ports of the top differ, if a named unit is absent, or if a netlist can't be read.

With --lef, which gives each cell's output pins, the top's unnamed nets (_123_), whose numbers
move when a unit gains or loses a net, are named by their driver instead: the driving
instance and pin when its unit is not named as changed, else only that unit, since a changed
unit may renumber its cells. A net with no driver, or with two, fails the check.
"""

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<attr>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][\w$]*)
  | (?P<punct>[()\[\]{},;.:=])
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire")
TOP = "(top)"
# the top's unnamed nets, as the synthesis numbers them
UNNAMED = re.compile(r"^_\d+_$")


class NetlistError(Exception):
    pass


def tokens(text, path):
    """Yield (kind, value, line); an unknown character is an error."""
    line = 1
    pos = 0
    while pos < len(text):
        match = TOKEN.match(text, pos)
        if not match:
            raise NetlistError(f"{path}:{line}: can't read {text[pos:pos + 40]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            # \name and name are one identifier
            kind, value = "name", value[1:]
        if kind not in ("space", "comment"):
            yield kind, value, line
        line += value.count("\n") if kind in ("space", "comment", "attr") else 0
        pos = match.end()


def statements(text, path):
    """Split the token stream at semicolons, keeping attributes with their statement."""
    current = []
    for kind, value, line in tokens(text, path):
        if kind == "punct" and value == ";":
            yield current, line
            current = []
        else:
            current.append((kind, value, line))
    if current:
        # endmodule takes no semicolon
        if current[0][1] != "endmodule":
            raise NetlistError(f"{path}:{current[0][2]}: statement without an end")
        yield current, current[0][2]


def expression(items, path, line):
    """A connection as text: a net, a bit or part of one, a constant or a concatenation.

    Tokens are joined by spaces, so the escaped name \\a[3] (a[3]) stays apart from the bit a [ 3 ]."""
    values = [value for _, value, _ in items]
    kinds = [kind for kind, _, _ in items]

    def term(index):
        if index < len(values) and values[index] == "{":
            index = term(index + 1)
            while index < len(values) and values[index] == ",":
                index = term(index + 1)
            if index >= len(values) or values[index] != "}":
                raise NetlistError(f"{path}:{line}: can't read the connection {' '.join(values)!r}")
            return index + 1
        if index < len(values) and kinds[index] == "number":
            return index + 1
        if index < len(values) and kinds[index] == "name":
            index += 1
            select = values[index:index + 3]
            if len(select) == 3 and select[0] == "[" and select[1].isdigit() and select[2] == "]":
                return index + 3
            select = values[index:index + 5]
            if len(select) == 5 and select[0] == "[" and select[1].isdigit() and select[2] == ":" \
                    and select[3].isdigit() and select[4] == "]":
                return index + 5
            return index
        raise NetlistError(f"{path}:{line}: can't read the connection {' '.join(values)!r}")

    if values and term(0) != len(values):
        raise NetlistError(f"{path}:{line}: can't read the connection {' '.join(values)!r}")
    return " ".join(values)


def cell(items, path):
    """TYPE NAME ( .PIN(expr), ... ) as (type, name, attributes, connections)."""
    line = items[0][2]
    attributes = tuple(value for kind, value, _ in items if kind == "attr")
    items = [item for item in items if item[0] != "attr"]
    if len(items) < 4 or items[0][0] != "name" or items[1][0] != "name" or items[2][1] != "(" \
            or items[-1][1] != ")":
        raise NetlistError(f"{path}:{line}: can't read {' '.join(v for _, v, _ in items[:6])} ..")
    master, name = items[0][1], items[1][1]
    body = items[3:-1]
    pins = {}
    index = 0
    while index < len(body):
        if body[index][1] != "." or index + 2 >= len(body) or body[index + 1][0] != "name" \
                or body[index + 2][1] != "(":
            raise NetlistError(f"{path}:{body[index][2]}: can't read a pin of {name}")
        pin = body[index + 1][1]
        depth = 0
        end = index + 2
        while True:
            value = body[end][1]
            depth += value == "("
            depth -= value == ")"
            if depth == 0:
                break
            end += 1
            if end >= len(body):
                raise NetlistError(f"{path}:{line}: unbalanced pin {pin} of {name}")
        if pin in pins:
            raise NetlistError(f"{path}:{line}: pin {pin} of {name} connected twice")
        pins[pin] = expression(body[index + 3:end], path, line)
        index = end + 1
        if index < len(body):
            if body[index][1] != ",":
                raise NetlistError(f"{path}:{body[index][2]}: can't read after pin {pin} of {name}")
            index += 1
    return master, name, attributes, tuple(sorted(pins.items()))


def read_netlist(path):
    """The top's name and ports, and the cells of each unit by instance name."""
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise NetlistError(f"{path}: {error.strerror}")
    module = None
    ports = []
    units = defaultdict(dict)
    ended = False
    for items, line in statements(text, path):
        if not items:
            raise NetlistError(f"{path}:{line}: empty statement")
        head = items[0][1]
        if ended:
            raise NetlistError(f"{path}:{line}: text after endmodule, one flat module expected")
        if head == "endmodule":
            items = items[1:]
            ended = True
            if not items:
                continue
            raise NetlistError(f"{path}:{line}: text after endmodule, one flat module expected")
        if head == "module":
            if module is not None:
                raise NetlistError(f"{path}:{line}: a second module, {items[1][1]}: not a flat netlist")
            module = items[1][1]
            continue
        if module is None:
            raise NetlistError(f"{path}:{line}: {head} before the module")
        if head in DECLARATIONS:
            text = " ".join(value for _, value, _ in items)
            kinds = "".join("n" if kind == "name" else "d" if kind == "number" else value
                            for kind, value, _ in items[1:])
            if not re.fullmatch(r"(\[d:d\])?n(,n)*", kinds):
                raise NetlistError(f"{path}:{line}: can't read {text[:60]!r}")
            if head != "wire":
                ports.append(text)
            continue
        if head == "assign":
            values = [value for _, value, _ in items[1:]]
            if "=" not in values or values.index("=") == 0 or values[-1] == "=":
                raise NetlistError(f"{path}:{line}: can't read assign {' '.join(values)[:60]!r}")
            split = values.index("=")
            target = expression(items[1:1 + split], path, line)
            text = f"{target} = {expression(items[2 + split:], path, line)}"
            unit = target.split(".", 1)[0] if "." in target else TOP
            units[unit][f"assign {target}"] = ("assign", (), text)
            continue
        master, name, attributes, pins = cell(items, path)
        unit = name.split(".", 1)[0] if "." in name else TOP
        if name in units[unit]:
            raise NetlistError(f"{path}:{line}: two cells named {name}")
        units[unit][name] = (master, attributes, pins)
    if module is None or not ended:
        raise NetlistError(f"{path}: no whole module found")
    if not any(units.values()):
        raise NetlistError(f"{path}: no cells found")
    return module, ports, units


def output_pins(lef_paths):
    """The output pins of every macro in the LEF files."""
    outputs = defaultdict(set)
    for path in lef_paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"{path}: {error.strerror}")
        for macro, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.S | re.M):
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, re.S | re.M):
                if re.search(r"DIRECTION\s+OUTPUT", pin_body):
                    # a bus's bits are pins of their own in LEF, and one connection in the netlist
                    outputs[macro].add(re.sub(r"\[\d+\]$", "", pin))
    if not outputs:
        raise NetlistError("no output pin in the LEF files given")
    return outputs


def elements(expression_text):
    """The nets and bits of a connection, in order: a concatenation gives each of its parts."""
    words = expression_text.split(" ")
    parts = []
    index = 0
    while index < len(words):
        word = words[index]
        if word in ("{", "}", ","):
            index += 1
            continue
        if index + 3 < len(words) + 1 and words[index + 1:index + 2] == ["["] and words[index + 3:index + 4] == ["]"]:
            parts.append(" ".join(words[index:index + 4]))
            index += 4
        else:
            parts.append(word)
            index += 1
    return parts


def canonical(units, outputs, changed, path):
    """The cells with each unnamed net of the top named by its driver, and the top's unnamed cells
    (tie cells, numbered as the synthesis meets them) by what they drive."""
    loads = defaultdict(list)
    for unit, cells in units.items():
        for name, (master, _, pins) in cells.items():
            if master == "assign":
                continue
            for pin, expression_text in pins:
                if master in outputs and pin not in outputs[master]:
                    for position, net in enumerate(elements(expression_text)):
                        loads[net].append(f"unit {unit}" if unit in changed else f"{name}.{pin}:{position}")
    top_cells = {}
    for name, (master, attributes, pins) in list(units.get(TOP, {}).items()):
        if master == "assign" or not UNNAMED.match(name):
            continue
        targets = []
        for pin, expression_text in pins:
            if master in outputs and pin in outputs[master]:
                for net in elements(expression_text):
                    targets.append(" ".join(sorted(set(loads[net]))) if UNNAMED.match(net.split(" ")[0]) else net)
        new_name = f"{master} to {', '.join(targets)}"
        if new_name in top_cells.values():
            raise NetlistError(f"{path}: two cells of the top are {new_name}")
        top_cells[name] = new_name
    if top_cells:
        units[TOP] = {top_cells.get(name, name): cell for name, cell in units[TOP].items()}

    drivers = defaultdict(list)
    for unit, cells in units.items():
        for name, (master, _, pins) in cells.items():
            if master == "assign":
                continue
            if master not in outputs:
                raise NetlistError(f"{path}: {name} is a {master}, which no LEF file given holds")
            for pin, expression_text in pins:
                if pin not in outputs[master]:
                    continue
                for position, net in enumerate(elements(expression_text)):
                    if UNNAMED.match(net.split(" ")[0]):
                        drivers[net].append((unit, name, f"{pin}:{position}"))

    def rename(net):
        if not UNNAMED.match(net.split(" ")[0]):
            return net
        found = drivers.get(net, [])
        if len(found) != 1:
            raise NetlistError(f"{path}: the net {net} has {len(found)} drivers")
        unit, name, pin = found[0]
        return f"from unit {unit}" if unit in changed else f"from {name}.{pin}"

    renamed = {}
    for unit, cells in units.items():
        renamed[unit] = {}
        for name, (master, attributes, pins) in cells.items():
            if master == "assign":
                renamed[unit][name] = (master, attributes, pins)
            else:
                renamed[unit][name] = (master, attributes, tuple(
                    (pin, " ".join(rename(net) for net in elements(text))) for pin, text in pins))
    return renamed


def main():
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("a", help="first flat netlist")
    parser.add_argument("b", help="second flat netlist")
    parser.add_argument("--changed", action="append", default=[], metavar="UNIT",
                        help="a unit that may differ (repeat, or separate by commas)")
    parser.add_argument("--show", type=int, default=3, help="differing cells shown per unit")
    parser.add_argument("--lef", nargs="+", default=[],
                        help="LEF files with every cell's pins: the top's unnamed nets are then named by their driver")
    args = parser.parse_args()
    changed = {name for item in args.changed for name in item.split(",") if name}

    try:
        module_a, ports_a, units_a = read_netlist(args.a)
        module_b, ports_b, units_b = read_netlist(args.b)
        if args.lef:
            outputs = output_pins(args.lef)
            units_a = canonical(units_a, outputs, changed, args.a)
            units_b = canonical(units_b, outputs, changed, args.b)
            print("the top's unnamed nets are named by their driver")
    except NetlistError as error:
        print(f"FAIL: {error}")
        sys.exit(1)

    failed = False
    same_top = module_a == module_b and ports_a == ports_b
    print(f"top module and ports: {module_a} / {module_b}, identical {'yes' if same_top else 'no'}")
    if not same_top:
        failed = True

    names = sorted(set(units_a) | set(units_b), key=lambda unit: (unit == TOP, unit))
    print(f"{'unit':14s} {'cells A':>8s} {'cells B':>8s}  identical")
    for unit in names:
        cells_a = units_a.get(unit, {})
        cells_b = units_b.get(unit, {})
        only_a = sorted(set(cells_a) - set(cells_b))
        only_b = sorted(set(cells_b) - set(cells_a))
        unlike = sorted(name for name in set(cells_a) & set(cells_b) if cells_a[name] != cells_b[name])
        same = not (only_a or only_b or unlike)
        note = ""
        if not same:
            note = f"  ({len(only_a)} only in A, {len(only_b)} only in B, {len(unlike)} changed)"
            if unit in changed:
                note += ", named as changed"
            else:
                failed = True
        print(f"{unit:14s} {len(cells_a):8d} {len(cells_b):8d}  {'yes' if same else 'no'}{note}")
        if not same and unit not in changed:
            for name in (only_a + only_b + unlike)[:args.show]:
                if name in only_a:
                    print(f"    only in A: {name} {cells_a[name][0]}")
                elif name in only_b:
                    print(f"    only in B: {name} {cells_b[name][0]}")
                else:
                    print(f"    changed: {name} {cells_a[name][0]} -> {cells_b[name][0]}"
                          + ("" if cells_a[name][0] != cells_b[name][0] else ", other connections"))
    for unit in sorted(changed):
        if unit not in units_a or unit not in units_b:
            print(f"FAIL: the unit {unit} named as changed is absent from "
                  f"{'A' if unit not in units_a else 'B'}")
            failed = True

    total_a = sum(len(cells) for cells in units_a.values())
    total_b = sum(len(cells) for cells in units_b.values())
    print(f"{'total':14s} {total_a:8d} {total_b:8d}")
    others = "every unit" if not changed else "every unit but " + ", ".join(sorted(changed))
    print(f"{'PASS' if not failed else 'FAIL'}: {others} identical" if not failed else
          f"FAIL: {others} expected identical")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
