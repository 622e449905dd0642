#!/usr/bin/env python3
"""Nets of a routed netlist that carry the value of named nets of the netlist
it was synthesized as, found by simulating both on the same random values of
registers, ports and block outputs."""
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

WORDS = 4096
MASK = (1 << WORDS) - 1

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.M)
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|\w+)\s*;", re.M)


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def liberty_cells(paths):
    """{cell: {"outputs": {pin: python expression}, "sequential": bool, "clock_gate": bool}}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
        for index, (start, name) in enumerate(starts):
            body = text[start:starts[index + 1][0] if index + 1 < len(starts) else len(text)]
            entry = {"outputs": {}, "sequential": bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M)),
                     "clock_gate": "clock_gating_integrated_cell" in body}
            headers = list(re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body, re.M))
            for number, header in enumerate(headers):
                end = headers[number + 1].start() if number + 1 < len(headers) else len(body)
                block = body[header.end():end]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", block)
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", block, re.M)
                if direction and direction.group(1) == "output" and function:
                    expression = function.group(1).strip()
                    if expression in ("1", "1'b1"):
                        expression = "MASK"
                    elif expression in ("0", "1'b0"):
                        expression = "0"
                    expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                    entry["outputs"][header.group(1)] = expression
            cells[name] = entry
    return cells


def read_netlist(path):
    text = Path(path).read_text()
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        instances.append((cell, plain(name), {pin: plain(net) for pin, net in PIN.findall(body) if net.strip()}))
    inputs = []
    for direction, high, low, name in PORT.findall(text):
        if direction != "input":
            continue
        name = plain(name)
        if high:
            inputs += [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
        else:
            inputs.append(name)
    assigns = [(plain(left), plain(right)) for left, right in ASSIGN.findall(text)]
    return instances, inputs, assigns


def state_value(rng_seed, key):
    return random.Random(f"{rng_seed}:{key}").getrandbits(WORDS)


def simulate(netlist, cells, seed):
    instances, inputs, assigns = netlist
    values = {"1'b0": 0, "1'b1": MASK}
    for name in inputs:
        values[name] = state_value(seed, "port:" + name)
    drivers = {}
    for cell, name, pins in instances:
        entry = cells.get(cell)
        if entry is None:
            # a block: each output pin is a free value of the instance
            for pin, net in pins.items():
                values.setdefault(net, None)
            continue
        if entry["sequential"] or entry["clock_gate"]:
            state = state_value(seed, "register:" + name)
            for pin in entry["outputs"]:
                if pin in pins:
                    values[pins[pin]] = (~state & MASK) if pin.startswith("QN") or pin.endswith("N") else state
            continue
        for pin, expression in entry["outputs"].items():
            if pin in pins:
                drivers[pins[pin]] = (expression, pins)
    for left, right in assigns:
        drivers.setdefault(left, ("X", {"X": right}))
    # block outputs: nets that nobody else drives and that are no input
    for cell, name, pins in instances:
        if cell not in cells:
            for pin, net in pins.items():
                if values.get(net) is None and net not in drivers:
                    values[net] = state_value(seed, f"block:{name}/{pin}")

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if values.get(current) is not None:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = state_value(seed, "open:" + current)
                stack.pop()
                continue
            expression, pins = drivers[current]
            tokens = set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK"}
            pending = [pins[token] for token in tokens if token in pins and values.get(pins[token]) is None]
            if pending:
                stack.extend(pending)
                continue
            scope = {token: values[pins[token]] for token in tokens if token in pins}
            scope["MASK"] = MASK
            values[current] = eval(expression, {}, scope) & MASK
            stack.pop()

    for net in list(drivers):
        evaluate(net)
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lib", nargs="+", required=True)
    parser.add_argument("--synth", required=True, help="the netlist as synthesized")
    parser.add_argument("--routed", required=True, help="the routed netlist")
    parser.add_argument("--nets", required=True, help="file of the synthesized nets to find, one a line")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = liberty_cells(args.lib)
    wanted = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    synth = simulate(read_netlist(args.synth), cells, args.seed)
    routed = simulate(read_netlist(args.routed), cells, args.seed)

    by_value = {}
    for net, value in routed.items():
        if value is None or net.startswith("1'b"):
            continue
        by_value.setdefault(value, []).append(net)

    # Each net's relation to the routed net of the same name: same, inverse,
    # differs or missing; then every routed net with its value or the
    # inverse, for a net whose name does not carry it.
    lines = []
    counts = {}
    for net in wanted:
        value = synth.get(net)
        mine = routed.get(net)
        if value is None:
            relation = "unknown"
        elif mine is None:
            relation = "missing"
        elif mine == value:
            relation = "same"
        elif mine == ~value & MASK:
            relation = "inverse"
        else:
            relation = "differs"
        counts[relation] = counts.get(relation, 0) + 1
        lines.append(f"{net} {relation}")
        if relation in ("missing", "differs") and value is not None and value not in (0, MASK):
            for other in by_value.get(value, []):
                lines.append(f"{net} candidate {other} 0")
            for other in by_value.get(~value & MASK, []):
                lines.append(f"{net} candidate {other} 1")
    Path(args.output).write_text("\n".join(lines) + "\n")
    print("net_match: " + ", ".join(f"{count} {relation}" for relation, count in sorted(counts.items())))


if __name__ == "__main__":
    main()
