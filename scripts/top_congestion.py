#!/usr/bin/env python3
"""Summarizes routing congestion heat maps over the named regions of the top's floorplan.

Each heat map is a CSV of gcells (x0, y0, x1, y1, usage in percent) for one
layer, as openroad dumps it. A gcell counts towards a region when its centre
lies in the region's box. Pin channels are summed as one region.
"""

import argparse
import csv
import pathlib
import re
import sys


def read_regions(path):
    regions = {}
    for line in path.read_text().splitlines():
        name, *box = line.split()
        name = re.sub(r"_\d+$", "", name) if name.startswith("pin_channel") else name
        regions.setdefault(name, []).append(tuple(float(v) for v in box))
    # pin channels lie inside the SRAM rows, so they are matched first
    return dict(sorted(regions.items(), key=lambda item: item[0] != "pin_channel"))


def read_map(path):
    with path.open() as handle:
        rows = csv.reader(handle)
        next(rows)
        return [tuple(float(v) for v in row) for row in rows]


def inside(cell, boxes):
    x = (cell[0] + cell[2]) / 2
    y = (cell[1] + cell[3]) / 2
    return any(x0 <= x < x1 and y0 <= y < y1 for x0, y0, x1, y1 in boxes)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("regions", type=pathlib.Path, help="regions.rpt of the floorplan")
    parser.add_argument("maps", type=pathlib.Path, nargs="+", help="heat map CSV files, NAME_LAYER.csv")
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--limit", type=float, default=90.0, help="usage in percent counted as crowded")
    args = parser.parse_args()

    regions = read_regions(args.regions)
    lines = [f"{'region':<12} {'layer':<5} {'gcells':>7} {'mean %':>7} {'max %':>6} {'>=' + str(int(args.limit)) + '%':>6}"]
    for path in args.maps:
        layer = path.stem.rsplit("_", 1)[-1]
        cells = read_map(path)
        if not cells:
            sys.exit(f"{path}: empty heat map")
        values = {name: [] for name in regions}
        for cell in cells:
            for name, boxes in regions.items():
                if inside(cell, boxes):
                    values[name].append(cell[4])
                    break
        for name, found in values.items():
            if not found:
                sys.exit(f"{path}: no gcell in region {name}")
            crowded = sum(value >= args.limit for value in found) / len(found)
            lines.append(f"{name:<12} {layer:<5} {len(found):>7} {sum(found) / len(found):>7.1f} "
                         f"{max(found):>6.1f} {100 * crowded:>5.1f}%")
    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
