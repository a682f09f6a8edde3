#!/usr/bin/env python3

import argparse

import design_db

# chains 0 to 6 hold the clk_core flops, chain 7 the clk_cfg flops (design review DR-11)
CORE_CHAINS = 7
CFG_CHAIN = 7
CORE_CLOCK = "clk_core"
CFG_CLOCK = "clk_cfg"
BALANCE_PCT = 5.0
# a flop that takes one of these directly is a synchronizer's first stage
ASYNC_PORTS = ("rst_n",)
# the names of the planned spare cells
SPARE_PREFIX = "spare_"
# buffers and inverters that a trace passes through, at most this many in a row
PASS_DEPTH = 16


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for name, pins in design.nets.items():
            for inst, pin in pins:
                self.net_of[(inst, pin)] = name
                if self.is_output(inst, pin):
                    self.driver[name] = (inst, pin)
                else:
                    self.loads.setdefault(name, []).append((inst, pin))
        for port in design.ports.values():
            if port.net and port.direction == "INPUT":
                self.driver[port.net] = ("PIN", port.name)

    def master(self, inst):
        component = self.design.components.get(inst)
        if component is None:
            raise design_db.ParseError(f"a net names instance {inst}, which the DEF lacks")
        master = self.masters.get(component.master)
        if master is None:
            raise design_db.ParseError(f"{inst}: master {component.master} is in no LEF file")
        return master

    def is_output(self, inst, pin):
        if inst == "PIN":
            port = self.design.ports.get(pin)
            return port is not None and port.direction == "INPUT"
        master_pin = self.master(inst).pins.get(pin)
        if master_pin is None:
            raise design_db.ParseError(f"{inst} has no pin {pin}")
        return master_pin.direction == "OUTPUT"

    def signal_pins(self, inst, direction):
        return [name for name, pin in self.master(inst).pins.items()
                if pin.direction == direction and pin.use not in ("POWER", "GROUND")]

    def is_flop(self, inst):
        return {"SI", "SE", "CLK", "QN"} <= set(self.master(inst).pins)

    def passes(self, inst):
        # the input pin of a buffer or inverter, else None
        inputs = self.signal_pins(inst, "INPUT")
        if len(inputs) == 1 and len(self.signal_pins(inst, "OUTPUT")) == 1 and not self.is_flop(inst):
            return inputs[0]
        return None

    def output_net(self, inst):
        outputs = self.signal_pins(inst, "OUTPUT")
        return self.net_of.get((inst, outputs[0])) if outputs else None

    def clock_root(self, inst):
        net = self.net_of.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in self.driver:
                return ""
            source, pin = self.driver[net]
            if source == "PIN":
                return pin
            if self.master(source).name.startswith("ICG"):
                net = self.net_of.get((source, "CLK"))
                continue
            through = self.passes(source)
            if through is None:
                return ""
            net = self.net_of.get((source, through))
        return ""

    def data_source(self, inst, pin):
        net = self.net_of.get((inst, pin))
        for _ in range(PASS_DEPTH):
            if net is None or net not in self.driver:
                return None
            source, source_pin = self.driver[net]
            if source == "PIN" or self.is_flop(source):
                return source, source_pin
            through = self.passes(source)
            if through is None:
                return None
            net = self.net_of.get((source, through))
        return None

    def next_in_chain(self, net):
        # scan inputs and scan outputs that the net reaches through buffers and inverters
        found = []
        frontier = [net]
        for _ in range(PASS_DEPTH):
            following = []
            for current in frontier:
                for inst, pin in self.loads.get(current, []):
                    if inst == "PIN":
                        if pin.startswith("scan_out"):
                            found.append(("PIN", pin))
                    elif pin == "SI" and self.is_flop(inst):
                        found.append((inst, pin))
                    elif self.passes(inst) == pin and self.output_net(inst):
                        following.append(self.output_net(inst))
            if not following:
                break
            frontier = following
        return found


def trace(netlist, index):
    port = netlist.design.ports.get(f"scan_in[{index}]")
    if port is None or not port.net:
        raise design_db.ParseError(f"scan_in[{index}] is missing or has no net")
    chain = []
    net = port.net
    while True:
        found = netlist.next_in_chain(net)
        if len(found) != 1:
            names = ", ".join(f"{inst}/{pin}" for inst, pin in found) or "nothing"
            return chain, f"after {len(chain)} flops the chain reaches {names}"
        inst, pin = found[0]
        if inst == "PIN":
            if pin != f"scan_out[{index}]":
                return chain, f"the chain ends at {pin}"
            return chain, None
        if inst in chain:
            return chain, f"the chain loops at {inst}"
        chain.append(inst)
        net = netlist.net_of.get((inst, "QN"))


def first_stage(netlist, inst, clocks):
    source = netlist.data_source(inst, "D")
    if source is None:
        return False
    name, pin = source
    if name == "PIN":
        return pin in ASYNC_PORTS
    return clocks.get(name) != clocks[inst]


def evaluate(design, masters, used=None):
    # prints each chain and returns the failures
    netlist = Netlist(design, masters)
    flops = [name for name in design.components if netlist.is_flop(name)]
    if not flops:
        return ["the DEF holds no scan flop"]
    clocks = {name: netlist.clock_root(name) for name in flops}
    failures = []
    on_chain = {}
    core_lengths = []
    for index in range(CORE_CHAINS + 1):
        chain, broken = trace(netlist, index)
        if broken:
            failures.append(f"chain {index}: {broken}")
        wanted = CFG_CLOCK if index == CFG_CHAIN else CORE_CLOCK
        foreign = [name for name in chain if clocks[name] != wanted]
        if foreign:
            failures.append(f"chain {index}: {len(foreign)} flops not on {wanted}, first {foreign[0]} on '{clocks[foreign[0]]}'")
        if chain and first_stage(netlist, chain[-1], clocks):
            failures.append(f"chain {index} ends on a synchronizer's first stage, {chain[-1]}")
        for name in chain:
            if name in on_chain:
                failures.append(f"{name} is on chains {on_chain[name]} and {index}")
            on_chain[name] = index
        if index < CORE_CHAINS:
            core_lengths.append(len(chain))
        last = chain[-1] if chain else "nothing"
        print(f"chain {index}: {len(chain)} flops on {wanted}, ends on {last}")

    # planned spare flops (flow/spares.tcl) stay off the chains with their clock tied, until a metal-only change
    spares = [name for name in flops if name.startswith(SPARE_PREFIX) and name not in on_chain
              and clocks[name] not in (CORE_CLOCK, CFG_CLOCK)]
    # spare flops that a metal-only change clocks stay off the chains when it names them (--used)
    used_off = [name for name in flops if name in (used or {}) and name not in on_chain and name not in spares]
    left_out = [name for name in flops if name not in on_chain and name not in spares and name not in used_off]
    print(f"scan flops {len(flops)}, on chains {len(on_chain)}, spare flops off the chains {len(spares)}, "
          f"used by the change and off the chains {len(used_off)}, on no chain {len(left_out)}")
    for name in used_off:
        print(f"  off the chains by the change: {name} ({used[name]}) on '{clocks[name]}'")
    if left_out:
        failures.append(f"{len(left_out)} flops are on no chain, first {left_out[0]} on '{clocks[left_out[0]]}'")
    longest = max(core_lengths)
    shortest = min(core_lengths)
    spread = 100.0 * (longest - shortest) / longest if longest else 100.0
    print(f"{CORE_CLOCK} chains: {shortest} to {longest} flops, spread {spread:.2f} % (limit {BALANCE_PCT:.0f} %)")
    if spread > BALANCE_PCT:
        failures.append(f"{CORE_CLOCK} chains differ by {spread:.2f} %, over {BALANCE_PCT:.0f} %")
    return failures


def read_used(path):
    """spare flop -> the change's register, from the resolved change of a metal-only ECO"""
    used = {}
    for line in open(path):
        words = line.split("#", 1)[0].split()
        if len(words) >= 4 and words[0] == "gate" and words[2] == "SDFH":
            used[words[3]] = words[1]
    if not used:
        raise design_db.ParseError(f"{path}: no register in the change")
    return used


def main():
    parser = argparse.ArgumentParser(description="scan chains of a stitched DEF, traced from scan_in to scan_out through buffers and inverters")
    parser.add_argument("def_file", help="a DEF after the chains are stitched")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the kit's technology, cells and register files)")
    parser.add_argument("--used", help="the resolved change of a metal-only ECO, whose spare flops stay off the chains")
    args = parser.parse_args()

    masters, _ = design_db.read_lef(args.lef or design_db.default_lef_files())
    design = design_db.read_def(args.def_file)
    design_db.finish("scan_chains", evaluate(design, masters, read_used(args.used) if args.used else None))


if __name__ == "__main__":
    design_db.run("scan_chains", main)
