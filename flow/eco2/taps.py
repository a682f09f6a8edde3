#!/usr/bin/env python3
"""Nets of release 2.0's final netlist that compute the signals which release 2.1's change reads.

The netlist is simulated on random patterns (flow/eco2/netsim.py) with every register's state and
every input port free, drawn so that each wanted signal is often 1 and often 0 (configuration
addresses near the register map, sums near the output range, frame phases at the sample phase).
Each wanted signal is written from the RTL (the patched copy, as eco/eco2/rtl.patch gives it) as a
function of register states and ports, and the nets whose values equal it, or its complement, on
every pattern are listed with their driving cell. A signal with no such net is listed as absent:
the change must then build it from spare cells. The equivalence checks of the finished change,
not this search, prove it.
"""

import argparse
import re
import sys

import numpy as np

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from netsim import Netlist, NetsimError  # noqa: E402

WORDS = 64  # 4,096 patterns

ADDRESSES = (0x50, 0x51, 0x52, 0x53)


def state_names(netlist):
    """register name (without the synthesis suffix) -> (net, polarity of the net against the state)"""
    names = {}
    for net, instance, pin in netlist.cut_outputs():
        master = netlist.instances[instance][0]
        if not netlist.library[master]["sequential"] or pin not in ("Q", "QN"):
            continue
        names[re.sub(r"\$.*$", "", instance)] = (net, pin == "QN")
    return names


def stimulus(netlist, rng):
    """Words for every register state and input port, biased so the wanted signals vary."""
    states = state_names(netlist)
    value = {}

    def word(probability=0.5):
        bits = rng.random((WORDS, 64)) < probability
        return np.packbits(bits, axis=1, bitorder="little").view(np.uint64).reshape(WORDS)

    state = {name: word() for name in states}
    ports = {name: word() for name, direction in netlist.ports.items() if direction == "input"}
    ports["scan_en"] = np.zeros(WORDS, dtype=np.uint64)

    # configuration addresses: the four registers at the top of the map most of the time
    patterns = WORDS * 64
    address = np.where(rng.random(patterns) < 0.8, rng.choice(ADDRESSES, patterns), rng.integers(0, 256, patterns))
    for bit in range(8):
        ports[f"cfg_addr[{bit}]"] = pack((address >> bit) & 1)
    # frame phase at the sample phase half the time
    phase = np.where(rng.random(patterns) < 0.5, 2, rng.integers(0, 16, patterns))
    for bit in range(4):
        state[f"u_iro.phase[{bit}]"] = pack((phase >> bit) & 1)
    # each sum near the output range: bits 7 to 20 hold the scaled value
    for q in range(4):
        for part in range(2):
            # half near the range, half over the sum's full 14 bits, so that nets which see only some of
            # the upper bits do not pass for the whole test
            scaled = np.where(rng.random(patterns) < 0.5, rng.integers(-200, 200, patterns),
                              rng.integers(-8192, 8192, patterns))
            for bit in range(7, 21):
                name = f"u_sum.sum[{q}][{part}][{bit}]"
                if name in state:
                    state[name] = pack((scaled >> (bit - 7)) & 1)
    # the read counter at zero a quarter of the time, for start
    count = np.where(rng.random(patterns) < 0.25, 0, rng.integers(0, 16, patterns))
    for bit in range(4):
        state[f"u_oro.pend_count[{bit}]"] = pack((count >> bit) & 1)

    for name, (net, inverted) in states.items():
        value[net] = ~state[name] if inverted else state[name]
    for name, word_value in ports.items():
        value[name] = word_value
    return value, state, ports


def pack(bits):
    return np.packbits(bits.astype(bool).reshape(WORDS, 64), axis=1, bitorder="little").view(np.uint64).reshape(WORDS)


def wanted(state, ports):
    """The signals that the change reads, from the patched RTL."""
    s = state
    p = ports

    def eq(prefix, width, constant):
        result = np.full(WORDS, np.uint64(2**64 - 1), dtype=np.uint64)
        for bit in range(width):
            term = prefix(bit)
            result &= term if (constant >> bit) & 1 else ~term
        return result

    address = lambda bit: p[f"cfg_addr[{bit}]"]  # noqa: E731
    signals = {}
    take = p["cfg_req"] & ~s["u_cfg.cfg_ack"] & ~s["u_cfg.clear_pending"]
    we = p["cfg_we"]
    signals["cfg take"] = take
    signals["cfg read_take"] = take & ~we
    for name, constant in (("is_ctrl", 0x50), ("is_status", 0x51), ("is_err_clear", 0x52), ("is_id", 0x53)):
        signals[f"cfg {name}"] = eq(address, 8, constant)
    high = lambda bit: address(bit + 2)  # noqa: E731
    signals["cfg address[7:2] is 0x14"] = eq(high, 6, 0x14)
    signals["cfg address[7:4] is 0x5"] = eq(lambda bit: address(bit + 4), 4, 0x5)
    signals["cfg address[3:2] is 0"] = eq(lambda bit: address(bit + 2), 2, 0)
    signals["cfg address[1:0] is 1"] = eq(address, 2, 1)
    signals["cfg address[1:0] is 3"] = eq(address, 2, 3)
    signals["cfg read_take & address[7:2] is 0x14"] = take & ~we & signals["cfg address[7:2] is 0x14"]
    signals["cfg read_take & is_status"] = take & ~we & signals["cfg is_status"]
    signals["cfg read_take & is_id"] = take & ~we & signals["cfg is_id"]
    signals["cfg clear_write"] = take & we & signals["cfg is_err_clear"]
    signals["cfg host_write"] = take & we
    signals["cfg clear_core (release 2.0)"] = signals["cfg clear_write"] & (p["cfg_wdata[4]"] | p["cfg_wdata[5]"])
    signals["cfg wdata4|wdata5"] = p["cfg_wdata[4]"] | p["cfg_wdata[5]"]
    signals["cfg clear_done"] = s["u_cfg.err_clr_req"] & s["u_cfg.u_clear_ack_sync.q"]
    signals["cfg rst"] = s["u_rst_cfg.rst"]
    signals["cfg err_clr_mask[2] hold: ~clear_core"] = ~signals["cfg clear_core (release 2.0)"]

    signals["core rst"] = s["u_rst_core.rst"]
    clear_rise = s["u_ctrl.u_clear_sync.q"] & ~s["u_ctrl.clear_prev"]
    signals["core clear_rise"] = clear_rise
    signals["core clear_prev"] = s["u_ctrl.clear_prev"]
    signals["core clear_seen"] = s["u_ctrl.u_clear_sync.q"]
    phase = lambda bit: s[f"u_iro.phase[{bit}]"]  # noqa: E731
    sample = eq(phase, 4, 2) & s["u_iro.frame_rec[39]"]
    signals["oro sample"] = sample
    signals["oro landing_valid"] = s["u_oro.landing_valid"]
    signals["oro landing_first"] = s["u_oro.landing_first"]
    signals["oro out_valid"] = s["u_oro.out_valid"]
    signals["oro sample & ~dropped"] = sample & ~s["u_iro.frame_rec[38]"]
    count = lambda bit: s[f"u_oro.pend_count[{bit}]"]  # noqa: E731
    signals["oro start"] = s["u_oro.pend_valid"] & eq(count, 4, 0)
    signals["oro send"] = s["u_oro.landing_valid"] & ~s["u_oro.landing_first"]
    signals["oro out_valid & ~send"] = s["u_oro.out_valid"] & ~signals["oro send"]
    signals["sum add_first"] = s["u_sum.add_first"]
    signals["oro landing_valid & ~out_valid"] = s["u_oro.landing_valid"] & ~s["u_oro.out_valid"]
    signals["core clear_rise & err_clr_mask[0]"] = clear_rise & s["u_cfg.err_clr_mask[0]"]
    signals["core clear_rise & err_clr_mask[1]"] = clear_rise & s["u_cfg.err_clr_mask[1]"]

    word = lambda bit: s[f"u_sum.add_word[{bit}]"]  # noqa: E731
    kept0 = np.zeros(WORDS, dtype=np.uint64)
    kept3 = np.zeros(WORDS, dtype=np.uint64)
    for value in range(16):
        match = eq(word, 4, value)
        if value >= 10:
            kept0 |= match
        if value <= 5:
            kept3 |= match
    signals["sum kept lane 0"] = kept0
    signals["sum kept lane 3"] = kept3
    for q in range(4):
        for part in range(2):
            # scaled = sum[20:7]: above 127 when its sign (sum bit 20) is 0 and a bit of scaled[12:7]
            # (sum bits 14 to 19) is set; below -128 when the sign is 1 and one of them is clear
            sign = s[f"u_sum.sum[{q}][{part}][20]"]
            any_set = np.zeros(WORDS, dtype=np.uint64)
            any_clear = np.zeros(WORDS, dtype=np.uint64)
            for bit in range(14, 20):
                any_set |= s[f"u_sum.sum[{q}][{part}][{bit}]"]
                any_clear |= ~s[f"u_sum.sum[{q}][{part}][{bit}]"]
            positive = ~sign & any_set
            negative = sign & any_clear
            kept = kept0 if q == 0 else kept3 if q == 3 else None
            signals[f"sum over lane {q} part {part}"] = positive
            signals[f"sum under lane {q} part {part}"] = negative
            signals[f"sum sat lane {q} part {part}"] = positive | negative
            if kept is not None:
                signals[f"sum kept sat lane {q} part {part}"] = kept & (positive | negative)
                signals[f"sum kept over lane {q} part {part}"] = kept & positive
                signals[f"sum kept under lane {q} part {part}"] = kept & negative
                signals[f"sum kept in range lane {q} part {part}"] = kept & ~positive & ~negative
                # the two halves of kept & under: the sign kept, and a bit of 14 to 19 clear or not kept
                signals[f"sum kept sign lane {q} part {part}"] = kept & sign
                signals[f"sum ~kept or a clear bit lane {q} part {part}"] = ~kept | any_clear
                signals[f"sum a clear bit lane {q} part {part}"] = any_clear
    return signals


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        netlist = Netlist(args.netlist, args.liberty)
        rng = np.random.default_rng(2026)
        free, state, ports = stimulus(netlist, rng)
        values = netlist.simulate(free, WORDS)
    except NetsimError as error:
        print(f"FAIL: {error}")
        sys.exit(1)
    for name in ("u_cfg.cfg_ack", "u_iro.phase[0]", "u_sum.sum[0][0][20]", "u_rst_core.rst", "u_iro.frame_rec[39]"):
        if name not in state:
            print(f"FAIL: the register {name} is not in the netlist")
            sys.exit(1)
    index = {}
    for net, value in values.items():
        index.setdefault(value.tobytes(), []).append((net, "+"))
        index.setdefault((~value).tobytes(), []).append((net, "-"))
    lines = []
    absent = 0
    for name, value in wanted(state, ports).items():
        ones = int(sum(bin(int(x)).count("1") for x in value))
        if ones == 0 or ones == WORDS * 64:
            print(f"FAIL: the stimulus leaves '{name}' constant")
            sys.exit(1)
        found = index.get(value.tobytes(), [])
        lines.append(f"{name}: {ones} of {WORDS * 64} patterns high")
        if not found:
            absent += 1
            lines.append("    absent")
        for net, polarity in sorted(found)[:12]:
            driver = netlist.driver.get(net, ("port", net))
            master = netlist.instances[driver[0]][0] if driver[0] in netlist.instances else "port"
            loads = len(netlist.loads.get(net, []))
            lines.append(f"    {polarity} {net}  driven by {driver[0]}.{driver[1]} ({master}), {loads} loads")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"{absent} wanted signals absent")


if __name__ == "__main__":
    main()
