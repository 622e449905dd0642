#!/usr/bin/env python3
"""One flattened design (Yosys JSON) made ready for a one-clock sequential proof.

Each flip-flop's clock is traced back through buffers, inverter pairs and
clock gates (ICGx1: GCLK = CLK & (ENA | SE) latched while CLK is low) to a
top clock port. The flip-flop then takes that port's tick input
(tick_<port>) and the enables of the gates on its path as its enable, so
that a proof step is one instant at which any set of the clocks ticks. A
clock pin of a box takes the same tick-and-enable value, so that the boxes'
clocks are compared too. Boxes (modules that the design does not define)
are cut at their pins: each input pin becomes a top output
box.<instance>.<pin>, each output pin a top input of that name. Ports given
with --constant are tied. Anything else that reads a clock net, a clock
path through other logic, or an inverted clock stops the script.
"""

import argparse
import json
import sys

FLOPS = {"$dff": "CLK", "$_DFF_P_": "C"}
GATE = "ICGx1_ASAP7_75t_L"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=0|1")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.design) as f:
        data = json.load(f)
    module = data["modules"][args.top]
    ports, cells = module["ports"], module["cells"]
    boxes = {name for name, m in data["modules"].items() if m.get("attributes", {}).get("blackbox")}
    boxes.discard(GATE)

    next_bit = 1 + max(b for m in data["modules"].values() for n in m["netnames"].values()
                       for b in n["bits"] if isinstance(b, int))

    def new_bit():
        nonlocal next_bit
        next_bit += 1
        return next_bit - 1

    # tied ports
    tie = {}
    for rule in args.constant:
        port, _, value = rule.partition("=")
        if port not in ports or ports[port]["direction"] != "input" or value not in ("0", "1"):
            sys.exit(f"open_equiv_clocks: --constant {rule}: no such input, or not 0 or 1")
        for bit in ports[port]["bits"]:
            tie[bit] = value
    for cell in cells.values():
        for pin, bits in cell["connections"].items():
            cell["connections"][pin] = [tie.get(b, b) for b in bits]

    # drivers
    driver = {}
    for name, port in ports.items():
        if port["direction"] == "input":
            for i, b in enumerate(port["bits"]):
                driver[b] = ("port", name, i)
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for i, b in enumerate(cell["connections"][pin]):
                    if isinstance(b, int):
                        driver[b] = ("cell", name, pin)

    added = {}

    def gate(kind, a, b):
        key = (kind, a, b)
        if key not in added:
            y = new_bit()
            cells[f"$open_equiv_clocks${len(added)}"] = {
                "hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": [a], "B": [b], "Y": [y]},
            }
            added[key] = y
        return added[key]

    ticks = {}
    for clock in args.clock:
        if clock not in ports:
            sys.exit(f"open_equiv_clocks: no clock port {clock}")
        bit = new_bit()
        ports[f"tick_{clock}"] = {"direction": "input", "bits": [bit]}
        ticks[clock] = bit

    clock_nets = set()
    gates_used = set()

    def trace(bit, who):
        """(clock port, enable bit) of a clock pin, or None if it is no clock."""
        enables, inverted, path = [], False, []
        while True:
            path.append(bit)
            d = driver.get(bit)
            if d is None:
                return None
            if d[0] == "port":
                if d[1] not in ticks:
                    return None
                if inverted:
                    sys.exit(f"open_equiv_clocks: {who} takes the inverted clock {d[1]}")
                clock_nets.update(path)
                en = ticks[d[1]]
                for e in enables:
                    en = gate("$_AND_", en, e)
                return d[1], en, d[2]
            cell = cells[d[1]]
            if cell["type"] == GATE:
                c = cell["connections"]
                enables.append(gate("$_OR_", c["ENA"][0], c["SE"][0]) if c["SE"][0] != "0" else c["ENA"][0])
                gates_used.add(d[1])
                bit = c["CLK"][0]
            elif cell["type"] == "$_NOT_":
                inverted = not inverted
                bit = cell["connections"]["A"][0]
            elif cell["type"] in ("$_BUF_", "$pos"):
                bit = cell["connections"]["A"][0]
            else:
                return None

    flops = 0
    for name, cell in list(cells.items()):
        pin = FLOPS.get(cell["type"])
        if pin is None:
            if cell["type"].startswith("$") and any(k in cell["type"] for k in ("dff", "DFF", "latch", "LATCH", "sr", "SR")):
                sys.exit(f"open_equiv_clocks: {name} is a {cell['type']}, which this script does not take")
            continue
        if cell["type"] == "$dff" and cell["parameters"].get("CLK_POLARITY", "1") not in ("1", 1, "00000000000000000000000000000001"):
            sys.exit(f"open_equiv_clocks: {name} takes the falling edge")
        found = trace(cell["connections"][pin][0], name)
        if found is None:
            sys.exit(f"open_equiv_clocks: the clock of {name} comes from no clock port through buffers and gates alone")
        clock, en, index = found
        cell["connections"][pin] = [ports[clock]["bits"][index]]
        flops += 1
        if cell["type"] == "$dff":
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = "1"
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["EN"] = [en]
        else:
            cell["type"] = "$_DFFE_PP_"
            cell["port_directions"]["E"] = "input"
            cell["connections"]["E"] = [en]

    # boxes cut at their pins; their clock pins take the tick and enables
    cut = 0
    for name, cell in list(cells.items()):
        if cell["type"] not in boxes:
            continue
        # every pin of the box, also those that the netlist leaves open
        for pin, decl in data["modules"][cell["type"]]["ports"].items():
            direction = decl["direction"]
            bits = cell["connections"].get(pin) or ["x"] * len(decl["bits"])
            if len(bits) != len(decl["bits"]):
                sys.exit(f"open_equiv_clocks: {name}.{pin} has {len(bits)} bits, its box {len(decl['bits'])}")
            port = f"box.{name}.{pin}"
            if direction == "input":
                out = []
                for b in bits:
                    found = trace(b, f"{name}.{pin}") if isinstance(b, int) else None
                    out.append(found[1] if found else b)
                ports[port] = {"direction": "output", "bits": out}
            elif direction == "output":
                fresh = [b if isinstance(b, int) and driver.get(b, ("",))[1:2] == (name,) else new_bit() for b in bits]
                ports[port] = {"direction": "input", "bits": fresh}
            else:
                sys.exit(f"open_equiv_clocks: {name}.{pin} is {direction}")
        cut += 1
    for name in [n for n, c in cells.items() if c["type"] in boxes]:
        del cells[name]

    # every clock gate goes; a gate that no flip-flop or box followed must drive nothing
    for name in [n for n, c in cells.items() if c["type"] == GATE]:
        if name not in gates_used:
            clock_nets.update(b for b in cells[name]["connections"]["GCLK"] if isinstance(b, int))
        del cells[name]
    # nothing else may read a clock net
    for name, cell in cells.items():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction != "input":
                continue
            for b in cell["connections"][pin]:
                if b in clock_nets and not (cell["type"] in ("$_NOT_", "$_BUF_", "$pos") or
                                            (cell["type"] in ("$dffe", "$_DFFE_PP_") and pin in ("CLK", "C"))):
                    sys.exit(f"open_equiv_clocks: {name}.{pin} reads a clock net")
    for name, port in ports.items():
        if port["direction"] == "output" and not name.startswith("box.") and any(b in clock_nets for b in port["bits"]):
            sys.exit(f"open_equiv_clocks: output {name} is a clock net")

    with open(args.output, "w") as f:
        json.dump(data, f)
    print(f"open_equiv_clocks: {flops} flip-flops on {len(ticks)} clocks, {len(gates_used)} clock gates as enables, "
          f"{cut} boxes cut at their pins, ports tied: {', '.join(args.constant) or 'none'}")


if __name__ == "__main__":
    main()
