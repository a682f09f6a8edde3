#!/usr/bin/env python3

import argparse
import os
import re
from collections import Counter

import design_db

# spares are named spare_<cluster>_<n> and their tie cells sparetie_<cluster>_<n> (flow/spares.tcl)
SPARE_NAME = re.compile(r"^spare_([a-z]+[0-9]+)_([0-9]+)$")
SPARE_PREFIX = "spare"
TIE_PREFIX = "TIE"
# the threshold plan puts spares in RVT, the kit's _R flavour
RVT_SUFFIX = "_ASAP7_75t_R"
SUPPLY_NETS = ("VDD", "VSS")
# statements that may stand outside a section of a DEF
TOP_LEVEL = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS", "HISTORY", "DIEAREA",
             "ROW", "TRACKS", "GCELLGRID", "PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS",
             "COMPONENTMASKSHIFT", "COMPONENTS", "PINS", "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS",
             "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS", "STYLES", "BEGINEXT", "END"}


def check_lines(path):
    # every line outside a section starts with a DEF keyword, so nothing is skipped unread
    depth = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if depth is None:
                if words[0] not in TOP_LEVEL:
                    raise design_db.ParseError(f"{path}:{number}: unparsed line '{line.strip()}'")
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "FILLS",
                                "GROUPS", "REGIONS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "SCANCHAINS",
                                "PINPROPERTIES", "STYLES", "SLOTS", "BEGINEXT"):
                    depth = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == depth:
                depth = None


def supply_pins(path):
    # (instance, pin) on the supply nets, from SPECIALNETS, which design_db leaves unread
    pins = {}
    stream = design_db.tokens_of(path)
    for token in stream:
        if token != "SPECIALNETS":
            continue
        next(stream)
        if next(stream) != ";":
            raise design_db.ParseError("SPECIALNETS count is not followed by ';'")
        for words in design_db.statements(stream, "SPECIALNETS"):
            name = design_db.clean(words[0])
            index = 1
            while index + 3 < len(words) and words[index] == "(" and words[index + 3] == ")":
                pins[(design_db.clean(words[index + 1]), design_db.clean(words[index + 2]))] = name
                index += 4
        break
    return pins


def read_used(path):
    """spare -> the change's gate, from the resolved change of a metal-only ECO (flow/eco2/assign.py)"""
    used = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split("#", 1)[0].split()
            if not words or words[0] == "rewire":
                continue
            if words[0] != "gate" or len(words) < 4:
                raise design_db.ParseError(f"{path}:{number}: can't read '{line.strip()}'")
            if words[3] in used:
                raise design_db.ParseError(f"{path}:{number}: {words[3]} is taken twice")
            used[words[3]] = words[1]
    if not used:
        raise design_db.ParseError(f"{path}: no gate")
    return used


def evaluate(path, masters, sites, tie_fanout, used=None):
    used = used or {}
    design = design_db.read_def(path)
    supplies = supply_pins(path)
    x_low, y_low, x_high, y_high = design_db.core_box(design, sites)
    net_of = {}
    for name, pins in design.nets.items():
        for pin in pins:
            net_of[pin] = name
    failures = []
    kinds = Counter()
    clusters = Counter()
    used_kinds = Counter()
    used_clusters = Counter()
    tie_loads = Counter()
    spares = [name for name in design.components if name.startswith(SPARE_PREFIX + "_")]
    if not spares:
        return ["the DEF holds no spare cell"], kinds, clusters
    for name in sorted(spares):
        component = design.components[name]
        found = SPARE_NAME.match(name)
        if not found:
            failures.append(f"{name} is not named spare_<cluster>_<n>")
            continue
        master = masters.get(component.master)
        if master is None:
            raise design_db.ParseError(f"{name}: master {component.master} is in no LEF file")
        kinds[master.name] += 1
        clusters[found.group(1)] += 1
        if not master.name.endswith(RVT_SUFFIX):
            failures.append(f"{name} is {master.name}, not RVT")
        if component.status not in ("PLACED", "FIXED", "FIRM"):
            failures.append(f"{name} is {component.status or 'without a place'}")
        else:
            width = round(master.width * design.dbu)
            height = round(master.height * design.dbu)
            if not (x_low <= component.x and component.x + width <= x_high and
                    y_low <= component.y and component.y + height <= y_high):
                failures.append(f"{name} at ({component.x} {component.y}) lies outside the core")
        if name in used:
            # a used spare: its output drives the change's net, and no input is left on a tie but those
            # that the change keeps there (an AO22 as a gate of two inputs)
            used_kinds[master.name] += 1
            used_clusters[found.group(1)] += 1
            for pin_name, pin in master.pins.items():
                if pin.direction == "OUTPUT":
                    net = net_of.get((name, pin_name))
                    others = [item for item in design.nets.get(net, []) if item != (name, pin_name)]
                    if not others:
                        failures.append(f"{name}, used as {used[name]}, drives nothing")
            continue
        for pin_name, pin in master.pins.items():
            if pin.use in ("POWER", "GROUND"):
                continue
            net = net_of.get((name, pin_name))
            if pin.direction == "OUTPUT":
                others = [item for item in design.nets.get(net, []) if item != (name, pin_name)]
                if others:
                    failures.append(f"{name}/{pin_name} drives net {net}")
            elif pin.direction == "INPUT":
                if net is None:
                    if supplies.get((name, pin_name)) in SUPPLY_NETS:
                        continue
                    failures.append(f"{name}/{pin_name} is not tied")
                    continue
                drivers = [(inst, driver_pin) for inst, driver_pin in design.nets[net]
                           if inst != "PIN" and (inst, driver_pin) != (name, pin_name)
                           and design.components.get(inst) is not None
                           and masters.get(design.components[inst].master) is not None
                           and masters[design.components[inst].master].pins.get(driver_pin, design_db.Pin()).direction == "OUTPUT"]
                ports = [pin for inst, pin in design.nets[net] if inst == "PIN"]
                tie = (len(drivers) == 1 and not ports and
                       design.components[drivers[0][0]].master.startswith(TIE_PREFIX))
                if not tie:
                    failures.append(f"{name}/{pin_name} is on net {net}, which no tie cell alone drives")
                    continue
                tie_loads[drivers[0][0]] += 1
            else:
                failures.append(f"{name}/{pin_name} has direction '{pin.direction}'")
    for tie, loads in sorted(tie_loads.items()):
        if loads > tie_fanout:
            failures.append(f"tie cell {tie} feeds {loads} spare inputs, over {tie_fanout}")
    missing = sorted(set(used) - set(spares))
    if missing:
        failures.append(f"the change uses {len(missing)} spares that the DEF lacks, first {missing[0]}")
    print(f"spare cells {sum(kinds.values())} in {len(clusters)} clusters, fed by {len(tie_loads)} tie cells"
          + (f"; used by the change {sum(used_kinds.values())}, left {sum(kinds.values()) - sum(used_kinds.values())}"
             if used else ""))
    for kind, count in sorted(kinds.items()):
        print(f"  {kind:24s} {count}" + (f", used {used_kinds[kind]}, left {count - used_kinds[kind]}" if used else ""))
    for cluster, count in sorted(clusters.items()):
        print(f"  cluster {cluster:8s} {count}" + (f", used {used_clusters[cluster]}" if used else ""))
    return failures, kinds, clusters


def setting(path, name):
    # a number that flow/settings.tcl sets
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 3 and words[0] == "set" and words[1] == name:
                return int(words[2])
    raise design_db.ParseError(f"{path} does not set {name}")


def main():
    parser = argparse.ArgumentParser(description="spare cells of a DEF: counted by type and cluster, each RVT, "
                                     "inside the core, its inputs on tie cells or supplies and its outputs free")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the kit's technology, cells and register files)")
    parser.add_argument("--settings", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "settings.tcl"),
                        help="the flow's settings, for spare_tie_fanout")
    parser.add_argument("--used", help="the resolved change of a metal-only ECO: the spares it uses are listed as used")
    args = parser.parse_args()

    tie_fanout = setting(args.settings, "spare_tie_fanout")
    masters, sites = design_db.read_lef(args.lef or design_db.default_lef_files())
    check_lines(args.def_file)
    used = read_used(args.used) if args.used else None
    failures, _, _ = evaluate(args.def_file, masters, sites, tie_fanout, used)
    design_db.finish("spares", failures)


if __name__ == "__main__":
    design_db.run("spares", main)
