"""Streams the final DEF to GDS with KLayout, each cell's layout taken from the kit's GDS."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology file with the layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells")
    parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", default="", help="cells that may have no layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # the technology file's LEF paths count from the DEF's folder, so the LEFs are given in full
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"{args.top} is not in {args.def_file}")

    # cells keep their instances; their LEF shapes give way to the kit's layouts
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty():
            if allowed and allowed.fullmatch(cell.name):
                print(f"empty cell {cell.name}: allowed")
            else:
                print(f"empty cell {cell.name}: no layout")
                errors += 1
        if cell.name != args.top and cell.parent_cells() == 0:
            print(f"cell {cell.name} is not placed")
            errors += 1

    result.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in result.each_cell())} cells, {errors} errors")
    sys.exit(1 if errors else 0)


if __name__ == "__main__":
    main()
