#!/usr/bin/env python3
"""Spare cells for the gates of a metal-only change, and the change with every net resolved.

The change (eco/eco2/change.txt) lists new gates and registers by kind, each pin on a net, and the
pins of existing cells that move to another net. A net is an existing net of the start layout, a
new net (eco2_*), pin:INSTANCE/PIN (the net on that pin in the start layout, before any rewiring),
port:NAME (the net behind the input port's own buffer, where its logic hangs), near:NET,NET,..
(copies of one signal, such as a reset's buffered branches: the one whose driver lies nearest to the
gate), or @CLOCK (the leaf net of CLOCK's tree nearest to the register, among leaves that clock registers alone). Each gate takes the free spare
of its kind nearest to the mean place of the pins it connects to (within the clusters that at=
names, where the timing wants a gate near one end), in rounds so that gates
that feed each other settle near their other ends. The spare's unused inputs stay on their tie.

Writes the resolved change for flow/eco2/edits.tcl and a table of the spares used by cluster.
"""

import argparse
import math
import re
import sys
from collections import defaultdict

# the spare kinds (flow/settings.tcl, spare_mix), their pins and their output
KINDS = {
    "INV": ("INVx2_ASAP7_75t_R", ("A",), "Y"),
    "NAND2": ("NAND2x1_ASAP7_75t_R", ("A", "B"), "Y"),
    "NOR2": ("NOR2x1_ASAP7_75t_R", ("A", "B"), "Y"),
    "AO22": ("AO22x1_ASAP7_75t_R", ("A1", "A2", "B1", "B2"), "Y"),
    "BUF": ("BUFx2_ASAP7_75t_R", ("A",), "Y"),
    "SDFH": ("SDFHx1_ASAP7_75t_R", ("D", "CLK", "SE", "SI"), "QN"),
}


class ChangeError(Exception):
    pass


def read_def(path):
    """instance -> (master, x, y) in um; net -> [(instance, pin)]; net -> the highest metal of its wires"""
    instances, nets, top = {}, {}, {}
    section, current = None, None
    for line in open(path):
        if line.startswith("COMPONENTS"):
            section = "components"
            continue
        if line.startswith("NETS"):
            section = "nets"
            continue
        if line.startswith("END "):
            section = None
            continue
        if section == "components":
            match = re.match(r"\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                instances[name] = (match.group(2), int(match.group(3)) / 1000, int(match.group(4)) / 1000)
        elif section == "nets":
            match = re.match(r"\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                nets[current] = []
                wiring = False
            if current is not None:
                if not wiring:
                    for instance, pin in re.findall(r"\( (\S+) (\S+) \)", line.split("+ ")[0] if "+ " in line else line):
                        nets[current].append((instance.replace("\\", ""), pin))
                    wiring = "+ " in line
                for layer in re.findall(r"(?:ROUTED|NEW) M(\d)", line):
                    top[current] = max(top.get(current, 0), int(layer))
                if "+ ROUTED" in line or line.rstrip().endswith(";"):
                    if line.rstrip().endswith(";"):
                        current = None
    if not instances or not nets:
        raise ChangeError(f"{path}: no COMPONENTS or no NETS")
    return instances, nets, top


def read_change(path):
    gates, rewires = [], []
    for number, raw in enumerate(open(path), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "gate":
            name, kind = words[1], words[2]
            if kind not in KINDS:
                raise ChangeError(f"{path}:{number}: unknown kind {kind}")
            pins, register, clusters = {}, None, None
            for word in words[3:]:
                key, _, value = word.partition("=")
                if key == "register":
                    register = value
                elif key == "at":
                    clusters = value.split(",")
                elif key in KINDS[kind][1] or key == KINDS[kind][2]:
                    pins[key] = value
                else:
                    raise ChangeError(f"{path}:{number}: {kind} has no pin {key}")
            if KINDS[kind][2] not in pins:
                raise ChangeError(f"{path}:{number}: the output of {name} is on no net")
            if (kind == "SDFH") != (register is not None):
                raise ChangeError(f"{path}:{number}: a register, and only a register, names its RTL register")
            gates.append({"name": name, "kind": kind, "pins": pins, "register": register, "line": number,
                          "clusters": clusters})
        elif words[0] == "rewire" and len(words) == 4:
            rewires.append({"instance": words[1], "pin": words[2], "net": words[3], "line": number})
        else:
            raise ChangeError(f"{path}:{number}: can't read {line!r}")
    names = [gate["name"] for gate in gates]
    if len(names) != len(set(names)):
        raise ChangeError(f"{path}: two gates share a name")
    return gates, rewires


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--change", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top-layer", type=int, required=True,
                        help="highest metal that the change may rewire: a net that loses a pin is routed anew, so its wires must stay below")
    args = parser.parse_args()
    try:
        instances, nets, top = read_def(args.def_path)
        gates, rewires = read_change(args.change)
        pin_net = {}
        for net, pins in nets.items():
            for instance, pin in pins:
                pin_net[(instance, pin)] = net

        def resolve(reference):
            if reference.startswith("pin:"):
                instance, _, pin = reference[4:].rpartition("/")
                if (instance, pin) not in pin_net:
                    raise ChangeError(f"{reference}: no such pin on a net in the start layout")
                return pin_net[(instance, pin)]
            if reference.startswith("port:"):
                port = reference[5:]
                if port not in nets:
                    raise ChangeError(f"{reference}: no such port net")
                loads = [(i, p) for i, p in nets[port] if i != "PIN"]
                if len(loads) == 1 and instances.get(loads[0][0], ("",))[0].startswith("BUF"):
                    buffered = pin_net.get((loads[0][0], "Y"))
                    if buffered:
                        return buffered
                return port
            if reference.startswith("near:"):
                for net in reference[5:].split(","):
                    if net not in nets:
                        raise ChangeError(f"{reference}: no net {net}")
                return reference
            if reference.startswith("@") or reference.startswith("eco2_"):
                return reference
            if reference not in nets:
                raise ChangeError(f"{reference}: no such net in the start layout")
            return reference

        for gate in gates:
            gate["nets"] = {pin: resolve(net) for pin, net in gate["pins"].items()}
        for rewire in rewires:
            rewire["resolved"] = resolve(rewire["net"])
            if rewire["instance"] not in instances:
                raise ChangeError(f"line {rewire['line']}: no instance {rewire['instance']}")

        # free spares by kind: every input still on a tie net
        free = defaultdict(list)
        for name, (master, x, y) in instances.items():
            match = re.match(r"spare_(\w+?)_(\d+)$", name)
            if match:
                kind = next((k for k, v in KINDS.items() if v[0] == master), None)
                if kind is None:
                    raise ChangeError(f"{name}: spare of unknown master {master}")
                free[kind].append(name)

        def net_place(net, placed):
            points = []
            if net.startswith("near:"):
                return None
            if not net.startswith(("eco2_", "@")):
                points = [instances[i][1:] for i, _ in nets.get(net, []) if i in instances
                          and not i.startswith("sparetie_")]
                if len(points) > 16:
                    # a wide net (reset, clock): its pins nearest to the gate's other ends count
                    return None
            for gate in gates:
                if gate["name"] in placed and net in gate["nets"].values():
                    points.append(instances[placed[gate["name"]]][1:])
            for rewire in rewires:
                if rewire["resolved"] == net:
                    points.append(instances[rewire["instance"]][1:])
            if not points:
                return None
            return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

        def place_gate(gate, points, placed):
            target = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
            taken = set(placed.values())
            choices = [name for name in free[gate["kind"]] if name not in taken
                       and (gate["clusters"] is None or name.split("_")[1] in gate["clusters"])]
            if not choices:
                raise ChangeError(f"no free spare {gate['kind']} for {gate['name']}")
            placed[gate["name"]] = min(choices, key=lambda name: math.dist(instances[name][1:], target))
            gate["target"] = target

        placed = {}
        for round_index in range(4):
            waiting = list(gates)
            while waiting:
                deferred = []
                for gate in waiting:
                    placed.pop(gate["name"], None)
                    points = [net_place(net, placed) for net in gate["nets"].values()]
                    points = [point for point in points if point is not None]
                    if not points:
                        deferred.append(gate)
                        continue
                    place_gate(gate, points, placed)
                if len(deferred) == len(waiting):
                    raise ChangeError(f"gate {deferred[0]['name']}: no net with a place, to place it by")
                waiting = deferred

        pin_driver = {net: (instance, pin) for (instance, pin), net in pin_net.items() if pin in ("Y", "QN", "Q")}
        # copies of one signal: the one whose driver lies nearest to the gate
        drivers = {}
        for (instance, pin), net in pin_net.items():
            if pin in ("Y", "QN", "Q") and instance in instances:
                drivers[net] = instances[instance][1:]
        for gate in gates:
            for pin, net in gate["nets"].items():
                if net.startswith("near:"):
                    spot = instances[placed[gate["name"]]][1:]
                    choices = [n for n in net[5:].split(",") if n in drivers and top.get(n, 0) <= args.top_layer]
                    if not choices:
                        raise ChangeError(f"{net}: no copy with a driver and wires up to M{args.top_layer}")
                    gate["nets"][pin] = min(choices, key=lambda n: math.dist(drivers[n], spot))

        # clocks: the leaf net of the clock's tree with the sink nearest to the register
        for gate in gates:
            for pin, net in gate["nets"].items():
                if net.startswith("@"):
                    clock = net[1:]
                    spot = instances[placed[gate["name"]]][1:]
                    best, best_distance = None, None
                    for name, pins in nets.items():
                        if not re.fullmatch(r"clknet_leaf_\d+_" + re.escape(clock), name) \
                                or top.get(name, 0) > args.top_layer:
                            continue
                        # a leaf that clocks registers alone: a clock gate's or a tree buffer's input arrives earlier
                        loads = [(i, p) for i, p in pins if i != "PIN" and (i, p) != pin_driver.get(name)]
                        if not loads or not all(instances.get(i, ("",))[0].startswith(("SDF", "DFF")) for i, _ in loads):
                            continue
                        for instance, sink_pin in loads:
                            if instance in instances:
                                distance = math.dist(instances[instance][1:], spot)
                                if best_distance is None or distance < best_distance:
                                    best, best_distance = name, distance
                    if best is None:
                        raise ChangeError(f"no leaf net of {clock}")
                    gate["nets"][pin] = best
                    gate["clock_distance"] = best_distance
        # a net that loses a pin is routed anew: the old nets of moved pins, and the tie nets, must lie low
        high = sorted(pin_net[(r["instance"], r["pin"])] for r in rewires
                      if top.get(pin_net.get((r["instance"], r["pin"]), ""), 0) > args.top_layer)
        for gate in gates:
            spare = placed[gate["name"]]
            high += [pin_net[(spare, pin)] for pin in gate["nets"]
                     if (spare, pin) in pin_net and top.get(pin_net[(spare, pin)], 0) > args.top_layer]
        if high:
            raise ChangeError(f"nets that lose a pin with wires above M{args.top_layer}: {', '.join(sorted(set(high)))}")
        # the sign-off wants a buffer between each input port and its logic
        ported = sorted({net for gate in gates for net in gate["nets"].values()
                         if any(instance == "PIN" for instance, _ in nets.get(net, []))})
        if ported:
            raise ChangeError(f"gates on port nets, before the port's buffer: {', '.join(ported)}")
    except (ChangeError, OSError) as error:
        print(f"FAIL: {error}")
        sys.exit(1)

    with open(args.out, "w") as handle:
        handle.write("# generated by flow/eco2/assign.py from the change and release 2.0's final DEF\n")
        for gate in gates:
            spare = placed[gate["name"]]
            pins = " ".join(f"{pin}={net}" for pin, net in sorted(gate["nets"].items()))
            register = f" register={gate['register']}" if gate["register"] else ""
            handle.write(f"gate {gate['name']} {gate['kind']} {spare} {pins}{register}\n")
        for rewire in rewires:
            handle.write(f"rewire {rewire['instance']} {rewire['pin']} {rewire['resolved']}\n")

    clusters = defaultdict(lambda: defaultdict(int))
    lines = ["gate         kind   spare              distance to target (um)"]
    for gate in gates:
        spare = placed[gate["name"]]
        clusters[spare.split("_")[1]][gate["kind"]] += 1
        distance = math.dist(instances[spare][1:], gate["target"])
        extra = f", clock leaf {gate['clock_distance']:.1f} um away" if "clock_distance" in gate else ""
        lines.append(f"{gate['name']:12s} {gate['kind']:6s} {spare:18s} {distance:6.1f}{extra}")
    lines.append("")
    lines.append("spares used by cluster: " + "; ".join(
        f"{cluster} " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
        for cluster, kinds in sorted(clusters.items())))
    used = len(gates)
    total = sum(len(names) for names in free.values())
    lines.append(f"spares used {used} of {total}, left {total - used}; rewired pins {len(rewires)}")
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
