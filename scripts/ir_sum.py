#!/usr/bin/env python3
"""Add the static IR drop of the tile and the top, rail by rail.

The drops come from each level's sign-off report (its ir check, one item a
rail). A tile's cells see the top's drop at the tile's pins plus the tile's
own, so the two add, and their sum is held to the requirement's 3% per rail.
"""

import argparse
import json
import re
import sys

ITEM = re.compile(r"^([0-9.]+) % \(at most [0-9.]+\)")


def drops(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise SystemExit(f"ir_sum: can't read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise SystemExit(f"ir_sum: {path} has no ir check with items")
    result = {}
    for item in check["items"]:
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM.match(item.get("text", ""))
        if not match:
            raise SystemExit(f"ir_sum: {path}: can't read item {name}: {item.get('text')!r}")
        result[name.split("/", 1)[1]] = float(match.group(1))
    if not result:
        raise SystemExit(f"ir_sum: {path}: no drop/RAIL item")
    return result, report.get("name", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+", help="report.json of each level's sign-off run")
    parser.add_argument("--max-pct", type=float, default=3.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    levels = [drops(path) for path in args.reports]
    rails = sorted(set().union(*(values.keys() for values, _ in levels)))
    lines = ["rail    " + "  ".join(f"{name:>10}" for _, name in levels) + "       sum  limit  verdict"]
    failed = False
    for rail in rails:
        missing = [name for values, name in levels if rail not in values]
        if missing:
            raise SystemExit(f"ir_sum: {rail} has no drop in {', '.join(missing)}")
        total = sum(values[rail] for values, _ in levels)
        verdict = "pass" if total <= args.max_pct else "FAIL"
        failed = failed or verdict == "FAIL"
        lines.append(f"{rail:<8}" + "  ".join(f"{values[rail]:>9.3f}%" for values, _ in levels)
                     + f"  {total:>7.3f}%  {args.max_pct:.1f}%  {verdict}")
    lines.append(f"IR drop sum: {'FAIL' if failed else 'PASS'}")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    with open(args.out, "w") as handle:
        handle.write(text)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
