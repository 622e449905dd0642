#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="file list and runs of the top testbench, from its design description")
parser.add_argument("--design", default="designs/sgm_top.json")
parser.add_argument("what", choices=["files", "runs", "shared"],
                    help="the bench's files, each run's +test name, or the plusargs that every run adds to it")
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
if args.what == "files":
    models = sorted(str(path) for path in Path("tb/models").glob("*.sv"))
    for name in design["files"] + models + design["bench"]["files"]:
        print(name)
    sys.exit(0)

# A run is its +test plusarg, and any others must be the same for every run,
# so that the name alone and the shared plusargs give each run's command.
names = []
shared = set()
for entry in design["bench"]["plusargs"]:
    words = entry.split()
    tests = [word for word in words if word.startswith("+test=")]
    if len(tests) != 1:
        sys.exit(f"{args.design}: run '{entry}' names no single +test")
    names.append(tests[0].split("=", 1)[1])
    shared.add(tuple(word for word in words if word != tests[0]))
if len(shared) > 1:
    sys.exit(f"{args.design}: the runs differ in their other plusargs: {sorted(shared)}")
if args.what == "runs":
    print("\n".join(names))
else:
    print(" ".join(next(iter(shared), ())))
