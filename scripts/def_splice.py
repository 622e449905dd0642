#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="a DEF whose listed nets take their entries from a second DEF")
parser.add_argument("base", help="DEF that keeps every other net")
parser.add_argument("routed", help="DEF that holds the listed nets' new wiring")
parser.add_argument("nets", help="file of net names, one a line")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

wanted = {line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()}


def nets_section(text):
    match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS\n", text, re.M | re.S)
    if not match:
        raise SystemExit("def_splice: no NETS section")
    return match


def entries(body):
    found = {}
    order = []
    for chunk in re.split(r"(?<=;)\n(?=\s*- )", body):
        chunk = chunk.rstrip("\n")
        if not chunk.strip():
            continue
        name = chunk.strip()[2:].split(None, 1)[0]
        found[name] = chunk
        order.append(name)
    return found, order


base_text = Path(args.base).read_text()
routed_text = Path(args.routed).read_text()
base_match = nets_section(base_text)
base_entries, order = entries(base_match.group(2))
routed_entries, _ = entries(nets_section(routed_text).group(2))

missing = sorted(name for name in wanted if name not in routed_entries)
if missing:
    raise SystemExit(f"def_splice: the routed DEF lacks {len(missing)} nets: {' '.join(missing[:10])}")
# a net left with one pin needs no wire
unrouted = sorted(name for name in wanted
                  if "ROUTED" not in routed_entries[name] and len(re.findall(r"\( \S+ \S+ \)", routed_entries[name].split("+")[0])) > 1)
if unrouted:
    raise SystemExit(f"def_splice: {len(unrouted)} listed nets have no wiring: {' '.join(unrouted[:10])}")
for name in wanted:
    if name not in base_entries:
        order.append(name)
    base_entries[name] = routed_entries[name]

body = "\n".join(base_entries[name] for name in order) + "\n"
text = base_text[:base_match.start()] + f"NETS {len(order)} ;\n" + body + "END NETS\n" + base_text[base_match.end():]
Path(args.output).write_text(text)
print(f"def_splice: {len(wanted)} nets from {args.routed}, {len(order) - len(wanted)} kept")
