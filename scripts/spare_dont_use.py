#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="cells of the LEFs that the listed cells leave out, as patterns for synthesis")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--keep", nargs="+", required=True, help="cells that stay usable")
args = parser.parse_args()

names = set()
for lef in args.lef:
    names.update(re.findall(r"^MACRO\s+(\S+)", Path(lef).read_text(), re.M))
missing = [cell for cell in args.keep if cell not in names]
if missing:
    raise SystemExit(f"spare_dont_use: no such cell: {' '.join(missing)}")
print(" ".join(sorted(names - set(args.keep))))
