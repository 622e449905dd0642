#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' layouts taken from their GDS."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = args.lef
    config.read_lef_with_def = False
    config.macro_layout_files = args.gds
    # cell outlines and pins from LEF, their shapes from the GDS files only
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.def_file, options)

    top = layout.cell(args.top)
    if top is None:
        print(f"def2gds: no cell {args.top} in {args.def_file}", file=sys.stderr)
        return 1
    missing = sorted(
        layout.cell(index).name
        for index in top.called_cells()
        if layout.cell(index).is_empty() and not layout.cell(index).name.startswith("VIA")
    )
    if missing:
        print(f"def2gds: cells without a layout: {' '.join(missing[:20])}", file=sys.stderr)
        return 1

    layout.write(args.out)
    print(f"def2gds: wrote {args.out}, {len(list(top.each_inst()))} instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())
