#!/usr/bin/env python3
"""Stream a routed DEF to GDS, with the cells' layouts taken from their GDS."""

import argparse
import os
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt)")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cell LEFs")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells")
    parser.add_argument("--allow-empty", action="append", default=[],
                        help="a macro whose layout may be empty (a model without GDS), by exact name")
    parser.add_argument("--top", required=True)
    parser.add_argument("def_file")
    parser.add_argument("out")
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    config = options.lefdef_config
    # the reader takes relative paths from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in args.gds]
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
        and layout.cell(index).name not in args.allow_empty
    )
    if missing:
        print(f"def2gds: cells without a layout: {' '.join(missing[:20])}", file=sys.stderr)
        return 1

    # no time stamps, so that the same layout gives the same file
    save = db.SaveLayoutOptions()
    save.gds2_write_timestamps = False
    layout.write(args.out, save)
    empty = sorted(set(args.allow_empty) & {layout.cell(index).name for index in top.called_cells()})
    print(f"def2gds: wrote {args.out}, {len(list(top.each_inst()))} instances"
          + (f"; left empty: {' '.join(empty)}" if empty else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
