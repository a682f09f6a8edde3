#!/usr/bin/env python3

import argparse

import design_db

# the floorplan sizes the core at 53% and rounds it up to whole rows and macro grid steps,
# which lowers the figure by less than a point
TARGET_LOW = 52.0
TARGET_HIGH = 54.0

TAP_PREFIX = "TAPCELL"
FILL_PREFIXES = ("FILLER", "DECAP")


def measure(design, masters, sites):
    unit = design.dbu * design.dbu
    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0, "fill": 0.0}
    for component in design.components.values():
        master = masters.get(component.master)
        if master is None:
            raise design_db.ParseError(f"{component.name}: master {component.master} is in no LEF file")
        if master.kind == "BLOCK":
            group = "macros"
        elif master.name.startswith(TAP_PREFIX):
            group = "taps"
        elif master.name.startswith(FILL_PREFIXES):
            group = "fill"
        else:
            group = "cells"
        areas[group] += master.area()
    x_low, y_low, x_high, y_high = design_db.core_box(design, sites)
    core = (x_high - x_low) * (y_high - y_low) / unit
    used = areas["cells"] + areas["taps"] + areas["macros"]
    die = design.die
    print(f"die {(die[2] - die[0]) / design.dbu:.3f} x {(die[3] - die[1]) / design.dbu:.3f} um")
    print(f"core {(x_high - x_low) / design.dbu:.3f} x {(y_high - y_low) / design.dbu:.3f} um, {core:.1f} um2")
    print(f"cells {areas['cells']:.1f} um2, taps {areas['taps']:.1f} um2, macros {areas['macros']:.1f} um2, "
          f"fill and decap {areas['fill']:.1f} um2 (not counted)")
    return 100.0 * used / core


def main():
    parser = argparse.ArgumentParser(description="utilization of a DEF: standard cells, taps and macros over the core (fill and decap left out)")
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="*", help="LEF files (default: the kit's technology, cells and register files)")
    parser.add_argument("--min", type=float, default=TARGET_LOW, help="lowest utilization in percent")
    parser.add_argument("--max", type=float, default=TARGET_HIGH, help="highest utilization in percent")
    args = parser.parse_args()

    masters, sites = design_db.read_lef(args.lef or design_db.default_lef_files())
    design = design_db.read_def(args.def_file)
    utilization = measure(design, masters, sites)
    print(f"utilization {utilization:.2f} % (window {args.min:.1f} to {args.max:.1f} %)")
    failures = []
    if not args.min <= utilization <= args.max:
        failures.append(f"utilization {utilization:.2f} % lies outside {args.min:.1f} to {args.max:.1f} %")
    design_db.finish("utilization", failures)


if __name__ == "__main__":
    design_db.run("utilization", main)
