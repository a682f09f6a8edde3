#!/usr/bin/env python3

import argparse
import os
import re
import sys

import design_db

TOP = "cde_slice"
CORNERS = ("SS", "FF")
CLOCKS = ("clk_core", "clk_cfg")
# periods of the functional constraints, in ps: a model whose minimum period is longer fails its clock.
# clk_core's comes from the speed grade, as in the constraints.
PERIODS = {"clk_core": float(os.environ.get("CDE_CORE_PERIOD_PS") or 888.889), "clk_cfg": 5000.0}

# the clocks of each port, as the functional constraints give them (constraints/cde_slice_func.sdc)
INPUT_CLOCKS = [
    (r"in_(valid|sob|data\[\d+\])", ("clk_core",)),
    (r"cfg_(req|we|addr\[\d+\]|wdata\[\d+\])", ("clk_cfg",)),
    (r"scan_in\[[0-6]\]", ("clk_core",)),
    (r"scan_in\[7\]", ("clk_cfg",)),
    (r"scan_en", ("clk_core", "clk_cfg")),
    (r"rst_n", ("clk_core", "clk_cfg")),
]
OUTPUT_CLOCKS = [
    (r"out_(valid|data\[\d+\])", ("clk_core",)),
    (r"cfg_(ack|rdata\[\d+\])", ("clk_cfg",)),
    (r"scan_out\[[0-6]\]", ("clk_core",)),
    (r"scan_out\[7\]", ("clk_cfg",)),
]
# the constraints false-path hold from rst_n, so its model has setup arcs only
NO_HOLD = {"rst_n"}

SETUP_TYPES = {"setup_rising", "recovery_rising"}
HOLD_TYPES = {"hold_rising", "removal_rising"}
OUTPUT_TYPES = {"rising_edge"}

# pins (specification, Floorplan): data south on M5, the rest west on M4, nothing north or east
SOUTH_LAYER = "M5"
WEST_LAYER = "M4"
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = "M9"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
LANES = 4
LANE_BITS = 16
# west edge from south to north: reset and scan, then the clocks, then the configuration port
WEST_BANDS = [
    ("reset and scan", r"rst_n|scan_.*"),
    ("clocks", r"clk_.*"),
    ("configuration", r"cfg_.*"),
]
# a shape within this distance of an edge of the macro stands on it
EDGE_UM = 0.001
# the LEF's size against the die, one database unit
SIZE_UM = 0.001

# port groups of the table of boundary arcs
INPUT_GROUPS = [
    ("``in_*``", r"in_.*"),
    ("``cfg_*``", r"cfg_.*"),
    ("``scan_in[6:0]``", r"scan_in\[[0-6]\]"),
    ("``scan_in[7]``", r"scan_in\[7\]"),
    ("``scan_en``", r"scan_en"),
    ("``rst_n``", r"rst_n"),
]
OUTPUT_GROUPS = [
    ("``out_*``", r"out_.*"),
    ("``cfg_*``", r"cfg_.*"),
    ("``scan_out[6:0]``", r"scan_out\[[0-6]\]"),
    ("``scan_out[7]``", r"scan_out\[7\]"),
]
TIME_UNITS = {"1ps": 1.0, "10ps": 10.0, "100ps": 100.0, "1ns": 1000.0}


def bits_of(name, width):
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def expected_clocks(port, direction):
    rules = INPUT_CLOCKS if direction == "input" else OUTPUT_CLOCKS
    found = [clocks for pattern, clocks in rules if re.fullmatch(pattern, port)]
    return found[0] if len(found) == 1 else None


def read_netlist(path, top):
    # ports of the top module: name to (direction, (msb, lsb) or None)
    if not os.path.isfile(path):
        raise design_db.ParseError(f"{path} does not exist")
    declaration = re.compile(r"^\s*(input|output|inout)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")
    ports = {}
    header = None
    inside = False
    ended = False
    text = ""
    with open(path, errors="replace") as handle:
        for line in handle:
            if not inside:
                if re.match(rf"^\s*module\s+{re.escape(top)}\b", line):
                    inside = True
                    text = line
                    if ";" in line:
                        header = text
                continue
            if header is None:
                text += line
                if ";" in line:
                    header = text
                continue
            if re.match(r"^\s*endmodule\b", line):
                ended = True
                break
            match = declaration.match(line)
            if match:
                width = (int(match.group(2)), int(match.group(3))) if match.group(2) else None
                for name in match.group(4).split(","):
                    ports[name.strip()] = (match.group(1), width)
    if not inside:
        raise design_db.ParseError(f"{path} has no module {top}")
    if not ended:
        raise design_db.ParseError(f"{path}: module {top} has no endmodule")
    listed = re.search(r"\((.*)\)", header, re.S)
    names = [name.strip() for name in listed.group(1).split(",")] if listed else []
    if not names or set(names) != set(ports):
        raise design_db.ParseError(f"{path}: the port list of {top} and its declarations differ")
    return ports


class Group:
    def __init__(self, kind, args, line):
        self.kind = kind
        self.args = args
        self.line = line
        self.attributes = {}
        self.children = []

    def name(self):
        return self.args[0] if self.args else ""

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]

    def value(self, name):
        values = self.attributes.get(name)
        return values[0] if values else None


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+|\n')


def tokens_of_liberty(path):
    if not os.path.isfile(path):
        raise design_db.ParseError(f"{path} does not exist")
    with open(path, errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    line = 1
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group(0)
        if token == "\n":
            line += 1
            continue
        tokens.append((token, line))
    return tokens


def unquote(token):
    return token[1:-1] if token.startswith('"') and token.endswith('"') else token


def read_liberty(path):
    tokens = tokens_of_liberty(path)
    position = 0

    def fail(message):
        where = tokens[position][1] if position < len(tokens) else "end"
        raise design_db.ParseError(f"{path}, line {where}: {message}")

    def take():
        nonlocal position
        if position >= len(tokens):
            fail("the file ends inside a group")
        token = tokens[position][0]
        position += 1
        return token

    def body(group):
        nonlocal position
        while True:
            token = take()
            if token == "}":
                return
            if token in "(){}:;,":
                fail(f"'{token}' where a name should stand")
            following = take()
            if following == ":":
                value_line = tokens[position][1] if position < len(tokens) else None
                value = unquote(take())
                if position < len(tokens) and tokens[position][0] == ";":
                    take()
                elif position < len(tokens) and tokens[position][1] == value_line and tokens[position][0] != "}":
                    fail(f"attribute {token} has more than one value")
                group.attributes.setdefault(token, []).append(value)
            elif following == "(":
                line = tokens[position - 1][1]
                args = []
                while True:
                    item = take()
                    if item == ")":
                        break
                    if item != ",":
                        args.append(unquote(item))
                after = take() if position < len(tokens) else ";"
                if after == "{":
                    child = Group(token, args, line)
                    body(child)
                    group.children.append(child)
                elif after == ";":
                    group.attributes.setdefault(token, []).append(args)
                else:
                    position -= 1
                    group.attributes.setdefault(token, []).append(args)
            else:
                fail(f"'{following}' after {token}")

    root = Group("file", [], 0)
    while position < len(tokens):
        token = take()
        if take() != "(":
            fail(f"'{token}' does not open a group")
        args = []
        while True:
            item = take()
            if item == ")":
                break
            if item != ",":
                args.append(unquote(item))
        if take() != "{":
            fail(f"{token} does not open a group")
        group = Group(token, args, tokens[position - 1][1])
        body(group)
        root.children.append(group)
    libraries = root.groups("library")
    if len(libraries) != 1:
        raise design_db.ParseError(f"{path} holds {len(libraries)} library groups, not one")
    return libraries[0]


class Arc:
    def __init__(self, kind, clock, tables, early):
        self.kind = kind
        self.clock = clock
        self.tables = tables
        self.early = early


class Model:
    # one Liberty view of the top: pins, buses and arcs
    def __init__(self, path, top):
        self.path = path
        library = read_liberty(path)
        unit = (library.value("time_unit") or "").replace(" ", "")
        if unit not in TIME_UNITS:
            raise design_db.ParseError(f"{path}: time_unit '{unit}' is missing or unknown")
        self.ps = TIME_UNITS[unit]
        self.templates = {}
        for template in library.groups("lu_table_template"):
            variables = [template.value(f"variable_{index}") for index in (1, 2, 3)]
            indices = [template.attributes.get(f"index_{index}", [None])[0] for index in (1, 2, 3)]
            self.templates[template.name()] = ([name for name in variables if name],
                                               [numbers(item) for item in indices if item is not None])
        self.types = {}
        for kind in library.groups("type"):
            self.types[kind.name()] = tuple(int(kind.value(key) or -1) for key in ("bit_width", "bit_from", "bit_to"))
        cells = [cell for cell in library.groups("cell") if cell.name() == top]
        if len(cells) != 1:
            raise design_db.ParseError(f"{path} holds {len(cells)} cells named {top}, not one")
        cell = cells[0]
        self.supplies = {pin.name() for pin in cell.groups("pg_pin")}
        self.pins = {}
        self.buses = {}
        for pin in cell.groups("pin"):
            self.add_pin(pin, None)
        for bus in cell.groups("bus"):
            bus_type = bus.value("bus_type")
            direction = bus.value("direction")
            self.buses[bus.name()] = (direction, self.types.get(bus_type))
            for pin in bus.groups("pin"):
                self.add_pin(pin, direction)

    def add_pin(self, group, direction):
        name = group.name()
        if name in self.pins:
            raise design_db.ParseError(f"{self.path}: pin {name} is given twice")
        arcs = []
        for timing in group.groups("timing"):
            kind = timing.value("timing_type") or "combinational"
            clock = timing.value("related_pin") or ""
            tables = {table.kind: table for table in timing.children}
            arcs.append(Arc(kind, clock, tables, timing.value("sdf_cond") is not None))
        self.pins[name] = {"direction": group.value("direction") or direction,
                           "clock": group.value("clock") == "true",
                           "arcs": arcs}

    def evaluate(self, table, point):
        # one value of a table, interpolated bilinearly as timers do, in ps
        template = table.args[0] if table.args else ""
        if template == "scalar":
            return numbers(table.attributes["values"][0])[0] * self.ps
        if template not in self.templates:
            raise design_db.ParseError(f"{self.path}, line {table.line}: template {template} is not defined")
        variables, indices = self.templates[template]
        indices = [numbers(table.attributes[f"index_{index + 1}"][0]) if f"index_{index + 1}" in table.attributes
                   else indices[index] for index in range(len(variables))]
        rows = [numbers([row]) for row in table.attributes.get("values", [[]])[0]]
        if not rows or len(indices) != len(variables):
            raise design_db.ParseError(f"{self.path}, line {table.line}: a table has no values or no indices")
        coordinates = []
        for variable in variables:
            if variable not in point:
                raise design_db.ParseError(f"{self.path}, line {table.line}: table variable {variable} is not known")
            coordinates.append(point[variable])
        if len(variables) == 1:
            return interpolate(indices[0], rows[0], coordinates[0]) * self.ps
        if len(rows) != len(indices[0]) or any(len(row) != len(indices[1]) for row in rows):
            raise design_db.ParseError(f"{self.path}, line {table.line}: the values do not fill the table")
        column = [interpolate(indices[1], row, coordinates[1]) for row in rows]
        return interpolate(indices[0], column, coordinates[0]) * self.ps


def numbers(item):
    text = ",".join(item) if isinstance(item, list) else item
    try:
        return [float(value) for value in text.replace(" ", "").split(",") if value]
    except ValueError:
        raise design_db.ParseError(f"'{text[:40]}' is not a list of numbers")


def interpolate(index, values, x):
    if len(index) != len(values):
        raise design_db.ParseError("a table row and its index differ in length")
    if len(index) == 1:
        return values[0]
    segment = 0
    while segment < len(index) - 2 and x > index[segment + 1]:
        segment += 1
    x0, x1 = index[segment], index[segment + 1]
    return values[segment] + (values[segment + 1] - values[segment]) * (x - x0) / (x1 - x0)


def die_of_def(path):
    # DIEAREA from the DEF's header, in um
    if not os.path.isfile(path):
        raise design_db.ParseError(f"{path} does not exist")
    dbu = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                dbu = int(match.group(1))
            match = re.match(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                if not dbu:
                    raise design_db.ParseError(f"{path}: DIEAREA comes before UNITS")
                x_low, y_low, x_high, y_high = (int(value) for value in match.groups())
                return (x_high - x_low) / dbu, (y_high - y_low) / dbu
            if line.startswith("COMPONENTS"):
                break
    raise design_db.ParseError(f"{path} has no DIEAREA")


def check_ports(ports, model, failures):
    tag = os.path.basename(model.path)
    expected = {}
    for name, (direction, width) in ports.items():
        for bit in bits_of(name, width):
            expected[bit] = direction
        if width is None:
            continue
        if name not in model.buses:
            failures.append(f"{tag}: bus {name} is missing")
            continue
        direction_of_bus, shape = model.buses[name]
        msb, lsb = width
        if shape != (abs(msb - lsb) + 1, msb, lsb):
            failures.append(f"{tag}: bus {name} is {shape} (width, from, to), the netlist's [{msb}:{lsb}]")
        if direction_of_bus != direction:
            failures.append(f"{tag}: bus {name} is {direction_of_bus}, the netlist's {direction}")
    for bit, direction in expected.items():
        pin = model.pins.get(bit)
        if pin is None:
            failures.append(f"{tag}: port {bit} is missing")
        elif pin["direction"] != direction:
            failures.append(f"{tag}: {bit} is {pin['direction']}, the netlist's {direction}")
    for bit in sorted(set(model.pins) - set(expected)):
        failures.append(f"{tag}: pin {bit} is no port of the netlist")
    for supply in SUPPLIES:
        if supply not in model.supplies:
            failures.append(f"{tag}: supply pin {supply} is missing")
    return expected


def check_arcs(bits, model, failures):
    tag = os.path.basename(model.path)
    for clock in CLOCKS:
        pin = model.pins.get(clock)
        if pin is None:
            continue
        if not pin["clock"]:
            failures.append(f"{tag}: {clock} is not marked as a clock")
        periods = [model.evaluate(table, {}) for arc in pin["arcs"] if arc.kind == "minimum_period"
                   for table in arc.tables.values() if table.kind.endswith("_constraint")]
        if not periods:
            failures.append(f"{tag}: {clock} has no minimum_period arc")
        elif max(periods) > PERIODS[clock]:
            failures.append(f"{tag}: {clock} minimum period {max(periods):.2f} ps is over its period of {PERIODS[clock]:.3f} ps")
    for bit, direction in bits.items():
        pin = model.pins.get(bit)
        if pin is None or bit in CLOCKS:
            continue
        arcs = [arc for arc in pin["arcs"] if arc.kind in SETUP_TYPES | HOLD_TYPES | OUTPUT_TYPES]
        if not arcs:
            failures.append(f"{tag}: {bit} has no timing arc")
            continue
        clocks = expected_clocks(bit, direction)
        if clocks is None:
            failures.append(f"{tag}: {bit} matches no single rule of the constraints' clocks")
            continue
        for arc in arcs:
            if arc.clock not in clocks:
                failures.append(f"{tag}: {bit} has a {arc.kind} arc to {arc.clock or 'no pin'}, not to {' or '.join(clocks)}")
            wanted = ("rise_constraint", "fall_constraint") if arc.kind not in OUTPUT_TYPES else ("cell_rise", "cell_fall")
            missing = [table for table in wanted if table not in arc.tables]
            if missing:
                failures.append(f"{tag}: {bit} {arc.kind} arc to {arc.clock} has no {' or '.join(missing)}")
        for clock in clocks:
            kinds = {arc.kind for arc in arcs if arc.clock == clock}
            if direction == "input":
                if not kinds & SETUP_TYPES:
                    failures.append(f"{tag}: {bit} has no setup arc to {clock}")
                if bit in NO_HOLD:
                    if kinds & HOLD_TYPES:
                        failures.append(f"{tag}: {bit} has a hold arc to {clock}, which the constraints false-path")
                elif not kinds & HOLD_TYPES:
                    failures.append(f"{tag}: {bit} has no hold arc to {clock}")
                if kinds & OUTPUT_TYPES:
                    failures.append(f"{tag}: input {bit} has a clock-to-output arc")
            else:
                if not kinds & OUTPUT_TYPES:
                    failures.append(f"{tag}: {bit} has no clock-to-output arc from {clock}")
                if kinds & (SETUP_TYPES | HOLD_TYPES):
                    failures.append(f"{tag}: output {bit} has a setup or hold arc")


def south_order(ports):
    # specification, Floorplan: in_valid, in_sob, then input lane s and output lane s for each s, then out_valid
    order = ["in_valid", "in_sob"]
    for lane in range(LANES):
        for bus in ("in_data", "out_data"):
            order += [f"{bus}[{bit}]" for bit in range(LANE_BITS * lane + LANE_BITS - 1, LANE_BITS * lane - 1, -1)]
    order.append("out_valid")
    data = {bit for name, (direction, width) in ports.items() if re.match(r"(in|out)_", name) for bit in bits_of(name, width)}
    if set(order) != data:
        raise design_db.ParseError(f"the netlist's data ports are not the specification's {LANES} lanes of {LANE_BITS} bits")
    return order


def layer_number(layer):
    match = re.fullmatch(r"M(\d+)", layer)
    return int(match.group(1)) if match else None


def check_lef(path, top, ports, bits, die, failures):
    tag = os.path.basename(path)
    masters, _ = design_db.read_lef([path])
    if top not in masters:
        raise design_db.ParseError(f"{path} has no macro {top}")
    macro = masters[top]
    if macro.kind != "BLOCK":
        failures.append(f"{tag}: macro class is {macro.kind or 'missing'}, not BLOCK")
    width, height = macro.width, macro.height
    if abs(width - die[0]) > SIZE_UM or abs(height - die[1]) > SIZE_UM:
        failures.append(f"{tag}: SIZE {width:.3f} BY {height:.3f} um is not the die's {die[0]:.3f} x {die[1]:.3f} um")

    for supply, use in SUPPLIES.items():
        pin = macro.pins.get(supply)
        if pin is None:
            failures.append(f"{tag}: supply pin {supply} is missing")
            continue
        if pin.use != use:
            failures.append(f"{tag}: {supply} is USE {pin.use}, not {use}")
        layers = sorted({rect[0] for rect in pin.rects})
        if layers != [SUPPLY_LAYER]:
            failures.append(f"{tag}: {supply} stands on {', '.join(layers) or 'no layer'}, not {SUPPLY_LAYER} alone")

    edges = {}
    for bit, direction in bits.items():
        pin = macro.pins.get(bit)
        if pin is None:
            failures.append(f"{tag}: port {bit} is missing")
            continue
        if pin.direction.lower() != direction:
            failures.append(f"{tag}: {bit} is {pin.direction}, the netlist's {direction}")
        if pin.use not in ("SIGNAL", "CLOCK"):
            failures.append(f"{tag}: {bit} is USE {pin.use}")
        if not pin.rects:
            failures.append(f"{tag}: {bit} has no shape")
            continue
        sides = set()
        for layer, x_low, y_low, x_high, y_high in pin.rects:
            number = layer_number(layer)
            if number is None or number > TOP_SIGNAL_LAYER:
                failures.append(f"{tag}: {bit} stands on {layer}, above M{TOP_SIGNAL_LAYER}")
            if x_low <= EDGE_UM:
                sides.add("west")
            if x_high >= width - EDGE_UM:
                sides.add("east")
            if y_low <= EDGE_UM:
                sides.add("south")
            if y_high >= height - EDGE_UM:
                sides.add("north")
        wanted = "south" if re.match(r"(in|out)_", bit) else "west"
        if sides != {wanted}:
            failures.append(f"{tag}: {bit} is on {', '.join(sorted(sides)) or 'no edge'}, not the {wanted} edge alone")
            continue
        layers = {rect[0] for rect in pin.rects}
        layer = SOUTH_LAYER if wanted == "south" else WEST_LAYER
        if layers != {layer}:
            failures.append(f"{tag}: {bit} stands on {', '.join(sorted(layers))}, not {layer}")
        centre_x = sum((rect[1] + rect[3]) / 2 for rect in pin.rects) / len(pin.rects)
        centre_y = sum((rect[2] + rect[4]) / 2 for rect in pin.rects) / len(pin.rects)
        edges[bit] = (wanted, centre_x, centre_y)
    for name in sorted(set(macro.pins) - set(bits) - set(SUPPLIES)):
        failures.append(f"{tag}: pin {name} is no port of the netlist")

    # data pins, west to east
    expected = [bit for bit in south_order(ports) if bit in edges and edges[bit][0] == "south"]
    found = sorted(expected, key=lambda bit: edges[bit][1])
    for index, (want, got) in enumerate(zip(expected, found)):
        if want != got:
            failures.append(f"{tag}: south pin {index + 1} from the west is {got}, the specification's {want}")

    # west bands, south to north
    previous = None
    for label, pattern in WEST_BANDS:
        band = [edges[bit][2] for bit in edges if edges[bit][0] == "west" and re.fullmatch(pattern, bit)]
        if not band:
            failures.append(f"{tag}: no {label} pin on the west edge")
            continue
        if previous is not None and min(band) <= previous[1]:
            failures.append(f"{tag}: {label} pins reach down to y {min(band):.3f} um, below the {previous[0]} pins (up to {previous[1]:.3f} um)")
        previous = (label, max(band))


def boundary_table(models, ports, point):
    # worst requirement of each group and clock: the largest over its ports, arcs and rise and fall
    bits = {bit: direction for name, (direction, width) in ports.items() for bit in bits_of(name, width)}
    points = {"related_pin_transition": point["clock"], "constrained_pin_transition": point["data"],
              "input_net_transition": point["clock"], "total_output_net_capacitance": point["load"]}

    def worst(model, pattern, direction, clock, kinds, tables, early=None):
        values = []
        for bit, port_direction in bits.items():
            if port_direction != direction or not re.fullmatch(pattern, bit) or bit not in model.pins:
                continue
            for arc in model.pins[bit]["arcs"]:
                if arc.kind in kinds and arc.clock == clock and (early is None or arc.early == early):
                    values += [model.evaluate(arc.tables[name], points) for name in tables if name in arc.tables]
        if not values:
            return "no arc"
        return f"{(min(values) if early else max(values)):.1f}"

    lines = [f".. list-table:: setup and hold at the pins, worst of each group, ps "
             f"({point['clock']:g} ps clock and {point['data']:g} ps data transition)",
             "   :header-rows: 1", "", "   * - inputs", "     - clock"]
    lines += [f"     - {kind} at {corner}" for corner in CORNERS for kind in ("setup", "hold")]
    for label, pattern in INPUT_GROUPS:
        clocks = sorted({clock for bit, direction in bits.items() if direction == "input" and re.fullmatch(pattern, bit)
                         for clock in (expected_clocks(bit, direction) or ())}, key=CLOCKS.index)
        for clock in clocks:
            lines += [f"   * - {label}", f"     - {clock}"]
            for corner in CORNERS:
                for kinds in (SETUP_TYPES, HOLD_TYPES):
                    lines.append(f"     - {worst(models[corner], pattern, 'input', clock, kinds, ('rise_constraint', 'fall_constraint'))}")
    lines += ["", f".. list-table:: clock to output, worst of each group, ps "
              f"({point['clock']:g} ps clock transition, {point['load']:g} fF load)",
              "   :header-rows: 1", "", "   * - outputs", "     - clock"]
    lines += [f"     - clock to output at {corner}" for corner in CORNERS] + ["     - shortest at FF"]
    for label, pattern in OUTPUT_GROUPS:
        clocks = sorted({clock for bit, direction in bits.items() if direction == "output" and re.fullmatch(pattern, bit)
                         for clock in (expected_clocks(bit, direction) or ())}, key=CLOCKS.index)
        for clock in clocks:
            lines += [f"   * - {label}", f"     - {clock}"]
            for corner in CORNERS:
                lines.append(f"     - {worst(models[corner], pattern, 'output', clock, OUTPUT_TYPES, ('cell_rise', 'cell_fall'), False)}")
            lines.append(f"     - {worst(models['FF'], pattern, 'output', clock, OUTPUT_TYPES, ('cell_rise', 'cell_fall'), True)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="checks the hand-off views: ports, directions and buses of the netlist, "
                                     "Liberty and LEF, the arcs of every port at SS and FF, the macro's size and its pins")
    parser.add_argument("--views", default="build/cde_slice/views", help="folder of the netlist, Liberty and LEF views")
    parser.add_argument("--def", dest="def_file", default="build/cde_slice/6_final.def", help="DEF whose DIEAREA is the die")
    parser.add_argument("--die", nargs=2, type=float, metavar=("WIDTH", "HEIGHT"), help="die in um, instead of the DEF's")
    parser.add_argument("--top", default=TOP)
    parser.add_argument("--table", metavar="FILE", help="write the table of boundary arcs, in ps, as RST ('-' prints it)")
    parser.add_argument("--clock-slew", type=float, default=20.0, help="clock transition at the pin for the table, ps")
    parser.add_argument("--data-slew", type=float, default=20.0, help="input transition for the table, ps")
    parser.add_argument("--load", type=float, default=10.0, help="output load for the table, fF (the constraints' set_load)")
    args = parser.parse_args()

    failures = []
    ports = read_netlist(os.path.join(args.views, f"{args.top}.v"), args.top)
    for clock in CLOCKS:
        if ports.get(clock, ("", None))[0] != "input":
            failures.append(f"{args.top}.v: clock {clock} is no input of the netlist")
    for name, (direction, width) in ports.items():
        if direction == "inout":
            failures.append(f"{args.top}.v: port {name} is inout")
    models = {}
    for corner in CORNERS:
        model = Model(os.path.join(args.views, f"{args.top}_{corner}.lib"), args.top)
        bits = check_ports(ports, model, failures)
        check_arcs(bits, model, failures)
        models[corner] = model
    die = tuple(args.die) if args.die else die_of_def(args.def_file)
    check_lef(os.path.join(args.views, f"{args.top}.lef"), args.top, ports, bits, die, failures)

    print(f"ports {len(ports)} ({len(bits)} bits), die {die[0]:.3f} x {die[1]:.3f} um, views in {args.views}")
    if args.table:
        table = boundary_table(models, ports, {"clock": args.clock_slew, "data": args.data_slew, "load": args.load})
        if args.table == "-":
            print(table, end="")
        else:
            with open(args.table, "w") as handle:
                handle.write(table)
            print(f"table of boundary arcs written to {args.table}")
    for failure in failures:
        print("fail: " + failure)
    print(f"failed items: {len(failures)}")
    print("FAIL views" if failures else "PASS views")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    design_db.run("views", main)
