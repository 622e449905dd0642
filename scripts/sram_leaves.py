#!/usr/bin/env python3
"""Each SRAM's leaf buffer and clock lead at FF, from a top's tree-stage and
trim reports: the lead on global routes and the leaf's cell after the tree
stage (cts/sram_aim.rpt), and the routed, extracted lead before and after
the trim (eco/sram_trim.rpt)."""

import argparse
import re
import sys

AIM_FINAL = re.compile(r"^(u_\S+) lead (-?[\d.]+) ps, (\S+) (\S+)$")
AIM_OTHER = re.compile(r"^(round \d+: .*|  u_\S+ lead .*)$")
TRIM = re.compile(r"^(u_\S+) lead (-?[\d.]+) ps, (kept|(\S+) to (\S+), lead (-?[\d.]+) ps|.*)$")
NAME = re.compile(r"g_column\\?\[(\d+)\\?\]\.u_column\.g_bank\\?\[(\d+)\\?\]")


def read_aim(path):
    found = {}
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        match = AIM_FINAL.match(line)
        if match:
            found[match.group(1).replace("\\", "")] = (float(match.group(2)), match.group(4))
        elif not AIM_OTHER.match(line):
            sys.exit(f"{path}:{number}: line not understood: {line}")
    return found


def read_trim(path):
    found = {}
    for number, line in enumerate(open(path), 1):
        match = TRIM.match(line.rstrip("\n"))
        if not match:
            sys.exit(f"{path}:{number}: line not understood: {line.rstrip()}")
        name = match.group(1).replace("\\", "")
        before = float(match.group(2))
        if match.group(3) == "kept":
            found[name] = (before, "kept", before)
        elif match.group(6) is not None:
            found[name] = (before, match.group(5), float(match.group(6)))
        else:
            found[name] = (before, match.group(3), before)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("aim")
    parser.add_argument("trim")
    parser.add_argument("--window", type=float, nargs=2, default=(42.0, 58.0))
    args = parser.parse_args()
    aim = read_aim(args.aim)
    trim = read_trim(args.trim)
    if not aim or set(aim) != set(trim):
        sys.exit("the tree-stage and trim reports do not name the same SRAMs")
    low, high = args.window
    print("SRAM clock lead at FF against its column's stage registers (ps), and its leaf buffer")
    print()
    print("column  bank  global routes  leaf after the tree stage  routed  trim                    final")
    print("------  ----  -------------  -------------------------  ------  ----------------------  -----")
    finals = []
    for name in sorted(aim, key=lambda n: tuple(int(x) for x in NAME.search(n).groups())):
        column, bank = NAME.search(name).groups()
        routed_lead, action, final = trim[name]
        finals.append(final)
        print(f"{column:>6}  {bank:>4}  {aim[name][0]:>13.1f}  {aim[name][1]:<25}  {routed_lead:>6.1f}  {action:<22}  {final:>5.1f}")
    outside = [x for x in finals if not low <= x <= high]
    flavours = {}
    for _, cell in aim.values():
        flavour = cell.rsplit("_", 1)[-1]
        flavours[flavour] = flavours.get(flavour, 0) + 1
    print()
    print(f"final leads {min(finals):.1f} to {max(finals):.1f} ps, {len(outside)} of {len(finals)} outside {low:g} to {high:g} ps;"
          f" leaves after the tree stage by flavour: " + ", ".join(f"{k} {v}" for k, v in sorted(flavours.items())))
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
