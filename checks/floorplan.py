#!/usr/bin/env python3

import argparse
import os
import re
import subprocess

import design_db
import scan_chains
import utilization

# Requirements, Targets and Pins; architecture, First floorplan
UTILIZATION = 0.53
ASPECT = 2.2
# the core is rounded up to whole rows and macro grid steps
ASPECT_TOLERANCE = 0.02
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
UPRIGHT = {"N", "FN"}
# room beside each macro for about five hold buffers on every input
HOLD_BUFFERS_PER_INPUT = 5
HOLD_BUFFER = "BUFx2_ASAP7_75t_R"
# the south macro row, west to east, and the side its pins face
SOUTH_ROW = [("u_iro_ram", "west"), ("u_hist0_ram", "east"), ("u_hist1_ram", "west"), ("u_oro_ram", "east")]
NORTH_MACRO = "u_coef_ram"
NORTH_UNIT = "u_cmul"
# the north macro sits at the centre of the north edge: its centre within this share of the core width
CENTRE_SHARE = 0.1
# a pin this close to an edge of the die is on that edge
EDGE_UM = 1.0

SETTINGS = ["core_utilization", "core_aspect", "signal_layers", "clock_layers",
            "macro_row_halo_x", "macro_row_halo_y", "hold_buffers_per_input", "core_chains"]


def read_settings(path):
    # the flow's named numbers, as its Tcl gives them
    if not os.path.isfile(path):
        raise design_db.ParseError(f"no flow settings at {path}")
    script = f"set ::env(PNR_THREADS) 1\nsource {{{path}}}\nforeach name {{{' '.join(SETTINGS)}}} {{ puts \"$name=[set ::$name]\" }}\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, timeout=60)
    if result.returncode != 0:
        raise design_db.ParseError(f"{path} does not give every setting: {result.stderr.strip()}")
    return dict(line.split("=", 1) for line in result.stdout.splitlines() if "=" in line)


def layer_range(text):
    match = re.fullmatch(r"M(\d)-M(\d)", text.strip())
    if not match:
        raise design_db.ParseError(f"layer range '{text}' is not M<a>-M<b>")
    return [f"M{index}" for index in range(int(match.group(1)), int(match.group(2)) + 1)]


def find_macro(design, masters, unit):
    # macros by instance path, such as u_iro_ram or u_iro_ram.u_mem
    pattern = re.compile(rf"(^|[./]){unit}([./]|$)")
    return [component for component in design.components.values()
            if pattern.search(component.name) and component.master in masters
            and masters[component.master].kind == "BLOCK"]


def pin_side(master, orient):
    # the side that a macro's signal pins face once placed
    middle = master.width / 2
    sides = set()
    for pin in master.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        for _, x_low, _, x_high, _ in pin.rects:
            sides.add("west" if x_high <= middle else "east" if x_low >= middle else "both")
    if len(sides) != 1 or "both" in sides:
        return "both"
    side = sides.pop()
    if orient in ("FN", "S"):
        side = "east" if side == "west" else "west"
    return side


def check_settings(settings, failures):
    print("settings: " + ", ".join(f"{name} {settings[name]}" for name in SETTINGS))
    if abs(float(settings["core_utilization"]) - UTILIZATION) > 1e-9:
        failures.append(f"core_utilization is {settings['core_utilization']}, not {UTILIZATION}")
    if abs(float(settings["core_aspect"]) - ASPECT) > 1e-9:
        failures.append(f"core_aspect is {settings['core_aspect']}, not {ASPECT}")
    signal = layer_range(settings["signal_layers"])
    if not set(signal) <= set(SIGNAL_LAYERS) or signal[-1] != SIGNAL_LAYERS[-1]:
        failures.append(f"signal_layers is {settings['signal_layers']}: signals must stay within M1 to M7 and reach M7")
    if not set(layer_range(settings["clock_layers"])) <= set(SIGNAL_LAYERS):
        failures.append(f"clock_layers {settings['clock_layers']} reach beyond M7")
    if int(settings["hold_buffers_per_input"]) < HOLD_BUFFERS_PER_INPUT:
        failures.append(f"hold_buffers_per_input is {settings['hold_buffers_per_input']}, under {HOLD_BUFFERS_PER_INPUT}")
    if int(settings["core_chains"]) != scan_chains.CORE_CHAINS:
        failures.append(f"core_chains is {settings['core_chains']}, not {scan_chains.CORE_CHAINS}")


def check_outline(design, masters, sites, failures, window):
    x_low, y_low, x_high, y_high = design_db.core_box(design, sites)
    aspect = (x_high - x_low) / (y_high - y_low)
    value = utilization.measure(design, masters, sites)
    low, high = window
    print(f"floorplan utilization {value:.2f} % (window {low:.0f} to {high:.0f} %), "
          f"core aspect {aspect:.3f}, long edge south")
    if not low <= value <= high:
        failures.append(f"floorplan utilization {value:.2f} % lies outside {low:.0f} to {high:.0f} %")
    if abs(aspect - ASPECT) > ASPECT * ASPECT_TOLERANCE:
        failures.append(f"core aspect {aspect:.3f} is not {ASPECT} with the long edge south")


def check_macros(design, masters, failures):
    scale = design.dbu
    boxes = {}
    for unit, _ in SOUTH_ROW + [(NORTH_MACRO, "")]:
        found = find_macro(design, masters, unit)
        if len(found) != 1:
            failures.append(f"{len(found)} macros match {unit}")
            continue
        component = found[0]
        master = masters[component.master]
        if master.kind != "BLOCK":
            failures.append(f"{component.name} ({component.master}) is no macro")
            continue
        width = round(master.width * scale)
        height = round(master.height * scale)
        boxes[unit] = (component, master, component.x, component.y, component.x + width, component.y + height)
        print(f"macro {component.name} {component.master} at ({component.x / scale:.3f} {component.y / scale:.3f}) "
              f"{component.orient} {component.status}, pins {pin_side(master, component.orient)}")
        if component.orient not in UPRIGHT:
            failures.append(f"{component.name} is placed {component.orient}: upright or mirrored only (N, FN)")
        if component.status not in ("FIXED", "FIRM"):
            failures.append(f"{component.name} is {component.status or 'unplaced'}, not fixed")
    planned = {box[0].name for box in boxes.values()}
    for component in design.components.values():
        master = masters.get(component.master)
        if component.name in planned or master is None or master.kind != "BLOCK":
            continue
        if component.orient not in UPRIGHT:
            failures.append(f"{component.name} is placed {component.orient}: upright or mirrored only (N, FN)")
    if len(boxes) != len(SOUTH_ROW) + 1:
        return boxes

    # south row: one line, west to east, pins as planned
    bottoms = {boxes[unit][3] for unit, _ in SOUTH_ROW}
    if len(bottoms) != 1:
        failures.append("the south macros do not stand in one row")
    order = sorted(SOUTH_ROW, key=lambda entry: boxes[entry[0]][2])
    if [unit for unit, _ in order] != [unit for unit, _ in SOUTH_ROW]:
        failures.append("south macros west to east are " + ", ".join(unit for unit, _ in order))
    for unit, side in SOUTH_ROW:
        component, master = boxes[unit][:2]
        if pin_side(master, component.orient) != side:
            failures.append(f"{unit} pins face {pin_side(master, component.orient)}, not {side}")

    # north macro: on the north edge, at the centre, pins toward the unit it feeds
    component, master, x_low, _, x_high, y_high = boxes[NORTH_MACRO]
    core_x_low = min(row[0] for row in design.rows)
    core_x_high = max(row[0] + row[2] * row[4] for row in design.rows)
    centre = (core_x_low + core_x_high) / 2
    if abs((x_low + x_high) / 2 - centre) > CENTRE_SHARE * (core_x_high - core_x_low):
        failures.append(f"{NORTH_MACRO} is not at the centre of the north edge")
    north_bottom = min(boxes[unit][3] for unit, _ in SOUTH_ROW)
    if y_high <= max(boxes[unit][5] for unit, _ in SOUTH_ROW) or component.y <= north_bottom:
        failures.append(f"{NORTH_MACRO} is not north of the macro row")
    unit_cells = [item for item in design.components.values()
                  if item.name.startswith(NORTH_UNIT + ".") or item.name.startswith(NORTH_UNIT + "/")]
    if not unit_cells:
        failures.append(f"no cell of {NORTH_UNIT} is in the DEF, so the pin side of {NORTH_MACRO} can't be judged")
    else:
        unit_x = sum(item.x for item in unit_cells if item.x is not None) / len(unit_cells)
        toward = "west" if unit_x < (x_low + x_high) / 2 else "east"
        if pin_side(master, component.orient) != toward:
            failures.append(f"{NORTH_MACRO} pins face {pin_side(master, component.orient)}, away from {NORTH_UNIT}")
    return boxes


def check_keepouts(design, masters, settings, boxes, failures):
    scale = design.dbu
    halo_x = round(float(settings["macro_row_halo_x"]) * scale)
    halo_y = round(float(settings["macro_row_halo_y"]) * scale)
    buffer_area = masters[HOLD_BUFFER].area()
    row_height = round(masters[HOLD_BUFFER].height * scale)
    row_lines = {row[1] for row in design.rows}
    cells = [other for other in design.components.values()
             if other.x is not None and other.master in masters and masters[other.master].kind != "BLOCK"]
    # before legalization cells stand between rows, and only the rows show the keep-outs
    legal = all(other.y in row_lines for other in cells)
    print("cells are " + ("legalized: keep-outs judged on rows and cells" if legal else
                          "not legalized yet: keep-outs judged on rows"))
    intruders = []
    for unit, (component, master, x_low, y_low, x_high, y_high) in boxes.items():
        keepout = (x_low - halo_x, y_low - halo_y, x_high + halo_x, y_high + halo_y)
        for row_x, row_y, columns, _, step in design.rows:
            if row_x < keepout[2] and row_x + columns * step > keepout[0] and row_y < keepout[3] and row_y + row_height > keepout[1]:
                intruders.append(f"a row at y {row_y / scale:.3f} um beside {unit}")
        for other in cells if legal else []:
            right = other.x + round(masters[other.master].width * scale)
            top = other.y + round(masters[other.master].height * scale)
            if other.x < keepout[2] and right > keepout[0] and other.y < keepout[3] and top > keepout[1]:
                intruders.append(f"{other.name} beside {unit}")

        # the hold band on the pin side
        inputs = sum(1 for pin in master.pins.values() if pin.direction == "INPUT" and pin.use not in ("POWER", "GROUND"))
        needed = HOLD_BUFFERS_PER_INPUT * inputs * buffer_area
        side = pin_side(master, component.orient)
        band = 0.0
        for _, b_x_low, b_y_low, b_x_high, b_y_high in design.blockages:
            touches = b_x_high == x_low if side == "west" else b_x_low == x_high
            if touches and b_y_low < y_high and b_y_high > y_low:
                band += (b_x_high - b_x_low) * (b_y_high - b_y_low) / (scale * scale)
        print(f"{unit}: keep-out {halo_x / scale:.2f} x {halo_y / scale:.2f} um, hold band {band:.1f} um2 "
              f"on the {side} (room for {HOLD_BUFFERS_PER_INPUT} buffers on {inputs} inputs: {needed:.1f} um2)")
        if band < needed:
            failures.append(f"{unit}: the hold band of {band:.1f} um2 is under {needed:.1f} um2")
    if intruders:
        failures.append(f"{len(intruders)} rows or cells enter a macro keep-out, first {intruders[0]}")


def expected_south():
    names = ["in_valid", "in_sob"]
    for lane in range(4):
        names += [f"in_data[{bit}]" for bit in range(16 * lane + 15, 16 * lane - 1, -1)]
        names += [f"out_data[{bit}]" for bit in range(16 * lane + 15, 16 * lane - 1, -1)]
    return names + ["out_valid"]


def check_pins(design, failures):
    x_low, y_low, x_high, y_high = design.die
    edge = EDGE_UM * design.dbu
    sides = {"south": [], "west": [], "north": [], "east": []}
    for port in design.ports.values():
        if port.use in ("POWER", "GROUND"):
            continue
        if port.x is None:
            failures.append(f"port {port.name} is not placed")
            continue
        if port.layer not in SIGNAL_LAYERS:
            failures.append(f"port {port.name} is on {port.layer}, above M7")
        distances = {"west": port.x - x_low, "east": x_high - port.x, "south": port.y - y_low, "north": y_high - port.y}
        side = min(distances, key=distances.get)
        if distances[side] > edge:
            failures.append(f"port {port.name} is inside the die, not on an edge")
            continue
        sides[side].append(port)
    print("pins: " + ", ".join(f"{len(ports)} {side}" for side, ports in sides.items()))
    for side in ("north", "east"):
        if sides[side]:
            failures.append(f"{len(sides[side])} pins on the {side} edge, first {sides[side][0].name}")

    south = [port.name for port in sorted(sides["south"], key=lambda port: port.x)]
    if south != expected_south():
        wrong = next((index for index, (got, want) in enumerate(zip(south, expected_south())) if got != want), len(south))
        failures.append(f"south pins are not in the spine's order from position {wrong} "
                        f"({len(south)} pins, {len(expected_south())} expected)")

    groups = {"config": [], "clocks": [], "reset and scan": [], "other": []}
    for port in sides["west"]:
        if port.name.startswith("cfg_"):
            groups["config"].append(port.y)
        elif port.name.startswith("clk_"):
            groups["clocks"].append(port.y)
        elif port.name == "rst_n" or port.name.startswith("scan_"):
            groups["reset and scan"].append(port.y)
        else:
            groups["other"].append(port.y)
    if groups["other"] or any(not groups[name] for name in ("config", "clocks", "reset and scan")):
        failures.append("the west edge does not hold exactly the config, clock, reset and scan pins")
    elif not max(groups["reset and scan"]) < min(groups["clocks"]) <= max(groups["clocks"]) < min(groups["config"]):
        failures.append("west pins from south to north are not reset and scan, clocks, config")


def check_layers(design, failures):
    above = sorted(name for name, layers in design.net_layers.items() if not layers <= set(SIGNAL_LAYERS))
    print(f"routed signal nets {len(design.net_layers)}, on layers above M7 {len(above)}")
    if above:
        failures.append(f"{len(above)} signal nets are routed above M7, first {above[0]}")


def main():
    parser = argparse.ArgumentParser(description="holds the placed design and the flow's settings to the floorplan and scan targets")
    parser.add_argument("--floorplan", required=True, help="DEF after the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement, with the chains stitched")
    parser.add_argument("--settings", default="flow/settings.tcl")
    # a speed grade in the fixed outline has its own window (grade.mk)
    parser.add_argument("--utilization", nargs=2, type=float, metavar=("LOW", "HIGH"),
                        default=(utilization.TARGET_LOW, utilization.TARGET_HIGH), help="utilization window in percent")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the kit's technology, cells and register files)")
    parser.add_argument("--used", help="the resolved change of a metal-only ECO, whose spare flops stay off the chains")
    args = parser.parse_args()

    masters, sites = design_db.read_lef(args.lef or design_db.default_lef_files())
    settings = read_settings(args.settings)
    failures = []
    check_settings(settings, failures)
    check_outline(design_db.read_def(args.floorplan), masters, sites, failures, args.utilization)
    placed = design_db.read_def(args.placed)
    boxes = check_macros(placed, masters, failures)
    check_keepouts(placed, masters, settings, boxes, failures)
    check_pins(placed, failures)
    failures += scan_chains.evaluate(placed, masters, scan_chains.read_used(args.used) if args.used else None)
    check_layers(placed, failures)
    design_db.finish("floorplan", failures)


if __name__ == "__main__":
    design_db.run("floorplan", main)
