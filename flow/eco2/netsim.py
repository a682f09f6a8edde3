#!/usr/bin/env python3
"""A flat gate netlist read with its Liberty functions and simulated on words of random patterns.

Registers, clock gates and macros are cut points: their outputs are free values that the caller sets
(a register's QN net holds the complement of its state). Every other cell is evaluated from its
Liberty function, 64 patterns to a machine word, in the order of its inputs. The ECO uses it to find
the nets of release 2.0's netlist that compute a wanted function (flow/eco2/taps.py), and to check
that a planned change computes what the patched RTL's synthesis does.
"""

import gzip
import re
from collections import defaultdict

import numpy as np


class NetsimError(Exception):
    pass


def _groups(text, kind):
    """Each 'kind (name) { ... }' group at any depth, as (name, body)."""
    for match in re.finditer(r"\b" + kind + r"\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            char = text[index]
            depth += char == "{"
            depth -= char == "}"
            index += 1
        yield match.group(1), text[match.end():index - 1]


def read_liberty(paths):
    """cell -> {'outputs': {pin: function or None}, 'inputs': [pins], 'sequential': bool}."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for name, body in _groups(text, "cell"):
            sequential = bool(re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            outputs, inputs = {}, []
            for pin, pin_body in _groups(body, "pin"):
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    outputs[pin] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    inputs.append(pin)
            cells[name] = {"outputs": outputs, "inputs": inputs, "sequential": sequential}
    if not cells:
        raise NetsimError("no cell in the Liberty files")
    return cells


def _python(function):
    """A Liberty function as a Python expression over pin names, bitwise on words."""
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^\w\s&|^~()]", text):
        raise NetsimError(f"can't read the function {function!r}")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)


def _constant(function):
    """'0' or '1' for a tie cell's function, else None."""
    text = function.strip().strip("()").strip()
    return text if text in ("0", "1") else None


def read_netlist(path):
    """The instances of one flat module: name -> (master, {pin: net}), and the port directions."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\((.*?)\);", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            net = net.strip()
            if net:
                pins[pin] = net[1:] if net.startswith("\\") else net
        instances[name[1:] if name.startswith("\\") else name] = (master, pins)
    if not instances:
        raise NetsimError(f"{path}: no instance read")
    return instances, ports


class Netlist:
    def __init__(self, netlist_path, liberty_paths, edit=None, library=None):
        self.instances, self.ports = read_netlist(netlist_path)
        self.library = library or read_liberty(liberty_paths)
        if edit is not None:
            edit(self.instances)
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.library.get(master)
            if cell is None:
                if master.startswith(("FILLER", "TAPCELL", "DECAP")):
                    continue
                raise NetsimError(f"{name}: {master} is in no Liberty file")
            for pin, net in pins.items():
                if pin in cell["outputs"]:
                    if net in self.driver:
                        raise NetsimError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif pin in cell["inputs"]:
                    self.loads[net].append((name, pin))
        self._order()

    def is_cut(self, name):
        master = self.instances[name][0]
        cell = self.library[master]
        return cell["sequential"] or any(function is None for function in cell["outputs"].values())

    def _order(self):
        """Combinational cells in an order where each comes after the drivers of its inputs."""
        pending = {}
        ready = []
        for name, (master, pins) in self.instances.items():
            if master not in self.library or self.is_cut(name):
                continue
            count = 0
            for pin in self.library[master]["inputs"]:
                net = pins.get(pin)
                if net in self.driver and not self.is_cut(self.driver[net][0]):
                    count += 1
            pending[name] = count
            if count == 0:
                ready.append(name)
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            master, pins = self.instances[name]
            for pin in self.library[master]["outputs"]:
                for load, _ in self.loads.get(pins.get(pin), []):
                    if load in pending:
                        pending[load] -= 1
                        if pending[load] == 0:
                            ready.append(load)
        if len(order) != len(pending):
            raise NetsimError(f"{len(pending) - len(order)} cells lie on combinational loops")
        self.order = order
        self.compiled = {}
        for name in order:
            master = self.instances[name][0]
            if master not in self.compiled:
                self.compiled[master] = {pin: _constant(function) or compile(_python(function), master, "eval")
                                         for pin, function in self.library[master]["outputs"].items()}

    def cut_outputs(self):
        """The nets that cut points drive: (net, instance, pin)."""
        return [(net, name, pin) for net, (name, pin) in self.driver.items() if self.is_cut(name)]

    def simulate(self, free, words, constants=None):
        """Net values, given each cut net's and input port's words; an unset one is random (seeded)."""
        rng = np.random.default_rng(1)
        values = dict(constants or {})
        for net, value in free.items():
            values[net] = value
        zero = np.zeros(words, dtype=np.uint64)
        for name in self.order:
            master, pins = self.instances[name]
            inputs = {}
            for pin in self.library[master]["inputs"]:
                net = pins.get(pin)
                if net is None:
                    raise NetsimError(f"{name}.{pin} is not connected")
                if net not in values:
                    values[net] = rng.integers(0, 2**63, size=words, dtype=np.uint64) * np.uint64(2) \
                        + rng.integers(0, 2, size=words, dtype=np.uint64)
                inputs[pin] = values[net]
            for pin, code in self.compiled[master].items():
                net = pins.get(pin)
                if net is None:
                    continue
                if isinstance(code, str):
                    values[net] = zero.copy() if code == "0" else ~zero
                else:
                    values[net] = eval(code, {"p": inputs})
        return values
