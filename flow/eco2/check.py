#!/usr/bin/env python3
"""A quick look, before layout, that a metal-only change computes what the patched RTL's synthesis does.

Release 2.0's final netlist with the resolved change applied (spare pins moved off their ties,
pins rewired) and the synthesis of the patched RTL are simulated on the same random states of
their registers, paired by name (a spare register by the RTL register that the change names), and
the same ports, biased as flow/eco2/taps.py biases them. Every register's next state (its D pin,
scan enable low) and every output port must agree on every pattern. It is a screen on 4,096
patterns, not a proof: the equivalence checks of the finished layout are the proof.
"""

import argparse
import re
import sys

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netsim import Netlist, NetsimError  # noqa: E402
from taps import WORDS, stimulus  # noqa: E402


def read_resolved(path):
    gates, rewires = [], []
    for line in open(path):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "gate":
            pins = dict(word.split("=", 1) for word in words[4:] if not word.startswith("register="))
            register = next((word.split("=", 1)[1] for word in words[4:] if word.startswith("register=")), None)
            gates.append((words[1], words[2], words[3], pins, register))
        elif words[0] == "rewire":
            rewires.append((words[1], words[2], words[3]))
        else:
            raise NetsimError(f"{path}: can't read {line!r}")
    return gates, rewires


def registers(netlist, renames):
    """RTL register name -> (instance, D net, Q-side net, inverted)"""
    found = {}
    for name, (master, pins) in netlist.instances.items():
        cell = netlist.library.get(master)
        if not cell or not cell["sequential"] or "D" not in pins:
            continue
        rtl = renames.get(name, re.sub(r"\$.*$", "", name))
        out_pin = "QN" if "QN" in pins else "Q"
        found[rtl] = (name, pins["D"], pins.get(out_pin), out_pin == "QN")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--start", required=True, help="release 2.0's final netlist")
    parser.add_argument("--change", required=True, help="the resolved change (flow/eco2/assign.py)")
    parser.add_argument("--synth", required=True, help="the patched RTL's synthesis")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="the units whose registers are compared")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout adds or rewires (scan outputs), not compared")
    args = parser.parse_args()
    try:
        gates, rewires = read_resolved(args.change)

        def edit(instances):
            for name, kind, spare, pins, register in gates:
                if spare not in instances:
                    raise NetsimError(f"no spare {spare}")
                master, spare_pins = instances[spare]
                for pin, net in pins.items():
                    spare_pins[pin] = net
            for instance, pin, net in rewires:
                if instance not in instances:
                    raise NetsimError(f"no instance {instance}")
                instances[instance][1][pin] = net

        start = Netlist(args.start, args.liberty, edit=edit)
        synth = Netlist(args.synth, args.liberty, library=start.library)
        renames = {spare: register for _, _, spare, _, register in gates if register}
        regs_eco = registers(start, renames)
        regs_synth = registers(synth, {})
        missing = sorted(set(regs_synth) - set(regs_eco))
        if missing:
            raise NetsimError(f"{len(missing)} registers of the synthesis have no partner, first {missing[:5]}")
        rng = np.random.default_rng(2027)
        free, state, ports = stimulus(start, rng)
        # new registers get random states too
        for name in regs_synth:
            if name not in state:
                state[name] = rng.integers(0, 2**63, size=WORDS, dtype=np.uint64) * np.uint64(2) \
                    + rng.integers(0, 2, size=WORDS, dtype=np.uint64)

        def drive(netlist, regs):
            values = dict(ports)
            for name, (_, _, out_net, inverted) in regs.items():
                if out_net is not None and name in state:
                    values[out_net] = ~state[name] if inverted else state[name]
            return netlist.simulate(values, WORDS)

        eco_values = drive(start, regs_eco)
        synth_values = drive(synth, regs_synth)
        differ = []
        compared, skipped = 0, []
        for name in sorted(regs_synth):
            if name.split(".", 1)[0] not in args.units:
                continue
            a = eco_values.get(regs_eco[name][1])
            b = synth_values.get(regs_synth[name][1])
            if a is None or b is None:
                # a register loaded straight from a register file's output, which the screen leaves free
                skipped.append(name)
                continue
            compared += 1
            if not np.array_equal(a, b):
                count = int(sum(bin(int(x)).count("1") for x in (a ^ b)))
                differ.append(f"{name}: next state differs on {count} of {WORDS * 64} patterns")
        outputs = [name for name, direction in start.ports.items() if direction == "output"
                   and not any(re.fullmatch(pattern.replace("[", r"\[").replace("]", r"\]").replace("*", ".*"), name)
                               for pattern in args.inserted)]
        for name in outputs:
            a, b = eco_values.get(name), synth_values.get(name)
            if a is None or b is None:
                continue
            if not np.array_equal(a, b):
                differ.append(f"output {name} differs")
        if compared == 0:
            raise NetsimError("no register compared")
    except NetsimError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    print(f"registers compared {compared} in {', '.join(args.units)}, outputs {len(outputs)}, "
          f"patterns {WORDS * 64}; not compared (loaded from a register file) {len(skipped)}")
    for line in differ[:40]:
        print("  " + line)
    print("PASS: every next state and output agrees" if not differ else f"FAIL: {len(differ)} differ")
    sys.exit(1 if differ else 0)


if __name__ == "__main__":
    main()
