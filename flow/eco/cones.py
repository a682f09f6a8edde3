#!/usr/bin/env python3
"""Fan-in cones of an ECO's changed endpoints in the patched synthesized netlist, written as a patch
that flow/eco/patch.tcl applies to the layout."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
import design_db  # noqa: E402

INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|\w+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
# a register is named after its RTL signal, with the mapped cell kind after a '$'
REGISTER_SUFFIX = re.compile(r"\$.*$")


def clean(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path, masters):
        text = open(path).read()
        if re.search(r"^\s*assign\s", text, re.M):
            raise SystemExit(f"{path}: assign statements are not read; the flow's synthesis writes none")
        self.masters = masters
        self.cells = {}
        self.driver = {}
        self.loads = {}
        self.inputs = set()
        self.outputs = set()
        for match in DECLARATION.finditer(text):
            names = self.port_bits(match)
            (self.inputs if match.group(1) == "input" else self.outputs).update(names)
        for name in self.inputs:
            self.driver[name] = ("port", name)
        for match in INSTANCE.finditer(text):
            master_name, name, body = match.group(1), clean(match.group(2)), match.group(3)
            if master_name in KEYWORDS:
                continue
            master = masters.get(master_name)
            if master is None:
                raise SystemExit(f"{path}: {name} is a {master_name}, which no LEF file holds")
            pins = {}
            for pin, net in PIN.findall(body):
                pins.update(self.bits(pin, net.strip()))
            self.cells[name] = (master_name, pins)
            for pin, net in pins.items():
                if re.fullmatch(r"\d+'[bh]\w+", net):
                    raise SystemExit(f"{path}: {name}/{pin} takes {net}; constants come from tie cells")
                direction = master.pins.get(pin)
                if direction is None:
                    raise SystemExit(f"{path}: {name} ({master_name}) has no pin {pin}")
                if direction.direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    # a bus pin of a macro takes a concatenation, its first net on the highest bit
    @staticmethod
    def bits(pin, net):
        if not net:
            return {}
        if not net.startswith("{"):
            return {pin: clean(net)}
        nets = [clean(part) for part in net.strip("{} ").split(",")]
        return {f"{pin}[{len(nets) - 1 - index}]": part for index, part in enumerate(nets)}

    @staticmethod
    def port_bits(match):
        name = clean(match.group(4))
        if match.group(2) is None:
            return [name]
        high, low = int(match.group(2)), int(match.group(3))
        return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]

    def kind(self, name):
        master = self.masters[self.cells[name][0]]
        pins = set(master.pins)
        if master.kind == "BLOCK":
            return "macro"
        if {"CLK", "ENA", "GCLK"} <= pins:
            return "clock_gate"
        if {"CLK", "D"} <= pins:
            return "register"
        return "logic"

    def input_pins(self, name):
        master = self.masters[self.cells[name][0]]
        return [pin for pin, net in self.cells[name][1].items()
                if master.pins[pin].direction == "INPUT" and master.pins[pin].use not in ("POWER", "GROUND")]


def read_groups(path):
    groups = []
    for number, line in enumerate(open(path), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        name, _, reason = line.partition(":")
        if not reason.strip():
            raise SystemExit(f"{path}:{number}: a group needs a reason after ':'")
        pattern = ".*".join(re.escape(part) for part in name.strip().split("*"))
        groups.append((name.strip(), reason.strip(), re.compile(rf"^{pattern}(?:[.\[].*)?$")))
    if not groups:
        raise SystemExit(f"{path} names no endpoint")
    return groups


def endpoints(netlist, groups):
    found = []
    counts = {name: 0 for name, _, _ in groups}
    for name in sorted(netlist.cells):
        kind = netlist.kind(name)
        if kind not in ("register", "clock_gate"):
            continue
        base = REGISTER_SUFFIX.sub("", name)
        for group, _, pattern in groups:
            if pattern.match(base):
                found.append((name, "D" if kind == "register" else "ENA", group))
                counts[group] += 1
                break
    empty = [group for group, count in counts.items() if count == 0]
    if empty:
        raise SystemExit("groups that match no register or clock gate: " + ", ".join(empty))
    return found, counts


def cones(netlist, found):
    # every gate once, back to registers, clock gates, macros and ports; sources are the nets where a cone stops
    gates = set()
    sources = {}
    pending = []
    for name, pin, _ in found:
        net = netlist.cells[name][1].get(pin)
        if net is None:
            raise SystemExit(f"endpoint {name}/{pin} is not connected")
        pending.append(net)
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} in a cone has no driver")
        cell, pin = driver
        if cell == "port":
            sources[net] = ("port", pin, "")
        elif netlist.kind(cell) != "logic":
            sources[net] = ("pin", cell, pin)
        else:
            gates.add(cell)
            pending.extend(netlist.cells[cell][1][input_pin] for input_pin in netlist.input_pins(cell))
    return gates, sources


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise SystemExit(f"name {text!r} can't be written as a Tcl word")
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="the patched synthesized netlist")
    parser.add_argument("--changed", required=True, help="the list of changed endpoint groups")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of every cell in the netlist")
    parser.add_argument("--out", required=True, help="the patch, one Tcl list a line")
    args = parser.parse_args()

    masters, _ = design_db.read_lef(args.lef)
    netlist = Netlist(args.netlist, masters)
    groups = read_groups(args.changed)
    found, counts = endpoints(netlist, groups)
    gates, sources = cones(netlist, found)
    endpoint_pins = {(name, pin) for name, pin, _ in found}

    lines = [f"# made by flow/eco/cones.py from {args.netlist} and {args.changed}"]
    for name, pin, group in found:
        net = netlist.cells[name][1][pin]
        lines.append(" ".join(["endpoint", tcl_word(name), pin, tcl_word(net), tcl_word(group)]))
    # registers among the endpoints, with their connections, for those that the layout lacks;
    # 'outside' counts loads of a register's output that no cone and no endpoint takes
    for name, pin, _ in found:
        master, pins = netlist.cells[name]
        if pin != "D":
            continue
        if "QN" not in pins and "Q" in pins:
            raise SystemExit(f"register {name} drives Q; the layout's scan flops have QN only")
        output = pins.get("QN", "")
        outside = [f"{load}/{load_pin}" for load, load_pin in netlist.loads.get(output, [])
                   if load not in gates and (load, load_pin) not in endpoint_pins]
        outside += [output] if output in netlist.outputs else []
        connections = " ".join(f"{key} {tcl_word(pins[key])}" for key in ("CLK", "D", "QN") if key in pins)
        # registers on the same clock net, whose clock and scan connections a new register shares
        siblings = [load for load, load_pin in netlist.loads.get(pins.get("CLK", ""), [])
                    if load != name and load_pin == "CLK" and netlist.kind(load) == "register"]
        lines.append(f"register {tcl_word(name)} {master} {{{connections}}} {{{' '.join(map(tcl_word, outside))}}} "
                     f"{{{' '.join(map(tcl_word, siblings))}}}")
    for name in sorted(gates):
        master, pins = netlist.cells[name]
        connections = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items()))
        lines.append(f"cell {tcl_word(name)} {master} {{{connections}}}")
    # every register and clock gate of the netlist, which the patched layout must hold, and no other
    clocked = [name for name in sorted(netlist.cells) if netlist.kind(name) in ("register", "clock_gate")]
    lines.append("clocked {" + " ".join(tcl_word(REGISTER_SUFFIX.sub("", name)) for name in clocked) + "}")
    for net, (kind, owner, pin) in sorted(sources.items()):
        lines.append(" ".join(["source", tcl_word(net), kind, tcl_word(owner)] + ([pin] if pin else [])))
    open(args.out, "w").write("\n".join(lines) + "\n")

    for group, count in counts.items():
        print(f"{group}: {count} endpoints")
    kinds = {}
    for kind, _, _ in sources.values():
        kinds[kind] = kinds.get(kind, 0) + 1
    print(f"{len(found)} endpoints, {len(gates)} gates in their cones, "
          f"{kinds.get('pin', 0)} sources at cell pins and {kinds.get('port', 0)} at ports")


if __name__ == "__main__":
    main()
