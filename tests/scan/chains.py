"""usage: chains.py NETLIST PLUSARGS"""

import os
import re
import sys

CHAINS = 8
CORE_CHAINS = 7
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
INSTANCE = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[^=\s]+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}
OUTPUT_PINS = {"Y", "QN", "GCLK", "CON", "SN", "H", "L"}


def net_name(text):
    return text.strip()


def read_netlist(path):
    text = open(path).read()
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.group(1), match.group(2).strip(), match.group(3)
        if master in KEYWORDS:
            continue
        pins = {pin: net_name(net) for pin, net in PIN.findall(body)}
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                driver[net] = (name, pin)
    aliases = {}
    for target, source in ASSIGN.findall(text):
        aliases[net_name(target)] = net_name(source)
    return cells, driver, aliases


def clock_root(net, cells, driver, aliases):
    for _ in range(64):
        net = aliases.get(net, net)
        if net in ("clk_core", "clk_cfg"):
            return net
        if net not in driver:
            return f"undriven net {net}"
        name, _ = driver[net]
        master, pins = cells[name]
        if CLOCK_GATE.match(master):
            net = pins.get("CLK", "")
        elif BUFFER.match(master) or INVERTER.match(master):
            net = pins.get("A", "")
        else:
            return f"{master} {name}"
    return "a loop"


# from scan_out back to a scan_in port through scan flops, buffers and inverters only
def trace(index, cells, driver, aliases):
    net = aliases.get(f"scan_out[{index}]", f"scan_out[{index}]")
    flops = []
    inversions = 0
    seen = set()
    while True:
        net = aliases.get(net, net)
        port = re.fullmatch(r"\\?scan_in\[(\d+)\]", net)
        if port:
            start = int(port.group(1))
            fault = None if start == index else f"starts at scan_in[{start}]"
            return flops, inversions, start, fault
        if net not in driver:
            return flops, inversions, None, f"reaches the undriven net {net}"
        name, pin = driver[net]
        if name in seen:
            return flops, inversions, None, f"loops at {name}"
        seen.add(name)
        master, pins = cells[name]
        if SCAN_FLOP.match(master) and pin == "QN":
            flops.append(name)
            inversions += 1
            net = pins.get("SI", "")
        elif BUFFER.match(master):
            net = pins.get("A", "")
        elif INVERTER.match(master):
            inversions += 1
            net = pins.get("A", "")
        else:
            return flops, inversions, None, f"reaches {master} {name} pin {pin}"


def main():
    netlist, plusargs = sys.argv[1:3]
    cells, driver, aliases = read_netlist(netlist)
    all_flops = {name for name, (master, _) in cells.items() if SCAN_FLOP.match(master)}
    owner = {}
    lines = []
    failed = 0
    passed = 0
    for index in range(CHAINS):
        flops, inversions, start, fault = trace(index, cells, driver, aliases)
        expected_clock = "clk_core" if index < CORE_CHAINS else "clk_cfg"
        if fault is None:
            for name in flops:
                root = clock_root(cells[name][1].get("CLK", ""), cells, driver, aliases)
                if root != expected_clock:
                    fault = f"flop {name} is clocked by {root}, not {expected_clock}"
                    break
        for name in flops:
            owner.setdefault(name, []).append(index)
        # a faulty chain still gets the length traced so far, so the simulation shows the fault too
        invert = inversions % 2
        lines.append(f"+length{index}={len(flops)}")
        lines.append(f"+invert{index}={invert}")
        summary = f"chain {index}: {len(flops)} flops, {inversions} inversions, {expected_clock}"
        if fault is None:
            passed += 1
            print(f"PASS structure {summary}")
        else:
            failed += 1
            print(f"FAIL structure {summary}: {fault}")
    # the census by clock, apart from the chains, lets the bench check that the data pass every flop
    census_clocks = ("clk_core", "clk_cfg")
    census = {"clk_core": 0, "clk_cfg": 0}
    # spare flops that a metal-only change clocks and keeps off the chains (SCAN_USED: its resolved change)
    used_off = set()
    if os.environ.get("SCAN_USED"):
        for line in open(os.environ["SCAN_USED"]):
            words = line.split("#", 1)[0].split()
            if len(words) >= 4 and words[0] == "gate" and words[2] == "SDFH":
                used_off.add(words[3])
        if not used_off:
            print(f"FAIL structure coverage: {os.environ['SCAN_USED']} names no register")
            return 1
        missing = sorted(used_off - all_flops)
        if missing:
            print(f"FAIL structure coverage: the change's flops {missing[:3]} are not scan flops of the netlist")
            return 1
        used_off -= set(owner)
        print(f"note: {len(used_off)} spare flops that the change uses lie on no chain: {sorted(used_off)}")
    for name in all_flops - used_off:
        root = clock_root(cells[name][1].get("CLK", ""), cells, driver, aliases)
        census[root] = census.get(root, 0) + 1
    lines.append(f"+core_flops={census['clk_core']}")
    lines.append(f"+cfg_flops={census['clk_cfg']}")
    # planned spare flops stay off the chains with their clock tied, until a metal-only change uses them
    spares = sorted(name for name in all_flops - owner.keys() if name.startswith("spare_")
                    and clock_root(cells[name][1].get("CLK", ""), cells, driver, aliases) not in census_clocks)
    if spares:
        print(f"note: {len(spares)} spare flops lie on no chain, with their clock tied (first: {spares[:3]})")
    outside = sorted(all_flops - owner.keys() - set(spares) - used_off)
    repeated = sorted(name for name, chains in owner.items() if len(chains) > 1)
    if outside or repeated or not all_flops:
        failed += 1
        print(f"FAIL structure coverage: {len(all_flops)} scan flops, {len(outside)} on no chain "
              f"(first: {outside[:3]}), {len(repeated)} on several (first: {repeated[:3]})")
    else:
        passed += 1
        spared = f" apart from {len(spares)} spares" if spares else ""
        spared += f" and {len(used_off)} that the change keeps off" if used_off else ""
        print(f"PASS structure coverage: each of {len(all_flops) - len(spares) - len(used_off)} scan flops{spared} "
              f"lies on one chain")
    open(plusargs, "w").write("\n".join(lines) + "\n")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
