#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser(description="nets whose wiring differs between two DEFs of one design")
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--allowed", help="file of the nets that may change, one a line")
parser.add_argument("--released", help="file of held nets that the router was let route again, one a line")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"def_wire_diff: no {name} section")
    return match.group(1)


def nets(path):
    text = Path(path).read_text()
    found = {}
    for kind in ("NETS", "SPECIALNETS"):
        for entry in section(text, kind).split(";\n"):
            entry = entry.strip()
            if not entry.startswith("- "):
                continue
            name = entry[2:].split(None, 1)[0]
            use = re.search(r"\+ USE (\w+)", entry)
            routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b.*", entry, re.S)
            wiring = " ".join(routed.group(0).split()) if routed else ""
            found[(kind, name)] = (use.group(1) if use else "SIGNAL", wiring)
    return found


base = nets(args.base)
changed = nets(args.changed)
allowed = set()
if args.allowed:
    allowed = {line.strip() for line in Path(args.allowed).read_text().splitlines() if line.strip()}

released = set()
if args.released:
    released = {line.strip() for line in Path(args.released).read_text().splitlines() if line.strip()}

rerouted = []
freed = []
unexpected = []
for key in sorted(set(base) | set(changed)):
    before = base.get(key, (None, ""))
    after = changed.get(key, (None, ""))
    if before[1] == after[1]:
        continue
    use = after[0] or before[0]
    entry = (key[0], key[1], use, "new" if key not in base else "gone" if key not in changed else "rerouted")
    if key[0] == "NETS" and key[1] in allowed:
        rerouted.append(entry)
    elif key[0] == "NETS" and key[1] in released and use != "CLOCK":
        freed.append(entry)
    else:
        unexpected.append(entry)

clock_total = sum(1 for key, value in base.items() if value[0] == "CLOCK")
clock_changed = [entry for entry in rerouted + unexpected if entry[2] == "CLOCK"]
with open(args.report, "w") as out:
    out.write(f"nets in the base {len(base)}, in the change {len(changed)}\n")
    out.write(f"changed nets rerouted or new: {len(rerouted)}\n")
    out.write(f"held nets routed again after a violation against them: {len(freed)}\n")
    out.write(f"other nets whose wiring differs: {len(unexpected)}\n")
    out.write(f"clock nets whose wiring differs: {len(clock_changed)} of {clock_total}\n")
    for kind, name, use, how in rerouted:
        out.write(f"  changed {how:9s} {use:8s} {name}\n")
    for kind, name, use, how in freed:
        out.write(f"  released {how:9s} {use:8s} {name}\n")
    for kind, name, use, how in unexpected:
        out.write(f"  OTHER   {how:9s} {use:8s} {kind} {name}\n")
print(f"wiring: {len(rerouted)} changed nets rerouted, {len(freed)} held nets routed again, "
      f"{len(unexpected)} other nets differ, {len(clock_changed)} clock nets differ")
sys.exit(1 if unexpected else 0)
