#!/usr/bin/env python3
"""Count the cells of a netlist by threshold flavour and hold SLVT to a share."""

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_]\S*)\s*\($")
CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def count(path):
    flavours = collections.Counter()
    others = collections.Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            cell = CELL.search(master)
            if cell is None:
                others[master] += 1
                continue
            flavour = FLAVOURS.get(cell.group(1))
            if flavour is None:
                raise SystemExit(f"{path}: unknown flavour in {master}")
            flavours[flavour] += 1
    return flavours, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--report", help="write the counts here as well")
    args = parser.parse_args()

    flavours, others = count(args.netlist)
    total = sum(flavours.values())
    if total == 0:
        print(f"{args.netlist}: no ASAP7 cells found", file=sys.stderr)
        return 1

    lines = [f"cells {total}"]
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if flavours[flavour]:
            lines.append(f"{flavour} {flavours[flavour]} {100.0 * flavours[flavour] / total:.1f}%")
    for name, number in sorted(others.items()):
        lines.append(f"macro {name} {number}")
    share = 100.0 * flavours["SLVT"] / total
    verdict = "pass" if share <= args.max_slvt_pct else "fail"
    lines.append(f"SLVT share {share:.1f}% against {args.max_slvt_pct:.1f}%: {verdict}")

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
