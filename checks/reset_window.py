#!/usr/bin/env python3
"""The window around a reset pulse in which no rising clk_cfg edge may fall, for a reset seen by clk_core alone.

A falling rst_n is still taken by the clk_cfg edge before it when it reaches the pins up to the negative setup
of the handed-off models later. The window is the most negative rst_n setup to clk_cfg at each corner, as a
time after the edge, plus the aperture (setup and hold) of the flop that takes rst_n, the worst over the corners.
Usage: reset_window.py --views DIR --def FINAL.def --platform-lib DIR
"""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import design_db
import views

CORNERS = ("SS", "FF")
# the corner at which the views were written, for the transitions of the table in the integration notes
POINT = {"related_pin_transition": 20.0, "constrained_pin_transition": 20.0}
FIRST_STAGE = re.compile(r"u_rst_cfg\.first_stage")
VT_OF_SUFFIX = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def first_stage_master(path):
    # the cell that stands for u_rst_cfg's first flop in the final DEF
    if not os.path.isfile(path):
        raise design_db.ParseError(f"{path} does not exist")
    masters = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match and FIRST_STAGE.search(match.group(1).replace("\\", "")):
                masters.add(match.group(2))
    if len(masters) != 1:
        raise design_db.ParseError(f"{path}: {len(masters)} cells for u_rst_cfg.first_stage, not one")
    return masters.pop()


def constraint_values(model, pin_name, kinds, related):
    pin = model.pins.get(pin_name)
    if pin is None:
        raise design_db.ParseError(f"{model.path}: no pin {pin_name}")
    values = []
    for arc in pin["arcs"]:
        if arc.kind in kinds and arc.clock == related:
            values += [model.evaluate(arc.tables[name], POINT)
                       for name in ("rise_constraint", "fall_constraint") if name in arc.tables]
    if not values:
        raise design_db.ParseError(f"{model.path}: pin {pin_name} has no {'/'.join(kinds)} arc to {related}")
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--platform-lib", required=True)
    args = parser.parse_args()
    try:
        master = first_stage_master(args.def_path)
        suffix = master.rsplit("_", 1)[-1]
        if suffix not in VT_OF_SUFFIX:
            raise design_db.ParseError(f"{master}: threshold suffix {suffix} unknown")
        windows = []
        for corner in CORNERS:
            top = views.Model(os.path.join(args.views, f"cde_slice_{corner}.lib"), "cde_slice")
            setups = constraint_values(top, "rst_n", ("setup_rising",), "clk_cfg")
            cell_lib = os.path.join(args.platform_lib,
                                    f"asap7sc7p5t_SEQ_{VT_OF_SUFFIX[suffix]}_{corner}_nldm_220123.lib")
            cell = views.Model(cell_lib, master)
            setup = max(constraint_values(cell, "D", ("setup_rising",), "CLK"))
            hold = max(constraint_values(cell, "D", ("hold_rising",), "CLK"))
            aperture = setup + hold
            window = -min(setups) + aperture
            windows.append(window)
            print(f"{corner}: rst_n setup to clk_cfg {min(setups):.1f} to {max(setups):.1f} ps, "
                  f"{master} setup {setup:.1f} + hold {hold:.1f} = aperture {aperture:.1f} ps, window {window:.1f} ps")
    except (design_db.ParseError, OSError) as error:
        print(f"FAIL reset_window: {error}")
        return 1
    print(f"window {max(windows):.1f} ps (20 ps clock and data transitions)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
