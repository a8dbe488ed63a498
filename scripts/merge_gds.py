"""Stream a routed DEF to GDS with the cells' own layouts.

usage: merge_gds.py TECH.lyt DEF OUT.gds --lef LEF... --gds CELLS.gds... [--empty REGEX]

Cells found in the GDS files keep their drawn layout. A macro found in none of them is written from its LEF
(pins and outline), and only if its name matches --empty; any other missing layout fails the merge.
"""

import argparse
import os
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech")
    parser.add_argument("def_file")
    parser.add_argument("out")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--empty", default="^$")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths would otherwise count from the DEF's folder, and vias would be lost with only a warning
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False

    cell_layouts = []
    drawn = set()
    for path in args.gds:
        layout = db.Layout()
        layout.read(path)
        cell_layouts.append(layout)
        drawn.update(cell.name for cell in layout.each_cell())
    config.macro_layouts = cell_layouts

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"merge_gds: {len(top)} top cells in {args.def_file}")
    top = top[0]

    # Every placed master needs its drawn layout; vias come from the DEF and LEF
    allowed = re.compile(args.empty)
    masters = {instance.cell.name for instance in top.each_inst()}
    components = {name for name in masters if not name.startswith("VIA")}
    empty = sorted(name for name in components if name not in drawn)
    missing = [name for name in empty if not allowed.search(name)]
    if missing:
        sys.exit(f"merge_gds: no layout for {len(missing)} masters, such as {missing[:5]}")

    layout.write(args.out)
    print(f"merge_gds: {top.name}, {len(components)} masters, {len(components) - len(empty)} from GDS, "
          f"{len(empty)} from LEF ({', '.join(empty)}), written to {args.out}")


if __name__ == "__main__":
    main()
