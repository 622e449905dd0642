#!/usr/bin/env python3
"""Compare the abstracts and timing models that two speed grades hand off."""
import argparse
import re
import sys
from pathlib import Path


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise SystemExit(f"grade_views: {path} has no SIZE")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE\s+(POWER|GROUND)", body):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER\s+(\S+)", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", line)
            if found:
                shapes.append((layer, tuple(float(value) for value in found.groups())))
        pins[name] = sorted(shapes)
    return (float(size.group(1)), float(size.group(2))), pins


def read_liberty(path):
    text = Path(path).read_text()
    pins = {}
    for match in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{(.*?)\bdirection\s*:\s*(\w+)", text, re.S):
        pins[match.group(1)] = match.group(3)
    area = re.search(r"\barea\s*:\s*([\d.]+)", text)
    return pins, float(area.group(1)) if area else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    parser.add_argument("--lib", nargs=2, required=True, metavar=("FIRST", "SECOND"))
    parser.add_argument("--names", nargs=2, default=["1.4 GHz", "1.5 GHz"])
    parser.add_argument("--out", required=True)
    parser.add_argument("--require-equal", action="store_true",
                        help="exit 1 unless outline, pins and model pins are equal")
    args = parser.parse_args()

    (size_a, pins_a), (size_b, pins_b) = read_lef(args.lef[0]), read_lef(args.lef[1])
    (lib_a, area_a), (lib_b, area_b) = read_liberty(args.lib[0]), read_liberty(args.lib[1])
    if not pins_a or not pins_b or not lib_a or not lib_b:
        raise SystemExit("grade_views: a view without pins")

    lines = [f"Hand-off views of {args.level}: {args.names[0]} against {args.names[1]}", ""]
    lines.append(f"outline (um)   {size_a[0]:.3f} x {size_a[1]:.3f}   {size_b[0]:.3f} x {size_b[1]:.3f}   "
                 + ("equal" if size_a == size_b else "DIFFERENT"))
    lines.append(f"signal pins    {len(pins_a)}   {len(pins_b)}")
    only_a = sorted(set(pins_a) - set(pins_b))
    only_b = sorted(set(pins_b) - set(pins_a))
    moved = sorted(name for name in set(pins_a) & set(pins_b) if pins_a[name] != pins_b[name])
    lines.append(f"pins only in {args.names[0]}: {len(only_a)} {' '.join(only_a[:20])}")
    lines.append(f"pins only in {args.names[1]}: {len(only_b)} {' '.join(only_b[:20])}")
    lines.append(f"pins with other shapes: {len(moved)}")
    for name in moved:
        first, second = pins_a[name], pins_b[name]
        lines.append(f"  {name}: {first[0][0]} {first[0][1]} -> {second[0][0]} {second[0][1]}")
    directions = sorted(name for name in set(lib_a) & set(lib_b) if lib_a[name] != lib_b[name])
    lines.append(f"model pins     {len(lib_a)}   {len(lib_b)}, directions that differ: {len(directions)}")
    same = size_a == size_b and not only_a and not only_b and not moved and not directions and set(lib_a) == set(lib_b)
    lines.append("")
    lines.append("footprint and pins: " + ("equal" if same else "differ as listed"))
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[-1:]))
    if args.require_equal and not same:
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
