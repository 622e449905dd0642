#!/usr/bin/env python3
import argparse
import json
from pathlib import Path

parser = argparse.ArgumentParser(description="file list and runs of the top testbench, from its design description")
parser.add_argument("--design", default="designs/sgm_top.json")
parser.add_argument("what", choices=["files", "runs"])
args = parser.parse_args()

design = json.loads(Path(args.design).read_text())
if args.what == "files":
    models = sorted(str(path) for path in Path("tb/models").glob("*.sv"))
    for name in design["files"] + models + design["bench"]["files"]:
        print(name)
else:
    for plusargs in design["bench"]["plusargs"]:
        print(plusargs.split("=", 1)[1])
