#!/usr/bin/env python3
"""Count the cells of netlists by threshold flavour and hold SLVT to a share.

Fill, tap and decap cells are physical only and are left out of the count.
With --block NAME=NETLIST, each instance of NAME in the first netlist adds
that netlist's cells, so that a top and its hardened blocks count as one
design as well as level by level.
"""

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][^\s(]*)\s*\(")
CELL = re.compile(r"_ASAP7_75t_([A-Z]+)$")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "endmodule"}


def count(path):
    flavours = collections.Counter()
    others = collections.Counter()
    physical = 0
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master = match.group(1)
            if PHYSICAL.match(master):
                physical += 1
                continue
            cell = CELL.search(master)
            if cell is None:
                others[master] += 1
                continue
            flavour = FLAVOURS.get(cell.group(1))
            if flavour is None:
                raise SystemExit(f"{path}: unknown flavour in {master}")
            flavours[flavour] += 1
    return flavours, others, physical


def share_lines(name, flavours, limit):
    total = sum(flavours.values())
    lines = [f"{name}: cells {total}"]
    for flavour in ("LVT", "SLVT", "RVT", "SRAM"):
        if flavours[flavour]:
            lines.append(f"{name}: {flavour} {flavours[flavour]} {100.0 * flavours[flavour] / total:.1f}%")
    share = 100.0 * flavours["SLVT"] / total
    verdict = "pass" if share <= limit else "fail"
    lines.append(f"{name}: SLVT share {share:.1f}% against {limit:.1f}%: {verdict}")
    return lines, verdict == "pass"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--block", action="append", default=[], help="NAME=NETLIST of a hardened block")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    parser.add_argument("--report", help="write the counts here as well")
    args = parser.parse_args()

    flavours, others, physical = count(args.netlist)
    if sum(flavours.values()) == 0:
        print(f"{args.netlist}: no ASAP7 cells found", file=sys.stderr)
        return 1
    lines, passed = share_lines(args.netlist, flavours, args.max_slvt_pct)
    lines.append(f"{args.netlist}: {physical} fill, tap and decap cells left out")
    overall = collections.Counter(flavours)
    for entry in args.block:
        name, _, path = entry.partition("=")
        if not path:
            raise SystemExit(f"--block {entry}: give NAME=NETLIST")
        copies = others.pop(name, 0)
        if copies == 0:
            raise SystemExit(f"{args.netlist} has no instance of {name}")
        block_flavours, block_others, _ = count(path)
        if sum(block_flavours.values()) == 0 or block_others:
            raise SystemExit(f"{path}: no ASAP7 cells, or cells of no known flavour: {sorted(block_others)[:5]}")
        block_lines, block_passed = share_lines(path, block_flavours, args.max_slvt_pct)
        lines += block_lines
        passed = passed and block_passed
        for flavour, number in block_flavours.items():
            overall[flavour] += copies * number
        lines.append(f"{name}: {copies} copies")
    for name, number in sorted(others.items()):
        lines.append(f"macro {name} {number}")
    if args.block:
        overall_lines, overall_passed = share_lines("whole design", overall, args.max_slvt_pct)
        lines += overall_lines
        passed = passed and overall_passed

    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        with open(args.report, "w") as report:
            report.write(text)
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
